// ----------------------------------------------------------------------------
// cdcs_clock_mux.sv  Scan clock select at a clock root
// ----------------------------------------------------------------------------

// The kit has no multiplexer cell, so the select is built from two
// instantiated cells that synthesis keeps as written. scan_mode is static in
// both modes, so the select needs no glitch protection.

module cdcs_clock_mux (
  input  logic clk_functional,
  input  logic clk_scan,
  input  logic scan_mode,
  output logic clk_out
);

  logic functional_mode;

  INVx2_ASAP7_75t_L u_mode_inverter (
    .A (scan_mode),
    .Y (functional_mode)
  );

  AO22x2_ASAP7_75t_L u_select (
    .A1 (clk_functional),
    .A2 (functional_mode),
    .B1 (clk_scan),
    .B2 (scan_mode),
    .Y  (clk_out)
  );

endmodule
