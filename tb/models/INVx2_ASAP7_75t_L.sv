// ----------------------------------------------------------------------------
// INVx2_ASAP7_75t_L.sv  Simulation model of the ASAP7 inverter cell
// ----------------------------------------------------------------------------

module INVx2_ASAP7_75t_L (
  input  logic A,
  output logic Y
);

  assign Y = ~A;

endmodule
