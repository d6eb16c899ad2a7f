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
  logic [9:0]  room;
  // Room left for a match while its length extension is read, negative once it overflows
  logic [10:0] extension_room;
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
  logic [3:0]  token_count;
  logic [3:0]  token_nibble;
  logic [6:0]  after_token;
  logic [6:0]  after_offset;
  logic [5:0]  offset_byte;
  logic [15:0] offset;

  // The offset address and the position after the sequence come from adders that run alongside the token
  // checks
  always_comb begin
    token = buffer_data[read_position[5:0]];
    token_count = token[7:4];
    token_nibble = token[3:0];
    after_token = read_position + 7'd1 + 7'(token_count);
    after_offset = read_position + 7'd3 + 7'(token_count);
    if (state == TOKEN) begin
      offset_byte = after_token[5:0];
    end else begin
      offset_byte = read_position[5:0] + remaining[5:0];
    end
    offset = {buffer_data[offset_byte + 6'd1], buffer_data[offset_byte]};
  end

  // Room checks, one set per state, so that only a few narrow compares wait for the token
  logic        token_over;
  logic        token_final;
  logic        token_fits;
  logic [5:0]  token_span;
  logic        token_match_over;
  logic        token_match_last;
  logic        run_over;
  logic        run_final;
  logic        run_fits;
  logic [10:0] run_need;
  logic [10:0] run_span;
  logic        run_match_over;
  logic        run_match_last;
  logic        extension_over;
  logic        extension_last;

  always_comb begin
    token_over = (room < 10'd16) & (token_count > room[3:0]);
    token_final = (room < 10'd16) & (token_count == room[3:0]);
    token_fits = token_final ? (6'(token_count) < available) : (6'(token_count) + 6'd3 <= available);
    token_span = 6'(token_count) + 6'(token_nibble) + 6'd4;
    token_match_over = 10'(token_span) > room;
    token_match_last = 10'(token_span) == room;

    run_over = remaining > room;
    run_final = remaining == room;
    run_need = 11'(remaining) + (run_final ? 11'd0 : 11'd2);
    run_fits = run_need <= 11'(available);
    run_span = 11'(remaining) + 11'(match_nibble) + 11'd4;
    run_match_over = run_span > 11'(room);
    run_match_last = run_span == 11'(room);

    extension_over = extension_room[10] | ((extension_room[9:8] == 2'd0) & (token > extension_room[7:0]));
    extension_last = !extension_room[10] & (extension_room[9:8] == 2'd0) & (token == extension_room[7:0]);
  end

  // Parse step
  typedef enum logic [1:0] {
    CONSUME_NONE,
    CONSUME_ONE,
    CONSUME_NEED,
    CONSUME_PIECE
  } consume_t;

  typedef enum logic [2:0] {
    GROW_NONE,
    GROW_TOKEN_MATCH,
    GROW_RUN_MATCH,
    GROW_PIECE,
    GROW_EXTENSION
  } grow_t;

  state_t      next_state;
  consume_t    consume;
  grow_t       grow;
  logic        emit;
  sequence_t   entry;
  logic [9:0]  next_remaining;
  logic [3:0]  next_match_nibble;
  logic [9:0]  next_match_length;
  logic        hold;
  logic        start;
  logic        skip_chunk;
  logic        reach_end;
  logic        step;
  logic        base;
  logic [9:0]  count;
  logic [3:0]  nibble;
  logic        count_over;
  logic        final_run;
  logic        fits;
  logic        match_over;
  logic        match_last;
  logic [9:0]  length;
  logic [10:0] extended;
  logic [5:0]  piece;
  logic [10:0] run_excess;
  logic [6:0]  need_position;
  logic [6:0]  piece_position;
  logic [6:0]  moved_position;
  logic [5:0]  token_need;
  logic        consumes_all;

  always_comb begin
    next_state = state;
    consume = CONSUME_NONE;
    grow = GROW_NONE;
    emit = 1'b0;
    hold = 1'b0;
    start = 1'b0;
    skip_chunk = 1'b0;
    next_remaining = remaining;
    next_match_nibble = match_nibble;
    next_match_length = match_length;
    base = state == TOKEN;
    count = base ? 10'(token_count) : remaining;
    nibble = base ? token_nibble : match_nibble;
    count_over = base ? token_over : run_over;
    final_run = base ? token_final : run_final;
    fits = base ? token_fits : run_fits;
    match_over = base ? token_match_over : run_match_over;
    match_last = base ? token_match_last : run_match_last;
    length = 10'(nibble) + 10'd4;
    extended = 11'(match_length) + 11'(token);
    run_excess = run_need - 11'd32;
    piece = (11'(available) < run_excess) ? available : 6'(run_excess);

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
        end else if ((state == TOKEN) & (token_count == 4'd15)) begin
          consume = CONSUME_ONE;
          next_remaining = 10'd15;
          next_match_nibble = token_nibble;
          next_state = LITERAL_EXTENSION;
        end else if (count_over) begin
          // Literal run past 512 bytes
          emit = 1'b1;
          entry.last = 1'b1;
          entry.error = 1'b1;
          next_state = SKIP;
        end else if (fits) begin
          entry.literals = 6'(count);
          consume = CONSUME_NEED;
          if (final_run) begin
            emit = 1'b1;
            entry.last = 1'b1;
            next_state = SKIP;
          end else if (nibble == 4'd15) begin
            hold = 1'b1;
            next_match_length = 10'd19;
            next_state = MATCH_EXTENSION;
          end else if (match_over) begin
            // Match past 512 bytes
            emit = 1'b1;
            entry.last = 1'b1;
            entry.error = 1'b1;
            consume = CONSUME_NONE;
            next_state = SKIP;
          end else begin
            emit = 1'b1;
            entry.match = 1'b1;
            entry.match_length = length;
            entry.last = match_last;
            grow = base ? GROW_TOKEN_MATCH : GROW_RUN_MATCH;
            next_state = match_last ? SKIP : TOKEN;
          end
        end else if (blocked) begin
          // Input ends, or a chunk failed, inside this sequence
          emit = 1'b1;
          entry.literals = (11'(count) + 11'(base) > 11'(available)) ? available - 6'(base) : 6'(count);
          entry.last = 1'b1;
          entry.error = 1'b1;
          next_state = SKIP;
        end else if (!base & (run_need > 11'd32)) begin
          // Run longer than the window: pass on what is here, keeping the last 32 bytes for one entry
          if (piece != 6'd0) begin
            emit = 1'b1;
            entry.literals = piece;
            entry.match_start = 9'(out_position + 10'(piece));
            consume = CONSUME_PIECE;
            grow = GROW_PIECE;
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
          consume = CONSUME_ONE;
          next_remaining = (11'(remaining) + 11'(token) > 11'd1023) ? 10'd1023 : remaining + 10'(token);
          if (token != 8'd255) begin
            next_state = LITERALS;
          end
        end
      end

      MATCH_EXTENSION: begin
        // A sequence without literals carries the read position instead. The copy engine holds the input from the
        // literal position at its queue head on, and the token's own entry may already be freed.
        entry.literal_position = (held_literals != 6'd0) ? held_literal_position : read_position;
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
          consume = CONSUME_ONE;
          next_match_length = (extended > 11'd1023) ? 10'd1023 : 10'(extended);

          // Once the room has run out, the next byte ends the sequence in error even if the chain goes on. The
          // held literals keep their entry, so a chain read to its end could need more input than the buffer holds.
          if ((token != 8'd255) | extension_room[10]) begin
            emit = 1'b1;
            if (extension_over) begin
              entry.last = 1'b1;
              entry.error = 1'b1;
              next_state = SKIP;
            end else begin
              entry.match = 1'b1;
              entry.match_length = next_match_length;
              entry.last = extension_last;
              grow = GROW_EXTENSION;
              next_state = extension_last ? SKIP : TOKEN;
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
    reach_end = end_seen & consumes_all;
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

  // Read position candidates, one per kind of step

  always_comb begin
    token_need = token_final ? 6'(token_count) + 6'd1 : 6'(token_count) + 6'd3;
    if (base) begin
      need_position = token_final ? after_token : after_offset;
    end else begin
      need_position = read_position + 7'(run_need);
    end
    piece_position = read_position + 7'(piece);

    case (consume)
      CONSUME_ONE: begin
        moved_position = read_position + 7'd1;
        consumes_all = available == 6'd1;
      end
      CONSUME_NEED: begin
        moved_position = need_position;
        consumes_all = base ? (token_need == available) : ((run_need == 11'(available)) & (available != 6'd0));
      end
      CONSUME_PIECE: begin
        moved_position = piece_position;
        consumes_all = piece == available;
      end
      default: begin
        moved_position = read_position;
        consumes_all = 1'b0;
      end
    endcase

    // Read position moves to the next chunk when the sub-block's input is used up or skipped
    if (skip_chunk | (reach_end & (moved_position[3:0] != 4'd0))) begin
      moved_position = {read_position[6:4] + 3'd1, 4'd0};
    end
  end

  // Output position and room candidates, kept apart so that the room checks start from a register
  logic [9:0] grown_position;
  logic [9:0] grown_room;

  always_comb begin
    case (grow)
      GROW_TOKEN_MATCH: begin
        grown_position = out_position + 10'(token_span);
        grown_room = room - 10'(token_span);
      end
      GROW_RUN_MATCH: begin
        grown_position = out_position + 10'(run_span);
        grown_room = room - 10'(run_span);
      end
      GROW_PIECE: begin
        grown_position = out_position + 10'(piece);
        grown_room = room - 10'(piece);
      end
      GROW_EXTENSION: begin
        grown_position = 10'd512 - 10'(extension_room) + 10'(token);
        grown_room = 10'(extension_room) - 10'(token);
      end
      default: begin
        grown_position = out_position;
        grown_room = room;
      end
    endcase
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

  // A start never emits, so the block registers load on start alone
  always_ff @(posedge clk) begin
    if (start) begin
      out_position <= 10'd0;
      room <= 10'd512;
      tag <= entry_tag[entry0];
    end else if (step) begin
      out_position <= grown_position;
      room <= grown_room;
    end
  end

  always_ff @(posedge clk) begin
    if (step) begin
      remaining <= next_remaining;
      match_nibble <= next_match_nibble;
      match_length <= next_match_length;
      if (hold) begin
        held_literal_position <= entry.literal_position;
        held_literals <= entry.literals;
        held_offset <= offset;
        held_match_start <= entry.match_start;
        extension_room <= 11'(room) - 11'(count) - 11'd19;
      end else if ((consume == CONSUME_ONE) & (state == MATCH_EXTENSION) & !extension_room[10]) begin
        extension_room <= extension_room - 11'd255;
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
