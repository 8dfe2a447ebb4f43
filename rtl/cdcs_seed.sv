// ----------------------------------------------------------------------------
// cdcs_seed.sv  Exact lane seeds with one shared multiplier
// ----------------------------------------------------------------------------

module cdcs_seed #(
  parameter int LANES = 4
) (
  input  logic             clk,
  input  logic             rst,

  // Snapshot
  input  logic [47:0]      disp,
  input  logic [10:0]      flat,
  input  logic [10:0]      taper,

  // Requests from the sequencer
  input  logic             request,
  input  logic [4:0]       request_pass,
  output logic             done,

  // Lane loads
  output logic [LANES-1:0] lane_load,
  output logic [47:0]      seed_phase,
  output logic [47:0]      seed_delta,
  output logic [47:0]      seed_delta2
);

  localparam int BUTTERFLIES = LANES / 2;
  localparam int STATES      = (LANES == 2) ? 2 : 1;
  localparam int ENTRIES     = LANES * STATES;
  localparam int LANE_BITS   = $clog2(LANES);
  localparam int ENTRY_BITS  = $clog2(ENTRIES);

  // --------------------------------------------------------------------------
  // Elaboration checks
  // --------------------------------------------------------------------------

  if (LANES != 2 && LANES != 4 && LANES != 8) begin : gen_lanes_check
    $fatal(1, "cdcs_seed: LANES must be 2, 4 or 8, not %0d", LANES);
  end

  // --------------------------------------------------------------------------
  // Window step by restoring division
  // --------------------------------------------------------------------------

  // stepw = floor(2^47 / T), one quotient bit a cycle from the dividend's
  // top bit. T = 0 gives all ones because every trial subtraction succeeds.
  logic [47:0] stepw;
  logic [10:0] remainder;
  logic [11:0] remainder_shifted;
  logic        divide_busy;
  logic [5:0]  divide_count;
  logic        quotient_bit;

  assign remainder_shifted = {remainder[10:0], divide_count == 6'd47};
  assign quotient_bit      = remainder_shifted >= {1'b0, taper};

  always_ff @(posedge clk) begin
    if (rst) begin
      divide_busy  <= 1'b0;
      divide_count <= '0;
    end
    else if (request && request_pass == 5'd0) begin
      divide_busy  <= 1'b1;
      divide_count <= 6'd47;
    end
    else if (divide_busy) begin
      divide_busy  <= divide_count != 6'd0;
      divide_count <= divide_count - 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (request && request_pass == 5'd0) begin
      remainder <= '0;
    end
    else if (divide_busy) begin
      remainder <= 11'(quotient_bit ? remainder_shifted - {1'b0, taper} : remainder_shifted);
      stepw     <= {stepw[46:0], quotient_bit};
    end
  end

  // --------------------------------------------------------------------------
  // Seed program
  // --------------------------------------------------------------------------

  typedef enum logic [2:0] {
    IDLE,
    WAIT_STEP,
    PHASE_START,
    PHASE_RUN,
    DELTA_START,
    DELTA_RUN,
    LOAD,
    TWIDDLE
  } state_t;

  state_t              state;
  logic [4:0]          pass;
  logic [ENTRY_BITS:0] entry;
  logic                entry_last;
  logic                quadratic;
  logic                window;
  logic [3:0]          stage;
  logic                forward;

  logic [LANE_BITS-1:0] lane;
  logic [1:0]           slot;
  logic                 upper;
  logic [10:0]          start;
  logic signed [11:0]   bin;
  logic signed [11:0]   bin_coarse;
  logic [10:0]          distance;

  assign quadratic = pass == 5'd0;
  assign window    = pass == 5'd11;
  assign forward   = pass >= 5'd11;
  assign stage     = forward ? 4'(pass - 5'd11) : pass[3:0];

  // Entry to lane, state and butterfly slot. A twiddle pass seeds only the
  // even lanes, which feed the butterflies' twiddle inputs.
  always_comb begin
    if (quadratic || window) begin
      lane  = LANE_BITS'(entry / STATES);
      upper = lane[0];
      slot  = (STATES == 2) ? 2'(entry % 2) : 2'(lane >> 1);
    end
    else begin
      lane  = (STATES == 2) ? '0 : LANE_BITS'(entry * 2);
      upper = 1'b0;
      slot  = (STATES == 2) ? 2'(entry % 2) : 2'(entry);
    end
    entry_last = (quadratic || window) ? entry == (ENTRY_BITS+1)'(ENTRIES - 1)
                                        : entry == (ENTRY_BITS+1)'(BUTTERFLIES * STATES - 1);
  end

  // First bin j of the slot at cycle 0, the bin frequency f of a chirp lane
  // and the distance u = |t| of a window lane
  assign start      = {1'b0, slot[0], slot[1], 8'd0};
  assign bin        = upper ? $signed({1'b0, start}) - 12'sd1024 : $signed({1'b0, start});
  assign bin_coarse = bin >>> 8;
  assign distance   = upper ? 11'd1024 - start : start;

  // --------------------------------------------------------------------------
  // Multiplier operands
  // --------------------------------------------------------------------------

  // Chirp:  phase0 = (A << 16) * (f >> 8)^2 (f is a multiple of 256)
  //         delta0 = A * (2f + 1), delta2 = 2A
  // Window: phase0 = stepw * (u0 - N1), delta0 = stepw * d, delta2 = 0
  logic [47:0]        phase_x;
  logic signed [11:0] phase_y;
  logic [47:0]        delta_x;
  logic signed [11:0] delta_y;

  always_comb begin
    if (quadratic) begin
      phase_x = {disp[31:0], 16'd0};
      phase_y = 12'(bin_coarse * bin_coarse);
      delta_x = disp;
      delta_y = 12'((bin <<< 1) + 12'sd1);
    end
    else begin
      phase_x = stepw;
      phase_y = $signed({1'b0, distance}) - $signed({1'b0, flat});
      delta_x = stepw;
      delta_y = upper ? -12'sd1 : 12'sd1;
    end
  end

  // --------------------------------------------------------------------------
  // Radix-4 Booth multiplier, product mod 2^48
  // --------------------------------------------------------------------------

  // One digit a cycle from the low end; the run stops once the remaining
  // digits are all zero, so small factors take one or two cycles.
  logic [47:0] multiplicand;
  logic [11:0] multiplier;
  logic        multiplier_low;
  logic [47:0] product;
  logic [47:0] partial;
  logic [47:0] product_next;
  logic        product_final;
  logic [2:0]  digit;

  assign digit = {multiplier[1:0], multiplier_low};

  always_comb begin
    case (digit)
      3'b001, 3'b010: partial = multiplicand;
      3'b011:         partial = multiplicand << 1;
      3'b100:         partial = ~(multiplicand << 1);
      3'b101, 3'b110: partial = ~multiplicand;
      default:        partial = '0;
    endcase
  end

  assign product_next  = product + partial + 48'(digit[2] && digit != 3'b111);
  assign product_final = multiplier[11:1] == '0 || multiplier[11:1] == '1;

  // --------------------------------------------------------------------------
  // Twiddle seeds
  // --------------------------------------------------------------------------

  // phase0 = +-e0 * 2^37 and delta0 = +-D * 2^37 (inverse +, forward -).
  // Stages with one twiddle per cycle start at e0 = 0 and step by h; the last
  // stages give each butterfly its own start.
  logic [10:0] twiddle_start;
  logic [10:0] twiddle_step;
  logic [10:0] twiddle_phase;
  logic [10:0] twiddle_delta;

  always_comb begin
    twiddle_start = '0;
    twiddle_step  = 11'(11'd1024 >> stage);
    if (stage == 4'd10) begin
      twiddle_start = 11'(slot);
      twiddle_step  = (BUTTERFLIES == 4) ? 11'd4 : 11'd2;
    end
    else if (BUTTERFLIES == 4 && stage == 4'd9) begin
      twiddle_start = {1'b0, slot[1], 9'd0};
    end
    twiddle_phase = forward ? 11'd0 - twiddle_start : twiddle_start;
    twiddle_delta = forward ? 11'd0 - twiddle_step : twiddle_step;
  end

  // --------------------------------------------------------------------------
  // Control
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      state     <= IDLE;
      done      <= 1'b0;
      lane_load <= '0;
    end
    else begin
      done      <= 1'b0;
      lane_load <= '0;
      case (state)
        IDLE: begin
          if (request) begin
            pass  <= request_pass;
            entry <= '0;
            if (request_pass == 5'd0 || request_pass == 5'd11)
              state <= (request_pass == 5'd11) ? WAIT_STEP : PHASE_START;
            else
              state <= TWIDDLE;
          end
        end

        WAIT_STEP: begin
          if (!divide_busy)
            state <= PHASE_START;
        end

        PHASE_START: begin
          state <= PHASE_RUN;
        end

        PHASE_RUN: begin
          if (product_final)
            state <= DELTA_START;
        end

        DELTA_START: begin
          state <= DELTA_RUN;
        end

        DELTA_RUN: begin
          if (product_final)
            state <= LOAD;
        end

        LOAD: begin
          lane_load[lane] <= 1'b1;
          entry           <= entry + 1'b1;
          if (entry_last) begin
            state <= IDLE;
            done  <= 1'b1;
          end
          else begin
            state <= PHASE_START;
          end
        end

        TWIDDLE: begin
          lane_load[lane] <= 1'b1;
          entry           <= entry + 1'b1;
          if (entry_last) begin
            state <= IDLE;
            done  <= 1'b1;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Datapath
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    case (state)
      PHASE_START: begin
        multiplicand   <= phase_x;
        multiplier     <= phase_y;
        multiplier_low <= 1'b0;
        product        <= '0;
      end
      DELTA_START: begin
        multiplicand   <= delta_x;
        multiplier     <= delta_y;
        multiplier_low <= 1'b0;
        product        <= '0;
      end
      PHASE_RUN, DELTA_RUN: begin
        multiplicand   <= multiplicand << 2;
        multiplier     <= {{2{multiplier[11]}}, multiplier[11:2]};
        multiplier_low <= multiplier[1];
        product        <= product_next;
      end
      default: begin
      end
    endcase

    if (state == PHASE_RUN && product_final)
      seed_phase <= product_next;
    if (state == DELTA_RUN && product_final)
      seed_delta <= product_next;
    if (state == PHASE_START)
      seed_delta2 <= quadratic ? {disp[46:0], 1'b0} : '0;

    if (state == TWIDDLE) begin
      seed_phase  <= {twiddle_phase, 37'd0};
      seed_delta  <= {twiddle_delta, 37'd0};
      seed_delta2 <= '0;
    end
  end

endmodule
