// Mesh receive port
module hll_mesh_rx
  import hll_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          queue_rst_n,
  input  logic                          scan_en,

  // receive header queue
  input  logic [NUM_CLASSES-1:0][4:0]   hq_count,
  output logic                          hq_rd_valid,
  output logic [2:0]                    hq_rd_class,
  input  logic [HDR_W-1:0]              hq_rd_data,
  output logic                          hq_release_valid,
  output logic [2:0]                    hq_release_class,

  // receive data queue
  input  logic [1:0][5:0]               dq_line_count,
  output logic                          dq_rd_valid,
  output logic                          dq_rd_class,
  output logic                          dq_rd_half,
  input  logic [BEAT_W-1:0]             dq_rd_data,
  input  logic                          dq_rd_poison,
  output logic                          dq_pop_valid,
  output logic                          dq_pop_class,

  // mesh stop
  output logic                          mesh_rx_hdr_valid,
  output logic [HDR_W-1:0]              mesh_rx_hdr,
  input  logic [NUM_CLASSES-1:0]        mesh_rx_hdr_ready,
  output logic                          mesh_rx_data_valid,
  output logic [BEAT_W-1:0]             mesh_rx_data,
  output logic                          mesh_rx_data_poison,
  input  logic                          mesh_rx_data_ready,

  // poisoned line delivered
  output logic                          ev_poison
);

  // Four headers per class cover the refill loop at the full port rate
  localparam int HDR_DEPTH = 4;
  localparam int HDR_PTR_W = $clog2(HDR_DEPTH);

  // Eight owed lines keep each receive data region within its credits plus the lines in flight
  localparam int LIST_DEPTH = 8;
  localparam int LIST_PTR_W = $clog2(LIST_DEPTH);

  // Four beats cover the two-clock read loop at the full port rate
  localparam int BEAT_DEPTH = 4;
  localparam int BEAT_PTR_W = $clog2(BEAT_DEPTH);

  logic live_n;

  // per-class header buffers
  logic [NUM_CLASSES-1:0][HDR_DEPTH-1:0][HDR_W-1:0] hbuf_data;
  logic [HDR_PTR_W-1:0] hbuf_rd_ptr [NUM_CLASSES];
  logic [HDR_PTR_W-1:0] hbuf_wr_ptr [NUM_CLASSES];
  logic [HDR_PTR_W:0] hbuf_count [NUM_CLASSES];
  logic [HDR_PTR_W-1:0] hbuf_next_ptr [NUM_CLASSES];
  logic [HDR_W-1:0] hbuf_head [NUM_CLASSES];
  logic [HDR_W-1:0] hbuf_second [NUM_CLASSES];

  // header reads in flight
  logic hret_valid;
  logic [2:0] hret_class;
  logic [NUM_CLASSES-1:0] hread_need;
  logic [2:0] hread_start;
  logic hread_found;
  logic [2:0] hread_class;

  // presented header
  logic out_valid;
  logic [2:0] out_class;
  logic out_is_data;
  logic [NUM_CLASSES-1:0] ready_seen;
  logic [NUM_CLASSES-1:0] out_select;
  logic hdr_transfer;
  logic [NUM_CLASSES-1:0] hdr_pop;
  logic data_room;
  logic [2:0] present_start;
  logic [NUM_CLASSES-1:0] eligible_stay;
  logic [NUM_CLASSES-1:0] eligible_moved;
  logic stay_found;
  logic [2:0] stay_class;
  logic moved_found;
  logic [2:0] moved_class;
  logic [HDR_W-1:0] stay_data;
  logic [HDR_W-1:0] moved_data;
  logic next_found;
  logic [2:0] next_class;

  // owed lines in header order
  logic list_class [LIST_DEPTH];
  logic [LIST_PTR_W-1:0] list_wr_ptr;
  logic [LIST_PTR_W-1:0] list_rd_ptr;
  logic [LIST_PTR_W:0] list_count;
  logic [4:0] poison_owed;
  logic [LIST_PTR_W:0] started;
  logic line_done;
  logic list_push;
  logic list_pop;

  // line reads
  logic issue_second;
  logic line_fake;
  logic drq_valid;
  logic drq_class;
  logic drq_half;
  logic drq_fake;
  logic drt_valid;
  logic drt_half;
  logic drt_fake;
  logic head_class;
  logic pop_pending;
  logic line_ready;
  logic start_line;
  logic issue_beat;

  // beat buffer
  logic [BEAT_DEPTH-1:0][BEAT_W-1:0] bbuf_data;
  logic [BEAT_DEPTH-1:0] bbuf_poison;
  logic [BEAT_DEPTH-1:0] bbuf_half;
  logic [BEAT_PTR_W-1:0] bbuf_rd_ptr;
  logic [BEAT_PTR_W-1:0] bbuf_wr_ptr;
  logic [BEAT_PTR_W:0] bbuf_count;
  logic [BEAT_PTR_W+1:0] beat_slots;
  logic beat_transfer;
  logic beat_capture;
  logic keep_second;

  // Hold every valid low while either reset is asserted
  assign live_n = rst_n & queue_rst_n;

  // Refill the class buffers, one queue read per clock
  // The header taken in this clock is not counted out, because the ready bit arrives late from the mesh stop.
  always_comb begin
    for (int c = 0; c < NUM_CLASSES; c++) begin
      logic [HDR_PTR_W+1:0] held;
      logic requested;
      requested = hq_rd_valid & (hq_rd_class == 3'(c));
      held = (HDR_PTR_W + 2)'(hbuf_count[c]) + (HDR_PTR_W + 2)'(requested) + (HDR_PTR_W + 2)'(hret_valid & (hret_class == 3'(c)));
      hread_need[c] = (held < (HDR_PTR_W + 2)'(HDR_DEPTH)) & (hq_count[c] > 5'(requested));
    end
  end

  hll_rotate_pick #(
    .WIDTH (NUM_CLASSES)
  ) u_hread_pick (
    .request (hread_need),
    .start   (hread_start),
    .found   (hread_found),
    .index   (hread_class)
  );

  always_ff @(posedge clk) begin
    if (!live_n) begin
      hq_rd_valid <= 1'b0;
      hq_rd_class <= '0;
      hread_start <= '0;
      hret_valid <= 1'b0;
      hret_class <= '0;
    end else begin
      hq_rd_valid <= hread_found;
      hq_rd_class <= hread_class;
      if (hread_found) begin
        hread_start <= (hread_class == 3'(NUM_CLASSES - 1)) ? 3'd0 : hread_class + 3'd1;
      end
      hret_valid <= hq_rd_valid;
      hret_class <= hq_rd_class;
    end
  end

  // Take the header transfer on the live ready bit
  assign mesh_rx_hdr_valid = out_valid & live_n;

  always_comb begin
    for (int c = 0; c < NUM_CLASSES; c++) begin
      out_select[c] = out_class == 3'(c);
    end
  end

  assign hdr_transfer = mesh_rx_hdr_valid & |(mesh_rx_hdr_ready & out_select);

  always_comb begin
    for (int c = 0; c < NUM_CLASSES; c++) begin
      hdr_pop[c] = hdr_transfer & out_select[c];
    end
  end

  // Release each header's queue entry, and so its credit, once the mesh stop has taken it
  always_ff @(posedge clk) begin
    if (!live_n) begin
      hq_release_valid <= 1'b0;
      hq_release_class <= '0;
    end else begin
      hq_release_valid <= hdr_transfer;
      hq_release_class <= out_class;
    end
  end

  // Write returning headers, one gate for each entry, which also opens for reset
  for (genvar c = 0; c < NUM_CLASSES; c++) begin : g_hbuf_class
    for (genvar e = 0; e < HDR_DEPTH; e++) begin : g_hbuf_entry
      logic entry_clk;

      hll_icg u_icg (
        .clk         (clk),
        .enable      (!live_n || (hret_valid && hret_class == 3'(c) && hbuf_wr_ptr[c] == HDR_PTR_W'(e))),
        .test_enable (scan_en),
        .clk_out     (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        if (!live_n) begin
          hbuf_data[c][e] <= '0;
        end else begin
          hbuf_data[c][e] <= hq_rd_data;
        end
      end
    end
  end

  // Advance the class pointers
  always_ff @(posedge clk) begin
    for (int c = 0; c < NUM_CLASSES; c++) begin
      if (!live_n) begin
        hbuf_rd_ptr[c] <= '0;
        hbuf_wr_ptr[c] <= '0;
        hbuf_count[c] <= '0;
      end else begin
        if (hret_valid && hret_class == 3'(c)) begin
          hbuf_wr_ptr[c] <= hbuf_wr_ptr[c] + 1'b1;
        end
        if (hdr_pop[c]) begin
          hbuf_rd_ptr[c] <= hbuf_next_ptr[c];
        end
        hbuf_count[c] <= hbuf_count[c] + (HDR_PTR_W + 1)'(hret_valid && hret_class == 3'(c)) - (HDR_PTR_W + 1)'(hdr_pop[c]);
      end
    end
  end

  // Read the first and second header of each class
  always_comb begin
    for (int c = 0; c < NUM_CLASSES; c++) begin
      hbuf_next_ptr[c] = hbuf_rd_ptr[c] + 1'b1;
      hbuf_head[c] = hbuf_data[c][hbuf_rd_ptr[c]];
      hbuf_second[c] = hbuf_data[c][hbuf_next_ptr[c]];
    end
  end

  // Admit a data header only while the owed list has room for it
  assign out_is_data = (out_class == CLASS_DRS) | (out_class == CLASS_NCB);
  assign data_room = (6'(list_count) + 6'(poison_owed) + 6'(started) + 6'(out_valid & out_is_data)) < 6'(LIST_DEPTH);

  // Find the next class both for a transfer now and for none, and choose late on the ready bit
  always_comb begin
    for (int c = 0; c < NUM_CLASSES; c++) begin
      logic room;
      room = ((c != int'(CLASS_DRS)) && (c != int'(CLASS_NCB))) || data_room;
      eligible_stay[c] = ready_seen[c] & (hbuf_count[c] != '0) & room;
      if (out_valid && out_class == 3'(c)) begin
        eligible_moved[c] = ready_seen[c] & (hbuf_count[c] > (HDR_PTR_W + 1)'(1)) & room;
      end else begin
        eligible_moved[c] = eligible_stay[c];
      end
    end
  end

  hll_rotate_pick #(
    .WIDTH (NUM_CLASSES)
  ) u_stay_pick (
    .request (eligible_stay),
    .start   (present_start),
    .found   (stay_found),
    .index   (stay_class)
  );

  hll_rotate_pick #(
    .WIDTH (NUM_CLASSES)
  ) u_moved_pick (
    .request (eligible_moved),
    .start   (present_start),
    .found   (moved_found),
    .index   (moved_class)
  );

  always_comb begin
    stay_data = '0;
    moved_data = '0;
    for (int c = 0; c < NUM_CLASSES; c++) begin
      if (stay_class == 3'(c)) begin
        stay_data = hbuf_head[c];
      end
      if (moved_class == 3'(c)) begin
        moved_data = (out_valid && out_class == 3'(c)) ? hbuf_second[c] : hbuf_head[c];
      end
    end
  end

  assign next_found = hdr_transfer ? moved_found : stay_found;
  assign next_class = hdr_transfer ? moved_class : stay_class;

  // Register the presented header
  always_ff @(posedge clk) begin
    if (!live_n) begin
      out_valid <= 1'b0;
      out_class <= '0;
      mesh_rx_hdr <= '0;
      present_start <= '0;
      ready_seen <= '0;
    end else begin
      out_valid <= next_found;
      out_class <= next_class;
      mesh_rx_hdr <= hdr_transfer ? moved_data : stay_data;
      if (next_found) begin
        present_start <= (next_class == 3'(NUM_CLASSES - 1)) ? 3'd0 : next_class + 3'd1;
      end
      ready_seen <= mesh_rx_hdr_ready;
    end
  end

  // Record each delivered data header
  assign list_push = hdr_transfer & out_is_data;

  // A line is owed from its header's transfer to its second beat's transfer
  assign line_done = beat_transfer & bbuf_half[bbuf_rd_ptr];

  // Keep the owed lines through a queue reset and turn them into poisoned
  // lines, all but a line whose first beat has already transferred
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      list_wr_ptr <= '0;
      list_rd_ptr <= '0;
      list_count <= '0;
      poison_owed <= '0;
      started <= '0;
    end else if (!queue_rst_n) begin
      list_wr_ptr <= '0;
      list_rd_ptr <= '0;
      list_count <= '0;
      poison_owed <= poison_owed + 5'(list_count) + 5'(started) - 5'(keep_second);
      started <= (LIST_PTR_W + 1)'(keep_second);
    end else begin
      started <= started + (LIST_PTR_W + 1)'(start_line) - (LIST_PTR_W + 1)'(line_done);
      if (list_push) begin
        list_wr_ptr <= list_wr_ptr + 1'b1;
      end
      if (list_pop) begin
        list_rd_ptr <= list_rd_ptr + 1'b1;
      end
      list_count <= list_count + (LIST_PTR_W + 1)'(list_push) - (LIST_PTR_W + 1)'(list_pop);
      if (start_line && line_fake) begin
        poison_owed <= poison_owed - 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < LIST_DEPTH; i++) begin
      if (!rst_n) begin
        list_class[i] <= 1'b0;
      end else if (list_push && list_wr_ptr == LIST_PTR_W'(i)) begin
        list_class[i] <= out_class == CLASS_NCB;
      end
    end
  end

  // Start a line when its data is whole in the queue or a poisoned line is owed
  assign head_class = list_class[list_rd_ptr];
  assign pop_pending = drq_valid & drq_half & ~drq_fake & (drq_class == head_class);
  assign line_ready = (head_class ? dq_line_count[1] : dq_line_count[0]) > 6'(pop_pending);
  assign line_fake = poison_owed != '0;

  // Reserve a beat buffer slot for every read in flight
  assign beat_transfer = mesh_rx_data_valid & mesh_rx_data_ready;
  assign beat_slots = (BEAT_PTR_W + 2)'(bbuf_count) + (BEAT_PTR_W + 2)'(drq_valid) + (BEAT_PTR_W + 2)'(drt_valid) - (BEAT_PTR_W + 2)'(beat_transfer);
  assign issue_beat = live_n & (beat_slots < (BEAT_PTR_W + 2)'(BEAT_DEPTH));
  assign start_line = issue_beat & ~issue_second & (line_fake | ((list_count != '0) & line_ready));
  assign list_pop = start_line & ~line_fake;

  // Issue the two halves of a line on consecutive reads
  always_ff @(posedge clk) begin
    if (!live_n) begin
      issue_second <= 1'b0;
      drq_valid <= 1'b0;
      drq_class <= 1'b0;
      drq_half <= 1'b0;
      drq_fake <= 1'b0;
    end else if (issue_beat && issue_second) begin
      issue_second <= 1'b0;
      drq_valid <= 1'b1;
      drq_half <= 1'b1;
    end else if (start_line) begin
      issue_second <= 1'b1;
      drq_valid <= 1'b1;
      drq_class <= head_class;
      drq_half <= 1'b0;
      drq_fake <= line_fake;
    end else begin
      drq_valid <= 1'b0;
    end
  end

  assign dq_rd_valid = drq_valid & ~drq_fake;
  assign dq_rd_class = drq_class;
  assign dq_rd_half = drq_half;
  assign dq_pop_valid = drq_valid & drq_half & ~drq_fake;
  assign dq_pop_class = drq_class;

  // Follow each read to the returning data
  always_ff @(posedge clk) begin
    if (!live_n) begin
      drt_valid <= 1'b0;
      drt_half <= 1'b0;
      drt_fake <= 1'b0;
    end else begin
      drt_valid <= drq_valid;
      drt_half <= drq_half;
      drt_fake <= drq_fake;
    end
  end

  // A queue reset keeps only the second beat of a line whose first beat has
  // transferred, so the line is not split. Every other beat is dropped and
  // its line delivered poisoned.
  assign keep_second = (bbuf_count != '0) & bbuf_half[bbuf_rd_ptr];
  assign beat_capture = drt_valid & live_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bbuf_rd_ptr <= '0;
      bbuf_wr_ptr <= '0;
      bbuf_count <= '0;
    end else if (!queue_rst_n) begin
      bbuf_wr_ptr <= bbuf_rd_ptr + BEAT_PTR_W'(keep_second);
      bbuf_count <= (BEAT_PTR_W + 1)'(keep_second);
    end else begin
      if (beat_capture) begin
        bbuf_wr_ptr <= bbuf_wr_ptr + 1'b1;
      end
      if (beat_transfer) begin
        bbuf_rd_ptr <= bbuf_rd_ptr + 1'b1;
      end
      bbuf_count <= bbuf_count + (BEAT_PTR_W + 1)'(beat_capture) - (BEAT_PTR_W + 1)'(beat_transfer);
    end
  end

  // Capture returning beats, as zeros for a poisoned line, one gate for each slot
  for (genvar i = 0; i < BEAT_DEPTH; i++) begin : g_bbuf_slot
    logic slot_clk;

    hll_icg u_icg (
      .clk         (clk),
      .enable      (!rst_n || (beat_capture && bbuf_wr_ptr == BEAT_PTR_W'(i))),
      .test_enable (scan_en),
      .clk_out     (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      if (!rst_n) begin
        bbuf_data[i] <= '0;
        bbuf_poison[i] <= 1'b0;
        bbuf_half[i] <= 1'b0;
      end else begin
        bbuf_data[i] <= drt_fake ? '0 : dq_rd_data;
        bbuf_poison[i] <= drt_fake | dq_rd_poison;
        bbuf_half[i] <= drt_half;
      end
    end
  end

  // Present a first half only once its second half is in the buffer
  assign mesh_rx_data_valid = live_n & (bbuf_count != '0) & (bbuf_half[bbuf_rd_ptr] | (bbuf_count > (BEAT_PTR_W + 1)'(1)));
  assign mesh_rx_data = bbuf_data[bbuf_rd_ptr];
  assign mesh_rx_data_poison = bbuf_poison[bbuf_rd_ptr];

  // Count each poisoned line at its second beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_poison <= 1'b0;
    end else begin
      ev_poison <= beat_transfer & bbuf_half[bbuf_rd_ptr] & bbuf_poison[bbuf_rd_ptr];
    end
  end

endmodule
