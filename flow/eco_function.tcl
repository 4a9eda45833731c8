# Hobby-LL functional ECO on the base's routed layout

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/settings_backend.tcl
source $flow_dir/load.tcl
source $flow_dir/count_cells.tcl
source $flow_dir/route_detail.tcl
read_db $::env(FLOW_START_DB)
set ::clock_tree_built 1
source $flow_dir/scenes.tcl
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use {*DFFHQx4* *DFFLQx4* *ICG* *x1p*_ASAP7* *xp*_ASAP7*}
set db [ord::get_db]
set block [ord::get_db_block]
set out $::env(FLOW_OUT_DIR)
source $::env(FLOW_EDITS)
puts "eco: [llength $eco_endpoints] endpoints, [llength $eco_cells] cells and [llength $eco_boundaries] boundary nets in the edit list"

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

proc find_inst {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Note every cell's place and the fillers, then take the fillers out
set start_places {}
set fillers {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match FILLER* $master]} {
    lappend fillers [list [$inst getName] $master {*}[$inst getLocation] [$inst getOrient]]
  } else {
    dict set start_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] $master]
  }
}
remove_fillers
puts "eco: [llength $fillers] fillers taken out, [dict size $start_places] cells noted"
set before [net_terms $block]
global_route -start_incremental

# Pick for each boundary net the twin in the base whose driver lies nearest the endpoints that it feeds.
# A port's own net and nets that the router's hold repair gave a delay chain are taken only when
# nothing else has that function, so that input buffers and hold chains stay whole.
set boundary_map {}
foreach boundary $eco_boundaries {
  lassign $boundary eco_net candidates endpoints
  if {[string match CONST* $eco_net]} {
    error "eco: constant inputs are not handled ($eco_net)"
  }
  set sum_x 0
  set sum_y 0
  foreach name $endpoints {
    lassign [centre [find_inst $block $name]] x y
    incr sum_x $x
    incr sum_y $y
  }
  set aim_x [expr {$sum_x / [llength $endpoints]}]
  set aim_y [expr {$sum_y / [llength $endpoints]}]
  set best ""
  set best_cost ""
  foreach name $candidates {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco: no net $name in the base"
    }
    set cost 0
    if {[llength [$net getBTerms]]} {
      set cost 1e12
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [centre [$iterm getInst]] x y
        set cost [expr {$cost + abs($x - $aim_x) + abs($y - $aim_y)}]
      }
    }
    if {$best eq "" || $cost < $best_cost} {
      set best $net
      set best_cost $cost
    }
  }
  dict set boundary_map $eco_net $best
  dict set boundary_feeds $eco_net $endpoints
}

# Create the new cones' nets and cells, named after the ECO netlist's with a prefix
set new_nets {}
set new_insts {}

# Feed the new cones from each boundary net through a buffer of their own, placed at the net's driver.
# The base net then gains one small load and a short wire, since repair may not resize its driver,
# and the new cones' wires and slew are the buffer's to drive.
set tap_buffer [$db findMaster BUFx2_ASAP7_75t_R]
set tap_count 0
set tap_anchor {}
dict for {eco_net base_net} $boundary_map {
  incr tap_count
  set tap_net [odb::dbNet_create $block ${eco_prefix}tap_$tap_count]
  set tap [odb::dbInst_create $block $tap_buffer ${eco_prefix}tap_buffer_$tap_count]
  [$tap findITerm A] connect $base_net
  [$tap findITerm Y] connect $tap_net
  dict set new_insts ${eco_prefix}tap_buffer_$tap_count {}
  foreach iterm [$base_net getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set tap_anchor ${eco_prefix}tap_buffer_$tap_count [$iterm getInst]
    }
  }
  if {![dict exists $tap_anchor ${eco_prefix}tap_buffer_$tap_count]} {
    error "eco: the boundary net [$base_net getName] has no driving cell"
  }
  dict set new_nets ${eco_prefix}tap_$tap_count $tap_net
  dict set boundary_map $eco_net $tap_net
}
puts "eco: $tap_count boundary nets feed the new cones through a buffer each"
proc target_net {block name} {
  global boundary_map new_nets eco_prefix
  if {[dict exists $boundary_map $name]} {
    return [dict get $boundary_map $name]
  }
  if {![string match ${eco_prefix}* $name]} {
    error "eco: $name is neither a boundary nor a new net"
  }
  if {![dict exists $new_nets $name]} {
    dict set new_nets $name [odb::dbNet_create $block $name]
  }
  return [dict get $new_nets $name]
}
foreach cell $eco_cells {
  lassign $cell name master_name connections endpoints
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  foreach {pin net_name} $connections {
    [$inst findITerm $pin] connect [target_net $block $net_name]
  }
  dict set new_insts $name $endpoints
}

# Move each endpoint to its new cone and keep its old net for the sweep
set old_nets {}
foreach endpoint $eco_endpoints {
  lassign $endpoint inst_name pin index net_name
  set iterm [[find_inst $block $inst_name] findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend old_nets [$old getName]
  }
  $iterm disconnect
  $iterm connect [target_net $block $net_name]
}
puts "eco: [dict size $new_insts] cells and [dict size $new_nets] nets added, [llength $eco_endpoints] endpoints moved"

# Sweep the logic that no longer drives anything, from the endpoints' old nets back
set removed {}
set work [lsort -unique $old_nets]
while {[llength $work]} {
  set net [$block findNet [lindex $work 0]]
  set work [lrange $work 1 end]
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    continue
  }
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads || $driver eq ""} {
    continue
  }
  set master [[$driver getMaster] getName]
  if {[regexp {^(DFF|SDF|DLL|ICG|fake)} $master]} {
    continue
  }
  set other_loads 0
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
      set other_loads 1
    }
  }
  if {$other_loads} {
    continue
  }
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend work [[$iterm getNet] getName]
    }
  }
  lappend removed [list [$driver getName] $master]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
}
puts "eco: [llength $removed] dead cells removed: [lmap item $removed {lindex $item 0}]"

# Put each tap buffer at its driver, and each other new cell at the mean place of the endpoints and
# drivers around it
foreach {name anchor} $tap_anchor {
  set inst [$block findInst $name]
  $inst setLocation {*}[$anchor getLocation]
  $inst setPlacementStatus PLACED
}
foreach {name endpoints} $new_insts {
  if {[dict exists $tap_anchor $name]} {
    continue
  }
  set inst [$block findInst $name]
  set points {}
  foreach endpoint $endpoints {
    lappend points [centre [find_inst $block $endpoint]]
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other isOutputSignal] && [[$other getInst] getPlacementStatus] ne "NONE"} {
        lappend points [centre [$other getInst]]
      }
    }
  }
  set sum_x 0
  set sum_y 0
  foreach point $points {
    incr sum_x [lindex $point 0]
    incr sum_y [lindex $point 1]
  }
  $inst setLocation [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]
  $inst setPlacementStatus PLACED
}

# Legalize with every cell of the start locked, so that only new cells move
proc lock_start {block state} {
  global start_places
  foreach inst [$block getInsts] {
    if {[dict exists $start_places [$inst getName]]} {
      if {$state} {
        dict set ::start_status [$inst getName] [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
      } else {
        $inst setPlacementStatus [dict get $::start_status [$inst getName]]
      }
    }
  }
}
lock_start $block 1
detailed_placement
lock_start $block 0
check_placement -verbose

# Repair slew, load, setup and hold on the changed nets alone: every other net and cell is kept as it is
set changed_nets [lsort -unique [dict values $new_nets]]
foreach net [$block getNets] {
  $net setDoNotTouch 1
}
foreach net $changed_nets {
  $net setDoNotTouch 0
}
foreach inst [$block getInsts] {
  if {![dict exists $new_insts [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
estimate_parasitics -placement
puts "eco: timing before repair, placement parasitics"
report_worst_slack -max
report_worst_slack -min
repair_design -case_ports -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $eco_hold_margin
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
lock_start $block 1
detailed_placement
lock_start $block 0
check_placement -verbose

# Count what moved, what was resized and what was added
set moved 0
set resized 0
foreach {name place} $start_places {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    continue
  }
  lassign $place x y orient master
  if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
    incr moved
    puts "eco: moved $name"
  }
  if {[[$inst getMaster] getName] ne $master} {
    incr resized
  }
}
set added 0
set hold_added 0
foreach inst [$block getInsts] {
  if {![dict exists $start_places [$inst getName]] && ![string match FILLER* [[$inst getMaster] getName]]} {
    incr added
    if {[string match hold* [$inst getName]]} {
      incr hold_added
    }
  }
}
set hold_removed [llength [lsearch -all [lmap item $removed {lindex $item 0}] hold*]]
puts "eco: cells added $added, removed [llength $removed], resized $resized, moved $moved"
puts "eco: hold buffers added $hold_added, removed $hold_removed"
if {$moved} {
  error "eco: $moved cells of the start moved"
}

# Put back every filler that no new cell overlaps
set taken {}
foreach inst [$block getInsts] {
  if {![dict exists $start_places [$inst getName]]} {
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
set restored 0
foreach filler $fillers {
  lassign $filler name master_name x y orient
  set master [$db findMaster $master_name]
  set right [expr {$x + [$master getWidth]}]
  set clear 1
  if {[dict exists $taken $y]} {
    foreach span [dict get $taken $y] {
      if {[lindex $span 0] < $right && [lindex $span 1] > $x} {
        set clear 0
        break
      }
    }
  }
  if {$clear} {
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
  }
}
puts "eco: [expr {[llength $fillers] - $restored}] of [llength $fillers] fillers left out where new cells stand"
global_connect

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
puts "eco: nets rerouted $touched"
global_route -end_incremental
route_in_detail $out/9_eco_drc.rpt eco

# Repair antennas on the new wires, and route again where diodes went in
set antennas [check_antennas]
puts "eco: $antennas antenna violations"
if {$antennas} {
  repair_antennas
  route_in_detail $out/9_eco_drc.rpt eco
}

write_db $out/9_eco.odb
write_def $out/9_eco.def

# Report on freshly extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -allow_connection_faults
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators
count_cells "eco"
