# Hobby-LL clock trees

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/settings_backend.tcl
source $flow_dir/load.tcl
source $flow_dir/count_cells.tcl
read_db $::env(FLOW_OUT_DIR)/6_detail_place.odb
source $flow_dir/scenes.tcl
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use {*DFFHQx4* *DFFLQx4* *ICG* *x1p*_ASAP7* *xp*_ASAP7*}

set db [ord::get_db]
set block [ord::get_db_block]
set out $::env(FLOW_OUT_DIR)

# Return the instance that drives a net, or "" for a port or an undriven net
proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc is_register {inst} {
  return [regexp {^(SDF|DFF|DLL|DHL|ASYNC)} [[$inst getMaster] getName]]
}

proc is_buffer {inst} {
  return [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]
}

# Follow a clock net back through buffers to the gate that starts its tree
proc tree_root {net} {
  while {1} {
    set inst [driver_inst $net]
    if {$inst eq "" || ![is_buffer $inst]} {
      return $inst
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
}

# Put a buffer on every input and output port, clocks aside
buffer_ports -inputs -outputs
detailed_placement

# Take the memory clock pins off their nets, so that no separate macro tree is built
set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin $macro_clock_pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    lappend macro_pins [list $iterm [driver_inst [$iterm getNet]]]
    $iterm disconnect
  }
}
puts "clock tree: [llength $macro_pins] memory clock pins taken off"

# Build the link, mesh and register trees from the clock switch and the two muxes
set root_nets {}
foreach root $clock_roots {
  set inst [$block findInst $root]
  if {$inst eq "NULL"} {
    error "clock tree: no root $root"
  }
  lappend root_nets [[$inst findITerm Y] getNet]
}

# Take the clock gates in SLVT, like the tree's buffers. An RVT gate slows more from FF to SS
# than the buffers do, so its branch, balanced at SS, came early at FF, and the paths into
# it from its neighbours needed more hold buffers.
set gate_master [$db findMaster $clock_gate_cell]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
  }
}

# Build the trees behind the clock gates first. The trees from the roots then take each gate as
# a sink with the delay of its own tree behind it, and balance it against the ungated registers.
set gated_nets {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gated_nets [[$inst findITerm GCLK] getNet]
  }
}
estimate_parasitics -placement
if {[llength $gated_nets]} {
  clock_tree_synthesis -clk_nets [lmap net $gated_nets {$net getName}] \
    -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew \
    -max_sink_slew $clock_max_sink_slew
}
clock_tree_synthesis -clk_nets [lmap net $root_nets {$net getName}] \
  -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew \
  -max_sink_slew $clock_max_sink_slew

# Delay the trees that the level asks for by one buffer between the root gate and the tree
if {[info exists clock_root_delay_cell]} {
  foreach root $clock_root_delay_roots {
    set net [[[$block findInst $root] findITerm Y] getNet]
    insert_buffer -buffer_cell $clock_root_delay_cell -net [$net getName] \
      -buffer_name ${root}_delay -net_name [$net getName]_delay
    puts "clock tree: $root delayed by one $clock_root_delay_cell"
  }
}

# Give the few registers that the link clocks reach ahead of the switch a buffer of their own
foreach port {clk_lnk_f clk_lnk_r} {
  set loads {}
  foreach iterm [[$block findNet $port] getITerms] {
    if {[$iterm isInputSignal] && [is_register [$iterm getInst]]} {
      lappend loads [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
  }
  if {[llength $loads]} {
    insert_buffer -buffer_cell $small_clock_buffer -load_pins [get_pins $loads] -buffer_name ${port}_leaf -net_name ${port}_leaf
  }
}

# Time the ports from the built trees and repair at both corners in every mode
set ::clock_tree_built 1
read_modes
estimate_parasitics -placement

# Give each memory clock pin a buffer of its own beside its pin edge, fed from the net of its
# tree whose arrival brings the memory in about 25 ps ahead of the registers of that tree. Its
# 50 ps input hold then needs a hold buffer on few inputs, and its read data leaves earlier.
# Hung on a leaf, a memory pin needed two on most inputs and slowed that leaf's edge.
proc clock_arrival {pin} {
  set latest ""
  foreach vertex [$pin vertices] {
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {\(clock prop\)} [$path tag]]} {
        set arrival [expr {[$path arrival] * 1e12}]
        if {$latest eq "" || $arrival > $latest} {
          set latest $arrival
        }
      }
    }
    $paths finish
  }
  return $latest
}

# Collect the ungated nets of each tree with the arrival at their driver, and the mean arrival at
# the registers of its leaves
set units [expr {double([$block getDbUnitsPerMicron])}]
set feeds {}
set register_sum {}
set register_count {}
foreach net [$block getNets] {
  set driver [driver_inst $net]
  if {$driver eq "" || ![string match clkbuf_* [$driver getName]]} {
    continue
  }
  set root [tree_root $net]
  set arrival [clock_arrival [get_pins [$driver getName]/Y]]
  if {$arrival eq ""} {
    continue
  }
  dict lappend feeds $root [list $net $driver $arrival]
  if {[string match clkbuf_leaf* [$driver getName]]} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [is_register [$iterm getInst]]} {
        set pin_arrival [clock_arrival [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
        if {$pin_arrival ne ""} {
          if {![dict exists $register_sum $root]} {
            dict set register_sum $root 0.0
          }
          dict set register_sum $root [expr {[dict get $register_sum $root] + $pin_arrival}]
          dict incr register_count $root
        }
      }
    }
  }
}

set macro_buffer_master [$db findMaster $macro_clock_buffer]
set count 0
set inserted {}
foreach entry $macro_pins {
  lassign $entry iterm root
  set inst [$iterm getInst]
  if {![dict exists $feeds $root] || ![dict exists $register_count $root]} {
    error "clock tree: no timed net of the tree of [$root getName] for [$inst getName]"
  }
  set target [expr {[dict get $register_sum $root] / [dict get $register_count $root] - $macro_clock_lead}]
  lassign [$iterm getAvgXY] found pin_x pin_y

  # Predict the memory's arrival from each net: its driver, the buffer and the wire between them
  set feed ""
  foreach candidate [dict get $feeds $root] {
    lassign $candidate net driver arrival
    lassign [$driver getLocation] x y
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / $units}]
    set predicted [expr {$arrival + $macro_buffer_delay + $clock_wire_delay * $distance}]
    if {$feed eq "" || abs($predicted - $target) < abs($best - $target)} {
      set feed $net
      set best $predicted
    }
  }

  # Place the buffer just outside the memory's pin edge
  incr count
  set buffer [odb::dbInst_create $block $macro_buffer_master clkbuf_macro_$count]
  set macro_box [$inst getBBox]
  set gap [expr {2 * [$block getDbUnitsPerMicron]}]
  if {$pin_x < ([$macro_box xMin] + [$macro_box xMax]) / 2} {
    set buffer_x [expr {[$macro_box xMin] - $gap - [$macro_buffer_master getWidth]}]
  } else {
    set buffer_x [expr {[$macro_box xMax] + $gap}]
  }
  $buffer setLocation $buffer_x $pin_y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block clknet_macro_$count]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  lappend inserted [list [$inst getName]/[[$iterm getMTerm] getName] $target $best [$feed getName]]
}
global_connect
detailed_placement

# Report each memory clock against its aim
estimate_parasitics -placement
foreach entry $inserted {
  lassign $entry pin target predicted feed
  puts [format "clock tree: %s at %.1f ps, aim %.1f, foretold %.1f, fed from %s" \
    $pin [clock_arrival [get_pins $pin]] $target $predicted $feed]
}

report_clock_latency
report_clock_skew

# Take the level's slow paths to SLVT ahead of the repairs, where the level asks for it
if {[info exists vt_assign_margin]} {
  source $flow_dir/vt_assign.tcl
  assign_slvt $vt_assign_margin $vt_assign_rounds
}

repair_design -case_ports
repair_timing -setup -repair_tns 100 -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# Report every scene
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators
report_clock_latency > $out/7_clock_latency.txt
report_clock_skew >> $out/7_clock_latency.txt
report_clock_skew -hold >> $out/7_clock_latency.txt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {fanout cap slew} > $out/7_timing_paths.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -fields {fanout cap slew} >> $out/7_timing_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/7_limits.txt

count_cells "clock trees"

write_db $out/7_cts.odb
write_def $out/7_cts.def
