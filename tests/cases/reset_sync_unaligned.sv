// ----------------------------------------------------------------------------
// reset_sync_unaligned.sv  Reset synchronizer without aligning flops
// ----------------------------------------------------------------------------

// Bad input of make reset-sync-fails: its reset asserts between clock edges.

module cdcs_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic reset
);

  logic [1:0] released;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      released <= 2'b00;
    end else begin
      released <= {released[0], 1'b1};
    end
  end

  assign reset = ~released[1];

endmodule
