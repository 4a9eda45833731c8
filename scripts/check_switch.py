#!/usr/bin/env python3
"""Hobby-LL clock switch under traffic"""

import argparse
import glob
import os
import re
import shlex
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl"))
    parser.add_argument("--simulate", required=True, help="four-state simulator command, file list and options follow")
    parser.add_argument("--out", required=True)
    parser.add_argument("--switches", type=int, default=200)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3600)
    arguments = parser.parse_args()

    os.makedirs(arguments.out, exist_ok=True)
    log_path = os.path.join(arguments.out, "switch.log")
    results_path = os.path.join(arguments.out, "results.txt")

    def fail(message):
        print(f"FAIL clock_switch: {message}", flush=True)
        return 1

    package = os.path.join(arguments.rtl, "hll_pkg.sv")
    design = [path for path in sorted(glob.glob(os.path.join(arguments.rtl, "*.sv"))) if path != package]
    if not os.path.exists(package) or not design:
        return fail(f"no RTL in {arguments.rtl}")
    files = [package] + design + sorted(glob.glob(os.path.join(ROOT, "models", "*.sv")))
    files += [os.path.join(ROOT, "tb/cells/asap7_cells.sv"), os.path.join(ROOT, "tests/switch/hobby_ll_switch_tb.sv")]
    command = shlex.split(arguments.simulate) + files + [
        "--top", "hobby_ll_switch_tb", f"+switches={arguments.switches}", f"+seed={arguments.seed}"]

    print(f"check_switch: {arguments.switches} switches, seed {arguments.seed}, RTL of {arguments.rtl}, "
          f"log in {log_path}", flush=True)
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        return fail(f"the simulation ran past {arguments.timeout} s")

    with open(log_path) as log:
        lines = [line.rstrip() for line in log]
    report = [line for line in lines if line.startswith(("switch:", "ERROR", "SWITCH"))]
    for line in report:
        print(line, flush=True)
    phases = [line for line in lines if re.match(r"switch: end \d \d+ phases", line)]
    passed = result.returncode == 0 and "SWITCH PASS" in lines and len(phases) == 2
    verdict = "PASS" if passed else "FAIL"
    with open(results_path, "w") as handle:
        handle.write(f"clock_switch: {verdict}, {arguments.switches} switches, seed {arguments.seed}, "
                     f"shortest phase limit 355.6 ps\n")
        handle.write("\n".join(report) + "\n")
    print(f"check_switch: results in {results_path}", flush=True)
    if not passed:
        return fail(next((line for line in lines if "SWITCH FAIL" in line),
                         f"the simulator exited {result.returncode} without a verdict"))
    shortest = min(float(value) for line in phases for value in re.findall(r"shortest \w+ ([\d.]+) ps", line))
    print(f"PASS clock_switch: {arguments.switches} switches, shortest phase {shortest:.1f} ps against 355.6 ps, "
          f"every message delivered once and in order", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
