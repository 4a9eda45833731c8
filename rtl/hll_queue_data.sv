// Two-clock line queue
module hll_queue_data
  import hll_pkg::*;
#(
  parameter int LINES = 64,
  parameter bit POISON = 1'b1
) (
  // write side
  input  logic                  wr_clk,
  input  logic                  wr_rst_n,
  input  logic                  wr_valid,
  input  logic                  wr_class,
  input  logic                  wr_half,
  input  logic [BEAT_W-1:0]     wr_data,
  input  logic                  wr_poison,
  output logic [1:0][5:0]       wr_free,

  // read side
  input  logic                  rd_clk,
  input  logic                  rd_rst_n,
  output logic [1:0][5:0]       rd_line_count,
  input  logic                  rd_valid,
  input  logic                  rd_class,
  input  logic                  rd_half,
  output logic [BEAT_W-1:0]     rd_data,
  output logic                  rd_poison,
  input  logic                  rd_pop_valid,
  input  logic                  rd_pop_class
);

  localparam int REGION_LINES = LINES / 2;
  localparam int INDEX_W = $clog2(REGION_LINES);
  localparam int COUNT_W = INDEX_W + 1;
  localparam int ROW_W = INDEX_W + 2;
  localparam int BANKS = BEAT_W / 64;

  // write side state
  logic [INDEX_W-1:0] wr_line [2];
  logic [COUNT_W-1:0] wr_bin [2];
  logic [1:0][COUNT_W-1:0] wr_gray;
  logic [1:0][COUNT_W-1:0] rd_gray_seen;
  logic [COUNT_W-1:0] rd_bin_seen [2];
  logic [COUNT_W-1:0] wr_used [2];
  logic [1:0] line_done;
  logic [INDEX_W-1:0] wr_line_selected;
  logic [ROW_W-1:0] mem_wr_addr;
  logic mem_wr_en;

  // read side state
  logic [INDEX_W-1:0] rd_line [2];
  logic [COUNT_W-1:0] rd_bin [2];
  logic [1:0][COUNT_W-1:0] rd_gray;
  logic [1:0][COUNT_W-1:0] wr_gray_seen;
  logic [COUNT_W-1:0] wr_bin_seen [2];
  logic [COUNT_W-1:0] rd_held [2];
  logic [1:0] line_popped;
  logic [INDEX_W-1:0] rd_line_selected;
  logic [ROW_W-1:0] mem_rd_addr;
  logic mem_rd_en;

  // Decode completed and popped lines
  always_comb begin
    for (int c = 0; c < 2; c++) begin
      line_done[c] = wr_valid & wr_half & (wr_class == 1'(c));
      line_popped[c] = rd_pop_valid & (rd_pop_class == 1'(c));
    end
  end

  // Compute the occupancy modulo the count range
  always_comb begin
    for (int c = 0; c < 2; c++) begin
      wr_used[c] = wr_bin[c] + COUNT_W'(line_done[c]) - rd_bin_seen[c];
      rd_held[c] = wr_bin_seen[c] - rd_bin[c] - COUNT_W'(line_popped[c]);
    end
  end

  // Convert the synchronized Gray counts to binary
  always_comb begin
    for (int c = 0; c < 2; c++) begin
      for (int b = 0; b < COUNT_W; b++) begin
        rd_bin_seen[c][b] = ^(rd_gray_seen[c] >> b);
        wr_bin_seen[c][b] = ^(wr_gray_seen[c] >> b);
      end
    end
  end

  // Advance the tail line when its second half is written
  always_ff @(posedge wr_clk) begin
    for (int c = 0; c < 2; c++) begin
      if (!wr_rst_n) begin
        wr_line[c] <= '0;
        wr_bin[c] <= '0;
        wr_gray[c] <= '0;
      end else if (line_done[c]) begin
        wr_line[c] <= wr_line[c] + 1'b1;
        wr_bin[c] <= wr_bin[c] + 1'b1;
        wr_gray[c] <= (wr_bin[c] + 1'b1) ^ ((wr_bin[c] + 1'b1) >> 1);
      end
    end
  end

  // Count free lines, with writes at once and pops after synchronization
  always_ff @(posedge wr_clk) begin
    for (int c = 0; c < 2; c++) begin
      if (!wr_rst_n) begin
        wr_free[c] <= 6'(REGION_LINES);
      end else begin
        wr_free[c] <= 6'(REGION_LINES) - 6'(wr_used[c]);
      end
    end
  end

  // Address a half of the tail line
  assign wr_line_selected = wr_class ? wr_line[1] : wr_line[0];
  assign mem_wr_addr = {wr_class, wr_line_selected, wr_half};
  assign mem_wr_en = wr_valid & wr_rst_n;

  // Advance the head line on a pop
  always_ff @(posedge rd_clk) begin
    for (int c = 0; c < 2; c++) begin
      if (!rd_rst_n) begin
        rd_line[c] <= '0;
        rd_bin[c] <= '0;
        rd_gray[c] <= '0;
      end else if (line_popped[c]) begin
        rd_line[c] <= rd_line[c] + 1'b1;
        rd_bin[c] <= rd_bin[c] + 1'b1;
        rd_gray[c] <= (rd_bin[c] + 1'b1) ^ ((rd_bin[c] + 1'b1) >> 1);
      end
    end
  end

  // Count complete lines, with pops at once and writes after synchronization
  always_ff @(posedge rd_clk) begin
    for (int c = 0; c < 2; c++) begin
      if (!rd_rst_n) begin
        rd_line_count[c] <= '0;
      end else begin
        rd_line_count[c] <= 6'(rd_held[c]);
      end
    end
  end

  // Address a half of the head line
  assign rd_line_selected = rd_class ? rd_line[1] : rd_line[0];
  assign mem_rd_addr = {rd_class, rd_line_selected, rd_half};
  assign mem_rd_en = rd_valid & rd_rst_n;

  // Cross the Gray counts
  hll_sync #(
    .WIDTH (2 * COUNT_W)
  ) u_rd_gray_sync (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (rd_gray),
    .q     (rd_gray_seen)
  );

  hll_sync #(
    .WIDTH (2 * COUNT_W)
  ) u_wr_gray_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (wr_gray),
    .q     (wr_gray_seen)
  );

  // Store a beat across four banks at one address
  generate
    for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
      if (LINES == 64) begin : g_rf128
        hll_mem_rf128 u_mem (
          .wr_clk  (wr_clk),
          .wr_en   (mem_wr_en),
          .wr_addr (mem_wr_addr),
          .wr_data (wr_data[64*bank +: 64]),
          .rd_clk  (rd_clk),
          .rd_en   (mem_rd_en),
          .rd_addr (mem_rd_addr),
          .rd_data (rd_data[64*bank +: 64])
        );
      end else begin : g_rf64
        hll_mem_rf64 u_mem (
          .wr_clk  (wr_clk),
          .wr_en   (mem_wr_en),
          .wr_addr (mem_wr_addr),
          .wr_data (wr_data[64*bank +: 64]),
          .rd_clk  (rd_clk),
          .rd_en   (mem_rd_en),
          .rd_addr (mem_rd_addr),
          .rd_data (rd_data[64*bank +: 64])
        );
      end
    end
  endgenerate

  // Keep one poison flag per line beside the memory
  generate
    if (POISON) begin : g_poison
      logic [LINES-1:0] poison_flag;
      logic [INDEX_W:0] poison_wr_index;
      logic [INDEX_W:0] poison_rd_index;

      assign poison_wr_index = {wr_class, wr_line_selected};
      assign poison_rd_index = {rd_class, rd_line_selected};

      always_ff @(posedge wr_clk) begin
        if (!wr_rst_n) begin
          poison_flag <= '0;
        end else if (wr_valid && wr_half) begin
          poison_flag[poison_wr_index] <= wr_poison;
        end
      end

      // Read the flag of a complete line, which the write side no longer changes
      always_ff @(posedge rd_clk) begin
        if (!rd_rst_n) begin
          rd_poison <= 1'b0;
        end else if (rd_valid) begin
          rd_poison <= poison_flag[poison_rd_index];
        end
      end
    end else begin : g_no_poison
      // The transmit queue carries no poison
      /* verilator lint_off UNUSEDSIGNAL */
      logic unused_poison;
      /* verilator lint_on UNUSEDSIGNAL */

      assign unused_poison = wr_poison;
      assign rd_poison = 1'b0;
    end
  endgenerate

endmodule
