// Self-checking testbench of core_registers with four slice counter blocks, slice body pages and a
// capture model
`timescale 1ns / 1ps

module tb_core_registers;

  localparam int DIRECTIONS = 4;
  localparam real CORE_PERIOD = 10.667;

  localparam logic [2:0] OK = 3'd0;
  localparam logic [2:0] ADDRESS = 3'd4;
  localparam logic [2:0] DOMAIN_RESET = 3'd5;
  localparam logic [2:0] REFUSED = 3'd6;

  localparam logic [19:0] CORE = 20'h1_8000;
  localparam logic [19:0] RECEIVE = 20'h4_0000;

  function automatic logic [19:0] direction_base(int direction);
    return 20'h1_0000 + 20'(direction) * 20'h1000;
  endfunction

  // A planted fault turns one expected value wrong, and the run must then fail
  int plant;

  initial begin
    if (!$value$plusargs("plant=%d", plant)) plant = 0;
  end

  // Clock and resets
  logic clk = 1'b0;
  logic rst = 1'b1;
  logic power_on_rst = 1'b1;

  always #(CORE_PERIOD / 2) clk = !clk;

  // Results
  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %0t: %s", $time, what);
    end
  endtask

  // Register bus
  logic        reg_request = 1'b0;
  logic        reg_write = 1'b0;
  logic [19:0] reg_address = '0;
  logic [31:0] reg_write_data = '0;
  logic        reg_done;
  logic [31:0] reg_read_data;
  logic [2:0]  reg_status;

  // Design inputs
  logic [63:0]  timebase;
  logic [31:0]  timebase_gray;
  logic [1:0]   lock_state [DIRECTIONS];
  logic [4:0]   status_cw_phase [DIRECTIONS];
  logic [1:0]   status_markers [DIRECTIONS];
  logic [3:0]   status_misses [DIRECTIONS];
  logic [6:0]   status_failures [DIRECTIONS];
  logic [3:0]   rx_active = '0;
  logic [3:0]   fifo_running = '0;
  logic [3:0]   clock_good = '0;
  logic [15:0]  latency [DIRECTIONS];
  logic [6:0]   trigger_mask [DIRECTIONS];
  logic [7:0]   indicator_last [DIRECTIONS];
  logic [7:0]   indicator_min [DIRECTIONS];
  logic [7:0]   indicator_max [DIRECTIONS];
  logic [3:0]   indicator_seen = '0;
  logic [3:0]   message_valid = '0;
  logic [7:0]   message_type [DIRECTIONS];
  logic [7:0]   message_length [DIRECTIONS];
  logic [1:0]   message_status [DIRECTIONS];
  logic [5:0]   body_index;
  logic [31:0]  body_word [DIRECTIONS];
  logic [3:0]   settings_write;
  logic [3:0]   settings_word;
  logic [17:0]  settings_data;
  logic         settings_load;
  logic [3:0]   settings_busy = '0;
  logic [6:0]   trigger_kind = '0;
  logic         settings_arm_load = 1'b0;
  logic         snapshot;
  logic         clear;
  logic [3:0]   counters_busy;
  logic [4:0]   counter_select;
  logic [63:0]  counter_value [DIRECTIONS];
  logic [7:0]   delay_load [DIRECTIONS];
  logic [7:0]   delay_move [DIRECTIONS];
  logic [7:0]   delay_direction [DIRECTIONS];
  logic         log_word_written = 1'b0;
  logic [2:0]   log_records_dropped = '0;
  logic         log_overflow_written = 1'b0;
  logic         trigger_accepted = 1'b0;
  logic         trigger_ignored = 1'b0;
  logic         capture_word_written = 1'b0;
  logic         capture_frame_lost = 1'b0;
  logic         trigger_edge = 1'b0;
  logic         capture_link;
  logic [20:0]  post_trigger_words;
  logic         trigger_external_enable;
  logic         trigger_event_enable;
  logic         arm_request;
  logic [15:0]  arm_number;
  logic         trigger_command;
  logic [15:0]  capture_number;
  logic [1:0]   capture_state;
  logic [2:0]   trigger_cause;
  logic [1:0]   trigger_direction;
  logic [63:0]  trigger_time;

  initial begin
    for (int d = 0; d < DIRECTIONS; d++) begin
      lock_state[d] = '0;
      status_cw_phase[d] = '0;
      status_markers[d] = '0;
      status_misses[d] = '0;
      status_failures[d] = '0;
      indicator_last[d] = '0;
      indicator_min[d] = '0;
      indicator_max[d] = '0;
      message_type[d] = '0;
      message_length[d] = '0;
      message_status[d] = '0;
    end
  end

  timebase u_timebase (.clk, .power_on_rst, .time_now(timebase));

  core_registers #(.DIRECTIONS(DIRECTIONS)) dut (.*);

  // Slice counters, with bytes (counter 12) and codewords (counter 0) driven here
  logic [10:0] good_bytes [DIRECTIONS];
  logic [3:0]  codeword_pulse = '0;

  initial for (int d = 0; d < DIRECTIONS; d++) good_bytes[d] = '0;

  for (genvar d = 0; d < DIRECTIONS; d++) begin : gen_slice
    /* verilator lint_off PINCONNECTEMPTY */
    slice_counters u_counters (
      .clk, .rst_power_on(power_on_rst),
      .count_codeword(codeword_pulse[d]), .count_corrected(1'b0), .count_failed(1'b0), .count_symbols(5'd0),
      .count_dropped(1'b0), .count_marker_missed(1'b0), .count_acquired(1'b0), .count_lock_loss(1'b0),
      .count_verify_miss(1'b0), .count_fail_limit(1'b0), .count_clock_loss(1'b0), .count_good_frame(1'b0),
      .count_good_bytes(good_bytes[d]), .count_bad_frame(1'b0), .count_frame_status(6'd0),
      .count_message_status(3'd0), .count_indicator_sum(8'd0), .count_indicator_sample(1'b0),
      .count_log_dropped(1'b0), .count_capture_frame(1'b0), .count_match(1'b0), .count_threshold(1'b0),
      .snapshot, .clear, .snapshot_taken(), .busy(counters_busy[d]),
      .counter_select, .counter_value(counter_value[d])
    );
    /* verilator lint_on PINCONNECTEMPTY */
  end

  // Body pages of the slices. The page of a message is shown from the cycle of its message_valid
  // on, and a word is answered two cycles after its index, as the slice does. Both pages start
  // with words that core_registers must not show before the first message.
  logic [31:0] body_page [DIRECTIONS][2][16];
  logic [DIRECTIONS-1:0] shown_page = '0;
  logic [31:0] body_fetch [DIRECTIONS];
  int          shown_tag [DIRECTIONS];
  bit          body_shown [DIRECTIONS];

  // What core_registers shows: nothing from a core reset until the next message
  always @(posedge clk) begin
    if (rst) foreach (body_shown[d]) body_shown[d] = 1'b0;
  end

  initial begin
    for (int d = 0; d < DIRECTIONS; d++) begin
      for (int p = 0; p < 2; p++) for (int w = 0; w < 16; w++) body_page[d][p][w] = {16'hDEAD, 8'(d), 8'(16 * p + w)};
      shown_tag[d] = -1;
      body_shown[d] = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    for (int d = 0; d < DIRECTIONS; d++) begin
      body_fetch[d] <= body_page[d][shown_page[d]][body_index[3:0]];
      body_word[d] <= body_fetch[d];
    end
  end

  // Body word w of message tag, with every byte apart from the same word of the tag before
  function automatic logic [31:0] body_pattern(int direction, int w, int tag);
    return {8'(tag), 8'(tag) ^ 8'(16 * w + 1), 8'(tag + 16 * direction), ~8'(tag)};
  endfunction

  // Capture model: an arm takes effect a few cycles later, a command triggers an armed capture
  // twelve cycles later, and the testbench freezes a capture in POST
  logic [2:0] arm_delay;
  logic [3:0] trigger_delay;
  bit         freeze = 1'b0;
  int         arm_pulses = 0;
  int         trigger_pulses = 0;

  always @(posedge clk) begin
    if (!rst && arm_request) arm_pulses++;
    if (!rst && trigger_command) trigger_pulses++;
  end

  always_ff @(posedge clk) begin
    if (power_on_rst) capture_number <= '0;
    else if (!rst && arm_delay == 3'd1) capture_number <= arm_number;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      capture_state <= '0;
      trigger_cause <= '0;
      trigger_direction <= '0;
      trigger_time <= '0;
      arm_delay <= '0;
      trigger_delay <= '0;
    end else begin
      if (arm_request) arm_delay <= 3'd4;
      else if (arm_delay != '0) arm_delay <= arm_delay - 1'b1;
      if (trigger_command && capture_state == 2'd1) trigger_delay <= 4'd12;
      else if (trigger_delay != '0) trigger_delay <= trigger_delay - 1'b1;
      if (arm_delay == 3'd1) begin
        capture_state <= 2'd1;
        trigger_cause <= '0;
        trigger_direction <= '0;
      end else if (trigger_delay == 4'd1 && capture_state == 2'd1) begin
        capture_state <= 2'd2;
        trigger_cause <= 3'd1;
        trigger_direction <= 2'd3;
        trigger_time <= {timebase[43:0], 20'h5_4321};
      end else if (freeze && capture_state == 2'd2) begin
        capture_state <= 2'd3;
      end
    end
  end

  // Bus protocol: one done per request, 1 to 16 cycles after it
  int outstanding = 0;
  int wait_cycles = 0;
  bit watching = 1'b1;

  always @(posedge clk) begin
    if (reg_done && !rst) begin
      if (outstanding == 0 && watching) check(1'b0, "reg_done without a request");
      outstanding = 0;
    end
    if (outstanding != 0) begin
      wait_cycles++;
      if (wait_cycles > 16 && watching) begin
        check(1'b0, $sformatf("no reg_done within 16 cycles for address %05h", reg_address));
        outstanding = 0;
      end
    end
    if (reg_request) begin
      outstanding = 1;
      wait_cycles = 0;
    end
  end

  // One access. The request goes out in the cycle after the call's clock edge.
  task automatic access(input bit write, input logic [19:0] address, input logic [31:0] data,
                        output logic [31:0] value, output logic [2:0] status);
    int cycles;
    reg_request <= 1'b1;
    reg_write <= write;
    reg_address <= address;
    reg_write_data <= data;
    @(posedge clk);
    reg_request <= 1'b0;
    cycles = 0;
    while (!reg_done && cycles < 40) begin
      @(posedge clk);
      cycles++;
    end
    value = reg_read_data;
    status = reg_status;
    if (!reg_done) begin
      value = 'x;
      status = 3'd7;
    end
    @(posedge clk);
  endtask

  task automatic read_expect(input logic [19:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    logic [2:0] status;
    access(1'b0, address, '0, value, status);
    check(status == OK && value === expected,
          $sformatf("%s: read %05h gave %08h status %0d, expected %08h", what, address, value, status, expected));
  endtask

  task automatic status_expect(input bit write, input logic [19:0] address, input logic [31:0] data,
                               input logic [2:0] expected, input string what);
    logic [31:0] value;
    logic [2:0] status;
    access(write, address, data, value, status);
    check(status == expected, $sformatf("%s: %s %05h gave status %0d, expected %0d", what,
                                         write ? "write" : "read", address, status, expected));
    if (write) check(value == '0, $sformatf("%s: write returned data %08h", what, value));
  endtask

  task automatic write_ok(input logic [19:0] address, input logic [31:0] data, input string what);
    status_expect(1'b1, address, data, OK, what);
  endtask

  task automatic read_value(input logic [19:0] address, output logic [31:0] value);
    logic [2:0] status;
    access(1'b0, address, '0, value, status);
    check(status == OK, $sformatf("read %05h gave status %0d", address, status));
  endtask

  task automatic read_counter(input logic [19:0] address, output logic [63:0] value);
    logic [31:0] low, high;
    read_value(address, low);
    read_value(address + 20'd4, high);
    value = {high, low};
  endtask

  task automatic cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // Waits until every counter block has finished the queued snapshot and clear work
  task automatic counters_settle();
    int limit;
    limit = 0;
    cycles(4);
    while ((dut.queue_length != '0 || dut.sequence_state != '0 || counters_busy != '0) && limit < 5000) begin
      @(posedge clk);
      limit++;
    end
    cycles(2);
  endtask

  // Event drivers
  bit         traffic = 1'b0;
  longint     bytes_total [DIRECTIONS];
  longint     global_total [8];

  initial begin
    for (int d = 0; d < DIRECTIONS; d++) bytes_total[d] = 0;
    for (int i = 0; i < 8; i++) global_total[i] = 0;
  end

  always @(posedge clk) begin
    if (traffic) begin
      for (int d = 0; d < DIRECTIONS; d++) begin
        good_bytes[d] <= 11'($urandom_range(15, 0));
      end
      log_records_dropped <= 3'($urandom_range(7, 0));
      log_word_written <= 1'b1;
      {log_overflow_written, trigger_accepted, trigger_ignored, capture_word_written, capture_frame_lost,
       trigger_edge} <= 6'($urandom);
    end else begin
      for (int d = 0; d < DIRECTIONS; d++) good_bytes[d] <= '0;
      log_records_dropped <= '0;
      log_word_written <= 1'b0;
      {log_overflow_written, trigger_accepted, trigger_ignored, capture_word_written, capture_frame_lost,
       trigger_edge} <= '0;
    end
  end

  always @(posedge clk) begin
    if (!power_on_rst) begin
      for (int d = 0; d < DIRECTIONS; d++) bytes_total[d] += longint'(good_bytes[d]);
      global_total[0] += longint'(log_word_written);
      global_total[1] += longint'(log_records_dropped);
      global_total[2] += longint'(log_overflow_written);
      global_total[3] += longint'(trigger_accepted);
      global_total[4] += longint'(trigger_ignored);
      global_total[5] += longint'(capture_word_written);
      global_total[6] += longint'(capture_frame_lost);
      global_total[7] += longint'(trigger_edge);
    end
  end

  // Tap model: DELAYF taps from the move requests, and their spacing
  logic [6:0] model_tap [DIRECTIONS][8];
  int         since_move [DIRECTIONS][8];

  initial begin
    for (int d = 0; d < DIRECTIONS; d++) begin
      for (int l = 0; l < 8; l++) begin
        model_tap[d][l] = '0;
        since_move[d][l] = 1000;
      end
    end
  end

  always @(posedge clk) begin
    for (int d = 0; d < DIRECTIONS; d++) begin
      for (int l = 0; l < 8; l++) begin
        since_move[d][l]++;
        if (delay_load[d][l]) check(1'b0, "tap stepper sent a load");
        if (!rst && delay_move[d][l]) begin
          if (since_move[d][l] < 48) check(1'b0, $sformatf("moves %0d cycles apart on lane %0d", since_move[d][l], l));
          since_move[d][l] = 0;
          if (delay_direction[d][l] == 1'b0) model_tap[d][l] = model_tap[d][l] + 1'b1;
          else model_tap[d][l] = model_tap[d][l] - 1'b1;
        end
      end
    end
  end

  // Gray timebase, one cycle behind
  logic [31:0] timebase_previous;

  always @(posedge clk) begin
    timebase_previous <= timebase[31:0];
    if (!power_on_rst && timebase_previous != '0)
      check(timebase_gray == (timebase_previous ^ (timebase_previous >> 1)), "timebase_gray");
  end

  // Offsets for the address checks
  localparam logic [19:0] read_only_direction [8] = '{20'h000, 20'h004, 20'h010, 20'h040, 20'h044, 20'h048, 20'h100, 20'h1FC};
  localparam logic [19:0] direction_holes [7] = '{20'h014, 20'h018, 20'h01C, 20'h084, 20'h0FC, 20'h300, 20'hFFC};
  localparam logic [19:0] read_only_core [7] = '{20'h000, 20'h004, 20'h034, 20'h038, 20'h03C, 20'h100, 20'h13C};
  localparam logic [19:0] core_holes [8] = '{20'h008, 20'h00C, 20'h018, 20'h01C, 20'h044, 20'h0FC, 20'h140, 20'hFFC};

  // Tests
  logic [31:0] value;
  logic [2:0]  status;
  logic [63:0] wide;

  task automatic test_reset_and_first_access();
    // First cycle after the core reset ends, while power-on has ended earlier
    power_on_rst <= 1'b0;
    cycles(5);
    rst <= 1'b0;
    access(1'b0, direction_base(0) + 20'h008, '0, value, status);
    check(status == OK && value == '0, "first access after core reset");
    read_expect(CORE + 20'h024, 32'h10_0000, "POST_TRIGGER_WORDS reset value");
  endtask

  task automatic test_direction_registers();
    for (int d = 0; d < DIRECTIONS; d++) begin
      lock_state[d] = 2'(d % 3);
      status_cw_phase[d] = 5'(17 + d);
      status_markers[d] = 2'(d);
      status_misses[d] = 4'(9 - d);
      status_failures[d] = 7'(100 + d);
      indicator_last[d] = 8'(10 + d);
      indicator_min[d] = 8'(3 + d);
      indicator_max[d] = 8'(200 + d);
    end
    rx_active = 4'b1010;
    clock_good = 4'b0110;
    indicator_seen = 4'b0101;
    cycles(4);

    for (int d = 0; d < DIRECTIONS; d++) begin
      logic [19:0] base;
      base = direction_base(d);
      read_expect(base + 20'h000, {23'd0, 5'(17 + d), clock_good[d], !rx_active[d], 2'(d % 3)}, "STATUS");
      read_expect(base + 20'h004, {17'd0, 7'(100 + d), 2'd0, 4'(9 - d), 2'(d)}, "LOCK");
      write_ok(base + 20'h008, 32'hFFFF_0000 | 32'(16'h1234 + d), "LATENCY write");
      read_expect(base + 20'h008, 32'(16'h1234 + d), "LATENCY");
      check(latency[d] == 16'(16'h1234 + d), "latency output");
      write_ok(base + 20'h00C, 32'hFFFF_FF80 | 32'(7'h55 ^ d), "TRIGGER_MASK write");
      read_expect(base + 20'h00C, 32'(7'h55 ^ d), "TRIGGER_MASK");
      check(trigger_mask[d] == 7'(7'h55 ^ d), "trigger_mask output");
      read_expect(base + 20'h010, {7'd0, indicator_seen[d], 8'(200 + d), 8'(3 + d), 8'(10 + d)}, "INDICATOR");
      read_expect(base + 20'h040, 32'd0, "OAM_MESSAGES at start");
      read_expect(base + 20'h044, 32'd0, "OAM_HEADER at start");
      for (int j = 0; j < 15; j++) read_expect(base + 20'h048 + 20'(4 * j), 32'd0, "OAM_BODY at start");
      for (int i = 0; i < 8; i++) begin
        read_expect(base + 20'h020 + 20'(4 * i), 32'd0, "TAP_TARGET at start");
        write_ok(base + 20'h020 + 20'(4 * i), 32'hFFFF_FF80 | 32'(8 * d + i + 1), "TAP_TARGET write");
        read_expect(base + 20'h020 + 20'(4 * i), 32'(8 * d + i + 1), "TAP_TARGET");
        write_ok(base + 20'h020 + 20'(4 * i), 32'd0, "TAP_TARGET back to 0");
      end
      for (int i = 0; i < 32; i++) begin
        read_expect(base + 20'h100 + 20'(8 * i), 32'd0, "COUNTER low at start");
        read_expect(base + 20'h104 + 20'(8 * i), 32'd0, "COUNTER high at start");
      end

      // Read-only registers refuse writes, and holes, also those of the trigger settings range,
      // answer ADDRESS
      foreach (read_only_direction[k])
        status_expect(1'b1, base + read_only_direction[k],
                      32'hFFFF_FFFF, ADDRESS, "read-only direction register");
      for (int a = 20'h200; a <= 20'h2FC; a += 4)
        if (a[7] || a[5:2] > 4'd12) status_expect(1'b0, base + 20'(a), '0, ADDRESS, "trigger settings hole");
      status_expect(1'b1, base + 20'h240, 32'h1, ADDRESS, "MATCH_ACTIVE write");
      foreach (direction_holes[k])
        status_expect(1'b0, base + direction_holes[k], '0, ADDRESS, "direction hole");
    end
    status_expect(1'b0, 20'h1_4000, '0, ADDRESS, "above the directions");
    status_expect(1'b0, 20'h1_9000, '0, ADDRESS, "above the core region");
    status_expect(1'b0, 20'h2_0000, '0, ADDRESS, "sram address at the core slave");
  endtask

  task automatic test_core_registers();
    logic [31:0] low, high;
    logic [63:0] time_before;

    // Timebase: the two words belong together
    time_before = timebase;
    read_value(CORE + 20'h000, low);
    cycles(3);
    read_value(CORE + 20'h004, high);
    check({high, low} >= time_before && {high, low} < time_before + 64'd20, "TIMEBASE_LOW and HIGH");

    // Settings
    write_ok(CORE + 20'h020, 32'hFFFF_FFFF, "CAPTURE_LINK write");
    read_expect(CORE + 20'h020, 32'h1, "CAPTURE_LINK");
    check(capture_link == 1'b1, "capture_link output");
    write_ok(CORE + 20'h028, 32'hFFFF_FFFE, "TRIGGER_SOURCES write");
    read_expect(CORE + 20'h028, 32'h2, "TRIGGER_SOURCES");
    check(!trigger_external_enable && trigger_event_enable, "trigger source outputs");
    write_ok(CORE + 20'h024, 32'hFFE0_1234, "POST_TRIGGER_WORDS write");
    read_expect(CORE + 20'h024, 32'h1234, "POST_TRIGGER_WORDS");
    write_ok(CORE + 20'h024, 32'h1F_FF3F, "POST_TRIGGER_WORDS at its limit");
    status_expect(1'b1, CORE + 20'h024, 32'h1F_FF40, REFUSED, "POST_TRIGGER_WORDS above its limit");
    status_expect(1'b1, CORE + 20'h024, 32'h1F_FFFF, REFUSED, "POST_TRIGGER_WORDS at the top");
    read_expect(CORE + 20'h024, 32'h1F_FF3F, "POST_TRIGGER_WORDS kept after a refusal");
    check(post_trigger_words == 21'h1F_FF3F, "post_trigger_words output");

    // Read-only core registers and holes
    foreach (read_only_core[k])
      status_expect(1'b1, CORE + read_only_core[k], '0, ADDRESS,
                    "read-only core register");
    foreach (core_holes[k])
      status_expect(1'b0, CORE + core_holes[k], '0, ADDRESS,
                    "core hole");
    for (int i = 0; i < 8; i++) begin
      read_expect(CORE + 20'h100 + 20'(8 * i), '0, "GLOBAL_COUNTER low at start");
      read_expect(CORE + 20'h104 + 20'(8 * i), '0, "GLOBAL_COUNTER high at start");
    end
    read_expect(CORE + 20'h034, 32'h0, "CAPTURE_STATE idle");
    read_expect(CORE + 20'h038, 32'h0, "TRIGGER_TIME_LOW idle");
    read_expect(CORE + 20'h03C, 32'h0, "TRIGGER_TIME_HIGH idle");
  endtask

  task automatic test_arm_trigger();
    logic [31:0] low, high;

    // TRIGGER on an idle capture is refused
    status_expect(1'b1, CORE + 20'h030, 32'h0, REFUSED, "TRIGGER while idle");
    status_expect(1'b1, CORE + 20'h02C, 32'h2, REFUSED, "ARM two ahead");
    write_ok(CORE + 20'h02C, 32'hABCD_0001, "ARM 1");
    check(arm_number == 16'd1, "arm_number");
    write_ok(CORE + 20'h02C, 32'h1, "ARM 1 again");
    check(arm_pulses == 1, $sformatf("%0d arm requests for ARM 1 sent twice", arm_pulses));
    cycles(8);
    read_expect(CORE + 20'h02C, 32'h1, "ARM reads the capture number");
    read_expect(CORE + 20'h034, {16'd1, 16'h0001}, "CAPTURE_STATE armed");
    status_expect(1'b1, CORE + 20'h030, 32'h0, REFUSED, "TRIGGER with an old number");
    write_ok(CORE + 20'h030, 32'h1, "TRIGGER 1");
    check(capture_state == 2'd1, "still armed while the trigger is on its way");
    write_ok(CORE + 20'h030, 32'h1, "TRIGGER 1 again before it took effect");
    cycles(16);
    write_ok(CORE + 20'h030, 32'h1, "TRIGGER 1 again in POST");
    read_expect(CORE + 20'h030, 32'h1, "TRIGGER reads the last number");
    read_expect(CORE + 20'h034, {16'd1, 9'd0, 2'd3, 3'd1, 2'd2}, "CAPTURE_STATE post");
    read_value(CORE + 20'h038, low);
    read_value(CORE + 20'h03C, high);
    check({high, low} == trigger_time, "TRIGGER_TIME_LOW and HIGH");
    freeze = 1'b1;
    cycles(2);
    read_expect(CORE + 20'h034, {16'd1, 9'd0, 2'd3, 3'd1, 2'd3}, "CAPTURE_STATE frozen");
    write_ok(CORE + 20'h030, 32'h1, "TRIGGER 1 again in FROZEN");
    status_expect(1'b1, CORE + 20'h030, 32'h2, REFUSED, "TRIGGER with a later number");
    check(trigger_pulses == 1, $sformatf("%0d trigger commands for TRIGGER 1 sent four times", trigger_pulses));
    freeze = 1'b0;

    // The capture number wraps modulo 2^16
    for (int n = 2; n <= 65536; n++) begin
      access(1'b1, CORE + 20'h02C, 32'(n & 16'hFFFF), value, status);
      if (status != OK) begin
        check(1'b0, $sformatf("ARM %0d gave %0d", n, status));
        break;
      end
      cycles(6);
    end
    read_expect(CORE + 20'h02C, 32'h0, "capture number wrapped to 0");
    write_ok(CORE + 20'h02C, 32'h0, "ARM 0 again after the wrap");
    status_expect(1'b1, CORE + 20'h02C, 32'hFFFF, REFUSED, "ARM with the number before");
    write_ok(CORE + 20'h02C, 32'h1, "ARM 1 after the wrap");
    cycles(8);
    read_expect(CORE + 20'h034, {16'd1, 16'h0001}, "armed again");
  endtask

  // Snapshot and clear with increments every cycle: every byte counted lands in exactly one
  // snapshot interval, and a clear takes exactly its snapshot off.
  task automatic test_snapshot_clear();
    longint cleared_bytes [DIRECTIONS];
    longint cleared_global [8];
    logic [63:0] snapshot_value;
    logic [15:0] next;

    for (int d = 0; d < DIRECTIONS; d++) cleared_bytes[d] = 0;
    for (int i = 0; i < 8; i++) cleared_global[i] = 0;
    next = 16'd1;

    status_expect(1'b1, CORE + 20'h010, 32'h2, REFUSED, "SNAPSHOT two ahead");
    write_ok(CORE + 20'h014, 32'h0, "CLEAR of the cleared snapshot 0");
    status_expect(1'b1, CORE + 20'h014, 32'h1, REFUSED, "CLEAR of a snapshot not taken");

    traffic = 1'b1;
    for (int round = 0; round < 6; round++) begin
      write_ok(CORE + 20'h010, 32'(next), "SNAPSHOT");
      write_ok(CORE + 20'h010, 32'(next), "SNAPSHOT repeated");
      read_expect(CORE + 20'h010, 32'(next), "SNAPSHOT number");
      // The clear follows at once in half of the rounds, so it queues behind the snapshot
      if (round % 2 == 1) counters_settle();
      write_ok(CORE + 20'h014, 32'(next), "CLEAR");
      write_ok(CORE + 20'h014, 32'(next), "CLEAR repeated");
      status_expect(1'b1, CORE + 20'h014, 32'(next - 1'b1), REFUSED, "CLEAR of an older snapshot");
      read_expect(CORE + 20'h014, 32'(next), "CLEAR number");
      counters_settle();
      for (int d = 0; d < DIRECTIONS; d++) begin
        read_counter(direction_base(d) + 20'h100 + 20'(8 * 12), snapshot_value);
        cleared_bytes[d] += longint'(snapshot_value);
      end
      for (int i = 0; i < 8; i++) begin
        read_counter(CORE + 20'h100 + 20'(8 * i), snapshot_value);
        cleared_global[i] += longint'(snapshot_value);
      end
      next++;
      cycles($urandom_range(40, 0));
    end
    traffic = 1'b0;
    cycles(4);
    write_ok(CORE + 20'h010, 32'(next), "final SNAPSHOT");
    counters_settle();
    for (int d = 0; d < DIRECTIONS; d++) begin
      read_counter(direction_base(d) + 20'h100 + 20'(8 * 12), snapshot_value);
      check(cleared_bytes[d] + longint'(snapshot_value) == bytes_total[d] + (plant == 1 ? 1 : 0),
            $sformatf("direction %0d bytes: %0d cleared and %0d left, %0d counted", d,
                      cleared_bytes[d], snapshot_value, bytes_total[d]));
    end
    for (int i = 0; i < 8; i++) begin
      read_counter(CORE + 20'h100 + 20'(8 * i), snapshot_value);
      check(cleared_global[i] + longint'(snapshot_value) == global_total[i],
            $sformatf("global counter %0d: %0d cleared and %0d left, %0d counted", i, cleared_global[i],
                      snapshot_value, global_total[i]));
    end

    // A counter with a known count, read through both halves
    for (int k = 0; k < 3; k++) begin
      codeword_pulse <= 4'b0100;
      @(posedge clk);
      codeword_pulse <= '0;
      cycles(70);
    end
    next++;
    write_ok(CORE + 20'h010, 32'(next), "SNAPSHOT after codewords");
    counters_settle();
    read_counter(direction_base(2) + 20'h100, snapshot_value);
    check(snapshot_value == 64'd3, $sformatf("codewords of direction 2: %0d", snapshot_value));
    read_counter(direction_base(1) + 20'h100, snapshot_value);
    check(snapshot_value == 64'd0, "codewords of direction 1");

    // The snapshot number wraps modulo 2^16
    while (next != 16'hFFFF) begin
      next++;
      access(1'b1, CORE + 20'h010, 32'(next), value, status);
      if (status != OK) begin
        check(1'b0, $sformatf("SNAPSHOT %0d gave %0d", next, status));
        break;
      end
    end
    write_ok(CORE + 20'h010, 32'h0, "SNAPSHOT 0 after 65535");
    read_expect(CORE + 20'h010, 32'h0, "snapshot number wrapped");
    write_ok(CORE + 20'h010, 32'h0, "SNAPSHOT 0 repeated");
    status_expect(1'b1, CORE + 20'h010, 32'hFFFF, REFUSED, "SNAPSHOT with the number before");
    write_ok(CORE + 20'h014, 32'h0, "CLEAR 0 after the wrap");
    counters_settle();
  endtask

  // Closes a message of a direction: its page is filled, then shown in the cycle of message_valid,
  // and the slice starts on the next message in the other page right after.
  task automatic close_message(input int d, input int tag);
    for (int w = 0; w < 15; w++) body_page[d][!shown_page[d]][w] = body_pattern(d, w, tag);
    body_page[d][!shown_page[d]][15] = '0;
    @(posedge clk);
    message_valid[d] <= 1'b1;
    message_type[d] <= 8'(8'h40 + d);
    message_length[d] <= 8'(20 + d);
    message_status[d] <= 2'(d % 3);
    shown_page[d] <= !shown_page[d];
    @(posedge clk);
    message_valid[d] <= 1'b0;
    message_type[d] <= 8'hFF;
    for (int w = 0; w < 16; w++) body_page[d][!shown_page[d]][w] <= ~body_pattern(d, w, tag);
    shown_tag[d] = tag;
    body_shown[d] = 1'b1;
  endtask

  // A body read with a message closing at a given cycle after the request must give the old or
  // the new word whole
  task automatic body_read_across_close(input int d, input int j, input int delay, input int tag);
    logic [31:0] word_before;
    logic [31:0] word_after;
    logic [31:0] value;
    logic [2:0] status;
    word_before = body_shown[d] ? body_pattern(d, j, shown_tag[d]) : 32'd0;
    word_after = body_pattern(d, j, tag);
    fork
      access(1'b0, direction_base(d) + 20'h048 + 20'(4 * j), '0, value, status);
      begin
        cycles(delay);
        close_message(d, tag);
      end
    join
    check(status == OK && (value === word_before || value === word_after),
          $sformatf("OAM_BODY[%0d] of direction %0d with a message closing %0d cycles on: %08h, expected %08h or %08h",
                    j, d, delay, value, word_before, word_after));
  endtask

  task automatic test_oam();
    int tag;
    for (int d = 0; d < DIRECTIONS; d++) begin
      close_message(d, d + 1);
      cycles(2);
      read_expect(direction_base(d) + 20'h040, 32'd1, "OAM_MESSAGES");
      read_expect(direction_base(d) + 20'h044, {14'd0, 2'(d % 3), 8'(20 + d), 8'(8'h40 + d)}, "OAM_HEADER");
      for (int j = 0; j < 15; j++) read_expect(direction_base(d) + 20'h048 + 20'(4 * j), body_pattern(d, j, d + 1), "OAM_BODY");
    end

    // Messages closing while a body read is in flight, at every cycle of the access
    tag = 16;
    for (int delay = 0; delay < 9; delay++) begin
      for (int d = 0; d < DIRECTIONS; d++) begin
        body_read_across_close(d, (3 * delay + d) % 15, delay, tag);
        tag++;
        read_expect(direction_base(d) + 20'h048 + 20'(4 * ((3 * delay + d) % 15)),
                    body_pattern(d, (3 * delay + d) % 15, shown_tag[d]), "OAM_BODY after the close");
      end
    end
    for (int d = 0; d < DIRECTIONS; d++) read_expect(direction_base(d) + 20'h040, 32'd10, "OAM_MESSAGES after the closes");
  endtask

  task automatic test_taps();
    int limit;
    logic [31:0] applied;
    bit turned;

    rx_active = 4'b1111;
    fifo_running = 4'b0101;
    cycles(4);
    read_expect(RECEIVE + 20'h000, 32'h3, "RX_STATE settled and running");
    read_expect(RECEIVE + 20'h100, 32'h1, "RX_STATE settled");

    write_ok(direction_base(1) + 20'h020 + 20'(4 * 3), 32'hFFFF_FF8A, "TAP_TARGET write");
    read_expect(direction_base(1) + 20'h02C, 32'h0A, "TAP_TARGET");
    write_ok(direction_base(1) + 20'h020 + 20'(4 * 5), 32'h7F, "TAP_TARGET to the top");
    cycles(64 * 5);
    read_value(RECEIVE + 20'h100 + 20'h004 + 20'(4 * 3), applied);
    check(applied >= 32'd3 && applied < 32'd10, $sformatf("lane 3 moving, at %0d", applied));
    read_expect(RECEIVE + 20'h100, 32'h0, "RX_STATE moving");

    // A new target while moving, below the current tap
    write_ok(direction_base(1) + 20'h02C, 32'h2, "TAP_TARGET while moving");
    turned = 1'b0;
    limit = 0;
    while (limit < 200) begin
      read_value(RECEIVE + 20'h100 + 20'h010, applied);
      if (applied == 32'h2) turned = 1'b1;
      if (turned && dut.taps_settled[1]) break;
      cycles(60);
      limit++;
    end
    cycles(64 * 130);
    check(model_tap[1][3] == 7'd2, $sformatf("lane 3 DELAYF model at %0d after the new target", model_tap[1][3]));
    check(model_tap[1][5] == 7'd127, $sformatf("lane 5 DELAYF model at %0d", model_tap[1][5]));
    read_expect(RECEIVE + 20'h100 + 20'h010, 32'd2, "TAP_APPLIED lane 3");
    read_expect(RECEIVE + 20'h100 + 20'h018, 32'd127, "TAP_APPLIED lane 5");
    read_expect(RECEIVE + 20'h100 + 20'h004, 32'd0, "TAP_APPLIED lane 0");
    read_expect(RECEIVE + 20'h100, 32'h1, "RX_STATE settled again");
    for (int d = 0; d < DIRECTIONS; d++) begin
      for (int i = 0; i < 8; i++) read_expect(RECEIVE + 20'h100 * 20'(d) + 20'h004 + 20'(4 * i), 32'(model_tap[d][i]), "TAP_APPLIED against the DELAYF model");
      read_expect(RECEIVE + 20'h100 * 20'(d), {30'd0, fifo_running[d], 1'b1}, "RX_STATE");
    end

    // Receive region: read-only, holes, and DOMAIN_RESET while the receive domain is down
    status_expect(1'b1, RECEIVE + 20'h004, 32'h1, ADDRESS, "TAP_APPLIED write");
    status_expect(1'b0, RECEIVE + 20'h024, '0, ADDRESS, "receive hole");
    rx_active = 4'b1101;
    cycles(2);
    status_expect(1'b0, RECEIVE + 20'h100, '0, DOMAIN_RESET, "receive region in reset");
    status_expect(1'b0, RECEIVE + 20'h104, '0, DOMAIN_RESET, "receive region in reset");
    read_expect(RECEIVE + 20'h000, 32'h3, "other receive region served");
    // First cycle after the receive domain comes back
    @(posedge clk);
    rx_active <= 4'b1111;
    access(1'b0, RECEIVE + 20'h118, '0, value, status);
    check(status == OK && value == 32'd127, "receive region in its first cycle back");
  endtask

  // Settled taps must equal their targets in every cycle
  int settled_cycles = 0;
  bit settled_failed = 1'b0;

  always @(posedge clk) begin
    if (!power_on_rst) begin
      for (int d = 0; d < DIRECTIONS; d++) begin
        if (dut.taps_settled[d]) begin
          settled_cycles++;
          for (int l = 0; l < 8; l++) begin
            if (dut.tap_applied[d][l] != dut.tap_target[d][l] && !settled_failed) begin
              settled_failed = 1'b1;
              check(1'b0, $sformatf("direction %0d settled with lane %0d at %0d, target %0d", d, l,
                                    dut.tap_applied[d][l], dut.tap_target[d][l]));
            end
          end
        end
      end
    end
  end

  // Targets written in every cycle near the end of a stepper round, on the lanes visited last
  task automatic test_tap_round_end();
    logic [19:0] address;
    logic [31:0] value;
    logic [2:0]  status;
    int limit;

    for (int lane = 6; lane < 8; lane++) begin
      address = direction_base(3) + 20'h020 + 20'(4 * lane);
      for (int position = 48; position < 64; position++) begin
        limit = 0;
        while (!dut.taps_settled[3] && limit < 5000) begin
          @(posedge clk);
          limit++;
        end
        check(dut.taps_settled[3], "direction 3 settled before a round-end write");
        while (dut.u_stepper.position != 6'(position)) @(posedge clk);
        access(1'b1, address, 32'(20 + position % 2), value, status);
        check(status == OK, "TAP_TARGET write near the round end");
        cycles(64 * 4);
      end
    end
    check(settled_cycles > 0, "settled taps were watched");
  endtask

  // A core reset while a snapshot lands and every counter moves: the counters and the queued
  // work follow power-on only, so nothing is lost or counted twice
  logic [63:0] kept_bytes;

  task automatic test_core_reset_traffic();
    longint first_bytes [DIRECTIONS];
    longint first_global [8];
    logic [63:0] snapshot_value;

    for (int d = 0; d < DIRECTIONS; d++) bytes_total[d] = 0;
    for (int i = 0; i < 8; i++) global_total[i] = 0;
    traffic = 1'b1;
    cycles(100);
    write_ok(CORE + 20'h010, 32'd1, "SNAPSHOT before the core reset");
    cycles(30);
    rst <= 1'b1;
    cycles(40);
    rst <= 1'b0;
    counters_settle();
    for (int d = 0; d < DIRECTIONS; d++) begin
      read_counter(direction_base(d) + 20'h100 + 20'(8 * 12), snapshot_value);
      first_bytes[d] = longint'(snapshot_value);
    end
    for (int i = 0; i < 8; i++) begin
      read_counter(CORE + 20'h100 + 20'(8 * i), snapshot_value);
      first_global[i] = longint'(snapshot_value);
    end
    write_ok(CORE + 20'h014, 32'd1, "CLEAR after the core reset");
    cycles(50);
    traffic = 1'b0;
    cycles(4);
    write_ok(CORE + 20'h010, 32'd2, "SNAPSHOT after the core reset");
    counters_settle();
    for (int d = 0; d < DIRECTIONS; d++) begin
      read_counter(direction_base(d) + 20'h100 + 20'(8 * 12), snapshot_value);
      check(first_bytes[d] + longint'(snapshot_value) == bytes_total[d],
            $sformatf("direction %0d bytes across a core reset: %0d and %0d, %0d counted", d,
                      first_bytes[d], snapshot_value, bytes_total[d]));
      if (d == 0) kept_bytes = snapshot_value;
    end
    for (int i = 0; i < 8; i++) begin
      read_counter(CORE + 20'h100 + 20'(8 * i), snapshot_value);
      check(first_global[i] + longint'(snapshot_value) == global_total[i],
            $sformatf("global counter %0d across a core reset: %0d and %0d, %0d counted", i,
                      first_global[i], snapshot_value, global_total[i]));
    end
  endtask

  task automatic test_core_reset();
    logic [63:0] wide_before;
    // A core reset in the middle of an access gives no done, and keeps power-on state
    reg_request <= 1'b1;
    reg_write <= 1'b0;
    reg_address <= direction_base(2) + 20'h100;
    @(posedge clk);
    reg_request <= 1'b0;
    watching = 1'b0;
    cycles(2);
    rst <= 1'b1;
    cycles(20);
    check(!reg_done, "no done in reset");
    // A write with traffic running, then the first access after the reset ends
    rst <= 1'b0;
    outstanding = 0;
    watching = 1'b1;
    access(1'b0, direction_base(3) + 20'h008, '0, value, status);
    check(status == OK && value == 32'(16'h1234 + 3), "LATENCY kept through a core reset, first cycle after it");
    read_expect(direction_base(3) + 20'h044, 32'd0, "OAM_HEADER cleared by a core reset");
    read_expect(direction_base(3) + 20'h040, 32'd10, "OAM_MESSAGES kept through a core reset");
    for (int j = 0; j < 15; j++) read_expect(direction_base(3) + 20'h048 + 20'(4 * j), 32'd0, "OAM_BODY cleared by a core reset");
    read_expect(direction_base(1) + 20'h02C, 32'd2, "TAP_TARGET kept through a core reset");
    read_expect(CORE + 20'h034, {16'd1, 16'h0000}, "capture idle after a core reset, number kept");
    read_value(CORE + 20'h010, value);
    check(value[15:0] == 16'd2, "snapshot number kept");
    read_counter(direction_base(0) + 20'h100 + 20'(8 * 12), wide_before);
    check(wide_before == kept_bytes, "counter kept through a core reset");
    write_ok(CORE + 20'h02C, 32'h2, "ARM after the core reset");

    // The first message after a core reset, closing at every cycle of a body read
    for (int delay = 0; delay < 9; delay++) begin
      rst <= 1'b1;
      cycles(4);
      rst <= 1'b0;
      body_read_across_close(delay % 4, (2 * delay) % 15, delay, 200 + delay);
      read_expect(direction_base(delay % 4) + 20'h048 + 20'(4 * ((2 * delay) % 15)),
                  body_pattern(delay % 4, (2 * delay) % 15, 200 + delay), "OAM_BODY of the first message after a core reset");
    end

    // Power-on clears the rest, and the first access after it is served
    rst <= 1'b1;
    power_on_rst <= 1'b1;
    cycles(10);
    power_on_rst <= 1'b0;
    rst <= 1'b0;
    access(1'b0, direction_base(3) + 20'h008, '0, value, status);
    check(status == OK && value == 32'd0, "LATENCY cleared by power-on, first cycle after it");
    read_expect(CORE + 20'h024, 32'h10_0000, "POST_TRIGGER_WORDS after power-on");
  endtask

  initial begin
    cycles(10);
    test_reset_and_first_access();
    test_direction_registers();
    test_core_registers();
    test_oam();
    test_arm_trigger();
    test_snapshot_clear();
    test_taps();
    test_tap_round_end();
    test_core_reset_traffic();
    test_core_reset();
    cycles(10);
    $display("tb_core_registers: %0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #100ms;
    $display("FAIL: time-out");
    $display("tb_core_registers: %0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
