// ----------------------------------------------------------------------------
// cdcs_bank_memory.sv  Coefficient banks X and Y with pin and read registers
// ----------------------------------------------------------------------------

module cdcs_bank_memory (
  input  logic         clk,
  input  logic         reset,
  input  logic         role,

  input  logic [7:0]   commit_we,
  input  logic [55:0]  commit_addr,
  input  logic [511:0] commit_data,

  input  logic         read_en,
  input  logic [6:0]   read_addr,
  input  logic         read_advance,
  output logic         read_valid,
  output logic [511:0] old_data,
  output logic [511:0] new_data
);

  // --------------------------------------------------------------------------
  // Read request tracking
  // --------------------------------------------------------------------------

  // address_valid marks a read in the address pin registers and macro_valid
  // its word at the macro outputs.
  logic address_valid;
  logic macro_valid;
  logic advance_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      address_valid <= 1'b0;
      macro_valid   <= 1'b0;
      advance_last  <= 1'b1;
    end else begin
      if (read_advance) begin
        address_valid <= read_en;
      end
      macro_valid  <= address_valid;
      advance_last <= read_advance;
    end
  end

  // --------------------------------------------------------------------------
  // Macros and their pin registers
  // --------------------------------------------------------------------------

  logic [511:0] x_rdata;
  logic [511:0] y_rdata;

  for (genvar m = 0; m < 8; m++) begin : gen_bank_x
    logic        write;
    logic        ce;
    logic        we;
    logic [6:0]  addr;
    logic [63:0] wdata;

    assign write = commit_we[m] & role;

    always_ff @(posedge clk) begin
      if (reset) begin
        ce <= 1'b0;
        we <= 1'b0;
      end else begin
        ce <= write | (read_advance ? read_en : address_valid);
        we <= write;
      end
    end

    always_ff @(posedge clk) begin
      if (write) begin
        addr  <= commit_addr[7*m +: 7];
        wdata <= commit_data[64*m +: 64];
      end else if (read_advance) begin
        addr  <= read_addr;
      end
    end

    cdcs_sram_128x64 u_sram (
      .clk   (clk),
      .ce    (ce),
      .we    (we),
      .addr  (addr),
      .wdata (wdata),
      .rdata (x_rdata[64*m +: 64])
    );
  end

  for (genvar m = 0; m < 8; m++) begin : gen_bank_y
    logic        write;
    logic        ce;
    logic        we;
    logic [6:0]  addr;
    logic [63:0] wdata;

    assign write = commit_we[m] & ~role;

    always_ff @(posedge clk) begin
      if (reset) begin
        ce <= 1'b0;
        we <= 1'b0;
      end else begin
        ce <= write | (read_advance ? read_en : address_valid);
        we <= write;
      end
    end

    always_ff @(posedge clk) begin
      if (write) begin
        addr  <= commit_addr[7*m +: 7];
        wdata <= commit_data[64*m +: 64];
      end else if (read_advance) begin
        addr  <= read_addr;
      end
    end

    cdcs_sram_128x64 u_sram (
      .clk   (clk),
      .ce    (ce),
      .we    (we),
      .addr  (addr),
      .wdata (wdata),
      .rdata (y_rdata[64*m +: 64])
    );
  end

  // --------------------------------------------------------------------------
  // Read and holding registers
  // --------------------------------------------------------------------------

  // A macro gives its word for one cycle only, and the address registers stop
  // one cycle later than the pipeline behind them. The word that leaves the
  // macros on the first stall cycle goes into the holding register while the
  // read register keeps the word not yet taken, and read_from_hold selects
  // the older one. Only the role select lies between the macro outputs and
  // either register.
  logic read_word_valid;
  logic hold_word_valid;
  logic read_from_hold;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_word_valid <= 1'b0;
      hold_word_valid <= 1'b0;
      read_from_hold  <= 1'b0;
    end else begin
      if (advance_last && (read_advance || read_from_hold)) begin
        read_word_valid <= macro_valid;
      end
      if (advance_last && !read_advance && !read_from_hold) begin
        hold_word_valid <= macro_valid;
      end
      if (read_advance) begin
        read_from_hold <= ~advance_last & ~read_from_hold;
      end
    end
  end

  assign read_valid = read_from_hold ? hold_word_valid : read_word_valid;

  for (genvar m = 0; m < 8; m++) begin : gen_pair
    // Each pair keeps its own copies of the stall state, so the enables and
    // selects of its 256 register bits fan out locally. keep stops synthesis
    // from joining the equal registers.
    (* keep *) logic pair_advance_last;
    (* keep *) logic pair_from_hold;
    logic        load_read;
    logic        load_hold;
    logic [63:0] committed_word;
    logic [63:0] shadow_word;
    logic [63:0] read_old;
    logic [63:0] read_new;
    logic [63:0] hold_old;
    logic [63:0] hold_new;

    always_ff @(posedge clk) begin
      if (reset) begin
        pair_advance_last <= 1'b1;
        pair_from_hold    <= 1'b0;
      end else begin
        pair_advance_last <= read_advance;
        if (read_advance) begin
          pair_from_hold <= ~pair_advance_last & ~pair_from_hold;
        end
      end
    end

    assign load_read = pair_advance_last & (read_advance | pair_from_hold);
    assign load_hold = pair_advance_last & ~read_advance & ~pair_from_hold;

    // Role select
    assign committed_word = role ? y_rdata[64*m +: 64] : x_rdata[64*m +: 64];
    assign shadow_word    = role ? x_rdata[64*m +: 64] : y_rdata[64*m +: 64];

    always_ff @(posedge clk) begin
      if (load_read) begin
        read_old <= committed_word;
        read_new <= shadow_word;
      end
      if (load_hold) begin
        hold_old <= committed_word;
        hold_new <= shadow_word;
      end
    end

    assign old_data[64*m +: 64] = pair_from_hold ? hold_old : read_old;
    assign new_data[64*m +: 64] = pair_from_hold ? hold_new : read_new;
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // A commit write must not meet a fade read in the pin registers
  assert property (@(posedge clk) disable iff (reset !== 1'b0)
                   (commit_we != 8'd0) |-> !(read_en || address_valid))
    else $error("commit write during a bank read");

endmodule
