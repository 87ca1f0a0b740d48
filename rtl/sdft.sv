// ============================================================================
// sdft.sv : sliding DFT bins and peak search
// ============================================================================

module sdft #(
  parameter int DFT_BINS = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        sample_valid,
  input  logic [31:0] sample,
  input  logic [31:0] old_sample,
  input  logic        window_full,
  input  logic        clear,
  output logic        peak_valid,
  output logic [3:0]  peak_bin
);

  // Twiddles for k = -6 to 5 in Q14: the pair (c, s) nearest to
  // 16384 * (cos(2*pi*k/256), sin(2*pi*k/256)) with c^2 + s^2 <= 16384^2
  // (specification, section 4.3), computed offline.
  localparam logic signed [15:0] COSINE_TABLE [12] = '{
    16'sd16206, 16'sd16260, 16'sd16305, 16'sd16339, 16'sd16364, 16'sd16379,
    16'sd16384, 16'sd16379, 16'sd16364, 16'sd16339, 16'sd16305, 16'sd16260
  };
  localparam logic signed [15:0] SINE_TABLE [12] = '{
    -16'sd2404, -16'sd2006, -16'sd1606, -16'sd1205, -16'sd804,  -16'sd402,
     16'sd0,     16'sd402,   16'sd804,   16'sd1205,  16'sd1606,  16'sd2006
  };
  localparam int TABLE_OFFSET = 6 - DFT_BINS / 2;

  // --------------------------------------------------------------------------
  // Stage valid and full flags
  // --------------------------------------------------------------------------

  logic accumulate_valid;
  logic accumulate_full;
  logic rotate_valid;
  logic rotate_full;
  logic magnitude_valid;
  logic magnitude_full;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      accumulate_valid <= 1'b0;
      accumulate_full  <= 1'b0;
      rotate_valid     <= 1'b0;
      rotate_full      <= 1'b0;
      magnitude_valid  <= 1'b0;
      magnitude_full   <= 1'b0;
      peak_valid       <= 1'b0;
    end else begin
      accumulate_valid <= sample_valid;
      accumulate_full  <= window_full;
      rotate_valid     <= accumulate_valid;
      rotate_full      <= accumulate_full;
      magnitude_valid  <= rotate_valid;
      magnitude_full   <= rotate_full;
      peak_valid       <= magnitude_valid && magnitude_full;
    end
  end

  // --------------------------------------------------------------------------
  // Bins
  // --------------------------------------------------------------------------

  logic        accumulate_clk;
  logic        rotate_clk;
  logic        magnitude_clk;
  logic [26:0] magnitude [DFT_BINS];

  cfr_clock_gate u_accumulate_gate (
    .clk         (clk),
    .enable      (sample_valid || clear || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (accumulate_clk)
  );

  cfr_clock_gate u_rotate_gate (
    .clk         (clk),
    .enable      (accumulate_valid || clear || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (rotate_clk)
  );

  cfr_clock_gate u_magnitude_gate (
    .clk         (clk),
    .enable      (rotate_valid || clear || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (magnitude_clk)
  );

  for (genvar b = 0; b < DFT_BINS; b++) begin : g_bin
    sdft_bin #(
      .COSINE (COSINE_TABLE[b + TABLE_OFFSET]),
      .SINE   (SINE_TABLE[b + TABLE_OFFSET])
    ) u_bin (
      .rst_n          (rst_n),
      .clear          (clear),
      .accumulate_clk (accumulate_clk),
      .rotate_clk     (rotate_clk),
      .magnitude_clk  (magnitude_clk),
      .sample         (sample),
      .old_sample     (old_sample),
      .magnitude      (magnitude[b])
    );
  end

  // --------------------------------------------------------------------------
  // Peak search (stage C)
  // --------------------------------------------------------------------------

  // Binary tree over 16 leaves in heap order, so node n has children 2n+1 and
  // 2n+2. Unused leaves hold zero, and a right child wins only when strictly
  // larger, which keeps the lowest bin on a tie.
  logic [26:0] node_magnitude [31];
  logic [3:0]  node_bin       [31];

  for (genvar leaf = 0; leaf < 16; leaf++) begin : g_leaf
    if (leaf < DFT_BINS) begin : g_used
      assign node_magnitude[15 + leaf] = magnitude[leaf];
    end else begin : g_unused
      assign node_magnitude[15 + leaf] = '0;
    end
    assign node_bin[15 + leaf] = 4'(leaf - DFT_BINS / 2);
  end

  for (genvar node = 0; node < 15; node++) begin : g_node
    logic right_wins;
    assign right_wins           = node_magnitude[2*node + 2] > node_magnitude[2*node + 1];
    assign node_magnitude[node] = right_wins ? node_magnitude[2*node + 2] : node_magnitude[2*node + 1];
    assign node_bin[node]       = right_wins ? node_bin[2*node + 2] : node_bin[2*node + 1];
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      peak_bin <= '0;
    end else if (magnitude_valid) begin
      peak_bin <= node_bin[0];
    end
  end

endmodule
