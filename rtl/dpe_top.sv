module dpe_top
  import dpe_pkg::*;
(
  input  logic         clk,
  input  logic         ctl_clk,
  input  logic         rst_n,
  input  logic         ctl_rst_n,

  input  logic         scan_en,
  input  logic [65:0]  scan_in,
  output logic [65:0]  scan_out,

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

  // Clocks, resets and registers
  logic core_reset;
  logic core_run;
  logic enable;
  logic [8:0] frame_count;
  logic frame_pop;
  logic [1:0] frame_pop_slot;
  logic frame_valid;
  logic [1:0] frame_slot;
  logic [31:0] frame_number;
  logic [SLOTS-1:0] slot_busy;
  logic page_written;
  logic [1:0] page_written_slot;
  logic subblock_error;
  logic retry_sent;

  dpe_ctl u_ctl (
    .clk             (clk),
    .ctl_clk         (ctl_clk),
    .rst_n           (rst_n),
    .ctl_rst_n       (ctl_rst_n),
    .axil_awvalid    (axil_awvalid),
    .axil_awready    (axil_awready),
    .axil_awaddr     (axil_awaddr),
    .axil_wvalid     (axil_wvalid),
    .axil_wready     (axil_wready),
    .axil_wdata      (axil_wdata),
    .axil_wstrb      (axil_wstrb),
    .axil_bvalid     (axil_bvalid),
    .axil_bready     (axil_bready),
    .axil_bresp      (axil_bresp),
    .axil_arvalid    (axil_arvalid),
    .axil_arready    (axil_arready),
    .axil_araddr     (axil_araddr),
    .axil_rvalid     (axil_rvalid),
    .axil_rready     (axil_rready),
    .axil_rdata      (axil_rdata),
    .axil_rresp      (axil_rresp),
    .core_reset      (core_reset),
    .enable          (enable),
    .frame_count     (frame_count),
    .frame_pop       (frame_pop),
    .frame_pop_slot  (frame_pop_slot),
    .frame_valid     (frame_valid),
    .frame_slot      (frame_slot),
    .frame_number    (frame_number),
    .slot_busy       (slot_busy),
    .page_done       (page_written),
    .subblock_error  (subblock_error),
    .retry_sent      (retry_sent)
  );

  assign core_run = !core_reset;

  // Slice streams
  logic [SLICES-1:0]         in_valid;
  logic [SLICES-1:0][127:0]  in_data;
  logic [SLICES-1:0][4:0]    in_bytes;
  logic [SLICES-1:0]         in_first;
  logic [SLICES-1:0]         in_last;
  logic [SLICES-1:0][1:0]    in_slot;
  logic [SLICES-1:0]         in_half;
  logic [SLICES-1:0]         in_err;
  logic [SLICES-1:0]         in_credit;
  logic [SLICES-1:0]         out_valid;
  logic [SLICES-1:0]         out_ready;
  logic [SLICES-1:0][127:0]  out_data;
  logic [SLICES-1:0][1:0]    out_slot;
  logic [SLICES-1:0]         out_half;
  logic [SLICES-1:0][4:0]    out_chunk;
  logic [SLICES-1:0]         out_merged;
  logic [SLICES-1:0]         out_err;
  logic [SLICES-1:0]         hit_valid;
  logic [SLICES-1:0][1:0]    hit_slot;
  logic [SLICES-1:0]         hit_half;
  logic [SLICES-1:0][2:0]    hit_line;

  // Intake to fetch and collector
  logic                      page_start;
  logic [1:0]                page_slot;
  logic [33:0]               page_number;
  logic [2:0]                page_sub;
  logic [SLICES-1:0]         head_valid;
  logic [SLICES-1:0]         head_pending;
  logic [SLICES-1:0]         head_loading;
  logic [SLICES-1:0]         head_linking;
  logic [SLICES-1:0]         line_completing;
  logic [SLICES-1:0]         hit_busy;
  logic [SLICES-1:0][15:0]   head_tag;
  logic [SLICES-1:0][15:0]   merged_tag;
  logic                      reply_valid;
  logic                      reply_more;
  logic                      reply_take;
  logic [15:0]               reply_tag;
  logic                      reply_err;
  logic                      reply_retry;
  logic                      reply_owed;
  logic [1:0]                reply_slot;
  logic [SLOTS-1:0][33:0]    slot_page;
  logic [SLOTS-1:0][31:0]    slot_frame;
  logic [SLICES-1:0]         start_valid;
  logic [SLICES-1:0][1:0]    start_slot;
  logic [SLICES-1:0][5:0]    start_line;
  logic [SLICES-1:0]         done_valid;
  logic [SLICES-1:0][1:0]    done_slot;
  logic [SLICES-1:0][5:0]    done_line;
  logic [SLICES-1:0]         done_err;
  logic [SLICES-1:0]         head_release;
  logic [SLICES-1:0]         merged_done;
  logic                      owed_done;
  logic [1:0]                owed_slot;

  dpe_intake u_intake (
    .clk               (clk),
    .core_reset        (core_reset),
    .enable            (enable),
    .hreq_valid        (hreq_valid),
    .hreq_ready        (hreq_ready),
    .hreq_addr         (hreq_addr[45:6]),
    .hreq_tag          (hreq_tag),
    .frame_count       (frame_count),
    .frame_pop         (frame_pop),
    .frame_pop_slot    (frame_pop_slot),
    .frame_valid       (frame_valid),
    .frame_slot        (frame_slot),
    .frame_number      (frame_number),
    .page_start        (page_start),
    .page_slot         (page_slot),
    .page_number       (page_number),
    .page_sub          (page_sub),
    .hit_valid         (hit_valid),
    .hit_slot          (hit_slot),
    .hit_half          (hit_half),
    .hit_line          (hit_line),
    .head_valid        (head_valid),
    .head_pending      (head_pending),
    .head_loading      (head_loading),
    .head_linking      (head_linking),
    .head_tag          (head_tag),
    .merged_tag        (merged_tag),
    .line_completing   (line_completing),
    .hit_busy          (hit_busy),
    .reply_valid       (reply_valid),
    .reply_more        (reply_more),
    .reply_take        (reply_take),
    .reply_tag         (reply_tag),
    .reply_err         (reply_err),
    .reply_retry       (reply_retry),
    .reply_owed        (reply_owed),
    .reply_slot        (reply_slot),
    .slot_page         (slot_page),
    .slot_frame        (slot_frame),
    .slot_busy         (slot_busy),
    .start_valid       (start_valid),
    .start_slot        (start_slot),
    .start_line        (start_line),
    .done_valid        (done_valid),
    .done_slot         (done_slot),
    .done_line         (done_line),
    .done_err          (done_err),
    .head_release      (head_release),
    .merged_done       (merged_done),
    .owed_done         (owed_done),
    .owed_slot         (owed_slot),
    .page_written      (page_written),
    .page_written_slot (page_written_slot)
  );

  // Inputs without a use in the RTL: the read-data slot (a slice works on one page at a time), the byte offset
  // within a line, and the top's own scan inputs, which are stitched after synthesis
  logic unused_inputs;

  assign unused_inputs = ^{cpg_rd_slot, hreq_addr[5:0], scan_in[65:40]};

  dpe_fetch u_fetch (
    .clk           (clk),
    .core_reset    (core_reset),
    .scan_en       (scan_en),
    .page_start    (page_start),
    .page_slot     (page_slot),
    .page_number   (page_number),
    .page_sub      (page_sub),
    .cpg_req_valid (cpg_req_valid),
    .cpg_req_ready (cpg_req_ready),
    .cpg_req_page  (cpg_req_page),
    .cpg_req_slot  (cpg_req_slot),
    .cpg_req_sub   (cpg_req_sub),
    .cpg_req_beat  (cpg_req_beat),
    .cpg_req_count (cpg_req_count),
    .cpg_rd_valid  (cpg_rd_valid),
    .cpg_rd_ready  (cpg_rd_ready),
    .cpg_rd_data   (cpg_rd_data),
    .cpg_rd_sub    (cpg_rd_sub),
    .cpg_rd_last   (cpg_rd_last),
    .cpg_rd_bytes  (cpg_rd_bytes),
    .cpg_rd_err    (cpg_rd_err),
    .in_valid      (in_valid),
    .in_data       (in_data),
    .in_bytes      (in_bytes),
    .in_first      (in_first),
    .in_last       (in_last),
    .in_slot       (in_slot),
    .in_half       (in_half),
    .in_err        (in_err),
    .in_credit     (in_credit)
  );

  dpe_collect u_collect (
    .clk               (clk),
    .core_reset        (core_reset),
    .scan_en           (scan_en),
    .out_valid         (out_valid),
    .out_ready         (out_ready),
    .out_data          (out_data),
    .out_slot          (out_slot),
    .out_half          (out_half),
    .out_chunk         (out_chunk),
    .out_merged        (out_merged),
    .out_err           (out_err),
    .head_valid        (head_valid),
    .head_pending      (head_pending),
    .head_loading      (head_loading),
    .head_linking      (head_linking),
    .head_tag          (head_tag),
    .merged_tag        (merged_tag),
    .merged_wanted     (hit_busy),
    .merged_sent       (hit_valid),
    .line_completing   (line_completing),
    .reply_valid       (reply_valid),
    .reply_more        (reply_more),
    .reply_take        (reply_take),
    .reply_tag         (reply_tag),
    .reply_err         (reply_err),
    .reply_retry       (reply_retry),
    .reply_owed        (reply_owed),
    .reply_slot        (reply_slot),
    .slot_page         (slot_page),
    .slot_frame        (slot_frame),
    .start_valid       (start_valid),
    .start_slot        (start_slot),
    .start_line        (start_line),
    .done_valid        (done_valid),
    .done_slot         (done_slot),
    .done_line         (done_line),
    .done_err          (done_err),
    .head_release      (head_release),
    .merged_done       (merged_done),
    .owed_done         (owed_done),
    .owed_slot         (owed_slot),
    .page_written      (page_written),
    .page_written_slot (page_written_slot),
    .subblock_error    (subblock_error),
    .retry_sent        (retry_sent),
    .hrsp_valid        (hrsp_valid),
    .hrsp_ready        (hrsp_ready),
    .hrsp_tag          (hrsp_tag),
    .hrsp_data         (hrsp_data),
    .hrsp_err          (hrsp_err),
    .hrsp_retry        (hrsp_retry),
    .fw_valid          (fw_valid),
    .fw_ready          (fw_ready),
    .fw_frame          (fw_frame),
    .fw_page           (fw_page),
    .fw_line           (fw_line),
    .fw_data           (fw_data),
    .fw_last           (fw_last),
    .fw_err            (fw_err)
  );

  // Slices
  // Each slice gets ten scan chains, and the top's own 26 chains are stitched in after synthesis.
  logic [SLICES-1:0][SLICE_CHAINS-1:0] slice_scan_out;

  dpe_slice u_slice0 (
    .clk        (clk),
    .rst_n      (core_run),
    .scan_en    (scan_en),
    .scan_in    (scan_in[0 +: SLICE_CHAINS]),
    .scan_out   (slice_scan_out[0]),
    .in_valid   (in_valid[0]),
    .in_data    (in_data[0]),
    .in_bytes   (in_bytes[0]),
    .in_first   (in_first[0]),
    .in_last    (in_last[0]),
    .in_slot    (in_slot[0]),
    .in_half    (in_half[0]),
    .in_err     (in_err[0]),
    .in_credit  (in_credit[0]),
    .out_valid  (out_valid[0]),
    .out_ready  (out_ready[0]),
    .out_data   (out_data[0]),
    .out_slot   (out_slot[0]),
    .out_half   (out_half[0]),
    .out_chunk  (out_chunk[0]),
    .out_merged (out_merged[0]),
    .out_err    (out_err[0]),
    .hit_valid  (hit_valid[0]),
    .hit_slot   (hit_slot[0]),
    .hit_half   (hit_half[0]),
    .hit_line   (hit_line[0])
  );

  dpe_slice u_slice1 (
    .clk        (clk),
    .rst_n      (core_run),
    .scan_en    (scan_en),
    .scan_in    (scan_in[1 * SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out   (slice_scan_out[1]),
    .in_valid   (in_valid[1]),
    .in_data    (in_data[1]),
    .in_bytes   (in_bytes[1]),
    .in_first   (in_first[1]),
    .in_last    (in_last[1]),
    .in_slot    (in_slot[1]),
    .in_half    (in_half[1]),
    .in_err     (in_err[1]),
    .in_credit  (in_credit[1]),
    .out_valid  (out_valid[1]),
    .out_ready  (out_ready[1]),
    .out_data   (out_data[1]),
    .out_slot   (out_slot[1]),
    .out_half   (out_half[1]),
    .out_chunk  (out_chunk[1]),
    .out_merged (out_merged[1]),
    .out_err    (out_err[1]),
    .hit_valid  (hit_valid[1]),
    .hit_slot   (hit_slot[1]),
    .hit_half   (hit_half[1]),
    .hit_line   (hit_line[1])
  );

  dpe_slice u_slice2 (
    .clk        (clk),
    .rst_n      (core_run),
    .scan_en    (scan_en),
    .scan_in    (scan_in[2 * SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out   (slice_scan_out[2]),
    .in_valid   (in_valid[2]),
    .in_data    (in_data[2]),
    .in_bytes   (in_bytes[2]),
    .in_first   (in_first[2]),
    .in_last    (in_last[2]),
    .in_slot    (in_slot[2]),
    .in_half    (in_half[2]),
    .in_err     (in_err[2]),
    .in_credit  (in_credit[2]),
    .out_valid  (out_valid[2]),
    .out_ready  (out_ready[2]),
    .out_data   (out_data[2]),
    .out_slot   (out_slot[2]),
    .out_half   (out_half[2]),
    .out_chunk  (out_chunk[2]),
    .out_merged (out_merged[2]),
    .out_err    (out_err[2]),
    .hit_valid  (hit_valid[2]),
    .hit_slot   (hit_slot[2]),
    .hit_half   (hit_half[2]),
    .hit_line   (hit_line[2])
  );

  dpe_slice u_slice3 (
    .clk        (clk),
    .rst_n      (core_run),
    .scan_en    (scan_en),
    .scan_in    (scan_in[3 * SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out   (slice_scan_out[3]),
    .in_valid   (in_valid[3]),
    .in_data    (in_data[3]),
    .in_bytes   (in_bytes[3]),
    .in_first   (in_first[3]),
    .in_last    (in_last[3]),
    .in_slot    (in_slot[3]),
    .in_half    (in_half[3]),
    .in_err     (in_err[3]),
    .in_credit  (in_credit[3]),
    .out_valid  (out_valid[3]),
    .out_ready  (out_ready[3]),
    .out_data   (out_data[3]),
    .out_slot   (out_slot[3]),
    .out_half   (out_half[3]),
    .out_chunk  (out_chunk[3]),
    .out_merged (out_merged[3]),
    .out_err    (out_err[3]),
    .hit_valid  (hit_valid[3]),
    .hit_slot   (hit_slot[3]),
    .hit_half   (hit_half[3]),
    .hit_line   (hit_line[3])
  );

  assign scan_out = {{TOP_CHAINS{1'b0}}, slice_scan_out};

endmodule
