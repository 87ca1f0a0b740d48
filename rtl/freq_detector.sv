// ============================================================================
// freq_detector.sv : lane frequency error and DFT share
// ============================================================================

module freq_detector (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        fourth_valid,
  input  logic [47:0] fourth_power,
  input  logic        link_valid,
  input  logic [47:0] link_power,
  input  logic        freeze,
  input  logic        dft_polarization,
  output logic        error_valid,
  output logic [15:0] error,
  output logic [23:0] dft_share
);

  // Current and preceding lane
  logic signed [11:0] current_i [2];
  logic signed [11:0] current_q [2];
  logic signed [11:0] previous_i [2];
  logic signed [11:0] previous_q [2];

  for (genvar pol = 0; pol < 2; pol++) begin : g_unpack
    assign current_i[pol]  = fourth_power[24*pol +: 12];
    assign current_q[pol]  = fourth_power[24*pol + 12 +: 12];
    assign previous_i[pol] = link_power[24*pol +: 12];
    assign previous_q[pol] = link_power[24*pol + 12 +: 12];
  end

  // T4 cross products
  logic signed [23:0] forward_product [2];
  logic signed [23:0] backward_product [2];

  for (genvar pol = 0; pol < 2; pol++) begin : g_cross
    assign forward_product[pol]  = current_q[pol] * previous_i[pol];
    assign backward_product[pol] = current_i[pol] * previous_q[pol];
  end

  // T4 registers
  logic signed [23:0] forward_t4 [2];
  logic signed [23:0] backward_t4 [2];
  logic               valid_t4;
  logic               link_valid_t4;
  logic [23:0]        share_t4;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      forward_t4[0]  <= '0;
      forward_t4[1]  <= '0;
      backward_t4[0] <= '0;
      backward_t4[1] <= '0;
      valid_t4       <= 1'b0;
      link_valid_t4  <= 1'b0;
      share_t4       <= '0;
    end else begin
      forward_t4[0]  <= forward_product[0];
      forward_t4[1]  <= forward_product[1];
      backward_t4[0] <= backward_product[0];
      backward_t4[1] <= backward_product[1];
      valid_t4       <= fourth_valid;
      link_valid_t4  <= link_valid;
      share_t4       <= dft_polarization ? fourth_power[47:24] : fourth_power[23:0];
    end
  end

  // T5 lane error
  // Both differences and their sum are formed in one four-term adder.
  logic signed [25:0] difference_sum;
  logic [15:0]        error_next;
  logic               error_enable;

  assign difference_sum = 26'(forward_t4[0]) - 26'(backward_t4[0]) + 26'(forward_t4[1]) - 26'(backward_t4[1]);
  assign error_enable   = valid_t4 && link_valid_t4 && !freeze;

  cfr_round_sat #(
    .IN_WIDTH  (26),
    .SHIFT     (9),
    .OUT_WIDTH (16),
    .SIGNED    (1'b1)
  ) u_round_error (
    .value  (difference_sum),
    .result (error_next)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error       <= '0;
      error_valid <= 1'b0;
      dft_share   <= '0;
    end else begin
      error       <= error_enable ? error_next : '0;
      error_valid <= valid_t4;
      dft_share   <= share_t4;
    end
  end

endmodule
