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
LIMIT = 355.6


def fail(message):
    print(f"FAIL clock_switch: {message}", flush=True)
    return 1


def run_rtl(arguments):
    log_path = os.path.join(arguments.out, "switch.log")
    results_path = os.path.join(arguments.out, "results.txt")

    package = os.path.join(arguments.rtl, "hll_pkg.sv")
    design = [path for path in sorted(glob.glob(os.path.join(arguments.rtl, "*.sv"))) if path != package]
    if not os.path.exists(package) or not design:
        fail(f"no RTL in {arguments.rtl}")
        return None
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
        fail(f"the simulation ran past {arguments.timeout} s")
        return None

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
        fail(next((line for line in lines if "SWITCH FAIL" in line),
                  f"the simulator exited {result.returncode} without a verdict"))
        return None
    shortest = min(float(value) for line in phases for value in re.findall(r"shortest \w+ ([\d.]+) ps", line))
    print(f"PASS clock_switch: {arguments.switches} switches, shortest phase {shortest:.1f} ps against 355.6 ps, "
          f"every message delivered once and in order", flush=True)
    return lines


def run_cone(arguments, corner, delays, sdf, cells, cone_dir):
    log_path = os.path.join(arguments.out, f"cone_{corner}.log")
    violations_path = os.path.join(arguments.out, f"violations_{corner}.txt")
    if os.path.exists(violations_path):
        os.remove(violations_path)
    annotate = arguments.simulate_timed.format(delays=delays, scope="hll_switch_cone_tb.u_cone", sdf=sdf,
                                               violations=violations_path)
    files = [cells, os.path.join(cone_dir, "hll_switch_cone.v"), os.path.join(ROOT, "tests/switch/hll_switch_cone_tb.sv")]
    command = shlex.split(annotate) + files + [
        "--top", "hll_switch_cone_tb", f"+switches={arguments.switches}", f"+seed={arguments.seed}"]
    print(f"check_switch: {corner} ({delays} delays), {arguments.switches} switches of the cone, log in {log_path}",
          flush=True)
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        return f"the {corner} simulation ran past {arguments.timeout} s"
    with open(log_path) as log:
        lines = [line.rstrip() for line in log]
    for line in lines:
        if line.startswith(("switch:", "ERROR", "SWITCH")):
            print(line, flush=True)

    # Read the widths and the timing-check violations
    summary = next((re.match(r"switch: cone (\d+) phases, shortest high ([\d.]+) ps, shortest low ([\d.]+) ps, "
                             r"(\d+) under [\d.]+ ps, (\d+) rate misses$", line) for line in lines
                    if line.startswith("switch: cone ") and " phases," in line), None)
    if summary is None or not os.path.exists(violations_path):
        return f"the {corner} simulation exited {result.returncode} without a summary"
    with open(violations_path) as handle:
        rows = [line.rstrip("\n").split("\t") for line in handle if line.strip()]
    if not rows or rows[0][:2] != ["t", "instance"] or any(len(row) < 4 for row in rows[1:]):
        return f"the {corner} timing-check report could not be read"

    # Leave out the checks at time zero, where the registers leave the unknown state before any clock edge.
    # The first synchronizer stages take the select at any phase, so only violations elsewhere count.
    time_zero = [row for row in rows[1:] if row[0] == "0"]
    running = [row for row in rows[1:] if row[0] != "0"]
    first_stage = [row for row in running if re.search(r"\.u_clk_switch\.u_sync_[fr]\.sync_stage1\$", row[1])]
    elsewhere = sorted({f"{row[1].split('u_cone.', 1)[-1]} {row[3]}" for row in running if row not in first_stage})
    return {
        "corner": corner,
        "delays": delays,
        "phases": int(summary.group(1)),
        "high": float(summary.group(2)),
        "low": float(summary.group(3)),
        "short": int(summary.group(4)),
        "misses": int(summary.group(5)),
        "time_zero": len(time_zero),
        "first_stage": len(first_stage),
        "elsewhere": elsewhere,
        "passed": result.returncode == 0 and "SWITCH PASS" in lines,
    }


def run_netlist(arguments):
    results_path = arguments.results
    if os.path.exists(results_path):
        os.remove(results_path)
    if not os.path.exists(arguments.netlist):
        return fail(f"missing netlist {arguments.netlist}")
    corners = []
    for item in arguments.sdf:
        parts = item.split(":", 2)
        if len(parts) != 3 or parts[1] not in ("min", "max"):
            return fail(f"{item} is not CORNER:min|max:FILE")
        if not os.path.exists(parts[2]):
            return fail(f"missing delays {parts[2]}")
        corners.append(parts)
    if not corners:
        return fail("no delays given")

    # Cut the switch cone and its delays out of the netlist
    cells = os.path.join(arguments.out, "asap7_cells.v")
    status = subprocess.run([sys.executable, os.path.join(ROOT, "tests/scan/kit_models.py"),
                             "--kit", arguments.kit_models, "--output", cells])
    if status.returncode != 0:
        return fail("the kit's cell models could not be prepared")
    cone_dir = os.path.join(arguments.out, "cone")
    sdf_dir = os.path.join(arguments.out, "sdf")
    os.makedirs(sdf_dir, exist_ok=True)
    sdf_copies = []
    for corner, _, path in corners:
        copy = os.path.join(sdf_dir, f"{corner}.sdf")
        if os.path.lexists(copy):
            os.remove(copy)
        os.symlink(os.path.abspath(path), copy)
        sdf_copies.append(copy)
    status = subprocess.run([sys.executable, os.path.join(ROOT, "tests/switch/switch_cone.py"), "--netlist",
                             arguments.netlist, "--cells", cells, "--sdf", *sdf_copies, "--out", cone_dir],
                            stdout=subprocess.PIPE, text=True)
    print(status.stdout, end="", flush=True)
    if status.returncode != 0:
        return fail("the switch cone could not be cut out of the netlist")
    cone_line = status.stdout.strip().splitlines()[-1]
    cone_cells = re.search(r"switch_cone: (\d+) cells", cone_line).group(1)

    # Switch the cone at each corner, then the RTL pair under traffic
    runs = []
    for corner, delays, _ in corners:
        run = run_cone(arguments, corner, delays, os.path.join(cone_dir, f"{corner}.sdf"), cells, cone_dir)
        if isinstance(run, str):
            return fail(run)
        runs.append(run)
    pair = run_rtl(arguments)
    if pair is None:
        return fail("the RTL pair under traffic failed")
    messages = [re.match(r"switch: direction (\d) sent (\d+) messages, delivered (\d+) headers and (\d+) lines", line)
                for line in pair]
    messages = [match.groups() for match in messages if match]
    pair_phases = [re.match(r"switch: end (\d) (\d+) phases, shortest high ([\d.]+) ps, shortest low ([\d.]+) ps",
                            line) for line in pair]
    pair_phases = [match.groups() for match in pair_phases if match]
    if len(messages) != 2 or len(pair_phases) != 2:
        return fail("the RTL pair's message and phase lines were not found")

    # Judge and write the results
    failures = []
    for run in runs:
        if run["high"] < LIMIT or run["low"] < LIMIT or run["short"]:
            failures.append(f"{run['corner']}: {run['short']} phases under {LIMIT:.1f} ps")
        if run["misses"]:
            failures.append(f"{run['corner']}: {run['misses']} switches did not reach the selected rate")
        if run["elsewhere"]:
            failures.append(f"{run['corner']}: timing-check violations at {', '.join(run['elsewhere'])}")
        if not run["passed"] and not failures:
            failures.append(f"{run['corner']}: the simulation gave no pass")
    for direction, sent, headers, _ in messages:
        if sent != headers:
            failures.append(f"direction {direction}: {int(sent) - int(headers)} messages lost")
    verdict = "FAIL" if failures else "PASS"

    table = [("Run", "Corner", "Switches", "Phases", "Shortest high (ps)", "Shortest low (ps)", "Rate misses")]
    for run in runs:
        table.append((f"switch cone, layout delays ({run['delays']})", run["corner"], str(arguments.switches),
                      str(run["phases"]), f"{run['high']:.1f}", f"{run['low']:.1f}", str(run["misses"])))
    for end, count, high, low in pair_phases:
        table.append((f"RTL pair, end {end}, no delays", "-", str(arguments.switches), count, high, low, "-"))
    widths = [max(len(row[column]) for row in table) for column in range(len(table[0]))]
    text = [
        "# Generated by make switch-results from the final netlist; do not edit",
        "",
        f"Clock switch results: {verdict}",
        "",
        f"Every high and low phase of the switch output must last at least {LIMIT:.1f} ps, which is 40% of the",
        f"888.9 ps fast period. Every run uses seed {arguments.seed}.",
        "",
        f"The gate-level runs take the {cone_cells} cells of the final netlist that drive the switch's output",
        "gate (u_clk_switch.u_nand_out) from the link clock and reset ports and the rate select register,",
        "with the cell and wire delays of the layout at each corner. The two link clocks run at random",
        "phase, and the rate select toggles at random times. Traffic does not run at gate level, so the",
        "messages below come from the two-block test on the RTL.",
        "",
    ]
    for row in table:
        text.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    text.append("")
    for direction, sent, headers, lines_delivered in messages:
        text.append(f"Direction {direction}: {sent} messages sent, {headers} delivered, with {lines_delivered} data lines.")
    for run in runs:
        text.append(f"Timing-check violations at {run['corner']}: {run['first_stage']} at the first synchronizer "
                    f"stages, {len(run['elsewhere'])} elsewhere, and {run['time_zero']} at time zero, which are "
                    "not counted.")
    for failure in failures:
        text.append(f"Failure: {failure}")
    os.makedirs(os.path.dirname(os.path.abspath(results_path)), exist_ok=True)
    with open(results_path, "w") as handle:
        handle.write("\n".join(text) + "\n")
    print(f"check_switch: results in {results_path}", flush=True)
    if failures:
        return fail("; ".join(failures))
    shortest = min(min(run["high"], run["low"]) for run in runs)
    print(f"PASS clock_switch_netlist: {len(runs)} corners, shortest phase {shortest:.1f} ps against {LIMIT:.1f} ps, "
          f"every message delivered", flush=True)
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl"))
    parser.add_argument("--simulate", required=True, help="four-state simulator command, file list and options follow")
    parser.add_argument("--out", required=True)
    parser.add_argument("--switches", type=int, default=200)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--netlist", help="also switch the cone of this netlist with layout delays")
    parser.add_argument("--sdf", nargs="*", default=[], help="CORNER:min|max:FILE for each corner")
    parser.add_argument("--simulate-timed", help="simulator command with {delays}, {scope}, {sdf} and {violations}")
    parser.add_argument("--results", help="results file of the netlist run")
    parser.add_argument("--kit-models", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/verilog/stdcell"))
    arguments = parser.parse_args()

    os.makedirs(arguments.out, exist_ok=True)
    if arguments.netlist is None:
        return 0 if run_rtl(arguments) is not None else 1
    if arguments.simulate_timed is None or arguments.results is None:
        return fail("a netlist run needs --simulate-timed and --results")
    return run_netlist(arguments)


if __name__ == "__main__":
    sys.exit(main())
