# Hobby-LL hold buffers by class

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/load.tcl
read_db $::env(FLOW_DB)

set block [ord::get_db_block]

proc is_hold_buffer {inst} {
  return [string match hold* [$inst getName]]
}

proc is_register {inst} {
  return [regexp {^(SDF|DFF|DLL|DHL|ASYNC)} [[$inst getMaster] getName]]
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Return the driving instance of a net, or the port name for a port
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list inst [$iterm getInst]]
    }
  }
  foreach bterm [$net getBTerms] {
    return [list port [$bterm getName]]
  }
  return [list none ""]
}

# Follow a clock pin back through buffers, inverters and clock gates to the gate that starts its tree
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    lassign [net_driver $net] kind inst
    if {$kind ne "inst"} {
      return $inst
    }
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV|CKINV|HB|ICG)} $master]} {
      return [$inst getName]
    }
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      set net [input_net $inst]
    }
  }
  return unknown
}

proc register_clock_root {inst} {
  foreach pin {CLK CLKN} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL"} {
      return [clock_root $iterm]
    }
  }
  return unknown
}

# Walk back through buffers and inverters to the register or port that launches a net
proc launch_point {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    lassign [net_driver $net] kind inst
    if {$kind ne "inst" || [is_register $inst] || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      return [list $kind $inst]
    }
    set net [input_net $inst]
  }
  return [list none ""]
}

# Walk a chain of hold buffers forward and return its buffers and the pins it ends on
proc chain_sinks {head} {
  set buffers 0
  set sinks {}
  set todo [list $head]
  while {[llength $todo]} {
    set inst [lindex $todo 0]
    set todo [lrange $todo 1 end]
    incr buffers
    set net [output_net $inst]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[is_hold_buffer [$iterm getInst]]} {
        lappend todo [$iterm getInst]
      } elseif {[regexp {^(BUF|HB|INV)} [[[$iterm getInst] getMaster] getName]]} {
        lappend todo [$iterm getInst]
        incr buffers -1
      } else {
        lappend sinks [list pin $iterm]
      }
    }
    foreach bterm [$net getBTerms] {
      lappend sinks [list port [$bterm getName]]
    }
  }
  return [list $buffers $sinks]
}

# Classify each chain by its start and its first end
set classes {}
set chains {}
foreach inst [$block getInsts] {
  if {![is_hold_buffer $inst]} {
    continue
  }
  set in_net [input_net $inst]
  lassign [net_driver $in_net] kind start
  if {$kind eq "inst" && [is_hold_buffer $start]} {
    continue
  }
  lassign [launch_point $in_net] kind start
  lassign [chain_sinks $inst] buffers sinks
  lassign [lindex $sinks 0] sink_kind sink
  if {$kind eq "port"} {
    set class [expr {[string match scan_in* $start] ? "port scan_in" : "port input"}]
  } elseif {$sink_kind eq "port"} {
    set class "port output"
  } elseif {$sink_kind ne "pin"} {
    set class "no end"
  } elseif {[[[$sink getInst] getMaster] isBlock]} {
    set class "macro input"
  } elseif {[[$sink getMTerm] getName] eq "SI"} {
    set launch [expr {$kind eq "inst" ? [register_clock_root $start] : "unknown"}]
    set capture [register_clock_root [$sink getInst]]
    set class [expr {$launch eq $capture ? "scan shift within one tree" : "scan shift between trees"}]
  } else {
    set launch [expr {$kind eq "inst" && [is_register $start] ? [register_clock_root $start] : "logic"}]
    set capture [expr {[is_register [$sink getInst]] ? [register_clock_root [$sink getInst]] : "logic"}]
    set class "functional"
    if {$launch ne "logic" && $capture ne "logic" && $launch ne $capture} {
      set class "functional between trees"
    }
  }
  dict incr classes $class $buffers
  lappend chains [list $class $buffers [$inst getName]]
}

# Report the classes, largest first
set total 0
foreach {class count} $classes {
  incr total $count
}
puts [format "hold classes: %d hold buffers in %d chains" $total [llength $chains]]
foreach {class count} [lsort -stride 2 -index 1 -integer -decreasing $classes] {
  set chain_count [llength [lsearch -all -index 0 $chains $class]]
  puts [format "hold class: %-28s %5d buffers in %4d chains" $class $count $chain_count]
}
