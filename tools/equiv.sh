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
python3 scripts/remove_ports.py "$netlist" "$work/in/net.v" scan_out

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
threads: 8
budget_wall_s: ${EQUIV_WALL_S:-900}
report_json: 'report.json'
log_file: 'equiv.log'
JOB

echo "equiv: running eqcheck"
cd "$work"
status=0
taskset -c "${CORES:-0-7}" eqcheck --config job.yaml || status=$?
echo "equiv: eqcheck exited $status"
exit $status
