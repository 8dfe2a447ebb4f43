// ----------------------------------------------------------------------------
// cdcs_reset_sync.sv  Reset synchronizer for the clk_dsp domain
// ----------------------------------------------------------------------------

// These two flops clear asynchronously and stay out of the scan chains.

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
