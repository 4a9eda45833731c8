# Hobby-LL clock-pin slew at TT

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set lib_corner TT
source $flow_dir/load_corner.tcl
read_def $::env(FLOW_DEF)
if {[info exists ::env(FLOW_SPEF)] && $::env(FLOW_SPEF) ne ""} {
  read_spef $::env(FLOW_SPEF)
} else {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

# Take the slowest edge at every register and memory clock pin
set limit 60.0
set slews {}
foreach pin [get_pins -hierarchical * -filter "is_clock == 1 && direction == input"] {
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  if {![regexp {^(SDF|DFF|DLL|ASYNC|fake)} $master]} {
    continue
  }
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  lappend slews [list $slew [get_full_name $pin]]
}
if {[llength $slews] == 0} {
  error "clock slew: no register clock pin found"
}

# Print the distribution in 5 ps bins and the slowest pins
set bins {}
foreach entry $slews {
  set bin [expr {5 * int([lindex $entry 0] / 5.0)}]
  dict incr bins $bin
}
puts [format "clock slew: %d clock pins at TT, limit %.0f ps" [llength $slews] $limit]
foreach bin [lsort -integer [dict keys $bins]] {
  puts [format "clock slew: %3d to %3d ps  %6d pins" $bin [expr {$bin + 5}] [dict get $bins $bin]]
}
set sorted [lsort -real -decreasing -index 0 $slews]
foreach entry [lrange $sorted 0 4] {
  puts [format "clock slew: slowest %.1f ps at %s" {*}$entry]
}
puts [format "clock slew: worst %.1f ps, margin %.1f%% of the limit" [lindex $sorted 0 0] \
  [expr {100.0 * ($limit - [lindex $sorted 0 0]) / $limit}]]
