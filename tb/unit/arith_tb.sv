// ----------------------------------------------------------------------------
// arith_tb.sv  Unit bench of the sine/cosine and butterfly units
// ----------------------------------------------------------------------------

module arith_tb;

  import cdcs_pkg::*;

  localparam int DEPTH      = 64;
  localparam int MAX_REPORT = 10;

  logic clk;

  initial begin
    clk = 1'b0;
    forever #1 clk = ~clk;
  end

  // ----------------------------------------------------------------------------
  // Units under test
  // ----------------------------------------------------------------------------

  logic [23:0] phase;
  logic [23:0] cos_out;
  logic [23:0] sin_out;

  cdcs_sincos u_sincos (
    .clk     (clk),
    .phase   (phase),
    .cos_out (cos_out),
    .sin_out (sin_out)
  );

  logic [1:0]  mode;
  logic [1:0]  shift;
  logic [47:0] a_in;
  logic [47:0] b_in;
  logic [23:0] twiddle_cos;
  logic [23:0] twiddle_sin;
  logic [23:0] window_cos_a;
  logic [23:0] window_cos_b;
  logic [1:0]  window_force_a;
  logic [1:0]  window_force_b;
  logic [47:0] out0;
  logic [47:0] out1;
  logic [22:0] peak;

  cdcs_butterfly u_butterfly (
    .clk            (clk),
    .mode           (mode),
    .shift          (shift),
    .a_in           (a_in),
    .b_in           (b_in),
    .twiddle_cos    (twiddle_cos),
    .twiddle_sin    (twiddle_sin),
    .window_cos_a   (window_cos_a),
    .window_cos_b   (window_cos_b),
    .window_force_a (window_force_a),
    .window_force_b (window_force_b),
    .out0           (out0),
    .out1           (out1),
    .peak           (peak)
  );

  // ----------------------------------------------------------------------------
  // Vector files
  // ----------------------------------------------------------------------------

  string sincos_path    = "tests/cases/unit/sincos_vectors.txt";
  string butterfly_path = "tests/cases/unit/butterfly_vectors.txt";
  int    sincos_file;
  int    butterfly_file;
  int    errors;

  // Next line that is not a comment, or 0 at the end of the file
  function automatic int next_line(input int file, output string line);
    while (!$feof(file)) begin
      line = "";
      if ($fgets(line, file) == 0) begin
        return 0;
      end
      if (line.len() > 1 && line.getc(0) != "#") begin
        return 1;
      end
    end
    return 0;
  endfunction

  // ----------------------------------------------------------------------------
  // Expected outputs in flight
  // ----------------------------------------------------------------------------

  logic [47:0]  sincos_expected    [DEPTH];
  logic [23:0]  sincos_phase       [DEPTH];
  logic [118:0] butterfly_expected [DEPTH];
  int           butterfly_line     [DEPTH];
  logic         sincos_live        [DEPTH];
  logic         butterfly_live     [DEPTH];
  int           sincos_applied;
  int           sincos_checked;
  int           butterfly_applied;
  int           butterfly_checked;

  task automatic report(input string text);
    errors++;
    if (errors <= MAX_REPORT) begin
      $display("MISMATCH %s", text);
    end
  endtask

  task automatic check_outputs(input int cycle);
    int slot;

    if (cycle >= SINCOS_LATENCY) begin
      slot = (cycle - SINCOS_LATENCY) % DEPTH;
      if (sincos_live[slot]) begin
        sincos_checked++;
        if ({cos_out, sin_out} !== sincos_expected[slot]) begin
          report($sformatf("sincos phase %06h: cos %06h sin %06h, expected %06h %06h",
                           sincos_phase[slot], cos_out, sin_out,
                           sincos_expected[slot][47:24], sincos_expected[slot][23:0]));
        end
      end
    end

    if (cycle >= BUTTERFLY_LATENCY) begin
      slot = (cycle - BUTTERFLY_LATENCY) % DEPTH;
      if (butterfly_live[slot]) begin
        butterfly_checked++;
        if ({out0, out1, peak} !== butterfly_expected[slot]) begin
          report($sformatf("butterfly vector %0d: out0 %012h out1 %012h peak %06h, expected %012h %012h %06h",
                           butterfly_line[slot], out0, out1, peak, butterfly_expected[slot][118:71],
                           butterfly_expected[slot][70:23], butterfly_expected[slot][22:0]));
        end
      end
    end
  endtask

  // ----------------------------------------------------------------------------
  // Stimulus and checks
  // ----------------------------------------------------------------------------

  initial begin
    string line;
    int    cycle;
    int    idle;
    logic  sincos_done;
    logic  butterfly_done;
    int    fields;
    logic [23:0]  vector_phase;
    logic [23:0]  vector_cos;
    logic [23:0]  vector_sin;
    logic [47:0]  vector_out0;
    logic [47:0]  vector_out1;
    logic [22:0]  vector_peak;

    void'($value$plusargs("sincos_vectors=%s", sincos_path));
    void'($value$plusargs("butterfly_vectors=%s", butterfly_path));
    sincos_file    = $fopen(sincos_path, "r");
    butterfly_file = $fopen(butterfly_path, "r");
    if (sincos_file == 0) begin
      report($sformatf("cannot open %s", sincos_path));
    end
    if (butterfly_file == 0) begin
      report($sformatf("cannot open %s", butterfly_path));
    end

    for (int i = 0; i < DEPTH; i++) begin
      sincos_live[i]    = 1'b0;
      butterfly_live[i] = 1'b0;
    end

    phase          = '0;
    mode           = '0;
    shift          = '0;
    a_in           = '0;
    b_in           = '0;
    twiddle_cos    = '0;
    twiddle_sin    = '0;
    window_cos_a   = '0;
    window_cos_b   = '0;
    window_force_a = '0;
    window_force_b = '0;
    sincos_done    = sincos_file == 0 ? 1'b1 : 1'b0;
    butterfly_done = butterfly_file == 0 ? 1'b1 : 1'b0;
    cycle          = 0;
    idle           = 0;

    // One vector per unit and cycle, inputs applied at the falling edge
    while (idle <= DEPTH) begin
      @(negedge clk);
      check_outputs(cycle);

      sincos_live[cycle % DEPTH] = 1'b0;
      if (!sincos_done) begin
        if (next_line(sincos_file, line) == 0) begin
          sincos_done = 1'b1;
        end else begin
          fields = $sscanf(line, "%h %h %h", vector_phase, vector_cos, vector_sin);
          if (fields != 3) begin
            report($sformatf("bad line in %s: %s", sincos_path, line));
          end else begin
            phase                          = vector_phase;
            sincos_phase[cycle % DEPTH]    = vector_phase;
            sincos_expected[cycle % DEPTH] = {vector_cos, vector_sin};
            sincos_live[cycle % DEPTH]     = 1'b1;
            sincos_applied++;
          end
        end
      end

      butterfly_live[cycle % DEPTH] = 1'b0;
      if (!butterfly_done) begin
        if (next_line(butterfly_file, line) == 0) begin
          butterfly_done = 1'b1;
        end else begin
          fields = $sscanf(line, "%h %h %h %h %h %h %h %h %h %h %h %h %h",
                           mode, shift, a_in, b_in, twiddle_cos, twiddle_sin, window_cos_a,
                           window_cos_b, window_force_a, window_force_b, vector_out0,
                           vector_out1, vector_peak);
          if (fields != 13) begin
            report($sformatf("bad line in %s: %s", butterfly_path, line));
          end else begin
            butterfly_expected[cycle % DEPTH] = {vector_out0, vector_out1, vector_peak};
            butterfly_line[cycle % DEPTH]     = butterfly_applied;
            butterfly_live[cycle % DEPTH]     = 1'b1;
            butterfly_applied++;
          end
        end
      end

      if (sincos_done && butterfly_done) begin
        idle++;
      end
      cycle++;
    end

    // ----------------------------------------------------------------------------
    // Verdict
    // ----------------------------------------------------------------------------

    if (sincos_applied == 0 || sincos_checked != sincos_applied) begin
      report($sformatf("sincos: %0d vectors applied, %0d checked", sincos_applied, sincos_checked));
    end
    if (butterfly_applied == 0 || butterfly_checked != butterfly_applied) begin
      report($sformatf("butterfly: %0d vectors applied, %0d checked", butterfly_applied, butterfly_checked));
    end

    $display("sincos: %0d vectors checked, latency %0d", sincos_checked, SINCOS_LATENCY);
    $display("butterfly: %0d vectors checked, latency %0d", butterfly_checked, BUTTERFLY_LATENCY);
    $display("errors: %0d", errors);
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL");
      $fatal(1);
    end
  end

endmodule
