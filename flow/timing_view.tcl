# Hobby-LL timing view of one mode at one corner

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set lib_corner $::env(FLOW_CORNER)
source $flow_dir/load_corner.tcl
read_db $::env(FLOW_OUT_DIR)/10_fill.odb
set views $::env(FLOW_VIEW_DIR)
set mode $::env(FLOW_MODE)

# Read the corner's parasitics ahead of the constraints, so that the port budgets count from the routed tree.
# The constraints carry no driving cells, which would count into every arc of the model.
read_spef $::env(FLOW_VIEW_SPEF)
set ::clock_tree_built 1
read_sdc $::env(FLOW_VIEW_SDC_DIR)/$mode.sdc

# Write the constraints, then the model. In shift the model is timed with scan_en free, because
# the timer passes no rising edge through a clock gate whose test enable is held at 1, though the
# gate is open then.
set name $::env(FLOW_VIEW_NAME)
write_sdc $views/$name.sdc
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}
write_timing_model -library_name $name $views/$name.lib
puts "views: wrote $views/$name.lib and $views/$name.sdc"
