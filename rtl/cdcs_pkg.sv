// ----------------------------------------------------------------------------
// cdcs_pkg.sv  Shared constants of the synthesis engine
// ----------------------------------------------------------------------------

package cdcs_pkg;

  // Pipeline depths in clk_dsp edges from input to output
  localparam int SINCOS_LATENCY    = 22;
  localparam int BUTTERFLY_LATENCY = 5;

endpackage
