`timescale 1ns / 1ps
// Unit testbench of the OAM match and indicator threshold of oam_reassembly
module tb_oam_trigger;

  localparam int CODEWORD_CYCLES = 108;
  localparam int BLOCK_CYCLE = 10;
  localparam int BREAK_CYCLE = 60;
  localparam int STATUS_OK = 0;
  localparam int STATUS_CRC = 1;
  localparam int STATUS_SEQUENCE = 2;
  localparam int REGION_BODY = 0;
  localparam int REGION_STAGED = 1;
  localparam int REGION_ACTIVE = 2;
  localparam int THRESHOLD_WORD = 12;
  localparam int LOAD_LIMIT = 42;
  localparam int WRITE_LIMIT = 9;
  localparam int INDEX_HOLD = 8;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic power_on = 1'b1;

  always #5.333 clk = !clk;

  // Design
  logic        oam_valid = 1'b0;
  logic        oam_next = 1'b0;
  logic        oam_failed = 1'b0;
  logic [7:0]  oam_indicator = '0;
  logic        oam_fragment_valid = 1'b0;
  logic        oam_fragment_first = 1'b0;
  logic        oam_fragment_last = 1'b0;
  logic [3:0]  oam_sequence = '0;
  logic [47:0] oam_payload = '0;
  logic [16:0] oam_stamp = '0;
  logic        stream_break = 1'b0;

  logic        message_valid;
  logic [7:0]  message_type;
  logic [7:0]  message_length;
  logic [1:0]  message_status;
  logic [5:0]  body_index = '0;
  logic [31:0] body_word;

  logic        settings_write = 1'b0;
  logic [3:0]  settings_word = '0;
  logic [17:0] settings_data = '0;
  logic        settings_load = 1'b0;
  logic        settings_busy;
  logic        match_fire;
  logic        threshold_fire;
  logic [16:0] fire_stamp;

  logic        indicator_sample;
  logic [7:0]  indicator_last, indicator_min, indicator_max;
  logic        indicator_seen;

  oam_reassembly dut (
    .clk, .rst, .rst_power_on(power_on),
    .oam_valid, .oam_next, .oam_failed, .oam_indicator, .oam_fragment_valid, .oam_fragment_first,
    .oam_fragment_last, .oam_sequence, .oam_payload, .oam_stamp, .stream_break, .snapshot(1'b0),
    .message_valid, .message_type, .message_length, .message_status, .body_index, .body_word,
    .settings_write, .settings_word, .settings_data, .settings_load, .settings_busy,
    .match_fire, .threshold_fire, .fire_stamp,
    .indicator_sample, .indicator_last, .indicator_min, .indicator_max, .indicator_seen
  );

  `include "unit_checks.svh"

  string plant;

  // A cycle is named by the rising edge that samples it: an input driven after edge n is in
  // cycle n + 1, and an output seen at edge n was in cycle n
  longint now = 0;

  //--------------------------------------------------------------------------------------------
  // Reference settings and messages

  typedef logic [7:0] bytes_t [$];

  logic [17:0] staged [13];
  logic [17:0] active [13];

  function automatic logic [7:0] value_of(int k);
    return active[k][7:0];
  endfunction

  function automatic logic [7:0] mask_of(int k);
    return active[k][15:8];
  endfunction

  function automatic logic [15:0] crc16(bytes_t data, int count);
    logic [15:0] crc = 16'hFFFF;
    for (int i = 0; i < count; i++) begin
      crc ^= {data[i], 8'h00};
      for (int b = 0; b < 8; b++) crc = crc[15] ? {crc[14:0], 1'b0} ^ 16'h1021 : {crc[14:0], 1'b0};
    end
    return crc;
  endfunction

  // A closed message as the rules give it, with what the match decides
  typedef struct {
    logic [7:0] kind;
    logic [7:0] length;
    int         status;
    bit         match;
    logic [16:0] stamp;
  } close_t;

  typedef struct {
    longint      cycle;
    logic [16:0] stamp;
  } fire_t;

  close_t closes_expected [$];
  fire_t  matches_expected [$];
  fire_t  thresholds_expected [$];

  bit          open_message;
  bit          message_void;
  bytes_t      received;
  int          fragments;
  bit [1:0]    taken;
  logic [3:0]  next_sequence;
  logic [16:0] last_stamp;

  int          run_length;
  bit          excursion_fired;
  bit          loading;
  longint      load_cycle = -1000;

  int          matches_decided = 0;
  int          thresholds_decided = 0;

  // A byte that never arrived is taken as equal here, so only the taken rule keeps it from
  // matching, as in the failure that the rule exists for
  function automatic bit head_matches(int status);
    int length = received[1];
    if (message_void) return 0;
    if (status != STATUS_OK && !active[THRESHOLD_WORD][17]) return 0;
    for (int k = 0; k < 12; k++) begin
      logic [7:0] head_byte = k < received.size() ? received[k] : value_of(k);
      if (mask_of(k) == 8'h00) continue;
      if (!taken[k < 6 ? 0 : 1]) return 0;
      if (k >= length + 2) return 0;
      if (((head_byte ^ value_of(k)) & mask_of(k)) != 8'h00) return 0;
    end
    return 1;
  endfunction

  function automatic void close_message(int status);
    close_t message;
    message.kind = received[0];
    message.length = received[1];
    message.status = status;
    message.match = head_matches(status);
    message.stamp = last_stamp ^ (plant == "stamp" ? 17'd1 : 17'd0);
    closes_expected.push_back(message);
    open_message = 0;
  endfunction

  function automatic void reference_block(bit failed, bit fragment, bit first, bit last, logic [3:0] sequence_number,
                                          logic [47:0] payload, logic [7:0] indicator, logic [16:0] stamp,
                                          longint at);
    if (failed) return;

    // Indicator sample, not counted while a load runs
    if (!loading && active[THRESHOLD_WORD][15:8] != 8'd0) begin
      bit beyond = active[THRESHOLD_WORD][16] ? indicator > active[THRESHOLD_WORD][7:0]
                                               : indicator < active[THRESHOLD_WORD][7:0];
      if (!beyond) begin
        run_length = 0;
        excursion_fired = 0;
      end else begin
        if (run_length < 255) run_length++;
        if (run_length == int'(active[THRESHOLD_WORD][15:8]) && !excursion_fired) begin
          fire_t fire;
          fire.cycle = at + 2;
          fire.stamp = stamp;
          thresholds_expected.push_back(fire);
          thresholds_decided++;
          excursion_fired = 1;
        end
      end
    end

    // Fragment
    if (!fragment) return;
    if (first) begin
      if (open_message) close_message(STATUS_SEQUENCE);
      open_message = 1;
      message_void = loading;
      received.delete();
      fragments = 0;
      taken = 2'b00;
    end else if (!open_message) begin
      return;
    end else if (sequence_number != next_sequence) begin
      close_message(STATUS_SEQUENCE);
      return;
    end
    for (int i = 0; i < 6; i++) received.push_back(payload[47 - 8 * i -: 8]);
    if (fragments < 2) taken[fragments] = 1'b1;
    fragments++;
    last_stamp = stamp;
    next_sequence = sequence_number + 4'd1;
    if (loading) message_void = 1;
    if (last) begin
      int length = received[1];
      int status = STATUS_CRC;
      if (length <= 60 && fragments == (length + 4 + 5) / 6
          && crc16(received, length + 2) == {received[length + 2], received[length + 3]})
        status = STATUS_OK;
      close_message(status);
    end
  endfunction

  // A stream break closes the open message and ends the run and the excursion without a fire
  function automatic void reference_break();
    if (open_message) close_message(STATUS_SEQUENCE);
    run_length = 0;
    excursion_fired = 0;
  endfunction

  function automatic void reference_load(longint at);
    active = staged;
    loading = 1;
    load_cycle = at;
    message_void |= open_message;
    run_length = 0;
    excursion_fired = 0;
  endfunction

  // A core reset restarts the open message, the run and the excursion
  function automatic void reference_reset();
    open_message = 0;
    run_length = 0;
    excursion_fired = 0;
  endfunction

  //--------------------------------------------------------------------------------------------
  // Codeword slots: one OAM block each at BLOCK_CYCLE, oam_next the cycle before, and a break
  // in the middle of the slot when asked. Idle slots fill the time between queued ones.

  typedef struct {
    bit          failed;
    bit          fragment;
    bit          first;
    bit          last;
    logic [3:0]  sequence_number;
    logic [47:0] payload;
    logic [7:0]  indicator;
    bit          break_after;
  } slot_t;

  slot_t   slots [$];
  int      phase = 0;
  longint  slots_played = 0;
  logic [7:0] idle_indicator = 8'd128;
  bit      idle_failed = 0;
  longint  blocks_in_load = 0;
  longint  blocks_in_reset = 0;

  function automatic slot_t idle_slot(logic [7:0] indicator);
    slot_t slot;
    slot.failed = 0;
    slot.fragment = 0;
    slot.first = 0;
    slot.last = 0;
    slot.sequence_number = 4'($urandom);
    slot.payload = {$urandom, 16'($urandom)};
    slot.indicator = indicator;
    slot.break_after = 0;
    return slot;
  endfunction

  function automatic void add_samples(bytes_t values, bit failed = 0);
    foreach (values[i]) begin
      slot_t slot = idle_slot(values[i]);
      slot.failed = failed;
      slots.push_back(slot);
    end
  endfunction

  // The break's own codeword is failed, so only the break can end a run
  function automatic void add_break();
    slot_t slot = idle_slot(idle_indicator);
    slot.failed = 1;
    slot.break_after = 1;
    slots.push_back(slot);
  endfunction

  // A message as its fragments, with the head given. `fail_at` puts fragment k into a failed
  // codeword, `skip_at` sends it with the sequence one too far, `sent` limits the fragments.
  function automatic void add_message(bytes_t head, int length, bit bad_crc = 0, int fail_at = -1,
                                      int skip_at = -1, int sent = -1, int idle_between = 0);
    bytes_t data;
    logic [15:0] crc;
    logic [3:0] sequence_number = 4'($urandom);
    int count;
    data.push_back(head.size() > 0 ? head[0] : 8'($urandom));
    data.push_back(8'(length));
    for (int i = 0; i < length; i++) data.push_back(2 + i < head.size() ? head[2 + i] : 8'($urandom));
    crc = crc16(data, data.size()) ^ (bad_crc ? 16'h0100 : 16'h0000);
    data.push_back(crc[15:8]);
    data.push_back(crc[7:0]);
    count = (data.size() + 5) / 6;
    if (sent < 0) sent = count;
    for (int k = 0; k < sent; k++) begin
      slot_t slot = idle_slot(idle_indicator);
      for (int i = 0; i < 6; i++) slot.payload[47 - 8 * i -: 8] = 6 * k + i < data.size() ? data[6 * k + i] : 8'($urandom);
      slot.fragment = 1;
      slot.first = k == 0;
      slot.last = k == sent - 1;
      slot.sequence_number = sequence_number + 4'(k) + (k == skip_at ? 4'd1 : 4'd0);
      slot.failed = k == fail_at;
      slots.push_back(slot);
      for (int i = 0; i < idle_between && k < sent - 1; i++) slots.push_back(idle_slot(idle_indicator));
    end
  endfunction

  initial begin
    wait (!power_on);
    forever begin
      slot_t slot;
      automatic logic [16:0] stamp = 17'($urandom);
      if (slots.size() > 0) begin
        slot = slots.pop_front();
      end else begin
        slot = idle_slot(idle_indicator);
        slot.failed = idle_failed;
      end
      for (int c = 0; c < CODEWORD_CYCLES; c++) begin
        @(negedge clk);
        phase = c;
        oam_next = c == BLOCK_CYCLE - 1 && !rst;
        oam_valid = c == BLOCK_CYCLE && !rst;
        stream_break = slot.break_after && c == BREAK_CYCLE && !rst;
        if (c == BLOCK_CYCLE) begin
          oam_failed = slot.failed;
          oam_fragment_valid = slot.fragment;
          oam_fragment_first = slot.first;
          oam_fragment_last = slot.last;
          oam_sequence = slot.sequence_number;
          oam_payload = slot.payload;
          oam_indicator = slot.indicator;
          oam_stamp = stamp;
          if (rst) blocks_in_reset++;
          else begin
            if (loading) blocks_in_load++;
            reference_block(slot.failed, slot.fragment, slot.first, slot.last, slot.sequence_number, slot.payload,
                            slot.indicator, stamp, now + 1);
          end
        end else begin
          // Fields are valid with oam_valid only, the stamp is held to the next block
          oam_failed = 1'($urandom);
          oam_fragment_valid = 1'($urandom);
          oam_fragment_first = 1'($urandom);
          oam_fragment_last = 1'($urandom);
          oam_sequence = 4'($urandom);
          oam_payload = {$urandom, 16'($urandom)};
          oam_indicator = 8'($urandom);
        end
        if (stream_break) reference_break();
      end
      slots_played++;
    end
  end

  task automatic play();
    while (slots.size() > 0) @(negedge clk);
    while (phase != CODEWORD_CYCLES - 1) @(negedge clk);
    @(negedge clk);
  endtask

  task automatic at_phase(int target);
    do @(negedge clk); while (phase != target);
  endtask

  //--------------------------------------------------------------------------------------------
  // Monitor: fires against the reference, settings_busy around each load

  longint reset_fall = -1;

  longint write_cycle = -1000;
  int     match_fires = 0;
  int     fires_in_load_cycle [2] = '{0, 0};
  int     threshold_fires = 0;
  int     meetings = 0;
  int     closes_seen = 0;
  bit     match_previous = 0;
  bit     busy_previous = 0;
  longint busy_since = -1;
  longint longest_load = 0;

  bit reset_seen = 0;

  always @(posedge clk) begin
    now++;
    if (reset_seen && !rst) reset_fall = now;
    reset_seen = rst;
    if (!rst && !power_on) begin
      // Each close is the next one the rules give, and a match fires in the cycle after it
      if (message_valid) begin
        closes_seen++;
        if (closes_expected.size() == 0) begin
          check("close expected", 0, $sformatf("type %h length %0d status %0d", message_type, message_length, message_status));
        end else begin
          automatic close_t want = closes_expected.pop_front();
          check("close as the rules give it", message_type == want.kind && message_length == want.length
                && int'(message_status) == want.status,
                $sformatf("type %h length %0d status %0d, expected type %h length %0d status %0d", message_type,
                          message_length, message_status, want.kind, want.length, want.status));
          if (want.match) begin
            fire_t fire;
            fire.cycle = now + 1;
            fire.stamp = want.stamp;
            matches_expected.push_back(fire);
            matches_decided++;
          end
        end
      end

      check("never a match and a threshold fire in one cycle", !(match_fire && threshold_fire));

      if (match_fire && now == load_cycle) fires_in_load_cycle[0]++;
      if (threshold_fire && now == load_cycle) fires_in_load_cycle[1]++;
      if (match_fire) begin
        match_fires++;
        if (matches_expected.size() == 0) begin
          check("match fire expected", 0, $sformatf("stamp %05h", fire_stamp));
        end else begin
          automatic fire_t want = matches_expected.pop_front();
          check("match fire in the cycle after its close", want.cycle == now,
                $sformatf("%0d cycles late", now - want.cycle));
          check("match fire with the stamp of its last fragment", fire_stamp == want.stamp,
                $sformatf("%05h, expected %05h", fire_stamp, want.stamp));
        end
      end
      if (matches_expected.size() > 0 && matches_expected[0].cycle < now) begin
        check("match fire not missing", 0, $sformatf("due in cycle %0d", matches_expected[0].cycle));
        void'(matches_expected.pop_front());
      end

      // A threshold fire two cycles after its sample, one more when a match fire took that cycle
      if (threshold_fire) begin
        threshold_fires++;
        if (thresholds_expected.size() == 0) begin
          check("threshold fire expected", 0, $sformatf("stamp %05h", fire_stamp));
        end else begin
          automatic fire_t want = thresholds_expected.pop_front();
          automatic bit delayed = want.cycle + 1 == now && match_previous;
          if (delayed) meetings++;
          check("threshold fire two cycles after its sample", want.cycle == now || delayed,
                $sformatf("%0d cycles from due", now - want.cycle));
          check("threshold fire with the stamp of its N-th sample", fire_stamp == want.stamp,
                $sformatf("%05h, expected %05h", fire_stamp, want.stamp));
        end
      end
      if (thresholds_expected.size() > 0 && thresholds_expected[0].cycle + 1 < now) begin
        check("threshold fire not missing", 0, $sformatf("due in cycle %0d", thresholds_expected[0].cycle));
        void'(thresholds_expected.pop_front());
      end
    end
    match_previous = !rst && match_fire;

    // settings_busy from the cycle after settings_load until the load ends. The reference takes
    // the load window from it, and the length is checked against the limit.
    if (!power_on) begin
      if (load_cycle + 1 == now)
        check("settings_busy in the cycle after settings_load", settings_busy);
      if (settings_busy && !busy_previous) busy_since = now;
      // A staged word is written in the fourth cycle after settings_write and busy falls in the
      // fifth, four cycles later when an OAM block pushes the word out
      if (!settings_busy && busy_previous && !loading && load_cycle < write_cycle && now - write_cycle < 100)
        check("a write ends within 9 cycles", now - 1 - write_cycle <= WRITE_LIMIT,
              $sformatf("busy to cycle %0d after the write", now - 1 - write_cycle));
      if (!settings_busy && busy_previous && loading) begin
        loading = 0;
        if (now - 1 - load_cycle > longest_load) longest_load = now - 1 - load_cycle;
        check("load ends within 42 cycles", now - 1 - load_cycle <= LOAD_LIMIT,
              $sformatf("busy to cycle %0d after the load", now - 1 - load_cycle));
      end
      busy_previous = settings_busy;
    end
  end

  //--------------------------------------------------------------------------------------------
  // Settings port as the register block uses it: an access waits while settings_busy is high
  // or a load was given in the two cycles before

  task automatic wait_idle();
    int waited = 0;
    while ((settings_busy || now + 1 - load_cycle <= 2) && waited < 400) begin
      @(negedge clk);
      waited++;
    end
    check("settings port free", !settings_busy, "busy for 400 cycles");
  endtask

  task automatic write_word(int word, logic [17:0] data);
    wait_idle();
    settings_write = 1'b1;
    settings_word = 4'(word);
    settings_data = data;
    staged[word] = word == THRESHOLD_WORD ? data : {2'b00, data[15:0]};
    @(negedge clk);
    settings_write = 1'b0;
    settings_word = 4'($urandom);
    settings_data = 18'($urandom);
    write_cycle = now;
  endtask

  // The register block changes body_index at most once in 8 cycles
  task automatic read_word(int region, int word, output logic [31:0] value);
    wait_idle();
    body_index = {2'(region), 4'(word)};
    repeat (3) @(negedge clk);
    value = body_word;
    repeat (INDEX_HOLD - 3) @(negedge clk);
  endtask

  task automatic load();
    settings_load = 1'b1;
    reference_load(now + 1);
    @(negedge clk);
    settings_load = 1'b0;
  endtask

  task automatic load_at(int target);
    at_phase(target);
    load();
  endtask

  // Every staged and active word against the reference
  task automatic check_settings(string name, int last_region = REGION_ACTIVE);
    int wrong = 0;
    string first = "";
    logic [31:0] value;
    for (int region = REGION_STAGED; region <= last_region; region++) begin
      for (int word = 0; word <= THRESHOLD_WORD; word++) begin
        logic [17:0] want = region == REGION_STAGED ? staged[word] : active[word];
        read_word(region, word, value);
        if (value !== {14'd0, want}) begin
          if (wrong < 4) first = {first, $sformatf(" region %0d word %0d reads %h, expected %h", region, word, value, want)};
          wrong++;
        end
      end
    end
    check({name, last_region == REGION_ACTIVE ? ": staged and active words read back" : ": staged words read back"},
          wrong == 0, first);
  endtask

  task automatic write_match(bytes_t values, bytes_t masks);
    for (int k = 0; k < 12; k++)
      write_word(k, {2'b00, k < masks.size() ? masks[k] : 8'h00, k < values.size() ? values[k] : 8'($urandom)});
  endtask

  task automatic write_threshold(int level, int run, bit above, bit any_status);
    write_word(THRESHOLD_WORD, {any_status, above, 8'(run), 8'(level)});
  endtask

  // Lets every close and fire come out, then checks that none is left
  task automatic settle(string name);
    $display("%0t %s", $realtime, name);
    play();
    repeat (300) @(negedge clk);
    check({name, ": every close reported"}, closes_expected.size() == 0,
          $sformatf("%0d not reported", closes_expected.size()));
    check({name, ": every fire given"}, matches_expected.size() == 0 && thresholds_expected.size() == 0,
          $sformatf("%0d matches and %0d thresholds left", matches_expected.size(), thresholds_expected.size()));
    closes_expected.delete();
    matches_expected.delete();
    thresholds_expected.delete();
  endtask

  task automatic counted(string name, int matches_before, int match_count, int thresholds_before, int thresholds);
    check({name, ": matches decided"}, matches_decided - matches_before == match_count,
          $sformatf("%0d, expected %0d", matches_decided - matches_before, match_count));
    check({name, ": thresholds decided"}, thresholds_decided - thresholds_before == thresholds,
          $sformatf("%0d, expected %0d", thresholds_decided - thresholds_before, thresholds));
  endtask

  //--------------------------------------------------------------------------------------------
  // Tests

  initial begin
    bytes_t values, masks, head, samples;
    logic [31:0] value;
    int m0, t0;

    if (!$value$plusargs("plant=%s", plant)) plant = "";
    foreach (staged[k]) begin
      staged[k] = '0;
      active[k] = '0;
    end
    repeat (8) @(negedge clk);
    power_on = 1'b0;
    rst = 1'b0;
    repeat (300) @(negedge clk);

    // Power-on clears both copies, and writes reach only the staged one until a load
    check_settings("power-on");
    for (int k = 0; k <= THRESHOLD_WORD; k++) write_word(k, k == THRESHOLD_WORD ? 18'($urandom) : {2'b00, 16'($urandom)});
    check_settings("staged writes", REGION_STAGED);
    load_at(40);
    check_settings("after a load");
    write_word(3, 18'h0_A55A);
    write_word(THRESHOLD_WORD, 18'h2_0000);
    check_settings("staged after the load");
    load_at(40);
    check_settings("second load");

    // Byte compare: type 0x30 exact, body byte 0 upper nibble, body byte 9 bit 0
    values = '{8'h30, 8'h00, 8'hA0, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h01};
    masks  = '{8'hFF, 8'h00, 8'hF0, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h01};
    write_match(values, masks);
    write_threshold(0, 0, 0, 0);
    load_at(40);
    m0 = matches_decided;
    t0 = thresholds_decided;
    head = '{8'h30, 8'h00, 8'hA7, 8'h11, 8'h22, 8'h33, 8'h44, 8'h55, 8'h66, 8'h77, 8'h88, 8'h99};
    add_message(head, 20);
    head[2] = 8'hB7;
    add_message(head, 20);
    head[2] = 8'hAF;
    head[0] = 8'h31;
    add_message(head, 20);
    head[0] = 8'h30;
    head[11] = 8'h98;
    add_message(head, 20);
    head[11] = 8'hFF;
    add_message(head, 20, 1);
    add_message(head, 20, 0, -1, -1, -1, 2);
    settle("byte compare");
    counted("byte compare", m0, 2, t0, 0);

    // Each head byte alone under a full mask, equal and one bit off
    for (int k = 0; k < 12; k++) begin
      values = '{};
      masks = '{};
      for (int j = 0; j < 12; j++) begin
        values.push_back(8'($urandom));
        masks.push_back(j == k ? 8'hFF : 8'h00);
      end
      if (k == 1) values[1] = 8'd30;
      write_match(values, masks);
      load_at(40);
      m0 = matches_decided;
      head = values;
      add_message(head, k == 1 ? 30 : 40);
      head[k] = head[k] ^ 8'(1 << (k % 8));
      add_message(head, k == 1 ? 31 : 40);
      settle($sformatf("head byte %0d", k));
      counted($sformatf("head byte %0d", k), m0, 1, t0, 0);
    end

    // Length rule: a mask on body byte 6 matches only when L > 6, and a one-fragment message
    // of type 0x30 with L = 1 never matches a mask on body byte 6 whatever its padding holds
    values = '{8'h30, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h5C, 8'h00, 8'h00, 8'h00};
    masks  = '{8'hFF, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'hFF, 8'h00, 8'h00, 8'h00};
    write_match(values, masks);
    load_at(40);
    m0 = matches_decided;
    for (int length = 1; length <= 9; length++) begin
      head = '{8'h30, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h5C, 8'h00, 8'h00, 8'h00};
      add_message(head, length);
    end
    settle("length rule");
    counted("length rule", m0, 3, t0, 0);

    // The CRC is never compared: a mask on head byte L + 2 whose value is the CRC's first byte
    for (int length = 2; length <= 6; length += 4) begin
      bytes_t data;
      logic [15:0] crc;
      head = '{8'h30, 8'(length), 8'h21, 8'h22, 8'h23, 8'h24, 8'h25, 8'h26};
      for (int i = 0; i < length + 2; i++) data.push_back(head[i]);
      crc = crc16(data, length + 2);
      values = '{8'h30, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00};
      masks = '{8'hFF, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00};
      values[length + 2] = crc[15:8];
      masks[length + 2] = 8'hFF;
      write_match(values, masks);
      load_at(40);
      m0 = matches_decided;
      add_message(head, length);
      settle($sformatf("CRC past L = %0d", length));
      counted($sformatf("CRC past L = %0d", length), m0, 0, t0, 0);
    end

    // Taken bits under the any-status bit: fragment 1 in a failed codeword with a mask on body
    // byte 5, then the same message with a mask on fragment 0 only, then crc and sequence
    // statuses with and without the any-status bit
    values = '{8'h44, 8'd20, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00};
    masks  = '{8'hFF, 8'hFF, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00};
    head   = '{8'h44, 8'd20, 8'h10, 8'h11, 8'h12, 8'h13, 8'h14, 8'h15, 8'h16, 8'h17, 8'h18, 8'h19};
    values[7] = 8'h15;
    masks[7] = 8'hFF;
    write_match(values, masks);
    write_threshold(0, 0, 0, 1);
    load_at(40);
    m0 = matches_decided;
    add_message(head, 20, 0, 1);
    add_message(head, 20);
    settle("fragment 1 lost under any status");
    counted("fragment 1 lost under any status", m0, 1, t0, 0);
    masks[7] = 8'h00;
    write_match(values, masks);
    load_at(40);
    m0 = matches_decided;
    add_message(head, 20, 0, 1);
    add_message(head, 20, 1);
    add_message(head, 20, 0, -1, 2);
    add_message(head, 20, 0, -1, -1, 2);
    add_samples('{8'd1});
    add_message(head, 20);
    settle("any status");
    counted("any status", m0, 5, t0, 0);
    write_threshold(0, 0, 0, 0);
    load_at(40);
    m0 = matches_decided;
    add_message(head, 20, 0, 1);
    add_message(head, 20, 1);
    add_message(head, 20, 0, -1, 2);
    add_message(head, 20);
    settle("ok only");
    counted("ok only", m0, 1, t0, 0);

    // Loads and messages: a load between fragments voids the message, a message that opens
    // during a load cannot match, and the next message matches again
    m0 = matches_decided;
    add_message(head, 20);
    settle("message before the loads");
    add_message(head, 20);
    while (slots.size() > 2) @(negedge clk);
    load_at(40);
    settle("load in mid-message");
    at_phase(CODEWORD_CYCLES - 4);
    add_message(head, 20);
    load();
    settle("message opening during a load");
    add_message(head, 20);
    settle("message after the loads");
    counted("loads and messages", m0, 2, t0, 0);
    check("an OAM block fell inside a load", blocks_in_load > 0);

    // Accesses given during a load wait for it, and reads after it show the loaded words
    write_word(5, {2'b00, 16'h1234});
    load_at(40);
    write_word(6, {2'b00, 16'h4321});
    read_word(REGION_ACTIVE, 5, value);
    check("a read given during a load returns the loaded word", value == 32'h1234, $sformatf("%h", value));
    read_word(REGION_STAGED, 6, value);
    check("a write given during a load lands after it", value == 32'h4321, $sformatf("%h", value));
    check_settings("accesses during a load");

    // A staged write one to five cycles ahead of a load is in the load, since the
    // register block lets a write reach the slice as late as one cycle before a load
    for (int gap = 1; gap <= 5; gap++) begin
      at_phase(40);
      write_word(7, {2'b00, 16'(gap * 16'h1111)});
      repeat (gap - 1) @(negedge clk);
      load();
      read_word(REGION_ACTIVE, 7, value);
      check($sformatf("a write %0d cycles ahead of a load is in the load", gap), value == 32'(gap * 16'h1111),
            $sformatf("%h", value));
      read_word(REGION_STAGED, 7, value);
      check($sformatf("a write %0d cycles ahead of a load is staged", gap), value == 32'(gap * 16'h1111),
            $sformatf("%h", value));
      // Keeps the reference in step with the unit for what follows
      if (value != 32'(gap * 16'h1111)) begin
        write_word(7, {2'b00, 16'(gap * 16'h1111)});
        load_at(40);
      end
    end

    // Register reads of the message body during a load move body_index
    at_phase(BLOCK_CYCLE - 3);
    load();
    repeat (4) begin
      body_index = {2'(REGION_BODY), 4'($urandom_range(14))};
      repeat (INDEX_HOLD) @(negedge clk);
    end
    check_settings("body reads during a load");
    $display("longest load: busy to cycle %0d after settings_load", longest_load);

    // Threshold, sense below, level 40, N = 3: 50, 39, 38, 37, 36, 41, 39 fire once, at 37
    write_match('{}, '{});
    write_threshold(40, 3, 0, 0);
    load_at(40);
    t0 = thresholds_decided;
    m0 = matches_decided;
    idle_indicator = 8'd41;
    add_samples('{8'd50, 8'd39, 8'd38, 8'd37, 8'd36, 8'd41, 8'd39});
    settle("example of the specification");
    counted("example of the specification", m0, 0, t0, 1);

    // Sense above, level 200, N = 1: every excursion fires once, a sample equal to the level is
    // inside, and a failed codeword neither extends nor ends the run
    write_threshold(200, 1, 1, 0);
    load_at(40);
    t0 = thresholds_decided;
    idle_indicator = 8'd100;
    add_samples('{8'd201, 8'd255, 8'd200, 8'd201, 8'd100, 8'd250});
    settle("N = 1 above");
    counted("N = 1 above", m0, 0, t0, 3);
    write_threshold(200, 3, 1, 0);
    load_at(40);
    t0 = thresholds_decided;
    add_samples('{8'd210, 8'd211});
    add_samples('{8'd10, 8'd10}, 1);
    add_samples('{8'd212, 8'd213});
    settle("failed codewords in a run");
    counted("failed codewords in a run", m0, 0, t0, 1);

    // A break ends the run and the excursion, so the next N samples fire again
    write_threshold(60, 4, 0, 0);
    load_at(40);
    t0 = thresholds_decided;
    idle_indicator = 8'd90;
    add_samples('{8'd1, 8'd2, 8'd3});
    add_break();
    add_samples('{8'd4, 8'd5, 8'd6, 8'd7, 8'd8, 8'd9});
    add_break();
    add_samples('{8'd59, 8'd59, 8'd59, 8'd59});
    settle("breaks");
    counted("breaks", m0, 0, t0, 2);

    // A load restarts the run, and N = 0 stops the threshold
    t0 = thresholds_decided;
    idle_failed = 1;
    add_samples('{8'd1, 8'd2, 8'd3});
    play();
    load_at(40);
    add_samples('{8'd1, 8'd2, 8'd3, 8'd4});
    settle("load in a run");

    // A sample inside the load is not counted: with N = 2 the run starts at the sample after it
    write_threshold(60, 2, 0, 0);
    load_at(40);
    at_phase(CODEWORD_CYCLES - 4);
    add_samples('{8'd1, 8'd1, 8'd1});
    load();
    settle("sample inside a load");
    idle_failed = 0;
    write_threshold(60, 0, 0, 0);
    load_at(40);
    add_samples('{8'd1, 8'd2, 8'd3, 8'd4, 8'd5});
    settle("N = 0");
    counted("load in a run, a sample inside a load and N = 0", m0, 0, t0, 2);

    // N = 255 sense below level 255: 254 samples do not fire, the 255th does, the rest of the
    // excursion does not
    write_threshold(255, 255, 0, 0);
    load_at(40);
    t0 = thresholds_decided;
    idle_indicator = 8'd255;
    samples = '{};
    for (int i = 0; i < 300; i++) samples.push_back(8'($urandom_range(254)));
    add_samples(samples);
    settle("N = 255");
    counted("N = 255", m0, 0, t0, 1);

    // A match and a threshold fire due in one cycle: a fragment out of sequence closes the open
    // message in the codeword whose sample completes the run
    write_match('{8'h62}, '{8'hFF});
    write_threshold(50, 2, 0, 1);
    load_at(40);
    m0 = matches_decided;
    t0 = thresholds_decided;
    idle_indicator = 8'd90;
    head = '{8'h62};
    for (int i = 0; i < 4; i++) begin
      automatic int first_slot = slots.size();
      add_message(head, 30, 0, -1, 2);
      slots[first_slot + 1].indicator = 8'd10;
      slots[first_slot + 2].indicator = 8'd10;
    end
    settle("match and threshold in one cycle");
    counted("match and threshold in one cycle", m0, 4, t0, 4);
    check("a threshold fire was delayed by a match fire", meetings > 0, $sformatf("%0d", meetings));

    // A match fire and a threshold fire in the cycle of a load were decided before it and stay
    write_match('{8'h62}, '{8'hFF});
    write_threshold(50, 1, 0, 0);
    load_at(40);
    m0 = matches_decided;
    t0 = thresholds_decided;
    idle_indicator = 8'd90;
    add_message('{8'h62}, 10);
    @(posedge clk iff message_valid);
    @(negedge clk);
    load();
    add_samples('{8'd10});
    while (slots.size() > 0) @(negedge clk);
    @(posedge clk iff oam_valid);
    repeat (2) @(negedge clk);
    load();
    settle("fires in the cycle of a load");
    counted("fires in the cycle of a load", m0, 1, t0, 1);
    check("a match fire and a threshold fire fell in the cycle of a load",
          fires_in_load_cycle[0] == 1 && fires_in_load_cycle[1] == 1,
          $sformatf("%0d and %0d", fires_in_load_cycle[0], fires_in_load_cycle[1]));

    // Core reset alone during a load: the load completes
    write_match('{8'h71}, '{8'hFF});
    write_threshold(50, 3, 0, 0);
    load_at(40);
    repeat (4) @(negedge clk);
    rst = 1'b1;
    reference_reset();
    repeat (6) @(negedge clk);
    rst = 1'b0;
    check_settings("load through a core reset");

    // Core reset alone in mid-message and mid-excursion, with an access in the first cycle
    // after it: the message, the run and the excursion start again
    m0 = matches_decided;
    t0 = thresholds_decided;
    idle_indicator = 8'd90;
    head = '{8'h71};
    begin
      automatic int first_slot = slots.size();
      add_message(head, 40);
      slots[first_slot + 0].indicator = 8'd10;
      slots[first_slot + 1].indicator = 8'd10;
      slots[first_slot + 2].indicator = 8'd10;
      slots[first_slot + 3].indicator = 8'd10;
    end
    while (slots.size() > 6) @(negedge clk);
    at_phase(60);
    rst = 1'b1;
    reference_reset();
    repeat (10) @(negedge clk);
    rst = 1'b0;
    write_word(9, {2'b00, 16'hBEEF});
    check("an access in the first cycle after the reset", now == reset_fall,
          $sformatf("%0d cycles after", now - reset_fall));
    read_word(REGION_STAGED, 9, value);
    check("the write in the first cycle after the reset lands", value == 32'hBEEF, $sformatf("%h", value));
    add_samples('{8'd10, 8'd10, 8'd10});
    add_message(head, 40);
    settle("core reset");
    counted("core reset", m0, 1, t0, 1);
    check("no OAM block fell in a core reset", blocks_in_reset == 0);

    // Random messages, settings and loads
    m0 = matches_decided;
    t0 = thresholds_decided;
    for (int round = 0; round < 40; round++) begin
      bytes_t pattern;
      values = '{};
      masks = '{};
      for (int k = 0; k < 12; k++) begin
        values.push_back(8'($urandom));
        masks.push_back(k >= 2 && $urandom_range(2) == 0 ? 8'($urandom) : 8'h00);
      end
      masks[0] = 8'hFF;
      if ($urandom_range(3) == 0) begin
        values[1] = 8'($urandom_range(10, 60));
        masks[1] = 8'hFF;
      end
      pattern = values;
      write_match(values, masks);
      write_threshold($urandom_range(255), $urandom_range(4), 1'($urandom), 1'($urandom));
      // A load right behind a write is tested above, and is kept out of the random rounds
      repeat (3) @(negedge clk);
      at_phase($urandom_range(20, 70));
      load();
      idle_indicator = 8'($urandom);
      for (int i = 0; i < 6; i++) begin
        int length;
        length = masks[1] != 8'h00 ? int'(values[1]) : $urandom_range(10, 60);
        head = pattern;
        if ($urandom_range(3) == 0) begin
          automatic int k = $urandom_range(11);
          head[k] = head[k] ^ 8'(1 << $urandom_range(7));
        end
        add_message(head, length, $urandom_range(7) == 0, $urandom_range(7) == 0 ? $urandom_range(3) : -1,
                    $urandom_range(7) == 0 ? $urandom_range(1, 3) : -1, -1, $urandom_range(1));
        if ($urandom_range(5) == 0) add_break();
        if ($urandom_range(3) == 0) begin
          samples = '{};
          for (int s = 0; s < 5; s++) samples.push_back(8'($urandom));
          add_samples(samples, $urandom_range(5) == 0);
        end
      end
      settle($sformatf("random round %0d", round));
    end
    $display("random rounds: %0d matches and %0d threshold fires decided", matches_decided - m0,
             thresholds_decided - t0);
    check("random rounds decide matches", matches_decided - m0 > 20);

    $display("%0d closes, %0d match fires, %0d threshold fires, %0d meetings, %0d blocks inside a load",
             closes_seen, match_fires, threshold_fires, meetings, blocks_in_load);
    $display("oam_trigger: %0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #100ms;
    $display("FAIL time-out");
    $display("oam_trigger: %0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
