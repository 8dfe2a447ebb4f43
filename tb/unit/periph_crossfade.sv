// ----------------------------------------------------------------------------
// periph_crossfade.sv  Testbench of the cross-fade and the coefficient banks
// ----------------------------------------------------------------------------

`timescale 1ps/1ps

module periph_crossfade;

  localparam int PERIOD = 709;

  // --------------------------------------------------------------------------
  // Clock, reset and the units
  // --------------------------------------------------------------------------

  logic clk = 1'b0;
  logic rst_dsp_n = 1'b0;

  always #(PERIOD/2) clk = ~clk;

  logic         reset;
  logic         fade_clock;
  logic         role;
  logic [7:0]   commit_we = '0;
  logic [55:0]  commit_addr = '0;
  logic [511:0] commit_data = '0;
  logic         commit_done = 1'b0;
  logic         eq_block_start;
  logic         step_strobe = 1'b0;
  logic         task_strobe = 1'b0;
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
  logic         coef_ready = 1'b0;

  assign eq_block_start = step_strobe | task_strobe;

  cdcs_reset_sync u_reset_sync (
    .clk   (clk),
    .rst_n (rst_dsp_n),
    .reset (reset)
  );

  cdcs_clock_gate u_gate_fade (
    .clk         (clk),
    .enable      (commit_done | fade_active | reset),
    .test_enable (1'b0),
    .gated_clock (fade_clock)
  );

  cdcs_bank_memory u_bank_memory (
    .clk (clk),
    .*
  );

  cdcs_crossfade u_crossfade (
    .clk (fade_clock),
    .*
  );

  // --------------------------------------------------------------------------
  // Reference banks and blend
  // --------------------------------------------------------------------------

  logic [31:0] bank_x [2048];
  logic [31:0] bank_y [2048];
  logic [31:0] next_set [2048];
  bit          model_role = 1'b0;
  bit          model_set_valid = 1'b0;

  function automatic logic [15:0] blend(input logic [15:0] old_part, input logic [15:0] new_part,
                                        input int step);
    int difference;
    if (step == 16) begin
      return new_part;
    end
    difference = int'($signed(new_part)) - int'($signed(old_part));
    return 16'(int'($signed(old_part)) + ((difference * step + 8) >>> 4));
  endfunction

  function automatic logic [511:0] expected_beat(input int beat, input int step);
    logic [511:0] word;
    logic [31:0] old_coef;
    logic [31:0] new_coef;
    for (int i = 0; i < 16; i++) begin
      old_coef = model_role ? bank_y[16*beat + i] : bank_x[16*beat + i];
      new_coef = model_role ? bank_x[16*beat + i] : bank_y[16*beat + i];
      word[32*i +: 16]      = blend(old_coef[15:0], new_coef[15:0], step);
      word[32*i + 16 +: 16] = blend(old_coef[31:16], new_coef[31:16], step);
    end
    return word;
  endfunction

  // --------------------------------------------------------------------------
  // Link: ready patterns and checks, all at the falling edge
  // --------------------------------------------------------------------------

  typedef enum {
    READY_HIGH,
    READY_STALL_AT_BEAT,
    READY_STALL_AT_CYCLE,
    READY_TOGGLE,
    READY_RANDOM
  } ready_mode_t;

  int errors = 0;
  ready_mode_t ready_mode = READY_HIGH;
  int ready_position = 0;
  bit stalled_in_step = 1'b0;
  int cycle_count = 0;
  int step_start_cycle = 0;
  int expected_step = 16;
  int expected_beat_index = 0;
  int steps_done = 0;
  bit next_step_allowed = 1'b0;
  int first_beat_cycle = 0;
  int last_step_cycles = 0;
  bit held_last = 1'b0;
  logic [511:0] held_data;
  logic held_last_flag;
  bit reset_last_edge = 1'b0;
  int beats_checked = 0;
  int strobe_delay = 0;
  int strobe_countdown = 0;
  bit strobe_at_last = 1'b0;
  bit per_step_position = 1'b0;
  bit fade_finished = 1'b0;
  int stall_cycles = 0;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      if (errors < 20) begin
        $display("ERROR %0t: %s", $time, message);
      end
    end
  endtask

  always @(posedge clk) begin
    reset_last_edge <= reset;
  end

  always @(negedge clk) begin
    bit last_beat_now;
    last_beat_now = 1'b0;
    cycle_count++;

    case (ready_mode)
      READY_HIGH:           coef_ready = 1'b1;
      READY_STALL_AT_BEAT:  coef_ready = !(coef_valid && !stalled_in_step
                                           && expected_beat_index == ready_position);
      READY_STALL_AT_CYCLE: coef_ready = (cycle_count - step_start_cycle) != ready_position;
      READY_TOGGLE:         coef_ready = ((cycle_count + ready_position) % 2) == 0;
      READY_RANDOM:         coef_ready = ($urandom_range(0, 99) < ready_position);
      default:              coef_ready = 1'b1;
    endcase
    if (!coef_ready && coef_valid) begin
      stalled_in_step = 1'b1;
    end

    // coef_valid drops on the first edge of reset
    check(!(reset_last_edge && coef_valid), "coef_valid high after a reset edge");

    // A word not taken must stay
    if (held_last && !reset_last_edge) begin
      check(coef_valid && coef_data === held_data && coef_last === held_last_flag,
            "beat changed before it was accepted");
    end
    held_last      = coef_valid && !coef_ready;
    stall_cycles  += int'(held_last);
    held_data      = coef_data;
    held_last_flag = coef_last;

    if (coef_valid && coef_ready && !reset) begin
      if (expected_beat_index == 0) begin
        check(next_step_allowed, $sformatf("step %0d began without its strobe", expected_step));
        next_step_allowed = 1'b0;
        first_beat_cycle  = cycle_count;
      end
      check(coef_data === expected_beat(expected_beat_index, expected_step),
            $sformatf("step %0d beat %0d data", expected_step, expected_beat_index));
      check(coef_last === (expected_beat_index == 127),
            $sformatf("step %0d beat %0d coef_last %b", expected_step, expected_beat_index, coef_last));
      beats_checked++;
      if (expected_beat_index == 127) begin
        last_step_cycles    = cycle_count - first_beat_cycle + 1;
        check(ready_mode != READY_HIGH || last_step_cycles == 128,
              $sformatf("step of %0d cycles at full rate", last_step_cycles));
        expected_beat_index = 0;
        steps_done++;
        last_beat_now = 1'b1;
      end else begin
        expected_beat_index++;
      end
    end

    // Strobes after a step: one beside the last beat, which must be ignored,
    // and the one that counts, strobe_delay cycles after the last beat.
    step_strobe = 1'b0;
    if (strobe_countdown > 0) begin
      strobe_countdown--;
      if (strobe_countdown == 0) begin
        step_strobe       = 1'b1;
        next_step_allowed = 1'b1;
        step_start_cycle  = cycle_count + 1;
        stalled_in_step   = 1'b0;
        if (expected_step == 16) begin
          fade_finished = 1'b1;
        end else begin
          expected_step++;
          if (per_step_position) begin
            ready_position++;
          end
        end
      end
    end
    if (last_beat_now) begin
      strobe_countdown = strobe_delay;
      step_strobe      = strobe_at_last && strobe_delay > 1;
    end
  end

  // --------------------------------------------------------------------------
  // Stimulus tasks
  // --------------------------------------------------------------------------

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic pulse_strobe();
    @(negedge clk);
    task_strobe = 1'b1;
    @(negedge clk);
    task_strobe = 1'b0;
  endtask

  // Writes next_set into the shadow bank in a scrambled order with gaps,
  // and ends with commit_done beside the last write.
  task automatic commit_set();
    int order [128];
    for (int w = 0; w < 128; w++) begin
      order[w] = (w * 37 + 11) % 128;
    end
    for (int n = 0; n < 128; n++) begin
      @(negedge clk);
      commit_we = 8'hFF;
      for (int m = 0; m < 8; m++) begin
        commit_addr[7*m +: 7]  = 7'(order[n]);
        commit_data[64*m +: 64] = {next_set[16*order[n] + 2*m + 1], next_set[16*order[n] + 2*m]};
      end
      commit_done = (n == 127);
      if (n % 17 == 5) begin
        @(negedge clk);
        commit_we = '0;
      end
    end
    @(negedge clk);
    commit_we   = '0;
    commit_done = 1'b0;
    for (int k = 0; k < 2048; k++) begin
      if (model_role) begin
        bank_x[k] = next_set[k];
      end else begin
        bank_y[k] = next_set[k];
      end
    end
  endtask

  task automatic make_set();
    for (int k = 0; k < 2048; k++) begin
      case ($urandom_range(0, 9))
        0:       next_set[k] = {16'h7FFF, 16'h8000};
        1:       next_set[k] = {16'h8000, 16'h7FFF};
        default: next_set[k] = $urandom();
      endcase
    end
  endtask

  // One whole fade: commit, steps, swap. Strobes also come inside every step
  // and beside every last beat, where they must be ignored.
  task automatic run_fade(input ready_mode_t mode, input int position, input bit position_per_step);
    int timeout;
    make_set();
    ready_mode          = mode;
    ready_position      = position;
    per_step_position   = position_per_step;
    stalled_in_step     = 1'b0;
    expected_step       = model_set_valid ? 1 : 16;
    expected_beat_index = 0;
    steps_done          = 0;
    fade_finished       = 1'b0;
    next_step_allowed   = 1'b1;
    strobe_at_last      = 1'b1;
    strobe_delay        = 1;
    step_start_cycle    = cycle_count + 130;
    commit_set();
    step_start_cycle = cycle_count;
    timeout = 0;
    while (!fade_finished && timeout < 100000) begin
      if (expected_beat_index == 40) begin
        pulse_strobe();
      end
      @(negedge clk);
      timeout++;
      strobe_delay = (expected_step % 4 == 1) ? 1 : $urandom_range(2, 12);
    end
    check(fade_finished, "fade did not finish");
    check(steps_done == 17 - (model_set_valid ? 1 : 16), $sformatf("%0d steps sent", steps_done));
    strobe_delay = 0;
    wait_cycles(4);
    model_role      = !model_role;
    model_set_valid = 1'b1;
    check(!fade_active && set_valid && role == model_role, "bank roles swapped after step 16");
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  int fades;

  initial begin
    wait_cycles(20);
    rst_dsp_n = 1'b1;
    wait_cycles(5);

    // Strobes before the first step do nothing
    repeat (3) pulse_strobe();
    wait_cycles(20);
    check(!coef_valid && !fade_active && !set_valid, "strobe before any commit ignored");

    // First update after reset: step 16 only, at full rate
    run_fade(READY_HIGH, 0, 1'b0);
    $display("fade 0 (step 16 only) done");

    // coef_ready low for one cycle at every beat position, one per step
    for (int f = 0; f < 8; f++) begin
      run_fade(READY_STALL_AT_BEAT, 16 * f, 1'b1);
    end
    $display("stall at every beat position done");

    // Full rate over all sixteen steps
    run_fade(READY_HIGH, 0, 1'b0);

    // Toggling coef_ready, both phases
    run_fade(READY_TOGGLE, 0, 1'b0);
    run_fade(READY_TOGGLE, 1, 1'b0);

    // A low cycle at each cycle offset from the start of a step, covering the fill
    run_fade(READY_STALL_AT_CYCLE, 0, 1'b1);

    // Random coef_ready
    run_fade(READY_RANDOM, 30, 1'b0);
    run_fade(READY_RANDOM, 70, 1'b0);
    $display("ready patterns done");

    // No strobe: the unit waits
    make_set();
    ready_mode          = READY_HIGH;
    expected_step       = 1;
    expected_beat_index = 0;
    steps_done          = 0;
    next_step_allowed   = 1'b1;
    strobe_delay        = 0;
    strobe_at_last      = 1'b0;
    commit_set();
    wait_cycles(400);
    check(steps_done == 1 && expected_beat_index == 0, "step 1 sent");
    steps_done = 0;
    wait_cycles(1000);
    check(!coef_valid && fade_active && steps_done == 0, "no step without a strobe");

    // Reset in the middle of step 2: coef_valid drops, the set is dropped
    expected_step     = 2;
    next_step_allowed = 1'b1;
    ready_mode        = READY_RANDOM;
    ready_position    = 60;
    pulse_strobe();
    wait_cycles(70);
    check(coef_valid || expected_beat_index > 0, "step 2 running before reset");
    rst_dsp_n = 1'b0;
    repeat (2) @(posedge clk);
    #(PERIOD/4);
    check(reset, "synchronized reset asserted at the second edge");
    wait_cycles(20);
    rst_dsp_n = 1'b1;
    wait_cycles(5);
    check(!coef_valid && !fade_active && !set_valid && !role, "state after reset");
    model_set_valid     = 1'b0;
    model_role          = 1'b0;
    expected_beat_index = 0;
    steps_done          = 0;

    // First update after that reset: step 16 only, over a written bank
    run_fade(READY_RANDOM, 80, 1'b0);
    run_fade(READY_STALL_AT_BEAT, 127, 1'b0);
    $display("reset during a fade done");

    $display("%0d beats checked, %0d cycles with a beat held", beats_checked, stall_cycles);
    if (errors == 0) begin
      $display("BENCH PASS periph_crossfade");
    end else begin
      $display("BENCH FAIL periph_crossfade: %0d errors", errors);
      $error("periph_crossfade failed");
    end
    $finish;
  end

endmodule
