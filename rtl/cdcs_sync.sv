// ----------------------------------------------------------------------------
// cdcs_sync.sv  Two-flop synchronizer for one level
// ----------------------------------------------------------------------------

// The flops have no reset, so they follow their input through a reset of
// either domain and give the true level on the first edge after release.

module cdcs_sync (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic meta;

  always_ff @(posedge clk) begin
    meta <= d;
    q    <= meta;
  end

endmodule
