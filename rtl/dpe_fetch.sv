// Fetch and dispatch: reads compressed pages on the west edge and streams them to the slices in 16-byte chunks.
// Each slice has one beat buffer per half. Both halves ask for their first beat at page start, and a half asks
// for its next beat once its buffer has been sent, so a request never leaves without space reserved for it.
// Requests are ranked with the faulting sub-block first and then the other slices on the same half, which
// starts the slices on different cycles.
module dpe_fetch
  import dpe_pkg::*;
(
  input  logic                    clk,
  input  logic                    core_reset,
  input  logic                    scan_en,

  input  logic                    page_start,
  input  logic [1:0]              page_slot,
  input  logic [33:0]             page_number,
  input  logic [2:0]              page_sub,

  output logic                    cpg_req_valid,
  input  logic                    cpg_req_ready,
  output logic [33:0]             cpg_req_page,
  output logic [1:0]              cpg_req_slot,
  output logic [2:0]              cpg_req_sub,
  output logic [3:0]              cpg_req_beat,
  output logic [3:0]              cpg_req_count,

  input  logic                    cpg_rd_valid,
  output logic                    cpg_rd_ready,
  input  logic [511:0]            cpg_rd_data,
  input  logic [2:0]              cpg_rd_sub,
  input  logic                    cpg_rd_last,
  input  logic [6:0]              cpg_rd_bytes,
  input  logic                    cpg_rd_err,

  output logic [SLICES-1:0]        in_valid,
  output logic [SLICES-1:0][127:0] in_data,
  output logic [SLICES-1:0][4:0]   in_bytes,
  output logic [SLICES-1:0]        in_first,
  output logic [SLICES-1:0]        in_last,
  output logic [SLICES-1:0][1:0]   in_slot,
  output logic [SLICES-1:0]        in_half,
  output logic [SLICES-1:0]        in_err,
  input  logic [SLICES-1:0]        in_credit
);

  // Page queue
  // Each slice keeps its own copy of its page's number and slot, because a sub-block whose decode ended early is
  // still fetched after the page has retired and a fifth page has overwritten its entry. Four entries then
  // suffice, since a slot is only reused once its page has retired, and every slice has taken that page by then.
  logic [3:0][1:0]  queue_slot;
  logic [3:0][33:0] queue_page;
  logic [3:0][2:0]  queue_sub;
  logic [2:0]       queue_write;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      queue_write <= '0;
    end else if (page_start) begin
      queue_write <= queue_write + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (page_start) begin
      queue_slot[queue_write[1:0]] <= page_slot;
      queue_page[queue_write[1:0]] <= page_number;
      queue_sub[queue_write[1:0]] <= page_sub;
    end
  end

  // Read data register
  // A beat is registered beside the west pins and reaches the beat buffer named by its sub-block a cycle later.
  // Loaded straight from the pins, each data bit had to reach eight buffers along the west strip in what was left
  // of the cycle after the port's input delay.
  logic         read_take;
  logic         beat_valid;
  logic [2:0]   beat_sub;
  logic [511:0] beat_data;
  logic [6:0]   beat_bytes;
  logic         beat_last;
  logic         beat_err;
  logic         beat_clk;
  logic         read_valid;
  logic [2:0]   read_sub;

  assign read_take = cpg_rd_valid && cpg_rd_ready;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      cpg_rd_ready <= 1'b0;
      beat_valid <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      cpg_rd_ready <= 1'b1;
      beat_valid <= read_take;
      read_valid <= beat_valid;
    end
  end

  dpe_icg u_beat_gate (
    .clk       (clk),
    .enable    (read_take),
    .scan_en   (scan_en),
    .gated_clk (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_sub <= cpg_rd_sub;
    beat_data <= cpg_rd_data;
    beat_bytes <= cpg_rd_bytes;
    beat_last <= cpg_rd_last;
    beat_err <= cpg_rd_err;
  end

  always_ff @(posedge clk) begin
    read_sub <= beat_sub;
  end

  // Per-slice page progress
  logic [SLICES-1:0][33:0] slice_page;
  logic [SLICES-1:0][1:0]  slice_slot;
  logic [SLICES-1:0]       slice_first_half;
  logic [SLICES-1:0][1:0]  slice_critical;

  // Beat buffers, indexed {slice, half}
  logic [7:0]        buffer_want;
  logic [7:0][3:0]   buffer_beat;
  logic [7:0][6:0]   buffer_bytes;
  logic [7:0]        buffer_last;
  logic [7:0]        buffer_err;
  logic [7:0][511:0] buffer_data;

  // Request ranking
  logic [7:0][2:0] request_rank;
  logic [2:0]      request_pick;
  logic            request_found;
  logic            request_load;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      request_rank[b] = {b[0] != slice_first_half[b / 2], 2'(b / 2) - slice_critical[b / 2]};
    end
  end

  always_comb begin
    request_found = 1'b0;
    request_pick = '0;
    for (int rank = 7; rank >= 0; rank--) begin
      for (int b = 7; b >= 0; b--) begin
        if (buffer_want[b] && request_rank[b] == 3'(rank)) begin
          request_found = 1'b1;
          request_pick = 3'(b);
        end
      end
    end
  end

  assign request_load = request_found && (!cpg_req_valid || cpg_req_ready);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      cpg_req_valid <= 1'b0;
    end else if (request_load) begin
      cpg_req_valid <= 1'b1;
    end else if (cpg_req_ready) begin
      cpg_req_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (request_load) begin
      cpg_req_page <= slice_page[request_pick[2:1]];
      cpg_req_slot <= slice_slot[request_pick[2:1]];
      cpg_req_sub <= {request_pick[0], request_pick[2:1]};
      cpg_req_beat <= buffer_beat[request_pick];
      cpg_req_count <= 4'd1;
    end
  end

  // Beat buffers
  for (genvar b = 0; b < 8; b++) begin : g_buffer
    logic         buffer_clk;
    logic         load;
    logic [511:0] data;
    logic [6:0]   bytes;
    logic         last;
    logic         err;

    assign load = beat_valid && beat_sub == {b[0], 2'(b / 2)};

    dpe_icg u_gate (
      .clk       (clk),
      .enable    (load),
      .scan_en   (scan_en),
      .gated_clk (buffer_clk)
    );

    always_ff @(posedge buffer_clk) begin
      data <= beat_data;
      bytes <= beat_bytes;
      last <= beat_last;
      err <= beat_err;
    end

    assign buffer_data[b] = data;
    assign buffer_bytes[b] = bytes;
    assign buffer_last[b] = last;
    assign buffer_err[b] = err;
  end

  // Dispatch
  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    logic            busy;
    logic [2:0]      read_entry;
    logic [33:0]     page;
    logic [1:0]      slot;
    logic            first_half;
    logic [1:0]      critical;
    logic            half;
    logic [1:0]      chunk;
    logic [2:0]      credits;
    logic [1:0]      want;
    logic [1:0]      full;
    logic [1:0]      done;
    logic [1:0][3:0] beat;
    logic            send;
    logic [2:0]      current;
    logic [6:0]      remaining;
    logic            chunk_end;
    logic            select_half;
    logic [1:0]      select_chunk;
    logic            valid_out;
    logic [4:0]      bytes_out;
    logic            first_out;
    logic            last_out;
    logic [1:0]      slot_out;
    logic            half_out;
    logic            err_out;
    logic [2:0]      entry_sub;

    assign entry_sub = queue_sub[read_entry[1:0]];
    assign current = {2'(s), half};
    assign send = busy && full[half] && (credits != 3'd0);
    assign remaining = buffer_bytes[current] - {1'b0, chunk, 4'd0};
    assign chunk_end = (remaining <= 7'd16);

    always_ff @(posedge clk) begin
      if (core_reset) begin
        busy <= 1'b0;
        read_entry <= '0;
        credits <= 3'(IN_DEPTH);
        valid_out <= 1'b0;
        want <= '0;
        full <= '0;
        done <= '0;
      end else begin
        valid_out <= send;
        credits <= credits - 3'(send) + 3'(in_credit[s]);

        // Page start, both halves ask for their first beat
        if (!busy && read_entry != queue_write) begin
          busy <= 1'b1;
          page <= queue_page[read_entry[1:0]];
          slot <= queue_slot[read_entry[1:0]];
          critical <= entry_sub[1:0];
          first_half <= entry_sub[2];
          half <= entry_sub[2];
          chunk <= '0;
          want <= 2'b11;
          done <= '0;
          beat <= '0;
        end

        for (int h = 0; h < 2; h++) begin
          if (request_load && request_pick == 3'(2 * s + h)) begin
            want[h] <= 1'b0;
          end
          if (read_valid && read_sub == {h[0], 2'(s)}) begin
            full[h] <= 1'b1;
          end
        end

        if (send) begin
          chunk <= chunk + 2'd1;
          if (chunk_end) begin
            chunk <= '0;
            full[half] <= 1'b0;
            if (buffer_last[current]) begin
              done[half] <= 1'b1;
              if (done[!half]) begin
                busy <= 1'b0;
                read_entry <= read_entry + 3'd1;
              end else begin
                half <= !half;
              end
            end else begin
              want[half] <= 1'b1;
              beat[half] <= beat[half] + 4'd1;
            end
          end
        end
      end
    end

    // Chunk fields, with the data picked from the buffer by a registered select
    always_ff @(posedge clk) begin
      if (send) begin
        select_half <= half;
        select_chunk <= chunk;
        bytes_out <= chunk_end ? remaining[4:0] : 5'd16;
        first_out <= (beat[half] == 4'd0) && (chunk == 2'd0);
        last_out <= chunk_end && buffer_last[current];
        slot_out <= slot;
        half_out <= half;
        err_out <= buffer_err[current];
      end
    end

    assign slice_page[s] = page;
    assign slice_slot[s] = slot;
    assign slice_critical[s] = critical;
    assign slice_first_half[s] = first_half;
    assign buffer_want[2 * s +: 2] = want;
    assign buffer_beat[2 * s] = beat[0];
    assign buffer_beat[2 * s + 1] = beat[1];

    always_comb begin
      case ({select_half, select_chunk})
        3'd0: in_data[s] = buffer_data[2 * s][127:0];
        3'd1: in_data[s] = buffer_data[2 * s][255:128];
        3'd2: in_data[s] = buffer_data[2 * s][383:256];
        3'd3: in_data[s] = buffer_data[2 * s][511:384];
        3'd4: in_data[s] = buffer_data[2 * s + 1][127:0];
        3'd5: in_data[s] = buffer_data[2 * s + 1][255:128];
        3'd6: in_data[s] = buffer_data[2 * s + 1][383:256];
        default: in_data[s] = buffer_data[2 * s + 1][511:384];
      endcase
    end

    assign in_valid[s] = valid_out;
    assign in_bytes[s] = bytes_out;
    assign in_first[s] = first_out;
    assign in_last[s] = last_out;
    assign in_slot[s] = slot_out;
    assign in_half[s] = half_out;
    assign in_err[s] = err_out;
  end

endmodule
