// Trigger and capture formatter. We take the frames of both directions of the armed link into
// one frame FIFO each, and a single issue stage writes whole records into the capture FIFO toward
// the SRAM controller, one word a cycle: the arm marker, full-stamp, trigger and loss records
// between frames, and frames from the two directions in turn. Triggers from the command, the
// external pin and the direction events move the capture from ARMED to POST, and the freeze
// reported back by the SRAM controller ends it.
module capture_unit (
  input  logic        clk,
  input  logic        rst,
  input  logic        power_on_rst,
  input  logic [63:0] timebase,

  input  logic        capture_valid      [4],
  input  logic [63:0] capture_data       [4],
  // Every word but the last of a frame is full, and the slice zero-fills the last one
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]  capture_bytes      [4],
  input  logic        capture_last       [4],
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        capture_first      [4],
  input  logic        frame_valid        [4],
  input  logic [10:0] frame_length       [4],
  input  logic [5:0]  frame_status       [4],
  // Descriptors keep only the low 40 bits of a stamp
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] frame_stamp        [4],
  input  logic [2:0]  lock_event         [4],
  input  logic [63:0] lock_lost_stamp    [4],
  input  logic [63:0] clock_event_stamp  [4],
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        result_valid       [4],
  input  logic        result_fail        [4],
  input  logic [4:0]  result_count       [4],
  input  logic        clock_event_valid  [4],
  input  logic        clock_event_return [4],
  input  logic        match_fire         [4],
  input  logic        threshold_fire     [4],
  input  logic [16:0] fire_stamp         [4],

  input  logic        trigger_in,
  output logic        trigger_out,

  input  logic        capture_link,
  input  logic [20:0] post_trigger_words,
  input  logic        trigger_external_enable,
  input  logic        trigger_event_enable,
  input  logic [6:0]  trigger_mask [4],
  input  logic        arm_request,
  input  logic [15:0] arm_number,
  input  logic        trigger_command,
  output logic [15:0] capture_number,
  output logic [1:0]  capture_state,
  output logic [2:0]  trigger_cause,
  output logic [1:0]  trigger_direction,
  output logic [63:0] trigger_time,
  output logic [6:0]  trigger_kind,
  output logic        settings_arm_load,

  output logic        trigger_accepted,
  output logic [6:0]  trigger_event,
  output logic [16:0] trigger_stamp,
  output logic        trigger_ignored,
  output logic        word_written,
  output logic        frame_lost,
  output logic        trigger_edge,
  output logic [3:0]  frame_written,

  input  logic        sram_clk,
  input  logic        sram_rst,
  output logic        capture_fifo_valid,
  input  logic        capture_fifo_ready,
  output logic [71:0] capture_fifo_data,

  input  logic        ring_frozen,
  input  logic [15:0] ring_capture_number
);

  localparam logic [1:0] STATE_IDLE   = 2'd0;
  localparam logic [1:0] STATE_ARMED  = 2'd1;
  localparam logic [1:0] STATE_POST   = 2'd2;
  localparam logic [1:0] STATE_FROZEN = 2'd3;

  localparam logic [2:0] CAUSE_COMMAND  = 3'd1;
  localparam logic [2:0] CAUSE_EXTERNAL = 3'd2;
  localparam logic [2:0] CAUSE_EVENT    = 3'd3;

  localparam logic [2:0] KIND_STAMP   = 3'd1;
  localparam logic [2:0] KIND_LOCK    = 3'd2;
  localparam logic [2:0] KIND_CLOCK   = 3'd3;
  localparam logic [2:0] KIND_TRIGGER = 3'd4;

  localparam logic [7:0] TAG_DESCRIPTOR = 8'b001;
  localparam logic [7:0] TAG_TRIGGER    = 8'b011;
  localparam logic [7:0] TAG_ARM        = 8'b100;

  // trigger_out stays high for 128 core cycles (1.37 us), long enough for a scope or a
  // second monitor on a slow input to see every accepted trigger.
  localparam int TRIGGER_OUT_CYCLES = 128;

  // A full stamp falls due 1,024 cycles ahead of the 2^12 limit, which covers the longest
  // record in progress and the records that go ahead of it.
  localparam logic [11:0] STAMP_DUE_AGE = 12'd3072;

  function automatic logic [63:0] descriptor(input logic [2:0] kind, input logic [1:0] direction,
                                             input logic [10:0] field, input logic [7:0] flags,
                                             input logic [39:0] stamp);
    return {kind, direction, field, flags, stamp};
  endfunction

  // Stamp of this cycle in decisions
  logic [63:0] time_now;

  assign time_now = {timebase[59:0], 4'd0} + {timebase[61:0], 2'd0};

  // Capture FIFO toward the sram domain
  logic        out_valid;
  logic [71:0] out_data;
  logic        fifo_space;
  logic        fifo_active;

  capture_fifo u_fifo (
    .write_clk   (clk),
    .write_rst   (rst),
    .write_valid (out_valid),
    .write_data  (out_data),
    .write_space (fifo_space),
    .write_active(fifo_active),
    .read_clk    (sram_clk),
    .read_rst    (sram_rst),
    .read_valid  (capture_fifo_valid),
    .read_ready  (capture_fifo_ready),
    .read_data   (capture_fifo_data)
  );

  // Capture state
  logic [1:0]  state;
  logic        running;
  logic        frame_enable;
  logic        link;
  logic        arm_pending;
  logic [15:0] arm_pending_number;
  logic        do_arm;
  logic        accept;

  assign running       = state == STATE_ARMED || state == STATE_POST;
  assign capture_state = state;

  // Inputs of the armed link
  // The link changes at an arm, and frame_enable stays low for the cycle in which these
  // registers still hold the old link.
  logic        stream_valid  [2];
  logic [63:0] stream_data   [2];
  logic        stream_first  [2];
  logic        closing_valid [2];
  logic [10:0] closing_length[2];
  logic [5:0]  closing_status[2];
  logic [39:0] closing_stamp [2];
  logic        lock_lost     [2];
  logic [39:0] lock_stamp    [2];
  logic        clock_lost    [2];
  logic [39:0] clock_stamp   [2];

  always_ff @(posedge clk) begin
    for (int d = 0; d < 2; d++) begin
      if (rst) begin
        stream_valid[d]  <= 1'b0;
        closing_valid[d] <= 1'b0;
        lock_lost[d]     <= 1'b0;
        clock_lost[d]    <= 1'b0;
      end else begin
        stream_valid[d]  <= capture_valid[{link, 1'(d)}];
        closing_valid[d] <= frame_valid[{link, 1'(d)}];
        lock_lost[d]     <= lock_event[{link, 1'(d)}][2];
        clock_lost[d]    <= clock_event_valid[{link, 1'(d)}] && !clock_event_return[{link, 1'(d)}];
      end
      stream_data[d]    <= capture_data[{link, 1'(d)}];
      stream_first[d]   <= capture_first[{link, 1'(d)}];
      closing_length[d] <= frame_length[{link, 1'(d)}];
      closing_status[d] <= frame_status[{link, 1'(d)}];
      closing_stamp[d]  <= frame_stamp[{link, 1'(d)}][39:0];
      lock_stamp[d]     <= lock_lost_stamp[{link, 1'(d)}][39:0];
      clock_stamp[d]    <= clock_event_stamp[{link, 1'(d)}][39:0];
    end
  end

  // Frame FIFOs
  logic        direction_lost [2];
  logic        frame_ready    [2];
  logic [7:0]  frame_words    [2];
  logic        frame_start    [2];
  logic        frame_read     [2];
  logic [63:0] frame_data     [2];

  for (genvar d = 0; d < 2; d++) begin : gen_direction
    capture_frame_fifo u_frames (
      .clk         (clk),
      .rst         (rst),
      .enable      (frame_enable),
      .direction   ({link, 1'(d)}),
      .in_valid    (stream_valid[d]),
      .in_data     (stream_data[d]),
      .in_first    (stream_first[d]),
      .frame_valid (closing_valid[d]),
      .frame_length(closing_length[d]),
      .frame_status(closing_status[d]),
      .frame_stamp (closing_stamp[d]),
      .frame_lost  (direction_lost[d]),
      .frame_ready (frame_ready[d]),
      .frame_words (frame_words[d]),
      .frame_start (frame_start[d]),
      .read_enable (frame_read[d]),
      .read_data   (frame_data[d])
    );
  end

  // Trigger sources
  // The pin synchronizer has no reset and follows the pin through a core reset, so a pin
  // that is already high at the release is not taken for an edge.
  logic [1:0] pin_sync;
  logic       pin_previous;
  logic       pin_rise;

  always_ff @(posedge clk) begin
    pin_sync     <= {pin_sync[0], trigger_in};
    pin_previous <= pin_sync[1];
  end

  assign pin_rise = pin_sync[1] && !pin_previous;

  // The event masks are settings, so we register them and apply them as the events are taken.
  // That keeps them out of the trigger decision.
  logic [6:0] event_mask [4];

  always_ff @(posedge clk) begin
    for (int d = 0; d < 4; d++) event_mask[d] <= trigger_mask[d] & {7{trigger_event_enable}};
  end

  logic        command_seen;
  logic        external_seen;
  logic [6:0]  fired [4];
  logic [16:0] fired_stamp [4];

  always_ff @(posedge clk) begin
    if (rst) begin
      command_seen  <= 1'b0;
      external_seen <= 1'b0;
      trigger_edge  <= 1'b0;
      for (int d = 0; d < 4; d++) fired[d] <= '0;
    end else begin
      command_seen  <= trigger_command;
      external_seen <= pin_rise && trigger_external_enable;
      trigger_edge  <= pin_rise;
      for (int d = 0; d < 4; d++) begin
        fired[d] <= event_mask[d] & {threshold_fire[d],
                                     match_fire[d],
                                     frame_valid[d] && frame_status[d] != 6'd0,
                                     clock_event_valid[d] && !clock_event_return[d],
                                     lock_event[d][2],
                                     result_valid[d] && result_fail[d],
                                     result_valid[d] && !result_fail[d] && result_count[d] != 5'd0};
      end
    end

    for (int d = 0; d < 4; d++) fired_stamp[d] <= fire_stamp[d];
  end

  // Trigger decision, command first, then the pin, then the lowest direction
  logic       event_any;
  logic [1:0] event_direction;
  logic       trigger_any;
  logic [2:0] cause;

  always_comb begin
    event_any       = 1'b0;
    event_direction = 2'd0;
    for (int d = 3; d >= 0; d--) begin
      if (fired[d] != 7'd0) begin
        event_any       = 1'b1;
        event_direction = 2'(d);
      end
    end

    trigger_any = command_seen || external_seen || event_any;
    if (command_seen) cause = CAUSE_COMMAND;
    else if (external_seen) cause = CAUSE_EXTERNAL;
    else cause = CAUSE_EVENT;
  end

  // A trigger that meets a pending arm is ignored like one in the cycle of the arm, because
  // the arm clears it at the next record boundary anyway. The same goes for the three cycles
  // after the arm, because a match or threshold fire in them was still decided under the trigger
  // settings that the arm replaces (the load reaches the slices two cycles after the arm).
  logic [2:0] arm_settling;

  always_ff @(posedge clk) begin
    if (rst) arm_settling <= '0;
    else arm_settling <= {arm_settling[1:0], do_arm};
  end

  assign accept = trigger_any && state == STATE_ARMED && !arm_pending && fifo_active && arm_settling == '0;

  // The accept drives only the state and the two counter pulses. Everything else that a trigger
  // loads follows trigger_accepted a cycle later, from copies taken in the cycle of the accept,
  // so that the wide enables start at a flop.
  // Within a direction the lowest mask bit names the event, and only the OAM sources (bits 5
  // and 6) bring a stamp of their own.
  logic [2:0]  accept_cause;
  logic [1:0]  accept_direction;
  logic [6:0]  accept_types;
  logic [63:0] accept_time;
  logic [16:0] accept_stamp;
  logic        trigger_pending;
  logic [7:0]  trigger_out_count;
  logic [6:0]  event_fired;
  logic        event_oam;

  assign event_fired = fired[event_direction];
  assign event_oam   = cause == CAUSE_EVENT && event_fired[4:0] == 5'd0;

  always_ff @(posedge clk) begin
    accept_cause     <= cause;
    accept_direction <= cause == CAUSE_EVENT ? event_direction : 2'd0;
    accept_types     <= cause == CAUSE_EVENT ? event_fired & -event_fired : 7'd0;
    accept_time      <= time_now;
    accept_stamp     <= event_oam ? fired_stamp[event_direction] : time_now[16:0];
  end

  assign trigger_event = accept_types;
  assign trigger_stamp = accept_stamp;

  always_ff @(posedge clk) begin
    if (rst) begin
      trigger_accepted  <= 1'b0;
      trigger_ignored   <= 1'b0;
      trigger_out       <= 1'b0;
      trigger_out_count <= '0;
    end else begin
      trigger_accepted  <= accept;
      trigger_ignored   <= trigger_any && !accept;
      trigger_out       <= trigger_accepted || trigger_out_count != 8'd0;
      if (trigger_accepted) trigger_out_count <= 8'(TRIGGER_OUT_CYCLES - 1);
      else if (trigger_out_count != 8'd0) trigger_out_count <= trigger_out_count - 8'd1;
    end

    if (rst || do_arm) begin
      trigger_cause     <= '0;
      trigger_direction <= '0;
      trigger_time      <= '0;
      trigger_kind      <= '0;
    end else if (trigger_accepted) begin
      trigger_cause     <= accept_cause;
      trigger_direction <= accept_direction;
      trigger_time      <= accept_time;
      trigger_kind      <= accept_types;
    end
  end

  // Freeze seen by the SRAM controller
  // The number and the flag cross as levels. We take them only when two samples in a row
  // agree, so a sample caught in mid-change never matches.
  logic [16:0] ring_seen;
  logic [16:0] ring_previous;
  logic        frozen_seen;

  synchronizer #(.WIDTH(17)) u_ring_sync (
    .clk     (clk),
    .rst     (rst),
    .data_in ({ring_frozen, ring_capture_number}),
    .data_out(ring_seen)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      ring_previous <= '0;
      frozen_seen   <= 1'b0;
    end else begin
      ring_previous <= ring_seen;
      frozen_seen   <= ring_seen == ring_previous && ring_seen[16] && ring_seen[15:0] == capture_number;
    end
  end

  // Issue stage
  // One word leaves per cycle while the capture FIFO has room. A frame goes out in one run
  // of reads from its FIFO, and records are only chosen between two records.
  localparam logic [1:0] ISSUE_BOUNDARY = 2'd0;
  localparam logic [1:0] ISSUE_FRAME    = 2'd1;
  localparam logic [1:0] ISSUE_STAMP    = 2'd2;

  // Kept in its own encoding, because the recoded state machine took the reset in at the front of
  // its next-state logic instead of at the flop
  (* fsm_encoding = "none" *) logic [1:0] issue_state;
  logic        issue_direction;
  logic [7:0]  remaining;
  logic        served_direction;
  logic        stamp_due;
  logic [11:0] stamp_age;
  logic [3:0]  marker_pending;
  logic [39:0] marker_stamp [4];

  // The next record is chosen a cycle ahead from the pending flags, so that the space flag and
  // the trigger only enable a record and never select its word. A record is issued only while its
  // own flag is still set, so a choice made before a flag cleared costs a cycle and nothing more.
  // The reset stays out of these decisions, because every flop that they load is cleared by it
  // anyway, except the capture number.
  logic        choose_arm;
  logic        choose_stamp;
  logic        choose_trigger;
  logic        choose_marker;
  logic        choose_frame;
  logic [1:0]  marker_choice;
  logic        frame_choice;

  logic        go;
  logic        boundary;
  logic        start;
  logic        do_stamp;
  logic        do_trigger;
  logic        do_marker;
  logic        do_frame;
  logic        do_frame_word;
  logic        do_stamp_descriptor;
  logic        last_word;
  logic [1:0]  marker_first;

  assign go        = fifo_space && fifo_active;
  assign boundary  = issue_state == ISSUE_BOUNDARY;
  assign start     = go && boundary;
  assign last_word = remaining == 8'd1;

  always_comb begin
    marker_first = 2'd0;
    for (int m = 3; m >= 0; m--) begin
      if (marker_pending[m]) marker_first = 2'(m);
    end

    do_arm     = start && choose_arm && arm_pending;
    do_stamp   = start && running && choose_stamp && stamp_due;
    do_trigger = start && running && choose_trigger && trigger_pending;
    do_marker  = start && running && choose_marker && marker_pending[marker_choice];
    do_frame   = start && running && choose_frame && frame_enable && frame_ready[frame_choice];

    do_frame_word       = go && running && issue_state == ISSUE_FRAME;
    do_stamp_descriptor = go && running && issue_state == ISSUE_STAMP;

    for (int d = 0; d < 2; d++) begin
      frame_start[d] = do_frame && frame_choice == 1'(d);
      frame_read[d]  = frame_start[d] || do_frame_word && issue_direction == 1'(d);
    end
  end

  // Record choice, arm first, then the full stamp, the trigger, loss markers and frames
  always_ff @(posedge clk) begin
    if (rst) begin
      choose_arm     <= 1'b0;
      choose_stamp   <= 1'b0;
      choose_trigger <= 1'b0;
      choose_marker  <= 1'b0;
      choose_frame   <= 1'b0;
    end else begin
      choose_arm     <= arm_pending;
      choose_stamp   <= !arm_pending && stamp_due;
      choose_trigger <= !arm_pending && !stamp_due && trigger_pending;
      choose_marker  <= !arm_pending && !stamp_due && !trigger_pending && marker_pending != 4'd0;
      choose_frame   <= !arm_pending && !stamp_due && !trigger_pending && marker_pending == 4'd0 &&
                        (frame_ready[0] || frame_ready[1]);
    end

    marker_choice <= marker_first;
    frame_choice <= frame_ready[!served_direction] ? !served_direction : served_direction;
  end

  always_ff @(posedge clk) begin
    if (rst || !running) begin
      issue_state <= ISSUE_BOUNDARY;
    end else if (do_stamp) begin
      issue_state <= ISSUE_STAMP;
    end else if (do_stamp_descriptor) begin
      issue_state <= ISSUE_BOUNDARY;
    end else if (do_frame) begin
      issue_state <= ISSUE_FRAME;
    end else if (do_frame_word && last_word) begin
      issue_state <= ISSUE_BOUNDARY;
    end

    if (rst) begin
      served_direction <= 1'b0;
    end else if (do_frame) begin
      served_direction <= frame_choice;
    end

    // Loaded at every boundary, and only used once a frame starts there
    if (boundary) begin
      issue_direction <= frame_choice;
      remaining       <= frame_words[frame_choice];
    end else if (do_frame_word) begin
      remaining <= remaining - 8'd1;
    end
  end

  // Capture state and pending records
  always_ff @(posedge clk) begin
    if (rst) begin
      state        <= STATE_IDLE;
      frame_enable <= 1'b0;
      arm_pending  <= 1'b0;
      link         <= 1'b0;
    end else begin
      if (!fifo_active) state <= STATE_IDLE;
      else if (do_arm) state <= STATE_ARMED;
      else if (accept) state <= STATE_POST;
      else if (state == STATE_POST && frozen_seen) state <= STATE_FROZEN;

      frame_enable <= running && fifo_active && !do_arm;

      if (arm_request) arm_pending <= 1'b1;
      else if (do_arm) arm_pending <= 1'b0;

      if (do_arm) link <= capture_link;
    end

    if (arm_request) arm_pending_number <= arm_number;
  end

  // The trigger settings of the slices load with every arm that takes effect
  always_ff @(posedge clk) begin
    if (rst) settings_arm_load <= 1'b0;
    else settings_arm_load <= do_arm;
  end

  always_ff @(posedge clk) begin
    if (power_on_rst) begin
      capture_number <= '0;
    end else if (do_arm && !rst) begin
      capture_number <= arm_pending_number;
    end
  end

  // An arm can meet the first cycle of a reset, and the reset wins
  always_ff @(posedge clk) begin
    if (rst) begin
      stamp_due <= 1'b0;
    end else if (!running || do_arm) begin
      stamp_due <= do_arm;
    end else if (do_stamp) begin
      stamp_due <= 1'b0;
    end else if (stamp_age == STAMP_DUE_AGE) begin
      stamp_due <= 1'b1;
    end

    if (rst || !running || do_arm) begin
      stamp_age       <= '0;
      trigger_pending <= 1'b0;
    end else begin
      if (do_stamp) stamp_age <= '0;
      else if (stamp_age != 12'hfff) stamp_age <= stamp_age + 12'd1;

      if (do_trigger) trigger_pending <= 1'b0;
      else if (trigger_accepted) trigger_pending <= 1'b1;
    end
  end

  // Loss markers: lock 0, lock 1, clock 0, clock 1
  logic [3:0] marker_event;

  assign marker_event = {clock_lost[1], clock_lost[0], lock_lost[1], lock_lost[0]};

  always_ff @(posedge clk) begin
    for (int m = 0; m < 4; m++) begin
      if (rst || !frame_enable || !running) begin
        marker_pending[m] <= 1'b0;
      end else if (marker_event[m]) begin
        marker_pending[m] <= 1'b1;
      end else if (do_marker && marker_choice == 2'(m)) begin
        marker_pending[m] <= 1'b0;
      end
    end
    if (lock_lost[0]) marker_stamp[0] <= lock_stamp[0];
    if (lock_lost[1]) marker_stamp[1] <= lock_stamp[1];
    if (clock_lost[0]) marker_stamp[2] <= clock_stamp[0];
    if (clock_lost[1]) marker_stamp[3] <= clock_stamp[1];
  end

  // Stage 1: record words, or the frame word on its way out of the block RAM
  logic        first_valid;
  logic        first_from_frame;
  logic        first_frame_direction;
  logic [71:0] first_word;
  logic        first_delta;
  logic        first_base_load;
  logic [39:0] first_base;
  logic        first_ring;
  logic        first_closes_frame;
  logic [1:0]  first_direction_index;

  // The word is built every cycle from the state and the choice, and first_valid alone says
  // whether a record took it
  always_ff @(posedge clk) begin
    if (rst) begin
      first_valid <= 1'b0;
    end else begin
      first_valid <= do_arm || do_stamp || do_stamp_descriptor || do_trigger || do_marker ||
                     do_frame || do_frame_word;
    end

    first_base <= time_now[39:0];

    if (issue_state == ISSUE_FRAME) begin
      first_from_frame      <= 1'b1;
      first_frame_direction <= issue_direction;
      first_direction_index <= {link, issue_direction};
      first_closes_frame    <= last_word;
      first_delta           <= last_word;
      first_base_load       <= 1'b0;
      first_ring            <= 1'b1;
      first_word            <= {last_word ? TAG_DESCRIPTOR : 8'd0, 64'd0};
    end else if (issue_state == ISSUE_STAMP) begin
      first_from_frame      <= 1'b0;
      first_frame_direction <= issue_direction;
      first_direction_index <= {link, issue_direction};
      first_closes_frame    <= 1'b0;
      first_delta           <= 1'b0;
      first_base_load       <= 1'b0;
      first_ring            <= 1'b1;
      first_word            <= {TAG_DESCRIPTOR, descriptor(KIND_STAMP, 2'd0, 11'd0, 8'd0, 40'd0)};
    end else begin
      first_from_frame      <= choose_frame;
      first_frame_direction <= frame_choice;
      first_direction_index <= {link, frame_choice};
      first_closes_frame    <= 1'b0;
      first_delta           <= choose_trigger || choose_marker;
      first_base_load       <= choose_stamp;
      first_ring            <= !choose_arm;
      if (choose_arm) begin
        first_word <= {TAG_ARM, 16'd0, arm_pending_number, 11'd0, post_trigger_words};
      end else if (choose_stamp) begin
        first_word <= {8'd0, timebase};
      end else if (choose_trigger) begin
        first_word <= {TAG_TRIGGER, descriptor(KIND_TRIGGER, trigger_direction, {8'd0, trigger_cause},
                                               {1'b0, trigger_kind}, trigger_time[39:0])};
      end else if (choose_marker) begin
        first_word <= {TAG_DESCRIPTOR, descriptor(marker_choice[1] ? KIND_CLOCK : KIND_LOCK,
                                                  {link, marker_choice[0]}, 11'd0, 8'd0,
                                                  marker_stamp[marker_choice])};
      end else begin
        first_word <= '0;
      end
    end
  end

  // Stage 2: one word
  logic        second_valid;
  logic [71:0] second_word;
  logic        second_delta;
  logic        second_base_load;
  logic [39:0] second_base;
  logic        second_ring;
  logic        second_closes_frame;
  logic [1:0]  second_direction_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      second_valid <= 1'b0;
    end else begin
      second_valid <= first_valid;
    end
    second_word            <= first_from_frame ? {first_word[71:64], frame_data[first_frame_direction]}
                                               : first_word;
    second_delta           <= first_delta;
    second_base_load       <= first_base_load;
    second_base            <= first_base;
    second_ring            <= first_ring;
    second_closes_frame    <= first_closes_frame;
    second_direction_index <= first_direction_index;
  end

  // Stage 3: stamp delta against the latest full stamp in the stream
  // The base moves as the full-stamp payload passes, so every word uses the base of the
  // records ahead of it whatever is still in flight behind.
  logic [39:0] base;
  logic        out_ring;
  logic        out_closes_frame;
  logic [1:0]  out_direction_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      base      <= '0;
    end else begin
      out_valid <= second_valid;
      if (second_valid && second_base_load) base <= second_base;
    end
    out_data            <= second_delta ? {second_word[71:40], second_word[39:0] - base} : second_word;
    out_ring            <= second_ring;
    out_closes_frame    <= second_closes_frame;
    out_direction_index <= second_direction_index;
  end

  // Counter pulses
  // Two directions can lose a frame in the same cycle, so lost frames queue for the pulse.
  logic [1:0] lost_queue;
  logic [1:0] lost_now;

  assign lost_now = 2'(direction_lost[0]) + 2'(direction_lost[1]);

  always_ff @(posedge clk) begin
    if (rst) begin
      word_written  <= 1'b0;
      frame_written <= '0;
      frame_lost    <= 1'b0;
      lost_queue    <= '0;
    end else begin
      word_written  <= out_valid && fifo_active && out_ring;
      frame_written <= (out_valid && fifo_active && out_closes_frame) ? 4'b0001 << out_direction_index
                                                                      : 4'd0;
      frame_lost    <= lost_queue != 2'd0 || lost_now != 2'd0;
      lost_queue    <= lost_queue + lost_now - 2'(lost_queue != 2'd0 || lost_now != 2'd0);
    end
  end

endmodule
