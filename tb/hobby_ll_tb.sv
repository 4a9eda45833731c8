// Hobby-LL top-level testbench
module hobby_ll_tb;
  import hll_tb_pkg::*;
  import hll_ref_model_pkg::*;
  import hll_peer_pkg::*;

  // clock periods in ns
  real period_f = 0.8889;
  real period_r = 1.3333;
  real period_mesh = 1.0;
  real period_cfg = 5.0;

  logic clk_lnk_f = 1'b0;
  logic clk_lnk_r = 1'b0;
  logic clk_mesh = 1'b0;
  logic clk_cfg = 1'b0;
  logic clk_scan = 1'b0;
  logic rst_lnk_n = 1'b0;
  logic rst_mesh_n = 1'b0;
  logic rst_cfg_n = 1'b0;

  logic phy_rx_valid = 1'b0;
  logic [191:0] phy_rx_flit = '0;
  logic phy_tx_valid;
  logic [191:0] phy_tx_flit;

  logic mesh_rx_hdr_valid;
  logic [47:0] mesh_rx_hdr;
  logic [5:0] mesh_rx_hdr_ready = '0;
  logic mesh_rx_data_valid;
  logic [255:0] mesh_rx_data;
  logic mesh_rx_data_poison;
  logic mesh_rx_data_ready = 1'b0;

  logic mesh_tx_hdr_valid = 1'b0;
  logic [47:0] mesh_tx_hdr = '0;
  logic [5:0] mesh_tx_hdr_ready;
  logic mesh_tx_data_valid = 1'b0;
  logic [255:0] mesh_tx_data = '0;
  logic mesh_tx_data_ready;

  logic cfg_req = 1'b0;
  logic cfg_write = 1'b0;
  logic [7:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic cfg_ack;
  logic [31:0] cfg_rdata;

  logic [15:0] scan_out;

  hobby_ll dut (
    .clk_lnk_f           (clk_lnk_f),
    .clk_lnk_r           (clk_lnk_r),
    .rst_lnk_n           (rst_lnk_n),
    .clk_mesh            (clk_mesh),
    .rst_mesh_n          (rst_mesh_n),
    .clk_cfg             (clk_cfg),
    .rst_cfg_n           (rst_cfg_n),
    .phy_rx_valid        (phy_rx_valid),
    .phy_rx_flit         (phy_rx_flit),
    .phy_tx_valid        (phy_tx_valid),
    .phy_tx_flit         (phy_tx_flit),
    .mesh_rx_hdr_valid   (mesh_rx_hdr_valid),
    .mesh_rx_hdr         (mesh_rx_hdr),
    .mesh_rx_hdr_ready   (mesh_rx_hdr_ready),
    .mesh_rx_data_valid  (mesh_rx_data_valid),
    .mesh_rx_data        (mesh_rx_data),
    .mesh_rx_data_poison (mesh_rx_data_poison),
    .mesh_rx_data_ready  (mesh_rx_data_ready),
    .mesh_tx_hdr_valid   (mesh_tx_hdr_valid),
    .mesh_tx_hdr         (mesh_tx_hdr),
    .mesh_tx_hdr_ready   (mesh_tx_hdr_ready),
    .mesh_tx_data_valid  (mesh_tx_data_valid),
    .mesh_tx_data        (mesh_tx_data),
    .mesh_tx_data_ready  (mesh_tx_data_ready),
    .cfg_req             (cfg_req),
    .cfg_write           (cfg_write),
    .cfg_addr            (cfg_addr),
    .cfg_wdata           (cfg_wdata),
    .cfg_ack             (cfg_ack),
    .cfg_rdata           (cfg_rdata),
    .test_mode           (1'b0),
    .scan_en             (1'b0),
    .clk_scan            (clk_scan),
    .scan_in             (16'h0000),
    .scan_out            (scan_out)
  );

  hll_ref_model model;
  hll_peer peer;
  string test_name;

  // clocks, asynchronous with odd offsets
  /* verilator lint_off ZERODLY */
  initial begin
    if (!$value$plusargs("period_ns=%f", period_f)) period_f = 0.8889;
    #(0.137ns);
    forever #(period_f / 2.0 * 1ns) clk_lnk_f = ~clk_lnk_f;
  end

  initial begin
    #(0.291ns);
    forever #(period_r / 2.0 * 1ns) clk_lnk_r = ~clk_lnk_r;
  end

  initial begin
    #(0.413ns);
    forever #(period_mesh / 2.0 * 1ns) clk_mesh = ~clk_mesh;
  end

  initial begin
    #(1.709ns);
    forever #(period_cfg / 2.0 * 1ns) clk_cfg = ~clk_cfg;
  end
  /* verilator lint_on ZERODLY */

  // The peer runs on the link clock of the rate in use. It changes only while both
  // clocks are low, so its own clock never has a short pulse.
  bit peer_rate = 1'b0;
  wire peer_clk = peer_rate ? clk_lnk_r : clk_lnk_f;

  task automatic peer_follow(bit rate);
    wait (!clk_lnk_f && !clk_lnk_r);
    peer_rate = rate;
    note($sformatf("peer follows to %s", rate ? "clk_lnk_r" : "clk_lnk_f"));
  endtask

  // finish
  bit finishing = 1'b0;

  task automatic finish_run();
    if (finishing) return;
    finishing = 1'b1;
    if (errors == 0) $display("BENCH PASS");
    else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  task automatic abort_run(string message);
    fail(message);
    if (finishing) return;
    finishing = 1'b1;
    $display("BENCH FAIL");
    $finish;
  endtask

  // watchdog
  real watchdog_ns = 30000.0;

  initial begin
    #(1ns);
    #(watchdog_ns * 1ns);
    abort_run($sformatf("watchdog: run %s did not end within %0.0f ns", test_name, watchdog_ns));
  end

  always @(negedge clk_mesh)
    if (errors >= error_limit) abort_run("too many errors");

  // ---------------------------------------------------------------------
  // peer side of the PHY port

  longint link_clock = 0;
  int link_reset_clocks = 0;
  bit check_free_grants = 1'b0;
  int free_grant_pools[$];

  bit over_granted[POOLS];

  // The runs keep RETRY_TIMEOUT at 100 or more whenever the link reset is released, so the
  // block's flits are judged over the first 96 link clocks of its quiet period.
  localparam int QUIET_CHECK_CLOCKS = 96;
  int link_release_clocks = 0;
  bit quiet_reported = 1'b0;

  // link clocks between the block's retry requests
  longint retry_request_clock = -1;
  int retry_intervals[$];

  always @(negedge peer_clk) begin : peer_side
    bit valid;
    flit_t flit;
    int pool;
    int held;
    link_clock++;

    // INIT flits with seen clear only, through the quiet period after rst_lnk_n
    if (!rst_lnk_n) link_release_clocks = 0;
    else link_release_clocks++;
    if (rst_lnk_n && link_release_clocks <= QUIET_CHECK_CLOCKS && phy_tx_valid === 1'b1 && !quiet_reported &&
        !(phy_tx_flit[175:172] == {1'b1, TYPE_INIT} && phy_tx_flit[0] == 1'b0)) begin
      quiet_reported = 1'b1;
      fail($sformatf("block sent type %0d, seen %0d, %0d link clocks after rst_lnk_n was released",
                     phy_tx_flit[174:172], phy_tx_flit[0], link_release_clocks));
    end
    if (phy_tx_valid === 1'b1 && phy_tx_flit[175:172] == {1'b1, TYPE_RETRY_REQ}) begin
      if (retry_request_clock >= 0) retry_intervals.push_back(int'(link_clock - retry_request_clock));
      retry_request_clock = link_clock;
    end
    if (peer != null) begin
      peer.step(phy_tx_valid === 1'b1, phy_tx_flit, valid, flit);
      phy_rx_valid = valid;
      phy_rx_flit = flit;
    end

    // outputs held low in reset
    if (!rst_lnk_n) link_reset_clocks++;
    else link_reset_clocks = 0;
    if (link_reset_clocks > 6 && phy_tx_valid !== 1'b0) fail("phy_tx_valid high while the link domain is in reset");
    if (peer != null && peer.enable && rst_lnk_n && $isunknown(phy_tx_valid)) fail("phy_tx_valid unknown");

    // grants only from free entries while a class is held at the mesh port, one report a pool
    if (check_free_grants && peer.active)
      foreach (free_grant_pools[i]) begin
        pool = free_grant_pools[i];
        held = model.held_count(1, pool);
        if (peer.credits[pool] + held > peer.limit_far[pool] && !over_granted[pool]) begin
          over_granted[pool] = 1'b1;
          fail($sformatf("block granted pool %0d up to %0d credits at the peer while it holds %0d headers, limit %0d",
                         pool, peer.credits[pool], held, peer.limit_far[pool]));
        end
      end
  end

  // peer traffic
  bit peer_feed = 1'b0;
  int peer_weights[6] = '{10, 5, 5, 40, 5, 35};
  int peer_backlog = 12;
  int peer_poison_percent = 0;

  // A class that cannot leave stops taking new messages, so the others keep flowing.
  always @(negedge peer_clk) begin : peer_feeder
    int cls;
    if (peer != null && peer_feed)
      for (int attempt = 0; attempt < 6 && peer.queued_messages() < peer_backlog; attempt++) begin
        cls = pick_weighted(peer_weights);
        if (peer.send_queue[cls].size() < 8)
          void'(peer.add_message(cls, 1'($urandom_range(1)), $urandom_range(99) < peer_poison_percent));
      end
  end

  // ---------------------------------------------------------------------
  // mesh stop model

  longint mesh_clock = 0;
  int mesh_reset_clocks = 0;
  int queue_reset_clocks = 0;
  int queue_release_clocks = 1000;
  bit mesh_stop_follows_reset = 1'b1;

  // transmit side
  int tx_pending[QUEUE_SLOTS][$];
  int tx_lines[$];
  longint tx_line_time[$];
  int tx_beat = 0;
  bit tx_header_on = 1'b0;
  int tx_header_serial;
  bit tx_data_on = 1'b0;
  bit tx_blind = 1'b0;
  int tx_blind_class = -1;
  int tx_data_delay = 0;
  int tx_header_idle = 0;
  int tx_data_idle = 0;
  bit tx_feed = 1'b0;
  int tx_weights[6] = '{10, 5, 5, 40, 5, 35};
  int tx_backlog = 12;
  longint tx_headers = 0;
  longint tx_beats = 0;
  longint tx_first_header = -1;
  longint tx_first_beat = -1;
  longint tx_last_beat = -1;

  // receive side
  bit rx_hold[CLASSES];
  bit rx_hold_data = 1'b0;
  int rx_idle = 0;
  int rx_beat = 0;
  line_t rx_line;
  bit rx_poison = 1'b0;
  longint rx_headers = 0;
  longint rx_lines = 0;
  longint rx_first_header = -1;
  longint rx_first_beat = -1;
  longint rx_last_beat = -1;
  bit tx_beat_pending = 1'b0;
  bit rx_beat_pending = 1'b0;

  // the first line taken on the transmit mesh port after a release of rst_mesh_n
  longint release_mesh_clock = -1;
  int release_serial = -1;
  longint release_header_clock = -1;
  longint release_line_clock = -1;

  function automatic int tx_queued();
    int count = 0;
    for (int c = 0; c < CLASSES; c++) count += tx_pending[c].size();
    return count;
  endfunction

  function automatic int mesh_message(int cls, bit vn);
    int serial = model.create(0, cls, vn);
    tx_pending[cls].push_back(serial);
    return serial;
  endfunction

  // the mesh stop shares rst_mesh_n and drops what it was doing
  task automatic mesh_stop_reset();
    int serial;
    tx_header_on = 1'b0;
    tx_data_on = 1'b0;
    tx_beat = 0;
    while (tx_lines.size() > 0) begin
      serial = tx_lines.pop_front();
      void'(tx_line_time.pop_front());
      model.mark_lossy(0, serial);
    end
    rx_beat = 0;
    rx_poison = 1'b0;
    void'(model.forget_lines(1));
  endtask

  // Lines owed at a link reset arrive poisoned and zero. The line whose first beat moved
  // before the reset may end with its own second beat or a poisoned zero one.
  int owed_at_reset[$];
  int cut_line = -1;

  function automatic void check_owed_line(line_t value, bit poisoned_line);
    int serial;
    if (model.line_queue[1].size() == 0) return;
    serial = model.line_queue[1][0];
    if (serial == cut_line) begin
      cut_line = -1;
      if (poisoned_line && value[511:256] != '0)
        fail($sformatf("line of header %0d cut by the link reset ends with a poisoned beat that is not zero", serial));
      else if (poisoned_line) note($sformatf("line of header %0d cut by the link reset completed poisoned", serial));
      else note($sformatf("line of header %0d cut by the link reset completed with its data", serial));
    end else if (owed_at_reset.size() > 0 && serial == owed_at_reset[0]) begin
      void'(owed_at_reset.pop_front());
      if (!poisoned_line)
        fail($sformatf("line of header %0d owed at the link reset delivered unpoisoned", serial));
      else if (value != '0)
        fail($sformatf("line of header %0d owed at the link reset delivered poisoned with data", serial));
    end
  endfunction

  always @(negedge clk_mesh) begin : mesh_stop
    int candidates[$];
    int cls;
    int serial;
    header_t value;
    mesh_clock++;

    if (!rst_mesh_n) mesh_reset_clocks++;
    else mesh_reset_clocks = 0;
    if (!rst_mesh_n || !rst_lnk_n) queue_reset_clocks++;
    else queue_reset_clocks = 0;

    if (model != null) begin
      if (!rst_mesh_n && mesh_stop_follows_reset) begin
        mesh_stop_reset();
      end else begin
        // refill the transmit backlog
        if (tx_feed)
          for (int attempt = 0; attempt < 6 && tx_queued() < tx_backlog; attempt++) begin
            cls = pick_weighted(tx_weights);
            if (tx_pending[cls].size() < 8) void'(mesh_message(cls, 1'($urandom_range(1))));
          end

        // choose a header of a class that can be taken
        if (!tx_header_on) begin
          candidates.delete();
          for (int c = 0; c < CLASSES; c++)
            if (tx_pending[c].size() > 0 && (mesh_tx_hdr_ready[c] === 1'b1 || tx_blind)) candidates.push_back(c);
          if (candidates.size() > 0 && $urandom_range(99) >= tx_header_idle) begin
            cls = candidates[$urandom_range(candidates.size() - 1)];
            if (tx_blind && tx_blind_class >= 0 && tx_pending[tx_blind_class].size() > 0) cls = tx_blind_class;
            tx_header_serial = tx_pending[cls][0];
            tx_header_on = 1'b1;
          end
        end

        // lines in header order, each after its own header
        if (!tx_data_on && tx_lines.size() > 0)
          if (mesh_clock >= tx_line_time[0] && $urandom_range(99) >= tx_data_idle) tx_data_on = 1'b1;

        // receive readies from own room, and always high just after a reset of the queues
        if (queue_reset_clocks > 0) queue_release_clocks = 0;
        else if (queue_release_clocks < 1000) queue_release_clocks++;
        for (int c = 0; c < CLASSES; c++)
          mesh_rx_hdr_ready[c] = !rx_hold[c] && ($urandom_range(99) >= rx_idle || queue_release_clocks < 40);
        mesh_rx_data_ready = !rx_hold_data && ($urandom_range(99) >= rx_idle || queue_release_clocks < 40);
      end

      // drive
      if (tx_header_on) begin
        value = model.header[0][tx_header_serial];
        value[43] = 1'($urandom);
        mesh_tx_hdr = value;
      end else begin
        mesh_tx_hdr = '0;
      end
      mesh_tx_hdr_valid = tx_header_on;
      mesh_tx_data_valid = tx_data_on;
      if (tx_data_on) mesh_tx_data = model.line[0][tx_lines[0]][256 * tx_beat +: 256];
      else mesh_tx_data = '0;
      if (!rst_mesh_n && mesh_stop_follows_reset) begin
        mesh_rx_hdr_ready = '0;
        mesh_rx_data_ready = 1'b0;
      end

      // sample just after the drive, as the next rising edge will
      #(1ps);

      // ports quiet in reset
      if (mesh_reset_clocks > 6 && (mesh_rx_hdr_valid !== 1'b0 || mesh_rx_data_valid !== 1'b0 ||
                                    mesh_tx_hdr_ready !== 6'd0 || mesh_tx_data_ready !== 1'b0))
        fail("mesh port valid or ready high while the mesh domain is in reset");
      if (queue_reset_clocks > 6 && (mesh_rx_hdr_valid !== 1'b0 || mesh_tx_hdr_ready !== 6'd0))
        fail("mesh header valid or ready high while the queues are in reset");
      if (rst_mesh_n && mesh_reset_clocks == 0 && peer != null && peer.enable &&
          ($isunknown(mesh_rx_hdr_valid) || $isunknown(mesh_rx_data_valid) || $isunknown(mesh_tx_hdr_ready) ||
           $isunknown(mesh_tx_data_ready)))
        fail("mesh port valid or ready unknown");

      // transfers the next rising edge is expected to make
      tx_beat_pending = tx_data_on && mesh_tx_data_ready === 1'b1;
      rx_beat_pending = mesh_rx_data_valid === 1'b1 && mesh_rx_data_ready === 1'b1;
    end
  end

  // A reset can drop a valid or ready between the falling edge and the rising edge, so
  // every transfer is decided from the port values at the rising edge itself.
  always @(posedge clk_mesh) begin : mesh_transfers
    int cls;
    int serial;
    if (model != null) begin
      // transmit transfers
      if (tx_header_on && mesh_tx_hdr_valid === 1'b1 &&
          mesh_tx_hdr_ready[header_class(mesh_tx_hdr)] === 1'b1) begin
        serial = tx_header_serial;
        cls = header_class(mesh_tx_hdr);
        void'(tx_pending[cls].pop_front());
        model.enter(0, serial);
        if (release_mesh_clock >= 0 && release_serial < 0 && carries_line(cls)) begin
          release_serial = serial;
          release_header_clock = mesh_clock;
        end
        if (carries_line(cls)) begin
          tx_lines.push_back(serial);
          tx_line_time.push_back(mesh_clock + 1 + longint'(tx_data_delay));
        end
        tx_header_on = 1'b0;
        tx_blind = 1'b0;
        tx_headers++;
        if (tx_first_header < 0) tx_first_header = mesh_clock;
      end
      if (tx_data_on && mesh_tx_data_valid === 1'b1 && mesh_tx_data_ready === 1'b1) begin
        tx_beats++;
        if (tx_first_beat < 0) tx_first_beat = mesh_clock;
        tx_last_beat = mesh_clock;
        tx_beat++;
        if (tx_beat == 2) begin
          if (tx_lines[0] == release_serial) release_line_clock = mesh_clock;
          void'(tx_lines.pop_front());
          void'(tx_line_time.pop_front());
          tx_beat = 0;
        end
      end
      tx_data_on = 1'b0;

      // receive transfers
      if (mesh_rx_hdr_valid === 1'b1 && mesh_rx_hdr_ready[header_class(mesh_rx_hdr) % 8] === 1'b1) begin
        if (header_class(mesh_rx_hdr) >= CLASSES) fail($sformatf("mesh_rx_hdr with class code %0d", header_class(mesh_rx_hdr)));
        else begin
          model.header_out(1, mesh_rx_hdr);
          rx_headers++;
          if (rx_first_header < 0) rx_first_header = mesh_clock;
        end
      end
      if (mesh_rx_data_valid === 1'b1 && mesh_rx_data_ready === 1'b1) begin
        if (rx_first_beat < 0) rx_first_beat = mesh_clock;
        if (rx_beat == 0) begin
          rx_line[255:0] = mesh_rx_data;
          rx_poison = mesh_rx_data_poison;
          rx_beat = 1;
        end else begin
          rx_line[511:256] = mesh_rx_data;
          // a line cut by a reset may be poisoned from its second beat on
          if (mesh_rx_data_poison !== rx_poison &&
              !(model.line_queue[1].size() > 0 && model.lossy[1][model.line_queue[1][0]]))
            fail("mesh_rx_data_poison differs between the beats of a line");
          check_owed_line(rx_line, rx_poison | mesh_rx_data_poison);
          model.line_out(1, rx_line, rx_poison | mesh_rx_data_poison);
          rx_beat = 0;
          rx_lines++;
          rx_last_beat = mesh_clock;
        end
      end
    end
  end

  // ---------------------------------------------------------------------
  // register port

  int cfg_reset_clocks = 0;

  always @(negedge clk_cfg) begin
    if (!rst_cfg_n) cfg_reset_clocks++;
    else cfg_reset_clocks = 0;
    if (cfg_reset_clocks > 6 && cfg_ack !== 1'b0) fail("cfg_ack high while the register domain is in reset");
  end

  task automatic cfg_access(bit write, logic [7:0] addr, logic [31:0] wdata, output logic [31:0] rdata,
                            input bit now = 1'b0);
    int wait_clocks;
    if (!now) @(negedge clk_cfg);
    if (cfg_ack !== 1'b0) fail($sformatf("cfg_ack is %b before a request to %h", cfg_ack, addr));
    cfg_write = write;
    cfg_addr = addr;
    cfg_wdata = wdata;
    cfg_req = 1'b1;
    wait_clocks = 0;
    do begin
      @(negedge clk_cfg);
      wait_clocks++;
    end while (cfg_ack !== 1'b1 && wait_clocks < 100);
    if (cfg_ack !== 1'b1) fail($sformatf("no cfg_ack for an access to %h", addr));
    rdata = cfg_rdata;
    cfg_req = 1'b0;
    wait_clocks = 0;
    do begin
      @(negedge clk_cfg);
      wait_clocks++;
    end while (cfg_ack !== 1'b0 && wait_clocks < 100);
    if (cfg_ack !== 1'b0) fail($sformatf("cfg_ack stays high after an access to %h", addr));
  endtask

  task automatic cfg_read(logic [7:0] addr, output logic [31:0] rdata);
    cfg_access(1'b0, addr, '0, rdata);
  endtask

  task automatic cfg_write_reg(logic [7:0] addr, logic [31:0] wdata);
    logic [31:0] ignored;
    cfg_access(1'b1, addr, wdata, ignored);
  endtask

  task automatic cfg_expect(logic [7:0] addr, logic [31:0] expected, string what);
    logic [31:0] value;
    cfg_read(addr, value);
    if (value !== expected) fail($sformatf("%s: register %h reads %h, expected %h", what, addr, value, expected));
  endtask

  // Accesses back to back. Call these at the falling edge where the previous access ended, so
  // that cfg_req rises in the clock after cfg_ack fell.
  task automatic cfg_write_now(logic [7:0] addr, logic [31:0] wdata);
    logic [31:0] ignored;
    cfg_access(1'b1, addr, wdata, ignored, 1'b1);
  endtask

  task automatic cfg_expect_now(logic [7:0] addr, logic [31:0] expected, string what);
    logic [31:0] value;
    cfg_access(1'b0, addr, '0, value, 1'b1);
    if (value !== expected) fail($sformatf("%s: register %h reads %h, expected %h", what, addr, value, expected));
  endtask

  // resets by name
  localparam int LINK_RESET = 0;
  localparam int MESH_RESET = 1;
  localparam int CFG_RESET = 2;
  string reset_names[3] = '{"rst_lnk_n", "rst_mesh_n", "rst_cfg_n"};

  function automatic void drive_reset(int which, bit level);
    case (which)
      LINK_RESET: rst_lnk_n = level;
      MESH_RESET: rst_mesh_n = level;
      default: rst_cfg_n = level;
    endcase
  endfunction

  // Release a reset on a falling edge of clk_cfg and write in the same clock, then read the
  // register back at once.
  task automatic write_after_release(int which, logic [7:0] addr, logic [31:0] wdata, logic [31:0] expected,
                                     bit read_back = 1'b1);
    @(negedge clk_cfg);
    drive_reset(which, 1'b0);
    cfg_clocks(12);
    drive_reset(which, 1'b1);
    note($sformatf("%s released, register %h written in the same clock", reset_names[which], addr));
    cfg_write_now(addr, wdata);
    if (read_back) cfg_expect_now(addr, expected, $sformatf("first write after %s", reset_names[which]));
  endtask

  // ---------------------------------------------------------------------
  // common steps

  task automatic link_clocks(int count);
    repeat (count) @(negedge peer_clk);
  endtask

  task automatic mesh_clocks(int count);
    repeat (count) @(negedge clk_mesh);
  endtask

  task automatic cfg_clocks(int count);
    repeat (count) @(negedge clk_cfg);
  endtask

  // Hold every reset for 20 clocks of the slowest clock, then release them in turn.
  task automatic reset_all();
    rst_lnk_n = 1'b0;
    rst_mesh_n = 1'b0;
    rst_cfg_n = 1'b0;
    cfg_clocks(22);
    rst_cfg_n = 1'b1;
    mesh_clocks(3);
    rst_mesh_n = 1'b1;
    link_clocks(5);
    rst_lnk_n = 1'b1;
    link_clocks(10);
  endtask

  task automatic wait_active(int limit = 2000);
    int count = 0;
    while (!(peer.active && rst_lnk_n) && count < limit) begin
      link_clocks(1);
      count++;
    end
    if (!peer.active) abort_run("link did not become active");
  endtask

  // every pool granted up to the block's limit
  task automatic wait_granted(int limit = 2000);
    int count = 0;
    bit full = 1'b0;
    while (!full && count < limit) begin
      link_clocks(1);
      count++;
      full = 1'b1;
      for (int p = 0; p < POOLS; p++) if (peer.credits[p] < peer.limit_far[p]) full = 1'b0;
    end
    if (!full) fail("the block did not grant every pool up to its limit");
  endtask

  task automatic bring_up();
    peer.enable = 1'b1;
    wait_active();
    link_clocks(20);
    note("link up");
  endtask

  // stop traffic and wait until every message has arrived or been allowed lost
  task automatic drain(int limit = 20000);
    int count = 0;
    peer_feed = 1'b0;
    tx_feed = 1'b0;
    while (count < limit && !(tx_queued() == 0 && !tx_header_on && tx_lines.size() == 0 && peer.idle() &&
                              model.open_count(0) == 0 && model.open_count(1) == 0)) begin
      link_clocks(1);
      count++;
    end
    if (count >= limit)
      fail($sformatf("traffic did not drain: %0d mesh and %0d peer messages waiting, %0d and %0d open",
                     tx_queued(), peer.queued_messages(), model.open_count(0), model.open_count(1)));
    else note("traffic drained");
  endtask

  // After a drain every credit comes back to the peer. A pool left without a credit makes
  // its return urgent, and the other returns go out with the headers of a HOM stream.
  task automatic check_credit_closure();
    link_clocks(300);
    for (int p = 0; p < POOLS; p++)
      if (peer.credits[p] == 0 && peer.limit_far[p] > 0)
        fail($sformatf("pool %0d holds no credit at the peer after the drain", p));
    for (int i = 0; i < 2 * POOLS; i++) void'(mesh_message(0, 1'(i % 2)));
    drain();
    link_clocks(300);
    for (int p = 0; p < POOLS; p++)
      if (peer.credits[p] != peer.limit_far[p])
        fail($sformatf("pool %0d holds %0d credits at the peer after the drain, expected %0d", p, peer.credits[p],
                       peer.limit_far[p]));
  endtask

  task automatic finish_traffic();
    drain();
    if (rx_beat != 0) fail("half a line left on the receive mesh port");
    check_credit_closure();
    model.finish();
    note($sformatf("peer saw %0d errors, sent %0d retry requests and %0d replays, far end sent %0d replays",
                   peer.errors_seen, peer.retries_sent, peer.replays_sent, peer.far_replays));
    if (peer.early_returns > 0)
      note($sformatf("block inserted %0d credit returns alone between data flits that were not urgent",
                     peer.early_returns));
  endtask

  function automatic void start_traffic();
    peer_feed = 1'b1;
    tx_feed = 1'b1;
  endfunction

  // ---------------------------------------------------------------------
  // runs

  task automatic run_workload();
    longint clock0, seen0, sent0, lines_tx0, lines_rx0, null0, grant0, control0;
    realtime time0;
    real clocks, nanoseconds;
    rx_idle = 3;
    bring_up();
    start_traffic();
    link_clocks(600);
    note("window starts");
    clock0 = link_clock;
    null0 = peer.far_null;
    grant0 = peer.far_grant_only;
    control0 = peer.far_control;
    seen0 = peer.payload_seen;
    sent0 = peer.payload_sent;
    lines_tx0 = model.lines_done[0];
    lines_rx0 = model.lines_done[1];
    peer.clear_accounting();
    time0 = $realtime;
    for (int i = 0; i < 3; i++) begin
      link_clocks(1000);
      note($sformatf("window: %0d link clocks, block sent %0d payload flits, peer sent %0d",
                     link_clock - clock0, peer.payload_seen - seen0, peer.payload_sent - sent0));
    end
    clocks = real'(link_clock - clock0);
    nanoseconds = ($realtime - time0) / 1.0ns;
    $display("FIGURE tx_flit_pct %0.2f", 100.0 * real'(peer.payload_seen - seen0) / clocks);
    $display("FIGURE rx_flit_pct %0.2f", 100.0 * real'(peer.payload_sent - sent0) / clocks);
    $display("FIGURE tx_line_rate_gbps %0.2f", real'(model.lines_done[0] - lines_tx0) * 512.0 / nanoseconds);
    $display("FIGURE rx_line_rate_gbps %0.2f", real'(model.lines_done[1] - lines_rx0) * 512.0 / nanoseconds);
    $display("FIGURE window_ns %0.2f", nanoseconds);
    note($sformatf("block overhead: %0d NULL flits, %0d credit returns alone, %0d other control flits",
                   peer.far_null - null0, peer.far_grant_only - grant0, peer.far_control - control0));
    note($sformatf("peer overhead: %0d NULL flits with nothing to send, %0d with the window full, %0d in replays, %0d credit returns alone",
                   peer.null_idle, peer.null_window, peer.null_replay, peer.grant_only));
    report_peer_accounting();
    finish_traffic();
  endtask

  // the peer's flits without payload in the window, and its pools that ran dry
  task automatic report_peer_accounting();
    longint urgent_total = 0;
    foreach (peer.own_inserted[p]) urgent_total += peer.own_inserted[p];
    note($sformatf("peer flits without payload: %0d urgent returns between data flits, %0d with no message, %0d with no credit, %0d with no staging room",
                   urgent_total, peer.idle_no_message, peer.idle_no_credit, peer.idle_no_room));
    for (int p = 0; p < POOLS; p++) begin
      if (peer.own_inserted[p] > 0 || peer.idle_dry[p] > 0 || peer.dry_episodes[p] > 0)
        note($sformatf("peer pool %0d: %0d urgent returns, %0d idle clocks blocked, dry %0d times for %0d clocks, longest %0d",
                       p, peer.own_inserted[p], peer.idle_dry[p], peer.dry_episodes[p], peer.dry_clocks[p],
                       peer.dry_longest[p]));
      if (peer.inserted[p] > 0) note($sformatf("block inserted %0d returns to pool %0d", peer.inserted[p], p));
    end
  endtask

  // mesh clocks per line from the first beat's edge to the last beat's edge, both counted
  function automatic real line_clocks(longint first_beat, longint last_beat, int lines);
    return real'(last_beat - first_beat + 1) / real'(lines);
  endfunction

  task automatic run_burst();
    int lines;
    longint readies_up;
    for (int p = 0; p < POOLS; p++) peer.hold_grant[p] = 1'b1;
    bring_up();

    // transmit burst of one class into empty queues with nothing draining
    note("transmit burst of 16 DRS lines");
    mesh_clocks(5);
    tx_first_header = -1;
    tx_first_beat = -1;
    tx_last_beat = -1;
    tx_beats = 0;
    for (int i = 0; i < 16; i++) void'(mesh_message(3, 1'(i % 2)));
    mesh_clocks(100);
    lines = int'(tx_beats / 2);
    if (lines != 16) fail($sformatf("only %0d of 16 lines taken with the link stalled", lines));
    $display("FIGURE mesh_tx_line_clk %0.2f", line_clocks(tx_first_beat, tx_last_beat, 16));
    $display("FIGURE mesh_tx_start_clk %0d", tx_first_beat - tx_first_header);
    for (int p = 0; p < POOLS; p++) peer.hold_grant[p] = 1'b0;
    drain();

    // receive burst from full queues
    note("receive burst of 20 lines with every ready low");
    for (int c = 0; c < CLASSES; c++) rx_hold[c] = 1'b1;
    rx_hold_data = 1'b1;
    for (int i = 0; i < 20; i++) void'(peer.add_message((i % 2 == 1) ? 5 : 3, 1'(i / 2 % 2)));
    link_clocks(400);
    if (!peer.idle()) fail("peer could not send the receive burst");
    @(negedge clk_mesh);
    rx_first_header = -1;
    rx_first_beat = -1;
    rx_last_beat = -1;
    rx_lines = 0;
    for (int c = 0; c < CLASSES; c++) rx_hold[c] = 1'b0;
    rx_hold_data = 1'b0;

    // the readies driven at this falling edge are high at the next rising edge
    readies_up = mesh_clock + 1;
    mesh_clocks(120);
    if (rx_lines != 20) fail($sformatf("only %0d of 20 lines delivered", rx_lines));
    $display("FIGURE mesh_rx_line_clk %0.2f", line_clocks(rx_first_beat, rx_last_beat, 20));
    $display("FIGURE mesh_rx_start_clk %0d", rx_first_beat - readies_up);
    $display("FIGURE mesh_rx_header_to_beat_clk %0d", rx_first_beat - rx_first_header);
    finish_traffic();
  endtask

  task automatic run_ack();
    bring_up();
    wait_granted();
    peer.probe = 1'b1;
    for (int i = 0; i < 48; i++) begin
      void'(peer.add_message(i % 3, 1'(i % 2)));
      link_clocks(24 + i % 5);
    end
    link_clocks(40);
    peer.probe = 1'b0;
    if (peer.probe_sequence.size() != 0) fail($sformatf("%0d flits never acknowledged", peer.probe_sequence.size()));
    if (peer.ack_latency_count < 48) fail($sformatf("only %0d flits measured", peer.ack_latency_count));
    note($sformatf("%0d flits acknowledged", peer.ack_latency_count));
    $display("FIGURE ack_latency_clk %0.2f", real'(peer.ack_latency_max));
    finish_traffic();
  endtask

  // corrupt one flit, to the block when outgoing is set, else from the block
  task automatic inject(bit outgoing, corrupt_kind_t kind, string what);
    note($sformatf("corrupt %s", what));
    if (outgoing) peer.corrupt_out[kind]++;
    else peer.corrupt_in[kind]++;
    link_clocks(160);
    if ((outgoing ? peer.corrupt_out[kind] : peer.corrupt_in[kind]) != 0) fail($sformatf("no flit to corrupt for %s", what));
  endtask

  task automatic run_crc();
    logic [31:0] value;
    peer_weights = '{15, 10, 10, 30, 10, 25};
    tx_weights = '{15, 10, 10, 30, 10, 25};

    // Three-header flits that must wait for staging room on replay. The block gets VNA
    // credits only once fifteen headers of three classes are staged.
    for (int p = 0; p < POOLS; p++) peer.hold_grant[p] = 1'b1;
    bring_up();
    note("five three-header flits each way, the first one corrupted");
    for (int i = 0; i < 5; i++)
      for (int c = 0; c < 3; c++) begin
        void'(mesh_message(c, 1'(i % 2)));
        void'(peer.add_message(c, 1'(i % 2)));
      end
    peer.corrupt_in[FULL_HEADER_FLIT]++;
    peer.corrupt_out[FULL_HEADER_FLIT]++;
    mesh_clocks(60);
    peer.hold_grant[VNA] = 1'b0;
    link_clocks(300);
    if (peer.corrupt_in[FULL_HEADER_FLIT] != 0) fail("the block sent no three-header flit");
    if (peer.corrupt_out[FULL_HEADER_FLIT] != 0) fail("the peer sent no three-header flit");
    for (int p = 0; p < POOLS; p++) peer.hold_grant[p] = 1'b0;
    drain();

    // single errors on each kind of flit, in both directions
    start_traffic();
    link_clocks(200);
    for (int i = 0; i < 3; i++) begin
      inject(1'b1, HEADER_FLIT, "a header flit to the block");
      inject(1'b1, DATA_FLIT, "a data flit to the block");
      inject(1'b0, HEADER_FLIT, "a header flit from the block");
      inject(1'b0, DATA_FLIT, "a data flit from the block");
    end

    // lost retry requests
    peer.corrupt_in[ANY_FLIT]++;
    inject(1'b1, RETRY_FLIT, "the peer's retry request");
    link_clocks(200);
    peer.corrupt_out[HEADER_FLIT]++;
    inject(1'b0, RETRY_FLIT, "the block's retry request");
    link_clocks(200);

    // both directions within one round trip
    peer.corrupt_in[HEADER_FLIT]++;
    inject(1'b1, HEADER_FLIT, "header flits in both directions");
    finish_traffic();
    cfg_read(ADDR_ERR_CRC, value);
    if (value == 0) fail("ERR_CRC counted nothing");
    cfg_read(ADDR_ERR_REPLAY, value);
    if (value == 0) fail("ERR_REPLAY counted nothing");
    if (peer.far_replays < 8) fail($sformatf("block made only %0d replays", peer.far_replays));
  endtask

  // A header on the mesh port and a register write in the first clock after a reset, then the
  // register and ID read back to back
  task automatic access_after_reset(logic [7:0] addr, logic [31:0] wdata);
    logic [31:0] value;
    fork
      begin
        tx_blind = 1'b1;
        if (tx_queued() == 0) void'(mesh_message(0, 1'b0));
      end
      begin
        cfg_write_now(addr, wdata);
        cfg_expect_now(addr, wdata, "write in the first clock after the reset");
        cfg_access(1'b0, ADDR_ID, '0, value, 1'b1);
        if (value !== ID_VALUE) fail($sformatf("ID reads %h in the third access after the reset", value));
      end
    join
  endtask

  // the valid and ready outputs behind a reset fall as it asserts
  task automatic check_quiet_now(bit link, string what);
    #(1ps);
    if (mesh_rx_hdr_valid !== 1'b0 || mesh_rx_data_valid !== 1'b0 || mesh_tx_hdr_ready !== 6'd0 ||
        mesh_tx_data_ready !== 1'b0)
      fail($sformatf("mesh port valid or ready still high 1 ps after %s asserts", what));
    if (link && phy_tx_valid !== 1'b0) fail($sformatf("phy_tx_valid still high 1 ps after %s asserts", what));
  endtask

  // a mesh clock whose next edge would move the first or second beat of a line on both data ports
  task automatic wait_beat_transfers(int beat);
    int count = 0;
    bit found;
    do begin
      @(negedge clk_mesh);
      #(2ps);
      count++;
      found = tx_beat_pending && rx_beat_pending && tx_beat == beat && rx_beat == beat;
    end while (!found && count < 2000);
    if (!found) abort_run($sformatf("no mesh clock with beat %0d of a line on both data ports", beat));
  endtask

  // Assert rst_lnk_n 2 ps after a falling edge that drove a beat on each mesh data port. The
  // mesh domain stays up, so the valids and readies fall at once and neither beat moves.
  // Both ends start from zero credits after the link reset, so the new limit holds from the
  // first grant.
  task automatic link_reset_in_traffic(int beat, int pool, int limit);
    int marked;
    wait_beat_transfers(beat);
    note($sformatf("rst_lnk_n asserted with beat %0d of a line presented on each mesh data port", beat));
    rst_lnk_n = 1'b0;
    owed_at_reset = model.line_queue[1];
    cut_line = -1;
    if (rx_beat == 1) cut_line = owed_at_reset.pop_front();
    marked = model.mark_lossy_open(0) + model.mark_lossy_open(1);
    note($sformatf("%0d messages in flight may be removed, %0d receive lines owed", marked,
                   owed_at_reset.size() + (cut_line >= 0 ? 1 : 0)));
    check_quiet_now(1'b1, "rst_lnk_n");
    link_clocks(20);
    @(negedge clk_cfg);
    rst_lnk_n = 1'b1;
    note($sformatf("rst_lnk_n released, limit of pool %0d written to %0d", pool, limit));
    peer.limit_far[pool] = limit;
    peer.limit_local[pool] = limit;
    access_after_reset(ADDR_CREDIT_LIMIT + 8'(pool), 32'(limit));
    wait_active();
    link_clocks(1500);
    if (cut_line >= 0) fail($sformatf("line of header %0d cut by the link reset never completed", cut_line));
    if (owed_at_reset.size() > 0)
      fail($sformatf("%0d lines owed at the link reset never delivered", owed_at_reset.size()));
  endtask

  // Assert rst_lnk_n once the peer has taken the first data flit of one of the block's lines.
  // The lines that the block sends after the reset are checked chunk by chunk.
  task automatic link_reset_mid_line();
    int count = 0;
    while (!(peer.receive_chunk == 1 && peer.active) && count < 2000) begin
      link_clocks(1);
      count++;
    end
    if (peer.receive_chunk != 1) abort_run("the block sent no line to cut");
    note("rst_lnk_n asserted in the middle of a line on the link");
    rst_lnk_n = 1'b0;
    owed_at_reset = model.line_queue[1];
    cut_line = -1;
    if (rx_beat == 1) cut_line = owed_at_reset.pop_front();
    void'(model.mark_lossy_open(0));
    void'(model.mark_lossy_open(1));
    check_quiet_now(1'b1, "rst_lnk_n");
    link_clocks(20);
    rst_lnk_n = 1'b1;
    note("rst_lnk_n released");
    wait_active();
    link_clocks(1500);
    if (cut_line >= 0) fail($sformatf("line of header %0d cut by the link reset never completed", cut_line));
    if (owed_at_reset.size() > 0)
      fail($sformatf("%0d lines owed at the link reset never delivered", owed_at_reset.size()));
  endtask

  task automatic run_reset_link();
    tx_data_delay = 6;
    rx_idle = 20;
    bring_up();
    start_traffic();
    link_clocks(700 + $urandom_range(50));
    link_reset_in_traffic(0, 3, 3);
    note($sformatf("peer counted %0d flits lost", peer.lost_total));

    // again with the first beats through, so each port owes the second beat of a line
    link_reset_in_traffic(1, VNA, 10);
    note($sformatf("peer counted %0d flits lost", peer.lost_total));

    // and once in the middle of a line that the block sends on the link
    link_reset_mid_line();
    finish_traffic();
  endtask

  task automatic run_reset_mesh();
    int marked;
    longint lines_before;
    tx_data_delay = 6;
    rx_idle = 20;
    bring_up();
    start_traffic();
    link_clocks(700 + $urandom_range(50));
    note("rst_mesh_n asserted");
    peer.poison_change_ok = 1'b1;
    @(negedge clk_mesh);
    rst_mesh_n = 1'b0;
    model.lossy_window[0] = 1'b1;
    model.lossy_window[1] = 1'b1;
    marked = model.mark_lossy_open(0) + model.mark_lossy_open(1);
    note($sformatf("%0d messages in flight may be removed", marked));
    check_quiet_now(1'b0, "rst_mesh_n");
    mesh_clocks(20);

    // A DRS header is presented from the first clock after the release and its line as soon as
    // it is owed. The mesh port takes nothing while its queues are in reset, so every message
    // taken after the release must arrive.
    tx_data_delay = 0;
    tx_blind_class = 3;
    if (tx_pending[3].size() == 0) void'(mesh_message(3, 1'b0));
    @(negedge clk_cfg);
    rst_mesh_n = 1'b1;
    release_mesh_clock = mesh_clock;
    model.lossy_window[0] = 1'b0;
    note("rst_mesh_n released, VNA limit written to 9");
    peer.limit_local[VNA] = 9;
    access_after_reset(ADDR_CREDIT_LIMIT + 8'(VNA), 32'd9);
    link_clocks(30);
    model.lossy_window[1] = 1'b0;
    marked = model.mark_lossy_open(1);
    note($sformatf("%0d more peer messages sent during the reset may be removed", marked));
    lines_before = model.lines_done[1];

    // Lower the peer's view of the block's VNA limit once the shadow has surely taken the
    // write, because a return granted under the old limit may still be on its way.
    cfg_clocks(10);
    peer.limit_far[VNA] = 9;
    check_release_line();
    tx_data_delay = 6;
    tx_blind_class = -1;
    mesh_clocks(300);
    if (model.lines_done[1] == lines_before) fail("no line reached the receive mesh port after the mesh reset");
    else note($sformatf("%0d lines delivered on the receive mesh port in the 300 mesh clocks after the window",
                        model.lines_done[1] - lines_before));
    link_clocks(1500);
    peer.poison_change_ok = 1'b0;
    finish_traffic();
    if (model.state[0][release_serial] != DONE || model.lossy[0][release_serial])
      fail($sformatf("line of header %0d, taken first after the mesh reset, did not arrive", release_serial));
  endtask

  // the first line taken on the transmit mesh port after the release, and when
  task automatic check_release_line();
    int count = 0;
    while (release_line_clock < 0 && count < 200) begin
      mesh_clocks(1);
      count++;
    end
    if (release_serial < 0) abort_run("no DRS header taken after the mesh reset");
    if (release_line_clock < 0) abort_run($sformatf("line of header %0d not taken after the mesh reset", release_serial));
    note($sformatf("DRS header %0d taken %0d mesh clocks after the release of rst_mesh_n, its line %0d clocks later",
                   release_serial, release_header_clock - release_mesh_clock, release_line_clock - release_header_clock));
    if (release_header_clock - release_mesh_clock > 6)
      fail($sformatf("first header taken %0d mesh clocks after the release of rst_mesh_n",
                     release_header_clock - release_mesh_clock));
  endtask

  task automatic run_reset_cfg();
    logic [31:0] value;
    int errors_before;
    int polls;
    longint lines_before;
    cfg_write_reg(ADDR_CTRL, 32'd1);
    peer_follow(1'b1);
    cfg_write_reg(ADDR_CREDIT_LIMIT, 32'd2);
    cfg_write_reg(ADDR_CREDIT_LIMIT + 8'd12, 32'd10);
    cfg_write_reg(ADDR_RETRY_TIMEOUT, 32'd100);
    peer.limit_far[0] = 2;
    peer.limit_far[VNA] = 10;
    peer.limit_local[0] = 2;
    peer.limit_local[VNA] = 10;
    cfg_clocks(10);
    cfg_expect(ADDR_STATUS, 32'h8, "rate R before the link starts");
    bring_up();
    wait_granted();
    start_traffic();
    link_clocks(400);

    note("rst_cfg_n asserted");
    @(negedge clk_cfg);
    rst_cfg_n = 1'b0;
    cfg_clocks(20);
    rst_cfg_n = 1'b1;
    note("rst_cfg_n released");
    cfg_access(1'b0, ADDR_ID, '0, value, 1'b1);
    if (value !== ID_VALUE) fail($sformatf("ID reads %h in the first access after the register reset", value));
    cfg_expect(ADDR_CTRL, 32'd1, "rate-select flop kept");
    cfg_expect(ADDR_CREDIT_LIMIT, 32'd4, "credit limit register reset");
    cfg_expect(ADDR_CREDIT_LIMIT + 8'd12, 32'd12, "VNA limit register reset");
    cfg_expect(ADDR_RETRY_TIMEOUT, 32'd128, "retry timeout register reset");
    for (logic [7:0] a = ADDR_ERR_CRC; a <= ADDR_ERR_PROTO; a++) cfg_expect(a, 32'd0, "counter reset");
    cfg_expect(ADDR_STATUS, 32'h9, "link active at rate R");
    link_clocks(600);
    if (peer.errors_seen != 0) fail($sformatf("peer saw %0d errors across the register reset", peer.errors_seen));
    if (peer.far_inits != 0) fail("link re-initialized across the register reset");

    // link reset alone keeps the rate
    errors_before = peer.errors_seen;
    note("rst_lnk_n asserted in mode R");
    @(negedge clk_lnk_r);
    rst_lnk_n = 1'b0;
    void'(model.mark_lossy_open(0));
    void'(model.mark_lossy_open(1));
    check_quiet_now(1'b1, "rst_lnk_n");
    link_clocks(20);
    rst_lnk_n = 1'b1;
    note("rst_lnk_n released");
    wait_active();
    link_clocks(600);
    cfg_expect(ADDR_CTRL, 32'd1, "rate-select flop kept across the link reset");
    cfg_expect(ADDR_STATUS, 32'h9, "link active at rate R after the link reset");
    if (peer.errors_seen != errors_before)
      fail($sformatf("peer saw %0d errors after the link reset, so the rate moved", peer.errors_seen - errors_before));

    // register reset again, then back to mode F by a write in the first clock
    note("rst_cfg_n asserted in mode R");
    @(negedge clk_cfg);
    rst_cfg_n = 1'b0;
    cfg_clocks(20);
    peer.lenient = 1'b1;
    rst_cfg_n = 1'b1;
    note("rst_cfg_n released, CTRL written to 0 in the same clock");
    cfg_write_now(ADDR_CTRL, 32'd0);
    fork
      peer_follow(1'b0);
      cfg_expect_now(ADDR_CTRL, 32'd0, "CTRL written in the first clock after the register reset");
    join
    polls = 0;
    do begin
      cfg_read(ADDR_STATUS, value);
      polls++;
    end while (value[3] !== 1'b0 && polls < 100);
    if (value[3] !== 1'b0) fail("STATUS rate in use did not follow the first write after the register reset");
    link_clocks(400);
    peer.lenient = 1'b0;
    lines_before = model.lines_done[0] + model.lines_done[1];
    link_clocks(600);
    if (model.lines_done[0] + model.lines_done[1] == lines_before) fail("no traffic at rate F after the register reset");
    finish_traffic();
  endtask

  task automatic delivered_between(int direction, int first, int last, int expected, string what);
    int count = model.delivered_of(direction, first, last);
    if (count != expected) fail($sformatf("%s: %0d delivered, expected %0d", what, count, expected));
    else note($sformatf("%s: %0d delivered", what, count));
  endtask

  task automatic run_credits();
    int first;
    int last;
    int vna_count;
    int own_left;
    for (int p = 0; p < POOLS; p++) peer.hold_grant[p] = 1'b1;
    bring_up();
    staging_bursts();

    // exhaust each VN0 and VN1 pool with four grants
    for (int p = 0; p < 2 * CLASSES; p++) begin
      first = -1;
      for (int i = 0; i < 6; i++) begin
        last = mesh_message(p % CLASSES, 1'(p / CLASSES));
        if (first < 0) first = last;
      end
      peer.hold_grant[p] = 1'b0;
      while (peer.granted[p] == 0) link_clocks(1);
      peer.hold_grant[p] = 1'b1;
      link_clocks(200);
      delivered_between(0, first, last, 4, $sformatf("pool %0d with four credits", p));
      peer.hold_grant[p] = 1'b0;
      link_clocks(200);
      delivered_between(0, first, last, 6, $sformatf("pool %0d after more grants", p));
      peer.hold_grant[p] = 1'b1;
    end

    // VNA after the own pool runs dry
    own_left = peer.granted[0];
    first = -1;
    for (int i = 0; i < 18; i++) begin
      last = mesh_message(0, 1'b0);
      if (first < 0) first = last;
    end
    peer.hold_grant[VNA] = 1'b0;
    while (peer.granted[VNA] == 0) link_clocks(1);
    peer.hold_grant[VNA] = 1'b1;
    link_clocks(300);
    vna_count = 0;
    for (int s = first; s <= last; s++)
      if (model.state[0][s] == DONE && model.delivered_vna[0][s]) vna_count++;
    delivered_between(0, first, last, own_left + 12, $sformatf("HOM on VN0 with %0d own credits and twelve VNA", own_left));
    if (vna_count != 12) fail($sformatf("%0d HOM headers used VNA, expected 12", vna_count));
    for (int p = 0; p < POOLS; p++) peer.hold_grant[p] = 1'b0;
    drain();

    // a single pool returned and debited together
    note("SNP stream on one pool with two credits");
    peer.limit_local[1] = 2;
    for (int i = 0; i < 40; i++) void'(mesh_message(1, 1'b0));
    drain();
    peer.limit_local[1] = 4;

    // three-header flits, then one class at full rate
    note("three-header flits from the peer, then SNP alone");
    for (int i = 0; i < 8; i++)
      for (int c = 0; c < 3; c++) void'(peer.add_message(c, 1'(i % 2)));
    for (int i = 0; i < 30; i++) void'(peer.add_message(1, 1'(i % 2)));
    drain();

    // lines delayed behind their headers
    note("lines 40 mesh clocks behind their headers");
    tx_data_delay = 40;
    for (int i = 0; i < 12; i++) begin
      void'(mesh_message(3, 1'(i % 2)));
      void'(mesh_message(5, 1'(i % 2)));
      void'(mesh_message(i % 3, 1'b0));
    end
    drain();
    tx_data_delay = 0;

    // DRS held at the peer fills the transmit DRS region while NCB flows
    note("DRS held at the peer, NCB keeps flowing");
    peer.hold_class[3] = 1'b1;
    first = -1;
    for (int i = 0; i < 30; i++) void'(mesh_message(3, 1'(i % 2)));
    for (int i = 0; i < 30; i++) begin
      last = mesh_message(5, 1'(i % 2));
      if (first < 0) first = last;
    end
    link_clocks(1200);
    delivered_between(0, first, last, 30, "NCB with the DRS region full");
    peer.release_class(3);
    drain();

    // DRS held at the receive mesh port while NCB flows
    note("DRS held at the receive mesh port, NCB keeps flowing");
    rx_hold[3] = 1'b1;
    first = -1;
    for (int i = 0; i < 24; i++) void'(peer.add_message(3, 1'(i % 2)));
    for (int i = 0; i < 24; i++) begin
      last = peer.add_message(5, 1'(i % 2));
      if (first < 0) first = last;
    end
    link_clocks(1200);
    delivered_between(1, first, last, 24, "NCB with DRS held at the mesh port");
    rx_hold[3] = 1'b0;
    drain();
    urgent_returns();
    poison_per_line();
    finish_traffic();
  endtask

  // Headers of four classes offered with no credit. NCS must stop at 16, the 10 of its
  // region and STAGE_DEPTH in its stage. VNA is then granted three times, 12 at a time after
  // the staging FIFO drains, and the flits must carry as many headers as the heads, the
  // credits and the tokens allow, starting 3, 3, 3, 2 and 1.
  task automatic staging_bursts();
    int first;
    int last;
    int counts[CLASSES] = '{5, 5, 6, 0, 20, 0};
    int taken;
    note("headers of four classes into the stalled link, then three-header flits back to back");
    first = -1;
    for (int c = 0; c < CLASSES; c++)
      for (int i = 0; i < counts[c]; i++) begin
        last = mesh_message(c, 1'(i % 2));
        if (first < 0) first = last;
      end
    mesh_clocks(150);
    taken = 0;
    for (int s = first; s <= last; s++)
      if (header_class(model.header[0][s]) == 4 && model.state[0][s] != CREATED) taken++;
    if (taken != 16) fail($sformatf("the block took %0d NCS headers with the link stalled, expected 16", taken));
    else note("the block took 16 NCS headers with the link stalled");

    peer.check_picks = 1'b1;
    for (int round = 0; round < 3; round++) begin
      peer.picks_started = 1'b0;
      peer.hold_grant[VNA] = 1'b0;
      while (peer.granted[VNA] == 0) link_clocks(1);
      peer.hold_grant[VNA] = 1'b1;
      link_clocks(80);
      delivered_between(0, first, last, 12 * (round + 1), $sformatf("headers after VNA grant %0d", round + 1));
    end
    peer.check_picks = 1'b0;
    if (peer.granted[VNA] != 0) fail($sformatf("the block kept %0d VNA credits", peer.granted[VNA]));
    if (peer.short_picks > 0) note($sformatf("%0d flits carried fewer headers than allowed", peer.short_picks));
  endtask

  // Messages of one class from the peer held at the receive mesh port until the peer has no
  // credit of their pools, while the block streams lines, then taken again after 120 link
  // clocks and the offset. Returns the number of returns to the pool that the block inserted
  // between data flits.
  task automatic dry_while_streaming(int cls, bit vn, int pool, int offset, output longint inserted);
    rx_hold[cls] = 1'b1;
    for (int i = 0; i < 40; i++) void'(peer.add_message(cls, vn));
    for (int i = 0; i < 40; i++) begin
      void'(mesh_message(3, 1'(i % 2)));
      void'(mesh_message(5, 1'(i % 2)));
    end
    link_clocks(120 + offset);
    if (peer.credits[pool] != 0 || peer.credits[VNA] != 0)
      fail($sformatf("the peer still holds %0d credits of pool %0d and %0d of VNA", peer.credits[pool], pool,
                     peer.credits[VNA]));
    inserted = peer.inserted[pool];
    rx_hold[cls] = 1'b0;
    link_clocks(300);
    inserted = peer.inserted[pool] - inserted;
    drain();
  endtask

  // An urgent return that falls due in the clock in which a header flit leaves rides that
  // flit, and none is inserted. Header flits among data flits are at least four link clocks
  // apart, so the release is moved by 0, 2 and 4 link clocks and one of the three must
  // insert a return.
  int release_offsets[3] = '{0, 2, 4};

  // HOM on VN0 dries pool 0 and VNA, so both returns are urgent. NDR on VN1 with a limit of
  // 0 for pool 8 dries VNA alone, and a VNA return is then urgent because pool 8 is empty.
  task automatic urgent_returns();
    longint inserted;
    longint total;

    // pool 0 and VNA dry
    total = 0;
    foreach (release_offsets[i]) begin
      note($sformatf("pool 0 and VNA run dry at the peer while the block streams lines, release offset %0d",
                     release_offsets[i]));
      dry_while_streaming(0, 1'b0, 0, release_offsets[i], inserted);
      note($sformatf("credits: urgent VN0 pool 0 offset %0d: %0d inserted", release_offsets[i], inserted));
      total += inserted;
    end
    if (total == 0) fail("the block inserted no urgent return to pool 0 between data flits at any release offset");

    // VNA dry with pool 8 at 0
    total = 0;
    foreach (release_offsets[i]) begin
      note($sformatf("VNA runs dry at the peer with pool 8 at a limit of 0, release offset %0d", release_offsets[i]));
      cfg_write_reg(ADDR_CREDIT_LIMIT + 8'd8, 32'd0);
      for (int m = 0; m < 4; m++) void'(peer.add_message(2, 1'b1));
      drain();
      link_clocks(100);
      peer.limit_far[8] = 0;
      dry_while_streaming(2, 1'b1, VNA, release_offsets[i], inserted);
      note($sformatf("credits: urgent VNA pool %0d offset %0d: %0d inserted", VNA, release_offsets[i], inserted));
      total += inserted;
    end
    if (total == 0) fail("the block inserted no urgent return to VNA between data flits at any release offset");
    cfg_write_reg(ADDR_CREDIT_LIMIT + 8'd8, 32'd4);
    peer.limit_far[8] = 4;
  endtask

  // poisoned and clean lines of each data class back to back, counted in ERR_POISON
  task automatic poison_per_line();
    bit pattern[16] = '{1, 0, 0, 1, 1, 1, 0, 1, 0, 0, 0, 1, 1, 0, 1, 0};
    logic [31:0] count_before;
    logic [31:0] count_after;
    int poisoned = 0;
    note("poisoned and clean lines alternate");
    cfg_read(ADDR_ERR_POISON, count_before);
    for (int i = 0; i < 16; i++) begin
      void'(peer.add_message((i / 2 % 2 == 0) ? 3 : 5, 1'(i % 2), pattern[i]));
      void'(peer.add_message((i / 2 % 2 == 0) ? 5 : 3, 1'(i / 4 % 2), pattern[15 - i]));
      poisoned += int'(pattern[i]) + int'(pattern[15 - i]);
    end
    drain();
    cfg_clocks(20);
    cfg_read(ADDR_ERR_POISON, count_after);
    if (count_after - count_before != 32'(poisoned))
      fail($sformatf("ERR_POISON rose by %0d for %0d poisoned lines", count_after - count_before, poisoned));
  endtask

  task automatic change_rate(bit rate);
    logic [31:0] value;
    int polls;
    note($sformatf("rate select %0d", rate));
    peer.lenient = 1'b1;
    cfg_write_reg(ADDR_CTRL, 32'(rate));
    fork
      peer_follow(rate);
      begin
        cfg_write_reg(ADDR_RETRY_TIMEOUT, rate ? 32'd200 : 32'd128);
        cfg_expect(ADDR_RETRY_TIMEOUT, rate ? 32'd200 : 32'd128, "write during the rate change");
      end
    join
    polls = 0;
    do begin
      cfg_read(ADDR_STATUS, value);
      polls++;
    end while (value[3] !== rate && polls < 100);
    if (value[3] !== rate) fail("STATUS rate in use did not follow CTRL");
    link_clocks(400);
    peer.lenient = 1'b0;
    note($sformatf("rate %0d settled, peer saw %0d errors so far", rate, peer.errors_seen));
  endtask

  task automatic run_rate();
    longint lines_before;
    bring_up();
    start_traffic();
    link_clocks(500);
    change_rate(1'b1);
    lines_before = model.lines_done[0] + model.lines_done[1];
    link_clocks(600);
    if (model.lines_done[0] + model.lines_done[1] == lines_before) fail("no traffic at rate R");
    change_rate(1'b0);
    lines_before = model.lines_done[0] + model.lines_done[1];
    link_clocks(600);
    if (model.lines_done[0] + model.lines_done[1] == lines_before) fail("no traffic back at rate F");
    finish_traffic();
  endtask

  // Values that set and clear every bit of a field between them, from either reset value
  localparam logic [31:0] LIMIT_ODD = 32'h15;
  localparam logic [31:0] LIMIT_EVEN = 32'h0A;
  localparam logic [31:0] TIMEOUT_EVEN = 32'h2AA;
  localparam logic [31:0] TIMEOUT_ODD = 32'h155;
  localparam int RETRY_TIMEOUT_WRITTEN = 32'h155;

  // limits left for the rest of the registers run, within 21 for each class
  localparam int LIMIT_POOL_1 = 3;
  localparam int LIMIT_POOL_7 = 5;

  task automatic first_writes();
    // credit limits after a register reset
    note("credit limits from the first clock after a register reset");
    write_after_release(CFG_RESET, ADDR_CREDIT_LIMIT, LIMIT_ODD, LIMIT_ODD);
    cfg_write_now(ADDR_CREDIT_LIMIT, LIMIT_EVEN);
    cfg_expect_now(ADDR_CREDIT_LIMIT, LIMIT_EVEN, "write then read at once");
    cfg_write_now(ADDR_CREDIT_LIMIT, 32'hFFFFFFE0 | LIMIT_ODD);
    cfg_write_now(ADDR_CREDIT_LIMIT, LIMIT_EVEN);
    cfg_expect_now(ADDR_CREDIT_LIMIT, LIMIT_EVEN, "second of two writes to one register");
    for (int p = 1; p < POOLS; p++) cfg_write_now(ADDR_CREDIT_LIMIT + 8'(p), LIMIT_ODD);
    for (int p = 1; p < POOLS; p++) cfg_expect_now(ADDR_CREDIT_LIMIT + 8'(p), LIMIT_ODD, "credit limits back to back");
    for (int p = 1; p < POOLS; p++) cfg_write_now(ADDR_CREDIT_LIMIT + 8'(p), LIMIT_EVEN);
    for (int p = 1; p < POOLS; p++) cfg_expect_now(ADDR_CREDIT_LIMIT + 8'(p), LIMIT_EVEN, "credit limits back to back");

    // retry timeout after a link reset, then writes to three groups back to back
    note("retry timeout from the first clock after a link reset");
    write_after_release(LINK_RESET, ADDR_RETRY_TIMEOUT, 32'hFFFFFC00 | TIMEOUT_EVEN, TIMEOUT_EVEN);
    cfg_write_now(ADDR_RETRY_TIMEOUT, TIMEOUT_ODD);
    cfg_write_now(ADDR_CREDIT_LIMIT + 8'd1, 32'(LIMIT_POOL_1));
    cfg_write_now(ADDR_ERR_CRC, 32'hFFFFFFFF);
    cfg_write_now(ADDR_CREDIT_LIMIT + 8'd7, 32'(LIMIT_POOL_7));
    cfg_expect_now(ADDR_RETRY_TIMEOUT, TIMEOUT_ODD, "retry timeout among back-to-back writes");
    cfg_expect_now(ADDR_CREDIT_LIMIT + 8'd1, 32'(LIMIT_POOL_1), "credit limit among back-to-back writes");
    cfg_expect_now(ADDR_CREDIT_LIMIT + 8'd7, 32'(LIMIT_POOL_7), "credit limit among back-to-back writes");
    for (int p = 0; p < POOLS; p++)
      if (p != 1 && p != 7) cfg_write_now(ADDR_CREDIT_LIMIT + 8'(p), p == VNA ? 32'd12 : 32'd4);
    for (int p = 0; p < POOLS; p++) begin
      peer.limit_far[p] = p == VNA ? 12 : 4;
      if (p == 1) peer.limit_far[p] = LIMIT_POOL_1;
      if (p == 7) peer.limit_far[p] = LIMIT_POOL_7;
      peer.limit_local[p] = peer.limit_far[p];
      cfg_expect_now(ADDR_CREDIT_LIMIT + 8'(p), 32'(peer.limit_far[p]), "credit limit for the link");
    end
    cfg_expect_now(ADDR_RETRY_TIMEOUT, TIMEOUT_ODD, "retry timeout for the link");

    // rate select after a mesh reset
    note("rate select from the first clock after a mesh reset");
    write_after_release(MESH_RESET, ADDR_CTRL, 32'hFFFFFFFF, 32'd1);
    peer_follow(1'b1);
    cfg_clocks(10);
    cfg_expect(ADDR_STATUS, 32'h8, "STATUS rate in use after the first write");
    cfg_write_reg(ADDR_CTRL, 32'd0);
    cfg_expect_now(ADDR_CTRL, 32'd0, "CTRL cleared");
    peer_follow(1'b0);
    cfg_clocks(10);
    cfg_expect(ADDR_STATUS, 32'h0, "STATUS rate in use cleared");
  endtask

  // The block repeats an unanswered retry request after RETRY_TIMEOUT link clocks. The
  // interval is measured at the pins, where a request waits at most for a header-flit slot.
  localparam int RETRY_SLOT_WAIT = 4;

  task automatic check_retry_interval(int timeout);
    int count = 0;
    while (retry_intervals.size() == 0 && count < 3 * timeout) begin
      link_clocks(1);
      count++;
    end
    if (retry_intervals.size() == 0) fail("the block did not repeat its retry request");
    else if (retry_intervals[0] < timeout || retry_intervals[0] > timeout + RETRY_SLOT_WAIT)
      fail($sformatf("retry request repeated after %0d link clocks, RETRY_TIMEOUT is %0d", retry_intervals[0], timeout));
    else note($sformatf("retry request repeated after %0d link clocks", retry_intervals[0]));
  endtask

  task automatic run_registers();
    logic [7:0] unmapped[12] = '{8'h04, 8'h05, 8'h06, 8'h07, 8'h0E, 8'h0F, 8'h1D, 8'h1F, 8'h20, 8'h7F, 8'h80, 8'hFF};
    logic [7:0] link_counters[4] = '{ADDR_ERR_CRC, ADDR_ERR_RETRY, ADDR_ERR_REPLAY, ADDR_ERR_PROTO};
    logic [31:0] value;
    int polls;
    bit seen_bit;

    // reset values with the link still in INIT
    note("reset values");
    cfg_expect(ADDR_ID, ID_VALUE, "ID");
    cfg_expect(ADDR_CTRL, 32'd0, "CTRL reset");
    cfg_expect(ADDR_STATUS, 32'd0, "STATUS before the link starts");
    cfg_expect(ADDR_RETRY_TIMEOUT, 32'd128, "RETRY_TIMEOUT reset");
    for (logic [7:0] a = ADDR_ERR_CRC; a <= ADDR_ERR_PROTO; a++) cfg_expect(a, 32'd0, "counter reset");
    for (int p = 0; p < POOLS; p++) cfg_expect(ADDR_CREDIT_LIMIT + 8'(p), p == VNA ? 32'd12 : 32'd4, "credit limit reset");
    foreach (unmapped[i]) cfg_expect(unmapped[i], 32'd0, "unmapped read");

    // write and read back
    note("write and read back");
    cfg_write_reg(ADDR_ID, 32'h12345678);
    cfg_expect(ADDR_ID, ID_VALUE, "ID ignores writes");
    cfg_write_reg(ADDR_STATUS, 32'hFFFFFFFF);
    cfg_expect(ADDR_STATUS, 32'd0, "STATUS ignores writes");
    cfg_write_reg(ADDR_RETRY_TIMEOUT, 32'hFFFFFFFF);
    cfg_expect(ADDR_RETRY_TIMEOUT, 32'h3FF, "RETRY_TIMEOUT field");
    cfg_write_reg(ADDR_RETRY_TIMEOUT, 32'h155);
    cfg_expect(ADDR_RETRY_TIMEOUT, 32'h155, "RETRY_TIMEOUT");
    cfg_write_reg(ADDR_RETRY_TIMEOUT, 32'd128);
    for (int p = 0; p < POOLS; p++) begin
      cfg_write_reg(ADDR_CREDIT_LIMIT + 8'(p), 32'hFFFFFFE0 | 32'(p + 3));
      cfg_expect(ADDR_CREDIT_LIMIT + 8'(p), 32'(p + 3), "credit limit");
    end
    cfg_write_reg(ADDR_CREDIT_LIMIT + 8'd5, 32'hFFFFFFFF);
    cfg_expect(ADDR_CREDIT_LIMIT + 8'd5, 32'h1F, "credit limit field");
    for (int p = 0; p < POOLS; p++) cfg_write_reg(ADDR_CREDIT_LIMIT + 8'(p), p == VNA ? 32'd12 : 32'd4);
    foreach (unmapped[i]) begin
      cfg_write_reg(unmapped[i], 32'hFFFFFFFF);
      cfg_expect(unmapped[i], 32'd0, "unmapped write ignored");
    end
    cfg_expect(ADDR_CTRL, 32'd0, "CTRL after unmapped writes");
    cfg_expect(ADDR_RETRY_TIMEOUT, 32'd128, "RETRY_TIMEOUT after unmapped writes");

    // rate select and rate in use
    cfg_write_reg(ADDR_CTRL, 32'hFFFFFFFE);
    cfg_expect(ADDR_CTRL, 32'd0, "CTRL bit 0 only");
    cfg_write_reg(ADDR_CTRL, 32'd1);
    peer_follow(1'b1);
    cfg_expect(ADDR_CTRL, 32'd1, "CTRL");
    cfg_clocks(10);
    cfg_expect(ADDR_STATUS, 32'h8, "STATUS rate in use R");
    cfg_write_reg(ADDR_CTRL, 32'd0);
    peer_follow(1'b0);
    cfg_clocks(10);
    cfg_expect(ADDR_STATUS, 32'h0, "STATUS rate in use F");

    // writes in the first clock after each reset, every field bit set and cleared
    first_writes();

    // counters over a short error run
    bring_up();
    wait_granted();
    cfg_expect(ADDR_STATUS, 32'h1, "STATUS link active");
    note("error run");
    for (int i = 0; i < 3; i++) begin
      void'(peer.add_message(0, 1'b0));
      void'(peer.add_message(3, 1'b1));
      inject(1'b1, HEADER_FLIT, "a header flit to the block");
    end
    for (int i = 0; i < 2; i++) begin
      void'(mesh_message(1, 1'b0));
      inject(1'b0, HEADER_FLIT, "a header flit from the block");
    end
    void'(peer.add_message(3, 1'b0, 1'b1));
    void'(peer.add_message(5, 1'b1, 1'b1));
    drain();
    peer.inject_bad_ack = 1'b1;
    link_clocks(20);
    peer.inject_bad_retry = 1'b1;
    link_clocks(20);
    peer.inject_bad_grant = 2;
    link_clocks(60);
    cfg_clocks(20);
    cfg_expect(ADDR_ERR_CRC, 32'd3, "ERR_CRC");
    cfg_expect(ADDR_ERR_RETRY, 32'd3, "ERR_RETRY");
    cfg_expect(ADDR_ERR_REPLAY, 32'd2, "ERR_REPLAY");
    cfg_expect(ADDR_ERR_LOST, 32'd0, "ERR_LOST");
    cfg_expect(ADDR_ERR_POISON, 32'd2, "ERR_POISON");
    cfg_expect(ADDR_ERR_PROTO, 32'd3, "ERR_PROTO");
    for (logic [7:0] a = ADDR_ERR_LOST; a <= ADDR_ERR_POISON; a++) begin
      cfg_write_reg(a, 32'd0);
      cfg_clocks(12);
      cfg_expect(a, 32'd0, "counter cleared by a write");
    end

    // the link counters, kept by a mesh reset, cleared from the first clock after it
    note("link counters cleared from the first clock after a mesh reset");
    write_after_release(MESH_RESET, ADDR_ERR_CRC, 32'hFFFFFFFF, 32'd0, 1'b0);
    cfg_write_now(ADDR_ERR_RETRY, 32'd0);
    cfg_write_now(ADDR_ERR_REPLAY, 32'hFFFFFFFF);
    cfg_write_now(ADDR_ERR_PROTO, 32'd0);
    cfg_clocks(12);
    foreach (link_counters[i]) cfg_expect(link_counters[i], 32'd0, "counter cleared by a write after the mesh reset");

    // STATUS bit 1: the block waits for a replay that the peer holds back
    note("receiver in RETRY_WAIT");
    retry_intervals.delete();
    retry_request_clock = -1;
    peer.ignore_retry = 1'b1;
    void'(peer.add_message(0, 1'b0));
    peer.corrupt_out[HEADER_FLIT]++;
    seen_bit = 1'b0;
    polls = 0;
    do begin
      cfg_read(ADDR_STATUS, value);
      if (value[1]) seen_bit = 1'b1;
      polls++;
    end while (!seen_bit && polls < 40);
    if (!seen_bit) fail("STATUS bit 1 never showed RETRY_WAIT");
    check_retry_interval(RETRY_TIMEOUT_WRITTEN);
    peer.ignore_retry = 1'b0;
    link_clocks(400);
    cfg_expect(ADDR_STATUS, 32'h1, "STATUS after the replay");

    // STATUS bit 2: a long replay after a late retry request
    note("replay in progress");
    peer.retry_delay = 250;
    tx_feed = 1'b1;
    link_clocks(100);
    peer.corrupt_in[HEADER_FLIT]++;
    polls = 0;
    while (!peer.retry_wait && polls < 1000) begin
      link_clocks(1);
      polls++;
    end
    link_clocks(200);
    seen_bit = 1'b0;
    polls = 0;
    do begin
      cfg_read(ADDR_STATUS, value);
      if (value[2]) seen_bit = 1'b1;
      polls++;
    end while (!seen_bit && polls < 30);
    if (!seen_bit) fail("STATUS bit 2 never showed a replay");
    peer.retry_delay = 0;
    finish_traffic();
  endtask

  // Flits that the block had picked but not yet sent when the peer re-initializes. The
  // transmit path is budgeted at three link clocks from the pick to the pins plus one clock
  // held for a flit committed to the output, so at most four such flits are inside it.
  localparam int TX_PIPELINE_FLITS = 4;

  task automatic run_peer_init();
    logic [31:0] value;
    longint ack_at_init;
    longint lost_low;
    int unsent;
    int unseen_lost;
    peer_weights = '{30, 10, 10, 20, 10, 20};
    bring_up();
    start_traffic();
    rx_hold[0] = 1'b1;
    free_grant_pools = '{0, 6, VNA};
    check_free_grants = 1'b1;
    link_clocks(800);
    note($sformatf("block holds %0d HOM headers for the mesh port", model.held_count(1, 0) + model.held_count(1, 6) +
                                                                  model.held_count(1, VNA)));
    ack_at_init = peer.ack_sent_last;
    void'(model.mark_lossy_on_link(0));
    unsent = model.mark_lossy_unsent(0, TX_PIPELINE_FLITS);
    note($sformatf("%0d messages taken on the mesh port and not yet on the link may be dropped", unsent));
    peer.reinitialize();
    wait_active();
    link_clocks(600);

    // ERR_LOST counts the unacknowledged flits and the few still inside the block
    lost_low = peer.far_sequenced_before_init - ack_at_init;
    check_free_grants = 1'b0;
    rx_hold[0] = 1'b0;
    cfg_read(ADDR_ERR_LOST, value);
    if (longint'(value) < lost_low || longint'(value) > lost_low + longint'(TX_PIPELINE_FLITS))
      fail($sformatf("ERR_LOST is %0d, expected %0d to %0d", value, lost_low, lost_low + longint'(TX_PIPELINE_FLITS)));
    else note($sformatf("ERR_LOST %0d with %0d flits unacknowledged", value, lost_low));
    link_clocks(600);
    finish_traffic();

    // every message lost off the link rode one of the dropped flits, at most three a flit
    unseen_lost = model.lost_unseen(0);
    if (longint'(unseen_lost) > 3 * (longint'(value) - lost_low))
      fail($sformatf("%0d messages lost that never reached the link, more than %0d dropped flits can hold",
                     unseen_lost, longint'(value) - lost_low));
    else note($sformatf("%0d messages lost that never reached the link", unseen_lost));
  endtask

  task automatic run_window();
    int stuck;
    longint accepted;
    tx_weights = '{25, 15, 15, 15, 15, 15};
    tx_backlog = 24;
    bring_up();
    start_traffic();
    link_clocks(300);
    note("acknowledges withheld");
    peer.set_hold_ack(1'b1);
    stuck = 0;
    accepted = peer.rx_accepted;
    while (stuck < 150 && link_clock < 100000) begin
      link_clocks(1);
      if (peer.rx_accepted == accepted) stuck++;
      else stuck = 0;
      accepted = peer.rx_accepted;
    end
    note($sformatf("block stopped with %0d flits outstanding", peer.rx_accepted - peer.held_ack_count));
    if (peer.rx_accepted - peer.held_ack_count != longint'(WINDOW))
      fail($sformatf("block stopped at %0d outstanding flits, expected %0d", peer.rx_accepted - peer.held_ack_count, WINDOW));
    peer.hold_ack = 1'b0;
    note("acknowledges released");
    link_clocks(500);
    finish_traffic();
  endtask

  // ---------------------------------------------------------------------

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    $timeformat(-9, 3, " ns", 0);
    model = new();
    peer = new("peer", model, 1);
    $display("run %s, link period %0.4f ns", test_name, period_f);
    reset_all();
    case (test_name)
      "workload": run_workload();
      "burst": run_burst();
      "ack": run_ack();
      "crc": run_crc();
      "reset_link": run_reset_link();
      "reset_mesh": run_reset_mesh();
      "reset_cfg": run_reset_cfg();
      "credits": run_credits();
      "rate": run_rate();
      "registers": run_registers();
      "peer_init": run_peer_init();
      "window": run_window();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
