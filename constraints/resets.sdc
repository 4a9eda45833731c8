# Hobby-LL reset inputs in the functional modes

# The resets are asserted asynchronously and released through a synchronizer in each
# domain, which takes care of the release. A raw reset also holds the port valids and
# readies low, and a reset is held for many cycles, so each bound is two mesh periods.

# Bound the link reset
set_max_delay -ignore_clock_latency -from [get_ports rst_lnk_n] 2000.0
# Waive hold on the link reset
set_false_path -hold -from [get_ports rst_lnk_n]
# Bound the mesh reset
set_max_delay -ignore_clock_latency -from [get_ports rst_mesh_n] 2000.0
# Waive hold on the mesh reset
set_false_path -hold -from [get_ports rst_mesh_n]
# Bound the register reset
set_max_delay -ignore_clock_latency -from [get_ports rst_cfg_n] 2000.0
# Waive hold on the register reset
set_false_path -hold -from [get_ports rst_cfg_n]
# Bound the register reset to cfg_ack, which it drops without a clock edge. The port's
# 2000 ps output delay is for an acknowledge launched by clk_cfg; this path gets the same
# 2000 ps inside the block as every other reset path, on top of that output delay.
set_max_delay -ignore_clock_latency -from [get_ports rst_cfg_n] -to [get_ports cfg_ack] 4000.0
