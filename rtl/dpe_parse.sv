// Token parser. Compressed chunks land in a buffer of IN_DEPTH entries indexed by stream position, and
// the parser reads its fields through a 32-byte window that starts at its read position. A sequence whose
// literals and offset fit in the window leaves as one queue entry per cycle. A longer literal run leaves
// in pieces so that the buffer can drain, and extension bytes take a cycle each. An entry is freed, and
// credited back to the dispatch, once the parser and the copy engine's literal reads have both passed it.
module dpe_parse
  import dpe_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             in_valid,
  input  logic [127:0]     in_data,
  input  logic [4:0]       in_bytes,
  input  logic             in_first,
  input  logic             in_last,
  input  logic [1:0]       in_slot,
  input  logic             in_half,
  input  logic             in_err,
  output logic             in_credit,

  output logic [63:0][7:0] buffer_data,
  input  logic             need_valid,
  input  logic [2:0]       need_chunk,

  output logic             seq_valid,
  input  logic             seq_pop,
  output logic [6:0]       seq_literal_position,
  output logic [5:0]       seq_literals,
  output logic             seq_match,
  output logic [9:0]       seq_match_length,
  output logic [15:0]      seq_offset,
  output logic [8:0]       seq_match_start,
  output logic             seq_first,
  output logic             seq_end,
  output logic             seq_error,
  output logic [2:0]       seq_tag
);

  if (IN_DEPTH != 4) begin : g_depth_check
    $error("the input buffer is addressed as 64 bytes, so IN_DEPTH must be 4");
  end

  typedef enum logic [2:0] {
    IDLE,
    TOKEN,
    LITERAL_EXTENSION,
    LITERALS,
    MATCH_EXTENSION,
    SKIP
  } state_t;

  typedef struct packed {
    logic [6:0]  literal_position;
    logic [5:0]  literals;
    logic        match;
    logic [9:0]  match_length;
    logic [15:0] offset;
    logic [8:0]  match_start;
    logic        first;
    logic        last;
    logic        error;
    logic [2:0]  tag;
  } sequence_t;

  // Input buffer
  logic [3:0]       entry_valid;
  logic [3:0][4:0]  entry_bytes;
  logic [3:0]       entry_first;
  logic [3:0]       entry_last;
  logic [3:0]       entry_error;
  logic [3:0][2:0]  entry_tag;
  logic [2:0]       write_sequence;
  logic [2:0]       read_sequence;
  logic             free_entry;

  for (genvar e = 0; e < 4; e++) begin : g_entry
    logic         entry_clk;
    logic         entry_write;
    logic [127:0] data;
    logic [4:0]   bytes;
    logic         first;
    logic         last;
    logic         error;
    logic [2:0]   block_tag;

    assign entry_write = in_valid & (write_sequence[1:0] == 2'(e));

    dpe_icg u_icg (
      .clk       (clk),
      .enable    (entry_write),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= in_data;
      bytes <= in_bytes;
      first <= in_first;
      last <= in_last;
      error <= in_err;
      block_tag <= {in_slot, in_half};
    end

    assign buffer_data[16*e +: 16] = data;
    assign entry_bytes[e] = bytes;
    assign entry_first[e] = first;
    assign entry_last[e] = last;
    assign entry_error[e] = error;
    assign entry_tag[e] = block_tag;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_valid[e] <= 1'b0;
      end else if (entry_write) begin
        entry_valid[e] <= 1'b1;
      end else if (free_entry & (read_sequence[1:0] == 2'(e))) begin
        entry_valid[e] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_sequence <= 3'd0;
    end else if (in_valid) begin
      write_sequence <= write_sequence + 3'd1;
    end
  end

  // Parser state
  state_t      state;
  logic [6:0]  read_position;
  logic [9:0]  remaining;
  logic [3:0]  match_nibble;
  logic [9:0]  match_length;
  logic [6:0]  held_literal_position;
  logic [5:0]  held_literals;
  logic [15:0] held_offset;
  logic [8:0]  held_match_start;
  logic [9:0]  out_position;
  logic [2:0]  tag;
  logic        first_pending;
  logic        queue_full;

  // Window over the buffer from the read position
  logic [1:0] entry0;
  logic [1:0] entry1;
  logic [1:0] entry2;
  logic [2:0] distance;
  logic       usable0;
  logic       usable1;
  logic       usable2;
  logic [4:0] length0;
  logic [4:0] length1;
  logic [4:0] length2;
  logic [6:0] window_sum;
  logic [5:0] available;
  logic       end_seen;
  logic       error_seen;
  logic       blocked;
  logic       chunk_here;

  always_comb begin
    entry0 = read_position[5:4];
    entry1 = entry0 + 2'd1;
    entry2 = entry0 + 2'd2;
    distance = read_position[6:4] - read_sequence;
    chunk_here = entry_valid[entry0] & (distance <= 3'd3);

    length0 = (entry_last[entry0] ? entry_bytes[entry0] : 5'd16) - {1'b0, read_position[3:0]};
    length1 = entry_last[entry1] ? entry_bytes[entry1] : 5'd16;
    length2 = entry_last[entry2] ? entry_bytes[entry2] : 5'd16;
    usable0 = chunk_here & !entry_error[entry0];
    usable1 = usable0 & !entry_last[entry0] & entry_valid[entry1] & !entry_error[entry1] & (distance <= 3'd2);
    usable2 = usable1 & !entry_last[entry1] & entry_valid[entry2] & !entry_error[entry2] & (distance <= 3'd1);

    window_sum = (usable0 ? 7'(length0) : 7'd0) + (usable1 ? 7'(length1) : 7'd0) + (usable2 ? 7'(length2) : 7'd0);
    available = (window_sum > 7'd32) ? 6'd32 : 6'(window_sum);

    end_seen = ((usable0 & entry_last[entry0]) | (usable1 & entry_last[entry1]) | (usable2 & entry_last[entry2]))
             & (window_sum <= 7'd32);
    error_seen = (chunk_here & entry_error[entry0])
               | (usable0 & !entry_last[entry0] & entry_valid[entry1] & entry_error[entry1] & (distance <= 3'd2))
               | (usable1 & !entry_last[entry1] & entry_valid[entry2] & entry_error[entry2] & (distance <= 3'd1));
    blocked = end_seen | error_seen;
  end

  // Field bytes
  logic [7:0]  token;
  logic [5:0]  offset_byte;
  logic [15:0] offset;

  always_comb begin
    token = buffer_data[read_position[5:0]];
    if (state == TOKEN) begin
      offset_byte = read_position[5:0] + 6'd1 + 6'(token[7:4]);
    end else begin
      offset_byte = read_position[5:0] + remaining[5:0];
    end
    offset = {buffer_data[offset_byte + 6'd1], buffer_data[offset_byte]};
  end

  // Parse step
  state_t     next_state;
  logic [5:0] consume;
  logic       emit;
  sequence_t  entry;
  logic [9:0] next_remaining;
  logic [3:0] next_match_nibble;
  logic [9:0] next_match_length;
  logic       hold;
  logic       start;
  logic       skip_chunk;
  logic       reach_end;
  logic       step;
  logic [9:0] room;
  logic       base;
  logic [9:0] count;
  logic [3:0] nibble;
  logic       final_run;
  logic [10:0] need;
  logic [9:0] length;
  logic [10:0] extended;
  logic [5:0] piece;

  always_comb begin
    next_state = state;
    consume = 6'd0;
    emit = 1'b0;
    hold = 1'b0;
    start = 1'b0;
    skip_chunk = 1'b0;
    next_remaining = remaining;
    next_match_nibble = match_nibble;
    next_match_length = match_length;
    room = 10'd512 - out_position;
    base = state == TOKEN;
    count = (state == TOKEN) ? 10'(token[7:4]) : remaining;
    nibble = (state == TOKEN) ? token[3:0] : match_nibble;
    final_run = count == room;
    need = 11'(base) + 11'(count) + (final_run ? 11'd0 : 11'd2);
    length = 10'(nibble) + 10'd4;
    extended = 11'(match_length) + 11'(token);
    piece = 6'd0;

    entry = '0;
    entry.literal_position = read_position + 7'(base);
    entry.offset = offset;
    entry.match_start = 9'(out_position + count);
    entry.first = first_pending;
    entry.tag = tag;

    case (state)
      IDLE: begin
        if (chunk_here) begin
          start = entry_first[entry0];
          skip_chunk = !entry_first[entry0];
        end
      end

      TOKEN, LITERALS: begin
        if ((state == TOKEN) & (available == 6'd0)) begin
          if (blocked) begin
            emit = 1'b1;
            entry.last = 1'b1;
            entry.error = 1'b1;
            next_state = SKIP;
          end
        end else if ((state == TOKEN) & (token[7:4] == 4'd15)) begin
          consume = 6'd1;
          next_remaining = 10'd15;
          next_match_nibble = token[3:0];
          next_state = LITERAL_EXTENSION;
        end else if (count > room) begin
          // Literal run past 512 bytes
          emit = 1'b1;
          entry.last = 1'b1;
          entry.error = 1'b1;
          next_state = SKIP;
        end else if (need <= 11'(available)) begin
          entry.literals = 6'(count);
          if (final_run) begin
            emit = 1'b1;
            entry.last = 1'b1;
            consume = 6'(need);
            next_state = SKIP;
          end else if (nibble == 4'd15) begin
            hold = 1'b1;
            consume = 6'(need);
            next_match_length = 10'd19;
            next_state = MATCH_EXTENSION;
          end else if (count + length > room) begin
            // Match past 512 bytes
            emit = 1'b1;
            entry.last = 1'b1;
            entry.error = 1'b1;
            next_state = SKIP;
          end else begin
            emit = 1'b1;
            entry.match = 1'b1;
            entry.match_length = length;
            entry.last = count + length == room;
            consume = 6'(need);
            next_state = entry.last ? SKIP : TOKEN;
          end
        end else if (blocked) begin
          // Input ends, or a chunk failed, inside this sequence
          emit = 1'b1;
          entry.literals = (11'(count) + 11'(base) > 11'(available)) ? available - 6'(base) : 6'(count);
          entry.last = 1'b1;
          entry.error = 1'b1;
          next_state = SKIP;
        end else if (need > 11'd32) begin
          // Run longer than the window: pass on what is here, keeping the last 32 bytes for one entry
          piece = (11'(available) < need - 11'd32) ? available : 6'(need - 11'd32);
          if (piece != 6'd0) begin
            emit = 1'b1;
            entry.literals = piece;
            entry.match_start = 9'(out_position + 10'(piece));
            consume = piece;
            next_remaining = remaining - 10'(piece);
          end
        end
      end

      LITERAL_EXTENSION: begin
        if (available == 6'd0) begin
          if (blocked) begin
            emit = 1'b1;
            entry.last = 1'b1;
            entry.error = 1'b1;
            next_state = SKIP;
          end
        end else begin
          consume = 6'd1;
          next_remaining = (11'(remaining) + 11'(token) > 11'd1023) ? 10'd1023 : remaining + 10'(token);
          if (token != 8'd255) begin
            next_state = LITERALS;
          end
        end
      end

      MATCH_EXTENSION: begin
        entry.literal_position = held_literal_position;
        entry.literals = held_literals;
        entry.offset = held_offset;
        entry.match_start = held_match_start;
        if (available == 6'd0) begin
          if (blocked) begin
            emit = 1'b1;
            entry.last = 1'b1;
            entry.error = 1'b1;
            next_state = SKIP;
          end
        end else begin
          consume = 6'd1;
          next_match_length = (extended > 11'd1023) ? 10'd1023 : 10'(extended);
          if (token != 8'd255) begin
            emit = 1'b1;
            if (11'(held_literals) + 11'(next_match_length) > 11'(room)) begin
              entry.last = 1'b1;
              entry.error = 1'b1;
              next_state = SKIP;
            end else begin
              entry.match = 1'b1;
              entry.match_length = next_match_length;
              entry.last = 11'(held_literals) + 11'(next_match_length) == 11'(room);
              next_state = entry.last ? SKIP : TOKEN;
            end
          end
        end
      end

      SKIP: begin
        skip_chunk = chunk_here;
        if (chunk_here & entry_last[entry0]) begin
          next_state = IDLE;
        end
      end

      default: begin
        next_state = IDLE;
      end
    endcase

    // Input used up before 512 bytes: the sequence just read is the last one
    reach_end = end_seen & (consume != 6'd0) & (consume == available);
    if (reach_end & !(emit & entry.last)) begin
      emit = 1'b1;
      entry.last = 1'b1;
      entry.error = 1'b1;
    end
    if (reach_end) begin
      next_state = IDLE;
    end
  end

  assign step = !emit | !queue_full;

  // Read position moves to the next chunk when the sub-block's input is used up or skipped
  logic [6:0] moved_position;

  always_comb begin
    moved_position = read_position + 7'(consume);
    if (skip_chunk | (reach_end & (moved_position[3:0] != 4'd0))) begin
      moved_position = {read_position[6:4] + 3'd1, 4'd0};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      read_position <= 7'd0;
      first_pending <= 1'b0;
    end else if (step) begin
      state <= start ? TOKEN : next_state;
      read_position <= moved_position;
      if (start) begin
        first_pending <= 1'b1;
      end else if (emit) begin
        first_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (step) begin
      remaining <= next_remaining;
      match_nibble <= next_match_nibble;
      match_length <= next_match_length;
      if (start) begin
        out_position <= 10'd0;
        tag <= entry_tag[entry0];
      end else if (emit) begin
        out_position <= out_position + 10'(entry.literals) + (entry.match ? entry.match_length : 10'd0);
      end
      if (hold) begin
        held_literal_position <= entry.literal_position;
        held_literals <= entry.literals;
        held_offset <= offset;
        held_match_start <= entry.match_start;
      end
    end
  end

  // Sequence queue, two entries
  sequence_t [1:0] queue;
  logic [1:0]      queue_count;
  logic            queue_read;
  logic            queue_write;
  logic            queue_push;
  logic            queue_clk;
  sequence_t       head;

  assign queue_full = queue_count == 2'd2;
  assign queue_push = emit & step;

  dpe_icg u_queue_icg (
    .clk       (clk),
    .enable    (queue_push),
    .scan_en   (scan_en),
    .gated_clk (queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    queue[queue_write] <= entry;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= 2'd0;
      queue_read <= 1'b0;
      queue_write <= 1'b0;
    end else begin
      queue_count <= queue_count + 2'(queue_push) - 2'(seq_pop);
      if (queue_push) begin
        queue_write <= !queue_write;
      end
      if (seq_pop) begin
        queue_read <= !queue_read;
      end
    end
  end

  assign head = queue[queue_read];
  assign seq_valid = queue_count != 2'd0;
  assign seq_literal_position = head.literal_position;
  assign seq_literals = head.literals;
  assign seq_match = head.match;
  assign seq_match_length = head.match_length;
  assign seq_offset = head.offset;
  assign seq_match_start = head.match_start;
  assign seq_first = head.first;
  assign seq_end = head.last;
  assign seq_error = head.error;
  assign seq_tag = head.tag;

  // Entry release and credit
  logic held_active;

  assign held_active = (state == MATCH_EXTENSION) & (held_literals != 6'd0);
  assign free_entry = entry_valid[read_sequence[1:0]]
                    & (read_position[6:4] != read_sequence)
                    & (!need_valid | (need_chunk != read_sequence))
                    & (!held_active | (held_literal_position[6:4] != read_sequence));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_sequence <= 3'd0;
      in_credit <= 1'b0;
    end else begin
      in_credit <= free_entry;
      if (free_entry) begin
        read_sequence <= read_sequence + 3'd1;
      end
    end
  end

endmodule
