# Hobby-LL settings after placement

# Timing
set timing_modes {func_f func_r shift}
set hold_margin 15
set setup_margin 0

# Hold margin of the ECO, which times on the sign-off parasitics and needs less in hand
set eco_hold_margin 5

# Clock trees
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_wire_layer M5
set clock_max_skew 40
set clock_roots {u_clk_switch.u_nand_out u_mesh_clk_mux.u_nand_out u_cfg_clk_mux.u_nand_out}
set macro_clock_pins {clk wclk rclk}
set small_clock_buffer BUFx4_ASAP7_75t_SL
set macro_clock_buffer BUFx12f_ASAP7_75t_SL
set clock_gate_cell ICGx1_ASAP7_75t_SL

# Bring each memory clock in ahead of its registers, and foretell its buffer and wire delay at SS
set macro_clock_lead 25
set macro_buffer_delay 42
set clock_wire_delay 0.3

# Aim the clock pins at 54 ps, 10% inside the 60 ps limit at TT. The tree is built at SS,
# where the same edge is slower, so the margin at TT is larger still.
set clock_max_sink_slew 54

# Settings of the sign-off level, over those above
source [file join [file dirname [file normalize [info script]]] levels $::env(FLOW_LEVEL).tcl]
