# Hobby-LL macro placement

set core_box [$block getCoreArea]
set core_x [expr {double([$core_box xMin]) / $dbu}]
set core_y [expr {double([$core_box yMin]) / $dbu}]
set core_top [expr {double([$core_box yMax]) / $dbu}]
set core_right [expr {double([$core_box xMax]) / $dbu}]

# Return the macros of one master whose names match a pattern, in name order
proc find_macros {block master_name pattern} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}]
}

# Put every memory's M4 pins on the M4 tracks (0.012 + n * 0.048 um). The pins sit at
# multiples of 0.048 from the macro's origin, so its y must be a multiple of 0.048 too, or
# the router finds no access point on any of them.
set pin_track_pitch 0.048

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

# Put every macro's x on a site whose number is 3 more than a multiple of 8. Its pins then lie
# 0.018 um from the nearest M5 track and 0.015 um from the nearest M3 track. Where an M5
# track runs through the pins, the router drops vias onto them that clash with the macro's
# M4 supply bars 0.048 um inside its edge, and leaves hundreds of violations there.
proc snap_pin_column {value} {
  global site_width
  set site [expr {round($value / $site_width)}]
  set offset [expr {(3 - $site) % 8}]
  if {$offset > 4} {
    incr offset -8
  }
  return [expr {($site + $offset) * $site_width}]
}

proc place_fixed {inst x y} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  puts [format "macro: %s at %.3f %.3f" [$inst getName] $x $y]
}

# Put the header queues in the west column and the data banks east of them
set receive_banks [concat [find_macros $block fakeregfile_128x64 u_rx_hdr_queue*] \
  [find_macros $block fakeregfile_128x64 u_rx_data_queue*]]
set transmit_banks [concat [find_macros $block fakeregfile_64x64 u_tx_hdr_queue*] \
  [find_macros $block fakeregfile_64x64 u_tx_data_queue*]]
set retry_banks [find_macros $block fakeram_256x64 u_tx_path*]
if {[llength $receive_banks] != $column_count || [llength $transmit_banks] != $column_count || [llength $retry_banks] != 3} {
  error "macros: found [llength $receive_banks] receive, [llength $transmit_banks] transmit and [llength $retry_banks] retry banks"
}

# Stand each column's receive bank on the south edge and its transmit bank above it
set receive_master [[lindex $receive_banks 0] getMaster]
set bank_width [expr {double([$receive_master getWidth]) / $dbu}]
set receive_height [expr {double([$receive_master getHeight]) / $dbu}]
set transmit_y [snap_up [expr {$core_y + ceil(($receive_height + $column_stack_gap) / $row_height) * $row_height}] $pin_track_pitch]
for {set column 0} {$column < $column_count} {incr column} {
  set x [snap_pin_column [expr {$core_x + $column_start + $column_channel + $column * ($column_channel + $bank_width)}]]
  place_fixed [lindex $receive_banks $column] $x $core_y
  place_fixed [lindex $transmit_banks $column] $x $transmit_y
}
set columns_east [expr {$x + $bank_width}]

# Line the retry SRAMs up east of the columns, their tops at the PHY band
set retry_master [[lindex $retry_banks 0] getMaster]
set retry_width [expr {double([$retry_master getWidth]) / $dbu}]
set retry_height [expr {double([$retry_master getHeight]) / $dbu}]
set retry_y [snap_down [expr {$core_y + floor(($core_top - $north_band - $retry_height - $core_y) / $row_height) * $row_height}] $pin_track_pitch]
set x [expr {$columns_east + $retry_clearance}]
foreach inst $retry_banks {
  set x [snap_pin_column $x]
  place_fixed $inst $x $retry_y
  set x [expr {$x + $retry_width + $retry_channel}]
}
if {$x - $retry_channel > $core_right} {
  error "macros: the retry SRAMs end at [expr {$x - $retry_channel}] um, past the core edge at $core_right um"
}
