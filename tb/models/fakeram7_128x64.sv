// ----------------------------------------------------------------------------
// fakeram7_128x64.sv  Simulation model of the 128 x 64 SRAM macro
// ----------------------------------------------------------------------------

// A write replaces the word and a read during a write returns the old word.
// rd_out holds data only in the cycle after an access with ce_in high and is
// unknown after any other edge, as in the kit's own model.

module fakeram7_128x64 (
  output reg  [63:0] rd_out,
  input  wire [6:0]  addr_in,
  input  wire        we_in,
  input  wire [63:0] wd_in,
  input  wire        clk,
  input  wire        ce_in
);

  reg [63:0] memory [0:127];

  always @(posedge clk) begin
    if (ce_in === 1'b1) begin
      rd_out <= memory[addr_in];
      if (we_in === 1'b1) begin
        memory[addr_in] <= wd_in;
      end else if (we_in !== 1'b0) begin
        memory[addr_in] <= 64'bx;
      end
    end else begin
      rd_out <= 64'bx;
      if (ce_in !== 1'b0 && we_in !== 1'b0) begin
        memory[addr_in] <= 64'bx;
      end
    end
  end

endmodule
