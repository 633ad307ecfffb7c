// Unit testbench of capture_unit. Synthetic slice outputs on four directions go in, the capture
// FIFO is drained on the sram side with stalls, and every word is parsed back into records by a
// parser of its own and checked against what was sent, triggered and armed. A small model of the
// SRAM controller's freeze drives ring_frozen.
`timescale 1ns/1ps

module tb_capture_unit;

  // Clocks, core 93.75 MHz and sram 150 MHz
  logic clk = 1'b0;
  logic sram_clk = 1'b0;

  always #5.333 clk = !clk;
  always #3.333 sram_clk = !sram_clk;

  // Unit ports
  logic        rst;
  logic        power_on_rst;
  logic        sram_rst;
  logic [63:0] timebase;

  logic        capture_valid      [4];
  logic [63:0] capture_data       [4];
  logic [3:0]  capture_bytes      [4];
  logic        capture_first      [4];
  logic        capture_last       [4];
  logic        frame_valid        [4];
  logic [10:0] frame_length       [4];
  logic [5:0]  frame_status       [4];
  logic [63:0] frame_stamp        [4];
  logic        result_valid       [4];
  logic        result_fail        [4];
  logic [4:0]  result_count       [4];
  logic [2:0]  lock_event         [4];
  logic [63:0] lock_lost_stamp    [4];
  logic        clock_event_valid  [4];
  logic        clock_event_return [4];
  logic [63:0] clock_event_stamp  [4];
  logic        match_fire         [4];
  logic        threshold_fire     [4];
  logic [16:0] fire_stamp         [4];

  logic        trigger_in;
  logic        trigger_out;
  logic        capture_link;
  logic [20:0] post_trigger_words;
  logic        trigger_external_enable;
  logic        trigger_event_enable;
  logic [6:0]  trigger_mask [4];
  logic        arm_request;
  logic [15:0] arm_number;
  logic        trigger_command;
  logic [15:0] capture_number;
  logic [1:0]  capture_state;
  logic [2:0]  trigger_cause;
  logic [1:0]  trigger_direction;
  logic [63:0] trigger_time;
  logic [6:0]  trigger_kind;
  logic        settings_arm_load;
  logic        trigger_accepted;
  logic [6:0]  trigger_event;
  logic [16:0] trigger_stamp;
  logic        trigger_ignored;
  logic        word_written;
  logic        frame_lost;
  logic        trigger_edge;
  logic [3:0]  frame_written;
  logic        capture_fifo_valid;
  logic        capture_fifo_ready;
  logic [71:0] capture_fifo_data;
  logic        ring_frozen;
  logic [15:0] ring_capture_number;

  capture_unit dut (.*);

  // Checks
  int passed = 0;
  int failed = 0;

  function automatic void check(input bit condition, input string message);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 40) $display("FAIL %0t: %s", $time, message);
    end
  endfunction

  localparam longint unsigned MASK40 = (64'd1 << 40) - 1;
  localparam int STATE_IDLE = 0, STATE_ARMED = 1, STATE_POST = 2, STATE_FROZEN = 3;

  string plant;

  // Frames sent, kept by direction and number once they have ended
  class Frame;
    int              id;
    int              direction;
    int              length;
    bit [5:0]        status;
    bit [63:0]       stamp;
    byte unsigned    bytes[];
  endclass

  Frame sent [int];

  function automatic int frame_key(input int direction, input int id);
    return direction * (1 << 24) + id;
  endfunction

  // Traffic generator, one per direction
  localparam int MODE_OFF = 0, MODE_LINE = 1, MODE_MIXED = 2, MODE_BURST = 3, MODE_LONG = 4;

  int          mode [4];
  Frame        current [4];
  int          word_index [4];
  int          wait_count [4];
  int          next_id [4];
  int          word_gap [4];
  longint      slot_start [4];
  int          slot_count [4];
  longint      cycle = 0;
  bit          plant_done = 0;

  always @(posedge clk) cycle <= cycle + 1;
  always @(posedge clk) timebase <= timebase + 64'd1;

  function automatic int pick_length(input int direction);
    int choice;
    case (mode[direction])
      MODE_LINE: return 64 + int'($urandom_range(0, 1));
      MODE_BURST: return int'($urandom_range(9, 30));
      MODE_LONG: begin
        choice = int'($urandom_range(0, 5));
        case (choice)
          0: return 1522;
          1: return 1536;
          2: return 1537;
          3: return 2047;
          4: return 2048;
          default: return int'($urandom_range(1538, 3000));
        endcase
      end
      default: begin
        choice = int'($urandom_range(0, 11));
        case (choice)
          0: return 9;
          1: return int'($urandom_range(10, 63));
          2, 3: return 64;
          4, 5: return 65;
          6: return int'($urandom_range(66, 300));
          7: return int'($urandom_range(301, 1522));
          8: return 1536;
          9: return 1537;
          10: return int'($urandom_range(1538, 2100));
          default: return int'($urandom_range(66, 128));
        endcase
      end
    endcase
  endfunction

  function automatic Frame make_frame(input int direction);
    Frame f = new;
    f.id        = next_id[direction];
    next_id[direction]++;
    f.direction = direction;
    f.length    = pick_length(direction);
    f.status    = (mode[direction] == MODE_LINE || $urandom_range(0, 3) != 0) ? 6'd0 : 6'($urandom_range(1, 63));
    f.stamp     = 64'd20 * timebase - 64'($urandom_range(0, 3000)) + 64'($urandom_range(0, 19));
    f.bytes     = new[f.length];
    foreach (f.bytes[i]) f.bytes[i] = 8'($urandom);
    f.bytes[0]  = 8'hA0 | 8'(direction);
    f.bytes[1]  = 8'(f.id >> 16);
    f.bytes[2]  = 8'(f.id >> 8);
    f.bytes[3]  = 8'(f.id);
    return f;
  endfunction

  // The slice holds data, first and last between words, so we do the same
  always @(posedge clk) begin
    for (int d = 0; d < 4; d++) begin
      logic [63:0] data;
      int          count;
      bit          last;

      capture_valid[d] <= 1'b0;
      frame_valid[d]   <= 1'b0;

      if (rst) begin
        current[d]    = null;
        wait_count[d] = 0;
      end else if (wait_count[d] > 0) begin
        wait_count[d]--;
      end else begin
        if (current[d] == null && mode[d] != MODE_OFF) begin
          if (mode[d] != MODE_LINE || cycle >= slot_start[d] + longint'(slot_count[d]) * 107 / 5) begin
            current[d]    = make_frame(d);
            word_index[d] = 0;
            slot_count[d]++;
            case (mode[d])
              MODE_LINE: word_gap[d] = 1;
              MODE_BURST: word_gap[d] = 0;
              MODE_LONG: word_gap[d] = int'($urandom_range(0, 1));
              default: word_gap[d] = int'($urandom_range(1, 3));
            endcase
          end
        end

        if (current[d] != null) begin
          data  = '0;
          count = 0;
          for (int b = 0; b < 8; b++) begin
            if (8 * word_index[d] + b < current[d].length) begin
              data[63 - 8*b -: 8] = current[d].bytes[8 * word_index[d] + b];
              count++;
            end
          end
          last = 8 * (word_index[d] + 1) >= current[d].length;

          capture_valid[d] <= 1'b1;
          capture_data[d]  <= data;
          capture_bytes[d] <= 4'(count);
          capture_first[d] <= word_index[d] == 0;
          capture_last[d]  <= last;
          word_index[d]++;

          if (last) begin
            frame_valid[d]  <= 1'b1;
            frame_length[d] <= current[d].length > 2047 ? 11'd2047 : 11'(current[d].length);
            frame_status[d] <= current[d].status;
            frame_stamp[d]  <= current[d].stamp;
            if (plant == "length" && !plant_done && d == 0 && current[d].id == 100) begin
              frame_length[d] <= 11'(current[d].length + 1);
              plant_done = 1;
            end
            sent[frame_key(d, current[d].id)] = current[d];
            current[d] = null;
            case (mode[d])
              MODE_LINE: wait_count[d] = 0;
              MODE_BURST: wait_count[d] = int'($urandom_range(0, 1));
              default: wait_count[d] = int'($urandom_range(0, 40));
            endcase
          end else begin
            wait_count[d] = word_gap[d];
          end
        end
      end
    end
  end

  // Expectations shared with the parser
  typedef struct {
    int number;
    int post;
    int link;
  } arm_t;

  typedef struct {
    bit [63:0] time_value;
    int        cause;
    int        direction;
    bit [4:0]  types;
  } trigger_t;

  arm_t      arms_expected [$];
  trigger_t  triggers_taken [$];
  bit [63:0] markers_expected [4][2][$];

  int  expected_cause = 0;
  int  expected_direction = 0;
  bit [4:0] expected_types = 0;
  int  ignored_expected = 0;
  int  accepted_count = 0;
  int  ignored_count = 0;
  int  edge_count = 0;
  int  edges_driven = 0;
  int  lost_count = 0;
  int  words_written_count = 0;
  int  frames_written_count [4];

  // Core-side monitors
  int trigger_out_high = 0;
  int trigger_out_pulses = 0;
  int idle_cycles = 0;
  int words_while_stopped = 0;

  // The trigger registers load in the cycle after the trigger_accepted pulse
  bit accepted_previous = 0;

  always @(posedge clk) begin
    if (rst) trigger_out_high = 0;
    accepted_previous <= !rst && trigger_accepted;
    if (!rst) begin
      if (accepted_previous) begin
        trigger_t t;
        accepted_count++;
        check(trigger_time == 64'd20 * (timebase - 64'd2), "trigger time is 20 x timebase at acceptance");
        check(int'(trigger_cause) == expected_cause, $sformatf("trigger cause %0d, expected %0d", trigger_cause, expected_cause));
        check(int'(trigger_direction) == expected_direction,
              $sformatf("trigger direction %0d, expected %0d", trigger_direction, expected_direction));
        t.time_value = trigger_time;
        t.cause      = int'(trigger_cause);
        t.direction  = int'(trigger_direction);
        t.types      = expected_types;
        triggers_taken.push_back(t);
      end
      if (trigger_ignored) ignored_count++;
      if (trigger_edge) edge_count++;
      if (frame_lost) lost_count++;
      if (word_written) words_written_count++;
      for (int d = 0; d < 4; d++) if (frame_written[d]) frames_written_count[d]++;

      // trigger_out pulse length, one pulse per accepted trigger
      if (trigger_out) begin
        if (trigger_out_high == 0) trigger_out_pulses++;
        trigger_out_high++;
      end else if (trigger_out_high != 0) begin
        check(trigger_out_high == 128, $sformatf("trigger_out high for %0d cycles", trigger_out_high));
        trigger_out_high = 0;
      end

      // Nothing is written a few cycles after IDLE or FROZEN is shown
      if (capture_state == 2'(STATE_IDLE) || capture_state == 2'(STATE_FROZEN)) idle_cycles++;
      else idle_cycles = 0;
      if (word_written && idle_cycles > 8) words_while_stopped++;
    end
  end

  // SRAM side: stalls, the freeze model and the record parser
  int          ready_percent = 75;
  int          reset_epoch = 0;
  int          parsed_epoch = 0;
  bit [71:0]   record_words [$];
  bit          capture_open = 0;
  bit          expect_full_stamp = 0;
  bit          base_valid = 0;
  bit [63:0]   base_time;
  bit [63:0]   previous_stamp_time;
  longint      largest_stamp_gap = 0;
  bit [63:0]   stopped_time = 0;
  int          full_stamps = 0;
  int          link_open = 0;
  int          last_id [4];
  int          gaps [4];
  int          frames_parsed [4];
  int          ring_words_read = 0;
  int          records_parsed = 0;
  int          model_post = 0;
  int          model_number = 0;
  bit          model_counting = 0;
  int          model_after = 0;
  bit          model_frozen = 0;
  int          arm_markers_seen = 0;

  // A freeze of another capture number, shown while the capture is in POST
  bit stale_freeze = 0;
  bit stale_shown = 0;

  // The read side asks in the first cycle after an sram reset ends
  bit sram_reset_seen = 0;
  bit ready_random = 0;

  always @(posedge sram_clk) sram_reset_seen <= sram_rst;
  assign capture_fifo_ready = ready_random || sram_reset_seen && !sram_rst;

  always @(posedge sram_clk) begin
    if (sram_rst) begin
      ready_random        <= 1'b0;
      ring_frozen         <= 1'b0;
      ring_capture_number <= '0;
      model_frozen        = 0;
      model_counting      = 0;
    end else begin
      ready_random <= $urandom_range(0, 99) < ready_percent;
      if (ready_percent == 0) stopped_time = timebase;
      if (capture_fifo_valid && capture_fifo_ready) take_word(capture_fifo_data);
      if (stale_freeze) begin
        ring_frozen         <= 1'b1;
        ring_capture_number <= 16'(model_number - 1);
      end else if (stale_shown) begin
        ring_frozen         <= model_frozen;
        ring_capture_number <= 16'(model_number);
      end
      stale_shown = stale_freeze;
    end
  end

  // A word offered and not taken stays on the read port unchanged until the FIFO is cleared, and
  // the longest run of words taken back to back shows whether the port keeps up with ready
  bit        offered_held = 0;
  bit [71:0] offered_word;
  int        taken_run = 0;
  int        longest_run = 0;

  always @(posedge sram_clk) begin
    if (offered_held && !dut.u_fifo.read_clear) begin
      check(capture_fifo_valid && capture_fifo_data == offered_word, "a word not taken stays on the read port");
    end
    offered_held = capture_fifo_valid && !capture_fifo_ready;
    offered_word = capture_fifo_data;
    taken_run = capture_fifo_valid && capture_fifo_ready ? taken_run + 1 : 0;
    if (taken_run > longest_run) longest_run = taken_run;
  end

  // Any reset drops what the FIFO held, and a capture starts again only with an arm marker
  always @(posedge sram_clk) begin
    check(!(rst && capture_fifo_valid), "no capture word is offered during a core reset");
  end

  task automatic take_word(input bit [71:0] word);
    bit [7:0] tag;
    tag = word[71:64];

    if (parsed_epoch != reset_epoch) begin
      parsed_epoch = reset_epoch;
      record_words.delete();
      capture_open = 0;
    end

    if (tag[2]) begin
      arm_t expected;
      arm_markers_seen++;
      check(tag == 8'b100, $sformatf("arm marker tag %b", tag));
      check(word[63:48] == 16'd0 && word[31:21] == 11'd0, "arm marker spare bits are zero");
      check(record_words.size() == 0 || model_frozen, "arm marker only between records");
      record_words.delete();
      check(arms_expected.size() != 0, "arm marker expected");
      if (arms_expected.size() != 0) begin
        expected = arms_expected.pop_front();
        check(int'(word[47:32]) == expected.number, $sformatf("arm marker number %0d, expected %0d", word[47:32], expected.number));
        check(int'(word[20:0]) == expected.post, $sformatf("arm marker P %0d, expected %0d", word[20:0], expected.post));
        link_open = expected.link;
      end
      capture_open      = 1;
      expect_full_stamp = 1;
      base_valid        = 0;
      model_post        = int'(word[20:0]);
      model_number      = int'(word[47:32]);
      model_counting    = 0;
      model_frozen      = 0;
      ring_frozen         <= 1'b0;
      ring_capture_number <= word[47:32];
      for (int d = 0; d < 4; d++) last_id[d] = -1;
      return;
    end

    ring_words_read++;
    check(capture_open, "ring word only after an arm marker");
    check(tag[7:3] == 5'd0 && !(tag[1] && !tag[0]), $sformatf("word tag %b", tag));
    record_words.push_back(word);
    check(record_words.size() <= 193, "record of at most 193 words");
    if (model_counting) model_after++;

    if (tag[0]) begin
      bit is_trigger;
      is_trigger = parse_record();
      record_words.delete();
      if (model_counting && model_after >= model_post && !model_frozen) begin
        model_frozen        = 1;
        ring_frozen         <= 1'b1;
        ring_capture_number <= 16'(model_number);
      end
      if (is_trigger && !model_counting) begin
        model_counting = 1;
        model_after    = 0;
      end
    end
  endtask

  function automatic bit parse_record();
    bit [63:0] descriptor;
    int        payload;
    int        kind;
    int        direction;
    int        field;
    bit [7:0]  flags;
    bit [39:0] delta;
    bit [7:0]  tag;

    descriptor = record_words[record_words.size() - 1][63:0];
    tag        = record_words[record_words.size() - 1][71:64];
    payload    = record_words.size() - 1;
    kind       = int'(descriptor[63:61]);
    direction  = int'(descriptor[60:59]);
    field      = int'(descriptor[58:48]);
    flags      = descriptor[47:40];
    delta      = descriptor[39:0];
    records_parsed++;

    check(tag[1] == (kind == 4), $sformatf("trigger tag on kind %0d", kind));
    if (expect_full_stamp) check(kind == 1, $sformatf("first record after an arm is a full stamp, not kind %0d", kind));
    expect_full_stamp = 0;
    if (kind != 1) check(base_valid, "a full stamp precedes every other record");

    case (kind)
      1: begin
        bit [63:0] stamp_time;
        check(payload == 1 && direction == 0 && field == 0 && flags == 0 && delta == 0, "full-stamp record layout");
        stamp_time = record_words[0][63:0];
        check(stamp_time <= timebase, "full stamp is not in the future");
        // The spacing holds only while the sram side takes words
        if (base_valid && previous_stamp_time > stopped_time) begin
          if (longint'(stamp_time - previous_stamp_time) > largest_stamp_gap) largest_stamp_gap = longint'(stamp_time - previous_stamp_time);
          check(stamp_time - previous_stamp_time <= 64'd4096,
                $sformatf("full stamps %0d cycles apart", stamp_time - previous_stamp_time));
        end
        previous_stamp_time = stamp_time;
        base_time  = stamp_time;
        base_valid = 1;
        full_stamps++;
      end

      0: begin
        Frame     f;
        int       id;
        int       stored;
        bit       bytes_match;
        bit [7:0] value;
        check(direction / 2 == link_open, $sformatf("frame of direction %0d outside link %0d", direction, link_open));
        check(payload >= 2, "frame record carries its words");
        if (payload >= 1) begin
          id = int'(record_words[0][55:32]);
          check(record_words[0][63:56] == (8'hA0 | 8'(direction)), "frame words from its own direction");
          if (sent.exists(frame_key(direction, id))) begin
            f = sent[frame_key(direction, id)];
            stored = f.length > 1536 ? 1536 : f.length;
            check(payload == (stored + 7) / 8, $sformatf("frame %0d/%0d has %0d words, expected %0d", direction, id, payload, (stored + 7) / 8));
            check(field == (f.length > 2047 ? 2047 : f.length),
                  $sformatf("frame %0d/%0d length %0d, expected %0d", direction, id, field, f.length));
            check(flags == {1'b0, f.length > 1536, f.status}, $sformatf("frame %0d/%0d status %h", direction, id, flags));
            check(delta == 40'((f.stamp - 64'd20 * base_time) & MASK40),
                  $sformatf("frame %0d/%0d stamp delta %h", direction, id, delta));
            bytes_match = 1;
            for (int i = 0; i < 8 * payload; i++) begin
              value = record_words[i / 8][63 - 8 * (i % 8) -: 8];
              if (i < stored) bytes_match &= value == f.bytes[i];
              else bytes_match &= value == 8'd0;
            end
            check(bytes_match, $sformatf("frame %0d/%0d bytes and padding", direction, id));
            check(id > last_id[direction], $sformatf("frame %0d/%0d in order", direction, id));
            if (last_id[direction] >= 0 && id > last_id[direction]) gaps[direction] += id - last_id[direction] - 1;
            last_id[direction] = id;
            frames_parsed[direction]++;
          end else begin
            check(0, $sformatf("frame %0d/%0d was never sent", direction, id));
          end
        end
      end

      2, 3: begin
        check(payload == 0 && field == 0 && flags == 0, "loss marker layout");
        check(direction / 2 == link_open, "loss marker of a captured direction");
        if (markers_expected[direction][kind - 2].size() != 0) begin
          bit [63:0] stamp;
          stamp = markers_expected[direction][kind - 2].pop_front();
          check(delta == 40'((stamp - 64'd20 * base_time) & MASK40), "loss marker stamp delta");
        end else begin
          check(0, $sformatf("unexpected loss marker kind %0d direction %0d", kind, direction));
        end
      end

      4: begin
        trigger_t t;
        check(payload == 0 && field[10:3] == 0 && flags[7] == 0, "trigger record layout");
        if (triggers_taken.size() != 0) begin
          t = triggers_taken.pop_front();
          check(field == t.cause && direction == t.direction && flags[6:0] == {2'b00, t.types & -t.types},
                $sformatf("trigger record cause %0d direction %0d kind %b", field, direction, flags[6:0]));
          check(delta == 40'((t.time_value - 64'd20 * base_time) & MASK40), "trigger record stamp delta");
        end else begin
          check(0, "trigger record without an accepted trigger");
        end
        return 1;
      end

      default: check(0, $sformatf("reserved record kind %0d", kind));
    endcase
    return 0;
  endfunction

  // Stimulus helpers
  // Stimulus changes at the falling edge with blocking assignments, so it never races the
  // unit or the traffic generator at the rising edge.
  task automatic cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  int armed_link = 0;

  function automatic bit captured(input int d);
    return (capture_state == 2'(STATE_ARMED) || capture_state == 2'(STATE_POST)) && d / 2 == armed_link;
  endfunction

  task automatic arm(input int number, input int post, input int link, input bit with_command = 0);
    arm_t a;
    a.number = number;
    a.post   = post;
    a.link   = link;
    arms_expected.push_back(a);
    armed_link         = link;
    capture_link       = 1'(link);
    post_trigger_words = 21'(post);
    arm_request        = 1'b1;
    arm_number         = 16'(number);
    trigger_command    = with_command;
    if (with_command) ignored_expected++;
    cycles(1);
    arm_request     = 1'b0;
    trigger_command = 1'b0;
  endtask

  task automatic wait_state(input int state, input int limit, input string what);
    int waited = 0;
    while (int'(capture_state) != state && waited < limit) begin
      cycles(1);
      waited++;
    end
    check(int'(capture_state) == state, $sformatf("%s: state %0d, expected %0d", what, capture_state, state));
  endtask

  // Events as the slice gives them: a corrected or failed result, a lock or clock loss, a bad frame.
  // A loss on a captured direction is expected in the stream as a marker.
  task automatic drive_events(input int d, input bit [4:0] events);
    bit [63:0] stamp;
    stamp = 64'd20 * timebase - 64'($urandom_range(0, 5000));
    result_valid[d]       = events[0] || events[1];
    result_fail[d]        = events[1];
    result_count[d]       = events[0] ? 5'd3 : 5'd0;
    lock_event[d]         = {events[2], 2'b00};
    lock_lost_stamp[d]    = stamp;
    clock_event_valid[d]  = events[3];
    clock_event_return[d] = 1'b0;
    clock_event_stamp[d]  = stamp + 64'd7;
    if (events[2] && captured(d)) markers_expected[d][0].push_back(stamp);
    if (events[3] && captured(d)) markers_expected[d][1].push_back(stamp + 64'd7);
    if (events[4]) begin
      frame_valid[d]  = 1'b1;
      frame_status[d] = 6'b000100;
    end
  endtask

  // Fire trigger sources so that they reach the decision in one cycle. The pin takes two
  // cycles more than the others through its synchronizer.
  bit [4:0] fire_mask [4] = '{5'b11111, 5'b11111, 5'b11111, 5'b11111};

  task automatic fire(input bit command, input bit external, input bit [4:0] events [4]);
    for (int d = 0; d < 4; d++) trigger_mask[d] = 7'(fire_mask[d] & events[d]);
    if (external) begin
      trigger_in = 1'b1;
      edges_driven++;
    end
    cycles(2);
    trigger_command = command;
    for (int d = 0; d < 4; d++) if (events[d] != 5'd0) drive_events(d, events[d]);
    cycles(1);
    trigger_command = 1'b0;
    for (int d = 0; d < 4; d++) if (events[d] != 5'd0) drive_events(d, 5'd0);
    cycles(3);
    trigger_in = 1'b0;
    cycles(3);
    for (int d = 0; d < 4; d++) trigger_mask[d] = 7'd0;
  endtask

  task automatic expect_trigger(input int cause, input int direction, input bit [4:0] types);
    expected_cause     = cause;
    expected_direction = direction;
    expected_types     = types;
  endtask

  // A loss event alone, lock (kind 0) or clock (kind 1)
  task automatic loss(input int d, input int kind);
    drive_events(d, kind == 0 ? 5'b00100 : 5'b01000);
    cycles(1);
    drive_events(d, 5'd0);
  endtask

  task automatic clock_return(input int d);
    clock_event_valid[d]  = 1'b1;
    clock_event_return[d] = 1'b1;
    clock_event_stamp[d]  = 64'd20 * timebase;
    cycles(1);
    clock_event_valid[d] = 1'b0;
  endtask

  task automatic traffic(input int link, input int traffic_mode);
    for (int d = 2 * link; d < 2 * link + 2; d++) begin
      mode[d]       = traffic_mode;
      slot_start[d] = cycle;
      slot_count[d] = 0;
    end
  endtask

  task automatic stop_traffic();
    for (int d = 0; d < 4; d++) mode[d] = MODE_OFF;
    cycles(3200);
  endtask

  // Lets the unit empty its FIFOs, so the parser has seen every word written
  task automatic drain(input int limit);
    int quiet = 0;
    int waited = 0;
    ready_percent = 100;
    while (quiet < 64 && waited < limit) begin
      cycles(1);
      waited++;
      if (word_written || capture_fifo_valid) quiet = 0;
      else quiet++;
    end
    check(quiet >= 64, "capture path drains");
    cycles(16);
  endtask

  // Counter pulses against the parsed stream since the last check
  int words_mark = 0;
  int read_mark = 0;
  int frames_mark [4];
  int parsed_mark [4];
  int lost_mark = 0;
  int gaps_mark = 0;

  function automatic int gaps_total();
    return gaps[0] + gaps[1] + gaps[2] + gaps[3];
  endfunction

  task automatic check_counts(input string phase, input bit lossless);
    check(words_written_count - words_mark == ring_words_read - read_mark,
          $sformatf("%s: %0d words written, %0d read", phase, words_written_count - words_mark, ring_words_read - read_mark));
    for (int d = 0; d < 4; d++) begin
      check(frames_written_count[d] - frames_mark[d] == frames_parsed[d] - parsed_mark[d],
            $sformatf("%s: direction %0d %0d frames written, %0d parsed", phase, d,
                      frames_written_count[d] - frames_mark[d], frames_parsed[d] - parsed_mark[d]));
    end
    check(lost_count - lost_mark == gaps_total() - gaps_mark,
          $sformatf("%s: %0d frames lost, %0d missing in the stream", phase, lost_count - lost_mark, gaps_total() - gaps_mark));
    if (lossless) check(lost_count == lost_mark, $sformatf("%s: no frame lost", phase));
    mark_counts();
  endtask

  task automatic mark_counts();
    words_mark = words_written_count;
    read_mark  = ring_words_read;
    for (int d = 0; d < 4; d++) begin
      frames_mark[d] = frames_written_count[d];
      parsed_mark[d] = frames_parsed[d];
    end
    lost_mark = lost_count;
    gaps_mark = gaps_total();
  endtask

  bit [4:0] no_events [4] = '{5'd0, 5'd0, 5'd0, 5'd0};

  initial begin
    bit [4:0] events [4];
    int       number;
    int       ignored_before;
    int       stamps_before;

    if (!$value$plusargs("plant=%s", plant)) plant = "";

    rst                     = 1'b1;
    power_on_rst            = 1'b1;
    sram_rst                = 1'b1;
    timebase                = 64'h0000_000C_CCCC_0000;
    trigger_in              = 1'b0;
    capture_link            = 1'b0;
    post_trigger_words      = 21'h10_0000;
    trigger_external_enable = 1'b0;
    trigger_event_enable    = 1'b0;
    arm_request             = 1'b0;
    arm_number              = '0;
    trigger_command         = 1'b0;
    for (int d = 0; d < 4; d++) begin
      trigger_mask[d]         = '0;
      mode[d]                 = MODE_OFF;
      next_id[d]              = 0;
      last_id[d]              = -1;
      gaps[d]                 = 0;
      frames_parsed[d]        = 0;
      frames_written_count[d] = 0;
      frames_mark[d]          = 0;
      parsed_mark[d]          = 0;
      result_valid[d]         = 1'b0;
      result_fail[d]          = 1'b0;
      result_count[d]         = '0;
      lock_event[d]           = '0;
      lock_lost_stamp[d]      = '0;
      clock_event_valid[d]    = 1'b0;
      clock_event_return[d]   = 1'b0;
      clock_event_stamp[d]    = '0;
      match_fire[d]           = 1'b0;
      threshold_fire[d]       = 1'b0;
      fire_stamp[d]           = '0;
      frame_length[d]         = '0;
      frame_status[d]         = '0;
      frame_stamp[d]          = '0;
      capture_data[d]         = '0;
      capture_bytes[d]        = '0;
      capture_first[d]        = 1'b0;
      capture_last[d]         = 1'b0;
    end

    // Power-on
    cycles(20);
    sram_rst     = 1'b0;
    power_on_rst = 1'b0;
    rst          = 1'b0;
    cycles(1);
    check(capture_state == 2'(STATE_IDLE) && capture_number == 16'd0, "IDLE with capture 0 after power-on");
    cycles(20);

    // Triggers in IDLE are ignored, and an edge on the pin is counted when disabled too
    fire(1'b1, 1'b0, no_events);
    ignored_expected++;
    fire(1'b0, 1'b1, no_events);
    trigger_external_enable = 1'b1;
    trigger_event_enable    = 1'b1;
    fire(1'b0, 1'b1, no_events);
    ignored_expected++;
    events = '{5'b00001, 5'd0, 5'd0, 5'd0};
    fire(1'b0, 1'b0, events);
    ignored_expected++;
    check(ignored_count == ignored_expected && accepted_count == 0, "IDLE: triggers ignored and counted");
    check(edge_count == edges_driven, "pin edges counted");
    check(capture_fifo_valid == 1'b0, "nothing written in IDLE");

    // Events that trigger nothing: no corrections, a clock return, masked types, events disabled.
    // Elsewhere a mask holds only the events being fired, and only while they are, so loss events
    // and bad frames in the traffic trigger nothing.
    for (int d = 0; d < 4; d++) trigger_mask[d] = 7'b0011111;
    ignored_before = ignored_count;
    result_valid[0] = 1'b1;
    result_fail[0]  = 1'b0;
    result_count[0] = 5'd0;
    cycles(1);
    result_valid[0] = 1'b0;
    clock_return(2);
    fire_mask[1] = 5'b00000;
    events = '{5'd0, 5'b11111, 5'd0, 5'd0};
    fire(1'b0, 1'b0, events);
    fire_mask[1] = 5'b11111;
    trigger_event_enable = 1'b0;
    events = '{5'b11111, 5'd0, 5'd0, 5'd0};
    fire(1'b0, 1'b0, events);
    trigger_event_enable = 1'b1;
    cycles(4);
    check(ignored_count == ignored_before, "events outside the mask, disabled events and clean codewords are no triggers");

    // Arm 1 with a command in the same cycle, which is ignored, on a quiet link
    number = 1;
    arm(number, 300, 0, 1'b1);
    wait_state(STATE_ARMED, 50, "arm 1");
    check(capture_number == 16'(number), "capture number becomes the arm number");
    cycles(10);
    check(ignored_count == ignored_expected && accepted_count == 0, "trigger in the cycle of the arm is ignored");
    check(trigger_cause == 3'd0 && trigger_time == 64'd0, "no trigger after the arm");

    // Back-to-back 64- and 65-byte frames on both links, the sram side stalling a quarter
    // of its cycles, for longer than one full-stamp interval
    traffic(0, MODE_LINE);
    traffic(1, MODE_LINE);
    ready_percent = 75;
    stamps_before = full_stamps;
    cycles(2000);
    loss(0, 0);
    cycles(500);
    loss(1, 1);
    cycles(500);
    loss(2, 0);
    loss(3, 1);
    clock_return(1);
    cycles(135000);
    check(full_stamps - stamps_before >= 2, $sformatf("full stamps while traffic runs: %0d", full_stamps - stamps_before));

    // Trigger in ARMED with every source at once: command first
    expect_trigger(1, 0, 5'd0);
    events = '{5'b00010, 5'b00001, 5'd0, 5'd0};
    fire(1'b1, 1'b1, events);
    check(accepted_count == 1, "command trigger accepted");
    check(trigger_cause == 3'd1 && capture_state == 2'(STATE_POST), "POST with cause command");
    fire(1'b1, 1'b0, no_events);
    ignored_expected++;
    check(ignored_count == ignored_expected, "trigger in POST ignored");
    wait_state(STATE_FROZEN, 2000, "freeze of capture 1");
    fire(1'b0, 1'b1, no_events);
    ignored_expected++;
    check(ignored_count == ignored_expected, "trigger in FROZEN ignored");
    cycles(200);
    check(words_while_stopped == 0, "nothing written once FROZEN");
    stop_traffic();
    drain(20000);
    check(gaps_total() == 0, "no frame missing at full rate");
    check(lost_count == 0, "no frame lost at full rate");
    check(markers_expected[0][0].size() == 0 && markers_expected[1][1].size() == 0, "loss markers written");
    check(frames_parsed[0] > 6000 && frames_parsed[1] > 6000,
          $sformatf("full-rate frames taken: %0d and %0d", frames_parsed[0], frames_parsed[1]));
    $display("full rate: %0d and %0d frames of 64 and 65 bytes, %0d lost, %0d full stamps", frames_parsed[0],
             frames_parsed[1], lost_count, full_stamps);
    mark_counts();

    // Arm 2 from FROZEN on link 1: the pin and an event, the pin first
    number = 2;
    arm(number, 100, 1);
    wait_state(STATE_ARMED, 50, "arm 2");
    traffic(1, MODE_MIXED);
    ready_percent = 80;
    cycles(3000);
    expect_trigger(2, 0, 5'd0);
    events = '{5'd0, 5'd0, 5'b00100, 5'd0};
    fire(1'b0, 1'b1, events);
    wait_state(STATE_FROZEN, 5000, "freeze of capture 2");

    // Arm 3 from FROZEN with traffic running, events on directions 3 and 1: the lower wins
    number = 3;
    arm(number, 100000, 1);
    wait_state(STATE_ARMED, 400, "arm 3");
    cycles(2000);
    loss(2, 1);
    loss(3, 0);
    cycles(2000);
    expect_trigger(3, 1, 5'b00110);
    events = '{5'd0, 5'b00110, 5'd0, 5'b00001};
    fire(1'b0, 1'b0, events);
    cycles(300);
    stale_freeze = 1;
    cycles(200);
    check(capture_state == 2'(STATE_POST), "a freeze of another capture number is not taken");
    stale_freeze = 0;
    cycles(500);

    // Arm 4 while in POST, taken at a record boundary
    number = 4;
    arm(number, 500, 1);
    wait_state(STATE_ARMED, 400, "arm 4 from POST");
    cycles(1000);
    expect_trigger(3, 2, 5'b00110);
    events = '{5'd0, 5'd0, 5'b00110, 5'd0};
    fire(1'b0, 1'b0, events);
    wait_state(STATE_FROZEN, 5000, "freeze of capture 4");

    // Each event type alone triggers through the mask
    for (int k = 0; k < 5; k++) begin
      number++;
      arm(number, 50, 1);
      wait_state(STATE_ARMED, 400, "arm for an event type");
      cycles(200);
      expect_trigger(3, 0, 5'(1 << k));
      events = '{5'(1 << k), 5'd0, 5'd0, 5'd0};
      fire(1'b0, 1'b0, events);
      check(capture_state == 2'(STATE_POST), $sformatf("event type %0d triggers", k));
      wait_state(STATE_FROZEN, 5000, "freeze after an event trigger");
    end
    stop_traffic();
    drain(20000);
    check_counts("mixed traffic on link 1", 1'b1);
    check(triggers_taken.size() == 0, "every trigger record written");

    // An arm while ARMED with traffic, with a command in its cycle that would otherwise trigger
    number++;
    arm(number, 1000, 0);
    wait_state(STATE_ARMED, 400, "arm before a re-arm");
    traffic(0, MODE_LINE);
    cycles(700);
    ignored_before = ignored_count;
    number++;
    arm(number, 1000, 0, 1'b1);
    wait_state(STATE_ARMED, 400, "re-arm from ARMED");
    cycles(300);
    check(capture_number == 16'(number), "re-arm from ARMED takes effect");
    check(ignored_count == ignored_before + 1 && capture_state == 2'(STATE_ARMED) && trigger_cause == 3'd0,
          "a trigger in the cycle of an arm is ignored in ARMED too");
    stop_traffic();
    drain(20000);
    check_counts("re-arm", 1'b1);

    // Frame FIFO overflow: the sram side stops while both directions send
    number++;
    arm(number, 1000000, 0);
    wait_state(STATE_ARMED, 400, "arm for overflow");
    cycles(50);
    mark_counts();
    traffic(0, MODE_MIXED);
    ready_percent = 0;
    cycles(12000);
    check(lost_count > lost_mark, $sformatf("frames lost with the sram side stopped: %0d", lost_count - lost_mark));
    longest_run = 0;
    ready_percent = 100;
    cycles(8000);
    check(longest_run >= 1000, $sformatf("full capture FIFO read back to back: longest run %0d words", longest_run));
    stop_traffic();
    drain(40000);
    check_counts("overflow", 1'b0);
    check(last_id[0] == next_id[0] - 1 && last_id[1] == next_id[1] - 1, "stream ends with the last frame sent");

    // Long frames, truncated past 1,536 bytes, and the tightest bursts of short frames
    traffic(0, MODE_LONG);
    ready_percent = 90;
    cycles(20000);
    stop_traffic();
    traffic(0, MODE_BURST);
    cycles(6000);
    ready_percent = 100;
    traffic(0, MODE_MIXED);
    cycles(8000);
    stop_traffic();
    drain(40000);
    check_counts("long frames and bursts", 1'b0);
    check(last_id[0] == next_id[0] - 1 && last_id[1] == next_id[1] - 1, "bursts end with the last frame sent");

    // Quiet capture: full stamps keep coming on an idle link
    stamps_before = full_stamps;
    cycles(200000);
    check(full_stamps - stamps_before >= 3, $sformatf("full stamps on an idle link: %0d", full_stamps - stamps_before));
    check(largest_stamp_gap <= 4096 && largest_stamp_gap > 3000,
          $sformatf("full-stamp spacing at most 2^12 cycles (largest %0d)", largest_stamp_gap));
    check_counts("idle", 1'b1);

    // Core reset in mid-capture with traffic, then an arm in the first cycle after it
    number++;
    arm(number, 2000, 0);
    wait_state(STATE_ARMED, 400, "arm before a core reset");
    traffic(0, MODE_LINE);
    ready_percent = 70;
    cycles(3000);
    expect_trigger(1, 0, 5'd0);
    fire(1'b1, 1'b0, no_events);
    cycles(37);
    rst = 1'b1;
    reset_epoch++;
    cycles(12);
    check(capture_state == 2'(STATE_IDLE), "core reset: IDLE");
    check(capture_number == 16'(number), "core reset keeps the capture number");
    triggers_taken.delete();
    rst = 1'b0;
    number++;
    arm(number, 3000, 0);
    check(capture_state == 2'(STATE_IDLE) && trigger_cause == 3'd0 && trigger_time == 64'd0, "core reset clears the trigger");
    wait_state(STATE_ARMED, 400, "arm in the first cycle after a core reset");
    check(capture_number == 16'(number), "capture number after the arm");
    cycles(3000);
    expect_trigger(1, 0, 5'd0);
    fire(1'b1, 1'b0, no_events);
    wait_state(STATE_FROZEN, 8000, "freeze after a core reset");
    stop_traffic();
    drain(20000);
    mark_counts();

    // sram reset in mid-capture, the sram side reads in its first cycle after, and the arm
    // comes in the first core cycle after
    number++;
    arm(number, 100000, 0);
    wait_state(STATE_ARMED, 400, "arm before an sram reset");
    traffic(0, MODE_LINE);
    ready_percent = 70;
    cycles(3000);
    @(negedge sram_clk);
    sram_rst = 1'b1;
    reset_epoch++;
    repeat (10) @(negedge sram_clk);
    check(capture_state == 2'(STATE_IDLE), "sram reset: IDLE");
    check(capture_number == 16'(number), "sram reset keeps the capture number");
    sram_rst = 1'b0;
    @(negedge clk);
    number++;
    arm(number, 500, 0);
    wait_state(STATE_ARMED, 400, "arm in the first cycle after an sram reset");
    check(capture_number == 16'(number), "capture number after the sram reset");
    cycles(2000);
    expect_trigger(1, 0, 5'd0);
    fire(1'b1, 1'b0, no_events);
    wait_state(STATE_FROZEN, 8000, "freeze after an sram reset");
    stop_traffic();
    drain(20000);
    mark_counts();

    check(arms_expected.size() == 0, "every arm marker seen");
    check(arm_markers_seen == number, $sformatf("%0d arm markers for %0d arms", arm_markers_seen, number));
    check(triggers_taken.size() == 0, "every trigger record seen");
    for (int d = 0; d < 4; d++) begin
      for (int k = 0; k < 2; k++) begin
        check(markers_expected[d][k].size() == 0, $sformatf("loss marker of direction %0d kind %0d seen", d, k));
      end
    end
    check(words_while_stopped == 0, "nothing written in IDLE or FROZEN");
    check(ignored_count == ignored_expected, $sformatf("%0d triggers ignored, expected %0d", ignored_count, ignored_expected));
    check(edge_count == edges_driven, "every pin edge counted");
    check(trigger_out_pulses == accepted_count && accepted_count >= 12,
          $sformatf("%0d trigger_out pulses for %0d accepted triggers", trigger_out_pulses, accepted_count));
    check(plant == "" || plant_done, "planted fault was placed");

    $display("records %0d, ring words %0d, frames %0d %0d %0d %0d, lost %0d, full stamps %0d, largest spacing %0d",
             records_parsed, ring_words_read, frames_parsed[0], frames_parsed[1], frames_parsed[2], frames_parsed[3],
             lost_count, full_stamps, largest_stamp_gap);
    $display("capture: %0d passed, %0d failed", passed, failed);
    $finish;
  end

  // Watchdog
  initial begin
    #20ms;
    check(0, "time-out");
    $display("capture: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
