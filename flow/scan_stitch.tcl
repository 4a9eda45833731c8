# Hobby-LL scan stitching

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/load.tcl
read_db $::env(FLOW_OUT_DIR)/4_global_place.odb

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Return the driver of a net as an instance terminal, or the port that drives it
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  return ""
}

# Follow a clock net back through buffers and inverters to the gate or port that starts its tree
proc clock_root {net} {
  while {1} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return [$net getName]
    }
    if {[string match "*dbBTerm*" $driver]} {
      return [$driver getName]
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set input [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
    set net [$input getNet]
  }
}

# Return the net on a pin, making one if the pin is open
proc pin_net {block iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

# Group the scan flops by clock tree
set flops_by_tree {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict lappend flops_by_tree [clock_root [[$inst findITerm CLK] getNet]] $inst
  }
}
set flop_count 0
dict for {tree flops} $flops_by_tree {
  puts "scan stitch: tree $tree holds [llength $flops] flops"
  incr flop_count [llength $flops]
}

# Order each tree's flops in a serpentine over horizontal bands, largest tree first
set core [$block getCoreArea]
set band_height [expr {double([$core dy]) / $scan_chain_count}]
set ordered {}
set trees [lsort -command {apply {{a b} {
  upvar 1 flops_by_tree groups
  expr {[llength [dict get $groups $b]] - [llength [dict get $groups $a]]}
}}} [dict keys $flops_by_tree]]
foreach tree $trees {
  set keyed {}
  foreach inst [dict get $flops_by_tree $tree] {
    lassign [$inst getLocation] x y
    set band [expr {int(($y - [$core yMin]) / $band_height)}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $inst $tree]
  }
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lrange $entry 2 3]
  }
}

# Cut the order into chains of equal length and stitch each one
set lockup_master [$db findMaster $lockup_latch]
set lockups 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set first [expr {$chain * $flop_count / $scan_chain_count}]
  set last [expr {($chain + 1) * $flop_count / $scan_chain_count - 1}]

  # Start the chain at its scan_in port
  set port [$block findBTerm "scan_in\[$chain\]"]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $port connect $net
  }
  set previous_tree ""
  set previous ""
  for {set index $first} {$index <= $last} {incr index} {
    lassign [lindex $ordered $index] inst tree

    # Put a lockup latch on the launching clock wherever the chain changes tree
    if {$previous ne "" && $tree ne $previous_tree} {
      set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${chain}_$index"]
      lassign [$previous getLocation] x y
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
      [$latch findITerm D] connect $net
      [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
      set net [odb::dbNet_create $block "scan_lockup_${chain}_${index}_q"]
      [$latch findITerm Q] connect $net
      incr lockups
    }
    [$inst findITerm SI] connect $net
    set net [pin_net $block [$inst findITerm QN] "scan_${chain}_$index"]
    set previous $inst
    set previous_tree $tree
  }

  # End the chain at its scan_out port, in place of the constant that the RTL drives
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$port getNet]
  $port disconnect
  $port connect $net
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] + [llength [$tie_net getBTerms]] <= 1} {
    foreach iterm [$tie_net getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $tie_net
  }
  puts "scan stitch: chain $chain holds [expr {$last - $first + 1}] flops"
}
global_connect
puts "scan stitch: $flop_count flops in $scan_chain_count chains, $lockups lockup latches"

write_db $::env(FLOW_OUT_DIR)/5_scan_stitch.odb
