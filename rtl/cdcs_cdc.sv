// ----------------------------------------------------------------------------
// cdcs_cdc.sv  Request and acknowledge handshake between hclk and clk_dsp
// ----------------------------------------------------------------------------

module cdcs_cdc (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        request,
  input  logic [47:0] request_disp,
  input  logic [10:0] request_flat,
  input  logic [10:0] request_taper,
  output logic        acknowledge,
  output logic        status_synth,
  output logic        status_commit_wait,
  output logic        status_fading,
  output logic        status_set_valid,
  output logic        status_dsp_reset,

  input  logic        clk_dsp,
  input  logic        dsp_reset,
  output logic        start,
  output logic [47:0] snap_disp,
  output logic [10:0] snap_flat,
  output logic [10:0] snap_taper,
  input  logic        update_done,
  input  logic        synth,
  input  logic        commit_wait,
  input  logic        fading,
  input  logic        set_valid
);

  // --------------------------------------------------------------------------
  // hclk domain
  // --------------------------------------------------------------------------

  logic host_in_reset;
  logic dsp_acknowledge;

  always_ff @(posedge hclk) begin
    host_in_reset <= ~hresetn;
  end

  cdcs_sync u_sync_acknowledge (.clk(hclk), .d(dsp_acknowledge), .q(acknowledge));
  cdcs_sync u_sync_synth       (.clk(hclk), .d(synth),           .q(status_synth));
  cdcs_sync u_sync_commit_wait (.clk(hclk), .d(commit_wait),     .q(status_commit_wait));
  cdcs_sync u_sync_fading      (.clk(hclk), .d(fading),          .q(status_fading));
  cdcs_sync u_sync_set_valid   (.clk(hclk), .d(set_valid),       .q(status_set_valid));
  cdcs_sync u_sync_dsp_reset   (.clk(hclk), .d(dsp_reset),       .q(status_dsp_reset));

  // --------------------------------------------------------------------------
  // clk_dsp domain
  // --------------------------------------------------------------------------

  logic request_sync;
  logic host_reset_sync;

  cdcs_sync u_sync_request    (.clk(clk_dsp), .d(request),       .q(request_sync));
  cdcs_sync u_sync_host_reset (.clk(clk_dsp), .d(host_in_reset), .q(host_reset_sync));

  // armed is the inverted previous value of the synchronized request and is
  // cleared in reset, so a request left high across a clk_dsp reset never
  // starts an update. After hresetn alone has dropped a request, the next one
  // can rise while the old update still runs. It then waits for update_done,
  // and owner keeps the old update from acknowledging it.
  logic armed;
  logic running;
  logic owner;
  logic launch;

  assign launch = request_sync & armed & ~running & ~host_reset_sync;

  always_ff @(posedge clk_dsp) begin
    if (dsp_reset) begin
      armed           <= 1'b0;
      running         <= 1'b0;
      owner           <= 1'b0;
      start           <= 1'b0;
      dsp_acknowledge <= 1'b0;
    end else begin
      armed           <= ~request_sync | (armed & ~launch);
      running         <= launch | (running & ~update_done);
      owner           <= request_sync & (launch | owner);
      start           <= launch;
      dsp_acknowledge <= request_sync & (dsp_acknowledge | (update_done & owner));
    end
  end

  // Snapshot, stable from start to the next start
  always_ff @(posedge clk_dsp) begin
    if (launch && !dsp_reset) begin
      snap_disp  <= request_disp;
      snap_flat  <= request_flat;
      snap_taper <= request_taper;
    end
  end

endmodule
