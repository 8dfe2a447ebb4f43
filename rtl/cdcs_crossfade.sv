// ----------------------------------------------------------------------------
// cdcs_crossfade.sv  Cross-fade from the committed to the shadow bank
// ----------------------------------------------------------------------------

module cdcs_crossfade (
  input  logic         clk,
  input  logic         reset,

  input  logic         commit_done,
  input  logic         eq_block_start,
  output logic         fade_active,
  output logic         fading,
  output logic         set_valid,
  output logic         role,

  output logic         read_en,
  output logic [6:0]   read_addr,
  output logic         read_advance,
  input  logic         read_valid,
  input  logic [511:0] old_data,
  input  logic [511:0] new_data,

  output logic         coef_valid,
  output logic         coef_last,
  output logic [511:0] coef_data,
  input  logic         coef_ready
);

  // --------------------------------------------------------------------------
  // Stall control
  // --------------------------------------------------------------------------

  // Everything behind the output and skid registers advances on state known
  // at the clock edge: the previous cycle's coef_ready, or an empty output.
  logic ready_last;
  logic run;

  assign run          = ready_last | ~coef_valid;
  assign read_advance = run;

  // --------------------------------------------------------------------------
  // Step sequence
  // --------------------------------------------------------------------------

  typedef enum logic [1:0] {
    IDLE,
    SEND,
    DRAIN,
    WAIT
  } phase_t;

  // The strobe is registered at the port. It counts from the cycle after the
  // last beat of a step was accepted, because WAIT follows that cycle.
  phase_t     phase;
  logic       block_start;
  logic [4:0] step;
  logic [6:0] beat;
  logic       last_taken;

  assign read_en   = (phase == SEND);
  assign read_addr = beat;
  assign fading    = fade_active;

  always_ff @(posedge clk) begin
    if (reset) begin
      phase       <= IDLE;
      step        <= 5'd16;
      beat        <= 7'd0;
      fade_active <= 1'b0;
      set_valid   <= 1'b0;
      role        <= 1'b0;
      last_taken  <= 1'b0;
      block_start <= 1'b0;
    end else begin
      last_taken  <= coef_valid & coef_ready & coef_last;
      block_start <= eq_block_start;
      case (phase)
        IDLE: begin
          if (commit_done) begin
            phase       <= SEND;
            step        <= set_valid ? 5'd1 : 5'd16;
            beat        <= 7'd0;
            fade_active <= 1'b1;
          end
        end
        SEND: begin
          if (run) begin
            beat <= beat + 7'd1;
            if (beat == 7'd127) begin
              phase <= DRAIN;
            end
          end
        end
        DRAIN: begin
          if (last_taken) begin
            phase <= WAIT;
          end
        end
        WAIT: begin
          if (block_start) begin
            if (step == 5'd16) begin
              phase       <= IDLE;
              fade_active <= 1'b0;
              set_valid   <= 1'b1;
              role        <= ~role;
            end else begin
              phase <= SEND;
              step  <= step + 5'd1;
            end
          end
        end
        default: phase <= IDLE;
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Blend pipeline
  // --------------------------------------------------------------------------

  // Step 16 passes the new word through a select, so it is exact whatever
  // the committed bank holds, including a bank never written since reset.
  logic [6:0]          taken_count;
  logic                difference_valid;
  logic                difference_last;
  logic                product_valid;
  logic                product_last;
  logic                blend_valid;
  logic                blend_last;
  logic [511:0]        blend_word;

  always_ff @(posedge clk) begin
    if (reset) begin
      taken_count      <= 7'd0;
      difference_valid <= 1'b0;
      difference_last  <= 1'b0;
      product_valid    <= 1'b0;
      product_last     <= 1'b0;
      blend_valid      <= 1'b0;
      blend_last       <= 1'b0;
    end else if (run) begin
      if (read_valid) begin
        taken_count <= taken_count + 7'd1;
      end
      difference_valid <= read_valid;
      difference_last  <= read_valid & (taken_count == 7'd127);
      product_valid    <= difference_valid;
      product_last     <= difference_last;
      blend_valid      <= product_valid;
      blend_last       <= product_last;
    end
  end

  for (genvar i = 0; i < 32; i++) begin : gen_channel
    (* keep *) logic       final_step;
    (* keep *) logic [3:0] scale;
    logic signed [15:0] old_part;
    logic signed [15:0] new_part;
    logic signed [16:0] difference;
    logic signed [15:0] difference_base;
    logic signed [20:0] full_product;
    logic        [16:0] product;
    logic signed [15:0] product_base;
    logic        [15:0] blend;

    // Copies of the step for each channel, so the select and the multiplier
    // operand fan out locally. keep stops synthesis from joining them. They
    // follow step one cycle late, which is safe because step changes only
    // while the pipeline holds no beat.
    always_ff @(posedge clk) begin
      final_step <= step[4];
      scale      <= step[3:0];
    end

    assign old_part = old_data[16*i +: 16];
    assign new_part = new_data[16*i +: 16];

    // Difference
    always_ff @(posedge clk) begin
      if (run) begin
        difference      <= final_step ? 17'sd0 : (new_part - old_part);
        difference_base <= final_step ? new_part : old_part;
      end
    end

    // Scale, keeping the product bits that reach the 16-bit sum
    assign full_product = difference * $signed({1'b0, scale});

    always_ff @(posedge clk) begin
      if (run) begin
        product      <= full_product[19:3];
        product_base <= difference_base;
      end
    end

    // Add and round half up: (p + 8) >>> 4 equals (p >>> 4) + p[3]
    always_ff @(posedge clk) begin
      if (run) begin
        blend <= product_base + product[16:1] + 16'(product[0]);
      end
    end

    assign blend_word[16*i +: 16] = blend;
  end

  // --------------------------------------------------------------------------
  // Link output and skid registers
  // --------------------------------------------------------------------------

  logic         push;
  logic         skid_valid;
  logic         skid_last;
  logic [511:0] skid_word;

  assign push = blend_valid & run;

  always_ff @(posedge clk) begin
    if (push) begin
      skid_word <= blend_word;
      skid_last <= blend_last;
    end
    if (!coef_valid || coef_ready) begin
      coef_data <= skid_valid ? skid_word : blend_word;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      coef_valid <= 1'b0;
      coef_last  <= 1'b0;
      skid_valid <= 1'b0;
      ready_last <= 1'b0;
    end else begin
      if (!coef_valid || coef_ready) begin
        coef_valid <= skid_valid | push;
        coef_last  <= skid_valid ? skid_last : (push & blend_last);
      end
      skid_valid <= coef_valid & ~coef_ready & (skid_valid | push);
      ready_last <= coef_ready;
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // The synchronized reset is unknown for two edges after power-on, so the
  // checks wait until it is known to be released.
  assert property (@(posedge clk) disable iff (reset !== 1'b0)
                   coef_valid && !coef_ready |=> coef_valid && $stable(coef_data) && $stable(coef_last))
    else $error("coef_data changed before it was accepted");

  assert property (@(posedge clk) disable iff (reset !== 1'b0)
                   !(skid_valid && push))
    else $error("skid register overrun");

  assert property (@(posedge clk) disable iff (reset !== 1'b0)
                   !(commit_done && fade_active))
    else $error("commit_done during a fade");

endmodule
