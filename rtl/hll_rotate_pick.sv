// Rotating priority pick
module hll_rotate_pick #(
  parameter int WIDTH = 6,
  parameter int INDEX_W = $clog2(WIDTH)
) (
  input  logic [WIDTH-1:0]   request,
  input  logic [INDEX_W-1:0] start,
  output logic               found,
  output logic [INDEX_W-1:0] index
);

  // The upper half of the shifted copy is not needed
  /* verilator lint_off UNUSEDSIGNAL */
  logic [2*WIDTH-1:0] doubled;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [WIDTH-1:0] rotated;
  logic [INDEX_W:0] position;

  // Rotate the requests so that start comes first
  assign doubled = {request, request} >> start;
  assign rotated = doubled[WIDTH-1:0];

  // Take the lowest rotated request
  always_comb begin
    position = '0;
    for (int i = WIDTH - 1; i >= 0; i--) begin
      if (rotated[i]) begin
        position = (INDEX_W + 1)'(i);
      end
    end
  end

  assign found = |request;

  // Undo the rotation
  always_comb begin
    if ({1'b0, start} + position >= (INDEX_W + 1)'(WIDTH)) begin
      index = INDEX_W'({1'b0, start} + position - (INDEX_W + 1)'(WIDTH));
    end else begin
      index = INDEX_W'({1'b0, start} + position);
    end
  end

endmodule
