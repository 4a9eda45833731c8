# Hobby-LL routing

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/settings_backend.tcl
source $flow_dir/load.tcl
source $flow_dir/count_cells.tcl
source $flow_dir/route_detail.tcl
read_db $::env(FLOW_OUT_DIR)/7_cts.odb
set ::clock_tree_built 1
source $flow_dir/scenes.tcl
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use {*DFFHQx4* *DFFLQx4* *ICG* *x1p*_ASAP7* *xp*_ASAP7*}
set out $::env(FLOW_OUT_DIR)

# Route globally; any overflow stops the stage
global_route -congestion_report_file $out/8_congestion.rpt -verbose
estimate_parasitics -global_routing
puts "route: global route has no overflow"
report_worst_slack -max
report_worst_slack -min
report_tns

# Repair on the global routes and update the routes of what changed
global_route -start_incremental
repair_design -case_ports
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
count_cells "global route"
write_db $out/8_1_global_route.odb

# Route in detail and count what the router leaves
route_in_detail $out/8_route_drc.rpt route

write_db $out/8_route.odb
write_def $out/8_route.def
