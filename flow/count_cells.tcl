# Hobby-LL cell count

# Print the standard cells without taps and fill, and the share of each threshold
proc count_cells {stage} {
  set counts {R 0 L 0 SL 0}
  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour] && ![regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
      dict incr counts $flavour
      incr cells
    }
  }
  puts [format "cells: %s, %d standard cells, RVT %.1f%%, LVT %.1f%%, SLVT %.1f%%" $stage $cells \
    [expr {100.0 * [dict get $counts R] / $cells}] [expr {100.0 * [dict get $counts L] / $cells}] \
    [expr {100.0 * [dict get $counts SL] / $cells}]]
}
