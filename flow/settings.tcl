# Hobby-LL layout settings

# Floorplan
set core_utilization 0.52
# Keep the core of the outline frozen with the first RTL (3631 sites by 364 rows), which every
# revision shares with its abstract and pins
set core_sites 3631
set core_rows 364
set core_aspect 0.5
set core_margin 2.16
set row_height 0.27
set site_width 0.054
set north_band 18.0
set west_strip 25.0
set tap_distance 20.0

# Register-file columns along the south edge, west to east
set column_count 5
set column_channel 8.0
set column_start 25.0
set column_stack_gap 2.16

# Retry SRAMs at the east end, south of the PHY band
set retry_clearance 19.0
set retry_channel 4.0

# Keep-out around every macro, in rows and for the placer
set macro_halo 1.0

# Pins
set north_pin_layer M5
set west_pin_layer M4
set phy_pin_pitch 0.144
set mesh_pin_pitch 0.144
set west_pin_pitch 0.384
set corner_pin_inset 2.0

# Routing
set signal_layers M2-M7
set clock_layers M4-M7
set top_routing_layer M7

# Placement
set place_density 0.62
set slvt_share_max 0.32
set scan_chain_count 16
set scan_chain_spread 0.10
set lockup_latch DLLx1_ASAP7_75t_R

# Flops left out of scan: the clock switch and every synchronizer wrapper
set scan_exclude {^u_clk_switch\.|(^|\.)u_[^.]*sync[^.]*\.}

# Settings of the sign-off level, which may differ only after synthesis
source [file join [file dirname [file normalize [info script]]] levels $::env(FLOW_LEVEL).tcl]
