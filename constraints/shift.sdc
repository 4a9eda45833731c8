# Hobby-LL mode shift

set constraint_dir [file dirname [file normalize [info script]]]
source [file join $constraint_dir clocks.sdc]

# Select clk_scan at every clock mux and shift the chains
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source [file join $constraint_dir electrical.sdc]
source /opt/signoff/sdc.tcl

# Time every other port against the tester's scan clock
set outside [at_mean_arrival clk_scan]
set timed_inputs [get_ports * -filter "direction == input"]
set timed_inputs [lsearch -all -inline -not -regexp [lmap port $timed_inputs {get_name $port}] {^(clk_|test_mode$|scan_en$)}]
set_input_delay {*}$outside -max 3000 [get_ports $timed_inputs]
set_input_delay {*}$outside -min 0 [get_ports $timed_inputs]
set_output_delay {*}$outside -max 3000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# Only the clock switch's synchronizers still run on the link clocks, and each of
# their crossings to and from the scan tree is bounded by the link period.

# Bound the rate select into the fast link clock's synchronizer
set_max_delay -ignore_clock_latency -from [get_clocks clk_scan] -to [get_clocks clk_lnk_f] $link_f_period
# Waive hold on the rate select into the fast link clock
set_false_path -hold -from [get_clocks clk_scan] -to [get_clocks clk_lnk_f]
# Bound the rate select into the slow link clock's synchronizer
set_max_delay -ignore_clock_latency -from [get_clocks clk_scan] -to [get_clocks clk_lnk_r] 1333.3
# Waive hold on the rate select into the slow link clock
set_false_path -hold -from [get_clocks clk_scan] -to [get_clocks clk_lnk_r]
# Bound the rate in use from the slow link clock into the scan tree
set_max_delay -ignore_clock_latency -from [get_clocks clk_lnk_r] -to [get_clocks clk_scan] 1333.3
# Waive hold on the rate in use into the scan tree
set_false_path -hold -from [get_clocks clk_lnk_r] -to [get_clocks clk_scan]
# The link and register resets clear the switch's flops asynchronously, and in shift they
# arrive with the tester's input delay of 3000 ps. Bound them at that delay and one fast
# link period, in place of the scan-to-link bounds above, which leave no room for it.
set_max_delay -ignore_clock_latency -from [get_ports {rst_lnk_n rst_cfg_n}] -to [get_clocks {clk_lnk_f clk_lnk_r}] [expr {3000.0 + $link_f_period}]
# Bound the switch's enables between the two link clocks
set_max_delay -ignore_clock_latency -from [get_clocks clk_lnk_f] -to [get_clocks clk_lnk_r] $link_f_period
# Waive hold on the fast-to-slow enable
set_false_path -hold -from [get_clocks clk_lnk_f] -to [get_clocks clk_lnk_r]
# Bound the switch's enables from the slow into the fast link clock
set_max_delay -ignore_clock_latency -from [get_clocks clk_lnk_r] -to [get_clocks clk_lnk_f] $link_f_period
# Waive hold on the slow-to-fast enable
set_false_path -hold -from [get_clocks clk_lnk_r] -to [get_clocks clk_lnk_f]
