#!/usr/bin/env python3
"""Kit cell models for every threshold"""

import argparse
import glob
import os
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--kit", required=True, help="folder of the kit's RVT cell models")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    files = sorted(glob.glob(os.path.join(arguments.kit, "asap7sc7p5t_*_RVT_*.v")))
    if len(files) != 5:
        print(f"kit_models: expected 5 RVT model files in {arguments.kit}, found {len(files)}", file=sys.stderr)
        return 1

    # Keep each user primitive once, since every file of the kit repeats them
    primitives = {}
    modules = []
    for path in files:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.M | re.S):
            primitives.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"^module\s+(\w+)_ASAP7_75t_R\b.*?^endmodule", text, re.M | re.S):
            modules.append(match.group(0))
    if not modules or not primitives:
        print("kit_models: no module or primitive found in the kit's models", file=sys.stderr)
        return 1

    # The kit models only RVT: the other thresholds have the same function
    with open(arguments.output, "w") as handle:
        handle.write("`timescale 1ns/1ps\n")
        for text in primitives.values():
            handle.write(text + "\n\n")
        for flavour in ("R", "L", "SL"):
            handle.write("`celldefine\n")
            for text in modules:
                handle.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text, count=1) + "\n\n")
            # Give the tap, filler and decap cells, which have no pins, empty modules
            for name in ("TAPCELL", "FILLER", "FILLERxp5", "DECAPx1", "DECAPx2", "DECAPx4", "DECAPx6", "DECAPx10"):
                handle.write(f"module {name}_ASAP7_75t_{flavour};\nendmodule\n\n")
            handle.write("`endcelldefine\n")
    print(f"kit_models: {len(modules)} cells in three thresholds and {len(primitives)} primitives "
          f"written to {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
