#!/bin/bash
# Hobby-LL equivalence check

set -euo pipefail
work=$(realpath -m "$1")
netlist=$2
stages=$3
shift 3
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM

# Gather the inputs one folder below the working folder, which must be no link
echo "equiv: preparing $work"
rm -rf "$work"
mkdir -p "$work/in"
cp -r "$stages" "$work/in/stages"
libs=()
for vt in RVT LVT SLVT; do
  for group in AO INVBUF OA SIMPLE; do
    libs+=("$(ls $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz | head -1)")
  done
  libs+=("$lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
done
for macro in fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64; do
  libs+=("$lib_dir/$macro.lib")
done

# Write the reference and a netlist, both without the scan outputs
echo "equiv: writing the reference"
gatesyn ref --top hobby_ll --remove-port scan_out -G STAGE_DEPTH="$STAGE_DEPTH" \
  $(printf -- '--lib %s ' "${libs[@]}") -o "$work/in/ref.v" --findings "$work/findings.txt" "$@"

# Let an x of the RTL take any value where the reference says the RTL leaves values open
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$work/findings.txt"; then
  golden_x=dont_care
  echo "equiv: the RTL leaves some values open, so its x may take any value"
fi

# Detach the output buffers of the scan outputs, which a final netlist has
source_netlist=$netlist
if grep -qE '\(\s*scan_out\[' "$netlist"; then
  echo "equiv: detaching the scan output buffers"
  sed -E -e 's/\(\s*scan_out\[([0-9]+)\]\s*\)/(scan_out_open[\1])/g' \
    -e 's/^(\s*)output\s+(\[[^]]*\])\s*scan_out\s*;/&\n\1wire \2 scan_out_open;/' \
    "$netlist" > "$work/detached.v"
  source_netlist=$work/detached.v
fi
python3 scripts/remove_ports.py "$source_netlist" "$work/in/net.v" scan_out
rm -f "$work/detached.v"

# Hold scan_en low and compare with every clock named
lib_list=$(printf "'%s', " "${libs[@]}")
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'hobby_ll'
verilog_design2_top: 'hobby_ll'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: ${golden_x}
coarse_cells: true
control_rule: off
constants: {scan_en: 0}
clock: ['clk_lnk_f', 'clk_lnk_r', 'clk_mesh', 'clk_cfg', 'clk_scan']
hints: ['in/stages']
threads: ${EQUIV_THREADS:-8}
budget_wall_s: ${EQUIV_WALL_S:-900}
report_json: 'report.json'
log_file: 'equiv.log'
JOB

echo "equiv: running eqcheck"
cd "$work"
status=0
taskset -c "${CORES:-0-7}" eqcheck --config job.yaml || status=$?
echo "equiv: eqcheck exited $status"

# Judge the report: every compare point proven, and none resting on simulation
judge=0
python3 - "$status" "$netlist" <<'JUDGE' || judge=$?
import json
import re
import sys

status, netlist = int(sys.argv[1]), sys.argv[2]
lines = []
failures = []
names = []
count = 0
simulated = False
total = 0
proven = 0
result = "not run"

# Read the report, which must exist and parse
try:
    with open("report.json") as handle:
        report = json.load(handle)
    golden, candidate = report["designs"][0], report["designs"][1]
    points = golden["compare_points"]
    comparison = report["comparison"]
    total = points["collected"]
except (OSError, ValueError, KeyError, IndexError, TypeError) as error:
    report = None
    failures.append(f"no readable report ({error})")

if report is not None:
    verdict = report.get("verdict", "")
    claim = report.get("claim", "")
    reasons = [reason.get("code", "") for reason in report.get("reasons", [])]
    diagnosis = report.get("diagnosis", {})
    result = {0: "proven", 1: "differs", 2: "unproven"}.get(status, "not run")

    # Check the verdict and the proof behind it
    if status != 0 or verdict != "EQUIVALENT" or report.get("exit_code") != 0 or report.get("end") != "pass":
        failures.append(f"verdict {verdict or 'none'} (exit {status}): {report.get('why', '')}".rstrip(": "))
    if comparison.get("sat_result") != "UNSAT" or comparison.get("differences_found") != 0:
        failures.append(f"search {comparison.get('sat_result')}, {comparison.get('differences_found')} differences")
    if report.get("budget"):
        failures.append(f"budget reached: {report['budget']}")
    if not claim.startswith("the Lean checker accepted the certificate"):
        failures.append("no checked certificate")
    words = " ".join([claim] + report.get("assumes", []) + diagnosis.get("notes", []))
    simulated = bool(re.search(r"random|simulat|sampl", words, re.I))
    if simulated:
        failures.append("part of the result rests on simulation")

    # Check that every compare point of both designs was compared
    for design in (golden, candidate):
        counts = design["compare_points"]
        left = {key: counts.get(key, 0) for key in ("open", "agreed_open", "broken", "one_sided")}
        left.update(counts.get("skipped", {}))
        left = {key: value for key, value in left.items() if value}
        if left:
            failures.append(f"{design['role']} points left out: {left}")
    compared = comparison.get("compare_points_compared", 0)
    if compared != total or comparison.get("compare_points_comparable", 0) != total:
        failures.append(f"{compared} of {total} compare points compared")
    counted = report.get("counted", {})
    if counted.get("sinks_let_off") or counted.get("ports_for_bits") or any(counted.get("no_source_let_off", [])):
        failures.append("points let off: " + json.dumps({key: counted.get(key) for key in
                        ("sinks_let_off", "ports_for_bits", "no_source_let_off")}))

    # Allow only fill and tap cells to be dropped from the netlist
    with open("in/net.v") as handle:
        physical = len(re.findall(r"^\s*(?:FILLER|TAPCELL|DECAP)\w*\s+\S+\s*\(", handle.read(), re.M))
    dropped = counted.get("instances_dropped", [0, 0])
    if dropped[0] != 0 or dropped[1] != physical:
        failures.append(f"instances dropped {dropped}, but the netlist has {physical} fill and tap cells")

    # Name the points that the report gives as differing or undecided
    names = [item.get("golden", "") for item in diagnosis.get("failing", [])]
    count = diagnosis.get("failing_found", 0) + diagnosis.get("undecided", 0)
    if not names:
        with open(report.get("detail_log") or "equiv.log", errors="replace") as handle:
            for line in handle:
                found = re.search(r"diagnosis: (?:points that differ|not decided)[^:]*: (.*)", line)
                if found:
                    names = [name.strip() for name in found.group(1).split(",")]
                    break
    if not failures:
        proven = compared
        result = "proven"
    elif result == "proven":
        result = "unproven"

# Write the one-line summary and the results file
if failures:
    named = max(count, len(names))
    shown = ", ".join(names[:4]) or "all"
    more = f" and {named - 4} more" if names and named > 4 else ""
    line = f"equiv: {proven} of {total} compare points proven; not proven: {shown}{more} ({failures[0]})"
else:
    line = f"equiv: {proven} of {total} compare points proven equivalent; none rests on simulation"
print(line)
lines.append(f"netlist: {netlist}")
lines.append(f"result: {result}")
if report is not None and reasons:
    lines.append("reasons: " + ", ".join(reasons))
if report is not None:
    lines.append(f"compare points proven: {proven} of {total} ({points.get('top_outputs', 0)} outputs, "
                 f"{points.get('other', 0)} macro pins, {points.get('sequential_inputs', 0)} register inputs)")
    lines.append("resting on simulation: " + ("some points, as the claim says" if simulated else "none"))
    lines.append(f"claim: {claim or 'none'}")
    for assumption in report.get("assumes", []):
        lines.append(f"assumed: {assumption}")
    stores = counted.get("stores", [0, 0])
    lines.append(f"registers: free, each judged by the points that it reaches ({stores[0]} in the RTL, "
                 f"{stores[1]} in the netlist)")
    lines.append("not compared: scan_out, taken off both designs")
    resources = report.get("resources", {})
    lines.append(f"run: {resources.get('wall_s', 0):.0f} s, {resources.get('hardware_threads', 0)} threads, "
                 f"{resources.get('peak_rss_mb', 0)} MB")
for failure in failures:
    lines.append(f"failure: {failure}")
if failures:
    lines.append("not proven: " + (", ".join(names) if names else "all") +
                 (f" (of {named} that the report names)" if names else ""))
with open("summary.txt", "w") as handle:
    handle.write("\n".join(lines) + "\n")
sys.exit(1 if failures else 0)
JUDGE

if [ "$status" -eq 0 ] && [ "$judge" -ne 0 ]; then
  status=1
fi
echo "equiv: see $work/summary.txt"
exit $status
