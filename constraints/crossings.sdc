# Hobby-LL crossings in the functional modes

# Each bound below is the shorter period of its two clocks. That keeps the bits of a
# Gray-coded pointer or a handshake word within one capture cycle of each other, while
# the synchronizers, not the timer, take care of metastability. Hold is not checked on
# a crossing because the capture edge has no fixed phase to the launch edge.

# Bound the queue pointers from the link side to the mesh side
set_max_delay -ignore_clock_latency -from [get_clocks clk_lnk_f] -to [get_clocks clk_mesh] $link_f_period
# Waive hold on the link-to-mesh queue pointers
set_false_path -hold -from [get_clocks clk_lnk_f] -to [get_clocks clk_mesh]
# Bound the queue pointers from the mesh side to the link side
set_max_delay -ignore_clock_latency -from [get_clocks clk_mesh] -to [get_clocks clk_lnk_f] $link_f_period
# Waive hold on the mesh-to-link queue pointers
set_false_path -hold -from [get_clocks clk_mesh] -to [get_clocks clk_lnk_f]
# Bound the queue pointers from the slow link clock to the mesh side
set_max_delay -ignore_clock_latency -from [get_clocks clk_lnk_r] -to [get_clocks clk_mesh] 1000.0
# Waive hold on the slow-link-to-mesh queue pointers
set_false_path -hold -from [get_clocks clk_lnk_r] -to [get_clocks clk_mesh]
# Bound the queue pointers from the mesh side to the slow link clock
set_max_delay -ignore_clock_latency -from [get_clocks clk_mesh] -to [get_clocks clk_lnk_r] 1000.0
# Waive hold on the mesh-to-slow-link queue pointers
set_false_path -hold -from [get_clocks clk_mesh] -to [get_clocks clk_lnk_r]

# Bound the register handshakes and shadow words into the link domain
set_max_delay -ignore_clock_latency -from [get_clocks clk_cfg] -to [get_clocks clk_lnk_f] $link_f_period
# Waive hold on the register-to-link handshakes
set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks clk_lnk_f]
# Bound the status and event handshakes from the link domain
set_max_delay -ignore_clock_latency -from [get_clocks clk_lnk_f] -to [get_clocks clk_cfg] $link_f_period
# Waive hold on the link-to-register handshakes
set_false_path -hold -from [get_clocks clk_lnk_f] -to [get_clocks clk_cfg]
# Bound the register handshakes and the rate select into the slow link clock
set_max_delay -ignore_clock_latency -from [get_clocks clk_cfg] -to [get_clocks clk_lnk_r] 1333.3
# Waive hold on the register-to-slow-link handshakes
set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks clk_lnk_r]
# Bound the status and event handshakes from the slow link clock
set_max_delay -ignore_clock_latency -from [get_clocks clk_lnk_r] -to [get_clocks clk_cfg] 1333.3
# Waive hold on the slow-link-to-register handshakes
set_false_path -hold -from [get_clocks clk_lnk_r] -to [get_clocks clk_cfg]

# Bound the poisoned-line event from the mesh domain to the registers
set_max_delay -ignore_clock_latency -from [get_clocks clk_mesh] -to [get_clocks clk_cfg] 1000.0
# Waive hold on the mesh-to-register event
set_false_path -hold -from [get_clocks clk_mesh] -to [get_clocks clk_cfg]
# Bound register writes that reach the mesh domain
set_max_delay -ignore_clock_latency -from [get_clocks clk_cfg] -to [get_clocks clk_mesh] 1000.0
# Waive hold on register writes into the mesh domain
set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks clk_mesh]

# Bound the clock switch's enables from the fast into the slow link clock
set_max_delay -ignore_clock_latency -from [get_clocks clk_lnk_f] -to [get_clocks clk_lnk_r] $link_f_period
# Waive hold on the switch's fast-to-slow enable
set_false_path -hold -from [get_clocks clk_lnk_f] -to [get_clocks clk_lnk_r]
# Bound the clock switch's enables from the slow into the fast link clock
set_max_delay -ignore_clock_latency -from [get_clocks clk_lnk_r] -to [get_clocks clk_lnk_f] $link_f_period
# Waive hold on the switch's slow-to-fast enable
set_false_path -hold -from [get_clocks clk_lnk_r] -to [get_clocks clk_lnk_f]
