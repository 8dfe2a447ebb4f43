// ----------------------------------------------------------------------------
// cdcs_sequencer.sv  Update phases, pass schedule and block exponent
// ----------------------------------------------------------------------------

module cdcs_sequencer
  import cdcs_pkg::SINCOS_LATENCY;
  import cdcs_pkg::BUTTERFLY_LATENCY;
#(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   rst,

  // Crossing and cross-fade
  input  logic                   start,
  input  logic [10:0]            snap_flat,
  input  logic [10:0]            snap_taper,
  input  logic                   fade_active,
  output logic                   update_done,
  output logic                   synth,
  output logic                   commit_wait,

  // Clock gate enables
  output logic                   lanes_clock_enable,
  output logic                   engine_clock_enable,

  // Seeds and lanes
  output logic                   seed_request,
  output logic [4:0]             seed_pass,
  input  logic                   seed_done,
  output logic                   lane_step,

  // Work memory reads and writes
  output logic                   read_enable,
  output logic                   read_lanes,
  output logic                   read_buffer,
  output logic [LANES/2*10-1:0]  read_word,
  output logic                   write_enable,
  output logic                   write_buffer,
  output logic [LANES/2*10-1:0]  write_word,
  output logic [1:0]             write_format,
  output logic                   write_commit,
  output logic                   write_first,

  // Block exponent
  output logic                   exponent_update,
  output logic                   exponent_first,
  output logic [1:0]             exponent_shift,
  output logic                   exponent_buffer,

  // Butterfly control
  output logic [1:0]             butterfly_mode,
  output logic [1:0]             butterfly_shift,
  output logic [LANES-1:0]       window_force_a,
  output logic [LANES-1:0]       window_force_b,
  input  logic [LANES/2*23-1:0]  butterfly_peak
);

  localparam int BUTTERFLIES = LANES / 2;
  localparam int SLOTS       = BUTTERFLIES;
  localparam int CYCLES      = 1024 / BUTTERFLIES;
  localparam int CYCLE_BITS  = $clog2(CYCLES);
  localparam int STATES      = (BUTTERFLIES == 1) ? 2 : 1;

  // Work-memory latencies: a read issued in cycle I reaches the butterfly
  // inputs in I + 4, and a lane point is captured for them in I + 3.
  localparam int READ_TO_BUTTERFLY = 4;
  localparam int READ_TO_CAPTURE   = 3;

  // Lane lead over the reads, butterfly output offset and pass gap
  localparam int LEAD_CHIRP  = SINCOS_LATENCY - READ_TO_CAPTURE;
  localparam int LEAD        = SINCOS_LATENCY - READ_TO_BUTTERFLY;
  localparam int OUTPUT      = READ_TO_BUTTERFLY + BUTTERFLY_LATENCY;
  localparam int DRAIN       = OUTPUT + 1 + ((BUTTERFLIES == 1) ? 1 : 0);
  localparam int WRITE_SPAN  = CYCLES + ((BUTTERFLIES == 1) ? 1 : 0);
  localparam int DONE_DELAY  = 5;
  localparam int LAST_PASS   = 21;

  localparam logic [1:0] FORMAT_PAIRS = 2'd0;
  localparam logic [1:0] FORMAT_SPLIT = 2'd1;
  localparam logic [1:0] FORMAT_LOWER = 2'd2;
  localparam logic [1:0] FORMAT_UPPER = 2'd3;

  localparam logic [1:0] MODE_SUM     = 2'd0;
  localparam logic [1:0] MODE_TWIDDLE = 2'd1;
  localparam logic [1:0] MODE_WINDOW  = 2'd2;

  // --------------------------------------------------------------------------
  // Elaboration checks
  // --------------------------------------------------------------------------

  if (LANES != 2 && LANES != 4 && LANES != 8) begin : gen_lanes_check
    $fatal(1, "cdcs_sequencer: LANES must be 2, 4 or 8, not %0d", LANES);
  end

  if (SINCOS_LATENCY < READ_TO_BUTTERFLY + 1) begin : gen_latency_check
    $fatal(1, "cdcs_sequencer: SINCOS_LATENCY %0d is below the read lead", SINCOS_LATENCY);
  end

  // --------------------------------------------------------------------------
  // Schedule functions
  // --------------------------------------------------------------------------

  function automatic logic [3:0] stage_of(input logic [4:0] pass);
    return (pass >= 5'd11) ? 4'(pass - 5'd11) : pass[3:0];
  endfunction

  function automatic int lead_of(input logic [4:0] pass);
    return (pass == 5'd0) ? LEAD_CHIRP : LEAD;
  endfunction

  // Pair q of slot pair p in cycle c
  function automatic logic [8:0] pair_of(input logic [3:0] stage, input logic [CYCLE_BITS-1:0] c,
                                         input int p);
    logic [8:0] q;
    logic [8:0] cycle;
    int         s;
    s     = int'(stage);
    cycle = 9'(c);
    if (BUTTERFLIES == 1) begin
      q = 9'(c >> 1);
    end
    else if (BUTTERFLIES == 2) begin
      q = 9'(c);
    end
    else if (s <= 8) begin
      q = ((cycle >> (8 - s)) << (9 - s)) | 9'(p << (8 - s)) | (cycle & 9'((1 << (8 - s)) - 1));
    end
    else if (s == 9) begin
      q = {1'(p), 8'(c)};
    end
    else begin
      q = {8'(c), 1'(p)};
    end
    return q;
  endfunction

  // Word b = g*h + j of the pair's butterfly (g, j) or (g, j + h/2), and at
  // stage 10 word g or g + 512, g = rev10(2q)
  function automatic logic [9:0] word_of(input logic [3:0] stage, input logic [8:0] q,
                                         input logic half);
    logic [9:0] word;
    int         s;
    s = int'(stage);
    if (s == 10) begin
      word[9] = half;
      for (int k = 0; k < 9; k++)
        word[k] = q[8-k];
    end
    else begin
      for (int k = 0; k < 10; k++) begin
        if (k == 9 - s)
          word[k] = half;
        else if (k > 9 - s)
          word[k] = q[18-s-k];
        else
          word[k] = q[k];
      end
    end
    return word;
  endfunction

  // Half of the pair handled by slot i in cycle c
  function automatic logic half_of(input logic [CYCLE_BITS-1:0] c, input int i);
    return (BUTTERFLIES == 1) ? c[0] : 1'(i);
  endfunction

  // First bin j of the butterfly (0, j) in slot i of a first-stage cycle
  function automatic logic [9:0] bin_of(input logic [CYCLE_BITS-1:0] c, input int i);
    if (BUTTERFLIES == 1)
      return {c[0], 9'(c >> 1)};
    else
      return 10'(c) + 10'(512 * (i % 2)) + 10'(256 * (i / 2));
  endfunction

  // Lane step at the end of lane cycle c. Twiddle lanes change every P
  // cycles; interleaved lanes step twice so both states advance.
  function automatic logic step_of(input logic [4:0] pass, input logic [10:0] c);
    int         s;
    logic [9:0] mask;
    s = int'(stage_of(pass));
    if (pass == 5'd0 || pass == 5'd11 || s >= CYCLE_BITS)
      return 1'b1;
    mask = 10'((1 << (CYCLE_BITS - s)) - 1);
    return ((10'(c) + 10'(STATES)) & mask) < 10'(STATES);
  endfunction

  // --------------------------------------------------------------------------
  // Update control
  // --------------------------------------------------------------------------

  logic        busy;
  logic [4:0]  pass;
  logic        started;
  logic        seeds_ready;
  logic [10:0] pass_cycle;
  logic        next_allowed;
  logic        waiting;
  logic        quiet;
  logic [11:0] window_end;
  logic [4:0]  next_pass;
  logic        finish;

  // A pass starts once its lanes are seeded and, from the second pass on,
  // once its first read falls DRAIN cycles after the previous pass's last
  // read. The commit pass also waits for the end of a running fade.
  assign next_pass    = pass + 5'd1;
  assign next_allowed = pass_cycle > 11'(CYCLES)
                        && pass_cycle >= 11'(lead_of(pass) + CYCLES + DRAIN - 2 - lead_of(next_pass));
  assign waiting      = busy && !started && seeds_ready && pass == 5'(LAST_PASS) && fade_active;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy         <= 1'b0;
      pass         <= '0;
      started      <= 1'b0;
      seeds_ready  <= 1'b0;
      pass_cycle   <= '0;
      seed_request <= 1'b0;
      seed_pass    <= '0;
    end
    else begin
      seed_request <= 1'b0;

      if (seed_done)
        seeds_ready <= 1'b1;

      if (busy && started && pass_cycle != '1)
        pass_cycle <= pass_cycle + 11'd1;

      if (!busy) begin
        if (start) begin
          busy         <= 1'b1;
          pass         <= '0;
          started      <= 1'b0;
          seeds_ready  <= 1'b0;
          seed_request <= 1'b1;
          seed_pass    <= '0;
        end
      end
      else if (finish) begin
        busy    <= 1'b0;
        started <= 1'b0;
      end
      else if (!started) begin
        if (seeds_ready && !(pass == 5'(LAST_PASS) && fade_active)) begin
          started     <= 1'b1;
          pass_cycle  <= '0;
          seeds_ready <= 1'b0;
        end
      end
      else if (pass != 5'(LAST_PASS)) begin
        if (pass_cycle == 11'(CYCLES)) begin
          seed_request <= 1'b1;
          seed_pass    <= next_pass;
        end
        if (next_allowed) begin
          pass <= next_pass;
          if (seeds_ready && !(next_pass == 5'(LAST_PASS) && fade_active)) begin
            pass_cycle  <= '0;
            seeds_ready <= 1'b0;
          end
          else begin
            started <= 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      window_end <= '0;
    else if (start && !busy)
      window_end <= 12'(snap_flat) + 12'(snap_taper);
  end

  // --------------------------------------------------------------------------
  // Lanes
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst)
      lane_step <= 1'b0;
    else
      lane_step <= busy && started && pass_cycle < 11'(CYCLES - 1) && step_of(pass, pass_cycle);
  end

  // --------------------------------------------------------------------------
  // Reads
  // --------------------------------------------------------------------------

  // The read timeline has its own counter, because the lanes of the next
  // pass start before the last reads of this one.
  logic                  reading;
  logic [4:0]            read_pass;
  logic [CYCLE_BITS-1:0] read_cycle;
  logic [3:0]            read_stage;
  logic                  read_launch;

  assign read_launch = busy && started && pass_cycle == 11'(lead_of(pass) - 1);
  assign read_stage  = stage_of(read_pass);

  always_ff @(posedge clk) begin
    if (rst) begin
      reading    <= 1'b0;
      read_pass  <= '0;
      read_cycle <= '0;
    end
    else if (read_launch) begin
      reading    <= 1'b1;
      read_pass  <= pass;
      read_cycle <= '0;
    end
    else if (reading) begin
      reading    <= read_cycle != '1;
      read_cycle <= read_cycle + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_enable <= 1'b0;
      read_lanes  <= 1'b0;
    end
    else begin
      read_enable <= reading && read_pass != 5'd0;
      read_lanes  <= reading && read_pass == 5'd0;
    end
  end

  always_ff @(posedge clk) begin
    read_buffer <= !read_pass[0];
    for (int i = 0; i < SLOTS; i++)
      read_word[10*i +: 10] <= word_of(read_stage, pair_of(read_stage, read_cycle, i / 2),
                                       half_of(read_cycle, i));
  end

  // --------------------------------------------------------------------------
  // Butterfly control
  // --------------------------------------------------------------------------

  // The control of each cycle is formed beside its read and delayed to the
  // butterfly inputs and outputs.
  typedef struct packed {
    logic             valid;
    logic             first;
    logic             last;
    logic             chirp;
    logic             parity;
    logic [1:0]       mode;
    logic [LANES-1:0] force_a;
    logic [LANES-1:0] force_b;
  } control_t;

  control_t control_read;
  control_t control [READ_TO_BUTTERFLY + 1];
  logic     output_valid [BUTTERFLY_LATENCY + 1];
  logic     output_last  [BUTTERFLY_LATENCY + 1];

  always_comb begin
    control_read.valid  = reading;
    control_read.first  = read_cycle == '0;
    control_read.last   = read_cycle == '1;
    control_read.chirp  = read_pass == 5'd0;
    control_read.parity = read_pass[0];
    control_read.mode   = (read_pass == 5'd0) ? MODE_SUM : (read_pass == 5'd11) ? MODE_WINDOW : MODE_TWIDDLE;
    for (int i = 0; i < SLOTS; i++) begin
      logic [10:0] near;
      logic [10:0] far;
      near = {1'b0, bin_of(read_cycle, i)};
      far  = 11'd1024 - near;
      control_read.force_a[2*i]   = near < snap_flat;
      control_read.force_a[2*i+1] = 12'(near) >= window_end;
      control_read.force_b[2*i]   = far < snap_flat;
      control_read.force_b[2*i+1] = 12'(far) >= window_end;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int stage_index = 0; stage_index <= READ_TO_BUTTERFLY; stage_index++)
        control[stage_index] <= '0;
      for (int stage_index = 0; stage_index <= BUTTERFLY_LATENCY; stage_index++) begin
        output_valid[stage_index] <= 1'b0;
        output_last[stage_index]  <= 1'b0;
      end
    end
    else begin
      control[0] <= control_read;
      for (int stage_index = 1; stage_index <= READ_TO_BUTTERFLY; stage_index++)
        control[stage_index] <= control[stage_index-1];
      output_valid[0] <= control[READ_TO_BUTTERFLY-1].valid;
      output_last[0]  <= control[READ_TO_BUTTERFLY-1].valid && control[READ_TO_BUTTERFLY-1].last;
      for (int stage_index = 1; stage_index <= BUTTERFLY_LATENCY; stage_index++) begin
        output_valid[stage_index] <= output_valid[stage_index-1];
        output_last[stage_index]  <= output_last[stage_index-1];
      end
    end
  end

  assign butterfly_mode = control[READ_TO_BUTTERFLY].mode;
  assign window_force_a = control[READ_TO_BUTTERFLY].force_a;
  assign window_force_b = control[READ_TO_BUTTERFLY].force_b;

  // --------------------------------------------------------------------------
  // Peak and block exponent
  // --------------------------------------------------------------------------

  logic [22:0] peak;
  logic [22:0] peak_cycle;
  logic [22:0] peak_total;
  logic [1:0]  shift_next;

  always_comb begin
    peak_cycle = '0;
    for (int i = 0; i < BUTTERFLIES; i++)
      peak_cycle |= butterfly_peak[23*i +: 23];
  end

  assign peak_total = peak | peak_cycle;

  // Shift decision after each pass
  always_ff @(posedge clk) begin
    if (rst) begin
      peak       <= '0;
      shift_next <= 2'd1;
    end
    else if (output_valid[BUTTERFLY_LATENCY]) begin
      peak <= output_last[BUTTERFLY_LATENCY] ? '0 : peak_total;
      if (output_last[BUTTERFLY_LATENCY])
        shift_next <= peak_total[22] ? 2'd2 : peak_total[21] ? 2'd1 : 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      exponent_update <= 1'b0;
    end
    else begin
      exponent_update <= control[READ_TO_BUTTERFLY-1].valid && control[READ_TO_BUTTERFLY-1].first;
    end
  end

  always_ff @(posedge clk) begin
    butterfly_shift <= control[READ_TO_BUTTERFLY-1].chirp ? 2'd1 : shift_next;
    exponent_first  <= control[READ_TO_BUTTERFLY-1].chirp;
    exponent_buffer <= control[READ_TO_BUTTERFLY-1].parity;
  end

  assign exponent_shift = butterfly_shift;

  // --------------------------------------------------------------------------
  // Writes
  // --------------------------------------------------------------------------

  logic                  write_active;
  logic [4:0]            write_pass;
  logic [CYCLE_BITS:0]   write_cycle;
  logic [3:0]            write_stage;
  logic [CYCLE_BITS-1:0] write_cycle_low;
  logic [CYCLE_BITS-1:0] write_cycle_before;
  logic                  write_launch;

  assign write_launch       = reading && read_cycle == CYCLE_BITS'(OUTPUT - 2);
  assign write_stage        = stage_of(write_pass);
  assign write_cycle_low    = CYCLE_BITS'(write_cycle);
  assign write_cycle_before = CYCLE_BITS'(write_cycle - 1'b1);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_active <= 1'b0;
      write_pass   <= '0;
      write_cycle  <= '0;
    end
    else if (write_launch) begin
      write_active <= 1'b1;
      write_pass   <= read_pass;
      write_cycle  <= '0;
    end
    else if (write_active) begin
      write_active <= write_cycle != (CYCLE_BITS+1)'(WRITE_SPAN - 1);
      write_cycle  <= write_cycle + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_enable <= 1'b0;
      write_commit <= 1'b0;
      write_first  <= 1'b0;
    end
    else begin
      write_commit <= write_pass == 5'(LAST_PASS);
      write_first  <= 1'b0;
      if (BUTTERFLIES == 1) begin
        write_first <= write_active && !write_cycle[0] && write_cycle != (CYCLE_BITS+1)'(CYCLES);
        if (write_pass == 5'(LAST_PASS))
          write_enable <= write_active && write_cycle[0];
        else if (write_pass == 5'd10)
          write_enable <= write_active && write_cycle != (CYCLE_BITS+1)'(CYCLES);
        else
          write_enable <= write_active && write_cycle != '0;
      end
      else begin
        write_enable <= write_active;
      end
    end
  end

  always_ff @(posedge clk) begin
    write_buffer <= write_pass[0];
    write_format <= (write_pass == 5'd10) ? FORMAT_SPLIT : FORMAT_PAIRS;
    write_word   <= '0;
    if (BUTTERFLIES == 1) begin
      if (write_pass == 5'(LAST_PASS)) begin
        write_word[8:0] <= 9'(write_cycle_low >> 1);
      end
      else if (write_pass == 5'd10) begin
        write_word[9:0] <= 10'(write_cycle_low);
      end
      else begin
        write_format    <= write_cycle[0] ? FORMAT_LOWER : FORMAT_UPPER;
        write_word[9:0] <= word_of(write_stage, 9'(write_cycle_before >> 1), !write_cycle[0]);
      end
    end
    else begin
      for (int i = 0; i < SLOTS; i++) begin
        if (write_pass == 5'(LAST_PASS)) begin
          if (i < SLOTS / 2)
            write_word[10*i +: 10] <= {1'b0, pair_of(write_stage, write_cycle_low, i)};
        end
        else if (write_pass == 5'd10) begin
          write_word[10*i +: 10] <= {pair_of(write_stage, write_cycle_low, i / 2), 1'(i % 2)};
        end
        else begin
          write_word[10*i +: 10] <= word_of(write_stage, pair_of(write_stage, write_cycle_low, i / 2), 1'(i % 2));
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // End of update, status and clock enables
  // --------------------------------------------------------------------------

  // The last upper bank word leaves the work memory DONE_DELAY cycles after
  // the last write cycle, and update_done follows it.
  logic [DONE_DELAY-1:0] done_line;
  logic [2:0]            settle;

  assign finish = done_line[DONE_DELAY-1];

  always_ff @(posedge clk) begin
    if (rst) begin
      done_line <= '0;
      settle    <= '0;
    end
    else begin
      done_line <= {done_line[DONE_DELAY-2:0],
                    write_active && write_pass == 5'(LAST_PASS)
                    && write_cycle == (CYCLE_BITS+1)'(CYCLES - 1)};
      if (reading || write_active || lane_step
          || control[0].valid || control[READ_TO_BUTTERFLY].valid
          || output_valid[0] || output_valid[BUTTERFLY_LATENCY])
        settle <= '0;
      else if (settle != '1)
        settle <= settle + 3'd1;
    end
  end

  // In the commit wait the lanes and the engine stop once the previous pass
  // has drained and the pin registers are idle.
  assign quiet = settle == '1;

  always_ff @(posedge clk) begin
    if (rst) begin
      update_done         <= 1'b0;
      synth               <= 1'b0;
      commit_wait         <= 1'b0;
      lanes_clock_enable  <= 1'b0;
      engine_clock_enable <= 1'b0;
    end
    else begin
      update_done         <= finish;
      synth               <= (busy && !finish && !waiting) || (!busy && start);
      commit_wait         <= waiting;
      lanes_clock_enable  <= (busy && !finish && !(waiting && quiet)) || (!busy && start);
      engine_clock_enable <= (busy && !finish && !(waiting && quiet)) || (!busy && start);
    end
  end

endmodule
