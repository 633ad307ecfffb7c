// block_decoder and oam_reassembly against the model's frame checker and OAM reassembler
module tb_block_decoder;
  import pcs_pkg::*;

  localparam int REPORT_LIMIT = 30;
  localparam int DRAIN_CYCLES = 400;
  localparam int MAX_LENGTH = 2047;
  localparam int BODY_BYTES = 60;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic power_on = 1'b1;

  always #5 clk = !clk;

  logic                 in_valid = 1'b0;
  logic                 in_first = 1'b0;
  logic                 in_last = 1'b0;
  logic [BEAT_BITS-1:0] in_data = '0;
  logic                 in_fail = 1'b0;
  logic [63:0]          in_stamp = '0;
  logic                 stream_break = 1'b0;

  logic        frame_valid;
  logic [7:0]  frame_codeword;
  logic [10:0] frame_length;
  logic [5:0]  frame_status;
  logic [5:0]  frame_block;
  logic [63:0] frame_stamp;
  logic        capture_valid;
  logic [63:0] capture_data;
  logic [3:0]  capture_bytes;
  logic        capture_first;
  logic        capture_last;
  logic        codeword_valid;
  logic [7:0]  codeword_number;
  logic        codeword_fail;
  logic [5:0]  codeword_spoiled;
  logic        codeword_open_frame;
  logic        oversize_valid;
  logic [7:0]  oversize_codeword;
  logic [5:0]  oversize_block;
  logic        oversize_spoiled;
  logic [63:0] oversize_stamp;
  logic        oam_valid;
  logic        oam_failed;
  logic [7:0]  oam_indicator;
  logic        oam_fragment_valid;
  logic        oam_fragment_first;
  logic        oam_fragment_last;
  logic [3:0]  oam_sequence;
  logic [47:0] oam_payload;
  logic        oam_next;
  logic [16:0] oam_stamp;
  logic        settings_busy, match_fire, threshold_fire;
  logic [16:0] fire_stamp;

  logic         message_valid;
  logic [7:0]   message_type;
  logic [7:0]   message_length;
  logic [1:0]   message_status;
  logic [3:0]   body_index = '0;
  logic [31:0]  body_word;
  logic         indicator_sample;
  logic [7:0]   indicator_last;
  logic [7:0]   indicator_min;
  logic [7:0]   indicator_max;
  logic         indicator_seen;

  block_decoder dut (
    .clk,
    .rst,
    .in_valid,
    .in_first,
    .in_last,
    .in_data,
    .in_fail,
    .in_stamp,
    .stream_break,
    .frame_valid,
    .frame_codeword,
    .frame_length,
    .frame_status,
    .frame_block,
    .frame_stamp,
    .capture_valid,
    .capture_data,
    .capture_bytes,
    .capture_first,
    .capture_last,
    .codeword_valid,
    .codeword_number,
    .codeword_fail,
    .codeword_spoiled,
    .codeword_open_frame,
    .oversize_valid,
    .oversize_codeword,
    .oversize_block,
    .oversize_spoiled,
    .oversize_stamp,
    .oam_valid,
    .oam_failed,
    .oam_indicator,
    .oam_fragment_valid,
    .oam_fragment_first,
    .oam_fragment_last,
    .oam_sequence,
    .oam_payload,
    .oam_next,
    .oam_stamp
  );

  oam_reassembly oam (
    .clk,
    .rst,
    .rst_power_on     (power_on),
    .oam_valid,
    .oam_failed,
    .oam_indicator,
    .oam_fragment_valid,
    .oam_fragment_first,
    .oam_fragment_last,
    .oam_sequence,
    .oam_payload,
    .oam_next,
    .oam_stamp,
    .stream_break,
    .snapshot         (1'b0),
    .message_valid,
    .message_type,
    .message_length,
    .message_status,
    .body_index       ({2'b00, body_index}),
    .body_word,
    .settings_write   (1'b0),
    .settings_word    (4'd0),
    .settings_data    (18'd0),
    .settings_load    (1'b0),
    .settings_busy,
    .match_fire,
    .threshold_fire,
    .fire_stamp,
    .indicator_sample,
    .indicator_last,
    .indicator_min,
    .indicator_max,
    .indicator_seen
  );

  // Results
  int    passed = 0;
  int    failed = 0;
  string scenario = "";

  function automatic void check(input bit good, input string what);
    if (good) begin
      passed++;
    end else begin
      failed++;
      if (failed <= REPORT_LIMIT) $display("FAIL %s: %s", scenario, what);
    end
  endfunction

  function automatic void finish();
    $display("block_decoder: %0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "block_decoder: failures");
    $finish;
  endfunction

  // Scenario vectors
  int                   cw_tx[$];
  bit                   cw_fail[$];
  logic [63:0]          cw_stamp[$];
  int                   cw_break[$];
  logic [BEAT_BITS-1:0] cw_beats[$];
  bit                   end_break;
  int                   cut_beats;
  logic [BEAT_BITS-1:0] cut_data[$];

  int          frame_tx[$];
  int          frame_block_expected[$];
  int          frame_length_expected[$];
  logic [5:0]  frame_status_expected[$];
  logic [31:0] frame_crc[$];
  logic [63:0] frame_stamp_expected[$];
  int          giant_tx[$];
  int          giant_block[$];
  logic [63:0] giant_stamp[$];
  int          oam_tx[$];
  bit          oam_fail_expected[$];
  logic [7:0]  oam_indicator_expected[$];
  logic [2:0]  oam_flags_expected[$];
  logic [3:0]  oam_sequence_expected[$];
  logic [47:0] oam_payload_expected[$];
  int          message_type_expected[$];
  int          message_length_expected[$];
  int          message_status_expected[$];
  int          message_count[$];
  logic [7:0]  message_bytes[$];
  int          spoil_tx[$];
  bit          spoil_fail[$];
  int          spoil_count[$];

  function automatic void clear_scenario();
    cw_tx.delete();
    cw_fail.delete();
    cw_stamp.delete();
    cw_break.delete();
    cw_beats.delete();
    end_break = 1'b0;
    cut_beats = 0;
    cut_data.delete();
    frame_tx.delete();
    frame_block_expected.delete();
    frame_length_expected.delete();
    frame_status_expected.delete();
    frame_crc.delete();
    frame_stamp_expected.delete();
    giant_tx.delete();
    giant_block.delete();
    giant_stamp.delete();
    oam_tx.delete();
    oam_fail_expected.delete();
    oam_indicator_expected.delete();
    oam_flags_expected.delete();
    oam_sequence_expected.delete();
    oam_payload_expected.delete();
    message_type_expected.delete();
    message_length_expected.delete();
    message_status_expected.delete();
    message_count.delete();
    message_bytes.delete();
    spoil_tx.delete();
    spoil_fail.delete();
    spoil_count.delete();
  endfunction

  // Reads up to the reset that closes a scenario. Returns 0 at the end of the file, -1 on a bad line.
  function automatic int read_scenario(input int fd);
    string tag, text;
    int tx, flag, mode, block, length, count, value;
    int indicator, valid, first, last, sequence_number, kind, status_code;
    logic [63:0] stamp;
    logic [5:0] status;
    logic [31:0] crc;
    logic [47:0] payload;
    logic [BEAT_BITS-1:0] beat;

    clear_scenario();
    if ($fscanf(fd, " %s", tag) != 1) return 0;
    if (tag != "N" || $fscanf(fd, " %s", text) != 1) begin
      check(1'b0, $sformatf("unparsed vector line, tag '%s' where a scenario should start", tag));
      return -1;
    end
    scenario = text;

    forever begin
      if ($fscanf(fd, " %s", tag) != 1) begin
        check(1'b0, "vector file ends inside a scenario");
        return -1;
      end
      if (tag == "R") break;
      if (tag == "K" && $fscanf(fd, " %d %d %h %d", tx, flag, stamp, mode) == 4
          && $fscanf(fd, " %s", text) == 1 && text == "D") begin
        cw_tx.push_back(tx);
        cw_fail.push_back(flag != 0);
        cw_stamp.push_back(stamp);
        cw_break.push_back(mode);
        for (int i = 0; i < DATA_BEATS; i++) begin
          if ($fscanf(fd, " %h", beat) != 1) begin
            check(1'b0, $sformatf("short D line of codeword %0d", tx));
            return -1;
          end
          cw_beats.push_back(beat);
        end
      end else if (tag == "F" && $fscanf(fd, " %d %d %d %h %h %h", tx, block, length, status, crc, stamp) == 6) begin
        frame_tx.push_back(tx);
        frame_block_expected.push_back(block);
        frame_length_expected.push_back(length);
        frame_status_expected.push_back(status);
        frame_crc.push_back(crc);
        frame_stamp_expected.push_back(stamp);
      end else if (tag == "Z" && $fscanf(fd, " %d %d %h", tx, block, stamp) == 3) begin
        giant_tx.push_back(tx);
        giant_block.push_back(block);
        giant_stamp.push_back(stamp);
      end else if (tag == "O" && $fscanf(fd, " %d %d %d %d %d %d %d %h", tx, flag, indicator, valid, first, last,
                                          sequence_number, payload) == 8) begin
        oam_tx.push_back(tx);
        oam_fail_expected.push_back(flag != 0);
        oam_indicator_expected.push_back(8'(indicator));
        oam_flags_expected.push_back({valid != 0, first != 0, last != 0});
        oam_sequence_expected.push_back(4'(sequence_number));
        oam_payload_expected.push_back(payload);
      end else if (tag == "M" && $fscanf(fd, " %d %d %d %d %s", kind, length, status_code, count, text) == 5) begin
        message_type_expected.push_back(kind);
        message_length_expected.push_back(length);
        message_status_expected.push_back(status_code);
        message_count.push_back(count);
        if (text.len() != (count == 0 ? 1 : 2 * count)) begin
          check(1'b0, $sformatf("message body '%s' is not %0d bytes", text, count));
          return -1;
        end
        for (int b = 0; b < BODY_BYTES; b++) begin
          value = 0;
          if (b < count && $sscanf(text.substr(2 * b, 2 * b + 1), "%h", value) != 1) begin
            check(1'b0, $sformatf("unparsed message body '%s'", text));
            return -1;
          end
          message_bytes.push_back(8'(value));
        end
      end else if (tag == "S" && $fscanf(fd, " %d %d %d", tx, flag, count) == 3) begin
        spoil_tx.push_back(tx);
        spoil_fail.push_back(flag != 0);
        spoil_count.push_back(count);
      end else if (tag == "B") begin
        end_break = 1'b1;
      end else if (tag == "X" && $fscanf(fd, " %d %d", tx, cut_beats) == 2
                   && $fscanf(fd, " %s", text) == 1 && text == "D") begin
        for (int i = 0; i < DATA_BEATS; i++) begin
          if ($fscanf(fd, " %h", beat) != 1) begin
            check(1'b0, $sformatf("short D line of the cut codeword %0d", tx));
            return -1;
          end
          cut_data.push_back(beat);
        end
      end else begin
        check(1'b0, $sformatf("unparsed vector line, tag '%s' after codeword %0d", tag, cw_tx.size()));
        return -1;
      end
    end
    return 1;
  endfunction

  // Ethernet CRC-32 as zlib gives it
  function automatic logic [31:0] crc32_byte(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] next;
    next = crc ^ {24'd0, data};
    for (int i = 0; i < 8; i++) next = (next >> 1) ^ (next[0] ? 32'hEDB8_8320 : 32'd0);
    return next;
  endfunction

  // Monitor
  bit          checking = 1'b0;
  int          frames_seen = 0;
  int          captures_seen = 0;
  int          capture_length = 0;
  logic [31:0] capture_crc = '1;
  bit          capture_open = 1'b0;
  int          giants_seen = 0;
  int          oam_seen = 0;
  int          messages_seen = 0;
  int          spoils_seen = 0;
  bit          indicator_due = 1'b0;
  int          indicator_expected = 0;
  int          indicator_low = 0;
  int          indicator_high = 0;
  bit          indicator_any = 1'b0;

  // The body shown after the last message, which only a power-on clears. A message that
  // closes outside the checked stretch of a scenario leaves it unknown.
  logic [7:0]  shown_expected [BODY_BYTES];
  bit          shown_known = 1'b1;
  logic [31:0] read_expected [2];
  bit          read_known [2] = '{1'b0, 1'b0};
  int          power_on_cycles = 0;

  initial foreach (shown_expected[b]) shown_expected[b] = 8'h00;

  // Body byte b of the shown page as OAM_BODY reads it, taken from the RAM
  function automatic logic [7:0] shown_byte(input int b);
    logic [33:0] stored;
    logic [31:0] word;
    stored = oam.body_memory[{1'b0, !oam.write_page, 4'(b / 4)}];
    word = {stored[33:18], stored[15:0]};
    return (b < int'(oam.shown_bytes)) ? word[31 - 8 * (b % 4) -: 8] : 8'h00;
  endfunction

  always @(posedge clk) begin
    if (checking && !rst) begin
      if (indicator_due) begin
        check(indicator_seen && indicator_last == 8'(indicator_expected) && indicator_min == 8'(indicator_low)
              && indicator_max == 8'(indicator_high),
              $sformatf("indicator last %0d min %0d max %0d, model %0d %0d %0d", indicator_last, indicator_min,
                        indicator_max, indicator_expected, indicator_low, indicator_high));
        indicator_due = 1'b0;
      end

      if (frame_valid) begin
        int k;
        k = frames_seen++;
        if (k < frame_tx.size()) begin
          int length;
          length = frame_length_expected[k] > MAX_LENGTH ? MAX_LENGTH : frame_length_expected[k];
          check(frame_codeword == 8'(frame_tx[k]) && frame_block == 6'(frame_block_expected[k])
                && frame_length == 11'(length) && frame_status == frame_status_expected[k]
                && frame_stamp == frame_stamp_expected[k],
                $sformatf("frame %0d: codeword %0d block %0d length %0d status %02h stamp %0h, model %0d %0d %0d %02h %0h",
                          k, frame_codeword, frame_block, frame_length, frame_status, frame_stamp, frame_tx[k] % 256,
                          frame_block_expected[k], length, frame_status_expected[k], frame_stamp_expected[k]));
        end else begin
          check(1'b0, $sformatf("frame record %0d beyond the model's %0d (codeword %0d block %0d length %0d)",
                                k, frame_tx.size(), frame_codeword, frame_block, frame_length));
        end
      end

      if (capture_valid) begin
        if (capture_first) begin
          check(!capture_open, $sformatf("capture of frame %0d starts inside another", captures_seen));
          capture_open = 1'b1;
          capture_length = 0;
          capture_crc = '1;
        end
        check(capture_open && capture_bytes <= 4'd8 && (capture_bytes == 4'd8 || capture_last),
              $sformatf("capture word of frame %0d with %0d bytes, first %0d last %0d", captures_seen, capture_bytes,
                        capture_first, capture_last));
        for (int b = 0; b < int'(capture_bytes) && b < 8; b++) begin
          capture_crc = crc32_byte(capture_crc, capture_data[63 - 8*b -: 8]);
          capture_length++;
        end
        if (capture_last) begin
          int k;
          k = captures_seen++;
          capture_open = 1'b0;
          if (k < frame_tx.size()) begin
            // Every good frame leaves the same CRC over its own FCS, so one more byte goes in.
            capture_crc = ~crc32_byte(capture_crc, 8'h5A);
            check(capture_length == frame_length_expected[k] && capture_crc == frame_crc[k],
                  $sformatf("capture of frame %0d: %0d bytes CRC %08h, model %0d %08h", k, capture_length,
                            capture_crc, frame_length_expected[k], frame_crc[k]));
          end else begin
            check(1'b0, $sformatf("capture of frame %0d beyond the model's %0d", k, frame_tx.size()));
          end
        end
      end

      if (oversize_valid) begin
        int k;
        k = giants_seen++;
        check(k < giant_tx.size() && oversize_codeword == 8'(giant_tx[k]) && oversize_block == 6'(giant_block[k])
              && oversize_stamp == giant_stamp[k],
              $sformatf("oversize notice %0d: codeword %0d block %0d, model has %0d giants", k, oversize_codeword,
                        oversize_block, giant_tx.size()));
      end

      if (oam_valid) begin
        int k;
        k = oam_seen++;
        if (k < oam_tx.size()) begin
          check(oam_failed == oam_fail_expected[k] && indicator_sample == !oam_fail_expected[k]
                && oam_indicator == oam_indicator_expected[k]
                && {oam_fragment_valid, oam_fragment_first, oam_fragment_last} == oam_flags_expected[k]
                && oam_sequence == oam_sequence_expected[k] && oam_payload == oam_payload_expected[k],
                $sformatf("OAM block of codeword %0d: failed %0d indicator %0d flags %03b sequence %0d payload %012h, model %0d %0d %03b %0d %012h",
                          oam_tx[k], oam_failed, oam_indicator,
                          {oam_fragment_valid, oam_fragment_first, oam_fragment_last}, oam_sequence, oam_payload,
                          oam_fail_expected[k], oam_indicator_expected[k], oam_flags_expected[k],
                          oam_sequence_expected[k], oam_payload_expected[k]));
          if (!oam_fail_expected[k]) begin
            indicator_expected = int'(oam_indicator_expected[k]);
            if (!indicator_any || indicator_expected < indicator_low) indicator_low = indicator_expected;
            if (!indicator_any || indicator_expected > indicator_high) indicator_high = indicator_expected;
            indicator_any = 1'b1;
            indicator_due = 1'b1;
          end
        end else begin
          check(1'b0, $sformatf("OAM block %0d beyond the model's %0d", k, oam_tx.size()));
        end
      end

      if (message_valid) begin
        int k;
        k = messages_seen++;
        if (k < message_count.size()) begin
          bit same;
          same = 1'b1;
          for (int b = 0; b < BODY_BYTES; b++) begin
            if (shown_byte(b) != message_bytes[k * BODY_BYTES + b]) same = 1'b0;
            shown_expected[b] = message_bytes[k * BODY_BYTES + b];
          end
          shown_known = 1'b1;
          check(message_type == 8'(message_type_expected[k]) && message_length == 8'(message_length_expected[k])
                && message_status == 2'(message_status_expected[k]) && same,
                $sformatf("message %0d: type %0d length %0d status %0d body %0s, model %0d %0d %0d", k, message_type,
                          message_length, message_status, same ? "same" : "differs", message_type_expected[k],
                          message_length_expected[k], message_status_expected[k]));
        end else begin
          check(1'b0, $sformatf("message %0d beyond the model's %0d (type %0d length %0d status %0d)", k,
                                message_count.size(), message_type, message_length, message_status));
          shown_known = 1'b0;
        end
      end

      if (codeword_valid) begin
        int k;
        k = spoils_seen++;
        check(k < spoil_tx.size() && codeword_number == 8'(spoil_tx[k]) && codeword_fail == spoil_fail[k]
              && codeword_spoiled == 6'(spoil_count[k]),
              $sformatf("codeword %0d: number %0d fail %0d spoiled %0d, model %0d %0d", k, codeword_number,
                        codeword_fail, codeword_spoiled, k < spoil_tx.size() ? spoil_fail[k] : 0,
                        k < spoil_tx.size() ? spoil_count[k] : 0));
      end
    end

    if (message_valid && !(checking && !rst)) shown_known = 1'b0;

    // Body reads through the port, a word a cycle, answered two cycles after the index.
    // They run through the resets between scenarios, which must leave the shown page alone.
    if (power_on) power_on_cycles = 0;
    else if (power_on_cycles < 3) power_on_cycles++;
    if (power_on_cycles >= 3 && read_known[1]) begin
      check(body_word == read_expected[1], $sformatf("body word read through the port %08h, model %08h", body_word,
                                                      read_expected[1]));
    end
    read_expected[1] = read_expected[0];
    read_known[1] = read_known[0];
    for (int n = 0; n < 4; n++) begin
      int b;
      b = 4 * int'(body_index) + n;
      read_expected[0][31 - 8 * n -: 8] = (b < BODY_BYTES) ? shown_expected[b] : 8'h00;
    end
    read_known[0] = shown_known;
    body_index <= body_index + 4'd1;
  end

  // Driver, on the falling edge
  int unsigned noise = 32'h2545_F491;

  function automatic int unsigned next_noise();
    noise ^= noise << 13;
    noise ^= noise >> 17;
    noise ^= noise << 5;
    return noise;
  endfunction

  task automatic pulse_break();
    stream_break = 1'b1;
    @(negedge clk);
    stream_break = 1'b0;
  endtask

  // The fail flag and stamp are valid with the first beat only, so they carry their
  // opposite and noise on the other beats.
  task automatic send_codeword(input int item);
    if (cw_break[item] == 1) begin
      repeat (2) @(negedge clk);
      pulse_break();
      repeat (2) @(negedge clk);
    end
    for (int b = 0; b < DATA_BEATS; b++) begin
      in_valid = 1'b1;
      in_first = b == 0;
      in_last = b == DATA_BEATS - 1;
      in_data = cw_beats[item * DATA_BEATS + b];
      in_fail = (b == 0) ? cw_fail[item] : !cw_fail[item];
      in_stamp = (b == 0) ? cw_stamp[item] : {next_noise(), next_noise()};
      stream_break = b == 0 && cw_break[item] == 2;
      @(negedge clk);
    end
    in_valid = 1'b0;
    in_first = 1'b0;
    in_last = 1'b0;
    stream_break = 1'b0;
  endtask

  task automatic run_scenario();
    frames_seen = 0;
    captures_seen = 0;
    capture_open = 1'b0;
    giants_seen = 0;
    oam_seen = 0;
    messages_seen = 0;
    spoils_seen = 0;
    indicator_due = 1'b0;
    indicator_any = 1'b0;

    limit = cycle + 64'(cw_tx.size()) * 300 + 64'(DRAIN_CYCLES) * 4;

    // The first codeword starts in the first cycle after reset.
    checking = 1'b1;
    rst = 1'b0;
    foreach (cw_tx[item]) begin
      int gap;
      send_codeword(item);
      gap = CW_BEATS - DATA_BEATS;
      if (next_noise() % 4 == 0) gap += int'(next_noise() % 100);
      repeat (gap) @(negedge clk);
    end
    if (end_break) pulse_break();
    repeat (DRAIN_CYCLES) @(negedge clk);

    check(frames_seen == frame_tx.size() && captures_seen == frame_tx.size(),
          $sformatf("%0d frame records and %0d captures, model %0d frames", frames_seen, captures_seen,
                    frame_tx.size()));
    check(giants_seen == giant_tx.size(), $sformatf("%0d oversize notices, model %0d", giants_seen, giant_tx.size()));
    check(oam_seen == oam_tx.size(), $sformatf("%0d OAM blocks, model %0d", oam_seen, oam_tx.size()));
    check(messages_seen == message_count.size(), $sformatf("%0d messages, model %0d", messages_seen,
                                                           message_count.size()));
    check(spoils_seen == spoil_tx.size(), $sformatf("%0d codeword counts, model %0d", spoils_seen, spoil_tx.size()));
    $display("%s: %0d codewords, %0d frames, %0d oversize, %0d messages%0s", scenario, cw_tx.size(), frames_seen,
             giants_seen, messages_seen, cut_beats != 0 ? $sformatf(", then a reset after %0d beats", cut_beats) : "");

    // A reset in the middle of one more codeword loses the frame and message still
    // open, which the next scenario would show as records the model does not have.
    checking = 1'b0;
    for (int b = 0; b < cut_beats; b++) begin
      in_valid = 1'b1;
      in_first = b == 0;
      in_data = cut_data[b];
      in_fail = 1'b0;
      @(negedge clk);
    end
    in_valid = 1'b0;
    in_first = 1'b0;
    rst = 1'b1;
    repeat (3) @(negedge clk);
  endtask

  initial begin
    string path;
    int fd;
    int status;
    if (!$value$plusargs("vectors=%s", path)) path = "blocks.vec";
    fd = $fopen(path, "r");
    if (fd == 0) begin
      check(1'b0, $sformatf("cannot open vector file %s", path));
      finish();
    end

    repeat (2) @(negedge clk);
    power_on = 1'b0;
    repeat (2) @(negedge clk);
    forever begin
      status = read_scenario(fd);
      if (status <= 0) break;
      run_scenario();
    end
    $fclose(fd);
    finish();
  end

  // Time-out
  longint unsigned cycle = 0;
  longint unsigned limit = 64'd100_000;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > limit) begin
      check(1'b0, $sformatf("time-out at cycle %0d", cycle));
      finish();
    end
  end

endmodule
