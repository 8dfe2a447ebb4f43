// ----------------------------------------------------------------------------
// cdcs_lane.sv  Second-order phase recursion of one lane
// ----------------------------------------------------------------------------

module cdcs_lane #(
  parameter int STATES = 1
) (
  input  logic        clk,
  input  logic        load,
  input  logic        step,
  input  logic [47:0] seed_phase,
  input  logic [47:0] seed_delta,
  input  logic [47:0] seed_delta2,
  output logic [23:0] phase_out
);

  // --------------------------------------------------------------------------
  // Elaboration checks
  // --------------------------------------------------------------------------

  if (STATES != 1 && STATES != 2) begin : gen_states_check
    $fatal(1, "cdcs_lane: STATES must be 1 or 2, not %0d", STATES);
  end

  // --------------------------------------------------------------------------
  // Sklansky adder
  // --------------------------------------------------------------------------

  // The sum is written as a parallel-prefix network so that synthesis keeps
  // six carry levels, because this add closes the one-cycle recursion loop.
  function automatic logic [47:0] prefix_sum(input logic [47:0] a, input logic [47:0] b);
    logic [47:0] generate_bit;
    logic [47:0] propagate_bit;
    logic [47:0] group_generate;
    logic [47:0] group_propagate;
    logic [47:0] carry;
    int          span;
    int          source;

    generate_bit    = a & b;
    propagate_bit   = a ^ b;
    group_generate  = generate_bit;
    group_propagate = propagate_bit;

    for (int level = 0; level < 6; level++) begin
      span = 1 << level;
      for (int i = 0; i < 48; i++) begin
        if ((i / span) % 2 == 1) begin
          source             = (i / span) * span - 1;
          group_generate[i]  = group_generate[i] | (group_propagate[i] & group_generate[source]);
          group_propagate[i] = group_propagate[i] & group_propagate[source];
        end
      end
    end

    carry = {group_generate[46:0], 1'b0};
    return propagate_bit ^ carry;
  endfunction

  // --------------------------------------------------------------------------
  // Recursion
  // --------------------------------------------------------------------------

  logic [47:0] phase  [STATES];
  logic [47:0] delta  [STATES];
  logic [47:0] delta2;
  logic [47:0] phase_sum;
  logic [47:0] delta_sum;

  assign phase_sum = prefix_sum(phase[0], delta[0]);
  assign delta_sum = prefix_sum(delta[0], delta2);

  always_ff @(posedge clk) begin
    if (load)
      delta2 <= seed_delta2;
  end

  // The front state feeds the output. With two states a step advances the
  // front state and rotates it to the back, and a load shifts in at the back.
  if (STATES == 1) begin : gen_single
    always_ff @(posedge clk) begin
      if (load) begin
        phase[0] <= seed_phase;
        delta[0] <= seed_delta;
      end
      else if (step) begin
        phase[0] <= phase_sum;
        delta[0] <= delta_sum;
      end
    end
  end
  else begin : gen_interleaved
    always_ff @(posedge clk) begin
      if (load) begin
        phase[0] <= phase[1];
        delta[0] <= delta[1];
        phase[1] <= seed_phase;
        delta[1] <= seed_delta;
      end
      else if (step) begin
        phase[0] <= phase[1];
        delta[0] <= delta[1];
        phase[1] <= phase_sum;
        delta[1] <= delta_sum;
      end
    end
  end

  assign phase_out = phase[0][47:24];

endmodule
