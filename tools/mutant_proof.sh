#!/bin/bash
# Hobby-LL mutant proof

set -uo pipefail

# Print the table of earlier runs
if [ "${1:-}" = "--table" ]; then
  out=$2
  shift 2
  printf '%-24s %-10s %7s  %s\n' mutant result time "checker verdict"
  for name in "$@"; do
    summary=$out/$name/summary.txt
    result=$(sed -n 's/^result: //p' "$summary" 2>/dev/null)
    seconds=$(sed -n 's/^time: \([0-9]*\) s$/\1/p' "$summary" 2>/dev/null)
    verdict=$(sed -n 's/^proof: //p' "$summary" 2>/dev/null | cut -c1-90)
    printf '%-24s %-10s %7s  %s\n' "$name" "${result:-not run}" "${seconds:+$seconds s}" "${verdict:-none}"
  done
  exit 0
fi

work=$(realpath -m "$1")
patch_file=$(realpath "$2")
name=$(basename "$work")
start=$SECONDS
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
stage_depth=${STAGE_DEPTH:-$(sed -n 's/.*parameter int STAGE_DEPTH *= *\([0-9]*\).*/\1/p' rtl/hobby_ll.sv)}
cores=${MUTANT_CORES:-12-14}
threads=${MUTANT_THREADS:-1}
wall=${MUTANT_WALL_S:-900}

# Record a result that is not a proof, and stop
give_up() {
  echo "mutant $name: unproven, $1"
  printf 'mutant: %s\npatch: %s\nresult: unproven\nproof: none (%s)\ntime: %d s\n' \
    "$name" "$patch_file" "$1" $((SECONDS - start)) > "$work/summary.txt"
  exit 2
}

# Apply the patch to a copy of the RTL, one folder below the working folder
echo "mutant $name: preparing $work"
rm -rf "$work"
mkdir -p "$work/mutant" "$work/in"
cp -r rtl "$work/mutant/"
if ! patch -d "$work/mutant" -p1 --batch --forward --no-backup-if-mismatch < "$patch_file" > "$work/patch.log" 2>&1; then
  cat "$work/patch.log"
  give_up "the patch does not apply"
fi
if diff -rq rtl "$work/mutant/rtl" > /dev/null; then
  give_up "the patch changes nothing"
fi

# Collect the libraries, macros last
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
lib_args=$(printf -- '--lib %s ' "${libs[@]}")
sources() {
  echo "$1/hll_pkg.sv $1/hobby_ll.sv $(ls $1/hll_*.sv | grep -v '/hll_pkg.sv$' | sort | tr '\n' ' ')"
}

# Write the references of the RTL and of the mutant
echo "mutant $name: writing both references"
taskset -c "$cores" gatesyn ref --top hobby_ll -G STAGE_DEPTH="$stage_depth" $lib_args \
  -o "$work/in/golden.v" --findings "$work/golden_findings.txt" $(sources rtl) > "$work/golden_ref.log" 2>&1 \
  || give_up "the reference of the RTL was not written"
(cd "$work/mutant" && taskset -c "$cores" gatesyn ref --top hobby_ll -G STAGE_DEPTH="$stage_depth" $lib_args \
  -o "$work/in/mutant.v" --findings "$work/mutant_findings.txt" $(sources rtl)) > "$work/mutant_ref.log" 2>&1 \
  || give_up "the reference of the mutant was not written"

# Build the mutant in cells, with its stages as hints, since the checker takes no word cells in the candidate
echo "mutant $name: synthesizing the mutant"
(cd "$work/mutant" && taskset -c "$cores" gatesyn --top hobby_ll $lib_args -G STAGE_DEPTH="$stage_depth" \
  --registers keep --same-polarity --threads "$threads" --stages "$work/in/stages" -o "$work/in/net.v" \
  $(sources rtl)) > "$work/synth.log" 2>&1 || give_up "synthesis of the mutant failed"

# Write one job: its name, then the golden reference. Hold test_mode low as well as scan_en, because
# in test mode a reset bypasses its synchronizer and can last a single clock edge.
lib_list=$(printf "'%s', " "${libs[@]}")
write_job() {
  cat > "$work/$1.yaml" <<JOB
input_paths:
  - ['in/$2.v', 'in/$2.v.boxes']
  - ['in/net.v', 'in/$2.v.boxes']
verilog_design1_top: 'hobby_ll'
verilog_design2_top: 'hobby_ll'
liberty_files: [${lib_list%, }]
mode: reset
reset: {rst_lnk_n: 0, rst_mesh_n: 0, rst_cfg_n: 0}
reset_cycles: ${MUTANT_RESET_CYCLES:-4}
settle_on: each_clock
golden_x: free
coarse_cells: true
control_rule: off
constants: {scan_en: 0, test_mode: 0}
clock: ['clk_lnk_f', 'clk_lnk_r', 'clk_mesh', 'clk_cfg', 'clk_scan']
hints: ['in/stages']
threads: $threads
budget_wall_s: $wall
report_json: '$1.json'
log_file: '$1.log'
JOB
}

# Judge one report: only a full verdict of equivalence with a checked certificate and every point compared
judge() {
  python3 - "$work/$1.json" "$2" <<'JUDGE'
import json
import re
import sys

path, status = sys.argv[1], int(sys.argv[2])
try:
    with open(path) as handle:
        report = json.load(handle)
except (OSError, ValueError) as error:
    print(f"no readable report ({error})")
    sys.exit(2)

verdict = report.get("verdict", "none")
reasons = [reason.get("code", "") for reason in report.get("reasons", [])]
comparison = report.get("comparison", {})
collected = report["designs"][0]["compare_points"]["collected"] if report.get("designs") else 0
compared = comparison.get("compare_points_compared", 0)
line = f"{verdict} (exit {status}), {compared} of {collected} compare points"
if reasons:
    line += ", " + ", ".join(reasons)
if report.get("why"):
    line += f": {report['why']}"
open_points = re.search(r"\d+ compare points are not decided: [^;]*", report.get("hints") or "")
if open_points and status == 2:
    line += f"; {open_points.group(0)[:160]}"

# Check the verdict, the search and the certificate behind a proof
failures = []
if status != 0 or verdict != "EQUIVALENT" or report.get("exit_code") != 0 or report.get("end") != "pass":
    failures.append("no verdict of equivalence")
if report.get("budget") or reasons:
    failures.append("budget or undecided reasons")
if comparison.get("sat_result") != "UNSAT" or comparison.get("differences_found") != 0:
    failures.append("search not closed")
if not report.get("claim", "").startswith("the Lean checker accepted the certificate of mode reset"):
    failures.append("no checked certificate of mode reset")
if compared != collected or comparison.get("compare_points_comparable", 0) != collected:
    failures.append("not every compare point compared")
for design in report.get("designs", []):
    counts = design["compare_points"]
    left = {key: counts.get(key, 0) for key in ("open", "agreed_open", "broken", "one_sided")}
    left.update(counts.get("skipped", {}))
    if any(left.values()):
        failures.append(f"{design['role']} points left out")
counted = report.get("counted", {})
if counted.get("sinks_let_off") or counted.get("ports_for_bits") or any(counted.get("no_source_let_off", [])):
    failures.append("points let off")
if not failures:
    print(line)
    sys.exit(0)

# Name a difference only where the checker found one
if status == 1 and report.get("exit_code") == 1 and comparison.get("differences_found", 0) > 0:
    print(line)
    sys.exit(1)
print(f"{line}; {failures[0]}")
sys.exit(2)
JUDGE
}

# Run the proof against the RTL, then check that the netlist is the mutant
for job in proof netlist; do
  golden=golden
  [ "$job" = netlist ] && golden=mutant
  write_job "$job" "$golden"
  echo "mutant $name: running the $job job"
  status=0
  (cd "$work" && taskset -c "$cores" eqcheck --config "$job.yaml" > "$job.out" 2>&1) || status=$?
  verdict=$(judge "$job" "$status")
  judged=$?
  grep -h "Verdict:" "$work/$job.out" | sed 's/^.*Verdict: /checker: /' | cut -c1-240
  echo "mutant $name: $job: $verdict"
  declare "${job}_line=$verdict" "${job}_judged=$judged"
done

# Combine: a difference counts only when the netlist was shown to be the mutant
result=unproven
code=2
if [ "$netlist_judged" -eq 0 ] && [ "$proof_judged" -eq 0 ]; then
  result=proven
  code=0
elif [ "$netlist_judged" -eq 0 ] && [ "$proof_judged" -eq 1 ]; then
  result=differs
  code=1
fi
printf 'mutant: %s\npatch: %s\nresult: %s\nproof: %s\nnetlist: %s\ntime: %d s\n' "$name" "$patch_file" \
  "$result" "$proof_line" "$netlist_line" $((SECONDS - start)) > "$work/summary.txt"
echo "mutant $name: $result in $((SECONDS - start)) s, see $work/summary.txt"
exit $code
