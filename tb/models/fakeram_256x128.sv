// ----------------------------------------------------------------------------
// fakeram_256x128.sv  Simulation model of the 256 x 128 work-buffer macro
// ----------------------------------------------------------------------------

module fakeram_256x128 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  parameter BITS               = 128;
  parameter WORD_DEPTH         = 256;
  parameter ADDR_WIDTH         = 8;
  parameter corrupt_mem_on_X_p = 1;

  output reg [BITS-1:0]       rd_out;
  input      [ADDR_WIDTH-1:0] addr_in;
  input                       we_in;
  input      [BITS-1:0]       wd_in;
  input                       clk;
  input                       ce_in;

  reg [BITS-1:0] mem [0:WORD_DEPTH-1];

  integer word;

  // An unknown enable or address corrupts the whole array, as a real macro
  // gives no guarantee then.
  always @(posedge clk) begin
    if (ce_in === 1'b1 && ^{we_in, addr_in} !== 1'bx) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
    end
    else if (ce_in === 1'b0) begin
      rd_out <= {BITS{1'bx}};
    end
    else begin
      if (corrupt_mem_on_X_p)
        for (word = 0; word < WORD_DEPTH; word = word + 1)
          mem[word] <= {BITS{1'bx}};
      rd_out <= {BITS{1'bx}};
    end
  end

endmodule
