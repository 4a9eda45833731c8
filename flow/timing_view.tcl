# Hobby-LL timing view of one mode at one corner

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set lib_corner $::env(FLOW_CORNER)
source $flow_dir/load_corner.tcl
read_db $::env(FLOW_OUT_DIR)/10_fill.odb
set views $::env(FLOW_VIEW_DIR)
set mode $::env(FLOW_MODE)

# Time the final layout from constraints without driving cells, which would count into every
# arc. Read the parasitics first, so that the port budgets count from the routed tree.
read_spef $views/hobby_ll.spef
set ::clock_tree_built 1
read_sdc $::env(FLOW_VIEW_SDC_DIR)/$mode.sdc

set name hobby_ll_${mode}_$lib_corner
write_timing_model -library_name $name $views/$name.lib
puts "views: wrote $views/$name.lib"
