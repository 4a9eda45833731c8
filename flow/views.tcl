# Hobby-LL abstract

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set lib_corner SS
source $flow_dir/load_corner.tcl
read_db $::env(FLOW_OUT_DIR)/10_fill.odb
set views $::env(FLOW_VIEW_DIR)
file mkdir $views

# Write the abstract with M1 to M7 blocked over the whole outline
write_abstract_lef -bloat_occupied_layers $views/hobby_ll.lef
puts "views: wrote $views/hobby_ll.lef"
