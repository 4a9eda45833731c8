#!/usr/bin/env python3
"""Hobby-LL clock switch fault"""

import argparse
import glob
import os
import shutil
import sys

FILE = "hll_clk_switch.sv"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--output", required=True, help="folder for the changed copy of the RTL")
    arguments = parser.parse_args()

    os.makedirs(arguments.output, exist_ok=True)
    for path in glob.glob(os.path.join(arguments.rtl, "*.sv")):
        shutil.copy(path, arguments.output)

    # Change the enables on the rising edge, so the switch cuts a high phase short
    target = os.path.join(arguments.output, FILE)
    with open(target) as handle:
        text = handle.read()
    changed = text
    for clock in ("clk_f", "clk_r"):
        changed = changed.replace(f"always_ff @(negedge {clock} or", f"always_ff @(posedge {clock} or")
    if changed.count("always_ff @(posedge clk_") - text.count("always_ff @(posedge clk_") != 2:
        print(f"switch_faults: the two enable flops of {FILE} were not found, so the fault no longer applies",
              file=sys.stderr)
        return 1
    with open(target, "w") as handle:
        handle.write(changed)
    print(f"switch_faults: enables moved to the rising edge in {target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
