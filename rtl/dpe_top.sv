module dpe_top
  import dpe_pkg::*;
(
  input  logic         clk,
  input  logic         ctl_clk,
  input  logic         rst_n,
  input  logic         ctl_rst_n,

  input  logic         scan_en,
  input  logic [59:0]  scan_in,
  output logic [59:0]  scan_out,

  output logic         cpg_req_valid,
  input  logic         cpg_req_ready,
  output logic [33:0]  cpg_req_page,
  output logic [1:0]   cpg_req_slot,
  output logic [2:0]   cpg_req_sub,
  output logic [3:0]   cpg_req_beat,
  output logic [3:0]   cpg_req_count,

  input  logic         cpg_rd_valid,
  output logic         cpg_rd_ready,
  input  logic [511:0] cpg_rd_data,
  input  logic [1:0]   cpg_rd_slot,
  input  logic [2:0]   cpg_rd_sub,
  input  logic         cpg_rd_last,
  input  logic [6:0]   cpg_rd_bytes,
  input  logic         cpg_rd_err,

  input  logic         hreq_valid,
  output logic         hreq_ready,
  input  logic [45:0]  hreq_addr,
  input  logic [15:0]  hreq_tag,

  output logic         hrsp_valid,
  input  logic         hrsp_ready,
  output logic [15:0]  hrsp_tag,
  output logic [511:0] hrsp_data,
  output logic         hrsp_err,
  output logic         hrsp_retry,

  output logic         fw_valid,
  input  logic         fw_ready,
  output logic [31:0]  fw_frame,
  output logic [33:0]  fw_page,
  output logic [5:0]   fw_line,
  output logic [511:0] fw_data,
  output logic         fw_last,
  output logic         fw_err,

  input  logic         axil_awvalid,
  output logic         axil_awready,
  input  logic [11:0]  axil_awaddr,
  input  logic         axil_wvalid,
  output logic         axil_wready,
  input  logic [31:0]  axil_wdata,
  input  logic [3:0]   axil_wstrb,
  output logic         axil_bvalid,
  input  logic         axil_bready,
  output logic [1:0]   axil_bresp,
  input  logic         axil_arvalid,
  output logic         axil_arready,
  input  logic [11:0]  axil_araddr,
  output logic         axil_rvalid,
  input  logic         axil_rready,
  output logic [31:0]  axil_rdata,
  output logic [1:0]   axil_rresp
);

endmodule
