// History window of one slice: eight 64x64 banks interleaved by 8-byte word
module dpe_window (
  input  logic            clk,

  input  logic [7:0]      copy_read_enable,
  input  logic [7:0][5:0] copy_read_row,
  input  logic            copy_read_safe,

  input  logic            hit_request,
  input  logic [5:0]      hit_row,
  output logic            hit_grant,

  output logic [7:0][63:0] read_data,

  input  logic [7:0]       write_enable,
  input  logic [7:0][5:0]  write_row,
  input  logic [7:0][63:0] write_data,
  input  logic [7:0][7:0]  write_byte_mask
);

  // A merged-line read reads one row across all banks and takes the port from the copy engine, which
  // holds its own read for that cycle. It waits only while stage 2 of the copy engine still needs the
  // bank outputs of its last read.
  assign hit_grant = hit_request & copy_read_safe;

  for (genvar b = 0; b < 8; b++) begin : g_bank
    logic [63:0] bit_mask;
    logic        bank_read_enable;
    logic [5:0]  bank_read_row;

    for (genvar i = 0; i < 8; i++) begin : g_mask
      assign bit_mask[8*i +: 8] = {8{write_byte_mask[b][i]}};
    end

    // The row follows the request rather than the grant, so the late grant only reaches the read enables.
    // A refused request comes with a held copy engine, whose read enables are low then.
    assign bank_read_enable = hit_grant | copy_read_enable[b];
    assign bank_read_row = hit_request ? hit_row : copy_read_row[b];

    dpe_wbank u_bank (
      .clk          (clk),
      .read_enable  (bank_read_enable),
      .read_row     (bank_read_row),
      .read_data    (read_data[b]),
      .write_enable (write_enable[b]),
      .write_row    (write_row[b]),
      .write_data   (write_data[b]),
      .write_mask   (bit_mask)
    );
  end

endmodule
