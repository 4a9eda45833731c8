# Hobby-LL mode func_f

set constraint_dir [file dirname [file normalize [info script]]]
source [file join $constraint_dir clocks.sdc]

# Hold the test inputs in functional operation
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Pass clk_lnk_f through the switch by holding the slow clock's enable low
set_case_analysis 0 [get_pins u_clk_switch.u_nand_r/B]

source [file join $constraint_dir electrical.sdc]
source /opt/signoff/sdc.tcl

# Give the PHY 45% of the period in and 47% out
set phy_clock clk_lnk_f
set phy_input_max [format %.1f [expr {0.45 * $link_f_period}]]
set phy_output_max [format %.1f [expr {0.47 * $link_f_period}]]
source [file join $constraint_dir phy.sdc]
source [file join $constraint_dir mesh.sdc]
source [file join $constraint_dir cfg.sdc]
source [file join $constraint_dir scan.sdc]

source [file join $constraint_dir resets.sdc]
source [file join $constraint_dir crossings.sdc]
