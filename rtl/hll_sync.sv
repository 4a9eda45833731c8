// Two-flop synchronizer
module hll_sync #(
  parameter int WIDTH = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0,
  parameter bit ASYNC_RESET = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] sync_stage1;
  logic [WIDTH-1:0] sync_stage2;

  generate
    if (ASYNC_RESET) begin : g_async
      // Reset asynchronously where the clock may not run during reset
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          sync_stage1 <= RESET_VALUE;
          sync_stage2 <= RESET_VALUE;
        end else begin
          sync_stage1 <= d;
          sync_stage2 <= sync_stage1;
        end
      end
    end else begin : g_sync
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          sync_stage1 <= RESET_VALUE;
          sync_stage2 <= RESET_VALUE;
        end else begin
          sync_stage1 <= d;
          sync_stage2 <= sync_stage1;
        end
      end
    end
  endgenerate

  assign q = sync_stage2;

endmodule
