module policer_top_scan
  import policer_pkg::*;
(
  input  logic [35:0]            scan_in,
  output logic [35:0]            scan_out,
  output logic [PIPES-1:0][3:0]  slice_scan_in,
  input  logic [PIPES-1:0][3:0]  slice_scan_out
);

  logic unused_top_chains;

  // chains 0 to 31 run through the slices, four each
  assign slice_scan_in = scan_in[4*PIPES-1:0];
  assign scan_out[4*PIPES-1:0] = slice_scan_out;

  // chains 32 to 35 are stitched through the top registers in the layout
  assign scan_out[35:4*PIPES] = '0;
  assign unused_top_chains = ^scan_in[35:4*PIPES];

endmodule
