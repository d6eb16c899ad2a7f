module dpe_slice
  import dpe_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         scan_en,
  input  logic [9:0]   scan_in,
  output logic [9:0]   scan_out,

  input  logic         in_valid,
  input  logic [127:0] in_data,
  input  logic [4:0]   in_bytes,
  input  logic         in_first,
  input  logic         in_last,
  input  logic [1:0]   in_slot,
  input  logic         in_half,
  input  logic         in_err,
  output logic         in_credit,

  output logic         out_valid,
  input  logic         out_ready,
  output logic [127:0] out_data,
  output logic [1:0]   out_slot,
  output logic         out_half,
  output logic [4:0]   out_chunk,
  output logic         out_merged,
  output logic         out_err,

  input  logic         hit_valid,
  input  logic [1:0]   hit_slot,
  input  logic         hit_half,
  input  logic [2:0]   hit_line
);

endmodule
