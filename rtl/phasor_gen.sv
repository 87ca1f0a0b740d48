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

  // T9 lane phase
  // The product and sum are taken modulo 2**22, so the frequency is used as
  // an unsigned word and its sign needs no extension.
  logic [21:0] lane_offset;
  logic [9:0]  lane_phase;
  logic [9:0]  phase_index;

  assign lane_offset = 22'(lane_id * frequency);
  assign lane_phase  = 10'((base_phase + lane_offset) >> 12);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase_index <= '0;
    end else begin
      phase_index <= lane_phase;
    end
  end

  // T10 quarter-wave lookup
  // The quadrant's low bit selects the falling half of the table by inverting
  // the offset, so each ROM returns a magnitude ready for the sign step.
  logic [1:0] quadrant;
  logic [7:0] offset;
  logic [7:0] cosine_index;
  logic [7:0] sine_index;
  logic [7:0] cosine_magnitude;
  logic [7:0] sine_magnitude;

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
