// Link clock switch under traffic
module hobby_ll_switch_tb;
  import hll_pkg::*;

  // Keep the half periods of the link clocks exact, below a picosecond
  timeunit 1ns;
  timeprecision 10fs;

  localparam realtime HALF_R = 666.65ps;

  // Sample the mesh outputs just before the next rising edge, since at gate level they settle late in the cycle
  localparam realtime SAMPLE_LEAD = 25ps;

  // Take the fast link period and the shortest phase of the level, in ps. Read them in the
  // initializers, because another initial block would move the random seeds of the ones below.
  function automatic real plusarg_ps(string name);
    real value;
    if (!$value$plusargs({name, "=%f"}, value) || !(value > 0.0)) begin
      $fatal(1, "switch: no %s, give +%s=PS", name, name);
    end
    return value;
  endfunction

  real link_f_period_ps = plusarg_ps("link_f_period_ps");
  real shortest_phase_ps = plusarg_ps("shortest_phase_ps");
  realtime half_f = link_f_period_ps * 1ps / 2;
  realtime shortest = shortest_phase_ps * 1ps;

  int switches;
  int seed;
  logic clk_lnk_f = 1'b0;
  logic clk_lnk_r = 1'b0;
  logic clk_mesh = 1'b0;
  logic clk_cfg = 1'b0;
  logic rst_n = 1'b0;

  // Link clocks whose next low phase can be stretched, which moves their phase
  realtime stretch_f = 0;
  realtime stretch_r = 0;

  initial forever begin
    #(half_f) clk_lnk_f = 1'b1;
    #(half_f) clk_lnk_f = 1'b0;
    if (stretch_f > 0) begin
      #(stretch_f);
      stretch_f = 0;
    end
  end

  initial forever begin
    #(HALF_R) clk_lnk_r = 1'b1;
    #(HALF_R) clk_lnk_r = 1'b0;
    if (stretch_r > 0) begin
      #(stretch_r);
      stretch_r = 0;
    end
  end

  always #(500ps) clk_mesh = ~clk_mesh;
  always #(2500ps) clk_cfg = ~clk_cfg;

  logic [1:0] tx_hdr_valid;
  logic [1:0][HDR_W-1:0] tx_hdr;
  logic [1:0][NUM_CLASSES-1:0] tx_hdr_ready;
  logic [1:0] tx_data_valid;
  logic [1:0][BEAT_W-1:0] tx_data;
  logic [1:0] tx_data_ready;
  logic [1:0] rx_hdr_valid;
  logic [1:0][HDR_W-1:0] rx_hdr;
  logic [1:0] rx_data_valid;
  logic [1:0][BEAT_W-1:0] rx_data;
  logic [1:0] rx_data_poison;
  logic [1:0] phy_valid;
  logic [1:0][FLIT_W-1:0] phy_flit;
  logic [1:0] cfg_req = '0;
  logic [1:0] cfg_write = '0;
  logic [1:0][7:0] cfg_addr = '0;
  logic [1:0][31:0] cfg_wdata = '0;
  logic [1:0] cfg_ack;
  logic [1:0][31:0] cfg_rdata;

  for (genvar e = 0; e < 2; e++) begin : g_end
    hobby_ll u_end (
      .clk_lnk_f           (clk_lnk_f),
      .clk_lnk_r           (clk_lnk_r),
      .rst_lnk_n           (rst_n),
      .clk_mesh            (clk_mesh),
      .rst_mesh_n          (rst_n),
      .clk_cfg             (clk_cfg),
      .rst_cfg_n           (rst_n),
      .phy_rx_valid        (phy_valid[1 - e]),
      .phy_rx_flit         (phy_flit[1 - e]),
      .phy_tx_valid        (phy_valid[e]),
      .phy_tx_flit         (phy_flit[e]),
      .mesh_rx_hdr_valid   (rx_hdr_valid[e]),
      .mesh_rx_hdr         (rx_hdr[e]),
      .mesh_rx_hdr_ready   ({NUM_CLASSES{1'b1}}),
      .mesh_rx_data_valid  (rx_data_valid[e]),
      .mesh_rx_data        (rx_data[e]),
      .mesh_rx_data_poison (rx_data_poison[e]),
      .mesh_rx_data_ready  (1'b1),
      .mesh_tx_hdr_valid   (tx_hdr_valid[e]),
      .mesh_tx_hdr         (tx_hdr[e]),
      .mesh_tx_hdr_ready   (tx_hdr_ready[e]),
      .mesh_tx_data_valid  (tx_data_valid[e]),
      .mesh_tx_data        (tx_data[e]),
      .mesh_tx_data_ready  (tx_data_ready[e]),
      .cfg_req             (cfg_req[e]),
      .cfg_write           (cfg_write[e]),
      .cfg_addr            (cfg_addr[e]),
      .cfg_wdata           (cfg_wdata[e]),
      .cfg_ack             (cfg_ack[e]),
      .cfg_rdata           (cfg_rdata[e]),
      .test_mode           (1'b0),
      .scan_en             (1'b0),
      .clk_scan            (1'b0),
      .scan_in             (16'h0),
      .scan_out            ()
    );
  end

  // Measure every high and low phase at each switch output once reset is released
  wire [1:0] switched_clock;
  hll_switch_taps u_taps (.clock(switched_clock));

  realtime last_edge [2];
  realtime shortest_high [2];
  realtime shortest_low [2];
  int pulses [2];
  int short_pulses [2];
  int errors = 0;

  for (genvar e = 0; e < 2; e++) begin : g_pulse
    always @(switched_clock[e]) begin
      if (rst_n === 1'b1 && last_edge[e] >= 0) begin
        realtime width;
        width = $realtime - last_edge[e];
        pulses[e]++;
        if (switched_clock[e] === 1'b0 && width < shortest_high[e]) shortest_high[e] = width;
        if (switched_clock[e] === 1'b1 && width < shortest_low[e]) shortest_low[e] = width;
        if (width < shortest || $isunknown(switched_clock[e])) begin
          short_pulses[e]++;
          if (short_pulses[e] <= 5) begin
            $display("switch: end %0d %s phase of %.1f ps ending at %t", e,
                     switched_clock[e] === 1'b0 ? "high" : "low", width / 1ps, $realtime);
          end
        end
      end
      last_edge[e] = (rst_n === 1'b1) ? $realtime : -1;
    end
  end

  // Expected messages per direction: direction e runs from end e to end 1 - e
  logic [HDR_W-1:0] expected_hdr [2][$];
  logic [LINE_W-1:0] expected_line [2][$];
  int sent [2];
  int received [2];
  int lines_received [2];
  logic sending = 1'b1;

  function automatic logic [LINE_W-1:0] make_line(int direction, int count);
    logic [LINE_W-1:0] line;
    for (int word = 0; word < 16; word++) line[word * 32 +: 32] = {direction[7:0], count[15:0], word[7:0]};
    return line;
  endfunction

  task automatic check_header(int direction, logic [HDR_W-1:0] header);
    int found;
    logic [HDR_W-1:0] expected;
    found = -1;
    for (int i = 0; i < expected_hdr[direction].size() && found < 0; i++) begin
      if (expected_hdr[direction][i][HDR_CLASS_HI:HDR_CLASS_LO] == header[HDR_CLASS_HI:HDR_CLASS_LO]) found = i;
    end
    if (found < 0) begin
      $display("ERROR: direction %0d delivered an unexpected header %h", direction, header);
      errors++;
      return;
    end
    expected = expected_hdr[direction][found];
    expected_hdr[direction].delete(found);
    if ((expected & ~(48'h1 << HDR_VNA)) !== (header & ~(48'h1 << HDR_VNA))) begin
      $display("ERROR: direction %0d header %h, expected %h next in its class", direction, header, expected);
      errors++;
    end
    if (header[HDR_CLASS_HI:HDR_CLASS_LO] == CLASS_DRS || header[HDR_CLASS_HI:HDR_CLASS_LO] == CLASS_NCB) begin
      expected_line[direction].push_back(make_line(direction, int'(header[15:0])));
    end
    received[direction]++;
  endtask

  task automatic check_line(int direction, logic [LINE_W-1:0] line, logic poison);
    if (expected_line[direction].size() == 0) begin
      $display("ERROR: direction %0d delivered an unexpected line", direction);
      errors++;
      return;
    end
    if (expected_line[direction][0] !== line || poison !== 1'b0) begin
      $display("ERROR: direction %0d line %0d differs or is poisoned (%b)", direction, lines_received[direction], poison);
      errors++;
    end
    void'(expected_line[direction].pop_front());
    lines_received[direction]++;
  endtask

  // Mesh stop of each end, driven on the falling edge and sampled before the rising one
  for (genvar e = 0; e < 2; e++) begin : g_mesh
    logic [HDR_W-1:0] next_hdr;
    logic next_has_line;
    logic hdr_pending;
    logic beat_pending;
    logic second_beat;
    logic [LINE_W-1:0] pending_line [$];
    logic [LINE_W-1:0] receive_line;
    logic receive_second;

    task automatic new_message();
      logic [2:0] class_code;
      class_code = 3'($urandom_range(0, 5));
      next_hdr = {class_code, 1'($urandom_range(0, 1)), 1'b0, 43'($urandom)};
      next_hdr[31:0] = {8'(e), 8'(class_code), 16'(sent[e])};
      next_has_line = (class_code == CLASS_DRS) || (class_code == CLASS_NCB);
    endtask

    initial begin
      tx_hdr_valid[e] = 1'b0;
      tx_hdr[e] = '0;
      tx_data_valid[e] = 1'b0;
      tx_data[e] = '0;
      hdr_pending = 1'b0;
      beat_pending = 1'b0;
      second_beat = 1'b0;
      receive_second = 1'b0;
      new_message();
      wait (rst_n);
      repeat (5) @(negedge clk_mesh);
      forever begin
        @(negedge clk_mesh);

        // Commit the transfers of the last rising edge
        if (hdr_pending) begin
          expected_hdr[e].push_back(next_hdr);
          if (next_has_line) pending_line.push_back(make_line(e, sent[e]));
          sent[e]++;
          new_message();
        end
        if (beat_pending) begin
          if (second_beat) void'(pending_line.pop_front());
          second_beat = !second_beat;
        end

        // Offer the next header and beat
        tx_hdr_valid[e] = sending;
        tx_hdr[e] = next_hdr;
        tx_data_valid[e] = (pending_line.size() > 0);
        if (pending_line.size() > 0) tx_data[e] = second_beat ? pending_line[0][511:256] : pending_line[0][255:0];

        // Sample the readies and the delivered messages
        #(500ps - SAMPLE_LEAD);
        hdr_pending = tx_hdr_valid[e] && tx_hdr_ready[e][next_hdr[HDR_CLASS_HI:HDR_CLASS_LO]] === 1'b1;
        beat_pending = tx_data_valid[e] && tx_data_ready[e] === 1'b1;

        // Check what this end delivers, which end 1 - e sent
        if (rx_hdr_valid[e] === 1'b1) check_header(1 - e, rx_hdr[e]);
        if (rx_data_valid[e] === 1'b1) begin
          if (receive_second) check_line(1 - e, {rx_data[e], receive_line[255:0]}, rx_data_poison[e]);
          else receive_line[255:0] = rx_data[e];
          receive_second = !receive_second;
        end
      end
    end
  end

  // Register access at one end, four-phase
  task automatic cfg_access(int e, bit write, logic [7:0] addr, logic [31:0] wdata, output logic [31:0] rdata);
    int wait_clocks;
    @(negedge clk_cfg);
    cfg_write[e] = write;
    cfg_addr[e] = addr;
    cfg_wdata[e] = wdata;
    cfg_req[e] = 1'b1;
    wait_clocks = 0;
    do begin
      @(negedge clk_cfg);
      wait_clocks++;
    end while (cfg_ack[e] !== 1'b1 && wait_clocks < 100);
    rdata = cfg_rdata[e];
    cfg_req[e] = 1'b0;
    do begin
      @(negedge clk_cfg);
      wait_clocks++;
    end while (cfg_ack[e] !== 1'b0 && wait_clocks < 200);
    if (wait_clocks >= 100) begin
      $display("ERROR: end %0d register access to %h not acknowledged", e, addr);
      errors++;
    end
  endtask

  // Write the rate select of both ends, up to three register clocks apart
  task automatic select_rate(bit rate);
    logic [31:0] ignored [2];
    int lag;
    int late;
    lag = $urandom_range(0, 3);
    late = $urandom_range(0, 1);
    fork
      begin
        if (late == 0) repeat (lag) @(negedge clk_cfg);
        cfg_access(0, 1'b1, 8'h01, {31'b0, rate}, ignored[0]);
      end
      begin
        if (late == 1) repeat (lag) @(negedge clk_cfg);
        cfg_access(1, 1'b1, 8'h01, {31'b0, rate}, ignored[1]);
      end
    join
  endtask

  // Check that both ends run at the selected rate
  int rate_misses = 0;

  task automatic expect_rate(bit rate);
    logic [31:0] status [2];
    fork
      cfg_access(0, 1'b0, 8'h02, '0, status[0]);
      cfg_access(1, 1'b0, 8'h02, '0, status[1]);
    join
    for (int e = 0; e < 2; e++) begin
      if (status[e][3] !== rate) begin
        rate_misses++;
        if (rate_misses <= 5) $display("ERROR: end %0d runs at rate %b after selecting %b", e, status[e][3], rate);
        errors++;
      end
    end
  endtask

  initial begin
    logic [31:0] value;
    int delivered_before;
    $timeformat(-9, 3, " ns", 12);
    if (!$value$plusargs("switches=%d", switches)) switches = 200;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    for (int e = 0; e < 2; e++) begin
      last_edge[e] = -1;
      shortest_high[e] = 1s;
      shortest_low[e] = 1s;
      pulses[e] = 0;
      short_pulses[e] = 0;
      sent[e] = 0;
      received[e] = 0;
      lines_received[e] = 0;
    end

    repeat (20) @(posedge clk_cfg);
    rst_n = 1'b1;
    $display("switch: reset released at %t, %0d switches to run", $realtime, switches);
    repeat (2000) @(posedge clk_mesh);

    // Switch at random times and phases, under traffic
    for (int change = 1; change <= switches; change++) begin
      stretch_f = 1ps * $urandom_range(1, $rtoi(link_f_period_ps));
      stretch_r = 1ps * $urandom_range(1, 1333);
      repeat ($urandom_range(0, 60)) @(posedge clk_mesh);
      select_rate(change % 2);
      repeat ($urandom_range(200, 1500)) @(posedge clk_mesh);
      expect_rate(change % 2);
      if (change % 25 == 0) begin
        $display("switch: %0d switches by %t, %0d and %0d messages delivered", change, $realtime,
                 received[0], received[1]);
      end
    end

    // Stop sending and let every message arrive
    sending = 1'b0;
    fork
      begin
        wait (received[0] == sent[0] && received[1] == sent[1] &&
              expected_line[0].size() == 0 && expected_line[1].size() == 0);
        repeat (100) @(posedge clk_mesh);
      end
      begin
        repeat (10000) @(posedge clk_mesh);
        $display("ERROR: watchdog, delivered %0d of %0d and %0d of %0d", received[0], sent[0], received[1], sent[1]);
        errors++;
      end
    join_any
    disable fork;

    for (int direction = 0; direction < 2; direction++) begin
      if (expected_hdr[direction].size() != 0 || expected_line[direction].size() != 0) begin
        $display("ERROR: direction %0d is missing %0d headers and %0d lines", direction,
                 expected_hdr[direction].size(), expected_line[direction].size());
        errors++;
      end
      $display("switch: direction %0d sent %0d messages, delivered %0d headers and %0d lines", direction,
               sent[direction], received[direction], lines_received[direction]);
    end

    // Read each end's state and error counts
    for (int e = 0; e < 2; e++) begin
      logic [31:0] status;
      logic [31:0] crc_errors;
      logic [31:0] replays;
      cfg_access(e, 1'b0, 8'h02, '0, status);
      cfg_access(e, 1'b0, 8'h08, '0, crc_errors);
      cfg_access(e, 1'b0, 8'h0A, '0, replays);
        $display("switch: end %0d STATUS %h, %0d flits in error, %0d replays", e, status, crc_errors[15:0], replays[15:0]);
      if (status[0] !== 1'b1) begin
        $display("ERROR: end %0d is not ACTIVE at the end", e);
        errors++;
      end
    end

    for (int e = 0; e < 2; e++) begin
      $display("switch: end %0d %0d phases, shortest high %.1f ps, shortest low %.1f ps, %0d under %.1f ps", e,
               pulses[e], shortest_high[e] / 1ps, shortest_low[e] / 1ps, short_pulses[e], shortest / 1ps);
      if (short_pulses[e] != 0 || pulses[e] == 0) errors++;
    end
    $display("switch: %0d rate misses", rate_misses);
    if (errors == 0) begin
      $display("SWITCH PASS");
    end else begin
      $display("SWITCH FAIL: %0d errors", errors);
      $error("clock switch test failed");
    end
    $finish;
  end

endmodule
