# Hobby-LL clocks

# Take the fast link period of the sign-off level
# Each level sets LINK_F_PERIOD_PS in its configuration's mode vars, and make exports the
# same value to the flow. Stop rather than fall back to a period that may be the wrong level's.
if {![info exists ::env(LINK_F_PERIOD_PS)] || ![string is double -strict $::env(LINK_F_PERIOD_PS)]} {
  error "clocks.sdc: LINK_F_PERIOD_PS names no period"
}
set link_f_period $::env(LINK_F_PERIOD_PS)

# Define every clock in every mode
create_clock -name clk_lnk_f -period $link_f_period [get_ports clk_lnk_f]
create_clock -name clk_lnk_r -period 1333.3 [get_ports clk_lnk_r]
create_clock -name clk_mesh -period 1000.0 [get_ports clk_mesh]
create_clock -name clk_cfg -period 5000.0 [get_ports clk_cfg]
create_clock -name clk_scan -period 10000.0 [get_ports clk_scan]

# Set setup and hold uncertainty
set_clock_uncertainty -setup 30 [get_clocks {clk_lnk_f clk_lnk_r clk_mesh}]
set_clock_uncertainty -setup 150 [get_clocks clk_cfg]
set_clock_uncertainty -setup 300 [get_clocks clk_scan]
set_clock_uncertainty -hold 10 [all_clocks]
