#!/usr/bin/env python3
"""Hobby-LL scan chain fault"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    with open(arguments.netlist) as handle:
        text = handle.read()

    # Tie the scan input of the first scan flop low, which cuts its chain
    flop = re.search(r"^\s*SDF[HL]x\d_ASAP7_75t_\w+\s+(\S+)\s*\((.*?)\);", text, re.M | re.S)
    if flop is None or ".SI(" not in flop.group(2):
        print("scan_faults: no scan flop with an SI pin found", file=sys.stderr)
        return 1
    cut = re.sub(r"\.SI\([^)]*\)", ".SI(1'b0)", flop.group(0), count=1)
    with open(arguments.output, "w") as handle:
        handle.write(text[:flop.start()] + cut + text[flop.end():])
    print(f"scan_faults: scan input of {flop.group(1)} tied low")
    return 0


if __name__ == "__main__":
    sys.exit(main())
