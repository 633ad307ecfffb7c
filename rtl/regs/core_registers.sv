// Core-domain register slave: the four direction regions, the core region with
// the global counters, and the receive regions, which we serve from copies kept
// here. An access is a short pipeline of registered steps (decode, field read
// and compares, direction word and decision, answer), so a plain access is
// answered five cycles after its request, an OAM body word six, a direction
// counter nine and a global counter at most eleven. An access to the trigger
// settings (0x200 to 0x2FC) starts only while no slice is busy with them.
// Snapshot and clear commands are queued and played to the slices and the
// global counters one at a time, whenever all are idle.
module core_registers #(
  parameter int DIRECTIONS = 4
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         power_on_rst,
  input  logic [63:0]  timebase,
  output logic [31:0]  timebase_gray,

  input  logic         reg_request,
  input  logic         reg_write,
  input  logic [19:0]  reg_address,
  input  logic [31:0]  reg_write_data,
  output logic         reg_done,
  output logic [31:0]  reg_read_data,
  output logic [2:0]   reg_status,

  // Directions
  input  logic [1:0]   lock_state [DIRECTIONS],
  input  logic [4:0]   status_cw_phase [DIRECTIONS],
  input  logic [1:0]   status_markers [DIRECTIONS],
  input  logic [3:0]   status_misses [DIRECTIONS],
  input  logic [6:0]   status_failures [DIRECTIONS],
  input  logic [DIRECTIONS-1:0] rx_active,
  input  logic [DIRECTIONS-1:0] fifo_running,
  input  logic [DIRECTIONS-1:0] clock_good,
  output logic [15:0]  latency [DIRECTIONS],
  output logic [6:0]   trigger_mask [DIRECTIONS],
  input  logic [7:0]   indicator_last [DIRECTIONS],
  input  logic [7:0]   indicator_min [DIRECTIONS],
  input  logic [7:0]   indicator_max [DIRECTIONS],
  input  logic [DIRECTIONS-1:0] indicator_seen,
  input  logic [DIRECTIONS-1:0] message_valid,
  input  logic [7:0]   message_type [DIRECTIONS],
  input  logic [7:0]   message_length [DIRECTIONS],
  input  logic [1:0]   message_status [DIRECTIONS],
  output logic [5:0]   body_index,
  input  logic [31:0]  body_word [DIRECTIONS],
  output logic [DIRECTIONS-1:0] settings_write,
  output logic [3:0]   settings_word,
  output logic [17:0]  settings_data,
  output logic         settings_load,
  input  logic [DIRECTIONS-1:0] settings_busy,
  output logic         snapshot,
  output logic         clear,
  input  logic [DIRECTIONS-1:0] counters_busy,
  output logic [4:0]   counter_select,
  input  logic [63:0]  counter_value [DIRECTIONS],
  output logic [7:0]   delay_load [DIRECTIONS],
  output logic [7:0]   delay_move [DIRECTIONS],
  output logic [7:0]   delay_direction [DIRECTIONS],

  // Global counter events
  input  logic         log_word_written,
  input  logic [2:0]   log_records_dropped,
  input  logic         log_overflow_written,
  input  logic         trigger_accepted,
  input  logic         trigger_ignored,
  input  logic         capture_word_written,
  input  logic         capture_frame_lost,
  input  logic         trigger_edge,

  // Capture settings and state
  output logic         capture_link,
  output logic [20:0]  post_trigger_words,
  output logic         trigger_external_enable,
  output logic         trigger_event_enable,
  output logic         arm_request,
  output logic [15:0]  arm_number,
  output logic         trigger_command,
  input  logic [15:0]  capture_number,
  input  logic [1:0]   capture_state,
  input  logic [2:0]   trigger_cause,
  input  logic [1:0]   trigger_direction,
  input  logic [63:0]  trigger_time,
  input  logic [6:0]   trigger_kind,
  input  logic         settings_arm_load
);

  localparam int LANES = 8;
  localparam int DIRECTION_COUNTERS = 29;

  localparam logic [2:0] STATUS_OK = 3'd0;
  localparam logic [2:0] STATUS_ADDRESS = 3'd4;
  localparam logic [2:0] STATUS_DOMAIN_RESET = 3'd5;
  localparam logic [2:0] STATUS_REFUSED = 3'd6;

  localparam logic [1:0] CAPTURE_ARMED = 2'd1;

  localparam logic [20:0] POST_TRIGGER_LIMIT = 21'h1F_FF3F;
  localparam logic [20:0] POST_TRIGGER_RESET = 21'h10_0000;

  // Direction offsets
  localparam logic [11:0] STATUS = 12'h000;
  localparam logic [11:0] LOCK = 12'h004;
  localparam logic [11:0] LATENCY = 12'h008;
  localparam logic [11:0] TRIGGER_MASK = 12'h00C;
  localparam logic [11:0] INDICATOR = 12'h010;
  localparam logic [11:0] OAM_MESSAGES = 12'h040;
  localparam logic [11:0] OAM_HEADER = 12'h044;

  // Core offsets
  localparam logic [11:0] TIMEBASE_LOW = 12'h000;
  localparam logic [11:0] TIMEBASE_HIGH = 12'h004;
  localparam logic [11:0] SNAPSHOT = 12'h010;
  localparam logic [11:0] CLEAR = 12'h014;
  localparam logic [11:0] CAPTURE_LINK = 12'h020;
  localparam logic [11:0] POST_TRIGGER_WORDS = 12'h024;
  localparam logic [11:0] TRIGGER_SOURCES = 12'h028;
  localparam logic [11:0] ARM = 12'h02C;
  localparam logic [11:0] TRIGGER = 12'h030;
  localparam logic [11:0] CAPTURE_STATE = 12'h034;
  localparam logic [11:0] TRIGGER_TIME_LOW = 12'h038;
  localparam logic [11:0] TRIGGER_TIME_HIGH = 12'h03C;
  localparam logic [11:0] TRIGGER_COMMIT = 12'h040;

  // Access sequence. The request cycle holds the address, the first cycle
  // decodes it, the second reads every direction and compares the written
  // number, the third picks the direction word and decides the status and the
  // command, and the fourth answers.
  logic        active;
  logic [3:0]  step;
  logic        first;
  logic        second;
  logic        third;
  logic        writing;
  logic        finish;
  logic [19:0] address;

  // Trigger settings hold. A settings access waits while a slice is busy or a
  // load has just gone out, since busy shows only from two cycles after the
  // load. A load from an arm can still start during a settings read, and the
  // read is then made again from its first cycle.
  logic        waiting;
  logic        go;
  logic        hold;
  logic        replay;
  logic        disturbed;
  logic        busy_held;
  logic        load_previous;

  assign hold = busy_held || settings_load || load_previous;
  assign go   = reg_request ? !(reg_address[19:14] == 6'b0001_00 && reg_address[11:8] == 4'h2 && hold)
                            : waiting && !hold;
  // Bits above the widest field are ignored on write
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] data;
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      waiting <= 1'b0;
      step <= '0;
      first <= 1'b0;
      second <= 1'b0;
      third <= 1'b0;
    end else begin
      first <= go;
      second <= first;
      third <= second;
      if (reg_request) active <= 1'b1;
      else if (active && finish) active <= 1'b0;
      if (go) step <= '0;
      else if (active && !waiting) step <= step + 1'b1;
      if (go) waiting <= 1'b0;
      else if (reg_request || replay) waiting <= 1'b1;
    end

    if (go) disturbed <= 1'b0;
    else if (hold) disturbed <= 1'b1;
    if (reg_request) begin
      writing <= reg_write;
      data <= reg_write_data;
      address <= reg_address;
    end
  end

  // Address decode, registered in the first cycle
  logic [11:0] offset;
  logic [1:0]  direction;
  logic [2:0]  lane;
  logic [2:0]  receive_lane;
  logic        aligned;
  logic        in_direction;
  logic        in_core;
  logic        in_receive;
  logic        is_tap_target;
  logic        is_body;
  logic        is_settings;
  logic        is_staged;
  logic        is_counter;
  logic        is_global;
  logic        is_reserved;
  logic        direction_mapped;
  logic        core_mapped;
  logic        receive_mapped;
  logic        hit_status;
  logic        hit_lock;
  logic        hit_latency;
  logic        hit_mask;
  logic        hit_indicator;
  logic        hit_messages;
  logic        hit_header;
  logic        hit_receive_flags;
  logic        hit_receive_tap;
  logic        hit_timebase_low;
  logic        hit_timebase_high;
  logic        hit_snapshot;
  logic        hit_clear;
  logic        hit_capture_link;
  logic        hit_post_trigger;
  logic        hit_trigger_sources;
  logic        hit_arm;
  logic        hit_trigger;
  logic        hit_capture_state;
  logic        hit_trigger_time_low;
  logic        hit_trigger_time_high;
  logic        hit_commit;

  assign offset = address[11:0];

  logic        decode_direction;
  logic        decode_core;
  logic        decode_receive;
  logic        decode_tap_target;
  logic        decode_body;
  logic        decode_settings;
  logic        decode_counter;
  logic        decode_global;
  logic        decode_receive_mapped;

  assign decode_direction = address[19:14] == 6'b0001_00;
  assign decode_core = address[19:12] == 8'h18;
  assign decode_receive = address[19:10] == 10'h100;
  assign decode_tap_target = offset >= 12'h020 && offset <= 12'h03C;
  assign decode_settings = offset[11:7] == 5'b0010_0 && offset[5:2] <= 4'd12;
  assign decode_body = offset >= 12'h048 && offset <= 12'h080 || decode_settings;
  assign decode_counter = offset >= 12'h100 && offset <= 12'h1FC;
  assign decode_global = offset >= 12'h100 && offset <= 12'h13C;
  assign decode_receive_mapped = offset[7:0] <= 8'h20;

  always_ff @(posedge clk) begin
    if (first) begin
      aligned <= offset[1:0] == 2'b00;
      in_direction <= decode_direction;
      in_core <= decode_core;
      in_receive <= decode_receive;
      direction <= decode_receive ? address[9:8] : address[13:12];
      lane <= offset[4:2];
      receive_lane <= offset[4:2] - 1'b1;
      is_tap_target <= decode_tap_target;
      is_body <= decode_body;
      is_settings <= decode_settings;
      is_staged <= !offset[6];
      is_counter <= decode_counter;
      is_global <= decode_global;
      is_reserved <= offset[7:3] >= 5'(DIRECTION_COUNTERS);
      direction_mapped <= decode_tap_target || decode_body || decode_counter || offset <= INDICATOR
        || offset == OAM_MESSAGES || offset == OAM_HEADER;
      core_mapped <= decode_global || offset == TIMEBASE_LOW || offset == TIMEBASE_HIGH || offset == SNAPSHOT
        || offset == CLEAR || offset == CAPTURE_LINK || offset == POST_TRIGGER_WORDS || offset == TRIGGER_SOURCES
        || offset == ARM || offset == TRIGGER || offset == CAPTURE_STATE || offset == TRIGGER_TIME_LOW
        || offset == TRIGGER_TIME_HIGH || offset == TRIGGER_COMMIT;
      receive_mapped <= decode_receive_mapped;

      hit_status <= offset == STATUS;
      hit_lock <= offset == LOCK;
      hit_latency <= offset == LATENCY;
      hit_mask <= offset == TRIGGER_MASK;
      hit_indicator <= offset == INDICATOR;
      hit_messages <= offset == OAM_MESSAGES;
      hit_header <= offset == OAM_HEADER;

      hit_receive_flags <= offset[7:0] == 8'h00;
      hit_receive_tap <= offset[7:2] >= 6'd1 && offset[7:2] <= 6'(LANES);

      hit_timebase_low <= decode_core && offset == TIMEBASE_LOW;
      hit_timebase_high <= decode_core && offset == TIMEBASE_HIGH;
      hit_snapshot <= decode_core && offset == SNAPSHOT;
      hit_clear <= decode_core && offset == CLEAR;
      hit_capture_link <= decode_core && offset == CAPTURE_LINK;
      hit_post_trigger <= decode_core && offset == POST_TRIGGER_WORDS;
      hit_trigger_sources <= decode_core && offset == TRIGGER_SOURCES;
      hit_arm <= decode_core && offset == ARM;
      hit_trigger <= decode_core && offset == TRIGGER;
      hit_capture_state <= decode_core && offset == CAPTURE_STATE;
      hit_trigger_time_low <= decode_core && offset == TRIGGER_TIME_LOW;
      hit_trigger_time_high <= decode_core && offset == TRIGGER_TIME_HIGH;
      hit_commit <= decode_core && offset == TRIGGER_COMMIT;
    end
  end

  // Inputs from the slices and the capture unit, registered at the edge of the
  // block so that their long routes end in a flop. They follow their inputs
  // every cycle and need no reset.
  logic [1:0]  lock_state_held [DIRECTIONS];
  logic [4:0]  cw_phase_held [DIRECTIONS];
  logic [1:0]  markers_held [DIRECTIONS];
  logic [3:0]  misses_held [DIRECTIONS];
  logic [6:0]  failures_held [DIRECTIONS];
  logic [DIRECTIONS-1:0] rx_active_held;
  logic [DIRECTIONS-1:0] fifo_running_held;
  logic [7:0]  indicator_last_held [DIRECTIONS];
  logic [7:0]  indicator_min_held [DIRECTIONS];
  logic [7:0]  indicator_max_held [DIRECTIONS];
  logic [DIRECTIONS-1:0] indicator_seen_held;
  logic [63:0] counter_edge [DIRECTIONS];
  logic [31:0] body_edge [DIRECTIONS];
  logic [15:0] capture_number_held;
  logic [1:0]  capture_state_held;
  logic [2:0]  trigger_cause_held;
  logic [1:0]  trigger_direction_held;
  logic [63:0] trigger_time_held;
  logic [6:0]  trigger_kind_held;
  logic [63:0] timebase_held;

  always_ff @(posedge clk) begin
    for (int d = 0; d < DIRECTIONS; d++) lock_state_held[d] <= lock_state[d];
    for (int d = 0; d < DIRECTIONS; d++) cw_phase_held[d] <= status_cw_phase[d];
    for (int d = 0; d < DIRECTIONS; d++) markers_held[d] <= status_markers[d];
    for (int d = 0; d < DIRECTIONS; d++) misses_held[d] <= status_misses[d];
    for (int d = 0; d < DIRECTIONS; d++) failures_held[d] <= status_failures[d];
    rx_active_held <= rx_active;
    fifo_running_held <= fifo_running;
    for (int d = 0; d < DIRECTIONS; d++) indicator_last_held[d] <= indicator_last[d];
    for (int d = 0; d < DIRECTIONS; d++) indicator_min_held[d] <= indicator_min[d];
    for (int d = 0; d < DIRECTIONS; d++) indicator_max_held[d] <= indicator_max[d];
    indicator_seen_held <= indicator_seen;
    for (int d = 0; d < DIRECTIONS; d++) counter_edge[d] <= counter_value[d];
    for (int d = 0; d < DIRECTIONS; d++) body_edge[d] <= body_word[d];
    capture_number_held <= capture_number;
    capture_state_held <= capture_state;
    trigger_cause_held <= trigger_cause;
    trigger_direction_held <= trigger_direction;
    trigger_time_held <= trigger_time;
    trigger_kind_held <= trigger_kind;
    busy_held <= settings_busy != '0;
    timebase_held <= timebase;
  end

  // Settings, power-on only
  logic [6:0]  tap_target [DIRECTIONS][LANES];
  logic [31:0] messages [DIRECTIONS];

  // Commands
  logic [15:0] snapshot_latest;
  logic [15:0] snapshot_cleared;
  logic [15:0] arm_reference;
  logic [15:0] commit_last;
  logic        arm_pending;
  logic [15:0] trigger_last;
  logic        trigger_pending;
  logic        queue_full;

  // Core-side copies
  logic [DIRECTIONS-1:0] clock_good_synced;
  logic [6:0]  tap_applied [DIRECTIONS][LANES];
  logic [DIRECTIONS-1:0] taps_settled;
  logic [17:0] message_header [DIRECTIONS];
  logic [DIRECTIONS-1:0] body_valid;

  synchronizer #(.WIDTH(DIRECTIONS)) clock_good_sync (
    .clk     (clk),
    .rst     (rst),
    .data_in (clock_good),
    .data_out(clock_good_synced)
  );

  // Direction reads, all four in parallel: the fields in the second cycle,
  // the word of each direction in the third, and a body word in the fourth.
  // The slices answer a body index two cycles after it, and the edge register
  // adds one.
  logic [DIRECTIONS-1:0] body_readable;
  logic        body_step;
  logic [6:0]  tap_read [DIRECTIONS];
  logic [6:0]  applied_read [DIRECTIONS];
  logic [31:0] field_read [DIRECTIONS];
  logic [31:0] direction_read [DIRECTIONS];
  logic [31:0] receive_read [DIRECTIONS];

  // OAM_BODY[j] is word 18 + j of the region, so its index is the low four
  // bits of the word address less 2. The settings words are regions 1
  // (staged) and 2 (active) of the index.
  always_ff @(posedge clk) begin
    if (reg_request) begin
      if (reg_address[9]) body_index <= {reg_address[6], !reg_address[6], reg_address[5:2]};
      else body_index <= {2'b00, reg_address[5:2] - 4'd2};
    end
  end

  always_ff @(posedge clk) begin
    if (second) begin
      for (int d = 0; d < DIRECTIONS; d++) begin
        body_readable[d] <= body_valid[d];
        tap_read[d] <= tap_target[d][lane];
        applied_read[d] <= tap_applied[d][receive_lane];

        field_read[d] <= {32{hit_status}} & {23'd0, cw_phase_held[d], clock_good_synced[d], !rx_active_held[d], lock_state_held[d]}
          | {32{hit_lock}} & {17'd0, failures_held[d], 2'd0, misses_held[d], markers_held[d]}
          | {32{hit_latency}} & 32'(latency[d])
          | {32{hit_mask}} & 32'(trigger_mask[d])
          | {32{hit_indicator}} & {7'd0, indicator_seen_held[d], indicator_max_held[d], indicator_min_held[d], indicator_last_held[d]}
          | {32{hit_messages}} & messages[d]
          | {32{hit_header}} & 32'(message_header[d]);
      end
    end

    if (third) begin
      for (int d = 0; d < DIRECTIONS; d++) begin
        if (!is_body) direction_read[d] <= is_tap_target ? 32'(tap_read[d]) : field_read[d];

        if (hit_receive_flags) receive_read[d] <= {30'd0, fifo_running_held[d], taps_settled[d]};
        else if (hit_receive_tap) receive_read[d] <= 32'(applied_read[d]);
        else receive_read[d] <= '0;
      end
    end

    if (body_step) begin
      for (int d = 0; d < DIRECTIONS; d++) direction_read[d] <= body_readable[d] || is_settings ? body_edge[d] : '0;
    end
  end

  // Core reads
  logic [31:0] core_read;
  logic [31:0] timebase_high_latched;
  logic [31:0] trigger_time_high_latched;

  always_ff @(posedge clk) begin
    if (second) begin
      core_read <= {32{hit_timebase_low}} & timebase_held[31:0]
        | {32{hit_timebase_high}} & timebase_high_latched
        | {32{hit_snapshot}} & 32'(snapshot_latest)
        | {32{hit_clear}} & 32'(snapshot_cleared)
        | {32{hit_capture_link}} & 32'(capture_link)
        | {32{hit_post_trigger}} & 32'(post_trigger_words)
        | {32{hit_trigger_sources}} & {30'd0, trigger_event_enable, trigger_external_enable}
        | {32{hit_arm}} & 32'(arm_reference)
        | {32{hit_trigger}} & 32'(trigger_last)
        | {32{hit_capture_state}} & {capture_number_held, 2'd0, trigger_kind_held, trigger_direction_held, trigger_cause_held,
                                     capture_state_held}
        | {32{hit_trigger_time_low}} & trigger_time_held[31:0]
        | {32{hit_trigger_time_high}} & trigger_time_high_latched
        | {32{hit_commit}} & 32'(commit_last);
    end
  end

  // Two-word values latch their high half when the low half is read
  always_ff @(posedge clk) begin
    if (power_on_rst) timebase_high_latched <= '0;
    else if (second && !writing && hit_timebase_low) timebase_high_latched <= timebase_held[63:32];
  end

  always_ff @(posedge clk) begin
    if (rst) trigger_time_high_latched <= '0;
    else if (second && !writing && hit_trigger_time_low) trigger_time_high_latched <= trigger_time_held[63:32];
  end

  // Counter reads. The select is shared by all slices and settles in four
  // cycles, and the edge register adds one.
  logic [63:0] counter_held;
  logic [63:0] global_value;
  logic        global_hit;
  logic        global_taken;
  logic [63:0] global_held;
  logic [2:0]  counter_index;

  assign counter_index = offset[5:3];

  always_ff @(posedge clk) begin
    if (reg_request) counter_select <= reg_address[7:3];
    if (active && step == 4'd6) counter_held <= counter_edge[direction];
    if (first) global_taken <= 1'b0;
    else if (active && global_hit && !global_taken) begin
      global_taken <= 1'b1;
      global_held <= global_value;
    end
  end

  // Read status in the second cycle, response source in the third
  logic        mapped;
  logic        read_allowed;
  logic        domain_reset;
  logic [2:0]  read_status;
  logic        select_counter;
  logic        select_global;
  logic [DIRECTIONS-1:0] select_direction;
  logic [DIRECTIONS-1:0] select_receive;
  logic        select_core;
  logic        select_high;
  logic        receive_active;

  always_ff @(posedge clk) begin
    if (second) begin
      mapped <= aligned && (in_direction && direction_mapped || in_core && core_mapped || in_receive && receive_mapped);
      domain_reset <= aligned && in_receive && !rx_active_held[direction];
      receive_active <= rx_active_held[direction];
    end
  end

  assign read_allowed = mapped && !domain_reset && !writing;

  always_comb begin
    if (domain_reset) read_status = STATUS_DOMAIN_RESET;
    else if (mapped) read_status = STATUS_OK;
    else read_status = STATUS_ADDRESS;
  end

  always_ff @(posedge clk) begin
    if (third) begin
      select_counter <= read_allowed && in_direction && is_counter && !is_reserved;
      select_global <= read_allowed && in_core && is_global;
      select_core <= read_allowed && in_core && !is_global;
      for (int d = 0; d < DIRECTIONS; d++) begin
        select_direction[d] <= read_allowed && in_direction && !is_counter && direction == 2'(d);
        select_receive[d] <= read_allowed && in_receive && direction == 2'(d);
      end
      select_high <= offset[2];
    end
  end

  // Compares of a written number, in the second cycle. A command acts on the
  // number after the one it holds, so for each register a difference of 0 or 1
  // from one subtraction gives both of its compares.
  logic [15:0] number;
  logic [15:0] snapshot_distance;
  logic [15:0] arm_distance;
  logic [15:0] commit_distance;
  logic        number_is_snapshot_next;
  logic        number_is_snapshot_latest;
  logic        number_is_snapshot_cleared;
  logic        number_is_arm_next;
  logic        number_is_arm_reference;
  logic        number_is_capture;
  logic        post_trigger_over;
  logic        queue_was_full;
  logic        capture_armed;
  logic        capture_idle;
  logic        settings_locked;
  logic        number_is_commit_next;
  logic        number_is_commit_last;

  assign number = data[15:0];
  assign snapshot_distance = number - snapshot_latest;
  assign arm_distance = number - arm_reference;
  assign commit_distance = number - commit_last;

  always_ff @(posedge clk) begin
    if (second) begin
      number_is_snapshot_next <= snapshot_distance == 16'd1;
      number_is_snapshot_latest <= snapshot_distance == 16'd0;
      number_is_snapshot_cleared <= number == snapshot_cleared;
      number_is_arm_next <= arm_distance == 16'd1;
      number_is_arm_reference <= arm_distance == 16'd0;
      number_is_capture <= number == capture_number_held;
      post_trigger_over <= data[20:0] > POST_TRIGGER_LIMIT;
      queue_was_full <= queue_full;
      capture_armed <= capture_state_held == CAPTURE_ARMED && !trigger_pending;
      capture_idle <= capture_state_held == 2'd0;
      settings_locked <= capture_state_held == CAPTURE_ARMED || settings_arm_load;
      number_is_commit_next <= commit_distance == 16'd1;
      number_is_commit_last <= commit_distance == 16'd0;
    end
  end

  // Access classes and the moment each finishes
  logic direction_counter;
  logic global_counter;
  logic body_word_read;

  assign direction_counter = in_direction && is_counter && !writing;
  assign global_counter = in_core && is_global && !writing;
  assign body_word_read = in_direction && is_body && !writing;
  assign body_step = active && step == 4'd3 && is_body;
  assign replay = body_step && is_settings && !writing && (disturbed || hold);

  always_comb begin
    if (waiting) finish = 1'b0;
    else if (direction_counter) finish = step == 4'd7;
    else if (global_counter) finish = global_taken && step >= 4'd3;
    else if (body_word_read) finish = step == 4'd4;
    else finish = step == 4'd3;
  end

  // Write status and commands, decided in the third cycle
  logic [2:0]  write_status;
  logic [2:0]  held_status;
  logic        command;
  logic        act_snapshot;
  logic        act_clear;
  logic        act_arm;
  logic        act_trigger;
  logic        act_commit;

  assign command = third && writing;
  assign act_snapshot = command && hit_snapshot && number_is_snapshot_next && !queue_was_full;
  assign act_clear = command && hit_clear && number_is_snapshot_latest && !number_is_snapshot_cleared && !queue_was_full;
  assign act_arm = command && hit_arm && number_is_arm_next;
  assign act_trigger = command && hit_trigger && number_is_capture && capture_armed;
  assign act_commit = command && hit_commit && number_is_commit_next && !settings_locked;

  always_comb begin
    write_status = STATUS_ADDRESS;
    if (!aligned) begin
      write_status = STATUS_ADDRESS;
    end else if (in_direction) begin
      if (is_tap_target || hit_latency || hit_mask) write_status = STATUS_OK;
      if (is_settings && is_staged) write_status = settings_locked ? STATUS_REFUSED : STATUS_OK;
    end else if (in_core) begin
      if (hit_capture_link || hit_trigger_sources) write_status = STATUS_OK;
      if (hit_post_trigger) write_status = post_trigger_over ? STATUS_REFUSED : STATUS_OK;
      if (hit_snapshot) begin
        if (number_is_snapshot_next && !queue_was_full || number_is_snapshot_latest) write_status = STATUS_OK;
        else write_status = STATUS_REFUSED;
      end
      if (hit_clear) begin
        if (number_is_snapshot_latest && !queue_was_full || number_is_snapshot_cleared) write_status = STATUS_OK;
        else write_status = STATUS_REFUSED;
      end
      if (hit_arm) begin
        if (number_is_arm_next || number_is_arm_reference) write_status = STATUS_OK;
        else write_status = STATUS_REFUSED;
      end
      if (hit_trigger) begin
        if (number_is_capture && (capture_armed || !capture_idle)) write_status = STATUS_OK;
        else write_status = STATUS_REFUSED;
      end
      if (hit_commit) begin
        if (number_is_commit_next && !settings_locked || number_is_commit_last) write_status = STATUS_OK;
        else write_status = STATUS_REFUSED;
      end
    end else if (in_receive) begin
      if (!receive_active) write_status = STATUS_DOMAIN_RESET;
    end
  end

  always_ff @(posedge clk) begin
    if (third) held_status <= writing ? write_status : read_status;
  end

  // Response
  logic [31:0] response;

  // The sources are one-hot, so an OR of gated words picks one
  always_comb begin
    response = {32{select_counter && !select_high}} & counter_held[31:0]
      | {32{select_counter && select_high}} & counter_held[63:32]
      | {32{select_global && !select_high}} & global_held[31:0]
      | {32{select_global && select_high}} & global_held[63:32]
      | {32{select_core}} & core_read;
    for (int d = 0; d < DIRECTIONS; d++) begin
      response |= {32{select_direction[d]}} & direction_read[d] | {32{select_receive[d]}} & receive_read[d];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      reg_done <= 1'b0;
      reg_read_data <= '0;
      reg_status <= STATUS_OK;
    end else begin
      reg_done <= active && finish;
      if (active && finish) begin
        reg_read_data <= response;
        reg_status <= held_status;
      end
    end
  end

  // Setting writes. Direction settings are enabled in the second cycle and
  // written in the third, core settings one cycle later.
  logic [DIRECTIONS-1:0] tap_write;
  logic [DIRECTIONS-1:0] latency_write;
  logic [DIRECTIONS-1:0] mask_write;
  logic        capture_link_write;
  logic        post_trigger_write;
  logic        sources_write;

  always_ff @(posedge clk) begin
    if (rst) begin
      tap_write <= '0;
      latency_write <= '0;
      mask_write <= '0;
      settings_write <= '0;
      capture_link_write <= 1'b0;
      post_trigger_write <= 1'b0;
      sources_write <= 1'b0;
    end else begin
      for (int d = 0; d < DIRECTIONS; d++) begin
        tap_write[d] <= second && writing && aligned && in_direction && is_tap_target && direction == 2'(d);
        latency_write[d] <= second && writing && aligned && in_direction && hit_latency && direction == 2'(d);
        mask_write[d] <= second && writing && aligned && in_direction && hit_mask && direction == 2'(d);
        settings_write[d] <= second && writing && aligned && in_direction && is_settings && is_staged && direction == 2'(d)
          && !(capture_state_held == CAPTURE_ARMED || settings_arm_load);
      end
      capture_link_write <= command && hit_capture_link;
      post_trigger_write <= command && hit_post_trigger && !post_trigger_over;
      sources_write <= command && hit_trigger_sources;
    end
  end

  always_ff @(posedge clk) begin
    if (power_on_rst) begin
      for (int d = 0; d < DIRECTIONS; d++) begin
        latency[d] <= '0;
        trigger_mask[d] <= '0;
        for (int l = 0; l < LANES; l++) tap_target[d][l] <= '0;
      end
      capture_link <= 1'b0;
      post_trigger_words <= POST_TRIGGER_RESET;
      trigger_external_enable <= 1'b0;
      trigger_event_enable <= 1'b0;
    end else begin
      for (int d = 0; d < DIRECTIONS; d++) begin
        if (tap_write[d]) tap_target[d][lane] <= data[6:0];
        if (latency_write[d]) latency[d] <= data[15:0];
        if (mask_write[d]) trigger_mask[d] <= data[6:0];
      end
      if (capture_link_write) capture_link <= data[0];
      if (post_trigger_write) post_trigger_words <= data[20:0];
      if (sources_write) begin
        trigger_external_enable <= data[0];
        trigger_event_enable <= data[1];
      end
    end
  end

  // Arm and trigger. A command stays pending until the capture unit shows it,
  // so a resent write in between cannot act twice. A core reset drops an arm
  // that has not taken effect, and the capture number then rules again. The
  // reference is registered for timing, which is safe because it only moves
  // after an arm of our own or in a core reset, both well before the next
  // access compares with it.
  always_ff @(posedge clk) begin
    arm_reference <= arm_pending ? arm_number : capture_number_held;
  end

  always_ff @(posedge clk) begin
    if (power_on_rst) trigger_last <= '0;
    else if (act_trigger) trigger_last <= number;
  end

  // Trigger settings load, from a commit or an arm, in the same cycle in every
  // slice
  assign settings_word = address[5:2];
  assign settings_data = data[17:0];

  always_ff @(posedge clk) begin
    if (power_on_rst) commit_last <= '0;
    else if (act_commit) commit_last <= number;
  end

  // A commit waits a cycle, so that one acting in the cycle in which an arm
  // takes effect gives one load with it
  logic commit_load;

  always_ff @(posedge clk) begin
    if (rst) begin
      commit_load <= 1'b0;
      settings_load <= 1'b0;
      load_previous <= 1'b0;
    end else begin
      commit_load <= act_commit;
      settings_load <= commit_load || settings_arm_load;
      load_previous <= settings_load;
    end
  end

  // The capture unit's answers are compared a cycle ahead. A compare taken in
  // the cycle of our own command saw the old number, so it is dropped.
  logic arm_taken;
  logic trigger_moved;

  always_ff @(posedge clk) begin
    arm_taken <= !act_arm && capture_number_held == arm_number;
    trigger_moved <= !act_trigger && (capture_state_held != CAPTURE_ARMED || capture_number_held != trigger_last);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      arm_request <= 1'b0;
      trigger_command <= 1'b0;
      arm_pending <= 1'b0;
      trigger_pending <= 1'b0;
      arm_number <= '0;
    end else begin
      arm_request <= act_arm;
      trigger_command <= act_trigger;
      if (act_arm) begin
        arm_pending <= 1'b1;
        arm_number <= number;
      end else if (arm_taken) begin
        arm_pending <= 1'b0;
      end
      if (act_trigger) trigger_pending <= 1'b1;
      else if (trigger_moved) trigger_pending <= 1'b0;
    end
  end

  // Snapshot and clear numbers
  always_ff @(posedge clk) begin
    if (power_on_rst) begin
      snapshot_latest <= '0;
      snapshot_cleared <= '0;
    end else begin
      if (act_snapshot) snapshot_latest <= number;
      if (act_clear) snapshot_cleared <= number;
    end
  end

  // Operation queue. Clears and snapshots alternate in it, because a clear acts
  // only on an uncleared latest snapshot and a snapshot that follows a queued
  // snapshot replaces it. The queue is its head and its length.
  localparam int QUEUE_DEPTH = 7;

  typedef enum logic [1:0] {
    SEQUENCE_IDLE,
    SEQUENCE_ISSUE,
    SEQUENCE_WAIT
  } sequence_t;

  logic       head_is_clear;
  logic [2:0] queue_length;
  logic       tail_is_clear;
  logic       push;
  logic       pop;
  logic       push_clear;
  logic       all_idle;
  sequence_t  sequence_state;
  logic [1:0] sequence_count;
  logic       global_busy;

  assign tail_is_clear = head_is_clear ^ !queue_length[0];
  assign queue_full = queue_length == 3'(QUEUE_DEPTH);
  assign push_clear = act_clear;
  assign push = act_clear || act_snapshot && !(queue_length != '0 && !tail_is_clear);
  assign all_idle = counters_busy == '0 && !global_busy;
  assign pop = sequence_state == SEQUENCE_IDLE && queue_length != '0 && all_idle;

  always_ff @(posedge clk) begin
    if (power_on_rst) begin
      head_is_clear <= 1'b0;
      queue_length <= '0;
      sequence_state <= SEQUENCE_IDLE;
      sequence_count <= '0;
      snapshot <= 1'b0;
      clear <= 1'b0;
    end else begin
      snapshot <= pop && !head_is_clear;
      clear <= pop && head_is_clear;

      if (push && queue_length == '0) head_is_clear <= push_clear;
      else if (pop) head_is_clear <= !head_is_clear;
      queue_length <= queue_length + 3'(push) - 3'(pop);

      // Busy rises the cycle after the pulse, so we look at it two cycles on
      case (sequence_state)
        SEQUENCE_IDLE: if (pop) sequence_state <= SEQUENCE_ISSUE;
        SEQUENCE_ISSUE: begin
          sequence_count <= sequence_count + 1'b1;
          if (sequence_count == 2'd2) begin
            sequence_count <= '0;
            sequence_state <= SEQUENCE_WAIT;
          end
        end
        SEQUENCE_WAIT: if (all_idle) sequence_state <= SEQUENCE_IDLE;
        default: sequence_state <= SEQUENCE_IDLE;
      endcase
    end
  end

  // Global counters
  logic [2:0] global_increment [8];

  assign global_increment[0] = 3'(log_word_written);
  assign global_increment[1] = log_records_dropped;
  assign global_increment[2] = 3'(log_overflow_written);
  assign global_increment[3] = 3'(trigger_accepted);
  assign global_increment[4] = 3'(trigger_ignored);
  assign global_increment[5] = 3'(capture_word_written);
  assign global_increment[6] = 3'(capture_frame_lost);
  assign global_increment[7] = 3'(trigger_edge);

  global_counters #(.COUNTERS(8)) u_global_counters (
    .clk         (clk),
    .power_on_rst(power_on_rst),
    .increment   (global_increment),
    .snapshot    (snapshot),
    .clear       (clear),
    .busy        (global_busy),
    .read_index  (counter_index),
    .read_hit    (global_hit),
    .read_value  (global_value)
  );

  // OAM messages
  for (genvar d = 0; d < DIRECTIONS; d++) begin : gen_direction
    always_ff @(posedge clk) begin
      if (power_on_rst) messages[d] <= '0;
      else if (message_valid[d]) messages[d] <= messages[d] + 1'b1;
    end

    // The body stays in the slice, which shows the page of the last message
    // from the cycle of message_valid on. It reads as zero until a message has
    // come since the last core reset.
    always_ff @(posedge clk) begin
      if (rst) begin
        message_header[d] <= '0;
        body_valid[d] <= 1'b0;
      end else if (message_valid[d]) begin
        message_header[d] <= {message_status[d], message_length[d], message_type[d]};
        body_valid[d] <= 1'b1;
      end
    end
  end

  // Taps
  tap_stepper #(.DIRECTIONS(DIRECTIONS), .LANES(LANES)) u_stepper (
    .clk            (clk),
    .rst            (rst),
    .power_on_rst   (power_on_rst),
    .target         (tap_target),
    .target_written (tap_write),
    .applied        (tap_applied),
    .settled        (taps_settled),
    .delay_load     (delay_load),
    .delay_move     (delay_move),
    .delay_direction(delay_direction)
  );

  // Gray copy of the timebase for the host port
  always_ff @(posedge clk) begin
    if (power_on_rst) timebase_gray <= '0;
    else timebase_gray <= timebase[31:0] ^ (timebase[31:0] >> 1);
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (!rst && reg_request && active) $error("core_registers: request while an access is in progress");
  end
`endif

endmodule
