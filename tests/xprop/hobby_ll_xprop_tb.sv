// Unknown control outputs after reset
module hobby_ll_xprop_tb;
  import hll_pkg::*;

  localparam int CONTROLS = 12;

  logic clk_lnk_f = 1'b0;
  logic clk_lnk_r = 1'b0;
  logic clk_mesh = 1'b0;
  logic clk_cfg = 1'b0;
  logic rst_lnk_n = 1'b0;
  logic rst_mesh_n = 1'b0;
  logic rst_cfg_n = 1'b0;

  always #(444.45ps) clk_lnk_f = ~clk_lnk_f;
  always #(666.65ps) clk_lnk_r = ~clk_lnk_r;
  always #(500ps) clk_mesh = ~clk_mesh;
  always #(2500ps) clk_cfg = ~clk_cfg;

  logic phy_valid;
  logic [FLIT_W-1:0] phy_flit;
  logic rx_hdr_valid;
  logic [HDR_W-1:0] rx_hdr;
  logic rx_data_valid;
  logic [BEAT_W-1:0] rx_data;
  logic rx_data_poison;
  logic [NUM_CLASSES-1:0] tx_hdr_ready;
  logic tx_data_ready;
  logic tx_hdr_valid = 1'b0;
  logic [HDR_W-1:0] tx_hdr = '0;
  logic tx_data_valid = 1'b0;
  logic [BEAT_W-1:0] tx_data = '0;
  logic cfg_req = 1'b0;
  logic cfg_write = 1'b0;
  logic [7:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic cfg_ack;
  logic [31:0] cfg_rdata;
  logic [15:0] scan_out;

  // The block's own flits come back to it, so it initializes against itself
  hobby_ll dut (
    .clk_lnk_f           (clk_lnk_f),
    .clk_lnk_r           (clk_lnk_r),
    .rst_lnk_n           (rst_lnk_n),
    .clk_mesh            (clk_mesh),
    .rst_mesh_n          (rst_mesh_n),
    .clk_cfg             (clk_cfg),
    .rst_cfg_n           (rst_cfg_n),
    .phy_rx_valid        (phy_valid === 1'b1),
    .phy_rx_flit         (phy_flit),
    .phy_tx_valid        (phy_valid),
    .phy_tx_flit         (phy_flit),
    .mesh_rx_hdr_valid   (rx_hdr_valid),
    .mesh_rx_hdr         (rx_hdr),
    .mesh_rx_hdr_ready   ({NUM_CLASSES{1'b1}}),
    .mesh_rx_data_valid  (rx_data_valid),
    .mesh_rx_data        (rx_data),
    .mesh_rx_data_poison (rx_data_poison),
    .mesh_rx_data_ready  (1'b1),
    .mesh_tx_hdr_valid   (tx_hdr_valid),
    .mesh_tx_hdr         (tx_hdr),
    .mesh_tx_hdr_ready   (tx_hdr_ready),
    .mesh_tx_data_valid  (tx_data_valid),
    .mesh_tx_data        (tx_data),
    .mesh_tx_data_ready  (tx_data_ready),
    .cfg_req             (cfg_req),
    .cfg_write           (cfg_write),
    .cfg_addr            (cfg_addr),
    .cfg_wdata           (cfg_wdata),
    .cfg_ack             (cfg_ack),
    .cfg_rdata           (cfg_rdata),
    .test_mode           (1'b0),
    .scan_en             (1'b0),
    .clk_scan            (1'b0),
    .scan_in             (16'h0),
    .scan_out            (scan_out)
  );

  logic [CONTROLS-1:0] controls;
  string names [CONTROLS] = '{"phy_tx_valid", "mesh_rx_hdr_valid", "mesh_rx_data_valid", "mesh_rx_data_poison",
                              "mesh_tx_hdr_ready[0]", "mesh_tx_hdr_ready[1]", "mesh_tx_hdr_ready[2]",
                              "mesh_tx_hdr_ready[3]", "mesh_tx_hdr_ready[4]", "mesh_tx_hdr_ready[5]",
                              "mesh_tx_data_ready", "cfg_ack"};
  assign controls = {cfg_ack, tx_data_ready, tx_hdr_ready, rx_data_poison, rx_data_valid, rx_hdr_valid, phy_valid};

  // Count unknown samples of each output while checking is on
  logic checking = 1'b0;
  int unknown [CONTROLS];
  realtime first_unknown [CONTROLS];
  int samples = 0;
  int headers = 0;
  int beats = 0;

  // Count what the block delivers, to show that traffic ran
  always @(posedge clk_mesh) begin
    if (rx_hdr_valid === 1'b1) headers++;
    if (rx_data_valid === 1'b1) beats++;
  end

  always #(50ps) begin
    if (checking) begin
      samples++;
      for (int i = 0; i < CONTROLS; i++) begin
        if ($isunknown(controls[i])) begin
          if (unknown[i] == 0) first_unknown[i] = $realtime;
          unknown[i]++;
        end
      end
    end
  end

  task automatic cfg_access(bit write, logic [7:0] addr, logic [31:0] wdata);
    int wait_clocks;
    @(negedge clk_cfg);
    cfg_write = write;
    cfg_addr = addr;
    cfg_wdata = wdata;
    cfg_req = 1'b1;
    wait_clocks = 0;
    do begin
      @(negedge clk_cfg);
      wait_clocks++;
    end while (cfg_ack !== 1'b1 && wait_clocks < 50);
    cfg_req = 1'b0;
    wait_clocks = 0;
    do begin
      @(negedge clk_cfg);
      wait_clocks++;
    end while (cfg_ack !== 1'b0 && wait_clocks < 50);
  endtask

  // Offer one message of each class, a line with each DRS and NCB header
  task automatic offer_traffic();
    for (int class_code = 0; class_code < NUM_CLASSES; class_code++) begin
      @(negedge clk_mesh);
      tx_hdr = {3'(class_code), 1'b0, 1'b0, 43'(class_code + 1)};
      tx_hdr_valid = 1'b1;
      #(1ps);
      while (tx_hdr_ready[class_code] !== 1'b1) @(negedge clk_mesh);
      @(negedge clk_mesh);
      tx_hdr_valid = 1'b0;
      if (class_code == 3 || class_code == 5) begin
        for (int beat = 0; beat < 2; beat++) begin
          tx_data = {8{32'(class_code * 2 + beat)}};
          tx_data_valid = 1'b1;
          #(1ps);
          while (tx_data_ready !== 1'b1) @(negedge clk_mesh);
          @(negedge clk_mesh);
          tx_data_valid = 1'b0;
        end
      end
    end
  endtask

  initial begin
    int failures;
    $timeformat(-9, 1, " ns", 10);
    for (int i = 0; i < CONTROLS; i++) unknown[i] = 0;

    // Hold every reset with the clocks running, then release them
    repeat (20) @(posedge clk_cfg);
    checking = 1'b1;
    $display("xprop: checking from %t, resets held", $realtime);
    repeat (4) @(posedge clk_cfg);
    rst_cfg_n = 1'b1;
    rst_mesh_n = 1'b1;
    rst_lnk_n = 1'b1;
    $display("xprop: resets released at %t", $realtime);

    // Run a register access and a little traffic
    repeat (200) @(posedge clk_lnk_f);
    cfg_access(1'b0, 8'h00, '0);
    cfg_access(1'b1, 8'h03, 32'd128);
    cfg_access(1'b0, 8'h02, '0);
    $display("xprop: register accesses done at %t, STATUS %h", $realtime, cfg_rdata);
    fork
      offer_traffic();
      repeat (4000) @(posedge clk_lnk_f);
    join_any
    disable fork;
    repeat (500) @(posedge clk_lnk_f);
    checking = 1'b0;
    $display("xprop: %0d headers and %0d beats delivered on the receive mesh port", headers, beats);

    failures = 0;
    for (int i = 0; i < CONTROLS; i++) begin
      if (unknown[i] != 0) begin
        $display("xprop: %s unknown in %0d of %0d samples, first at %t", names[i], unknown[i], samples,
                 first_unknown[i]);
        failures++;
      end
    end
    $display("xprop: %0d control outputs sampled %0d times each, %0d ever unknown", CONTROLS, samples, failures);
    if (samples == 0 || failures != 0) begin
      $display("XPROP FAIL");
      $error("control outputs unknown after reset");
    end else begin
      $display("XPROP PASS");
    end
    $finish;
  end

endmodule
