// Switch outputs of the netlist pair
module hll_switch_taps (
  output wire [1:0] clock
);

  // Take the output pin of the switch's last gate, because the flat netlist keeps no switch port
  assign clock[0] = hobby_ll_switch_tb.g_end[0].u_end.\u_clk_switch.u_nand_out .Y;
  assign clock[1] = hobby_ll_switch_tb.g_end[1].u_end.\u_clk_switch.u_nand_out .Y;

endmodule
