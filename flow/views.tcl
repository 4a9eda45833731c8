# Hobby-LL hand-off views: abstract, parasitics and constraints

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/settings_backend.tcl
set lib_corner SS
source $flow_dir/load_corner.tcl
read_db $::env(FLOW_OUT_DIR)/10_fill.odb
set views $::env(FLOW_VIEW_DIR)
file mkdir $views

# Write the abstract
write_abstract_lef -bloat_occupied_layers $views/hobby_ll.lef

# Extract the final layout
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/hobby_ll.spef

# Write each mode's constraints as they stand behind the built trees, timed on the extracted wires
set ::clock_tree_built 1
foreach mode $timing_modes {
  read_sdc -mode $mode $::env(FLOW_SDC_DIR)/$mode.sdc
}
foreach mode $timing_modes {
  write_sdc -mode $mode $views/hobby_ll_$mode.sdc
}
