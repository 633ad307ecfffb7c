// Event log testbench: synthetic slice outputs and trigger accepts in, ring read back on the host clock.
// We plan each direction's codewords and frames ahead with the block and frame record
// timing of the slice, and every record the log should write goes into an expected
// queue per direction and type, with its full 64-bit stamp. The reader checks each
// record field by field against the front of its queue. Records missing from the
// ring must be paid for by an overflow record or lie before a ring reset.
`timescale 1ns / 1ps

// Drives from initial blocks are non-blocking on purpose, to stay clear of the DUT's clock edges.
/* verilator lint_off INITIALDLY */

module tb_event_log;

  localparam int DIRECTIONS = 4;
  localparam longint STAMP_SPAN = 64'd131072;

  // A record is stamped when the arbiter grants it, and the ring write follows three cycles later
  localparam longint WRITE_LAG = 3;

  // A trigger record is ready two cycles after its pulse, so it carries the last accept whose pulse
  // came at least five cycles before its ring write
  localparam longint TRIGGER_LAG = 5;

  // Longest wait for the ring, the 2 us of arbitration or a ring reset and the few cycles of the
  // log's input stages and holds
  localparam longint RECORD_WAIT = 200;

  // Core cycles with room for every sequencer record within which a trigger record is written or
  // replaced
  localparam longint TRIGGER_ROOMY_WAIT = 64;

  // Clocks, 93.75 MHz core and 125 MHz host
  logic clk = 1'b0;
  logic host_clk = 1'b0;

  always #5.333 clk = !clk;
  always #4.0 host_clk = !host_clk;

  // DUT ports
  logic        rst, power_on_rst, host_rst;
  logic [63:0] timebase;

  logic        result_valid [4];
  logic        result_fail [4];
  logic [4:0]  result_count [4];
  logic [8:0]  result_first [4];
  logic [23:0] result_parts [4];
  logic [3:0]  result_marker_errors [4];
  logic [10:0] result_first_unused [4];
  logic        result_coarse [4];
  logic [3:0]  result_offset [4];
  logic [63:0] result_stamp [4];
  logic        spoiled_valid [4];
  logic [7:0]  spoiled_number [4];
  logic        spoiled_fail [4];
  logic [5:0]  spoiled_count [4];
  logic        spoiled_open_frame [4];
  logic        frame_valid [4];
  logic [7:0]  frame_codeword [4];
  logic [10:0] frame_length [4];
  logic [5:0]  frame_status [4];
  logic [5:0]  frame_block [4];
  logic [63:0] frame_stamp [4];
  logic        oversize_valid [4];
  logic [7:0]  oversize_codeword [4];
  logic [5:0]  oversize_block [4];
  logic        oversize_spoiled [4];
  logic [63:0] oversize_stamp [4];
  logic [2:0]  lock_event [4];
  logic [63:0] lock_lost_stamp [4];
  logic        lock_lost_cause [4];
  logic [1:0]  lock_lost_source [4];
  logic        clock_event_valid [4];
  logic        clock_event_return [4];
  logic [63:0] clock_event_stamp [4];
  logic [8:0]  domain_reset_toggle;
  logic        trigger_accepted = 1'b0;
  logic [6:0]  trigger_event = '0;
  logic [16:0] trigger_stamp = '0;
  logic [2:0]  trigger_cause = '0;
  logic [1:0]  trigger_direction = '0;
  logic [15:0] capture_number = '0;
  logic [3:0]  record_dropped;
  logic        word_written;
  logic [2:0]  records_dropped;
  logic        overflow_written;
  logic        host_ring_active;
  logic [31:0] host_write_index;
  logic [15:0] host_generation;
  logic [31:0] host_release_index;
  logic        host_read_enable;
  logic [12:0] host_read_address;
  logic [63:0] host_read_data;

  event_log dut (.*);

  // Results
  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string message);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 30) $display("FAIL %0d: %s", timebase, message);
    end
  endtask

  // Expected records
  typedef struct {
    logic [63:0] word;
    longint      produced;
    longint      stamp;
    longint      decided;
  } expect_t;

  expect_t expected [16][$];
  int      credits [16];
  bit      dropped_stamps [longint];
  longint  overflow_first [$];
  int      lost_skips = 0;
  int      credit_skips = 0;
  longint  lost_before = 0;
  int      plant = 0;
  int      codeword_entries = 0;

  function automatic logic [63:0] record_word(input logic [3:0] kind, input int direction, input longint stamp,
                                              input logic [40:0] fields);
    return {kind, 2'(direction), 17'(stamp), fields};
  endfunction

  function automatic void expect_record(input int direction, input logic [3:0] kind, input expect_t entry);
    // The planted fault flips the corrected count of the 40th codeword entry of direction 2
    if (kind == 4'h1 && direction == 2) begin
      codeword_entries++;
      if (plant != 0 && codeword_entries == 40) entry.word[30] = !entry.word[30];
    end
    expected[direction * 4 + int'(kind) - 1].push_back(entry);
  endfunction

  // Slice plans, one entry per cycle and output
  typedef struct {
    logic        fail;
    logic [4:0]  count;
    logic [23:0] parts;
    logic        coarse;
    logic [3:0]  offset;
    logic [63:0] stamp;
  } result_t;

  typedef struct {
    logic [7:0] number;
    logic [5:0] count;
    logic       open;
  } spoiled_t;

  typedef struct {
    logic [7:0]  codeword;
    logic [5:0]  status;
    logic [5:0]  block;
    logic [10:0] length;
    logic [63:0] stamp;
  } frame_t;

  typedef struct {
    logic [7:0]  codeword;
    logic [5:0]  block;
    logic        spoiled;
    logic [63:0] stamp;
  } oversize_t;

  typedef struct {
    logic        cause;
    logic [1:0]  source;
    logic [63:0] stamp;
  } lock_t;

  typedef struct {
    logic        back;
    logic [63:0] stamp;
  } clock_t;

  result_t   plan_result [4][longint];
  spoiled_t  plan_spoiled [4][longint];
  frame_t    plan_frame [4][longint];
  oversize_t plan_oversize [4][longint];
  lock_t     plan_lock [4][longint];
  clock_t    plan_clock [4][longint];

  // Trigger accepts, planned by the cycle of the trigger_accepted pulse
  localparam logic [2:0] CAUSE_COMMAND  = 3'd1;
  localparam logic [2:0] CAUSE_EXTERNAL = 3'd2;
  localparam logic [2:0] CAUSE_EVENT    = 3'd3;

  // The record word, pulse cycle and room count are filled in at the pulse
  typedef struct {
    logic [2:0]  cause;
    logic [1:0]  direction;
    logic [6:0]  kind;
    longint      stamp;
    logic [63:0] word;
    longint      pulse;
    longint      roomy;
  } trigger_t;

  trigger_t    plan_trigger_at [longint];
  logic [15:0] plan_arm_at [longint];
  trigger_t    accepts [$];
  int          trigger_outcome [longint];
  localparam int TRIGGER_WRITTEN  = 1;
  localparam int TRIGGER_REPLACED = 2;
  int          trigger_next = 0;
  int          triggers_replaced = 0;
  int          trigger_races = 0;
  trigger_t    trigger_held;
  longint      last_pulse = -10;
  longint      next_trigger = 0;
  bit          random_triggers = 0;
  bit          race_armed = 0;

  // Core cycles in which the active ring had 16 or more free words, enough for every sequencer record
  // at once, counted since power-on
  longint      roomy_cycles = 0;

  // Frame state per direction
  typedef struct {
    bit          open;
    longint      start_sequence;
    logic [5:0]  start_block;
    logic [63:0] stamp;
    int          length;
    bit          spoiled;
    bit          crc_bad;
    int          target;
    bit          oversize;
    bit          oversize_bad;
  } frame_state_t;

  // Bad-frame groups per start codeword, completed in codeword order
  typedef struct {
    longint      serial;
    logic [34:0] map;
    logic [63:0] stamp;
    longint      decided;
    longint      spoiled_time;
    bit          blocks_done;
    bit          tail_open;
  } group_t;

  frame_state_t frame_state [4];
  group_t       groups [4][$];
  longint       sequence_count [4];
  longint       next_start [4];
  longint       latency [4];

  // Traffic settings
  int  corrected_percent = 30;
  int  failed_percent = 5;
  int  start_percent = 20;
  int  crc_percent = 20;
  int  giant_percent = 2;
  int  break_percent = 5;
  int  event_percent = 2;
  bit  full_rate = 0;
  bit  traffic = 0;

  function automatic int block_beat(input int block);
    return 9 * (block / 4) + 2 * (block % 4) + 2;
  endfunction

  function automatic group_t new_group(input longint serial);
    group_t group;
    group.serial     = serial;
    group.map          = '0;
    group.stamp        = '0;
    group.decided      = 0;
    group.spoiled_time = 0;
    group.blocks_done  = 0;
    group.tail_open    = 0;
    return group;
  endfunction

  function automatic int group_index(input int direction, input longint serial);
    for (int i = 0; i < groups[direction].size(); i++) begin
      if (groups[direction][i].serial == serial) return i;
    end
    return -1;
  endfunction

  // A frame is decided at its end or at the oversize notice. Bad frames join the group
  // of their start codeword.
  function automatic void decide_frame(input int direction, input longint time_decided, input bit bad);
    int     index;
    group_t group;
    index = group_index(direction, frame_state[direction].start_sequence);
    if (index < 0) return;
    group = groups[direction][index];
    if (bad) begin
      if (group.map == '0) group.stamp = frame_state[direction].stamp;
      group.map = group.map | (35'd1 << (frame_state[direction].start_block - 6'd1));
    end
    if (time_decided > group.decided) group.decided = time_decided;
    groups[direction][index] = group;
  endfunction

  // Frame record at the end of the open frame. A giant was decided at its notice already.
  function automatic void close_frame(input int direction, input longint time_end, input bit sequence_error,
                                      input bit closing_fail);
    frame_t  frame;
    longint  serial;
    bit      spoiled;
    int      index;
    serial = frame_state[direction].start_sequence;
    spoiled  = frame_state[direction].spoiled || closing_fail;
    frame.codeword = 8'(serial);
    frame.block    = frame_state[direction].start_block;
    frame.length   = 11'(frame_state[direction].length > 2047 ? 2047 : frame_state[direction].length);
    frame.stamp    = frame_state[direction].stamp;
    frame.status   = {sequence_error, frame_state[direction].length > 1522, frame_state[direction].length < 64,
                      1'b0, spoiled, frame_state[direction].crc_bad};
    plan_frame[direction][time_end] = frame;
    if (!frame_state[direction].oversize) decide_frame(direction, time_end, frame.status != '0 && !spoiled);
    index = group_index(direction, serial);
    if (index >= 0) groups[direction][index].tail_open = 0;
    frame_state[direction].open = 0;
  endfunction

  function automatic void open_frame(input int direction, input longint serial, input int block,
                                     input logic [63:0] stamp, input bit fail);
    frame_state[direction].open           = 1;
    frame_state[direction].start_sequence = serial;
    frame_state[direction].start_block    = 6'(block);
    frame_state[direction].stamp          = stamp;
    frame_state[direction].length         = 9;
    frame_state[direction].spoiled        = fail;
    frame_state[direction].crc_bad        = full_rate || $urandom_range(99) < crc_percent;
    frame_state[direction].oversize       = 0;
    if (full_rate) frame_state[direction].target = 2;
    else if ($urandom_range(99) < giant_percent) frame_state[direction].target = 160;
    else frame_state[direction].target = $urandom_range(1, 20);
  endfunction

  // Expected bad-frame entries leave in codeword order once their codeword is done
  function automatic void finish_groups(input int direction);
    expect_t entry;
    while (groups[direction].size() > 0 && groups[direction][0].blocks_done && !groups[direction][0].tail_open) begin
      if (groups[direction][0].map != '0) begin
        entry.word     = record_word(4'h2, direction, groups[direction][0].stamp, {6'd0, groups[direction][0].map});
        entry.stamp    = groups[direction][0].stamp;
        entry.decided  = groups[direction][0].decided;
        entry.produced = groups[direction][0].decided > groups[direction][0].spoiled_time
                         ? groups[direction][0].decided : groups[direction][0].spoiled_time;
        expect_record(direction, 4'h2, entry);
      end
      void'(groups[direction].pop_front());
    end
  endfunction

  // One codeword of one direction, first output beat at start
  task automatic plan_codeword(input int direction, input longint start);
    result_t     result;
    spoiled_t    spoiled;
    expect_t     entry;
    longint      serial;
    logic [63:0] codeword_stamp;
    bit          fail;
    int          spoiled_frames;
    bit          counted;
    longint      block_time;
    longint      spoiled_time;
    int          roll;
    int          first_symbol;

    serial       = sequence_count[direction]++;
    codeword_stamp = 64'(20 * (start - latency[direction]) + $urandom_range(19));
    fail           = !full_rate && $urandom_range(99) < failed_percent;
    spoiled_time   = start + 83;

    // Result, 13 cycles after the first beat
    result.fail   = fail;
    result.coarse = fail && $urandom_range(3) == 0;
    if (fail) begin
      result.count  = 5'd0;
      result.offset = result.coarse ? 4'd0 : 4'($urandom_range(14));
      first_symbol  = result.coarse ? 0 : $urandom_range(359);
    end else if (full_rate || $urandom_range(99) < corrected_percent) begin
      result.count  = 5'($urandom_range(1, 18));
      first_symbol  = $urandom_range(359);
      result.offset = 4'(first_symbol % 15);
    end else begin
      result.count  = 5'd0;
      result.offset = 4'd0;
      first_symbol  = 0;
    end
    result.parts = (fail || result.count != 0) ? 24'($urandom()) | (24'd1 << (first_symbol / 15)) : 24'd0;
    result.stamp = codeword_stamp + 64'(6 * first_symbol);
    plan_result[direction][start + 13] = result;

    groups[direction].push_back(new_group(serial));

    // Blocks 1 to 35
    spoiled_frames = 0;
    counted = 0;
    for (int block = 1; block < 36; block++) begin
      block_time = start + longint'(block_beat(block)) + 2;
      if (!frame_state[direction].open) begin
        if (full_rate ? block % 4 == 1 : $urandom_range(99) < start_percent) begin
          open_frame(direction, serial, block, codeword_stamp + 64'(54 * block), fail);
          if (fail) spoiled_frames++;
          counted = 1;
        end
      end else begin
        if (fail && !counted) spoiled_frames++;
        roll = $urandom_range(99);
        if (frame_state[direction].length < 9 + 10 * frame_state[direction].target) begin
          frame_state[direction].length += 10;
          frame_state[direction].spoiled |= fail;
          counted = 1;
        end else if (roll < 70) begin
          // terminate, record five or six cycles on
          frame_state[direction].length += $urandom_range(9);
          frame_state[direction].spoiled |= fail;
          close_frame(direction, block_time + 5 + longint'($urandom_range(1)), 0, 0);
          counted = 0;
        end else if (roll < 85) begin
          // start, ending the frame out of serial
          close_frame(direction, block_time + 4, 1, fail);
          open_frame(direction, serial, block, codeword_stamp + 64'(54 * block), fail);
          if (fail) spoiled_frames++;
          counted = 1;
        end else begin
          // idle
          close_frame(direction, block_time + 4, 1, fail);
          counted = 0;
        end

        // Oversize notice two cycles after the block that passes 1522 bytes
        if (frame_state[direction].open && !frame_state[direction].oversize
            && frame_state[direction].length > 1522) begin
          oversize_t notice;
          notice.codeword = 8'(frame_state[direction].start_sequence);
          notice.block    = frame_state[direction].start_block;
          notice.spoiled  = frame_state[direction].spoiled;
          notice.stamp    = frame_state[direction].stamp;
          plan_oversize[direction][block_time + 2] = notice;
          frame_state[direction].oversize = 1;
          decide_frame(direction, block_time + 2, !notice.spoiled);
          begin
            int index;
            index = group_index(direction, frame_state[direction].start_sequence);
            if (index >= 0) groups[direction][index].tail_open = 0;
          end
        end
      end
    end

    // Spoiled count one cycle after block 35
    spoiled.number = 8'(serial);
    spoiled.count  = fail ? 6'(spoiled_frames) : 6'd0;
    spoiled.open   = frame_state[direction].open && frame_state[direction].start_sequence == serial;
    plan_spoiled[direction][spoiled_time] = spoiled;
    if (spoiled.open && !frame_state[direction].oversize) groups[direction][$].tail_open = 1;
    groups[direction][$].blocks_done  = 1;
    groups[direction][$].spoiled_time = spoiled_time;

    // A stream break right after the codeword, the earliest end of an open frame
    if (frame_state[direction].open && !full_rate && $urandom_range(99) < break_percent) begin
      close_frame(direction, start + 82 + 6, 1, 0);
    end

    finish_groups(direction);

    if (fail || result.count != 0) begin
      entry.word     = record_word(4'h1, direction, result.stamp, {result.offset, result.fail, result.coarse,
                                                                     result.count, spoiled.count, result.parts});
      entry.stamp    = result.stamp;
      entry.produced = spoiled_time;
      entry.decided  = 0;
      expect_record(direction, 4'h1, entry);
    end
  endtask

  task automatic plan_clock_event(input int direction, input longint when);
    expect_t entry;
    clock_t  clock_event;
    clock_event.back  = 1'($urandom_range(1));
    clock_event.stamp = 64'(20 * (when - 3) + $urandom_range(19));
    plan_clock[direction][when] = clock_event;
    entry.word = record_word(4'h4, direction, clock_event.stamp, {4'd0, clock_event.back, 36'd0});
    entry.stamp = clock_event.stamp;
    entry.produced = when;
    entry.decided = 0;
    expect_record(direction, 4'h4, entry);
  endtask

  // Lock loss and clock events, away from codeword timing
  task automatic plan_events(input int direction, input longint when);
    expect_t entry;
    if ($urandom_range(1) == 0) begin
      lock_t loss;
      loss.cause  = 1'($urandom_range(1));
      loss.source = 2'($urandom_range(2));
      loss.stamp  = 64'(20 * (when - 40) + $urandom_range(19));
      plan_lock[direction][when] = loss;
      entry.word = record_word(4'h3, direction, loss.stamp, {4'd0, loss.cause, loss.source, 34'd0});
      entry.stamp = loss.stamp;
      entry.produced = when;
      entry.decided = 0;
      expect_record(direction, 4'h3, entry);
    end else begin
      plan_clock_event(direction, when);
    end
  endtask

  // A trigger accept. The capture unit accepts in the cycle before the pulse, and an arm five cycles
  // before the pulse gives the capture number and clears the held cause and direction, as the
  // capture unit's arm does. Only the OAM sources bring a stamp of their own, one that lies some
  // codewords and the latency before the accept.
  function automatic longint plan_trigger(input longint pulse, input logic [2:0] cause, input int direction,
                                          input int kind_bit, input longint oam_back);
    trigger_t trigger;
    trigger.cause     = cause;
    trigger.direction = cause == CAUSE_EVENT ? 2'(direction) : 2'd0;
    trigger.kind      = cause == CAUSE_EVENT ? 7'd1 << kind_bit : 7'd0;
    if (cause == CAUSE_EVENT && kind_bit >= 5) begin
      trigger.stamp = 20 * (pulse - 1 - latency[direction] - oam_back) + longint'($urandom_range(19));
    end else begin
      trigger.stamp = 20 * (pulse - 1);
    end
    plan_trigger_at[pulse] = trigger;
    plan_arm_at[pulse - 5] = 16'($urandom());
    return pulse;
  endfunction

  function automatic void plan_random_trigger(input longint pulse);
    void'(plan_trigger(pulse, 3'($urandom_range(1, 3)), $urandom_range(3), $urandom_range(6),
                       longint'($urandom_range(600))));
  endfunction

  // Slice reset: planned outputs and unfinished expectations go
  task automatic reset_slices(input longint now);
    for (int d = 0; d < DIRECTIONS; d++) begin
      plan_result[d].delete();
      plan_spoiled[d].delete();
      plan_frame[d].delete();
      plan_oversize[d].delete();
      plan_lock[d].delete();
      plan_clock[d].delete();
      groups[d].delete();
      frame_state[d].open = 0;
      sequence_count[d] = 0;
      for (int t = 0; t < 4; t++) begin
        while (expected[d * 4 + t].size() > 0 && expected[d * 4 + t][$].produced >= now) begin
          void'(expected[d * 4 + t].pop_back());
        end
      end
    end
  endtask

  // Core clock: timebase, planning and driving
  longint now = 0;
  longint toggle_time [$];
  int     toggle_bit [$];

  task automatic toggle_domain(input int code);
    domain_reset_toggle[code] <= !domain_reset_toggle[code];
    toggle_time.push_back(now);
    toggle_bit.push_back(code);
  endtask

  always @(posedge clk) begin
    if (power_on_rst) begin
      timebase <= '0;
      now = 0;
    end else begin
      timebase <= timebase + 64'd1;
      now = longint'(timebase) + 1;
    end

    // Plan ahead by 400 cycles
    if (traffic && !rst) begin
      for (int d = 0; d < DIRECTIONS; d++) begin
        while (next_start[d] < now + 400) begin
          if (next_start[d] < now + 20) next_start[d] = now + 20;
          plan_codeword(d, next_start[d]);
          if (!full_rate && $urandom_range(99) < event_percent) plan_events(d, next_start[d] + 40);
          next_start[d] += full_rate ? 108 : longint'($urandom_range(95, 125));
        end
      end
    end

    // Random triggers, and one that meets a waiting trigger record as its first word goes out
    if (traffic && random_triggers && !rst && now >= next_trigger) begin
      plan_random_trigger(now + 10);
      next_trigger = now + longint'($urandom_range(2000, 6000));
    end
    if (race_armed && overflow_written) begin
      void'(plan_trigger(now + 5, CAUSE_EXTERNAL, 0, 0, 0));
      race_armed = 0;
    end

    // Trigger pulse, with the cause and direction held from the next cycle
    if (rst) plan_trigger_at.delete(now);
    trigger_accepted <= plan_trigger_at.exists(now);
    if (plan_trigger_at.exists(now)) begin
      trigger_held = plan_trigger_at[now];
      trigger_event <= trigger_held.kind;
      trigger_stamp <= 17'(trigger_held.stamp);
      trigger_held.word  = {4'h8, trigger_held.direction, 17'(trigger_held.stamp), trigger_held.cause,
                            trigger_held.kind, 15'd0, capture_number};
      trigger_held.pulse = now;
      trigger_held.roomy = roomy_cycles;
      accepts.push_back(trigger_held);
      last_pulse = now;
      plan_trigger_at.delete(now);
    end else begin
      trigger_event <= 7'($urandom());
      trigger_stamp <= 17'($urandom());
    end
    if (now == last_pulse + 1) begin
      trigger_cause     <= trigger_held.cause;
      trigger_direction <= trigger_held.direction;
    end
    if (plan_arm_at.exists(now)) begin
      capture_number    <= plan_arm_at[now];
      trigger_cause     <= '0;
      trigger_direction <= '0;
      plan_arm_at.delete(now);
    end

    for (int d = 0; d < DIRECTIONS; d++) begin
      result_valid[d]       <= plan_result[d].exists(now);
      spoiled_valid[d]      <= plan_spoiled[d].exists(now);
      frame_valid[d]        <= plan_frame[d].exists(now);
      oversize_valid[d]     <= plan_oversize[d].exists(now);
      lock_event[d]         <= {1'(plan_lock[d].exists(now)), 2'b00};
      clock_event_valid[d]  <= plan_clock[d].exists(now);
      if (plan_result[d].exists(now)) begin
        result_fail[d]   <= plan_result[d][now].fail;
        result_count[d]  <= plan_result[d][now].count;
        result_parts[d]  <= plan_result[d][now].parts;
        result_coarse[d] <= plan_result[d][now].coarse;
        result_offset[d] <= plan_result[d][now].offset;
        result_stamp[d]  <= plan_result[d][now].stamp;
        result_first[d]  <= 9'($urandom());
        plan_result[d].delete(now);
      end
      if (plan_spoiled[d].exists(now)) begin
        spoiled_number[d]     <= plan_spoiled[d][now].number;
        spoiled_count[d]      <= plan_spoiled[d][now].count;
        spoiled_open_frame[d] <= plan_spoiled[d][now].open;
        spoiled_fail[d]       <= plan_spoiled[d][now].count != 0;
        plan_spoiled[d].delete(now);
      end
      if (plan_frame[d].exists(now)) begin
        frame_codeword[d] <= plan_frame[d][now].codeword;
        frame_status[d]   <= plan_frame[d][now].status;
        frame_block[d]    <= plan_frame[d][now].block;
        frame_length[d]   <= plan_frame[d][now].length;
        frame_stamp[d]    <= plan_frame[d][now].stamp;
        plan_frame[d].delete(now);
      end
      if (plan_oversize[d].exists(now)) begin
        oversize_codeword[d] <= plan_oversize[d][now].codeword;
        oversize_block[d]    <= plan_oversize[d][now].block;
        oversize_spoiled[d]  <= plan_oversize[d][now].spoiled;
        oversize_stamp[d]    <= plan_oversize[d][now].stamp;
        plan_oversize[d].delete(now);
      end
      if (plan_lock[d].exists(now)) begin
        lock_lost_cause[d]  <= plan_lock[d][now].cause;
        lock_lost_source[d] <= plan_lock[d][now].source;
        lock_lost_stamp[d]  <= plan_lock[d][now].stamp;
        plan_lock[d].delete(now);
      end
      if (plan_clock[d].exists(now)) begin
        clock_event_return[d] <= plan_clock[d][now].back;
        clock_event_stamp[d]  <= plan_clock[d][now].stamp;
        plan_clock[d].delete(now);
      end
    end
  end

  // Ring writes seen inside the DUT: time and word by generation and index
  longint write_time [longint];
  logic [63:0] write_word [longint];
  longint ring_writes = 0;
  longint counted_words = 0;
  longint counted_drops = 0;
  longint counted_overflows = 0;

  // Cycles short of space for a full stamp, total at each ring write
  longint short_cycles = 0;
  longint write_short [longint];
  longint write_roomy [longint];
  longint last_stamp_written = 0;

  // The first record dropped after each overflow record, taken from the log's queue read, and the
  // first record_dropped pulse. Episodes are kept by the grant cycle of the overflow record that
  // reports them.
  typedef struct {
    bit          seen;
    logic [63:0] word;
    longint      stamp;
    longint      counted;
  } episode_t;

  localparam episode_t NO_EPISODE = '{0, '0, -1, -1};

  episode_t episode = NO_EPISODE;
  episode_t episodes [longint];
  int       overflows_checked = 0;

  function automatic longint expected_stamp(input logic [63:0] word);
    int queue;
    if (word[63:60] == 4'h0 || word[63:60] > 4'h4) return -1;
    queue = int'(word[59:58]) * 4 + int'(word[63:60]) - 1;
    foreach (expected[queue][i]) begin
      if (expected[queue][i].word == word) return expected[queue][i].stamp;
    end
    return -1;
  endfunction

  // Words that land in the ring are the steps of its write index, seen between the edges
  longint landed_words = 0;
  logic [31:0] index_seen = '0;

  always @(negedge clk) begin
    if (!power_on_rst && dut.u_ring.write_index == index_seen + 32'd1) landed_words++;
    index_seen = dut.u_ring.write_index;
  end

  always @(posedge clk) begin
    if (!power_on_rst) begin
      if (dut.ring_write && dut.u_ring.active) begin
        write_time[{16'd0, dut.u_ring.generation, 13'd0, dut.u_ring.write_index[18:0]}] = longint'(timebase);
        write_word[{16'd0, dut.u_ring.generation, 13'd0, dut.u_ring.write_index[18:0]}] = dut.ring_write_word;
        write_short[{16'd0, dut.u_ring.generation, 13'd0, dut.u_ring.write_index[18:0]}] = short_cycles;
        write_roomy[{16'd0, dut.u_ring.generation, 13'd0, dut.u_ring.write_index[18:0]}] = roomy_cycles;
        if (dut.ring_write_word[63:60] == 4'h7) last_stamp_written = longint'(timebase);
        ring_writes++;
      end
      if (dut.space < 14'd2) short_cycles++;
      if (dut.ring_active && !rst && dut.space >= 14'd16) roomy_cycles++;

      // Drop episodes
      if (rst) begin
        episode = NO_EPISODE;
      end else begin
        if (dut.drop_read != '0 && !episode.seen) begin
          episode.seen  = 1;
          episode.word  = {dut.queue_word[61:58], dut.read_direction_read, dut.queue_word[57:0]};
          episode.stamp = expected_stamp(episode.word);
        end
        if (record_dropped != '0 && episode.counted < 0) episode.counted = longint'(timebase);
        if (overflow_written) begin
          episodes[longint'(timebase) - 1] = episode;
          episode = NO_EPISODE;
        end
      end
      // The global counters are cleared at power-on only, so they also take a pulse that is still
      // out at the first edge of a core reset
      counted_words     += longint'(word_written);
      counted_drops     += longint'(records_dropped);
      counted_overflows += longint'(overflow_written);
      if (!rst) check(records_dropped == 3'($countones(record_dropped)), "records_dropped differs from record_dropped");
    end
  end

  // Reader
  int          generation = 0;
  int          reader_generation = 0;
  bit          release_request = 0;
  bit          reader_stall = 0;
  bit          release_hold = 0;
  bit          check_first_read = 0;
  longint      read_index = 0;
  logic [63:0] words [$];
  longint      reference = -1;
  longint      last_stamp_word = -1;
  longint      last_stamp_short = 0;
  int          last_type = 0;
  longint      records_read = 0;
  int          type_count [16];
  longint      interval_max = 0;
  longint      fill_max = 0;
  longint      wait_max = 0;
  longint      trigger_wait_max = 0;
  longint      watch_from = -1;
  int          watched [$];

  function automatic longint extend(input logic [16:0] low, input longint full);
    longint candidate;
    candidate = (full & ~(STAMP_SPAN - 1)) | longint'(low);
    if (candidate - full > STAMP_SPAN / 2) candidate -= STAMP_SPAN;
    else if (full - candidate > STAMP_SPAN / 2) candidate += STAMP_SPAN;
    return candidate;
  endfunction

  // Finds a record in its queue. Entries skipped on the way must be paid for by an
  // overflow credit or be older than the last ring reset.
  task automatic match(input int queue, input logic [63:0] word, input longint written);
    int position;
    position = -1;
    for (int i = 0; i < expected[queue].size(); i++) begin
      if (expected[queue][i].word == word) begin
        position = i;
        break;
      end
    end
    if (position < 0) begin
      check(0, $sformatf("record %h of direction %0d type %0d not expected, next expected %h", word, queue / 4,
                         queue % 4 + 1, expected[queue].size() > 0 ? expected[queue][0].word : 64'd0));
      return;
    end
    for (int i = 0; i < position; i++) begin
      if (credits[queue] > 0) begin
        credits[queue]--;
        credit_skips++;
        dropped_stamps[expected[queue][0].stamp] = 1'b1;
      end else if (expected[queue][0].produced < lost_before) begin
        lost_skips++;
      end else begin
        check(0, $sformatf("record %h of direction %0d lost without an overflow record", expected[queue][0].word,
                           queue / 4));
      end
      void'(expected[queue].pop_front());
    end
    check(1, "");

    // A record of a direction never waits for space, so it reaches the ring within 2 us of its build
    if (written >= 0) begin
      check(written - expected[queue][0].produced <= RECORD_WAIT,
            $sformatf("record %h of direction %0d written %0d cycles after it was built", word, queue / 4,
                      written - expected[queue][0].produced));
      if (written - expected[queue][0].produced > wait_max) wait_max = written - expected[queue][0].produced;
    end

    if (reference >= 0) begin
      check(extend(word[57:41], 20 * reference) == expected[queue][0].stamp,
            $sformatf("stamp %h of direction %0d extends to %0d, full stamp %0d", word[57:41], queue / 4,
                      extend(word[57:41], 20 * reference), expected[queue][0].stamp));
    end
    if (queue % 4 == 1) begin
      check(written > expected[queue][0].decided,
            $sformatf("bad-frame entry written at %0d before its last frame was decided at %0d", written,
                      expected[queue][0].decided));
      check(written < expected[queue][0].produced + 60 || reader_stall || written < lost_before + 2000,
            $sformatf("bad-frame entry written at %0d, codeword done at %0d", written, expected[queue][0].produced));
    end
    void'(expected[queue].pop_front());
  endtask

  // A trigger record carries the last accept that it could see. Accepts passed over since the last
  // trigger record were replaced while they waited, which takes a ring without room.
  task automatic check_trigger(input logic [63:0] word, input logic [63:0] time_word, input longint written,
                               input longint roomy);
    trigger_t accept;
    int       last;
    last = -1;
    for (int i = accepts.size() - 1; i >= 0; i--) begin
      if (accepts[i].pulse <= written - TRIGGER_LAG) begin
        last = i;
        break;
      end
    end
    if (last < trigger_next) begin
      check(0, $sformatf("trigger record %h written at %0d with no new accept before it", word, written));
      return;
    end
    for (int i = trigger_next; i < last; i++) begin
      check(accepts[i].pulse < lost_before || accepts[i + 1].roomy - accepts[i].roomy <= TRIGGER_ROOMY_WAIT,
            $sformatf("trigger accepted at %0d replaced after %0d cycles with room", accepts[i].pulse,
                      accepts[i + 1].roomy - accepts[i].roomy));
      trigger_outcome[accepts[i].pulse] = TRIGGER_REPLACED;
      triggers_replaced++;
    end
    accept = accepts[last];
    trigger_outcome[accept.pulse] = TRIGGER_WRITTEN;
    trigger_next = last + 1;
    if (trigger_next < accepts.size() && accepts[trigger_next].pulse == written - TRIGGER_LAG + 1) trigger_races++;

    // Both words, field by field
    check(longint'(time_word) == accept.pulse - 1,
          $sformatf("trigger word 1 %0d, accept in cycle %0d", time_word, accept.pulse - 1));
    check(word[59:58] == accept.word[59:58], $sformatf("trigger direction %0d, expected %0d", word[59:58],
                                                       accept.word[59:58]));
    check(word[57:41] == accept.word[57:41], $sformatf("trigger stamp %h, expected %h", word[57:41],
                                                       accept.word[57:41]));
    check(word[40:38] == accept.word[40:38], $sformatf("trigger cause %0d, expected %0d", word[40:38],
                                                       accept.word[40:38]));
    check(word[37:31] == accept.word[37:31], $sformatf("trigger event kind %b, expected %b", word[37:31],
                                                       accept.word[37:31]));
    check(word[30:16] == '0, $sformatf("trigger word %h", word));
    check(word[15:0] == accept.word[15:0], $sformatf("trigger capture number %0d, expected %0d", word[15:0],
                                                     accept.word[15:0]));
    check(extend(word[57:41], 20 * longint'(time_word)) == accept.stamp,
          $sformatf("trigger stamp %h extends to %0d against word 1 %0d, trigger stamp %0d", word[57:41],
                    extend(word[57:41], 20 * longint'(time_word)), time_word, accept.stamp));
    check(roomy - accept.roomy <= TRIGGER_ROOMY_WAIT,
          $sformatf("trigger accepted at %0d written at %0d after %0d cycles with room", accept.pulse, written,
                    roomy - accept.roomy));
    if (roomy - accept.roomy > trigger_wait_max) trigger_wait_max = roomy - accept.roomy;
  endtask

  // Restart mask from the toggles that had crossed by the time of writing
  logic [8:0] toggles_reported = '0;

  task automatic check_record(input longint index);
    logic [63:0] word;
    logic [3:0]  kind;
    longint      key;
    longint      written;
    word    = words[0];
    kind    = word[63:60];
    key     = {16'd0, 16'(reader_generation), 13'd0, 19'(index)};
    written = write_time.exists(key) ? write_time[key] : -1;
    check(write_word.exists(key) && write_word[key] == word, $sformatf("word %0d read back as %h", index, word));
    if (last_type == 5 || last_type == 6) check(kind == 4'h7, "no full stamp after a restart or overflow record");
    case (kind)
      4'h1, 4'h2, 4'h3, 4'h4: match(int'(word[59:58]) * 4 + int'(kind) - 1, word, written);
      4'h5: begin
        logic [8:0] crossed;
        crossed = '0;
        for (int i = 0; i < toggle_time.size(); i++) begin
          if (toggle_time[i] < written) crossed[toggle_bit[i]] = !crossed[toggle_bit[i]];
        end
        if (word[30]) check(type_count[6] >= 1, "restart record of the full ring ahead of the overflow record");
        check(word[36:28] == (crossed ^ toggles_reported), $sformatf("restart mask %b, expected %b", word[36:28],
                                                                    crossed ^ toggles_reported));
        toggles_reported = toggles_reported ^ word[36:28];
        check(word[15:0] == 16'(reader_generation), $sformatf("restart generation %0d, expected %0d", word[15:0],
                                                              reader_generation));
        check(word[57:41] == 17'(20 * (written - WRITE_LAG)) && word[59:58] == 2'd0 && word[40:37] == '0
              && word[27:16] == '0,
              $sformatf("restart word %h written at %0d", word, written));
        if (reference >= 0) begin
          check(extend(word[57:41], 20 * reference) == 20 * (written - WRITE_LAG), "restart stamp extension");
        end
      end
      4'h6: begin
        longint total;
        total = 0;
        for (int d = 0; d < DIRECTIONS; d++) begin
          for (int t = 0; t < 4; t++) begin
            credits[d * 4 + t] += int'(words[1 + d][63 - 16 * t -: 16]);
            total += longint'(words[1 + d][63 - 16 * t -: 16]);
          end
        end
        check(total == longint'(word[31:0]) && total > 0,
              $sformatf("overflow total %0d, counts %0d", word[31:0], total));
        check(word[59:58] == 2'd0 && word[40:32] == '0, $sformatf("overflow word %h", word));

        // First-drop stamp against word 5
        if (episodes.exists(written - WRITE_LAG)) begin
          episode_t first;
          longint   extended;
          first    = episodes[written - WRITE_LAG];
          extended = extend(word[57:41], 20 * longint'(words[5]));
          check(first.stamp >= 0, $sformatf("first dropped record %h was not expected", first.word));
          check(extended == first.stamp,
                $sformatf("overflow first-drop stamp %h extends to %0d against word 5 %0d, first dropped record %h has %0d",
                          word[57:41], extended, words[5], first.word, first.stamp));
          check(longint'(words[5]) >= first.counted - 3 && longint'(words[5]) < first.counted,
                $sformatf("overflow word 5 %0d, first drop counted at %0d", words[5], first.counted));
          overflow_first.push_back(extended);
          overflows_checked++;
        end else begin
          check(0, $sformatf("overflow record written at %0d with no drop before it", written));
        end
        $display("overflow record at %0d: %0d records dropped", written, total);
      end
      4'h7: begin
        longint starved_total;
        longint starved;
        check(word[57:41] == 17'(20 * words[1]) && word[59:58] == 2'd0 && word[40:0] == '0,
              $sformatf("full stamp %h %h", word, words[1]));
        check(longint'(words[1]) == written - WRITE_LAG, $sformatf("full stamp %0d written at %0d", words[1], written));

        // A stamp may come later than 2,048 cycles only by the cycles in which fewer than its two words
        // were free. It falls due at 1,984 cycles, which leaves 64 for the grant.
        starved_total = write_short.exists(key) ? write_short[key] : short_cycles;
        starved       = starved_total - last_stamp_short;
        if (last_stamp_word >= 0 && last_type != 6) begin
          check(longint'(words[1]) - last_stamp_word <= 2048 + starved,
                $sformatf("full stamps %0d cycles apart, %0d of them short of space", longint'(words[1]) - last_stamp_word,
                          starved));
          if (longint'(words[1]) - last_stamp_word > interval_max) interval_max = longint'(words[1]) - last_stamp_word;
        end
        last_stamp_word  = longint'(words[1]);
        last_stamp_short = starved_total;
        reference = longint'(words[1]);
      end
      4'h8: check_trigger(word, words[1], written, write_roomy.exists(key) ? write_roomy[key] : roomy_cycles);
      default: check(0, $sformatf("record type %0d", kind));
    endcase
    if (watch_from >= 0 && written >= watch_from) watched.push_back(int'(kind));
    last_type = int'(kind);
    type_count[kind]++;
    records_read++;
  endtask

  function automatic int record_words(input logic [3:0] kind);
    return kind == 4'h6 ? 6 : kind == 4'h7 || kind == 4'h8 ? 2 : 1;
  endfunction

  // Reads one word, data two cycles after the enable
  task automatic read_ring(input longint index, output logic [63:0] data, output bit good);
    host_read_enable  <= 1'b1;
    host_read_address <= 13'(index);
    @(posedge host_clk);
    host_read_enable <= 1'b0;
    @(posedge host_clk);
    @(posedge host_clk);
    data = host_read_data;
    good = host_ring_active;
  endtask

  bit     was_active = 0;
  longint record_start = 0;

  initial begin
    host_release_index = '0;
    host_read_enable   = 1'b0;
    host_read_address  = '0;
    forever begin
      @(posedge host_clk);
      if (release_request) begin
        // the host reset ends here, and a read and a release go in the same cycle
        host_rst           <= 1'b0;
        host_read_enable   <= 1'b1;
        host_read_address  <= '0;
        host_release_index <= 32'd5;
        release_request  = 0;
        check_first_read = 1;
        continue;
      end
      if (check_first_read) begin
        check(!host_ring_active && host_write_index == '0, "ring active in the first cycle after a host reset");
        host_release_index <= '0;
        check_first_read = 0;
      end
      host_read_enable <= 1'b0;
      if (!host_ring_active) begin
        if (was_active) begin
          read_index   = 0;
          record_start = 0;
          words.delete();
          last_stamp_word = -1;
          last_type = 0;
          reference = -1;
          host_release_index <= '0;
        end
        was_active = 0;
        continue;
      end
      if (!was_active) begin
        check(host_generation == 16'(generation),
              $sformatf("generation %0d, expected %0d", host_generation, generation));
        check(host_write_index < 32'd64, $sformatf("write index %0d when the ring comes back", host_write_index));
        reader_generation = int'(host_generation);
        was_active = 1;
      end
      if (longint'(host_write_index) - record_start > fill_max) fill_max = longint'(host_write_index) - record_start;
      if (reader_stall || longint'(host_write_index) == read_index) continue;
      begin
        logic [63:0] data;
        bit          good;
        read_ring(read_index, data, good);
        if (!good) continue;
        words.push_back(data);
        read_index++;
        if (words.size() == record_words(words[0][63:60])) begin
          check_record(record_start);
          record_start = read_index;
          words.delete();
          if (!release_hold) host_release_index <= 32'(read_index);
        end
      end
    end
  end

  // Sequence
  task automatic core_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // An open frame would otherwise end in the next traffic with a stamp too old to extend, so it
  // ends here with a stream break after the last planned codeword.
  task automatic stop_traffic();
    traffic = 0;
    for (int d = 0; d < DIRECTIONS; d++) begin
      if (frame_state[d].open) close_frame(d, next_start[d] + 88, 1, 0);
      finish_groups(d);
    end
  endtask

  task automatic drain();
    int quiet;
    quiet = 0;
    while (quiet < 400) begin
      @(posedge clk);
      if (longint'(host_write_index) == read_index && words.size() == 0) quiet++;
      else quiet = 0;
    end
  endtask

  // Once everything written has been read, the records still expected were dropped if an overflow
  // record paid for them
  task automatic settle_credits();
    for (int q = 0; q < 16; q++) begin
      while (credits[q] > 0 && expected[q].size() > 0) begin
        dropped_stamps[expected[q][0].stamp] = 1'b1;
        credits[q]--;
        credit_skips++;
        void'(expected[q].pop_front());
      end
    end
  endtask

  // Steps the free space down to exactly the given count. A restart record and its full stamp take
  // three words and restart the stamp timer, so no stamp falls due on the way. A clock record takes
  // one word.
  task automatic step_down(input int free);
    while (dut.space > 14'(free)) begin
      if ((int'(dut.space) - free) % 3 == 0) begin
        toggle_domain(3);
        core_cycles(40);
      end else begin
        plan_clock_event(2, now + 2);
        core_cycles(20);
      end
    end
    check(dut.space == 14'(free), $sformatf("%0d words free after the fill, expected %0d", dut.space, free));
  endtask

  // Readout stopped and the ring filled, by full-rate traffic or by clock records of all four
  // directions at half a word a cycle
  longint drops_before;
  longint overflows_before;

  task automatic hold_ring(input int free, input bit traffic_fill);
    stop_traffic();
    drain();
    drops_before     = counted_drops;
    overflows_before = counted_overflows;
    reader_stall     = 1;
    if (traffic_fill) begin
      traffic   = 1;
      full_rate = 1;
      @(posedge clk iff dut.space < 14'd200);
      stop_traffic();
      full_rate = 0;
      core_cycles(1000);
    end else begin
      while (dut.space > 14'd60) begin
        for (int d = 0; d < DIRECTIONS; d++) plan_clock_event(d, now + 2 + 2 * d);
        core_cycles(8);
      end
      core_cycles(100);
    end
    step_down(free);
    watch_from = now;
  endtask

  function automatic bit starts_with(input int list [$], input int head [$]);
    if (list.size() < head.size()) return 0;
    foreach (head[i]) begin
      if (list[i] != head[i]) return 0;
    end
    return 1;
  endfunction

  // Readout again until the ring is empty, then the drops and overflow records of the hold, the
  // record types written from watch_from on, and every record read or paid for
  task automatic release_ring(input longint drops, input longint overflows, input int order [$]);
    reader_stall = 0;
    release_hold = 0;
    drain();
    settle_credits();
    check(counted_drops - drops_before == drops && counted_overflows - overflows_before == overflows,
          $sformatf("%0d records dropped and %0d overflow records in the hold, expected %0d and %0d",
                    counted_drops - drops_before, counted_overflows - overflows_before, drops, overflows));
    check(starts_with(watched, order), $sformatf("record types %p written after the hold began, expected %p first",
                                                 watched, order));
    for (int q = 0; q < 16; q++) begin
      check(expected[q].size() == 0, $sformatf("%0d records of direction %0d type %0d not read after the hold",
                                               expected[q].size(), q / 4, q % 4 + 1));
    end
    watch_from = -1;
    watched.delete();
  endtask

  task automatic expect_first_drop(input longint stamp);
    check(overflow_first.size() > 0 && overflow_first[$] == stamp,
          $sformatf("the overflow record after the hold does not name the record stamped %0d as its first drop", stamp));
  endtask

  task automatic expect_trigger(input longint pulse, input int outcome);
    check(trigger_outcome.exists(pulse) && trigger_outcome[pulse] == outcome,
          $sformatf("trigger accepted at %0d %s", pulse,
                    outcome == TRIGGER_WRITTEN ? "not written after the hold" : "not replaced"));
  endtask

  // A clock record that meets a ring without room for the record next in line, then 5,000 cycles
  // before readout resumes
  task automatic hold_clock_record(input int direction, input int order [$]);
    longint clock_stamp;
    plan_clock_event(direction, now + 2);
    clock_stamp = expected[direction * 4 + 3][$].stamp;
    core_cycles(5000);
    release_ring(1, 1, order);
    expect_first_drop(clock_stamp);
  endtask

  initial begin
    if (!$value$plusargs("plant=%d", plant)) plant = 0;
    rst = 1'b1;
    power_on_rst = 1'b1;
    host_rst = 1'b1;
    domain_reset_toggle = '0;
    for (int d = 0; d < DIRECTIONS; d++) begin
      result_valid[d] = 0; spoiled_valid[d] = 0; frame_valid[d] = 0; oversize_valid[d] = 0;
      lock_event[d] = '0; clock_event_valid[d] = 0;
      result_fail[d] = 0; result_count[d] = 0; result_first[d] = 0; result_parts[d] = 0;
      result_marker_errors[d] = 0; result_first_unused[d] = 0; result_coarse[d] = 0; result_offset[d] = 0;
      result_stamp[d] = 0; spoiled_number[d] = 0; spoiled_fail[d] = 0; spoiled_count[d] = 0;
      spoiled_open_frame[d] = 0; frame_codeword[d] = 0; frame_length[d] = 0; frame_status[d] = 0;
      frame_block[d] = 0; frame_stamp[d] = 0; oversize_codeword[d] = 0; oversize_block[d] = 0;
      oversize_spoiled[d] = 0; oversize_stamp[d] = 0; lock_lost_stamp[d] = 0; lock_lost_cause[d] = 0;
      lock_lost_source[d] = 0; clock_event_return[d] = 0; clock_event_stamp[d] = 0;
      latency[d] = 60 + 30 * d;
      next_start[d] = 0;
      sequence_count[d] = 0;
      frame_state[d].open = 0;
      credits[d * 4 + 0] = 0; credits[d * 4 + 1] = 0; credits[d * 4 + 2] = 0; credits[d * 4 + 3] = 0;
    end
    core_cycles(10);
    power_on_rst = 1'b0;
    core_cycles(5);
    rst = 1'b0;
    @(posedge host_clk);
    host_rst = 1'b0;
    core_cycles(300);

    // Mixed traffic with a receive domain restart
    $display("phase 1: mixed traffic");
    traffic = 1;
    random_triggers = 1;
    core_cycles(20000);
    toggle_domain(1);
    core_cycles(20000);

    // Every codeword corrected and a bad frame in each, on all four directions
    $display("phase 2: full rate");
    full_rate = 1;
    core_cycles(60000);
    check(credits.sum() == 0 && type_count[6] == 0, "records dropped at full rate");
    $display("full rate: %0d records read, no overflow record, largest full-stamp interval %0d", records_read,
             interval_max);

    // Readout stops until the ring overflows
    $display("phase 3: overflow");
    reader_stall = 1;
    core_cycles(115000);
    toggle_domain(2);
    core_cycles(10000);
    reader_stall = 0;
    full_rate = 0;
    core_cycles(60000);
    check(type_count[6] >= 1, $sformatf("%0d overflow records", type_count[6]));
    check(fill_max >= 8190 && fill_max <= 8192, $sformatf("ring filled to %0d words", fill_max));

    // A full stamp falls due while the ring has one free word. A clock record that arrives then is
    // dropped, and a restart record waits behind the stamp.
    $display("phase 4: full stamp held back");
    random_triggers = 0;
    begin
      longint phase_start;
      longint clock_stamp;
      phase_start = now;
      hold_ring(1, 1);
      @(posedge clk iff dut.stamp_due);
      plan_clock_event(1, now + 2);
      clock_stamp = expected[1 * 4 + 3][$].stamp;

      // Hold past the 3,277-cycle extension range
      core_cycles(5000);
      toggle_domain(0);
      core_cycles(40);
      check(dut.space == 14'd1 && dut.stamp_due && dut.restart_pending,
            $sformatf("%0d words free, stamp due %0d, restart waiting %0d", dut.space, dut.stamp_due,
                      dut.restart_pending));

      // Readout again, with the first release a whole log packet of 181 words as the PC sends it
      release_hold = 1;
      reader_stall = 0;
      @(posedge clk iff read_index >= 181 + longint'(host_release_index));
      release_ring(1, 1, '{6, 7, 5, 7});
      expect_first_drop(clock_stamp);
      $display("full stamp held back: %0d core cycles", now - phase_start);
    end
    random_triggers = 1;
    traffic = 1;
    core_cycles(3000);

    // Host reset in mid-traffic, asserted while a word is on its way into the ring, and a read in
    // the first cycle after it
    $display("phase 5: host reset");
    @(negedge clk iff dut.ring_write);
    host_rst <= 1'b1;
    toggle_domain(6);
    generation++;
    repeat (80) @(posedge host_clk);
    release_request = 1;
    wait (release_request == 0);
    lost_before = now + 20;
    core_cycles(20000);

    // Core reset in mid-traffic, a clock record in the first cycle after it. The reset is asserted
    // between edges, as the reset flop of the design gives it, since one driven at an edge reaches
    // the log's flops and the ring's asynchronous clear in either order in Verilator.
    $display("phase 6: core reset");
    @(negedge clk);
    rst <= 1'b1;
    toggle_domain(4);
    generation++;
    traffic = 0;
    reset_slices(now);
    core_cycles(60);
    @(negedge clk);
    rst = 1'b0;
    clock_event_valid[1]  = 1'b1;
    clock_event_return[1] = 1'b1;
    clock_event_stamp[1]  = 64'(20 * timebase + 7);
    begin
      expect_t entry;
      entry.word     = record_word(4'h4, 1, clock_event_stamp[1], {4'd0, 1'b1, 36'd0});
      entry.stamp    = clock_event_stamp[1];
      entry.produced = 64'h7fff_ffff_ffff;
      entry.decided  = 0;
      expect_record(1, 4'h4, entry);
    end
    @(posedge clk);
    lost_before = now;
    for (int d = 0; d < DIRECTIONS; d++) next_start[d] = now + 30 + 17 * d;
    traffic = 1;
    core_cycles(30000);

    random_triggers = 0;
    core_cycles(2000);

    // A restart record waits for three words with two free. A clock record that arrives then is
    // dropped, and the restart record follows the overflow record and its full stamp.
    $display("phase 7: restart record held back");
    hold_ring(2, 0);
    core_cycles(100);
    toggle_domain(5);
    core_cycles(60);
    check(dut.space == 14'd2 && dut.restart_pending && !dut.stamp_due,
          $sformatf("%0d words free, restart waiting %0d, stamp due %0d", dut.space, dut.restart_pending,
                    dut.stamp_due));
    hold_clock_record(3, '{6, 7, 5, 7});

    // A trigger waits in the full ring, and no record is dropped until 5,500 cycles after the last
    // full stamp. When space returns, a second trigger arrives as the first one's record goes out.
    $display("phase 8: trigger and late drops in a full ring");
    begin
      longint accept_pulse;
      longint burst_stamp;
      int     races_before;
      hold_ring(0, 0);
      accept_pulse = plan_trigger(now + 100, CAUSE_COMMAND, 0, 0, 0);
      core_cycles(5500);
      check(counted_drops == drops_before && dut.space == '0 && now - last_stamp_written >= 5500,
            $sformatf("%0d drops, %0d words free, last full stamp at %0d", counted_drops - drops_before, dut.space,
                      last_stamp_written));

      // Burst of drops from direction 2
      burst_stamp = -1;
      for (int k = 0; k < 6; k++) begin
        plan_events(2, now + 2);
        if (k == 0) begin
          burst_stamp = plan_lock[2].exists(now + 2) ? longint'(plan_lock[2][now + 2].stamp)
                                                     : longint'(plan_clock[2][now + 2].stamp);
        end
        core_cycles(60);
      end
      core_cycles(200);

      races_before = trigger_races;
      race_armed   = 1;
      release_ring(6, 1, '{6, 7, 8, 8});
      expect_first_drop(burst_stamp);
      expect_trigger(accept_pulse, TRIGGER_WRITTEN);
      check(trigger_races == races_before + 1, "no trigger arrived as the waiting trigger record went out");
    end

    // A waiting trigger record is replaced by the record of a later trigger, which then waits for
    // 5,000 cycles
    $display("phase 9: trigger replaced in a full ring");
    begin
      longint first_pulse;
      longint second_pulse;
      hold_ring(0, 0);
      first_pulse = plan_trigger(now + 100, CAUSE_EVENT, 1, 2, 0);
      core_cycles(1500);
      second_pulse = plan_trigger(now + 20, CAUSE_EVENT, 3, 5, 300);
      core_cycles(5000);
      release_ring(0, 0, '{7, 8});
      expect_trigger(first_pulse, TRIGGER_REPLACED);
      expect_trigger(second_pulse, TRIGGER_WRITTEN);
    end

    // A trigger record waits for two words with one free. A clock record that arrives then is
    // dropped, and the trigger record follows the overflow record and its full stamp.
    $display("phase 10: trigger record held back");
    begin
      longint accept_pulse;
      hold_ring(1, 0);
      accept_pulse = plan_trigger(now + 100, CAUSE_EVENT, 2, 6, 200);
      core_cycles(200);
      check(dut.space == 14'd1 && !dut.stamp_due && dut.trigger_pending,
            $sformatf("%0d words free, stamp due %0d, trigger waiting %0d", dut.space, dut.stamp_due,
                      dut.trigger_pending));
      hold_clock_record(0, '{6, 7, 8});
      expect_trigger(accept_pulse, TRIGGER_WRITTEN);
    end

    // Everything read, and the counters agree
    settle_credits();
    for (int q = 0; q < 16; q++) begin
      while (expected[q].size() > 0 && expected[q][0].produced < lost_before) begin
        void'(expected[q].pop_front());
        lost_skips++;
      end
      check(expected[q].size() == 0, $sformatf("%0d records of direction %0d type %0d never read", expected[q].size(),
                                               q / 4, q % 4 + 1));
      check(credits[q] == 0, $sformatf("%0d dropped records of direction %0d type %0d not accounted", credits[q], q / 4,
                                       q % 4 + 1));
    end
    foreach (overflow_first[i]) begin
      check(dropped_stamps.exists(overflow_first[i]),
            $sformatf("overflow record names %0d as the first dropped stamp, which no dropped record has",
                      overflow_first[i]));
    end
    for (int i = trigger_next; i < accepts.size(); i++) begin
      check(accepts[i].pulse < lost_before, $sformatf("trigger accepted at %0d never written", accepts[i].pulse));
    end
    check(trigger_races > 0 && triggers_replaced > 0 && overflows_checked > 0,
          $sformatf("%0d trigger races, %0d triggers replaced, %0d overflow records checked", trigger_races,
                    triggers_replaced, overflows_checked));
    check(counted_overflows == longint'(type_count[6]), $sformatf("overflow_written %0d, overflow records %0d",
                                                                 counted_overflows, type_count[6]));
    check(counted_drops == longint'(credit_skips), $sformatf("records_dropped %0d, dropped records found %0d",
                                                             counted_drops, credit_skips));
    check(counted_words == landed_words, $sformatf("word_written %0d, words that landed in the ring %0d",
                                                   counted_words, landed_words));
    $display("records read by type: codeword %0d, bad frame %0d, lock loss %0d, clock %0d, restart %0d, overflow %0d, %s",
             type_count[1], type_count[2], type_count[3], type_count[4], type_count[5], type_count[6],
             $sformatf("full stamp %0d", type_count[7]));
    $display("skipped: %0d paid by overflow records, %0d lost with a ring reset; %0d ring writes, word_written %0d",
             credit_skips, lost_skips, ring_writes, counted_words);
    $display("triggers: %0d accepted, %0d written, %0d replaced, %0d met as a waiting record went out",
             accepts.size(), type_count[8], triggers_replaced, trigger_races);
    $display("longest wait for the ring: %0d core cycles for a record of a direction, %0d with room for a trigger record",
             wait_max, trigger_wait_max);
    $display("event_log: %0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL time-out");
    $display("event_log: %0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
