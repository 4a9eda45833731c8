// Scan shift through every chain
module hobby_ll_scan_tb;

  localparam int CHAINS = 16;
  localparam realtime PERIOD = 10ns;

  int bound;
  int flops;
  int seed;
  logic clk_scan = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  hobby_ll dut (
    .clk_lnk_f           (1'b0),
    .clk_lnk_r           (1'b0),
    .rst_lnk_n           (1'b1),
    .clk_mesh            (1'b0),
    .rst_mesh_n          (1'b1),
    .clk_cfg             (1'b0),
    .rst_cfg_n           (1'b1),
    .phy_rx_valid        (1'b0),
    .phy_rx_flit         ('0),
    .phy_tx_valid        (),
    .phy_tx_flit         (),
    .mesh_rx_hdr_valid   (),
    .mesh_rx_hdr         (),
    .mesh_rx_hdr_ready   ('0),
    .mesh_rx_data_valid  (),
    .mesh_rx_data        (),
    .mesh_rx_data_poison (),
    .mesh_rx_data_ready  (1'b0),
    .mesh_tx_hdr_valid   (1'b0),
    .mesh_tx_hdr         ('0),
    .mesh_tx_hdr_ready   (),
    .mesh_tx_data_valid  (1'b0),
    .mesh_tx_data        ('0),
    .mesh_tx_data_ready  (),
    .cfg_req             (1'b0),
    .cfg_write           (1'b0),
    .cfg_addr            ('0),
    .cfg_wdata           ('0),
    .cfg_ack             (),
    .cfg_rdata           (),
    .test_mode           (1'b1),
    .scan_en             (1'b1),
    .clk_scan            (clk_scan),
    .scan_in             (scan_in),
    .scan_out            (scan_out)
  );

  // Present one bit to every chain, note what the chains put out just before the edge, and shift
  task automatic shift(input logic [CHAINS-1:0] bits, output logic [CHAINS-1:0] sample);
    scan_in = bits;
    #(PERIOD / 2 - 1ns);
    sample = scan_out;
    #(1ns);
    clk_scan = 1'b1;
    #(PERIOD / 2);
    clk_scan = 1'b0;
  endtask

  logic [CHAINS-1:0] pattern [];
  logic [CHAINS-1:0] seen [];
  logic [CHAINS-1:0] ignored;
  int length [CHAINS];
  int failures;
  int total;
  int shortest;
  int longest;

  initial begin
    if (!$value$plusargs("bound=%d", bound) || !$value$plusargs("flops=%d", flops)) begin
      $display("SCAN FAIL: +bound and +flops must be given");
      $error("missing plusargs");
      $finish;
    end
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    $display("scan: 16 chains, up to %0d flops each, %0d scan flops in the netlist", bound, flops);

    // Fill every chain with zeros, so that no unknown is left
    scan_in = '0;
    for (int cycle = 0; cycle < bound; cycle++) shift('0, ignored);
    $display("scan: filled with zeros after %0d shifts", bound);

    // Shift a one and then random bits, twice the bound in all
    pattern = new[2 * bound];
    seen = new[2 * bound];
    for (int cycle = 0; cycle < 2 * bound; cycle++) begin
      pattern[cycle] = (cycle == 0) ? '1 : CHAINS'($urandom);
      shift(pattern[cycle], seen[cycle]);
    end

    // Find each chain's length from the first bit, then match the rest of the pattern
    failures = 0;
    total = 0;
    shortest = bound;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int mismatches;
      logic polarity;
      length[chain] = -1;
      polarity = seen[0][chain];
      if ($isunknown(polarity)) begin
        $display("scan: chain %0d puts out an unknown after the zero fill", chain);
        failures++;
        continue;
      end
      for (int cycle = 1; cycle < 2 * bound && length[chain] < 0; cycle++) begin
        if (seen[cycle][chain] !== polarity) length[chain] = cycle;
      end
      if (length[chain] < 0) begin
        $display("scan: chain %0d shows no pattern within %0d shifts", chain, 2 * bound);
        failures++;
        continue;
      end
      mismatches = 0;
      for (int cycle = length[chain]; cycle < 2 * bound; cycle++) begin
        if (seen[cycle][chain] !== (pattern[cycle - length[chain]][chain] ^ polarity)) mismatches++;
      end
      $display("scan: chain %0d length %0d, %s, %0d of %0d pattern bits wrong", chain, length[chain],
               polarity ? "inverting" : "not inverting", mismatches, 2 * bound - length[chain]);
      if (mismatches != 0) failures++;
      total += length[chain];
      if (length[chain] < shortest) shortest = length[chain];
      if (length[chain] > longest) longest = length[chain];
    end

    // Judge the balance and the count of flops on the chains
    if (failures == 0) begin
      $display("scan: lengths %0d to %0d, spread %.1f%%, %0d flops on the chains", shortest, longest,
               100.0 * (longest - shortest) / longest, total);
      if ((longest - shortest) * 10 > longest) begin
        $display("scan: chain lengths differ by more than 10%%");
        failures++;
      end
      if (total != flops) begin
        $display("scan: the chains hold %0d flops, the netlist %0d", total, flops);
        failures++;
      end
    end
    if (failures == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL: %0d faults", failures);
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
