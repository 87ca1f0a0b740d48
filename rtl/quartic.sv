// ============================================================================
// quartic.sv : fourth power of one polarization
// ============================================================================

module quartic (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] symbol,
  output logic [23:0] fourth_power
);

  logic signed [7:0] symbol_i;
  logic signed [7:0] symbol_q;

  assign symbol_i = symbol[7:0];
  assign symbol_q = symbol[15:8];

  // T2 first square
  logic signed [16:0] square_real;
  logic signed [16:0] square_imaginary;
  logic [9:0]         square_i_next;
  logic [9:0]         square_q_next;

  assign square_real      = 17'(symbol_i * symbol_i) - 17'(symbol_q * symbol_q);
  assign square_imaginary = 17'(symbol_i * symbol_q) <<< 1;

  cfr_round_sat #(
    .IN_WIDTH  (17),
    .SHIFT     (4),
    .OUT_WIDTH (10),
    .SIGNED    (1'b1)
  ) u_round_square_i (
    .value  (square_real),
    .result (square_i_next)
  );

  cfr_round_sat #(
    .IN_WIDTH  (17),
    .SHIFT     (4),
    .OUT_WIDTH (10),
    .SIGNED    (1'b1)
  ) u_round_square_q (
    .value  (square_imaginary),
    .result (square_q_next)
  );

  logic signed [9:0] square_i;
  logic signed [9:0] square_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      square_i <= '0;
      square_q <= '0;
    end else begin
      square_i <= square_i_next;
      square_q <= square_q_next;
    end
  end

  // T3 second square
  logic signed [20:0] fourth_real;
  logic signed [20:0] fourth_imaginary;
  logic [11:0]        fourth_i_next;
  logic [11:0]        fourth_q_next;

  assign fourth_real      = 21'(square_i * square_i) - 21'(square_q * square_q);
  assign fourth_imaginary = 21'(square_i * square_q) <<< 1;

  cfr_round_sat #(
    .IN_WIDTH  (21),
    .SHIFT     (6),
    .OUT_WIDTH (12),
    .SIGNED    (1'b1)
  ) u_round_fourth_i (
    .value  (fourth_real),
    .result (fourth_i_next)
  );

  cfr_round_sat #(
    .IN_WIDTH  (21),
    .SHIFT     (6),
    .OUT_WIDTH (12),
    .SIGNED    (1'b1)
  ) u_round_fourth_q (
    .value  (fourth_imaginary),
    .result (fourth_q_next)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fourth_power <= '0;
    end else begin
      fourth_power <= {fourth_q_next, fourth_i_next};
    end
  end

endmodule
