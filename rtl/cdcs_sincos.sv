// ----------------------------------------------------------------------------
// cdcs_sincos.sv  Phase to cosine and sine by pipelined CORDIC
// ----------------------------------------------------------------------------

module cdcs_sincos (
  input  logic        clk,
  input  logic [23:0] phase,
  output logic [23:0] cos_out,
  output logic [23:0] sin_out
);

  import cdcs_pkg::SINCOS_LATENCY;

  // Iterations ahead of the first register, set by the latency
  localparam int ITERATIONS = 24;
  localparam int FRONT      = ITERATIONS + 1 - SINCOS_LATENCY;

  localparam logic signed [25:0] GAIN = 26'sd10188014;

  function automatic logic signed [25:0] arctangent(input int i);
    case (i)
      0:       arctangent = 26'sd8388608;
      1:       arctangent = 26'sd4952084;
      2:       arctangent = 26'sd2616545;
      3:       arctangent = 26'sd1328199;
      4:       arctangent = 26'sd666677;
      5:       arctangent = 26'sd333664;
      6:       arctangent = 26'sd166872;
      7:       arctangent = 26'sd83441;
      8:       arctangent = 26'sd41721;
      9:       arctangent = 26'sd20861;
      10:      arctangent = 26'sd10430;
      11:      arctangent = 26'sd5215;
      12:      arctangent = 26'sd2608;
      13:      arctangent = 26'sd1304;
      14:      arctangent = 26'sd652;
      15:      arctangent = 26'sd326;
      16:      arctangent = 26'sd163;
      17:      arctangent = 26'sd81;
      18:      arctangent = 26'sd41;
      19:      arctangent = 26'sd20;
      20:      arctangent = 26'sd10;
      21:      arctangent = 26'sd5;
      22:      arctangent = 26'sd3;
      default: arctangent = 26'sd1;
    endcase
  endfunction

  // ----------------------------------------------------------------------------
  // Front: fold and the first iterations
  // ----------------------------------------------------------------------------

  // x and y start from the constant gain, so the first iterations reduce to a
  // small table of the direction bits, which synthesis builds from this loop.
  logic signed [25:0] x_front;
  logic signed [25:0] y_front;
  logic signed [25:0] z_front;

  always_comb begin
    logic signed [25:0] x;
    logic signed [25:0] y;
    logic signed [25:0] z;
    logic signed [25:0] x_shifted;
    logic signed [25:0] y_shifted;

    x = GAIN;
    y = '0;
    z = {phase[22], phase[22:0], 2'b00};
    for (int i = 0; i < FRONT; i++) begin
      x_shifted = x >>> i;
      y_shifted = y >>> i;
      if (z[25]) begin
        x = x + y_shifted;
        y = y - x_shifted;
        z = z + arctangent(i);
      end else begin
        x = x - y_shifted;
        y = y + x_shifted;
        z = z - arctangent(i);
      end
    end
    x_front = x;
    y_front = y;
    z_front = z;
  end

  // ----------------------------------------------------------------------------
  // Iteration stages
  // ----------------------------------------------------------------------------

  // Stage k holds x, y and the residual angle z before iteration FRONT + k.
  // z narrows to 26 - i bits before iteration i, which holds every reachable
  // value (checked over all phases), so the upper bits need no registers.
  localparam int STAGES = ITERATIONS - FRONT;

  logic signed [25:0] x_stage [STAGES];
  logic signed [25:0] y_stage [STAGES];
  logic signed [25:0] z_stage [STAGES];
  logic               negate_stage [STAGES];

  always_ff @(posedge clk) begin
    x_stage[0]      <= x_front;
    y_stage[0]      <= y_front;
    negate_stage[0] <= phase[23] ^ phase[22];
  end

  for (genvar k = 0; k < STAGES; k++) begin : gen_angle
    localparam int I     = FRONT + k;
    localparam int WIDTH = 26 - I;

    logic signed [25:0]      z_next;
    logic signed [WIDTH-1:0] z_q;

    if (k == 0) begin : gen_first
      assign z_next = z_front;
    end else begin : gen_next
      assign z_next = z_stage[k-1][25] ? z_stage[k-1] + arctangent(I - 1) : z_stage[k-1] - arctangent(I - 1);
    end

    always_ff @(posedge clk) begin
      z_q <= z_next[WIDTH-1:0];
    end

    assign z_stage[k] = 26'(z_q);
  end

  for (genvar k = 0; k < STAGES - 1; k++) begin : gen_rotate
    localparam int I = FRONT + k;

    always_ff @(posedge clk) begin
      if (z_stage[k][25]) begin
        x_stage[k+1] <= x_stage[k] + (y_stage[k] >>> I);
        y_stage[k+1] <= y_stage[k] - (x_stage[k] >>> I);
      end else begin
        x_stage[k+1] <= x_stage[k] - (y_stage[k] >>> I);
        y_stage[k+1] <= y_stage[k] + (x_stage[k] >>> I);
      end
      negate_stage[k+1] <= negate_stage[k];
    end
  end

  // ----------------------------------------------------------------------------
  // Last iteration, rounding and unfold
  // ----------------------------------------------------------------------------

  // The half turn is applied as (1 - x) >>> 2, which equals -((x + 2) >>> 2),
  // so rounding and negation share one carry chain.
  localparam int LAST = STAGES - 1;

  logic               last_down;
  logic signed [25:0] x_last;
  logic signed [25:0] y_last;
  logic signed [25:0] cos_sum;
  logic signed [25:0] sin_sum;

  assign last_down = z_stage[LAST][25];
  assign x_last    = last_down ? x_stage[LAST] + (y_stage[LAST] >>> (ITERATIONS - 1)) : x_stage[LAST] - (y_stage[LAST] >>> (ITERATIONS - 1));
  assign y_last    = last_down ? y_stage[LAST] - (x_stage[LAST] >>> (ITERATIONS - 1)) : y_stage[LAST] + (x_stage[LAST] >>> (ITERATIONS - 1));
  assign cos_sum   = negate_stage[LAST] ? 26'sd1 - x_last : x_last + 26'sd2;
  assign sin_sum   = negate_stage[LAST] ? 26'sd1 - y_last : y_last + 26'sd2;

  always_ff @(posedge clk) begin
    cos_out <= cos_sum[25:2];
    sin_out <= sin_sum[25:2];
  end

endmodule
