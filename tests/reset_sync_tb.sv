// ----------------------------------------------------------------------------
// reset_sync_tb.sv  Clock alignment of the clk_dsp reset synchronizer
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module reset_sync_tb;

  localparam real PERIOD = 0.709;
  localparam int  TRIALS = 400;

  logic clk;
  logic rst_n;
  logic reset;

  cdcs_reset_sync u_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .reset (reset)
  );

  // ==========================================================================
  // Clock and edge count
  // ==========================================================================

  initial begin
    clk = 1'b0;
    forever #(PERIOD / 2.0) clk = ~clk;
  end

  real    last_rise;
  longint edges;

  initial begin
    last_rise = -1.0;
    edges     = 0;
  end

  always @(posedge clk) begin
    last_rise = $realtime;
    edges++;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  int errors;

  task automatic fail(string message);
    errors++;
    if (errors <= 20)
      $display("ERROR %0.3f ns %s", $realtime, message);
  endtask

  // Synchronous reset inputs and clock-gate enables may see the reset change
  // only in the time step of a rising clk_dsp edge.
  always @(reset) begin
    if ($realtime > 0.0 && $realtime != last_rise)
      fail($sformatf("reset changed to %b %0.3f ns after the last clk_dsp edge", reset, $realtime - last_rise));
  end

  // Edges from a change of rst_n until reset follows it
  task automatic expect_follow(logic level, int earliest, int latest, string what);
    longint first;
    first = edges;
    while (reset !== level && edges - first <= latest)
      @(posedge clk or reset);
    if (reset !== level)
      fail($sformatf("%s: reset still %b after %0d edges", what, reset, latest));
    else if (edges - first < earliest)
      fail($sformatf("%s: reset followed after %0d edges, expected %0d to %0d", what, edges - first, earliest, latest));
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  // Each trial moves rst_n at an offset within the clock period, clear of
  // the edge by 20 ps as the top-level testbench does, and holds it low for
  // 17 to 40 edges, above the minimum of section 7.2.
  real offset;
  int  low_edges;

  initial begin
    errors = 0;
    rst_n  = 1'b0;
    repeat (20) @(posedge clk);
    #(0.1);
    rst_n = 1'b1;
    expect_follow(1'b0, 4, 5, "power-on release");

    for (int trial = 0; trial < TRIALS; trial++) begin
      repeat (3 + trial % 7) @(posedge clk);
      offset = 0.02 + (PERIOD - 0.04) * ((trial * 37) % 101) / 100.0;
      #(offset);
      rst_n = 1'b0;
      fork
        expect_follow(1'b1, 2, 3, $sformatf("assertion at %0.3f ns into the period", offset));
      join_none
      low_edges = 17 + (trial * 13) % 24;
      repeat (low_edges) @(posedge clk);
      offset = 0.02 + (PERIOD - 0.04) * ((trial * 53) % 101) / 100.0;
      #(offset);
      rst_n = 1'b1;
      expect_follow(1'b0, 4, 5, $sformatf("release at %0.3f ns into the period", offset));
    end

    if (errors == 0)
      $display("RESET_SYNC PASS %0d trials", TRIALS);
    else
      $display("RESET_SYNC FAIL %0d errors", errors);
    $finish;
  end

endmodule
