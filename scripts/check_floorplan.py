#!/usr/bin/env python3
"""Hobby-LL floorplan and scan check"""

import argparse
import math
import os
import re
import sys


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(\w+)\s+(\{.*\}|\S+)", line)
            if match:
                value = match.group(2)
                settings[match.group(1)] = value[1:-1] if value.startswith("{") else value
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def plain(name):
    return name.replace("\\", "")


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "rows": []}
    with open(path) as handle:
        text = handle.read()
    design["dbu"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    design["die"] = [int(value) / design["dbu"] for value in die.groups()]
    for row in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in row.groups())
        design["rows"].append((x / design["dbu"], y / design["dbu"], (x + count_x * step_x) / design["dbu"]))

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    for statement in section.group(1).split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", statement, re.S)
        if not match:
            continue
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", match.group(3))
        entry = {"master": match.group(2), "placed": place is not None}
        if place:
            entry["x"] = int(place.group(2)) / design["dbu"]
            entry["y"] = int(place.group(3)) / design["dbu"]
            entry["orient"] = place.group(4)
        design["components"][plain(match.group(1))] = entry

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    for statement in section.group(1).split(";"):
        match = re.match(r"\s*-\s+(\S+)(.*)", statement, re.S)
        if not match:
            continue
        if re.search(r"\+\s+USE\s+(POWER|GROUND)", match.group(2)):
            continue
        layer = re.search(r"\+\s+LAYER\s+(\S+)", match.group(2))
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", match.group(2))
        design["pins"][plain(match.group(1))] = {
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(1)) / design["dbu"] if place else None,
            "y": int(place.group(2)) / design["dbu"] if place else None,
        }

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    for statement in section.group(1).split(";"):
        match = re.match(r"\s*-\s+(\S+)(.*)", statement, re.S)
        if not match:
            continue
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2).split("+")[0])
        design["nets"][plain(match.group(1))] = [(plain(owner), pin) for owner, pin in connections]
    return design


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}", flush=True)
        if not passed:
            self.failures += 1


def bits(name, high, low):
    return [f"{name}[{bit}]" for bit in range(high, low - 1, -1)]


def expected_phy_order():
    order = []
    for field, high, low in (("crc", 191, 176), ("control", 175, 144), ("slot0", 143, 96), ("slot1", 95, 48), ("slot2", 47, 0)):
        receive = bits("phy_rx_flit", high, low)
        transmit = bits("phy_tx_flit", high, low)
        if field == "control":
            receive.insert(0, "phy_rx_valid")
            transmit.insert(0, "phy_tx_valid")
        order += receive + transmit
    return order


def expected_mesh_order():
    order = ["mesh_rx_hdr_valid"] + bits("mesh_rx_hdr_ready", 5, 0) + ["mesh_rx_data_valid", "mesh_rx_data_poison", "mesh_rx_data_ready"]
    order += ["mesh_tx_hdr_valid"] + bits("mesh_tx_hdr_ready", 5, 0) + ["mesh_tx_data_valid", "mesh_tx_data_ready"]
    for receive, transmit, lanes in (("mesh_rx_hdr", "mesh_tx_hdr", 6), ("mesh_rx_data", "mesh_tx_data", 32)):
        for lane in range(lanes):
            order += bits(receive, 8 * lane + 7, 8 * lane)[::-1] + bits(transmit, 8 * lane + 7, 8 * lane)[::-1]
    return order


def layer_number(layer):
    match = re.match(r"M(\d+)$", layer or "")
    return int(match.group(1)) if match else None


def check_settings(report, settings):
    print("check: flow settings", flush=True)
    report.check("utilization_target", abs(float(settings["core_utilization"]) - 0.52) < 1e-9,
                 f"core_utilization = {settings['core_utilization']}")
    low, high = (layer_number(layer) for layer in settings["signal_layers"].split("-"))
    top = layer_number(settings["top_routing_layer"])
    report.check("routing_layers", low is not None and high is not None and 1 <= low <= high == top == 7,
                 f"signals on {settings['signal_layers']}, top layer {settings['top_routing_layer']}")
    report.check("scan_chain_count", int(settings["scan_chain_count"]) == 16, f"{settings['scan_chain_count']} chains")


def check_utilization(report, settings, floorplan, sizes):
    print("check: starting utilization", flush=True)
    rows = floorplan["rows"]
    core = (min(row[0] for row in rows), min(row[1] for row in rows), max(row[2] for row in rows),
            max(row[1] for row in rows) + float(settings["row_height"]))
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    area = 0.0
    for component in floorplan["components"].values():
        if component["master"].startswith("TAPCELL"):
            continue
        width, height = sizes[component["master"]]
        area += width * height
    utilization = area / core_area
    report.check("utilization_start", abs(utilization - float(settings["core_utilization"])) <= 0.005,
                 f"{100 * utilization:.2f}% of a {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um core (cells and macros, taps excluded)")
    return core


def check_macros(report, settings, placed, sizes, core):
    print("check: macros", flush=True)
    macros = {name: entry for name, entry in placed["components"].items() if entry["master"].startswith("fake")}
    report.check("macro_count", len(macros) == 13, f"{len(macros)} macros")
    turned = [name for name, entry in macros.items() if entry.get("orient") != "N"]
    report.check("macro_orientation", not turned, "every macro in R0, pins west" if not turned else f"not R0: {', '.join(turned)}")

    tolerance = 0.5
    core_x, core_y, core_right, core_top = core
    files = {name: entry for name, entry in macros.items() if entry["master"].startswith("fakeregfile")}
    columns = {}
    for name, entry in files.items():
        columns.setdefault(round(entry["x"], 3), []).append((entry["master"], name, entry))
    masters_ok = all(sorted(item[0] for item in column) == ["fakeregfile_128x64", "fakeregfile_64x64"] for column in columns.values())
    report.check("register_file_columns", len(columns) == int(settings["column_count"]) and masters_ok,
                 f"{len(columns)} columns of one receive and one transmit bank" if masters_ok else "a column lacks its receive or transmit bank")

    south = [name for name, entry in files.items() if entry["master"] == "fakeregfile_128x64" and abs(entry["y"] - core_y) > tolerance]
    report.check("register_files_south", not south, "receive banks on the south edge" if not south else f"off the south edge: {', '.join(south)}")

    edge = core_x + float(settings["column_start"])
    channels = []
    for x in sorted(columns):
        channels.append(x - edge)
        edge = x + sizes["fakeregfile_128x64"][0]
    channel = float(settings["column_channel"])
    report.check("column_channels", all(abs(width - channel) <= tolerance + 1.0 for width in channels),
                 "channels west of the columns " + ", ".join(f"{width:.2f}" for width in channels) + " um")
    first = min(columns) - channels[0] - core_x if channels else 0
    report.check("column_span", 23.0 <= first <= 27.0 and 105.0 <= edge - core_x <= 110.0,
                 f"columns from {first:.2f} to {edge - core_x:.2f} um east of the core edge")

    retries = sorted((entry["x"], name, entry) for name, entry in macros.items() if entry["master"] == "fakeram_256x64")
    clearance = retries[0][0] - edge if retries else 0
    report.check("retry_clearance", abs(clearance - float(settings["retry_clearance"])) <= 1.0,
                 f"first retry SRAM {clearance:.2f} um east of the last column")
    band_edge = core_top - float(settings["north_band"])
    tops = [entry["y"] + sizes[entry["master"]][1] for _, _, entry in retries]
    report.check("retry_under_phy_band", all(band_edge - float(settings["row_height"]) - tolerance <= top <= band_edge + 1e-6 for top in tops),
                 "retry SRAM tops at " + ", ".join(f"{top:.2f}" for top in tops) + f" um, band from {band_edge:.2f} um")
    intruders = [name for name, entry in macros.items() if entry["y"] + sizes[entry["master"]][1] > band_edge + 1e-6]
    report.check("north_band_clear", not intruders, "no macro in the north band" if not intruders else f"in the band: {', '.join(intruders)}")
    return macros


def check_halos(report, settings, placed, floorplan, sizes, macros):
    print("check: keep-outs", flush=True)
    halo = float(settings["macro_halo"])
    boxes = []
    for entry in macros.values():
        width, height = sizes[entry["master"]]
        boxes.append((entry["x"] - halo, entry["y"] - halo, entry["x"] + width + halo, entry["y"] + height + halo))
    intruders = []
    for name, entry in placed["components"].items():
        if entry["master"].startswith("fake") or not entry["placed"]:
            continue
        width, height = sizes[entry["master"]]
        for box in boxes:
            if entry["x"] < box[2] - 1e-6 and entry["x"] + width > box[0] + 1e-6 and entry["y"] < box[3] - 1e-6 and entry["y"] + height > box[1] + 1e-6:
                intruders.append(name)
                break
    report.check("macro_halo_cells", not intruders, f"no cell within {halo} um of a macro" if not intruders else f"{len(intruders)} cells in a halo, such as {intruders[0]}")
    row_height = float(settings["row_height"])
    rows_in = [row for row in floorplan["rows"] for box in boxes
               if row[0] < box[2] - 1e-6 and row[2] > box[0] + 1e-6 and row[1] < box[3] - 1e-6 and row[1] + row_height > box[1] + 1e-6]
    report.check("macro_halo_rows", not rows_in, "rows are cut around every macro halo" if not rows_in else f"{len(rows_in)} rows cross a halo")
    unplaced = [name for name, entry in placed["components"].items() if not entry["placed"]]
    report.check("all_placed", not unplaced, "every instance is placed" if not unplaced else f"{len(unplaced)} unplaced, such as {unplaced[0]}")


def check_pins(report, settings, placed):
    print("check: pins", flush=True)
    pins = placed["pins"]
    die_left, die_bottom, die_right, die_top = placed["die"]
    north_names = [name for name in pins if re.match(r"(phy_|mesh_|clk_lnk_|rst_lnk_n|clk_mesh|rst_mesh_n)", name)]
    west_names = [name for name in pins if re.match(r"(cfg_|clk_cfg|rst_cfg_n|test_mode|scan_en|clk_scan|scan_in|scan_out)", name)]
    report.check("pin_count", len(north_names) + len(west_names) == len(pins), f"{len(north_names)} north and {len(west_names)} west of {len(pins)} pins")
    off_north = [name for name in north_names if pins[name]["y"] is None or abs(pins[name]["y"] - die_top) > 0.2]
    report.check("pins_north", not off_north, "buses, link and mesh clocks on the north edge" if not off_north else f"off the north edge: {', '.join(off_north[:5])}")
    off_west = [name for name in west_names if pins[name]["x"] is None or abs(pins[name]["x"] - die_left) > 0.2]
    report.check("pins_west", not off_west, "register port and test pins on the west edge" if not off_west else f"off the west edge: {', '.join(off_west[:5])}")
    high = [name for name, pin in pins.items() if (layer_number(pin["layer"]) or 99) > layer_number(settings["top_routing_layer"])]
    report.check("pin_layers", not high, "every pin at or below the top routing layer" if not high else f"above it: {', '.join(high[:5])}")

    phy = expected_phy_order()
    actual = sorted((name for name in pins if name.startswith("phy_")), key=lambda name: -(pins[name]["x"] or 0))
    report.check("phy_pin_order", actual == phy, "receive and transmit interleaved by flit field, from the east" if actual == phy
                 else f"first mismatch at position {next(i for i, (a, b) in enumerate(zip(actual + [''] * len(phy), phy)) if a != b)}")
    mesh = expected_mesh_order()
    actual = sorted((name for name in pins if name.startswith("mesh_")), key=lambda name: pins[name]["x"] or 0)
    report.check("mesh_pin_order", actual == mesh, "receive and transmit by byte lane, from the west" if actual == mesh
                 else f"first mismatch at position {next(i for i, (a, b) in enumerate(zip(actual + [''] * len(mesh), mesh)) if a != b)}")
    phy_west = min(pins[name]["x"] for name in phy)
    mesh_east = max(pins[name]["x"] for name in mesh)
    report.check("bus_ends", mesh_east < phy_west, f"mesh buses end at {mesh_east:.2f} um, PHY buses start at {phy_west:.2f} um")
    link_corner = all(pins[name]["x"] > max(pins[bus]["x"] for bus in phy) for name in ("clk_lnk_f", "clk_lnk_r", "rst_lnk_n"))
    mesh_corner = all(pins[name]["x"] < min(pins[bus]["x"] for bus in mesh) for name in ("clk_mesh", "rst_mesh_n"))
    report.check("clock_corners", link_corner and mesh_corner, "link clocks north-east, mesh clock north-west")


def check_thresholds(report, settings, placed):
    print("check: threshold shares", flush=True)
    flavours = {}
    for entry in placed["components"].values():
        match = re.search(r"_ASAP7_75t_(R|L|SL)$", entry["master"])
        if match and not entry["master"].startswith("TAPCELL"):
            flavours[match.group(1)] = flavours.get(match.group(1), 0) + 1
    cells = sum(flavours.values())
    share = flavours.get("SL", 0) / cells if cells else 1.0
    report.check("slvt_share", cells > 0 and share <= float(settings["slvt_share_max"]),
                 f"SLVT {100 * share:.1f}% of {cells} cells, at most {100 * float(settings['slvt_share_max']):.0f}%")


def cell_function(master):
    return re.sub(r"x[0-9p]+f?_ASAP7_75t_[A-Z]+$", "", master)


def check_chains(report, settings, placed):
    print("check: scan chains", flush=True)
    components = placed["components"]
    # Match the lockup latch by its function, since repair may resize it on the routed layout
    lockup = cell_function(settings["lockup_latch"])
    exclude = re.compile(settings["scan_exclude"])
    loads = {}
    for net, connections in placed["nets"].items():
        for owner, pin in connections:
            loads.setdefault(net, []).append((owner, pin))
    output_net = {}
    for net, connections in placed["nets"].items():
        for owner, pin in connections:
            output_net[(owner, pin)] = net

    # Search from a net through buffers and inverters for the next chain element or the chain's port
    def next_step(net, port):
        elements, reached, queue, visited = [], False, [net], set()
        while queue:
            current = queue.pop()
            if current in visited:
                continue
            visited.add(current)
            for owner, pin in loads.get(current, []):
                if owner == "PIN":
                    reached |= pin == port
                    continue
                master = components[owner]["master"]
                if (pin == "SI" and master.startswith("SDFH")) or (pin == "D" and cell_function(master) == lockup):
                    elements.append(owner)
                elif re.match(r"(BUF|INV|HB)", master) and pin == "A":
                    following = output_net.get((owner, "Y"))
                    if following:
                        queue.append(following)
        return elements, reached

    lengths = []
    seen = set()
    bad_ends = []
    for chain in range(int(settings["scan_chain_count"])):
        port = f"scan_out[{chain}]"
        net = output_net.get(("PIN", f"scan_in[{chain}]"))
        count = 0
        last = None
        while net is not None:
            elements, reached = next_step(net, port)
            if reached and not elements:
                break
            if len(elements) != 1 or elements[0] in seen:
                net = None
                break
            owner = elements[0]
            seen.add(owner)
            if components[owner]["master"].startswith("SDFH"):
                count += 1
                last = owner
                net = output_net.get((owner, "QN"))
            else:
                net = output_net.get((owner, "Q"))
        if net is None:
            lengths.append(None)
            continue
        lengths.append(count)
        if last is None or exclude.search(last):
            bad_ends.append(chain)
    broken = [chain for chain, length in enumerate(lengths) if length is None]
    report.check("chains_traced", not broken, f"{len(lengths)} chains run from scan_in to scan_out" if not broken
                 else f"chains {broken} do not reach their scan_out port")
    found = [length for length in lengths if length]
    spread = (max(found) - min(found)) / max(found) if found else 1.0
    report.check("chain_balance", bool(found) and len(found) == int(settings["scan_chain_count"]) and spread <= float(settings["scan_chain_spread"]),
                 f"lengths {min(found) if found else 0} to {max(found) if found else 0} flops, spread {100 * spread:.1f}%")
    flops = [name for name, entry in components.items() if entry["master"].startswith("SDFH")]
    left = [name for name in flops if name not in seen]
    report.check("chains_complete", not left, f"all {len(flops)} scan flops are stitched" if not left else f"{len(left)} scan flops off the chains, such as {left[0]}")
    report.check("chain_ends", not bad_ends, "no chain ends on a synchronizer" if not bad_ends else f"chains {bad_ends} end on a synchronizer")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--floorplan", required=True, help="DEF written by the floorplan stage")
    parser.add_argument("--placed", required=True, help="DEF written after detailed placement")
    parser.add_argument("--lef", nargs="+", required=True)
    arguments = parser.parse_args()

    report = Report()
    try:
        settings = read_settings(arguments.settings)
        sizes = read_lef_sizes(arguments.lef)
        print(f"check: reading {arguments.floorplan}", flush=True)
        floorplan = read_def(arguments.floorplan)
        print(f"check: reading {arguments.placed}", flush=True)
        placed = read_def(arguments.placed)
        check_settings(report, settings)
        core = check_utilization(report, settings, floorplan, sizes)
        macros = check_macros(report, settings, placed, sizes, core)
        check_halos(report, settings, placed, floorplan, sizes, macros)
        check_pins(report, settings, placed)
        check_thresholds(report, settings, placed)
        check_chains(report, settings, placed)
    except Exception as error:
        report.check("run", False, f"the check could not run: {error!r}")
    print(f"check_floorplan: {report.failures} failed", flush=True)
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
