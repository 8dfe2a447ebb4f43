// ----------------------------------------------------------------------------
// scan_shift_tb.sv  Shift test through every scan chain of a netlist
// ----------------------------------------------------------------------------

`timescale 1ps / 1ps

module scan_shift_tb;

  localparam int CHAINS      = 16;
  localparam int SCAN_PERIOD = 10000;
  localparam int MAX_LENGTH  = 4096;
  localparam int EXTRA       = 256;

  // Ports
  logic         clk_scan = 1'b0;
  logic         scan_mode = 1'b1;
  logic         scan_en = 1'b1;
  logic [15:0]  scan_in = '0;
  wire  [15:0]  scan_out;
  wire  [31:0]  hrdata;
  wire          hreadyout;
  wire          hresp;
  wire          irq;
  wire          coef_valid;
  wire          coef_last;
  wire  [511:0] coef_data;

  always #(SCAN_PERIOD / 2) clk_scan = ~clk_scan;

  // clk_dsp and hclk stay low, resets inactive, bus and link idle
  cdcs dut (
    .hclk           (1'b0),
    .hresetn        (1'b1),
    .hsel           (1'b0),
    .haddr          (12'h0),
    .htrans         (2'b00),
    .hwrite         (1'b0),
    .hsize          (3'd2),
    .hready         (1'b1),
    .hwdata         (32'h0),
    .hrdata         (hrdata),
    .hreadyout      (hreadyout),
    .hresp          (hresp),
    .irq            (irq),
    .clk_dsp        (1'b0),
    .coef_valid     (coef_valid),
    .coef_ready     (1'b0),
    .coef_last      (coef_last),
    .coef_data      (coef_data),
    .eq_block_start (1'b0),
    .rst_dsp_n      (1'b1),
    .clk_scan       (clk_scan),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Chain lengths from the chain list
  int length [CHAINS];
  int longest;

  task automatic read_chain_list(string path);
    string line;
    string word;
    int    file;
    int    index;
    int    stages;
    int    found;

    for (int i = 0; i < CHAINS; i++)
      length[i] = 0;
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "cannot read %s", path);
    while (!$feof(file)) begin
      line  = "";
      found = $fgets(line, file);
      if (found == 0 || line.len() < 6 || line.substr(0, 5) != "chain ")
        continue;
      found = $sscanf(line, "chain %d clock %s length %d", index, word, stages);
      if (found != 3 || index < 0 || index >= CHAINS || stages < 1 || stages > MAX_LENGTH)
        $fatal(1, "%s: cannot read the line %s", path, line);
      length[index] = stages;
    end
    $fclose(file);
    longest = 0;
    for (int i = 0; i < CHAINS; i++) begin
      if (length[i] == 0)
        $fatal(1, "%s does not list chain %0d", path, i);
      if (length[i] > longest)
        longest = length[i];
    end
  endtask

  // Pattern and checks
  logic [CHAINS-1:0] pattern [MAX_LENGTH + EXTRA];
  int errors = 0;
  int checked [CHAINS];

  initial begin
    string       chain_list;
    logic [31:0] state;
    logic        expected;

    if (!$value$plusargs("chains=%s", chain_list))
      chain_list = "build/flow/scan_chains.txt";
    read_chain_list(chain_list);

    state = 32'h1D87_2B41;
    for (int t = 0; t < longest + EXTRA; t++)
      for (int i = 0; i < CHAINS; i++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[t][i] = state[31];
      end

    // Bit t enters at rising edge t + 1 and leaves a chain of length L after
    // edge t + L, inverted once for each stage.
    for (int t = 0; t < longest + EXTRA; t++) begin
      @(negedge clk_scan);
      for (int i = 0; i < CHAINS; i++) begin
        if (t >= length[i]) begin
          expected = pattern[t - length[i]][i] ^ length[i][0];
          checked[i]++;
          if (scan_out[i] !== expected) begin
            errors++;
            if (errors <= 20)
              $error("chain %0d, shift %0d: scan_out is %b, expected %b", i, t, scan_out[i], expected);
          end
        end
      end
      scan_in = pattern[t];
    end

    for (int i = 0; i < CHAINS; i++)
      $display("chain %2d: %4d stages, %0d bits checked", i, length[i], checked[i]);
    if (errors == 0)
      $display("SCAN SHIFT PASS");
    else
      $display("SCAN SHIFT FAIL %0d errors", errors);
    $finish;
  end

endmodule
