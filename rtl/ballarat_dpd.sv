// Ballarat-DPD top level

module ballarat_dpd
  import dpd_pkg::*;
(
  // west: DSP clock, reset and live input
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] x_in_data,
  input  logic        x_in_valid,

  // east: corrected output
  output logic [31:0] y_out_data,
  output logic        y_out_valid,

  // south: observation
  input  logic [31:0] obs_in_data,
  input  logic        obs_in_valid,

  // north: register ring
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [31:0] ring_in_data,
  input  logic        ring_in_frame,
  output logic [31:0] ring_out_data,
  output logic        ring_out_frame,

  // north: scan
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // chains are stitched in layout
  assign scan_out = '0;

endmodule
