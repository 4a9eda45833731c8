// Transmit credit counters
module hll_tx_credit
  import hll_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              clear,

  input  logic [NUM_POOLS-1:0][LIMIT_W-1:0] credit_limit,

  // grants from the peer
  input  logic                              grant_valid,
  input  logic [3:0]                        grant_pool,
  input  logic [3:0]                        grant_count,

  // debits of the pick, the VNA debit in thermometer form
  input  logic [2*NUM_CLASSES-1:0]          debit_vn,
  input  logic [2:0]                        debit_vna,

  // registered flags for the pick
  output logic [2*NUM_CLASSES-1:0]          vn_ok,
  output logic [2:0]                        vna_ok,

  output logic                              ev_proto
);

  localparam int VN_POOLS = 2 * NUM_CLASSES;

  logic grant_q;
  logic [3:0] grant_pool_q;
  logic [3:0] grant_count_q;
  logic [LIMIT_W-1:0] count [NUM_POOLS];
  logic [LIMIT_W:0] sum [NUM_POOLS];
  logic [LIMIT_W-1:0] granted [NUM_POOLS];
  logic [NUM_POOLS-1:0] over;
  logic [LIMIT_W-1:0] vn_less [VN_POOLS];
  logic [VN_POOLS-1:0] vn_ge1;
  logic [VN_POOLS-1:0] vn_ge2;
  logic [LIMIT_W-1:0] vna_less [4];
  logic [2:0] vna_ge [4];

  // Register the grant so the candidates start from local flops
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_q <= 1'b0;
      grant_pool_q <= '0;
      grant_count_q <= '0;
    end else begin
      grant_q <= grant_valid;
      grant_pool_q <= grant_pool;
      grant_count_q <= grant_count;
    end
  end

  // Add the grant and clip it at the limit
  always_comb begin
    for (int p = 0; p < NUM_POOLS; p++) begin
      sum[p] = {1'b0, count[p]};
      if (grant_q && grant_pool_q == 4'(p)) begin
        sum[p] = {1'b0, count[p]} + (LIMIT_W + 1)'(grant_count_q);
      end
      over[p] = sum[p] > {1'b0, credit_limit[p]};
      granted[p] = over[p] ? credit_limit[p] : sum[p][LIMIT_W-1:0];
    end
  end

  // Prepare each count after every debit the pick can make
  always_comb begin
    for (int p = 0; p < VN_POOLS; p++) begin
      vn_less[p] = (granted[p] == '0) ? '0 : granted[p] - 1'b1;
      vn_ge1[p] = granted[p] >= LIMIT_W'(1);
      vn_ge2[p] = granted[p] >= LIMIT_W'(2);
    end
    for (int k = 0; k < 4; k++) begin
      vna_less[k] = (granted[POOL_VNA] < LIMIT_W'(k)) ? '0 : granted[POOL_VNA] - LIMIT_W'(k);
      for (int j = 0; j < 3; j++) begin
        vna_ge[k][j] = granted[POOL_VNA] >= LIMIT_W'(k + j + 1);
      end
    end
  end

  // Select the next count with the debit
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      for (int p = 0; p < NUM_POOLS; p++) begin
        count[p] <= '0;
      end
      vn_ok <= '0;
      vna_ok <= '0;
    end else begin
      for (int p = 0; p < VN_POOLS; p++) begin
        count[p] <= debit_vn[p] ? vn_less[p] : granted[p];
        vn_ok[p] <= debit_vn[p] ? vn_ge2[p] : vn_ge1[p];
      end
      case (debit_vna)
        3'b001: begin
          count[POOL_VNA] <= vna_less[1];
          vna_ok <= vna_ge[1];
        end
        3'b011: begin
          count[POOL_VNA] <= vna_less[2];
          vna_ok <= vna_ge[2];
        end
        3'b111: begin
          count[POOL_VNA] <= vna_less[3];
          vna_ok <= vna_ge[3];
        end
        default: begin
          count[POOL_VNA] <= vna_less[0];
          vna_ok <= vna_ge[0];
        end
      endcase
    end
  end

  // Flag a grant beyond the limit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_proto <= 1'b0;
    end else begin
      ev_proto <= |over;
    end
  end

endmodule
