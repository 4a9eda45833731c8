include = "signoff/hobby_ll_eco1.limits.toml"
design = "designs/hobby_ll_eco1.json"
patience = 3

[files]
synth = "build/hobby_ll_eco1/synth.v"
def = "build/hobby_ll_eco1/final.def"
gds = "build/hobby_ll_eco1/final.gds"

# Modes, main mode first, each with the level's fast link period in ps
[[mode]]
name = "func_f"
sdc = ["constraints/func_f.sdc"]
vars = { LINK_F_PERIOD_PS = "888.9" }

[[mode]]
name = "func_r"
sdc = ["constraints/func_r.sdc"]
vars = { LINK_F_PERIOD_PS = "888.9" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { LINK_F_PERIOD_PS = "888.9" }

# Macros with the project's own simulation models
[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

# Scan chains are stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# Lockup latches of the scan chains
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a lockup latch sits wherever a scan chain changes clock tree"

# Register write data above the widest field
[[allow]]
what = "unread_input"
names = ["cfg_wdata[10]", "cfg_wdata[11]", "cfg_wdata[12]", "cfg_wdata[13]", "cfg_wdata[14]", "cfg_wdata[15]", "cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "no register field is wider than ten bits, so the upper write-data bits are ignored as the register map in the specification states"

# Reset synchronizers and the clock switch's enable chains
[[crossing]]
scheme = "reset"
from = ["rst_lnk_n", "rst_mesh_n", "rst_cfg_n"]
to = ["u_*_rst_sync.reset_stage1", "u_*_rst_sync.reset_stage2"]
modes = ["func_f", "func_r"]
reason = "each reset asserts asynchronously and is released through two flops in the domain that it resets"

[[crossing]]
scheme = "other"
from = ["rst_lnk_n", "rst_cfg_n"]
to = ["u_clk_switch.u_sync_f.sync_stage1", "u_clk_switch.u_sync_f.sync_stage2", "u_clk_switch.u_sync_r.sync_stage1", "u_clk_switch.u_sync_r.sync_stage2", "u_clk_switch.en_f_q", "u_clk_switch.en_r_q"]
modes = ["func_f", "func_r"]
reason = "the switch's enable chains are reset asynchronously only while the link and register resets are both asserted, which selects clk_lnk_f; the select is static then, so release meets no change"

# Each reset's asynchronous assertion, through its own domain's synchronizers, to the flops that it clears.
# A queue side takes the other domain's reset through two flops of its own clock, so no reset reaches the
# flops of another domain this way.
[[crossing]]
scheme = "other"
from = ["rst_lnk_n"]
to = ["u_tx_path.*", "u_rx_path.*"]
modes = ["func_f", "func_r"]
reason = "the link domain's flops, which the link reset clears: its synchronized copy asserts at once and drives synchronous resets, so a flop that sees it mid-cycle is reset again at each following edge while the reset is held for at least four link clocks, and the release is synchronous"

[[crossing]]
scheme = "other"
from = ["rst_mesh_n"]
to = ["u_mesh_rx.*", "u_mesh_tx.*", "u_regs.count_poison*", "u_regs.poison_clear_ack", "u_regs.poison_snap*", "u_regs.u_poison_clear_req_sync.*", "u_regs.u_poison_snap_ack_sync.*"]
modes = ["func_f", "func_r"]
reason = "the mesh domain's flops, which the mesh reset clears: its synchronized copy asserts at once and drives synchronous resets, so a flop that sees it mid-cycle is reset again at each following edge while the reset is held for at least four mesh clocks, and the release is synchronous"

[[crossing]]
scheme = "other"
from = ["rst_cfg_n"]
to = ["u_regs.ack_q", "u_regs.cfg_rdata*", "u_regs.clear_pending*", "u_regs.poison_copy*", "u_regs.snap_copy*", "u_regs.u_poison_icg.*", "u_regs.u_rdata_icg.*", "u_regs.u_snap_icg.*", "u_regs.u_rate_sync.*", "u_regs.u_status_sync.*"]
modes = ["func_f", "func_r"]
reason = "the register domain's flops and clock-gate enables, which the register reset clears: its synchronized copy asserts at once and drives synchronous resets, so a flop that sees it mid-cycle is reset again at each following edge while the reset is held for at least four register clocks, and the release is synchronous"

# The clock switch's cross-coupled enables
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.rate_sel", "u_clk_switch.en_f_q", "u_clk_switch.en_r_q"]
to = ["u_clk_switch.u_sync_f.sync_stage1", "u_clk_switch.u_sync_r.sync_stage1"]
gated_by = ["u_regs.rate_sel", "u_clk_switch.en_f_q", "u_clk_switch.en_r_q"]
reason = "each side of the glitch-free switch synchronizes the rate select, gated by the other side's enable, before it starts its own clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_clk_switch.en_r_q"]
to = ["u_regs.u_rate_sync.sync_stage1"]
reason = "the rate in use is a level, read in the register domain through two flops"

# Gray counts and handshakes
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.clear_ack", "u_regs.clear_toggle", "u_regs.poison_clear_ack", "u_regs.poison_clear_toggle", "u_regs.poison_snap_ack", "u_regs.poison_snap_toggle", "u_regs.shadow_ack", "u_regs.shadow_req", "u_regs.snap_ack", "u_regs.snap_toggle", "u_rx_data_queue.wr_gray", "u_rx_hdr_queue.rel_gray", "u_rx_hdr_queue.wr_gray", "u_tx_data_queue.rd_gray", "u_tx_data_queue.wr_gray", "u_tx_hdr_queue.wr_gray", "u_tx_hdr_queue.rel_gray", "u_rx_path.u_front.rx_retry_wait", "u_tx_path.u_ack.active", "u_tx_path.st_replay"]
reason = "queue counts cross in Gray code and the register handshakes as toggles, each bit through its own two-flop synchronizer; the status bits are levels"

# Data held stable while its request crosses
[[crossing]]
scheme = "qualified"
from = ["u_regs.hold_limit", "u_regs.hold_timeout", "u_regs.snap_data", "u_regs.poison_snap", "u_regs.clear_hold", "u_rx_data_queue.g_poison.poison_flag"]
reason = "register values, counter snapshots and clear requests are held until the handshake that qualifies them completes; a poison flag is read only for a line that the synchronized write count shows complete"

# Chain ends at the scan outputs
[[crossing]]
scheme = "other"
from = ["u_*"]
to = ["scan_out"]
modes = ["func_f", "func_r"]
reason = "the scan outputs carry chain data only in shift, where clk_scan clocks every tree; in the functional modes they are timed against the tester's clock and carry nothing"

# Committed hand-off views. The abstract and the pin orders are the base's, which this level must rebuild
# equal; the timing views and the switch results are this level's own.

[[rebuilt]]
committed = "handoff/hobby_ll.lef"
built = "build/hobby_ll_eco1/views/hobby_ll.lef"

[[rebuilt]]
committed = "handoff/pins_phy.txt"
built = "build/hobby_ll_eco1/views/pins_phy.txt"

[[rebuilt]]
committed = "handoff/pins_mesh.txt"
built = "build/hobby_ll_eco1/views/pins_mesh.txt"

[[rebuilt]]
committed = "handoff/hobby_ll_eco1_func_f_SS.lib"
built = "build/hobby_ll_eco1/views/hobby_ll_eco1_func_f_SS.lib"

[[rebuilt]]
committed = "handoff/hobby_ll_eco1_func_f_SS.sdc"
built = "build/hobby_ll_eco1/views/hobby_ll_eco1_func_f_SS.sdc"

[[rebuilt]]
committed = "handoff/hobby_ll_eco1_func_f_FF.lib"
built = "build/hobby_ll_eco1/views/hobby_ll_eco1_func_f_FF.lib"

[[rebuilt]]
committed = "handoff/hobby_ll_eco1_func_f_FF.sdc"
built = "build/hobby_ll_eco1/views/hobby_ll_eco1_func_f_FF.sdc"

[[rebuilt]]
committed = "handoff/hobby_ll_eco1_func_r_SS.lib"
built = "build/hobby_ll_eco1/views/hobby_ll_eco1_func_r_SS.lib"

[[rebuilt]]
committed = "handoff/hobby_ll_eco1_func_r_SS.sdc"
built = "build/hobby_ll_eco1/views/hobby_ll_eco1_func_r_SS.sdc"

[[rebuilt]]
committed = "handoff/hobby_ll_eco1_func_r_FF.lib"
built = "build/hobby_ll_eco1/views/hobby_ll_eco1_func_r_FF.lib"

[[rebuilt]]
committed = "handoff/hobby_ll_eco1_func_r_FF.sdc"
built = "build/hobby_ll_eco1/views/hobby_ll_eco1_func_r_FF.sdc"

[[rebuilt]]
committed = "handoff/hobby_ll_eco1_shift_SS.lib"
built = "build/hobby_ll_eco1/views/hobby_ll_eco1_shift_SS.lib"

[[rebuilt]]
committed = "handoff/hobby_ll_eco1_shift_SS.sdc"
built = "build/hobby_ll_eco1/views/hobby_ll_eco1_shift_SS.sdc"

[[rebuilt]]
committed = "handoff/hobby_ll_eco1_shift_FF.lib"
built = "build/hobby_ll_eco1/views/hobby_ll_eco1_shift_FF.lib"

[[rebuilt]]
committed = "handoff/hobby_ll_eco1_shift_FF.sdc"
built = "build/hobby_ll_eco1/views/hobby_ll_eco1_shift_FF.sdc"

[[rebuilt]]
committed = "handoff/hobby_ll_eco1_switch_results.txt"
built = "build/hobby_ll_eco1/views/switch_results.txt"


# Faults of this project, each planted in the level's patched copy of the sources. The patch runs inside that copy,
# because the build folder may be a link, which patch does not follow.
[[fault]]
name = "eco1_limit_register_reset"
build = "sh -c 'patch -p1 -d build/hobby_ll_eco1/src < tests/faults/eco1_limit_register_reset.patch'"
fails = "bench"

[[fault]]
name = "eco1_retry_timeout_reset"
build = "sh -c 'patch -p1 -d build/hobby_ll_eco1/src < tests/faults/eco1_retry_timeout_reset.patch'"
fails = "bench"

[[fault]]
name = "eco1_urgent_return_held"
build = "sh -c 'patch -p1 -d build/hobby_ll_eco1/src < tests/faults/eco1_urgent_return_held.patch'"
fails = "bench"
