// ============================================================================
// dft_decim.sv : DFT input sum, decimation and sample window
// ============================================================================

module dft_decim (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [383:0] lane_z4,
  input  logic         lane_valid,
  input  logic         clear,
  output logic         sample_valid,
  output logic [31:0]  sample,
  output logic [31:0]  old_sample,
  output logic         window_full
);

  // --------------------------------------------------------------------------
  // Sum of the lane shares (T6)
  // --------------------------------------------------------------------------

  logic signed [11:0] lane_real       [16];
  logic signed [11:0] lane_imag       [16];
  logic signed [13:0] group_next_real [4];
  logic signed [13:0] group_next_imag [4];
  logic signed [13:0] group_real      [4];
  logic signed [13:0] group_imag      [4];
  logic               group_valid;
  logic signed [14:0] half_real       [2];
  logic signed [14:0] half_imag       [2];
  logic signed [15:0] lane_sum_real;
  logic signed [15:0] lane_sum_imag;
  logic signed [15:0] sum_real;
  logic signed [15:0] sum_imag;
  logic               sum_valid;

  for (genvar lane = 0; lane < 16; lane++) begin : g_lane
    assign lane_real[lane] = lane_z4[24*lane +: 12];
    assign lane_imag[lane] = lane_z4[24*lane+12 +: 12];
  end

  // Partial sums over the lanes of two adjacent tile rows (row r holds lanes
  // r and 15-r), so that no partial sum spans the whole tile array.
  for (genvar group = 0; group < 4; group++) begin : g_group
    assign group_next_real[group] = 14'(lane_real[2*group])
                                  + 14'(lane_real[2*group+1])
                                  + 14'(lane_real[14-2*group])
                                  + 14'(lane_real[15-2*group]);
    assign group_next_imag[group] = 14'(lane_imag[2*group])
                                  + 14'(lane_imag[2*group+1])
                                  + 14'(lane_imag[14-2*group])
                                  + 14'(lane_imag[15-2*group]);

    always_ff @(posedge clk) begin
      if (!rst_n || clear) begin
        group_real[group] <= '0;
        group_imag[group] <= '0;
      end else begin
        group_real[group] <= group_next_real[group];
        group_imag[group] <= group_next_imag[group];
      end
    end
  end

  // Final sum
  for (genvar half = 0; half < 2; half++) begin : g_half
    assign half_real[half] = 15'(group_real[2*half]) + 15'(group_real[2*half+1]);
    assign half_imag[half] = 15'(group_imag[2*half]) + 15'(group_imag[2*half+1]);
  end

  assign lane_sum_real = 16'(half_real[0]) + 16'(half_real[1]);
  assign lane_sum_imag = 16'(half_imag[0]) + 16'(half_imag[1]);

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      group_valid <= 1'b0;
      sum_real    <= '0;
      sum_imag    <= '0;
      sum_valid   <= 1'b0;
    end else begin
      group_valid <= lane_valid;
      sum_real    <= lane_sum_real;
      sum_imag    <= lane_sum_imag;
      sum_valid   <= group_valid;
    end
  end

  // --------------------------------------------------------------------------
  // Pairing
  // --------------------------------------------------------------------------

  logic               second_half;
  logic               pair_first;
  logic               pair_second;
  logic signed [15:0] first_real;
  logic signed [15:0] first_imag;
  logic               first_clk;

  assign pair_first  = sum_valid && !second_half;
  assign pair_second = sum_valid && second_half;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      second_half <= 1'b0;
    end else if (sum_valid) begin
      second_half <= !second_half;
    end
  end

  cfr_clock_gate u_first_gate (
    .clk         (clk),
    .enable      (pair_first || clear || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  always_ff @(posedge first_clk) begin
    if (!rst_n || clear) begin
      first_real <= '0;
      first_imag <= '0;
    end else begin
      first_real <= sum_real;
      first_imag <= sum_imag;
    end
  end

  // Decimated sample
  logic signed [16:0] pair_real;
  logic signed [16:0] pair_imag;
  logic        [15:0] decimated_real;
  logic        [15:0] decimated_imag;

  assign pair_real = 17'(first_real) + 17'(sum_real);
  assign pair_imag = 17'(first_imag) + 17'(sum_imag);

  cfr_round_sat #(
    .IN_WIDTH  (17),
    .SHIFT     (1),
    .OUT_WIDTH (16),
    .SIGNED    (1'b1)
  ) u_real_round (
    .value  (pair_real),
    .result (decimated_real)
  );

  cfr_round_sat #(
    .IN_WIDTH  (17),
    .SHIFT     (1),
    .OUT_WIDTH (16),
    .SIGNED    (1'b1)
  ) u_imag_round (
    .value  (pair_imag),
    .result (decimated_imag)
  );

  // --------------------------------------------------------------------------
  // Sample window
  // --------------------------------------------------------------------------

  logic [7:0]  window_address;
  logic [8:0]  fill;
  logic        window_enable;
  logic [31:0] window_read_data;
  logic        read_returned;
  logic [31:0] oldest_word;
  logic [31:0] oldest_selected;
  logic        oldest_clk;

  // The oldest word is read with the first sum of a pair and the new sample
  // is written over it with the second.
  assign window_enable = rst_n && !clear && sum_valid;

  cfr_sram_256x32 u_window_ram (
    .clk        (clk),
    .enable     (window_enable),
    .write      (second_half),
    .address    (window_address),
    .write_data ({decimated_imag, decimated_real}),
    .read_data  (window_read_data)
  );

  // Keep the read word, because the second sum can arrive many cycles later
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      read_returned <= 1'b0;
    end else begin
      read_returned <= pair_first;
    end
  end

  cfr_clock_gate u_oldest_gate (
    .clk         (clk),
    .enable      (read_returned || clear || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (oldest_clk)
  );

  always_ff @(posedge oldest_clk) begin
    if (!rst_n || clear) begin
      oldest_word <= '0;
    end else begin
      oldest_word <= window_read_data;
    end
  end

  assign oldest_selected = read_returned ? window_read_data : oldest_word;

  // --------------------------------------------------------------------------
  // Output registers
  // --------------------------------------------------------------------------

  logic second_clk;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= pair_second;
    end
  end

  cfr_clock_gate u_second_gate (
    .clk         (clk),
    .enable      (pair_second || clear || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (second_clk)
  );

  always_ff @(posedge second_clk) begin
    if (!rst_n || clear) begin
      sample         <= '0;
      old_sample     <= '0;
      window_full    <= 1'b0;
      window_address <= '0;
      fill           <= '0;
    end else begin
      sample         <= {decimated_imag, decimated_real};
      old_sample     <= fill[8] ? oldest_selected : 32'd0;
      window_full    <= fill[8] || (fill == 9'd255);
      window_address <= window_address + 8'd1;
      fill           <= fill[8] ? fill : fill + 9'd1;
    end
  end

endmodule
