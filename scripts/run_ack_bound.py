#!/usr/bin/env python3
"""Hobby-LL acknowledge bound and RETRY_REQ bound of RETRY_TIMEOUT between two blocks"""

import argparse
import glob
import os
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BENCH = os.path.join(ROOT, "tests", "pair", "hobby_ll_ack_bound_tb.sv")


def sources(rtl):
    package = os.path.join(rtl, "hll_pkg.sv")
    design = sorted(path for path in glob.glob(os.path.join(rtl, "*.sv")) if path != package)
    models = sorted(glob.glob(os.path.join(ROOT, "models", "*.sv")))
    files = [package] + design + models + [os.path.join(ROOT, "tb", "cells", "asap7_cells.sv"), BENCH]
    missing = [path for path in files if not os.path.exists(path)]
    if missing or not design:
        print(f"ack_bound: FAIL missing sources {missing or rtl}", flush=True)
        sys.exit(1)
    return files


# The bound that each mode checks, in link clocks above 2L: the acknowledge bound of section Replay between
# two Hobby-LL ends (A = 5, D = 6), and the RETRY_REQ bound of section Receiver rules (R = 8)
BOUNDS = {"ack": 13, "request": 11}

# In request mode a run below the bound must fail for this reason and no other
REPEAT_MESSAGE = "RETRY_REQ flits (ERR_RETRY"


def run(binary, out, bound, channel, offset, seed, half_ps):
    """One run at the mode's bound plus offset; True when the bench passed"""
    log_path = os.path.join(out, f"{bound}_c{channel}_o{offset}_s{seed}.log")
    latency = channel + 1
    timeout = 2 * latency + BOUNDS[bound] + offset
    command = [binary, f"+verilator+seed+{seed}", f"+channel={channel}", f"+link_f_half_ps={half_ps}"]
    if bound == "ack":
        command += [f"+retry_timeout={timeout}"]
    else:
        # End A keeps the acknowledge bound, end B writes the one under test, and one flit to B is corrupted
        command += [f"+retry_timeout={2 * latency + BOUNDS['ack']}", f"+retry_timeout_b={timeout}",
                    f"+corrupt_at={2000 + 1000 * seed}", "+link_clocks=10000"]
    with open(log_path, "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=600).returncode
    with open(log_path) as log:
        text = log.read()
    passed = status == 0 and "ACK BOUND PASS" in text and "ACK BOUND FAIL" not in text
    failed = status != 0 and "ACK BOUND FAIL" in text
    if not passed and not failed:
        print(f"ack_bound: FAIL run {bound} c={channel} offset {offset} seed {seed} gave no verdict, see {log_path}",
              flush=True)
        sys.exit(1)
    if failed and bound == "request" and offset < 0 and REPEAT_MESSAGE not in text:
        print(f"ack_bound: FAIL run {bound} c={channel} offset {offset} seed {seed} failed without a repeated "
              f"RETRY_REQ, see {log_path}", flush=True)
        sys.exit(1)
    return passed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--channels", default="7,2", help="channel latencies in link clocks, each way")
    parser.add_argument("--seeds", type=int, default=4)
    parser.add_argument("--bound", choices=sorted(BOUNDS), default="ack",
                        help="ack: no replay at 2L + 13 on a link without errors; request: one RETRY_REQ for one "
                             "corrupted flit at 2L + 11")
    parser.add_argument("--period", type=float, default=0.888, help="clk_lnk_f period in ns, rounded down to even ps")
    arguments = parser.parse_args()
    half_ps = int(arguments.period * 1000 + 1e-6) // 2
    if half_ps < 100:
        print(f"ack_bound: FAIL clk_lnk_f period {arguments.period} ns is not a link clock period", flush=True)
        return 1
    print(f"ack_bound: clk_lnk_f period {2 * half_ps} ps", flush=True)

    # Build the two-block bench
    os.makedirs(arguments.out, exist_ok=True)
    objects = os.path.join(arguments.out, "obj")
    command = ["verilator", "--binary", "--timing", "-j", "4", "--top-module", "hobby_ll_ack_bound_tb", "-Wno-fatal",
               "-Mdir", objects, "-o", "hobby_ll_ack_bound_tb"] + sources(arguments.rtl)
    with open(os.path.join(arguments.out, "build.log"), "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    binary = os.path.join(objects, "hobby_ll_ack_bound_tb")
    if status != 0 or not os.path.exists(binary):
        print(f"ack_bound: FAIL Verilator exited {status}, see {arguments.out}/build.log", flush=True)
        return 1

    # Run at the bound, where every run must pass, and one below it, where every run must fail
    failures = 0
    for channel in [int(item) for item in arguments.channels.split(",")]:
        for offset, expected in ((0, True), (-1, False)):
            start = time.time()
            results = [run(binary, arguments.out, arguments.bound, channel, offset, seed, half_ps)
                       for seed in range(1, arguments.seeds + 1)]
            passed = sum(results)
            above = BOUNDS[arguments.bound]
            timeout = 2 * (channel + 1) + above + offset
            what = "without a replay" if arguments.bound == "ack" else "with one RETRY_REQ for the corrupted flit"
            who = "" if arguments.bound == "ack" else " at end B"
            good = passed == len(results) if expected else passed == 0
            print(f"ack_bound: {'PASS' if good else 'FAIL'} channel {channel}, RETRY_TIMEOUT{who} {timeout} "
                  f"(2L + {above}{offset:+d}): {passed} of {len(results)} runs {what}, expected "
                  f"{'all' if expected else 'none'}, {time.time() - start:.0f} s", flush=True)
            failures += 0 if good else 1
    print(f"ack_bound: {failures} failed", flush=True)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
