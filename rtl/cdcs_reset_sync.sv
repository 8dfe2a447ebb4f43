// ----------------------------------------------------------------------------
// cdcs_reset_sync.sv  Reset synchronizer for the clk_dsp domain
// ----------------------------------------------------------------------------

// The first two flops clear asynchronously, so their output falls between
// clock edges. Two plain flops follow, so that assertion, like release,
// reaches synchronous reset inputs and clock-gate enables on a clk_dsp edge.
// All four stay out of the scan chains.

module cdcs_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic reset
);

  logic [1:0] released;
  logic [1:0] aligned;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      released <= 2'b00;
    end else begin
      released <= {released[0], 1'b1};
    end
  end

  always_ff @(posedge clk) begin
    aligned <= {aligned[0], ~released[1]};
  end

  assign reset = aligned[1];

endmodule
