// ----------------------------------------------------------------------------
// cdcs_tb.sv  Top-level testbench of the coefficient synthesizer
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module cdcs_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  // Register offsets
  localparam logic [11:0] CTRL      = 12'h000;
  localparam logic [11:0] STATUS    = 12'h004;
  localparam logic [11:0] DISP_LO   = 12'h008;
  localparam logic [11:0] DISP_HI   = 12'h00C;
  localparam logic [11:0] WIN_FLAT  = 12'h010;
  localparam logic [11:0] WIN_TAPER = 12'h014;
  localparam logic [11:0] ID        = 12'h018;

  localparam logic [31:0] ID_VALUE  = 32'hCDC5_0104;

  // CTRL bits
  localparam logic [31:0] START      = 32'h0000_0001;
  localparam logic [31:0] IRQ_ENABLE = 32'h0000_0002;

  // STATUS bits
  localparam logic [31:0] BUSY          = 32'h0000_0001;
  localparam logic [31:0] SYNTH         = 32'h0000_0002;
  localparam logic [31:0] COMMIT_WAIT   = 32'h0000_0004;
  localparam logic [31:0] FADING        = 32'h0000_0008;
  localparam logic [31:0] SET_VALID     = 32'h0000_0010;
  localparam logic [31:0] DSP_RESET     = 32'h0000_0020;
  localparam logic [31:0] DONE          = 32'h0000_0100;
  localparam logic [31:0] REFUSED_BUSY  = 32'h0000_0200;
  localparam logic [31:0] REFUSED_RESET = 32'h0000_0400;
  localparam logic [31:0] ABORTED       = 32'h0000_0800;
  localparam logic [31:0] FLAGS         = 32'h0000_0F00;
  localparam logic [31:0] ALL           = 32'hFFFF_FFFF;

  // AHB-Lite encodings
  localparam logic [1:0] HTRANS_IDLE   = 2'b00;
  localparam logic [1:0] HTRANS_BUSY   = 2'b01;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [1:0] HTRANS_SEQ    = 2'b11;
  localparam logic [2:0] WORD          = 3'd2;

  // Link and fade
  localparam int COEFFICIENTS = 2048;
  localparam int BEATS        = 128;
  localparam int STEPS        = 16;

  // Timing
  localparam real HCLK_PERIOD      = 2.5;
  localparam int  HCLK_PERIOD_PS   = 2500;
  localparam real SCAN_PERIOD      = 10.0;
  localparam real DRIVE_DELAY      = 0.4;
  localparam real DSP_RESET_NS     = 12.0;
  localparam int  AHB_RESET_CYCLES = 4;
  localparam int  UPDATE_LIMIT     = 16000;
  localparam int  FADE_LIMIT       = 12000;
  localparam int  RELEASE_LIMIT    = 12;
  localparam int  LINK_GAP_LIMIT   = 64;

  // clk_dsp reset as seen at the ports
  localparam int  RESET_BEAT_EDGES = 3;
  localparam int  DSP_RESET_EDGES  = 5;
  localparam int  DSP_RESET_READS  = 18;

  // coef_data between fades, in clk_dsp edges
  localparam int  HOLD_AFTER_STROBE = 2;
  localparam int  HOLD_AFTER_RESET  = 6;
  localparam int  HOLD_LEAD         = 4;

  // Error reporting
  localparam int ERROR_PRINTS = 25;
  localparam int ERROR_STOP   = 60;

  // ==========================================================================
  // Coefficient cases
  // ==========================================================================

  localparam int CASES          = 9;
  localparam int ZERO           = 0;
  localparam int TYPICAL        = 1;
  localparam int LARGEST        = 2;
  localparam int MOST_NEGATIVE  = 3;
  localparam int SMALL_NEGATIVE = 4;
  localparam int MID_POSITIVE   = 5;
  localparam int MID_NEGATIVE   = 6;
  localparam int SATURATING     = 7;
  localparam int DELAY_QUARTER  = 8;

  string       case_name  [CASES];
  logic [47:0] case_disp  [CASES];
  logic [10:0] case_flat  [CASES];
  logic [10:0] case_taper [CASES];
  logic [31:0] case_set   [CASES][COEFFICIENTS];
  string       case_folder;

  // largest has the shortest window, zero and small_negative the longest
  task automatic define_cases();
    case_name[ZERO]           = "zero";           case_disp[ZERO]           = 48'h0000_0000_0000;
    case_name[TYPICAL]        = "typical";        case_disp[TYPICAL]        = 48'h0000_00A3_D70A;
    case_name[LARGEST]        = "largest";        case_disp[LARGEST]        = 48'h7FFF_FFFF_FFFF;
    case_name[MOST_NEGATIVE]  = "most_negative";  case_disp[MOST_NEGATIVE]  = 48'h8000_0000_0000;
    case_name[SMALL_NEGATIVE] = "small_negative"; case_disp[SMALL_NEGATIVE] = 48'hFFFF_FFF0_0000;
    case_name[MID_POSITIVE]   = "mid_positive";   case_disp[MID_POSITIVE]   = 48'h0006_4000_0000;
    case_name[MID_NEGATIVE]   = "mid_negative";   case_disp[MID_NEGATIVE]   = 48'hFFFD_8000_0000;
    case_name[SATURATING]     = "saturating";     case_disp[SATURATING]     = 48'hE440_F90D_7E6C;
    case_name[DELAY_QUARTER]  = "delay_quarter";  case_disp[DELAY_QUARTER]  = 48'h0004_0000_0000;

    case_flat[ZERO]           = 11'd1024;         case_taper[ZERO]           = 11'd0;
    case_flat[TYPICAL]        = 11'd600;          case_taper[TYPICAL]        = 11'd300;
    case_flat[LARGEST]        = 11'd0;            case_taper[LARGEST]        = 11'd1;
    case_flat[MOST_NEGATIVE]  = 11'd200;          case_taper[MOST_NEGATIVE]  = 11'd824;
    case_flat[SMALL_NEGATIVE] = 11'd1024;         case_taper[SMALL_NEGATIVE] = 11'd0;
    case_flat[MID_POSITIVE]   = 11'd448;          case_taper[MID_POSITIVE]   = 11'd256;
    case_flat[MID_NEGATIVE]   = 11'd320;          case_taper[MID_NEGATIVE]   = 11'd384;
    case_flat[SATURATING]     = 11'd802;          case_taper[SATURATING]     = 11'd0;
    case_flat[DELAY_QUARTER]  = 11'd300;          case_taper[DELAY_QUARTER]  = 11'd100;
  endtask

  // ==========================================================================
  // Design
  // ==========================================================================

  logic        hclk;
  logic        hresetn;
  logic        hsel;
  logic [11:0] haddr;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [2:0]  hsize;
  wire         hready;
  logic [31:0] hwdata;
  wire  [31:0] hrdata;
  wire         hreadyout;
  wire         hresp;
  wire         irq;

  logic        clk_dsp;
  wire         coef_valid;
  logic        coef_ready;
  wire         coef_last;
  wire [511:0] coef_data;
  logic        eq_block_start;

  logic        rst_dsp_n;
  logic        clk_scan;
  logic        scan_mode;
  logic        scan_en;
  logic [15:0] scan_in;
  wire  [15:0] scan_out;

  cdcs dut (
    .hclk           (hclk),
    .hresetn        (hresetn),
    .hsel           (hsel),
    .haddr          (haddr),
    .htrans         (htrans),
    .hwrite         (hwrite),
    .hsize          (hsize),
    .hready         (hready),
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

  // The bench is the interconnect: hready comes from whichever subordinate owns the data phase
  logic data_to_other;
  logic other_ready;

  assign hready = data_to_other ? other_ready : hreadyout;

  // Bench clocks. With scan_mode at 1 both domains run from clk_scan, so the
  // bus manager and the equalizer model follow it too.
  wire dsp_clock = scan_mode === 1'b1 ? clk_scan : clk_dsp;
  wire bus_clock = scan_mode === 1'b1 ? clk_scan : hclk;

  // ==========================================================================
  // Run state and reporting
  // ==========================================================================

  string test;
  real   dsp_period;
  real   dsp_reset_length;
  int    errors;

  function automatic void fail(string message);
    errors++;
    if (errors <= ERROR_PRINTS)
      $display("ERROR %0.3f ns [%s] %s", $realtime, test, message);
    if (errors == ERROR_STOP) begin
      $display("BENCH FAIL %0d errors in run %s", errors, test);
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("%0.3f ns [%s] %s", $realtime, test, message);
  endfunction

  function automatic string hex(logic [31:0] value);
    return $sformatf("%08h", value);
  endfunction

  // ==========================================================================
  // Expected sets
  // ==========================================================================

  // The table above must agree with the case lists, which give each case as
  // name, A in hex, N1 and T. cases.txt holds the sets of the case generator,
  // saturation.txt a set whose commit rounding saturates.
  bit case_listed [CASES];

  task automatic read_case_list(string list);
    string  path;
    string  line;
    string  name;
    longint disp;
    int     flat;
    int     taper;
    int     file;
    int     found;

    path = {case_folder, "/", list};
    file = $fopen(path, "r");
    if (file == 0) begin
      fail({"cannot read ", path});
      return;
    end
    while (!$feof(file)) begin
      line  = "";
      found = $fgets(line, file);
      if (found == 0 || line.len() < 2 || line.substr(0, 1) == "//")
        continue;
      if (line.substr(0, 0) == "\n" || line.substr(0, 0) == "\r")
        continue;
      found = $sscanf(line, "%s %h %d %d", name, disp, flat, taper);
      if (found != 4) begin
        while (line.len() > 0 && (line[line.len() - 1] == "\n" || line[line.len() - 1] == "\r"))
          line = line.substr(0, line.len() - 2);
        fail($sformatf("%s: cannot read \"%s\" as name, A, N1 and T", path, line));
        continue;
      end
      for (int i = 0; i < CASES; i++)
        if (name == case_name[i]) begin
          case_listed[i] = 1'b1;
          if (disp[47:0] != case_disp[i] || flat != int'(case_flat[i]) || taper != int'(case_taper[i]))
            fail($sformatf("%s lists %s as A %012h N1 %0d T %0d, the bench uses A %012h N1 %0d T %0d",
                           path, name, disp[47:0], flat, taper, case_disp[i], case_flat[i], case_taper[i]));
        end
    end
    $fclose(file);
  endtask

  task automatic check_case_list();
    for (int i = 0; i < CASES; i++)
      case_listed[i] = 1'b0;
    read_case_list("cases.txt");
    read_case_list("saturation.txt");
    for (int i = 0; i < CASES; i++)
      if (!case_listed[i])
        fail({"no case list in ", case_folder, " names ", case_name[i]});
  endtask

  // Each set file must hold exactly 2,048 data lines
  task automatic load_case(int index);
    string       path;
    string       line;
    int          file;
    int          lines;
    int          found;
    logic [31:0] words [COEFFICIENTS];

    path = {case_folder, "/set_", case_name[index], ".hex"};
    file = $fopen(path, "r");
    if (file == 0) begin
      fail({"cannot read ", path});
      return;
    end
    lines = 0;
    while (!$feof(file)) begin
      line  = "";
      found = $fgets(line, file);
      if (found == 0 || line.len() == 0 || line[0] == "\n" || line[0] == "\r")
        continue;
      if (line.len() >= 2 && line.substr(0, 1) == "//")
        continue;
      lines++;
    end
    $fclose(file);
    if (lines != COEFFICIENTS) begin
      fail($sformatf("%s holds %0d coefficients, not %0d", path, lines, COEFFICIENTS));
      return;
    end
    $readmemh(path, words);
    for (int k = 0; k < COEFFICIENTS; k++)
      case_set[index][k] = words[k];
  endtask

  // ==========================================================================
  // Link model and equalizer
  // ==========================================================================

  typedef enum int {LINK_IDLE, LINK_SEND, LINK_WAIT} link_state_t;
  typedef enum int {READY_HIGH, READY_TOGGLE, READY_POSITIONS, READY_BURSTS, READY_RANDOM,
                    READY_AFTER_VALID, READY_ONE_BEAT} ready_mode_t;

  typedef struct {
    int index;
    int start_cycle;
    bit measure;
  } request_t;

  // Model state
  link_state_t  link_state;
  request_t     pending [$];
  int           fade_new;
  int           fade_old;
  int           fade_step;
  int           beat;
  bit           set_valid_model;
  int           committed;
  bit           held;
  logic [511:0] held_data;
  logic         held_last;
  bit           beat_stalled;
  int           step_first_cycle;
  bit           step_ready_high;
  logic         valid_seen;
  logic         ready_seen;
  int           link_gap;
  longint       last_beat_edge;
  longint       last_strobe_edge;
  longint       release_edge;

  // coef_data held between fades
  bit           hold_armed;
  longint       hold_from;
  longint       hold_change;
  logic [511:0] hold_data;
  int           holds_checked;
  int           dsp_high_edges;

  // Counters for the sequences
  longint       dsp_cycle;
  int           dsp_low_edges;
  bit           dsp_known;
  int           fades_started;
  int           fades_done;
  int           steps_done;
  int           beats_done;
  real          reset_fall_time;
  real          reset_rise_time;
  int           update_cycles_last;
  int           update_cycles_max;
  int           step_cycles_max;
  bit           measure_steps;
  bit [BEATS-1:0] stalled_positions;

  // Equalizer behaviour
  ready_mode_t  ready_mode;
  int           strobe_delay;
  int           strobe_delays [STEPS + 1];
  int           hold_step;
  bit           strobe_request;
  bit [BEATS-1:0] strobe_beats;
  bit           strobe_sent;
  int           strobe_lengths [STEPS + 1];
  int           strobe_left;
  int           release_wait;
  int           strobe_beat_done;
  int           wait_count;
  int           stall_left;
  logic [15:0]  lfsr;

  // Strobes placed around the edge N at which beat 127 transfers. Bit i of a
  // step's pattern puts a one-cycle strobe at N - 2 + i, and a stall of
  // tail_stalls cycles ahead of beat 127 makes N late.
  localparam int EDGE_OFFSET = 2;
  localparam int RELEASE_GAP = 20;

  bit [4:0]     edge_patterns [STEPS + 1];
  int           tail_stalls [STEPS + 1];
  bit [4:0]     tail_pattern;
  int           tail_stall;
  longint       tail_edge;
  int           tail_releases [RELEASE_GAP + 1];

  function automatic logic [15:0] blend(logic [15:0] old_part, logic [15:0] new_part, int step);
    int old_value;
    int new_value;
    old_value = int'($signed(old_part));
    new_value = int'($signed(new_part));
    return 16'(old_value + (((new_value - old_value) * step + 8) >>> 4));
  endfunction

  function automatic logic [31:0] expected_coefficient(int k);
    logic [31:0] new_word;
    logic [31:0] old_word;
    new_word = case_set[fade_new][k];
    if (fade_step == STEPS)
      return new_word;
    old_word = case_set[fade_old][k];
    return {blend(old_word[31:16], new_word[31:16], fade_step), blend(old_word[15:0], new_word[15:0], fade_step)};
  endfunction

  function automatic void link_abort();
    link_state      = LINK_IDLE;
    set_valid_model = 1'b0;
    held            = 1'b0;
    link_gap        = 0;
    tail_edge       = 0;
    pending.delete();
  endfunction

  // The cross-fade clock stops between fades, so coef_data keeps the value
  // that it had when the last fade ended or the reset released. Its pipeline
  // restarts at the commit and may change coef_data at the HOLD_LEAD edges
  // before the first beat, which is only known once coef_valid rises.
  function automatic void hold_arm(longint from);
    hold_armed  = 1'b1;
    hold_from   = from;
    hold_change = 0;
  endfunction

  function automatic void hold_sample(logic [511:0] data);
    if (!hold_armed || dsp_cycle < hold_from)
      return;
    if (dsp_cycle == hold_from)
      hold_data = data;
    else if (hold_change == 0 && data !== hold_data)
      hold_change = dsp_cycle;
  endfunction

  function automatic void hold_end();
    if (!hold_armed)
      return;
    if (hold_change != 0 && hold_change < dsp_cycle - HOLD_LEAD)
      fail($sformatf("coef_data changed %0d clk_dsp edges before the first beat of a fade, with no fade running",
                     dsp_cycle - hold_change));
    holds_checked++;
    hold_armed = 1'b0;
  endfunction

  function automatic void hold_close();
    if (hold_armed && hold_change != 0)
      fail($sformatf("coef_data changed at clk_dsp edge %0d with no fade running, and no fade followed", hold_change));
    if (fades_started > 0 && holds_checked == 0)
      fail("no hold of coef_data between fades was checked");
  endfunction

  function automatic void begin_fade();
    request_t request;
    request          = pending.pop_front();
    fade_new         = request.index;
    fade_old         = committed;
    fade_step        = set_valid_model ? 1 : STEPS;
    beat             = 0;
    link_state       = LINK_SEND;
    strobe_beat_done = -1;
    fades_started++;
    hold_end();
    if (request.measure) begin
      update_cycles_last = int'(dsp_cycle - 1) - request.start_cycle;
      if (update_cycles_last > update_cycles_max)
        update_cycles_max = update_cycles_last;
    end
  endfunction

  function automatic void accept_beat(logic [511:0] data, logic last);
    logic [31:0] expected;
    logic [31:0] seen;
    int          k;

    for (int i = 0; i < 16; i++) begin
      k        = 16 * beat + i;
      expected = expected_coefficient(k);
      seen     = data[32 * i +: 32];
      if (seen !== expected) begin
        fail($sformatf("%s step %0d beat %0d coefficient %0d: expected re %0d im %0d, got re %0d im %0d (old set %s)",
                       case_name[fade_new], fade_step, beat, k,
                       $signed(expected[15:0]), $signed(expected[31:16]), $signed(seen[15:0]), $signed(seen[31:16]),
                       fade_step == STEPS ? "unused" : case_name[fade_old]));
        break;
      end
    end
    if (last !== (beat == BEATS - 1))
      fail($sformatf("coef_last is %b on beat %0d of step %0d", last, beat, fade_step));

    if (beat == 0) begin
      step_first_cycle = int'(dsp_cycle);
      step_ready_high  = 1'b1;
      tail_edge        = 0;
    end
    if (beat_stalled)
      stalled_positions[beat] = 1'b1;
    beat_stalled = 1'b0;

    // Beat 127 must land on the planned edge, or the strobes around it miss
    if (beat == BEATS - 1 && tail_edge > 0 && dsp_cycle != tail_edge)
      fail($sformatf("beat 127 of step %0d transferred %0d edges from the planned edge, so its strobes were misplaced",
                     fade_step, dsp_cycle - tail_edge));

    beats_done++;
    beat++;

    // With coef_ready high from beat 124, beat 127 transfers three edges
    // later plus the planned stall.
    if (beat == BEATS - 3 && (edge_patterns[fade_step] != 0 || tail_stalls[fade_step] > 0)) begin
      tail_stall   = tail_stalls[fade_step];
      tail_pattern = edge_patterns[fade_step];
      tail_edge    = dsp_cycle + 3 + tail_stall;
    end

    if (beat == BEATS) begin
      last_beat_edge = dsp_cycle;
      if (step_ready_high && int'(dsp_cycle) - step_first_cycle + 1 != BEATS)
        fail($sformatf("step %0d took %0d cycles with coef_ready high", fade_step, int'(dsp_cycle) - step_first_cycle + 1));
      if (measure_steps && step_ready_high && int'(dsp_cycle) - step_first_cycle + 1 > step_cycles_max)
        step_cycles_max = int'(dsp_cycle) - step_first_cycle + 1;
      steps_done++;
      link_state  = LINK_WAIT;
      wait_count  = 0;
      strobe_sent = 1'b0;
    end
  endfunction

  function automatic void accept_strobe();
    release_edge = dsp_cycle;
    if (tail_edge == last_beat_edge && dsp_cycle - tail_edge <= RELEASE_GAP)
      tail_releases[dsp_cycle - tail_edge]++;
    if (fade_step == STEPS) begin
      committed       = fade_new;
      set_valid_model = 1'b1;
      link_state      = LINK_IDLE;
      fades_done++;
      hold_arm(dsp_cycle + HOLD_AFTER_STROBE);
    end else begin
      fade_step++;
      beat             = 0;
      link_state       = LINK_SEND;
      strobe_beat_done = -1;
      release_wait     = 0;
    end
  endfunction

  // Only a strobe sampled after the edge N of the last beat may release the
  // next step, so coef_valid in the wait names the strobe that did it.
  function automatic string early_release_message();
    string last_strobe;
    if (last_strobe_edge >= step_first_cycle)
      last_strobe = $sformatf("the last strobe was at N%0s%0d", last_strobe_edge >= last_beat_edge ? "+" : "",
                              last_strobe_edge - last_beat_edge);
    else
      last_strobe = "no strobe came during the step";
    return $sformatf("coef_valid rose at N+%0d after step %0d with no eq_block_start in the wait, and %s",
                     dsp_cycle - last_beat_edge, fade_step, last_strobe);
  endfunction

  function automatic void link_check(logic valid, logic ready, logic last, logic strobe, logic [511:0] data);
    if ($isunknown(valid))
      fail("coef_valid is unknown");

    // A stalled beat stays, unchanged
    if (held) begin
      if (valid !== 1'b1)
        fail($sformatf("coef_valid fell before beat %0d of step %0d was accepted", beat, fade_step));
      else if (data !== held_data || last !== held_last)
        fail($sformatf("beat %0d of step %0d changed while coef_ready was low", beat, fade_step));
    end
    held = 1'b0;

    case (link_state)
      LINK_IDLE: begin
        if (valid === 1'b1) begin
          if (pending.size() == 0)
            fail("coef_valid rose with no update requested");
          else
            begin_fade();
        end
      end
      LINK_WAIT: begin
        // An early release is reported once and then followed, so that the
        // beats of the step are still checked.
        if (valid === 1'b1) begin
          fail(early_release_message());
          accept_strobe();
        end else if (strobe === 1'b1) begin
          accept_strobe();
        end
        wait_count++;
      end
      default: ;
    endcase

    // A released step shows its first beat within 12 edges of the strobe
    if (link_state == LINK_SEND && beat == 0 && fade_step > 1 && valid !== 1'b1) begin
      release_wait++;
      if (release_wait == RELEASE_LIMIT + 1)
        fail($sformatf("step %0d did not begin within %0d edges of its strobe at N+%0d after step %0d",
                       fade_step, RELEASE_LIMIT, release_edge - last_beat_edge, fade_step - 1));
    end

    // Hang inside a step
    if (link_state == LINK_SEND && beat > 0 && valid !== 1'b1) begin
      link_gap++;
      if (link_gap == LINK_GAP_LIMIT)
        fail($sformatf("the link hung: coef_valid low for %0d edges before beat %0d of step %0d, coef_ready %b",
                       LINK_GAP_LIMIT, beat, fade_step, ready));
    end else begin
      link_gap = 0;
    end

    if (link_state == LINK_SEND && valid === 1'b1) begin
      if ($isunknown(data) || $isunknown(last))
        fail($sformatf("beat %0d of step %0d holds unknown bits", beat, fade_step));
      if (ready === 1'b1) begin
        accept_beat(data, last);
      end else begin
        held         = 1'b1;
        held_data    = data;
        held_last    = last;
        beat_stalled = 1'b1;
      end
    end
    if (link_state == LINK_SEND && beat > 0 && ready !== 1'b1)
      step_ready_high = 1'b0;
  endfunction

  // The beat that the equalizer expects next, as (step, beat)
  function automatic int next_step();
    case (link_state)
      LINK_SEND: return fade_step;
      LINK_WAIT: return fade_step + 1;
      default:   return set_valid_model ? 1 : STEPS;
    endcase
  endfunction

  function automatic int next_beat();
    return link_state == LINK_SEND ? beat : 0;
  endfunction

  function automatic void drive_equalizer();
    logic ready_next;
    logic strobe_next;
    int   delay;

    case (ready_mode)
      READY_TOGGLE:
        ready_next = !coef_ready;
      READY_POSITIONS:
        ready_next = !((next_beat() % 16) == ((next_step() - 1) % 16) && !beat_stalled);
      READY_BURSTS: begin
        if (stall_left > 0) begin
          stall_left--;
          ready_next = 1'b0;
        end else if ((next_beat() % 16) == ((next_step() - 1) % 16) && !beat_stalled) begin
          stall_left = 1 + (next_beat() / 16 + next_step()) % 7;
          ready_next = 1'b0;
        end else begin
          ready_next = 1'b1;
        end
      end
      READY_RANDOM: begin
        lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
        if (stall_left > 0) begin
          stall_left--;
          ready_next = 1'b0;
        end else if (lfsr[4:0] == 5'h15) begin
          stall_left = 9 + int'(lfsr[11:8]);
          ready_next = 1'b0;
        end else begin
          ready_next = lfsr[0];
        end
      end
      READY_AFTER_VALID:
        ready_next = valid_seen === 1'b1;
      READY_ONE_BEAT:
        ready_next = valid_seen === 1'b1 && ready_seen !== 1'b1;
      default:
        ready_next = 1'b1;
    endcase

    if (tail_edge > 0 && dsp_cycle + 1 >= tail_edge - tail_stall && dsp_cycle + 1 <= tail_edge)
      ready_next = dsp_cycle + 1 == tail_edge;

    strobe_next = 1'b0;
    if (strobe_left > 0) begin
      strobe_next = 1'b1;
      strobe_left--;
    end
    if (strobe_request) begin
      strobe_next    = 1'b1;
      strobe_request = 1'b0;
    end
    if (link_state == LINK_SEND && strobe_beats[beat] && strobe_beat_done != beat) begin
      strobe_next      = 1'b1;
      strobe_beat_done = beat;
    end
    if (tail_edge > 0 && dsp_cycle + 1 >= tail_edge - EDGE_OFFSET && dsp_cycle + 1 <= tail_edge + EDGE_OFFSET)
      if (tail_pattern[dsp_cycle + 1 - tail_edge + EDGE_OFFSET])
        strobe_next = 1'b1;
    if (link_state == LINK_WAIT && fade_step != hold_step && !strobe_sent) begin
      delay = strobe_delays[fade_step] > 0 ? strobe_delays[fade_step] : strobe_delay;
      if (wait_count + 1 >= delay) begin
        strobe_next = 1'b1;
        strobe_sent = 1'b1;
        strobe_left = strobe_lengths[fade_step] > 1 ? strobe_lengths[fade_step] - 1 : 0;
      end
    end

    coef_ready     <= dsp_known ? ready_next : 1'b0;
    eq_block_start <= dsp_known ? strobe_next : 1'b0;
  endfunction

  // Outputs are judged once rst_dsp_n has been low for 16 clk_dsp edges.
  // The synchronized reset acts from the third edge after rst_dsp_n falls,
  // so beats can still transfer at the first three edges and are checked as
  // usual. coef_valid and coef_last must be 0 from the fourth.
  always @(posedge dsp_clock) begin : link_monitor
    logic         valid;
    logic         ready;
    logic         last;
    logic         strobe;
    logic [511:0] data;

    valid  = coef_valid;
    ready  = coef_ready;
    last   = coef_last;
    strobe = eq_block_start;
    data   = coef_data;
    dsp_cycle++;

    if (rst_dsp_n !== 1'b1) begin
      dsp_low_edges++;
      dsp_high_edges = 0;
      hold_armed     = 1'b0;
      if (dsp_low_edges >= 17)
        dsp_known = 1'b1;
      if (dsp_known && dsp_low_edges <= RESET_BEAT_EDGES) begin
        link_check(valid, ready, last, strobe, data);
      end else begin
        link_abort();
        if (dsp_known && (valid !== 1'b0 || last !== 1'b0))
          fail($sformatf("coef_valid %b coef_last %b at clk_dsp edge %0d of a reset (rst_dsp_n fell %0.3f ns before edge 1)",
                         valid, last, dsp_low_edges, $realtime - reset_fall_time - (dsp_low_edges - 1) * dsp_period));
      end
    end else begin
      dsp_low_edges = 0;
      dsp_high_edges++;
      if (dsp_known && dsp_high_edges == HOLD_AFTER_RESET && link_state == LINK_IDLE)
        hold_arm(dsp_cycle);
      if (dsp_known) begin
        hold_sample(data);
        link_check(valid, ready, last, strobe, data);
      end
    end
    if (dsp_known && strobe === 1'b1)
      last_strobe_edge = dsp_cycle;
    valid_seen = valid;
    ready_seen = ready;
    drive_equalizer();
  end

  // ==========================================================================
  // AHB-Lite manager
  // ==========================================================================

  typedef struct {
    bit          select;
    logic [1:0]  trans;
    bit          write;
    logic [2:0]  size;
    logic [11:0] address;
    logic [31:0] wdata;
    int          waits;
    bit          cancel;
    bit          error;
    logic [31:0] rdata;
    real         time_done;
  } transfer_t;

  transfer_t   bus [$];
  logic [31:0] shadow [8];
  bit          irq_enable_model;
  bit          release_with_bus;
  bit          ahb_known;
  int          ahb_low_edges;
  real         start_time;
  longint      start_cycle;
  int          starts_written;

  function automatic bit mapped(logic [11:0] address);
    return address[1:0] == 2'b00 && address <= ID;
  endfunction

  function automatic bit error_expected(transfer_t t);
    return t.select && t.trans[1] && !(t.size == WORD && mapped(t.address));
  endfunction

  function automatic logic [31:0] writable(logic [11:0] address);
    case (address)
      CTRL:      return IRQ_ENABLE;
      DISP_LO:   return 32'hFFFF_FFFF;
      DISP_HI:   return 32'h0000_FFFF;
      WIN_FLAT:  return 32'h0000_07FF;
      WIN_TAPER: return 32'h0000_07FF;
      default:   return 32'h0000_0000;
    endcase
  endfunction

  function automatic void shadow_reset();
    for (int i = 0; i < 8; i++)
      shadow[i] = 32'h0;
    irq_enable_model = 1'b0;
  endfunction

  function automatic void bus_push(bit select, logic [1:0] trans, bit write, logic [2:0] size,
                                   logic [11:0] address, logic [31:0] wdata, int waits = 0, bit cancel = 0);
    transfer_t t;
    t.select  = select;
    t.trans   = trans;
    t.write   = write;
    t.size    = size;
    t.address = address;
    t.wdata   = wdata;
    t.waits   = waits;
    t.cancel  = cancel;
    t.error     = 1'b0;
    t.rdata     = 32'h0;
    t.time_done = 0.0;
    bus.push_back(t);
  endfunction

  function automatic void push_write(logic [11:0] address, logic [31:0] wdata);
    bus_push(1, HTRANS_NONSEQ, 1, WORD, address, wdata);
  endfunction

  function automatic void push_read(logic [11:0] address);
    bus_push(1, HTRANS_NONSEQ, 0, WORD, address, 32'h0);
  endfunction

  // Completed transfers update the register model; reads of every register
  // but STATUS are checked against it here.
  function automatic void complete(int index, logic ready, logic response, logic [31:0] rdata);
    transfer_t t;
    t = bus[index];
    bus[index].rdata     = rdata;
    bus[index].error     = response;
    bus[index].time_done = $realtime;
    if (!t.select || !t.trans[1] || error_expected(t))
      return;
    if (t.write) begin
      shadow[t.address[4:2]] = t.wdata & writable(t.address);
      if (t.address == CTRL) begin
        irq_enable_model = t.wdata[1];
        if (t.wdata[0]) begin
          start_time  = $realtime;
          start_cycle = dsp_cycle;
          starts_written++;
        end
      end
    end else if (t.address != STATUS) begin
      if ($isunknown(rdata))
        fail($sformatf("read of %03h returned unknown bits %h", t.address, rdata));
      else if (rdata !== (t.address == ID ? ID_VALUE : shadow[t.address[4:2]]))
        fail($sformatf("read of %03h returned %s, expected %s", t.address, hex(rdata),
                       hex(t.address == ID ? ID_VALUE : shadow[t.address[4:2]])));
    end else if ($isunknown(rdata)) begin
      fail($sformatf("STATUS read returned unknown bits %h", rdata));
    end
  endfunction

  // The sequences queue transfers in bus and call run_bus, which hands them
  // to bus_engine and waits. Keeping the engine in a process of its own
  // keeps Verilator from copying it into every caller.
  int bus_go;
  int bus_finished;

  task automatic run_bus();
    bus_go++;
    wait (bus_finished == bus_go);
  endtask

  // Runs the queued transfers, pipelined, from just after an hclk edge.
  // Inputs change DRIVE_DELAY after the edge, because Verilator runs the
  // assignments of an initial process as blocking ones.
  initial begin : bus_engine
    int   address_index;
    int   data_index;
    int   data_cycle;
    bit   expect_error;
    logic ready;
    logic response_ready;
    logic response;

    bus_go       = 0;
    bus_finished = 0;
    forever begin
      wait (bus_go != bus_finished);
      address_index = 0;
      data_index    = -1;
      data_cycle    = 0;
      while (address_index < bus.size() || data_index >= 0) begin
        #(DRIVE_DELAY);
        if (release_with_bus) begin
          hresetn          = 1'b1;
          release_with_bus = 1'b0;
        end
        if (address_index < bus.size()) begin
          hsel   = bus[address_index].select;
          htrans = bus[address_index].trans;
          hwrite = bus[address_index].write;
          hsize  = bus[address_index].size;
          haddr  = bus[address_index].address;
        end else begin
          hsel   = 1'b0;
          htrans = HTRANS_IDLE;
        end
        if (data_index >= 0) begin
          hwdata        = bus[data_index].write ? bus[data_index].wdata : 32'h0;
          data_to_other = !bus[data_index].select;
          other_ready   = data_cycle >= bus[data_index].waits;
        end else begin
          data_to_other = 1'b0;
          other_ready   = 1'b1;
        end

        @(posedge bus_clock);
        ready          = hready;
        response_ready = hreadyout;
        response       = hresp;

        if (data_index >= 0 && bus[data_index].select) begin
          expect_error = error_expected(bus[data_index]);
          if (!expect_error && (response_ready !== 1'b1 || response !== 1'b0))
            fail($sformatf("%s of %03h: expected a zero-wait OKAY, got hreadyout %b hresp %b in cycle %0d",
                           bus[data_index].write ? "write" : "read", bus[data_index].address,
                           response_ready, response, data_cycle + 1));
          if (expect_error && data_cycle == 0 && (response_ready !== 1'b0 || response !== 1'b1))
            fail($sformatf("%s of %03h size %0d: expected the first ERROR cycle, got hreadyout %b hresp %b",
                           bus[data_index].write ? "write" : "read", bus[data_index].address,
                           bus[data_index].size, response_ready, response));
          if (expect_error && data_cycle == 1 && (response_ready !== 1'b1 || response !== 1'b1))
            fail($sformatf("%s of %03h size %0d: expected the second ERROR cycle, got hreadyout %b hresp %b",
                           bus[data_index].write ? "write" : "read", bus[data_index].address,
                           bus[data_index].size, response_ready, response));
          if (data_cycle >= 4) begin
            fail($sformatf("transfer to %03h never completed", bus[data_index].address));
            ready = 1'b1;
          end
        end else if (ahb_known && (response_ready !== 1'b1 || response !== 1'b0)) begin
          fail($sformatf("hreadyout %b hresp %b with no transfer to the block in its data phase",
                         response_ready, response));
        end

        if (data_index >= 0) begin
          data_cycle++;
          if (ready === 1'b1) begin
            complete(data_index, response_ready, response, hrdata);
            data_index = -1;
          end else if (response === 1'b1 && address_index < bus.size() && bus[address_index].cancel) begin
            bus[address_index].trans = HTRANS_IDLE;
          end
        end
        if (ready === 1'b1 && address_index < bus.size()) begin
          data_index = address_index;
          data_cycle = 0;
          address_index++;
        end
      end
      #(DRIVE_DELAY);
      hsel          = 1'b0;
      htrans        = HTRANS_IDLE;
      data_to_other = 1'b0;
      other_ready   = 1'b1;
      bus_finished  = bus_go;
    end
  end

  task automatic write_reg(logic [11:0] address, logic [31:0] value);
    bus.delete();
    push_write(address, value);
    run_bus();
    if (bus[0].error)
      fail($sformatf("write of %s to %03h got ERROR", hex(value), address));
  endtask

  task automatic read_reg(logic [11:0] address, output logic [31:0] value);
    bus.delete();
    push_read(address);
    run_bus();
    value = bus[0].rdata;
    if (bus[0].error)
      fail($sformatf("read of %03h got ERROR", address));
  endtask

  task automatic read_status(output logic [31:0] value);
    read_reg(STATUS, value);
  endtask

  // STATUS polls run in a process of their own, for the same reason as the bus
  logic [31:0] poll_mask;
  logic [31:0] poll_value;
  logic [31:0] poll_seen;
  int          poll_reads;
  int          poll_gap;
  string       poll_what;
  int          poll_go;
  int          poll_finished;

  // Polls STATUS until (STATUS & mask) = (value & mask), with gap hclk cycles between reads
  task automatic wait_status(logic [31:0] mask, logic [31:0] value, int reads, int gap, string what);
    poll_mask  = mask;
    poll_value = value;
    poll_reads = reads;
    poll_gap   = gap;
    poll_what  = what;
    poll_go++;
    wait (poll_finished == poll_go);
  endtask

  task automatic expect_status(logic [31:0] mask, logic [31:0] value, string what);
    wait_status(mask, value, 1, 0, what);
  endtask

  initial begin : status_poller
    bit matched;

    poll_go       = 0;
    poll_finished = 0;
    forever begin
      wait (poll_go != poll_finished);
      matched = 1'b0;
      for (int n = 0; n < poll_reads && !matched; n++) begin
        if (n > 0)
          repeat (poll_gap) @(posedge bus_clock);
        read_status(poll_seen);
        matched = (poll_seen & poll_mask) === (poll_value & poll_mask);
      end
      if (!matched)
        fail($sformatf("%s: STATUS is %s, expected %s under mask %s", poll_what, hex(poll_seen),
                       hex(poll_value & poll_mask), hex(poll_mask)));
      poll_finished = poll_go;
    end
  end

  task automatic clear_flags(logic [31:0] mask);
    write_reg(STATUS, mask);
  endtask

  task automatic settle_dsp_reset(string what);
    wait_status(DSP_RESET, 32'h0, 40, 0, {what, ": DSP_RESET never cleared"});
  endtask

  task automatic check_irq(logic expected, string what);
    repeat (2) @(posedge bus_clock);
    if (irq !== expected)
      fail($sformatf("%s: irq is %b, expected %b", what, irq, expected));
  endtask

  // ==========================================================================
  // Clocks, resets and waits
  // ==========================================================================

  task automatic hclk_cycles(int count);
    repeat (count) @(posedge bus_clock);
  endtask

  task automatic dsp_cycles(int count);
    repeat (count) @(posedge dsp_clock);
    @(posedge bus_clock);
  endtask

  task automatic wait_dsp_cycle(longint cycle);
    while (dsp_cycle < cycle)
      @(posedge dsp_clock);
  endtask

  // hclk edges in (from, to], from the first rising edge at half a period
  function automatic int hclk_edges_between(real from, real to);
    longint from_ps;
    longint to_ps;
    from_ps = longint'(from * 1000.0);
    to_ps   = longint'(to * 1000.0);
    return int'((to_ps + HCLK_PERIOD_PS / 2) / HCLK_PERIOD_PS - (from_ps + HCLK_PERIOD_PS / 2) / HCLK_PERIOD_PS);
  endfunction

  // rst_dsp_n never changes within 20 ps of a rising clk_dsp edge. A change
  // in the same time step as the edge is a zero-delay race, whose order the
  // simulators settle differently.
  localparam int DSP_PHASE_PS = 300;
  longint dsp_period_ps;

  task automatic clear_of_dsp_edge();
    real    now;
    longint now_ps;
    longint phase_ps;
    now      = $realtime;
    now_ps   = longint'(now * 1000.0);
    phase_ps = (now_ps - DSP_PHASE_PS) % dsp_period_ps;
    if (phase_ps < 20 || phase_ps > dsp_period_ps - 20)
      #(0.04);
  endtask

  task automatic set_dsp_reset(logic level);
    clear_of_dsp_edge();
    rst_dsp_n = level;
  endtask

  task automatic pulse_dsp_reset(real length);
    set_dsp_reset(1'b0);
    #(length);
    set_dsp_reset(1'b1);
  endtask

  task automatic delayed_dsp_reset(real delay, real length);
    #(delay);
    pulse_dsp_reset(length);
  endtask

  // Holds hresetn low for cycles hclk edges and releases it together with
  // the address phase of a write and a read-back of DISP_LO (or with the
  // transfers already queued, when queued is set).
  int access_pattern;

  task automatic bus_reset(int cycles, bit queued = 0);
    #(DRIVE_DELAY);
    hresetn = 1'b0;
    hsel    = 1'b0;
    htrans  = HTRANS_IDLE;
    repeat (cycles) @(posedge bus_clock);
    shadow_reset();
    if (!queued) begin
      access_pattern = access_pattern * 1103515245 + 12345;
      bus.delete();
      push_write(DISP_LO, access_pattern);
      push_read(DISP_LO);
    end
    release_with_bus = 1'b1;
    run_bus();
    for (int i = 0; i < bus.size(); i++)
      if (bus[i].error)
        fail($sformatf("transfer %0d after hresetn got ERROR", i));
  endtask

  task automatic wait_fades_started(int count, int limit, string what);
    for (int n = 0; fades_started < count; n++) begin
      if (n >= limit) begin
        fail($sformatf("%s: no fade began within %0d clk_dsp cycles", what, limit));
        break;
      end
      @(posedge dsp_clock);
    end
    @(posedge bus_clock);
  endtask

  task automatic wait_fades_done(int count, int limit, string what);
    for (int n = 0; fades_done < count; n++) begin
      if (n >= limit) begin
        fail($sformatf("%s: the fade did not end within %0d clk_dsp cycles", what, limit));
        break;
      end
      @(posedge dsp_clock);
    end
    @(posedge bus_clock);
  endtask

  task automatic wait_steps(int count, int limit, string what);
    for (int n = 0; steps_done < count; n++) begin
      if (n >= limit) begin
        fail($sformatf("%s: step %0d did not end within %0d clk_dsp cycles", what, count, limit));
        break;
      end
      @(posedge dsp_clock);
    end
  endtask

  function automatic bit beat_reached(int step_count, int beat_index);
    return steps_done > step_count || (steps_done == step_count && link_state == LINK_SEND && beat >= beat_index);
  endfunction

  // Returns at beat beat_index of the step that follows step_count finished steps
  task automatic wait_beat(int step_count, int beat_index, int limit, string what);
    for (int n = 0; !beat_reached(step_count, beat_index); n++) begin
      if (n >= limit) begin
        fail($sformatf("%s: beat %0d never came", what, beat_index));
        break;
      end
      @(posedge dsp_clock);
    end
  endtask

  // ==========================================================================
  // Update requests
  // ==========================================================================

  task automatic push_case(int index);
    push_write(DISP_LO,   case_disp[index][31:0]);
    push_write(DISP_HI,   {16'h0, case_disp[index][47:32]});
    push_write(WIN_FLAT,  {21'h0, case_flat[index]});
    push_write(WIN_TAPER, {21'h0, case_taper[index]});
  endtask

  task automatic write_start();
    write_reg(CTRL, START | (irq_enable_model ? IRQ_ENABLE : 32'h0));
  endtask

  // Writes a case and START back to back, and expects it to be accepted. The
  // registers are rewritten with another case in the next transfers, which
  // must not reach the update.
  task automatic request_update(int index, bit measure = 0);
    request_t request;
    int       written;
    written = starts_written;
    bus.delete();
    push_case(index);
    push_write(CTRL, START | (irq_enable_model ? IRQ_ENABLE : 32'h0));
    push_case((index + 3) % CASES);
    run_bus();
    if (starts_written != written + 1)
      fail("the START write did not complete");
    request.index       = index;
    request.start_cycle = int'(start_cycle);
    request.measure     = measure;
    pending.push_back(request);
    expect_status(BUSY, BUSY, {"START of ", case_name[index]});
  endtask

  // Writes a case and START, and expects the START to be refused
  task automatic refused_update(int index, logic [31:0] flag);
    bus.delete();
    push_case(index);
    push_write(CTRL, START | (irq_enable_model ? IRQ_ENABLE : 32'h0));
    run_bus();
    expect_status(flag, flag, {"refused START of ", case_name[index]});
  endtask

  // The rest of an update whose START was accepted with no fade in progress
  task automatic finish_update(int index, int started, int finished);
    wait_fades_started(started + 1, UPDATE_LIMIT, {"update to ", case_name[index]});
    wait_status(DONE, DONE, 20, 0, {"DONE after the update to ", case_name[index]});

    // BUSY falls within four hclk cycles of DONE
    hclk_cycles(2);
    expect_status(BUSY | SYNTH | COMMIT_WAIT, 32'h0, {"four cycles after DONE of ", case_name[index]});
    clear_flags(DONE);
    wait_fades_done(finished + 1, FADE_LIMIT, {"fade to ", case_name[index]});
    wait_status(BUSY | FADING | SET_VALID, SET_VALID, 10, 0, {"after the fade to ", case_name[index]});
  endtask

  // A whole update with its fade, from a START with no fade in progress
  task automatic full_update(int index, bit measure = 0);
    int started;
    int finished;
    started  = fades_started;
    finished = fades_done;
    request_update(index, measure);
    finish_update(index, started, finished);
  endtask

  // Neither a synthesis nor a fade may start without a START
  task automatic expect_quiet(int reads, string what);
    for (int n = 0; n < reads; n++) begin
      expect_status(BUSY | SYNTH | COMMIT_WAIT | FADING, 32'h0, what);
      hclk_cycles(20);
    end
  endtask

  task automatic power_on();
    hresetn    = 1'b0;
    hsel       = 1'b0;
    htrans     = HTRANS_IDLE;
    hwrite     = 1'b0;
    hsize      = WORD;
    haddr      = 12'h0;
    hwdata     = 32'h0;
    scan_en    = 1'b0;
    scan_in    = 16'h0;

    // Both resets at their minimum lengths, from whatever state the design starts in
    rst_dsp_n = 1'b1;
    #(0.1);
    fork
      pulse_dsp_reset(dsp_reset_length);
    join_none
    @(posedge bus_clock);
    bus_reset(AHB_RESET_CYCLES);
    wait (rst_dsp_n === 1'b1);
    @(posedge bus_clock);
    settle_dsp_reset("power-on");
    expect_status(ALL, 32'h0, "after power-on");
    bus.delete();
    for (logic [11:0] address = CTRL; address <= ID; address += 4)
      push_read(address);
    run_bus();
  endtask

  // ==========================================================================
  // Run: workload
  // ==========================================================================

  task automatic run_workload();
    int order [4];
    order = '{TYPICAL, LARGEST, MOST_NEGATIVE, SMALL_NEGATIVE};
    measure_steps = 1'b1;
    foreach (order[i])
      full_update(order[i], 1);
    if (fades_done != 4 || steps_done != 1 + 3 * STEPS)
      fail($sformatf("the workload made %0d fades and %0d steps, expected 4 and %0d", fades_done, steps_done, 1 + 3 * STEPS));
    $display("FIGURE update_cycles %0d", update_cycles_max);
    $display("FIGURE fade_step_cycles %0d", step_cycles_max);
  endtask

  // ==========================================================================
  // Run: registers
  // ==========================================================================

  task automatic run_registers();
    logic [31:0] patterns [6];
    logic [31:0] status;
    logic [11:0] unmapped [12];
    logic [2:0]  sizes [6];
    int          updates;

    // Read-write bits, read-only bits and ID
    patterns = '{32'hFFFF_FFFF, 32'hA5A5_A5A5, 32'h5A5A_5A5A, 32'h0000_0000, 32'h1234_5678, 32'hFEDC_BA98};
    foreach (patterns[p]) begin
      bus.delete();
      push_write(CTRL, patterns[p] & ~START);
      push_write(DISP_LO, patterns[p]);
      push_write(DISP_HI, ~patterns[p]);
      push_write(WIN_FLAT, patterns[p]);
      push_write(WIN_TAPER, ~patterns[p]);
      push_write(ID, patterns[p]);
      push_write(STATUS, patterns[p] & ~FLAGS);
      for (logic [11:0] address = CTRL; address <= ID; address += 4)
        push_read(address);
      run_bus();
      if (bus[8].rdata !== 32'h0)
        fail($sformatf("STATUS reads %s after writes to its read-only bits", hex(bus[8].rdata)));
    end
    for (int b = 0; b < 32; b++) begin
      bus.delete();
      push_write(DISP_LO, 32'h1 << b);
      push_write(DISP_HI, 32'h1 << b);
      push_write(WIN_FLAT, 32'h1 << b);
      push_write(WIN_TAPER, 32'h1 << b);
      push_write(CTRL, (32'h1 << b) & ~START);
      push_read(DISP_LO);
      push_read(DISP_HI);
      push_read(WIN_FLAT);
      push_read(WIN_TAPER);
      push_read(CTRL);
      run_bus();
    end

    // Sizes other than a word, misaligned and unmapped addresses: ERROR, no effect
    bus.delete();
    push_write(DISP_LO, 32'h600D_F00D);
    push_write(DISP_HI, 32'h0000_BEEF);
    push_write(WIN_FLAT, 32'h0000_0123);
    push_write(WIN_TAPER, 32'h0000_0456);
    run_bus();
    sizes = '{3'd0, 3'd1, 3'd3, 3'd4, 3'd5, 3'd7};
    for (logic [11:0] address = CTRL; address <= ID; address += 4) begin
      bus.delete();
      foreach (sizes[s]) begin
        bus_push(1, HTRANS_NONSEQ, 1, sizes[s], address, 32'hFFFF_FFFF);
        bus_push(1, HTRANS_NONSEQ, 0, sizes[s], address, 32'h0);
      end
      for (int offset = 1; offset < 4; offset++) begin
        bus_push(1, HTRANS_NONSEQ, 1, WORD, address + 12'(offset), 32'hFFFF_FFFF);
        bus_push(1, HTRANS_NONSEQ, 0, WORD, address + 12'(offset), 32'h0);
      end
      bus_push(1, HTRANS_NONSEQ, 1, 3'd1, address + 12'd2, 32'hFFFF_FFFF);
      push_read(address);
      run_bus();
    end
    unmapped = '{12'h01C, 12'h020, 12'h024, 12'h03C, 12'h040, 12'h080, 12'h100, 12'h200, 12'h400, 12'h800, 12'hFFC, 12'h804};
    bus.delete();
    foreach (unmapped[u]) begin
      bus_push(1, HTRANS_NONSEQ, 1, WORD, unmapped[u], 32'hFFFF_FFFF);
      bus_push(1, HTRANS_NONSEQ, 0, WORD, unmapped[u], 32'h0);
    end
    bus_push(1, HTRANS_NONSEQ, 1, WORD, 12'h808, 32'hFFFF_FFFF);
    bus_push(1, HTRANS_NONSEQ, 1, WORD, 12'h100 | CTRL, START);
    bus_push(1, HTRANS_NONSEQ, 1, 3'd0, CTRL, START);
    for (logic [11:0] address = CTRL; address <= ID; address += 4)
      push_read(address);
    run_bus();
    foreach (bus[i])
      if (bus[i].error !== error_expected(bus[i]))
        fail($sformatf("transfer %0d to %03h: hresp %b", i, bus[i].address, bus[i].error));
    expect_status(ALL, 32'h0, "after ERROR responses");

    // A transfer queued behind an ERROR goes ahead, or is cancelled to IDLE
    bus.delete();
    bus_push(1, HTRANS_NONSEQ, 1, WORD, 12'h020, 32'h0);
    push_write(DISP_LO, 32'h0BAD_CAFE);
    bus_push(1, HTRANS_NONSEQ, 0, 3'd0, DISP_LO, 32'h0);
    bus_push(1, HTRANS_NONSEQ, 1, WORD, DISP_LO, 32'h1111_1111, 0, 1);
    push_read(DISP_LO);
    run_bus();

    // IDLE and BUSY transfers: OKAY, no effect
    bus.delete();
    bus_push(1, HTRANS_IDLE, 1, WORD, DISP_LO, 32'hDEAD_0001);
    bus_push(1, HTRANS_IDLE, 1, WORD, 12'h020, 32'hDEAD_0002);
    bus_push(1, HTRANS_BUSY, 1, WORD, DISP_HI, 32'hDEAD_0003);
    bus_push(1, HTRANS_IDLE, 1, WORD, CTRL, START);
    bus_push(1, HTRANS_BUSY, 1, 3'd0, CTRL, START);
    push_read(DISP_LO);
    push_read(DISP_HI);
    run_bus();

    // Bursts with BUSY cycles, and reads straight after writes
    bus.delete();
    bus_push(1, HTRANS_NONSEQ, 1, WORD, DISP_LO, 32'h0102_0304);
    bus_push(1, HTRANS_SEQ, 1, WORD, DISP_HI, 32'h0506_0708);
    bus_push(1, HTRANS_BUSY, 1, WORD, WIN_FLAT, 32'hDEAD_0004);
    bus_push(1, HTRANS_SEQ, 1, WORD, WIN_FLAT, 32'h0000_0321);
    bus_push(1, HTRANS_SEQ, 1, WORD, WIN_TAPER, 32'h0000_0654);
    push_read(WIN_TAPER);
    push_write(WIN_TAPER, 32'h0000_0001);
    push_read(WIN_TAPER);
    bus_push(1, HTRANS_NONSEQ, 0, WORD, DISP_LO, 32'h0);
    bus_push(1, HTRANS_SEQ, 0, WORD, DISP_HI, 32'h0);
    bus_push(1, HTRANS_BUSY, 0, WORD, WIN_FLAT, 32'h0);
    bus_push(1, HTRANS_SEQ, 0, WORD, WIN_FLAT, 32'h0);
    bus_push(1, HTRANS_SEQ, 0, WORD, WIN_TAPER, 32'h0);
    push_read(ID);
    run_bus();

    // Other subordinates: unselected transfers and wait states on hready
    bus.delete();
    bus_push(0, HTRANS_NONSEQ, 1, WORD, DISP_LO, 32'hFFFF_FFFF, 3);
    push_write(DISP_LO, 32'h2222_2222);
    bus_push(0, HTRANS_NONSEQ, 0, WORD, DISP_LO, 32'h0, 2);
    push_read(DISP_LO);
    bus_push(0, HTRANS_NONSEQ, 1, WORD, WIN_FLAT, 32'hFFFF_FFFF, 4);
    push_read(DISP_LO);
    bus_push(0, HTRANS_NONSEQ, 1, WORD, CTRL, START, 1);
    bus_push(0, HTRANS_NONSEQ, 1, WORD, DISP_HI, 32'hFFFF_FFFF, 0);
    push_read(DISP_HI);
    run_bus();
    expect_status(ALL, 32'h0, "after transfers to other subordinates");

    // An update with irq; its START waits in the address phase behind wait states
    write_reg(CTRL, IRQ_ENABLE);
    check_irq(1'b0, "IRQ_ENABLE with DONE clear");
    updates = starts_written;
    bus.delete();
    push_case(ZERO);
    bus_push(0, HTRANS_NONSEQ, 1, WORD, STATUS, 32'hFFFF_FFFF, 3);
    push_write(CTRL, IRQ_ENABLE | START);
    bus_push(0, HTRANS_NONSEQ, 1, WORD, CTRL, 32'hFFFF_FFFF, 2);
    push_read(STATUS);
    run_bus();
    if (starts_written != updates + 1)
      fail("the START behind wait states did not complete");
    if ((bus[7].rdata & (BUSY | FLAGS)) !== BUSY)
      fail($sformatf("STATUS is %s after one START behind wait states", hex(bus[7].rdata)));
    begin
      request_t request;
      request.index       = ZERO;
      request.start_cycle = int'(start_cycle);
      request.measure     = 1'b0;
      pending.push_back(request);
    end
    dsp_cycles(800);
    expect_status(ALL, BUSY | SYNTH, "in mid-update");
    read_reg(CTRL, status);

    // START during the synthesis is refused, and does not raise irq
    write_start();
    expect_status(ALL, BUSY | SYNTH | REFUSED_BUSY, "START during a synthesis");
    check_irq(1'b0, "REFUSED_BUSY with IRQ_ENABLE");
    write_reg(CTRL, START);
    read_reg(CTRL, status);
    write_reg(CTRL, IRQ_ENABLE);
    read_reg(CTRL, status);

    // DONE raises irq
    wait_fades_started(1, UPDATE_LIMIT, "update with irq");
    wait_status(DONE, DONE, 20, 0, "DONE");
    check_irq(1'b1, "DONE with IRQ_ENABLE");
    write_reg(CTRL, 32'h0);
    check_irq(1'b0, "IRQ_ENABLE cleared");
    write_reg(CTRL, IRQ_ENABLE);
    check_irq(1'b1, "IRQ_ENABLE set again");
    wait_fades_done(1, FADE_LIMIT, "fade with irq");
    expect_status(ALL, SET_VALID | DONE | REFUSED_BUSY, "after the fade");

    // START while clk_dsp is in reset. These reads of STATUS end at the
    // fifth hclk edge after rst_dsp_n changes.
    set_dsp_reset(1'b0);
    hclk_cycles(DSP_RESET_EDGES - 2);
    expect_status(DSP_RESET | SET_VALID, DSP_RESET, "five hclk cycles into a clk_dsp reset");
    write_start();
    expect_status(ALL, DONE | REFUSED_BUSY | REFUSED_RESET | DSP_RESET, "START during a clk_dsp reset");
    hclk_cycles(4);
    set_dsp_reset(1'b1);
    hclk_cycles(DSP_RESET_EDGES - 2);
    expect_status(DSP_RESET, 32'h0, "five hclk cycles after a clk_dsp reset");
    expect_quiet(4, "after a START refused in reset");

    // clk_dsp reset during an update
    request_update(ZERO);
    dsp_cycles(300);
    pulse_dsp_reset(dsp_reset_length);
    settle_dsp_reset("after a clk_dsp reset in mid-update");
    expect_status(ALL, DONE | REFUSED_BUSY | REFUSED_RESET | ABORTED, "all four flags");
    check_irq(1'b1, "DONE still set");

    // Sticky flags: writing 0 keeps them, writing 1 clears only that flag
    write_reg(STATUS, 32'h0000_00FF);
    write_reg(STATUS, 32'hFFFF_F0FF);
    expect_status(ALL, FLAGS, "after writes of 0 to the flags");
    clear_flags(REFUSED_BUSY);
    expect_status(ALL, DONE | REFUSED_RESET | ABORTED, "REFUSED_BUSY cleared");
    check_irq(1'b1, "REFUSED_BUSY cleared");
    clear_flags(DONE);
    expect_status(ALL, REFUSED_RESET | ABORTED, "DONE cleared");
    check_irq(1'b0, "DONE cleared");
    clear_flags(ABORTED);
    expect_status(ALL, REFUSED_RESET, "ABORTED cleared");
    clear_flags(REFUSED_RESET);
    expect_status(ALL, 32'h0, "all flags cleared");
    check_irq(1'b0, "all flags cleared");
    read_reg(CTRL, status);
    expect_quiet(3, "after the aborted update");
  endtask

  // ==========================================================================
  // Run: stalls
  // ==========================================================================

  task automatic run_stalls();
    // Random stalls, half the cycles, some longer than the read pipeline.
    // A stall that starts while the last one is still being recovered from
    // is what exercises the holding register, and sparse patterns miss it.
    ready_mode = READY_RANDOM;
    full_update(TYPICAL);

    // One stalled cycle at every beat position: beat w of step s when w mod 16 = s - 1
    ready_mode = READY_POSITIONS;
    stalled_positions = '0;
    full_update(LARGEST);
    if (stalled_positions != '1)
      fail($sformatf("the stall pattern missed beat positions: %h", ~stalled_positions));

    // coef_ready toggling every cycle
    ready_mode = READY_TOGGLE;
    full_update(MOST_NEGATIVE);

    // Stalls of 2 to 8 cycles, starting at every beat position
    ready_mode = READY_BURSTS;
    stalled_positions = '0;
    full_update(MID_POSITIVE);
    if (stalled_positions != '1)
      fail($sformatf("the stall bursts missed beat positions: %h", ~stalled_positions));

    // Random stalls over every step of a fade
    ready_mode = READY_RANDOM;
    full_update(MID_NEGATIVE);
    ready_mode = READY_HIGH;
  endtask

  // ==========================================================================
  // Run: clk_dsp reset alone
  // ==========================================================================

  // Resets around the acknowledge, in clk_dsp edges from the first beat of
  // an undisturbed update. 200 STATUS reads 20 cycles apart outlast an update.
  localparam int ACK_FIRST   = -16;
  localparam int ACK_LAST    = -2;
  localparam int QUIET_READS = 200;

  int reference_cycles;
  int outcome_aborted;
  int outcome_other;
  int dsp_reset_set_max;
  int dsp_reset_clear_max;

  // STATUS is read at every hclk edge across a reset of minimum length that
  // falls offset ns into the second cycle. DSP_RESET must read 1 from the
  // fifth edge after rst_dsp_n falls and 0 from the fifth after it rises,
  // and change only once each way.
  task automatic dsp_reset_reads(real offset);
    int   phase;
    int   after_fall;
    int   after_rise;
    logic level;
    real  fall_at;

    @(posedge bus_clock);
    fall_at = $realtime + HCLK_PERIOD + offset;
    fork
      delayed_dsp_reset(fall_at - $realtime, dsp_reset_length);
    join_none
    bus.delete();
    for (int n = 0; n < DSP_RESET_READS; n++)
      push_read(STATUS);
    run_bus();

    phase = 0;
    foreach (bus[i]) begin
      if ($isunknown(bus[i].rdata & DSP_RESET)) begin
        fail($sformatf("reset %0.2f ns into a cycle: DSP_RESET unknown", offset));
        return;
      end
      level      = (bus[i].rdata & DSP_RESET) != 32'h0;
      after_fall = hclk_edges_between(reset_fall_time, bus[i].time_done);
      after_rise = hclk_edges_between(reset_rise_time, bus[i].time_done);
      case (phase)
        0: begin
          if (level && after_fall <= 0) begin
            fail($sformatf("reset %0.2f ns into a cycle: DSP_RESET read 1 before rst_dsp_n fell", offset));
            return;
          end else if (level) begin
            phase = 1;
            if (after_fall > dsp_reset_set_max)
              dsp_reset_set_max = after_fall;
          end else if (after_fall >= DSP_RESET_EDGES) begin
            fail($sformatf("reset %0.2f ns into a cycle: DSP_RESET still reads 0 at hclk edge %0d after rst_dsp_n fell",
                           offset, after_fall));
            return;
          end
        end
        1: begin
          if (!level && after_rise <= 0) begin
            fail($sformatf("reset %0.2f ns into a cycle: DSP_RESET read 0 before rst_dsp_n rose", offset));
            return;
          end else if (!level) begin
            phase = 2;
            if (after_rise > dsp_reset_clear_max)
              dsp_reset_clear_max = after_rise;
          end else if (after_rise >= DSP_RESET_EDGES) begin
            fail($sformatf("reset %0.2f ns into a cycle: DSP_RESET still reads 1 at hclk edge %0d after rst_dsp_n rose",
                           offset, after_rise));
            return;
          end
        end
        default: begin
          if (level) begin
            fail($sformatf("reset %0.2f ns into a cycle: DSP_RESET read 1 again %0d hclk edges after rst_dsp_n rose",
                           offset, after_rise));
            return;
          end
        end
      endcase
    end
    if (phase != 2)
      fail($sformatf("reset %0.2f ns into a cycle: DSP_RESET did not %s within %0d reads", offset,
                     phase == 0 ? "rise" : "fall", DSP_RESET_READS));
    hclk_cycles(2);
  endtask

  // rst_dsp_n falls offset ns after the edge that completes the START write.
  // The reset is lengthened where needed to last past that edge.
  task automatic reset_across_start(real offset);
    logic [31:0] status;
    real         done_at;
    real         length;

    @(posedge bus_clock);
    done_at = $realtime + 8 * HCLK_PERIOD;
    length  = -offset + HCLK_PERIOD > dsp_reset_length ? -offset + HCLK_PERIOD : dsp_reset_length;
    fork
      delayed_dsp_reset(done_at + offset - $realtime, length);
    join_none
    hclk_cycles(6);
    write_start();
    if (start_time - done_at > 0.001 || done_at - start_time > 0.001)
      fail("the START write did not complete on the planned edge");
    wait (rst_dsp_n === 1'b0);
    wait (rst_dsp_n === 1'b1);
    @(posedge bus_clock);
    settle_dsp_reset($sformatf("reset %0.2f ns after START", offset));
    read_status(status);
    if ((status & (SYNTH | COMMIT_WAIT | FADING)) !== 32'h0)
      fail($sformatf("reset %0.2f ns after START: STATUS is %s, an update runs that was not requested again",
                     offset, hex(status)));
    else if ((status & ~(ABORTED | REFUSED_RESET)) !== 32'h0)
      fail($sformatf("reset %0.2f ns after START: STATUS is %s", offset, hex(status)));
    else if ((status & (ABORTED | REFUSED_RESET)) != ABORTED && (status & (ABORTED | REFUSED_RESET)) != REFUSED_RESET)
      fail($sformatf("reset %0.2f ns after START: STATUS is %s, expected ABORTED or REFUSED_RESET", offset, hex(status)));
    else if (offset > 0.0 && status != ABORTED)
      fail($sformatf("reset %0.2f ns after START: STATUS is %s, expected ABORTED", offset, hex(status)));
    else if (offset < -DSP_RESET_EDGES * HCLK_PERIOD && status != REFUSED_RESET)
      fail($sformatf("reset %0.2f ns after START: STATUS is %s, expected REFUSED_RESET", offset, hex(status)));
    if (status == ABORTED)
      outcome_aborted++;
    else
      outcome_other++;
    clear_flags(ABORTED | REFUSED_RESET);
  endtask

  // A reset of minimum length cycles clk_dsp edges after an accepted START.
  // Exactly one of DONE and ABORTED is set, req falls, and nothing runs until
  // the next START. The outcome is given as A (ABORTED) or D (DONE).
  task automatic reset_in_handshake(int index, longint cycles, output string outcome);
    logic [31:0] status;

    request_update(index);
    if (dsp_cycle >= start_cycle + cycles)
      fail($sformatf("a reset planned %0d clk_dsp cycles after START came %0d cycles late",
                     cycles, dsp_cycle - start_cycle - cycles + 1));
    wait_dsp_cycle(start_cycle + cycles);
    pulse_dsp_reset(dsp_reset_length);
    @(posedge bus_clock);
    settle_dsp_reset($sformatf("reset %0d clk_dsp cycles after START", cycles));
    read_status(status);
    if (status !== DONE && status !== ABORTED)
      fail($sformatf("reset %0d clk_dsp cycles after START: STATUS is %s, expected DONE or ABORTED alone",
                     cycles, hex(status)));
    outcome = status == ABORTED ? "A" : status == DONE ? "D" : "?";
    clear_flags(DONE | ABORTED);
    expect_quiet(3, $sformatf("after a reset %0d clk_dsp cycles after START", cycles));
  endtask

  task automatic run_reset_dsp();
    longint synthesis_cycles [5];
    string  outcome;
    string  outcomes;

    // First update after power-on, also the timing reference
    full_update(TYPICAL, 1);
    reference_cycles = update_cycles_last;

    // DSP_RESET timing, with the fall moved 0.1 ns at a time over an hclk cycle
    dsp_reset_set_max   = 0;
    dsp_reset_clear_max = 0;
    for (int tenth = 0; tenth < 25; tenth++)
      dsp_reset_reads(0.05 + 0.1 * tenth);
    note($sformatf("DSP_RESET read 1 within %0d and 0 within %0d hclk edges", dsp_reset_set_max, dsp_reset_clear_max));

    // Reset over the start of the handshake, in quarter nanoseconds
    outcome_aborted = 0;
    outcome_other   = 0;
    for (int quarter = -56; quarter <= 48; quarter++)
      reset_across_start(0.25 * quarter);
    note($sformatf("resets over START: %0d ABORTED, %0d REFUSED_RESET", outcome_aborted, outcome_other));
    expect_quiet(2, "after the resets over START");

    // Reset in mid-update, then an access in the first cycle after it. The
    // STATUS read ends at the fifth hclk edge after rst_dsp_n rises.
    request_update(LARGEST);
    dsp_cycles(5000);
    expect_status(ALL, BUSY | SYNTH, "in mid-update");
    pulse_dsp_reset(dsp_reset_length);
    @(posedge bus_clock);
    bus.delete();
    push_write(WIN_FLAT, 32'h0000_0555);
    push_read(WIN_FLAT);
    push_read(STATUS);
    run_bus();
    if (hclk_edges_between(reset_rise_time, bus[2].time_done) != DSP_RESET_EDGES)
      fail($sformatf("the STATUS read after a reset in mid-update ended %0d hclk edges after rst_dsp_n rose",
                     hclk_edges_between(reset_rise_time, bus[2].time_done)));
    if ((bus[2].rdata & DSP_RESET) !== 32'h0)
      fail($sformatf("five hclk cycles after a reset in mid-update: STATUS is %s", hex(bus[2].rdata)));
    expect_status(ALL, ABORTED, "after a reset in mid-update");
    clear_flags(ABORTED);
    expect_quiet(4, "after a reset in mid-update");

    // Resets while req is 1, over the synthesis. None can meet the acknowledge.
    synthesis_cycles = '{40, 400, 2000, 6000, reference_cycles - 300};
    foreach (synthesis_cycles[i]) begin
      reset_in_handshake(i % 2 ? MID_POSITIVE : MOST_NEGATIVE, synthesis_cycles[i], outcome);
      if (outcome != "A")
        fail($sformatf("reset %0d clk_dsp cycles after START, in mid-synthesis, did not end in ABORTED",
                       synthesis_cycles[i]));
    end

    // Resets at every clk_dsp edge around the acknowledge, which rises a few
    // edges before the first beat. Both outcomes must appear, or the window
    // has missed the acknowledge.
    outcomes = "";
    for (int offset = ACK_FIRST; offset <= ACK_LAST; offset++) begin
      reset_in_handshake(offset % 2 ? MID_POSITIVE : MOST_NEGATIVE, reference_cycles + offset, outcome);
      outcomes = {outcomes, outcome};
    end
    note($sformatf("resets from %0d to %0d edges around the first beat: %s (A ABORTED, D DONE)",
                   ACK_FIRST, ACK_LAST, outcomes));
    if (outcomes.substr(0, 0) != "A" || outcomes.substr(outcomes.len() - 1, outcomes.len() - 1) != "D")
      fail({"the resets around the first beat did not span the acknowledge: ", outcomes});

    // No replay of an aborted request
    expect_quiet(QUIET_READS, "after the resets in the handshake");

    // A new START still works
    full_update(MID_NEGATIVE);

    // Reset in mid-fade: coef_valid falls, and the next update sends step 16 alone
    full_update(SMALL_NEGATIVE);
    request_update(LARGEST);
    wait_beat(steps_done + 4, 60, UPDATE_LIMIT + 4000, "mid-fade");
    pulse_dsp_reset(dsp_reset_length);
    @(posedge bus_clock);
    settle_dsp_reset("after a reset in mid-fade");
    expect_status(ALL & ~DONE, 32'h0, "after a reset in mid-fade");
    clear_flags(DONE);
    full_update(ZERO);

    // START while clk_dsp is in reset is refused
    set_dsp_reset(1'b0);
    hclk_cycles(DSP_RESET_EDGES - 2);
    expect_status(DSP_RESET, DSP_RESET, "five hclk cycles into a reset");
    refused_update(TYPICAL, REFUSED_RESET);
    expect_status(ALL, REFUSED_RESET | DSP_RESET, "START during a clk_dsp reset");
    hclk_cycles(6);
    set_dsp_reset(1'b1);
    settle_dsp_reset("after a long reset");
    clear_flags(REFUSED_RESET);
    expect_quiet(6, "after a START refused in reset");

    // Reset during a commit wait
    full_update(TYPICAL);
    hold_step = 3;
    request_update(LARGEST);
    wait_fades_started(fades_started + 1, UPDATE_LIMIT, "update to largest");
    wait_status(DONE, DONE, 20, 0, "DONE of the update to largest");
    clear_flags(DONE);
    request_update(MOST_NEGATIVE);
    wait_status(COMMIT_WAIT, COMMIT_WAIT, 400, 16, "COMMIT_WAIT");
    pulse_dsp_reset(dsp_reset_length);
    @(posedge bus_clock);
    settle_dsp_reset("after a reset in a commit wait");
    expect_status(ALL, ABORTED, "after a reset in a commit wait");
    clear_flags(ABORTED);
    hold_step = 0;
    expect_quiet(3, "after a reset in a commit wait");

    full_update(MID_NEGATIVE);
  endtask

  // ==========================================================================
  // Run: hresetn alone
  // ==========================================================================

  task automatic run_reset_bus();
    int          first_cases [4];
    int          second_cases [4];
    int          started;
    int          finished;
    logic [31:0] status;

    full_update(TYPICAL, 1);
    reference_cycles = update_cycles_last;

    // hresetn sampled low at the first to the fourth hclk edge after the
    // edge that accepts START. Both cases differ from the reset values in
    // every field, so a setting that lost any part to the reset shows in the
    // beats. The update runs with exactly the written case, or at the first
    // edge may never start, and raises no DONE. A second START then runs
    // with its own case.
    first_cases  = '{MID_POSITIVE, MID_NEGATIVE, MID_POSITIVE, MID_NEGATIVE};
    second_cases = '{DELAY_QUARTER, TYPICAL, ZERO, LARGEST};
    for (int reset_edge = 1; reset_edge <= 4; reset_edge++) begin
      bus.delete();
      push_case(first_cases[reset_edge - 1]);
      push_write(CTRL, START);
      run_bus();
      hclk_cycles(reset_edge - 1);
      bus_reset(AHB_RESET_CYCLES);
      read_status(status);
      if ((status & ~(SYNTH | SET_VALID)) !== 32'h0)
        fail($sformatf("hresetn at edge %0d after START: STATUS is %s", reset_edge, hex(status)));
      started = (status & SYNTH) != 0;
      for (int n = 0; n < 8 && !started; n++) begin
        read_status(status);
        started = (status & SYNTH) != 0;
      end
      if (reset_edge > 1 && !started)
        fail($sformatf("hresetn at edge %0d after START: the update did not run", reset_edge));
      if (started) begin
        request_t request;
        request.index       = first_cases[reset_edge - 1];
        request.start_cycle = 0;
        request.measure     = 1'b0;
        pending.push_back(request);
        wait_fades_started(fades_started + 1, UPDATE_LIMIT, "update after hresetn");
        expect_status(BUSY | DONE | FLAGS, 32'h0, "update after hresetn");
        wait_fades_done(fades_done + 1, FADE_LIMIT, "fade after hresetn");
      end
      expect_quiet(3, "after hresetn in the handshake");
      expect_status(ALL, SET_VALID, "after hresetn in the handshake");
      full_update(second_cases[reset_edge - 1]);
    end

    // hresetn in mid-update: the update carries on
    request_update(LARGEST);
    dsp_cycles(5000);
    bus_reset(AHB_RESET_CYCLES);
    expect_status(ALL, SYNTH | SET_VALID, "after hresetn in mid-update");
    bus.delete();
    for (logic [11:0] address = CTRL; address <= ID; address += 4)
      push_read(address);
    run_bus();
    // A START now is accepted and held until that update has committed
    started  = fades_started;
    finished = fades_done;
    request_update(TYPICAL);
    expect_status(ALL, BUSY | SYNTH | SET_VALID, "START while the update that hresetn met runs");
    wait_fades_started(started + 1, UPDATE_LIMIT, "update after hresetn");
    expect_status(DONE, 32'h0, "fade after hresetn in mid-update");
    wait_fades_done(finished + 1, FADE_LIMIT, "fade after hresetn in mid-update");
    finish_update(TYPICAL, started + 1, finished + 1);
    expect_quiet(3, "after the update that hresetn met");

    // hresetn around the end of the handshake
    for (int offset = -12; offset <= 8; offset += 5) begin
      request_update(MOST_NEGATIVE);
      wait_dsp_cycle(start_cycle + reference_cycles + offset);
      @(posedge bus_clock);
      bus_reset(AHB_RESET_CYCLES);
      wait_status(BUSY, 32'h0, 10, 0, "BUSY after hresetn at the end of an update");
      expect_status(FLAGS & ~DONE, 32'h0, "after hresetn at the end of an update");
      wait_fades_done(fades_done + 1, UPDATE_LIMIT, "fade after hresetn at the end of an update");
      clear_flags(DONE);
      expect_quiet(3, "after hresetn at the end of an update");
    end

    // hresetn in mid-fade: the fade carries on
    request_update(SMALL_NEGATIVE);
    wait_beat(steps_done + 3, 50, UPDATE_LIMIT + 4000, "mid-fade");
    @(posedge bus_clock);
    bus_reset(AHB_RESET_CYCLES);
    expect_status(ALL & ~SYNTH, FADING | SET_VALID, "after hresetn in mid-fade");
    wait_fades_done(fades_done + 1, FADE_LIMIT, "fade after hresetn");
    expect_quiet(3, "after hresetn in mid-fade");

    // hresetn while idle, then an update requested in the first cycle after it
    bus.delete();
    push_case(ZERO);
    push_write(CTRL, START);
    push_read(DISP_LO);
    @(posedge bus_clock);
    bus_reset(AHB_RESET_CYCLES, 1);
    begin
      request_t request;
      request.index       = ZERO;
      request.start_cycle = 0;
      request.measure     = 1'b0;
      pending.push_back(request);
    end
    expect_status(BUSY, BUSY, "START in the first cycle after hresetn");
    wait_fades_started(fades_started + 1, UPDATE_LIMIT, "update requested after hresetn");
    wait_status(DONE, DONE, 20, 0, "DONE of the update requested after hresetn");
    clear_flags(DONE);
    wait_fades_done(fades_done + 1, FADE_LIMIT, "fade requested after hresetn");
    expect_quiet(3, "at the end");
  endtask

  // ==========================================================================
  // Run: both resets together
  // ==========================================================================

  // hresetn falls at the next hclk edge, and rst_dsp_n offset ns later;
  // both stay low for their minimum lengths.
  task automatic reset_both(real offset);
    @(posedge bus_clock);
    if (offset < 0.0) begin
      #(HCLK_PERIOD + offset);
      fork
        pulse_dsp_reset(dsp_reset_length);
      join_none
      @(posedge bus_clock);
    end else begin
      fork
        delayed_dsp_reset(offset, dsp_reset_length);
      join_none
    end
    bus_reset(AHB_RESET_CYCLES);
    wait (rst_dsp_n === 1'b1);
    @(posedge bus_clock);
    settle_dsp_reset($sformatf("both resets, offset %0.2f ns", offset));
    expect_status(ALL, 32'h0, $sformatf("both resets, offset %0.2f ns", offset));
  endtask

  task automatic run_reset_both();
    real offsets [8];
    offsets = '{-2.1, -0.4, 0.3, 0.9, 2.6, 4.4, 6.3, 9.7};

    full_update(TYPICAL, 1);
    reference_cycles = update_cycles_last;

    // Idle
    reset_both(offsets[0]);
    expect_quiet(3, "after both resets while idle");

    // Across the START handshake and in mid-update
    for (int gap = 0; gap < 4; gap++) begin
      bus.delete();
      push_case(TYPICAL);
      push_write(CTRL, START);
      run_bus();
      hclk_cycles(gap);
      reset_both(offsets[1 + gap]);
      expect_quiet(3, "after both resets across START");
    end
    request_update(LARGEST);
    dsp_cycles(3000);
    reset_both(offsets[5]);
    expect_quiet(3, "after both resets in mid-update");

    // Mid-fade, then the first update after them sends step 16 alone
    full_update(TYPICAL);
    request_update(MOST_NEGATIVE);
    wait_beat(steps_done + 2, 40, UPDATE_LIMIT + 4000, "mid-fade");
    @(posedge bus_clock);
    reset_both(offsets[6]);
    expect_quiet(3, "after both resets in mid-fade");
    full_update(ZERO);

    // Around the end of an update
    request_update(MID_POSITIVE);
    wait_dsp_cycle(start_cycle + reference_cycles - 6);
    reset_both(offsets[7]);
    expect_quiet(3, "after both resets at the end of an update");
    full_update(LARGEST);
  endtask

  // ==========================================================================
  // Run: START during a synthesis and during a fade
  // ==========================================================================

  task automatic run_fade_start();
    logic [31:0] status;
    bit          seen;
    int          started;
    int          finished;

    // Two STARTs in consecutive transfers: the second is refused
    bus.delete();
    push_case(TYPICAL);
    push_write(CTRL, START);
    push_write(CTRL, START);
    run_bus();
    begin
      request_t request;
      request.index       = TYPICAL;
      request.start_cycle = int'(start_cycle);
      request.measure     = 1'b0;
      pending.push_back(request);
    end
    expect_status(ALL & ~SYNTH, BUSY | REFUSED_BUSY, "two STARTs back to back");
    clear_flags(REFUSED_BUSY);
    finish_update(TYPICAL, 0, 0);

    // A START in mid-synthesis is refused, and its registers do not reach the update
    request_update(LARGEST);
    dsp_cycles(2000);
    refused_update(MOST_NEGATIVE, REFUSED_BUSY);
    expect_status(ALL, BUSY | SYNTH | SET_VALID | REFUSED_BUSY, "START during a synthesis");
    clear_flags(REFUSED_BUSY);
    wait_fades_started(2, UPDATE_LIMIT, "update to largest");
    wait_status(DONE, DONE, 20, 0, "DONE of the update to largest");
    clear_flags(DONE);

    // A START in mid-fade is accepted; its commit waits for the swap
    hold_step = 9;
    wait_steps(1 + 3, FADE_LIMIT, "fade to largest");
    request_update(MOST_NEGATIVE);
    wait_status(SYNTH, SYNTH, 10, 0, "SYNTH of a START during a fade");
    expect_status(ALL, BUSY | SYNTH | FADING | SET_VALID, "START during a fade");
    wait_status(COMMIT_WAIT, COMMIT_WAIT, 400, 16, "COMMIT_WAIT");
    expect_status(ALL, BUSY | COMMIT_WAIT | FADING | SET_VALID, "commit waiting for the swap");
    if (steps_done != 1 + 9 || link_state != LINK_WAIT)
      fail($sformatf("the fade moved while held after step 9: %0d steps done", steps_done - 1));
    dsp_cycles(500);
    refused_update(ZERO, REFUSED_BUSY);
    clear_flags(REFUSED_BUSY);
    expect_status(ALL, BUSY | COMMIT_WAIT | FADING | SET_VALID, "commit still waiting");
    started   = fades_started;
    hold_step = 0;
    wait_fades_done(2, FADE_LIMIT, "fade to largest");
    wait_fades_started(started + 1, 2000, "fade to most_negative after the swap");
    wait_status(DONE, DONE, 20, 0, "DONE of the update to most_negative");
    clear_flags(DONE);
    expect_status(COMMIT_WAIT | SYNTH, 32'h0, "after the waiting commit");

    // A START in mid-fade whose synthesis ends after the swap
    wait_steps(1 + 16 + 2, FADE_LIMIT, "fade to most_negative");
    started  = fades_started;
    finished = fades_done;
    request_update(SMALL_NEGATIVE);
    wait_fades_done(finished + 1, FADE_LIMIT, "fade to most_negative");
    seen = 1'b0;
    while (fades_started == started) begin
      read_status(status);
      if ((status & COMMIT_WAIT) != 32'h0)
        seen = 1'b1;
      hclk_cycles(20);
    end
    if (seen)
      fail("COMMIT_WAIT with no fade in progress");
    wait_fades_started(started + 1, UPDATE_LIMIT, "update to small_negative");
    wait_status(DONE, DONE, 20, 0, "DONE of the update to small_negative");
    clear_flags(DONE);
    wait_fades_done(finished + 2, FADE_LIMIT, "fade to small_negative");
    expect_quiet(3, "at the end");
  endtask

  // ==========================================================================
  // Run: eq_block_start
  // ==========================================================================

  // A whole update with strobes placed by edge_patterns. Each step must be
  // released by the first strobe after N: N + 1 or N + 2 where the pattern
  // has one, else N + 20.
  task automatic directed_update(int index);
    int expected [RELEASE_GAP + 1];

    foreach (expected[i]) begin
      expected[i]      = 0;
      tail_releases[i] = 0;
    end
    for (int s = 1; s < STEPS; s++)
      if (edge_patterns[s][EDGE_OFFSET + 1])
        expected[1]++;
      else if (edge_patterns[s][EDGE_OFFSET + 2])
        expected[2]++;
      else
        expected[RELEASE_GAP]++;
    full_update(index);
    note($sformatf("directed strobes to %s: %0d steps released at N+1, %0d at N+2 and %0d at N+%0d",
                   case_name[index], tail_releases[1], tail_releases[2], tail_releases[RELEASE_GAP], RELEASE_GAP));
    foreach (expected[i])
      if (tail_releases[i] != expected[i])
        fail($sformatf("directed strobes to %s: %0d steps released at N+%0d, expected %0d",
                       case_name[index], tail_releases[i], i, expected[i]));
  endtask

  task automatic run_strobes();
    // Strobes during the synthesis are ignored, and the first step needs none
    request_update(TYPICAL);
    for (int n = 0; n < 6; n++) begin
      dsp_cycles(1500);
      strobe_request = 1'b1;
    end
    strobe_delay = 1;
    wait_fades_started(1, UPDATE_LIMIT, "update to typical");
    wait_status(DONE, DONE, 20, 0, "DONE");
    clear_flags(DONE);
    wait_fades_done(1, FADE_LIMIT, "fade to typical");
    wait_status(FADING | SET_VALID, SET_VALID, 10, 0, "the swap after a strobe at N+1");

    // Strobes inside each step are ignored, also on the edge that takes the
    // last beat; the strobe that counts comes 2 to 23 cycles after the step
    strobe_beats      = '0;
    strobe_beats[0]   = 1'b1;
    strobe_beats[1]   = 1'b1;
    strobe_beats[37]  = 1'b1;
    strobe_beats[64]  = 1'b1;
    strobe_beats[126] = 1'b1;
    strobe_beats[127] = 1'b1;
    for (int s = 1; s <= STEPS; s++)
      strobe_delays[s] = 1 + (s * 7) % 23;
    strobe_lengths[5]  = 4;
    strobe_lengths[11] = 15;
    strobe_lengths[16] = 3;
    hold_step = 8;
    request_update(LARGEST);
    wait_fades_started(2, UPDATE_LIMIT, "update to largest");
    wait_status(DONE, DONE, 20, 0, "DONE");
    clear_flags(DONE);

    // No strobe: the fade waits and nothing moves, after step 8 and after step 16
    wait_steps(1 + 8, FADE_LIMIT, "fade to largest");
    dsp_cycles(3000);
    expect_status(ALL, FADING | SET_VALID, "fade held after step 8");
    if (steps_done != 1 + 8)
      fail("the fade went on without a strobe after step 8");
    hold_step = 16;
    wait_steps(1 + 16, FADE_LIMIT, "fade to largest");
    dsp_cycles(1500);
    expect_status(ALL, FADING | SET_VALID, "fade held after step 16");
    if (fades_done != 1)
      fail("the swap came without its strobe");
    hold_step = 0;
    wait_fades_done(2, FADE_LIMIT, "fade to largest");
    strobe_beats = '0;
    expect_status(ALL, SET_VALID, "after the swap");

    // Strobes with no fade are ignored
    for (int n = 0; n < 4; n++) begin
      strobe_request = 1'b1;
      dsp_cycles(200);
    end
    expect_quiet(3, "strobes with no fade");

    // One-cycle strobes at N - 2 to N + 2 around the edge N at which beat 127
    // transfers, each offset in three steps. Only a strobe after N releases
    // the next step. A step left waiting gets its strobe at N + 20, by which
    // time a release by an earlier strobe would have shown its first beat.
    for (int s = 0; s <= STEPS; s++) begin
      strobe_delays[s]  = s < STEPS ? RELEASE_GAP : 0;
      strobe_lengths[s] = 0;
      edge_patterns[s]  = s > 0 && s < STEPS ? 5'b00001 << ((s - 1) % 5) : 5'b00000;
    end
    directed_update(MID_POSITIVE);

    // The same with coef_ready low for 1 to 6 cycles ahead of beat 127, so
    // that N comes late, and with runs of strobes that span N
    edge_patterns = '{5'b00000, 5'b00001, 5'b00010, 5'b00100, 5'b01000, 5'b10000, 5'b00111, 5'b01100, 5'b11111,
                      5'b00110, 5'b00001, 5'b00010, 5'b00100, 5'b01000, 5'b10000, 5'b11111, 5'b00000};
    for (int s = 1; s < STEPS; s++)
      tail_stalls[s] = 1 + s % 6;
    directed_update(MID_NEGATIVE);

    for (int s = 0; s <= STEPS; s++) begin
      strobe_delays[s] = 0;
      edge_patterns[s] = 5'b00000;
      tail_stalls[s]   = 0;
    end
  endtask

  // ==========================================================================
  // Run: coef_ready that waits for coef_valid
  // ==========================================================================

  // An update taken by an equalizer that raises coef_ready only after it has
  // seen coef_valid. A link that waits for coef_ready before it offers a beat
  // hangs here, so the wait for the first beat is bounded.
  task automatic ready_after_valid_update(int index, output bit hung);
    logic [31:0] status;
    int          started;
    int          finished;

    hung     = 1'b0;
    started  = fades_started;
    finished = fades_done;
    if (coef_ready !== 1'b0 || link_state != LINK_IDLE)
      fail($sformatf("the update to %s did not begin with coef_ready low and the link idle", case_name[index]));
    request_update(index);
    for (int n = 0; fades_started == started && n < UPDATE_LIMIT; n++)
      @(posedge dsp_clock);
    if (fades_started == started) begin
      read_status(status);
      fail($sformatf("the link hung: no beat of the update to %s within %0d clk_dsp cycles of START, with coef_ready low until coef_valid is seen (STATUS %s)",
                     case_name[index], UPDATE_LIMIT, hex(status)));
      hung = 1'b1;
      return;
    end
    finish_update(index, started, finished);
    hung = fades_done == finished;
  endtask

  task automatic run_ready_after_valid();
    bit hung;

    // coef_ready is coef_valid one cycle late: step 16 alone, then all 16
    ready_mode = READY_AFTER_VALID;
    dsp_cycles(4);
    ready_after_valid_update(TYPICAL, hung);
    if (!hung)
      ready_after_valid_update(DELAY_QUARTER, hung);

    // One beat at a time: coef_ready rises the cycle after coef_valid is
    // seen and falls after every transfer
    ready_mode = READY_ONE_BEAT;
    dsp_cycles(4);
    if (!hung)
      ready_after_valid_update(MID_NEGATIVE, hung);
    ready_mode = READY_HIGH;
    if (!hung && (fades_done != 3 || steps_done != 1 + 2 * STEPS))
      fail($sformatf("the run made %0d fades and %0d steps, expected 3 and %0d", fades_done, steps_done, 1 + 2 * STEPS));
  endtask

  // ==========================================================================
  // Run: window and dispersion extremes
  // ==========================================================================

  task automatic run_extremes();
    full_update(LARGEST);
    full_update(SMALL_NEGATIVE);
    full_update(ZERO);
    full_update(MID_POSITIVE);
    full_update(SATURATING);
  endtask

  // ==========================================================================
  // Run: capture mode from clk_scan
  // ==========================================================================

  // clk_dsp and hclk are held high for the whole run, because a clock root
  // that still passed its functional clock would then be stuck high and
  // stop its domain.
  task automatic run_scan_clock();
    logic [31:0] patterns [3];

    // Register writes and read-back
    patterns = '{32'hA5A5_A5A5, 32'h5A5A_5A5A, 32'h0000_0000};
    foreach (patterns[p]) begin
      bus.delete();
      push_write(CTRL, patterns[p] & ~START);
      push_write(DISP_LO, patterns[p]);
      push_write(DISP_HI, ~patterns[p]);
      push_write(WIN_FLAT, patterns[p]);
      push_write(WIN_TAPER, ~patterns[p]);
      for (logic [11:0] address = CTRL; address <= ID; address += 4)
        push_read(address);
      run_bus();
    end
    expect_status(ALL, 32'h0, "after the register writes");

    // Update with the step 16 fade
    full_update(TYPICAL);
    if (fades_done != 1 || steps_done != 1)
      fail($sformatf("capture mode made %0d fades and %0d steps, expected 1 and 1", fades_done, steps_done));
    if (hclk !== 1'b1 || clk_dsp !== 1'b1)
      fail("clk_dsp or hclk moved during the run");
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin : main
    real watchdog;

    errors           = 0;
    link_state       = LINK_IDLE;
    pending.delete();
    fade_new         = 0;
    fade_old         = 0;
    fade_step        = 0;
    beat             = 0;
    set_valid_model  = 1'b0;
    committed        = 0;
    held             = 1'b0;
    held_data        = '0;
    held_last        = 1'b0;
    beat_stalled     = 1'b0;
    step_first_cycle = 0;
    step_ready_high  = 1'b0;
    valid_seen       = 1'b0;
    ready_seen       = 1'b0;
    link_gap         = 0;
    last_beat_edge   = 0;
    last_strobe_edge = 0;
    release_edge     = 0;
    tail_pattern     = '0;
    tail_stall       = 0;
    tail_edge        = 0;
    foreach (tail_releases[i])
      tail_releases[i] = 0;
    dsp_cycle        = 0;
    dsp_low_edges    = 0;
    dsp_high_edges   = 0;
    dsp_known        = 1'b0;
    hold_armed       = 1'b0;
    hold_from        = 0;
    hold_change      = 0;
    hold_data        = '0;
    holds_checked    = 0;
    fades_started    = 0;
    fades_done       = 0;
    steps_done       = 0;
    beats_done       = 0;
    reset_fall_time  = 0.0;
    reset_rise_time  = 0.0;
    update_cycles_last = 0;
    update_cycles_max  = 0;
    step_cycles_max  = 0;
    measure_steps    = 1'b0;
    stalled_positions = '0;
    ready_mode       = READY_HIGH;
    strobe_delay     = 3;
    for (int s = 0; s <= STEPS; s++) begin
      strobe_delays[s]  = 0;
      strobe_lengths[s] = 0;
      edge_patterns[s]  = '0;
      tail_stalls[s]    = 0;
    end
    strobe_left      = 0;
    release_wait     = 0;
    hold_step        = 0;
    strobe_request   = 1'b0;
    strobe_beats     = '0;
    strobe_sent      = 1'b0;
    strobe_beat_done = -1;
    wait_count       = 0;
    stall_left       = 0;
    lfsr             = 16'hACE1;
    ahb_known        = 1'b0;
    ahb_low_edges    = 0;
    release_with_bus = 1'b0;
    start_time       = 0.0;
    start_cycle      = 0;
    starts_written   = 0;
    access_pattern   = 1;
    reference_cycles = 0;
    data_to_other    = 1'b0;
    other_ready      = 1'b1;
    coef_ready       = 1'b0;
    eq_block_start   = 1'b0;
    hclk             = 1'b0;
    clk_dsp          = 1'b0;
    clk_scan         = 1'b0;
    scan_mode        = 1'b0;
    shadow_reset();

    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("cases=%s", case_folder))
      case_folder = "tests/cases";
    if (!$value$plusargs("period_ns=%f", dsp_period) || dsp_period <= 0.0)
      dsp_period = 0.709;
    if (test == "scan_clock")
      dsp_period = SCAN_PERIOD;
    dsp_period_ps    = longint'(dsp_period * 1000.0);
    dsp_period       = dsp_period_ps / 1000.0;
    dsp_reset_length = DSP_RESET_NS > 17.5 * dsp_period ? DSP_RESET_NS : 17.5 * dsp_period;

    define_cases();
    check_case_list();
    for (int i = 0; i < CASES; i++)
      load_case(i);

    // Clocks: clk_dsp from +period_ns, hclk at 400 MHz, unrelated phases
    if (test == "scan_clock") begin
      scan_mode = 1'b1;
      hclk      = 1'b1;
      clk_dsp   = 1'b1;
      fork
        begin
          #(DSP_PHASE_PS * 1ps);
          forever begin
            clk_scan = 1'b1;
            #((dsp_period_ps / 2) * 1ps);
            clk_scan = 1'b0;
            #((dsp_period_ps - dsp_period_ps / 2) * 1ps);
          end
        end
      join_none
    end else fork
      forever begin
        #(HCLK_PERIOD / 2.0) hclk = 1'b1;
        #(HCLK_PERIOD / 2.0) hclk = 1'b0;
      end
      begin
        #(DSP_PHASE_PS * 1ps);
        forever begin
          clk_dsp = 1'b1;
          #((dsp_period_ps / 2) * 1ps);
          clk_dsp = 1'b0;
          #((dsp_period_ps - dsp_period_ps / 2) * 1ps);
        end
      end
    join_none

    case (test)
      "workload":          watchdog = 100_000.0;
      "registers":         watchdog = 60_000.0;
      "stalls":            watchdog = 120_000.0;
      "reset_dsp":         watchdog = 400_000.0;
      "reset_bus":         watchdog = 300_000.0;
      "reset_both":        watchdog = 150_000.0;
      "fade_start":        watchdog = 150_000.0;
      "strobes":           watchdog = 80_000.0;
      "extremes":          watchdog = 100_000.0;
      "scan_clock":        watchdog = 250_000.0;
      "ready_after_valid": watchdog = 100_000.0;
      default:             watchdog = 1_000.0;
    endcase
    fork
      begin
        #(watchdog);
        fail($sformatf("watchdog: run %s still going after %0.0f ns", test, watchdog));
        $display("BENCH FAIL watchdog");
        $finish;
      end
    join_none

    power_on();

    case (test)
      "workload":          run_workload();
      "registers":         run_registers();
      "stalls":            run_stalls();
      "reset_dsp":         run_reset_dsp();
      "reset_bus":         run_reset_bus();
      "reset_both":        run_reset_both();
      "fade_start":        run_fade_start();
      "strobes":           run_strobes();
      "extremes":          run_extremes();
      "scan_clock":        run_scan_clock();
      "ready_after_valid": run_ready_after_valid();
      default:             fail({"unknown test ", test});
    endcase

    hclk_cycles(10);
    note($sformatf("%0d fades, %0d steps and %0d beats checked", fades_done, steps_done, beats_done));
    note($sformatf("coef_data held between fades %0d times", holds_checked));
    hold_close();
    if (pending.size() != 0 || link_state != LINK_IDLE)
      fail("the run ended with an update or fade outstanding");
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors in run %s", errors, test);
    $finish;
  end

  always @(negedge rst_dsp_n)
    reset_fall_time = $realtime;

  always @(posedge rst_dsp_n)
    reset_rise_time = $realtime;

  // hresetn: outputs at their reset values from the second edge on
  always @(posedge bus_clock) begin : bus_monitor
    if (hresetn !== 1'b1) begin
      ahb_low_edges++;
      if (ahb_low_edges >= 2) begin
        ahb_known = 1'b1;
        if (hreadyout !== 1'b1 || hresp !== 1'b0 || irq !== 1'b0)
          fail($sformatf("in hresetn: hreadyout %b hresp %b irq %b", hreadyout, hresp, irq));
      end
    end else begin
      ahb_low_edges = 0;
      if (ahb_known && $isunknown(irq))
        fail("irq is unknown");
    end
  end

endmodule
