// Collector: assembles 64-byte lines from the four slice streams and drives the response and frame-write ports.
// Each slice has a decode line buffer and a merged-line buffer of three chunks, and a line's fourth chunk goes
// straight into the output registers. A decode line that cannot leave at once keeps its fourth chunk and holds
// its slice with out_ready low until both outputs have taken it. A completing line with a waiting read takes
// its tag from the intake's head register for that slice.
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
  input  logic [SLICES-1:0]         head_link,
  input  logic [SLICES-1:0][15:0]   head_tag,
  input  logic [SLICES-1:0][15:0]   merged_tag,

  input  logic                     reply_valid,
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

  // Per-slice chunk intake
  logic [SLICES-1:0]         take;
  logic [SLICES-1:0]         complete;
  logic [SLICES-1:0]         merged_complete;
  logic [SLICES-1:0][511:0]  line_data;
  logic [SLICES-1:0][511:0]  merged_data;
  logic [SLICES-1:0][1:0]    line_slot;
  logic [SLICES-1:0][5:0]    line_number;
  logic [SLICES-1:0]         line_err;
  logic [SLICES-1:0][1:0]    merged_slot;
  logic [SLICES-1:0]         stored;
  logic [SLICES-1:0]         write_pending;
  logic [SLICES-1:0]         response_pending;
  logic [SLICES-1:0][1:0]    merged_count;
  logic [SLICES-1:0][1:0]    chunk_position;

  // Output arbitration results
  logic [SLICES-1:0] write_grant;
  logic [SLICES-1:0] response_grant;
  logic [SLICES-1:0] merged_grant;
  logic              write_load;
  logic              response_load;
  logic [1:0]        write_source;
  logic [1:0]        response_source;
  logic              response_merged;

  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    logic [3:0][127:0] chunk_data;
    logic [2:0][127:0] merged_chunk;
    logic [1:0]        slot;
    logic              err;
    logic [1:0]        merged_line_slot;
    logic [1:0]        merged_have;
    logic [1:0]        position;

    assign position = out_chunk[s][1:0];
    assign chunk_position[s] = position;
    assign take[s] = out_valid[s] && out_ready[s];
    assign complete[s] = take[s] && !out_merged[s] && position == 2'd3;
    assign merged_complete[s] = take[s] && out_merged[s] && position == 2'd3;

    // Chunk registers, each behind its own clock gate
    for (genvar k = 0; k < 3; k++) begin : g_chunk
      logic line_clk;
      logic merged_clk;

      dpe_icg u_line_gate (
        .clk       (clk),
        .enable    (take[s] && !out_merged[s] && position == 2'(k)),
        .scan_en   (scan_en),
        .gated_clk (line_clk)
      );

      dpe_icg u_merged_gate (
        .clk       (clk),
        .enable    (take[s] && out_merged[s] && position == 2'(k)),
        .scan_en   (scan_en),
        .gated_clk (merged_clk)
      );

      always_ff @(posedge line_clk) begin
        chunk_data[k] <= out_data[s];
      end

      always_ff @(posedge merged_clk) begin
        merged_chunk[k] <= out_data[s];
      end
    end

    // The fourth chunk is only kept when the line cannot leave at once
    logic hold_clk;

    dpe_icg u_hold_gate (
      .clk       (clk),
      .enable    (complete[s]),
      .scan_en   (scan_en),
      .gated_clk (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
      chunk_data[3] <= out_data[s];
    end

    // Line fields
    always_ff @(posedge clk) begin
      if (take[s] && !out_merged[s]) begin
        slot <= out_slot[s];
        err <= (position == 2'd0) ? out_err[s] : (err || out_err[s]);
      end
      if (take[s] && out_merged[s]) begin
        merged_line_slot <= out_slot[s];
      end
    end

    assign line_slot[s] = stored[s] ? slot : out_slot[s];
    assign line_number[s] = {out_half[s], 2'(s), out_chunk[s][4:2]};
    assign line_err[s] = stored[s] ? err : (err || out_err[s]);
    assign line_data[s] = {stored[s] ? chunk_data[3] : out_data[s], chunk_data[2], chunk_data[1], chunk_data[0]};
    assign merged_data[s] = {out_data[s], merged_chunk[2], merged_chunk[1], merged_chunk[0]};
    assign merged_slot[s] = merged_line_slot;

    // Merged chunks received so far
    always_ff @(posedge clk) begin
      if (core_reset) begin
        merged_have <= '0;
      end else if (take[s] && out_merged[s]) begin
        merged_have <= position + 2'd1;
      end
    end

    assign merged_count[s] = merged_have;
  end

  // Line number of a stored line, kept from its fourth chunk
  logic [SLICES-1:0][5:0] stored_line;

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      if (complete[s]) begin
        stored_line[s] <= line_number[s];
      end
    end
  end

  // Output arbitration
  // One decode line is picked per cycle and may go to the frame-write register, the response register or both.
  // A fourth merged chunk only arrives when the response register was reserved for it, so it always wins.
  logic [SLICES-1:0] write_want;
  logic [SLICES-1:0] response_want;
  logic [SLICES-1:0] need_response;
  logic [SLICES-1:0] decode_want;
  logic              merged_any;
  logic              decode_response_free;
  logic              decode_found;
  logic              decode_response;
  logic [1:0]        decode_source;
  logic [1:0]        merged_source;

  assign merged_any = |merged_complete;
  assign decode_response_free = response_free && !merged_any;

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      need_response[s] = stored[s] ? response_pending[s] : (head_valid[s] || head_pending[s] || head_link[s]);
      write_want[s] = stored[s] ? write_pending[s] : complete[s];
      response_want[s] = (stored[s] || complete[s]) && need_response[s] && head_valid[s];
      decode_want[s] = (write_want[s] && write_free) || (response_want[s] && decode_response_free);
    end
  end

  always_comb begin
    decode_found = 1'b0;
    decode_source = '0;
    for (int s = SLICES - 1; s >= 0; s--) begin
      if (decode_want[s] && !stored[s]) begin
        decode_found = 1'b1;
        decode_source = 2'(s);
      end
    end
    for (int s = SLICES - 1; s >= 0; s--) begin
      if (decode_want[s] && stored[s]) begin
        decode_found = 1'b1;
        decode_source = 2'(s);
      end
    end
  end

  always_comb begin
    merged_source = '0;
    for (int s = 0; s < SLICES; s++) begin
      if (merged_complete[s]) begin
        merged_source = 2'(s);
      end
    end
  end

  assign write_load = decode_found && write_want[decode_source] && write_free;
  assign decode_response = decode_found && response_want[decode_source] && decode_response_free;
  assign write_source = decode_source;
  assign response_source = merged_any ? merged_source : decode_source;
  assign response_merged = merged_any;
  assign merged_grant = merged_complete;
  assign reply_take = reply_valid && response_free && !merged_any && !decode_response;
  assign response_load = merged_any || decode_response || reply_take;

  always_comb begin
    write_grant = '0;
    response_grant = '0;
    write_grant[decode_source] = write_load;
    response_grant[decode_source] = decode_response;
  end

  // Stored lines and flow control
  logic [SLICES-1:0] stored_next;
  logic [SLICES-1:0] write_pending_next;
  logic [SLICES-1:0] response_pending_next;
  logic [SLICES-1:0] merged_waiting_next;
  logic              response_busy_next;

  assign response_busy_next = response_load || (hrsp_valid && !hrsp_ready);

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      write_pending_next[s] = write_want[s] && !write_grant[s];
      response_pending_next[s] = need_response[s] && (stored[s] || complete[s]) && !response_grant[s];
      stored_next[s] = write_pending_next[s] || response_pending_next[s];
      merged_waiting_next[s] = (take[s] && out_merged[s]) ? (chunk_position[s] == 2'd2) : (merged_count[s] == 2'd3);
    end
  end

  // A fourth merged chunk is let in only when the response register is sure to be empty, and for one slice
  logic [SLICES-1:0] merged_allow;

  always_comb begin
    merged_allow = '0;
    for (int s = SLICES - 1; s >= 0; s--) begin
      if (merged_waiting_next[s] && !response_busy_next) begin
        merged_allow = '0;
        merged_allow[s] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      stored <= '0;
      write_pending <= '0;
      response_pending <= '0;
      out_ready <= '0;
    end else begin
      stored <= stored_next;
      write_pending <= write_pending_next;
      response_pending <= response_pending_next;
      for (int s = 0; s < SLICES; s++) begin
        out_ready[s] <= !stored_next[s] && (!merged_waiting_next[s] || merged_allow[s]);
      end
    end
  end

  // Response register
  logic         response_clk;
  logic [511:0] response_data;

  logic [511:0] decode_line;
  logic [511:0] merged_line;

  assign decode_line = line_data[decode_source];
  assign merged_line = merged_data[merged_source];

  always_comb begin
    if (response_merged) begin
      response_data = merged_line;
    end else if (decode_response) begin
      response_data = decode_line;
    end else begin
      response_data = '0;
    end
  end

  dpe_icg u_response_gate (
    .clk       (clk),
    .enable    (response_load),
    .scan_en   (scan_en),
    .gated_clk (response_clk)
  );

  always_ff @(posedge response_clk) begin
    hrsp_data <= response_data;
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
  logic       response_owed;
  logic [1:0] response_owed_slot;
  logic [1:0] response_slot;

  assign response_slot = response_merged ? merged_slot[response_source] : decode_response ? line_slot[response_source] : reply_slot;

  always_ff @(posedge clk) begin
    if (response_load) begin
      response_owed <= response_merged || decode_response || reply_owed;
      response_owed_slot <= response_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (response_load) begin
      if (response_merged) begin
        hrsp_tag <= merged_tag[response_source];
        hrsp_err <= 1'b0;
        hrsp_retry <= 1'b0;
      end else if (decode_response) begin
        hrsp_tag <= head_tag[response_source];
        hrsp_err <= line_err[response_source];
        hrsp_retry <= 1'b0;
      end else begin
        hrsp_tag <= reply_tag;
        hrsp_err <= reply_err;
        hrsp_retry <= reply_retry;
      end
    end
  end

  // Frame-write register
  logic         write_clk;
  logic [5:0]   write_line;
  logic [1:0]   write_slot;
  logic [1:0]   fw_slot;
  logic [SLOTS-1:0][5:0] written_lines;

  assign write_line = stored[write_source] ? stored_line[write_source] : line_number[write_source];
  assign write_slot = line_slot[write_source];

  dpe_icg u_write_gate (
    .clk       (clk),
    .enable    (write_load),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk) begin
    fw_data <= decode_line;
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
      fw_last <= (written_lines[write_slot] == 6'd63);
      fw_err <= line_err[write_source];
      fw_slot <= write_slot;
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
        start_valid[s] <= take[s] && !out_merged[s] && chunk_position[s] == 2'd0;
        done_valid[s] <= complete[s];
      end
      head_release <= response_grant;
      merged_done <= merged_grant;
      owed_done <= hrsp_valid && hrsp_ready && response_owed;
      page_written <= fw_valid && fw_ready && fw_last;
      page_written_slot <= fw_slot;
      subblock_error <= write_load && line_err[write_source] && write_line[2:0] == 3'd7;
      retry_sent <= reply_take && reply_retry;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      start_slot[s] <= out_slot[s];
      start_line[s] <= line_number[s];
      done_slot[s] <= out_slot[s];
      done_line[s] <= line_number[s];
      done_err[s] <= line_err[s];
    end
    owed_slot <= response_owed_slot;
  end

endmodule
