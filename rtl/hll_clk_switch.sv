// Link clock switch
module hll_clk_switch (
  input  logic clk_f,
  input  logic clk_r,
  input  logic clk_scan,
  input  logic test_mode,
  input  logic rst_lnk_n,
  input  logic rst_cfg_n,
  input  logic select_r,
  output logic clk_out,
  output logic using_r
);

  logic switch_rst_n;
  logic request_f;
  logic request_r;
  logic synced_f;
  logic synced_r;
  logic en_f_q;
  logic en_r_q;
  logic enable_f;
  logic enable_r;
  logic gated_f_n;
  logic gated_r_n;
  logic gated_scan_n;

  // Reset only while both the link and the register resets are asserted, so one domain's reset keeps the rate
  assign switch_rst_n = rst_lnk_n | rst_cfg_n;

  // Request each clock once the other one is off
  assign request_f = ~select_r & ~en_r_q;
  assign request_r = select_r & ~en_f_q;

  // Synchronize each request into its own clock
  hll_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1),
    .ASYNC_RESET (1'b1)
  ) u_sync_f (
    .clk   (clk_f),
    .rst_n (switch_rst_n),
    .d     (request_f),
    .q     (synced_f)
  );

  hll_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0),
    .ASYNC_RESET (1'b1)
  ) u_sync_r (
    .clk   (clk_r),
    .rst_n (switch_rst_n),
    .d     (request_r),
    .q     (synced_r)
  );

  // Change each enable on the falling edge, while its own clock is low
  always_ff @(negedge clk_f or negedge switch_rst_n) begin
    if (!switch_rst_n) begin
      en_f_q <= 1'b1;
    end else begin
      en_f_q <= synced_f;
    end
  end

  always_ff @(negedge clk_r or negedge switch_rst_n) begin
    if (!switch_rst_n) begin
      en_r_q <= 1'b0;
    end else begin
      en_r_q <= synced_r;
    end
  end

  // Force both link enables low in test mode
  assign enable_f = en_f_q & ~test_mode;
  assign enable_r = en_r_q & ~test_mode;

  // Gate and merge the three clocks in two levels of kit cells
  NAND2xp5_ASAP7_75t_SL u_nand_f (
    .A (clk_f),
    .B (enable_f),
    .Y (gated_f_n)
  );

  NAND2xp5_ASAP7_75t_SL u_nand_r (
    .A (clk_r),
    .B (enable_r),
    .Y (gated_r_n)
  );

  NAND2xp5_ASAP7_75t_SL u_nand_scan (
    .A (clk_scan),
    .B (test_mode),
    .Y (gated_scan_n)
  );

  NAND3x1_ASAP7_75t_SL u_nand_out (
    .A (gated_f_n),
    .B (gated_r_n),
    .C (gated_scan_n),
    .Y (clk_out)
  );

  assign using_r = en_r_q;

endmodule
