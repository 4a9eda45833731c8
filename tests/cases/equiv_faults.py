#!/usr/bin/env python3
"""Hobby-LL netlist gate fault"""

import argparse
import re
import sys
from collections import deque

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN"}
SWAPS = (("XNOR2", "XOR2"), ("XOR2", "XNOR2"))


def parse_instances(text):
    instances = []
    pattern = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+\s|[A-Za-z_]\w*)\s*\((.*?)\);", re.M | re.S)
    for match in pattern.finditer(text):
        pins = dict(re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", match.group(3)))
        instances.append({"cell": match.group(1), "name": match.group(2).strip(), "pins": pins,
                          "start": match.start(1), "end": match.end(1)})
    return instances


def main():
    parser = argparse.ArgumentParser(description="Write a copy of a netlist with one gate changed in a register's cone.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--register", default="u_rx_path.u_front.crc_target[3]")
    arguments = parser.parse_args()

    with open(arguments.netlist) as handle:
        text = handle.read()
    instances = parse_instances(text)
    print(f"equiv faults: read {len(instances)} instances of {arguments.netlist}")

    # Find the register's flop and its data input
    flops = [item for item in instances
             if item["name"].lstrip("\\").startswith(arguments.register + "$") and "D" in item["pins"]]
    if len(flops) != 1:
        print(f"equiv faults: found {len(flops)} flops for {arguments.register}, expected one", file=sys.stderr)
        return 1
    flop = flops[0]
    print(f"equiv faults: {arguments.register} is {flop['cell']} {flop['name']}, D on {flop['pins']['D']}")

    # Walk back from D to the nearest exclusive-or gate
    drivers = {}
    for item in instances:
        for pin, net in item["pins"].items():
            if pin in OUTPUT_PINS and net:
                drivers[net] = item
    queue = deque([(flop["pins"]["D"], 0)])
    seen = set()
    target = None
    while queue and target is None:
        net, depth = queue.popleft()
        if net in seen or net not in drivers:
            continue
        seen.add(net)
        gate = drivers[net]
        if gate["cell"].startswith(("XOR2", "XNOR2")):
            target = (gate, depth)
            break
        if gate is not flop and not gate["cell"].startswith(("SDF", "DFF", "DHL", "DLL")):
            for pin, source in gate["pins"].items():
                if pin not in OUTPUT_PINS:
                    queue.append((source, depth + 1))
    if target is None:
        print(f"equiv faults: no exclusive-or gate in the cone of {arguments.register}", file=sys.stderr)
        return 1

    # Swap the gate between XOR and XNOR, which inverts the register's next state
    gate, depth = target
    for old, new in SWAPS:
        if gate["cell"].startswith(old):
            cell = new + gate["cell"][len(old):]
            break
    text = text[:gate["start"]] + cell + text[gate["end"]:]
    with open(arguments.output, "w") as handle:
        handle.write(text)
    print(f"equiv faults: {gate['name']} changed from {gate['cell']} to {cell}, "
          f"at depth {depth} in the cone of {arguments.register}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
