// ----------------------------------------------------------------------------
// periph_ahb_regs.sv  Testbench of the AHB-Lite register file
// ----------------------------------------------------------------------------

`timescale 1ps/1ps

module periph_ahb_regs;

  localparam int PERIOD = 2500;

  localparam logic [11:0] CTRL      = 12'h000;
  localparam logic [11:0] STATUS    = 12'h004;
  localparam logic [11:0] DISP_LO   = 12'h008;
  localparam logic [11:0] DISP_HI   = 12'h00C;
  localparam logic [11:0] WIN_FLAT  = 12'h010;
  localparam logic [11:0] WIN_TAPER = 12'h014;
  localparam logic [11:0] ID        = 12'h018;

  logic        hclk = 1'b0;
  logic        hresetn = 1'b0;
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
  logic        acknowledge = 1'b0;
  logic        status_synth = 1'b0;
  logic        status_commit_wait = 1'b0;
  logic        status_fading = 1'b0;
  logic        status_set_valid = 1'b0;
  logic        status_dsp_reset = 1'b0;

  int errors = 0;

  always #(PERIOD/2) hclk = ~hclk;

  // Single subordinate: the bus ready is its own
  assign hready = hreadyout;

  cdcs_ahb_regs #(.LANES(4)) u_dut (.*);

  // --------------------------------------------------------------------------
  // Bus tasks
  // --------------------------------------------------------------------------

  // Inputs change 100 ps after the edge, outputs are sampled there too.
  task automatic next_cycle();
    @(posedge hclk);
    #100;
  endtask

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("ERROR %0t: %s", $time, message);
    end
  endtask

  task automatic address_phase(input logic [11:0] address, input bit write,
                               input logic [2:0] size, input logic [1:0] trans);
    hsel   = 1'b1;
    haddr  = address;
    hwrite = write;
    hsize  = size;
    htrans = trans;
  endtask

  task automatic bus_idle();
    hsel   = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
  endtask

  // The data phase must give OKAY at once, or ERROR in two cycles when told
  task automatic data_phase(input bit error, output logic [31:0] data);
    if (!error) begin
      check(hreadyout && !hresp, $sformatf("OKAY expected at 0x%03h", haddr));
      data = hrdata;
    end else begin
      check(!hreadyout && hresp, "first ERROR cycle expected");
      next_cycle();
      check(hreadyout && hresp, "second ERROR cycle expected");
      data = 'x;
    end
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] value,
                       input logic [2:0] size = 3'b010, input bit error = 1'b0);
    logic [31:0] unused;
    address_phase(address, 1'b1, size, 2'b10);
    next_cycle();
    bus_idle();
    hwdata = value;
    data_phase(error, unused);
    next_cycle();
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] value,
                      input logic [2:0] size = 3'b010, input bit error = 1'b0);
    address_phase(address, 1'b0, size, 2'b10);
    next_cycle();
    bus_idle();
    data_phase(error, value);
    next_cycle();
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] value;
    read(address, value);
    check(value === expected,
          $sformatf("read 0x%03h gave %08h, expected %08h", address, value, expected));
  endtask

  task automatic reset_bus(input int cycles);
    hresetn = 1'b0;
    repeat (cycles) next_cycle();
    hresetn = 1'b1;
  endtask

  // --------------------------------------------------------------------------
  // Tests
  // --------------------------------------------------------------------------

  logic [31:0] value;
  logic [47:0] saved_disp;

  initial begin
    reset_bus(4);

    // Reset values
    expect_read(CTRL, 32'h0);
    expect_read(STATUS, 32'h0);
    expect_read(DISP_LO, 32'h0);
    expect_read(DISP_HI, 32'h0);
    expect_read(WIN_FLAT, 32'h0);
    expect_read(WIN_TAPER, 32'h0);
    expect_read(ID, 32'hCDC5_0104);
    check(!irq && !request, "irq and request low after reset");

    // Read and write bits
    write(DISP_LO, 32'hFFFF_FFFF);
    write(DISP_HI, 32'hFFFF_FFFF);
    write(WIN_FLAT, 32'hFFFF_FFFF);
    write(WIN_TAPER, 32'hFFFF_FFFF);
    write(CTRL, 32'hFFFF_FFFE);
    expect_read(DISP_LO, 32'hFFFF_FFFF);
    expect_read(DISP_HI, 32'h0000_FFFF);
    expect_read(WIN_FLAT, 32'h0000_07FF);
    expect_read(WIN_TAPER, 32'h0000_07FF);
    expect_read(CTRL, 32'h0000_0002);
    write(DISP_LO, 32'h1234_5678);
    write(DISP_HI, 32'h0000_9ABC);
    write(WIN_FLAT, 32'h0000_0155);
    write(WIN_TAPER, 32'h0000_02AA);
    write(CTRL, 32'h0);
    expect_read(DISP_LO, 32'h1234_5678);
    expect_read(DISP_HI, 32'h0000_9ABC);
    expect_read(WIN_FLAT, 32'h0000_0155);
    expect_read(WIN_TAPER, 32'h0000_02AA);
    expect_read(CTRL, 32'h0);

    // Read-only bits ignore writes
    write(ID, 32'h0);
    write(STATUS, 32'hFFFF_F0FF);
    expect_read(ID, 32'hCDC5_0104);
    expect_read(STATUS, 32'h0);

    // Errors: sizes, alignment, unmapped words
    write(DISP_LO, 32'hDEAD_BEEF, 3'b000, 1'b1);
    write(DISP_LO, 32'hDEAD_BEEF, 3'b001, 1'b1);
    write(DISP_LO, 32'hDEAD_BEEF, 3'b011, 1'b1);
    write(12'h009, 32'hDEAD_BEEF, 3'b010, 1'b1);
    write(12'h00A, 32'hDEAD_BEEF, 3'b010, 1'b1);
    write(12'h01C, 32'hDEAD_BEEF, 3'b010, 1'b1);
    write(12'h108, 32'hDEAD_BEEF, 3'b010, 1'b1);
    write(12'hFFC, 32'hDEAD_BEEF, 3'b010, 1'b1);
    write(CTRL, 32'h0000_0003, 3'b000, 1'b1);
    read(DISP_LO, value, 3'b000, 1'b1);
    read(12'h01C, value, 3'b010, 1'b1);
    read(12'h800, value, 3'b010, 1'b1);
    expect_read(DISP_LO, 32'h1234_5678);
    expect_read(CTRL, 32'h0);
    check(!request, "an ERROR write must not start an update");

    // IDLE, BUSY and unselected transfers do nothing
    address_phase(DISP_LO, 1'b1, 3'b010, 2'b00);
    next_cycle();
    hwdata = 32'h1111_1111;
    check(hreadyout && !hresp, "IDLE gets OKAY");
    address_phase(DISP_LO, 1'b1, 3'b010, 2'b01);
    next_cycle();
    hwdata = 32'h2222_2222;
    check(hreadyout && !hresp, "BUSY gets OKAY");
    address_phase(DISP_LO, 1'b1, 3'b010, 2'b10);
    hsel = 1'b0;
    next_cycle();
    hwdata = 32'h3333_3333;
    check(hreadyout && !hresp, "unselected transfer gets OKAY");
    address_phase(12'h01C, 1'b1, 3'b000, 2'b00);
    next_cycle();
    check(hreadyout && !hresp, "IDLE to a bad address gets OKAY");
    bus_idle();
    next_cycle();
    expect_read(DISP_LO, 32'h1234_5678);

    // Back-to-back: a write, then a read of the same word
    address_phase(WIN_FLAT, 1'b1, 3'b010, 2'b10);
    next_cycle();
    hwdata = 32'h0000_0432;
    address_phase(WIN_FLAT, 1'b0, 3'b010, 2'b10);
    check(hreadyout && !hresp, "write data phase OKAY");
    next_cycle();
    bus_idle();
    check(hreadyout && !hresp && hrdata == 32'h0000_0432,
          $sformatf("read after write gave %08h", hrdata));
    next_cycle();

    // Error in the middle of a burst of transfers, then a good write
    address_phase(12'h020, 1'b1, 3'b010, 2'b10);
    next_cycle();
    address_phase(WIN_TAPER, 1'b1, 3'b010, 2'b10);
    check(!hreadyout && hresp, "first ERROR cycle holds the next address");
    next_cycle();
    check(hreadyout && hresp, "second ERROR cycle");
    next_cycle();
    bus_idle();
    hwdata = 32'h0000_0123;
    check(hreadyout && !hresp, "write after ERROR gets OKAY");
    next_cycle();
    expect_read(WIN_TAPER, 32'h0000_0123);

    // START refused while clk_dsp is in reset
    status_dsp_reset = 1'b1;
    write(CTRL, 32'h1);
    expect_read(STATUS, 32'h0000_0420);
    check(!request, "START refused in clk_dsp reset");
    write(STATUS, 32'h0000_0400);
    status_dsp_reset = 1'b0;
    expect_read(STATUS, 32'h0);

    // START accepted, snapshot taken
    write(DISP_LO, 32'hCAFE_F00D);
    write(DISP_HI, 32'h0000_8765);
    write(WIN_FLAT, 32'h0000_0011);
    write(WIN_TAPER, 32'h0000_0022);
    write(CTRL, 32'h3);
    check(request, "request raised by START");
    check(request_disp == 48'h8765_CAFE_F00D && request_flat == 11'h011 && request_taper == 11'h022,
          "snapshot taken at START");
    expect_read(CTRL, 32'h2);
    expect_read(STATUS, 32'h0000_0001);

    // Snapshot holds while the registers change
    write(DISP_LO, 32'h0);
    write(WIN_FLAT, 32'h0);
    check(request_disp == 48'h8765_CAFE_F00D && request_flat == 11'h011, "snapshot held");

    // START refused while busy
    write(CTRL, 32'h3);
    expect_read(STATUS, 32'h0000_0201);
    check(request_disp == 48'h8765_CAFE_F00D, "snapshot unchanged by refused START");

    // Acknowledge: DONE, request dropped, busy until the acknowledge drops
    acknowledge = 1'b1;
    next_cycle();
    next_cycle();
    check(!request, "request dropped on acknowledge");
    expect_read(STATUS, 32'h0000_0301);
    check(irq, "irq follows DONE with IRQ_ENABLE");
    write(CTRL, 32'h3);
    expect_read(STATUS, 32'h0000_0301);
    check(!request, "START refused while the acknowledge is high");
    acknowledge = 1'b0;
    next_cycle();
    expect_read(STATUS, 32'h0000_0300);

    // Write one to clear, zero leaves
    write(STATUS, 32'h0000_0000);
    expect_read(STATUS, 32'h0000_0300);
    write(STATUS, 32'h0000_0100);
    next_cycle();
    check(!irq, "irq falls when DONE is cleared");
    expect_read(STATUS, 32'h0000_0200);
    write(STATUS, 32'h0000_0200);
    expect_read(STATUS, 32'h0);

    // irq needs IRQ_ENABLE
    write(CTRL, 32'h1);
    acknowledge = 1'b1;
    repeat (3) next_cycle();
    acknowledge = 1'b0;
    repeat (2) next_cycle();
    check(!irq, "irq stays low without IRQ_ENABLE");
    expect_read(STATUS, 32'h0000_0100);
    write(CTRL, 32'h2);
    next_cycle();
    check(irq, "irq rises when IRQ_ENABLE is set with DONE");
    write(STATUS, 32'h0000_0100);
    write(CTRL, 32'h0);

    // clk_dsp reset during a request aborts it
    write(CTRL, 32'h1);
    check(request, "request for the abort test");
    status_dsp_reset = 1'b1;
    next_cycle();
    check(!request, "request dropped by clk_dsp reset");
    expect_read(STATUS, 32'h0000_0820);
    status_dsp_reset = 1'b0;
    write(STATUS, 32'h0000_0800);
    expect_read(STATUS, 32'h0);

    // Status levels pass through
    status_synth = 1'b1;
    expect_read(STATUS, 32'h0000_0002);
    status_synth = 1'b0;
    status_commit_wait = 1'b1;
    expect_read(STATUS, 32'h0000_0004);
    status_commit_wait = 1'b0;
    status_fading = 1'b1;
    expect_read(STATUS, 32'h0000_0008);
    status_fading = 1'b0;
    status_set_valid = 1'b1;
    expect_read(STATUS, 32'h0000_0010);
    status_set_valid = 1'b0;

    // A write in the first cycle after hresetn, then a read of it
    saved_disp = request_disp;
    address_phase(DISP_LO, 1'b1, 3'b010, 2'b10);
    hresetn = 1'b0;
    repeat (4) next_cycle();
    hresetn = 1'b1;
    address_phase(DISP_LO, 1'b1, 3'b010, 2'b10);
    next_cycle();
    hwdata = 32'h5A5A_A5A5;
    address_phase(DISP_LO, 1'b0, 3'b010, 2'b10);
    check(hreadyout && !hresp, "first write after reset gets OKAY");
    next_cycle();
    bus_idle();
    check(hrdata == 32'h5A5A_A5A5, $sformatf("first write after reset read back %08h", hrdata));
    next_cycle();
    check(request_disp == saved_disp, "snapshot has no reset");

    // START in the first cycle after hresetn
    hresetn = 1'b0;
    repeat (4) next_cycle();
    hresetn = 1'b1;
    write(CTRL, 32'h1);
    check(request, "START in the first cycle after reset");

    if (errors == 0) begin
      $display("BENCH PASS periph_ahb_regs");
    end else begin
      $display("BENCH FAIL periph_ahb_regs: %0d errors", errors);
      $error("periph_ahb_regs failed");
    end
    $finish;
  end

endmodule
