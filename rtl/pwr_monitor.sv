// ============================================================================
// pwr_monitor.sv : power averages and loop freeze detector
// ============================================================================

module pwr_monitor (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [191:0] lane_power,
  input  logic         power_valid,
  input  logic [3:0]   threshold_shift,
  input  logic [15:0]  hold_cycles,
  output logic         frozen,
  output logic [15:0]  short_average,
  output logic [15:0]  long_average
);

  logic [11:0] lane_value  [16];
  logic [13:0] group_next  [4];
  logic [13:0] group_sum   [4];
  logic        group_valid;
  logic [14:0] half_sum    [2];
  logic [15:0] total_sum;
  logic [15:0] power_sum;
  logic        power_sum_valid;

  logic [16:0] short_error;
  logic [14:0] short_delta;
  logic [17:0] short_sum;
  logic [15:0] short_next;
  logic        short_clk;

  logic [16:0] long_error;
  logic [11:0] long_delta;
  logic [17:0] long_sum;
  logic [15:0] long_next;
  logic [16:0] threshold;
  logic        trip;
  logic [15:0] hold_count;
  logic        freeze_enable;
  logic        freeze_clk;

  // M1 partial sums
  for (genvar lane = 0; lane < 16; lane++) begin : g_lane
    assign lane_value[lane] = lane_power[12*lane +: 12];
  end

  // Each group takes the lanes of two adjacent tile rows (row r holds lanes
  // r and 15-r), so that no partial sum spans the whole tile array.
  for (genvar group = 0; group < 4; group++) begin : g_group
    assign group_next[group] = 14'(lane_value[2*group])
                             + 14'(lane_value[2*group+1])
                             + 14'(lane_value[14-2*group])
                             + 14'(lane_value[15-2*group]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        group_sum[group] <= '0;
      end else begin
        group_sum[group] <= group_next[group];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_valid <= 1'b0;
    end else begin
      group_valid <= power_valid;
    end
  end

  // M2 power sum
  for (genvar half = 0; half < 2; half++) begin : g_half
    assign half_sum[half] = 15'(group_sum[2*half]) + 15'(group_sum[2*half+1]);
  end

  assign total_sum = 16'(half_sum[0]) + 16'(half_sum[1]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      power_sum       <= '0;
      power_sum_valid <= 1'b0;
    end else begin
      power_sum       <= total_sum;
      power_sum_valid <= group_valid;
    end
  end

  // M3 short average
  assign short_error = {1'b0, power_sum} - {1'b0, short_average};

  cfr_round_sat #(
    .IN_WIDTH  (17),
    .SHIFT     (3),
    .OUT_WIDTH (15),
    .SIGNED    (1'b1)
  ) u_short_round (
    .value  (short_error),
    .result (short_delta)
  );

  assign short_sum = {2'b00, short_average} + {{3{short_delta[14]}}, short_delta};

  always_comb begin
    if (short_sum[17]) begin
      short_next = '0;
    end else if (short_sum[16]) begin
      short_next = '1;
    end else begin
      short_next = short_sum[15:0];
    end
  end

  cfr_clock_gate u_short_gate (
    .clk         (clk),
    .enable      (power_sum_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (short_clk)
  );

  always_ff @(posedge short_clk) begin
    if (!rst_n) begin
      short_average <= '0;
    end else if (power_sum_valid) begin
      short_average <= short_next;
    end
  end

  // Long average
  assign long_error = {1'b0, short_average} - {1'b0, long_average};

  cfr_round_sat #(
    .IN_WIDTH  (17),
    .SHIFT     (6),
    .OUT_WIDTH (12),
    .SIGNED    (1'b1)
  ) u_long_round (
    .value  (long_error),
    .result (long_delta)
  );

  assign long_sum = {2'b00, long_average} + {{6{long_delta[11]}}, long_delta};

  always_comb begin
    if (long_sum[17]) begin
      long_next = '0;
    end else if (long_sum[16]) begin
      long_next = '1;
    end else begin
      long_next = long_sum[15:0];
    end
  end

  // Transient detector
  assign threshold = {1'b0, long_average >> threshold_shift};
  assign trip      = (threshold_shift != 4'd0)
                   & ~frozen
                   & (({1'b0, short_average} > {1'b0, long_average} + threshold)
                   | ({1'b0, short_average} + threshold < {1'b0, long_average}));

  // Gated freeze bank
  assign freeze_enable = ~rst_n | trip | frozen | power_sum_valid;

  cfr_clock_gate u_freeze_gate (
    .clk         (clk),
    .enable      (freeze_enable),
    .test_enable (scan_en),
    .gated_clk   (freeze_clk)
  );

  always_ff @(posedge freeze_clk) begin
    if (!rst_n) begin
      frozen       <= 1'b0;
      hold_count   <= '0;
      long_average <= '0;
    end else if (trip) begin
      frozen     <= 1'b1;
      hold_count <= hold_cycles;
    end else if (frozen && hold_count != 16'd0) begin
      hold_count <= hold_count - 16'd1;
    end else if (frozen) begin
      frozen       <= 1'b0;
      long_average <= short_average;
    end else if (power_sum_valid) begin
      long_average <= long_next;
    end
  end

endmodule
