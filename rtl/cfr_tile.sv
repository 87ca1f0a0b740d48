// ============================================================================
// cfr_tile.sv : one lane of carrier-frequency recovery
// ============================================================================

module cfr_tile (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [3:0]  lane_id,

  // Samples in and derotated symbols out
  input  logic        in_valid,
  input  logic [31:0] in_data,
  output logic        out_valid,
  output logic [31:0] out_data,

  // Broadcast from the loop core
  input  logic [21:0] bc_phase,
  input  logic [21:0] bc_freq,
  input  logic        bc_freeze,
  input  logic        bc_dft_pol,

  // Reductions to the top
  output logic        red_valid,
  output logic [15:0] red_err,
  output logic [23:0] red_z4,
  output logic [11:0] red_power,

  // Fourth power of the neighbouring lanes
  input  logic        link_in_valid,
  input  logic [47:0] link_in,
  output logic        link_out_valid,
  output logic [47:0] link_out,

  // Scan, connected by the flow
  input  logic        scan_en,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out
);

  // T0 input register
  logic [31:0] sample;
  logic        valid_t0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample   <= '0;
      valid_t0 <= 1'b0;
    end else begin
      sample   <= in_data;
      valid_t0 <= in_valid;
    end
  end

  // T9 and T10 phasor
  logic signed [8:0] cosine;
  logic signed [8:0] sine;

  phasor_gen u_phasor_gen (
    .clk        (clk),
    .rst_n      (rst_n),
    .lane_id    (lane_id),
    .base_phase (bc_phase),
    .frequency  (bc_freq),
    .cosine     (cosine),
    .sine       (sine)
  );

  // T1 derotation and lane power
  logic [31:0] derotated;
  logic        valid_t1;

  for (genvar pol = 0; pol < 2; pol++) begin : g_derotator
    derotator u_derotator (
      .clk       (clk),
      .rst_n     (rst_n),
      .symbol    (sample[16*pol +: 16]),
      .cosine    (cosine),
      .sine      (sine),
      .derotated (derotated[16*pol +: 16])
    );
  end

  lane_power u_lane_power (
    .clk    (clk),
    .rst_n  (rst_n),
    .sample (sample),
    .power  (red_power)
  );

  // T2 and T3 fourth power
  logic [47:0] fourth_power;
  logic        valid_t2;
  logic        valid_t3;

  for (genvar pol = 0; pol < 2; pol++) begin : g_quartic
    quartic u_quartic (
      .clk          (clk),
      .rst_n        (rst_n),
      .symbol       (derotated[16*pol +: 16]),
      .fourth_power (fourth_power[24*pol +: 24])
    );
  end

  // Valid pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_t1 <= 1'b0;
      valid_t2 <= 1'b0;
      valid_t3 <= 1'b0;
    end else begin
      valid_t1 <= valid_t0;
      valid_t2 <= valid_t1;
      valid_t3 <= valid_t2;
    end
  end

  // T4 and T5 lane error
  freq_detector u_freq_detector (
    .clk              (clk),
    .rst_n            (rst_n),
    .fourth_valid     (valid_t3),
    .fourth_power     (fourth_power),
    .link_valid       (link_in_valid),
    .link_power       (link_in),
    .freeze           (bc_freeze),
    .dft_polarization (bc_dft_pol),
    .error_valid      (red_valid),
    .error            (red_err),
    .dft_share        (red_z4)
  );

  // Outputs
  assign out_data       = derotated;
  assign out_valid      = valid_t1;
  assign link_out       = fourth_power;
  assign link_out_valid = valid_t3;

  // Scan chains are stitched by the flow, so the RTL ties them off.
  logic unused_scan;

  assign unused_scan = ^{scan_en, scan_in};
  assign scan_out    = 2'b00;

endmodule
