// Top-level testbench of dpe_top
module dpe_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import dpe_tb_pkg::*;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_FREE_PUSH = 12'h00c;
  localparam logic [11:0] REG_PAGES = 12'h010;
  localparam logic [11:0] REG_ERRORS = 12'h014;
  localparam logic [11:0] REG_RETRIES = 12'h018;
  localparam logic [2:0] OKAY = 3'b000;
  localparam logic [2:0] SLVERR = 3'b010;
  localparam logic [2:0] DECERR = 3'b011;
  localparam logic [31:0] ID_VALUE = 32'h44504531;

  localparam int DECODE_BOUND = 4096 / (4 * dpe_pkg::MATCH_BYTES);
  localparam int DRAIN_BOUND = 5;
  localparam int MERGED_BOUND = 12;

  // Clocks and resets
  real period_ns = 1.176;
  logic clk = 0;
  logic ctl_clk = 0;
  logic rst_n = 0;
  logic ctl_rst_n = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
      if (clk) begin
        ctl_clk = ~ctl_clk;
      end
    end
  end

  always @(negedge clk) begin
    dpe_probe::now++;
  end

  function automatic longint now();
    return dpe_probe::now;
  endfunction

  // Ports
  logic         cpg_req_valid;
  logic         cpg_req_ready;
  logic [33:0]  cpg_req_page;
  logic [1:0]   cpg_req_slot;
  logic [2:0]   cpg_req_sub;
  logic [3:0]   cpg_req_beat;
  logic [3:0]   cpg_req_count;
  logic         cpg_rd_valid;
  logic         cpg_rd_ready;
  logic [511:0] cpg_rd_data;
  logic [1:0]   cpg_rd_slot;
  logic [2:0]   cpg_rd_sub;
  logic         cpg_rd_last;
  logic [6:0]   cpg_rd_bytes;
  logic         cpg_rd_err;
  logic         hreq_valid = 0;
  logic         hreq_ready;
  logic [45:0]  hreq_addr = '0;
  logic [15:0]  hreq_tag = '0;
  logic         hrsp_valid;
  logic         hrsp_ready = 0;
  logic [15:0]  hrsp_tag;
  logic [511:0] hrsp_data;
  logic         hrsp_err;
  logic         hrsp_retry;
  logic         fw_valid;
  logic         fw_ready = 0;
  logic [31:0]  fw_frame;
  logic [33:0]  fw_page;
  logic [5:0]   fw_line;
  logic [511:0] fw_data;
  logic         fw_last;
  logic         fw_err;
  logic         axil_awvalid;
  logic         axil_awready;
  logic [11:0]  axil_awaddr;
  logic         axil_wvalid;
  logic         axil_wready;
  logic [31:0]  axil_wdata;
  logic [3:0]   axil_wstrb;
  logic         axil_bvalid;
  logic         axil_bready;
  logic [1:0]   axil_bresp;
  logic         axil_arvalid;
  logic         axil_arready;
  logic [11:0]  axil_araddr;
  logic         axil_rvalid;
  logic         axil_rready;
  logic [31:0]  axil_rdata;
  logic [1:0]   axil_rresp;
  logic [65:0]  scan_out;

  dpe_top dut (
    .clk           (clk),
    .ctl_clk       (ctl_clk),
    .rst_n         (rst_n),
    .ctl_rst_n     (ctl_rst_n),
    .scan_en       (1'b0),
    .scan_in       (66'd0),
    .scan_out      (scan_out),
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
    .cpg_rd_slot   (cpg_rd_slot),
    .cpg_rd_sub    (cpg_rd_sub),
    .cpg_rd_last   (cpg_rd_last),
    .cpg_rd_bytes  (cpg_rd_bytes),
    .cpg_rd_err    (cpg_rd_err),
    .hreq_valid    (hreq_valid),
    .hreq_ready    (hreq_ready),
    .hreq_addr     (hreq_addr),
    .hreq_tag      (hreq_tag),
    .hrsp_valid    (hrsp_valid),
    .hrsp_ready    (hrsp_ready),
    .hrsp_tag      (hrsp_tag),
    .hrsp_data     (hrsp_data),
    .hrsp_err      (hrsp_err),
    .hrsp_retry    (hrsp_retry),
    .fw_valid      (fw_valid),
    .fw_ready      (fw_ready),
    .fw_frame      (fw_frame),
    .fw_page       (fw_page),
    .fw_line       (fw_line),
    .fw_data       (fw_data),
    .fw_last       (fw_last),
    .fw_err        (fw_err),
    .axil_awvalid  (axil_awvalid),
    .axil_awready  (axil_awready),
    .axil_awaddr   (axil_awaddr),
    .axil_wvalid   (axil_wvalid),
    .axil_wready   (axil_wready),
    .axil_wdata    (axil_wdata),
    .axil_wstrb    (axil_wstrb),
    .axil_bvalid   (axil_bvalid),
    .axil_bready   (axil_bready),
    .axil_bresp    (axil_bresp),
    .axil_arvalid  (axil_arvalid),
    .axil_arready  (axil_arready),
    .axil_araddr   (axil_araddr),
    .axil_rvalid   (axil_rvalid),
    .axil_rready   (axil_rready),
    .axil_rdata    (axil_rdata),
    .axil_rresp    (axil_rresp)
  );

  dpe_page_memory u_memory (
    .clk           (clk),
    .rst_n         (rst_n),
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
    .cpg_rd_slot   (cpg_rd_slot),
    .cpg_rd_sub    (cpg_rd_sub),
    .cpg_rd_last   (cpg_rd_last),
    .cpg_rd_bytes  (cpg_rd_bytes),
    .cpg_rd_err    (cpg_rd_err)
  );

  dpe_axil_master u_axil (
    .ctl_clk      (ctl_clk),
    .ctl_rst_n    (ctl_rst_n),
    .axil_awvalid (axil_awvalid),
    .axil_awready (axil_awready),
    .axil_awaddr  (axil_awaddr),
    .axil_wvalid  (axil_wvalid),
    .axil_wready  (axil_wready),
    .axil_wdata   (axil_wdata),
    .axil_wstrb   (axil_wstrb),
    .axil_bvalid  (axil_bvalid),
    .axil_bready  (axil_bready),
    .axil_bresp   (axil_bresp),
    .axil_arvalid (axil_arvalid),
    .axil_arready (axil_arready),
    .axil_araddr  (axil_araddr),
    .axil_rvalid  (axil_rvalid),
    .axil_rready  (axil_rready),
    .axil_rdata   (axil_rdata),
    .axil_rresp   (axil_rresp)
  );

  // Bench state
  typedef struct {
    longint page;
    int line;
    longint not_before;
    int id;
    bit must_retry;
  } request_t;

  typedef struct {
    longint page;
    int line;
    int id;
    longint accepted;
    bit must_retry;
    bit hit;
    bit line_ready;
    bit behind_port;
    int slice;
  } read_t;

  typedef struct {
    longint page;
    int slot;
    longint started;
    longint finished;
    bit done;
    bit has_frame;
    logic [31:0] frame;
    logic [63:0] lines;
    int count;
    bit answered [64];
    int fetched [8];
  } alloc_t;

  bit judging = 0;
  string test_name = "workload";
  int unsigned seed = 1;
  stall_stream host_stall = new(32'h5eed0003);
  stall_stream sink_stall = new(32'h5eed0004);

  // Host requests
  request_t host_queue [$];
  request_t presented;
  bit presenting = 0;
  bit host_stalls = 0;
  int next_tag = 0;
  int next_id = 0;
  read_t outstanding [int];
  longint accepted_at [int];
  longint answered_at [int];
  bit answered_retry [int];
  int reads_accepted = 0;
  int responses = 0;
  int retries_seen = 0;
  longint first_accept = -1;
  longint hreq_blocked = 0;
  longint hreq_blocked_max = 0;

  // Response and frame-write sinks
  bit hrsp_stalls = 0;
  bit hrsp_hold = 0;
  bit fw_stalls = 0;
  int fw_budget = -1;
  longint last_hrsp_low = 0;
  longint last_fw_low = 0;

  // Reads that can hold a slice's hit_ port
  logic [63:0] waited_lines [longint];
  bit first_waiting [int];
  read_t just_accepted [$];
  read_t rivals [int][$];

  // Allocations since the last core reset, in the order of their first fetch request
  alloc_t allocs [$];
  int slot_alloc [4];
  int page_alloc [longint];
  int frame_alloc [longint];
  logic [31:0] pushed [$];
  longint page_finished_at [longint];
  int frame_writes = 0;
  int pages_finished = 0;
  logic [31:0] next_frame = 32'h0001_0000;
  bit feed_frames = 0;
  bit axil_lock = 0;

  // Core reset bookkeeping
  longint core_reset_fall = -1;
  longint ctl_reset_fall = -1;
  bit core_resetting = 0;

  // Figures
  bit measure_decode = 0;
  bit measure_drain = 0;
  bit measure_merged = 0;
  bit measure_literal = 0;
  int fig_decode = -1;
  int fig_literal = -1;
  int fig_drain = -1;
  int fig_merged = -1;
  int info_drain = -1;
  int info_merged = -1;
  int page_drain [longint];
  int page_drain_lines [longint];
  int hits_seen = 0;
  int hits_contended = 0;
  int hits_measured = 0;

  function automatic int slice_of(input int line);
    return (line >> 3) & 3;
  endfunction

  function automatic string hex_page(input longint page);
    return $sformatf("%h", page[33:0]);
  endfunction

  // Slot holding the page's current allocation, or -1
  function automatic int slot_of(input longint page);
    int a;
    if (!page_alloc.exists(page)) begin
      return -1;
    end
    a = page_alloc[page];
    return (slot_alloc[allocs[a].slot] == a) ? allocs[a].slot : -1;
  endfunction

  // Cycle in which the line's last byte reached the window, -1 if not yet or unknown
  function automatic longint line_done(input longint page, input int line);
    int slot = slot_of(page);
    return (slot < 0) ? -1 : dpe_probe::window::line_done(slot, line);
  endfunction

  function automatic longint line_first(input longint page, input int line);
    int slot = slot_of(page);
    return (slot < 0) ? -1 : dpe_probe::window::line_first(slot, line);
  endfunction

  function automatic int lines_done(input longint page);
    int slot = slot_of(page);
    return (slot < 0) ? 0 : dpe_probe::window::lines_done(slot);
  endfunction

  function automatic int request(input longint page, input int line, input longint not_before = 0, input bit must_retry = 0);
    request_t r;
    r.page = page;
    r.line = line;
    r.not_before = not_before;
    r.id = next_id++;
    r.must_retry = must_retry;
    host_queue.push_back(r);
    return r.id;
  endfunction

  function automatic void clear_bench_after_reset();
    outstanding.delete();
    allocs.delete();
    page_alloc.delete();
    frame_alloc.delete();
    pushed.delete();
    page_finished_at.delete();
    foreach (slot_alloc[s]) begin
      slot_alloc[s] = -1;
    end
    waited_lines.delete();
    first_waiting.delete();
    just_accepted.delete();
    rivals.delete();
    dpe_probe::clear_all();
  endfunction

  // Host request driver
  always @(posedge clk) begin
    read_t r;
    int a;
    longint done;

    // A read accepted before its line's last window write waits on the line, and the first one takes the
    // completing line's response. This is settled a cycle late, so that a write in the accepting cycle counts.
    while (just_accepted.size() > 0) begin
      r = just_accepted.pop_front();
      done = line_done(r.page, r.line);
      if (!waited_lines.exists(r.page)) begin
        waited_lines[r.page] = '0;
      end
      if (!r.must_retry && (done < 0 || done > r.accepted) && !waited_lines[r.page][r.line]) begin
        waited_lines[r.page][r.line] = 1;
        first_waiting[r.id] = 1;
      end
    end

    if (presenting && hreq_valid && hreq_ready) begin
      if (judging) begin
        r.page = presented.page;
        r.line = presented.line;
        r.id = presented.id;
        r.accepted = now();
        r.must_retry = presented.must_retry;
        r.slice = slice_of(presented.line);
        done = line_done(presented.page, presented.line);
        r.hit = done >= 0 && done <= now() - 3;
        r.line_ready = done >= 0 && done <= now();
        r.behind_port = 0;
        if (r.line_ready) begin
          foreach (outstanding[t]) begin
            if (outstanding[t].slice == r.slice) begin
              rivals[r.id].push_back(outstanding[t]);
            end else if (waits_for_port(outstanding[t])) begin
              r.behind_port = 1;
            end
          end
        end
        just_accepted.push_back(r);
        outstanding[hreq_tag] = r;
        accepted_at[presented.id] = now();
        reads_accepted++;
        if (first_accept < 0) begin
          first_accept = now();
        end
      end
      presenting = 0;
      hreq_valid <= 0;
    end

    if (presenting && hreq_valid && !hreq_ready) begin
      hreq_blocked++;
      if (hreq_blocked > hreq_blocked_max) begin
        hreq_blocked_max = hreq_blocked;
      end
    end else begin
      hreq_blocked = 0;
    end

    if (!presenting && host_queue.size() > 0 && host_queue[0].not_before <= now() && !(host_stalls && host_stall.chance(30))) begin
      presented = host_queue.pop_front();
      while (outstanding.exists(next_tag)) begin
        next_tag = (next_tag + 1) % 65536;
      end
      hreq_valid <= 1;
      hreq_addr <= {presented.page[33:0], 6'(presented.line), 6'(host_stall.next())};
      hreq_tag <= 16'(next_tag);
      next_tag = (next_tag + 1) % 65536;
      presenting = 1;
    end
  end

  // Every read but a first waiting read and one answered without window data becomes a merged-line read
  function automatic bit merged_line_read(input read_t r);
    if (first_waiting.exists(r.id) || r.must_retry || pages[r.page].line_err[r.line]) begin
      return 0;
    end
    return !(answered_retry.exists(r.id) && answered_retry[r.id]);
  endfunction

  // Lookups go in order, so a read accepted while an earlier merged hit waits for its slice's hit_ port waits too.
  // Seen from the ports, that earlier read found a merged-line read to its slice unanswered, and it still is.
  function automatic bit waits_for_port(input read_t r);
    if (!r.line_ready || !rivals.exists(r.id)) begin
      return 0;
    end
    foreach (rivals[r.id][i]) begin
      if (!answered_at.exists(rivals[r.id][i].id) && merged_line_read(rivals[r.id][i])) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // Host responses
  task automatic check_response();
    read_t r;
    page_image p;
    longint done;
    int a;
    int latency;
    bit contended;

    if (!outstanding.exists(hrsp_tag)) begin
      fail($sformatf("response with tag %h, which no outstanding read has", hrsp_tag));
      return;
    end
    r = outstanding[hrsp_tag];
    outstanding.delete(hrsp_tag);
    responses++;
    answered_at[r.id] = now();
    answered_retry[r.id] = hrsp_retry;
    p = pages[r.page];

    // Merged-line reads of the slice unanswered at acceptance
    contended = r.behind_port;
    if (rivals.exists(r.id)) begin
      foreach (rivals[r.id][i]) begin
        if (!(answered_at.exists(rivals[r.id][i].id) && answered_at[rivals[r.id][i].id] <= r.accepted) && merged_line_read(rivals[r.id][i])) begin
          contended = 1;
        end
      end
      rivals.delete(r.id);
    end

    if (hrsp_retry) begin
      retries_seen++;
      if (hrsp_err || hrsp_data != '0) begin
        fail($sformatf("retry for tag %h carries err=%0d or nonzero data", hrsp_tag, hrsp_err));
      end
      if (!(page_finished_at.exists(r.page) && page_finished_at[r.page] <= r.accepted)) begin
        fail($sformatf("read of page %s line %0d (tag %h, accepted cycle %0d) answered with retry, but no frame of that page was complete then", hex_page(r.page), r.line, hrsp_tag, r.accepted));
      end
      return;
    end

    if (r.must_retry) begin
      fail($sformatf("read of retired page %s line %0d (tag %h, accepted cycle %0d) answered with data, expected hrsp_retry", hex_page(r.page), r.line, hrsp_tag, r.accepted));
    end
    if (p.line_err[r.line]) begin
      if (!hrsp_err) begin
        fail($sformatf("read of page %s (%s) line %0d (tag %h) expected hrsp_err, got data", hex_page(r.page), p.name, r.line, hrsp_tag));
      end
      return;
    end
    if (hrsp_err) begin
      fail($sformatf("read of page %s (%s) line %0d (tag %h) got hrsp_err, expected data", hex_page(r.page), p.name, r.line, hrsp_tag));
      return;
    end
    if (hrsp_data != p.line_bits(r.line)) begin
      for (int i = 0; i < 64; i++) begin
        if (hrsp_data[8 * i +: 8] != p.data[64 * r.line + i]) begin
          fail($sformatf("read of page %s (%s) line %0d (tag %h, accepted cycle %0d): byte %0d is %h, expected %h", hex_page(r.page), p.name, r.line, hrsp_tag, r.accepted, i, hrsp_data[8 * i +: 8], p.data[64 * r.line + i]));
          break;
        end
      end
      return;
    end

    // Latency figures
    done = line_done(r.page, r.line);
    if (done < 0 || !page_alloc.exists(r.page)) begin
      return;
    end
    a = page_alloc[r.page];
    if (r.accepted < done && !allocs[a].answered[r.line]) begin
      allocs[a].answered[r.line] = 1;
      if (r.accepted <= done - 8 && last_hrsp_low < done) begin
        latency = int'(now() - done);
        if (latency > info_drain) begin
          info_drain = latency;
        end
        if (!page_drain.exists(r.page) || latency > page_drain[r.page]) begin
          page_drain[r.page] = latency;
        end
        page_drain_lines[r.page] = page_drain_lines.exists(r.page) ? page_drain_lines[r.page] + 1 : 1;
        if (measure_drain) begin
          if (latency > fig_drain) begin
            fig_drain = latency;
          end
          if (latency > DRAIN_BOUND) begin
            fail($sformatf("line drain of page %s line %0d took %0d cycles (last byte written cycle %0d), bound %0d", hex_page(r.page), r.line, latency, done, DRAIN_BOUND));
          end
        end
      end
    end
    if (r.hit) begin
      hits_seen++;
      hits_contended += contended;
    end
    if (r.hit && !contended && last_hrsp_low < r.accepted && last_fw_low < r.accepted) begin
      hits_measured++;
      latency = int'(now() - r.accepted);
      if (latency > info_merged) begin
        info_merged = latency;
      end
      if (measure_merged) begin
        if (latency > fig_merged) begin
          fig_merged = latency;
        end
        if (latency > MERGED_BOUND) begin
          fail($sformatf("merged hit on page %s (%s) line %0d took %0d cycles (accepted cycle %0d), bound %0d", hex_page(r.page), p.name, r.line, latency, r.accepted, MERGED_BOUND));
        end
      end
    end
  endtask

  // Response-channel sink with hold checks
  logic held_hrsp = 0;
  logic [15:0] held_hrsp_tag;
  logic [511:0] held_hrsp_data;
  logic [1:0] held_hrsp_flags;

  always @(posedge clk) begin
    if (judging && !core_resetting && held_hrsp && (!hrsp_valid || hrsp_tag != held_hrsp_tag || hrsp_data != held_hrsp_data || {hrsp_err, hrsp_retry} != held_hrsp_flags)) begin
      fail("hrsp_* changed while hrsp_valid waited for hrsp_ready");
    end
    held_hrsp <= hrsp_valid && !hrsp_ready;
    held_hrsp_tag <= hrsp_tag;
    held_hrsp_data <= hrsp_data;
    held_hrsp_flags <= {hrsp_err, hrsp_retry};

    if (judging && hrsp_valid && hrsp_ready) begin
      check_response();
    end
    if (!hrsp_ready) begin
      last_hrsp_low = now();
    end
    hrsp_ready <= !hrsp_hold && !(hrsp_stalls && sink_stall.chance(45));
  end

  // Frame writes
  task automatic check_frame_write();
    int a;
    page_image p;
    longint page = fw_page;
    longint frame = fw_frame;

    frame_writes++;
    if (!pages.exists(page)) begin
      fail($sformatf("frame write for page %s, which no read asked for", hex_page(page)));
      return;
    end
    p = pages[page];

    if (!frame_alloc.exists(frame)) begin
      if (!page_alloc.exists(page) || allocs[page_alloc[page]].has_frame || allocs[page_alloc[page]].done) begin
        fail($sformatf("frame write to new frame %h for page %s, which has no fetch waiting for a frame", fw_frame, hex_page(page)));
        return;
      end
      a = page_alloc[page];
      if (a >= pushed.size()) begin
        fail($sformatf("page %s writes frame %h, but only %0d frames were pushed for %0d pages", hex_page(page), fw_frame, pushed.size(), a + 1));
      end else if (pushed[a] != fw_frame) begin
        fail($sformatf("page %s writes frame %h, expected frame %h from the free list", hex_page(page), fw_frame, pushed[a]));
      end
      allocs[a].has_frame = 1;
      allocs[a].frame = fw_frame;
      frame_alloc[frame] = a;
    end
    a = frame_alloc[frame];

    if (allocs[a].page != page) begin
      fail($sformatf("frame %h written with page %s, its page is %s", fw_frame, hex_page(page), hex_page(allocs[a].page)));
    end
    if (allocs[a].done) begin
      fail($sformatf("frame %h written after its 64 lines", fw_frame));
      return;
    end
    if (allocs[a].lines[fw_line]) begin
      fail($sformatf("frame %h line %0d written twice", fw_frame, fw_line));
    end
    allocs[a].lines[fw_line] = 1;
    allocs[a].count++;

    if (p.line_err[fw_line]) begin
      if (!fw_err) begin
        fail($sformatf("frame write of page %s (%s) line %0d expected fw_err", hex_page(page), p.name, fw_line));
      end
    end else if (fw_err) begin
      fail($sformatf("frame write of page %s (%s) line %0d has fw_err, expected data", hex_page(page), p.name, fw_line));
    end else if (fw_data != p.line_bits(fw_line)) begin
      for (int i = 0; i < 64; i++) begin
        if (fw_data[8 * i +: 8] != p.data[64 * fw_line + i]) begin
          fail($sformatf("frame write of page %s (%s) line %0d: byte %0d is %h, expected %h", hex_page(page), p.name, fw_line, i, fw_data[8 * i +: 8], p.data[64 * fw_line + i]));
          break;
        end
      end
    end
    if (fw_last != (allocs[a].count == 64)) begin
      fail($sformatf("frame write %0d of page %s has fw_last=%0d", allocs[a].count, hex_page(page), fw_last));
    end

    if (allocs[a].count == 64) begin
      allocs[a].done = 1;
      allocs[a].finished = now();
      page_finished_at[page] = now();
      waited_lines.delete(page);
      pages_finished++;
      page_decode_figure(a, p);
    end
  endtask

  // Page decode per slice: first to last window write of the page, both included
  function automatic void page_decode_figure(input int a, page_image p);
    int worst = 0;
    int span;
    int slot = allocs[a].slot;
    if (slot_alloc[slot] != a) begin
      return;
    end
    for (int s = 0; s < 4; s++) begin
      if (dpe_probe::slot_first[s][slot] >= 0) begin
        span = int'(dpe_probe::slot_last[s][slot] - dpe_probe::slot_first[s][slot] + 1);
        if (span > worst) begin
          worst = span;
        end
      end
    end
    if (!(measure_decode && p.figure_page) && !(measure_literal && p.literal_figure_page)) begin
      return;
    end
    $display("page %s (%s) decoded in %0d cycles per slice", hex_page(allocs[a].page), p.name, worst);
    if (worst == 0) begin
      fail($sformatf("no window write seen for page %s", hex_page(allocs[a].page)));
      return;
    end

    // Literal-heavy pages have no bound
    if (p.literal_figure_page) begin
      if (worst > fig_literal) begin
        fig_literal = worst;
      end
      return;
    end

    if (worst > fig_decode) begin
      fig_decode = worst;
    end
    if (worst > DECODE_BOUND) begin
      fail($sformatf("page %s (%s) took %0d cycles per slice, bound %0d", hex_page(allocs[a].page), p.name, worst, DECODE_BOUND));
    end
  endfunction

  logic held_fw = 0;
  logic [31:0] held_fw_frame;
  logic [33:0] held_fw_page;
  logic [5:0] held_fw_line;
  logic [511:0] held_fw_data;
  logic [1:0] held_fw_flags;

  always @(posedge clk) begin
    if (judging && !core_resetting && held_fw && (!fw_valid || fw_frame != held_fw_frame || fw_page != held_fw_page || fw_line != held_fw_line || fw_data != held_fw_data || {fw_last, fw_err} != held_fw_flags)) begin
      fail("fw_* changed while fw_valid waited for fw_ready");
    end
    held_fw <= fw_valid && !fw_ready;
    held_fw_frame <= fw_frame;
    held_fw_page <= fw_page;
    held_fw_line <= fw_line;
    held_fw_data <= fw_data;
    held_fw_flags <= {fw_last, fw_err};

    if (judging && fw_valid && fw_ready) begin
      check_frame_write();
      if (fw_budget > 0) begin
        fw_budget--;
      end
    end
    if (!fw_ready) begin
      last_fw_low = now();
    end
    fw_ready <= fw_budget != 0 && !(fw_stalls && sink_stall.chance(35));
  end

  // Fetch requests mark allocations
  logic held_req = 0;
  logic [46:0] held_req_fields;

  task automatic note_fetch(input longint page, input int slot);
    alloc_t n;
    int old;
    if (slot_alloc[slot] >= 0 && allocs[slot_alloc[slot]].page == page) begin
      return;
    end
    old = slot_alloc[slot];
    if (old >= 0) begin
      if (!allocs[old].done) begin
        fail($sformatf("slot %0d fetches page %s while page %s in it has written %0d of 64 lines", slot, hex_page(page), hex_page(allocs[old].page), allocs[old].count));
      end else begin
        foreach (outstanding[t]) begin
          if (outstanding[t].page == allocs[old].page && outstanding[t].accepted <= allocs[old].finished - 4) begin
            fail($sformatf("slot %0d taken by page %s while read tag %h of its previous page %s (accepted cycle %0d) is unanswered", slot, hex_page(page), t, hex_page(allocs[old].page), outstanding[t].accepted));
          end
        end
      end
    end
    if (page_alloc.exists(page) && !allocs[page_alloc[page]].done) begin
      fail($sformatf("page %s fetched into slot %0d while it is in flight in slot %0d", hex_page(page), slot, allocs[page_alloc[page]].slot));
    end
    n.page = page;
    n.slot = slot;
    n.started = now();
    n.finished = 0;
    n.done = 0;
    n.has_frame = 0;
    n.frame = '0;
    n.lines = '0;
    n.count = 0;
    foreach (n.answered[l]) begin
      n.answered[l] = 0;
    end
    foreach (n.fetched[b]) begin
      n.fetched[b] = 0;
    end
    allocs.push_back(n);
    slot_alloc[slot] = allocs.size() - 1;
    page_alloc[page] = allocs.size() - 1;
    dpe_probe::clear_slot(slot);
  endtask

  function automatic bit fetch_complete(input int a);
    page_image p = pages[allocs[a].page];
    for (int s = 0; s < 8; s++) begin
      if (allocs[a].fetched[s] < p.beats(s)) begin
        return 0;
      end
    end
    return 1;
  endfunction

  // Beats of a sub-block are asked for in order from beat 0 and never past its last, under the page and slot of
  // the read that needs them. A slot may retire and take a new page while beats of its old page are still owed,
  // so a request for a page whose fetch in that slot is unfinished continues that fetch.
  task automatic note_request(input longint page, input int slot, input int sub, input int beat, input int count);
    int a;
    if (!pages.exists(page)) begin
      return;
    end
    if (page_alloc.exists(page) && allocs[page_alloc[page]].slot == slot && !fetch_complete(page_alloc[page])) begin
      a = page_alloc[page];
    end else begin
      note_fetch(page, slot);
      a = slot_alloc[slot];
    end
    if (beat != allocs[a].fetched[sub]) begin
      fail($sformatf("request for page %s slot %0d sub-block %0d beat %0d, but %0d beats of that fetch were asked for: beats go in order from beat 0", hex_page(page), slot, sub, beat, allocs[a].fetched[sub]));
    end else if (beat >= pages[page].beats(sub)) begin
      fail($sformatf("request for page %s slot %0d sub-block %0d beat %0d, past its last beat %0d", hex_page(page), slot, sub, beat, pages[page].beats(sub) - 1));
    end else begin
      allocs[a].fetched[sub] = (beat + count < pages[page].beats(sub)) ? beat + count : pages[page].beats(sub);
    end
  endtask

  // The remaining beats of a sub-block are fetched after a decode error in it
  function automatic void check_fetched(input longint page, input int sub, input string what);
    int a;
    if (!page_alloc.exists(page)) begin
      fail($sformatf("%s: page %s was never fetched", what, hex_page(page)));
      return;
    end
    a = page_alloc[page];
    if (allocs[a].fetched[sub] != pages[page].beats(sub)) begin
      fail($sformatf("%s: %0d of the %0d beats of page %s sub-block %0d were asked for", what, allocs[a].fetched[sub], pages[page].beats(sub), hex_page(page), sub));
    end
  endfunction

  always @(posedge clk) begin
    if (judging && !core_resetting && held_req && (!cpg_req_valid || {cpg_req_page, cpg_req_slot, cpg_req_sub, cpg_req_beat, cpg_req_count} != held_req_fields)) begin
      fail("cpg_req_* changed while cpg_req_valid waited for cpg_req_ready");
    end
    held_req <= cpg_req_valid && !cpg_req_ready;
    held_req_fields <= {cpg_req_page, cpg_req_slot, cpg_req_sub, cpg_req_beat, cpg_req_count};
    if (judging && rst_n && cpg_req_valid && cpg_req_ready) begin
      note_request(cpg_req_page, cpg_req_slot, cpg_req_sub, cpg_req_beat, cpg_req_count);
    end
  end

  // Ports accept nothing while their domain is in reset
  always @(posedge clk) begin
    if (judging && !rst_n && core_reset_fall >= 0 && now() >= core_reset_fall + 6) begin
      if (hreq_ready || hrsp_valid || fw_valid || cpg_req_valid || cpg_rd_ready) begin
        fail($sformatf("core port active in core reset: hreq_ready=%0d hrsp_valid=%0d fw_valid=%0d cpg_req_valid=%0d cpg_rd_ready=%0d", hreq_ready, hrsp_valid, fw_valid, cpg_req_valid, cpg_rd_ready));
      end
    end
    if (judging && !ctl_rst_n && ctl_reset_fall >= 0 && now() >= ctl_reset_fall + 10) begin
      if (axil_awready || axil_wready || axil_arready || axil_bvalid || axil_rvalid) begin
        fail("AXI4-Lite port active in control reset");
      end
    end
  end

  // Port trace for debugging, +trace=FIRST:LAST in bench cycles
  longint trace_first = -1;
  longint trace_last = -1;

  initial begin
    string range;
    if ($value$plusargs("trace=%s", range)) begin
      void'($sscanf(range, "%d:%d", trace_first, trace_last));
    end
  end

  always @(posedge clk) begin
    if (now() >= trace_first && now() <= trace_last) begin
      $display("trace %0d rst %0d%0d hreq %0d%0d %h hrsp %0d%0d %h e%0d r%0d fw %0d%0d %h/%0d req %0d%0d s%0d b%0d rd %0d%0d aw %0d%0d w %0d%0d b %0d%0d ar %0d%0d r %0d%0d", now(), rst_n, ctl_rst_n,
        hreq_valid, hreq_ready, hreq_tag, hrsp_valid, hrsp_ready, hrsp_tag, hrsp_err, hrsp_retry, fw_valid, fw_ready, fw_frame, fw_line,
        cpg_req_valid, cpg_req_ready, cpg_req_slot, cpg_req_sub, cpg_rd_valid, cpg_rd_ready,
        axil_awvalid, axil_awready, axil_wvalid, axil_wready, axil_bvalid, axil_bready, axil_arvalid, axil_arready, axil_rvalid, axil_rready);
    end
  end

  // Watchdog
  longint watchdog_cycles = 200000;

  always @(posedge clk) begin
    if (now() > watchdog_cycles) begin
      fail($sformatf("watchdog: run %s still going after %0d cycles", test_name, watchdog_cycles));
      finish_run();
    end
  end

  // AXI4-Lite access, one at a time
  task automatic axil_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe, output logic [2:0] response);
    logic [31:0] unused;
    wait (!axil_lock);
    axil_lock = 1;
    u_axil.access(1, address, data, strobe, unused, response);
    axil_lock = 0;
  endtask

  task automatic axil_read(input logic [11:0] address, output logic [31:0] data, output logic [2:0] response);
    wait (!axil_lock);
    axil_lock = 1;
    u_axil.access(0, address, '0, '0, data, response);
    axil_lock = 0;
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [2:0] response, input logic [31:0] value, input logic [31:0] mask, input string what);
    logic [31:0] data;
    logic [2:0] got;
    axil_read(address, data, got);
    if (got != response) begin
      fail($sformatf("%s: read of %h answered %0d, expected %0d", what, address, got, response));
    end else if (response == OKAY && (data & mask) != (value & mask)) begin
      fail($sformatf("%s: read of %h gave %h, expected %h under mask %h", what, address, data, value, mask));
    end
  endtask

  task automatic push_frame(output logic [2:0] response);
    logic [31:0] frame = next_frame;
    next_frame++;
    axil_write(REG_FREE_PUSH, frame, 4'hf, response);
    if (response == OKAY) begin
      pushed.push_back(frame);
    end
  endtask

  task automatic push_frames(input int count);
    logic [2:0] response;
    for (int i = 0; i < count; i++) begin
      push_frame(response);
      if (response != OKAY) begin
        fail($sformatf("FREE_PUSH answered %0d, expected OKAY", response));
      end
    end
  endtask

  // Keeps the free list stocked while a run allocates pages
  initial begin
    forever begin
      @(posedge clk);
      if (feed_frames && rst_n && pushed.size() - allocs.size() < 24) begin
        push_frames(16);
      end
    end
  end

  task automatic cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // Power-up: both resets together, released on a ctl_clk edge
  task automatic start_up(input int frames);
    rst_n <= 0;
    ctl_rst_n <= 0;
    clear_bench_after_reset();
    core_reset_fall = 0;
    ctl_reset_fall = 0;
    cycles(12);
    judging = 1;
    u_memory.judging = 1;
    u_axil.judging = 1;
    cycles(12);
    while (!ctl_clk) @(posedge clk);
    rst_n <= 1;
    ctl_rst_n <= 1;
    cycles(16);
    push_frames(frames);
  endtask

  // Core reset alone; the memory and the host are reset with the core
  task automatic core_reset_assert();
    while (ctl_clk) @(posedge clk);
    @(posedge clk);
    rst_n <= 0;
    core_reset_fall = now();
    core_resetting = 1;
    cycles(6);
    clear_bench_after_reset();
  endtask

  // A refill is posted half a ctl_clk cycle ahead, so the master drives it from the release edge on
  task automatic release_core_with_push(output logic [2:0] response);
    logic [2:0] result = 3'b111;
    bit done = 0;
    while (ctl_clk) @(posedge clk);
    fork
      begin
        push_frame(result);
        done = 1;
      end
    join_none
    @(posedge clk);
    rst_n <= 1;
    core_resetting = 0;
    wait (done);
    response = result;
  endtask

  task automatic release_control_with_read();
    bit done = 0;
    while (ctl_clk) @(posedge clk);
    fork
      begin
        expect_read(REG_ID, OKAY, ID_VALUE, 32'hffff_ffff, "ID in the first control cycle after control reset");
        done = 1;
      end
    join_none
    @(posedge clk);
    ctl_rst_n <= 1;
    wait (done);
  endtask

  function automatic bit bench_idle();
    if (host_queue.size() > 0 || presenting || outstanding.size() > 0 || !u_memory.idle()) begin
      return 0;
    end
    foreach (allocs[a]) begin
      if (!allocs[a].done) begin
        return 0;
      end
    end
    return 1;
  endfunction

  task automatic wait_idle(input int limit, input string what);
    int waited = 0;
    while (!bench_idle()) begin
      @(posedge clk);
      if (++waited > limit) begin
        fail($sformatf("%s: not finished after %0d cycles: %0d reads queued, %0d unanswered, memory idle %0d", what, limit, host_queue.size() + presenting, outstanding.size(), u_memory.idle()));
        foreach (outstanding[t]) begin
          $display("  unanswered tag %h page %s line %0d accepted cycle %0d", t, hex_page(outstanding[t].page), outstanding[t].line, outstanding[t].accepted);
          break;
        end
        foreach (allocs[a]) begin
          if (!allocs[a].done) begin
            $display("  page %s in slot %0d has %0d of 64 frame writes, %0d lines in the window", hex_page(allocs[a].page), allocs[a].slot, allocs[a].count, lines_done(allocs[a].page));
          end
        end
        u_memory.show();
        host_queue.delete();
        return;
      end
    end
  endtask

  task automatic wait_accepted(input int id, input int limit, input string what);
    int waited = 0;
    while (!accepted_at.exists(id)) begin
      @(posedge clk);
      if (++waited > limit) begin
        fail($sformatf("%s: read not accepted after %0d cycles", what, limit));
        return;
      end
    end
  endtask

  task automatic wait_answered(input int id, input int limit, input string what);
    int waited = 0;
    while (!answered_at.exists(id)) begin
      @(posedge clk);
      if (++waited > limit) begin
        fail($sformatf("%s: read not answered after %0d cycles", what, limit));
        return;
      end
    end
  endtask

  task automatic wait_lines(input longint page, input int count, input int limit, input string what);
    int waited = 0;
    while (lines_done(page) < count) begin
      @(posedge clk);
      if (++waited > limit) begin
        fail($sformatf("%s: page %s has %0d lines in the window, waited for %0d", what, hex_page(page), lines_done(page), count));
        return;
      end
    end
  endtask

  function automatic int frame_count(input longint page);
    if (!page_alloc.exists(page)) begin
      return 0;
    end
    return allocs[page_alloc[page]].count;
  endfunction

  task automatic wait_frame_writes(input longint page, input int count, input int limit, input string what);
    int waited = 0;
    while (frame_count(page) < count) begin
      @(posedge clk);
      if (++waited > limit) begin
        fail($sformatf("%s: page %s has %0d frame writes, waited for %0d", what, hex_page(page), frame_count(page), count));
        return;
      end
    end
  endtask

  function automatic void new_page(input longint page, page_image p);
    pages[page] = p;
  endfunction

  // Runs
  // Sustained traffic, every port ready
  task automatic run_workload();
    longint base = 34'h0_0010_0000;
    int count = 96;
    longint elapsed;

    u_memory.latency_min = 6;
    u_memory.latency_max = 14;
    measure_drain = 1;
    measure_merged = 1;
    start_up(64);
    feed_frames = 1;
    for (int i = 0; i < count; i++) begin
      new_page(base + i, make_mixed($sformatf("workload %0d", i)));
    end

    for (int i = 0; i < count; i++) begin
      void'(request(base + i, rnd_range(0, 63)));
      repeat (rnd_range(1, 3)) begin
        void'(request(base + i, rnd_range(0, 63)));
      end
      if (i > 0) begin
        repeat (2) begin
          void'(request(base + i - 1, rnd_range(0, 63)));
        end
      end
      if (i >= 3 && rnd_range(0, 3) == 0) begin
        void'(request(base + i - 3, rnd_range(0, 63)));
      end
    end
    wait_idle(150000, "workload");
    feed_frames = 0;

    elapsed = now() - first_accept;
    $display("workload: %0d pages in %0d cycles, %0.2f cycles per page, worst line drain %0d, worst merged hit %0d", pages_finished, elapsed, real'(elapsed) / real'(pages_finished > 0 ? pages_finished : 1), info_drain, info_merged);
    $display("FIGURE cycles %0d", elapsed);
  endtask

  // Zero and repeated-pattern pages behind a 100-cycle memory
  task automatic run_long_match();
    page_image zero = make_uniform("zero page", STYLE_ZERO);
    page_image pattern = make_uniform("pattern page", STYLE_PATTERN);
    page_image pattern2 = make_uniform("pattern page", STYLE_PATTERN);
    page_image literal = make_uniform("literal page", STYLE_LITERAL);
    longint base = 34'h0_0020_0000;
    int faults [5] = '{0, 40, 63, 17, 8};
    page_image order [5];

    zero.figure_page = 1;
    pattern.figure_page = 1;
    pattern2.figure_page = 1;
    order = '{zero, pattern, zero, pattern2, literal};
    u_memory.latency_min = 100;
    u_memory.latency_max = 100;
    measure_decode = 1;
    measure_drain = 1;
    start_up(16);

    for (int i = 0; i < 5; i++) begin
      new_page(base + i, order[i]);
      void'(request(base + i, faults[i]));
      wait_idle(5000, $sformatf("long-match page %0d", i));
    end
  endtask

  // The standard-encoder text case, from the folder that +cases names
  function automatic page_image text_case();
    string directory = "tests/cases";
    page_image text;

    void'($value$plusargs("cases=%s", directory));
    text = load_case(directory, "text");
    if (text == null) begin
      fail($sformatf("case text is missing or malformed in %s", directory));
    end
    return text;
  endfunction

  // The standard-encoder text case behind the long-match run's 100-cycle memory. It is mostly literals and short
  // matches, so each slice waits a memory round trip for every beat. One read a page keeps merged hits out of the decode.
  task automatic run_literal_page();
    longint base = 34'h0_00d0_0000;
    int faults [2] = '{0, 40};
    page_image text;

    text = text_case();
    if (text == null) begin
      return;
    end
    text.literal_figure_page = 1;
    u_memory.latency_min = 100;
    u_memory.latency_max = 100;
    measure_literal = 1;
    start_up(16);

    for (int i = 0; i < 2; i++) begin
      new_page(base + i, text);
      void'(request(base + i, faults[i]));
      wait_idle(20000, $sformatf("literal-heavy page %0d", i));
    end
  endtask

  // A page's lines in a random order, one read offered each cycle from the faulting read on, and extra reads of
  // random lines at random places after the faulting read
  task automatic drain_shuffled(page_image content, input longint page, input int extra);
    int order [$];
    int pick;
    int swap;

    for (int line = 0; line < 64; line++) begin
      order.push_back(line);
    end
    for (int i = 63; i > 0; i--) begin
      pick = rnd_range(0, i);
      swap = order[i];
      order[i] = order[pick];
      order[pick] = swap;
    end
    repeat (extra) begin
      order.insert(rnd_range(1, order.size()), rnd_range(0, 63));
    end

    new_page(page, content);
    foreach (order[i]) begin
      void'(request(page, order[i]));
    end
    wait_idle(20000, $sformatf("drain, %s in a random order", content.name));
    $display("drain: page %s (%s) from line %0d, %0d reads, worst line drain %0d over %0d lines", hex_page(page), content.name, order[0], order.size(), page_drain.exists(page) ? page_drain[page] : -1, page_drain_lines.exists(page) ? page_drain_lines[page] : 0);
  endtask

  // Lines with their slices and completion cycles
  function automatic string line_list(input int order [$], input int lines [4], input longint done [4]);
    string text = "";
    foreach (order[i]) begin
      text = {text, (i > 0) ? ", " : "", $sformatf("line %0d (slice %0d, cycle %0d)", lines[order[i]], order[i], done[order[i]])};
    end
    return text;
  endfunction

  // Leading sequences on the first half only, which each slice decodes after the faulting line's half
  function automatic page_image make_held_page(input string label, input int lead [4]);
    page_image p = new(label);
    for (int s = 0; s < 8; s++) begin
      sub_encoder e = new();
      page_builder::encode_led(e, (s < 4) ? lead[s] : 0);
      store_sub(p, s, e);
    end
    expect_page(p);
    return p;
  endfunction

  // Held decode lines leave in the order in which they completed, lines of one cycle in slice order. A line that
  // finds the response register free is not held, so the faulting read of a line in the second half fills it while
  // hrsp_ready is low. The slices decode that half first, so the lines of the waiting reads on lines 0, 8, 16 and 24
  // come later and are all held. Leading sequences line them up so that each slice completes in its window, counted
  // in cycles from the cycle T in which the arrangement's pair completes. The response channel opens only after the
  // frame-write register has taken all four, since a held line already written goes ahead of one that is not.
  // Every slice starts with two leading sequences, because the first two move its line by several cycles and each
  // later one by about a cycle.
  task automatic held_lines_arranged(input string arrangement, input int fault_line, input int earliest [4], input int latest [4], inout longint page);
    string what = $sformatf("held lines in completion order, %s", arrangement);
    int lines [4] = '{0, 8, 16, 24};
    int lead [4] = '{2, 2, 2, 2};
    int ids [4];
    longint done [4];
    longint fault_done;
    longint first_done;
    longint target;
    int expected [$];
    int answered [$];
    int position;
    int waited;
    bit written;
    bit lined_up = 0;

    for (int attempt = 0; attempt < 12 && !lined_up; attempt++) begin
      page++;
      new_page(page, make_held_page($sformatf("held lines page %0d", attempt), lead));
      hrsp_hold = 1;
      void'(request(page, fault_line));
      foreach (lines[s]) begin
        ids[s] = request(page, lines[s]);
      end

      // All four lines written
      written = 0;
      for (waited = 0; !written && waited < 1000; waited++) begin
        @(posedge clk);
        if (page_alloc.exists(page)) begin
          written = 1;
          foreach (lines[s]) begin
            written &= allocs[page_alloc[page]].lines[lines[s]];
          end
        end
      end
      if (!written) begin
        fail($sformatf("%s: lines 0, 8, 16 and 24 of page %s not all written after %0d cycles with hrsp_ready low", what, hex_page(page), waited));
      end
      cycles(2);
      hrsp_hold = 0;
      wait_idle(5000, what);

      fault_done = line_done(page, fault_line);
      first_done = -1;
      foreach (lines[s]) begin
        done[s] = line_done(page, lines[s]);
        if (first_done < 0 || done[s] < first_done) begin
          first_done = done[s];
        end
      end
      $display("%s, attempt %0d: leading sequences %0d %0d %0d %0d, line %0d completes in cycle %0d, lines 0 8 16 24 in cycles %0d %0d %0d %0d", what, attempt, lead[0], lead[1], lead[2], lead[3], fault_line, fault_done, done[0], done[1], done[2], done[3]);
      if (fault_done < 0 || done[0] < 0 || done[1] < 0 || done[2] < 0 || done[3] < 0) begin
        fail($sformatf("%s: lines of page %s never reached the window", what, hex_page(page)));
        return;
      end
      foreach (lines[s]) begin
        if (!accepted_at.exists(ids[s]) || !answered_at.exists(ids[s])) begin
          fail($sformatf("%s: read of line %0d of page %s not accepted or not answered", what, lines[s], hex_page(page)));
          return;
        end
        if (accepted_at[ids[s]] > done[s] - 8) begin
          fail($sformatf("%s: read of line %0d accepted in cycle %0d, less than 8 cycles before its line completed in cycle %0d", what, lines[s], accepted_at[ids[s]], done[s]));
        end
      end

      // Completion order against response order, when the faulting line had the response register first
      expected.delete();
      answered.delete();
      foreach (lines[s]) begin
        position = 0;
        while (position < expected.size() && done[expected[position]] <= done[s]) begin
          position++;
        end
        expected.insert(position, s);
        position = 0;
        while (position < answered.size() && answered_at[ids[answered[position]]] < answered_at[ids[s]]) begin
          position++;
        end
        answered.insert(position, s);
      end
      if (fault_done < first_done) begin
        $display("%s, attempt %0d: answered %s", what, attempt, line_list(answered, lines, done));
        if (answered != expected) begin
          fail($sformatf("%s: held lines of page %s answered as %s, but they completed as %s", what, hex_page(page), line_list(answered, lines, done), line_list(expected, lines, done)));
        end
      end

      // Each slice in its window after T
      target = 0;
      foreach (lines[s]) begin
        if (done[s] - latest[s] > target) begin
          target = done[s] - latest[s];
        end
      end
      lined_up = fault_done < first_done;
      foreach (lines[s]) begin
        if (done[s] < target + earliest[s]) begin
          lead[s]++;
          lined_up = 0;
        end
      end
    end
    if (!lined_up) begin
      fail($sformatf("%s: lines 0, 8, 16 and 24 could not be lined up in 12 attempts", what));
    end
  endtask

  // Two lines that complete in one cycle are ordered by slice index alone. If that pair were taken as unordered,
  // the lowest held slice would go first, so each arrangement puts a lower slice one or two cycles behind its pair.
  // A pair with slice 0 needs no arrangement, because slice 0 goes first either way. The slices complete their
  // first lines in turn from the faulting line's slice, so each arrangement faults in the slice that needs the
  // fewest leading sequences.
  task automatic held_lines_in_order(input longint base);
    longint page = base;

    u_memory.latency_min = 20;
    u_memory.latency_max = 20;

    // Windows in cycles after T, earliest and latest, by slice
    held_lines_arranged("slices 2 and 3 together", 48, '{1, 1, 0, 0}, '{2, 2, 0, 0}, page);
    held_lines_arranged("slices 1 and 2 together", 40, '{1, 0, 0, 1}, '{2, 0, 0, 3}, page);
    held_lines_arranged("slices 1 and 3 together", 40, '{1, 0, -2, 0}, '{2, 0, -1, 0}, page);
  endtask

  // Waiting reads on lines 0, 8, 16 and 24, lined up to complete in one cycle. The slices start a cycle
  // apart, so the earlier slices get short sequences ahead of their first line until the four lines meet.
  // Then first waiting reads held in the read queue behind merged-line reads, and every line of a page owing a
  // response, in random orders that bring lines of several slices close together.
  // Zero, pattern and text pages, each line read once and 16 lines twice, behind a memory of 2 to 16 cycles
  task automatic shuffled_rounds(input int rounds, page_image zero, page_image text, inout longint page);
    u_memory.latency_min = 2;
    u_memory.latency_max = 16;
    for (int i = 0; i < rounds; i++) begin
      drain_shuffled(zero, page++, 16);
      drain_shuffled(make_uniform("pattern page", STYLE_PATTERN), page++, 16);
      drain_shuffled(text, page++, 16);
    end
  endtask

  // Decode lines of several slices that complete together with merged lines are rare, so this run reads 1,500
  // pages and runs past the default watchdog. It runs in make sim only, since the sign-off bench also runs every
  // mutant and netlist.
  task automatic run_drain_stress();
    longint page = 34'h0_0040_0000;
    page_image zero = make_uniform("zero page", STYLE_ZERO);
    page_image text;

    measure_drain = 1;
    watchdog_cycles = 1000000;
    start_up(64);
    feed_frames = 1;
    text = text_case();
    if (text == null) begin
      return;
    end
    shuffled_rounds(500, zero, text, page);
    feed_frames = 0;
  endtask

  task automatic run_drain();
    longint base = 34'h0_0030_0000;
    int lead [4] = '{0, 0, 0, 0};
    longint done [4];
    longint latest;
    bit aligned = 0;
    int together = 0;
    longint page;
    page_image zero = make_uniform("zero page", STYLE_ZERO);
    page_image text;

    u_memory.latency_min = 20;
    u_memory.latency_max = 20;
    measure_drain = 1;
    start_up(64);
    feed_frames = 1;

    for (int attempt = 0; attempt < 40 && together < 3; attempt++) begin
      page = base + attempt;
      new_page(page, make_led($sformatf("drain page %0d", attempt), lead));
      for (int s = 0; s < 4; s++) begin
        void'(request(page, 8 * s));
      end
      wait_idle(5000, "drain page");
      latest = 0;
      for (int s = 0; s < 4; s++) begin
        done[s] = line_done(page, 8 * s);
        if (done[s] > latest) begin
          latest = done[s];
        end
      end
      $display("drain attempt %0d: leading sequences %0d %0d %0d %0d, lines 0 8 16 24 complete in cycles %0d %0d %0d %0d", attempt, lead[0], lead[1], lead[2], lead[3], done[0], done[1], done[2], done[3]);
      if (done[0] < 0 || done[1] < 0 || done[2] < 0 || done[3] < 0) begin
        fail("drain page lines never reached the window");
        return;
      end
      aligned = done[0] == latest && done[1] == latest && done[2] == latest && done[3] == latest;
      together += aligned;
      for (int s = 0; s < 4; s++) begin
        lead[s] += (done[s] < latest) ? 1 : 0;
      end
    end
    if (together == 0) begin
      fail("lines 0, 8, 16 and 24 could not be made to complete in one cycle");
    end

    // Lookups behind merged-line reads
    u_memory.latency_min = 8;
    u_memory.latency_max = 8;
    lookup_behind_busy_port("lookup behind merged reads of another slice", base + 34'h400, 24, '{24, 25, 24}, 15, 5, -24, -12);
    lookup_behind_busy_port("lookup behind merged reads of its own slice", base + 34'h500, 24, '{24, 25, 24}, 31, 5, -24, -12);

    // Random orders on zero, pattern and text pages
    text = text_case();
    if (text == null) begin
      return;
    end
    page = base + 34'h1000;

    // Each line read once, behind a 120-cycle memory
    u_memory.latency_min = 120;
    u_memory.latency_max = 120;
    for (int i = 0; i < 4; i++) begin
      drain_shuffled(zero, page++, 0);
      drain_shuffled(make_uniform("pattern page", STYLE_PATTERN), page++, 0);
    end
    for (int i = 0; i < 8; i++) begin
      drain_shuffled(text, page++, 0);
    end

    // Some lines read twice, behind a memory of 2 to 16 cycles
    shuffled_rounds(16, zero, text, page);

    // Held lines in completion order
    held_lines_in_order(base + 34'h200);
    feed_frames = 0;
  endtask

  // Calibration page with the faulting read alone: cycles from its acceptance to the reference line's first and
  // last window writes, both -1 when the page did not complete
  task automatic calibrate(input string what, page_image content, input longint page, input int fault_line, input int reference_line, output longint to_first, output longint to_done);
    int fault_id;

    to_first = -1;
    to_done = -1;
    new_page(page, content);
    fault_id = request(page, fault_line);
    wait_idle(5000, {what, " calibration"});
    if (!accepted_at.exists(fault_id) || line_first(page, reference_line) < 0 || line_done(page, reference_line) < 0) begin
      fail({what, ": calibration page did not complete"});
      return;
    end
    to_first = line_first(page, reference_line) - accepted_at[fault_id];
    to_done = line_done(page, reference_line) - accepted_at[fault_id];
  endtask

  // A fresh page faulted on one line, then reads of the given lines spaced by a number of cycles from a cycle
  // counted from the faulting read's acceptance. The ids are the faulting read's and then the given reads', and
  // none come back when the faulting read was not taken.
  task automatic reads_after_fault(input string what, page_image content, input longint page, input int fault_line, input longint offset, input int lines [$], input int spacing, output int ids [$]);
    int fault_id;

    ids.delete();
    new_page(page, content);
    fault_id = request(page, fault_line);
    wait_accepted(fault_id, 2000, what);
    if (!accepted_at.exists(fault_id)) begin
      return;
    end
    ids.push_back(fault_id);
    foreach (lines[i]) begin
      ids.push_back(request(page, lines[i], accepted_at[fault_id] + offset + spacing * i));
    end
  endtask

  // Reads to one line at a range of cycle offsets, one fresh page per offset. Offsets count from the
  // reference line's first window write (from_first) or from its last byte, and are checked as reached.
  task automatic sweep(input string what, page_image content, input longint base, input int fault_line, input int reference_line, input int target_line, input bit from_first, input int low, input int high_after_done, input bit second_read, input bit predicted = 0);
    longint mark;
    longint delta;
    longint to_first;
    longint to_done;
    longint page;
    int targets [$] = second_read ? '{target_line, target_line} : '{target_line};
    int ids [$];
    int fault_id;
    int target_id;
    int second_id;
    int high;
    int achieved;
    int serial = 0;
    bit covered [int];

    calibrate(what, content, base + serial++, fault_line, reference_line, to_first, to_done);
    if (to_done < 0) begin
      return;
    end
    delta = from_first ? to_first : to_done;
    high = from_first ? int'(to_done - to_first) + high_after_done : high_after_done;
    $display("%s: line %0d written from cycle %0d to %0d after the fault read, offsets %0d to %0d", what, reference_line, to_first, to_done, low, high);

    for (int k = low; k <= high; k++) begin
      for (int attempt = 0; attempt < 3 && !covered.exists(k); attempt++) begin
        page = base + serial++;
        reads_after_fault(what, content, page, fault_line, delta + k - 1, targets, 2, ids);
        if (ids.size() == 0) begin
          return;
        end
        fault_id = ids[0];
        target_id = ids[1];
        second_id = second_read ? ids[2] : -1;
        wait_idle(5000, what);
        mark = from_first ? line_first(page, reference_line) : line_done(page, reference_line);

        // A merged hit stalls its slice, so it can move the reference line; offsets then count from the prediction
        if (predicted) begin
          mark = accepted_at[fault_id] + delta;
        end
        if (mark < 0 || !accepted_at.exists(target_id)) begin
          fail($sformatf("%s: offset %0d page did not complete", what, k));
          return;
        end
        achieved = int'(accepted_at[target_id] - mark);
        covered[achieved] = 1;
        if (second_read && accepted_at.exists(second_id)) begin
          covered[int'(accepted_at[second_id] - mark)] = 1;
        end
        if (achieved != k) begin
          $display("%s: aimed at offset %0d, reached %0d", what, k, achieved);
          delta += k - achieved;
        end
      end
      if (!covered.exists(k)) begin
        fail($sformatf("%s: no read was accepted at offset %0d", what, k));
      end
    end
  endtask

  // Merged hits to several slices in consecutive cycles, at a range of cycle offsets from the last byte of a
  // decode line in the first one's slice, one fresh page per offset while all four slices decode
  task automatic merged_beside_lines(input string what, page_image content, input longint base, input int fault_line, input int reference_line, input int targets [$], input int low, input int high);
    longint to_first;
    longint delta;
    int ids [$];

    calibrate(what, content, base, fault_line, reference_line, to_first, delta);
    if (delta < 0) begin
      return;
    end

    for (int k = low; k <= high; k++) begin
      reads_after_fault(what, content, base + 1 + k - low, fault_line, delta + k - 1, targets, 1, ids);
      if (ids.size() == 0) begin
        return;
      end
      wait_idle(5000, what);
    end
  endtask

  // Merged-line reads on decoded lines of one slice, sent back to back so that the last waits for the slice's hit_
  // port, and behind them a read of a line still decoding. Lookups go in order, so that read is looked up late and
  // can find its line already complete. The late lookup matters only within a cycle or two of the line's last byte,
  // so leading sequences in the target line's slice move that line against the other slices' lines, and for each
  // lead the busy reads start at a range of offsets from the target line's expected last byte, one fresh page per
  // offset. The line-drain figure judges the target read wherever it was accepted at least 8 cycles before that byte.
  task automatic lookup_behind_busy_port(input string what, input longint base, input int fault_line, input int busy [$], input int target_line, input int leads, input int low, input int high);
    page_image content;
    int lead [4];
    longint to_first;
    longint delta;
    longint page = base;
    longint done;
    int lines [$] = busy;
    int ids [$];
    int measured = 0;
    bit all_merged;

    lines.push_back(target_line);
    for (int extra = 0; extra <= leads; extra++) begin
      lead = '{0, 0, 0, 0};
      lead[slice_of(target_line)] = extra;
      content = make_led($sformatf("lookup page, %0d leading sequences in slice %0d", extra, slice_of(target_line)), lead);
      calibrate(what, content, page++, fault_line, target_line, to_first, delta);
      if (delta < 0) begin
        return;
      end

      for (int k = low; k <= high; k++) begin
        reads_after_fault(what, content, page, fault_line, delta + k, lines, 1, ids);
        if (ids.size() == 0) begin
          return;
        end
        wait_idle(5000, what);

        // Busy reads must find their lines decoded
        all_merged = 1;
        foreach (busy[i]) begin
          done = line_done(page, busy[i]);
          all_merged &= accepted_at.exists(ids[i + 1]) && done >= 0 && done <= accepted_at[ids[i + 1]] - 3;
        end
        done = line_done(page, target_line);
        if (all_merged && accepted_at.exists(ids[$]) && done >= 0 && accepted_at[ids[$]] <= done - 8) begin
          measured++;
        end
        page++;
      end
    end
    $display("%s: %0d of %0d offsets in the measured window, over %0d leads", what, measured, (leads + 1) * (high - low + 1), leads + 1);
    if (measured == 0) begin
      fail($sformatf("%s: no offset put the read of line %0d in the line-drain window behind merged hits", what, target_line));
    end
  endtask

  // Sub-block 4 fails at byte 0, so slice 0 sends its eight error lines straight after sub-block 0
  function automatic page_image make_error_after(input string label);
    page_image p = make_uniform(label, STYLE_PATTERN);
    sub_encoder e = new();
    e.out = '{8'h00, 8'h00, 8'h00, 8'h50, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00};
    store_sub(p, 4, e);
    expect_page(p);
    if (p.fail_pos[4] != 0) begin
      fail($sformatf("%s: sub-block 4 fails at byte %0d in the reference decoder", label, p.fail_pos[4]));
    end
    return p;
  endfunction

  // Merged hits alone, into a slice decoding at full rate, in consecutive cycles, and beside a completing line
  task automatic run_merged();
    longint base = 34'h0_0040_0000;
    longint held = base;
    longint busy = base + 1;
    page_image content = make_mixed("merged page");
    page_image mixed;
    page_image pattern = make_uniform("pattern page", STYLE_PATTERN);
    style_t styles [8] = '{STYLE_PATTERN, STYLE_SHORT, STYLE_PATTERN, STYLE_PATTERN, STYLE_PATTERN, STYLE_PATTERN, STYLE_PATTERN, STYLE_PATTERN};
    int isolated [12] = '{1, 9, 17, 25, 34, 42, 50, 5, 13, 21, 29, 46};
    int slice0 [16] = '{4, 36, 5, 37, 6, 38, 7, 39, 0, 32, 1, 33, 2, 34, 3, 35};
    int id;
    int ids [3];
    int hits = 0;
    longint start;

    u_memory.latency_min = 8;
    u_memory.latency_max = 8;
    measure_merged = 1;
    measure_drain = 1;
    start_up(48);

    // Sub-block 7 arrives late, so the page stays in flight with its other lines in the windows
    new_page(held, content);
    u_memory.extra_delay[held * 8 + 7] = 1500;
    void'(request(held, 0));
    wait_lines(held, 56, 3000, "merged page");

    foreach (isolated[i]) begin
      id = request(held, isolated[i]);
      wait_answered(id, 300, "isolated merged hit");
      cycles(4);
    end

    start = now();
    ids[0] = request(held, 2, start + 2);
    ids[1] = request(held, 10, start + 3);
    ids[2] = request(held, 18, start + 4);
    foreach (ids[i]) begin
      wait_answered(ids[i], 300, "merged hits in consecutive cycles");
    end
    if (accepted_at.exists(ids[2]) && accepted_at.exists(ids[0]) && accepted_at[ids[2]] - accepted_at[ids[0]] != 2) begin
      $display("note: the three merged hits were accepted in cycles %0d, %0d and %0d", accepted_at[ids[0]], accepted_at[ids[1]], accepted_at[ids[2]]);
    end

    // Merged hits into slice 0 while it decodes a long-match page
    new_page(busy, pattern);
    void'(request(busy, 0));
    start = now();
    while (line_first(busy, 0) < 0 && now() < start + 2000) begin
      @(posedge clk);
    end
    for (int i = 0; i < 48 && !(line_done(busy, 39) >= 0 && line_done(busy, 7) >= 0); i++) begin
      if (i % 3 == 2 && line_done(busy, slice0[i % 16]) >= 0) begin
        id = request(busy, slice0[i % 16]);
      end else begin
        id = request(held, slice0[i % 16]);
      end
      wait_answered(id, 300, "merged hit into a decoding slice");
      hits++;
    end
    $display("merged: %0d hits went into slice 0 while it decoded a long-match page", hits);
    if (hits < 3) begin
      fail("fewer than three merged hits reached slice 0 during its decode");
    end
    wait_idle(5000, "merged pages");

    // Merged hits landing as a line of the same slice completes
    sweep("merged beside a completing line", make_page("short sub-block 1", styles), base + 16, 8, 9, 8, 0, -12, 3, 0, 1);
    sweep("merged on the line just completed", make_page("short sub-block 1", styles), base + 64, 8, 9, 9, 0, 0, 3, 0);

    // Merged hits behind a decode line that waits for the frame-write register while the other slices' lines go
    // first, and behind error lines. The page contents follow a fixed seed, so they do not move with the runs above.
    // In the last case the oldest merged read is in slice 3.
    feed_frames = 1;
    seed_rng(1);
    mixed = make_uniform("mixed page", STYLE_MIXED);
    u_memory.latency_min = 5;
    u_memory.latency_max = 5;
    merged_beside_lines("merged beside decode lines of four slices", mixed, base + 128, 0, 19, '{17, 9, 1, 25}, -6, 6);
    u_memory.latency_min = 4;
    u_memory.latency_max = 4;
    merged_beside_lines("merged beside decode lines of four slices", mixed, base + 144, 8, 19, '{17, 25, 8, 0}, -6, 6);
    u_memory.latency_min = 8;
    u_memory.latency_max = 8;
    sweep("merged behind error lines", make_error_after("error lines after sub-block 0"), base + 192, 0, 7, 1, 0, 3, 14, 0);
    merged_beside_lines("merged beside decode lines, the oldest read in slice 3", mixed, base + 256, 8, 57, '{56, 16, 8, 0}, -8, 8);
    feed_frames = 0;
  endtask

  // Reads to one line from before its first chunk to after its completion
  task automatic run_race();
    longint base = 34'h0_0050_0000;
    style_t slow [8] = '{STYLE_PATTERN, STYLE_SHORT, STYLE_PATTERN, STYLE_PATTERN, STYLE_PATTERN, STYLE_PATTERN, STYLE_PATTERN, STYLE_PATTERN};
    style_t slow_first [8] = '{STYLE_SHORT, STYLE_PATTERN, STYLE_PATTERN, STYLE_PATTERN, STYLE_PATTERN, STYLE_PATTERN, STYLE_PATTERN, STYLE_PATTERN};

    u_memory.latency_min = 6;
    u_memory.latency_max = 6;
    start_up(200);
    sweep("race, waiting line in another slice", make_page("short sub-block 1", slow), base, 0, 10, 10, 1, -3, 5, 1);
    sweep("race, next line of the faulting sub-block", make_uniform("pattern page", STYLE_PATTERN), base + 64, 0, 1, 1, 1, -3, 5, 0);
    sweep("race, the faulting line", make_page("short sub-block 0", slow_first), base + 128, 2, 2, 2, 1, -3, 5, 0);
  endtask

  // Every page of the case set, and packed-literal replication pages made here
  task automatic run_cases();
    string directory = "tests/cases";
    string text;
    string name;
    string names [$];
    int handle;
    longint base = 34'h0_0060_0000;
    longint page;
    page_image p;

    void'($value$plusargs("cases=%s", directory));
    handle = $fopen({directory, "/index.txt"}, "r");
    if (handle == 0) begin
      fail($sformatf("no case index %s/index.txt", directory));
      return;
    end
    while (!$feof(handle)) begin
      text = "";
      void'($fgets(text, handle));
      name = "";
      void'($sscanf(text, "%s", name));
      if (name != "" && name[0] != "#") begin
        names.push_back(name);
      end
    end
    $fclose(handle);
    if (names.size() == 0) begin
      fail($sformatf("case index %s/index.txt lists no case", directory));
      return;
    end

    u_memory.latency_min = 4;
    u_memory.latency_max = 12;
    start_up(64);
    feed_frames = 1;
    foreach (names[i]) begin
      p = load_case(directory, names[i]);
      if (p == null) begin
        fail($sformatf("case %s is missing or malformed", names[i]));
        continue;
      end
      new_page(base + i, p);
      void'(request(base + i, (13 * i) % 64));
      void'(request(base + i, (29 * i + 7) % 64));
    end
    for (int i = 0; i < 4; i++) begin
      new_page(base + 4096 + i, make_uniform($sformatf("replication %0d", i), STYLE_REPLICATE));
      void'(request(base + 4096 + i, 8 * i + 3));
    end
    wait_idle(100000, "cases");

    // The beat-edge case again with slow memory, so that the copy engine runs dry after each beat
    u_memory.latency_min = 40;
    u_memory.latency_max = 40;
    p = load_case(directory, "beat_edges");
    if (p == null) begin
      fail("case beat_edges is missing or malformed");
    end else begin
      new_page(base + 8192, p);
      void'(request(base + 8192, 3));
      void'(request(base + 8192, 40));
      wait_idle(20000, "beat_edges with slow memory");
    end

    // Literals still to be copied while the copy engine works through a long match. Beat 1 of sub-block 6 comes
    // back 1 to 16 cycles after its request and every other beat after 6, one page at a time.
    u_memory.latency_min = 6;
    u_memory.latency_max = 6;
    p = load_case(directory, "literal_reuse");
    if (p == null) begin
      fail("case literal_reuse is missing or malformed");
    end else begin
      for (int delay = 1; delay <= 16; delay++) begin
        for (int first = 0; first < 2; first++) begin
          page = base + 8448 + 2 * delay + first;
          new_page(page, p);
          u_memory.beat_latency[(page * 8 + 6) * 16 + 1] = delay;
          void'(request(page, first ? 48 : 16));
          wait_idle(3000, $sformatf("literal_reuse with beat 1 after %0d cycles", delay));
        end
      end
    end

    // The same on a sub-block's last literals, with either half of each slice decoded first
    p = load_case(directory, "last_literals");
    if (p == null) begin
      fail("case last_literals is missing or malformed");
    end else begin
      for (int latency = 4; latency <= 12; latency += 4) begin
        u_memory.latency_min = latency;
        u_memory.latency_max = latency;
        for (int first = 0; first < 2; first++) begin
          page = base + 8512 + 4 * latency + 2 * first;
          new_page(page, p);
          new_page(page + 1, p);
          void'(request(page, 32 * first));
          void'(request(page + 1, 32 * first));
          wait_idle(3000, $sformatf("last_literals with memory latency %0d", latency));
        end
      end
    end
    feed_frames = 0;
    foreach (names[i]) begin
      if (pages.exists(base + i) && !page_finished_at.exists(base + i)) begin
        fail($sformatf("case %s never completed its frame", names[i]));
      end
    end
    $display("cases: %0d cases from %s", names.size(), directory);
  endtask

  function automatic page_image make_fault_page(input string label, input int subs [$], input fault_t kinds [$], input int positions [$]);
    page_image p = make_mixed(label);
    foreach (subs[i]) begin
      sub_encoder e = new();
      encode_fault(e, kinds[i], positions[i]);
      store_sub(p, subs[i], e);
    end
    expect_page(p);
    foreach (subs[i]) begin
      if (p.fail_pos[subs[i]] != positions[i]) begin
        fail($sformatf("%s: sub-block %0d fails at byte %0d in the reference decoder, built for %0d", label, subs[i], p.fail_pos[subs[i]], positions[i]));
      end
    end
    return p;
  endfunction

  function automatic int error_subs(page_image p);
    int n = 0;
    for (int s = 0; s < 8; s++) begin
      if (p.fail_pos[s] < 512) begin
        n++;
      end
    end
    return n;
  endfunction

  task automatic read_counter(input logic [11:0] address, output logic [31:0] value, input string what);
    logic [2:0] response;
    axil_read(address, value, response);
    if (response != OKAY) begin
      fail($sformatf("%s: counter read answered %0d", what, response));
    end
  endtask

  // Read errors in slice 3's sub-blocks. Sub-block 3 is cut while the parser holds a 25-byte literal run that
  // starts 24 bytes before the failed beat, so the failed chunk is the third one in its input window. Sub-block 7 is
  // a zero block whose only beat fails. It is sent straight after the last beat of sub-block 3, and its first chunk
  // alone would decode all 512 bytes.
  function automatic page_image make_late_read_errors(input string label);
    page_image p = make_uniform(label, STYLE_LITERAL);
    sub_encoder e = new();
    logic [7:0] literals [$];

    e.random_literals(14, literals);
    e.sequence_bytes(literals, 1, 18);
    e.random_literals(14, literals);
    e.sequence_bytes(literals, 5, 18);
    e.random_literals(1, literals);
    e.sequence_bytes(literals, 3, 4);
    e.random_literals(25, literals);
    e.sequence_bytes(literals, 20, 30);
    e.finish(SUB_BYTES);
    store_sub(p, 3, e);
    e = new();
    page_builder::encode_zero(e);
    store_sub(p, 7, e);
    p.read_err[3] = 1;
    p.read_err_beat[3] = 1;
    p.read_err[7] = 1;
    expect_page(p);
    if (p.fail_pos[3] != 93 || p.fail_pos[7] != 0) begin
      fail($sformatf("%s: read errors fail at bytes %0d and %0d in the reference decoder", label, p.fail_pos[3], p.fail_pos[7]));
    end
    return p;
  endfunction

  // A core reset between tests, so that a hang in one leaves the next its own verdict. The host and memory drop
  // their state with the core.
  task automatic restart_core(input int frames);
    logic [31:0] status;
    logic [2:0] response;
    wait (!axil_lock);
    core_reset_assert();
    host_queue.delete();
    presenting = 0;
    hreq_valid <= 0;
    cycles(20);
    while (ctl_clk) @(posedge clk);
    @(posedge clk);
    rst_n <= 1;
    core_resetting = 0;
    pushed.delete();
    status = 32'h1;
    for (int i = 0; i < 20 && status[0]; i++) begin
      axil_read(REG_STATUS, status, response);
    end
    push_frames(frames);
  endtask

  // Sub-block 0 is 20 literals and a match of 4 + 15 + 255 x 40 + 7 bytes, whose 41 length bytes run into a second
  // beat. The match would end past byte 511, so it fails at its first byte.
  function automatic page_image make_long_chain(input string label);
    page_image p = make_uniform(label, STYLE_ZERO);
    sub_encoder e = new();
    e.out = '{8'hff, 8'h05};
    for (int i = 0; i < 20; i++) begin
      e.out.push_back(8'(rnd()));
    end
    e.out.push_back(8'h07);
    e.out.push_back(8'h00);
    repeat (40) begin
      e.out.push_back(8'hff);
    end
    e.out.push_back(8'h07);
    store_sub(p, 0, e);
    expect_page(p);
    if (p.len[0] != 65 || p.fail_pos[0] != 20) begin
      fail($sformatf("%s: sub-block 0 is %0d bytes and fails at byte %0d in the reference decoder", label, p.len[0], p.fail_pos[0]));
    end
    return p;
  endfunction

  task automatic long_chain(input longint base);
    string what = "match-length chain past the sub-block";
    page_image chain = make_long_chain("long match-length chain");
    int ids [2];

    u_memory.latency_min = 4;
    u_memory.latency_max = 4;
    new_page(base, chain);
    ids[0] = request(base, 0);
    ids[1] = request(base, 7);
    wait_idle(3000, what);
    check_fetched(base, 0, what);
    new_page(base + 1, make_mixed("page after a long chain"));
    void'(request(base + 1, 3));
    wait_idle(3000, "page after a match-length chain");
  endtask

  // Slice 0's second sub-block of page A is nine beats, of which beats 1 to 8 come back 120 cycles after their
  // requests. Three more pages fill the other slots and wait behind it in slice 0, so A retires while its
  // fetch goes on, and page B then takes A's slot. Zero pages have one beat to a sub-block.
  task automatic retire_during_fetch(input string what, input longint base, page_image first, input bit must_fetch);
    int first_id;

    u_memory.latency_min = 4;
    u_memory.latency_max = 4;
    new_page(base, first);
    for (int beat = 1; beat < 9; beat++) begin
      u_memory.beat_latency[(base * 8 + 4) * 16 + beat] = 120;
    end
    for (int i = 1; i < 5; i++) begin
      new_page(base + i, make_uniform($sformatf("zero page %0d", i), STYLE_ZERO));
    end
    first_id = request(base, 2);
    for (int i = 1; i < 4; i++) begin
      void'(request(base + i, 8 * i));
    end
    wait_answered(first_id, 1000, what);
    wait_frame_writes(base, 64, 1000, what);
    if (page_alloc.exists(base) && fetch_complete(page_alloc[base])) begin
      $display("%s: page A was written after its last beat was asked for", what);
    end
    void'(request(base + 4, 35));
    wait_idle(3000, what);
    if (must_fetch) begin
      check_fetched(base, 4, what);
    end
  endtask

  function automatic page_image make_late_fetch(input string label, input bit clean);
    page_image p = make_uniform(label, STYLE_ZERO);
    sub_encoder e = new();
    if (clean) begin
      page_builder::encode_zero(e);
    end else begin
      e.out = '{8'h00, 8'h00, 8'h00};
    end
    while (e.out.size() < MAX_CMP) begin
      e.out.push_back(8'(rnd()));
    end
    store_sub(p, 4, e);
    expect_page(p);
    if (p.beats(4) != 9 || p.fail_pos[4] != (clean ? 512 : 0)) begin
      fail($sformatf("%s: sub-block 4 has %0d beats and fails at byte %0d in the reference decoder", label, p.beats(4), p.fail_pos[4]));
    end
    return p;
  endfunction

  // Decode errors, a memory read error, and merged hits on failed lines
  task automatic run_errors();
    longint base = 34'h0_0070_0000;
    page_image first;
    page_image second;
    page_image third;
    page_image fourth;
    int fault_id;
    logic [31:0] errors_before;
    logic [31:0] errors_after;
    logic [31:0] pages_before;
    logic [31:0] pages_after;
    int expected_errors;
    int ids [$];

    u_memory.latency_min = 6;
    u_memory.latency_max = 10;
    start_up(32);

    first = make_fault_page("decode errors", '{0, 5, 2, 7}, '{FAULT_OFFSET_ZERO, FAULT_BEFORE_START, FAULT_SHORT_INPUT, FAULT_SHORT_INPUT}, '{200, 72, 320, 455});
    second = make_uniform("read errors", STYLE_LITERAL);
    second.read_err[3] = 1;
    second.read_err[6] = 1;
    expect_page(second);
    third = make_fault_page("error at the start", '{1}, '{FAULT_OFFSET_ZERO}, '{16});
    fourth = make_late_read_errors("read errors inside a sub-block");
    expected_errors = error_subs(first) + error_subs(second) + error_subs(third) + error_subs(fourth);

    read_counter(REG_ERRORS, errors_before, "ERRORS");
    read_counter(REG_PAGES, pages_before, "PAGES");

    // Sub-block 6 arrives late, so the failed lines can be hit while the page is in flight
    new_page(base, first);
    u_memory.extra_delay[base * 8 + 6] = 800;
    ids.push_back(request(base, 4));
    ids.push_back(request(base, 41));
    ids.push_back(request(base, 40));
    ids.push_back(request(base, 21));
    ids.push_back(request(base, 20));
    ids.push_back(request(base, 63));
    foreach (ids[i]) begin
      wait_answered(ids[i], 3000, "reads waiting on failed lines");
    end
    cycles(20);
    ids.delete();
    ids.push_back(request(base, 5));
    ids.push_back(request(base, 2));
    ids.push_back(request(base, 42));
    ids.push_back(request(base, 16));
    ids.push_back(request(base, 62));
    ids.push_back(request(base, 63));
    foreach (ids[i]) begin
      wait_answered(ids[i], 500, "merged hits on a failed page");
    end
    if (page_finished_at.exists(base)) begin
      fail("failed page retired before its late sub-block arrived, so the merged hits were not tested");
    end

    // The second page takes the next slot. Its sub-block 5 arrives late, so odd and even failed lines of slice 3
    // can be hit after they complete.
    new_page(base + 1, second);
    u_memory.extra_delay[(base + 1) * 8 + 5] = 600;
    fault_id = request(base + 1, 25);
    void'(request(base + 1, 50));
    void'(request(base + 1, 0));
    wait_answered(fault_id, 2000, "read of a line with a read error");
    cycles(20);
    ids.delete();
    ids.push_back(request(base + 1, 25));
    ids.push_back(request(base + 1, 26));
    ids.push_back(request(base + 1, 27));
    ids.push_back(request(base + 1, 31));
    foreach (ids[i]) begin
      wait_answered(ids[i], 500, "merged hits on lines with a read error");
    end
    if (page_finished_at.exists(base + 1)) begin
      fail("read-error page retired before its late sub-block arrived, so the merged hits were not tested");
    end

    new_page(base + 2, third);
    void'(request(base + 2, 8));
    void'(request(base + 2, 40));
    new_page(base + 3, fourth);
    void'(request(base + 3, 25));
    void'(request(base + 3, 58));
    void'(request(base + 3, 24));
    void'(request(base + 3, 0));
    wait_idle(6000, "error pages");

    read_counter(REG_ERRORS, errors_after, "ERRORS");
    read_counter(REG_PAGES, pages_after, "PAGES");
    if (errors_after - errors_before != expected_errors) begin
      fail($sformatf("ERRORS went from %0d to %0d, expected %0d failed sub-blocks", errors_before, errors_after, expected_errors));
    end
    if (pages_after - pages_before != 4) begin
      fail($sformatf("PAGES went from %0d to %0d, expected 4 pages", pages_before, pages_after));
    end

    restart_core(16);
    long_chain(base + 16);
    restart_core(16);
    retire_during_fetch("slot retired during a fetch after an error", base + 32, make_late_fetch("error at byte 0, nine beats", 0), 1);
    restart_core(16);
    retire_during_fetch("slot retired during a fetch past byte 512", base + 48, make_late_fetch("byte 512 in the first beat, nine beats", 1), 0);
  endtask

  task automatic queue_traffic(input longint base, input int first, input int last);
    for (int i = first; i < last; i++) begin
      void'(request(base + i, rnd_range(0, 63)));
      void'(request(base + i, rnd_range(0, 63)));
      if (i > first) begin
        void'(request(base + i - 1, rnd_range(0, 63)));
      end
    end
  endtask

  task automatic check_free_count(input string what);
    logic [31:0] status;
    logic [2:0] response;
    axil_read(REG_STATUS, status, response);
    if (response != OKAY) begin
      fail($sformatf("%s: STATUS answered %0d", what, response));
    end else if (status[24:16] != pushed.size() - allocs.size() || status[0] || status[7:4] != 0) begin
      fail($sformatf("%s: STATUS is %h, expected free-list count %0d with no slot busy and the core out of reset", what, status, pushed.size() - allocs.size()));
    end
  endtask

  // Core reset alone in mid-traffic, refills during it, and accesses in the first cycle after it
  task automatic run_core_reset();
    longint base = 34'h0_0080_0000;
    logic [2:0] response;
    logic [2:0] first_push;
    logic [31:0] value;
    int in_flight;
    int pages_after;
    longint held_page = base + 200;

    u_memory.latency_min = 10;
    u_memory.latency_max = 20;
    for (int i = 0; i < 40; i++) begin
      new_page(base + i, make_mixed($sformatf("reset traffic %0d", i)));
    end
    new_page(held_page, make_mixed("first read after reset"));
    start_up(48);
    queue_traffic(base, 0, 16);
    while (pages_finished < 3 && now() < 20000) begin
      @(posedge clk);
    end
    in_flight = 0;
    foreach (allocs[a]) begin
      in_flight += !allocs[a].done;
    end
    $display("core reset with %0d pages in flight, %0d reads unanswered", in_flight, outstanding.size());
    if (in_flight == 0) begin
      fail("no page was in flight when the core reset was asserted");
    end

    // The host and memory drop their state with the core
    wait (!axil_lock);
    core_reset_assert();
    host_queue.delete();
    for (int i = 0; i < 3; i++) begin
      push_frame(response);
      if (response != SLVERR) begin
        fail($sformatf("FREE_PUSH during core reset answered %0d, expected SLVERR", response));
      end
    end
    expect_read(REG_STATUS, OKAY, 32'h0000_0001, 32'hffff_ffff, "STATUS during core reset");
    expect_read(REG_PAGES, SLVERR, 0, 0, "PAGES during core reset");
    axil_write(REG_CTRL, 32'h0, 4'hf, response);
    if (response != SLVERR) begin
      fail($sformatf("CTRL write during core reset answered %0d, expected SLVERR", response));
    end
    while (now() < core_reset_fall + 40) begin
      @(posedge clk);
    end
    if (!presenting) begin
      void'(request(held_page, 3));
    end
    pushed.delete();

    // Release on a ctl_clk edge, with a refill and a host read offered from that edge on
    release_core_with_push(first_push);
    $display("FREE_PUSH in the first control cycle after core reset answered %0d", first_push);
    if (first_push != OKAY && first_push != SLVERR) begin
      fail($sformatf("FREE_PUSH after core reset answered %0d", first_push));
    end
    push_frames(24);
    cycles(40);
    expect_read(REG_STATUS, OKAY, 32'h0, 32'h0000_0001, "STATUS after core reset");
    expect_read(REG_CTRL, OKAY, 32'h1, 32'h1, "CTRL after core reset");
    queue_traffic(base, 20, 36);
    wait_idle(40000, "traffic after core reset");
    check_free_count("after core reset traffic");
    pages_after = 0;
    foreach (allocs[a]) begin
      pages_after += allocs[a].done;
    end
    read_counter(REG_PAGES, value, "PAGES");
    if (value != pages_after) begin
      fail($sformatf("PAGES reads %0d after core reset, %0d pages completed since", value, pages_after));
    end
  endtask

  // Control reset alone in mid-traffic; decoding goes on
  task automatic run_ctl_reset();
    longint base = 34'h0_0090_0000;
    logic [31:0] pages_before;
    logic [31:0] value;
    logic [2:0] response;
    int finished_before;

    u_memory.latency_min = 8;
    u_memory.latency_max = 16;
    for (int i = 0; i < 24; i++) begin
      new_page(base + i, make_mixed($sformatf("control reset traffic %0d", i)));
    end
    start_up(64);
    read_counter(REG_PAGES, pages_before, "PAGES");
    finished_before = pages_finished;
    queue_traffic(base, 0, 24);
    while (pages_finished < finished_before + 4 && now() < 20000) begin
      @(posedge clk);
    end

    // A status read is in flight when the control reset hits
    fork
      begin
        logic [31:0] lost;
        logic [2:0] lost_response;
        axil_read(REG_STATUS, lost, lost_response);
      end
    join_none
    while (!ctl_clk) @(posedge clk);
    @(posedge clk);
    @(posedge clk);
    ctl_rst_n <= 0;
    ctl_reset_fall = now();
    cycles(24);
    if (bench_idle()) begin
      fail("traffic ended before the control reset was released");
    end
    wait (!axil_lock);
    release_control_with_read();
    push_frames(4);
    expect_read(REG_CTRL, OKAY, 32'h1, 32'h1, "CTRL after control reset");
    wait_idle(40000, "traffic across control reset");
    check_free_count("after control reset");
    read_counter(REG_PAGES, value, "PAGES");
    if (value - pages_before != pages_finished - finished_before) begin
      fail($sformatf("PAGES went from %0d to %0d across control reset, %0d pages completed", pages_before, value, pages_finished - finished_before));
    end
  endtask

  // Random stalls on every port, then the slot-retire and retired-page cases
  task automatic run_backpressure();
    longint base = 34'h0_00a0_0000;
    longint held = base + 64;
    longint fresh [4];
    longint retired = base + 80;
    longint retiring = base + 81;
    int hits_elsewhere [6] = '{1, 10, 19, 33, 42, 51};
    int ids [$];
    int id;
    int count_before;
    bit seen_retry;
    longint finished;

    host_stalls = 1;
    hrsp_stalls = 1;
    fw_stalls = 1;
    u_memory.stalls = 1;
    u_memory.latency_min = 2;
    u_memory.latency_max = 30;
    u_axil.stalls = 1;
    start_up(64);
    feed_frames = 1;
    for (int i = 0; i < 24; i++) begin
      new_page(base + i, make_mixed($sformatf("stalled traffic %0d", i)));
    end
    queue_traffic(base, 0, 24);
    wait_idle(60000, "stalled traffic");
    feed_frames = 0;
    host_stalls = 0;
    hrsp_stalls = 0;
    fw_stalls = 0;
    u_memory.stalls = 0;
    u_memory.latency_min = 6;
    u_memory.latency_max = 6;
    u_axil.stalls = 0;
    push_frames(16);

    // Responses held while the page's last frame write is accepted and new pages want its slot. Sub-block 7
    // arrives late, so its lines finish the frame while merged hits to slices 0 to 2 are still owed.
    new_page(held, make_mixed("held responses"));
    u_memory.extra_delay[held * 8 + 7] = 400;
    void'(request(held, 0));
    void'(request(held, 9));
    void'(request(held, 18));
    void'(request(held, 27));
    void'(request(held, 36));
    wait_frame_writes(held, 56, 3000, "held page");
    while (outstanding.size() > 0 && now() < 60000) begin
      @(posedge clk);
    end
    if (frame_count(held) >= 64) begin
      fail("held page finished before its merged hits were queued");
    end
    hrsp_hold = 1;
    count_before = reads_accepted;
    foreach (hits_elsewhere[i]) begin
      void'(request(held, hits_elsewhere[i]));
    end
    cycles(40);
    if (reads_accepted == count_before) begin
      fail("no merged hit was taken while hrsp_ready was held low");
    end
    wait_frame_writes(held, 64, 2000, "held page");
    for (int i = 0; i < 4; i++) begin
      fresh[i] = base + 65 + i;
      new_page(fresh[i], make_mixed($sformatf("slot taker %0d", i)));
      void'(request(fresh[i], 8 * i + 1));
    end
    cycles(300);
    hrsp_hold = 0;
    wait_idle(6000, "held responses");
    if (page_alloc.exists(fresh[3])) begin
      $display("backpressure: the fourth new page went to slot %0d", allocs[page_alloc[fresh[3]]].slot);
    end

    // A read well after its page retired gets a retry
    new_page(retired, make_mixed("retired page"));
    void'(request(retired, 7));
    wait_idle(3000, "retired page");
    cycles(40);
    void'(request(retired, 20, 0, 1));
    wait_idle(1000, "read of a retired page");

    // Retries pile up while hrsp_ready is low, so the answer queue holds two of them
    hrsp_hold = 1;
    for (int i = 0; i < 3; i++) begin
      void'(request(retired, 30 + i, 0, 1));
    end
    cycles(40);
    hrsp_hold = 0;
    wait_idle(1000, "retries behind a held response channel");

    // Reads offered every 14 cycles while the page retires
    new_page(retiring, make_mixed("retiring page"));
    void'(request(retiring, 0));
    wait_frame_writes(retiring, 58, 3000, "retiring page");
    for (int k = 0; k < 14; k++) begin
      ids.push_back(request(retiring, (5 * k + 1) % 64, now() + 14 * k));
    end
    wait_idle(4000, "retiring page");
    finished = page_finished_at.exists(retiring) ? page_finished_at[retiring] : 0;
    seen_retry = 0;
    foreach (ids[i]) begin
      if (!answered_at.exists(ids[i])) begin
        continue;
      end
      if (seen_retry && !answered_retry[ids[i]]) begin
        fail($sformatf("read of the retiring page accepted in cycle %0d got data after an earlier read got a retry", accepted_at[ids[i]]));
      end
      if (accepted_at[ids[i]] >= finished + 40 && !answered_retry[ids[i]]) begin
        fail($sformatf("read of the retired page accepted in cycle %0d, %0d cycles after its last frame write, got data", accepted_at[ids[i]], accepted_at[ids[i]] - finished));
      end
      seen_retry |= answered_retry[ids[i]];
    end
    if (!seen_retry) begin
      fail("no read of the retiring page got a retry");
    end
  endtask

  // Free list empty, pending-miss table full, every slot busy
  task automatic run_resources();
    longint base = 34'h0_00b0_0000;
    int count_before;
    int linked;
    int ready_cycles;
    int busy_ids [$];

    u_memory.latency_min = 6;
    u_memory.latency_max = 6;
    for (int i = 0; i < 16; i++) begin
      new_page(base + i, make_mixed($sformatf("resource page %0d", i)));
    end
    start_up(0);

    // No frame
    expect_read(REG_STATUS, OKAY, 32'h0, 32'h01ff_0000, "STATUS with an empty free list");
    count_before = reads_accepted;
    hreq_blocked_max = 0;
    for (int i = 0; i < 4; i++) begin
      void'(request(base + i, 8 * i));
    end
    cycles(300);
    if (hreq_blocked_max < 100 || reads_accepted - count_before > 2) begin
      fail($sformatf("with no frame, %0d reads were accepted and hreq_ready stayed low for at most %0d cycles", reads_accepted - count_before, hreq_blocked_max));
    end
    if (allocs.size() != 0) begin
      fail("a page was fetched with an empty free list");
    end
    // A single frame is enough for a page
    push_frames(1);
    for (int waited = 0; allocs.size() == 0 && waited < 400; waited++) begin
      @(posedge clk);
    end
    if (allocs.size() != 1) begin
      fail($sformatf("with one frame on the free list, %0d pages were fetched, expected 1", allocs.size()));
    end
    push_frames(7);
    wait_idle(4000, "reads after the free list was refilled");

    // Waiting reads fill the pending-miss table while memory holds every beat. Intake also stops with the
    // free list empty or every slot busy, so frames are pushed first and three pages are used.
    push_frames(16);
    u_memory.hold = 1;
    for (int i = 4; i < 7; i++) begin
      void'(request(base + i, 0));
    end
    cycles(100);
    count_before = reads_accepted;
    hreq_blocked_max = 0;
    for (int k = 0; k < 600; k++) begin
      void'(request(base + 4 + k % 3, (7 * k + 3) % 64));
    end
    while (hreq_blocked < 100 && now() < 40000) begin
      @(posedge clk);
    end
    linked = reads_accepted - count_before;
    $display("resources: %0d waiting reads were taken before hreq_ready fell", linked);
    if (hreq_blocked < 100) begin
      fail("hreq_ready did not fall with the pending-miss table full");
    end
    // Each line keeps its first waiting read as the list head, so the table holds 256 entries and up to
    // 192 heads on three pages
    if (linked < 256 || linked > 256 + 192) begin
      fail($sformatf("the pending-miss table took %0d waiting reads, expected 256 to 448", linked));
    end
    u_memory.hold = 0;
    wait_idle(40000, "reads from a full pending-miss table");

    // All four slots busy while frame writes are held
    push_frames(8);
    fw_budget = 0;
    for (int i = 8; i < 12; i++) begin
      busy_ids.push_back(request(base + i, 4 * i));
    end
    cycles(60);
    foreach (busy_ids[i]) begin
      if (!accepted_at.exists(busy_ids[i])) begin
        fail($sformatf("the read of page %s was not accepted within 60 cycles with a slot free", hex_page(base + 8 + i)));
      end
    end
    hreq_blocked_max = 0;
    void'(request(base + 12, 0));
    void'(request(base + 13, 0));

    // The four misses took every slot, and none retires before its last frame write, so hreq_ready stays low in
    // every cycle, whatever the read queue holds
    ready_cycles = 0;
    for (int i = 0; i < 200; i++) begin
      @(posedge clk);
      ready_cycles += hreq_ready;
    end
    if (ready_cycles > 0) begin
      fail($sformatf("hreq_ready was high in %0d cycles while four slots were busy", ready_cycles));
    end
    if (page_alloc.exists(base + 12) || page_alloc.exists(base + 13)) begin
      fail("a fifth page was fetched while four slots were busy");
    end
    if (hreq_blocked_max < 100) begin
      fail($sformatf("with every slot busy, hreq_ready stayed low for at most %0d cycles", hreq_blocked_max));
    end
    fw_budget = -1;
    wait_idle(10000, "reads after the slots freed");
  endtask

  // Registers, free-list refill, counters and decode errors on the control port
  task automatic run_axil();
    longint base = 34'h0_00c0_0000;
    logic [2:0] response;
    logic [31:0] status;
    int slot;
    int id;
    page_image bad;

    u_memory.latency_min = 6;
    u_memory.latency_max = 6;
    for (int i = 0; i < 8; i++) begin
      new_page(base + i, make_mixed($sformatf("register page %0d", i)));
    end
    start_up(0);

    expect_read(REG_ID, OKAY, ID_VALUE, 32'hffff_ffff, "ID");
    expect_read(REG_STATUS, OKAY, 32'h0, 32'h01ff_00f1, "STATUS after reset");
    expect_read(REG_CTRL, OKAY, 32'h1, 32'h3, "CTRL after reset");

    // Unmapped addresses
    expect_read(12'h01c, DECERR, 0, 0, "unmapped read");
    expect_read(12'h800, DECERR, 0, 0, "unmapped read");
    expect_read(12'hffc, DECERR, 0, 0, "unmapped read");
    axil_write(12'h020, 32'h1234, 4'hf, response);
    if (response != DECERR) begin
      fail($sformatf("unmapped write answered %0d, expected DECERR", response));
    end
    axil_write(12'h80c, 32'h0001_2345, 4'hf, response);
    if (response != DECERR) begin
      fail($sformatf("unmapped write answered %0d, expected DECERR", response));
    end

    // A second write offered while the first response is held waits for it
    begin
      logic [2:0] second;
      wait (!axil_lock);
      axil_lock = 1;
      u_axil.overlapped_writes(REG_ID, 32'h0, REG_CTRL, 32'h1, 12, response, second);
      axil_lock = 0;
      if (response != OKAY || second != OKAY) begin
        fail($sformatf("overlapped writes to ID and CTRL answered %0d and %0d, expected OKAY", response, second));
      end
      expect_read(REG_CTRL, OKAY, 32'h1, 32'h3, "CTRL after overlapped writes");
    end

    // Partial refills are refused
    axil_write(REG_FREE_PUSH, 32'h00ff_0001, 4'b0111, response);
    if (response != SLVERR) begin
      fail($sformatf("partial FREE_PUSH answered %0d, expected SLVERR", response));
    end
    axil_write(REG_FREE_PUSH, 32'h00ff_0002, 4'b0000, response);
    if (response != SLVERR) begin
      fail($sformatf("empty-strobe FREE_PUSH answered %0d, expected SLVERR", response));
    end
    check_free_count("after refused refills");

    // Fill to 256, then one more
    push_frames(256);
    check_free_count("full free list");
    push_frame(response);
    if (response != SLVERR) begin
      fail($sformatf("FREE_PUSH to a full list answered %0d, expected SLVERR", response));
    end
    check_free_count("after a refused refill");

    // Counters
    axil_write(REG_CTRL, 32'h3, 4'hf, response);
    if (response != OKAY) begin
      fail($sformatf("CTRL write answered %0d", response));
    end
    expect_read(REG_CTRL, OKAY, 32'h1, 32'h3, "CTRL after clearing counters");
    expect_read(REG_PAGES, OKAY, 0, 32'hffff_ffff, "PAGES after clear");
    expect_read(REG_ERRORS, OKAY, 0, 32'hffff_ffff, "ERRORS after clear");
    expect_read(REG_RETRIES, OKAY, 0, 32'hffff_ffff, "RETRIES after clear");
    for (int i = 0; i < 5; i++) begin
      void'(request(base + i, 9 * i));
    end
    wait_idle(6000, "register pages");
    expect_read(REG_PAGES, OKAY, 5, 32'hffff_ffff, "PAGES after five pages");
    check_free_count("after five pages");
    cycles(40);
    void'(request(base + 4, 3, 0, 1));
    void'(request(base + 3, 50, 0, 1));
    wait_idle(1000, "reads of retired pages");
    expect_read(REG_RETRIES, OKAY, 2, 32'hffff_ffff, "RETRIES after two retries");
    bad = make_fault_page("register error page", '{2, 6}, '{FAULT_OFFSET_ZERO, FAULT_SHORT_INPUT}, '{136, 256});
    new_page(base + 5, bad);
    void'(request(base + 5, 0));
    wait_idle(4000, "error page");
    expect_read(REG_ERRORS, OKAY, 2, 32'hffff_ffff, "ERRORS after an error page");
    expect_read(REG_PAGES, OKAY, 6, 32'hffff_ffff, "PAGES after the error page");

    // Busy mask follows the slot of a page in flight
    u_memory.hold = 1;
    void'(request(base + 6, 0));
    while (!page_alloc.exists(base + 6) && now() < 40000) begin
      @(posedge clk);
    end
    cycles(10);
    if (page_alloc.exists(base + 6)) begin
      slot = allocs[page_alloc[base + 6]].slot;
      axil_read(REG_STATUS, status, response);
      if (response != OKAY || status[7:4] != 4'(1 << slot)) begin
        fail($sformatf("STATUS is %h with page in slot %0d", status, slot));
      end
    end else begin
      fail("page for the busy mask was never fetched");
    end
    u_memory.hold = 0;
    wait_idle(3000, "busy-mask page");
    check_free_count("after the busy-mask page");

    // Disable: new reads wait, the page in flight finishes
    u_memory.latency_min = 60;
    u_memory.latency_max = 60;
    void'(request(base + 7, 5));
    while (!page_alloc.exists(base + 7) && now() < 40000) begin
      @(posedge clk);
    end
    axil_write(REG_CTRL, 32'h0, 4'hf, response);
    if (response != OKAY) begin
      fail($sformatf("CTRL write answered %0d", response));
    end
    expect_read(REG_CTRL, OKAY, 32'h0, 32'h1, "CTRL after disable");
    cycles(20);
    new_page(base + 8, make_mixed("read while disabled"));
    id = request(base + 8, 1);
    wait_frame_writes(base + 7, 64, 6000, "page in flight while disabled");
    cycles(100);
    if (accepted_at.exists(id)) begin
      fail($sformatf("a read was taken in cycle %0d while the engine was disabled", accepted_at[id]));
    end
    axil_write(REG_CTRL, 32'h1, 4'hf, response);
    wait_idle(3000, "read after enable");
    axil_write(REG_CTRL, 32'h3, 4'hf, response);
    expect_read(REG_PAGES, OKAY, 0, 32'hffff_ffff, "PAGES after the second clear");
    expect_read(REG_RETRIES, OKAY, 0, 32'hffff_ffff, "RETRIES after the second clear");
  endtask

  task automatic finish_run();
    if (dpe_probe::unknown_paths > 0) begin
      fail($sformatf("%0d window writes came from a path without u_slice<N> and g_bank[<b>]", dpe_probe::unknown_paths));
    end
    if (measure_decode) begin
      if (fig_decode < 0) begin
        fail("no page decode was measured");
      end else begin
        $display("FIGURE page_decode_cycles %0d", fig_decode);
      end
    end
    if (measure_literal) begin
      if (fig_literal < 0) begin
        fail("no literal-heavy page decode was measured");
      end else begin
        $display("FIGURE literal_page_decode_cycles %0d", fig_literal);
      end
    end
    if (measure_drain) begin
      if (fig_drain < 0) begin
        fail("no line drain was measured");
      end else begin
        $display("FIGURE line_drain_cycles %0d", fig_drain);
      end
    end
    if (measure_merged) begin
      if (fig_merged < 0) begin
        fail("no merged hit was measured");
      end else begin
        $display("FIGURE merged_hit_cycles %0d", fig_merged);
        $display("merged hits: %0d measured of %0d, %0d behind another merged-line read of their slice", hits_measured, hits_seen, hits_contended);
      end
    end
    $display("run %s: %0d reads, %0d responses (%0d retries), %0d frame writes, %0d pages, %0d cycles", test_name, reads_accepted, responses, retries_seen, frame_writes, pages_finished, now());
    if (failures > 0) begin
      $display("BENCH FAIL %s: %0d failures", test_name, failures);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  initial begin
    foreach (slot_alloc[s]) begin
      slot_alloc[s] = -1;
    end
    dpe_probe::clear_all();
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    seed_rng(seed);
    host_stall = new(seed ^ 32'h5eed0003);
    sink_stall = new(seed ^ 32'h5eed0004);
    u_memory.reseed(seed);
    u_axil.reseed(seed);
    next_frame = 32'h0001_0000 + (seed << 12);
    $display("run %s seed %0d period %0.3f ns", test_name, seed, period_ns);

    case (test_name)
      "workload": run_workload();
      "long_match": run_long_match();
      "literal_page": run_literal_page();
      "drain": run_drain();
      "drain_stress": run_drain_stress();
      "merged": run_merged();
      "race": run_race();
      "cases": run_cases();
      "errors": run_errors();
      "core_reset": run_core_reset();
      "ctl_reset": run_ctl_reset();
      "backpressure": run_backpressure();
      "resources": run_resources();
      "axil": run_axil();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
