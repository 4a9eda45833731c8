#!/usr/bin/env python3
"""Hobby-LL unknown control outputs after reset"""

import argparse
import glob
import os
import shlex
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--rtl", help="folder of the RTL")
    source.add_argument("--netlist", help="synthesized or layout netlist")
    parser.add_argument("--simulate", required=True, help="four-state simulator command, file list and options follow")
    parser.add_argument("--out", required=True)
    parser.add_argument("--kit-models", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/verilog/stdcell"))
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()

    os.makedirs(arguments.out, exist_ok=True)
    log_path = os.path.join(arguments.out, "xprop.log")
    name = "rtl" if arguments.rtl else "netlist"

    def fail(message):
        print(f"FAIL xprop_{name}: {message}", flush=True)
        return 1

    macros = sorted(glob.glob(os.path.join(ROOT, "models", "*.sv")))
    bench = os.path.join(ROOT, "tests/xprop/hobby_ll_xprop_tb.sv")
    package = os.path.join(ROOT, "rtl/hll_pkg.sv")
    if arguments.rtl:
        package = os.path.join(arguments.rtl, "hll_pkg.sv")
        design = sorted(glob.glob(os.path.join(arguments.rtl, "*.sv")))
        design = [path for path in design if path != package]
        if not os.path.exists(package) or not design:
            return fail(f"no RTL in {arguments.rtl}")
        files = [package] + design + macros + [os.path.join(ROOT, "tb/cells/asap7_cells.sv"), bench]
        print(f"check_xprop: RTL of {arguments.rtl}, {len(design)} files", flush=True)
    else:
        if not os.path.exists(arguments.netlist):
            return fail(f"missing netlist {arguments.netlist}")
        cells = os.path.join(arguments.out, "asap7_cells.v")
        status = subprocess.run([sys.executable, os.path.join(ROOT, "tests/scan/kit_models.py"),
                                 "--kit", arguments.kit_models, "--output", cells])
        if status.returncode != 0:
            return fail("the kit's cell models could not be prepared")
        files = [package, cells] + macros + [os.path.abspath(arguments.netlist), bench]
        print(f"check_xprop: netlist {arguments.netlist}", flush=True)

    command = shlex.split(arguments.simulate) + files + ["--top", "hobby_ll_xprop_tb"]
    print(f"check_xprop: simulating, log in {log_path}", flush=True)
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        return fail(f"the simulation ran past {arguments.timeout} s")

    with open(log_path) as log:
        lines = [line.rstrip() for line in log]
    for line in lines:
        if line.startswith("xprop:"):
            print(line, flush=True)
    summary = next((line for line in lines if "control outputs sampled" in line), None)
    if result.returncode != 0 or "XPROP PASS" not in lines or summary is None:
        return fail(f"the simulator exited {result.returncode}, last line: {lines[-1] if lines else 'none'}")
    print(f"PASS xprop_{name}: {summary.split(': ', 1)[1]}", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
