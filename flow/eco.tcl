# Hobby-LL timing ECO on the routed design

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/settings_backend.tcl
source $flow_dir/load.tcl
source $flow_dir/count_cells.tcl
source $flow_dir/route_detail.tcl
read_db $::env(FLOW_OUT_DIR)/8_route.odb
set ::clock_tree_built 1
source $flow_dir/scenes.tcl
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use {*DFFHQx4* *DFFLQx4* *ICG* *x1p*_ASAP7* *xp*_ASAP7*}
set block [ord::get_db_block]
set out $::env(FLOW_OUT_DIR)

# Time the routed design on the sign-off parasitics, one file for every scene
set spef $::env(FLOW_SPEF)
if {![file exists $spef]} {
  error "eco: no parasitics in $spef"
}
read_spef $spef
puts "eco: parasitics read from $spef"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators

# Return each net with the pins, places and masters on it, to find what an edit touched
proc net_terms {block} {
  set terms {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] [[$inst getMaster] getName]]
    }
    dict set terms [$net getName] [lsort $pins]
  }
  return $terms
}

# Note the pins of every net and open an incremental route
set before [net_terms $block]
global_route -start_incremental

# Buffer the scan clock port, which the port buffering passes by as a clock input
insert_buffer -buffer_cell $small_clock_buffer -net clk_scan -buffer_name clk_scan_port -net_name clk_scan_port

# Take the level's slow paths to SLVT on the sign-off parasitics, where the level asks for it
if {[info exists eco_vt_margin]} {
  source $flow_dir/vt_assign.tcl
  assign_slvt $eco_vt_margin $vt_assign_rounds
}

# Repair limits, setup and hold
repair_design -case_ports
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $eco_hold_margin

# Size up the buffers and inverters that drive a pin over its slew limit in the sign-off run's reports. Nets
# that case analysis holds, such as the buffered test_mode, carry no timing here, so neither
# repair_design nor this session's own reports see their slew.
set violators ""
foreach report [glob -nocomplain $::env(FLOW_SIGNOFF_DIR)/timing/*/*/max_slew.rpt] {
  set channel [open $report]
  append violators [read $channel]
  close $channel
}
set resized {}
foreach {line inst_name pin_name} [regexp -all -inline -line {^(\S+)/(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $violators] {
  set inst [$block findInst [string map {\\ ""} $inst_name]]
  if {$inst eq "NULL"} {
    error "eco: no instance $inst_name of a slew violation"
  }
  set net [[$inst findITerm $pin_name] getNet]
  foreach iterm [$net getITerms] {
    set driver [$iterm getInst]
    if {[$iterm isOutputSignal] && [regexp {^(BUF|INV)x(\d+)[a-z]*_ASAP7_75t_(\w+)$} [[$driver getMaster] getName] -> kind size flavour]
        && $size < 6 && [lsearch -exact $resized [$driver getName]] < 0} {
      replace_cell [$driver getName] [expr {$kind eq "BUF" ? "BUFx6f" : "INVx6"}]_ASAP7_75t_$flavour
      lappend resized [$driver getName]
    }
  }
}
puts "eco: [llength $resized] buffers sized up for slew: $resized"
detailed_placement
check_placement -verbose

# Take the wires off every net whose pins changed, then route those nets again
set after [net_terms $block]
set touched 0
dict for {name pins} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr touched
  }
}
puts "eco: $touched nets touched"
global_route -end_incremental
route_in_detail $out/9_eco_drc.rpt eco

# Save the design before extraction, which drops the router's patches
write_db $out/9_eco.odb
write_def $out/9_eco.def

# Report on freshly extracted wires. Extraction refuses a layout that the router left with
# violations, so take what it finds for this report; the sign-off checks judge the faults.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -allow_connection_faults
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators
count_cells "eco"
