module dpe_slice
  import dpe_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [9:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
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

  // Scan chains are stitched into the netlist after synthesis, so scan_in has no load here
  assign scan_out = 10'd0;

  // Parser to copy engine
  logic             seq_valid;
  logic             seq_pop;
  logic [6:0]       seq_literal_position;
  logic [5:0]       seq_literals;
  logic             seq_match;
  logic [9:0]       seq_match_length;
  logic [15:0]      seq_offset;
  logic [8:0]       seq_match_start;
  logic             seq_first;
  logic             seq_end;
  logic             seq_error;
  logic [2:0]       seq_tag;
  logic [63:0][7:0] buffer_data;
  logic             need_valid;
  logic [2:0]       need_chunk;

  // Window ports
  logic [7:0]       copy_read_enable;
  logic [7:0][5:0]  copy_read_row;
  logic             copy_read_safe;
  logic             hit_request;
  logic [5:0]       hit_row;
  logic             hit_grant;
  logic [7:0][63:0] read_data;
  logic [7:0]       write_enable;
  logic [7:0][5:0]  write_row;
  logic [7:0][63:0] write_data;
  logic [7:0][7:0]  write_byte_mask;

  // Copy engine to drain
  logic                        word_valid;
  logic                        word_first;
  logic                        word_error;
  logic [2:0]                  word_tag;
  logic [9:4]                  word_end;
  logic [4:0]                  word_chunk_high;
  logic                        word_empty;
  logic [MATCH_BYTES-1:0][7:0] word_data;
  logic [31:0]                 word_byte_enable;
  logic                        word_accept;

  dpe_parse u_parse (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .in_valid             (in_valid),
    .in_data              (in_data),
    .in_bytes             (in_bytes),
    .in_first             (in_first),
    .in_last              (in_last),
    .in_slot              (in_slot),
    .in_half              (in_half),
    .in_err               (in_err),
    .in_credit            (in_credit),
    .buffer_data          (buffer_data),
    .need_valid           (need_valid),
    .need_chunk           (need_chunk),
    .seq_valid            (seq_valid),
    .seq_pop              (seq_pop),
    .seq_literal_position (seq_literal_position),
    .seq_literals         (seq_literals),
    .seq_match            (seq_match),
    .seq_match_length     (seq_match_length),
    .seq_offset           (seq_offset),
    .seq_match_start      (seq_match_start),
    .seq_first            (seq_first),
    .seq_end              (seq_end),
    .seq_error            (seq_error),
    .seq_tag              (seq_tag)
  );

  dpe_copy u_copy (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .seq_valid            (seq_valid),
    .seq_pop              (seq_pop),
    .seq_literal_position (seq_literal_position),
    .seq_literals         (seq_literals),
    .seq_match            (seq_match),
    .seq_match_length     (seq_match_length),
    .seq_offset           (seq_offset),
    .seq_match_start      (seq_match_start),
    .seq_first            (seq_first),
    .seq_end              (seq_end),
    .seq_error            (seq_error),
    .seq_tag              (seq_tag),
    .buffer_data          (buffer_data),
    .need_valid           (need_valid),
    .need_chunk           (need_chunk),
    .read_enable          (copy_read_enable),
    .read_row             (copy_read_row),
    .read_safe            (copy_read_safe),
    .hit_grant            (hit_grant),
    .read_data            (read_data),
    .write_enable         (write_enable),
    .write_row            (write_row),
    .write_data           (write_data),
    .write_byte_mask      (write_byte_mask),
    .word_valid           (word_valid),
    .word_first           (word_first),
    .word_error           (word_error),
    .word_tag             (word_tag),
    .word_end             (word_end),
    .word_chunk_high      (word_chunk_high),
    .word_empty           (word_empty),
    .word_data            (word_data),
    .word_byte_enable     (word_byte_enable),
    .word_accept          (word_accept)
  );

  dpe_window u_window (
    .clk              (clk),
    .copy_read_enable (copy_read_enable),
    .copy_read_row    (copy_read_row),
    .copy_read_safe   (copy_read_safe),
    .hit_request      (hit_request),
    .hit_row          (hit_row),
    .hit_grant        (hit_grant),
    .read_data        (read_data),
    .write_enable     (write_enable),
    .write_row        (write_row),
    .write_data       (write_data),
    .write_byte_mask  (write_byte_mask)
  );

  dpe_drain u_drain (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .word_valid       (word_valid),
    .word_first       (word_first),
    .word_error       (word_error),
    .word_tag         (word_tag),
    .word_end         (word_end),
    .word_chunk_high  (word_chunk_high),
    .word_empty       (word_empty),
    .word_data        (word_data),
    .word_byte_enable (word_byte_enable),
    .word_accept      (word_accept),
    .hit_valid        (hit_valid),
    .hit_slot         (hit_slot),
    .hit_half         (hit_half),
    .hit_line         (hit_line),
    .hit_request      (hit_request),
    .hit_row          (hit_row),
    .hit_grant        (hit_grant),
    .read_data        (read_data),
    .out_valid        (out_valid),
    .out_ready        (out_ready),
    .out_data         (out_data),
    .out_slot         (out_slot),
    .out_half         (out_half),
    .out_chunk        (out_chunk),
    .out_merged       (out_merged),
    .out_err          (out_err)
  );

endmodule
