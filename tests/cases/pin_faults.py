#!/usr/bin/env python3
"""Hobby-LL pin order faults"""

import argparse
import re
import sys

# Pairs of pins whose places are swapped: two PHY slots, a mesh byte lane, two scan chains
SWAPS = (("phy_rx_flit[100]", "phy_rx_flit[52]"),
         ("mesh_rx_data[8]", "mesh_tx_data[8]"),
         ("scan_out[3]", "scan_out[4]"))


def main():
    parser = argparse.ArgumentParser(description="Write a copy of a DEF with some pins swapped.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    with open(args.def_file) as handle:
        text = handle.read()
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if not section:
        sys.exit(f"pin faults: no PINS section in {args.def_file}")

    # Find each pin's placement
    places = {}
    offset = section.start(1)
    for entry in section.group(1).split(";"):
        name = re.search(r"-\s+(\S+)\s+\+\s+NET", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) (\( -?\d+ -?\d+ \))", entry)
        if name and place:
            places[name.group(1).replace("\\", "")] = (offset + place.start(1), offset + place.end(1), place.group(1))
        offset += len(entry) + 1

    # Swap the placements of each pair
    edits = []
    for first, second in SWAPS:
        if first not in places or second not in places:
            sys.exit(f"pin faults: {first} or {second} is not placed in {args.def_file}")
        edits.append((places[first][0], places[first][1], places[second][2]))
        edits.append((places[second][0], places[second][1], places[first][2]))
        print(f"pin faults: swapped {first} and {second}", flush=True)
    for start, end, replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]

    with open(args.output, "w") as handle:
        handle.write(text)
    print(f"pin faults: wrote {args.output}", flush=True)


if __name__ == "__main__":
    main()
