// ----------------------------------------------------------------------------
// gate_rule_tb.sv  Gated clocks stop between syntheses and between fades
// ----------------------------------------------------------------------------

`timescale 1ps / 1ps

module gate_rule_tb;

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

  // Gated clock edges, counted in the windows below
  typedef enum int {IDLE_BEFORE, UPDATE, IDLE_AFTER} window_t;

  window_t window = IDLE_BEFORE;
  bit      counting = 1'b0;
  int      lanes_edges [3] = '{0, 0, 0};
  int      fade_edges  [3] = '{0, 0, 0};

  // The probes read the gates' outputs, which the sign-off testbench may not
  // reach.
  always @(posedge dut.lanes_clock)
    if (counting) lanes_edges[window]++;

  always @(posedge dut.fade_clock)
    if (counting) fade_edges[window]++;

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

  int errors = 0;

  task automatic expect_edges(string name, int count, bit running);
    if (running && count == 0) begin
      errors++;
      $error("%s: no gated clock edge in a window in which the clock runs", name);
    end
    if (!running && count != 0) begin
      errors++;
      $error("%s: %0d gated clock edges in a window in which the clock is stopped", name, count);
    end
  endtask

  initial begin
    int cycles;

    rst_dsp_n = 1'b0;
    hresetn   = 1'b0;
    fork
      begin
        #(DSP_RESET_PS);
        rst_dsp_n = 1'b1;
      end
      begin
        repeat (BUS_RESET) @(posedge hclk);
        #(400);
        hresetn = 1'b1;
      end
    join

    // Every gate runs in reset, so counting starts once the reset has left
    // the synchronizer and its two flops.
    repeat (16) @(posedge clk_dsp);
    counting = 1'b1;
    repeat (IDLE_CYCLES) @(posedge clk_dsp);

    // One update with its fade, the windows switched away from the edges
    @(negedge clk_dsp);
    window = UPDATE;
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

    // The fade's clock stops at the second edge after the strobe that ends it
    repeat (8) @(posedge clk_dsp);
    @(negedge clk_dsp);
    window = IDLE_AFTER;
    repeat (IDLE_CYCLES) @(posedge clk_dsp);

    $display("lanes clock edges: %0d before START, %0d in the update, %0d after",
             lanes_edges[IDLE_BEFORE], lanes_edges[UPDATE], lanes_edges[IDLE_AFTER]);
    $display("cross-fade clock edges: %0d before START, %0d in the update, %0d after",
             fade_edges[IDLE_BEFORE], fade_edges[UPDATE], fade_edges[IDLE_AFTER]);
    expect_edges("lanes, before START", lanes_edges[IDLE_BEFORE], 1'b0);
    expect_edges("lanes, in the update", lanes_edges[UPDATE], 1'b1);
    expect_edges("lanes, after the fade", lanes_edges[IDLE_AFTER], 1'b0);
    expect_edges("cross-fade, before START", fade_edges[IDLE_BEFORE], 1'b0);
    expect_edges("cross-fade, in the update", fade_edges[UPDATE], 1'b1);
    expect_edges("cross-fade, after the fade", fade_edges[IDLE_AFTER], 1'b0);
    if (errors == 0)
      $display("GATE_RULE PASS");
    else
      $display("GATE_RULE FAIL %0d errors", errors);
    $finish;
  end

endmodule
