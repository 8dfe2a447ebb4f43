// ----------------------------------------------------------------------------
// fourstate_tb.sv  Four-state check of the outputs after reset
// ----------------------------------------------------------------------------

`timescale 1ps / 1ps

module fourstate_tb;

  localparam int DSP_PERIOD   = 709;
  localparam int HCLK_PERIOD  = 2500;
  localparam int DSP_RESET_PS = 12000;
  localparam int BUS_RESET    = 4;
  localparam int IDLE_CYCLES  = 400;
  localparam int UPDATE_LIMIT = 16000;

  localparam logic [11:0] CTRL      = 12'h000;
  localparam logic [11:0] DISP_LO   = 12'h008;
  localparam logic [11:0] DISP_HI   = 12'h00C;
  localparam logic [11:0] WIN_FLAT  = 12'h010;
  localparam logic [11:0] WIN_TAPER = 12'h014;

  // Clocks and ports
  logic         clk_dsp = 1'b0;
  logic         hclk = 1'b0;
  logic         hresetn;
  logic         rst_dsp_n;
  logic         hsel = 1'b0;
  logic [11:0]  haddr = '0;
  logic [1:0]   htrans = 2'b00;
  logic         hwrite = 1'b0;
  logic [2:0]   hsize = 3'd2;
  logic [31:0]  hwdata = '0;
  logic         coef_ready = 1'b1;
  logic         eq_block_start = 1'b0;
  logic         clk_scan = 1'b0;
  logic         scan_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  wire  [31:0]  hrdata;
  wire          hreadyout;
  wire          hresp;
  wire          irq;
  wire          coef_valid;
  wire          coef_last;
  wire  [511:0] coef_data;
  wire  [15:0]  scan_out;

  always #(DSP_PERIOD / 2) clk_dsp = ~clk_dsp;
  always #(HCLK_PERIOD / 2) hclk = ~hclk;

  cdcs dut (
    .hclk           (hclk),
    .hresetn        (hresetn),
    .hsel           (hsel),
    .haddr          (haddr),
    .htrans         (htrans),
    .hwrite         (hwrite),
    .hsize          (hsize),
    .hready         (hreadyout),
    .hwdata         (hwdata),
    .hrdata         (hrdata),
    .hreadyout      (hreadyout),
    .hresp          (hresp),
    .irq            (irq),
    .clk_dsp        (clk_dsp),
    .coef_valid     (coef_valid),
    .coef_ready     (coef_ready),
    .coef_last      (coef_last),
    .coef_data      (coef_data),
    .eq_block_start (eq_block_start),
    .rst_dsp_n      (rst_dsp_n),
    .clk_scan       (clk_scan),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Output checks
  int errors = 0;
  int dsp_checks = 0;
  int bus_checks = 0;
  bit dsp_armed = 1'b0;
  bit bus_armed = 1'b0;

  task automatic report(string name, logic [15:0] value);
    errors++;
    if (errors <= 20)
      $error("%0t ps: %s is %b", $time, name, value);
  endtask

  // Sampled on the falling edges, away from the rising edges that change them
  always @(negedge clk_dsp) begin
    if (dsp_armed) begin
      dsp_checks++;
      if ($isunknown(coef_valid)) report("coef_valid", coef_valid);
      if ($isunknown(coef_last))  report("coef_last", coef_last);
      if ($isunknown(scan_out))   report("scan_out", scan_out);
    end
  end

  always @(negedge hclk) begin
    if (bus_armed) begin
      bus_checks++;
      if ($isunknown(hreadyout)) report("hreadyout", hreadyout);
      if ($isunknown(hresp))     report("hresp", hresp);
      if ($isunknown(irq))       report("irq", irq);
    end
  end

  // Register write on the bus
  task automatic write_reg(logic [11:0] address, logic [31:0] value);
    @(negedge hclk);
    hsel   = 1'b1;
    htrans = 2'b10;
    hwrite = 1'b1;
    haddr  = address;
    @(negedge hclk);
    hsel   = 1'b0;
    htrans = 2'b00;
    hwdata = value;
    while (hreadyout !== 1'b1)
      @(negedge hclk);
  endtask

  // Equalizer that swaps banks a few cycles after each step
  int beats = 0;
  int steps = 0;
  int strobe_wait = 0;

  always @(posedge clk_dsp) begin
    eq_block_start <= strobe_wait == 1;
    if (strobe_wait > 0)
      strobe_wait--;
    if (coef_valid === 1'b1 && coef_ready === 1'b1) begin
      beats++;
      if (coef_last === 1'b1) begin
        steps++;
        strobe_wait = 3;
      end
    end
  end

  initial begin
    int cycles;

    // Both resets at their minimum lengths from the start. The design's own
    // assertions are not disabled by an unknown reset, so the resets begin at
    // time 0 to keep them quiet.
    rst_dsp_n = 1'b0;
    hresetn   = 1'b0;
    fork
      begin
        #(DSP_RESET_PS);
        rst_dsp_n = 1'b1;
      end
      begin
        repeat (4) @(posedge clk_dsp);
        dsp_armed = 1'b1;
      end
      begin
        @(posedge hclk);
        bus_armed = 1'b1;
        repeat (BUS_RESET - 1) @(posedge hclk);
        #(400);
        hresetn = 1'b1;
      end
    join

    // Idle after reset
    repeat (IDLE_CYCLES) @(posedge clk_dsp);

    // One update with its step 16 fade
    write_reg(DISP_LO, 32'h00A3_D70A);
    write_reg(DISP_HI, 32'h0000_0000);
    write_reg(WIN_FLAT, 32'd600);
    write_reg(WIN_TAPER, 32'd300);
    write_reg(CTRL, 32'h0000_0003);
    cycles = 0;
    while ((steps == 0 || irq !== 1'b1) && cycles < UPDATE_LIMIT) begin
      @(posedge clk_dsp);
      cycles++;
    end
    if (steps != 1 || beats != 128 || irq !== 1'b1) begin
      errors++;
      $error("the update ended with %0d steps, %0d beats and irq %b", steps, beats, irq);
    end
    repeat (IDLE_CYCLES) @(posedge clk_dsp);

    $display("%0d clk_dsp and %0d hclk cycles checked", dsp_checks, bus_checks);
    if (errors == 0)
      $display("FOURSTATE PASS");
    else
      $display("FOURSTATE FAIL %0d errors", errors);
    $finish;
  end

endmodule
