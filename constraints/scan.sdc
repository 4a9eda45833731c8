# Hobby-LL scan ports

# Time the chain ends against the tester's scan clock
set outside [at_mean_arrival clk_scan]
set_input_delay {*}$outside -max 3000 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 3000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# The functional modes hold scan_en low, so the chain ports carry no data there. Bound
# them as crossings at the scan period instead of timing them against the functional clocks.

# Bound the chain inputs in the functional modes
set_max_delay -ignore_clock_latency -from [get_ports scan_in*] 10000.0
# Waive hold on the chain inputs, which reach only scan inputs that scan_en deselects here
set_false_path -hold -from [get_ports scan_in*]
# Bound the chain outputs in the functional modes
set_max_delay -ignore_clock_latency -to [get_ports scan_out*] 10000.0
# Waive hold on the chain outputs, which the tester does not sample in these modes
set_false_path -hold -to [get_ports scan_out*]
