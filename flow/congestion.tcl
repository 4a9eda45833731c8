# Hobby-LL congestion estimate of the placed design

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/load.tcl
read_db $::env(FLOW_OUT_DIR)/6_detail_place.odb
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Route globally, keep whatever overflow is left, and report it by layer
global_route -allow_congestion -verbose -congestion_report_file $::env(FLOW_OUT_DIR)/congestion.rpt
puts "congestion: report written to $::env(FLOW_OUT_DIR)/congestion.rpt"
