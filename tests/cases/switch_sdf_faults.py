#!/usr/bin/env python3
"""Hobby-LL clock switch delay fault"""

import argparse
import re
import sys

LATE = 600.0
DELAY = f"({LATE:.2f}::{LATE:.2f})"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sdf", required=True)
    parser.add_argument("--output", required=True, help="the changed copy of the SDF")
    parser.add_argument("--fast-period", required=True, help="fast link period of the level in ps")
    arguments = parser.parse_args()

    # Check that the late enable lands in the fast clock's high phase at this period
    if re.fullmatch(r"[0-9]+(\.[0-9]+)?", arguments.fast_period) is None:
        print(f"switch_sdf_faults: --fast-period {arguments.fast_period!r} is no period in ps", file=sys.stderr)
        return 1
    period = float(arguments.fast_period)
    if not period / 2 < LATE < period:
        print(f"switch_sdf_faults: {LATE:.0f} ps falls outside the high phase of a {period} ps period, "
              "so the fault no longer applies", file=sys.stderr)
        return 1

    with open(arguments.sdf) as handle:
        text = handle.read()

    # Delay both enable registers by 600 ps from their clock, longer than the fast clock's low phase,
    # so each enable changes while its clock is high and cuts that high phase short
    changed = 0

    def slow_clock_arc(match):
        nonlocal changed
        block, count = re.subn(r"\(IOPATH CLK QN \([^()]*\) \([^()]*\)\)", f"(IOPATH CLK QN {DELAY} {DELAY})",
                               match.group(0))
        changed += count
        return block

    text = re.sub(r"\(INSTANCE u_clk_switch\\\.en_[fr]_q\S*\).*?\n \)\n", slow_clock_arc, text, flags=re.S)
    if changed != 2:
        print(f"switch_sdf_faults: {changed} clock arcs of the two enable registers found in {arguments.sdf}, "
              "so the fault no longer applies", file=sys.stderr)
        return 1
    with open(arguments.output, "w") as handle:
        handle.write(text)
    print(f"switch_sdf_faults: enables delayed by {LATE:.0f} ps in {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
