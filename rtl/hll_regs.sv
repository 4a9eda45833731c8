// Register block
module hll_regs
  import hll_pkg::*;
(
  // register domain
  input  logic                          clk_cfg,
  input  logic                          cfg_rst_n,
  input  logic                          cfg_both_rst_n,

  // link domain
  input  logic                          clk_lnk,
  // The link counters and shadows reset only with both domains, so the link reset alone is not used here
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                          lnk_rst_n,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                          lnk_both_rst_n,

  // mesh domain
  input  logic                          clk_mesh,
  input  logic                          mesh_rst_n,

  // The configuration registers, the shadow hold, the counter copies and the read
  // data are clocked through gates, which scan_en opens in shift. Each gated clock is
  // a plain hll_icg output, because a gated edge scheduled after the register clock's
  // updates makes the gated flops take the new values, which once lost writes.
  input  logic                          scan_en,

  // register port
  input  logic                          cfg_req,
  input  logic                          cfg_write,
  input  logic [7:0]                    cfg_addr,
  // Registers take only the low bits of a write
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]                   cfg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                          cfg_ack,
  output logic [31:0]                   cfg_rdata,

  // rate select
  output logic                          rate_sel,
  input  logic                          rate_in_use,

  // link shadows
  output logic [NUM_POOLS-1:0][LIMIT_W-1:0] credit_limit,
  output logic [9:0]                    retry_timeout,

  // link events and status
  input  logic                          ev_crc_err,
  input  logic                          ev_retry_sent,
  input  logic                          ev_replay,
  input  logic                          ev_lost_valid,
  input  logic [8:0]                    ev_lost_count,
  input  logic                          ev_proto,
  input  logic                          st_active,
  input  logic                          st_retry_wait,
  input  logic                          st_replay,

  // mesh event
  input  logic                          ev_poison
);

  // counter indices, in address order from ERR_CRC
  localparam int CNT_CRC = 0;
  localparam int CNT_RETRY = 1;
  localparam int CNT_REPLAY = 2;
  localparam int CNT_LOST = 3;
  localparam int CNT_POISON = 4;
  localparam int CNT_PROTO = 5;
  localparam int NUM_COUNTERS = 6;
  localparam int SNAP_W = 5 * 16;

  // register port
  logic access;
  logic write_strobe;
  logic limit_write;
  logic timeout_write;
  logic [NUM_COUNTERS-1:0] clear_write;
  logic [31:0] read_value;
  logic rdata_clk;

  // configuration registers
  logic [NUM_POOLS-1:0][LIMIT_W-1:0] limit_reg;
  logic [9:0] timeout_reg;
  logic timeout_clk;

  // shadow transfer, register side
  logic dirty;
  logic launch;
  logic shadow_req;
  logic shadow_ack_seen;
  logic hold_clk;
  logic [NUM_POOLS-1:0][LIMIT_W-1:0] hold_limit;
  logic [9:0] hold_timeout;

  // shadow transfer, link side
  logic shadow_req_seen;
  logic shadow_ack;
  logic shadow_load;

  // link counters and snapshot
  logic [15:0] count_crc;
  logic [15:0] count_retry;
  logic [15:0] count_replay;
  logic [15:0] count_lost;
  logic [15:0] count_proto;
  logic [16:0] lost_sum;
  logic snap_toggle;
  logic snap_ack_seen;
  logic [SNAP_W-1:0] snap_data;
  logic snap_req_seen;
  logic snap_ack;
  logic snap_clk;
  logic [SNAP_W-1:0] snap_copy;

  // link clears
  logic [NUM_COUNTERS-1:0] clear_pending;
  logic [NUM_COUNTERS-1:0] clear_hold;
  logic clear_toggle;
  logic clear_ack_seen;
  logic clear_launch;
  logic clear_req_seen;
  logic clear_ack;
  logic clear_take;

  // mesh counter, snapshot and clear
  logic [15:0] count_poison;
  logic [15:0] poison_snap;
  logic poison_snap_toggle;
  logic poison_snap_ack_seen;
  logic poison_snap_req_seen;
  logic poison_snap_ack;
  logic poison_clk;
  logic [15:0] poison_copy;
  logic poison_clear_toggle;
  logic poison_clear_ack_seen;
  logic poison_clear_req_seen;
  logic poison_clear_ack;
  logic poison_clear_launch;
  logic poison_clear_take;

  // status
  logic rate_seen;
  logic [2:0] status_seen;

  // Acknowledge one access per request, four-phase
  assign access = cfg_req & ~cfg_ack;
  assign write_strobe = access & cfg_write;

  always_ff @(posedge clk_cfg) begin
    if (!cfg_rst_n) begin
      cfg_ack <= 1'b0;
    end else begin
      cfg_ack <= cfg_req;
    end
  end

  // Decode the writes
  assign limit_write = write_strobe & (cfg_addr >= REG_CREDIT_LIMIT) & (cfg_addr < REG_CREDIT_LIMIT + 8'(NUM_POOLS));
  assign timeout_write = write_strobe & (cfg_addr == REG_RETRY_TIMEOUT);

  always_comb begin
    for (int i = 0; i < NUM_COUNTERS; i++) begin
      clear_write[i] = write_strobe & (cfg_addr == REG_ERR_CRC + 8'(i));
    end
  end

  // Write the rate select, which only the reset of both domains clears
  always_ff @(posedge clk_cfg) begin
    if (!cfg_both_rst_n) begin
      rate_sel <= 1'b0;
    end else if (write_strobe && cfg_addr == REG_CTRL) begin
      rate_sel <= cfg_wdata[0];
    end
  end

  // Write each credit limit through its own gate, which also opens for reset
  for (genvar p = 0; p < NUM_POOLS; p++) begin : g_limit
    logic limit_clk;

    hll_icg u_icg (
      .clk         (clk_cfg),
      .enable      (!cfg_rst_n || (limit_write && cfg_addr == REG_CREDIT_LIMIT + 8'(p))),
      .test_enable (scan_en),
      .clk_out     (limit_clk)
    );

    always_ff @(posedge limit_clk) begin
      if (!cfg_rst_n) begin
        limit_reg[p] <= (p == POOL_VNA) ? LIMIT_VNA_RESET : LIMIT_VN_RESET;
      end else begin
        limit_reg[p] <= cfg_wdata[LIMIT_W-1:0];
      end
    end
  end

  // Write the retry timeout
  hll_icg u_timeout_icg (
    .clk         (clk_cfg),
    .enable      (!cfg_rst_n || timeout_write),
    .test_enable (scan_en),
    .clk_out     (timeout_clk)
  );

  always_ff @(posedge timeout_clk) begin
    if (!cfg_rst_n) begin
      timeout_reg <= RETRY_TIMEOUT_RESET;
    end else begin
      timeout_reg <= cfg_wdata[9:0];
    end
  end

  // Send the limits after a write; a register reset alone starts no transfer, so the shadows keep their values
  always_ff @(posedge clk_cfg) begin
    if (!cfg_rst_n) begin
      dirty <= 1'b0;
    end else begin
      dirty <= limit_write | timeout_write | (dirty & ~launch);
    end
  end

  assign launch = dirty & ~shadow_req & ~shadow_ack_seen;

  // Keep the handshake running through a register reset alone, so a transfer in flight completes
  always_ff @(posedge clk_cfg) begin
    if (!cfg_both_rst_n) begin
      shadow_req <= 1'b0;
    end else if (launch) begin
      shadow_req <= 1'b1;
    end else if (shadow_ack_seen) begin
      shadow_req <= 1'b0;
    end
  end

  // Hold the limits stable while the request crosses
  hll_icg u_hold_icg (
    .clk         (clk_cfg),
    .enable      (!cfg_both_rst_n || launch),
    .test_enable (scan_en),
    .clk_out     (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    for (int p = 0; p < NUM_POOLS; p++) begin
      if (!cfg_both_rst_n) begin
        hold_limit[p] <= (p == POOL_VNA) ? LIMIT_VNA_RESET : LIMIT_VN_RESET;
      end else begin
        hold_limit[p] <= limit_reg[p];
      end
    end
    if (!cfg_both_rst_n) begin
      hold_timeout <= RETRY_TIMEOUT_RESET;
    end else begin
      hold_timeout <= timeout_reg;
    end
  end

  hll_sync u_shadow_req_sync (
    .clk   (clk_lnk),
    .rst_n (lnk_both_rst_n),
    .d     (shadow_req),
    .q     (shadow_req_seen)
  );

  hll_sync u_shadow_ack_sync (
    .clk   (clk_cfg),
    .rst_n (cfg_both_rst_n),
    .d     (shadow_ack),
    .q     (shadow_ack_seen)
  );

  // Load the link shadows once per request
  assign shadow_load = shadow_req_seen & ~shadow_ack;

  always_ff @(posedge clk_lnk) begin
    if (!lnk_both_rst_n) begin
      shadow_ack <= 1'b0;
      for (int p = 0; p < NUM_POOLS; p++) begin
        credit_limit[p] <= (p == POOL_VNA) ? LIMIT_VNA_RESET : LIMIT_VN_RESET;
      end
      retry_timeout <= RETRY_TIMEOUT_RESET;
    end else begin
      shadow_ack <= shadow_req_seen;
      if (shadow_load) begin
        credit_limit <= hold_limit;
        retry_timeout <= hold_timeout;
      end
    end
  end

  // Launch counter clears, one batch per handshake
  assign clear_launch = (clear_toggle == clear_ack_seen) & ((clear_pending & ~(NUM_COUNTERS'(1) << CNT_POISON)) != '0);
  assign poison_clear_launch = (poison_clear_toggle == poison_clear_ack_seen) & clear_pending[CNT_POISON];

  // Clear every counter after a register reset, so they read their reset value of zero
  always_ff @(posedge clk_cfg) begin
    if (!cfg_rst_n) begin
      clear_pending <= '1;
    end else begin
      for (int i = 0; i < NUM_COUNTERS; i++) begin
        if (i == CNT_POISON) begin
          clear_pending[i] <= clear_write[i] | (clear_pending[i] & ~poison_clear_launch);
        end else begin
          clear_pending[i] <= clear_write[i] | (clear_pending[i] & ~clear_launch);
        end
      end
    end
  end

  always_ff @(posedge clk_cfg) begin
    if (!cfg_both_rst_n) begin
      clear_toggle <= 1'b0;
      clear_hold <= '0;
      poison_clear_toggle <= 1'b0;
    end else begin
      if (clear_launch) begin
        clear_toggle <= ~clear_toggle;
        clear_hold <= clear_pending;
      end
      if (poison_clear_launch) begin
        poison_clear_toggle <= ~poison_clear_toggle;
      end
    end
  end

  hll_sync u_clear_req_sync (
    .clk   (clk_lnk),
    .rst_n (lnk_both_rst_n),
    .d     (clear_toggle),
    .q     (clear_req_seen)
  );

  hll_sync u_clear_ack_sync (
    .clk   (clk_cfg),
    .rst_n (cfg_both_rst_n),
    .d     (clear_ack),
    .q     (clear_ack_seen)
  );

  assign clear_take = clear_req_seen != clear_ack;

  always_ff @(posedge clk_lnk) begin
    if (!lnk_both_rst_n) begin
      clear_ack <= 1'b0;
    end else begin
      clear_ack <= clear_req_seen;
    end
  end

  // Count link events, saturating; a clear wins over an event in the same clock
  assign lost_sum = {1'b0, count_lost} + 17'(ev_lost_count);

  always_ff @(posedge clk_lnk) begin
    if (!lnk_both_rst_n) begin
      count_crc <= '0;
      count_retry <= '0;
      count_replay <= '0;
      count_lost <= '0;
      count_proto <= '0;
    end else begin
      if (clear_take && clear_hold[CNT_CRC]) begin
        count_crc <= '0;
      end else if (ev_crc_err && count_crc != 16'hFFFF) begin
        count_crc <= count_crc + 16'd1;
      end
      if (clear_take && clear_hold[CNT_RETRY]) begin
        count_retry <= '0;
      end else if (ev_retry_sent && count_retry != 16'hFFFF) begin
        count_retry <= count_retry + 16'd1;
      end
      if (clear_take && clear_hold[CNT_REPLAY]) begin
        count_replay <= '0;
      end else if (ev_replay && count_replay != 16'hFFFF) begin
        count_replay <= count_replay + 16'd1;
      end
      if (clear_take && clear_hold[CNT_LOST]) begin
        count_lost <= '0;
      end else if (ev_lost_valid) begin
        count_lost <= lost_sum[16] ? 16'hFFFF : lost_sum[15:0];
      end
      if (clear_take && clear_hold[CNT_PROTO]) begin
        count_proto <= '0;
      end else if (ev_proto && count_proto != 16'hFFFF) begin
        count_proto <= count_proto + 16'd1;
      end
    end
  end

  // Snapshot the link counters and status whenever the previous copy has been taken
  always_ff @(posedge clk_lnk) begin
    if (!lnk_both_rst_n) begin
      snap_toggle <= 1'b0;
      snap_data <= '0;
    end else if (snap_toggle == snap_ack_seen) begin
      snap_toggle <= ~snap_toggle;
      snap_data <= {count_proto, count_lost, count_replay, count_retry, count_crc};
    end
  end

  hll_sync u_snap_req_sync (
    .clk   (clk_cfg),
    .rst_n (cfg_both_rst_n),
    .d     (snap_toggle),
    .q     (snap_req_seen)
  );

  hll_sync u_snap_ack_sync (
    .clk   (clk_lnk),
    .rst_n (lnk_both_rst_n),
    .d     (snap_ack),
    .q     (snap_ack_seen)
  );

  always_ff @(posedge clk_cfg) begin
    if (!cfg_both_rst_n) begin
      snap_ack <= 1'b0;
    end else begin
      snap_ack <= snap_req_seen;
    end
  end

  // Copy the snapshot, which is stable while the toggles differ
  hll_icg u_snap_icg (
    .clk         (clk_cfg),
    .enable      (!cfg_rst_n || snap_req_seen != snap_ack),
    .test_enable (scan_en),
    .clk_out     (snap_clk)
  );

  always_ff @(posedge snap_clk) begin
    if (!cfg_rst_n) begin
      snap_copy <= '0;
    end else begin
      snap_copy <= snap_data;
    end
  end

  // Count poisoned lines in the mesh domain
  hll_sync u_poison_clear_req_sync (
    .clk   (clk_mesh),
    .rst_n (mesh_rst_n),
    .d     (poison_clear_toggle),
    .q     (poison_clear_req_seen)
  );

  hll_sync u_poison_clear_ack_sync (
    .clk   (clk_cfg),
    .rst_n (cfg_both_rst_n),
    .d     (poison_clear_ack),
    .q     (poison_clear_ack_seen)
  );

  assign poison_clear_take = poison_clear_req_seen != poison_clear_ack;

  always_ff @(posedge clk_mesh) begin
    if (!mesh_rst_n) begin
      poison_clear_ack <= 1'b0;
      count_poison <= '0;
    end else begin
      poison_clear_ack <= poison_clear_req_seen;
      if (poison_clear_take) begin
        count_poison <= '0;
      end else if (ev_poison && count_poison != 16'hFFFF) begin
        count_poison <= count_poison + 16'd1;
      end
    end
  end

  // Snapshot the mesh counter the same way
  always_ff @(posedge clk_mesh) begin
    if (!mesh_rst_n) begin
      poison_snap_toggle <= 1'b0;
      poison_snap <= '0;
    end else if (poison_snap_toggle == poison_snap_ack_seen) begin
      poison_snap_toggle <= ~poison_snap_toggle;
      poison_snap <= count_poison;
    end
  end

  hll_sync u_poison_snap_req_sync (
    .clk   (clk_cfg),
    .rst_n (cfg_both_rst_n),
    .d     (poison_snap_toggle),
    .q     (poison_snap_req_seen)
  );

  hll_sync u_poison_snap_ack_sync (
    .clk   (clk_mesh),
    .rst_n (mesh_rst_n),
    .d     (poison_snap_ack),
    .q     (poison_snap_ack_seen)
  );

  always_ff @(posedge clk_cfg) begin
    if (!cfg_both_rst_n) begin
      poison_snap_ack <= 1'b0;
    end else begin
      poison_snap_ack <= poison_snap_req_seen;
    end
  end

  hll_icg u_poison_icg (
    .clk         (clk_cfg),
    .enable      (!cfg_rst_n || poison_snap_req_seen != poison_snap_ack),
    .test_enable (scan_en),
    .clk_out     (poison_clk)
  );

  always_ff @(posedge poison_clk) begin
    if (!cfg_rst_n) begin
      poison_copy <= '0;
    end else begin
      poison_copy <= poison_snap;
    end
  end

  // Synchronize the rate in use
  hll_sync u_rate_sync (
    .clk   (clk_cfg),
    .rst_n (cfg_rst_n),
    .d     (rate_in_use),
    .q     (rate_seen)
  );

  // Synchronize the status bits one by one, since each is a level on its own
  hll_sync #(
    .WIDTH (3)
  ) u_status_sync (
    .clk   (clk_cfg),
    .rst_n (cfg_rst_n),
    .d     ({st_replay, st_retry_wait, st_active}),
    .q     (status_seen)
  );

  // Select the read data
  always_comb begin
    read_value = '0;
    case (cfg_addr)
      REG_ID: read_value = ID_VALUE;
      REG_CTRL: read_value = {31'd0, rate_sel};
      REG_STATUS: read_value = {28'd0, rate_seen, status_seen};
      REG_RETRY_TIMEOUT: read_value = {22'd0, timeout_reg};
      REG_ERR_CRC: read_value = {16'd0, snap_copy[15:0]};
      REG_ERR_RETRY: read_value = {16'd0, snap_copy[31:16]};
      REG_ERR_REPLAY: read_value = {16'd0, snap_copy[47:32]};
      REG_ERR_LOST: read_value = {16'd0, snap_copy[63:48]};
      REG_ERR_POISON: read_value = {16'd0, poison_copy};
      REG_ERR_PROTO: read_value = {16'd0, snap_copy[79:64]};
      default: begin
        for (int p = 0; p < NUM_POOLS; p++) begin
          if (cfg_addr == REG_CREDIT_LIMIT + 8'(p)) begin
            read_value = {27'd0, limit_reg[p]};
          end
        end
      end
    endcase
  end

  hll_icg u_rdata_icg (
    .clk         (clk_cfg),
    .enable      (!cfg_rst_n || (access && !cfg_write)),
    .test_enable (scan_en),
    .clk_out     (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (!cfg_rst_n) begin
      cfg_rdata <= '0;
    end else begin
      cfg_rdata <= read_value;
    end
  end

endmodule
