// ============================================================================
// cfr_top.sv : Ixworth-CFR carrier-frequency recovery unit
// ============================================================================

module cfr_top #(
  parameter int DFT_BINS = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,

  // Equalizer samples
  input  logic         eq_valid,
  input  logic [511:0] eq_data,

  // Frequency feedback to the equalizer
  output logic         fb_valid,
  output logic [21:0]  fb_freq,

  // Phase recovery
  output logic         pr_valid,
  output logic [511:0] pr_data,

  // Framer side-band
  input  logic         fr_burst,
  input  logic [7:0]   fr_source,

  // Register port
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  // Test
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [43:0]  scan_in,
  output logic [43:0]  scan_out
);

  // BODY

endmodule
