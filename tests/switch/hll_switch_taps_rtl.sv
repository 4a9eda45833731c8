// Switch outputs of the RTL pair
module hll_switch_taps (
  output wire [1:0] clock
);

  assign clock[0] = hobby_ll_switch_tb.g_end[0].u_end.u_clk_switch.clk_out;
  assign clock[1] = hobby_ll_switch_tb.g_end[1].u_end.u_clk_switch.clk_out;

endmodule
