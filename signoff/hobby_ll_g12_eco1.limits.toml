# Hobby-LL speed grade G12, ECO 1 limits, from the specification
# Revision 2 on the G12 layout; every limit as in speed grade G12
kind = "block"
kit = "asap7"
cells = 100000                     # twice the estimate of 50,000 placed instances

[limits]
ir_drop_pct = 3.0                  # static drop on each rail

[routing]
top_layer = "M7"                   # signals route on M1 to M7

[power]
macro_mw.fakeram_256x64 = 2.5
macro_mw.fakeregfile_128x64 = 1.5
macro_mw.fakeregfile_64x64 = 1.5

# Clocks: each is named, so no functional period binds the scan clock
[[timing.clock]]
name = "clk_lnk_f"
modes = ["func_f", "func_r", "shift"]
period_ns = 0.8000                 # 1.25 GHz
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "clk_lnk_r"
modes = ["func_f", "func_r", "shift"]
period_ns = 1.3333                 # 750 MHz
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "clk_mesh"
modes = ["func_f", "func_r", "shift"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "clk_cfg"
modes = ["func_f", "func_r", "shift"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.150]

[[timing.clock]]
name = "clk_scan"
modes = ["func_f", "func_r", "shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# PHY ports: 45% of the period in, 47% out, 40 ps input min, 30 ps output hold
[[timing.port]]
name = ["phy_rx_*", "phy_tx_*"]
modes = ["func_f"]
input_ns = [0.040, 0.3600]
output_ns = [-0.030, 0.3760]

[[timing.port]]
name = ["phy_rx_*", "phy_tx_*"]
modes = ["func_r"]
input_ns = [0.040, 0.6000]
output_ns = [-0.030, 0.6267]

# Mesh stop ports
[[timing.port]]
name = ["mesh_*"]
modes = ["func_f", "func_r"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.480]

# Register port
[[timing.port]]
name = ["cfg_*"]
modes = ["func_f", "func_r"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Scan ports against the tester, in any mode that times them
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func_f", "func_r", "shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# Every port that shift mode times
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# Drivers and loads of every port in every mode
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Throughput and acknowledge latency, from the testbench's FIGURE lines
[[goal]]
figure = "bench_tx_flit_pct"
min = 99.5

[[goal]]
figure = "bench_rx_flit_pct"
min = 99.5

[[goal]]
figure = "bench_mesh_tx_line_clk"
max = 2.0

[[goal]]
figure = "bench_mesh_rx_line_clk"
max = 2.0

[[goal]]
figure = "bench_ack_latency_clk"
max = 8

# Outline at the starting utilization of 52%, fixed at RTL freeze (199.75 x 99.63 um core)
[[goal]]
figure = "die_area_um2"
max = 21300
