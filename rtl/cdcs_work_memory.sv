// ----------------------------------------------------------------------------
// cdcs_work_memory.sv  Work buffers A and B, pin registers, commit path
// ----------------------------------------------------------------------------

module cdcs_work_memory #(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   clk_macro,
  input  logic                   rst,

  // Reads, issued four cycles ahead of the butterfly inputs
  input  logic                   read_enable,
  input  logic                   read_lanes,
  input  logic                   read_buffer,
  input  logic [LANES/2*10-1:0]  read_word,

  // Writes, issued one cycle ahead of the butterfly outputs
  input  logic                   write_enable,
  input  logic                   write_buffer,
  input  logic [LANES/2*10-1:0]  write_word,
  input  logic [1:0]             write_format,
  input  logic                   write_commit,
  input  logic                   write_first,

  // Block exponent
  input  logic                   exponent_update,
  input  logic                   exponent_first,
  input  logic [1:0]             exponent_shift,
  input  logic                   exponent_buffer,

  // Butterflies and lanes
  input  logic [LANES*48-1:0]    lane_point,
  input  logic [LANES/2*48-1:0]  butterfly_out0,
  input  logic [LANES/2*48-1:0]  butterfly_out1,
  output logic [LANES/2*48-1:0]  butterfly_a,
  output logic [LANES/2*48-1:0]  butterfly_b,

  // Bank commit port
  output logic [7:0]             commit_we,
  output logic [55:0]            commit_addr,
  output logic [511:0]           commit_data
);

  localparam int BUTTERFLIES = LANES / 2;
  localparam int SLOTS       = BUTTERFLIES;
  localparam int PAIRS       = (BUTTERFLIES == 1) ? 1 : BUTTERFLIES / 2;
  localparam int POINT       = 48;
  localparam int WORD_DATA   = 96;

  localparam logic [1:0] FORMAT_PAIRS = 2'd0;
  localparam logic [1:0] FORMAT_SPLIT = 2'd1;
  localparam logic [1:0] FORMAT_LOWER = 2'd2;
  localparam logic [1:0] FORMAT_UPPER = 2'd3;

  // --------------------------------------------------------------------------
  // Elaboration checks
  // --------------------------------------------------------------------------

  if (LANES != 2 && LANES != 4 && LANES != 8) begin : gen_lanes_check
    $fatal(1, "cdcs_work_memory: LANES must be 2, 4 or 8, not %0d", LANES);
  end

  // --------------------------------------------------------------------------
  // Word location
  // --------------------------------------------------------------------------

  function automatic logic [1:0] macro_of(input logic [9:0] word);
    return {^(word & 10'h155), ^word};
  endfunction

  // --------------------------------------------------------------------------
  // Read decode
  // --------------------------------------------------------------------------

  logic [SLOTS-1:0] read_hit [2][4];
  logic [7:0]       read_address [2][4];

  always_comb begin
    for (int buffer = 0; buffer < 2; buffer++) begin
      for (int m = 0; m < 4; m++) begin
        read_address[buffer][m] = '0;
        for (int i = 0; i < SLOTS; i++) begin
          read_hit[buffer][m][i] = read_enable && read_buffer == buffer[0]
                                   && macro_of(read_word[10*i +: 10]) == m[1:0];
          read_address[buffer][m] |= {8{read_hit[buffer][m][i]}} & read_word[10*i+2 +: 8];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Write decode
  // --------------------------------------------------------------------------

  logic [SLOTS-1:0] write_hit [2][4];
  logic [7:0]       write_address [SLOTS];
  logic [1:0]       format;

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int buffer = 0; buffer < 2; buffer++)
        for (int m = 0; m < 4; m++)
          write_hit[buffer][m] <= '0;
    end
    else begin
      for (int buffer = 0; buffer < 2; buffer++)
        for (int m = 0; m < 4; m++)
          for (int i = 0; i < SLOTS; i++)
            write_hit[buffer][m][i] <= write_enable && !write_commit && write_buffer == buffer[0]
                                       && macro_of(write_word[10*i +: 10]) == m[1:0];
    end
  end

  always_ff @(posedge clk) begin
    format <= write_format;
    for (int i = 0; i < SLOTS; i++)
      write_address[i] <= write_word[10*i+2 +: 8];
  end

  // --------------------------------------------------------------------------
  // Write data
  // --------------------------------------------------------------------------

  logic [POINT-1:0]     out0 [BUTTERFLIES];
  logic [POINT-1:0]     out1 [BUTTERFLIES];
  logic [WORD_DATA-1:0] slot_data [SLOTS];

  always_comb begin
    for (int i = 0; i < BUTTERFLIES; i++) begin
      out0[i] = butterfly_out0[POINT*i +: POINT];
      out1[i] = butterfly_out1[POINT*i +: POINT];
    end
  end

  if (BUTTERFLIES == 1) begin : gen_write_single
    // The two butterflies of a pair come one cycle apart. The first one's
    // outputs wait here, and the pair's second word waits one more cycle.
    logic             first;
    logic [POINT-1:0] first_out0;
    logic [POINT-1:0] first_out1;
    logic [POINT-1:0] second_out1;

    always_ff @(posedge clk) begin
      if (rst)
        first <= 1'b0;
      else
        first <= write_first;
    end

    always_ff @(posedge clk) begin
      if (first) begin
        first_out0 <= out0[0];
        first_out1 <= out1[0];
      end
      if (format == FORMAT_LOWER)
        second_out1 <= out1[0];
    end

    always_comb begin
      case (format)
        FORMAT_LOWER: slot_data[0] = {out0[0], first_out0};
        FORMAT_UPPER: slot_data[0] = {second_out1, first_out1};
        default:      slot_data[0] = {out1[0], out0[0]};
      endcase
    end
  end
  else begin : gen_write_pairs
    always_comb begin
      for (int p = 0; p < PAIRS; p++) begin
        if (format == FORMAT_SPLIT) begin
          slot_data[2*p]   = {out1[2*p], out0[2*p]};
          slot_data[2*p+1] = {out1[2*p+1], out0[2*p+1]};
        end
        else begin
          slot_data[2*p]   = {out0[2*p+1], out0[2*p]};
          slot_data[2*p+1] = {out1[2*p+1], out1[2*p]};
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Pin registers and macros
  // --------------------------------------------------------------------------

  logic                 pin_ce      [2][4];
  logic                 pin_we      [2][4];
  logic [7:0]           pin_address [2][4];
  logic [WORD_DATA-1:0] pin_data    [2][4];
  logic [127:0]         macro_data  [2][4];
  logic [WORD_DATA-1:0] captured    [2][4];

  always_ff @(posedge clk) begin
    for (int buffer = 0; buffer < 2; buffer++) begin
      for (int m = 0; m < 4; m++) begin
        if (rst) begin
          pin_ce[buffer][m] <= 1'b0;
          pin_we[buffer][m] <= 1'b0;
        end
        else begin
          pin_ce[buffer][m] <= |read_hit[buffer][m] || |write_hit[buffer][m];
          pin_we[buffer][m] <= |write_hit[buffer][m];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int buffer = 0; buffer < 2; buffer++) begin
      for (int m = 0; m < 4; m++) begin
        logic [7:0]           address;
        logic [WORD_DATA-1:0] data;
        address = read_address[buffer][m];
        data    = '0;
        for (int i = 0; i < SLOTS; i++) begin
          address |= {8{write_hit[buffer][m][i]}} & write_address[i];
          data    |= {WORD_DATA{write_hit[buffer][m][i]}} & slot_data[i];
        end
        pin_address[buffer][m] <= address;
        pin_data[buffer][m]    <= data;
      end
    end
  end

  for (genvar m = 0; m < 4; m++) begin : gen_buffer_a
    cdcs_sram_256x128 u_sram (
      .clk   (clk_macro),
      .ce    (pin_ce[0][m]),
      .we    (pin_we[0][m]),
      .addr  (pin_address[0][m]),
      .wdata ({32'd0, pin_data[0][m]}),
      .rdata (macro_data[0][m])
    );
  end

  for (genvar m = 0; m < 4; m++) begin : gen_buffer_b
    cdcs_sram_256x128 u_sram (
      .clk   (clk_macro),
      .ce    (pin_ce[1][m]),
      .we    (pin_we[1][m]),
      .addr  (pin_address[1][m]),
      .wdata ({32'd0, pin_data[1][m]}),
      .rdata (macro_data[1][m])
    );
  end

  always_ff @(posedge clk) begin
    for (int buffer = 0; buffer < 2; buffer++)
      for (int m = 0; m < 4; m++)
        captured[buffer][m] <= macro_data[buffer][m][WORD_DATA-1:0];
  end

  // --------------------------------------------------------------------------
  // Butterfly inputs
  // --------------------------------------------------------------------------

  // Slot selects follow the read through the pin register and the macro to
  // the capture registers, three stages.
  logic [1:0] select_macro  [3][SLOTS];
  logic       select_buffer [3];
  logic       select_lanes  [3];

  always_ff @(posedge clk) begin
    for (int i = 0; i < SLOTS; i++)
      select_macro[0][i] <= macro_of(read_word[10*i +: 10]);
    select_buffer[0] <= read_buffer;
    select_lanes[0]  <= read_lanes;
    for (int stage = 1; stage < 3; stage++) begin
      select_macro[stage] <= select_macro[stage-1];
      select_buffer[stage] <= select_buffer[stage-1];
      select_lanes[stage]  <= select_lanes[stage-1];
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < SLOTS; i++) begin
      if (select_lanes[2]) begin
        butterfly_a[POINT*i +: POINT] <= lane_point[POINT*(2*i) +: POINT];
        butterfly_b[POINT*i +: POINT] <= lane_point[POINT*(2*i+1) +: POINT];
      end
      else begin
        butterfly_a[POINT*i +: POINT] <= captured[select_buffer[2]][select_macro[2][i]][POINT-1:0];
        butterfly_b[POINT*i +: POINT] <= captured[select_buffer[2]][select_macro[2][i]][WORD_DATA-1:POINT];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Block exponent
  // --------------------------------------------------------------------------

  // The commit shift k = 19 - E is kept as the arithmetic shift 17 + k of
  // the value z * 2^18, with a mask of the bits that must equal the sign for
  // the shifted value to fit 18 bits.
  logic [5:0]  exponent [2];
  logic [5:0]  exponent_next;
  logic [6:0]  fit_threshold;
  logic [5:0]  commit_shift;
  logic [22:0] fit_mask;
  logic        zero_only;

  assign exponent_next = (exponent_first ? 6'd0 : exponent[!exponent_buffer]) + 6'(exponent_shift);
  assign fit_threshold = 7'd35 - 7'(exponent_next);

  always_ff @(posedge clk) begin
    if (exponent_update) begin
      exponent[exponent_buffer] <= exponent_next;
      commit_shift              <= (exponent_next > 6'd36) ? 6'd0 : 6'd36 - exponent_next;
      zero_only                 <= exponent_next > 6'd35;
      for (int j = 0; j < 23; j++)
        fit_mask[j] <= $signed({1'b0, 6'(j)}) >= $signed(fit_threshold);
    end
  end

  // --------------------------------------------------------------------------
  // Commit rounding
  // --------------------------------------------------------------------------

  localparam int PARTS = BUTTERFLIES * 4;

  logic [POINT-1:0]   commit_point [BUTTERFLIES][2];
  logic signed [17:0] scaled       [PARTS];
  logic               overflow     [PARTS];
  logic               negative     [PARTS];
  logic [15:0]        coefficient  [PARTS];

  always_comb begin
    for (int i = 0; i < BUTTERFLIES; i++) begin
      commit_point[i][0] = out0[i];
      commit_point[i][1] = out1[i];
    end
  end

  // Part index 4i + 2o + c: butterfly i, output o, component c (re, im)
  always_ff @(posedge clk) begin
    for (int i = 0; i < BUTTERFLIES; i++) begin
      for (int o = 0; o < 2; o++) begin
        for (int c = 0; c < 2; c++) begin
          logic signed [23:0] z;
          logic signed [41:0] wide;
          z    = commit_point[i][o][24*c +: 24];
          wide = {z, 18'd0};
          scaled[4*i+2*o+c]   <= 18'(wide >>> commit_shift);
          overflow[4*i+2*o+c] <= |((z[22:0] ^ {23{z[23]}}) & fit_mask) || (zero_only && z != '0);
          negative[4*i+2*o+c] <= z[23];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int part = 0; part < PARTS; part++) begin
      logic signed [18:0] rounded;
      rounded = ($signed({scaled[part][17], scaled[part]}) + 19'sd1) >>> 1;
      if (overflow[part])
        coefficient[part] <= negative[part] ? 16'h8000 : 16'h7FFF;
      else if (rounded > 19'sd32767)
        coefficient[part] <= 16'h7FFF;
      else if (rounded < -19'sd32768)
        coefficient[part] <= 16'h8000;
      else
        coefficient[part] <= rounded[15:0];
    end
  end

  // Coefficient of butterfly i, output o, as {im, re}
  function automatic logic [31:0] packed_coefficient(input int i, input int o);
    return {coefficient[4*i+2*o+1], coefficient[4*i+2*o]};
  endfunction

  // --------------------------------------------------------------------------
  // Commit control
  // --------------------------------------------------------------------------

  // Stage 0 lines up with the butterfly outputs, stage 2 with the rounded
  // coefficients. Pair p carries q, so its lower word (k, k+1), k = 2q, goes
  // to bank macro q mod 8 at address q / 8 and its upper word to address
  // q / 8 + 64 one cycle later.
  logic       commit_valid [3];
  logic       commit_first [3];
  logic [8:0] commit_pair  [3][PAIRS];
  logic [7:0] lower_select [PAIRS];
  logic [5:0] lower_row    [PAIRS];
  logic [7:0] upper_select [PAIRS];
  logic [5:0] upper_row    [PAIRS];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int stage = 0; stage < 3; stage++)
        commit_valid[stage] <= 1'b0;
      for (int p = 0; p < PAIRS; p++) begin
        lower_select[p] <= '0;
        upper_select[p] <= '0;
      end
    end
    else begin
      commit_valid[0] <= write_enable && write_commit;
      commit_valid[1] <= commit_valid[0];
      commit_valid[2] <= commit_valid[1];
      for (int p = 0; p < PAIRS; p++) begin
        lower_select[p] <= commit_valid[1] ? 8'(1) << commit_pair[1][p][2:0] : 8'd0;
        upper_select[p] <= lower_select[p];
      end
    end
  end

  always_ff @(posedge clk) begin
    commit_first[0] <= write_first;
    commit_first[1] <= commit_first[0];
    commit_first[2] <= commit_first[1];
    for (int p = 0; p < PAIRS; p++) begin
      commit_pair[0][p] <= write_word[10*p +: 9];
      commit_pair[1][p] <= commit_pair[0][p];
      commit_pair[2][p] <= commit_pair[1][p];
      lower_row[p]      <= commit_pair[1][p][8:3];
      upper_row[p]      <= lower_row[p];
    end
  end

  // --------------------------------------------------------------------------
  // Commit words and holding register
  // --------------------------------------------------------------------------

  logic [63:0] lower_word [PAIRS];
  logic [63:0] upper_word [PAIRS];

  if (BUTTERFLIES == 1) begin : gen_commit_single
    logic [31:0] first_lower;
    logic [31:0] first_upper;

    always_ff @(posedge clk) begin
      if (commit_first[2]) begin
        first_lower <= packed_coefficient(0, 0);
        first_upper <= packed_coefficient(0, 1);
      end
      if (commit_valid[2])
        upper_word[0] <= {packed_coefficient(0, 1), first_upper};
    end

    assign lower_word[0] = {packed_coefficient(0, 0), first_lower};
  end
  else begin : gen_commit_pairs
    always_ff @(posedge clk) begin
      for (int p = 0; p < PAIRS; p++)
        upper_word[p] <= {packed_coefficient(2*p+1, 1), packed_coefficient(2*p, 1)};
    end

    always_comb begin
      for (int p = 0; p < PAIRS; p++)
        lower_word[p] = {packed_coefficient(2*p+1, 0), packed_coefficient(2*p, 0)};
    end
  end

  // --------------------------------------------------------------------------
  // Bank write port
  // --------------------------------------------------------------------------

  always_comb begin
    for (int m = 0; m < 8; m++) begin
      commit_we[m]            = 1'b0;
      commit_addr[7*m +: 7]   = '0;
      commit_data[64*m +: 64] = '0;
      for (int p = 0; p < PAIRS; p++) begin
        commit_we[m]            |= lower_select[p][m] | upper_select[p][m];
        commit_addr[7*m +: 7]   |= {7{lower_select[p][m]}} & {1'b0, lower_row[p]};
        commit_addr[7*m +: 7]   |= {7{upper_select[p][m]}} & {1'b1, upper_row[p]};
        commit_data[64*m +: 64] |= {64{lower_select[p][m]}} & lower_word[p];
        commit_data[64*m +: 64] |= {64{upper_select[p][m]}} & upper_word[p];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  for (genvar buffer = 0; buffer < 2; buffer++) begin : gen_check_buffer
    for (genvar m = 0; m < 4; m++) begin : gen_check_macro
      assert property (@(posedge clk) disable iff (rst !== 1'b0)
        $countones({read_hit[buffer][m], write_hit[buffer][m]}) <= 1)
        else $error("work buffer %0d macro %0d: two accesses in one cycle", buffer, m);
    end
  end

  for (genvar m = 0; m < 8; m++) begin : gen_check_bank
    logic [2*PAIRS-1:0] bank_hits;
    always_comb begin
      for (int p = 0; p < PAIRS; p++) begin
        bank_hits[2*p]   = lower_select[p][m];
        bank_hits[2*p+1] = upper_select[p][m];
      end
    end
    assert property (@(posedge clk) disable iff (rst !== 1'b0) $countones(bank_hits) <= 1)
      else $error("bank macro %0d: two commit writes in one cycle", m);
  end

endmodule
