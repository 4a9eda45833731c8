#!/usr/bin/env python3
"""Hobby-LL clock switch under traffic"""

import argparse
import concurrent.futures
import glob
import hashlib
import json
import os
import re
import shlex
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SLOW_PERIOD = "1333.3"
LIMIT_SHARE = 0.4
PAIR_SCOPES = ("hobby_ll_switch_tb.g_end[0].u_end", "hobby_ll_switch_tb.g_end[1].u_end")
FIRST_STAGE = r"\.(sync|reset)_stage1(\[\d+\])?\$"
PHY_CAPTURE = r"\.u_rx_path\.u_front\.in_(valid|flit(\[\d+\])?)\$"
RESET_SECOND_STAGE = r"\.reset_stage2\$"
# The register clock's period, within which a reset synchronizer's second stage still sees the release
RELEASE_WINDOW_NS = 5.0
SCAN_INPUT_CHECK = re.compile(r"\s*\((SETUP|HOLD|SETUPHOLD) \((posedge|negedge) SI\) ")
# Read the timing-check reports in ticks of the benches' 10 fs precision
TICKS_PER_NS = 100000


def fail(message):
    print(f"FAIL clock_switch: {message}", flush=True)
    return 1


def read_period(text):
    # Take a period such as 888.9 or 800.0 only, and never fall back to another level's
    if text is None or re.fullmatch(r"[0-9]+(\.[0-9]+)?", text.strip()) is None or float(text) <= 0:
        return None
    return text.strip()


def level_plusargs(arguments):
    return [f"+link_f_period_ps={arguments.fast_period}", f"+shortest_phase_ps={arguments.limit:.1f}"]


def run_simulation(command, log_path, timeout):
    started = time.monotonic()
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        return None, None, time.monotonic() - started
    with open(log_path) as log:
        lines = [line.rstrip() for line in log]
    return result, lines, time.monotonic() - started


def report_lines(lines):
    report = [line for line in lines if line.startswith(("switch:", "ERROR", "SWITCH"))]
    for line in report:
        print(line, flush=True)
    return report


def run_rtl(arguments):
    log_path = os.path.join(arguments.out, "switch.log")
    results_path = os.path.join(arguments.out, "results.txt")

    package = os.path.join(arguments.rtl, "hll_pkg.sv")
    design = [path for path in sorted(glob.glob(os.path.join(arguments.rtl, "*.sv"))) if path != package]
    if not os.path.exists(package) or not design:
        fail(f"no RTL in {arguments.rtl}")
        return None
    files = [package] + design + sorted(glob.glob(os.path.join(ROOT, "models", "*.sv")))
    files += [os.path.join(ROOT, "tb/cells/asap7_cells.sv"), os.path.join(ROOT, "tests/switch/hll_switch_taps_rtl.sv"),
              os.path.join(ROOT, "tests/switch/hobby_ll_switch_tb.sv")]
    command = shlex.split(arguments.simulate) + files + [
        "--top", "hobby_ll_switch_tb", f"+switches={arguments.switches}", f"+seed={arguments.seed}"] + level_plusargs(arguments)

    print(f"check_switch: {arguments.switches} switches, seed {arguments.seed}, fast period {arguments.fast_period} ps, "
          f"RTL of {arguments.rtl}, log in {log_path}", flush=True)
    result, lines, _ = run_simulation(command, log_path, arguments.timeout)
    if result is None:
        fail(f"the simulation ran past {arguments.timeout} s")
        return None

    report = report_lines(lines)
    phases = [line for line in lines if re.match(r"switch: end \d \d+ phases", line)]
    passed = result.returncode == 0 and "SWITCH PASS" in lines and len(phases) == 2
    verdict = "PASS" if passed else "FAIL"
    with open(results_path, "w") as handle:
        handle.write(f"clock_switch: {verdict}, {arguments.switches} switches, seed {arguments.seed}, "
                     f"fast period {arguments.fast_period} ps, shortest phase limit {arguments.limit:.1f} ps\n")
        handle.write("\n".join(report) + "\n")
    print(f"check_switch: results in {results_path}", flush=True)
    if not passed:
        fail(next((line for line in lines if "SWITCH FAIL" in line),
                  f"the simulator exited {result.returncode} without a verdict"))
        return None
    shortest = min(float(value) for line in phases for value in re.findall(r"shortest \w+ ([\d.]+) ps", line))
    print(f"PASS clock_switch: {arguments.switches} switches, shortest phase {shortest:.1f} ps against "
          f"{arguments.limit:.1f} ps, every message delivered once and in order", flush=True)
    return lines


def read_violations(path):
    if not os.path.exists(path):
        return None
    with open(path) as handle:
        rows = [line.rstrip("\n").split("\t") for line in handle if line.strip()]
    if not rows or rows[0][:2] != ["t", "instance"] or any(len(row) < 4 for row in rows[1:]):
        return None

    # Leave out the checks at time zero, where the registers leave the unknown state before any clock edge.
    # The first synchronizer stages take their input at any phase, so only violations elsewhere count.
    time_zero = [row for row in rows[1:] if row[0] == "0"]
    running = [row for row in rows[1:] if row[0] != "0"]
    first_stage = [row for row in running if re.search(FIRST_STAGE, row[1])]
    elsewhere = [row for row in running if row not in first_stage]
    places = sorted({f"{row[1].split('u_cone.', 1)[-1]} {row[3]}" for row in elsewhere})
    return {"time_zero": len(time_zero), "first_stage": len(first_stage), "elsewhere": len(elsewhere), "places": places}


def run_cone(arguments, corner, delays, sdf, cells, cone_dir):
    log_path = os.path.join(arguments.out, f"cone_{corner}.log")
    violations_path = os.path.join(arguments.out, f"violations_{corner}.txt")
    if os.path.exists(violations_path):
        os.remove(violations_path)
    annotate = arguments.simulate_timed.format(delays=delays, scope="hll_switch_cone_tb.u_cone", sdf=sdf,
                                               violations=violations_path)
    files = [cells, os.path.join(cone_dir, "hll_switch_cone.v"), os.path.join(ROOT, "tests/switch/hll_switch_cone_tb.sv")]
    command = shlex.split(annotate) + files + [
        "--top", "hll_switch_cone_tb", f"+switches={arguments.switches}", f"+seed={arguments.seed}"] + level_plusargs(arguments)
    print(f"check_switch: {corner} ({delays} delays), {arguments.switches} switches of the cone, log in {log_path}",
          flush=True)
    result, lines, _ = run_simulation(command, log_path, arguments.timeout)
    if result is None:
        return f"the {corner} simulation ran past {arguments.timeout} s"
    report_lines(lines)

    # Read the widths and the timing-check violations
    summary = next((re.match(r"switch: cone (\d+) phases, shortest high ([\d.]+) ps, shortest low ([\d.]+) ps, "
                             r"(\d+) under [\d.]+ ps, (\d+) rate misses$", line) for line in lines
                    if line.startswith("switch: cone ") and " phases," in line), None)
    if summary is None or not os.path.exists(violations_path):
        return f"the {corner} simulation exited {result.returncode} without a summary"
    violations = read_violations(violations_path)
    if violations is None:
        return f"the {corner} timing-check report could not be read"
    return {
        "corner": corner,
        "delays": delays,
        "phases": int(summary.group(1)),
        "high": float(summary.group(2)),
        "low": float(summary.group(3)),
        "short": int(summary.group(4)),
        "misses": int(summary.group(5)),
        "violations": violations,
        "passed": result.returncode == 0 and "SWITCH PASS" in lines,
    }


def read_pair(lines):
    messages = [re.match(r"switch: direction (\d) sent (\d+) messages, delivered (\d+) headers and (\d+) lines", line)
                for line in lines]
    phases = [re.match(r"switch: end (\d) (\d+) phases, shortest high ([\d.]+) ps, shortest low ([\d.]+) ps, "
                       r"(\d+) under", line) for line in lines]
    links = [re.match(r"switch: end (\d) STATUS \w+, (\d+) flits in error, (\d+) replays", line) for line in lines]
    misses = [re.match(r"switch: (\d+) rate misses", line) for line in lines]
    return ([match.groups() for match in messages if match], [match.groups() for match in phases if match],
            [match.groups() for match in links if match], [int(match.group(1)) for match in misses if match])


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def parse_corners(items):
    corners = []
    for item in items:
        parts = item.split(":", 2)
        if len(parts) != 3 or parts[1] not in ("min", "max"):
            return None, f"{item} is not CORNER:min|max:FILE"
        if not os.path.exists(parts[2]):
            return None, f"missing delays {parts[2]}"
        corners.append(parts)
    if not corners:
        return None, "no delays given"
    return corners, None


def prepare_cells(arguments):
    cells = os.path.join(arguments.out, "asap7_cells.v")
    status = subprocess.run([sys.executable, os.path.join(ROOT, "tests/scan/kit_models.py"),
                             "--kit", arguments.kit_models, "--output", cells])
    return cells if status.returncode == 0 else None


def traffic_key(arguments, corners, switches):
    # Name the inputs of a traffic run, so that the results take figures of this layout and level only
    return {
        "fast_period": arguments.fast_period,
        "limit": f"{arguments.limit:.1f}",
        "switches": switches,
        "seed": arguments.seed,
        "netlist": file_digest(arguments.netlist),
        "delays": [f"{corner}:{delays}:{file_digest(path)}" for corner, delays, path in corners],
    }


def read_pair_violations(path, release_ns):
    if not os.path.exists(path):
        return None
    with open(path) as handle:
        rows = [line.rstrip("\n").split("\t") for line in handle if line.strip()]
    if not rows or rows[0][:2] != ["t", "instance"] or any(len(row) < 4 or not row[0].isdigit() for row in rows[1:]):
        return None

    # Leave out the checks before the reset release, while the registers leave the unknown state.
    # The first synchronizer stages take their input at any phase, and so do the PHY capture registers
    # while the two blocks run at different rates, so only violations elsewhere count.
    release = round(release_ns * TICKS_PER_NS)
    in_reset = [row for row in rows[1:] if int(row[0]) < release]
    running = [row for row in rows[1:] if int(row[0]) >= release]
    first_stage = [row for row in running if re.search(FIRST_STAGE, row[1])]
    phy_capture = [row for row in running if re.search(PHY_CAPTURE, row[1])]

    # The bench releases the resets at any phase of the register clock. A reset synchronizer's second
    # stage then sees the release as its first stage does, but its data input still holds the reset
    # value, so it keeps that value whichever side of the edge the release falls. Count its checks
    # within one register clock of the release with the release.
    window = release + round(RELEASE_WINDOW_NS * TICKS_PER_NS)
    at_release = [row for row in running if int(row[0]) < window and re.search(RESET_SECOND_STAGE, row[1])]
    elsewhere = [row for row in running if row not in first_stage and row not in phy_capture and row not in at_release]
    places = sorted({f"{re.sub(r'^hobby_ll_switch_tb[.]', '', row[1])} {row[3]}" for row in elsewhere})
    return {"in_reset": len(in_reset), "first_stage": len(first_stage), "phy_capture": len(phy_capture),
            "at_release": len(at_release), "elsewhere": len(elsewhere), "places": places}


def drop_scan_input_checks(source, target):
    # Drop the scan inputs' unconditioned checks, since scan_en is held low and the scan lockup latches
    # change the scan inputs at any phase. The checks that the cells condition on SE stay.
    dropped = 0
    with open(source) as incoming, open(target, "w") as outgoing:
        for line in incoming:
            if SCAN_INPUT_CHECK.match(line):
                dropped += 1
            else:
                outgoing.write(line)
    return dropped


def run_traffic_corner(arguments, corner, delays, sdf, cells):
    log_path = os.path.join(arguments.out, f"pair_{corner}.log")
    violations_path = os.path.join(arguments.out, f"pair_violations_{corner}.txt")
    if os.path.exists(violations_path):
        os.remove(violations_path)
    functional_sdf = os.path.join(arguments.out, f"pair_{corner}.sdf")
    dropped = drop_scan_input_checks(sdf, functional_sdf)
    print(f"check_switch: {corner} delays without {dropped} unconditioned scan input checks in {functional_sdf}", flush=True)
    annotate = arguments.simulate_traffic.format(delays=delays, scope0=PAIR_SCOPES[0], scope1=PAIR_SCOPES[1],
                                                 sdf=functional_sdf, violations=violations_path)
    files = [cells] + sorted(glob.glob(os.path.join(ROOT, "models", "*.sv"))) + [
        arguments.netlist, os.path.join(arguments.rtl, "hll_pkg.sv"),
        os.path.join(ROOT, "tests/switch/hll_switch_taps_gates.sv"), os.path.join(ROOT, "tests/switch/hobby_ll_switch_tb.sv")]
    command = shlex.split(annotate) + files + [
        "--top", "hobby_ll_switch_tb", f"+switches={arguments.switches}", f"+seed={arguments.seed}"] + level_plusargs(arguments)
    print(f"check_switch: {corner} ({delays} delays), {arguments.switches} switches of the netlist pair under traffic, "
          f"log in {log_path}", flush=True)
    result, lines, seconds = run_simulation(command, log_path, arguments.timeout)
    if result is None:
        return f"the {corner} pair simulation ran past {arguments.timeout} s"
    print(f"check_switch: {corner} pair ran {seconds / 60:.1f} minutes", flush=True)
    report = report_lines(lines)

    messages, phases, links, misses = read_pair(lines)
    release = [re.match(r"switch: reset released at\s+([\d.]+) ns", line) for line in lines]
    release = [float(match.group(1)) for match in release if match]
    if len(messages) != 2 or len(phases) != 2 or len(links) != 2 or len(misses) != 1 or len(release) != 1:
        return f"the {corner} pair simulation exited {result.returncode} without a summary"
    violations = read_pair_violations(violations_path, release[0])
    if violations is None:
        return f"the {corner} pair timing-check report could not be read"
    return {
        "corner": corner,
        "delays": delays,
        "messages": [{"direction": int(d), "sent": int(s), "delivered": int(h), "lines": int(n)}
                     for d, s, h, n in messages],
        "ends": [{"end": int(e), "phases": int(p), "high": float(h), "low": float(l), "short": int(u)}
                 for e, p, h, l, u in phases],
        "links": [{"end": int(e), "flits_in_error": int(f), "replays": int(r)} for e, f, r in links],
        "misses": misses[0],
        "errors": [line for line in report if line.startswith("ERROR")][:10],
        "violations": violations,
        "passed": result.returncode == 0 and "SWITCH PASS" in lines,
    }


def judge_traffic(arguments, runs):
    failures = []
    for run in runs:
        corner = run["corner"]
        short = sum(end["short"] for end in run["ends"])
        if short or any(min(end["high"], end["low"]) < arguments.limit for end in run["ends"]):
            failures.append(f"netlist pair {corner}: {short} phases under {arguments.limit:.1f} ps")
        if run["misses"]:
            failures.append(f"netlist pair {corner}: {run['misses']} switches did not reach the selected rate")
        for item in run["messages"]:
            if item["sent"] != item["delivered"]:
                failures.append(f"netlist pair {corner}: direction {item['direction']}: "
                                f"{item['sent'] - item['delivered']} messages lost")
        if run["violations"]["elsewhere"]:
            failures.append(f"netlist pair {corner}: timing-check violations at {', '.join(run['violations']['places'][:8])}")
        if not run["passed"] and not failures:
            failures.append(f"netlist pair {corner}: the simulation gave no pass ({'; '.join(run['errors'][:3])})")
    return failures


def run_traffic(arguments):
    summary_path = arguments.traffic_summary
    if os.path.exists(summary_path):
        os.remove(summary_path)
    if not os.path.exists(arguments.netlist):
        return fail(f"missing netlist {arguments.netlist}")
    corners, problem = parse_corners(arguments.sdf)
    if problem:
        return fail(problem)
    cells = prepare_cells(arguments)
    if cells is None:
        return fail("the kit's cell models could not be prepared")

    # Run the corners side by side, each on the check cores with its own threads
    with concurrent.futures.ThreadPoolExecutor(max_workers=len(corners)) as pool:
        futures = [pool.submit(run_traffic_corner, arguments, corner, delays, path, cells)
                   for corner, delays, path in corners]
        runs = [future.result() for future in futures]
    for run in runs:
        if isinstance(run, str):
            return fail(run)
    failures = judge_traffic(arguments, runs)
    summary = {"key": traffic_key(arguments, corners, arguments.switches), "runs": runs, "failures": failures}
    os.makedirs(os.path.dirname(os.path.abspath(summary_path)), exist_ok=True)
    with open(summary_path, "w") as handle:
        json.dump(summary, handle, indent=1, sort_keys=True)
        handle.write("\n")
    print(f"check_switch: traffic summary in {summary_path}", flush=True)
    if failures:
        return fail("; ".join(failures))
    sent = sum(item["sent"] for run in runs for item in run["messages"])
    shortest = min(min(end["high"], end["low"]) for run in runs for end in run["ends"])
    print(f"PASS clock_switch_traffic: {len(runs)} corners, {arguments.switches} switches, shortest phase "
          f"{shortest:.1f} ps against {arguments.limit:.1f} ps, {sent} messages sent and none lost", flush=True)
    return 0


def table_text(table):
    widths = [max(len(row[column]) for row in table) for column in range(len(table[0]))]
    return ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in table]


def run_netlist(arguments):
    results_path = arguments.results
    if os.path.exists(results_path):
        os.remove(results_path)
    if not os.path.exists(arguments.netlist):
        return fail(f"missing netlist {arguments.netlist}")
    corners, problem = parse_corners(arguments.sdf)
    if problem:
        return fail(problem)

    # Take the traffic figures of this netlist, these delays and this level only
    traffic = None
    if arguments.traffic_summary:
        if not os.path.exists(arguments.traffic_summary):
            return fail(f"no traffic summary {arguments.traffic_summary}; the netlist pair did not finish")
        with open(arguments.traffic_summary) as handle:
            traffic = json.load(handle)
        if traffic.get("key") != traffic_key(arguments, corners, arguments.traffic_switches):
            return fail(f"{arguments.traffic_summary} is of another netlist, delays, level or switch count")

    # Cut the switch cone and its delays out of the netlist
    cells = prepare_cells(arguments)
    if cells is None:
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
    messages, pair_phases, _, _ = read_pair(pair)
    if len(messages) != 2 or len(pair_phases) != 2:
        return fail("the RTL pair's message and phase lines were not found")

    # Judge
    limit = arguments.limit
    failures = []
    for run in runs:
        if run["high"] < limit or run["low"] < limit or run["short"]:
            failures.append(f"{run['corner']}: {run['short']} phases under {limit:.1f} ps")
        if run["misses"]:
            failures.append(f"{run['corner']}: {run['misses']} switches did not reach the selected rate")
        if run["violations"]["elsewhere"]:
            failures.append(f"{run['corner']}: timing-check violations at {', '.join(run['violations']['places'])}")
        if not run["passed"] and not failures:
            failures.append(f"{run['corner']}: the simulation gave no pass")
    for direction, sent, headers, _ in messages:
        if sent != headers:
            failures.append(f"direction {direction}: {int(sent) - int(headers)} messages lost")
    if traffic is not None:
        failures += traffic["failures"]
    verdict = "FAIL" if failures else "PASS"

    # Write the results
    table = [("Run", "Corner", "Switches", "Phases", "Shortest high (ps)", "Shortest low (ps)", "Rate misses")]
    for run in runs:
        table.append((f"switch cone, layout delays ({run['delays']})", run["corner"], str(arguments.switches),
                      str(run["phases"]), f"{run['high']:.1f}", f"{run['low']:.1f}", str(run["misses"])))
    for run in traffic["runs"] if traffic else []:
        for end in run["ends"]:
            table.append((f"netlist pair, end {end['end']}, layout delays ({run['delays']})", run["corner"],
                          str(arguments.traffic_switches), str(end["phases"]), f"{end['high']:.1f}", f"{end['low']:.1f}",
                          str(run["misses"])))
    for end, count, high, low, _ in pair_phases:
        table.append((f"RTL pair, end {end}, no delays", "-", str(arguments.switches), count, high, low, "-"))

    message_table = [("Run", "Corner", "Direction", "Messages sent", "Messages delivered", "Messages lost", "Data lines")]
    for run in traffic["runs"] if traffic else []:
        for item in run["messages"]:
            message_table.append((f"netlist pair, layout delays ({run['delays']})", run["corner"], str(item["direction"]),
                                  str(item["sent"]), str(item["delivered"]), str(item["sent"] - item["delivered"]),
                                  str(item["lines"])))
    for direction, sent, headers, lines_delivered in messages:
        message_table.append(("RTL pair, no delays", "-", direction, sent, headers, str(int(sent) - int(headers)),
                              lines_delivered))

    text = [
        "# Generated by make switch-results from the final netlist; do not edit",
        "",
        f"Clock switch results: {verdict}",
        "",
        f"The fast link clock (clk_lnk_f) runs at {arguments.fast_period} ps and the slow one (clk_lnk_r) at "
        f"{SLOW_PERIOD} ps.",
        f"Every high and low phase of the switch output must last at least {limit:.1f} ps, which is 40% of the",
        f"fast period. Every run uses seed {arguments.seed}.",
        "",
        f"The cone runs take the {cone_cells} cells of the final netlist that drive the switch's output",
        "gate (u_clk_switch.u_nand_out) from the link clock and reset ports and the rate select register,",
        "with the cell and wire delays of the layout at each corner. The two link clocks run at random",
        "phase, and the rate select toggles at random times. The pair runs connect two blocks PHY to PHY,",
        "send messages both ways and switch both blocks by register writes, at random phase of the link",
        "clocks. The netlist pair takes two copies of the final netlist with the layout's delays, and leaves",
        "out the scan inputs' unconditioned timing checks, because scan_en is held low.",
        "",
    ]
    text += table_text(table)
    text.append("")
    text += table_text(message_table)
    text.append("")
    for run in traffic["runs"] if traffic else []:
        errors = " and ".join(str(link["flits_in_error"]) for link in run["links"])
        replays = " and ".join(str(link["replays"]) for link in run["links"])
        text.append(f"The netlist pair at {run['corner']} received {errors} flits in error and replayed {replays} "
                    "times at ends 0 and 1.")
    for run in runs:
        violations = run["violations"]
        text.append(f"Timing-check violations of the cone at {run['corner']}: {violations['first_stage']} at the first "
                    f"synchronizer stages, {violations['elsewhere']} elsewhere, and {violations['time_zero']} at time "
                    "zero, which are not counted.")
    for run in traffic["runs"] if traffic else []:
        violations = run["violations"]
        text.append(f"Timing-check violations of the netlist pair at {run['corner']}: {violations['first_stage']} at "
                    f"the first synchronizer stages, {violations['phy_capture']} at the PHY capture registers, "
                    f"{violations['at_release']} at the reset synchronizers' second stages within one register "
                    f"clock of the reset release, {violations['elsewhere']} elsewhere, and {violations['in_reset']} "
                    "before the reset release, which are not counted.")
    for failure in failures:
        text.append(f"Failure: {failure}")
    os.makedirs(os.path.dirname(os.path.abspath(results_path)), exist_ok=True)
    with open(results_path, "w") as handle:
        handle.write("\n".join(text) + "\n")
    print(f"check_switch: results in {results_path}", flush=True)
    if failures:
        return fail("; ".join(failures))
    shortest = min(min(run["high"], run["low"]) for run in runs)
    print(f"PASS clock_switch_netlist: {len(runs)} corners, shortest phase {shortest:.1f} ps against {limit:.1f} ps, "
          f"every message delivered", flush=True)
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--fast-period", required=True, help="fast link period of the level in ps, such as 888.9")
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl"))
    parser.add_argument("--simulate", help="four-state simulator command, file list and options follow")
    parser.add_argument("--out", required=True)
    parser.add_argument("--switches", type=int, default=200)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--netlist", help="also switch the cone of this netlist with layout delays")
    parser.add_argument("--sdf", nargs="*", default=[], help="CORNER:min|max:FILE for each corner")
    parser.add_argument("--simulate-timed", help="simulator command with {delays}, {scope}, {sdf} and {violations}")
    parser.add_argument("--simulate-traffic",
                        help="simulator command with {delays}, {scope0}, {scope1}, {sdf} and {violations}")
    parser.add_argument("--traffic", action="store_true", help="run the netlist pair under traffic only")
    parser.add_argument("--traffic-summary", help="summary of the netlist pair, written by --traffic")
    parser.add_argument("--traffic-switches", type=int, help="switches of the netlist pair, if not --switches")
    parser.add_argument("--results", help="results file of the netlist run")
    parser.add_argument("--kit-models", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/verilog/stdcell"))
    arguments = parser.parse_args()

    period = read_period(arguments.fast_period)
    if period is None:
        return fail(f"--fast-period {arguments.fast_period!r} is no period in ps")
    arguments.fast_period = period
    arguments.limit = round(LIMIT_SHARE * float(period), 1)
    if arguments.traffic_switches is None:
        arguments.traffic_switches = arguments.switches

    os.makedirs(arguments.out, exist_ok=True)
    if arguments.traffic:
        if not (arguments.netlist and arguments.simulate_traffic and arguments.traffic_summary):
            return fail("a traffic run needs --netlist, --simulate-traffic and --traffic-summary")
        return run_traffic(arguments)
    if arguments.simulate is None:
        return fail("no --simulate command")
    if arguments.netlist is None:
        return 0 if run_rtl(arguments) is not None else 1
    if arguments.simulate_timed is None or arguments.results is None:
        return fail("a netlist run needs --simulate-timed and --results")
    return run_netlist(arguments)


if __name__ == "__main__":
    sys.exit(main())
