#!/usr/bin/env python3
"""Hobby-LL SLVT share"""

import argparse
import re
import sys

KIT_CELL = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILLERxp|DECAP)")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}


def read_instances(path):
    with open(path) as handle:
        text = handle.read()

    # Drop comments and attributes
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)

    modules = re.findall(r"\bmodule\s+(\w+)", text)
    if not modules:
        raise ValueError(f"{path} holds no module")

    instances = []
    for statement in text.split(";"):
        statement = statement.strip()
        match = re.match(r"(\\?\S+)\s+(\\\S+|\w+)\s*\(", statement)
        if not match or match.group(1) in KEYWORDS or match.group(1).startswith("module"):
            continue
        instances.append((match.group(2), match.group(1)))
    return modules, instances


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--macros", nargs="*", default=["fakeram_256x64", "fakeregfile_128x64", "fakeregfile_64x64"])
    parser.add_argument("--limit", type=float, default=0.32, help="largest SLVT share of the standard cells")
    arguments = parser.parse_args()

    print(f"check_slvt: reading {arguments.netlist}", flush=True)
    try:
        modules, instances = read_instances(arguments.netlist)
    except (OSError, ValueError) as error:
        print(f"FAIL slvt_share: the check could not run: {error}", flush=True)
        return 1
    if len(modules) != 1:
        print(f"FAIL slvt_share: expected one flat module, found {len(modules)}", flush=True)
        return 1

    # Sort every instance into a threshold, a macro or a physical cell
    flavours = {"R": 0, "L": 0, "SL": 0, "SRAM": 0}
    physical = 0
    macros = 0
    unknown = {}
    for name, master in instances:
        kit = KIT_CELL.match(master)
        if kit and PHYSICAL.match(kit.group(1)):
            physical += 1
        elif kit:
            flavours[kit.group(2)] += 1
        elif master in arguments.macros:
            macros += 1
        else:
            unknown[master] = unknown.get(master, 0) + 1

    # Refuse a netlist with cells that are neither the kit's nor known macros
    if unknown:
        listed = ", ".join(f"{master} ({count})" for master, count in sorted(unknown.items()))
        print(f"FAIL slvt_share: cells of unknown masters: {listed}", flush=True)
        return 1

    cells = sum(flavours.values())
    if cells == 0:
        print("FAIL slvt_share: the netlist holds no standard cell", flush=True)
        return 1
    share = flavours["SL"] / cells
    print(f"check_slvt: {cells} standard cells (RVT {flavours['R']}, LVT {flavours['L']}, SLVT {flavours['SL']}, "
          f"SRAM {flavours['SRAM']}), {macros} macros, {physical} tap and filler cells left out", flush=True)
    passed = share <= arguments.limit
    print(f"{'PASS' if passed else 'FAIL'} slvt_share: SLVT {100 * share:.2f}% of {cells} cells, "
          f"at most {100 * arguments.limit:.0f}%", flush=True)
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
