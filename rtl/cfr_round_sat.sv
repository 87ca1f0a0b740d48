// ============================================================================
// cfr_round_sat.sv : round half to even, then saturate
// ============================================================================

module cfr_round_sat #(
  parameter int IN_WIDTH  = 18,
  parameter int SHIFT     = 8,
  parameter int OUT_WIDTH = 8,
  parameter bit SIGNED    = 1'b1
) (
  input  logic [IN_WIDTH-1:0]  value,
  output logic [OUT_WIDTH-1:0] result
);

  localparam int QUOTIENT_WIDTH = IN_WIDTH - SHIFT + 1;

  logic [QUOTIENT_WIDTH-1:0] quotient;
  logic [QUOTIENT_WIDTH-1:0] rounded;
  logic                      round_up;

  // Rounding
  if (SHIFT == 0) begin : g_no_shift
    assign round_up = 1'b0;
    assign quotient = {SIGNED ? value[IN_WIDTH-1] : 1'b0, value};
  end else if (SHIFT == 1) begin : g_shift_one
    assign quotient = {SIGNED ? value[IN_WIDTH-1] : 1'b0, value[IN_WIDTH-1:SHIFT]};
    assign round_up = value[0] & value[1];
  end else begin : g_shift
    assign quotient = {SIGNED ? value[IN_WIDTH-1] : 1'b0, value[IN_WIDTH-1:SHIFT]};
    assign round_up = value[SHIFT-1] & ((|value[SHIFT-2:0]) | value[SHIFT]);
  end

  assign rounded = quotient + {{(QUOTIENT_WIDTH-1){1'b0}}, round_up};

  // Saturation
  if (SIGNED) begin : g_signed
    localparam logic signed [QUOTIENT_WIDTH-1:0] MAXIMUM = (QUOTIENT_WIDTH)'((64'sd1 <<< (OUT_WIDTH - 1)) - 1);
    localparam logic signed [QUOTIENT_WIDTH-1:0] MINIMUM = -(QUOTIENT_WIDTH)'(64'sd1 <<< (OUT_WIDTH - 1));
    always_comb begin
      if ($signed(rounded) > MAXIMUM) begin
        result = {1'b0, {(OUT_WIDTH-1){1'b1}}};
      end else if ($signed(rounded) < MINIMUM) begin
        result = {1'b1, {(OUT_WIDTH-1){1'b0}}};
      end else begin
        result = rounded[OUT_WIDTH-1:0];
      end
    end
  end else begin : g_unsigned
    localparam logic [QUOTIENT_WIDTH-1:0] MAXIMUM = (QUOTIENT_WIDTH)'((64'd1 << OUT_WIDTH) - 1);
    always_comb begin
      if (rounded > MAXIMUM) begin
        result = {OUT_WIDTH{1'b1}};
      end else begin
        result = rounded[OUT_WIDTH-1:0];
      end
    end
  end

endmodule
