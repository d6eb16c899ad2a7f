// Slice testbench: the test cases through one dpe_slice, with decoded lines read back as merged lines
module dpe_slice_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import dpe_pkg::*;
  import dpe_tb_pkg::*;

  // Clock and reset
  real period_ns = 1.176;
  logic clk = 0;
  logic rst_n = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  always @(negedge clk) begin
    dpe_probe::now++;
  end

  // Ports
  logic         in_valid = 0;
  logic [127:0] in_data = '0;
  logic [4:0]   in_bytes = '0;
  logic         in_first = 0;
  logic         in_last = 0;
  logic [1:0]   in_slot = '0;
  logic         in_half = 0;
  logic         in_credit;
  logic         out_valid;
  logic         out_ready = 0;
  logic [127:0] out_data;
  logic [1:0]   out_slot;
  logic         out_half;
  logic [4:0]   out_chunk;
  logic         out_merged;
  logic         out_err;
  logic         hit_valid = 0;
  logic [1:0]   hit_slot = '0;
  logic         hit_half = 0;
  logic [2:0]   hit_line = '0;
  logic [9:0]   scan_out;

  dpe_slice dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .scan_in    (10'd0),
    .scan_out   (scan_out),
    .in_valid   (in_valid),
    .in_data    (in_data),
    .in_bytes   (in_bytes),
    .in_first   (in_first),
    .in_last    (in_last),
    .in_slot    (in_slot),
    .in_half    (in_half),
    .in_err     (1'b0),
    .in_credit  (in_credit),
    .out_valid  (out_valid),
    .out_ready  (out_ready),
    .out_data   (out_data),
    .out_slot   (out_slot),
    .out_half   (out_half),
    .out_chunk  (out_chunk),
    .out_merged (out_merged),
    .out_err    (out_err),
    .hit_valid  (hit_valid),
    .hit_slot   (hit_slot),
    .hit_half   (hit_half),
    .hit_line   (hit_line)
  );

  // Sub-blocks of the case in progress, in the order they are sent
  typedef struct {
    int sub;
    logic [1:0] slot;
    logic half;
  } block_t;

  page_image page;
  block_t to_send [$];
  block_t to_check [$];
  int stall_percent = 20;
  int hit_percent = 30;

  // Input under credits
  int credits = IN_DEPTH;
  int send_chunk = 0;

  always @(posedge clk) begin
    int count;
    int bytes;

    if (!rst_n) begin
      credits = IN_DEPTH;
    end else if (in_credit) begin
      credits++;
    end

    if (in_valid) begin
      credits--;
      send_chunk++;
      count = (page.len[to_send[0].sub] + 15) / 16;
      if (send_chunk == count) begin
        void'(to_send.pop_front());
        send_chunk = 0;
      end
    end

    in_valid <= 0;
    if (rst_n && to_send.size() > 0 && credits > 0 && rnd_range(1, 100) > stall_percent) begin
      count = (page.len[to_send[0].sub] + 15) / 16;
      bytes = (send_chunk == count - 1) ? page.len[to_send[0].sub] - 16 * send_chunk : 16;
      for (int i = 0; i < 16; i++) begin
        in_data[8 * i +: 8] <= (i < bytes) ? page.cmp[to_send[0].sub][16 * send_chunk + i] : 8'h00;
      end
      in_valid <= 1;
      in_bytes <= 5'(bytes);
      in_first <= send_chunk == 0;
      in_last <= send_chunk == count - 1;
      in_slot <= to_send[0].slot;
      in_half <= to_send[0].half;
    end
  end

  // Output stream
  // A decode chunk must carry its sub-block's slot and half and the next chunk number. A merged chunk must carry the
  // slot and half of its read and the chunk number {line, k} for its k-th chunk, with the row's data and no error.
  int check_chunk = 0;
  bit block_failed = 0;
  int hit_row [$];
  int hit_ready [$];
  bit hit_open = 0;
  int hit_taken = 0;
  int hit_now = -1;
  int decode_chunks = 0;
  int merged_chunks = 0;
  logic [137:0] held;
  bit holding = 0;

  // Stall at a sub-block boundary
  bit boundary_phase = 0;
  bit stall_armed = 0;
  block_t stall_next;
  int stall_left = 0;
  int resume = -1;

  function automatic logic [127:0] expected_chunk(input int line, input int quarter);
    logic [127:0] value;
    for (int i = 0; i < 16; i++) begin
      value[8 * i +: 8] = page.data[64 * line + 16 * quarter + i];
    end
    return value;
  endfunction

  function automatic void check_decode();
    block_t b;
    int line;

    if (to_check.size() == 0) begin
      fail($sformatf("decode chunk slot %0d half %0d chunk %0d when no sub-block is in decode", out_slot, out_half, out_chunk));
      return;
    end
    b = to_check[0];
    line = 8 * b.sub + check_chunk / 4;
    if (out_slot != b.slot || out_half != b.half || out_chunk != 5'(check_chunk)) begin
      fail($sformatf("case %s sub-block %0d: decode chunk %0d of slot %0d half %0d carries slot %0d half %0d chunk %0d",
                     page.name, b.sub, check_chunk, b.slot, b.half, out_slot, out_half, out_chunk));
    end
    if (!page.line_err[line]) begin
      if (out_err || out_data != expected_chunk(line, check_chunk % 4)) begin
        fail($sformatf("case %s line %0d chunk %0d: data %h err %0d, expected %h", page.name, line, check_chunk % 4, out_data,
                       out_err, expected_chunk(line, check_chunk % 4)));
      end
    end else if (block_failed && (!out_err || out_data != '0)) begin
      fail($sformatf("case %s line %0d chunk %0d: after an error chunk, err %0d data %h", page.name, line, check_chunk % 4,
                     out_err, out_data));
    end else if (check_chunk % 4 == 3 && !out_err) begin
      fail($sformatf("case %s line %0d ended in a decode error without out_err on its last chunk", page.name, line));
    end
    block_failed |= out_err;

    if (check_chunk % 4 == 3 && !page.line_err[line] && rnd_range(1, 100) <= 50) begin
      hit_row.push_back({b.slot, b.half, 3'(check_chunk / 4)});
      hit_ready.push_back(line);
    end
    check_chunk++;
    if (check_chunk == 32) begin
      void'(to_check.pop_front());
      check_chunk = 0;
      block_failed = 0;
    end
  endfunction

  function automatic void check_merged();
    logic [5:0] row;
    int line;

    if (!hit_open) begin
      fail($sformatf("merged chunk slot %0d half %0d chunk %0d with no merged-line read outstanding", out_slot, out_half,
                     out_chunk));
      return;
    end
    row = 6'(hit_now >> 16);
    line = hit_now & 16'hffff;
    if ({out_slot, out_half, out_chunk} != {row, 2'(hit_taken)} || out_err) begin
      fail($sformatf("case %s: merged chunk %0d of slot %0d half %0d line %0d carries slot %0d half %0d chunk %0d err %0d",
                     page.name, hit_taken, row[5:4], row[3], row[2:0], out_slot, out_half, out_chunk, out_err));
    end
    if (out_data != expected_chunk(line, hit_taken)) begin
      fail($sformatf("case %s: merged chunk %0d of line %0d is %h, expected %h", page.name, hit_taken, line, out_data,
                     expected_chunk(line, hit_taken)));
    end
    hit_taken++;
    if (hit_taken == 4) begin
      hit_open = 0;
      hit_taken = 0;
    end
  endfunction

  always @(posedge clk) begin
    if (rst_n && holding && {out_valid, out_data, out_slot, out_half, out_chunk, out_merged, out_err} != {1'b1, held}) begin
      fail("out_* changed while out_ready was low");
    end

    // The held chunk and the next two must leave in consecutive cycles once the stall ends
    if (resume >= 0) begin
      if (!(out_valid && out_ready && !out_merged)) begin
        fail($sformatf("case %s: no decode chunk taken %0d cycles after a stall at a sub-block boundary ended", page.name,
                       resume));
      end
      resume = (resume == 2) ? -1 : resume + 1;
    end
    holding = rst_n && out_valid && !out_ready;
    held = {out_data, out_slot, out_half, out_chunk, out_merged, out_err};

    if (rst_n && out_valid && out_ready) begin
      if (out_merged) begin
        merged_chunks++;
        check_merged();
      end else begin
        decode_chunks++;
        check_decode();
      end
    end

    // The next sub-block's input is sent only once the last chunk of this one is held on out_
    if (stall_armed && to_check.size() == 1 && check_chunk == 31) begin
      stall_armed = 0;
      stall_left = 40;
      to_send.push_back(stall_next);
      to_check.push_back(stall_next);
    end
    if (stall_left > 0) begin
      stall_left--;
      out_ready <= stall_left == 0;
      if (stall_left == 0) begin
        resume = 0;
      end
    end else begin
      out_ready <= boundary_phase || rnd_range(1, 100) > stall_percent;
    end

    // One merged-line read at a time, for a line whose last chunk has been taken
    hit_valid <= 0;
    if (rst_n && !boundary_phase && !hit_open && hit_row.size() > 0 && rnd_range(1, 100) <= hit_percent) begin
      hit_valid <= 1;
      {hit_slot, hit_half, hit_line} <= 6'(hit_row[0]);
      hit_now = (hit_row.pop_front() << 16) | hit_ready.pop_front();
      hit_open = 1;
    end
  end

  // Watchdog
  always @(posedge clk) begin
    if (dpe_probe::now > 400000) begin
      fail("watchdog: still going after 400000 cycles");
      finish_run();
    end
  end

  task automatic finish_run();
    $display("slice run: %0d decode chunks, %0d merged chunks, %0d cycles", decode_chunks, merged_chunks, dpe_probe::now);
    if (merged_chunks == 0) begin
      fail("no merged line was read");
    end
    if (failures > 0) begin
      $display("BENCH FAIL %0d failures", failures);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  task automatic run_case(input string directory, input string name);
    block_t b;
    int waited = 0;

    page = load_case(directory, name);
    if (page == null) begin
      fail($sformatf("case %s is missing or malformed", name));
      return;
    end
    for (int sub = 0; sub < 8; sub++) begin
      b.sub = sub;
      b.slot = 2'(sub);
      b.half = sub[2];
      to_send.push_back(b);
      to_check.push_back(b);
    end

    // The next case reuses the slots, so every line of this one must be out first, merged reads included
    while (to_check.size() > 0 || hit_row.size() > 0 || hit_open) begin
      @(posedge clk);
      waited++;
      if (waited > 20000) begin
        fail($sformatf("case %s: %0d sub-blocks not drained after 20000 cycles", name, to_check.size()));
        finish_run();
      end
    end
  endtask

  // While the last chunk of a sub-block waits on out_, the first words of the next one go into the accumulator,
  // so its first two chunks follow the held chunk without a gap. Merged reads wait until the stream has resumed.
  task automatic run_boundary_stall(input string directory, input string name);
    block_t first;
    block_t second;
    int waited = 0;

    page = load_case(directory, name);
    if (page == null) begin
      fail($sformatf("case %s is missing or malformed", name));
      return;
    end
    first.sub = 0;
    first.slot = 2'd0;
    first.half = 1'b0;
    second.sub = 4;
    second.slot = 2'd0;
    second.half = 1'b1;
    boundary_phase = 1;
    stall_next = second;
    stall_armed = 1;
    to_send.push_back(first);
    to_check.push_back(first);

    while (to_check.size() > 0 || stall_armed || stall_left > 0 || resume >= 0) begin
      @(posedge clk);
      waited++;
      if (waited > 5000) begin
        fail($sformatf("case %s: stall at a sub-block boundary not drained after 5000 cycles", name));
        finish_run();
      end
    end
    boundary_phase = 0;
    while (hit_row.size() > 0 || hit_open) begin
      @(posedge clk);
    end
  endtask

  initial begin
    string directory = "tests/cases";
    string text;
    string name;
    int handle;
    int unsigned seed = 1;

    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("stall=%d", stall_percent));
    seed_rng(seed);
    dpe_probe::clear_all();
    repeat (8) @(posedge clk);
    rst_n <= 1;
    repeat (2) @(posedge clk);

    handle = $fopen({directory, "/index.txt"}, "r");
    if (handle == 0) begin
      fail($sformatf("no case index %s/index.txt", directory));
      finish_run();
    end
    while (!$feof(handle)) begin
      text = "";
      void'($fgets(text, handle));
      name = "";
      void'($sscanf(text, "%s", name));
      if (name != "" && name[0] != "#") begin
        run_case(directory, name);
      end
    end
    $fclose(handle);
    run_boundary_stall(directory, "zero");
    repeat (10) @(posedge clk);
    finish_run();
  end

endmodule
