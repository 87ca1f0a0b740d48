// ============================================================================
// phasor_gen.sv : lane phase and phasor of one tile
// ============================================================================

module phasor_gen (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [3:0]        lane_id,
  input  logic [21:0]       base_phase,
  input  logic [21:0]       frequency,
  output logic signed [8:0] cosine,
  output logic signed [8:0] sine
);

  // T9 partial products
  // The product and sum are taken modulo 2**22, so the frequency is used as
  // an unsigned word and its sign needs no extension.
  logic [21:0] partial [4];

  for (genvar weight = 0; weight < 4; weight++) begin : g_partial
    assign partial[weight] = lane_id[weight] ? 22'(frequency << weight) : '0;
  end

  // Carry-save sum of the base phase, the partial products and the frequency
  // The frequency is a sixth term, so lane k takes (k + 1) times it and lane 0
  // takes a new frequency at the same edge as the other lanes. Two
  // compressors in the first level keep the tree at three levels, as T9 had
  // with five terms.
  function automatic logic [21:0] majority(input logic [21:0] first, input logic [21:0] second, input logic [21:0] third);
    return (first & second) | (first & third) | (second & third);
  endfunction

  logic [21:0] sum_one_a;
  logic [21:0] carry_one_a;
  logic [21:0] sum_one_b;
  logic [21:0] carry_one_b;
  logic [21:0] sum_two;
  logic [21:0] carry_two;
  logic [21:0] sum_three;
  logic [21:0] carry_three;

  assign sum_one_a   = base_phase ^ partial[0] ^ frequency;
  assign carry_one_a = majority(base_phase, partial[0], frequency) << 1;
  assign sum_one_b   = partial[1] ^ partial[2] ^ partial[3];
  assign carry_one_b = majority(partial[1], partial[2], partial[3]) << 1;
  assign sum_two     = sum_one_a ^ carry_one_a ^ carry_one_b;
  assign carry_two   = majority(sum_one_a, carry_one_a, carry_one_b) << 1;
  assign sum_three   = sum_two ^ carry_two ^ sum_one_b;
  assign carry_three = majority(sum_two, carry_two, sum_one_b) << 1;

  // Prefix carries
  // Kogge-Stone levels, returning the group generate and propagate of each
  // bit down to bit 0. The propagate shift fills its low bits with ones.
  function automatic logic [23:0] prefix(input logic [11:0] generate_bits, input logic [11:0] propagate_bits);
    logic [11:0] group_generate;
    logic [11:0] group_propagate;
    group_generate  = generate_bits;
    group_propagate = propagate_bits;
    for (int span = 1; span < 12; span = span * 2) begin
      group_generate  = group_generate | (group_propagate & (group_generate << span));
      group_propagate = group_propagate & ~(~group_propagate << span);
    end
    return {group_generate, group_propagate};
  endfunction

  // T9 phase in carry-select form
  // The upper ten bits are added with and without the carry out of the lower
  // twelve, and T10 picks one, so the table sees no adder in front of it.
  // Each sum is itself built from two five-bit blocks. The lower twelve bits
  // leave T9 as two six-bit group terms, and T10 merges them into the carry.
  logic [23:0] low_lower_prefix;
  logic [23:0] low_upper_prefix;
  logic [9:0]  high_generate;
  logic [9:0]  high_propagate;
  logic [23:0] lower_prefix;
  logic [23:0] upper_prefix;
  logic [4:0]  lower_generate;
  logic [4:0]  lower_propagate;
  logic [3:0]  upper_generate;
  logic [3:0]  upper_propagate;
  logic [4:0]  lower_sum;
  logic [4:0]  lower_sum_plus;
  logic [4:0]  upper_sum;
  logic [4:0]  upper_sum_plus;
  logic [9:0]  high_sum;
  logic [9:0]  high_sum_plus;
  logic [9:0]  phase_high;
  logic [9:0]  phase_high_plus;
  logic        lower_group_generate;
  logic        upper_group_generate;
  logic        upper_group_propagate;

  assign low_lower_prefix = prefix({6'b0, sum_three[5:0] & carry_three[5:0]}, {6'b0, sum_three[5:0] ^ carry_three[5:0]});
  assign low_upper_prefix = prefix({6'b0, sum_three[11:6] & carry_three[11:6]}, {6'b0, sum_three[11:6] ^ carry_three[11:6]});

  assign high_generate  = sum_three[21:12] & carry_three[21:12];
  assign high_propagate = sum_three[21:12] ^ carry_three[21:12];

  // Bits 16 to 12
  assign lower_prefix    = prefix({7'b0, high_generate[4:0]}, {7'b0, high_propagate[4:0]});
  assign lower_generate  = lower_prefix[16:12];
  assign lower_propagate = lower_prefix[4:0];
  assign lower_sum       = high_propagate[4:0] ^ {lower_generate[3:0], 1'b0};
  assign lower_sum_plus  = high_propagate[4:0] ^ {lower_generate[3:0] | lower_propagate[3:0], 1'b1};

  // Bits 21 to 17
  assign upper_prefix    = prefix({7'b0, high_generate[9:5]}, {7'b0, high_propagate[9:5]});
  assign upper_generate  = upper_prefix[15:12];
  assign upper_propagate = upper_prefix[3:0];
  assign upper_sum       = high_propagate[9:5] ^ {upper_generate, 1'b0};
  assign upper_sum_plus  = high_propagate[9:5] ^ {upper_generate | upper_propagate, 1'b1};

  // Block select
  assign high_sum      = {lower_generate[4] ? upper_sum_plus : upper_sum, lower_sum};
  assign high_sum_plus = {lower_generate[4] | lower_propagate[4] ? upper_sum_plus : upper_sum, lower_sum_plus};

  // Prefix bits past the carries in use
  logic unused_prefix;

  assign unused_prefix = ^{low_lower_prefix[23:18], low_lower_prefix[16:0], low_upper_prefix[23:18], low_upper_prefix[16:6], low_upper_prefix[4:0], lower_prefix[23:17], lower_prefix[11:5], upper_prefix[23:16], upper_prefix[11:4]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase_high            <= '0;
      phase_high_plus       <= '0;
      lower_group_generate  <= 1'b0;
      upper_group_generate  <= 1'b0;
      upper_group_propagate <= 1'b0;
    end else begin
      phase_high            <= high_sum;
      phase_high_plus       <= high_sum_plus;
      lower_group_generate  <= low_lower_prefix[17];
      upper_group_generate  <= low_upper_prefix[17];
      upper_group_propagate <= low_upper_prefix[5];
    end
  end

  // T10 quarter-wave lookup
  // The quadrant's low bit selects the falling half of the table by inverting
  // the offset, so each ROM returns a magnitude ready for the sign step.
  logic       phase_carry;
  logic [9:0] phase_index;
  logic [1:0] quadrant;
  logic [7:0] offset;
  logic [7:0] cosine_index;
  logic [7:0] sine_index;
  logic [7:0] cosine_magnitude;
  logic [7:0] sine_magnitude;

  assign phase_carry  = upper_group_generate | (upper_group_propagate & lower_group_generate);
  assign phase_index  = phase_carry ? phase_high_plus : phase_high;
  assign quadrant     = phase_index[9:8];
  assign offset       = phase_index[7:0];
  assign cosine_index = quadrant[0] ? offset : ~offset;
  assign sine_index   = quadrant[0] ? ~offset : offset;

  phasor_table u_cosine_table (
    .index (cosine_index),
    .value (cosine_magnitude)
  );

  phasor_table u_sine_table (
    .index (sine_index),
    .value (sine_magnitude)
  );

  // Quadrant signs
  logic              cosine_negative;
  logic              sine_negative;
  logic signed [8:0] cosine_next;
  logic signed [8:0] sine_next;

  assign cosine_negative = quadrant[1] ^ quadrant[0];
  assign sine_negative   = quadrant[1];

  assign cosine_next = cosine_negative ? -$signed({1'b0, cosine_magnitude}) : $signed({1'b0, cosine_magnitude});
  assign sine_next   = sine_negative ? -$signed({1'b0, sine_magnitude}) : $signed({1'b0, sine_magnitude});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cosine <= '0;
      sine   <= '0;
    end else begin
      cosine <= cosine_next;
      sine   <= sine_next;
    end
  end

endmodule
