#!/usr/bin/env python3
"""Run runs of the Hobby-LL bench at chosen seeds, in Verilator or the four-state simulator, and tabulate them"""

import argparse
import glob
import os
import re
import shlex
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
RUNS = ["workload", "burst", "ack", "crc", "reset_link", "reset_mesh", "reset_cfg", "credits", "rate", "registers",
        "peer_init", "window"]


def seeds_of(text):
    """Seeds as 1-8 or 1,3,5"""
    seeds = []
    for part in text.split(","):
        if "-" in part:
            first, last = part.split("-")
            seeds.extend(range(int(first), int(last) + 1))
        else:
            seeds.append(int(part))
    return seeds


def file_list(rtl, tb):
    package = os.path.join(rtl, "hll_pkg.sv")
    design = sorted(path for path in glob.glob(os.path.join(rtl, "*.sv")) if path != package)
    bench = [os.path.join(tb, name) for name in ("hll_tb_pkg.sv", "hll_ref_model.sv", "hll_peer.sv")]
    models = sorted(glob.glob(os.path.join(ROOT, "models", "*.sv")))
    files = bench + [package] + design + models + [os.path.join(tb, "cells/asap7_cells.sv"),
                                                    os.path.join(tb, "hobby_ll_tb.sv")]
    missing = [path for path in files if not os.path.exists(path)]
    if missing or not design:
        print(f"run_bench: FAIL missing sources {missing or rtl}", flush=True)
        sys.exit(1)
    return files


def judge(log_path, status):
    """pass, fail or error, and the bench's error lines"""
    with open(log_path, errors="replace") as handle:
        lines = [line.rstrip() for line in handle]
    errors = [line for line in lines if " ERROR " in line or line.startswith("ERROR")]
    if "BENCH PASS" in lines and status == 0 and not errors:
        return "pass", errors, lines
    if "BENCH FAIL" in lines:
        return "fail", errors, lines
    return "error", errors, lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", required=True, help="folder of the RTL")
    parser.add_argument("--tb", required=True, help="folder of the testbench")
    parser.add_argument("--period", required=True, type=float, help="clk_lnk_f period in ns")
    parser.add_argument("--run", action="append", default=[],
                        help="RUN=SEEDS, such as reset_cfg=1-40; ALL=SEEDS gives every run")
    parser.add_argument("--simulate", help="four-state simulator command; without it the bench runs in Verilator")
    parser.add_argument("--plusarg", action="append", default=[], help="extra plusarg for every run, such as +name=value")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=900, help="seconds for one run")
    parser.add_argument("--show-errors", type=int, default=0, help="print this many error lines of each failing run")
    arguments = parser.parse_args()

    wanted = {}
    for item in arguments.run:
        name, _, seeds = item.partition("=")
        for run in (RUNS if name == "ALL" else [name]):
            if run not in RUNS:
                print(f"run_bench: FAIL no run {run}", flush=True)
                return 1
            wanted.setdefault(run, set()).update(seeds_of(seeds))
    if not wanted:
        print("run_bench: FAIL no run given", flush=True)
        return 1

    os.makedirs(arguments.out, exist_ok=True)
    files = file_list(arguments.rtl, arguments.tb)
    simulator = "four-state" if arguments.simulate else "verilator"
    print(f"run_bench: {simulator}, RTL {arguments.rtl}, bench {arguments.tb}, period {arguments.period} ns", flush=True)

    binary = None
    if not arguments.simulate:
        objects = os.path.join(arguments.out, "obj")
        command = ["verilator", "--binary", "--timing", "-j", "4", "--top-module", "hobby_ll_tb", "-Wno-fatal",
                   "-Mdir", objects, "-o", "hobby_ll_tb"] + files
        with open(os.path.join(arguments.out, "build.log"), "w") as log:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
        binary = os.path.join(objects, "hobby_ll_tb")
        if status != 0 or not os.path.exists(binary):
            print(f"run_bench: FAIL Verilator exited {status}, see {arguments.out}/build.log", flush=True)
            return 1

    results = []
    for run in RUNS:
        for seed in sorted(wanted.get(run, ())):
            plusargs = [f"+test={run}", f"+period_ns={arguments.period}"] + arguments.plusarg
            if arguments.simulate:
                command = shlex.split(arguments.simulate) + files + ["--top", "hobby_ll_tb", "--seed", str(seed)] + plusargs
            else:
                command = [binary, f"+verilator+seed+{seed}"] + plusargs
            log_path = os.path.join(arguments.out, f"{run}_{seed}.log")
            start = time.time()
            try:
                with open(log_path, "w") as log:
                    status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT,
                                            timeout=arguments.timeout).returncode
            except subprocess.TimeoutExpired:
                status = None
            seconds = time.time() - start
            verdict, errors, lines = judge(log_path, status)
            if status is None:
                verdict = "error"
                errors = [f"timed out after {arguments.timeout} s"]
            results.append((run, seed, verdict, len(errors), seconds))
            print(f"run_bench: {run} seed {seed}: {verdict}, {len(errors)} error lines, {seconds:.1f} s", flush=True)
            if verdict != "pass":
                for line in errors[:arguments.show_errors]:
                    print(f"    {line}", flush=True)
                closing = [line for line in lines if re.search(r": case \S+ (passed|failed|stopped)", line)]
                for line in closing[:arguments.show_errors and 20]:
                    print(f"    {line}", flush=True)

    with open(os.path.join(arguments.out, "summary.txt"), "w") as handle:
        for run, seed, verdict, count, seconds in results:
            handle.write(f"{run} {seed} {verdict} {count} {seconds:.1f}\n")
    passed = sum(1 for item in results if item[2] == "pass")
    print(f"run_bench: {passed} of {len(results)} runs passed ({simulator}, {arguments.period} ns)", flush=True)
    return 0 if passed == len(results) else 1


if __name__ == "__main__":
    sys.exit(main())
