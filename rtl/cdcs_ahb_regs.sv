// ----------------------------------------------------------------------------
// cdcs_ahb_regs.sv  AHB-Lite subordinate and register file
// ----------------------------------------------------------------------------

module cdcs_ahb_regs #(
  parameter int LANES = 4
) (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic        hready,
  input  logic [31:0] hwdata,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,
  output logic        irq,

  output logic        request,
  output logic [47:0] request_disp,
  output logic [10:0] request_flat,
  output logic [10:0] request_taper,
  input  logic        acknowledge,

  input  logic        status_synth,
  input  logic        status_commit_wait,
  input  logic        status_fading,
  input  logic        status_set_valid,
  input  logic        status_dsp_reset
);

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------

  localparam logic [2:0] INDEX_CTRL      = 3'd0;
  localparam logic [2:0] INDEX_STATUS    = 3'd1;
  localparam logic [2:0] INDEX_DISP_LO   = 3'd2;
  localparam logic [2:0] INDEX_DISP_HI   = 3'd3;
  localparam logic [2:0] INDEX_WIN_FLAT  = 3'd4;
  localparam logic [2:0] INDEX_WIN_TAPER = 3'd5;
  localparam logic [2:0] INDEX_ID        = 3'd6;

  localparam logic [31:0] ID_VALUE = {16'hCDC5, 8'h01, 8'(LANES)};

  // --------------------------------------------------------------------------
  // Address phase
  // --------------------------------------------------------------------------

  logic       transfer;
  logic       legal;
  logic       data_write;
  logic [2:0] data_index;
  logic       error_first;
  logic       error_second;

  assign transfer = hsel & hready & htrans[1];
  assign legal    = (hsize == 3'b010) & (haddr[1:0] == 2'b00) & (haddr[11:2] <= 10'd6);

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      data_write   <= 1'b0;
      error_first  <= 1'b0;
      error_second <= 1'b0;
      data_index   <= INDEX_CTRL;
    end else begin
      data_write   <= transfer & legal & hwrite;
      error_first  <= transfer & ~legal;
      error_second <= error_first;
      if (transfer) begin
        data_index <= haddr[4:2];
      end
    end
  end

  // Two-cycle error response
  assign hreadyout = ~error_first;
  assign hresp     = error_first | error_second;

  // --------------------------------------------------------------------------
  // Writes in the data phase
  // --------------------------------------------------------------------------

  logic        irq_enable;
  logic [47:0] disp;
  logic [10:0] win_flat;
  logic [10:0] win_taper;

  logic write_ctrl;
  logic write_status;

  assign write_ctrl   = data_write & (data_index == INDEX_CTRL);
  assign write_status = data_write & (data_index == INDEX_STATUS);

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      irq_enable <= 1'b0;
      disp       <= '0;
      win_flat   <= '0;
      win_taper  <= '0;
    end else if (data_write) begin
      case (data_index)
        INDEX_CTRL:      irq_enable      <= hwdata[1];
        INDEX_DISP_LO:   disp[31:0]      <= hwdata;
        INDEX_DISP_HI:   disp[47:32]     <= hwdata[15:0];
        INDEX_WIN_FLAT:  win_flat        <= hwdata[10:0];
        INDEX_WIN_TAPER: win_taper       <= hwdata[10:0];
        default:         ;
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // START and the hclk end of the handshake
  // --------------------------------------------------------------------------

  logic busy;
  logic start_write;
  logic accept;
  logic refuse_busy;
  logic refuse_reset;
  logic finish;
  logic abort;

  assign busy         = request | acknowledge;
  assign start_write  = write_ctrl & hwdata[0];
  assign refuse_busy  = start_write & busy;
  assign refuse_reset = start_write & ~busy & status_dsp_reset;
  assign accept       = start_write & ~busy & ~status_dsp_reset;
  assign finish       = request & acknowledge;
  assign abort        = request & ~acknowledge & status_dsp_reset;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      request <= 1'b0;
    end else if (accept) begin
      request <= 1'b1;
    end else if (finish | abort) begin
      request <= 1'b0;
    end
  end

  // Snapshot for the crossing, no reset
  always_ff @(posedge hclk) begin
    if (hresetn && accept) begin
      request_disp  <= disp;
      request_flat  <= win_flat;
      request_taper <= win_taper;
    end
  end

  // --------------------------------------------------------------------------
  // Sticky flags and interrupt
  // --------------------------------------------------------------------------

  logic done;
  logic refused_busy;
  logic refused_reset;
  logic aborted;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      done          <= 1'b0;
      refused_busy  <= 1'b0;
      refused_reset <= 1'b0;
      aborted       <= 1'b0;
      irq           <= 1'b0;
    end else begin
      done          <= finish       | (done          & ~(write_status & hwdata[8]));
      refused_busy  <= refuse_busy  | (refused_busy  & ~(write_status & hwdata[9]));
      refused_reset <= refuse_reset | (refused_reset & ~(write_status & hwdata[10]));
      aborted       <= abort        | (aborted       & ~(write_status & hwdata[11]));
      irq           <= irq_enable & done;
    end
  end

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------

  logic [31:0] status_word;

  assign status_word = {20'd0,
                        aborted,
                        refused_reset,
                        refused_busy,
                        done,
                        2'd0,
                        status_dsp_reset,
                        status_set_valid,
                        status_fading,
                        status_commit_wait,
                        status_synth,
                        busy};

  always_comb begin
    case (data_index)
      INDEX_CTRL:      hrdata = {30'd0, irq_enable, 1'b0};
      INDEX_STATUS:    hrdata = status_word;
      INDEX_DISP_LO:   hrdata = disp[31:0];
      INDEX_DISP_HI:   hrdata = {16'd0, disp[47:32]};
      INDEX_WIN_FLAT:  hrdata = {21'd0, win_flat};
      INDEX_WIN_TAPER: hrdata = {21'd0, win_taper};
      INDEX_ID:        hrdata = ID_VALUE;
      default:         hrdata = 32'd0;
    endcase
  end

endmodule
