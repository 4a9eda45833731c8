// Receive header staging
module hll_rx_hdr_stage
  import hll_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   flush_n,

  // accepted headers, packed from slot 0
  input  logic                   push_valid,
  input  logic [1:0]             push_count,
  input  logic [2:0][HDR_W-1:0]  push_headers,
  output logic [1:0]             room,

  // receive header queue
  output logic                   hq_wr_valid,
  output logic [2:0]             hq_wr_class,
  output logic [HDR_W-1:0]       hq_wr_data,
  input  logic                   hq_freed_valid,
  input  logic [2:0]             hq_freed_class,

  // pool of each header taken by the mesh stop
  output logic                   free_valid,
  output logic [3:0]             free_pool
);

  localparam int PTR_W = $clog2(RX_STAGE_DEPTH);
  localparam int LIST_PTR_W = $clog2(RX_HDR_REGION);

  // staging FIFO
  logic [RX_STAGE_DEPTH-1:0][HDR_W-1:0] entry;
  logic [PTR_W-1:0] write_ptr;
  logic [PTR_W-1:0] read_ptr;
  logic [3:0] fill;
  logic pop;
  logic [HDR_W-1:0] head;
  logic [3:0] fill_drained;

  assign pop = fill != 4'd0;
  assign head = entry[read_ptr];
  assign fill_drained = fill - 4'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry <= '0;
    end
    else begin
      for (int e = 0; e < RX_STAGE_DEPTH; e++) begin
        logic [PTR_W-1:0] offset;
        offset = PTR_W'(e) - write_ptr;
        if (push_valid && offset == PTR_W'(0) && push_count != 2'd0) begin
          entry[e] <= push_headers[0];
        end
        if (push_valid && offset == PTR_W'(1) && push_count > 2'd1) begin
          entry[e] <= push_headers[1];
        end
        if (push_valid && offset == PTR_W'(2) && push_count == 2'd3) begin
          entry[e] <= push_headers[2];
        end
      end
    end
  end

  // headers that fit in the next clock, at most three
  function automatic logic [1:0] room_after(input logic [3:0] next_fill);
    logic [3:0] kept;
    kept = next_fill - 4'(next_fill != 4'd0);
    if (kept <= 4'(RX_STAGE_DEPTH - 3)) begin
      return 2'd3;
    end
    return 2'(4'(RX_STAGE_DEPTH) - kept);
  endfunction

  // Form every sum ahead of push_valid, which arrives late from the accept decision
  always_ff @(posedge clk) begin
    if (!rst_n || !flush_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      fill <= '0;
      room <= 2'd3;
    end
    else begin
      read_ptr <= read_ptr + PTR_W'(pop);
      if (push_valid) begin
        write_ptr <= write_ptr + PTR_W'(push_count);
        fill <= fill_drained + 4'(push_count);
        room <= room_after(fill_drained + 4'(push_count));
      end
      else begin
        fill <= fill_drained;
        room <= room_after(fill_drained);
      end
    end
  end

  // write one header per clock to the queue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hq_wr_valid <= 1'b0;
      hq_wr_class <= '0;
      hq_wr_data <= '0;
    end
    else begin
      hq_wr_valid <= pop && flush_n;
      hq_wr_class <= head[HDR_CLASS_HI:HDR_CLASS_LO];
      hq_wr_data <= head;
    end
  end

  // pool kind list per class, {vna, vn} of each header in the queue
  logic [NUM_CLASSES-1:0][RX_HDR_REGION-1:0][1:0] pool_kind;
  logic [NUM_CLASSES-1:0][LIST_PTR_W-1:0] list_write;
  logic [NUM_CLASSES-1:0][LIST_PTR_W-1:0] list_read;
  logic [2:0] head_class;
  logic [1:0] head_kind;

  assign head_class = head[HDR_CLASS_HI:HDR_CLASS_LO];
  assign head_kind = {head[HDR_VNA], head[HDR_VN]};

  function automatic logic [LIST_PTR_W-1:0] list_next(input logic [LIST_PTR_W-1:0] ptr);
    if (ptr == LIST_PTR_W'(RX_HDR_REGION - 1)) begin
      return '0;
    end
    return ptr + 1'b1;
  endfunction

  // read the head kind of every list
  logic [NUM_CLASSES-1:0][1:0] list_head;

  always_comb begin
    for (int c = 0; c < NUM_CLASSES; c++) begin
      list_head[c] = '0;
      for (int k = 0; k < RX_HDR_REGION; k++) begin
        if (list_read[c] == LIST_PTR_W'(k)) begin
          list_head[c] = pool_kind[c][k];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pool_kind <= '0;
    end
    else begin
      for (int c = 0; c < NUM_CLASSES; c++) begin
        for (int k = 0; k < RX_HDR_REGION; k++) begin
          if (pop && head_class == 3'(c) && list_write[c] == LIST_PTR_W'(k)) begin
            pool_kind[c][k] <= head_kind;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !flush_n) begin
      list_write <= '0;
      list_read <= '0;
    end
    else begin
      for (int c = 0; c < NUM_CLASSES; c++) begin
        if (pop && head_class == 3'(c)) begin
          list_write[c] <= list_next(list_write[c]);
        end
        if (hq_freed_valid && hq_freed_class == 3'(c)) begin
          list_read[c] <= list_next(list_read[c]);
        end
      end
    end
  end

  // pool of the freed header
  logic [1:0] freed_kind;
  logic [3:0] freed_pool;

  always_comb begin
    freed_kind = '0;
    for (int c = 0; c < NUM_CLASSES; c++) begin
      if (hq_freed_class == 3'(c)) begin
        freed_kind = list_head[c];
      end
    end
    if (freed_kind[1]) begin
      freed_pool = 4'(POOL_VNA);
    end
    else if (freed_kind[0]) begin
      freed_pool = 4'(hq_freed_class) + 4'(NUM_CLASSES);
    end
    else begin
      freed_pool = 4'(hq_freed_class);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_valid <= 1'b0;
      free_pool <= '0;
    end
    else begin
      free_valid <= hq_freed_valid && flush_n;
      free_pool <= freed_pool;
    end
  end

endmodule
