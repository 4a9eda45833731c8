# Hobby-LL detailed placement

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/load.tcl
read_db $::env(FLOW_OUT_DIR)/5_scan_stitch.odb
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use {*DFFHQx4* *DFFLQx4* *ICG* *x1p*_ASAP7* *xp*_ASAP7*}

# Buffer the scan enable and every net over its slew, load or fanout limit
estimate_parasitics -placement
repair_design -case_ports

detailed_placement
check_placement -verbose

# Report the slow corner in func_f
set out $::env(FLOW_OUT_DIR)
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {fanout cap slew} > $out/6_timing_paths.txt
report_worst_slack -max > $out/6_timing_summary.txt
report_tns >> $out/6_timing_summary.txt
report_worst_slack -min >> $out/6_timing_summary.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $out/6_timing_summary.txt
report_failing_paths -format tsv -max_count 200 -file $out/6_failing_paths.tsv

# Count the cells and the share of each threshold
set counts {R 0 L 0 SL 0}
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour] && ![string match TAPCELL* $master]} {
    dict incr counts $flavour
    incr cells
  }
}
puts [format "cells: %d standard cells, RVT %.1f%%, LVT %.1f%%, SLVT %.1f%%" $cells \
  [expr {100.0 * [dict get $counts R] / $cells}] [expr {100.0 * [dict get $counts L] / $cells}] \
  [expr {100.0 * [dict get $counts SL] / $cells}]]

write_db $out/6_detail_place.odb
write_def $out/placed.def
write_verilog $out/placed.v
