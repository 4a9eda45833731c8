# Hobby-LL pin rows

set die_box [$block getDieArea]
set die_right [expr {double([$die_box xMax]) / $dbu}]
set die_top [expr {double([$die_box yMax]) / $dbu}]

# Return the port bits of a bus from high to low, found by name; a scalar port is its own bit
proc port_bits {block port {high -1} {low -1}} {
  set found {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {$name eq $port} {
      lappend found [list 0 $name]
    } elseif {[regexp "^${port}\\\[(\[0-9\]+)\\\]\$" $name -> bit] && ($high < 0 || ($bit <= $high && $bit >= $low))} {
      lappend found [list $bit $name]
    }
  }
  if {$found eq ""} {
    error "pins: no port $port\[$high:$low\]"
  }
  return [lmap entry [lsort -integer -decreasing -index 0 $found] {lindex $entry 1}]
}

# Place ports along the north edge from x on, one step apart; return the next x
proc place_north {names x step} {
  global north_pin_layer die_top
  foreach name $names {
    place_pin -pin_name $name -layer $north_pin_layer -location [list $x $die_top] -force_to_die_boundary
    set x [expr {$x + $step}]
  }
  return $x
}

# Place ports along the west edge from y down, one step apart; return the next y
proc place_west {names y step} {
  global west_pin_layer
  foreach name $names {
    place_pin -pin_name $name -layer $west_pin_layer -location [list 0 $y] -force_to_die_boundary
    set y [expr {$y - $step}]
  }
  return $y
}
