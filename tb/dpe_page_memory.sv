// Compressed-page memory on the west edge
module dpe_page_memory
  import dpe_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         cpg_req_valid,
  output logic         cpg_req_ready,
  input  logic [33:0]  cpg_req_page,
  input  logic [1:0]   cpg_req_slot,
  input  logic [2:0]   cpg_req_sub,
  input  logic [3:0]   cpg_req_beat,
  input  logic [3:0]   cpg_req_count,

  output logic         cpg_rd_valid,
  input  logic         cpg_rd_ready,
  output logic [511:0] cpg_rd_data,
  output logic [1:0]   cpg_rd_slot,
  output logic [2:0]   cpg_rd_sub,
  output logic         cpg_rd_last,
  output logic [6:0]   cpg_rd_bytes,
  output logic         cpg_rd_err
);

  typedef struct {
    longint page;
    int slot;
    int sub;
    int beat;
    int left;
    longint due;
  } request_t;

  // Settings, written by the bench
  int latency_min = 4;
  int latency_max = 4;
  bit stalls = 0;
  bit hold = 0;
  int extra_delay [longint];            // by page * 8 + sub-block, added to the first beat's request
  int beat_latency [longint];           // by (page * 8 + sub-block) * 16 + beat, replaces the latency of its request
  bit judging = 0;

  request_t queue [$];
  longint ready_since = 0;
  stall_stream stall = new(32'h5eed0001);

  function automatic bit idle();
    return queue.size() == 0 && !cpg_rd_valid;
  endfunction

  function automatic void show();
    foreach (queue[i]) begin
      $display("  memory holds page %h slot %0d sub-block %0d beat %0d, %0d beats left, due cycle %0d", queue[i].page[33:0], queue[i].slot, queue[i].sub, queue[i].beat, queue[i].left, queue[i].due);
    end
    if (cpg_rd_valid) begin
      $display("  memory offers slot %0d sub-block %0d, cpg_rd_ready %0d", cpg_rd_slot, cpg_rd_sub, cpg_rd_ready);
    end
  endfunction

  function automatic void reseed(input int unsigned seed);
    stall = new(seed ^ 32'h0bad5eed);
  endfunction

  initial begin
    cpg_req_ready = 0;
    cpg_rd_valid = 0;
    cpg_rd_data = '0;
    cpg_rd_slot = '0;
    cpg_rd_sub = '0;
    cpg_rd_last = 0;
    cpg_rd_bytes = '0;
    cpg_rd_err = 0;
  end

  always @(posedge clk) begin
    request_t r;
    int pick;
    int delay;
    page_image p;
    longint key;

    if (!rst_n) begin
      queue.delete();
      cpg_req_ready <= 0;
      cpg_rd_valid <= 0;
      ready_since <= dpe_probe::now + 16;
    end else begin

      // Request intake
      if (judging && cpg_req_valid && cpg_req_ready) begin
        if (!pages.exists(longint'(cpg_req_page))) begin
          fail($sformatf("compressed-page request for page %h, which no read asked for", cpg_req_page));
        end else if (cpg_req_count == 0) begin
          fail($sformatf("compressed-page request for page %h sub-block %0d asks for no beat", cpg_req_page, cpg_req_sub));
        end else begin
          p = pages[longint'(cpg_req_page)];
          key = longint'(cpg_req_page) * 8 + cpg_req_sub;
          delay = latency_min + ((latency_max > latency_min) ? int'(stall.next() % (latency_max - latency_min + 1)) : 0);
          if (extra_delay.exists(key) && cpg_req_beat == 0) begin
            delay += extra_delay[key];
          end
          if (beat_latency.exists(key * 16 + cpg_req_beat)) begin
            delay = beat_latency[key * 16 + cpg_req_beat];
          end
          r.page = cpg_req_page;
          r.slot = cpg_req_slot;
          r.sub = cpg_req_sub;
          r.beat = cpg_req_beat;
          r.left = (p.beats(cpg_req_sub) > cpg_req_beat) ? p.beats(cpg_req_sub) - cpg_req_beat : 0;
          if (r.left > cpg_req_count) begin
            r.left = cpg_req_count;
          end
          r.due = dpe_probe::now + delay;
          if (r.left > 0) begin
            queue.push_back(r);
          end
        end
      end
      cpg_req_ready <= stalls ? stall.chance(70) : 1'b1;

      // The engine asks only for beats it can buffer
      if (judging && dpe_probe::now > ready_since && !cpg_rd_ready) begin
        fail("cpg_rd_ready is low out of reset");
      end

      // Beat return
      if (cpg_rd_valid && cpg_rd_ready) begin
        cpg_rd_valid <= 0;
      end
      if (!(cpg_rd_valid && !cpg_rd_ready) && !hold && !(stalls && stall.chance(25))) begin
        pick = -1;
        for (int i = 0; i < queue.size(); i++) begin
          bit earlier_same = 0;
          for (int j = 0; j < i; j++) begin
            if (queue[j].slot == queue[i].slot && queue[j].sub == queue[i].sub) begin
              earlier_same = 1;
            end
          end
          if (queue[i].due <= dpe_probe::now && !earlier_same) begin
            if (pick < 0 || (stalls && stall.chance(50))) begin
              pick = i;
            end
          end
        end
        if (pick >= 0) begin
          r = queue[pick];
          p = pages[r.page];
          cpg_rd_valid <= 1;
          cpg_rd_data <= p.beat_bits(r.sub, r.beat);
          cpg_rd_slot <= 2'(r.slot);
          cpg_rd_sub <= 3'(r.sub);
          cpg_rd_last <= (r.beat == p.beats(r.sub) - 1);
          cpg_rd_bytes <= (r.beat == p.beats(r.sub) - 1) ? 7'(p.len[r.sub] - 64 * r.beat) : 7'd64;
          cpg_rd_err <= p.read_err[r.sub] && r.beat == p.read_err_beat[r.sub];
          queue[pick].beat++;
          queue[pick].left--;
          if (queue[pick].left == 0) begin
            queue.delete(pick);
          end
        end
      end
    end
  end

endmodule
