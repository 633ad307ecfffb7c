`timescale 1ns / 1ps
// Unit testbench of oam_reassembly against the message rules, with the counters of closed messages
module tb_oam_reassembly;
  import pcs_pkg::*;

  localparam int CODEWORD_CYCLES = 108;
  localparam int BLOCK_CYCLE = 10;
  localparam int ALONE_CYCLE = 60;
  localparam int BODY_BYTES = 60;
  localparam int STATUS_OK = 0;
  localparam int STATUS_CRC = 1;
  localparam int STATUS_SEQUENCE = 2;
  localparam int NO_BREAK = 1000;
  localparam int ALONE = 999;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic power_on = 1'b1;

  always #5.333 clk = !clk;

  // Design
  logic        oam_valid = 1'b0;
  logic        oam_failed = 1'b0;
  logic [7:0]  oam_indicator = '0;
  logic        oam_fragment_valid = 1'b0;
  logic        oam_fragment_first = 1'b0;
  logic        oam_fragment_last = 1'b0;
  logic [3:0]  oam_sequence = '0;
  logic [47:0] oam_payload = '0;
  logic        stream_break = 1'b0;
  logic        snapshot_taken;

  logic        message_valid;
  logic [7:0]  message_type;
  logic [7:0]  message_length;
  logic [1:0]  message_status;
  logic [3:0]  body_index = '0;
  logic        oam_next = 1'b0;
  logic [16:0] fire_stamp;
  logic        settings_busy, match_fire, threshold_fire;
  logic [31:0] body_word;
  logic        indicator_sample;
  logic [7:0]  indicator_last, indicator_min, indicator_max;
  logic        indicator_seen;

  oam_reassembly dut (
    .clk, .rst, .rst_power_on(power_on),
    .oam_valid, .oam_failed, .oam_indicator, .oam_fragment_valid, .oam_fragment_first, .oam_fragment_last,
    .oam_next, .oam_sequence, .oam_payload, .oam_stamp(17'd0), .stream_break, .snapshot(snapshot_taken),
    .message_valid, .message_type, .message_length, .message_status, .body_index({2'b00, body_index}), .body_word,
    .settings_write(1'b0), .settings_word(4'd0), .settings_data(18'd0), .settings_load(1'b0), .settings_busy,
    .match_fire, .threshold_fire, .fire_stamp,
    .indicator_sample, .indicator_last, .indicator_min, .indicator_max, .indicator_seen
  );

  // Counters 20 to 22 count closed messages by status, as in the slice
  logic        snapshot = 1'b0;
  logic        counters_busy;
  logic [4:0]  counter_select = '0;
  logic [63:0] counter_value;

  slice_counters u_counters (
    .clk, .rst_power_on(power_on),
    .count_codeword(1'b0), .count_corrected(1'b0), .count_failed(1'b0), .count_symbols(5'd0),
    .count_dropped(1'b0), .count_marker_missed(1'b0), .count_acquired(1'b0), .count_lock_loss(1'b0),
    .count_verify_miss(1'b0), .count_fail_limit(1'b0), .count_clock_loss(1'b0), .count_good_frame(1'b0),
    .count_good_bytes(11'd0), .count_bad_frame(1'b0), .count_frame_status(6'd0),
    .count_message_status(message_valid ? 3'(1 << message_status) : 3'd0),
    .count_indicator_sum(8'd0), .count_indicator_sample(1'b0), .count_log_dropped(1'b0),
    .count_capture_frame(1'b0), .count_match(1'b0), .count_threshold(1'b0),
    .snapshot, .clear(1'b0), .snapshot_taken, .busy(counters_busy),
    .counter_select, .counter_value
  );

  // Checks
  bit spoil;
  `include "unit_checks.svh"

  //--------------------------------------------------------------------------------------------
  // Stimulus: one OAM block per codeword slot, at cycle BLOCK_CYCLE of the slot, and a break at
  // an offset from it or on its own in the middle of the slot

  typedef logic [7:0] bytes_t [$];

  typedef struct {
    bit          failed;
    bit          fragment;
    bit          first;
    bit          last;
    logic [3:0]  sequence_number;
    logic [47:0] payload;
    int          break_offset;
  } slot_t;

  slot_t slots [$];

  function automatic logic [15:0] crc16(bytes_t data, int count);
    logic [15:0] crc = 16'hFFFF;
    for (int i = 0; i < count; i++) begin
      crc ^= {data[i], 8'h00};
      for (int b = 0; b < 8; b++) crc = crc[15] ? {crc[14:0], 1'b0} ^ 16'h1021 : {crc[14:0], 1'b0};
    end
    return crc;
  endfunction

  // Type, length byte, body and CRC. A length past 60 is sent as a transmitter that ignores the
  // limit would send it.
  function automatic bytes_t message_bytes(logic [7:0] kind, int length, bit bad_crc);
    bytes_t data;
    logic [15:0] crc;
    data.push_back(kind);
    data.push_back(8'(length));
    for (int i = 0; i < length; i++) data.push_back(8'($urandom));
    crc = crc16(data, data.size()) ^ (bad_crc ? 16'h0010 : 16'h0000);
    data.push_back(crc[15:8]);
    data.push_back(crc[7:0]);
    return data;
  endfunction

  function automatic slot_t idle_slot(int break_offset = NO_BREAK);
    slot_t slot;
    slot.failed = 0;
    slot.fragment = 0;
    slot.first = 0;
    slot.last = 0;
    slot.sequence_number = 4'($urandom);
    slot.payload = {$urandom, 16'($urandom)};
    slot.break_offset = break_offset;
    return slot;
  endfunction

  // One message as fragments. `sent` limits the fragments sent (the last of them carries last
  // unless open is set), `skip_at` sends fragment k with the sequence one too far, `fail_at` puts
  // fragment k into a failed codeword, `break_at` places a break `break_offset` cycles from
  // fragment k, and `idle_between` puts blocks without a fragment between the fragments.
  task automatic add_message(logic [7:0] kind, int length, int sent = -1, bit bad_crc = 0, int skip_at = -1,
                             int fail_at = -1, int break_at = -1, int break_offset = 0, bit open = 0,
                             int idle_between = 0);
    bytes_t data = message_bytes(kind, length, bad_crc);
    int count = (data.size() + 5) / 6;
    logic [3:0] sequence_number = 4'($urandom);
    if (sent < 0) sent = count;
    for (int k = 0; k < sent; k++) begin
      slot_t slot = idle_slot();
      for (int i = 0; i < 6; i++) slot.payload[47 - 8 * i -: 8] = 6 * k + i < data.size() ? data[6 * k + i] : 8'h00;
      slot.fragment = 1;
      slot.first = k == 0;
      slot.last = k == sent - 1 && !open;
      slot.sequence_number = sequence_number + 4'(k) + (k == skip_at ? 4'd1 : 4'd0);
      slot.failed = k == fail_at;
      if (k == break_at) slot.break_offset = break_offset;
      slots.push_back(slot);
      for (int i = 0; i < idle_between && k < sent - 1; i++) slots.push_back(idle_slot());
    end
  endtask

  //--------------------------------------------------------------------------------------------
  // Reference, from the message rules

  // A closed message, expected with the cycle of the break that closed it, or reported with the
  // cycle it was seen and the body words read
  typedef struct {
    logic [7:0] kind;
    logic [7:0] length;
    int         status;
    logic [7:0] body [BODY_BYTES];
    longint     cycle;
    bit [14:0]  words_read;
  } message_t;

  message_t   expected [$];
  longint     taken_cycle = -100;
  int         breaks_after_take = 0;
  bit         open_message;
  bytes_t     received;
  int         fragments;
  logic [3:0] next_sequence;

  function automatic void close_message(int status, longint break_cycle = -1);
    message_t message;
    message.kind = received[0];
    message.length = received[1];
    foreach (message.body[b]) message.body[b] = b < message.length && 2 + b < received.size() ? received[2 + b] : 8'h00;
    message.status = status;
    message.cycle = break_cycle;
    expected.push_back(message);
    open_message = 0;
  endfunction

  function automatic void reference_block(slot_t slot);
    if (slot.failed || !slot.fragment) return;
    if (slot.first) begin
      if (open_message) close_message(STATUS_SEQUENCE);
      open_message = 1;
      received.delete();
      fragments = 0;
    end else if (!open_message) begin
      return;
    end else if (slot.sequence_number != next_sequence) begin
      close_message(STATUS_SEQUENCE);
      return;
    end
    for (int i = 0; i < 6; i++) received.push_back(slot.payload[47 - 8 * i -: 8]);
    fragments++;
    taken_cycle = cycle + 1;
    next_sequence = slot.sequence_number + 4'd1;
    if (slot.last) begin
      int length = received[1];
      int status = STATUS_CRC;
      if (length <= 60 && fragments == (length + 4 + 5) / 6
          && crc16(received, length + 2) == {received[length + 2], received[length + 3]})
        status = STATUS_OK;
      close_message(status);
    end
  endfunction

  function automatic void reference_break(longint at);
    if (!open_message) return;
    if (at - taken_cycle <= 2) breaks_after_take++;
    close_message(STATUS_SEQUENCE, at);
  endfunction

  //--------------------------------------------------------------------------------------------
  // Messages as the unit reports them. The body is read through body_index in every cycle, and a
  // word counts for a message when no other message closed from the cycle its index was taken to
  // the cycle its word came back.

  message_t reported [$];
  longint  cycle = 0;
  int      closes = 0;
  logic [3:0] index_taken [2];
  int      closes_at_take [2];

  always @(posedge clk) begin
    cycle++;
    if (!rst && message_valid) begin
      message_t message;
      message.kind = message_type;
      message.length = message_length;
      message.status = message_status;
      message.words_read = '0;
      message.cycle = cycle;
      reported.push_back(message);
      closes++;
    end

    if (closes > 0 && closes_at_take[1] == closes && !message_valid && index_taken[1] < 4'd15) begin
      message_t latest;
      latest = reported[closes - 1];
      for (int n = 0; n < 4; n++) latest.body[4 * int'(index_taken[1]) + n] = body_word[31 - 8 * n -: 8];
      latest.words_read[index_taken[1]] = 1'b1;
      reported[closes - 1] = latest;
    end
    index_taken[1] = index_taken[0];
    closes_at_take[1] = message_valid ? -1 : closes_at_take[0];
    index_taken[0] = body_index;
    closes_at_take[0] = message_valid ? -1 : closes;
    body_index <= body_index + 4'd1;
  end

  //--------------------------------------------------------------------------------------------
  // Driver, inputs change at the falling edge

  task automatic play();
    while (slots.size() > 0) begin
      slot_t slot = slots.pop_front();
      for (int c = 0; c < CODEWORD_CYCLES; c++) begin
        @(negedge clk);
        oam_valid = c == BLOCK_CYCLE;
        oam_next = c == BLOCK_CYCLE - 1;
        oam_failed = slot.failed;
        oam_fragment_valid = slot.fragment;
        oam_fragment_first = slot.first;
        oam_fragment_last = slot.last;
        oam_sequence = slot.sequence_number;
        oam_payload = slot.payload;
        oam_indicator = 8'($urandom);
        stream_break = slot.break_offset == ALONE ? c == ALONE_CYCLE : c == BLOCK_CYCLE + slot.break_offset;
        // A break in the cycle of a block counts after the block
        if (slot.break_offset < 0 && stream_break) reference_break(cycle + 1);
        if (oam_valid) reference_block(slot);
        if (slot.break_offset >= 0 && stream_break) reference_break(cycle + 1);
      end
    end
    @(negedge clk);
    stream_break = 1'b0;
    oam_valid = 1'b0;
    oam_next = 1'b0;
  endtask

  //--------------------------------------------------------------------------------------------
  // Comparison

  int counted [3];

  task automatic compare(string name);
    int wrong = 0;
    int bodies = 0;
    int late = 0;
    int latencies [4] = '{0, 0, 0, 0};
    repeat (100) @(posedge clk);
    check({name, ": messages closed"}, reported.size() == expected.size(),
          $sformatf("%0d reported, %0d expected", reported.size(), expected.size()));
    for (int i = 0; i < reported.size() && i < expected.size(); i++) begin
      message_t want = expected[i];
      message_t got = reported[i];
      bit same;
      string body = "not read";
      if (spoil && want.length > 60) want.status = STATUS_OK;
      same = got.kind == want.kind && got.length == want.length && got.status == want.status;
      if (got.words_read == '1) begin
        bodies++;
        body = "same";
        foreach (want.body[b]) if (got.body[b] !== want.body[b] && body == "same") body = $sformatf("differs from byte %0d", b);
        if (body != "same") same = 0;
      end
      if (want.cycle >= 0) begin
        int latency = int'(got.cycle - 1 - want.cycle);
        if (latency > 3 || latency < 0) late++;
        else latencies[latency]++;
      end
      if (!same) begin
        wrong++;
        if (wrong < 6)
          $display("%s message %0d: type %h length %0d status %0d, expected type %h length %0d status %0d, body %s",
                   name, i, got.kind, got.length, got.status, want.kind, want.length, want.status, body);
      end
    end
    check({name, ": type, length, status and body of every message"}, wrong == 0,
          $sformatf("%0d of %0d differ", wrong, reported.size()));
    check({name, ": every break closes its message within 3 cycles"}, late == 0, $sformatf("%0d late", late));
    foreach (expected[i]) counted[expected[i].status]++;
    $display("%s: %0d messages, %0d bodies read whole, breaks closing one after 0 to 3 cycles: %0d %0d %0d %0d", name,
             reported.size(), bodies, latencies[0], latencies[1], latencies[2], latencies[3]);
  endtask

  task automatic clear_records();
    repeat (20) @(posedge clk);
    expected.delete();
    reported.delete();
    closes = 0;
  endtask

  // Counters 20 to 22 after a snapshot, read low and high word through the select
  task automatic read_counter(int index, output logic [63:0] value);
    counter_select = 5'(index);
    repeat (12) @(posedge clk);
    value = counter_value;
  endtask

  //--------------------------------------------------------------------------------------------
  // Tests

  int long_lengths [7] = '{61, 62, 63, 64, 100, 200, 255};

  initial begin
    spoil = $test$plusargs("spoil");
    repeat (8) @(negedge clk);
    power_on = 1'b0;
    rst = 1'b0;
    repeat (200) @(negedge clk);

    // Messages of every length that fits, their CRC and fragment count rules
    for (int length = 0; length <= 60; length += (length < 14 ? 1 : 7)) add_message(8'(length + 1), length);
    add_message(8'h21, 60);
    add_message(8'h22, 10, -1, 1);
    add_message(8'h23, 10, 2);
    add_message(8'h24, 10, 4);
    add_message(8'h25, 30, -1, 0, 2);
    add_message(8'h26, 30, -1, 0, -1, 3);
    add_message(8'h27, 30, -1, 0, -1, -1, -1, 0, 0, 2);
    add_message(8'h28, 20, 2, 0, -1, -1, -1, 0, 1);
    add_message(8'h29, 20);
    slots.push_back(idle_slot());
    play();
    compare("message rules");

    // Lengths past 60, with all 11 fragments and last on the 11th, with 12 and with 17 fragments,
    // and with no last fragment
    clear_records();
    foreach (long_lengths[i]) add_message(8'h40 + 8'(i), long_lengths[i], 11);
    add_message(8'h50, 63, 12);
    add_message(8'h51, 100, 17);
    add_message(8'h52, 61, 11, 0, -1, -1, -1, 0, 1);
    add_message(8'h53, 20);
    play();
    compare("over 60 bytes");

    // A break at every offset from -3 to +4 cycles from a fragment in the middle of a message, the
    // first one and the 11th of an over-length message, and after a last fragment
    clear_records();
    for (int offset = -3; offset <= 4; offset++) begin
      add_message(8'h60, 40, -1, 0, -1, -1, 3, offset);
      add_message(8'h61, 40, -1, 0, -1, -1, 0, offset);
      add_message(8'h62, 90, 11, 0, -1, -1, 10, offset, 1);
      add_message(8'h63, 12, -1, 0, -1, -1, 2, offset);
      slots.push_back(idle_slot(ALONE));
      add_message(8'h64, 12, -1, 0, -1, -1, 1, offset);
      add_message(8'h65, 40, -1, 0, -1, 3, 3, offset);
      slots.push_back(idle_slot(offset));
    end
    add_message(8'h66, 50, 4, 0, -1, -1, -1, 0, 1);
    slots.push_back(idle_slot(ALONE));
    slots.push_back(idle_slot(ALONE));
    play();
    compare("breaks next to a fragment");
    check("breaks within two cycles after a fragment was taken", breaks_after_take > 0,
          $sformatf("%0d", breaks_after_take));
    $display("%0d breaks came within two cycles after a fragment was taken", breaks_after_take);

    // Random traffic of all of these
    begin
      clear_records();
      for (int i = 0; i < 300; i++) begin
        int kind, length, count;
        kind = $urandom_range(9);
        length = kind == 9 ? $urandom_range(61, 255) : $urandom_range(60);
        count = (length + 4 + 5) / 6;
        add_message(8'($urandom), length, kind == 9 ? $urandom_range(9, 13) : ($urandom_range(7) == 0 ? $urandom_range(1, 12) : -1),
                    $urandom_range(9) == 0, $urandom_range(11) == 0 ? $urandom_range(count) : -1,
                    $urandom_range(11) == 0 ? $urandom_range(count) : -1,
                    $urandom_range(5) == 0 ? $urandom_range(count) : -1, $urandom_range(7) - 3,
                    $urandom_range(15) == 0, $urandom_range(3) == 0 ? $urandom_range(2) : 0);
        if ($urandom_range(7) == 0) slots.push_back(idle_slot($urandom_range(1) == 0 ? ALONE : $urandom_range(7) - 3));
      end
      slots.push_back(idle_slot(ALONE));
      play();
      compare("random traffic");
    end

    // Counters 20 to 22 through a snapshot, every message since power-on
    @(negedge clk);
    snapshot = 1'b1;
    @(negedge clk);
    snapshot = 1'b0;
    repeat (4) @(negedge clk);
    wait (!counters_busy);
    begin
      logic [63:0] value [3];
      for (int s = 0; s < 3; s++) read_counter(20 + s, value[s]);
      check("counters 20 to 22 count the messages closed ok, crc and sequence",
            value[0] == 64'(counted[0]) && value[1] == 64'(counted[1]) && value[2] == 64'(counted[2]),
            $sformatf("%0d %0d %0d, expected %0d %0d %0d", value[0], value[1], value[2], counted[0], counted[1], counted[2]));
    end

    $display("oam_reassembly: %0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #200ms;
    $display("FAIL time-out");
    $display("oam_reassembly: %0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
