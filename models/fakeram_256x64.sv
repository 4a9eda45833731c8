// Single-port RAM model, 256 by 64
module fakeram_256x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  logic [63:0] memory [256];

  // Access on the rising edge, corrupting memory and output on an unknown control
  always @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b0) begin
      if ($isunknown(addr_in)) begin
        rd_out <= 'x;
      end else begin
        rd_out <= memory[addr_in];
      end
    end else if (ce_in === 1'b1 && we_in === 1'b1) begin
      if ($isunknown(addr_in)) begin
        for (int i = 0; i < 256; i++) begin
          memory[i] <= 'x;
        end
      end else begin
        memory[addr_in] <= wd_in;
      end
    end else if (ce_in !== 1'b0) begin
      rd_out <= 'x;
      if ($isunknown(addr_in)) begin
        for (int i = 0; i < 256; i++) begin
          memory[i] <= 'x;
        end
      end else if (we_in !== 1'b0) begin
        memory[addr_in] <= 'x;
      end
    end
  end

endmodule
