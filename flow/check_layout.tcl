# Hobby-LL layout checks for CI

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/load.tcl
read_db $::env(FLOW_DB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0
proc fail {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}

# Make every object query of the constraints fail loudly when it matches nothing
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$query ::plain_$query
  proc ::$query {args} [string map [list QUERY $query] {
    set found [::plain_QUERY {*}$args]
    if {[llength $found] == 0 && [lsearch -exact $args -quiet] < 0} {
      fail "constraint query QUERY $args matches nothing"
    }
    return $found
  }]
}
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
puts "check: constraints read"

# Find endpoints that no constraint times
set report $::env(FLOW_REPORT_DIR)/check_setup.txt
estimate_parasitics -placement
check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops > $report

# Keep an endpoint that only a bounded path from an asynchronous input reaches, such as the first
# flop of a reset synchronizer that samples another domain's reset. The check lists it as having
# no clocked arrival, but its max-delay path is timed. Every other line is a gap.
set channel [open $report]
set gaps {}
foreach line [split [read $channel] "\n"] {
  set pin [string trim $line]
  if {$pin eq "" || [string match "Warning: There are * unconstrained endpoints." $line]} {
    continue
  }
  if {[string match "  *" $line] && [llength [set found [get_pins -quiet $pin]]] == 1} {
    set path [find_timing_paths -to $found -path_delay max]
    if {[llength $path] == 1 && [get_property $path slack] ne "INF"} {
      puts "check: $pin is reached only by a timed max-delay path, slack [get_property $path slack]"
      continue
    }
  }
  lappend gaps $line
}
close $channel
if {[llength $gaps] > 0} {
  puts [join $gaps "\n"]
  fail "timing setup has gaps, listed in $report"
}
puts "check: timing setup checked"

# Hold every macro inside the core, on the grid and clear of the others
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    fail "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] \
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "macro $name overlaps [$other getName]"
    }
  }
}
puts "check: [llength $macros] macros checked"

# Hold every supply pin on its net and every supply net connected
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open
      if {$open <= 10} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is open"
      }
    }
  }
}
if {$open > 10} {
  fail "[expr {$open - 10}] more supply pins are open"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    fail "supply net $net: $message"
  }
}
puts "check: supplies checked"

if {$failures} {
  puts "check: $failures failures"
  exit 1
}
puts "check: layout passes"
