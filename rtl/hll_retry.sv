// Retry buffer and replay
module hll_retry
  import hll_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 active,
  input  logic                 clear,

  // from the receive path
  input  logic                 rx_ack_valid,
  input  logic [SEQ_W-1:0]     rx_ack,
  input  logic                 rx_retry_req_valid,
  input  logic [SEQ_W-1:0]     rx_retry_req_seq,

  // packer
  input  logic                 seq_issue,
  output logic                 window_ok,
  output logic                 replay_busy,
  output logic                 replay_start_due,
  output logic [SEQ_W-1:0]     replay_first,
  output logic [SEQ_W-1:0]     replay_end,
  input  logic [2:0]           control_type,
  input  logic                 control_used,
  input  logic                 asm_retry_req,

  // final stage
  input  logic [FLIT_W-1:0]    final_flit,
  input  logic                 final_seq,
  input  logic [2:0]           pipe_seq,

  // replay reads into the output register
  output logic                 replay_valid,
  output logic [FLIT_W-1:0]    replay_flit,
  input  logic                 replay_miss,

  output logic                 ev_replay,
  output logic                 ev_lost_valid,
  output logic [8:0]           ev_lost_count,
  output logic                 ev_proto
);

  typedef enum logic [1:0] {
    REPLAY_IDLE,
    REPLAY_START,
    REPLAY_WAIT,
    REPLAY_READ
  } replay_state_t;

  replay_state_t state;
  logic [1:0] start_delay;
  logic [SEQ_W-1:0] next_seq;
  logic [SEQ_W-1:0] oldest;
  logic [SEQ_W-1:0] issued;
  logic [SEQ_W-1:0] issued_plus;
  logic [SEQ_W-1:0] outstanding;
  logic [SEQ_W-1:0] sent_span;
  logic [SEQ_W-1:0] ack_span;
  logic [SEQ_W-1:0] request_span;
  logic ack_ok;
  logic request_ok;
  logic below_254;
  logic below_255;
  logic issued_last;
  logic [SEQ_W-1:0] read_ptr;
  logic [SEQ_W-1:0] read_end;
  logic [SEQ_W-1:0] read_addr;
  logic read_valid;
  logic read_issue;
  logic write;
  logic [SEQ_W-1:0] mem_addr;

  // Test acknowledges and requests against the window
  assign sent_span = next_seq - oldest;
  assign ack_span = rx_ack - oldest;
  assign request_span = rx_retry_req_seq - oldest;
  assign ack_ok = ack_span <= sent_span;
  assign request_ok = request_span <= sent_span;

  assign issued_plus = issued + 1'b1;

  // Move the window and count sequenced flits
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      next_seq <= '0;
      oldest <= '0;
      issued <= '0;
    end else begin
      if (write) begin
        next_seq <= next_seq + 1'b1;
      end
      if (seq_issue) begin
        issued <= issued_plus;
      end
      if (active && rx_retry_req_valid && request_ok) begin
        oldest <= rx_retry_req_seq;
      end else if (active && rx_ack_valid && ack_ok) begin
        oldest <= rx_ack;
      end
    end
  end

  // Register the window room for the pick, allowing for a flit issued in this clock
  assign outstanding = issued - oldest;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      below_254 <= 1'b1;
      below_255 <= 1'b1;
      issued_last <= 1'b0;
    end else begin
      below_254 <= outstanding < 8'd254;
      below_255 <= outstanding != 8'd255;
      issued_last <= seq_issue;
    end
  end

  assign window_ok = issued_last ? below_254 : below_255;

  // Run the replay
  always_ff @(posedge clk) begin
    if (!rst_n || clear || !active) begin
      state <= REPLAY_IDLE;
      start_delay <= '0;
      replay_first <= '0;
      read_end <= '0;
    end else if (rx_retry_req_valid && request_ok) begin
      state <= REPLAY_START;
      start_delay <= 2'd2;
      replay_first <= rx_retry_req_seq;
    end else begin
      case (state)
        REPLAY_START: begin
          if (start_delay != 2'd0) begin
            start_delay <= start_delay - 2'd1;
          end else if (control_used && control_type == TYPE_REPLAY_START) begin
            state <= REPLAY_WAIT;
            read_end <= issued;
          end
        end
        REPLAY_WAIT: begin
          state <= REPLAY_READ;
        end
        REPLAY_READ: begin
          if (read_ptr == read_end && !read_valid) begin
            state <= REPLAY_IDLE;
          end
        end
        default: begin
          state <= REPLAY_IDLE;
        end
      endcase
    end
  end

  assign replay_busy = state != REPLAY_IDLE;
  // Empty slots picked before the stop are still ahead of the last new
  // flits, so REPLAY_START waits for the first slot picked after it.
  assign replay_start_due = (state == REPLAY_START) & (start_delay == 2'd0);
  assign replay_end = issued;

  // Read on consecutive clocks, leaving the slot of a RETRY_REQ free, and
  // step back to the missed flit when it did not fit the staging tokens.
  assign read_issue = (state == REPLAY_READ) & (read_ptr != read_end) & ~asm_retry_req;

  always_ff @(posedge clk) begin
    if (!rst_n || clear || !active) begin
      read_ptr <= '0;
      read_addr <= '0;
      read_valid <= 1'b0;
    end else if (rx_retry_req_valid && request_ok) begin
      read_ptr <= rx_retry_req_seq;
      read_valid <= 1'b0;
    end else begin
      if (replay_miss) begin
        read_ptr <= read_addr;
      end else if (read_issue) begin
        read_ptr <= read_ptr + 1'b1;
      end
      read_addr <= read_ptr;
      read_valid <= read_issue & ~replay_miss;
    end
  end

  assign replay_valid = read_valid;

  // Write each sequenced flit at its number
  assign write = final_seq & active;
  assign mem_addr = write ? next_seq : read_ptr;

  hll_mem_retry u_retry_mem0 (
    .clk     (clk),
    .enable  (write | read_issue),
    .write   (write),
    .addr    (mem_addr),
    .wr_data (final_flit[63:0]),
    .rd_data (replay_flit[63:0])
  );

  hll_mem_retry u_retry_mem1 (
    .clk     (clk),
    .enable  (write | read_issue),
    .write   (write),
    .addr    (mem_addr),
    .wr_data (final_flit[127:64]),
    .rd_data (replay_flit[127:64])
  );

  hll_mem_retry u_retry_mem2 (
    .clk     (clk),
    .enable  (write | read_issue),
    .write   (write),
    .addr    (mem_addr),
    .wr_data (final_flit[191:128]),
    .rd_data (replay_flit[191:128])
  );

  // Report replays, lost flits and window errors
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_replay <= 1'b0;
      ev_lost_valid <= 1'b0;
      ev_lost_count <= '0;
      ev_proto <= 1'b0;
    end else begin
      ev_replay <= active & rx_retry_req_valid & request_ok;
      ev_lost_valid <= clear;
      ev_lost_count <= 9'(sent_span) + 9'(pipe_seq);
      ev_proto <= active & ((rx_ack_valid & ~ack_ok) | (rx_retry_req_valid & ~request_ok));
    end
  end

endmodule
