// ----------------------------------------------------------------------------
// engine_tb.sv  Unit testbench of the synthesis engine
// ----------------------------------------------------------------------------

module engine_tb;

  import cdcs_pkg::*;

  parameter int LANES = 4;

  localparam int BUTTERFLIES  = LANES / 2;
  localparam int POINTS       = 2048;
  localparam int TIMEOUT      = 60000;
  localparam int WAIT_CYCLES  = 300;
  localparam int MAX_REPORT   = 8;
  localparam int UPDATE_LIMIT = 13000;

  // --------------------------------------------------------------------------
  // Clocks and gates
  // --------------------------------------------------------------------------

  logic clk;
  logic rst;
  logic lanes_clock_enable;
  logic engine_clock_enable;
  logic lanes_enable_latched;
  logic engine_enable_latched;
  logic lanes_clk;
  logic engine_clk;

  initial begin
    clk = 1'b0;
    forever #1 clk = ~clk;
  end

  // Latch-and-gate model of the clock gates, with the reset ORed in
  always_latch begin
    if (!clk) begin
      lanes_enable_latched  = lanes_clock_enable || rst;
      engine_enable_latched = engine_clock_enable || rst;
    end
  end

  assign lanes_clk  = clk && lanes_enable_latched;
  assign engine_clk = clk && engine_enable_latched;

  // --------------------------------------------------------------------------
  // Engine
  // --------------------------------------------------------------------------

  logic                      start;
  logic [47:0]               disp;
  logic [10:0]               flat;
  logic [10:0]               taper;
  logic                      fade_active;
  logic                      update_done;
  logic                      synth;
  logic                      commit_wait;

  logic                      seed_request;
  logic [4:0]                seed_pass;
  logic                      seed_done;
  logic [LANES-1:0]          lane_load;
  logic [47:0]               seed_phase;
  logic [47:0]               seed_delta;
  logic [47:0]               seed_delta2;
  logic                      lane_step;

  logic                      read_enable;
  logic                      read_lanes;
  logic                      read_buffer;
  logic [BUTTERFLIES*10-1:0] read_word;
  logic                      write_enable;
  logic                      write_buffer;
  logic [BUTTERFLIES*10-1:0] write_word;
  logic [1:0]                write_format;
  logic                      write_commit;
  logic                      write_first;
  logic                      exponent_update;
  logic                      exponent_first;
  logic [1:0]                exponent_shift;
  logic                      exponent_buffer;

  logic [1:0]                butterfly_mode;
  logic [1:0]                butterfly_shift;
  logic [LANES-1:0]          window_force_a;
  logic [LANES-1:0]          window_force_b;
  logic [BUTTERFLIES*23-1:0] butterfly_peak;
  logic [BUTTERFLIES*48-1:0] butterfly_a;
  logic [BUTTERFLIES*48-1:0] butterfly_b;
  logic [BUTTERFLIES*48-1:0] butterfly_out0;
  logic [BUTTERFLIES*48-1:0] butterfly_out1;
  logic [LANES*48-1:0]       lane_point;
  logic [LANES*24-1:0]       lane_cos;
  logic [LANES*24-1:0]       lane_sin;

  logic [7:0]                commit_we;
  logic [55:0]               commit_addr;
  logic [511:0]              commit_data;

  cdcs_sequencer #(.LANES(LANES)) u_sequencer (
    .clk                 (clk),
    .rst                 (rst),
    .start               (start),
    .snap_flat           (flat),
    .snap_taper          (taper),
    .fade_active         (fade_active),
    .update_done         (update_done),
    .synth               (synth),
    .commit_wait         (commit_wait),
    .lanes_clock_enable  (lanes_clock_enable),
    .engine_clock_enable (engine_clock_enable),
    .seed_request        (seed_request),
    .seed_pass           (seed_pass),
    .seed_done           (seed_done),
    .lane_step           (lane_step),
    .read_enable         (read_enable),
    .read_lanes          (read_lanes),
    .read_buffer         (read_buffer),
    .read_word           (read_word),
    .write_enable        (write_enable),
    .write_buffer        (write_buffer),
    .write_word          (write_word),
    .write_format        (write_format),
    .write_commit        (write_commit),
    .write_first         (write_first),
    .exponent_update     (exponent_update),
    .exponent_first      (exponent_first),
    .exponent_shift      (exponent_shift),
    .exponent_buffer     (exponent_buffer),
    .butterfly_mode      (butterfly_mode),
    .butterfly_shift     (butterfly_shift),
    .window_force_a      (window_force_a),
    .window_force_b      (window_force_b),
    .butterfly_peak      (butterfly_peak)
  );

  cdcs_seed #(.LANES(LANES)) u_seed (
    .clk          (clk),
    .rst          (rst),
    .disp         (disp),
    .flat         (flat),
    .taper        (taper),
    .request      (seed_request),
    .request_pass (seed_pass),
    .done         (seed_done),
    .lane_load    (lane_load),
    .seed_phase   (seed_phase),
    .seed_delta   (seed_delta),
    .seed_delta2  (seed_delta2)
  );

  for (genvar i = 0; i < LANES; i++) begin : gen_lane
    logic [23:0] phase;

    cdcs_lane #(.STATES(LANES == 2 ? 2 : 1)) u_lane (
      .clk         (lanes_clk),
      .load        (lane_load[i]),
      .step        (lane_step),
      .seed_phase  (seed_phase),
      .seed_delta  (seed_delta),
      .seed_delta2 (seed_delta2),
      .phase_out   (phase)
    );

    cdcs_sincos u_sincos (
      .clk     (lanes_clk),
      .phase   (phase),
      .cos_out (lane_cos[24*i +: 24]),
      .sin_out (lane_sin[24*i +: 24])
    );

    assign lane_point[48*i +: 48] = {lane_sin[24*i +: 24], lane_cos[24*i +: 24]};
  end

  for (genvar k = 0; k < BUTTERFLIES; k++) begin : gen_butterfly
    cdcs_butterfly u_butterfly (
      .clk            (engine_clk),
      .mode           (butterfly_mode),
      .shift          (butterfly_shift),
      .a_in           (butterfly_a[48*k +: 48]),
      .b_in           (butterfly_b[48*k +: 48]),
      .twiddle_cos    (lane_cos[24*(2*k) +: 24]),
      .twiddle_sin    (lane_sin[24*(2*k) +: 24]),
      .window_cos_a   (lane_cos[24*(2*k) +: 24]),
      .window_cos_b   (lane_cos[24*(2*k+1) +: 24]),
      .window_force_a (window_force_a[2*k +: 2]),
      .window_force_b (window_force_b[2*k +: 2]),
      .out0           (butterfly_out0[48*k +: 48]),
      .out1           (butterfly_out1[48*k +: 48]),
      .peak           (butterfly_peak[23*k +: 23])
    );
  end

  cdcs_work_memory #(.LANES(LANES)) u_work_memory (
    .clk             (engine_clk),
    .clk_macro       (clk),
    .rst             (rst),
    .read_enable     (read_enable),
    .read_lanes      (read_lanes),
    .read_buffer     (read_buffer),
    .read_word       (read_word),
    .write_enable    (write_enable),
    .write_buffer    (write_buffer),
    .write_word      (write_word),
    .write_format    (write_format),
    .write_commit    (write_commit),
    .write_first     (write_first),
    .exponent_update (exponent_update),
    .exponent_first  (exponent_first),
    .exponent_shift  (exponent_shift),
    .exponent_buffer (exponent_buffer),
    .lane_point      (lane_point),
    .butterfly_out0  (butterfly_out0),
    .butterfly_out1  (butterfly_out1),
    .butterfly_a     (butterfly_a),
    .butterfly_b     (butterfly_b),
    .commit_we       (commit_we),
    .commit_addr     (commit_addr),
    .commit_data     (commit_data)
  );

  // --------------------------------------------------------------------------
  // Bank capture
  // --------------------------------------------------------------------------

  logic [63:0] bank [8][128];
  int          bank_writes [8][128];
  int          cycle;
  int          last_commit_cycle;
  int          first_pass_requests;
  int          errors;

  initial begin
    cycle               = 0;
    errors              = 0;
    first_pass_requests = 0;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (seed_request === 1'b1 && seed_pass === 5'd0)
      first_pass_requests <= first_pass_requests + 1;
    for (int m = 0; m < 8; m++) begin
      if (commit_we[m] === 1'b1) begin
        bank[m][commit_addr[7*m +: 7]]        <= commit_data[64*m +: 64];
        bank_writes[m][commit_addr[7*m +: 7]] += 1;
        last_commit_cycle                     <= cycle;
      end
      else if (commit_we[m] !== 1'b0 && !rst) begin
        $error("commit_we[%0d] is unknown in cycle %0d", m, cycle);
        errors += 1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Runs
  // --------------------------------------------------------------------------

  logic [31:0] expected [POINTS];

  task automatic clear_bank();
    for (int m = 0; m < 8; m++)
      for (int a = 0; a < 128; a++)
        bank_writes[m][a] = 0;
  endtask

  task automatic compare_set(input string name);
    int mismatches;
    mismatches = 0;
    for (int m = 0; m < 8; m++) begin
      for (int a = 0; a < 128; a++) begin
        if (bank_writes[m][a] != 1) begin
          if (mismatches < MAX_REPORT)
            $display("  %s: bank macro %0d address %0d written %0d times", name, m, a, bank_writes[m][a]);
          mismatches += 1;
        end
      end
    end
    for (int k = 0; k < POINTS; k++) begin
      logic [31:0] got;
      got = bank[(k >> 1) & 7][k >> 4][32*(k & 1) +: 32];
      if (got !== expected[k]) begin
        if (mismatches < MAX_REPORT)
          $display("  %s: coefficient %0d is %08h, expected %08h", name, k, got, expected[k]);
        mismatches += 1;
      end
    end
    if (mismatches != 0) begin
      $display("  %s: %0d mismatches", name, mismatches);
      errors += 1;
    end
    else begin
      $display("  %s: 2048 coefficients match", name);
    end
  endtask

  // One update. With hold_fade the cross-fade is shown active until the
  // sequencer has waited WAIT_CYCLES in the commit wait. A second START
  // pulse in mid-synthesis must be ignored.
  task automatic run_update(input string name, input string file, input logic [47:0] a,
                            input int n1, input int t1, input bit hold_fade,
                            input bit second_start);
    int start_cycle;
    int wait_cycle;
    int waited;

    int handle;

    handle = $fopen(file, "r");
    if (handle == 0) begin
      $display("  %s: expected set %s is missing", name, file);
      errors += 1;
      return;
    end
    $fclose(handle);
    $readmemh(file, expected);
    clear_bank();
    first_pass_requests = 0;
    @(negedge clk);
    disp        = a;
    flat        = 11'(n1);
    taper       = 11'(t1);
    fade_active = hold_fade;
    start       = 1'b1;
    start_cycle = cycle;
    @(negedge clk);
    start       = 1'b0;

    if (second_start) begin
      repeat (3000) @(negedge clk);
      start = 1'b1;
      @(negedge clk);
      start = 1'b0;
    end

    waited = 0;
    if (hold_fade) begin
      while (!commit_wait && cycle - start_cycle < TIMEOUT)
        @(negedge clk);
      wait_cycle = cycle;
      repeat (WAIT_CYCLES) begin
        @(negedge clk);
        if (synth || !commit_wait || commit_we !== 8'd0) begin
          $display("  %s: commit wait broken (synth %0b wait %0b we %02h) in cycle %0d",
                   name, synth, commit_wait, commit_we, cycle);
          errors += 1;
        end
      end
      if (engine_clock_enable || lanes_clock_enable) begin
        $display("  %s: clocks still enabled in the commit wait", name);
        errors += 1;
      end
      fade_active = 1'b0;
      waited = cycle - wait_cycle;
    end

    while (!update_done && cycle - start_cycle < TIMEOUT)
      @(negedge clk);
    if (!update_done) begin
      $display("  %s: no update_done after %0d cycles", name, TIMEOUT);
      errors += 1;
    end
    else begin
      if (hold_fade)
        $display("  %s: update took %0d cycles without the commit wait of %0d", name,
                 cycle - start_cycle - waited, waited);
      else
        $display("  %s: update took %0d cycles, last bank write in cycle %0d", name,
                 cycle - start_cycle, last_commit_cycle - start_cycle);
      if (LANES == 4 && cycle - start_cycle - waited > UPDATE_LIMIT) begin
        $display("  %s: update exceeds %0d cycles", name, UPDATE_LIMIT);
        errors += 1;
      end
    end
    if (first_pass_requests != 1) begin
      $display("  %s: %0d updates started", name, first_pass_requests);
      errors += 1;
    end
    @(negedge clk);
    if (update_done || synth) begin
      $display("  %s: update_done or synth stays high", name);
      errors += 1;
    end
    repeat (4) @(negedge clk);
    if (engine_clock_enable || lanes_clock_enable) begin
      $display("  %s: clocks still enabled after the update", name);
      errors += 1;
    end
    compare_set(name);
  endtask

  // A reset in mid-update must stop the engine at once and leave it idle.
  task automatic abort_update(input string name, input int cycles);
    @(negedge clk);
    disp  = 48'h000640000000;
    flat  = 11'd900;
    taper = 11'd100;
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    repeat (cycles) @(negedge clk);
    rst = 1'b1;
    repeat (20) @(negedge clk);
    rst = 1'b0;
    @(negedge clk);
    if (synth || commit_wait || update_done || commit_we !== 8'd0
        || engine_clock_enable || lanes_clock_enable) begin
      $display("  %s: engine not idle after the reset", name);
      errors += 1;
    end
    repeat (100) @(negedge clk);
    if (synth || commit_we !== 8'd0) begin
      $display("  %s: engine restarted by itself", name);
      errors += 1;
    end
    else begin
      $display("  %s: reset after %0d cycles left the engine idle", name, cycles);
    end
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  // The cases come from cases.txt beside the expected sets: name, A in hex,
  // N1 and T. The first run also gets a second START, the second runs into
  // the commit wait, and a reset in mid-update follows the third.
  string case_dir;

  initial begin
    int    handle;
    int    runs;
    string line;
    string name;
    logic [47:0] a;
    int    n1;
    int    t1;

    rst         = 1'b1;
    start       = 1'b0;
    fade_active = 1'b0;
    disp        = '0;
    flat        = '0;
    taper       = '0;
    if (!$value$plusargs("cases=%s", case_dir))
      case_dir = "tests/cases";
    repeat (20) @(negedge clk);
    rst = 1'b0;
    repeat (5) @(negedge clk);

    $display("engine bench at LANES = %0d", LANES);
    if ($isunknown({update_done, synth, commit_wait, lanes_clock_enable, engine_clock_enable,
                    seed_request, seed_done, lane_load, lane_step, read_enable, read_lanes,
                    write_enable, write_commit, exponent_update, butterfly_mode, commit_we})) begin
      $display("  a control output is unknown after reset");
      errors += 1;
    end
    runs   = 0;
    handle = $fopen({case_dir, "/cases.txt"}, "r");
    if (handle == 0) begin
      $display("  case list %s/cases.txt is missing", case_dir);
      errors += 1;
    end
    else begin
      while ($fgets(line, handle) != 0) begin
        if (line.len() < 2 || line.substr(0, 1) == "//")
          continue;
        if ($sscanf(line, "%s %h %d %d", name, a, n1, t1) != 4) begin
          $display("  unreadable case line: %s", line);
          errors += 1;
          continue;
        end
        run_update(name, {case_dir, "/set_", name, ".hex"}, a, n1, t1, runs == 1, runs == 0);
        runs += 1;
        if (runs == 3)
          abort_update("abort", 5000);
      end
      $fclose(handle);
    end
    if (runs < 3) begin
      $display("  only %0d cases run", runs);
      errors += 1;
    end

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
