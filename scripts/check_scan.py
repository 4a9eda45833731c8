#!/usr/bin/env python3
"""Hobby-LL scan shift check"""

import argparse
import math
import os
import re
import shlex
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHAINS = 16


def count_scan_flops(path):
    with open(path) as handle:
        text = handle.read()
    return len(re.findall(r"^\s*SDF[HL]x\d_ASAP7_75t_\w+\s", text, re.M))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--simulate", required=True, help="simulator command for a netlist, file list and options follow")
    parser.add_argument("--out", required=True)
    parser.add_argument("--kit-models", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/verilog/stdcell"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()

    os.makedirs(arguments.out, exist_ok=True)
    log_path = os.path.join(arguments.out, "scan.log")

    def fail(message):
        print(f"FAIL scan_chains: {message}", flush=True)
        return 1

    # Size the run from the scan flops of the netlist
    if not os.path.exists(arguments.netlist):
        return fail(f"missing netlist {arguments.netlist}")
    flops = count_scan_flops(arguments.netlist)
    if flops == 0:
        return fail(f"no scan flop in {arguments.netlist}")
    bound = math.ceil(1.25 * flops / CHAINS)
    print(f"check_scan: {flops} scan flops in {arguments.netlist}, chains of up to {bound} measured", flush=True)

    # Build the kit's models for every threshold
    cells = os.path.join(arguments.out, "asap7_cells.v")
    status = subprocess.run([sys.executable, os.path.join(ROOT, "tests/scan/kit_models.py"),
                             "--kit", arguments.kit_models, "--output", cells])
    if status.returncode != 0:
        return fail("the kit's cell models could not be prepared")

    files = [cells] + [os.path.join(ROOT, "models", name) for name in sorted(os.listdir(os.path.join(ROOT, "models")))]
    files += [os.path.abspath(arguments.netlist), os.path.join(ROOT, "tests/scan/hobby_ll_scan_tb.sv")]
    command = shlex.split(arguments.simulate) + files + [
        "--top", "hobby_ll_scan_tb", f"+bound={bound}", f"+flops={flops}", f"+seed={arguments.seed}"]
    print(f"check_scan: simulating, log in {log_path}", flush=True)
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        return fail(f"the simulation ran past {arguments.timeout} s")

    # Read the verdict and every chain's line
    with open(log_path) as log:
        lines = [line.rstrip() for line in log]
    for line in lines:
        if line.startswith("scan:"):
            print(line, flush=True)
    chains = [line for line in lines if re.match(r"scan: chain \d+ length \d+", line)]
    passed = result.returncode == 0 and "SCAN PASS" in lines and len(chains) == CHAINS
    if not passed:
        reason = next((line for line in lines if "SCAN FAIL" in line), None)
        if reason is None:
            reason = f"the simulator exited {result.returncode} with {len(chains)} of {CHAINS} chains measured"
        return fail(reason)
    lengths = [int(re.search(r"length (\d+)", line).group(1)) for line in chains]
    print(f"PASS scan_chains: {CHAINS} chains of {min(lengths)} to {max(lengths)} flops flush a pattern, "
          f"spread {100 * (max(lengths) - min(lengths)) / max(lengths):.1f}%", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
