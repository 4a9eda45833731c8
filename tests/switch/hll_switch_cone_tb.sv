// Link clock switch cone with layout delays
module hll_switch_cone_tb;

  timeunit 1ns;
  timeprecision 10fs;

  localparam realtime HALF_R = 666.65ps;
  localparam realtime RATE_TOLERANCE = 50ps;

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
  logic rst_n = 1'b0;
  logic select_r = 1'b0;
  logic clk_out;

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

  hll_switch_cone u_cone (
    .clk_lnk_f (clk_lnk_f),
    .clk_lnk_r (clk_lnk_r),
    .clk_scan  (1'b0),
    .rst_cfg_n (rst_n),
    .rst_lnk_n (rst_n),
    .test_mode (1'b0),
    .select_r  (select_r),
    .clk_out   (clk_out)
  );

  // Measure every high and low phase of the switch output once reset is released
  realtime last_edge = -1;
  realtime last_high = 0;
  realtime shortest_high = 1s;
  realtime shortest_low = 1s;
  int phases = 0;
  int short_phases = 0;
  int errors = 0;

  always @(clk_out) begin
    if (rst_n === 1'b1 && last_edge >= 0) begin
      realtime width;
      width = $realtime - last_edge;
      phases++;
      if (clk_out === 1'b0) last_high = width;
      if (clk_out === 1'b0 && width < shortest_high) shortest_high = width;
      if (clk_out === 1'b1 && width < shortest_low) shortest_low = width;
      if (width < shortest || $isunknown(clk_out)) begin
        short_phases++;
        if (short_phases <= 5) begin
          $display("switch: cone %s phase of %.1f ps ending at %t",
                   clk_out === 1'b0 ? "high" : (clk_out === 1'b1 ? "low" : "unknown"), width / 1ps, $realtime);
        end
      end
    end
    last_edge = (rst_n === 1'b1) ? $realtime : -1;
  end

  // Check that the output runs at the selected rate, from the width of its last high phase
  int rate_misses = 0;

  task automatic expect_rate(bit rate);
    realtime expected;
    expected = rate ? HALF_R : half_f;
    if (last_high < expected - RATE_TOLERANCE || last_high > expected + RATE_TOLERANCE) begin
      rate_misses++;
      errors++;
      if (rate_misses <= 5) begin
        $display("ERROR: last high phase of %.1f ps at %t after selecting rate %b", last_high / 1ps, $realtime, rate);
      end
    end
  endtask

  initial begin
    $timeformat(-9, 3, " ns", 12);
    if (!$value$plusargs("switches=%d", switches)) switches = 200;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));

    // Release reset 200 ps or more away from every edge of both clocks, to keep recovery checks quiet
    #100.2ns;
    rst_n = 1'b1;
    $display("switch: reset released at %t, %0d switches to run", $realtime, switches);
    #50ns;
    expect_rate(1'b0);

    // Switch at random times and phases of both clocks
    for (int change = 1; change <= switches; change++) begin
      stretch_f = 1ps * $urandom_range(1, $rtoi(link_f_period_ps));
      stretch_r = 1ps * $urandom_range(1, 1333);
      #(1ps * $urandom_range(0, 20000));
      select_r = change % 2;
      #(1ps * $urandom_range(30000, 60000));
      expect_rate(change % 2);
      if (change % 50 == 0) $display("switch: %0d switches by %t", change, $realtime);
    end

    $display("switch: cone %0d phases, shortest high %.1f ps, shortest low %.1f ps, %0d under %.1f ps, %0d rate misses",
             phases, shortest_high / 1ps, shortest_low / 1ps, short_phases, shortest / 1ps, rate_misses);
    if (short_phases != 0 || phases == 0) errors++;
    if (errors == 0) begin
      $display("SWITCH PASS");
    end else begin
      $display("SWITCH FAIL: %0d errors", errors);
      $error("clock switch cone test failed");
    end
    $finish;
  end

endmodule
