// Intake: compares host reads with the four slot pages and the line state, and merges them with pages in flight.
// In the cycle after it is taken a read on a decoded line becomes a merged-line read to its slice, a read on a
// line still decoding becomes the line's first waiting read (head table, or the slice's head register while
// the line drains) or joins the entry table, and a read on a new page takes a slot and a frame.
// Entries leave the table in order and are re-issued as merged reads once their line has completed.
module dpe_intake
  import dpe_pkg::*;
(
  input  logic                    clk,
  input  logic                    core_reset,
  input  logic                    enable,

  input  logic                    hreq_valid,
  output logic                    hreq_ready,
  input  logic [45:6]             hreq_addr,
  input  logic [15:0]             hreq_tag,

  input  logic [8:0]              frame_count,
  output logic                    frame_pop,
  output logic [1:0]              frame_pop_slot,
  input  logic                    frame_valid,
  input  logic [1:0]              frame_slot,
  input  logic [31:0]             frame_number,

  output logic                    page_start,
  output logic [1:0]              page_slot,
  output logic [33:0]             page_number,
  output logic [2:0]              page_sub,

  output logic [SLICES-1:0]        hit_valid,
  output logic [SLICES-1:0][1:0]   hit_slot,
  output logic [SLICES-1:0]        hit_half,
  output logic [SLICES-1:0][2:0]   hit_line,

  output logic [SLICES-1:0]        head_valid,
  output logic [SLICES-1:0]        head_pending,
  output logic [SLICES-1:0]        head_loading,
  output logic [SLICES-1:0]        head_linking,
  output logic [SLICES-1:0][15:0]  head_tag,
  output logic [SLICES-1:0][15:0]  merged_tag,
  input  logic [SLICES-1:0]        line_completing,
  output logic [SLICES-1:0]        hit_busy,

  output logic                    reply_valid,
  output logic                    reply_more,
  input  logic                    reply_take,
  output logic [15:0]             reply_tag,
  output logic                    reply_err,
  output logic                    reply_retry,
  output logic                    reply_owed,
  output logic [1:0]              reply_slot,

  output logic [SLOTS-1:0][33:0]   slot_page,
  output logic [SLOTS-1:0][31:0]   slot_frame,
  output logic [SLOTS-1:0]         slot_busy,

  input  logic [SLICES-1:0]        start_valid,
  input  logic [SLICES-1:0][1:0]   start_slot,
  input  logic [SLICES-1:0][5:0]   start_line,
  input  logic [SLICES-1:0]        done_valid,
  input  logic [SLICES-1:0][1:0]   done_slot,
  input  logic [SLICES-1:0][5:0]   done_line,
  input  logic [SLICES-1:0]        done_err,
  input  logic [SLICES-1:0]        head_release,
  input  logic [SLICES-1:0]        merged_done,
  input  logic                    owed_done,
  input  logic [1:0]              owed_slot,
  input  logic                    page_written,
  input  logic [1:0]              page_written_slot
);

  localparam logic [1:0] SLOT_NEW = 2'd0;
  localparam logic [1:0] SLOT_BUSY = 2'd1;
  localparam logic [1:0] SLOT_RETIRED = 2'd2;

  // Read queue: two entries, the first is looked up
  // A read that cannot proceed (its slice's hit_ port busy, the answer queue full, the head table port taken)
  // swaps places with the read behind it, so that a read behind a waiting merged-line read is looked up a cycle
  // later at most, before its line completes. Two reads of one line keep their order.
  logic [1:0][33:0] queue_page;
  logic [1:0][5:0]  queue_line;
  logic [1:0][15:0] queue_tag;
  logic [1:0]       queue_count;
  logic             accept;
  logic             proceed;
  logic             pass;
  logic             lookup_valid;
  logic [33:0]      lookup_page;
  logic [5:0]       lookup_line;
  logic [15:0]      lookup_tag;
  logic [1:0]       lookup_slice;

  assign accept = hreq_valid && hreq_ready;
  assign lookup_valid = (queue_count != 2'd0);
  assign lookup_page = queue_page[0];
  assign lookup_line = queue_line[0];
  assign lookup_tag = queue_tag[0];
  assign lookup_slice = lookup_line[4:3];

  always_ff @(posedge clk) begin
    if (core_reset) begin
      queue_count <= '0;
    end else begin
      queue_count <= queue_count + 2'(accept) - 2'(lookup_valid && proceed);
    end
  end

  assign pass = queue_count == 2'd2 && !proceed && !(queue_page[0] == queue_page[1] && queue_line[0] == queue_line[1]);

  always_ff @(posedge clk) begin
    if ((lookup_valid && proceed) || pass) begin
      queue_page[0] <= queue_page[1];
      queue_line[0] <= queue_line[1];
      queue_tag[0] <= queue_tag[1];
    end
    if (pass) begin
      queue_page[1] <= queue_page[0];
      queue_line[1] <= queue_line[0];
      queue_tag[1] <= queue_tag[0];
    end
    if (accept) begin
      if (queue_count == 2'd0 || (queue_count == 2'd1 && proceed)) begin
        queue_page[0] <= hreq_addr[45:12];
        queue_line[0] <= hreq_addr[11:6];
        queue_tag[0] <= hreq_tag;
      end else begin
        queue_page[1] <= hreq_addr[45:12];
        queue_line[1] <= hreq_addr[11:6];
        queue_tag[1] <= hreq_tag;
      end
    end
  end

  // Slot registers
  logic [SLOTS-1:0][1:0]  slot_state;
  logic [SLOTS-1:0][15:0] fault_tag;
  logic [SLOTS-1:0][5:0]  fault_line;
  logic [SLOTS-1:0]       fault_waiting;
  logic [SLOTS-1:0][8:0]  owed;
  logic [SLOTS-1:0]       written;

  // Line state, indexed [slot][line]
  // Waiting ends when a line completes, so the three flags of a line fit in two bits: completed, and either
  // waiting (before completion) or failed (after it).
  logic [63:0] completed [SLOTS];
  logic [63:0] marked [SLOTS];
  logic [63:0] waiting [SLOTS];
  logic [63:0] decoded [SLOTS];
  logic [63:0] failed [SLOTS];

  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      decoded[k] = completed[k];
      failed[k] = completed[k] & marked[k];
      waiting[k] = ~completed[k] & marked[k];
    end
  end

  // Page compare and line lookup
  logic [SLOTS-1:0] match_busy;
  logic [SLOTS-1:0] match_retired;
  logic             hit_any;
  logic             retired_any;
  logic [1:0]       hit_index;
  logic [SLOTS-1:0] bypass_slot;
  logic             line_decoded;
  logic             line_failed;
  logic             line_waiting;

  // A slot that retires at this edge is compared as retired, so a read in that cycle gets a retry instead of
  // counting against a slot that is about to be reused.
  logic [SLOTS-1:0] retire;
  logic [SLOTS-1:0] page_equal;

  always_comb begin
    hit_index = '0;
    for (int k = 0; k < SLOTS; k++) begin
      retire[k] = (slot_state[k] == SLOT_BUSY) && written[k] && owed[k] == 9'd0;
      page_equal[k] = (slot_page[k] == lookup_page);
      match_busy[k] = (slot_state[k] == SLOT_BUSY) && !retire[k] && page_equal[k];
      match_retired[k] = ((slot_state[k] == SLOT_RETIRED) || retire[k]) && page_equal[k];
      if (match_busy[k]) begin
        hit_index = 2'(k);
      end
    end
  end

  assign hit_any = |match_busy;
  assign retired_any = |match_retired;

  // Line state of every slot, read alongside the page compare
  // A completion reported in this cycle counts as decoded already.
  logic             done_here;
  logic [SLOTS-1:0] slot_decoded;
  logic [SLOTS-1:0] slot_failed;
  logic [SLOTS-1:0] slot_waiting;

  assign done_here = done_valid[lookup_slice] && done_line[lookup_slice] == lookup_line;

  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      bypass_slot[k] = done_here && done_slot[lookup_slice] == 2'(k);
      slot_decoded[k] = completed[k][lookup_line] || bypass_slot[k];
      slot_failed[k] = bypass_slot[k] ? done_err[lookup_slice] : marked[k][lookup_line];
      slot_waiting[k] = marked[k][lookup_line];
    end
  end

  assign line_decoded = |(match_busy & slot_decoded);
  assign line_failed = |(match_busy & slot_failed);
  assign line_waiting = |(match_busy & slot_waiting);

  logic kind_retry;
  logic kind_miss;
  logic kind_fail;
  logic kind_merged;
  logic kind_first;
  logic kind_later;
  logic kind_late;

  assign kind_retry = lookup_valid && !hit_any && retired_any;
  assign kind_miss = lookup_valid && !hit_any && !retired_any;
  assign kind_fail = lookup_valid && hit_any && line_decoded && line_failed;
  assign kind_merged = lookup_valid && hit_any && line_decoded && !line_failed;
  assign kind_first = lookup_valid && hit_any && !line_decoded && !line_waiting;
  assign kind_later = lookup_valid && hit_any && !line_decoded && line_waiting;

  // Draining line per slice
  logic [SLICES-1:0]      draining;
  logic [SLICES-1:0][1:0] draining_slot;
  logic [SLICES-1:0][5:0] draining_line;
  logic                   drain_match;

  logic [SLOTS-1:0]       drain_slot;
  logic                   drain_here;
  logic                   start_here;

  assign drain_here = draining[lookup_slice] && draining_line[lookup_slice] == lookup_line;
  assign start_here = start_valid[lookup_slice] && start_line[lookup_slice] == lookup_line;

  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      drain_slot[k] = (drain_here && draining_slot[lookup_slice] == 2'(k)) || (start_here && start_slot[lookup_slice] == 2'(k));
    end
  end

  assign drain_match = |(match_busy & drain_slot);

  // A first waiting read on a line whose fourth chunk is taken in this cycle goes into the head register like any
  // link to a draining line, and the collector counts it in this cycle's decision to answer from the line. It sets
  // no waiting bit, since the completion clears the line's bit in this cycle.
  assign kind_late = kind_first && drain_match && line_completing[lookup_slice];

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      if (core_reset || done_valid[s]) begin
        draining[s] <= 1'b0;
      end else if (start_valid[s]) begin
        draining[s] <= 1'b1;
      end
      if (start_valid[s]) begin
        draining_slot[s] <= start_slot[s];
        draining_line[s] <= start_line[s];
      end
    end
  end

  // Head word table: tag of the first waiting read of every line
  // A head read for a draining line takes the port ahead of a link, which then waits a cycle.
  logic [SLICES-1:0] start_read;
  logic [SLICES-1:0] head_wait;
  logic [SLICES-1:0] head_reading;
  logic [SLICES-1:0] head_loaded;
  logic [SLICES-1:0][15:0] head_word;
  logic [SLICES-1:0] read_grant;
  logic              head_read;
  logic [7:0]        head_address;
  logic              head_write;
  // Only the tag field of the 34-bit words is used
  /* verilator lint_off UNUSEDSIGNAL */
  logic [33:0]       head_table_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic              link_head;
  logic [SLICES-1:0] link_to_register;

  logic [SLICES-1:0] start_fault;
  logic [5:0]        start_index;

  // The slice bits of a line are fixed by the slice that reports it
  always_comb begin
    start_index = '0;
    for (int s = 0; s < SLICES; s++) begin
      start_index = start_line[s];
      start_index[4:3] = 2'(s);
      start_fault[s] = start_valid[s] && fault_waiting[start_slot[s]] && fault_line[start_slot[s]] == start_index;
      start_read[s] = start_valid[s] && waiting[start_slot[s]][start_index] && !start_fault[s];
    end
  end

  // Head reads go to waiting slices before new reports, oldest wait first, so that the head registers load in
  // the order in which the slices' lines reported their first chunks. Reports of one cycle go by slice index.
  logic [SLICES-1:0][SLICES-1:0] wait_older;
  logic [SLICES-1:0]             wait_first;

  always_comb begin
    for (int j = 0; j < SLICES; j++) begin
      wait_first[j] = head_wait[j];
      for (int i = 0; i < SLICES; i++) begin
        if (head_wait[i] && wait_older[i][j]) begin
          wait_first[j] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    read_grant = '0;
    head_read = 1'b0;
    head_address = '0;
    for (int s = SLICES - 1; s >= 0; s--) begin
      if (start_read[s]) begin
        read_grant = '0;
        read_grant[s] = 1'b1;
        head_read = 1'b1;
        head_address = {start_slot[s], start_line[s]};
      end
    end
    for (int s = SLICES - 1; s >= 0; s--) begin
      if (wait_first[s]) begin
        read_grant = '0;
        read_grant[s] = 1'b1;
        head_read = 1'b1;
        head_address = {draining_slot[s], draining_line[s]};
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < SLICES; i++) begin
      for (int j = 0; j < SLICES; j++) begin
        if (core_reset || i == j) begin
          wait_older[i][j] <= 1'b0;
        end else if (start_read[i] && start_read[j]) begin
          wait_older[i][j] <= (i < j);
        end else if (start_read[j]) begin
          wait_older[i][j] <= 1'b1;
        end else if (start_read[i]) begin
          wait_older[i][j] <= 1'b0;
        end
      end
    end
  end

  assign link_head = kind_first && !drain_match;
  assign head_write = link_head && !head_read;

  dpe_sp_ram #(
    .WIDTH (34)
  ) u_head_table (
    .clk        (clk),
    .enable     (head_read || head_write),
    .write      (!head_read),
    .address    (head_read ? head_address : {hit_index, lookup_line}),
    .write_data ({18'd0, lookup_tag}),
    .read_data  (head_table_data)
  );

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      link_to_register[s] = kind_first && drain_match && lookup_slice == 2'(s);
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      if (core_reset || head_release[s]) begin
        head_wait[s] <= 1'b0;
        head_reading[s] <= 1'b0;
        head_loaded[s] <= 1'b0;
      end else begin
        head_reading[s] <= read_grant[s];
        if (read_grant[s]) begin
          head_wait[s] <= 1'b0;
        end else if (start_read[s]) begin
          head_wait[s] <= 1'b1;
        end
        if (head_reading[s] || link_to_register[s]) begin
          head_loaded[s] <= 1'b1;
        end
        if (start_fault[s]) begin
          head_loaded[s] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      if (link_to_register[s]) begin
        head_word[s] <= lookup_tag;
      end else if (head_reading[s]) begin
        head_word[s] <= head_table_data[15:0];
      end else if (start_fault[s]) begin
        head_word[s] <= fault_tag[start_slot[s]];
      end
    end
  end

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      head_valid[s] = head_loaded[s];
      head_pending[s] = head_wait[s] || head_reading[s];
      head_loading[s] = head_reading[s];
      head_linking[s] = link_to_register[s];
      head_tag[s] = head_word[s];
    end
  end

  // Entry table: later waiting reads in arrival order, re-issued once their line has completed
  logic [7:0]  entry_head;
  logic [7:0]  entry_tail;
  logic [8:0]  entry_count;
  logic        entry_push;
  logic        entry_read;
  logic        entry_reading;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [33:0] entry_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        reissue_valid;
  logic [15:0] reissue_tag;
  logic [1:0]  reissue_slot;
  logic [5:0]  reissue_line;
  logic        reissue_decoded;
  logic        reissue_failed;
  logic        reissue_hit;
  logic        reissue_fail;

  assign entry_push = kind_later && proceed;
  assign entry_read = !entry_push && entry_count != 9'd0 && !reissue_valid && !entry_reading;

  dpe_sp_ram #(
    .WIDTH (34)
  ) u_entry_table (
    .clk        (clk),
    .enable     (entry_push || entry_read),
    .write      (entry_push),
    .address    (entry_push ? entry_tail : entry_head),
    .write_data ({10'd0, lookup_tag, hit_index, lookup_line}),
    .read_data  (entry_data)
  );

  always_ff @(posedge clk) begin
    if (core_reset) begin
      entry_head <= '0;
      entry_tail <= '0;
      entry_count <= '0;
      entry_reading <= 1'b0;
      reissue_valid <= 1'b0;
    end else begin
      entry_reading <= entry_read;
      if (entry_push) begin
        entry_tail <= entry_tail + 8'd1;
      end
      if (entry_read) begin
        entry_head <= entry_head + 8'd1;
      end
      entry_count <= entry_count + 9'(entry_push) - 9'(entry_read);
      if (entry_reading) begin
        reissue_valid <= 1'b1;
      end else if (reissue_hit || reissue_fail) begin
        reissue_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (entry_reading) begin
      reissue_tag <= entry_data[23:8];
      reissue_slot <= entry_data[7:6];
      reissue_line <= entry_data[5:0];
    end
  end

  assign reissue_decoded = decoded[reissue_slot][reissue_line];
  assign reissue_failed = failed[reissue_slot][reissue_line];

  // Merged-line reads, one outstanding per slice; the lookup goes ahead of a re-issue
  logic              lookup_hit_free;
  logic              reissue_hit_free;
  logic              lookup_hit;

  assign lookup_hit_free = !hit_busy[lookup_slice] || merged_done[lookup_slice];
  assign lookup_hit = kind_merged && lookup_hit_free;
  assign reissue_hit_free = (!hit_busy[reissue_line[4:3]] || merged_done[reissue_line[4:3]])
                         && !(lookup_hit && lookup_slice == reissue_line[4:3]);
  assign reissue_hit = reissue_valid && reissue_decoded && !reissue_failed && reissue_hit_free;

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      if (core_reset) begin
        hit_valid[s] <= 1'b0;
        hit_busy[s] <= 1'b0;
      end else begin
        hit_valid[s] <= 1'b0;
        if (merged_done[s]) begin
          hit_busy[s] <= 1'b0;
        end
        if (lookup_hit && lookup_slice == 2'(s)) begin
          hit_valid[s] <= 1'b1;
          hit_busy[s] <= 1'b1;
        end else if (reissue_hit && reissue_line[4:3] == 2'(s)) begin
          hit_valid[s] <= 1'b1;
          hit_busy[s] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      if (lookup_hit && lookup_slice == 2'(s)) begin
        hit_slot[s] <= hit_index;
        hit_half[s] <= lookup_line[5];
        hit_line[s] <= lookup_line[2:0];
        merged_tag[s] <= lookup_tag;
      end else if (reissue_hit && reissue_line[4:3] == 2'(s)) begin
        hit_slot[s] <= reissue_slot;
        hit_half[s] <= reissue_line[5];
        hit_line[s] <= reissue_line[2:0];
        merged_tag[s] <= reissue_tag;
      end
    end
  end

  // Replies without window data: retry, a hit on a failed line, a re-issued read of a failed line
  // Two places, and only the registered count decides whether the lookup may add one.
  logic reply_free;
  logic lookup_reply;
  logic reply_push;
  logic [15:0] push_tag;
  logic push_err;
  logic push_retry;
  logic push_owed;
  logic [1:0] push_slot;
  logic [15:0] second_tag;
  logic second_err;
  logic second_retry;
  logic second_owed;
  logic [1:0] second_slot;

  assign reply_free = !reply_more;
  assign lookup_reply = (kind_retry || kind_fail) && reply_free;
  assign reissue_fail = reissue_valid && reissue_decoded && reissue_failed && reply_free && !lookup_reply;
  assign reply_push = lookup_reply || reissue_fail;

  always_comb begin
    if (lookup_reply) begin
      push_tag = lookup_tag;
      push_err = kind_fail;
      push_retry = kind_retry;
      push_owed = 1'b0;
      push_slot = hit_index;
    end else begin
      push_tag = reissue_tag;
      push_err = 1'b1;
      push_retry = 1'b0;
      push_owed = 1'b1;
      push_slot = reissue_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      reply_valid <= 1'b0;
      reply_more <= 1'b0;
    end else begin
      reply_valid <= reply_push || reply_more || (reply_valid && !reply_take);
      reply_more <= reply_valid && !reply_take && (reply_push || reply_more);
    end
  end

  always_ff @(posedge clk) begin
    if (reply_more && reply_take) begin
      reply_tag <= second_tag;
      reply_err <= second_err;
      reply_retry <= second_retry;
      reply_owed <= second_owed;
      reply_slot <= second_slot;
    end else if (reply_push && (!reply_valid || reply_take)) begin
      reply_tag <= push_tag;
      reply_err <= push_err;
      reply_retry <= push_retry;
      reply_owed <= push_owed;
      reply_slot <= push_slot;
    end
    if (reply_push && reply_valid && !(reply_take && !reply_more)) begin
      second_tag <= push_tag;
      second_err <= push_err;
      second_retry <= push_retry;
      second_owed <= push_owed;
      second_slot <= push_slot;
    end
  end

  // Slot allocation: a never-used slot first, else the one retired longest ago
  logic [3:0][1:0] retired_order;
  logic [2:0]      retired_count;
  logic            new_found;
  logic [1:0]      new_index;
  logic            allocate;
  logic [1:0]      allocate_index;
  logic            retire_any;
  logic [1:0]      retire_index;
  logic [2:0]      new_count;

  always_comb begin
    new_found = 1'b0;
    new_index = '0;
    new_count = '0;
    for (int k = SLOTS - 1; k >= 0; k--) begin
      if (slot_state[k] == SLOT_NEW) begin
        new_found = 1'b1;
        new_index = 2'(k);
        new_count = new_count + 3'd1;
      end
    end
  end

  // A read that was passed may be a retry on a retired slot, which a new page must not take before it is answered
  logic       passed_valid;
  logic [1:0] passed_slot;
  logic [1:0] match_index;

  always_comb begin
    match_index = '0;
    for (int k = 0; k < SLOTS; k++) begin
      if (match_busy[k] || match_retired[k]) begin
        match_index = 2'(k);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      passed_valid <= 1'b0;
    end else begin
      passed_valid <= pass && (hit_any || retired_any);
    end
    passed_slot <= match_index;
  end

  assign allocate = kind_miss && (new_found || retired_count != 3'd0) && frame_count != 9'(frame_pop)
                 && !(passed_valid && allocate_index == passed_slot);
  assign allocate_index = new_found ? new_index : retired_order[0];

  // Line starts per slot, to see the faulting line start
  logic [SLOTS-1:0][SLICES-1:0] start_of_slot;

  for (genvar k = 0; k < SLOTS; k++) begin : g_start_of_slot
    for (genvar s = 0; s < SLICES; s++) begin : g_slice
      assign start_of_slot[k][s] = (start_slot[s] == 2'(k));
    end
  end

  // Owed responses, and retire once the page is written and nothing is owed
  logic [SLOTS-1:0] owed_add;

  always_comb begin
    retire_any = 1'b0;
    retire_index = '0;
    for (int k = 0; k < SLOTS; k++) begin
      owed_add[k] = proceed && (kind_merged || kind_first || kind_later) && match_busy[k];
      if (retire[k]) begin
        retire_any = 1'b1;
        retire_index = 2'(k);
      end
    end
  end

  // Both owed counts are formed ahead of the late add
  logic [SLOTS-1:0][8:0] owed_up;
  logic [SLOTS-1:0][8:0] owed_down;

  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      owed_down[k] = owed[k] - 9'(owed_done && owed_slot == 2'(k));
      owed_up[k] = owed_down[k] + 9'd1;
    end
  end

  // One retire a cycle keeps the retired order a simple queue
  logic [SLOTS-1:0] retire_now;

  always_comb begin
    retire_now = '0;
    retire_now[retire_index] = retire_any;
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      retired_count <= '0;
    end else begin
      retired_count <= retired_count + 3'(retire_any) - 3'(allocate && !new_found);
      if (allocate && !new_found) begin
        retired_order[0] <= retired_order[1];
        retired_order[1] <= retired_order[2];
        retired_order[2] <= retired_order[3];
      end
      if (retire_any) begin
        retired_order[retired_count - 3'(allocate && !new_found)] <= retire_index;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < SLOTS; k++) begin
      if (core_reset) begin
        slot_state[k] <= SLOT_NEW;
        fault_waiting[k] <= 1'b0;
        written[k] <= 1'b0;
        owed[k] <= '0;
      end else if (allocate && allocate_index == 2'(k)) begin
        slot_state[k] <= SLOT_BUSY;
        fault_waiting[k] <= 1'b1;
        written[k] <= 1'b0;
        owed[k] <= 9'd1;
      end else begin
        if (retire_now[k]) begin
          slot_state[k] <= SLOT_RETIRED;
        end
        if ((start_fault & start_of_slot[k]) != '0) begin
          fault_waiting[k] <= 1'b0;
        end
        if (page_written && page_written_slot == 2'(k)) begin
          written[k] <= 1'b1;
        end
        owed[k] <= owed_add[k] ? owed_up[k] : owed_down[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < SLOTS; k++) begin
      if (allocate && allocate_index == 2'(k)) begin
        slot_page[k] <= lookup_page;
        fault_tag[k] <= lookup_tag;
        fault_line[k] <= lookup_line;
      end
      if (frame_valid && frame_slot == 2'(k)) begin
        slot_frame[k] <= frame_number;
      end
    end
  end

  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      slot_busy[k] = (slot_state[k] == SLOT_BUSY);
    end
  end

  // Line state updates
  logic [SLOTS-1:0][63:0] done_mask;
  logic [SLOTS-1:0][63:0] fail_mask;
  logic [SLOTS-1:0][63:0] link_mask;
  logic [63:0]            lookup_mask;

  assign lookup_mask = 64'd1 << lookup_line;

  logic [5:0] done_index;

  always_comb begin
    done_index = '0;
    for (int k = 0; k < SLOTS; k++) begin
      done_mask[k] = '0;
      fail_mask[k] = '0;
      for (int s = 0; s < SLICES; s++) begin
        done_index = done_line[s];
        done_index[4:3] = 2'(s);
        if (done_valid[s] && done_slot[s] == 2'(k)) begin
          done_mask[k] = done_mask[k] | (64'd1 << done_index);
          fail_mask[k] = fail_mask[k] | ({63'd0, done_err[s]} << done_index);
        end
      end
      link_mask[k] = (kind_first && !kind_late && proceed && match_busy[k]) ? lookup_mask : '0;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < SLOTS; k++) begin
      if (allocate && allocate_index == 2'(k)) begin
        completed[k] <= '0;
        marked[k] <= lookup_mask;
      end else begin
        completed[k] <= completed[k] | done_mask[k];
        marked[k] <= (marked[k] & ~done_mask[k]) | fail_mask[k] | link_mask[k];
      end
    end
  end

  // Lookup outcome
  always_comb begin
    proceed = 1'b0;
    if (kind_retry || kind_fail) begin
      proceed = reply_free;
    end else if (kind_merged) begin
      proceed = lookup_hit_free;
    end else if (kind_first) begin
      proceed = drain_match || !head_read;
    end else if (kind_later) begin
      proceed = 1'b1;
    end else if (kind_miss) begin
      proceed = allocate;
    end
  end

  // New pages and their frames
  always_ff @(posedge clk) begin
    if (core_reset) begin
      page_start <= 1'b0;
      frame_pop <= 1'b0;
    end else begin
      page_start <= allocate;
      frame_pop <= allocate;
    end
  end

  always_ff @(posedge clk) begin
    if (allocate) begin
      page_slot <= allocate_index;
      page_number <= lookup_page;
      page_sub <= lookup_line[5:3];
      frame_pop_slot <= allocate_index;
    end
  end

  // Read acceptance
  // Every read still to be looked up, and the one that may be taken next cycle, counts as needing a slot, a
  // frame and an entry, so a read never waits in the queue for one of them. The limits are compared ahead for
  // each outcome of this cycle, and the accept and the lookup only choose among them.
  logic [2:0] slots_now;
  logic [9:0] frames_now;
  logic [9:0] entries_now;
  logic [5:0] slots_at_least;
  logic [5:0] frames_at_least;
  logic [5:0] entries_at_least;
  logic [2:0] fit_plain;
  logic [2:0] fit_allocate;
  logic [2:0] fit_push;
  logic [2:0] room;
  logic [2:0][2:0] need;
  logic [1:0] change;

  assign slots_now = new_count + retired_count + 3'(retire_any);
  assign frames_now = 10'(frame_count) - 10'(frame_pop);
  assign entries_now = 10'd256 - 10'(entry_count);

  always_comb begin
    for (int j = 0; j < 6; j++) begin
      slots_at_least[j] = slots_now >= 3'(j);
      frames_at_least[j] = frames_now >= 10'(j);
      entries_at_least[j] = entries_now >= 10'(j);
    end
    for (int d = 0; d < 3; d++) begin
      need[d] = 3'(queue_count) + 3'(d);
      fit_plain[d] = slots_at_least[need[d]] && frames_at_least[need[d]] && entries_at_least[need[d]];
      fit_allocate[d] = slots_at_least[need[d] + 3'd1] && frames_at_least[need[d] + 3'd1] && entries_at_least[need[d]];
      fit_push[d] = slots_at_least[need[d]] && frames_at_least[need[d]] && entries_at_least[need[d] + 3'd1];
      room[d] = need[d] != 3'd3;
    end
  end

  // Queue length after this cycle, plus one, less the current length
  assign change = 2'd1 + 2'(accept) - 2'(lookup_valid && proceed);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      hreq_ready <= 1'b0;
    end else begin
      hreq_ready <= enable && room[change] && (allocate ? fit_allocate[change] : entry_push ? fit_push[change] : fit_plain[change]);
    end
  end

endmodule
