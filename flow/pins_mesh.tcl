# Hobby-LL mesh pins

source [file join [file dirname [file normalize [info script]]] pin_rows.tcl]

# Bring the mesh clock and reset in at the north-west corner
set x $corner_pin_inset
set x [place_north {clk_mesh rst_mesh_n} $x $mesh_pin_pitch]

# Place the handshakes of both directions next to the corner
set handshakes [concat mesh_rx_hdr_valid [port_bits $block mesh_rx_hdr_ready] \
  mesh_rx_data_valid mesh_rx_data_poison mesh_rx_data_ready \
  mesh_tx_hdr_valid [port_bits $block mesh_tx_hdr_ready] mesh_tx_data_valid mesh_tx_data_ready]
set x [place_north $handshakes $x $mesh_pin_pitch]

# Alternate receive and transmit byte lanes, headers first
foreach {receive transmit lanes} {mesh_rx_hdr mesh_tx_hdr 6 mesh_rx_data mesh_tx_data 32} {
  for {set lane 0} {$lane < $lanes} {incr lane} {
    set high [expr {8 * $lane + 7}]
    set low [expr {8 * $lane}]
    set x [place_north [lreverse [port_bits $block $receive $high $low]] $x $mesh_pin_pitch]
    set x [place_north [lreverse [port_bits $block $transmit $high $low]] $x $mesh_pin_pitch]
  }
}
puts [format "pins: mesh ports end at x = %.3f um" $x]
