// Slice output. Decoded words collect in a 32-byte accumulator, two chunks deep, and each aligned 16-byte
// chunk leaves through the output register as soon as its last byte is in. A merged-line read fills a
// 64-byte register from the window, its first chunk goes to the output straight from the banks, and its
// four chunks go ahead of decode chunks, except that a decode line whose last byte is already written
// finishes first. The copy engine is held while a merged line drains, and whenever its next word would land
// on a chunk that has not left yet.
module dpe_drain
  import dpe_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  input  logic                        word_valid,
  input  logic                        word_first,
  input  logic                        word_error,
  input  logic [2:0]                  word_tag,
  input  logic [9:4]                  word_end,
  input  logic [4:0]                  word_chunk_high,
  input  logic                        word_empty,
  input  logic [MATCH_BYTES-1:0][7:0] word_data,
  input  logic [31:0]                 word_byte_enable,
  output logic                        word_accept,

  input  logic                        hit_valid,
  input  logic [1:0]                  hit_slot,
  input  logic                        hit_half,
  input  logic [2:0]                  hit_line,
  output logic                        hit_request,
  output logic [5:0]                  hit_row,
  input  logic                        hit_grant,
  input  logic [7:0][63:0]            read_data,

  output logic                        out_valid,
  input  logic                        out_ready,
  output logic [127:0]                out_data,
  output logic [1:0]                  out_slot,
  output logic                        out_half,
  output logic [4:0]                  out_chunk,
  output logic                        out_merged,
  output logic                        out_err
);

  localparam int W = MATCH_BYTES;

  // Sub-block being drained
  logic       block_active;
  logic [4:0] block_chunk;
  logic [2:0] block_tag;
  logic [9:4] block_end;
  logic       block_error;
  logic [2:0] block_error_line;

  // Merged line
  logic            hit_pending;
  logic [2:0]      hit_tag;
  logic [2:0]      hit_line_held;
  logic            merged_loading;
  logic            merged_valid;
  logic [1:0]      merged_chunk;
  logic [2:0]      merged_tag;
  logic [2:0]      merged_line;
  logic [3:0][127:0] merged_data;

  // Chunk choice
  logic       out_free;
  logic       error_chunk;
  logic       data_chunk;
  logic       decode_ready;
  logic       line_done;
  logic       merged_ready;
  logic       merged_started;
  logic       take_decode;
  logic       take_merged;
  logic       block_finishing;
  logic       word_take;
  logic       decode_wins;
  logic       accept_moving;
  logic       accept_held;

  always_comb begin
    out_free = !out_valid | out_ready;
    error_chunk = block_error & (block_chunk[4:2] >= block_error_line);
    data_chunk = (block_end > {1'b0, block_chunk}) & !error_chunk;
    decode_ready = block_active & (error_chunk | data_chunk);
    line_done = data_chunk & (block_end[9:6] > {1'b0, block_chunk[4:2]});

    // Once its first chunk has left, a merged line keeps the stream until its fourth, which the collector
    // relies on to take it past a held decode line. Error chunks carry no data and have no drain bound, so
    // they always wait for a merged line.
    merged_ready = merged_valid | merged_loading;
    merged_started = merged_valid & (merged_chunk != 2'd0);
    decode_wins = decode_ready & (!merged_ready | (line_done & !merged_started));
    take_decode = out_free & decode_wins;
    take_merged = out_free & merged_ready & !decode_wins;
    block_finishing = take_decode & (block_chunk == 5'd31);

    // A word may only touch the chunk leaving now and the one after it. Both outcomes are worked out
    // ahead of out_ready, which arrives late from the collector and only picks one. The copy engine also
    // waits in the cycle in which a merged line may start, so that no decode line can finish its last byte
    // behind a merged line that has already taken the stream.
    if (merged_valid | (merged_loading & !decode_wins)) begin
      accept_moving = 1'b0;
      accept_held = 1'b0;
    end else if (word_first) begin
      accept_moving = !block_active | (decode_wins & (block_chunk == 5'd31));
      accept_held = !block_active;
    end else begin
      accept_moving = word_empty | ({1'b0, word_chunk_high} < {1'b0, block_chunk} + 6'(decode_wins) + 6'd2);
      accept_held = word_empty | ({1'b0, word_chunk_high} < {1'b0, block_chunk} + 6'd2);
    end
    word_accept = (out_free) ? accept_moving : accept_held;
    word_take = word_valid & word_accept;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_active <= 1'b0;
      block_error <= 1'b0;
    end else begin
      if (block_finishing) begin
        block_active <= 1'b0;
      end
      if (take_decode) begin
        block_chunk <= block_chunk + 5'd1;
      end
      if (word_take) begin
        block_end <= word_end;
        if (word_error) begin
          block_error <= 1'b1;
          block_error_line <= word_end[8:6];
        end
      end
      if (word_take & word_first) begin
        block_active <= 1'b1;
        block_chunk <= 5'd0;
        block_tag <= word_tag;
        block_error <= word_error;
      end
    end
  end

  // Accumulator, one clock gate per byte
  logic [31:0][7:0] accumulator;

  for (genvar i = 0; i < 32; i++) begin : g_accumulator
    logic       byte_clk;
    logic [7:0] data;

    dpe_icg u_icg (
      .clk       (clk),
      .enable    (word_take & word_byte_enable[i]),
      .scan_en   (scan_en),
      .gated_clk (byte_clk)
    );

    always_ff @(posedge byte_clk) begin
      data <= word_data[i % W];
    end

    assign accumulator[i] = data;
  end

  // Merged-line read
  logic hit_clk;
  logic merged_clk;

  dpe_icg u_hit_icg (
    .clk       (clk),
    .enable    (hit_valid),
    .scan_en   (scan_en),
    .gated_clk (hit_clk)
  );

  always_ff @(posedge hit_clk) begin
    hit_tag <= {hit_slot, hit_half};
    hit_line_held <= hit_line;
  end

  assign hit_request = hit_pending & !merged_loading & !merged_valid;
  assign hit_row = {hit_tag, hit_line_held};

  dpe_icg u_merged_icg (
    .clk       (clk),
    .enable    (merged_loading),
    .scan_en   (scan_en),
    .gated_clk (merged_clk)
  );

  always_ff @(posedge merged_clk) begin
    merged_data <= read_data;
    merged_tag <= hit_tag;
    merged_line <= hit_line_held;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit_pending <= 1'b0;
      merged_loading <= 1'b0;
      merged_valid <= 1'b0;
      merged_chunk <= 2'd0;
    end else begin
      if (hit_valid) begin
        hit_pending <= 1'b1;
      end else if (hit_grant) begin
        hit_pending <= 1'b0;
      end
      merged_loading <= hit_grant;
      if (merged_loading) begin
        merged_valid <= 1'b1;
        merged_chunk <= {1'b0, take_merged};
      end else if (take_merged) begin
        merged_chunk <= merged_chunk + 2'd1;
        if (merged_chunk == 2'd3) begin
          merged_valid <= 1'b0;
        end
      end
    end
  end

  // Output register
  logic out_clk;

  dpe_icg u_out_icg (
    .clk       (clk),
    .enable    (take_decode | take_merged),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (out_free) begin
      out_valid <= take_decode | take_merged;
    end
  end

  always_ff @(posedge out_clk) begin
    if (take_decode) begin
      out_data <= error_chunk ? 128'd0 : accumulator[16*block_chunk[0] +: 16];
      out_slot <= block_tag[2:1];
      out_half <= block_tag[0];
      out_chunk <= block_chunk;
      out_merged <= 1'b0;
      out_err <= error_chunk;
    end else if (merged_loading) begin
      out_data <= read_data[1:0];
      out_slot <= hit_tag[2:1];
      out_half <= hit_tag[0];
      out_chunk <= {hit_line_held, 2'd0};
      out_merged <= 1'b1;
      out_err <= 1'b0;
    end else begin
      out_data <= merged_data[merged_chunk];
      out_slot <= merged_tag[2:1];
      out_half <= merged_tag[0];
      out_chunk <= {merged_line, merged_chunk};
      out_merged <= 1'b1;
      out_err <= 1'b0;
    end
  end

endmodule
