// ============================================================================
// bench_cells.sv : kit cell models for a direct bench run
// ============================================================================

// The kit's own model is built from primitives that Verilator cannot read.
module ICGx1_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic open_latch;

  always_latch begin
    if (!CLK) begin
      open_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & open_latch;

endmodule
