// Receive line repacking
module hll_rx_repack
  import hll_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 flush_n,
  input  logic                 peer_reset,

  // accepted data flit
  input  logic                 data_valid,
  input  logic [CHUNK_W-1:0]   chunk,
  input  logic                 poison,

  // lines still owed before this flit
  input  logic [2:0]           owed,
  input  logic [1:0]           line_class,
  input  logic [1:0]           line_keep,

  // receive data queue
  output logic                 dq_wr_valid,
  output logic                 dq_wr_class,
  output logic                 dq_wr_half,
  output logic [BEAT_W-1:0]    dq_wr_data,
  output logic                 dq_wr_poison
);

  localparam int HIGH_W = 2 * CHUNK_W - BEAT_W;

  // position of the flit in its line
  logic first;
  logic second;
  logic third;

  assign first = (owed == 3'd3) || (owed == 3'd6);
  assign second = (owed == 3'd2) || (owed == 3'd5);
  assign third = (owed == 3'd1) || (owed == 3'd4);

  // Keep chunk 0 until chunk 1 arrives, then only the top of chunk 1
  logic [CHUNK_W-1:0] held;
  logic held_poison;

  always_ff @(posedge clk) begin
    if (!rst_n || !flush_n || peer_reset) begin
      held <= '0;
      held_poison <= 1'b0;
    end
    else if (data_valid && first) begin
      held <= chunk;
      held_poison <= poison;
    end
    else if (data_valid && second) begin
      held[HIGH_W-1:0] <= chunk[CHUNK_W-1:BEAT_W-CHUNK_W];
      held_poison <= held_poison || poison;
    end
  end

  // finish owed lines as poisoned zeros after a peer reset
  logic [1:0] finish_halves;
  logic finish_class;
  logic finish_next;
  logic finish_next_class;
  logic finishing;

  assign finishing = finish_halves != 2'd0;

  always_ff @(posedge clk) begin
    if (!rst_n || !flush_n) begin
      finish_halves <= '0;
      finish_class <= 1'b0;
      finish_next <= 1'b0;
      finish_next_class <= 1'b0;
    end
    else if (peer_reset) begin
      if (owed == 3'd0 || !line_keep[0]) begin
        finish_halves <= 2'd0;
      end
      else if (third) begin
        finish_halves <= 2'd1;
      end
      else begin
        finish_halves <= 2'd2;
      end
      finish_class <= line_class[0];
      finish_next <= (owed > 3'd3) && line_keep[1];
      finish_next_class <= line_class[1];
    end
    else if (finishing) begin
      finish_halves <= finish_halves - 2'd1;
    end
    else if (finish_next) begin
      finish_halves <= 2'd2;
      finish_class <= finish_next_class;
      finish_next <= 1'b0;
    end
  end

  // write both halves of the line
  logic line_write;

  assign line_write = data_valid && (second || third) && line_keep[0] && flush_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dq_wr_valid <= 1'b0;
      dq_wr_class <= 1'b0;
      dq_wr_half <= 1'b0;
      dq_wr_data <= '0;
      dq_wr_poison <= 1'b0;
    end
    else if (finishing) begin
      dq_wr_valid <= flush_n;
      dq_wr_class <= finish_class;
      dq_wr_half <= finish_halves == 2'd1;
      dq_wr_data <= '0;
      dq_wr_poison <= finish_halves == 2'd1;
    end
    else begin
      dq_wr_valid <= line_write;
      dq_wr_class <= line_class[0];
      dq_wr_half <= third;
      if (third) begin
        dq_wr_data <= {chunk[BEAT_W-HIGH_W-1:0], held[HIGH_W-1:0]};
      end
      else begin
        dq_wr_data <= {chunk[BEAT_W-CHUNK_W-1:0], held};
      end
      dq_wr_poison <= third && (held_poison || poison);
    end
  end

endmodule
