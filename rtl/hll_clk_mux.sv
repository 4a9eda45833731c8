// Scan clock mux
module hll_clk_mux (
  input  logic clk_func,
  input  logic clk_scan,
  input  logic test_mode,
  output logic clk_out
);

  logic func_enable;
  logic func_gated_n;
  logic scan_gated_n;

  assign func_enable = ~test_mode;

  // Build the mux from kit NAND cells so case analysis on test_mode passes one clock
  NAND2xp5_ASAP7_75t_SL u_nand_func (
    .A (clk_func),
    .B (func_enable),
    .Y (func_gated_n)
  );

  NAND2xp5_ASAP7_75t_SL u_nand_scan (
    .A (clk_scan),
    .B (test_mode),
    .Y (scan_gated_n)
  );

  NAND2x1_ASAP7_75t_SL u_nand_out (
    .A (func_gated_n),
    .B (scan_gated_n),
    .Y (clk_out)
  );

endmodule
