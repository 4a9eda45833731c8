# Hobby-LL global placement

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/load.tcl
read_db $::env(FLOW_OUT_DIR)/3_scan_swap.odb
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Bar the cells that synthesis bars, scan flops aside
set_dont_use {*DFFHQx4* *DFFLQx4* *ICG* *x1p*_ASAP7* *xp*_ASAP7*}

global_placement -timing_driven -density $place_density

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $::env(FLOW_OUT_DIR)/4_global_place.odb
write_def $::env(FLOW_OUT_DIR)/4_global_place.def
