# Hobby-LL clock tree check

# Limits in ps, and the gate that starts each tree
set limits {
  link {roots u_clk_switch.u_nand_out/Y insertion {func_f 380 func_r 380} skew 80}
  mesh {roots u_mesh_clk_mux.u_nand_out/Y insertion {func_f 350 func_r 350} skew 80}
  cfg  {roots u_cfg_clk_mux.u_nand_out/Y insertion {} skew 80}
}
set sources {
  func_f {link clk_lnk_f mesh clk_mesh cfg clk_cfg}
  func_r {link clk_lnk_r mesh clk_mesh cfg clk_cfg}
  shift  {link clk_scan mesh clk_scan cfg clk_scan}
}

set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set def_file $::env(CHECK_DEF)
set spef_file [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
set result_file $::env(CHECK_RESULT)
set failures 0
set results {}

proc judge {name passed detail} {
  global failures results
  set verdict [expr {$passed ? "PASS" : "FAIL"}]
  puts "$verdict $name: $detail"
  lappend results "$verdict $name: $detail"
  if {!$passed} {
    incr failures
  }
}

proc finish {} {
  global failures results result_file mode corner
  set handle [open $result_file w]
  puts $handle [join $results \n]
  close $handle
  puts "check_clocks $mode $corner: $failures failed"
  exit [expr {$failures ? 1 : 0}]
}

if {![dict exists $sources $mode] || $corner ni {slow fast}} {
  judge run 0 "unknown mode $mode or corner $corner"
  finish
}
set process [dict get {slow SS fast FF} $corner]
set spef_file [string map [list %CORNER% $process] $spef_file]
foreach path [list $def_file $spef_file] {
  if {$path ne "" && ![file exists $path]} {
    judge run 0 "missing input $path"
    finish
  }
}
if {$spef_file ne "" && [file mtime $spef_file] < [file mtime $def_file]} {
  judge run 0 "$spef_file is older than $def_file"
  finish
}

# Read the kit at the corner, RVT first so that it sets the units
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
puts "check_clocks: mode $mode, corner $corner ($process), layout $def_file"
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64} {
  read_lef $platform/lef/$macro.lef
}
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_*.lib.gz] 0]
  }
  read_liberty [lindex [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_*.lib] 0]
}

# Take the macros' typical view at both corners, the only one they have
foreach macro {fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64} {
  read_liberty $lib_dir/$macro.lib
}
read_def $def_file

# Time the built trees, with the layout's parasitics where they exist
set clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]

# Free scan_en in shift. The timer passes no rising edge through a clock gate whose test
# enable is held at 1, though the gate is open then, and would count its registers unclocked.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}
if {$spef_file ne ""} {
  read_spef $spef_file
  puts "check_clocks: parasitics from $spef_file"
} elseif {[info exists ::env(CHECK_EXTRACT)] && $::env(CHECK_EXTRACT)} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  puts "check_clocks: parasitics extracted from the routed wires"
  puts "check_clocks: note: the vias keep the rule file's resistance, so these delays run low"
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  puts "check_clocks: no SPEF, parasitics estimated from placement"
}

# Run the timer once, so that every arrival is there to read
report_worst_slack -max

# Walk each tree from its root through buffers, inverters and clock gates to its sinks
proc tree_sinks {root_pin} {
  set sinks {}
  set gates 0
  set stray {}
  set queue [list $root_pin]
  set seen [dict create]
  while {[llength $queue]} {
    set pin [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set name [get_full_name $load]
      if {[dict exists $seen $name]} {
        continue
      }
      dict set seen $name 1
      set cell [get_cells -of_objects $load]
      set master [get_property [get_lib_cells -of_objects $cell] name]
      if {[regexp {^(BUF|HB|INV|CKINV|ICG)} $master]} {
        if {[string match ICG* $master] && [get_property $load lib_pin_name] ne "CLK"} {
          lappend stray $name
          continue
        }
        incr gates
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
          lappend queue $output
        }
      } elseif {[get_property $load is_register_clock] || [string match fake* $master]} {
        lappend sinks $load
      } else {
        lappend stray $name
      }
    }
  }
  return [list $sinks $gates $stray]
}

# Take the late arrival of the clock's rising edge as the clock itself propagates it.
# A pin property would also count data paths into the tree, such as the switch's
# enables, which start on the falling edge.
proc clock_arrival {pin clock} {
  set latest ""
  foreach vertex [$pin vertices] {
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {\^max (\S+) \^ \(clock prop\)} [$path tag] -> tag_clock] && $tag_clock eq $clock} {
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

foreach domain {link mesh cfg} {
  set settings [dict get $limits $domain]
  set root_name [dict get $settings roots]
  set clock [dict get $sources $mode $domain]
  set root [get_pins -quiet $root_name]
  if {$root eq ""} {
    judge ${domain}_tree 0 "root pin $root_name is not in the layout"
    continue
  }
  lassign [tree_sinks $root] sinks gates stray
  if {[llength $stray]} {
    puts "check_clocks: note: $domain tree feeds [llength $stray] pins that are neither sinks nor tree cells, such as [lindex $stray 0]"
  }
  if {[llength $sinks] == 0} {
    judge ${domain}_tree 0 "no register clock pin below $root_name"
    continue
  }

  # Collect the late rising arrival at every sink
  set latest -1e9
  set earliest 1e9
  set late_pin ""
  set early_pin ""
  set unclocked 0
  set total 0.0
  foreach sink $sinks {
    set arrival [clock_arrival $sink $clock]
    if {$arrival eq ""} {
      incr unclocked
      continue
    }
    set total [expr {$total + $arrival}]
    if {$arrival > $latest} {
      set latest $arrival
      set late_pin [get_full_name $sink]
    }
    if {$arrival < $earliest} {
      set earliest $arrival
      set early_pin [get_full_name $sink]
    }
  }
  puts [format "check_clocks: %s tree from %s: %d sinks, %d tree cells, insertion %.1f to %.1f ps" \
    $domain $clock [llength $sinks] $gates $earliest $latest]
  if {$unclocked} {
    judge ${domain}_clocked 0 "$unclocked of [llength $sinks] sinks have no arrival from $clock"
    continue
  }
  puts "check_clocks: $domain latest sink $late_pin, earliest $early_pin"

  # Give the mean arrival, which the port budgets of the neighbours count from
  set line [format "INFO %s_mean_arrival/%s/%s: %.1f ps from %s over %d sinks" $domain $mode $corner \
    [expr {$total / [llength $sinks]}] $clock [llength $sinks]]
  puts $line
  lappend results $line

  # Judge the insertion delay where the specification limits it, and the skew everywhere
  set insertion_limits [dict get $settings insertion]
  if {[dict exists $insertion_limits $mode]} {
    set limit [dict get $insertion_limits $mode]
    judge ${domain}_insertion/$mode/$corner [expr {$latest < $limit}] \
      [format "%.1f ps from %s, under %s ps" $latest $clock $limit]
  } else {
    puts [format "INFO %s_insertion/%s/%s: %.1f ps from %s, no limit" $domain $mode $corner $latest $clock]
    lappend results [format "INFO %s_insertion/%s/%s: %.1f ps from %s" $domain $mode $corner $latest $clock]
  }
  set skew [expr {$latest - $earliest}]
  set limit [dict get $settings skew]
  judge ${domain}_skew/$mode/$corner [expr {$skew < $limit}] [format "%.1f ps over %d sinks, under %s ps" $skew [llength $sinks] $limit]
}

# Count the buffers that stand alone ahead of each macro data input
set macro_inputs 0
set buffered_inputs 0
set buffers 0
foreach macro [get_cells -quiet -filter "ref_name =~ fake*"] {
  foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
    if {[get_property $pin is_register_clock] || [string match *clk [get_property $pin lib_pin_name]]} {
      continue
    }
    incr macro_inputs
    set chain 0
    set current $pin
    while {1} {
      set net [get_nets -quiet -of_objects $current]
      if {$net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] != 1} {
        break
      }
      set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
      if {[llength $driver] != 1} {
        break
      }
      set cell [get_cells -of_objects $driver]
      if {![regexp {^(BUF|HB)} [get_property [get_lib_cells -of_objects $cell] name]]} {
        break
      }
      incr chain
      set current [get_pins -of_objects $cell -filter "direction == input"]
    }
    incr buffers $chain
    if {$chain} {
      incr buffered_inputs
    }
  }
}
if {$macro_inputs == 0} {
  judge macro_hold_buffers 0 "no macro input found"
} else {
  set line [format "INFO macro_hold_buffers/%s/%s: %d buffers on %d of %d macro inputs, %.2f per input" \
    $mode $corner $buffers $buffered_inputs $macro_inputs [expr {double($buffers) / $macro_inputs}]]
  puts $line
  lappend results $line
}

finish
