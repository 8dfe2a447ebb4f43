// ----------------------------------------------------------------------------
// periph_handshake.sv  Testbench of the START handshake across resets
// ----------------------------------------------------------------------------

`timescale 1ps/1ps

module periph_handshake;

  localparam int HCLK_PERIOD   = 2500;
  localparam int DSP_PERIOD    = 709;
  localparam int UPDATE_CYCLES = 40;
  localparam int RESET_LENGTH  = 12000;

  localparam logic [11:0] CTRL    = 12'h000;
  localparam logic [11:0] STATUS  = 12'h004;
  localparam logic [11:0] DISP_LO = 12'h008;
  localparam logic [11:0] DISP_HI = 12'h00C;

  // --------------------------------------------------------------------------
  // Clocks, resets and the units
  // --------------------------------------------------------------------------

  logic hclk = 1'b0;
  logic clk_dsp = 1'b0;
  logic hresetn = 1'b0;
  logic rst_dsp_n = 1'b0;

  initial begin
    #300;
    forever #(HCLK_PERIOD/2) hclk = ~hclk;
  end

  initial begin
    #(DSP_PERIOD/2 + 7);
    forever #(DSP_PERIOD/2) clk_dsp = ~clk_dsp;
  end

  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'b010;
  logic        hready;
  logic [31:0] hwdata = '0;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;
  logic        irq;

  logic        request;
  logic [47:0] request_disp;
  logic [10:0] request_flat;
  logic [10:0] request_taper;
  logic        acknowledge;
  logic        status_synth;
  logic        status_commit_wait;
  logic        status_fading;
  logic        status_set_valid;
  logic        status_dsp_reset;

  logic        dsp_reset;
  logic        start;
  logic [47:0] snap_disp;
  logic [10:0] snap_flat;
  logic [10:0] snap_taper;
  logic        update_done;
  logic        synth;

  assign hready = hreadyout;

  cdcs_reset_sync u_reset_sync (
    .clk   (clk_dsp),
    .rst_n (rst_dsp_n),
    .reset (dsp_reset)
  );

  cdcs_ahb_regs u_ahb_regs (.*);

  cdcs_cdc u_cdc (
    .hclk               (hclk),
    .hresetn            (hresetn),
    .request            (request),
    .request_disp       (request_disp),
    .request_flat       (request_flat),
    .request_taper      (request_taper),
    .acknowledge        (acknowledge),
    .status_synth       (status_synth),
    .status_commit_wait (status_commit_wait),
    .status_fading      (status_fading),
    .status_set_valid   (status_set_valid),
    .status_dsp_reset   (status_dsp_reset),
    .clk_dsp            (clk_dsp),
    .dsp_reset          (dsp_reset),
    .start              (start),
    .snap_disp          (snap_disp),
    .snap_flat          (snap_flat),
    .snap_taper         (snap_taper),
    .update_done        (update_done),
    .synth              (synth),
    .commit_wait        (1'b0),
    .fading             (1'b0),
    .set_valid          (1'b0)
  );

  // --------------------------------------------------------------------------
  // Sequencer stand-in: a fixed-length update per start
  // --------------------------------------------------------------------------

  int countdown;
  int update_cycles = UPDATE_CYCLES;
  logic [47:0] update_disp;
  logic [47:0] completed_disp;

  always_ff @(posedge clk_dsp) begin
    if (dsp_reset) begin
      synth       <= 1'b0;
      update_done <= 1'b0;
      countdown   <= 0;
    end else begin
      update_done <= 1'b0;
      if (start) begin
        synth       <= 1'b1;
        countdown   <= update_cycles;
        update_disp <= snap_disp;
      end else if (synth) begin
        countdown <= countdown - 1;
        if (countdown == 1) begin
          synth          <= 1'b0;
          update_done    <= 1'b1;
          completed_disp <= update_disp;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Monitors
  // --------------------------------------------------------------------------

  int errors = 0;
  int accepted_count = 0;
  int start_count = 0;
  bit quiet = 1'b0;
  string sweep = "";
  logic [47:0] accepted_disp;
  logic request_last = 1'b0;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("ERROR %0t: %s", $time, message);
    end
  endtask

  // Monitors sample at the falling edges, away from the register updates
  always @(negedge hclk) begin
    if (request && !request_last) begin
      accepted_count++;
      accepted_disp = request_disp;
    end
    request_last <= request;
  end

  // DONE only for an update that ran on the accepted snapshot
  logic done_last = 1'b0;
  always @(negedge hclk) begin
    if (u_ahb_regs.done && !done_last) begin
      check(completed_disp === accepted_disp,
            $sformatf("DONE after an update of %012h, the accepted START %012h (%s)",
                      completed_disp, accepted_disp, sweep));
    end
    done_last <= u_ahb_regs.done;
  end

  // Every start needs an accepted START of its own and carries its snapshot
  always @(negedge clk_dsp) begin
    if (start) begin
      start_count++;
      check(!synth, $sformatf("start during a running update (%s)", sweep));
      check(!quiet, $sformatf("update started while no START was pending (%s)", sweep));
      check(start_count <= accepted_count,
            $sformatf("%0d starts for %0d accepted STARTs", start_count, accepted_count));
      check(snap_disp === accepted_disp,
            $sformatf("start carries %012h, the accepted START %012h", snap_disp, accepted_disp));
    end
  end

  // --------------------------------------------------------------------------
  // Bus tasks
  // --------------------------------------------------------------------------

  task automatic next_cycle();
    @(posedge hclk);
    #100;
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] value);
    hsel   = 1'b1;
    haddr  = address;
    hwrite = 1'b1;
    htrans = 2'b10;
    next_cycle();
    hsel   = 1'b0;
    htrans = 2'b00;
    hwdata = value;
    check(hreadyout && !hresp, "write OKAY");
    next_cycle();
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] value);
    hsel   = 1'b1;
    haddr  = address;
    hwrite = 1'b0;
    htrans = 2'b10;
    next_cycle();
    hsel   = 1'b0;
    htrans = 2'b00;
    value  = hrdata;
    next_cycle();
  endtask

  // Ends with STATUS idle: no request, no acknowledge, no update, no reset
  task automatic wait_idle(output logic [31:0] status);
    int polls;
    polls = 0;
    do begin
      read(STATUS, status);
      polls++;
    end while ((status[5:0] != 6'd0) && polls < 200);
    check(status[5:0] == 6'd0, $sformatf("no return to idle, STATUS %08h", status));
  endtask

  task automatic request_start(input logic [47:0] disp);
    write(DISP_LO, disp[31:0]);
    write(DISP_HI, {16'd0, disp[47:32]});
    hsel   = 1'b1;
    haddr  = CTRL;
    hwrite = 1'b1;
    htrans = 2'b10;
    next_cycle();
    hsel   = 1'b0;
    htrans = 2'b00;
    hwdata = 32'h1;
  endtask

  // A START that must complete with DONE and its own snapshot
  task automatic clean_update(input logic [47:0] disp);
    logic [31:0] status;
    request_start(disp);
    next_cycle();
    check(request, "START accepted");
    wait_idle(status);
    check(status[11:8] == 4'b0001, $sformatf("clean update flags %03h", status[11:8]));
    check(update_disp === disp, "last update carried the START's snapshot");
    write(STATUS, 32'h0000_0F00);
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  logic [31:0] status;
  int handshake_cycles;
  time start_time;
  logic [47:0] disp;

  initial begin
    repeat (6) next_cycle();
    hresetn = 1'b1;
    #1000;
    rst_dsp_n = 1'b1;
    repeat (4) next_cycle();

    // Reference handshake and its length in hclk cycles
    start_time = $time;
    clean_update(48'h0000_0000_0001);
    handshake_cycles = int'(($time - start_time) / HCLK_PERIOD);
    $display("handshake with %0d-cycle update: %0d hclk cycles", UPDATE_CYCLES, handshake_cycles);

    // hresetn alone, one sweep position per hclk cycle
    for (int d = 0; d <= handshake_cycles; d++) begin
      sweep = $sformatf("hresetn at %0d", d);
      disp = 48'h1000_0000_0000 + d;
      request_start(disp);
      repeat (d) next_cycle();
      hresetn = 1'b0;
      @(posedge hclk);
      #(3 * DSP_PERIOD + 100);
      quiet = 1'b1;
      repeat (4) next_cycle();
      hresetn = 1'b1;
      wait_idle(status);
      check(status[11:8] == 4'b0000, $sformatf("hresetn at %0d: flags %03h", d, status[11:8]));
      quiet = 1'b0;
      clean_update(48'h2000_0000_0000 + d);
    end

    // rst_dsp_n alone, one sweep position per clk_dsp cycle
    for (int d = 0; d <= handshake_cycles * HCLK_PERIOD / DSP_PERIOD + 4; d++) begin
      sweep = $sformatf("rst_dsp_n at %0d", d);
      disp = 48'h3000_0000_0000 + d;
      request_start(disp);
      repeat (d) @(posedge clk_dsp);
      #(DSP_PERIOD/3);
      rst_dsp_n = 1'b0;
      repeat (3) @(posedge clk_dsp);
      #1;
      quiet = 1'b1;
      #(RESET_LENGTH - 3 * DSP_PERIOD);
      rst_dsp_n = 1'b1;
      wait_idle(status);
      check(status[8] ^ status[11],
            $sformatf("rst_dsp_n at %0d: flags %03h, want DONE or ABORTED", d, status[11:8]));
      write(STATUS, 32'h0000_0F00);
      quiet = 1'b0;
      clean_update(48'h4000_0000_0000 + d);
    end

    // hresetn alone during an update, then a START at once: it must wait for
    // the old update and run with its own snapshot
    update_cycles = 4 * UPDATE_CYCLES;
    for (int d = 2; d <= handshake_cycles; d++) begin
      sweep = $sformatf("hresetn and new START at %0d", d);
      request_start(48'h7000_0000_0000 + d);
      repeat (d) next_cycle();
      hresetn = 1'b0;
      repeat (4) next_cycle();
      hresetn = 1'b1;
      clean_update(48'h8000_0000_0000 + d);
    end

    update_cycles = UPDATE_CYCLES;

    // rst_dsp_n below its minimum length, which hclk may miss: a request left
    // high must not start another update. A full-length reset then clears it.
    for (int d = 0; d <= handshake_cycles * HCLK_PERIOD / DSP_PERIOD + 4; d += 2) begin
      sweep = $sformatf("short rst_dsp_n at %0d", d);
      request_start(48'h9000_0000_0000 + d);
      next_cycle();
      check(request, "request high before the short reset");
      repeat (d) @(posedge clk_dsp);
      #(DSP_PERIOD/3);
      rst_dsp_n = 1'b0;
      repeat (2) @(posedge clk_dsp);
      rst_dsp_n = 1'b1;
      @(posedge clk_dsp);
      #1;
      quiet = 1'b1;
      repeat (3 * UPDATE_CYCLES) @(posedge clk_dsp);
      rst_dsp_n = 1'b0;
      #RESET_LENGTH;
      rst_dsp_n = 1'b1;
      wait_idle(status);
      write(STATUS, 32'h0000_0F00);
      quiet = 1'b0;
      clean_update(48'hA000_0000_0000 + d);
    end

    // Both resets together in mid-handshake
    for (int d = 0; d <= handshake_cycles; d += 3) begin
      sweep = $sformatf("both at %0d", d);
      request_start(48'h5000_0000_0000 + d);
      repeat (d) next_cycle();
      hresetn = 1'b0;
      rst_dsp_n = 1'b0;
      repeat (3) @(posedge clk_dsp);
      #1;
      quiet = 1'b1;
      #(RESET_LENGTH - 3 * DSP_PERIOD);
      next_cycle();
      hresetn = 1'b1;
      rst_dsp_n = 1'b1;
      wait_idle(status);
      check(status[11:8] == 4'b0000, $sformatf("both resets at %0d: flags %03h", d, status[11:8]));
      quiet = 1'b0;
      clean_update(48'h6000_0000_0000 + d);
    end

    $display("%0d STARTs accepted, %0d updates started", accepted_count, start_count);
    if (errors == 0) begin
      $display("BENCH PASS periph_handshake");
    end else begin
      $display("BENCH FAIL periph_handshake: %0d errors", errors);
      $error("periph_handshake failed");
    end
    $finish;
  end

endmodule
