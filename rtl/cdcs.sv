// ----------------------------------------------------------------------------
// cdcs.sv  Chromatic-dispersion coefficient synthesizer, top level
// ----------------------------------------------------------------------------

module cdcs #(
  parameter int LANES = 4
) (
  // AHB-Lite subordinate
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic         hready,
  input  logic [31:0]  hwdata,
  output logic [31:0]  hrdata,
  output logic         hreadyout,
  output logic         hresp,
  output logic         irq,

  // DSP clock
  input  logic         clk_dsp,

  // Coefficient link and equalizer strobe
  output logic         coef_valid,
  input  logic         coef_ready,
  output logic         coef_last,
  output logic [511:0] coef_data,
  input  logic         eq_block_start,

  // Reset and test
  input  logic         rst_dsp_n,
  input  logic         clk_scan,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  localparam int BUTTERFLIES = LANES / 2;

  // --------------------------------------------------------------------------
  // Clock roots and reset
  // --------------------------------------------------------------------------

  logic dsp_clock;
  logic bus_clock;
  logic dsp_reset;

  cdcs_clock_mux u_clock_mux_dsp (
    .clk_functional (clk_dsp),
    .clk_scan       (clk_scan),
    .scan_mode      (scan_mode),
    .clk_out        (dsp_clock)
  );

  cdcs_clock_mux u_clock_mux_hclk (
    .clk_functional (hclk),
    .clk_scan       (clk_scan),
    .scan_mode      (scan_mode),
    .clk_out        (bus_clock)
  );

  cdcs_reset_sync u_reset_sync (
    .clk   (dsp_clock),
    .rst_n (rst_dsp_n),
    .reset (dsp_reset)
  );

  // Chains are stitched after placement
  assign scan_out = '0;

  // --------------------------------------------------------------------------
  // Register file and crossing
  // --------------------------------------------------------------------------

  logic        request;
  logic [47:0] request_disp;
  logic [10:0] request_flat;
  logic [10:0] request_taper;
  logic        acknowledge;
  logic        status_synth;
  logic        status_commit_wait;
  logic        status_fading;
  logic        status_set_valid;
  logic        status_dsp_reset;

  logic        start;
  logic [47:0] snap_disp;
  logic [10:0] snap_flat;
  logic [10:0] snap_taper;
  logic        update_done;
  logic        synth;
  logic        commit_wait;
  logic        fade_active;
  logic        fading;
  logic        set_valid;

  cdcs_ahb_regs #(.LANES(LANES)) u_ahb_regs (
    .hclk               (bus_clock),
    .hresetn            (hresetn),
    .hsel               (hsel),
    .haddr              (haddr),
    .htrans             (htrans),
    .hwrite             (hwrite),
    .hsize              (hsize),
    .hready             (hready),
    .hwdata             (hwdata),
    .hrdata             (hrdata),
    .hreadyout          (hreadyout),
    .hresp              (hresp),
    .irq                (irq),
    .request            (request),
    .request_disp       (request_disp),
    .request_flat       (request_flat),
    .request_taper      (request_taper),
    .acknowledge        (acknowledge),
    .status_synth       (status_synth),
    .status_commit_wait (status_commit_wait),
    .status_fading      (status_fading),
    .status_set_valid   (status_set_valid),
    .status_dsp_reset   (status_dsp_reset)
  );

  cdcs_cdc u_cdc (
    .hclk               (bus_clock),
    .hresetn            (hresetn),
    .request            (request),
    .request_disp       (request_disp),
    .request_flat       (request_flat),
    .request_taper      (request_taper),
    .acknowledge        (acknowledge),
    .status_synth       (status_synth),
    .status_commit_wait (status_commit_wait),
    .status_fading      (status_fading),
    .status_set_valid   (status_set_valid),
    .status_dsp_reset   (status_dsp_reset),
    .clk_dsp            (dsp_clock),
    .dsp_reset          (dsp_reset),
    .start              (start),
    .snap_disp          (snap_disp),
    .snap_flat          (snap_flat),
    .snap_taper         (snap_taper),
    .update_done        (update_done),
    .synth              (synth),
    .commit_wait        (commit_wait),
    .fading             (fading),
    .set_valid          (set_valid)
  );

  // --------------------------------------------------------------------------
  // Clock gates
  // --------------------------------------------------------------------------

  logic lanes_clock_enable;
  logic engine_clock_enable;
  logic lanes_clock;
  logic engine_clock;

  // The synchronized reset opens every gate so gated registers see it
  cdcs_clock_gate u_gate_lanes (
    .clk         (dsp_clock),
    .enable      (lanes_clock_enable | dsp_reset),
    .test_enable (scan_en),
    .gated_clock (lanes_clock)
  );

  cdcs_clock_gate u_gate_engine (
    .clk         (dsp_clock),
    .enable      (engine_clock_enable | dsp_reset),
    .test_enable (scan_en),
    .gated_clock (engine_clock)
  );

  // --------------------------------------------------------------------------
  // Sequencer and seeds
  // --------------------------------------------------------------------------

  logic                      seed_request;
  logic [4:0]                seed_pass;
  logic                      seed_done;
  logic [LANES-1:0]          lane_load;
  logic [47:0]               seed_phase;
  logic [47:0]               seed_delta;
  logic [47:0]               seed_delta2;
  logic                      lane_step;

  logic                      read_enable;
  logic                      read_lanes;
  logic                      read_buffer;
  logic [BUTTERFLIES*10-1:0] read_word;
  logic                      write_enable;
  logic                      write_buffer;
  logic [BUTTERFLIES*10-1:0] write_word;
  logic [1:0]                write_format;
  logic                      write_commit;
  logic                      write_first;
  logic                      exponent_update;
  logic                      exponent_first;
  logic [1:0]                exponent_shift;
  logic                      exponent_buffer;

  logic [1:0]                butterfly_mode;
  logic [1:0]                butterfly_shift;
  logic [LANES-1:0]          window_force_a;
  logic [LANES-1:0]          window_force_b;
  logic [BUTTERFLIES*23-1:0] butterfly_peak;
  logic [BUTTERFLIES*48-1:0] butterfly_a;
  logic [BUTTERFLIES*48-1:0] butterfly_b;
  logic [BUTTERFLIES*48-1:0] butterfly_out0;
  logic [BUTTERFLIES*48-1:0] butterfly_out1;
  logic [LANES*48-1:0]       lane_point;
  logic [LANES*24-1:0]       lane_cos;
  logic [LANES*24-1:0]       lane_sin;

  cdcs_sequencer #(.LANES(LANES)) u_sequencer (
    .clk                 (dsp_clock),
    .rst                 (dsp_reset),
    .start               (start),
    .snap_flat           (snap_flat),
    .snap_taper          (snap_taper),
    .fade_active         (fade_active),
    .update_done         (update_done),
    .synth               (synth),
    .commit_wait         (commit_wait),
    .lanes_clock_enable  (lanes_clock_enable),
    .engine_clock_enable (engine_clock_enable),
    .seed_request        (seed_request),
    .seed_pass           (seed_pass),
    .seed_done           (seed_done),
    .lane_step           (lane_step),
    .read_enable         (read_enable),
    .read_lanes          (read_lanes),
    .read_buffer         (read_buffer),
    .read_word           (read_word),
    .write_enable        (write_enable),
    .write_buffer        (write_buffer),
    .write_word          (write_word),
    .write_format        (write_format),
    .write_commit        (write_commit),
    .write_first         (write_first),
    .exponent_update     (exponent_update),
    .exponent_first      (exponent_first),
    .exponent_shift      (exponent_shift),
    .exponent_buffer     (exponent_buffer),
    .butterfly_mode      (butterfly_mode),
    .butterfly_shift     (butterfly_shift),
    .window_force_a      (window_force_a),
    .window_force_b      (window_force_b),
    .butterfly_peak      (butterfly_peak)
  );

  cdcs_seed #(.LANES(LANES)) u_seed (
    .clk          (dsp_clock),
    .rst          (dsp_reset),
    .disp         (snap_disp),
    .flat         (snap_flat),
    .taper        (snap_taper),
    .request      (seed_request),
    .request_pass (seed_pass),
    .done         (seed_done),
    .lane_load    (lane_load),
    .seed_phase   (seed_phase),
    .seed_delta   (seed_delta),
    .seed_delta2  (seed_delta2)
  );

  // --------------------------------------------------------------------------
  // Lanes and sin/cos units
  // --------------------------------------------------------------------------

  for (genvar i = 0; i < LANES; i++) begin : gen_lane
    logic [23:0] phase;

    cdcs_lane #(.STATES(LANES == 2 ? 2 : 1)) u_lane (
      .clk         (lanes_clock),
      .load        (lane_load[i]),
      .step        (lane_step),
      .seed_phase  (seed_phase),
      .seed_delta  (seed_delta),
      .seed_delta2 (seed_delta2),
      .phase_out   (phase)
    );

    cdcs_sincos u_sincos (
      .clk     (lanes_clock),
      .phase   (phase),
      .cos_out (lane_cos[24*i +: 24]),
      .sin_out (lane_sin[24*i +: 24])
    );

    assign lane_point[48*i +: 48] = {lane_sin[24*i +: 24], lane_cos[24*i +: 24]};
  end

  // --------------------------------------------------------------------------
  // Butterflies
  // --------------------------------------------------------------------------

  for (genvar k = 0; k < BUTTERFLIES; k++) begin : gen_butterfly
    cdcs_butterfly u_butterfly (
      .clk            (engine_clock),
      .mode           (butterfly_mode),
      .shift          (butterfly_shift),
      .a_in           (butterfly_a[48*k +: 48]),
      .b_in           (butterfly_b[48*k +: 48]),
      .twiddle_cos    (lane_cos[24*(2*k) +: 24]),
      .twiddle_sin    (lane_sin[24*(2*k) +: 24]),
      .window_cos_a   (lane_cos[24*(2*k) +: 24]),
      .window_cos_b   (lane_cos[24*(2*k+1) +: 24]),
      .window_force_a (window_force_a[2*k +: 2]),
      .window_force_b (window_force_b[2*k +: 2]),
      .out0           (butterfly_out0[48*k +: 48]),
      .out1           (butterfly_out1[48*k +: 48]),
      .peak           (butterfly_peak[23*k +: 23])
    );
  end

  // --------------------------------------------------------------------------
  // Work buffers
  // --------------------------------------------------------------------------

  logic [7:0]   commit_we;
  logic [55:0]  commit_addr;
  logic [511:0] commit_data;

  cdcs_work_memory #(.LANES(LANES)) u_work_memory (
    .clk             (engine_clock),
    .clk_macro       (dsp_clock),
    .rst             (dsp_reset),
    .read_enable     (read_enable),
    .read_lanes      (read_lanes),
    .read_buffer     (read_buffer),
    .read_word       (read_word),
    .write_enable    (write_enable),
    .write_buffer    (write_buffer),
    .write_word      (write_word),
    .write_format    (write_format),
    .write_commit    (write_commit),
    .write_first     (write_first),
    .exponent_update (exponent_update),
    .exponent_first  (exponent_first),
    .exponent_shift  (exponent_shift),
    .exponent_buffer (exponent_buffer),
    .lane_point      (lane_point),
    .butterfly_out0  (butterfly_out0),
    .butterfly_out1  (butterfly_out1),
    .butterfly_a     (butterfly_a),
    .butterfly_b     (butterfly_b),
    .commit_we       (commit_we),
    .commit_addr     (commit_addr),
    .commit_data     (commit_data)
  );

  // --------------------------------------------------------------------------
  // Banks and cross-fade
  // --------------------------------------------------------------------------

  logic         role;
  logic         read_en;
  logic [6:0]   read_addr;
  logic         read_advance;
  logic         read_valid;
  logic [511:0] old_data;
  logic [511:0] new_data;

  cdcs_bank_memory u_bank_memory (
    .clk          (dsp_clock),
    .reset        (dsp_reset),
    .role         (role),
    .commit_we    (commit_we),
    .commit_addr  (commit_addr),
    .commit_data  (commit_data),
    .read_en      (read_en),
    .read_addr    (read_addr),
    .read_advance (read_advance),
    .read_valid   (read_valid),
    .old_data     (old_data),
    .new_data     (new_data)
  );

  // Opens on the commit pulse, so the unit sees the edge that samples it
  logic fade_clock;

  cdcs_clock_gate u_gate_fade (
    .clk         (dsp_clock),
    .enable      (update_done | fade_active | dsp_reset),
    .test_enable (scan_en),
    .gated_clock (fade_clock)
  );

  cdcs_crossfade u_crossfade (
    .clk            (fade_clock),
    .reset          (dsp_reset),
    .commit_done    (update_done),
    .eq_block_start (eq_block_start),
    .fade_active    (fade_active),
    .fading         (fading),
    .set_valid      (set_valid),
    .role           (role),
    .read_en        (read_en),
    .read_addr      (read_addr),
    .read_advance   (read_advance),
    .read_valid     (read_valid),
    .old_data       (old_data),
    .new_data       (new_data),
    .coef_valid     (coef_valid),
    .coef_last      (coef_last),
    .coef_data      (coef_data),
    .coef_ready     (coef_ready)
  );

endmodule
