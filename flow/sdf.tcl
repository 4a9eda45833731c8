# Hobby-LL delays of one corner

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set lib_corner $::env(FLOW_CORNER)
source $flow_dir/load_corner.tcl
read_def $::env(FLOW_DEF)

# Drive the ports and time the built trees as the constraints do
read_sdc $flow_dir/../constraints/clocks.sdc
read_sdc $flow_dir/../constraints/electrical.sdc
set_propagated_clock [all_clocks]

# Take the sign-off parasitics of the corner where they exist, else extract the routed wires.
# A placed layout without wires is timed from placement, for bring-up only.
set parasitics $::env(FLOW_PARASITICS)
if {$parasitics eq "extract"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
} elseif {$parasitics eq "placement"} {
  source $platform/setRC.tcl
  estimate_parasitics -placement
} else {
  if {[file mtime $parasitics] < [file mtime $::env(FLOW_DEF)]} {
    error "sdf: $parasitics is older than $::env(FLOW_DEF)"
  }
  read_spef $parasitics
}
puts "sdf: corner $lib_corner, layout $::env(FLOW_DEF), parasitics $parasitics"

# Write every arc, also those that no constraint times
write_sdf -divider . -digits 2 -compute_unused_arcs $::env(FLOW_SDF)
puts "sdf: wrote $::env(FLOW_SDF)"
