// ----------------------------------------------------------------------------
// port_trace.sv  Every output of dut at every clock edge
// ----------------------------------------------------------------------------

// Reads only the testbench's own nets, so a design and a mutant of it can be
// compared cycle by cycle, valid or not.
module port_trace;

  integer file;
  string  path;

  initial begin
    if (!$value$plusargs("trace=%s", path))
      path = "ports.trace";
    file = $fopen(path, "w");
  end

  always @(posedge cdcs_tb.dsp_clock)
    $fwrite(file, "dsp %0t %b %b %h %h\n", $time, cdcs_tb.coef_valid, cdcs_tb.coef_last,
            cdcs_tb.coef_data, cdcs_tb.scan_out);

  always @(posedge cdcs_tb.bus_clock)
    $fwrite(file, "bus %0t %h %b %b %b\n", $time, cdcs_tb.hrdata, cdcs_tb.hreadyout,
            cdcs_tb.hresp, cdcs_tb.irq);

endmodule

bind cdcs_tb port_trace u_port_trace();
