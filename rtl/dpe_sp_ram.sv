// One 256-word single-port table
module dpe_sp_ram #(
  parameter int WIDTH = 34
) (
  input  logic             clk,
  input  logic             enable,
  input  logic             write,
  input  logic [7:0]       address,
  input  logic [WIDTH-1:0] write_data,
  output logic [WIDTH-1:0] read_data
);

  if (WIDTH == 34) begin : g_w34
    fakeram7_256x34 u_macro (
      .clk     (clk),
      .ce_in   (enable),
      .we_in   (write),
      .addr_in (address),
      .wd_in   (write_data),
      .rd_out  (read_data)
    );
  end else begin : g_w32
    fakeram7_256x32 u_macro (
      .clk     (clk),
      .ce_in   (enable),
      .we_in   (write),
      .addr_in (address),
      .wd_in   (write_data),
      .rd_out  (read_data)
    );
  end

endmodule
