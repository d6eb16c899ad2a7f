// Page images, their LZ4 encoding and the reference decoder used by the testbench
package dpe_tb_pkg;

  localparam int SUB_BYTES = 512;
  localparam int MAX_CMP = 576;

  class page_image;
    string name;
    logic [7:0] cmp [8][MAX_CMP];
    int len [8];
    logic [7:0] data [4096];
    bit line_err [64];
    bit read_err [8];
    int read_err_beat [8];
    int fail_pos [8];
    bit figure_page;
    bit literal_figure_page;

    function new(input string label);
      name = label;
      figure_page = 0;
      literal_figure_page = 0;
      for (int s = 0; s < 8; s++) begin
        len[s] = 0;
        read_err[s] = 0;
        read_err_beat[s] = 0;
        fail_pos[s] = SUB_BYTES;
        for (int i = 0; i < MAX_CMP; i++) begin
          cmp[s][i] = '0;
        end
      end
      for (int i = 0; i < 4096; i++) begin
        data[i] = '0;
      end
      for (int l = 0; l < 64; l++) begin
        line_err[l] = 0;
      end
    endfunction

    function int beats(input int sub);
      return (len[sub] + 63) / 64;
    endfunction

    function logic [511:0] line_bits(input int line);
      logic [511:0] bits;
      for (int i = 0; i < 64; i++) begin
        bits[8 * i +: 8] = data[64 * line + i];
      end
      return bits;
    endfunction

    function logic [511:0] beat_bits(input int sub, input int beat);
      logic [511:0] bits;
      for (int i = 0; i < 64; i++) begin
        bits[8 * i +: 8] = (64 * beat + i < len[sub]) ? cmp[sub][64 * beat + i] : 8'h00;
      end
      return bits;
    endfunction
  endclass

  // Contents by page number
  page_image pages [longint];

  // Sub-block styles
  typedef enum int {
    STYLE_ZERO,
    STYLE_PATTERN,
    STYLE_LITERAL,
    STYLE_MIXED,
    STYLE_REPLICATE,
    STYLE_WINDOW,
    STYLE_SHORT
  } style_t;

  // Error sub-block kinds
  typedef enum int {
    FAULT_OFFSET_ZERO,
    FAULT_BEFORE_START,
    FAULT_SHORT_INPUT
  } fault_t;

  // xorshift32, so that contents follow the seed alone
  int unsigned rng_state = 32'h2545f491;

  function automatic void seed_rng(input int unsigned seed);
    rng_state = 32'h2545f491 ^ (seed * 32'h9e3779b9);
    if (rng_state == 0) begin
      rng_state = 1;
    end
  endfunction

  function automatic int unsigned rnd();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  function automatic int rnd_range(input int low, input int high);
    return low + int'(rnd() % (high - low + 1));
  endfunction

  // Independent stream for stalls, so that page contents do not depend on timing
  class stall_stream;
    int unsigned state;

    function new(input int unsigned seed);
      state = (seed == 0) ? 32'h1234567 : seed;
    endfunction

    function int unsigned next();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    function bit chance(input int percent);
      return (next() % 100) < percent;
    endfunction
  endclass

  // Failures, printed with the bench cycle
  int failures = 0;

  function automatic void fail(input string message);
    failures++;
    if (failures <= 40) begin
      $display("BENCH FAIL cycle %0d: %s", dpe_probe::now, message);
    end
  endfunction

  // Sub-block encoder
  class sub_encoder;
    logic [7:0] out [$];
    logic [7:0] plain [$];

    function void length_bytes(input int value);
      int rest = value;
      while (rest >= 255) begin
        out.push_back(8'hff);
        rest -= 255;
      end
      out.push_back(rest[7:0]);
    endfunction

    // One sequence: literals, then a match unless match_length is 0
    function void sequence_bytes(input logic [7:0] literals [$], input int offset, input int match_length);
      int lit_count = literals.size();
      int code = (match_length > 0) ? match_length - 4 : 0;
      logic [3:0] high = (lit_count >= 15) ? 4'hf : lit_count[3:0];
      logic [3:0] low = (code >= 15) ? 4'hf : code[3:0];
      out.push_back({high, low});
      if (lit_count >= 15) begin
        length_bytes(lit_count - 15);
      end
      foreach (literals[i]) begin
        out.push_back(literals[i]);
        plain.push_back(literals[i]);
      end
      if (match_length == 0) begin
        return;
      end
      out.push_back(offset[7:0]);
      out.push_back(offset[15:8]);
      if (code >= 15) begin
        length_bytes(code - 15);
      end
      for (int i = 0; i < match_length; i++) begin
        if (offset >= 1 && offset <= plain.size()) begin
          plain.push_back(plain[plain.size() - offset]);
        end else begin
          plain.push_back(8'h00);
        end
      end
    endfunction

    function void random_literals(input int count, ref logic [7:0] literals [$]);
      literals.delete();
      for (int i = 0; i < count; i++) begin
        literals.push_back(rnd() % 256);
      end
    endfunction

    function void finish(input int total);
      logic [7:0] literals [$];
      random_literals(total - plain.size(), literals);
      sequence_bytes(literals, 0, 0);
    endfunction
  endclass

  // Page construction and the reference decoder. Class methods are compiled once rather than expanded
  // at every call.
  class page_builder;

    // A standard encoder writes 512 equal bytes as one literal, a 506-byte match at offset 1 and five literals
    static function void encode_zero(sub_encoder e);
      logic [7:0] literals [$];
      literals.push_back(8'h00);
      e.sequence_bytes(literals, 1, 506);
      literals = '{8'h00, 8'h00, 8'h00, 8'h00, 8'h00};
      e.sequence_bytes(literals, 0, 0);
    endfunction

    static function void encode_pattern(sub_encoder e, input logic [7:0] seed);
      logic [7:0] literals [$];
      for (int i = 0; i < 16; i++) begin
        literals.push_back(seed + 8'(17 * i) + 8'(i * i));
      end
      e.sequence_bytes(literals, 16, 491);
      literals.delete();
      for (int i = 507; i < 512; i++) begin
        literals.push_back(e.plain[i - 16]);
      end
      e.sequence_bytes(literals, 0, 0);
    endfunction

    // Short sequences ahead of a repeated pattern hold back the sub-block's first line by about a cycle each
    static function void encode_led(sub_encoder e, input int lead);
      logic [7:0] literals [$];
      for (int i = 0; i < lead; i++) begin
        literals = '{8'(rnd())};
        e.sequence_bytes(literals, 1, 4);
      end
      literals.delete();
      for (int i = 0; i < 16; i++) begin
        literals.push_back(8'(rnd()));
      end
      e.sequence_bytes(literals, 16, 507 - e.plain.size() - 16);
      literals.delete();
      for (int i = 507; i < 512; i++) begin
        literals.push_back(e.plain[i - 16]);
      end
      e.sequence_bytes(literals, 0, 0);
    endfunction

    static function page_image make_led(input string label, input int lead [4]);
      page_image p = new(label);
      for (int s = 0; s < 8; s++) begin
        sub_encoder e = new();
        encode_led(e, lead[s % 4]);
        store_sub(p, s, e);
      end
      expect_page(p);
      return p;
    endfunction

    static function void encode_random(sub_encoder e, input style_t style);
      logic [7:0] literals [$];
      int lit_count;
      int offset;
      int match_length;
      int room;

      while (1) begin
        case (style)
          STYLE_LITERAL: begin
            lit_count = rnd_range(8, 60);
            match_length = rnd_range(4, 12);
          end
          STYLE_REPLICATE: begin
            lit_count = rnd_range(1, 15);
            match_length = rnd_range(4, 40);
          end
          STYLE_WINDOW: begin
            lit_count = rnd_range(0, 6);
            match_length = rnd_range(16, 90);
          end
          STYLE_SHORT: begin
            lit_count = rnd_range(0, 1);
            match_length = 4;
          end
          default: begin
            lit_count = rnd_range(0, 20);
            match_length = rnd_range(4, 70);
          end
        endcase
        room = SUB_BYTES - 5 - e.plain.size();
        if (e.plain.size() + lit_count + match_length > SUB_BYTES - 5 || room < 12) begin
          break;
        end
        if (e.plain.size() + lit_count == 0) begin
          lit_count = 1;
        end
        case (style)
          STYLE_REPLICATE: begin
            offset = rnd_range(1, (lit_count < 15) ? lit_count : 15);
          end
          STYLE_WINDOW: begin
            offset = (e.plain.size() + lit_count > 64) ? rnd_range(64, e.plain.size() + lit_count) : rnd_range(1, e.plain.size() + lit_count);
          end
          STYLE_SHORT: begin
            offset = rnd_range(1, e.plain.size() + lit_count);
          end
          default: begin
            offset = rnd_range(1, e.plain.size() + lit_count);
          end
        endcase
        e.random_literals(lit_count, literals);
        e.sequence_bytes(literals, offset, match_length);
      end
      e.finish(SUB_BYTES);
    endfunction

    // Reference decoder: returns the first output byte that fails, or 512. A literal run or match that would end
    // past byte 511 is rejected whole.
    static function int decode_sub(page_image p, input int sub, output logic [7:0] plain [512]);
      int ip = 0;
      int op = 0;
      int input_end = p.len[sub];
      int length;
      int offset;
      logic [7:0] b;
      logic [7:0] token;

      for (int i = 0; i < SUB_BYTES; i++) begin
        plain[i] = 8'h00;
      end
      // A read error ends the input where its beat starts
      if (p.read_err[sub] && 64 * p.read_err_beat[sub] < input_end) begin
        input_end = 64 * p.read_err_beat[sub];
      end
      while (1) begin
        if (op == SUB_BYTES) begin
          return SUB_BYTES;
        end
        if (ip >= input_end) begin
          return op;
        end
        token = p.cmp[sub][ip++];
        length = token[7:4];
        if (length == 15) begin
          do begin
            if (ip >= input_end) begin
              return op;
            end
            b = p.cmp[sub][ip++];
            length += b;
          end while (b == 8'hff);
        end
        if (op + length > SUB_BYTES) begin
          return op;
        end
        for (int i = 0; i < length; i++) begin
          if (ip >= input_end) begin
            return op;
          end
          plain[op++] = p.cmp[sub][ip++];
        end
        if (op == SUB_BYTES) begin
          return SUB_BYTES;
        end
        if (ip + 1 >= input_end) begin
          return op;
        end
        offset = {p.cmp[sub][ip + 1], p.cmp[sub][ip]};
        ip += 2;
        if (offset == 0 || offset > op) begin
          return op;
        end
        length = token[3:0] + 4;
        if (token[3:0] == 15) begin
          do begin
            if (ip >= input_end) begin
              return op;
            end
            b = p.cmp[sub][ip++];
            length += b;
          end while (b == 8'hff);
        end
        if (op + length > SUB_BYTES) begin
          return op;
        end
        for (int i = 0; i < length; i++) begin
          plain[op] = plain[op - offset];
          op++;
        end
      end
    endfunction

    // Fills the expected lines and line errors of a page from its compressed form
    static function void expect_page(page_image p);
      logic [7:0] plain [512];
      for (int s = 0; s < 8; s++) begin
        p.fail_pos[s] = decode_sub(p, s, plain);
        for (int l = 0; l < 8; l++) begin
          p.line_err[8 * s + l] = (p.fail_pos[s] < 512) && (64 * l + 63 >= p.fail_pos[s]);
          for (int i = 0; i < 64; i++) begin
            p.data[512 * s + 64 * l + i] = p.line_err[8 * s + l] ? 8'h00 : plain[64 * l + i];
          end
        end
      end
    endfunction

    static function void store_sub(page_image p, input int sub, sub_encoder e);
      p.len[sub] = (e.out.size() > MAX_CMP) ? MAX_CMP : e.out.size();
      for (int i = 0; i < p.len[sub]; i++) begin
        p.cmp[sub][i] = e.out[i];
      end
    endfunction

    static function page_image make_page(input string label, input style_t styles [8]);
      page_image p = new(label);
      for (int s = 0; s < 8; s++) begin
        sub_encoder e;
        do begin
          e = new();
          case (styles[s])
            STYLE_ZERO: encode_zero(e);
            STYLE_PATTERN: encode_pattern(e, 8'(rnd()));
            default: encode_random(e, styles[s]);
          endcase
        end while (e.out.size() > MAX_CMP);
        store_sub(p, s, e);
      end
      expect_page(p);
      return p;
    endfunction

    static function page_image make_uniform(input string label, input style_t style);
      style_t styles [8];
      foreach (styles[s]) begin
        styles[s] = style;
      end
      return make_page(label, styles);
    endfunction

    static function page_image make_mixed(input string label);
      style_t styles [8];
      foreach (styles[s]) begin
        styles[s] = style_t'(rnd_range(int'(STYLE_ZERO), int'(STYLE_SHORT)));
      end
      return make_page(label, styles);
    endfunction

      // Error sub-blocks, built so that the failing byte is exact
    static function void encode_fault(sub_encoder e, input fault_t fault, input int at);
      logic [7:0] literals [$];
      int rest;
      int lit_count;
      int match_length;

      // Matches end exactly at the failing byte, so the failing sequence carries no literals
      while (at - e.plain.size() >= 4) begin
        rest = at - e.plain.size();
        lit_count = rnd_range((e.plain.size() == 0) ? 1 : 0, (rest - 4 < 3) ? rest - 4 : 3);
        match_length = rnd_range(4, (rest - lit_count < 20) ? rest - lit_count : 20);
        if (rest - lit_count - match_length > 0 && rest - lit_count - match_length < 4) begin
          match_length = rest - lit_count;
        end
        e.random_literals(lit_count, literals);
        e.sequence_bytes(literals, rnd_range(1, e.plain.size() + lit_count), match_length);
      end

      case (fault)
        FAULT_OFFSET_ZERO: begin
          e.out.push_back(8'h0c);
          e.out.push_back(8'h00);
          e.out.push_back(8'h00);
        end
        FAULT_BEFORE_START: begin
          e.out.push_back(8'h03);
          e.out.push_back(8'((at + 5) & 255));
          e.out.push_back(8'((at + 5) >> 8));
        end
        default: begin
          return;
        end
      endcase
      e.out.push_back(8'h50);
      for (int i = 0; i < 5; i++) begin
        e.out.push_back(8'h00);
      end
    endfunction

    // Test case files: NAME.cmp.hex, NAME.len.hex, NAME.page.hex, NAME.err.hex
    static function bit file_exists(input string path);
      int handle = $fopen(path, "r");
      if (handle == 0) begin
        return 0;
      end
      $fclose(handle);
      return 1;
    endfunction

    // Missing lengths or error flags keep the all-ones fill, which no valid entry has
    static function page_image load_case(input string directory, input string label);
      page_image p = new(label);
      logic [511:0] beats [72];
      logic [31:0] lengths [8];
      logic [511:0] lines [64];
      logic [31:0] errors [64];
      string stem = {directory, "/", label};

      foreach (beats[i]) begin
        beats[i] = '1;
      end
      foreach (lengths[i]) begin
        lengths[i] = '1;
      end
      foreach (lines[i]) begin
        lines[i] = '1;
      end
      foreach (errors[i]) begin
        errors[i] = '1;
      end
      if (!file_exists({stem, ".cmp.hex"}) || !file_exists({stem, ".len.hex"}) || !file_exists({stem, ".page.hex"}) || !file_exists({stem, ".err.hex"})) begin
        return null;
      end
      $readmemh({stem, ".cmp.hex"}, beats);
      $readmemh({stem, ".len.hex"}, lengths);
      $readmemh({stem, ".page.hex"}, lines);
      $readmemh({stem, ".err.hex"}, errors);

      for (int s = 0; s < 8; s++) begin
        if (lengths[s] == 0 || lengths[s] > MAX_CMP) begin
          return null;
        end
        p.len[s] = lengths[s];
        for (int i = 0; i < MAX_CMP; i++) begin
          p.cmp[s][i] = (i < p.len[s]) ? beats[9 * s + i / 64][8 * (i % 64) +: 8] : 8'h00;
        end
      end
      for (int l = 0; l < 64; l++) begin
        if (errors[l] > 1) begin
          return null;
        end
        p.line_err[l] = errors[l][0];
        for (int i = 0; i < 64; i++) begin
          p.data[64 * l + i] = lines[l][8 * i +: 8];
        end
      end
      return p;
    endfunction
  endclass

  function automatic page_image make_page(input string label, input style_t styles [8]);
    return page_builder::make_page(label, styles);
  endfunction

  function automatic page_image make_uniform(input string label, input style_t style);
    return page_builder::make_uniform(label, style);
  endfunction

  function automatic page_image make_led(input string label, input int lead [4]);
    return page_builder::make_led(label, lead);
  endfunction

  function automatic page_image make_mixed(input string label);
    return page_builder::make_mixed(label);
  endfunction

  function automatic void encode_fault(sub_encoder e, input fault_t fault, input int at);
    page_builder::encode_fault(e, fault, at);
  endfunction

  function automatic void store_sub(page_image p, input int sub, sub_encoder e);
    page_builder::store_sub(p, sub, e);
  endfunction

  function automatic void expect_page(page_image p);
    page_builder::expect_page(p);
  endfunction

  function automatic page_image load_case(input string directory, input string label);
    return page_builder::load_case(directory, label);
  endfunction

endpackage
