#!/usr/bin/env python3
"""Hobby-LL reset fault for the four-state check"""

import argparse
import glob
import os
import shutil
import sys

FILE = "hll_mesh_rx.sv"
LINE = "bbuf_poison[i] <= 1'b0;"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--output", required=True, help="folder for the changed copy of the RTL")
    arguments = parser.parse_args()

    os.makedirs(arguments.output, exist_ok=True)
    for path in glob.glob(os.path.join(arguments.rtl, "*.sv")):
        shutil.copy(path, arguments.output)

    # Drop the reset of the beat buffer's poison flags, which drive mesh_rx_data_poison
    target = os.path.join(arguments.output, FILE)
    with open(target) as handle:
        lines = handle.readlines()
    kept = [line for line in lines if line.strip() != LINE]
    if len(kept) != len(lines) - 1:
        print(f"xprop_faults: '{LINE}' is not in {FILE} once, so the fault no longer applies", file=sys.stderr)
        return 1
    with open(target, "w") as handle:
        handle.writelines(kept)
    print(f"xprop_faults: reset of the poison flags removed from {target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
