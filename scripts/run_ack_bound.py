#!/usr/bin/env python3
"""Hobby-LL acknowledge bound between two blocks"""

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


def run(binary, out, channel, offset, seed):
    """One run at RETRY_TIMEOUT = 2L + 13 + offset; True when the bench passed"""
    log_path = os.path.join(out, f"c{channel}_o{offset}_s{seed}.log")
    latency = channel + 1
    command = [binary, f"+verilator+seed+{seed}", f"+channel={channel}", f"+retry_timeout={2 * latency + 13 + offset}"]
    with open(log_path, "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=600).returncode
    with open(log_path) as log:
        text = log.read()
    passed = status == 0 and "ACK BOUND PASS" in text and "ACK BOUND FAIL" not in text
    failed = status != 0 and "ACK BOUND FAIL" in text
    if not passed and not failed:
        print(f"ack_bound: FAIL run c={channel} offset {offset} seed {seed} gave no verdict, see {log_path}", flush=True)
        sys.exit(1)
    return passed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--channels", default="7,2", help="channel latencies in link clocks, each way")
    parser.add_argument("--seeds", type=int, default=4)
    arguments = parser.parse_args()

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

    # Run at the bound, where no run may replay, and one below it, where the check must fail
    failures = 0
    for channel in [int(item) for item in arguments.channels.split(",")]:
        for offset, expected in ((0, True), (-1, False)):
            start = time.time()
            results = [run(binary, arguments.out, channel, offset, seed) for seed in range(1, arguments.seeds + 1)]
            passed = sum(results)
            timeout = 2 * (channel + 1) + 13 + offset
            good = passed == len(results) if expected else passed == 0
            print(f"ack_bound: {'PASS' if good else 'FAIL'} channel {channel}, RETRY_TIMEOUT {timeout} "
                  f"(2L + 13{offset:+d}): {passed} of {len(results)} runs without a replay, expected "
                  f"{'all' if expected else 'none'}, {time.time() - start:.0f} s", flush=True)
            failures += 0 if good else 1
    print(f"ack_bound: {failures} failed", flush=True)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
