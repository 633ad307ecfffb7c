// Event log testbench: synthetic slice outputs in, ring read back on the host clock.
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
  bit      dropped_stamps [logic [16:0]];
  logic [16:0] overflow_first [$];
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
        ring_writes++;
      end
      if (dut.space < 14'd2) short_cycles++;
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
  int          type_count [8];
  longint      interval_max = 0;
  longint      fill_max = 0;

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
        dropped_stamps[expected[queue][0].word[57:41]] = 1'b1;
      end else if (expected[queue][0].produced < lost_before) begin
        lost_skips++;
      end else begin
        check(0, $sformatf("record %h of direction %0d lost without an overflow record", expected[queue][0].word,
                           queue / 4));
      end
      void'(expected[queue].pop_front());
    end
    check(1, "");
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
        overflow_first.push_back(word[57:41]);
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
      default: check(0, $sformatf("record type %0d", kind));
    endcase
    last_type = int'(kind);
    type_count[kind[2:0]]++;
    records_read++;
  endtask

  function automatic int record_words(input logic [3:0] kind);
    return kind == 4'h6 ? 5 : kind == 4'h7 ? 2 : 1;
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

    // A full stamp falls due while the ring has one free word, and a restart and a clock record
    // wait behind it
    $display("phase 4: full stamp held back");
    begin
      longint drops_before;
      longint overflows_before;
      longint phase_start;
      phase_start = now;
      stop_traffic();
      drain();
      drops_before     = counted_drops;
      overflows_before = counted_overflows;
      reader_stall     = 1;

      // Full-rate fill
      traffic   = 1;
      full_rate = 1;
      @(posedge clk iff dut.space < 14'd200);
      stop_traffic();
      full_rate = 0;
      core_cycles(1000);

      // Step down to one free word
      // A restart record and its full stamp take three words and restart the stamp timer, so no
      // stamp falls due on the way. A clock record takes one word and sets the remainder.
      while (dut.space >= 14'd3) begin
        if (dut.space % 3 == 1) begin
          toggle_domain(3);
          core_cycles(40);
        end else begin
          plan_clock_event(2, now + 2);
          core_cycles(20);
        end
      end
      check(dut.space == 14'd1, $sformatf("%0d words free after the fill, expected 1", dut.space));

      // Hold past the 3,277-cycle extension range
      core_cycles(5000);
      toggle_domain(0);
      core_cycles(40);
      plan_clock_event(1, now + 2);
      core_cycles(40);
      check(dut.space == 14'd1 && dut.stamp_due && dut.restart_pending,
            $sformatf("%0d words free, stamp due %0d, restart waiting %0d", dut.space, dut.stamp_due,
                      dut.restart_pending));

      // Readout again, with the first release a whole log packet of 181 words as the PC sends it.
      // Released a record at a time, the due stamp would take the last two words and leave the
      // ring full, and the waiting clock record would be dropped.
      release_hold = 1;
      reader_stall = 0;
      @(posedge clk iff read_index >= 181 + longint'(host_release_index));
      release_hold = 0;
      drain();
      check(counted_drops == drops_before && counted_overflows == overflows_before,
            $sformatf("%0d records dropped and %0d overflow records while the stamp was held back",
                      counted_drops - drops_before, counted_overflows - overflows_before));
      for (int q = 0; q < 16; q++) begin
        check(expected[q].size() == 0, $sformatf("%0d records of direction %0d type %0d not read after the hold",
                                                 expected[q].size(), q / 4, q % 4 + 1));
      end
      $display("full stamp held back: %0d core cycles", now - phase_start);
    end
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

    traffic = 0;
    core_cycles(2000);
    drain();

    // Everything read, and the counters agree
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
      check(dropped_stamps.exists(overflow_first[i]), $sformatf("overflow record names %h as the first dropped stamp",
                                                               overflow_first[i]));
    end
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
