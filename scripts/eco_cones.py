#!/usr/bin/env python3
"""Functional ECO cones between two netlists"""

import argparse
import json
import re
import sys
from collections import defaultdict

sys.setrecursionlimit(100000)

TRANSPARENT = {"BUF", "HB1", "HB2", "HB3", "HB4"}
INVERTERS = {"INV", "CKINVDC"}
SEQUENTIAL = re.compile(r"^(DFF|SDF|DLL|DHL|ICG|TIE)")
ALL_SYMMETRIC = re.compile(r"^(N?AND|N?OR|XN?OR)\d$|^(MAJ|MAJI|FA)$")
SUM_OF_PRODUCTS = re.compile(r"^(AO|OA|AOI|OAI)\d+$")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhd][0-9a-fA-FxXzZ]+|\[\s*\d+\s*\]|\d+|[(){},;.:=\[\]]")


def fail(message):
    print(f"eco_cones: FAIL {message}", flush=True)
    sys.exit(1)


def function_of(master):
    """Cell function without drive strength and threshold"""
    name = re.sub(r"_ASAP7_75t_[A-Z]+$", "", master)
    found = re.match(r"^([A-Z0-9]+?)x(p?\d+(p\d+)?)(f|DC)?$", name)
    return found.group(1) if found else name


def read_lef(paths):
    """Pin directions of every cell"""
    directions = defaultdict(dict)
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions


def pin_direction(pins, pin, index, width):
    """Direction of a pin, or of one bit of a bus given most significant bit first"""
    if width == 1 and pin in pins:
        return pins[pin]
    return pins.get(f"{pin}[{width - 1 - index}]")


def net_name(token, select=""):
    name = token[1:] if token.startswith("\\") else token
    return name + select.replace(" ", "")


class Netlist:
    def __init__(self, path, directions):
        self.path = path
        self.cells = {}
        self.ports = {}
        self.drivers = {}
        self.loads = defaultdict(list)
        self.parse(path)
        for cell_name, (master, pins) in self.cells.items():
            if master not in directions:
                fail(f"{path}: no pin directions for {master}")
            for pin, nets in pins.items():
                for index, net in enumerate(nets):
                    direction = pin_direction(directions[master], pin, index, len(nets))
                    if direction is None:
                        fail(f"{path}: {master} has no pin {pin}")
                    if net is None or net.startswith("CONST"):
                        continue
                    key = (cell_name, pin, index)
                    if direction == "OUTPUT":
                        if net in self.drivers:
                            fail(f"{path}: net {net} has two drivers")
                        self.drivers[net] = key
                    elif direction == "INPUT":
                        self.loads[net].append(key)

    def parse(self, path):
        with open(path) as handle:
            text = re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        tokens = TOKEN.findall(text)
        position = 0

        def take():
            nonlocal position
            position += 1
            return tokens[position - 1]

        def expression():
            token = take()
            if token == "{":
                nets = []
                while True:
                    nets.extend(expression())
                    separator = take()
                    if separator == "}":
                        return nets
            if token == ")":
                nonlocal position
                position -= 1
                return [None]
            if re.match(r"\d+'", token):
                value = token.split("'")[1][1:]
                return ["CONST" + bit for bit in value]
            if position < len(tokens) and tokens[position].startswith("["):
                return [net_name(token, take())]
            return [net_name(token)]

        while position < len(tokens):
            token = take()
            if token in ("input", "output"):
                width = None
                if tokens[position] == "[":
                    take()
                    high = int(take())
                    take()
                    low = int(take())
                    take()
                    width = (high, low)
                while True:
                    name = net_name(take())
                    if width:
                        for bit in range(min(width), max(width) + 1):
                            self.ports[f"{name}[{bit}]"] = token
                    else:
                        self.ports[name] = token
                    if take() == ";":
                        break
            elif token in ("wire", "module", "assign"):
                if token == "assign":
                    fail(f"{path}: assign statements are not handled")
                while take() != ";":
                    pass
            elif token == "endmodule":
                break
            else:
                master = token
                name = net_name(take())
                if take() != "(":
                    fail(f"{path}: cannot read the instance {name}")
                pins = {}
                while True:
                    token = take()
                    if token == ")":
                        break
                    if token == ",":
                        continue
                    if token != ".":
                        fail(f"{path}: cannot read the pins of {name} at {token}")
                    pin = take()
                    take()
                    pins[pin] = expression()
                    take()
                if take() != ";":
                    fail(f"{path}: no ; after {name}")
                self.cells[name] = (master, pins)


def braced(names):
    """A Tcl list of names that may hold brackets and dollars"""
    return "{" + " ".join("{" + name + "}" for name in names) + "}"


def register_key(name):
    """A register's name without the synthesis suffix, which matches across both netlists"""
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


class Hasher:
    """Structural identity of each net, from registers, ports and memories through logic"""

    def __init__(self, netlist, table):
        self.netlist = netlist
        self.table = table
        self.memo = {}

    def intern(self, key):
        if key not in self.table:
            self.table[key] = len(self.table)
        return self.table[key]

    def net(self, net):
        if net is None:
            return self.intern(("OPEN",))
        if net.startswith("CONST"):
            return self.intern(("CONST", net[5:]))
        if net in self.memo:
            return self.memo[net]
        self.memo[net] = self.intern(("LOOP", net))
        self.memo[net] = self.compute(net)
        return self.memo[net]

    def compute(self, net):
        netlist = self.netlist
        if net not in netlist.drivers:
            if netlist.ports.get(net) == "input":
                return self.intern(("PORT", net))
            return self.intern(("UNDRIVEN", net))
        cell_name, out_pin, out_index = netlist.drivers[net]
        master, pins = netlist.cells[cell_name]
        function = function_of(master)
        if function.startswith("TIEHI"):
            return self.intern(("CONST", "1"))
        if function.startswith("TIELO"):
            return self.intern(("CONST", "0"))
        if SEQUENTIAL.match(function) or function not in FUNCTIONS:
            return self.intern(("STATE", register_key(cell_name), out_pin, out_index))
        inputs = {pin: [self.net(n) for n in nets] for pin, nets in pins.items() if FUNCTIONS[function].get(pin) == "INPUT"}
        if function in TRANSPARENT:
            return inputs["A"][0]
        if function in INVERTERS:
            return self.invert(inputs["A"][0])
        return self.intern((function, out_pin, canonical(function, inputs)))

    def invert(self, inner):
        """An inverter pair is the net itself"""
        if inner in INVERSE:
            return INVERSE[inner]
        outer = self.intern(("INV", inner))
        INVERSE[outer] = inner
        return outer


INVERSE = {}
FUNCTIONS = {}
MACROS = {}
MACRO_CLOCKS = {"clk", "wclk", "rclk"}
INSERTED_PORTS = []


def canonical(function, inputs):
    """Inputs in an order that pin swaps of like pins do not change"""
    if ALL_SYMMETRIC.match(function):
        return tuple(sorted(value for values in inputs.values() for value in values))
    if SUM_OF_PRODUCTS.match(function):
        groups = defaultdict(list)
        for pin, values in inputs.items():
            groups[re.sub(r"\d+$", "", pin)].extend(values)
        return tuple(sorted(tuple(sorted(values)) for values in groups.values()))
    return tuple((pin, tuple(values)) for pin, values in sorted(inputs.items()))


def endpoints(netlist):
    """Register inputs, gate enables, memory inputs and output ports, by name"""
    found = {}
    for cell_name, (master, pins) in netlist.cells.items():
        function = function_of(master)
        if master in MACROS:
            directions = MACROS[master]
            skipped = MACRO_CLOCKS
        elif SEQUENTIAL.match(function) and not function.startswith("TIE"):
            directions = FUNCTIONS[function]
            skipped = {"CLK"} if function.startswith("ICG") else {"CLK", "SI", "SE"}
        else:
            continue
        for pin, nets in pins.items():
            if pin in skipped:
                continue
            for index, net in enumerate(nets):
                if pin_direction(directions, pin, index, len(nets)) == "INPUT":
                    found[(register_key(cell_name), pin, index)] = (cell_name, net)
    for port, direction in netlist.ports.items():
        if direction == "output" and not any(re.match(rf"^{name}(\[\d+\])?$", port) for name in INSERTED_PORTS):
            found[("PORT", port, 0)] = (None, port)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="netlist of the routed layout")
    parser.add_argument("--eco", required=True, help="netlist synthesized from the changed RTL")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--inserted-port", action="append", default=[],
                        help="an output port that the layout drives and synthesis ties, such as scan_out")
    parser.add_argument("--endpoint", action="append", required=True,
                        help="REGISTER/PIN regular expression for an endpoint whose cone the RTL change touches")
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--out", required=True, help="edit list, a Tcl file")
    parser.add_argument("--summary", required=True, help="counts, a JSON file")
    arguments = parser.parse_args()

    INSERTED_PORTS.extend(arguments.inserted_port)
    directions = read_lef(arguments.lef)
    for master, pins in directions.items():
        function = function_of(master)
        if master.endswith(("_R", "_L", "_SL")) or "_ASAP7_" in master:
            FUNCTIONS.setdefault(function, pins)
        else:
            MACROS[master] = pins

    print(f"eco_cones: reading {arguments.base}", flush=True)
    base = Netlist(arguments.base, directions)
    print(f"eco_cones: reading {arguments.eco}", flush=True)
    eco = Netlist(arguments.eco, directions)
    print(f"eco_cones: {len(base.cells)} base cells, {len(eco.cells)} ECO cells", flush=True)

    table = {}
    base_hash = Hasher(base, table)
    eco_hash = Hasher(eco, table)

    # Compare every endpoint that both netlists have
    base_ends = endpoints(base)
    eco_ends = endpoints(eco)
    changed = []
    missing = [key for key in eco_ends if key not in base_ends]
    if missing:
        fail(f"{len(missing)} endpoints of the ECO netlist are not in the base, first {missing[:5]}")
    for pattern in arguments.endpoint:
        listed = [key for key in sorted(eco_ends) if re.fullmatch(pattern, f"{key[0]}/{key[1]}")]
        if not listed:
            fail(f"no endpoint matches {pattern}")
        differing = 0
        for key in listed:
            eco_cell, eco_net = eco_ends[key]
            base_cell, base_net = base_ends[key]
            if eco_hash.net(eco_net) != base_hash.net(base_net):
                changed.append((key, base_cell, base_net, eco_net))
                differing += 1
        print(f"eco_cones: endpoint {pattern}: {len(listed)} pins, {differing} with a new cone", flush=True)
    print(f"eco_cones: {len(changed)} endpoints take a new cone", flush=True)

    # Count the other endpoints whose structure differs; the equivalence check decides whether any of them differs in function
    other = sum(1 for key, (eco_cell, eco_net) in eco_ends.items()
                if not any(re.fullmatch(pattern, f"{key[0]}/{key[1]}") for pattern in arguments.endpoint)
                and eco_hash.net(eco_net) != base_hash.net(base_ends[key][1]))
    print(f"eco_cones: {other} other endpoints differ in structure only and are left as they are", flush=True)

    # Index the base's nets by identity
    base_nets = defaultdict(list)
    for net in set(base.drivers) | {port for port, direction in base.ports.items() if direction == "input"}:
        base_nets[base_hash.net(net)].append(net)

    # Walk back from each changed endpoint to nets that the base has
    cells = {}
    boundaries = {}
    internal = set()
    feeds = defaultdict(set)

    def walk(net, endpoint):
        feeds[net].add(endpoint)
        identity = eco_hash.net(net)
        if identity in base_nets or net.startswith("CONST"):
            boundaries[net] = sorted(base_nets.get(identity, [])) if not net.startswith("CONST") else [net]
            return
        if net in internal:
            cell_name, _, _ = eco.drivers[net]
            feeds[cell_name].add(endpoint)
            master, pins = eco.cells[cell_name]
            for pin, nets in pins.items():
                if FUNCTIONS[function_of(master)].get(pin) == "INPUT":
                    for input_net in nets:
                        if endpoint not in feeds[input_net]:
                            walk(input_net, endpoint)
            return
        if net not in eco.drivers:
            fail(f"the ECO net {net} has no driver and no twin in the base")
        cell_name, _, _ = eco.drivers[net]
        master, pins = eco.cells[cell_name]
        if SEQUENTIAL.match(function_of(master)) or master in MACROS:
            fail(f"the ECO net {net} comes from {cell_name}, which the base lacks")
        internal.add(net)
        cells[cell_name] = (master, pins)
        feeds[cell_name].add(endpoint)
        for pin, nets in pins.items():
            if FUNCTIONS[function_of(master)].get(pin) == "INPUT":
                for input_net in nets:
                    walk(input_net, endpoint)

    for key, base_cell, base_net, eco_net in changed:
        walk(eco_net, base_cell)

    # Write the edit list
    prefix = arguments.prefix
    with open(arguments.out, "w") as handle:
        handle.write("# Generated by scripts/eco_cones.py from the base's and the ECO's netlists; do not edit\n")
        handle.write(f"set eco_prefix {prefix}\n")
        handle.write("set eco_endpoints {\n")
        for key, base_cell, base_net, eco_net in changed:
            target = f"{prefix}{eco_net}" if eco_net in internal else eco_net
            handle.write(f"  {{{{{base_cell or ''}}} {key[1]} {key[2]} {{{target}}}}}\n")
        handle.write("}\nset eco_boundaries {\n")
        for net, candidates in sorted(boundaries.items()):
            handle.write(f"  {{{{{net}}} {braced(candidates)} {braced(sorted(feeds[net]))}}}\n")
        handle.write("}\nset eco_cells {\n")
        for cell_name, (master, pins) in sorted(cells.items()):
            connections = []
            for pin, nets in pins.items():
                if len(nets) != 1:
                    fail(f"{cell_name} has a bus pin {pin}")
                net = nets[0]
                if net is None:
                    continue
                connections.append(f"{pin} {{{prefix + net if net in internal else net}}}")
            handle.write(f"  {{{{{prefix}{cell_name}}} {master} {{{' '.join(connections)}}} {braced(sorted(feeds[cell_name]))}}}\n")
        handle.write("}\n")

    # Foretell the sweep of the old cones in the base: cells left with no load go, back to the registers
    loads = {net: set(keys) for net, keys in base.loads.items()}
    for key, base_cell, base_net, eco_net in changed:
        loads.get(base_net, set()).discard((base_cell, key[1], key[2]))
    outputs = defaultdict(list)
    for net, (cell_name, pin, index) in base.drivers.items():
        outputs[cell_name].append(net)
    swept = set()
    shrunk = {base_net for key, base_cell, base_net, eco_net in changed}
    work = sorted(shrunk)
    while work:
        net = work.pop()
        if loads.get(net) or base.ports.get(net) or net not in base.drivers:
            continue
        cell_name = base.drivers[net][0]
        master, pins = base.cells[cell_name]
        if SEQUENTIAL.match(function_of(master)) or master in MACROS or cell_name in swept:
            continue
        if any(loads.get(other) or base.ports.get(other) for other in outputs[cell_name]):
            continue
        swept.add(cell_name)
        for pin, nets in pins.items():
            if FUNCTIONS[function_of(master)].get(pin) == "INPUT":
                for index, input_net in enumerate(nets):
                    if input_net and not input_net.startswith("CONST"):
                        loads.get(input_net, set()).discard((cell_name, pin, index))
                        shrunk.add(input_net)
                        work.append(input_net)
    swept_nets = {net for cell_name in swept for net in outputs[cell_name]}
    kept_shrunk = sorted(shrunk - swept_nets)
    print(f"eco_cones: the sweep will remove {len(swept)} cells of the old cones; {len(kept_shrunk)} kept nets lose loads", flush=True)

    groups = defaultdict(int)
    for key, base_cell, base_net, eco_net in changed:
        group = re.sub(r"\[\d+\]", "", key[0]) + "/" + key[1]
        groups[group] += 1
    # Count the new cells by the endpoint group that they feed; a cell that feeds several groups is shared
    group_of = {base_cell: re.sub(r"\[\d+\]", "", key[0]) + "/" + key[1] for key, base_cell, base_net, eco_net in changed}
    cone_cells = defaultdict(int)
    for cell_name in cells:
        fed = {group_of[endpoint] for endpoint in feeds[cell_name]}
        cone_cells[fed.pop() if len(fed) == 1 else "shared by several groups"] += 1
    for group, count in sorted(cone_cells.items()):
        print(f"eco_cones: cone {group}: {count} new cells", flush=True)

    summary = {
        "endpoints_changed": len(changed),
        "endpoints_differing_in_structure_only": other,
        "endpoint_groups": dict(sorted(groups.items())),
        "cells_in_new_cones": len(cells),
        "new_cells_by_group": dict(sorted(cone_cells.items())),
        "new_nets": len(internal),
        "boundary_nets": len(boundaries),
        "old_cone_cells_swept": len(swept),
        "kept_nets_losing_loads": len(kept_shrunk),
        "masters": dict(sorted(defaultdict(int, {m: sum(1 for c in cells.values() if c[0] == m) for m in {c[0] for c in cells.values()}}).items())),
    }
    with open(arguments.summary, "w") as handle:
        json.dump(summary, handle, indent=2)
        handle.write("\n")
    for group, count in sorted(groups.items()):
        print(f"eco_cones: changed {count:3d} {group}", flush=True)
    print(f"eco_cones: {len(cells)} cells in the new cones, {len(internal)} new nets, {len(boundaries)} boundary nets", flush=True)
    for net, candidates in sorted(boundaries.items()):
        if not candidates:
            fail(f"the boundary net {net} has no twin in the base")


if __name__ == "__main__":
    main()
