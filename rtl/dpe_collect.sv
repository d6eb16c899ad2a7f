// Collector: assembles 64-byte lines from the four slice streams and drives the response and frame-write ports.
// Each slice has a decode line buffer and a merged-line buffer of four chunks each. A line's fourth chunk can go
// straight into an output register, but only into one that was picked for it in the cycle before, so both
// 512-bit registers load through a registered one-hot select. A line that finds no register picked for it stays
// in its buffer and leaves from there, and a decode line held this way stops its slice's decode chunks until both
// outputs have it, while a merged line from that slice is still taken past it.
module dpe_collect
  import dpe_pkg::*;
(
  input  logic                     clk,
  input  logic                     core_reset,
  input  logic                     scan_en,

  input  logic [SLICES-1:0]         out_valid,
  output logic [SLICES-1:0]         out_ready,
  input  logic [SLICES-1:0][127:0]  out_data,
  input  logic [SLICES-1:0][1:0]    out_slot,
  input  logic [SLICES-1:0]         out_half,
  input  logic [SLICES-1:0][4:0]    out_chunk,
  input  logic [SLICES-1:0]         out_merged,
  input  logic [SLICES-1:0]         out_err,

  input  logic [SLICES-1:0]         head_valid,
  input  logic [SLICES-1:0]         head_pending,
  input  logic [SLICES-1:0]         head_loading,
  input  logic [SLICES-1:0]         head_linking,
  input  logic [SLICES-1:0][15:0]   head_tag,
  input  logic [SLICES-1:0][15:0]   merged_tag,
  input  logic [SLICES-1:0]         merged_wanted,
  input  logic [SLICES-1:0]         merged_sent,
  output logic [SLICES-1:0]         line_completing,

  input  logic                     reply_valid,
  input  logic                     reply_more,
  output logic                     reply_take,
  input  logic [15:0]              reply_tag,
  input  logic                     reply_err,
  input  logic                     reply_retry,
  input  logic                     reply_owed,
  input  logic [1:0]               reply_slot,

  input  logic [SLOTS-1:0][33:0]    slot_page,
  input  logic [SLOTS-1:0][31:0]    slot_frame,

  output logic [SLICES-1:0]         start_valid,
  output logic [SLICES-1:0][1:0]    start_slot,
  output logic [SLICES-1:0][5:0]    start_line,
  output logic [SLICES-1:0]         done_valid,
  output logic [SLICES-1:0][1:0]    done_slot,
  output logic [SLICES-1:0][5:0]    done_line,
  output logic [SLICES-1:0]         done_err,
  output logic [SLICES-1:0]         head_release,
  output logic [SLICES-1:0]         merged_done,
  output logic                     owed_done,
  output logic [1:0]               owed_slot,
  output logic                     page_written,
  output logic [1:0]               page_written_slot,
  output logic                     subblock_error,
  output logic                     retry_sent,

  output logic                     hrsp_valid,
  input  logic                     hrsp_ready,
  output logic [15:0]              hrsp_tag,
  output logic [511:0]             hrsp_data,
  output logic                     hrsp_err,
  output logic                     hrsp_retry,

  output logic                     fw_valid,
  input  logic                     fw_ready,
  output logic [31:0]              fw_frame,
  output logic [33:0]              fw_page,
  output logic [5:0]               fw_line,
  output logic [511:0]             fw_data,
  output logic                     fw_last,
  output logic                     fw_err
);

  logic response_free;
  logic write_free;

  assign response_free = !hrsp_valid || hrsp_ready;
  assign write_free = !fw_valid || fw_ready;

  // Registered picks for this cycle, one-hot or zero
  logic [SLICES-1:0] pick_line_stream;
  logic [SLICES-1:0] pick_line_stored;
  logic [SLICES-1:0] pick_merged_stream;
  logic [SLICES-1:0] pick_merged_stored;
  logic              pick_reply;
  logic [SLICES-1:0] pick_write_stream;
  logic [SLICES-1:0] pick_write_stored;

  // Per-slice chunk intake
  logic [SLICES-1:0]             take;
  logic [SLICES-1:0]             line_take;
  logic [SLICES-1:0]             complete;
  logic [SLICES-1:0]             merged_complete;
  logic [SLICES-1:0][1:0]        position;
  logic [SLICES-1:0][3:0][127:0] line_chunk;
  logic [SLICES-1:0][3:0][127:0] merged_chunk;
  logic [SLICES-1:0][1:0]        line_slot;
  logic [SLICES-1:0][5:0]        line_number;
  logic [SLICES-1:0]             line_err;
  logic [SLICES-1:0]             stream_err;
  logic [SLICES-1:0][1:0]        merged_slot;
  logic [SLICES-1:0][1:0]        merged_have;
  logic [SLICES-1:0]             last_next;
  logic [SLICES-1:0]             chunk_taken;
  logic [SLICES-1:0]             third_taken;

  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    assign position[s] = out_chunk[s][1:0];
    assign take[s] = out_valid[s] && out_ready[s];
    assign line_take[s] = take[s] && !out_merged[s];
    assign complete[s] = line_take[s] && position[s] == 2'd3;
    assign merged_complete[s] = take[s] && out_merged[s] && position[s] == 2'd3;

    // Chunk registers, each behind its own clock gate
    for (genvar k = 0; k < 4; k++) begin : g_chunk
      logic         line_clk;
      logic         merged_clk;
      logic [127:0] line_held;
      logic [127:0] merged_held;

      dpe_icg u_line_gate (
        .clk       (clk),
        .enable    (line_take[s] && position[s] == 2'(k)),
        .scan_en   (scan_en),
        .gated_clk (line_clk)
      );

      dpe_icg u_merged_gate (
        .clk       (clk),
        .enable    (take[s] && out_merged[s] && position[s] == 2'(k)),
        .scan_en   (scan_en),
        .gated_clk (merged_clk)
      );

      always_ff @(posedge line_clk) begin
        line_held <= out_data[s];
      end

      always_ff @(posedge merged_clk) begin
        merged_held <= out_data[s];
      end

      assign line_chunk[s][k] = line_held;
      assign merged_chunk[s][k] = merged_held;
    end

    // Line fields, complete before the fourth chunk arrives
    always_ff @(posedge clk) begin
      if (line_take[s]) begin
        line_slot[s] <= out_slot[s];
        line_number[s] <= {out_half[s], 2'(s), out_chunk[s][4:2]};
        line_err[s] <= (position[s] == 2'd0) ? out_err[s] : (line_err[s] || out_err[s]);
      end
      if (take[s] && out_merged[s]) begin
        merged_slot[s] <= out_slot[s];
      end
    end

    // Error of a line whose fourth chunk is on the stream now
    assign stream_err[s] = line_err[s] || out_err[s];

    always_ff @(posedge clk) begin
      if (core_reset) begin
        merged_have[s] <= '0;
        last_next[s] <= 1'b0;
        chunk_taken[s] <= 1'b0;
        third_taken[s] <= 1'b0;
      end else begin
        if (take[s] && out_merged[s]) begin
          merged_have[s] <= position[s] + 2'd1;
        end
        if (complete[s]) begin
          last_next[s] <= 1'b0;
        end else if (line_take[s] && position[s] == 2'd2) begin
          last_next[s] <= 1'b1;
        end
        chunk_taken[s] <= line_take[s];
        third_taken[s] <= line_take[s] && position[s] == 2'd2;
      end
    end
  end

  // Loads in this cycle
  logic [SLICES-1:0] write_stream;
  logic [SLICES-1:0] write_stored;
  logic [SLICES-1:0] line_response_stream;
  logic [SLICES-1:0] line_response_stored;
  logic [SLICES-1:0] merged_response_stream;
  logic [SLICES-1:0] merged_response_stored;
  logic              write_load;
  logic              response_load;

  assign write_stream = pick_write_stream & complete & {SLICES{write_free}};
  assign write_stored = pick_write_stored & {SLICES{write_free}};
  assign line_response_stream = pick_line_stream & complete & head_valid & {SLICES{response_free}};
  assign line_response_stored = pick_line_stored & head_valid & {SLICES{response_free}};
  assign merged_response_stream = pick_merged_stream & merged_complete & {SLICES{response_free}};
  assign merged_response_stored = pick_merged_stored & {SLICES{response_free}};
  assign reply_take = pick_reply && reply_valid && response_free;
  assign write_load = |{write_stream, write_stored};
  assign response_load = |{line_response_stream, line_response_stored, merged_response_stream, merged_response_stored, reply_take};

  // The response data registers' clock gate opens on every pick that may load them in this cycle, without
  // waiting for the streamed line's last chunk: the stream's completion comes from the slices' outputs late in
  // the cycle, and through it the gate enables were the top's worst setup paths (run top_final_5). A register
  // opened for a chunk that has not arrived takes data only while the response register is free, so hrsp_valid
  // is low or falls in this cycle, and hrsp_data has no meaning while hrsp_valid is low.
  logic response_gate_open;
  assign response_gate_open = response_free && |{pick_line_stream & head_valid, pick_line_stored & head_valid,
                                                 pick_merged_stream, pick_merged_stored, pick_reply && reply_valid};

  // Buffered lines
  logic [SLICES-1:0] stored;
  logic [SLICES-1:0] write_pending;
  logic [SLICES-1:0] response_pending;
  logic [SLICES-1:0] merged_full;
  logic [SLICES-1:0] stored_next;
  logic [SLICES-1:0] write_pending_next;
  logic [SLICES-1:0] response_pending_next;
  logic [SLICES-1:0] merged_full_next;
  logic [SLICES-1:0] ready_next;
  logic [SLICES-1:0] owes;
  logic [SLICES-1:0] owes_now;
  logic [SLICES-1:0] merged_passing;

  // A merged line is taken past a held decode line. Its chunks leave the slice on consecutive cycles once the
  // first has gone, so a merged chunk on the stream now, other than a fourth that is taken, means that the
  // chunk there in the next cycle is merged too and has a buffer. Only the first chunk behind a held line waits,
  // for a cycle, because the slice's choice is not known before it is on the stream.
  assign merged_passing = out_valid & out_merged & ~merged_complete;

  // A first waiting read that the intake links to a line in the cycle in which its fourth chunk is taken makes
  // the line owe a response too. The picks need not see it, since its head register is loaded only a cycle later.
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      owes[s] = head_valid[s] || head_pending[s];
      owes_now[s] = owes[s] || head_linking[s];
      if (stored[s]) begin
        write_pending_next[s] = write_pending[s] && !write_stored[s];
        response_pending_next[s] = response_pending[s] && !line_response_stored[s];
      end else begin
        write_pending_next[s] = complete[s] && !write_stream[s];
        response_pending_next[s] = complete[s] && owes_now[s] && !line_response_stream[s];
      end
      stored_next[s] = write_pending_next[s] || response_pending_next[s];
      ready_next[s] = !stored_next[s] || merged_passing[s];
      if (merged_full[s]) begin
        merged_full_next[s] = !merged_response_stored[s];
      end else begin
        merged_full_next[s] = merged_complete[s] && !merged_response_stream[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      stored <= '0;
      write_pending <= '0;
      response_pending <= '0;
      merged_full <= '0;
      out_ready <= '0;
    end else begin
      stored <= stored_next;
      write_pending <= write_pending_next;
      response_pending <= response_pending_next;
      merged_full <= merged_full_next;
      out_ready <= ready_next;
    end
  end

  // A line's fourth chunk is taken in this cycle
  // The intake needs it in the same cycle, because a first waiting read linked now is not yet in the head
  // register that decides whether the completing line owes a response.
  assign line_completing = complete;

  // Merged-read age, set when the intake sends the read to its slice
  // older[i][j] is set while slice i's merged read went out before slice j's. Reads sent in one cycle are
  // ordered by slice index.
  logic [SLICES-1:0][SLICES-1:0] older;

  always_ff @(posedge clk) begin
    for (int i = 0; i < SLICES; i++) begin
      for (int j = 0; j < SLICES; j++) begin
        if (core_reset || i == j) begin
          older[i][j] <= 1'b0;
        end else if (merged_sent[i] && merged_sent[j]) begin
          older[i][j] <= (i < j);
        end else if (merged_sent[j]) begin
          older[i][j] <= 1'b1;
        end else if (merged_sent[i]) begin
          older[i][j] <= 1'b0;
        end
      end
    end
  end

  // Decode-line age, in cycles since the line's last byte was written as far as the collector can tell
  // A chunk that waits on the stream while its slice is held makes the chunks behind it late too, until a cycle
  // without a chunk shows that the slice has caught up. The slice's accumulator holds two chunks, and the copy
  // engine waits while it is full, so the count stops at two. A line completing now is as old as its lateness, and
  // a held line ages a cycle each cycle.
  logic [SLICES-1:0][1:0] late;
  logic [SLICES-1:0][2:0] held_age;
  logic [SLICES-1:0][2:0] age;
  logic [SLICES-1:0]      line_late;

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      if (core_reset || !out_valid[s]) begin
        late[s] <= '0;
      end else if (!out_ready[s] && late[s] != 2'd2) begin
        late[s] <= late[s] + 2'd1;
      end
      if (stored[s]) begin
        held_age[s] <= held_age[s] + 3'(held_age[s] != 3'd7);
      end else begin
        held_age[s] <= {1'b0, late[s]} + 3'd1;
      end
    end
  end

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      age[s] = stored[s] ? held_age[s] : {1'b0, late[s]};
      line_late[s] = late[s] != 2'd0;
    end
  end

  // ahead[i][j] is set while slice i's line leaves before slice j's: the older first, a held line before one
  // completing now, then by slice index. Two held lines keep the order they had when the later one completed, since
  // both then age alike and a held age stops at 7.
  logic [SLICES-1:0][SLICES-1:0] older_now;
  logic [SLICES-1:0][SLICES-1:0] finished;
  logic [SLICES-1:0][SLICES-1:0] ahead;

  always_comb begin
    for (int i = 0; i < SLICES; i++) begin
      for (int j = 0; j < SLICES; j++) begin
        if (age[i] != age[j]) begin
          older_now[i][j] = age[i] > age[j];
        end else if (stored[i] != stored[j]) begin
          older_now[i][j] = stored[i];
        end else begin
          older_now[i][j] = i < j;
        end
        ahead[i][j] = (stored[i] && stored[j]) ? finished[i][j] : older_now[i][j];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < SLICES; i++) begin
      for (int j = 0; j < SLICES; j++) begin
        if (core_reset) begin
          finished[i][j] <= 1'b0;
        end else if (complete[i] || complete[j]) begin
          finished[i][j] <= older_now[i][j];
        end
      end
    end
  end

  function automatic logic [SLICES-1:0] first_finished(input logic [SLICES-1:0] request,
                                                       input logic [SLICES-1:0][SLICES-1:0] order);
    first_finished = request;
    for (int j = 0; j < SLICES; j++) begin
      for (int i = 0; i < SLICES; i++) begin
        if (i != j && request[i] && order[i][j]) begin
          first_finished[j] = 1'b0;
        end
      end
    end
  endfunction

  // Picks for the next cycle
  // A held slice never has its last chunk still to come, so the picks need not wait for its ready bit.
  // The response register goes first to a held decode line, then to a decode line whose fourth chunk is due in
  // the next cycle and late, then to a merged line, then to any other decode line whose fourth chunk is due, then
  // to the answer queue. A merged line whose third chunk was taken always sends its fourth in the next cycle,
  // whereas a decode line's fourth chunk can come later, so the merged line goes ahead of a decode line that is on
  // time. A decode line's fourth chunk is taken as due when its third came right after its second, or came a cycle
  // ago: at MATCH_BYTES 8 a slice that keeps up with the decode sends a chunk every other cycle. Any other decode
  // line gets the register only when nothing else waits, and if it is not picked it is held and leaves a cycle
  // later. A decode line is picked only once its head register is loaded or loading.
  logic [SLICES-1:0] line_soon;
  logic [SLICES-1:0] line_later;
  logic [SLICES-1:0] line_next;
  logic [SLICES-1:0] line_maybe;
  logic [SLICES-1:0] merged_soon;
  logic [SLICES-1:0] held_response;
  logic [SLICES-1:0] held_write;
  logic              reply_waiting;

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      line_soon[s] = line_take[s] && position[s] == 2'd2;
      line_later[s] = last_next[s] && !complete[s];
      line_next[s] = (line_soon[s] && chunk_taken[s]) || (line_later[s] && third_taken[s]);
      line_maybe[s] = (line_soon[s] || line_later[s]) && !line_next[s];
      merged_soon[s] = merged_have[s] == 2'd2 && take[s] && out_merged[s] && position[s] == 2'd2;
      merged_soon[s] = merged_soon[s] || (merged_have[s] == 2'd3 && !merged_complete[s]);
      held_response[s] = owes[s] && (stored[s] ? response_pending[s] && !line_response_stored[s]
                                               : complete[s] && !line_response_stream[s]);
      held_write[s] = stored_next[s] && write_pending_next[s];
    end
  end

  assign reply_waiting = reply_more || (reply_valid && !reply_take);

  // A line is picked for the response register only when its head register holds the tag in the next cycle, so
  // that no pick goes unused. Decode lines go to it oldest first. For the frame-write register, a held line that
  // the response register has taken goes first, since that frees its slice.
  logic [SLICES-1:0] head_next;
  logic [SLICES-1:0] response_ready;
  logic [SLICES-1:0] write_alone;

  assign head_next = head_valid | head_loading;
  assign response_ready = held_response & head_next;
  assign write_alone = held_write & ~held_response;

  logic [SLICES-1:0] next_line_stream;
  logic [SLICES-1:0] next_line_stored;
  logic [SLICES-1:0] next_merged_stream;
  logic [SLICES-1:0] next_merged_stored;
  logic              next_reply;
  logic [SLICES-1:0] next_write_stream;
  logic [SLICES-1:0] next_write_stored;

  function automatic logic [SLICES-1:0] lowest(input logic [SLICES-1:0] request);
    lowest = request & ~(request - 1'b1);
  endfunction

  // Merged lines leave in the order their reads were sent, so each waits only for reads accepted before it
  logic [SLICES-1:0] merged_request;
  logic [SLICES-1:0] merged_oldest;

  always_comb begin
    merged_request = merged_full_next | merged_soon;
    for (int j = 0; j < SLICES; j++) begin
      merged_oldest[j] = merged_request[j];
      for (int i = 0; i < SLICES; i++) begin
        if (merged_request[i] && older[i][j]) begin
          merged_oldest[j] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    next_line_stream = '0;
    next_line_stored = '0;
    next_merged_stream = '0;
    next_merged_stored = '0;
    next_reply = 1'b0;
    if (response_ready != '0) begin
      next_line_stored = first_finished(response_ready, ahead);
    end else if ((line_next & head_next & line_late) != '0) begin
      next_line_stream = first_finished(line_next & head_next & line_late, ahead);
    end else if (merged_request != '0) begin
      next_merged_stored = lowest(merged_oldest) & merged_full_next;
      next_merged_stream = lowest(merged_oldest) & merged_soon;
    end else if ((line_next & head_next) != '0) begin
      next_line_stream = first_finished(line_next & head_next, ahead);
    end else if (reply_waiting) begin
      next_reply = 1'b1;
    end else if ((line_maybe & head_next) != '0) begin
      next_line_stream = lowest(line_maybe & head_next);
    end else begin
      next_reply = 1'b1;
    end
  end

  // The frame-write register goes first to a slice with a merged read outstanding, because a held slice also holds
  // back the merged line behind its decode line. A line that may finish later never goes ahead of a held line,
  // since its slice can take many cycles to send the fourth chunk.
  logic [SLICES-1:0] held_wanted;
  logic [SLICES-1:0] soon_wanted;
  logic [SLICES-1:0] later_wanted;

  assign held_wanted = held_write & merged_wanted;
  assign soon_wanted = line_next & merged_wanted;
  assign later_wanted = line_maybe & merged_wanted;

  // Among slices with a merged read, the oldest read goes first, since its bound ends first
  logic [SLICES-1:0] held_oldest;
  logic [SLICES-1:0] soon_oldest;

  always_comb begin
    held_oldest = held_wanted;
    soon_oldest = soon_wanted;
    for (int j = 0; j < SLICES; j++) begin
      for (int i = 0; i < SLICES; i++) begin
        if (held_wanted[i] && older[i][j]) begin
          held_oldest[j] = 1'b0;
        end
        if (soon_wanted[i] && older[i][j]) begin
          soon_oldest[j] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    next_write_stream = '0;
    next_write_stored = '0;
    if (held_wanted != '0) begin
      next_write_stored = lowest(held_oldest);
    end else if (soon_wanted != '0) begin
      next_write_stream = lowest(soon_oldest);
    end else if (write_alone != '0) begin
      next_write_stored = first_finished(write_alone, ahead);
    end else if (held_write != '0) begin
      next_write_stored = first_finished(held_write, ahead);
    end else if (line_next != '0) begin
      next_write_stream = lowest(line_next);
    end else if (later_wanted != '0) begin
      next_write_stream = lowest(later_wanted);
    end else begin
      next_write_stream = lowest(line_maybe);
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      pick_line_stream <= '0;
      pick_line_stored <= '0;
      pick_merged_stream <= '0;
      pick_merged_stored <= '0;
      pick_reply <= 1'b0;
      pick_write_stream <= '0;
      pick_write_stored <= '0;
    end else begin
      pick_line_stream <= next_line_stream;
      pick_line_stored <= next_line_stored;
      pick_merged_stream <= next_merged_stream;
      pick_merged_stored <= next_merged_stored;
      pick_reply <= next_reply;
      pick_write_stream <= next_write_stream;
      pick_write_stored <= next_write_stored;
    end
  end

  // Data selects, one copy per 128-bit quarter to keep each select's load small
  // Quarters 0 to 2 come from the buffers. Quarter 3 comes from the stream when the line's fourth chunk is
  // passing through, else from the buffer.
  (* keep *) logic [3:0][SLICES-1:0] quarter_line;
  (* keep *) logic [3:0][SLICES-1:0] quarter_merged;
  (* keep *) logic [3:0][SLICES-1:0] quarter_write;
  (* keep *) logic [SLICES-1:0]      quarter_stream;
  (* keep *) logic [SLICES-1:0]      quarter_write_stream;

  always_ff @(posedge clk) begin
    for (int q = 0; q < 3; q++) begin
      quarter_line[q] <= next_line_stream | next_line_stored;
      quarter_merged[q] <= next_merged_stream | next_merged_stored;
      quarter_write[q] <= next_write_stream | next_write_stored;
    end
    quarter_line[3] <= next_line_stored;
    quarter_merged[3] <= next_merged_stored;
    quarter_write[3] <= next_write_stored;
    quarter_stream <= next_line_stream | next_merged_stream;
    quarter_write_stream <= next_write_stream;
  end

  logic [3:0][127:0] response_data;
  logic [3:0][127:0] write_data;

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      response_data[q] = '0;
      write_data[q] = '0;
      for (int s = 0; s < SLICES; s++) begin
        response_data[q] = response_data[q] | ({128{quarter_line[q][s]}} & line_chunk[s][q]);
        response_data[q] = response_data[q] | ({128{quarter_merged[q][s]}} & merged_chunk[s][q]);
        write_data[q] = write_data[q] | ({128{quarter_write[q][s]}} & line_chunk[s][q]);
      end
    end
    for (int s = 0; s < SLICES; s++) begin
      response_data[3] = response_data[3] | ({128{quarter_stream[s]}} & out_data[s]);
      write_data[3] = write_data[3] | ({128{quarter_write_stream[s]}} & out_data[s]);
    end
  end

  // Output data registers, gated per quarter
  for (genvar q = 0; q < 4; q++) begin : g_quarter
    logic         response_clk;
    logic         write_clk;
    logic [127:0] response_held;
    logic [127:0] write_held;

    dpe_icg u_response_gate (
      .clk       (clk),
      .enable    (response_gate_open),
      .scan_en   (scan_en),
      .gated_clk (response_clk)
    );

    dpe_icg u_write_gate (
      .clk       (clk),
      .enable    (write_load),
      .scan_en   (scan_en),
      .gated_clk (write_clk)
    );

    always_ff @(posedge response_clk) begin
      response_held <= response_data[q];
    end

    always_ff @(posedge write_clk) begin
      write_held <= write_data[q];
    end

    assign hrsp_data[128 * q +: 128] = response_held;
    assign fw_data[128 * q +: 128] = write_held;
  end

  // Response fields
  logic        response_owed;
  logic [1:0]  response_owed_slot;
  logic [15:0] next_tag;
  logic        next_err;
  logic [1:0]  next_slot;

  always_comb begin
    next_tag = '0;
    next_err = 1'b0;
    next_slot = '0;
    for (int s = 0; s < SLICES; s++) begin
      if (pick_line_stream[s] || pick_line_stored[s]) begin
        next_tag = next_tag | head_tag[s];
        next_slot = next_slot | line_slot[s];
      end
      if (pick_line_stream[s]) begin
        next_err = next_err | stream_err[s];
      end
      if (pick_line_stored[s]) begin
        next_err = next_err | line_err[s];
      end
      if (pick_merged_stream[s] || pick_merged_stored[s]) begin
        next_tag = next_tag | merged_tag[s];
        next_slot = next_slot | merged_slot[s];
      end
    end
    if (pick_reply) begin
      next_tag = reply_tag;
      next_err = reply_err;
      next_slot = reply_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      hrsp_valid <= 1'b0;
    end else if (response_load) begin
      hrsp_valid <= 1'b1;
    end else if (hrsp_ready) begin
      hrsp_valid <= 1'b0;
    end
  end

  // The slot's owed count drops when the host takes the response, so the flag and slot travel with it
  always_ff @(posedge clk) begin
    if (response_load) begin
      hrsp_tag <= next_tag;
      response_owed <= !pick_reply || reply_owed;
      response_owed_slot <= next_slot;
    end
  end

  // Status bits of a transfer are reset too, so that no control output is unknown after reset
  always_ff @(posedge clk) begin
    if (core_reset) begin
      hrsp_err <= 1'b0;
      hrsp_retry <= 1'b0;
    end else if (response_load) begin
      hrsp_err <= next_err;
      hrsp_retry <= pick_reply && reply_retry;
    end
  end

  // Frame-write fields
  logic [1:0]            write_slot;
  logic [5:0]            write_line;
  logic                  write_err;
  logic [1:0]            fw_slot;
  logic [SLOTS-1:0][5:0] written_lines;

  always_comb begin
    write_slot = '0;
    write_line = '0;
    write_err = 1'b0;
    for (int s = 0; s < SLICES; s++) begin
      if (pick_write_stream[s] || pick_write_stored[s]) begin
        write_slot = write_slot | line_slot[s];
        write_line = write_line | line_number[s];
      end
      if (pick_write_stream[s]) begin
        write_err = write_err | stream_err[s];
      end
      if (pick_write_stored[s]) begin
        write_err = write_err | line_err[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      fw_valid <= 1'b0;
      written_lines <= '0;
    end else begin
      if (write_load) begin
        fw_valid <= 1'b1;
        written_lines[write_slot] <= written_lines[write_slot] + 6'd1;
      end else if (fw_ready) begin
        fw_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_load) begin
      fw_frame <= slot_frame[write_slot];
      fw_page <= slot_page[write_slot];
      fw_line <= write_line;
      fw_slot <= write_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      fw_last <= 1'b0;
      fw_err <= 1'b0;
    end else if (write_load) begin
      fw_last <= (written_lines[write_slot] == 6'd63);
      fw_err <= write_err;
    end
  end

  // Events to the intake and the counters
  always_ff @(posedge clk) begin
    if (core_reset) begin
      start_valid <= '0;
      done_valid <= '0;
      head_release <= '0;
      merged_done <= '0;
      owed_done <= 1'b0;
      page_written <= 1'b0;
      subblock_error <= 1'b0;
      retry_sent <= 1'b0;
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        start_valid[s] <= line_take[s] && position[s] == 2'd0;
      end
      done_valid <= complete;
      head_release <= line_response_stream | line_response_stored;
      merged_done <= merged_response_stream | merged_response_stored;
      owed_done <= hrsp_valid && hrsp_ready && response_owed;
      page_written <= fw_valid && fw_ready && fw_last;
      subblock_error <= write_load && write_err && write_line[2:0] == 3'd7;
      retry_sent <= reply_take && reply_retry;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      start_slot[s] <= out_slot[s];
      start_line[s] <= {out_half[s], 2'(s), out_chunk[s][4:2]};
      done_slot[s] <= line_slot[s];
      done_line[s] <= line_number[s];
      done_err[s] <= stream_err[s];
    end
    owed_slot <= response_owed_slot;
    page_written_slot <= fw_slot;
  end

endmodule
