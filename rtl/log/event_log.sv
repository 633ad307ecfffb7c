// Event log: records of four directions and of the log itself, merged into one ring.
// Each direction fills its own queue, and restart, overflow, full-stamp and trigger
// records come from a small sequencer that plays the part of a fifth queue. A round-robin
// arbiter moves one word a core cycle into the ring. When the ring has no room for the
// next record in line we drop whole records at the heads of the direction queues and
// count them, and once space returns the overflow record goes first, followed by a full
// stamp. A direction record therefore never waits for space, and the two sequencer
// records whose stamps are fixed before they can wait, the trigger and the overflow
// record, carry the timebase of their event in a word of their own.
module event_log (
  input  logic        clk,
  input  logic        rst,
  input  logic        power_on_rst,
  input  logic [63:0] timebase,

  input  logic        result_valid [4],
  input  logic        result_fail [4],
  input  logic [4:0]  result_count [4],
  input  logic [8:0]  result_first [4],
  input  logic [23:0] result_parts [4],
  input  logic [3:0]  result_marker_errors [4],
  input  logic [10:0] result_first_unused [4],
  input  logic        result_coarse [4],
  input  logic [3:0]  result_offset [4],
  input  logic [63:0] result_stamp [4],

  input  logic        spoiled_valid [4],
  input  logic [7:0]  spoiled_number [4],
  input  logic        spoiled_fail [4],
  input  logic [5:0]  spoiled_count [4],
  input  logic        spoiled_open_frame [4],

  input  logic        frame_valid [4],
  input  logic [7:0]  frame_codeword [4],
  input  logic [10:0] frame_length [4],
  input  logic [5:0]  frame_status [4],
  input  logic [5:0]  frame_block [4],
  input  logic [63:0] frame_stamp [4],

  input  logic        oversize_valid [4],
  input  logic [7:0]  oversize_codeword [4],
  input  logic [5:0]  oversize_block [4],
  input  logic        oversize_spoiled [4],
  input  logic [63:0] oversize_stamp [4],

  input  logic [2:0]  lock_event [4],
  input  logic [63:0] lock_lost_stamp [4],
  input  logic        lock_lost_cause [4],
  input  logic [1:0]  lock_lost_source [4],
  input  logic        clock_event_valid [4],
  input  logic        clock_event_return [4],
  input  logic [63:0] clock_event_stamp [4],

  input  logic        trigger_accepted,
  input  logic [6:0]  trigger_event,
  input  logic [16:0] trigger_stamp,
  input  logic [2:0]  trigger_cause,
  input  logic [1:0]  trigger_direction,
  input  logic [15:0] capture_number,

  input  logic [8:0]  domain_reset_toggle,
  output logic [3:0]  record_dropped,
  output logic        word_written,
  output logic [2:0]  records_dropped,
  output logic        overflow_written,

  input  logic        host_clk,
  input  logic        host_rst,
  output logic        host_ring_active,
  output logic [31:0] host_write_index,
  output logic [15:0] host_generation,
  input  logic [31:0] host_release_index,
  input  logic        host_read_enable,
  input  logic [12:0] host_read_address,
  output logic [63:0] host_read_data
);

  localparam int DIRECTIONS = 4;

  localparam logic [3:0] TYPE_RESTART    = 4'h5;
  localparam logic [3:0] TYPE_OVERFLOW   = 4'h6;
  localparam logic [3:0] TYPE_FULL_STAMP = 4'h7;
  localparam logic [3:0] TYPE_TRIGGER    = 4'h8;

  // Full stamps fall due a little before 2^11 cycles, to leave room for arbitration.
  localparam logic [10:0] STAMP_DUE = 11'd1984;

  // Stamp fields carry 17 bits, and the first and last decision facts are not logged.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [8:0]  unused_first [4];
  logic [3:0]  unused_marker_errors [4];
  logic [10:0] unused_first_unused [4];
  logic        unused_spoiled_fail [4];
  logic [10:0] unused_frame_length [4];
  logic [1:0]  unused_lock_event [4];
  logic [46:0] unused_stamp_high [4][5];
  logic [46:0] unused_timebase_high;
  /* verilator lint_on UNUSEDSIGNAL */

  always_comb begin
    for (int d = 0; d < DIRECTIONS; d++) begin
      unused_first[d]          = result_first[d];
      unused_marker_errors[d]  = result_marker_errors[d];
      unused_first_unused[d]   = result_first_unused[d];
      unused_spoiled_fail[d]   = spoiled_fail[d];
      unused_frame_length[d]   = frame_length[d];
      unused_lock_event[d]     = lock_event[d][1:0];
      unused_stamp_high[d][0]  = result_stamp[d][63:17];
      unused_stamp_high[d][1]  = frame_stamp[d][63:17];
      unused_stamp_high[d][2]  = oversize_stamp[d][63:17];
      unused_stamp_high[d][3]  = lock_lost_stamp[d][63:17];
      unused_stamp_high[d][4]  = clock_event_stamp[d][63:17];
    end
    unused_timebase_high = timebase[63:17];
  end

  // Directions
  logic [DIRECTIONS-1:0] record_valid;
  logic [DIRECTIONS-1:0] record_more;
  logic [61:0]           record_word [DIRECTIONS];
  logic [DIRECTIONS-1:0] record_taken;

  for (genvar d = 0; d < DIRECTIONS; d++) begin : gen_direction
    log_direction #(.DIRECTION(d)) u_direction (
      .clk                     (clk),
      .rst                     (rst),
      .slice_result_valid      (result_valid[d]),
      .slice_result_fail       (result_fail[d]),
      .slice_result_count      (result_count[d]),
      .slice_result_parts      (result_parts[d]),
      .slice_result_coarse     (result_coarse[d]),
      .slice_result_offset     (result_offset[d]),
      .slice_result_stamp      (result_stamp[d][16:0]),
      .slice_spoiled_valid     (spoiled_valid[d]),
      .slice_spoiled_number    (spoiled_number[d]),
      .slice_spoiled_count     (spoiled_count[d]),
      .slice_spoiled_open_frame(spoiled_open_frame[d]),
      .slice_frame_valid       (frame_valid[d]),
      .slice_frame_codeword    (frame_codeword[d]),
      .slice_frame_status      (frame_status[d]),
      .slice_frame_block       (frame_block[d]),
      .slice_frame_stamp       (frame_stamp[d][16:0]),
      .slice_oversize_valid    (oversize_valid[d]),
      .slice_oversize_codeword (oversize_codeword[d]),
      .slice_oversize_block    (oversize_block[d]),
      .slice_oversize_spoiled  (oversize_spoiled[d]),
      .slice_oversize_stamp    (oversize_stamp[d][16:0]),
      .slice_lock_loss         (lock_event[d][2]),
      .slice_lock_lost_stamp   (lock_lost_stamp[d][16:0]),
      .slice_lock_lost_cause   (lock_lost_cause[d]),
      .slice_lock_lost_source  (lock_lost_source[d]),
      .slice_clock_event_valid (clock_event_valid[d]),
      .slice_clock_event_return(clock_event_return[d]),
      .slice_clock_event_stamp (clock_event_stamp[d][16:0]),
      .record_valid            (record_valid[d]),
      .record_more             (record_more[d]),
      .record_word             (record_word[d]),
      .record_taken            (record_taken[d])
    );
  end

  // Ring
  logic [DIRECTIONS:0] grant;
  logic        ring_write;
  logic [63:0] ring_write_word;
  logic        ring_active;
  logic        ring_clearing;
  logic [13:0] release_step;
  logic [15:0] generation;

  log_ring u_ring (
    .clk               (clk),
    .rst               (rst),
    .power_on_rst      (power_on_rst),
    .write             (ring_write),
    .write_word        (ring_write_word),
    .active            (ring_active),
    .clearing          (ring_clearing),
    .release_step      (release_step),
    .generation        (generation),
    .host_clk          (host_clk),
    .host_rst          (host_rst),
    .host_ring_active  (host_ring_active),
    .host_write_index  (host_write_index),
    .host_generation   (host_generation),
    .host_release_index(host_release_index),
    .host_read_enable  (host_read_enable),
    .host_read_address (host_read_address),
    .host_read_data    (host_read_data)
  );

  // Domain restarts
  // The toggles and the last values written keep running through a core reset, so a
  // restart that happens then is still reported once the log is back.
  logic [8:0] toggle_synced;
  logic [8:0] toggle_written;
  logic [8:0] restart_mask;
  logic       restart_owed;

  synchronizer #(.WIDTH(9)) toggle_sync (
    .clk     (clk),
    .rst     (power_on_rst),
    .data_in (domain_reset_toggle),
    .data_out(toggle_synced)
  );

  // A toggle change is taken only after it has held for 16 cycles. A core or host reset asserts a
  // few cycles after its own toggle flips, and a restart record written in between would be lost
  // with the ring, so we wait until the reset that caused the change has emptied the ring.
  localparam int TOGGLE_SETTLE = 16;

  logic [8:0] toggle_candidate;
  logic [8:0] toggle_settled;
  logic [4:0] toggle_age;

  always_ff @(posedge clk) begin
    if (power_on_rst) begin
      toggle_candidate <= '0;
      toggle_settled   <= '0;
      toggle_age       <= '0;
    end else if (toggle_synced != toggle_candidate) begin
      toggle_candidate <= toggle_synced;
      toggle_age       <= '0;
    end else if (toggle_age != 5'(TOGGLE_SETTLE)) begin
      toggle_age <= toggle_age + 5'd1;
    end else begin
      toggle_settled <= toggle_candidate;
    end
  end

  assign restart_mask = toggle_settled ^ toggle_written;

  // Trigger record
  // The event and its stamp come with the accept, and the cause, direction and capture number
  // are held by the capture unit from the next cycle on. The record waits like the other
  // sequencer records, and a later trigger replaces one still waiting. Its second word is the
  // timebase of the accept, against which the PC extends the stamp however long the record
  // waited. The capture unit accepts a cycle before trigger_accepted, so that timebase is the
  // one that stamp_latched holds with trigger_accepted. Both words change at the same edge,
  // and the second word leaves through a copy a cycle old, so that a trigger arriving as the
  // first word goes out cannot pair it with the next trigger's time.
  logic        trigger_arrived;
  logic [6:0]  trigger_event_taken;
  logic [16:0] trigger_stamp_taken;
  logic [63:0] trigger_time_taken;
  logic        trigger_pending;
  logic [63:0] trigger_word;
  logic [63:0] trigger_time_word;
  logic [63:0] trigger_time_sent;
  logic        trigger_start;
  logic [63:0] stamp_latched;

  always_ff @(posedge clk) begin
    if (rst) trigger_arrived <= 1'b0;
    else trigger_arrived <= trigger_accepted;

    if (trigger_accepted) begin
      trigger_event_taken <= trigger_event;
      trigger_stamp_taken <= trigger_stamp;
      trigger_time_taken  <= stamp_latched;
    end

    if (trigger_arrived) begin
      trigger_word <= {TYPE_TRIGGER, trigger_direction, trigger_stamp_taken, trigger_cause, trigger_event_taken,
                       15'd0, capture_number};
      trigger_time_word <= trigger_time_taken;
    end
    trigger_time_sent <= trigger_time_word;

    if (rst) trigger_pending <= 1'b0;
    else if (trigger_arrived) trigger_pending <= 1'b1;
    else if (trigger_start) trigger_pending <= 1'b0;
  end

  // Sequencer states
  typedef enum logic [3:0] {
    SEQUENCE_IDLE,
    SEQUENCE_OVERFLOW_1,
    SEQUENCE_OVERFLOW_2,
    SEQUENCE_OVERFLOW_3,
    SEQUENCE_OVERFLOW_4,
    SEQUENCE_OVERFLOW_5,
    SEQUENCE_STAMP_0,
    SEQUENCE_STAMP_1,
    SEQUENCE_TRIGGER_1
  } sequence_state_t;

  sequence_state_t sequence_state;
  logic            sequence_busy;

  assign sequence_busy = sequence_state != SEQUENCE_IDLE;

  // Drop counts
  logic        dropping;
  logic        counting;
  logic        drop_taken;
  logic [15:0] dropped_count [DIRECTIONS][4];
  logic [31:0] dropped_total;
  logic        first_stamp_valid;
  logic [16:0] first_stamp;
  logic [63:0] first_time;

  // Queues
  // The four direction queues of 16 words share one block RAM, which takes one record
  // a cycle from the directions' holds, lowest direction first. The fill of each queue is
  // kept as a thermometer code, so the arbiter sees straight from flops whether one
  // or two words wait and whether the queue is full.
  (* ram_style = "block" *) logic [61:0] queue_memory [64];
  logic [3:0]            write_pointer [DIRECTIONS];
  logic [3:0]            read_pointer [DIRECTIONS];
  logic [16:1]           fill [DIRECTIONS];
  logic [DIRECTIONS-1:0] queue_full;
  logic [DIRECTIONS-1:0] pop;

  // Queue write
  // The directions sit by their slices, far apart on the die, so the choice of the writer
  // is made a cycle ahead into a register, and the chosen record goes through a register
  // of its own before the block RAM. A direction is offered the next cycle when it still
  // holds a record after this cycle's take and its queue will not be full. The word is
  // written a cycle after its take and read at the earliest two cycles after it.
  logic [DIRECTIONS-1:0] write_offer;
  logic [DIRECTIONS-1:0] write_full_next;
  logic [DIRECTIONS-1:0] write_choice;
  logic                  queue_write;
  logic [5:0]            queue_write_address;
  logic [61:0]           queue_write_word;
  logic [61:0]           taken_word;
  logic [1:0]            taken_direction;

  always_comb begin
    for (int d = 0; d < DIRECTIONS; d++) begin
      if (record_taken[d] && !pop[d]) write_full_next[d] = fill[d][15];
      else if (pop[d] && !record_taken[d]) write_full_next[d] = 1'b0;
      else write_full_next[d] = fill[d][16];
      write_offer[d] = (record_taken[d] ? record_more[d] : record_valid[d]) && !write_full_next[d];
    end

    write_choice = '0;
    for (int d = DIRECTIONS - 1; d >= 0; d--) begin
      if (write_offer[d]) write_choice = DIRECTIONS'(1) << d;
    end
  end

  always_comb begin
    taken_word      = '0;
    taken_direction = '0;
    for (int d = 0; d < DIRECTIONS; d++) begin
      taken_word = taken_word | (record_word[d] & {62{record_taken[d]}});
      if (record_taken[d]) taken_direction = 2'(d);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      record_taken <= '0;
      queue_write  <= 1'b0;
    end else begin
      record_taken <= write_choice;
      queue_write  <= record_taken != '0;
    end
    queue_write_address <= {taken_direction, write_pointer[taken_direction]};
    queue_write_word    <= taken_word;
  end

  always_ff @(posedge clk) begin
    if (queue_write) queue_memory[queue_write_address] <= queue_write_word;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int d = 0; d < DIRECTIONS; d++) begin
        write_pointer[d] <= '0;
        read_pointer[d]  <= '0;
        fill[d]          <= '0;
      end
    end else begin
      for (int d = 0; d < DIRECTIONS; d++) begin
        if (record_taken[d]) write_pointer[d] <= write_pointer[d] + 4'd1;
        if (pop[d]) read_pointer[d] <= read_pointer[d] + 4'd1;
        if (record_taken[d] && !pop[d]) fill[d] <= {fill[d][15:1], 1'b1};
        else if (pop[d] && !record_taken[d]) fill[d] <= {1'b0, fill[d][16:2]};
      end
    end
  end

  always_comb begin
    for (int d = 0; d < DIRECTIONS; d++) queue_full[d] = fill[d][16];
  end

  // Pipeline
  // A grant or drop decided in one cycle pops its queue in the next, when the head is
  // read from the block RAM, and the word goes to the ring register in the cycle
  // after. A queue is eligible when it holds a word beyond the one leaving now.
  logic [DIRECTIONS:0]   grant_taken;
  logic [DIRECTIONS:0]   grant_read;
  logic [DIRECTIONS-1:0] drop_decided;
  logic [DIRECTIONS-1:0] drop_read;
  logic [DIRECTIONS-1:0] eligible;
  logic [DIRECTIONS-1:0] read_choice;
  logic [1:0]            read_direction;
  logic [1:0]            read_direction_taken;
  logic [1:0]            read_direction_read;
  logic [61:0]           queue_word;

  always_comb begin
    for (int d = 0; d < DIRECTIONS; d++) eligible[d] = pop[d] ? fill[d][2] : fill[d][1];
  end

  // Room
  // A due full-stamp record goes ahead of every record but an overflow record: while
  // one is due the directions wait, and a waiting restart or trigger record follows it.
  // Otherwise the directions write only while the free space is more than what a
  // waiting restart or trigger record needs, so those records are not starved. When
  // neither flag is set, the record next in line does not fit, and the directions drop.
  // We keep our own count of free words, taken at each grant and given back by the
  // releases. Needs are at most eight words and the count falls by at most one a
  // cycle, so a flag a cycle old tells whether the space is plentiful, and otherwise,
  // since a release gives back at most a few words a cycle, the low four bits hold
  // the exact count.
  logic [10:0] stamp_age;
  logic        stamp_due;
  logic        stamp_started;
  logic        restart_pending;
  logic [3:0]  reserve;
  logic [3:0]  sequence_need;
  logic [13:0] space;
  logic        space_plenty;
  logic        room_flag;
  logic        ready_flag;
  logic        sequence_ready;
  logic        direction_room;
  logic        commit;
  logic        overflow_start;

  assign reserve        = stamp_due ? 4'd2 : restart_pending ? 4'd3 : trigger_pending ? 4'd2 : 4'd0;
  assign sequence_need  = dropping ? 4'd8 : reserve;
  assign sequence_ready = ring_active && ready_flag;
  assign direction_room = ring_active && room_flag;
  assign commit         = sequence_busy || sequence_ready || direction_room && eligible != '0;

  always_ff @(posedge clk) begin
    if (rst || !ring_active) begin
      space        <= 14'd8192;
      space_plenty <= 1'b1;
    end else begin
      space        <= space + release_step - 14'(commit);
      space_plenty <= space >= 14'd9;
    end
  end

  // Room flags for the next cycle
  // The flags are registered to keep the arbiter short. We work them out for both
  // outcomes of this cycle's grant from registers alone, and pick one at the end. A
  // sequencer record in progress, a record it starts now or a drop now clears both.
  // Every sequencer record has at least two words, so any sequencer grant from idle
  // starts one.
  logic        busy_next;
  logic        due_next;
  logic        plenty_next;
  logic [4:0]  low_next;
  logic [3:0]  reserve_next;
  logic [3:0]  need_next;
  logic [1:0]  room_if;
  logic [1:0]  ready_if;
  logic        drop_now;

  assign busy_next    = sequence_busy ? sequence_state != SEQUENCE_STAMP_1 && sequence_state != SEQUENCE_TRIGGER_1
                                      : grant[DIRECTIONS];
  assign due_next     = !stamp_started && (stamp_due || stamp_age == STAMP_DUE - 11'd1);
  assign plenty_next  = space >= 14'd9 || !ring_active;
  assign low_next     = {1'b0, space[3:0]} + release_step[4:0];
  assign reserve_next = due_next ? 4'd2 : restart_owed ? 4'd3 : (trigger_arrived || trigger_pending) ? 4'd2 : 4'd0;
  assign need_next    = dropping ? 4'd8 : reserve_next;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      room_if[c]  = !dropping && !due_next && (plenty_next || low_next - 5'(c) > 5'(reserve_next));
      ready_if[c] = need_next != 4'd0 && (plenty_next || low_next - 5'(c) >= 5'(need_next));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      room_flag  <= 1'b0;
      ready_flag <= 1'b0;
    end else begin
      room_flag  <= !busy_next && !drop_now && room_if[commit];
      ready_flag <= !busy_next && !drop_now && drop_decided == '0 && drop_read == '0 && !drop_taken
                    && ready_if[commit];
    end
  end

  // Arbiter
  logic [DIRECTIONS:0] request;
  logic [2:0]          last_grant;

  assign request = {sequence_ready, eligible & {DIRECTIONS{direction_room}}};

  always_comb begin
    grant = '0;
    if (sequence_busy) begin
      grant[DIRECTIONS] = 1'b1;
    end else begin
      for (int i = DIRECTIONS; i >= 0; i--) begin
        if (request[i] && 3'(i) <= last_grant) grant = (DIRECTIONS + 1)'(1) << i;
      end
      for (int i = DIRECTIONS; i >= 0; i--) begin
        if (request[i] && 3'(i) > last_grant) grant = (DIRECTIONS + 1)'(1) << i;
      end
    end
  end

  assign overflow_start = grant[DIRECTIONS] && !sequence_busy && dropping;

  // Drops
  // Heads are dropped while neither flag is set and the sequencer is idle, which is
  // when the record next in line does not fit in the ring: the ring is full, a due full
  // stamp or a waiting restart or trigger record lacks space, or an overflow record is
  // owed. A record therefore never waits in its queue for space, and its stamp is never
  // older than its build and a short arbitration when it reaches the ring. While the
  // ring is reset, heads go only when their queue is full. One head goes every other
  // cycle, which is far more than the records arrive, so the counts can share one
  // incrementer.
  logic [DIRECTIONS-1:0] drop;
  logic [DIRECTIONS-1:0] drop_candidate;

  always_comb begin
    for (int d = 0; d < DIRECTIONS; d++) begin
      if (ring_active) begin
        drop_candidate[d] = eligible[d] && !sequence_busy && !ready_flag && !room_flag && drop_decided == '0;
      end else begin
        drop_candidate[d] = eligible[d] && queue_full[d] && drop_decided == '0;
      end
    end

    drop = '0;
    for (int d = DIRECTIONS - 1; d >= 0; d--) begin
      if (drop_candidate[d]) drop = DIRECTIONS'(1) << d;
    end
  end

  assign drop_now = drop != '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      grant_taken  <= '0;
      grant_read   <= '0;
      drop_decided <= '0;
      drop_read    <= '0;
    end else begin
      grant_taken  <= grant;
      grant_read   <= grant_taken;
      drop_decided <= drop;
      drop_read    <= drop_decided;
    end
  end

  assign pop         = grant_taken[DIRECTIONS-1:0] | drop_decided;
  assign read_choice = grant[DIRECTIONS-1:0] | drop;

  always_comb begin
    read_direction = '0;
    for (int d = 0; d < DIRECTIONS; d++) begin
      if (read_choice[d]) read_direction = 2'(d);
    end
  end

  always_ff @(posedge clk) begin
    read_direction_taken <= read_direction;
    read_direction_read  <= read_direction_taken;
    queue_word           <= queue_memory[{read_direction_taken, read_pointer[read_direction_taken]}];
  end

  // Sequencer words
  logic [16:0] stamp_now;
  logic [63:0] sequence_word;
  logic        restart_start;
  logic        stamp_start;

  logic [1:0]  overflow_direction;

  assign overflow_direction = 2'(sequence_state - SEQUENCE_OVERFLOW_1);
  assign stamp_now          = {timebase[12:0], 4'd0} + {timebase[14:0], 2'd0};
  assign restart_start      = grant[DIRECTIONS] && !sequence_busy && !dropping && !stamp_due && restart_pending;
  assign stamp_start        = grant[DIRECTIONS] && (sequence_busy ? sequence_state == SEQUENCE_STAMP_0
                                                                  : !dropping && stamp_due);
  assign trigger_start      = grant[DIRECTIONS] && !sequence_busy && !dropping && !restart_pending && !stamp_due;

  always_comb begin
    sequence_word = '0;
    case (sequence_state)
      SEQUENCE_IDLE: begin
        if (dropping) begin
          sequence_word = {TYPE_OVERFLOW, 2'd0, first_stamp, 9'd0, dropped_total};
        end else if (stamp_due) begin
          sequence_word = {TYPE_FULL_STAMP, 2'd0, stamp_now, 41'd0};
        end else if (restart_pending) begin
          sequence_word = {TYPE_RESTART, 2'd0, stamp_now, 4'd0, restart_mask, 12'd0, generation};
        end else begin
          sequence_word = trigger_word;
        end
      end
      SEQUENCE_OVERFLOW_1, SEQUENCE_OVERFLOW_2, SEQUENCE_OVERFLOW_3, SEQUENCE_OVERFLOW_4: begin
        for (int t = 0; t < 4; t++) sequence_word[63 - 16 * t -: 16] = dropped_count[overflow_direction][t];
      end
      SEQUENCE_OVERFLOW_5: sequence_word = first_time;
      SEQUENCE_STAMP_0:    sequence_word = {TYPE_FULL_STAMP, 2'd0, stamp_now, 41'd0};
      SEQUENCE_STAMP_1:    sequence_word = stamp_latched;
      SEQUENCE_TRIGGER_1:  sequence_word = trigger_time_sent;
      default:             sequence_word = '0;
    endcase
  end

  // Sequencer
  always_ff @(posedge clk) begin
    if (rst || !ring_active) begin
      sequence_state <= SEQUENCE_IDLE;
    end else if (grant[DIRECTIONS]) begin
      case (sequence_state)
        SEQUENCE_IDLE:       sequence_state <= sequence_state_t'(dropping ? SEQUENCE_OVERFLOW_1
                                             : stamp_due ? SEQUENCE_STAMP_1
                                             : restart_pending ? SEQUENCE_STAMP_0 : SEQUENCE_TRIGGER_1);
        SEQUENCE_OVERFLOW_1: sequence_state <= SEQUENCE_OVERFLOW_2;
        SEQUENCE_OVERFLOW_2: sequence_state <= SEQUENCE_OVERFLOW_3;
        SEQUENCE_OVERFLOW_3: sequence_state <= SEQUENCE_OVERFLOW_4;
        SEQUENCE_OVERFLOW_4: sequence_state <= SEQUENCE_OVERFLOW_5;
        SEQUENCE_OVERFLOW_5: sequence_state <= SEQUENCE_STAMP_0;
        SEQUENCE_STAMP_0:    sequence_state <= SEQUENCE_STAMP_1;
        default:             sequence_state <= SEQUENCE_IDLE;
      endcase
    end
  end

  // The second full-stamp word is always granted in the cycle after the first, so the
  // timebase of the grant is simply the one a cycle old, and no grant enables 64 flops.
  always_ff @(posedge clk) stamp_latched <= timebase;

  // Full-stamp timer, due at once after any reset. The timer restarts a cycle after
  // the record, which keeps the grant off its reset path.
  always_ff @(posedge clk) begin
    if (rst || !ring_active) begin
      stamp_started <= 1'b0;
      stamp_age     <= STAMP_DUE;
      stamp_due     <= 1'b1;
    end else begin
      stamp_started <= stamp_start;
      if (stamp_started) begin
        stamp_age <= 11'd1;
        stamp_due <= 1'b0;
      end else if (!stamp_due) begin
        stamp_age <= stamp_age + 11'd1;
        stamp_due <= stamp_age == STAMP_DUE - 11'd1;
      end
    end
  end

  // The pending flag is a cycle late, and it is cleared as the record goes out so
  // that no second record with an empty mask can follow.
  always_ff @(posedge clk) begin
    if (power_on_rst) begin
      toggle_written  <= '0;
      restart_pending <= 1'b0;
    end else begin
      if (restart_start) toggle_written <= toggle_settled;
      restart_pending <= !restart_start && restart_mask != '0;
    end
  end

  // restart_mask != 0 as a flop, worked out from the next values of both masks, so that the room
  // flags do not start from the 9-bit compare. The grant comes late and picks at the end.
  logic       settle_now;
  logic [8:0] settled_next;
  logic       owed_if_written;
  logic       owed_if_kept;

  assign settle_now      = toggle_synced == toggle_candidate && toggle_age == 5'(TOGGLE_SETTLE);
  assign settled_next    = settle_now ? toggle_candidate : toggle_settled;
  assign owed_if_written = settle_now && toggle_candidate != toggle_settled;
  assign owed_if_kept    = (settled_next ^ toggle_written) != '0;

  always_ff @(posedge clk) begin
    if (power_on_rst) restart_owed <= 1'b0;
    else restart_owed <= restart_start ? owed_if_written : owed_if_kept;
  end

`ifndef SYNTHESIS
  always @(posedge clk) begin
    if (!power_on_rst && restart_owed != (restart_mask != '0))
      $error("event_log: restart_owed does not follow restart_mask");
  end
`endif

  // Drop counting
  // Drops are counted four cycles after the decision, and the overflow record waits
  // for that. The timebase of the first count goes into the overflow record's last
  // word, and the PC extends the first dropped record's stamp against it: that record
  // was built at most a lock-loss delay and the latency before, and it waited in its
  // queue only for arbitration or a ring reset.
  // Nothing is dropped while the sequencer writes, so the counts are cleared as the
  // last overflow word goes out.
  logic        drop_step;
  logic [3:0]  drop_index;
  logic [3:0]  drop_index_step;
  logic [16:0] drop_stamp;
  logic [16:0] drop_stamp_step;
  logic [15:0] count_selected;
  logic [15:0] count_next;
  logic        overflow_done;

  assign overflow_done = grant[DIRECTIONS] && sequence_state == SEQUENCE_OVERFLOW_5;
  assign counting      = drop_decided != '0 || drop_read != '0 || drop_taken || drop_step;
  assign count_next    = count_selected + 16'(count_selected != '1);

  // The count is picked in one cycle and stepped in the next. Drops are at least two
  // cycles apart, so the step before has always landed.
  always_ff @(posedge clk) begin
    if (rst) begin
      drop_taken <= 1'b0;
      drop_step  <= 1'b0;
    end else begin
      drop_taken <= drop_read != '0;
      drop_step  <= drop_taken;
    end
    if (drop_read != '0) begin
      drop_index <= {read_direction_read, 2'(queue_word[59:58] - 2'd1)};
      drop_stamp <= queue_word[57:41];
    end
    if (drop_taken) begin
      drop_index_step <= drop_index;
      drop_stamp_step <= drop_stamp;
      count_selected  <= dropped_count[drop_index[3:2]][drop_index[1:0]];
    end
  end

  always_ff @(posedge clk) begin
    if (rst || overflow_done) begin
      dropping <= 1'b0;
    end else if (drop != '0) begin
      dropping <= 1'b1;
    end

    if (rst || overflow_done) begin
      dropped_total     <= '0;
      first_stamp_valid <= 1'b0;
      for (int d = 0; d < DIRECTIONS; d++) begin
        for (int t = 0; t < 4; t++) dropped_count[d][t] <= '0;
      end
    end else if (drop_step) begin
      if (dropped_total != '1) dropped_total <= dropped_total + 32'd1;
      if (!first_stamp_valid) begin
        first_stamp_valid <= 1'b1;
        first_stamp       <= drop_stamp_step;
        first_time        <= stamp_latched;
      end
      dropped_count[drop_index_step[3:2]][drop_index_step[1:0]] <= count_next;
    end
  end

  // Ring word
  logic [63:0] sequence_word_taken;
  logic [63:0] sequence_word_read;
  logic [63:0] chosen_word;

  // Loaded every cycle, and read only two cycles after a sequencer grant
  always_ff @(posedge clk) begin
    sequence_word_taken <= sequence_word;
    sequence_word_read  <= sequence_word_taken;
  end

  assign chosen_word = grant_read[DIRECTIONS] ? sequence_word_read
                                              : {queue_word[61:58], read_direction_read, queue_word[57:0]};

  always_ff @(posedge clk) begin
    if (rst || !ring_active) begin
      ring_write <= 1'b0;
    end else begin
      ring_write <= grant_read != '0;
    end
    ring_write_word <= chosen_word;

    if (rst) begin
      last_grant <= 3'(DIRECTIONS);
    end else if (grant != '0) begin
      for (int i = 0; i <= DIRECTIONS; i++) begin
        if (grant[i]) last_grant <= 3'(i);
      end
    end
  end

  // Counter pulses
  always_ff @(posedge clk) begin
    if (rst) begin
      record_dropped   <= '0;
      records_dropped  <= '0;
      word_written     <= 1'b0;
      overflow_written <= 1'b0;
    end else begin
      record_dropped   <= drop_step ? 4'd1 << drop_index_step[3:2] : 4'd0;
      records_dropped  <= 3'(drop_step);
      word_written     <= ring_write && !ring_clearing;
      overflow_written <= overflow_start;
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (!rst) begin
      if (grant[DIRECTIONS] && !sequence_busy && !sequence_ready) begin
        $error("event_log: sequencer granted without room");
      end
      if ((grant & (grant - 1'b1)) != '0) begin
        $error("event_log: two grants in one cycle");
      end
      if (space > 14'd8192) begin
        $error("event_log: ring written past full");
      end
      if (ring_active && room_flag != (!dropping && !sequence_busy && !stamp_due
                                       && (space_plenty || space[3:0] > reserve))) begin
        $error("event_log: registered room flag differs from the room");
      end
      if (ring_active && ready_flag != (!sequence_busy && sequence_need != 4'd0 && !(dropping && counting)
                                        && (space_plenty || space[3:0] >= sequence_need))) begin
        $error("event_log: registered sequencer flag differs from the room");
      end
      if (ring_active && drop_now && !dropping && (reserve != 4'd0 ? space >= 14'(reserve) : space != '0)) begin
        $error("event_log: a direction dropped with room for the record next in line");
      end
      if (stamp_due && (grant[DIRECTIONS-1:0] != '0 || restart_start || trigger_start)) begin
        $error("event_log: a record granted ahead of a due full stamp");
      end
      if (commit != (grant != '0)) begin
        $error("event_log: commit and grant disagree");
      end
      if (sequence_state == SEQUENCE_STAMP_1 && !grant[DIRECTIONS]) begin
        $error("event_log: second full-stamp word not granted at once");
      end
      if (sequence_state == SEQUENCE_TRIGGER_1 && !grant[DIRECTIONS]) begin
        $error("event_log: second trigger word not granted at once");
      end
    end
  end
`endif

endmodule
