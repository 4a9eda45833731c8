# Hobby-LL register and test pins

source [file join [file dirname [file normalize [info script]]] pin_rows.tcl]

# Start the register port below the north band
set y [expr {$die_top - $north_band}]
set register_port [concat clk_cfg rst_cfg_n cfg_req cfg_write [port_bits $block cfg_addr] \
  [port_bits $block cfg_wdata] cfg_ack [port_bits $block cfg_rdata]]
set y [place_west $register_port $y $west_pin_pitch]

# Pair each chain's input and output under the test controls
set test_ports {test_mode scan_en clk_scan}
set scan_in [lreverse [port_bits $block scan_in]]
set scan_out [lreverse [port_bits $block scan_out]]
foreach input $scan_in output $scan_out {
  lappend test_ports $input $output
}
set y [place_west $test_ports $y $west_pin_pitch]
puts [format "pins: west ports end at y = %.3f um" $y]
