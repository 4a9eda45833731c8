#!/usr/bin/env python3
"""Hobby-LL pin orders"""

import argparse
import os
import re
import sys

FLIT_FIELDS = (("crc", 191, 176), ("control", 175, 144), ("slot0", 143, 96), ("slot1", 95, 48), ("slot2", 47, 0))
LINK_CORNER = ["clk_lnk_f", "clk_lnk_r", "rst_lnk_n"]
MESH_CORNER = ["clk_mesh", "rst_mesh_n"]
REGISTER_PORT = re.compile(r"(cfg_\w+|clk_cfg|rst_cfg_n)(\[\d+\])?$")
TEST_PORT = re.compile(r"(test_mode|scan_en|clk_scan|scan_in|scan_out)(\[\d+\])?$")
EDGE_TOLERANCE = 0.2


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(\w+)\s+(\S+)", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_pins(path):
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    die = [int(value) / units for value in re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M).groups()]
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if not section:
        sys.exit(f"pin order: no PINS section in {path}")

    # Take the center of each signal pin's first shape
    pins = {}
    for entry in section.group(1).split(";"):
        name = re.search(r"-\s+(\S+)\s+\+\s+NET", entry)
        if not name or re.search(r"\+\s+USE\s+(POWER|GROUND)", entry):
            continue
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        if not (layer and place):
            pins[name.group(1).replace("\\", "")] = None
            continue
        x = int(place.group(1)) + (int(layer.group(2)) + int(layer.group(4))) / 2
        y = int(place.group(2)) + (int(layer.group(3)) + int(layer.group(5))) / 2
        pins[name.group(1).replace("\\", "")] = (layer.group(1), x / units, y / units)
    return pins, die


def bus(pins, port):
    found = []
    for name in pins:
        match = re.match(re.escape(port) + r"\[(\d+)\]$", name)
        if match:
            found.append(int(match.group(1)))
    return sorted(found, reverse=True)


def bits(port, high, low):
    return [f"{port}[{bit}]" for bit in range(high, low - 1, -1)]


def phy_rule():
    order = list(LINK_CORNER)
    for field, high, low in FLIT_FIELDS:
        receive = bits("phy_rx_flit", high, low)
        transmit = bits("phy_tx_flit", high, low)
        if field == "control":
            receive.insert(0, "phy_rx_valid")
            transmit.insert(0, "phy_tx_valid")
        order += receive + transmit
    return order


def mesh_rule(pins):
    order = MESH_CORNER + ["mesh_rx_hdr_valid"] + [f"mesh_rx_hdr_ready[{bit}]" for bit in bus(pins, "mesh_rx_hdr_ready")]
    order += ["mesh_rx_data_valid", "mesh_rx_data_poison", "mesh_rx_data_ready", "mesh_tx_hdr_valid"]
    order += [f"mesh_tx_hdr_ready[{bit}]" for bit in bus(pins, "mesh_tx_hdr_ready")]
    order += ["mesh_tx_data_valid", "mesh_tx_data_ready"]
    for receive, transmit in (("mesh_rx_hdr", "mesh_tx_hdr"), ("mesh_rx_data", "mesh_tx_data")):
        lanes = (max(bus(pins, receive), default=-1) + 1) // 8
        for lane in range(lanes):
            order += bits(receive, 8 * lane + 7, 8 * lane)[::-1] + bits(transmit, 8 * lane + 7, 8 * lane)[::-1]
    return order


def edge_of(x, y, die):
    gaps = {"west": x - die[0], "south": y - die[1], "east": die[2] - x, "north": die[3] - y}
    return min(gaps, key=gaps.get)


def first_mismatch(actual, expected):
    for index, (found, wanted) in enumerate(zip(actual, expected)):
        if found != wanted:
            return f"position {index} holds {found}, the rule puts {wanted} there"
    return f"{len(actual)} pins found, the rule lists {len(expected)}"


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}", flush=True)
        if not passed:
            self.failures += 1


def check_edge(report, item, names, pins, die, edge, layer):
    missing = [name for name in names if pins.get(name) is None]
    report.check(f"{item}_placed", not missing, f"{len(names)} pins placed" if not missing else f"not placed: {', '.join(missing[:5])}")
    placed = [name for name in names if pins.get(name)]
    off_edge = [name for name in placed if edge_of(pins[name][1], pins[name][2], die) != edge
                or abs({"north": die[3] - pins[name][2], "west": pins[name][1] - die[0]}[edge]) > EDGE_TOLERANCE]
    report.check(f"{item}_edge", not off_edge, f"every pin on the {edge} edge" if not off_edge else f"off the {edge} edge: {', '.join(off_edge[:5])}")
    off_layer = [name for name in placed if pins[name][0] != layer]
    report.check(f"{item}_layer", not off_layer, f"every pin on {layer}" if not off_layer else f"not on {layer}: {', '.join(off_layer[:5])}")
    return placed


def check_west(report, names, pins, die, north_band):
    ordered = sorted(names, key=lambda name: -pins[name][2])
    tests = [index for index, name in enumerate(ordered) if TEST_PORT.match(name)]
    stray = [name for name in ordered[tests[0]:] if REGISTER_PORT.match(name)] if tests else []
    top = pins[ordered[0]][2] if ordered else die[3]
    band_edge = die[3] - north_band
    if not tests or stray:
        detail = f"register pins among or below the test pins: {', '.join(stray[:5]) or 'no test pins'}"
    elif top > band_edge + 1e-6:
        detail = f"first pin at y = {top:.3f} um, inside the {north_band} um port band"
    else:
        detail = f"register port from y = {top:.3f} um down, test pins below it"
    report.check("west_order", bool(tests) and not stray and top <= band_edge + 1e-6, detail)

    apart = []
    for bit in bus(pins, "scan_in"):
        scan_in, scan_out = f"scan_in[{bit}]", f"scan_out[{bit}]"
        if scan_in not in ordered or scan_out not in ordered or abs(ordered.index(scan_in) - ordered.index(scan_out)) != 1:
            apart.append(scan_in)
    report.check("scan_pairs", not apart, "each scan_in[i] beside scan_out[i]" if not apart else f"not beside their scan_out: {', '.join(apart[:5])}")
    return ordered


def write_table(path, title, heading, rows, pins):
    with open(path, "w") as handle:
        handle.write(f"# {title}\n# {heading}\n")
        handle.write(f"{'pin':<26} {'side':<6} {'layer':<6} {'x_um':>10} {'y_um':>10}\n")
        for name, side in rows:
            layer, x, y = pins[name]
            handle.write(f"{name:<26} {side:<6} {layer:<6} {x:>10.3f} {y:>10.3f}\n")
    print(f"pin order: wrote {len(rows)} pins to {path}", flush=True)


def main():
    parser = argparse.ArgumentParser(description="Check the pin orders of a layout and list them for the parent.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "settings.tcl"))
    parser.add_argument("--phy", help="table of the PHY side to write")
    parser.add_argument("--mesh", help="table of the mesh side and the west edge to write")
    parser.add_argument("--title", default="Pin order of hobby_ll")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    north_layer, west_layer = settings["north_pin_layer"], settings["west_pin_layer"]
    pins, die = read_pins(args.def_file)
    print(f"pin order: {len(pins)} signal pins in {args.def_file}", flush=True)
    report = Report()

    # PHY side, from the north-east corner westward
    print("check: PHY side", flush=True)
    phy_names = [name for name in pins if name.startswith("phy_") or name in LINK_CORNER]
    phy_placed = check_edge(report, "phy", phy_names, pins, die, "north", north_layer)
    phy_actual = sorted(phy_placed, key=lambda name: -pins[name][1])
    phy_expected = phy_rule()
    report.check("phy_order", phy_actual == phy_expected,
                 "link clocks at the corner, then each flit field receive before transmit, highest bit first"
                 if phy_actual == phy_expected else first_mismatch(phy_actual, phy_expected))

    # Mesh side, from the north-west corner eastward
    print("check: mesh side", flush=True)
    mesh_names = [name for name in pins if name.startswith("mesh_") or name in MESH_CORNER]
    mesh_placed = check_edge(report, "mesh", mesh_names, pins, die, "north", north_layer)
    mesh_actual = sorted(mesh_placed, key=lambda name: pins[name][1])
    mesh_expected = mesh_rule(pins)
    report.check("mesh_order", mesh_actual == mesh_expected,
                 "mesh clock at the corner, handshakes, then byte lanes receive before transmit, headers before data"
                 if mesh_actual == mesh_expected else first_mismatch(mesh_actual, mesh_expected))
    ends = phy_placed and mesh_placed and max(pins[name][1] for name in mesh_placed) < min(pins[name][1] for name in phy_placed)
    report.check("bus_ends", bool(ends), "mesh pins west of every PHY pin" if ends else "mesh and PHY pins overlap on the north edge")

    # Register port and test pins, from the port band downward
    print("check: west edge", flush=True)
    west_names = [name for name in pins if REGISTER_PORT.match(name) or TEST_PORT.match(name)]
    west_placed = check_edge(report, "west", west_names, pins, die, "west", west_layer)
    west_actual = check_west(report, west_placed, pins, die, float(settings["north_band"]))

    others = sorted(set(pins) - set(phy_names) - set(mesh_names) - set(west_names))
    report.check("pins_listed", not others, f"all {len(pins)} signal pins belong to a side" if not others else f"on no side: {', '.join(others[:5])}")

    if report.failures:
        print(f"pin order: {report.failures} checks failed, no table written", flush=True)
        sys.exit(1)
    if args.phy:
        write_table(args.phy, args.title, "PHY side: north edge from the north-east corner westward, pin centers in um from the block origin",
                    [(name, "north") for name in phy_actual], pins)
    if args.mesh:
        write_table(args.mesh, args.title, "Mesh side: north edge from the north-west corner eastward, then the west edge downward, pin centers in um",
                    [(name, "north") for name in mesh_actual] + [(name, "west") for name in west_actual], pins)
    print("pin order: every check passed", flush=True)


if __name__ == "__main__":
    main()
