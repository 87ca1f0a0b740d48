// ============================================================================
// nco.sv : T8 frequency and phase accumulator
// ============================================================================

module nco (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [21:0] integrator,
  input  logic [21:0] proportional,
  input  logic        step_valid,
  input  logic        acquired,
  output logic [21:0] freq,
  output logic [21:0] phase,
  output logic        fb_valid,
  output logic [21:0] fb_freq
);

  logic [22:0] freq_sum;
  logic [21:0] freq_next;
  logic [21:0] phase_step;

  // Frequency word
  assign freq_sum = {integrator[21], integrator} + {proportional[21], proportional};

  cfr_round_sat #(
    .IN_WIDTH  (23),
    .SHIFT     (0),
    .OUT_WIDTH (22),
    .SIGNED    (1'b1)
  ) u_freq_sat (
    .value  (freq_sum),
    .result (freq_next)
  );

  // Phase steps only across valid samples in E0
  assign phase_step = step_valid ? {freq[17:0], 4'd0} : 22'd0;

  // T8 broadcast registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      freq  <= '0;
      phase <= '0;
    end else begin
      freq  <= freq_next;
      phase <= phase + phase_step;
    end
  end

  // Feedback to the equalizer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fb_valid <= 1'b0;
      fb_freq  <= '0;
    end else begin
      fb_valid <= acquired;
      fb_freq  <= freq;
    end
  end

endmodule
