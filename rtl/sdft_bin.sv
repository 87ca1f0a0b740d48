// ============================================================================
// sdft_bin.sv : one bin of the sliding DFT
// ============================================================================

module sdft_bin #(
  parameter logic signed [15:0] COSINE = 16'sd16384,
  parameter logic signed [15:0] SINE   = 16'sd0
) (
  input  logic        rst_n,
  input  logic        clear,
  input  logic        accumulate_clk,
  input  logic        rotate_clk,
  input  logic        magnitude_clk,
  input  logic [31:0] sample,
  input  logic [31:0] old_sample,
  output logic [26:0] magnitude
);

  logic signed [25:0] accumulated_real;
  logic signed [25:0] accumulated_imag;
  logic signed [25:0] bin_real;
  logic signed [25:0] bin_imag;

  // --------------------------------------------------------------------------
  // Stage A: new sample in, oldest sample out
  // --------------------------------------------------------------------------

  logic signed [27:0] sum_real;
  logic signed [27:0] sum_imag;
  logic        [25:0] next_accumulated_real;
  logic        [25:0] next_accumulated_imag;

  assign sum_real = 28'(bin_real) + 28'(signed'(sample[15:0])) - 28'(signed'(old_sample[15:0]));
  assign sum_imag = 28'(bin_imag) + 28'(signed'(sample[31:16])) - 28'(signed'(old_sample[31:16]));

  cfr_round_sat #(
    .IN_WIDTH  (28),
    .SHIFT     (0),
    .OUT_WIDTH (26),
    .SIGNED    (1'b1)
  ) u_sum_real_sat (
    .value  (sum_real),
    .result (next_accumulated_real)
  );

  cfr_round_sat #(
    .IN_WIDTH  (28),
    .SHIFT     (0),
    .OUT_WIDTH (26),
    .SIGNED    (1'b1)
  ) u_sum_imag_sat (
    .value  (sum_imag),
    .result (next_accumulated_imag)
  );

  always_ff @(posedge accumulate_clk) begin
    if (!rst_n || clear) begin
      accumulated_real <= '0;
      accumulated_imag <= '0;
    end else begin
      accumulated_real <= next_accumulated_real;
      accumulated_imag <= next_accumulated_imag;
    end
  end

  // --------------------------------------------------------------------------
  // Stage B: twiddle rotation
  // --------------------------------------------------------------------------

  // Canonical signed digits of a twiddle, bit i set for a digit of +1 or -1 at
  // weight 2**i. Each product then takes at most six shifted rows.
  function automatic logic [17:0] digits(input int coefficient, input bit negative);
    int remaining;
    remaining = coefficient;
    digits    = '0;
    for (int i = 0; i < 18; i++) begin
      if (remaining[0]) begin
        if (remaining[1] == negative) begin
          digits[i] = 1'b1;
        end
        remaining = remaining[1] ? remaining + 1 : remaining - 1;
      end
      remaining = remaining >>> 1;
    end
  endfunction

  localparam logic [17:0] COSINE_PLUS  = digits(int'(COSINE), 1'b0);
  localparam logic [17:0] COSINE_MINUS = digits(int'(COSINE), 1'b1);
  localparam logic [17:0] SINE_PLUS    = digits(int'(SINE), 1'b0);
  localparam logic [17:0] SINE_MINUS   = digits(int'(SINE), 1'b1);

  // Sum of the constants of all rows, with the half LSB for rounding
  function automatic logic [40:0] row_constant(
    input logic [17:0] negated_first,
    input logic [17:0] negated_second
  );
    longint total;
    longint rows;
    longint negated;
    total = 64'sd8192;
    for (int i = 0; i < 18; i++) begin
      rows    = longint'(COSINE_PLUS[i]) + longint'(COSINE_MINUS[i])
              + longint'(SINE_PLUS[i]) + longint'(SINE_MINUS[i]);
      negated = longint'(negated_first[i]) + longint'(negated_second[i]);
      total   = total - (rows <<< (25 + i)) + (negated <<< i);
    end
    row_constant = total[40:0];
  endfunction

  localparam logic [40:0] REAL_CONSTANT = row_constant(COSINE_MINUS, SINE_PLUS);
  localparam logic [40:0] IMAG_CONSTANT = row_constant(COSINE_MINUS, SINE_MINUS);

  logic        [25:0] real_row;
  logic        [25:0] real_negated_row;
  logic        [25:0] imag_row;
  logic        [25:0] imag_negated_row;
  logic signed [40:0] product_real;
  logic signed [40:0] product_imag;
  logic        [26:0] quotient_real;
  logic        [26:0] quotient_imag;
  logic        [25:0] next_bin_real;
  logic        [25:0] next_bin_imag;

  // Rows without sign extension. A signed row u is the unsigned row with its
  // sign bit inverted, less 2**25. A negated row -u is ~u + 1. The constants
  // of all rows and the half LSB for rounding enter as one constant, which
  // leaves a single carry propagate adder in the stage. Every product fits
  // 41 bits, because the twiddle components sum to less than 2**14.2.
  assign real_row         = {!accumulated_real[25], accumulated_real[24:0]};
  assign real_negated_row = {accumulated_real[25], ~accumulated_real[24:0]};
  assign imag_row         = {!accumulated_imag[25], accumulated_imag[24:0]};
  assign imag_negated_row = {accumulated_imag[25], ~accumulated_imag[24:0]};

  always_comb begin
    product_real = REAL_CONSTANT;
    product_imag = IMAG_CONSTANT;
    for (int i = 0; i < 18; i++) begin
      if (COSINE_PLUS[i]) begin
        product_real = product_real + (41'(real_row) << i);
        product_imag = product_imag + (41'(imag_row) << i);
      end
      if (COSINE_MINUS[i]) begin
        product_real = product_real + (41'(real_negated_row) << i);
        product_imag = product_imag + (41'(imag_negated_row) << i);
      end
      if (SINE_PLUS[i]) begin
        product_real = product_real + (41'(imag_negated_row) << i);
        product_imag = product_imag + (41'(real_row) << i);
      end
      if (SINE_MINUS[i]) begin
        product_real = product_real + (41'(imag_row) << i);
        product_imag = product_imag + (41'(real_negated_row) << i);
      end
    end
  end

  // Round half to even. After the half LSB is added, a zero remainder marks
  // an exact tie, and the odd quotient of a tie steps down to even.
  assign quotient_real = {product_real[40:15], product_real[14] && (product_real[13:0] != 14'd0)};
  assign quotient_imag = {product_imag[40:15], product_imag[14] && (product_imag[13:0] != 14'd0)};

  cfr_round_sat #(
    .IN_WIDTH  (27),
    .SHIFT     (0),
    .OUT_WIDTH (26),
    .SIGNED    (1'b1)
  ) u_rotate_real_sat (
    .value  (quotient_real),
    .result (next_bin_real)
  );

  cfr_round_sat #(
    .IN_WIDTH  (27),
    .SHIFT     (0),
    .OUT_WIDTH (26),
    .SIGNED    (1'b1)
  ) u_rotate_imag_sat (
    .value  (quotient_imag),
    .result (next_bin_imag)
  );

  always_ff @(posedge rotate_clk) begin
    if (!rst_n || clear) begin
      bin_real <= '0;
      bin_imag <= '0;
    end else begin
      bin_real <= next_bin_real;
      bin_imag <= next_bin_imag;
    end
  end

  // --------------------------------------------------------------------------
  // Stage M: magnitude
  // --------------------------------------------------------------------------

  logic        real_negative;
  logic        imag_negative;
  logic [25:0] real_ones;
  logic [25:0] imag_ones;

  // Absolute values as ones' complement plus carry-in, summed in one adder
  assign real_negative = bin_real[25];
  assign imag_negative = bin_imag[25];
  assign real_ones     = bin_real ^ {26{real_negative}};
  assign imag_ones     = bin_imag ^ {26{imag_negative}};

  always_ff @(posedge magnitude_clk) begin
    if (!rst_n || clear) begin
      magnitude <= '0;
    end else begin
      magnitude <= 27'(real_ones) + 27'(imag_ones) + 27'(real_negative) + 27'(imag_negative);
    end
  end

endmodule
