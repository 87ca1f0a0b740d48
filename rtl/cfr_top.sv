// ============================================================================
// cfr_top.sv : Ixworth-CFR carrier-frequency recovery unit
// ============================================================================

module cfr_top #(
  parameter int DFT_BINS = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,

  // Equalizer samples
  input  logic         eq_valid,
  input  logic [511:0] eq_data,

  // Frequency feedback to the equalizer
  output logic         fb_valid,
  output logic [21:0]  fb_freq,

  // Phase recovery
  output logic         pr_valid,
  output logic [511:0] pr_data,

  // Framer side-band
  input  logic         fr_burst,
  input  logic [7:0]   fr_source,

  // Register port
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  // Test
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [43:0]  scan_in,
  output logic [43:0]  scan_out
);

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic core_rst_n;
  logic reg_rst_n_sync;

  cfr_reset_sync u_core_reset_sync (
    .clk        (clk),
    .rst_n_pin  (rst_n),
    .scan_mode  (scan_mode),
    .rst_n_sync (core_rst_n)
  );

  cfr_reset_sync u_reg_reset_sync (
    .clk        (reg_clk),
    .rst_n_pin  (reg_rst_n),
    .scan_mode  (scan_mode),
    .rst_n_sync (reg_rst_n_sync)
  );

  // ==========================================================================
  // Signals
  // ==========================================================================

  logic         e0_valid;
  logic         e1_valid;
  logic [511:0] e1_data;

  logic [15:0]  tile_out_valid;
  logic [511:0] tile_out_data;
  logic [15:0]  tile_red_valid;
  logic [255:0] tile_red_err;
  logic [383:0] tile_red_z4;
  logic [191:0] tile_red_power;
  logic [15:0]  tile_link_in_valid;
  logic [767:0] tile_link_in;
  logic [15:0]  tile_link_out_valid;
  logic [767:0] tile_link_out;
  logic [29:0]  unused_tile_valid;
  logic [11:0]  unused_top_scan_in;

  logic [47:0]  wrap_z;
  logic         wrap_loaded;
  logic         wrap_clk;

  logic [19:0]  error_sum;
  logic         error_valid;
  logic [21:0]  integrator;
  logic [21:0]  proportional;
  logic [2:0]   gear;
  logic [21:0]  freq;
  logic [21:0]  phase;
  logic         frozen;
  logic [15:0]  short_average;
  logic [15:0]  long_average;

  logic         sample_valid;
  logic [31:0]  sample;
  logic [31:0]  old_sample;
  logic         window_full;
  logic         peak_valid;
  logic [3:0]   peak_bin;

  logic         restore;
  logic [21:0]  restore_freq;
  logic [2:0]   restore_gear;
  logic         dft_load;
  logic         burst_start;
  logic         hold;
  logic         acquired;
  logic         busy;
  logic         active_valid;
  logic [7:0]   active_src;

  logic         request;
  logic         request_write;
  logic [7:0]   request_address;
  logic [31:0]  request_wdata;
  logic         acknowledge;
  logic [31:0]  read_data;

  logic         dft_pol;
  logic [15:0]  gear_dwell;
  logic [31:0]  gear_kp;
  logic [31:0]  gear_ki;
  logic [3:0]   threshold_shift;
  logic [15:0]  hold_cycles;
  logic         freq_write;
  logic [21:0]  freq_wdata;
  logic         gear_write;
  logic [2:0]   gear_wdata;
  logic         ctx_request;
  logic         ctx_write;
  logic [7:0]   ctx_index;
  logic [31:0]  ctx_wdata;
  logic         ctx_done;
  logic [31:0]  ctx_rdata;

  // ==========================================================================
  // Data path
  // ==========================================================================

  eq_bank u_eq_bank (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .eq_valid (eq_valid),
    .eq_data  (eq_data),
    .e0_valid (e0_valid),
    .e1_valid (e1_valid),
    .e1_data  (e1_data)
  );

  for (genvar lane = 0; lane < 16; lane++) begin : g_tile
    cfr_tile u_tile (
      .clk            (clk),
      .rst_n          (core_rst_n),
      .lane_id        (4'(lane)),
      .in_valid       (e1_valid),
      .in_data        (e1_data[32*lane +: 32]),
      .out_valid      (tile_out_valid[lane]),
      .out_data       (tile_out_data[32*lane +: 32]),
      .bc_phase       (phase),
      .bc_freq        (freq),
      .bc_freeze      (frozen),
      .bc_dft_pol     (dft_pol),
      .red_valid      (tile_red_valid[lane]),
      .red_err        (tile_red_err[16*lane +: 16]),
      .red_z4         (tile_red_z4[24*lane +: 24]),
      .red_power      (tile_red_power[12*lane +: 12]),
      .link_in_valid  (tile_link_in_valid[lane]),
      .link_in        (tile_link_in[48*lane +: 48]),
      .link_out_valid (tile_link_out_valid[lane]),
      .link_out       (tile_link_out[48*lane +: 48]),
      .scan_en        (scan_en),
      .scan_in        (scan_in[2*lane +: 2]),
      .scan_out       (scan_out[2*lane +: 2])
    );
  end

  // Only lane 0 qualifies the banks, the other lanes run in step with it
  assign unused_tile_valid = {tile_out_valid[15:1], tile_red_valid[15:1]};

  pr_bank u_pr_bank (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .tile_valid (tile_out_valid[0]),
    .tile_data  (tile_out_data),
    .pr_valid   (pr_valid),
    .pr_data    (pr_data)
  );

  // ==========================================================================
  // Lane links and wrap register
  // ==========================================================================

  assign tile_link_in_valid = {tile_link_out_valid[14:0], wrap_loaded};
  assign tile_link_in       = {tile_link_out[719:0], wrap_z};

  cfr_clock_gate u_wrap_gate (
    .clk         (clk),
    .enable      (tile_link_out_valid[15] | ~core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (wrap_clk)
  );

  always_ff @(posedge wrap_clk) begin
    if (!core_rst_n) begin
      wrap_z <= '0;
    end else if (tile_link_out_valid[15]) begin
      wrap_z <= tile_link_out[767:720];
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      wrap_loaded <= 1'b0;
    end else if (burst_start) begin
      wrap_loaded <= 1'b0;
    end else if (tile_link_out_valid[15]) begin
      wrap_loaded <= 1'b1;
    end
  end

  // ==========================================================================
  // Loop path
  // ==========================================================================

  err_reduce u_err_reduce (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .lane_err    (tile_red_err),
    .lane_valid  (tile_red_valid[0]),
    .error_sum   (error_sum),
    .error_valid (error_valid)
  );

  loop_filter u_loop_filter (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .error_sum    (error_sum),
    .error_valid  (error_valid),
    .freeze       (frozen),
    .hold         (hold),
    .restore      (restore),
    .restore_freq (restore_freq),
    .restore_gear (restore_gear),
    .dft_load     (dft_load),
    .peak_bin     (peak_bin),
    .freq_write   (freq_write),
    .freq_wdata   (freq_wdata),
    .gear_write   (gear_write),
    .gear_wdata   (gear_wdata),
    .gear_dwell   (gear_dwell),
    .gear_kp      (gear_kp),
    .gear_ki      (gear_ki),
    .integrator   (integrator),
    .proportional (proportional),
    .gear         (gear)
  );

  nco u_nco (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .integrator   (integrator),
    .proportional (proportional),
    .step_valid   (e0_valid),
    .acquired     (acquired),
    .freq         (freq),
    .phase        (phase),
    .fb_valid     (fb_valid),
    .fb_freq      (fb_freq)
  );

  pwr_monitor u_pwr_monitor (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .lane_power      (tile_red_power),
    .power_valid     (tile_out_valid[0]),
    .threshold_shift (threshold_shift),
    .hold_cycles     (hold_cycles),
    .frozen          (frozen),
    .short_average   (short_average),
    .long_average    (long_average)
  );

  // ==========================================================================
  // Burst start and pull-in
  // ==========================================================================

  dft_decim u_dft_decim (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .lane_z4      (tile_red_z4),
    .lane_valid   (tile_red_valid[0]),
    .clear        (burst_start),
    .sample_valid (sample_valid),
    .sample       (sample),
    .old_sample   (old_sample),
    .window_full  (window_full)
  );

  sdft #(
    .DFT_BINS (DFT_BINS)
  ) u_sdft (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .sample_valid (sample_valid),
    .sample       (sample),
    .old_sample   (old_sample),
    .window_full  (window_full),
    .clear        (burst_start),
    .peak_valid   (peak_valid),
    .peak_bin     (peak_bin)
  );

  burst_ctx u_burst_ctx (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .fr_burst     (fr_burst),
    .fr_source    (fr_source),
    .integrator   (integrator),
    .gear         (gear),
    .peak_valid   (peak_valid),
    .ctx_request  (ctx_request),
    .ctx_write    (ctx_write),
    .ctx_index    (ctx_index),
    .ctx_wdata    (ctx_wdata),
    .ctx_done     (ctx_done),
    .ctx_rdata    (ctx_rdata),
    .restore      (restore),
    .restore_freq (restore_freq),
    .restore_gear (restore_gear),
    .dft_load     (dft_load),
    .burst_start  (burst_start),
    .hold         (hold),
    .acquired     (acquired),
    .busy         (busy),
    .active_valid (active_valid),
    .active_src   (active_src)
  );

  // ==========================================================================
  // Register port
  // ==========================================================================

  reg_if u_reg_if (
    .reg_clk         (reg_clk),
    .reg_rst_n       (reg_rst_n_sync),
    .reg_req         (reg_req),
    .reg_we          (reg_we),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .acknowledge     (acknowledge),
    .read_data       (read_data),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_wdata   (request_wdata)
  );

  csr #(
    .DFT_BINS (DFT_BINS)
  ) u_csr (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_wdata   (request_wdata),
    .acknowledge     (acknowledge),
    .read_data       (read_data),
    .dft_pol         (dft_pol),
    .gear_dwell      (gear_dwell),
    .gear_kp         (gear_kp),
    .gear_ki         (gear_ki),
    .threshold_shift (threshold_shift),
    .hold_cycles     (hold_cycles),
    .freq_write      (freq_write),
    .freq_wdata      (freq_wdata),
    .gear_write      (gear_write),
    .gear_wdata      (gear_wdata),
    .ctx_request     (ctx_request),
    .ctx_write       (ctx_write),
    .ctx_index       (ctx_index),
    .ctx_wdata       (ctx_wdata),
    .ctx_done        (ctx_done),
    .ctx_rdata       (ctx_rdata),
    .freq            (freq),
    .gear            (gear),
    .acquired        (acquired),
    .frozen          (frozen),
    .busy            (busy),
    .hold            (hold),
    .active_valid    (active_valid),
    .active_src      (active_src),
    .peak_bin        (peak_bin),
    .short_average   (short_average),
    .long_average    (long_average)
  );

  // ==========================================================================
  // Scan
  // ==========================================================================

  // The flow stitches the top's own chains to these ports
  assign unused_top_scan_in = scan_in[43:32];
  assign scan_out[43:32]    = '0;

endmodule
