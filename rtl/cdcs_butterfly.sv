// ----------------------------------------------------------------------------
// cdcs_butterfly.sv  Radix-2 butterfly with twiddle, window and BFP shift
// ----------------------------------------------------------------------------

module cdcs_butterfly (
  input  logic        clk,
  input  logic [1:0]  mode,
  input  logic [1:0]  shift,
  input  logic [47:0] a_in,
  input  logic [47:0] b_in,
  input  logic [23:0] twiddle_cos,
  input  logic [23:0] twiddle_sin,
  input  logic [23:0] window_cos_a,
  input  logic [23:0] window_cos_b,
  input  logic [1:0]  window_force_a,
  input  logic [1:0]  window_force_b,
  output logic [47:0] out0,
  output logic [47:0] out1,
  output logic [22:0] peak
);

  localparam logic signed [23:0] ONE   = 24'sd4194304;
  localparam logic signed [45:0] ROUND = 46'sd2097152;

  typedef struct packed {
    logic [11:0] negative;
    logic [11:0] two;
    logic [11:0] one;
  } digits_t;

  function automatic logic signed [23:0] shift_down(input logic [23:0] value, input logic [1:0] amount);
    return $signed(value) >>> amount;
  endfunction

  function automatic logic round_bit(input logic [23:0] value, input logic [1:0] amount);
    case (amount)
      2'd0:    return 1'b0;
      2'd1:    return value[0];
      2'd2:    return value[1];
      default: return value[2];
    endcase
  endfunction

  // Radix-4 recoding of value + carry, with the carry as the bit below bit 0
  function automatic digits_t recode(input logic [23:0] value, input logic carry);
    logic [24:0] bits;
    digits_t     digits;

    bits = {value, carry};
    for (int j = 0; j < 12; j++) begin
      digits.one[j]      = bits[2*j+1] ^ bits[2*j];
      digits.two[j]      = bits[2*j+2] ? ~bits[2*j+1] & ~bits[2*j] : bits[2*j+1] & bits[2*j];
      digits.negative[j] = bits[2*j+2];
    end
    return digits;
  endfunction

  function automatic logic signed [23:0] window_weight(input logic [23:0] cos, input logic [1:0] force_value);
    logic signed [24:0] sum;
    sum = 25'sd4194304 + $signed({cos[23], cos});
    if (force_value[0]) begin
      return ONE;
    end else if (force_value[1]) begin
      return '0;
    end else begin
      return sum[24:1];
    end
  endfunction

  function automatic logic [22:0] magnitude(input logic [23:0] value);
    return value[23] ? ~value[22:0] : value[22:0];
  endfunction

  // ----------------------------------------------------------------------------
  // Stage 1: pre-shift, window weights, recoded multiplicands
  // ----------------------------------------------------------------------------

  // rshr(v, sh) is split into v >>> sh and the bit below. The multiplicands
  // take that bit through their recoding, and the point a adds it at stage 2,
  // so no carry chain sits behind the input ports.
  logic               window_in;
  logic               twiddle_in;
  logic signed [23:0] a_re_shifted;
  logic signed [23:0] a_im_shifted;
  logic signed [23:0] b_re_shifted;
  logic signed [23:0] b_im_shifted;
  logic               a_re_round;
  logic               a_im_round;
  logic               b_re_round;
  logic               b_im_round;

  assign window_in    = mode == 2'd2;
  assign twiddle_in   = mode == 2'd1;
  assign a_re_shifted = shift_down(a_in[23:0], shift);
  assign a_im_shifted = shift_down(a_in[47:24], shift);
  assign b_re_shifted = shift_down(b_in[23:0], shift);
  assign b_im_shifted = shift_down(b_in[47:24], shift);
  assign a_re_round   = round_bit(a_in[23:0], shift);
  assign a_im_round   = round_bit(a_in[47:24], shift);
  assign b_re_round   = round_bit(b_in[23:0], shift);
  assign b_im_round   = round_bit(b_in[47:24], shift);

  // Products: p0 = b_re * f, p1 = (a_re or b_im) * g, p2 = b_im * f,
  // p3 = (a_im or b_re) * g, with f = cos or wb and g = sin or wa.
  // Twiddle: t = (p0 - p1, p2 + p3). Window: b_w = (p0, p2), a_w = (p1, p3).
  // Twiddle 1 runs as cos = 1.0, sin = 0, which rshr(b * 2^22, 22) returns
  // exactly.
  logic               window_1;
  logic signed [23:0] a_re_1;
  logic signed [23:0] a_im_1;
  logic               a_re_round_1;
  logic               a_im_round_1;
  digits_t            digits_1 [4];
  logic signed [23:0] factor_first_1;
  logic signed [23:0] factor_second_1;

  always_ff @(posedge clk) begin
    window_1     <= window_in;
    a_re_1       <= a_re_shifted;
    a_im_1       <= a_im_shifted;
    a_re_round_1 <= a_re_round;
    a_im_round_1 <= a_im_round;
    digits_1[0]  <= recode(b_re_shifted, b_re_round);
    digits_1[1]  <= window_in ? recode(a_re_shifted, a_re_round) : recode(b_im_shifted, b_im_round);
    digits_1[2]  <= recode(b_im_shifted, b_im_round);
    digits_1[3]  <= window_in ? recode(a_im_shifted, a_im_round) : recode(b_re_shifted, b_re_round);

    if (window_in) begin
      factor_first_1  <= window_weight(window_cos_b, window_force_b);
      factor_second_1 <= window_weight(window_cos_a, window_force_a);
    end else if (twiddle_in) begin
      factor_first_1  <= twiddle_cos;
      factor_second_1 <= twiddle_sin;
    end else begin
      factor_first_1  <= ONE;
      factor_second_1 <= '0;
    end
  end

  // ----------------------------------------------------------------------------
  // Stage 2: partial products of four digits each
  // ----------------------------------------------------------------------------

  logic signed [23:0] factor_1 [4];

  assign factor_1[0] = factor_first_1;
  assign factor_1[1] = factor_second_1;
  assign factor_1[2] = factor_first_1;
  assign factor_1[3] = factor_second_1;

  logic               window_2;
  logic signed [23:0] a_re_2;
  logic signed [23:0] a_im_2;
  logic signed [31:0] partial_2 [4][3];

  always_ff @(posedge clk) begin
    window_2 <= window_1;
    a_re_2   <= a_re_1 + 24'(a_re_round_1);
    a_im_2   <= a_im_1 + 24'(a_im_round_1);
  end

  for (genvar m = 0; m < 4; m++) begin : gen_partial
    for (genvar k = 0; k < 3; k++) begin : gen_piece
      logic signed [31:0] sum;

      always_comb begin
        logic signed [25:0] selected;

        sum = '0;
        for (int i = 0; i < 4; i++) begin
          if (digits_1[m].one[4*k+i]) begin
            selected = 26'(factor_1[m]);
          end else if (digits_1[m].two[4*k+i]) begin
            selected = 26'(factor_1[m]) <<< 1;
          end else begin
            selected = '0;
          end
          selected = selected ^ {26{digits_1[m].negative[4*k+i]}};
          sum      = sum + (32'(selected) <<< (2 * i)) + (32'(digits_1[m].negative[4*k+i]) << (2 * i));
        end
      end

      always_ff @(posedge clk) begin
        partial_2[m][k] <= sum;
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Stage 3: products
  // ----------------------------------------------------------------------------

  // Products are kept to 46 bits, because only bits 45:22 reach the result.
  logic               window_3;
  logic signed [23:0] a_re_3;
  logic signed [23:0] a_im_3;
  logic signed [45:0] product_3 [4];

  always_ff @(posedge clk) begin
    window_3 <= window_2;
    a_re_3   <= a_re_2;
    a_im_3   <= a_im_2;
  end

  for (genvar m = 0; m < 4; m++) begin : gen_product
    always_ff @(posedge clk) begin
      product_3[m] <= 46'(partial_2[m][0]) + (46'(partial_2[m][1]) <<< 8) + (46'(partial_2[m][2]) <<< 16);
    end
  end

  // ----------------------------------------------------------------------------
  // Stage 4: twiddle sums and rounding
  // ----------------------------------------------------------------------------

  logic signed [45:0] t_re_sum;
  logic signed [45:0] t_im_sum;
  logic signed [45:0] a_re_sum;
  logic signed [45:0] a_im_sum;

  assign t_re_sum = product_3[0] - (window_3 ? 46'sd0 : product_3[1]) + ROUND;
  assign t_im_sum = product_3[2] + (window_3 ? 46'sd0 : product_3[3]) + ROUND;
  assign a_re_sum = product_3[1] + ROUND;
  assign a_im_sum = product_3[3] + ROUND;

  logic [23:0] a_re_4;
  logic [23:0] a_im_4;
  logic [23:0] t_re_4;
  logic [23:0] t_im_4;

  always_ff @(posedge clk) begin
    a_re_4 <= window_3 ? a_re_sum[45:22] : a_re_3;
    a_im_4 <= window_3 ? a_im_sum[45:22] : a_im_3;
    t_re_4 <= t_re_sum[45:22];
    t_im_4 <= t_im_sum[45:22];
  end

  // ----------------------------------------------------------------------------
  // Stage 5: sum, difference and peak
  // ----------------------------------------------------------------------------

  logic [23:0] sum_re;
  logic [23:0] sum_im;
  logic [23:0] difference_re;
  logic [23:0] difference_im;

  assign sum_re        = a_re_4 + t_re_4;
  assign sum_im        = a_im_4 + t_im_4;
  assign difference_re = a_re_4 - t_re_4;
  assign difference_im = a_im_4 - t_im_4;

  always_ff @(posedge clk) begin
    out0 <= {sum_im, sum_re};
    out1 <= {difference_im, difference_re};
    peak <= magnitude(sum_re) | magnitude(sum_im) | magnitude(difference_re) | magnitude(difference_im);
  end

endmodule
