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

proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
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
set transmit_y [expr {$core_y + ceil(($receive_height + $column_stack_gap) / $row_height) * $row_height}]
for {set column 0} {$column < $column_count} {incr column} {
  set x [snap [expr {$core_x + $column_start + $column_channel + $column * ($column_channel + $bank_width)}] $site_width]
  place_fixed [lindex $receive_banks $column] $x $core_y
  place_fixed [lindex $transmit_banks $column] $x $transmit_y
}
set columns_east [expr {$x + $bank_width}]

# Line the retry SRAMs up east of the columns, their tops at the PHY band
set retry_master [[lindex $retry_banks 0] getMaster]
set retry_width [expr {double([$retry_master getWidth]) / $dbu}]
set retry_height [expr {double([$retry_master getHeight]) / $dbu}]
set retry_y [expr {$core_y + floor(($core_top - $north_band - $retry_height - $core_y) / $row_height) * $row_height}]
set x [expr {$columns_east + $retry_clearance}]
foreach inst $retry_banks {
  set x [snap $x $site_width]
  place_fixed $inst $x $retry_y
  set x [expr {$x + $retry_width + $retry_channel}]
}
if {$x - $retry_channel > $core_right} {
  error "macros: the retry SRAMs end at [expr {$x - $retry_channel}] um, past the core edge at $core_right um"
}
