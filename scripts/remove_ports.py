#!/usr/bin/env python3
"""Remove output ports from the top module of a flat netlist"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("ports", nargs="+")
    arguments = parser.parse_args()

    with open(arguments.netlist) as handle:
        text = handle.read()
    for port in arguments.ports:
        name = re.escape(port)
        count = len(re.findall(rf"^\s*output\s+(\[[^\]]*\]\s*)?{name}\s*;\n", text, re.M))
        if count != 1:
            print(f"remove_ports: {port} is not one output of the netlist", file=sys.stderr)
            return 1

        # Drop the declaration, the assignments and the entry in the port list
        text = re.sub(rf"^\s*output\s+(\[[^\]]*\]\s*)?{name}\s*;\n", "", text, flags=re.M)
        text = re.sub(rf"^\s*assign\s+{name}(\[\d+\])?\s*=[^;]*;\n", "", text, flags=re.M)
        text = re.sub(rf",\s*{name}\s*\)", ")", text, count=1)
        text = re.sub(rf"\(\s*{name}\s*,", "(", text, count=1)
        text = re.sub(rf",\s*{name}\s*,", ",", text, count=1)
        if re.search(rf"\b{name}\b", text):
            print(f"remove_ports: {port} is still used in the netlist", file=sys.stderr)
            return 1
        print(f"remove_ports: removed {port}")
    with open(arguments.output, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
