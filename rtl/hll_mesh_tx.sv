// Mesh transmit port
module hll_mesh_tx
  import hll_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          queue_rst_n,
  input  logic                          scan_en,

  // transmit header queue
  input  logic [NUM_CLASSES-1:0][4:0]   hq_free,
  output logic                          hq_wr_valid,
  output logic [2:0]                    hq_wr_class,
  output logic [HDR_W-1:0]              hq_wr_data,

  // transmit data queue
  input  logic [1:0][5:0]               dq_free,
  output logic                          dq_wr_valid,
  output logic                          dq_wr_class,
  output logic                          dq_wr_half,
  output logic [BEAT_W-1:0]             dq_wr_data,

  // mesh stop
  input  logic                          mesh_tx_hdr_valid,
  input  logic [HDR_W-1:0]              mesh_tx_hdr,
  output logic [NUM_CLASSES-1:0]        mesh_tx_hdr_ready,
  input  logic                          mesh_tx_data_valid,
  input  logic [BEAT_W-1:0]             mesh_tx_data,
  output logic                          mesh_tx_data_ready
);

  localparam int OWED_DEPTH = 2 * TX_DATA_LINES;
  localparam int OWED_PTR_W = $clog2(OWED_DEPTH);
  localparam int OWED_COUNT_W = OWED_PTR_W + 1;

  logic live_n;
  logic [2:0] hdr_class;
  logic [NUM_CLASSES-1:0] hdr_take;
  logic [1:0] line_take;
  logic data_header_take;
  logic beat_take;
  logic line_complete;

  // registered readies
  logic [NUM_CLASSES-1:0] hdr_ready_q;
  logic data_ready_q;

  // header stage
  logic stage_clk;
  logic stage_valid;
  logic [2:0] stage_class;
  logic [HDR_W-1:0] stage_data;
  logic [NUM_CLASSES-1:0] stage_pending;
  logic [NUM_CLASSES-1:0] hdr_room_one;
  logic [NUM_CLASSES-1:0] hdr_room_two;
  logic [NUM_CLASSES-1:0] hdr_room;

  // line reservations
  logic [5:0] reserved [2];
  logic [1:0] line_room_one;
  logic [1:0] line_room_two;
  logic [1:0] line_room;
  logic [1:0] line_written;

  // lines owed by the mesh stop
  logic owed_class [OWED_DEPTH];
  logic [OWED_PTR_W-1:0] owed_wr_ptr;
  logic [OWED_PTR_W-1:0] owed_rd_ptr;
  logic [OWED_COUNT_W-1:0] owed_count;
  logic [OWED_COUNT_W-1:0] owed_count_next;
  logic [OWED_COUNT_W-1:0] discard_count;
  logic owed_room;
  logic beat_half;
  logic head_class;
  logic head_discard;

  // beat stage
  logic beat_clk;
  logic beat_valid;
  logic beat_class;
  logic beat_stage_half;
  logic [BEAT_W-1:0] beat_data;

  // Accept nothing while either reset is asserted
  assign live_n = rst_n & queue_rst_n;

  // Drop every ready as soon as a reset is asserted
  assign mesh_tx_hdr_ready = hdr_ready_q & {NUM_CLASSES{live_n}};
  assign mesh_tx_data_ready = data_ready_q & live_n;

  // Decode the header transfer
  assign hdr_class = mesh_tx_hdr[HDR_CLASS_HI:HDR_CLASS_LO];

  always_comb begin
    for (int c = 0; c < NUM_CLASSES; c++) begin
      hdr_take[c] = mesh_tx_hdr_valid & mesh_tx_hdr_ready[c] & (hdr_class == 3'(c));
    end
  end

  assign line_take[0] = hdr_take[CLASS_DRS];
  assign line_take[1] = hdr_take[CLASS_NCB];
  assign data_header_take = |line_take;

  // Stage one header ahead of the queue
  always_ff @(posedge clk) begin
    if (!live_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= |hdr_take;
    end
  end

  // Open the stage's gate for a take and for reset
  hll_icg u_stage_icg (
    .clk         (clk),
    .enable      (!live_n || |hdr_take),
    .test_enable (scan_en),
    .clk_out     (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    if (!live_n) begin
      stage_class <= '0;
      stage_data <= '0;
    end else begin
      stage_class <= hdr_class;
      stage_data <= mesh_tx_hdr;
    end
  end

  assign hq_wr_valid = stage_valid;
  assign hq_wr_class = stage_class;
  assign hq_wr_data = stage_data;

  // Precompute header room for one or two more takes, since the staged header is not yet in the free count
  always_comb begin
    for (int c = 0; c < NUM_CLASSES; c++) begin
      stage_pending[c] = stage_valid & (stage_class == 3'(c));
      hdr_room_one[c] = hq_free[c] > 5'(stage_pending[c]);
      hdr_room_two[c] = hq_free[c] > 5'(stage_pending[c]) + 5'd1;
      hdr_room[c] = hdr_take[c] ? hdr_room_two[c] : hdr_room_one[c];
    end
  end

  // Precompute line room for one or two more reservations
  always_comb begin
    for (int d = 0; d < 2; d++) begin
      line_room_one[d] = dq_free[d] > reserved[d];
      line_room_two[d] = dq_free[d] > reserved[d] + 6'd1;
      line_room[d] = line_take[d] ? line_room_two[d] : line_room_one[d];
    end
  end

  assign owed_room = data_header_take ? (owed_count < OWED_COUNT_W'(OWED_DEPTH - 1)) : (owed_count < OWED_COUNT_W'(OWED_DEPTH));

  // Register the header ready bits
  always_ff @(posedge clk) begin
    if (!live_n) begin
      hdr_ready_q <= '0;
    end else begin
      for (int c = 0; c < NUM_CLASSES; c++) begin
        if (c == int'(CLASS_DRS)) begin
          hdr_ready_q[c] <= hdr_room[c] & line_room[0] & owed_room;
        end else if (c == int'(CLASS_NCB)) begin
          hdr_ready_q[c] <= hdr_room[c] & line_room[1] & owed_room;
        end else begin
          hdr_ready_q[c] <= hdr_room[c];
        end
      end
    end
  end

  // Reserve a line at each data header and release it when its second half is written
  assign line_written[0] = dq_wr_valid & dq_wr_half & ~dq_wr_class;
  assign line_written[1] = dq_wr_valid & dq_wr_half & dq_wr_class;

  always_ff @(posedge clk) begin
    for (int d = 0; d < 2; d++) begin
      if (!live_n) begin
        reserved[d] <= '0;
      end else begin
        reserved[d] <= reserved[d] + 6'(line_take[d]) - 6'(line_written[d]);
      end
    end
  end

  // Track the owed lines in header order
  assign beat_take = mesh_tx_data_valid & mesh_tx_data_ready;
  assign line_complete = beat_take & beat_half;
  assign owed_count_next = owed_count + OWED_COUNT_W'(data_header_take) - OWED_COUNT_W'(line_complete);

  // Keep the owed list through a queue reset, because the mesh stop still sends those lines
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed_wr_ptr <= '0;
      owed_rd_ptr <= '0;
      owed_count <= '0;
      beat_half <= 1'b0;
    end else begin
      owed_count <= owed_count_next;
      if (data_header_take) begin
        owed_wr_ptr <= owed_wr_ptr + 1'b1;
      end
      if (line_complete) begin
        owed_rd_ptr <= owed_rd_ptr + 1'b1;
      end
      if (beat_take) begin
        beat_half <= ~beat_half;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < OWED_DEPTH; i++) begin
      if (!rst_n) begin
        owed_class[i] <= 1'b0;
      end else if (data_header_take && owed_wr_ptr == OWED_PTR_W'(i)) begin
        owed_class[i] <= line_take[1];
      end
    end
  end

  // Mark every owed line for discard while the queue is flushed
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      discard_count <= '0;
    end else if (!queue_rst_n) begin
      discard_count <= owed_count;
    end else if (line_complete && head_discard) begin
      discard_count <= discard_count - 1'b1;
    end
  end

  assign head_class = owed_class[owed_rd_ptr];
  assign head_discard = discard_count != '0;

  // Register the data ready
  always_ff @(posedge clk) begin
    if (!live_n) begin
      data_ready_q <= 1'b0;
    end else begin
      data_ready_q <= owed_count_next != '0;
    end
  end

  // Stage each beat ahead of the queue
  always_ff @(posedge clk) begin
    if (!live_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= beat_take & ~head_discard;
    end
  end

  // Open the beat's gate for a take and for reset
  hll_icg u_beat_icg (
    .clk         (clk),
    .enable      (!live_n || beat_take),
    .test_enable (scan_en),
    .clk_out     (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    if (!live_n) begin
      beat_class <= 1'b0;
      beat_stage_half <= 1'b0;
      beat_data <= '0;
    end else begin
      beat_class <= head_class;
      beat_stage_half <= beat_half;
      beat_data <= mesh_tx_data;
    end
  end

  assign dq_wr_valid = beat_valid;
  assign dq_wr_class = beat_class;
  assign dq_wr_half = beat_stage_half;
  assign dq_wr_data = beat_data;

endmodule
