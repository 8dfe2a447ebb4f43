// ----------------------------------------------------------------------------
// periph_fourstate.sv  Four-state testbench of the macro model and resets
// ----------------------------------------------------------------------------

`timescale 1ps/1ps

// Needs a four-state simulator: the checks look for unknown values.

module periph_fourstate;

  localparam int DSP_PERIOD  = 709;
  localparam int HCLK_PERIOD = 2500;

  logic clk_dsp = 1'b0;
  logic hclk = 1'b0;

  always #(DSP_PERIOD/2) clk_dsp = ~clk_dsp;
  always #(HCLK_PERIOD/2) hclk = ~hclk;

  int errors = 0;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("ERROR %0t: %s", $time, message);
    end
  endtask

  // --------------------------------------------------------------------------
  // Macro model through its wrapper
  // --------------------------------------------------------------------------

  logic        sram_ce = 1'b0;
  logic        sram_we = 1'b0;
  logic [6:0]  sram_addr = '0;
  logic [63:0] sram_wdata = '0;
  logic [63:0] sram_rdata;

  cdcs_sram_128x64 u_sram (
    .clk   (clk_dsp),
    .ce    (sram_ce),
    .we    (sram_we),
    .addr  (sram_addr),
    .wdata (sram_wdata),
    .rdata (sram_rdata)
  );

  // One access per call; inputs change at the falling edge
  task automatic access(input bit ce, input bit we, input logic [6:0] addr, input logic [63:0] data);
    @(negedge clk_dsp);
    sram_ce    = ce;
    sram_we    = we;
    sram_addr  = addr;
    sram_wdata = data;
    @(negedge clk_dsp);
    sram_ce = 1'b0;
    sram_we = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // The peripheral units from an unknown start
  // --------------------------------------------------------------------------

  logic         hresetn = 1'b0;
  logic         rst_dsp_n = 1'b0;
  logic         dsp_reset;
  logic         fade_clock;
  logic [31:0]  hrdata;
  logic         hreadyout;
  logic         hresp;
  logic         irq;
  logic         request;
  logic [47:0]  request_disp;
  logic [10:0]  request_flat;
  logic [10:0]  request_taper;
  logic         acknowledge;
  logic         status_synth;
  logic         status_commit_wait;
  logic         status_fading;
  logic         status_set_valid;
  logic         status_dsp_reset;
  logic         start;
  logic [47:0]  snap_disp;
  logic [10:0]  snap_flat;
  logic [10:0]  snap_taper;
  logic         role;
  logic         fade_active;
  logic         fading;
  logic         set_valid;
  logic         read_en;
  logic [6:0]   read_addr;
  logic         read_advance;
  logic         read_valid;
  logic [511:0] old_data;
  logic [511:0] new_data;
  logic         coef_valid;
  logic         coef_last;
  logic [511:0] coef_data;

  cdcs_reset_sync u_reset_sync (.clk(clk_dsp), .rst_n(rst_dsp_n), .reset(dsp_reset));

  cdcs_ahb_regs u_ahb_regs (
    .hclk (hclk), .hresetn (hresetn), .hsel (1'b0), .haddr (12'h0), .htrans (2'b00),
    .hwrite (1'b0), .hsize (3'b010), .hready (1'b1), .hwdata (32'h0),
    .hrdata (hrdata), .hreadyout (hreadyout), .hresp (hresp), .irq (irq),
    .request (request), .request_disp (request_disp), .request_flat (request_flat),
    .request_taper (request_taper), .acknowledge (acknowledge),
    .status_synth (status_synth), .status_commit_wait (status_commit_wait),
    .status_fading (status_fading), .status_set_valid (status_set_valid),
    .status_dsp_reset (status_dsp_reset)
  );

  cdcs_cdc u_cdc (
    .hclk (hclk), .hresetn (hresetn), .request (request), .request_disp (request_disp),
    .request_flat (request_flat), .request_taper (request_taper), .acknowledge (acknowledge),
    .status_synth (status_synth), .status_commit_wait (status_commit_wait),
    .status_fading (status_fading), .status_set_valid (status_set_valid),
    .status_dsp_reset (status_dsp_reset),
    .clk_dsp (clk_dsp), .dsp_reset (dsp_reset), .start (start), .snap_disp (snap_disp),
    .snap_flat (snap_flat), .snap_taper (snap_taper), .update_done (1'b0), .synth (1'b0),
    .commit_wait (1'b0), .fading (fading), .set_valid (set_valid)
  );

  cdcs_clock_gate u_gate_fade (
    .clk (clk_dsp), .enable (fade_active | dsp_reset), .test_enable (1'b0), .gated_clock (fade_clock)
  );

  cdcs_bank_memory u_bank_memory (
    .clk (clk_dsp), .reset (dsp_reset), .role (role), .commit_we (8'h00), .commit_addr (56'h0),
    .commit_data (512'h0), .read_en (read_en), .read_addr (read_addr), .read_advance (read_advance),
    .read_valid (read_valid), .old_data (old_data), .new_data (new_data)
  );

  cdcs_crossfade u_crossfade (
    .clk (fade_clock), .reset (dsp_reset), .commit_done (1'b0), .eq_block_start (1'b0),
    .fade_active (fade_active), .fading (fading), .set_valid (set_valid), .role (role),
    .read_en (read_en), .read_addr (read_addr), .read_advance (read_advance),
    .read_valid (read_valid), .old_data (old_data), .new_data (new_data),
    .coef_valid (coef_valid), .coef_last (coef_last), .coef_data (coef_data), .coef_ready (1'b1)
  );

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  logic probe;

  initial begin
    probe = 1'bx;
    if (!$isunknown(probe)) begin
      $display("BENCH FAIL periph_fourstate: the simulator has no unknown values");
      $error("periph_fourstate needs a four-state simulator");
      $finish;
    end

    // Control outputs are known once both resets have run their minimum length
    #12000;
    @(negedge hclk);
    hresetn = 1'b1;
    rst_dsp_n = 1'b1;
    repeat (3) @(negedge clk_dsp);
    check(!$isunknown({hreadyout, hresp, irq, request, acknowledge}), "hclk controls known after reset");
    check(!$isunknown({status_synth, status_commit_wait, status_fading, status_set_valid,
                       status_dsp_reset}), "status levels known after reset");
    check(!$isunknown({start, fade_active, fading, set_valid, role, read_en, read_advance,
                       read_valid, coef_valid, coef_last}), "clk_dsp controls known after reset");
    check(!$isunknown(read_addr), "read address known after reset");
    check(hreadyout && !hresp && !irq && !request && !start && !coef_valid && !fade_active,
          "reset values");

    // Macro: unknown output after an edge without ce
    access(1'b0, 1'b0, 7'd3, 64'h0);
    check($isunknown(sram_rdata), "rd_out unknown after an edge with ce low");

    // Write, read back, overwrite non-zero data
    access(1'b1, 1'b1, 7'd5, 64'hFFFF_0000_FFFF_0000);
    access(1'b1, 1'b0, 7'd5, 64'h0);
    check(sram_rdata === 64'hFFFF_0000_FFFF_0000, "first word read back");
    access(1'b1, 1'b1, 7'd5, 64'h0000_FFFF_0000_00FF);
    check(sram_rdata === 64'hFFFF_0000_FFFF_0000, "read during a write gives the old word");
    access(1'b1, 1'b0, 7'd5, 64'h0);
    check(sram_rdata === 64'h0000_FFFF_0000_00FF, "overwrite replaces the word");
    @(negedge clk_dsp);
    check($isunknown(sram_rdata), "rd_out unknown one cycle after the access");
    access(1'b1, 1'b0, 7'd6, 64'h0);
    check($isunknown(sram_rdata), "an unwritten word reads unknown");

    if (errors == 0) begin
      $display("BENCH PASS periph_fourstate");
    end else begin
      $display("BENCH FAIL periph_fourstate: %0d errors", errors);
      $error("periph_fourstate failed");
    end
    $finish;
  end

endmodule
