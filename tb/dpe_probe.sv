// Window write events from the bank models, kept for the testbench's latency figures
package dpe_probe;

  // Bench cycle count, advanced on the falling clock edge so that every write at a rising edge sees a settled value
  longint now = 0;

  // Bytes written per slice and row, and when the row became complete (-1 while incomplete)
  logic [63:0] row_bytes [4][64];
  longint row_first [4][64];
  longint row_done [4][64];

  // First and last write per slice and slot since the slot was last cleared
  longint slot_first [4][4];
  longint slot_last [4][4];
  int slot_writes [4][4];

  int unknown_paths = 0;
  int path_code [string];

  function automatic int digit_after(input string path, input string key);
    int n = key.len();
    for (int i = 0; i + n < path.len(); i++) begin
      if (path.substr(i, i + n - 1) == key && path[i + n] >= "0" && path[i + n] <= "9") begin
        return path[i + n] - "0";
      end
    end
    return -1;
  endfunction

  function automatic void clear_slot(input int slot);
    for (int s = 0; s < 4; s++) begin
      for (int r = slot * 16; r < slot * 16 + 16; r++) begin
        row_bytes[s][r] = '0;
        row_first[s][r] = -1;
        row_done[s][r] = -1;
      end
      slot_first[s][slot] = -1;
      slot_last[s][slot] = -1;
      slot_writes[s][slot] = 0;
    end
  endfunction

  function automatic void clear_all();
    for (int t = 0; t < 4; t++) begin
      clear_slot(t);
    end
  endfunction

  // Window state of one slot, read by the bench. Class methods are compiled once rather than expanded at every call.
  class window;
    static function longint line_done(input int slot, input int line);
      return row_done[(line >> 3) & 3][slot * 16 + ((line >> 5) & 1) * 8 + (line & 7)];
    endfunction

    static function longint line_first(input int slot, input int line);
      return row_first[(line >> 3) & 3][slot * 16 + ((line >> 5) & 1) * 8 + (line & 7)];
    endfunction

    static function int lines_done(input int slot);
      int count = 0;
      for (int line = 0; line < 64; line++) begin
        if (line_done(slot, line) >= 0) begin
          count++;
        end
      end
      return count;
    endfunction
  endclass

  function automatic void bank_write(input string path, input logic [5:0] row, input logic [63:0] mask);
    int code;
    int slice;
    int bank;
    int slot;
    logic [63:0] lanes;

    if (path_code.exists(path)) begin
      code = path_code[path];
    end else begin
      slice = digit_after(path, "u_slice");
      bank = digit_after(path, "g_bank[");
      code = (slice < 0 || bank < 0 || slice > 3) ? -1 : slice * 8 + bank;
      path_code[path] = code;
    end
    if (code < 0) begin
      unknown_paths++;
      return;
    end
    slice = code / 8;
    bank = code % 8;
    slot = row[5:4];

    lanes = '0;
    for (int b = 0; b < 8; b++) begin
      lanes[bank * 8 + b] = &mask[8 * b +: 8];
    end
    if (lanes == '0) begin
      return;
    end

    if (row_first[slice][row] < 0) begin
      row_first[slice][row] = now;
    end
    row_bytes[slice][row] |= lanes;
    if (row_done[slice][row] < 0 && &row_bytes[slice][row]) begin
      row_done[slice][row] = now;
    end

    if (slot_first[slice][slot] < 0) begin
      slot_first[slice][slot] = now;
    end
    slot_last[slice][slot] = now;
    slot_writes[slice][slot]++;
  endfunction

endpackage
