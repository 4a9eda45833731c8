// Two blocks back to back
module hobby_ll_pair_tb;
  import hll_pkg::*;

  localparam int MESSAGES = 400;

  logic clk_lnk_f = 1'b0;
  logic clk_lnk_r = 1'b0;
  logic clk_mesh = 1'b0;
  logic clk_cfg = 1'b0;
  logic clk_scan = 1'b0;
  logic rst_lnk_n = 1'b0;
  logic rst_mesh_n = 1'b0;
  logic rst_cfg_n = 1'b0;

  // clocks at their specified periods, with unrelated phases
  always #444 clk_lnk_f = ~clk_lnk_f;
  always #667 clk_lnk_r = ~clk_lnk_r;
  always #500 clk_mesh = ~clk_mesh;
  always #2500 clk_cfg = ~clk_cfg;

  // one mesh side of each end
  logic [1:0] tx_hdr_valid;
  logic [1:0][HDR_W-1:0] tx_hdr;
  logic [1:0][NUM_CLASSES-1:0] tx_hdr_ready;
  logic [1:0] tx_data_valid;
  logic [1:0][BEAT_W-1:0] tx_data;
  logic [1:0] tx_data_ready;
  logic [1:0] rx_hdr_valid;
  logic [1:0][HDR_W-1:0] rx_hdr;
  logic [1:0][NUM_CLASSES-1:0] rx_hdr_ready;
  logic [1:0] rx_data_valid;
  logic [1:0][BEAT_W-1:0] rx_data;
  logic [1:0] rx_data_poison;
  logic [1:0] rx_data_ready;
  logic [1:0] phy_valid;
  logic [1:0][FLIT_W-1:0] phy_flit;
  logic [1:0] cfg_ack;
  logic [1:0][31:0] cfg_rdata;

  for (genvar e = 0; e < 2; e++) begin : g_end
    hobby_ll u_end (
      .clk_lnk_f          (clk_lnk_f),
      .clk_lnk_r          (clk_lnk_r),
      .rst_lnk_n          (rst_lnk_n),
      .clk_mesh           (clk_mesh),
      .rst_mesh_n         (rst_mesh_n),
      .clk_cfg            (clk_cfg),
      .rst_cfg_n          (rst_cfg_n),
      .phy_rx_valid       (phy_valid[1 - e]),
      .phy_rx_flit        (phy_flit[1 - e]),
      .phy_tx_valid       (phy_valid[e]),
      .phy_tx_flit        (phy_flit[e]),
      .mesh_rx_hdr_valid  (rx_hdr_valid[e]),
      .mesh_rx_hdr        (rx_hdr[e]),
      .mesh_rx_hdr_ready  (rx_hdr_ready[e]),
      .mesh_rx_data_valid (rx_data_valid[e]),
      .mesh_rx_data       (rx_data[e]),
      .mesh_rx_data_poison (rx_data_poison[e]),
      .mesh_rx_data_ready (rx_data_ready[e]),
      .mesh_tx_hdr_valid  (tx_hdr_valid[e]),
      .mesh_tx_hdr        (tx_hdr[e]),
      .mesh_tx_hdr_ready  (tx_hdr_ready[e]),
      .mesh_tx_data_valid (tx_data_valid[e]),
      .mesh_tx_data       (tx_data[e]),
      .mesh_tx_data_ready (tx_data_ready[e]),
      .cfg_req            (1'b0),
      .cfg_write          (1'b0),
      .cfg_addr           (8'h00),
      .cfg_wdata          (32'h0),
      .cfg_ack            (cfg_ack[e]),
      .cfg_rdata          (cfg_rdata[e]),
      .test_mode          (1'b0),
      .scan_en            (1'b0),
      .clk_scan           (clk_scan),
      .scan_in            (16'h0),
      .scan_out           ()
    );
  end

  // expected traffic per direction
  logic [HDR_W-1:0] expected_hdr_0 [$];
  logic [HDR_W-1:0] expected_hdr_1 [$];
  logic [LINE_W-1:0] expected_line [2][$];
  logic [LINE_W-1:0] pending_line [2][$];
  int sent [2];
  int received [2];
  int lines_received [2];
  int errors;

  function automatic logic [LINE_W-1:0] make_line(int end_index, int count);
    logic [LINE_W-1:0] line;
    for (int word = 0; word < 16; word++) begin
      line[word * 32 +: 32] = {end_index[7:0], count[15:0], word[7:0]};
    end
    return line;
  endfunction

  // mesh stop models, driven and sampled on the falling edge
  for (genvar e = 0; e < 2; e++) begin : g_mesh
    logic [HDR_W-1:0] next_hdr;
    logic next_has_line;
    logic hdr_pending;
    logic beat_pending;
    logic second_beat;
    logic [LINE_W-1:0] receive_line;
    logic receive_second;

    // pick a random message
    task automatic new_message();
      logic [2:0] class_code;
      logic [HDR_W-1:0] header;
      class_code = 3'($urandom_range(0, 5));
      header = {class_code, 1'($urandom_range(0, 1)), 1'b0, 43'($urandom)};
      header[31:0] = {8'(e), 8'(class_code), 16'(sent[e])};
      next_hdr = header;
      next_has_line = (class_code == CLASS_DRS) || (class_code == CLASS_NCB);
    endtask

    initial begin
      tx_hdr_valid[e] = 1'b0;
      tx_hdr[e] = '0;
      tx_data_valid[e] = 1'b0;
      tx_data[e] = '0;
      rx_hdr_ready[e] = '0;
      rx_data_ready[e] = 1'b0;
      hdr_pending = 1'b0;
      beat_pending = 1'b0;
      second_beat = 1'b0;
      receive_second = 1'b0;
      new_message();
      wait (rst_mesh_n);
      repeat (5) @(negedge clk_mesh);
      rx_hdr_ready[e] = '1;
      rx_data_ready[e] = 1'b1;
      forever begin
        @(negedge clk_mesh);

        // commit the transfers of the last rising edge
        if (hdr_pending) begin
          if (e == 0) begin
            expected_hdr_0.push_back(next_hdr);
          end else begin
            expected_hdr_1.push_back(next_hdr);
          end
          if (next_has_line) begin
            pending_line[e].push_back(make_line(e, sent[e]));
          end
          sent[e]++;
          new_message();
        end
        if (beat_pending) begin
          if (second_beat) begin
            void'(pending_line[e].pop_front());
          end
          second_beat = !second_beat;
        end

        // drive the next header and beat
        tx_hdr_valid[e] = (sent[e] < MESSAGES);
        tx_hdr[e] = next_hdr;
        tx_data_valid[e] = (pending_line[e].size() > 0);
        if (pending_line[e].size() > 0) begin
          tx_data[e] = second_beat ? pending_line[e][0][511:256] : pending_line[e][0][255:0];
        end
        hdr_pending = tx_hdr_valid[e] && tx_hdr_ready[e][next_hdr[HDR_CLASS_HI:HDR_CLASS_LO]];
        beat_pending = tx_data_valid[e] && tx_data_ready[e];

        // check headers and lines at the far end
        if (rx_hdr_valid[1 - e] && rx_hdr_ready[1 - e][rx_hdr[1 - e][HDR_CLASS_HI:HDR_CLASS_LO]]) begin
          check_header(e, rx_hdr[1 - e]);
        end
        if (rx_data_valid[1 - e] && rx_data_ready[1 - e]) begin
          if (receive_second) begin
            check_line(e, {rx_data[1 - e], receive_line[255:0]}, rx_data_poison[1 - e]);
          end else begin
            receive_line[255:0] = rx_data[1 - e];
          end
          receive_second = !receive_second;
        end
      end
    end
  end

  task automatic check_header(int e, logic [HDR_W-1:0] header);
    int found;
    logic [HDR_W-1:0] expected;
    found = -1;
    if (e == 0) begin
      for (int i = 0; i < expected_hdr_0.size(); i++) begin
        if (found < 0 && expected_hdr_0[i][HDR_CLASS_HI:HDR_CLASS_LO] == header[HDR_CLASS_HI:HDR_CLASS_LO]) begin
          found = i;
        end
      end
      if (found >= 0) begin
        expected = expected_hdr_0[found];
        expected_hdr_0.delete(found);
      end
    end else begin
      for (int i = 0; i < expected_hdr_1.size(); i++) begin
        if (found < 0 && expected_hdr_1[i][HDR_CLASS_HI:HDR_CLASS_LO] == header[HDR_CLASS_HI:HDR_CLASS_LO]) begin
          found = i;
        end
      end
      if (found >= 0) begin
        expected = expected_hdr_1[found];
        expected_hdr_1.delete(found);
      end
    end
    if (found < 0) begin
      $display("ERROR: end %0d delivered an unexpected header %h", 1 - e, header);
      errors++;
    end else if ((expected & ~(48'h1 << HDR_VNA)) != (header & ~(48'h1 << HDR_VNA))) begin
      $display("ERROR: end %0d header %h, expected %h", 1 - e, header, expected);
      errors++;
    end
    if (header[HDR_CLASS_HI:HDR_CLASS_LO] == CLASS_DRS || header[HDR_CLASS_HI:HDR_CLASS_LO] == CLASS_NCB) begin
      expected_line[e].push_back(make_line(e, int'(header[15:0])));
    end
    received[e]++;
  endtask

  task automatic check_line(int e, logic [LINE_W-1:0] line, logic poison);
    if (expected_line[e].size() == 0) begin
      $display("ERROR: end %0d delivered an unexpected line", 1 - e);
      errors++;
    end else begin
      if (expected_line[e][0] != line || poison) begin
        $display("ERROR: end %0d line %0d differs, poison %0d", 1 - e, lines_received[e], poison);
        if (lines_received[e] < 3) begin
          $display("  got      %h", line);
          $display("  expected %h", expected_line[e][0]);
        end
        errors++;
      end
      void'(expected_line[e].pop_front());
    end
    lines_received[e]++;
  endtask

  // run and judge
  initial begin
    errors = 0;
    sent = '{0, 0};
    received = '{0, 0};
    lines_received = '{0, 0};
    repeat (20) @(posedge clk_cfg);
    rst_cfg_n = 1'b1;
    rst_mesh_n = 1'b1;
    rst_lnk_n = 1'b1;
    $display("pair: reset released");
    fork
      begin
        wait (received[0] == MESSAGES && received[1] == MESSAGES);
        repeat (200) @(posedge clk_mesh);
      end
      begin
        #(40000000);
        $display("ERROR: watchdog, delivered %0d and %0d of %0d", received[0], received[1], MESSAGES);
        errors++;
      end
    join_any
    for (int e = 0; e < 2; e++) begin
      if (expected_line[e].size() != 0) begin
        $display("ERROR: direction %0d is missing %0d lines", e, expected_line[e].size());
        errors++;
      end
    end
    $display("pair: delivered %0d and %0d headers, %0d and %0d lines", received[0], received[1], lines_received[0], lines_received[1]);
    if (errors == 0) begin
      $display("PAIR PASS");
    end else begin
      $display("PAIR FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
