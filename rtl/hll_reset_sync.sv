// Reset synchronizer
module hll_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic reset_stage1;
  logic reset_stage2;

  // Assert asynchronously, release on the second clock edge
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      reset_stage1 <= 1'b0;
      reset_stage2 <= 1'b0;
    end else begin
      reset_stage1 <= 1'b1;
      reset_stage2 <= reset_stage1;
    end
  end

  // Bypass in test mode so scan controls the reset
  assign rst_out_n = test_mode ? rst_in_n : reset_stage2;

endmodule
