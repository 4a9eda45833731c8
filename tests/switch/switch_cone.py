#!/usr/bin/env python3
"""Hobby-LL clock switch cone of a netlist"""

import argparse
import os
import re
import sys

MODULE = "hll_switch_cone"
ROOT_GATE = "u_clk_switch.u_nand_out"
OUTPUT = "clk_out"
SELECT = "select_r"


def read_cells(path):
    directions = {}
    with open(path) as handle:
        text = handle.read()
    for match in re.finditer(r"^module\s+(\w+)\b(.*?)^endmodule", text, re.M | re.S):
        pins = {}
        for kind, names in re.findall(r"^\s*(input|output)\s+([^;]*);", match.group(2), re.M):
            for name in names.split(","):
                pins[name.strip()] = kind
        directions[match.group(1)] = pins
    return directions


def net_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    module = re.search(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not module:
        raise ValueError(f"no module in {path}")
    ports = {}
    for kind, width, names in re.findall(r"^\s*(input|output|inout)\s+(\[[^\]]*\])?\s*([^;]*);", module.group(3), re.M):
        for name in names.split(","):
            ports[name.strip()] = (kind, width or "")
    instances = {}
    statement = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.M | re.S)
    for match in statement.finditer(module.group(3)):
        cell, name, body = match.groups()
        if cell in ("input", "output", "inout", "wire", "assign", "module"):
            continue
        pins = {pin: net_name(net) for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", body)}
        instances[net_name(name)] = (cell, pins)
    return module.group(1), ports, instances


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--cells", required=True, help="the kit's cell models, for pin directions")
    parser.add_argument("--sdf", nargs="*", default=[], help="SDF files of the netlist, each written as OUT/NAME")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    os.makedirs(arguments.out, exist_ok=True)
    cells = read_cells(arguments.cells)
    top, ports, instances = read_netlist(arguments.netlist)
    if ROOT_GATE not in instances:
        print(f"switch_cone: no {ROOT_GATE} in {arguments.netlist}", file=sys.stderr)
        return 1

    # Map every net to its driving pin
    drivers = {}
    for name, (cell, pins) in instances.items():
        directions = cells.get(cell)
        if directions is None:
            continue
        for pin, net in pins.items():
            if directions.get(pin) == "output":
                drivers[net] = (name, pin)

    # Walk back from the switch's last gate to the ports, through the switch's own registers only.
    # Any other register ends the walk, and its output becomes an input of the cone.
    cone = set()
    cut = {}
    inputs = set()
    queue = [ROOT_GATE]
    while queue:
        name = queue.pop()
        if name in cone:
            continue
        cone.add(name)
        cell, pins = instances[name]
        directions = cells[cell]
        for pin, net in pins.items():
            if directions.get(pin) != "input":
                continue
            if net in ports:
                inputs.add(net)
            elif net in drivers:
                source = drivers[net][0]
                source_cell = instances[source][0]
                sequential = "CLK" in cells[source_cell]
                if sequential and not source.startswith("u_clk_switch."):
                    cut[net] = drivers[net]
                else:
                    queue.append(source)
            elif re.fullmatch(r"1'b[01]", net) is None:
                print(f"switch_cone: net {net} at {name}/{pin} has no driver", file=sys.stderr)
                return 1
    if len(cut) != 1:
        print(f"switch_cone: expected one register outside the switch to feed it, found {sorted(name for name, _ in cut.values())}",
              file=sys.stderr)
        return 1
    select_net, (select_register, select_pin) = next(iter(cut.items()))
    root_output = instances[ROOT_GATE][1]["Y"]
    timed = [name for name in cone if "input" in cells[instances[name][0]].values()]

    # Write the cone as a module of its own, with the instance names of the netlist
    def escaped(name):
        return name if re.fullmatch(r"[A-Za-z_]\w*", name) else f"\\{name} "

    lines = [f"// Clock switch cone of {top}, extracted by tests/switch/switch_cone.py", "`timescale 1ns/1ps",
             f"module {MODULE} ({', '.join(sorted(inputs) + [SELECT, OUTPUT])});"]
    for name in sorted(inputs):
        lines.append(f"  input {name};")
    lines += [f"  input {SELECT};", f"  output {OUTPUT};"]
    nets = set()
    for name in cone:
        nets.update(instances[name][1].values())
    for net in sorted(nets - inputs):
        lines.append(f"  wire {escaped(net)};")
    # Drive an inverting register output with the complement of the select
    inverted = "~" if select_pin.endswith("N") else ""
    lines.append(f"  assign {escaped(select_net)} = {inverted}{SELECT};")
    lines.append(f"  assign {OUTPUT} = {escaped(root_output)};")
    for name in sorted(cone):
        cell, pins = instances[name]
        connections = ", ".join(f".{pin}({escaped(net)})" for pin, net in sorted(pins.items()))
        lines.append(f"  {cell} {escaped(name)} ({connections});")
    lines.append("endmodule")
    netlist_path = os.path.join(arguments.out, f"{MODULE}.v")
    with open(netlist_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    # Keep the cone's cells and the wires into them from each SDF; the cell delays already carry
    # the loads of the whole layout.
    def sdf_instance(text):
        return re.sub(r"\\(.)", r"\1", text)

    def split_pin(text):
        match = re.fullmatch(r"(.*?)(?<!\\)\.(\w+)", text)
        return (sdf_instance(match.group(1)), match.group(2)) if match else (None, text)

    for path in arguments.sdf:
        kept_cells = 0
        kept_wires = 0
        output_lines = []
        block = []
        depth = 0
        with open(path) as handle:
            for line in handle:
                if depth == 1 and line.startswith(" (CELL"):
                    block = [line]
                    depth = 2
                    continue
                if depth == 0:
                    if line.lstrip().startswith("(DESIGN"):
                        line = f' (DESIGN "{MODULE}")\n'
                    output_lines.append(line)
                    if line.startswith("(DELAYFILE"):
                        depth = 1
                    continue
                if depth == 1:
                    output_lines.append(line)
                    continue
                if line.startswith(" )"):
                    block.append(line)
                    depth = 1
                    instance = re.search(r"\(INSTANCE\s*(.*?)\)", "".join(block[:4])).group(1).strip()
                    if instance == "":
                        kept = []
                        for entry in block:
                            match = re.match(r"\s*\(INTERCONNECT (\S+) (\S+) (.*)", entry)
                            if match is None:
                                kept.append(entry.replace(f'"{top}"', f'"{MODULE}"'))
                                continue
                            source, load = match.group(1), match.group(2)
                            load_instance, _ = split_pin(load)
                            if load_instance not in cone:
                                continue
                            source_instance, _ = split_pin(source)
                            if source_instance is None:
                                pass
                            elif source_instance == select_register:
                                source = SELECT
                            elif source_instance not in cone:
                                continue
                            kept.append(f"    (INTERCONNECT {source} {load} {match.group(3)}\n")
                            kept_wires += 1
                        output_lines += kept
                    elif sdf_instance(instance) in cone:
                        output_lines += block
                        kept_cells += 1
                    continue
                block.append(line)
        if kept_cells != len(timed):
            print(f"switch_cone: {path} times {kept_cells} of the {len(timed)} gates of the cone", file=sys.stderr)
            return 1
        sdf_path = os.path.join(arguments.out, os.path.basename(path))
        with open(sdf_path, "w") as handle:
            handle.writelines(output_lines)
        print(f"switch_cone: {sdf_path}, {kept_cells} cells and {kept_wires} wires")

    print(f"switch_cone: {len(cone)} cells from {', '.join(sorted(inputs))} and {select_register} "
          f"to {ROOT_GATE}, written to {netlist_path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
