// Shared constants, record types and helpers of the top-level testbench
package tb_pkg;

  localparam int DIRECTIONS = 4;
  localparam int CW_DECISIONS = 2160;
  localparam int DECISIONS_PER_UI = 4;
  localparam real LANE_RATE_MHZ = 468.75;
  localparam real CORE_PERIOD_NS = 1000.0 / 93.75;
  localparam int NO_PAIR = 2047;
  localparam int NO_SYMBOL = 511;

  // Stretch before the line starts in which the receive domains come out of reset. It covers
  // PLL lock, power-on, one monitor window and STABLE_TIME at its full 200 us.
  localparam real DEFAULT_LINE_START_NS = 240_000.0;

  // Allowed outage after a clock returns or a domain reset ends
  localparam real RELOCK_LIMIT_NS = 2_000_000.0;
  localparam real CORE_RECOVERY_NS = 100_000.0;

  typedef struct packed {
    int          tx;
    bit          fail;
    int          count;
    int          first;
    logic [23:0] parts;
    int          marker_errors;
    int          first_unused;
    logic [31:0] data_crc;
  } codeword_t;

  typedef struct packed {
    int         tx;
    int         block;
    int         length;
    logic [5:0] status;
  } frame_t;

  typedef struct packed {
    int          tx;
    logic [7:0]  indicator;
    bit          valid;
    bit          first;
    bit          last;
    logic [3:0]  fragment_sequence;
    logic [47:0] payload;
  } oam_t;

  typedef struct packed {
    int           tx;
    logic [7:0]   kind;
    logic [7:0]   length;
    int           body_bytes;
    logic [479:0] body;
    logic [1:0]   status;
  } message_t;

  function automatic string case_dir();
    string path;
    if (!$value$plusargs("case_dir=%s", path)) path = ".";
    return path;
  endfunction

  function automatic real line_start_ns();
    real value;
    if (!$value$plusargs("line_start_ns=%f", value)) value = DEFAULT_LINE_START_NS;
    return value;
  endfunction

  function automatic real ui_ns(real ppm);
    return 1000.0 / (LANE_RATE_MHZ * (1.0 + ppm * 1.0e-6));
  endfunction

  // Words of a text line, at most twelve
  function automatic int split(input string line, output string words [12]);
    int count = 0;
    int start = -1;
    for (int i = 0; i <= line.len(); i++) begin
      byte c = (i < line.len()) ? line[i] : 8'h20;
      if (c == 8'h20 || c == 8'h09 || c == 8'h0a || c == 8'h0d) begin
        if (start >= 0 && count < 12) begin
          words[count] = line.substr(start, i - 1);
          count++;
        end
        start = -1;
      end else if (start < 0) begin
        start = i;
      end
    end
    return count;
  endfunction

  function automatic string final_word(string line);
    int last = line.len() - 1;
    while (last >= 0 && (line[last] == 8'h0a || line[last] == 8'h0d || line[last] == 8'h20)) last--;
    for (int i = last; i >= 0; i--) if (line[i] == 8'h20) return line.substr(i + 1, last);
    return line.substr(0, last);
  endfunction

  function automatic bit is_number(string word);
    if (word.len() == 0) return 0;
    for (int i = 0; i < word.len(); i++) begin
      if (!((word[i] >= "0" && word[i] <= "9") || word[i] == "." || word[i] == "-" || word[i] == "e"
            || word[i] == "+")) return 0;
    end
    return 1;
  endfunction

  function automatic bit is_hex(string word);
    if (word.len() == 0) return 0;
    for (int i = 0; i < word.len(); i++) begin
      if (!((word[i] >= "0" && word[i] <= "9") || (word[i] >= "a" && word[i] <= "f"))) return 0;
    end
    return 1;
  endfunction

  // A trailing ".N" on a case key names the direction
  function automatic int key_direction(input string key, output string base);
    for (int i = key.len() - 1; i > 0; i--) begin
      if (key[i] == ".") begin
        string index = key.substr(i + 1, key.len() - 1);
        base = key.substr(0, i - 1);
        return index.atoi();
      end
    end
    base = key;
    return -1;
  endfunction

  // CRC-32 as zlib computes it, reflected and with the final complement left to the caller
  function automatic logic [31:0] crc32_byte(logic [31:0] crc, logic [7:0] data);
    logic [31:0] next = crc;
    for (int i = 0; i < 8; i++) begin
      if (next[0] ^ data[i]) next = (next >> 1) ^ 32'hEDB88320;
      else next = next >> 1;
    end
    return next;
  endfunction

  function automatic logic [31:0] crc32_symbols(logic [31:0] crc, logic [35:0] beat);
    logic [31:0] next = crc;
    for (int s = 0; s < 4; s++) begin
      logic [8:0] symbol = beat[35 - 9 * s -: 9];
      next = crc32_byte(next, {7'd0, symbol[8]});
      next = crc32_byte(next, symbol[7:0]);
    end
    return next;
  endfunction

  function automatic string codeword_text(codeword_t c);
    return $sformatf("tx %0d fail %0d count %0d first %0d parts %06h marker %0d unused %0d crc %08h",
                     c.tx, c.fail, c.count, c.first, c.parts, c.marker_errors, c.first_unused, c.data_crc);
  endfunction

  function automatic bit same_result(codeword_t a, codeword_t b);
    return a.fail == b.fail && a.count == b.count && a.first == b.first && a.parts == b.parts
        && a.marker_errors == b.marker_errors && a.first_unused == b.first_unused && a.data_crc == b.data_crc;
  endfunction

  // Hsiao (72,64) columns: weight-3 values in order for data bits 0 to 55, then the first eight
  // weight-5 values
  function automatic logic [7:0] hsiao_column(int bit_index);
    int found = 0;
    for (int weight = 3; weight <= 5; weight += 2) begin
      for (int value = 0; value < 256; value++) begin
        if ($countones(8'(value)) != weight) continue;
        if (found == bit_index) return 8'(value);
        found++;
        if (weight == 5 && found == 64) return 8'h00;
      end
      if (weight == 3 && found != 56) return 8'h00;
    end
    return 8'h00;
  endfunction

  function automatic logic [7:0] hsiao_check(logic [63:0] data);
    logic [7:0] check = '0;
    for (int i = 0; i < 64; i++) if (data[i]) check ^= hsiao_column(i);
    return check;
  endfunction

  // Status 0 good, 1 corrected, 2 uncorrectable, with the corrected data
  function automatic int hsiao_decode(logic [71:0] word, output logic [63:0] data);
    logic [7:0] syndrome;
    data = word[63:0];
    syndrome = word[71:64] ^ hsiao_check(word[63:0]);
    if (syndrome == 8'h00) return 0;
    if ($countones(syndrome) == 1) return 1;
    for (int i = 0; i < 64; i++) begin
      if (syndrome == hsiao_column(i)) begin
        data[i] = !data[i];
        return 1;
      end
    end
    return 2;
  endfunction

  // Log records
  localparam int LOG_CODEWORD = 1;
  localparam int LOG_BAD_FRAME = 2;
  localparam int LOG_LOCK_LOSS = 3;
  localparam int LOG_CLOCK = 4;
  localparam int LOG_RESTART = 5;
  localparam int LOG_OVERFLOW = 6;
  localparam int LOG_FULL_STAMP = 7;
  localparam int LOG_TRIGGER = 8;

  function automatic int log_record_words(logic [3:0] kind);
    case (kind)
      4'(LOG_OVERFLOW): return 6;
      4'(LOG_FULL_STAMP), 4'(LOG_TRIGGER): return 2;
      default: return 1;
    endcase
  endfunction

  // The 17 low stamp bits taken nearest to 20 times a reference in core cycles, as the PC extends
  // them. The reference is the latest full stamp, or for trigger and overflow records their own
  // last word.
  function automatic logic [63:0] extend_stamp(logic [16:0] low, logic [63:0] full_cycles);
    logic [63:0] centre = full_cycles * 20;
    logic [63:0] candidate = {centre[63:17], low};
    if (candidate > centre && candidate - centre > 64'(1 << 16)) candidate -= 64'(1 << 17);
    else if (candidate < centre && centre - candidate > 64'(1 << 16)) candidate += 64'(1 << 17);
    return candidate;
  endfunction

endpackage
