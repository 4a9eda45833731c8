# Hobby-LL threshold assignment

# Swap every RVT and LVT cell on a path within the margin to its SLVT twin. The twins share
# the footprint and the pins, so nothing moves and no net changes. Registers swap too, since
# their clock-to-output is a large part of the short link paths.
proc assign_slvt {margin rounds} {
  for {set round 1} {$round <= $rounds} {incr round} {
    set targets {}
    foreach end [find_timing_paths -path_delay max -group_path_count 50000 -endpoint_path_count 1 -slack_max $margin] {
      foreach pin [[$end path] pins] {
        if {[$pin is_top_level_port]} continue
        set inst [$pin instance]
        if {[regexp {^(.*_ASAP7_75t_)(R|L)$} [get_name [$inst cell]] -> stem flavour]} {
          dict set targets [get_full_name $inst] ${stem}SL
        }
      }
    }
    set swapped 0
    dict for {name target} $targets {
      set lib_cell [get_lib_cells -quiet */$target]
      if {[llength $lib_cell]} {
        replace_cell [get_cells $name] [lindex $lib_cell 0]
        incr swapped
      }
    }
    puts [format "vt assign: round %d, %d cells to SLVT within %.0f ps, worst setup %.1f ps" \
      $round $swapped $margin [expr {[sta::worst_slack_cmd max] * 1e12}]]
    if {$swapped == 0} break
  }
}
