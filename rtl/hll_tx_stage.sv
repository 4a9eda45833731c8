// Transmit header staging
module hll_tx_stage
  import hll_pkg::*;
#(
  parameter int STAGE_DEPTH = 4
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            flush_n,

  // transmit header queue
  input  logic [NUM_CLASSES-1:0][4:0]     tq_count,
  output logic                            tq_rd_valid,
  output logic [2:0]                      tq_rd_class,
  input  logic [HDR_W-1:0]                tq_rd_data,

  // heads seen by the pick
  output logic [NUM_CLASSES-1:0]          head_valid,
  output logic [NUM_CLASSES-1:0]          head_vn,
  input  logic [NUM_CLASSES-1:0]          pop,

  // headers popped at the last edge
  output logic [NUM_CLASSES-1:0][HDR_W-1:0] popped
);

  localparam int PTR_W = 3;
  localparam int COUNT_W = 3;

  logic [HDR_W-1:0] entry [NUM_CLASSES][STAGE_DEPTH];
  logic [PTR_W-1:0] read_ptr [NUM_CLASSES];
  logic [PTR_W-1:0] write_ptr [NUM_CLASSES];
  logic [PTR_W-1:0] popped_ptr [NUM_CLASSES];
  logic [PTR_W-1:0] second_ptr [NUM_CLASSES];
  logic [COUNT_W-1:0] count [NUM_CLASSES];
  logic [NUM_CLASSES-1:0] has_one;
  logic [NUM_CLASSES-1:0] has_two;
  logic [NUM_CLASSES-1:0] second_vn;
  logic [NUM_CLASSES-1:0] push;
  logic [NUM_CLASSES-1:0] room;
  logic [NUM_CLASSES-1:0] request;
  logic [NUM_CLASSES-1:0] refill_first;
  logic [NUM_CLASSES-1:0] refill_grant;
  logic [NUM_CLASSES-1:0][NUM_CLASSES-1:0] refill_before;
  logic refill_found;
  logic [2:0] refill_class;
  logic read_pending;
  logic [2:0] read_pending_class;

  // Wrap a pointer at the stage depth
  function automatic logic [PTR_W-1:0] next_ptr(input logic [PTR_W-1:0] ptr);
    return (ptr == PTR_W'(STAGE_DEPTH - 1)) ? '0 : ptr + 1'b1;
  endfunction

  // Decode occupancy and the entry behind the head
  always_comb begin
    for (int c = 0; c < NUM_CLASSES; c++) begin
      has_one[c] = count[c] != '0;
      has_two[c] = count[c] > COUNT_W'(1);
      second_ptr[c] = next_ptr(read_ptr[c]);
      second_vn[c] = 1'b0;
      for (int e = 0; e < STAGE_DEPTH; e++) begin
        if (second_ptr[c] == PTR_W'(e)) begin
          second_vn[c] = entry[c][e][HDR_VN];
        end
      end
      push[c] = read_pending & flush_n & (read_pending_class == 3'(c));
    end
  end

  // Request a refill for classes with room, counting the read in flight
  always_comb begin
    for (int c = 0; c < NUM_CLASSES; c++) begin
      room[c] = ({1'b0, count[c]} + (COUNT_W + 1)'(push[c])) < (COUNT_W + 1)'(STAGE_DEPTH);
      request[c] = room[c] & (tq_count[c] != '0) & flush_n;
    end
  end

  // Grant the first request at or after the one-hot start class
  always_comb begin
    for (int c = 0; c < NUM_CLASSES; c++) begin
      for (int j = 0; j < NUM_CLASSES; j++) begin
        refill_before[c][j] = 1'b0;
        for (int s = 0; s < NUM_CLASSES; s++) begin
          if (refill_first[s] && ((j - s + NUM_CLASSES) % NUM_CLASSES) < ((c - s + NUM_CLASSES) % NUM_CLASSES)) begin
            refill_before[c][j] = 1'b1;
          end
        end
      end
      refill_grant[c] = request[c] & ~|(refill_before[c] & request);
    end
    refill_found = |request;
    refill_class = '0;
    for (int c = 0; c < NUM_CLASSES; c++) begin
      if (refill_grant[c]) begin
        refill_class = refill_class | 3'(c);
      end
    end
  end

  assign tq_rd_valid = refill_found;
  assign tq_rd_class = refill_class;

  // Track the read whose data arrives in the next clock
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      read_pending_class <= '0;
      refill_first <= NUM_CLASSES'(1);
    end else begin
      read_pending <= refill_found;
      read_pending_class <= refill_class;
      if (refill_found) begin
        refill_first <= {refill_grant[NUM_CLASSES-2:0], refill_grant[NUM_CLASSES-1]};
      end
    end
  end

  // Store arriving headers
  always_ff @(posedge clk) begin
    for (int c = 0; c < NUM_CLASSES; c++) begin
      for (int e = 0; e < STAGE_DEPTH; e++) begin
        if (!rst_n) begin
          entry[c][e] <= '0;
        end else if (push[c] && write_ptr[c] == PTR_W'(e)) begin
          entry[c][e] <= tq_rd_data;
        end
      end
    end
  end

  // Move pointers and counts, keeping the popped entry readable for one clock
  always_ff @(posedge clk) begin
    for (int c = 0; c < NUM_CLASSES; c++) begin
      if (!rst_n) begin
        read_ptr[c] <= '0;
        write_ptr[c] <= '0;
        popped_ptr[c] <= '0;
        count[c] <= '0;
      end else if (!flush_n) begin
        write_ptr[c] <= read_ptr[c];
        count[c] <= '0;
      end else begin
        if (pop[c]) begin
          read_ptr[c] <= second_ptr[c];
          popped_ptr[c] <= read_ptr[c];
        end
        if (push[c]) begin
          write_ptr[c] <= next_ptr(write_ptr[c]);
        end
        count[c] <= count[c] + COUNT_W'(push[c]) - COUNT_W'(pop[c]);
      end
    end
  end

  // Keep the head flags registered so the pick starts from flops
  always_ff @(posedge clk) begin
    for (int c = 0; c < NUM_CLASSES; c++) begin
      if (!rst_n || !flush_n) begin
        head_valid[c] <= 1'b0;
        head_vn[c] <= 1'b0;
      end else if (pop[c]) begin
        head_valid[c] <= has_two[c] | push[c];
        head_vn[c] <= has_two[c] ? second_vn[c] : tq_rd_data[HDR_VN];
      end else begin
        head_valid[c] <= has_one[c] | push[c];
        head_vn[c] <= has_one[c] ? head_vn[c] : tq_rd_data[HDR_VN];
      end
    end
  end

  // Read the popped entries for assembly
  always_comb begin
    for (int c = 0; c < NUM_CLASSES; c++) begin
      popped[c] = '0;
      for (int e = 0; e < STAGE_DEPTH; e++) begin
        if (popped_ptr[c] == PTR_W'(e)) begin
          popped[c] = entry[c][e];
        end
      end
    end
  end

endmodule
