// Acknowledge bound and RETRY_REQ bound between two blocks
module hobby_ll_ack_bound_tb;
  import hll_pkg::*;

  localparam int END_A = 0;
  localparam int END_B = 1;
  localparam int MAX_CHANNEL = 63;

  // run settings
  int channel_clocks = 7;
  int latency;
  int retry_timeout;
  int run_clocks = 30000;
  int gap_min = 20;
  int gap_max = 60;
  int hold_clocks = 80;
  int open_clocks = 60;
  int drain_limit = 20000;

  // RETRY_REQ bound: with +corrupt_at, the first sequenced flit to end B at or after that link
  // clock is corrupted, end B writes +retry_timeout_b (default +retry_timeout), and the run checks
  // that one error gives one RETRY_REQ and one replay. End A sends single headers, so end B's
  // stall count is not the bound that decides.
  longint corrupt_at = 0;
  int retry_timeout_b = 0;
  localparam int HOBBY_LL_R = 8;

  logic clk_lnk_f = 1'b0;
  logic clk_lnk_r = 1'b0;
  logic clk_mesh = 1'b0;
  logic clk_cfg = 1'b0;
  logic clk_scan = 1'b0;
  logic rst_lnk_n = 1'b0;
  logic rst_mesh_n = 1'b0;
  logic rst_cfg_n = 1'b0;

  // clocks, with the mesh and register clock phases drawn from the seed. The half period of
  // clk_lnk_f comes from +link_f_half_ps, 444 ps for the base grade and 400 ps for G12.
  int link_f_half_ps = 444;
  /* verilator lint_off ZERODLY */
  initial begin
    void'($value$plusargs("link_f_half_ps=%d", link_f_half_ps));
    #(137ps);
    forever #(link_f_half_ps * 1ps) clk_lnk_f = ~clk_lnk_f;
  end

  initial begin
    #(291ps);
    forever #(667ps) clk_lnk_r = ~clk_lnk_r;
  end

  initial begin
    #($urandom_range(1, 997) * 1ps);
    forever #(500ps) clk_mesh = ~clk_mesh;
  end

  initial begin
    #($urandom_range(1, 4999) * 1ps);
    forever #(2500ps) clk_cfg = ~clk_cfg;
  end
  /* verilator lint_on ZERODLY */

  // ports of both ends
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
  logic [1:0] phy_tx_valid;
  logic [1:0][FLIT_W-1:0] phy_tx_flit;
  logic [1:0] phy_rx_valid = '0;
  logic [1:0][FLIT_W-1:0] phy_rx_flit = '0;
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
      .rst_lnk_n           (rst_lnk_n),
      .clk_mesh            (clk_mesh),
      .rst_mesh_n          (rst_mesh_n),
      .clk_cfg             (clk_cfg),
      .rst_cfg_n           (rst_cfg_n),
      .phy_rx_valid        (phy_rx_valid[e]),
      .phy_rx_flit         (phy_rx_flit[e]),
      .phy_tx_valid        (phy_tx_valid[e]),
      .phy_tx_flit         (phy_tx_flit[e]),
      .mesh_rx_hdr_valid   (rx_hdr_valid[e]),
      .mesh_rx_hdr         (rx_hdr[e]),
      .mesh_rx_hdr_ready   (rx_hdr_ready[e]),
      .mesh_rx_data_valid  (rx_data_valid[e]),
      .mesh_rx_data        (rx_data[e]),
      .mesh_rx_data_poison (rx_data_poison[e]),
      .mesh_rx_data_ready  (rx_data_ready[e]),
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
      .clk_scan            (clk_scan),
      .scan_in             (16'h0000),
      .scan_out            ()
    );
  end

  int errors = 0;

  function automatic string end_name(int e);
    return (e == END_A) ? "A" : "B";
  endfunction

  function automatic int max_of(int left, int right);
    return (left > right) ? left : right;
  endfunction

  function automatic void fail(string message);
    $display("ERROR: %s", message);
    errors++;
  endfunction

  // channel and acknowledge monitor

  // The channel samples each end's transmit flops on the falling edge and drives the other end's
  // receive pins on a later falling edge. This gives whole link clocks of delay without racing
  // the block's own link clock, which reaches its flops through the clock switch.
  logic [FLIT_W:0] channel [2][MAX_CHANNEL + 1];
  int channel_slot = 0;
  longint cycle = 0;

  // Measure at the pins of each end how long its sequenced flits wait for their acknowledge.
  // A lone flit leaves while every earlier flit is acknowledged, so its wait is the one that the
  // stall count of the block follows. Acknowledges are taken from the receive pins, so each one is
  // judged against every flit sent before it arrives. A replay ends the measurement, because
  // replayed flits reuse their numbers.
  bit measuring = 1'b1;
  longint send_cycle [2][256];
  bit lone [2][256];
  logic [7:0] next_seq [2] = '{8'd0, 8'd0};
  logic [7:0] oldest [2] = '{8'd0, 8'd0};
  int longest_wait [2] = '{0, 0};
  int longest_lone_wait [2] = '{0, 0};
  int lone_flits [2] = '{0, 0};
  int worst_lone_flits [2] = '{0, 0};
  int replay_starts [2] = '{0, 0};
  longint first_replay_cycle = -1;
  int retry_reqs [2] = '{0, 0};
  bit corrupted = 1'b0;
  longint corrupted_cycle = -1;
  longint request_in_cycle [2] = '{-1, -1};
  int replay_latency [2] = '{-1, -1};

  always @(negedge clk_lnk_f) begin
    logic [FLIT_W-1:0] flit;
    logic [2:0] flit_type;
    logic [7:0] ack;
    int read_slot;
    int wait_clocks;

    // move the channel
    cycle++;
    channel_slot = (channel_slot + 1) % (MAX_CHANNEL + 1);
    read_slot = (channel_slot + MAX_CHANNEL + 1 - channel_clocks) % (MAX_CHANNEL + 1);
    for (int e = 0; e < 2; e++) begin
      channel[e][channel_slot] = {phy_tx_valid[e] === 1'b1, phy_tx_flit[e]};
    end
    for (int e = 0; e < 2; e++) begin
      phy_rx_valid[1 - e] = channel[e][read_slot][FLIT_W];
      phy_rx_flit[1 - e] = channel[e][read_slot][FLIT_W-1:0];
    end

    // corrupt one sequenced flit on its way to end B
    if (corrupt_at > 0 && !corrupted && cycle >= corrupt_at && phy_rx_valid[END_B] &&
        (!phy_rx_flit[END_B][F_KIND] || phy_rx_flit[END_B][F_TYPE_HI:F_TYPE_LO] == TYPE_HDR)) begin
      phy_rx_flit[END_B][3] = ~phy_rx_flit[END_B][3];
      corrupted = 1'b1;
      corrupted_cycle = cycle;
      $display("ack_bound: link clock %0d: corrupted a sequenced flit to end B", cycle);
    end

    // RETRY_REQ flits taken in, for the REPLAY_START latency R. A flit on the receive pins at this
    // falling edge is taken in at the next rising edge, and a flit on the transmit pins left at the
    // rising edge before, so R is the difference of the two falling edges less one.
    for (int e = 0; e < 2; e++) begin
      if (phy_rx_valid[e] && phy_rx_flit[e][F_KIND] && phy_rx_flit[e][F_TYPE_HI:F_TYPE_LO] == TYPE_RETRY_REQ &&
          request_in_cycle[e] < 0) begin
        request_in_cycle[e] = cycle;
      end
    end

    // flits leaving at this link clock
    for (int e = 0; e < 2; e++) begin
      if (phy_tx_valid[e] === 1'b1) begin
        flit = phy_tx_flit[e];
        flit_type = flit[F_TYPE_HI:F_TYPE_LO];
        if (flit[F_KIND] && flit_type == TYPE_REPLAY_START) begin
          replay_starts[e]++;
          if (first_replay_cycle < 0) begin
            first_replay_cycle = cycle;
            $display("ack_bound: end %s sends the first REPLAY_START at link clock %0d", end_name(e), cycle);
          end
          measuring = 1'b0;
        end
        if (flit[F_KIND] && flit_type == TYPE_REPLAY_START && request_in_cycle[e] >= 0 && replay_latency[e] < 0) begin
          replay_latency[e] = int'(cycle - request_in_cycle[e] - 1);
          $display("ack_bound: end %s sends REPLAY_START %0d link clocks after taking a RETRY_REQ in", end_name(e),
                   replay_latency[e]);
        end
        if (flit[F_KIND] && flit_type == TYPE_RETRY_REQ) begin
          measuring = 1'b0;
          retry_reqs[e]++;
          $display("ack_bound: link clock %0d: end %s sends a RETRY_REQ", cycle, end_name(e));
        end
        if (!flit[F_KIND] || flit_type == TYPE_HDR) begin
          lone[e][next_seq[e]] = (oldest[e] == next_seq[e]);
          send_cycle[e][next_seq[e]] = cycle;
          next_seq[e]++;
        end
      end
    end

    // acknowledges taken in at the next link clock
    for (int e = 0; e < 2; e++) begin
      flit = phy_rx_flit[e];
      flit_type = flit[F_TYPE_HI:F_TYPE_LO];
      if (measuring && phy_rx_valid[e] && flit[F_KIND] && flit_type != TYPE_INIT && flit[F_ACKV]) begin
        ack = flit[F_ACK_HI:F_ACK_LO];
        if (8'(ack - oldest[e]) <= 8'(next_seq[e] - oldest[e])) begin
          while (oldest[e] != ack) begin
            wait_clocks = int'(cycle + 1 - send_cycle[e][oldest[e]]);
            longest_wait[e] = max_of(longest_wait[e], wait_clocks);
            if (lone[e][oldest[e]]) begin
              lone_flits[e]++;
              longest_lone_wait[e] = max_of(longest_lone_wait[e], wait_clocks);
              // count waits of 2L + A + D, the longest that the bound allows
              if (wait_clocks >= 2 * latency + 11) worst_lone_flits[e]++;
            end
            oldest[e]++;
          end
        end
      end
    end
  end

  // register port of each end

  task automatic cfg_access(int e, bit write, logic [7:0] addr, logic [31:0] wdata, output logic [31:0] rdata);
    int count;
    @(negedge clk_cfg);
    if (cfg_ack[e] !== 1'b0) fail($sformatf("end %s: cfg_ack is %b before an access to %h", end_name(e), cfg_ack[e], addr));
    cfg_write[e] = write;
    cfg_addr[e] = addr;
    cfg_wdata[e] = wdata;
    cfg_req[e] = 1'b1;
    count = 0;
    do begin
      @(negedge clk_cfg);
      count++;
    end while (cfg_ack[e] !== 1'b1 && count < 100);
    if (cfg_ack[e] !== 1'b1) fail($sformatf("end %s: no cfg_ack for an access to %h", end_name(e), addr));
    rdata = cfg_rdata[e];
    cfg_req[e] = 1'b0;
    count = 0;
    do begin
      @(negedge clk_cfg);
      count++;
    end while (cfg_ack[e] !== 1'b0 && count < 100);
    if (cfg_ack[e] !== 1'b0) fail($sformatf("end %s: cfg_ack stays high after an access to %h", end_name(e), addr));
  endtask

  task automatic cfg_read(int e, logic [7:0] addr, output logic [31:0] rdata);
    cfg_access(e, 1'b0, addr, '0, rdata);
  endtask

  task automatic cfg_write_reg(int e, logic [7:0] addr, logic [31:0] wdata);
    logic [31:0] ignored;
    cfg_access(e, 1'b1, addr, wdata, ignored);
  endtask

  task automatic cfg_expect(int e, logic [7:0] addr, logic [31:0] expected, string what);
    logic [31:0] value;
    cfg_read(e, addr, value);
    if (value !== expected) fail($sformatf("end %s: %s reads %h, expected %h", end_name(e), what, value, expected));
  endtask

  // scoreboard

  // Headers carry the sending end, the class and a count of that class in bits 31:0, and each
  // line is made from its header.

  // Keep the expected messages in ring buffers, because a push to an array of queues at a
  // variable index loses entries in Verilator 5.046.
  localparam int RING = 1024;
  logic [HDR_W-1:0] expected_hdr [2][NUM_CLASSES][RING];
  int hdr_written [2][NUM_CLASSES];
  int hdr_read [2][NUM_CLASSES];
  logic [LINE_W-1:0] expected_line [2][RING];
  int line_written [2] = '{0, 0};
  int line_read [2] = '{0, 0};
  int sent [2] = '{0, 0};
  int delivered [2] = '{0, 0};
  int lines_sent [2] = '{0, 0};
  int lines_delivered [2] = '{0, 0};
  int class_count [2][NUM_CLASSES];
  bit feed = 1'b0;

  function automatic bit has_line(logic [2:0] class_code);
    return class_code == CLASS_DRS || class_code == CLASS_NCB;
  endfunction

  function automatic logic [LINE_W-1:0] make_line(logic [HDR_W-1:0] header);
    logic [LINE_W-1:0] line;
    for (int word = 0; word < 16; word++) begin
      line[word * 32 +: 32] = {header[23:0], word[7:0]} ^ header[47:16];
    end
    return line;
  endfunction

  function automatic void record_sent(int e, logic [HDR_W-1:0] header);
    int class_code = int'(header[HDR_CLASS_HI:HDR_CLASS_LO]);
    if (hdr_written[e][class_code] - hdr_read[e][class_code] >= RING) begin
      fail($sformatf("more than %0d headers of class %0d from end %s in flight", RING, class_code, end_name(e)));
    end
    expected_hdr[e][class_code][hdr_written[e][class_code] % RING] = header;
    hdr_written[e][class_code]++;
  endfunction

  // Take a header delivered by end e, which was sent by the other end.
  task automatic check_header(int e, logic [HDR_W-1:0] header);
    int source = 1 - e;
    int class_code = int'(header[HDR_CLASS_HI:HDR_CLASS_LO]);
    logic [HDR_W-1:0] expected;
    if (class_code >= NUM_CLASSES || hdr_read[source][class_code] == hdr_written[source][class_code]) begin
      fail($sformatf("end %s delivered an unexpected header %h", end_name(e), header));
      return;
    end
    expected = expected_hdr[source][class_code][hdr_read[source][class_code] % RING];
    hdr_read[source][class_code]++;
    if ((expected & ~(48'h1 << HDR_VNA)) != (header & ~(48'h1 << HDR_VNA))) begin
      fail($sformatf("end %s delivered header %h, expected %h", end_name(e), header, expected));
    end
    if (has_line(3'(class_code))) begin
      expected_line[source][line_written[source] % RING] = make_line(expected);
      line_written[source]++;
    end
    delivered[source]++;
  endtask

  task automatic check_line(int e, logic [LINE_W-1:0] line, logic poison);
    int source = 1 - e;
    if (line_read[source] == line_written[source]) begin
      fail($sformatf("end %s delivered an unexpected line", end_name(e)));
      return;
    end
    if (poison) fail($sformatf("end %s delivered line %0d poisoned", end_name(e), lines_delivered[source]));
    if (expected_line[source][line_read[source] % RING] != line) begin
      fail($sformatf("end %s line %0d differs from the one sent", end_name(e), lines_delivered[source]));
    end
    line_read[source]++;
    lines_delivered[source]++;
  endtask

  // mesh stops

  // End B alternates DRS and NCB headers and keeps its data port busy, so that both data
  // classes wait at its pick. End A sends one header of a class without a line at a time,
  // with a random gap after each.
  //
  // End A takes headers in bursts, with its header ready low for hold mesh clocks and high for
  // open clocks (+hold=0 keeps it high). A block sends each credit return in an HDR flit of its
  // own when it has nothing else to send. If end A took every header as it arrived, it would send
  // such a flit every few link clocks, none of its flits would be alone on the link, and its stall
  // count would restart at each acknowledge of end B, well below the bound.
  for (genvar e = 0; e < 2; e++) begin : g_mesh
    logic [HDR_W-1:0] next_hdr;
    logic hdr_pending;
    logic beat_pending;
    logic second_beat;
    logic [LINE_W-1:0] pending_line [$];
    logic [LINE_W-1:0] receive_line;
    logic receive_second;
    logic [2:0] last_class;
    int gap;
    int rx_phase = 0;

    task automatic new_message();
      logic [2:0] class_code;
      logic [HDR_W-1:0] header;
      if (e == END_B) begin
        class_code = (last_class == CLASS_DRS) ? CLASS_NCB : CLASS_DRS;
        gap = 0;
      end else begin
        case ($urandom_range(0, 3))
          0: class_code = CLASS_HOM;
          1: class_code = CLASS_SNP;
          2: class_code = CLASS_NDR;
          default: class_code = CLASS_NCS;
        endcase
        gap = $urandom_range(gap_min, gap_max);
      end
      last_class = class_code;
      header = {class_code, 1'($urandom_range(0, 1)), 1'b0, 43'($urandom)};
      header[31:0] = {8'(e), 8'(class_code), 16'(class_count[e][class_code])};
      next_hdr = header;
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
      last_class = CLASS_NCB;
      new_message();
      wait (rst_mesh_n);
      repeat (5) @(negedge clk_mesh);
      rx_hdr_ready[e] = '1;
      rx_data_ready[e] = 1'b1;
      forever begin
        @(negedge clk_mesh);

        // commit the transfers of the last rising edge
        if (hdr_pending) begin
          record_sent(e, next_hdr);
          if (has_line(next_hdr[HDR_CLASS_HI:HDR_CLASS_LO])) begin
            pending_line.push_back(make_line(next_hdr));
            lines_sent[e]++;
          end
          class_count[e][next_hdr[HDR_CLASS_HI:HDR_CLASS_LO]]++;
          sent[e]++;
          new_message();
        end else if (gap > 0 && feed) begin
          gap--;
        end
        if (beat_pending) begin
          if (second_beat) void'(pending_line.pop_front());
          second_beat = !second_beat;
        end

        // drive the next header and beat
        tx_hdr_valid[e] = feed && (gap == 0);
        tx_hdr[e] = next_hdr;
        tx_data_valid[e] = (pending_line.size() > 0);
        if (pending_line.size() > 0) begin
          tx_data[e] = second_beat ? pending_line[0][511:256] : pending_line[0][255:0];
        end
        hdr_pending = tx_hdr_valid[e] && tx_hdr_ready[e][next_hdr[HDR_CLASS_HI:HDR_CLASS_LO]];
        beat_pending = tx_data_valid[e] && tx_data_ready[e];

        // hold end A's header ready low, then open it
        if (e == END_A && hold_clocks > 0) begin
          rx_phase = (rx_phase + 1) % (hold_clocks + open_clocks);
          rx_hdr_ready[e] = (rx_phase >= hold_clocks) ? '1 : '0;
        end

        // take what this end delivers
        if (rx_hdr_valid[e] && rx_hdr_ready[e][rx_hdr[e][HDR_CLASS_HI:HDR_CLASS_LO]]) begin
          check_header(e, rx_hdr[e]);
        end
        if (rx_data_valid[e] && rx_data_ready[e]) begin
          if (receive_second) check_line(e, {rx_data[e], receive_line[255:0]}, rx_data_poison[e]);
          else receive_line[255:0] = rx_data[e];
          receive_second = !receive_second;
        end
      end
    end

    function automatic bit idle();
      return pending_line.size() == 0 && !hdr_pending;
    endfunction
  end

  function automatic bit all_delivered();
    for (int e = 0; e < 2; e++) begin
      if (delivered[e] != sent[e] || lines_delivered[e] != lines_sent[e]) return 1'b0;
    end
    return g_mesh[0].idle() && g_mesh[1].idle();
  endfunction

  // run and judge

  logic [31:0] err_replay [2];
  logic [31:0] err_crc [2];
  logic [31:0] err_retry [2];

  initial begin
    logic [31:0] status [2];
    int count;
    bit passed;
    string summary;

    if (!$value$plusargs("channel=%d", channel_clocks)) channel_clocks = 7;
    if (channel_clocks < 0 || channel_clocks > MAX_CHANNEL) begin
      $display("ack_bound: channel %0d is outside 0 to %0d", channel_clocks, MAX_CHANNEL);
      $fatal(1);
    end
    latency = channel_clocks + 1;
    if (!$value$plusargs("retry_timeout=%d", retry_timeout)) retry_timeout = 2 * latency + 13;
    void'($value$plusargs("link_clocks=%d", run_clocks));
    void'($value$plusargs("gap_min=%d", gap_min));
    void'($value$plusargs("gap_max=%d", gap_max));
    void'($value$plusargs("hold=%d", hold_clocks));
    void'($value$plusargs("open=%d", open_clocks));
    void'($value$plusargs("corrupt_at=%d", corrupt_at));
    if (!$value$plusargs("retry_timeout_b=%d", retry_timeout_b)) retry_timeout_b = retry_timeout;
    $display("ack_bound: channel %0d link clocks each way, L %0d, RETRY_TIMEOUT %0d (2L + 13 is %0d), %0d link clocks of traffic, clk_lnk_f period %0d ps",
             channel_clocks, latency, retry_timeout, 2 * latency + 13, run_clocks, 2 * link_f_half_ps);

    // hold every reset, then release the register and mesh domains
    repeat (20) @(negedge clk_cfg);
    rst_cfg_n = 1'b1;
    rst_mesh_n = 1'b1;
    repeat (4) @(negedge clk_cfg);

    // set the timeout at both ends while their link domains are in reset
    for (int e = 0; e < 2; e++) begin
      cfg_expect(e, REG_ID, 32'h484C4C03, "ID");
      cfg_write_reg(e, REG_RETRY_TIMEOUT, e == END_B ? retry_timeout_b : retry_timeout);
    end
    if (corrupt_at > 0) begin
      $display("ack_bound: end B RETRY_TIMEOUT %0d (2L + R + 3 is %0d with R %0d), one flit to end B corrupted at link clock %0d or later",
               retry_timeout_b, 2 * latency + HOBBY_LL_R + 3, HOBBY_LL_R, corrupt_at);
    end
    repeat (4) @(negedge clk_cfg);
    @(negedge clk_lnk_f);
    rst_lnk_n = 1'b1;
    $display("ack_bound: RETRY_TIMEOUT written at both ends, link reset released");

    // wait for both ends to become ACTIVE
    count = 0;
    do begin
      for (int e = 0; e < 2; e++) cfg_read(e, REG_STATUS, status[e]);
      count++;
    end while (!(status[0][0] && status[1][0]) && count < 200);
    if (!(status[0][0] && status[1][0])) begin
      fail($sformatf("link not ACTIVE, STATUS %h and %h", status[0], status[1]));
    end
    for (int e = 0; e < 2; e++) cfg_expect(e, REG_RETRY_TIMEOUT, e == END_B ? retry_timeout_b : retry_timeout, "RETRY_TIMEOUT");
    $display("ack_bound: both ends read ACTIVE at link clock %0d", cycle);

    // run traffic
    feed = 1'b1;
    for (int k = 1; k <= run_clocks; k++) begin
      @(negedge clk_lnk_f);
      if (k % 10000 == 0) begin
        $display("ack_bound: %0d link clocks, %0d messages A to B and %0d B to A delivered", k, delivered[END_A],
                 delivered[END_B]);
      end
    end
    feed = 1'b0;

    // drain
    count = 0;
    while (!all_delivered() && count < drain_limit) begin
      @(negedge clk_lnk_f);
      count++;
    end
    if (!all_delivered()) fail($sformatf("traffic did not drain within %0d link clocks", drain_limit));
    repeat (10) @(negedge clk_cfg);

    // check delivery
    for (int e = 0; e < 2; e++) begin
      for (int k = 0; k < NUM_CLASSES; k++) begin
        if (hdr_written[e][k] != hdr_read[e][k]) begin
          fail($sformatf("%0d headers of class %0d from end %s never arrived", hdr_written[e][k] - hdr_read[e][k], k,
                         end_name(e)));
        end
      end
      if (lines_delivered[e] != lines_sent[e]) begin
        fail($sformatf("%0d lines from end %s never arrived", lines_sent[e] - lines_delivered[e], end_name(e)));
      end
    end

    // read the error counters
    for (int e = 0; e < 2; e++) begin
      cfg_read(e, REG_ERR_REPLAY, err_replay[e]);
      cfg_read(e, REG_ERR_CRC, err_crc[e]);
      cfg_read(e, REG_ERR_RETRY, err_retry[e]);
      if (corrupt_at == 0) begin
        if (err_replay[e] != 0) fail($sformatf("end %s replayed %0d times", end_name(e), err_replay[e]));
        if (err_crc[e] != 0) fail($sformatf("end %s counted %0d flits in error", end_name(e), err_crc[e]));
      end
      if (err_replay[e] != replay_starts[e]) begin
        $display("ack_bound: note, end %s ERR_REPLAY %0d against %0d REPLAY_START flits at its pins", end_name(e),
                 err_replay[e], replay_starts[e]);
      end
    end

    // one corrupted flit: one error and one RETRY_REQ at end B, one replay at end A, and end A's
    // REPLAY_START latency as the specification gives it
    if (corrupt_at > 0) begin
      if (!corrupted) fail("no sequenced flit to end B was corrupted");
      if (err_crc[END_B] != 1) fail($sformatf("end B counted %0d flits in error, expected 1", err_crc[END_B]));
      if (err_retry[END_B] != 1 || retry_reqs[END_B] != 1) begin
        fail($sformatf("end B sent %0d RETRY_REQ flits (ERR_RETRY %0d) for one corrupted flit, expected 1", retry_reqs[END_B],
                       err_retry[END_B]));
      end
      if (err_replay[END_A] != 1) fail($sformatf("end A replayed %0d times, expected 1", err_replay[END_A]));
      if (err_crc[END_A] != 0 || err_replay[END_B] != 0 || retry_reqs[END_A] != 0) begin
        fail($sformatf("end A counted %0d flits in error and sent %0d RETRY_REQ flits, end B replayed %0d times, expected none",
                       err_crc[END_A], retry_reqs[END_A], err_replay[END_B]));
      end
      if (replay_latency[END_A] != HOBBY_LL_R) begin
        fail($sformatf("end A sent its REPLAY_START %0d link clocks after taking the RETRY_REQ in, expected %0d",
                       replay_latency[END_A], HOBBY_LL_R));
      end
    end

    passed = (errors == 0);
    summary = $sformatf("ack_bound: c %0d L %0d RETRY_TIMEOUT %0d clocks %0d", channel_clocks, latency, retry_timeout,
                        run_clocks);
    if (corrupt_at > 0) summary = {summary, $sformatf(" B %0d R %0d", retry_timeout_b, replay_latency[END_A])};
    for (int e = 0; e < 2; e++) begin
      summary = {summary, $sformatf(" | %s replay %0d crc %0d retry %0d, longest wait %0d, lone flits %0d,", end_name(e),
                                    err_replay[e], err_crc[e], err_retry[e], longest_wait[e], lone_flits[e]),
                 $sformatf(" longest lone wait %0d, lone waits of 2L + 11 %0d", longest_lone_wait[e],
                           worst_lone_flits[e])};
    end
    summary = {summary, $sformatf(" | A to B %0d/%0d B to A %0d/%0d | %s", delivered[END_A], sent[END_A],
                                  delivered[END_B], sent[END_B], passed ? "PASS" : "FAIL")};
    $display("%s", summary);
    if (passed) begin
      $display("ACK BOUND PASS");
      $finish;
    end else begin
      $display("ACK BOUND FAIL: %0d errors", errors);
      $fatal(1);
    end
  end

endmodule
