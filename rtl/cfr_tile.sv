// ============================================================================
// cfr_tile.sv : one lane of carrier-frequency recovery
// ============================================================================

module cfr_tile (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [3:0]  lane_id,

  // Samples in and derotated symbols out
  input  logic        in_valid,
  input  logic [31:0] in_data,
  output logic        out_valid,
  output logic [31:0] out_data,

  // Broadcast from the loop core
  input  logic [21:0] bc_phase,
  input  logic [21:0] bc_freq,
  input  logic        bc_freeze,
  input  logic        bc_dft_pol,

  // Reductions to the top
  output logic        red_valid,
  output logic [15:0] red_err,
  output logic [23:0] red_z4,
  output logic [11:0] red_power,

  // Fourth power of the neighbouring lanes
  input  logic        link_in_valid,
  input  logic [47:0] link_in,
  output logic        link_out_valid,
  output logic [47:0] link_out,

  // Scan, connected by the flow
  input  logic        scan_en,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out
);

  // BODY

endmodule
