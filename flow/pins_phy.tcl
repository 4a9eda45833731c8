# Hobby-LL PHY pins

source [file join [file dirname [file normalize [info script]]] pin_rows.tcl]

# Bring the link clocks and reset in at the north-east corner
set x [expr {$die_right - $corner_pin_inset}]
set x [place_north {clk_lnk_f clk_lnk_r rst_lnk_n} $x -$phy_pin_pitch]

# Interleave receive and transmit by flit field, from the CRC westwards
set fields {{crc 191 176} {control 175 144} {slot0 143 96} {slot1 95 48} {slot2 47 0}}
foreach field $fields {
  lassign $field name high low
  set receive [port_bits $block phy_rx_flit $high $low]
  set transmit [port_bits $block phy_tx_flit $high $low]
  if {$name eq "control"} {
    set receive [linsert $receive 0 phy_rx_valid]
    set transmit [linsert $transmit 0 phy_tx_valid]
  }
  set x [place_north $receive $x -$phy_pin_pitch]
  set x [place_north $transmit $x -$phy_pin_pitch]
}
puts [format "pins: PHY ports end at x = %.3f um" $x]
