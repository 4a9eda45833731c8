// Two-clock header queue
module hll_queue_hdr
  import hll_pkg::*;
#(
  parameter int ENTRIES = 128,
  parameter int REGION = 21
) (
  // write side
  input  logic                          wr_clk,
  input  logic                          wr_rst_n,
  input  logic                          wr_valid,
  input  logic [2:0]                    wr_class,
  input  logic [HDR_W-1:0]              wr_data,
  output logic [NUM_CLASSES-1:0][4:0]   wr_free,
  output logic                          wr_freed_valid,
  output logic [2:0]                    wr_freed_class,

  // read side
  input  logic                          rd_clk,
  input  logic                          rd_rst_n,
  output logic [NUM_CLASSES-1:0][4:0]   rd_count,
  input  logic                          rd_valid,
  input  logic [2:0]                    rd_class,
  output logic [HDR_W-1:0]              rd_data,
  input  logic                          rd_release_valid,
  input  logic [2:0]                    rd_release_class
);

  localparam int ADDR_W = $clog2(ENTRIES);
  localparam int COUNT_W = $clog2(REGION) + 1;
  localparam int SYNC_W = NUM_CLASSES * COUNT_W;

  // write side state
  logic [ADDR_W-1:0] wr_ptr [NUM_CLASSES];
  logic [COUNT_W-1:0] wr_bin [NUM_CLASSES];
  logic [NUM_CLASSES-1:0][COUNT_W-1:0] wr_gray;
  logic [COUNT_W-1:0] freed_bin [NUM_CLASSES];
  logic [2:0] freed_start;
  logic [NUM_CLASSES-1:0][COUNT_W-1:0] rd_gray_seen;
  logic [COUNT_W-1:0] rd_bin_seen [NUM_CLASSES];
  logic [COUNT_W-1:0] wr_used [NUM_CLASSES];
  logic [NUM_CLASSES-1:0] write_hit;
  logic [NUM_CLASSES-1:0] freed_pending;
  logic freed_found;
  logic [2:0] freed_class;
  logic [ADDR_W-1:0] mem_wr_addr;
  logic mem_wr_en;

  // read side state
  logic [ADDR_W-1:0] rd_ptr [NUM_CLASSES];
  logic [COUNT_W-1:0] rd_bin [NUM_CLASSES];
  logic [COUNT_W-1:0] rel_bin [NUM_CLASSES];
  logic [NUM_CLASSES-1:0][COUNT_W-1:0] rel_gray;
  logic [NUM_CLASSES-1:0][COUNT_W-1:0] wr_gray_seen;
  logic [COUNT_W-1:0] wr_bin_seen [NUM_CLASSES];
  logic [COUNT_W-1:0] rd_held [NUM_CLASSES];
  logic [NUM_CLASSES-1:0] read_hit;
  logic [NUM_CLASSES-1:0] release_hit;
  logic [ADDR_W-1:0] mem_rd_addr;
  logic mem_rd_en;

  // The upper word bits are written as zero and never read
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] mem_rd_data;
  /* verilator lint_on UNUSEDSIGNAL */

  // Decode the write and read classes
  always_comb begin
    for (int c = 0; c < NUM_CLASSES; c++) begin
      write_hit[c] = wr_valid & (wr_class == 3'(c));
      read_hit[c] = rd_valid & (rd_class == 3'(c));
      release_hit[c] = rd_release_valid & (rd_release_class == 3'(c));
    end
  end

  // Compute the occupancy modulo the count range
  always_comb begin
    for (int c = 0; c < NUM_CLASSES; c++) begin
      wr_used[c] = wr_bin[c] + COUNT_W'(write_hit[c]) - rd_bin_seen[c];
      rd_held[c] = wr_bin_seen[c] - rd_bin[c] - COUNT_W'(read_hit[c]);
    end
  end

  // Convert the synchronized Gray counts to binary
  always_comb begin
    for (int c = 0; c < NUM_CLASSES; c++) begin
      for (int b = 0; b < COUNT_W; b++) begin
        rd_bin_seen[c][b] = ^(rd_gray_seen[c] >> b);
        wr_bin_seen[c][b] = ^(wr_gray_seen[c] >> b);
      end
    end
  end

  // Advance the write pointers and counts
  always_ff @(posedge wr_clk) begin
    for (int c = 0; c < NUM_CLASSES; c++) begin
      if (!wr_rst_n) begin
        wr_ptr[c] <= ADDR_W'(c * REGION);
        wr_bin[c] <= '0;
        wr_gray[c] <= '0;
      end else if (write_hit[c]) begin
        wr_ptr[c] <= (wr_ptr[c] == ADDR_W'(c * REGION + REGION - 1)) ? ADDR_W'(c * REGION) : wr_ptr[c] + 1'b1;
        wr_bin[c] <= wr_bin[c] + 1'b1;
        wr_gray[c] <= (wr_bin[c] + 1'b1) ^ ((wr_bin[c] + 1'b1) >> 1);
      end
    end
  end

  // Count free entries, with writes at once and reads after synchronization
  always_ff @(posedge wr_clk) begin
    for (int c = 0; c < NUM_CLASSES; c++) begin
      if (!wr_rst_n) begin
        wr_free[c] <= 5'(REGION);
      end else begin
        wr_free[c] <= 5'(REGION) - 5'(wr_used[c]);
      end
    end
  end

  // Select the write address of the class
  always_comb begin
    mem_wr_addr = '0;
    for (int c = 0; c < NUM_CLASSES; c++) begin
      if (wr_class == 3'(c)) begin
        mem_wr_addr = wr_ptr[c];
      end
    end
  end

  assign mem_wr_en = wr_valid & wr_rst_n;

  // Report freed entries one at a time, rotating over classes
  always_comb begin
    for (int c = 0; c < NUM_CLASSES; c++) begin
      freed_pending[c] = freed_bin[c] != rd_bin_seen[c];
    end
  end

  hll_rotate_pick #(
    .WIDTH (NUM_CLASSES)
  ) u_freed_pick (
    .request (freed_pending),
    .start   (freed_start),
    .found   (freed_found),
    .index   (freed_class)
  );

  always_ff @(posedge wr_clk) begin
    if (!wr_rst_n) begin
      wr_freed_valid <= 1'b0;
      wr_freed_class <= '0;
      freed_start <= '0;
    end else begin
      wr_freed_valid <= freed_found;
      wr_freed_class <= freed_class;
      if (freed_found) begin
        freed_start <= (freed_class == 3'(NUM_CLASSES - 1)) ? 3'd0 : freed_class + 3'd1;
      end
    end
  end

  always_ff @(posedge wr_clk) begin
    for (int c = 0; c < NUM_CLASSES; c++) begin
      if (!wr_rst_n) begin
        freed_bin[c] <= '0;
      end else if (freed_found && freed_class == 3'(c)) begin
        freed_bin[c] <= freed_bin[c] + 1'b1;
      end
    end
  end

  // Advance the read pointers and counts
  always_ff @(posedge rd_clk) begin
    for (int c = 0; c < NUM_CLASSES; c++) begin
      if (!rd_rst_n) begin
        rd_ptr[c] <= ADDR_W'(c * REGION);
        rd_bin[c] <= '0;
      end else if (read_hit[c]) begin
        rd_ptr[c] <= (rd_ptr[c] == ADDR_W'(c * REGION + REGION - 1)) ? ADDR_W'(c * REGION) : rd_ptr[c] + 1'b1;
        rd_bin[c] <= rd_bin[c] + 1'b1;
      end
    end
  end

  // Free an entry only when the reader releases it. The receive side
  // releases a header when the mesh stop takes it, not when it is read ahead,
  // because the freed reports return the header's credit to the peer.
  always_ff @(posedge rd_clk) begin
    for (int c = 0; c < NUM_CLASSES; c++) begin
      if (!rd_rst_n) begin
        rel_bin[c] <= '0;
        rel_gray[c] <= '0;
      end else if (release_hit[c]) begin
        rel_bin[c] <= rel_bin[c] + 1'b1;
        rel_gray[c] <= (rel_bin[c] + 1'b1) ^ ((rel_bin[c] + 1'b1) >> 1);
      end
    end
  end

  // Count available headers, with pops at once and writes after synchronization
  always_ff @(posedge rd_clk) begin
    for (int c = 0; c < NUM_CLASSES; c++) begin
      if (!rd_rst_n) begin
        rd_count[c] <= '0;
      end else begin
        rd_count[c] <= 5'(rd_held[c]);
      end
    end
  end

  // Select the read address of the class
  always_comb begin
    mem_rd_addr = '0;
    for (int c = 0; c < NUM_CLASSES; c++) begin
      if (rd_class == 3'(c)) begin
        mem_rd_addr = rd_ptr[c];
      end
    end
  end

  assign mem_rd_en = rd_valid & rd_rst_n;

  // Cross the Gray counts
  hll_sync #(
    .WIDTH (SYNC_W)
  ) u_rd_gray_sync (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (rel_gray),
    .q     (rd_gray_seen)
  );

  hll_sync #(
    .WIDTH (SYNC_W)
  ) u_wr_gray_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (wr_gray),
    .q     (wr_gray_seen)
  );

  // Store one header in the low bits of each word
  generate
    if (ENTRIES == 128) begin : g_rf128
      hll_mem_rf128 u_mem (
        .wr_clk  (wr_clk),
        .wr_en   (mem_wr_en),
        .wr_addr (mem_wr_addr),
        .wr_data ({{(64 - HDR_W){1'b0}}, wr_data}),
        .rd_clk  (rd_clk),
        .rd_en   (mem_rd_en),
        .rd_addr (mem_rd_addr),
        .rd_data (mem_rd_data)
      );
    end else begin : g_rf64
      hll_mem_rf64 u_mem (
        .wr_clk  (wr_clk),
        .wr_en   (mem_wr_en),
        .wr_addr (mem_wr_addr),
        .wr_data ({{(64 - HDR_W){1'b0}}, wr_data}),
        .rd_clk  (rd_clk),
        .rd_en   (mem_rd_en),
        .rd_addr (mem_rd_addr),
        .rd_data (mem_rd_data)
      );
    end
  endgenerate

  assign rd_data = mem_rd_data[HDR_W-1:0];

endmodule
