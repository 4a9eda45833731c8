// Kit cell models for simulation
/* verilator lint_off DECLFILENAME */
/* verilator lint_off MULTITOP */

module NAND2xp5_ASAP7_75t_SL (
  input  logic A,
  input  logic B,
  output logic Y
);

  assign Y = ~(A & B);

endmodule

module NAND2x1_ASAP7_75t_SL (
  input  logic A,
  input  logic B,
  output logic Y
);

  assign Y = ~(A & B);

endmodule

module NAND3x1_ASAP7_75t_SL (
  input  logic A,
  input  logic B,
  input  logic C,
  output logic Y
);

  assign Y = ~(A & B & C);

endmodule

module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latched;

  // Hold the enable while the clock is high
  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  // Keep the gated edge in the same region as the clock edge. A gated clock driven
  // with a nonblocking assignment rises after the ungated flops have updated, so the
  // gated flops would take the values launched at that edge.
  assign GCLK = CLK & enable_latched;

endmodule

/* verilator lint_on MULTITOP */
/* verilator lint_on DECLFILENAME */
