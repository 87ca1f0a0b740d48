// ============================================================================
// loop_filter.sv : T7 proportional-integral filter and gear sequencer
// ============================================================================

module loop_filter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // T6 error
  input  logic [19:0] error_sum,
  input  logic        error_valid,
  input  logic        freeze,

  // Burst context
  input  logic        hold,
  input  logic        restore,
  input  logic [21:0] restore_freq,
  input  logic [2:0]  restore_gear,
  input  logic        dft_load,
  input  logic [3:0]  peak_bin,

  // Register writes and gains
  input  logic        freq_write,
  input  logic [21:0] freq_wdata,
  input  logic        gear_write,
  input  logic [2:0]  gear_wdata,
  input  logic [15:0] gear_dwell,
  input  logic [31:0] gear_kp,
  input  logic [31:0] gear_ki,

  output logic [21:0] integrator,
  output logic [21:0] proportional,
  output logic [2:0]  gear
);

  localparam logic [10:0] FRACTION_HALF = 11'h400;

  logic [3:0]  kp_shift;
  logic [3:0]  ki_shift;
  logic        frozen_t6a;
  logic        frozen_t6;
  logic        update;
  logic [34:0] kp_aligned;
  logic [34:0] ki_aligned;
  logic [19:0] kp_term;
  logic [30:0] ki_term;
  logic [32:0] integrator_value;
  logic [33:0] integrator_sum;
  logic [32:0] integrator_step;
  logic [22:0] pulled_sum;
  logic [21:0] integrator_pulled;
  logic [15:0] dwell_count;
  logic        dwell_active;
  logic        dwell_last;
  logic        bank_enable;
  logic        bank_clk;

  // Freeze aligned to the T6b error sum
  // The freeze flag rises one edge too late to zero the tripping sample in
  // the tiles, so that sample's error is dropped here at T7.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frozen_t6a <= 1'b0;
      frozen_t6  <= 1'b0;
    end else begin
      frozen_t6a <= freeze;
      frozen_t6  <= frozen_t6a;
    end
  end

  // Gains of the current gear
  assign kp_shift = gear_kp[4*gear +: 4];
  assign ki_shift = gear_ki[4*gear +: 4];
  assign update   = error_valid & ~hold & ~frozen_t6;

  // Shift by a variable amount with one fixed rounding stage: the error is
  // moved left by 15 minus the shift, then rounded at bit 15 for the
  // proportional term and at bit 4 for the integral step, which keeps 11
  // fraction bits.
  assign kp_aligned = {{15{error_sum[19]}}, error_sum} << (4'd15 - kp_shift);
  assign ki_aligned = {{15{error_sum[19]}}, error_sum} << (4'd15 - ki_shift);

  cfr_round_sat #(
    .IN_WIDTH  (35),
    .SHIFT     (15),
    .OUT_WIDTH (20),
    .SIGNED    (1'b1)
  ) u_kp_round (
    .value  (kp_aligned),
    .result (kp_term)
  );

  cfr_round_sat #(
    .IN_WIDTH  (35),
    .SHIFT     (4),
    .OUT_WIDTH (31),
    .SIGNED    (1'b1)
  ) u_ki_round (
    .value  (ki_aligned),
    .result (ki_term)
  );

  // Integrator step and DFT load, saturated to 22 integer bits
  assign integrator_sum = {integrator_value[32], integrator_value} + {{3{ki_term[30]}}, ki_term};

  cfr_round_sat #(
    .IN_WIDTH  (34),
    .SHIFT     (0),
    .OUT_WIDTH (33),
    .SIGNED    (1'b1)
  ) u_integrator_sat (
    .value  (integrator_sum),
    .result (integrator_step)
  );

  assign pulled_sum = {integrator[21], integrator} + {{12{peak_bin[3]}}, peak_bin, 7'd0};

  cfr_round_sat #(
    .IN_WIDTH  (23),
    .SHIFT     (0),
    .OUT_WIDTH (22),
    .SIGNED    (1'b1)
  ) u_pulled_sat (
    .value  (pulled_sum),
    .result (integrator_pulled)
  );

  // Proportional term
  // The term is held through invalid cycles, because with gaps in the
  // traffic no valid group may follow in the one cycle after a load.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      proportional <= '0;
    end else if (restore || dft_load || freq_write || hold) begin
      proportional <= '0;
    end else if (error_valid) begin
      proportional <= frozen_t6 ? '0 : {{2{kp_term[19]}}, kp_term};
    end
  end

  // Gated bank for integrator, gear and dwell counter
  assign dwell_active = update & (gear != 3'd7) & (gear_dwell != 16'd0);
  assign dwell_last   = (dwell_count == gear_dwell - 16'd1);
  assign bank_enable  = ~rst_n | restore | dft_load | freq_write | gear_write | update;

  cfr_clock_gate u_bank_gate (
    .clk         (clk),
    .enable      (bank_enable),
    .test_enable (scan_en),
    .gated_clk   (bank_clk)
  );

  // Integrator
  // The frequency is the integer part, and every load sets the fraction to
  // one half, so that taking the integer part rounds the stored value.
  always_ff @(posedge bank_clk) begin
    if (!rst_n) begin
      integrator_value <= {22'd0, FRACTION_HALF};
    end else if (restore) begin
      integrator_value <= {restore_freq, FRACTION_HALF};
    end else if (dft_load) begin
      integrator_value <= {integrator_pulled, FRACTION_HALF};
    end else if (freq_write) begin
      integrator_value <= {freq_wdata, FRACTION_HALF};
    end else if (update) begin
      integrator_value <= integrator_step;
    end
  end

  assign integrator = integrator_value[32:11];

  // Gear sequencer
  always_ff @(posedge bank_clk) begin
    if (!rst_n) begin
      gear        <= '0;
      dwell_count <= '0;
    end else if (restore) begin
      gear        <= restore_gear;
      dwell_count <= '0;
    end else if (dft_load) begin
      gear        <= '0;
      dwell_count <= '0;
    end else if (gear_write) begin
      gear        <= gear_wdata;
      dwell_count <= '0;
    end else if (dwell_active && dwell_last) begin
      gear        <= gear + 3'd1;
      dwell_count <= '0;
    end else if (dwell_active) begin
      dwell_count <= dwell_count + 16'd1;
    end
  end

endmodule
