// Log records of one direction: codeword, bad-frame, lock-loss and clock records.
// A codeword's result leaves the decoder long before the block decoder has counted
// the frames it spoiled, so we hold the result until that count arrives. Bad frames
// are gathered per start codeword and written once every frame started there is decided.
// Each record waits in its own one-word hold until the direction's queue takes it.
module log_direction #(
  parameter int DIRECTION = 0
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        slice_result_valid,
  input  logic        slice_result_fail,
  input  logic [4:0]  slice_result_count,
  input  logic [23:0] slice_result_parts,
  input  logic        slice_result_coarse,
  input  logic [3:0]  slice_result_offset,
  input  logic [16:0] slice_result_stamp,

  input  logic        slice_spoiled_valid,
  input  logic [7:0]  slice_spoiled_number,
  input  logic [5:0]  slice_spoiled_count,
  input  logic        slice_spoiled_open_frame,

  input  logic        slice_frame_valid,
  input  logic [7:0]  slice_frame_codeword,
  input  logic [5:0]  slice_frame_status,
  input  logic [5:0]  slice_frame_block,
  input  logic [16:0] slice_frame_stamp,

  input  logic        slice_oversize_valid,
  input  logic [7:0]  slice_oversize_codeword,
  input  logic [5:0]  slice_oversize_block,
  input  logic        slice_oversize_spoiled,
  input  logic [16:0] slice_oversize_stamp,

  input  logic        slice_lock_loss,
  input  logic [16:0] slice_lock_lost_stamp,
  input  logic        slice_lock_lost_cause,
  input  logic [1:0]  slice_lock_lost_source,

  input  logic        slice_clock_event_valid,
  input  logic        slice_clock_event_return,
  input  logic [16:0] slice_clock_event_stamp,

  output logic        record_valid,
  output logic        record_more,
  output logic [61:0] record_word,
  input  logic        record_taken
);

  localparam logic [3:0] TYPE_CODEWORD  = 4'h1;
  localparam logic [3:0] TYPE_BAD_FRAME = 4'h2;
  localparam logic [3:0] TYPE_LOCK_LOSS = 4'h3;
  localparam logic [3:0] TYPE_CLOCK     = 4'h4;

  // Frame status bits
  localparam int STATUS_SPOILED = 1;
  localparam int STATUS_GIANT   = 4;

  // Records leave without their direction, which the queue puts back
  function automatic logic [61:0] record(input logic [3:0] kind, input logic [16:0] stamp,
                                         input logic [40:0] fields);
    return {kind, stamp, fields};
  endfunction

  // Slice outputs at the log
  // The slice sits in its half of the die and the log at the bottom centre, so every
  // slice output crosses two register stages before any decision, one free to sit near
  // the slice and one at the log. The bad-frame grouping depends on the relative timing
  // of these outputs, so all of them take the same two stages, and the stages drop
  // events of reset cycles just as the logic below does. The frame decision is worked
  // out between the stages.
  localparam int RESULT_BITS = 5 + 24 + 1 + 4 + 17;
  localparam int OTHER_BITS  = 8 + 6 + 1 + 17 + 1 + 2 + 1 + 17;

  logic [3:0]             early_valid;
  logic [RESULT_BITS-1:0] early_result;
  logic                   early_fail;
  logic [OTHER_BITS-1:0]  early_other;
  logic                   early_frame_valid;
  logic [7:0]             early_frame_codeword;
  logic [5:0]             early_frame_status;
  logic [5:0]             early_frame_block;
  logic [16:0]            early_frame_stamp;
  logic                   early_oversize_valid;
  logic [7:0]             early_oversize_codeword;
  logic [5:0]             early_oversize_block;
  logic                   early_oversize_spoiled;
  logic [16:0]            early_oversize_stamp;

  logic        result_valid;
  logic        result_fail;
  logic [4:0]  result_count;
  logic [23:0] result_parts;
  logic        result_coarse;
  logic [3:0]  result_offset;
  logic [16:0] result_stamp;
  logic        spoiled_valid;
  logic [7:0]  spoiled_number;
  logic [5:0]  spoiled_count;
  logic        spoiled_open_frame;
  logic        lock_loss;
  logic [16:0] lock_lost_stamp;
  logic        lock_lost_cause;
  logic [1:0]  lock_lost_source;
  logic        clock_event_valid;
  logic        clock_event_return;
  logic [16:0] clock_event_stamp;

  // First stage
  always_ff @(posedge clk) begin
    if (rst) begin
      early_valid          <= '0;
      early_frame_valid    <= 1'b0;
      early_oversize_valid <= 1'b0;
    end else begin
      early_valid          <= {slice_result_valid, slice_spoiled_valid, slice_lock_loss, slice_clock_event_valid};
      early_frame_valid    <= slice_frame_valid;
      early_oversize_valid <= slice_oversize_valid;
    end

    early_result <= {slice_result_count, slice_result_parts, slice_result_coarse, slice_result_offset,
                     slice_result_stamp};
    early_other  <= {slice_spoiled_number, slice_spoiled_count, slice_spoiled_open_frame,
                     slice_lock_lost_stamp, slice_lock_lost_cause, slice_lock_lost_source,
                     slice_clock_event_return, slice_clock_event_stamp};

    early_frame_codeword    <= slice_frame_codeword;
    early_frame_status      <= slice_frame_status;
    early_frame_block       <= slice_frame_block;
    early_frame_stamp       <= slice_frame_stamp;
    early_oversize_codeword <= slice_oversize_codeword;
    early_oversize_block    <= slice_oversize_block;
    early_oversize_spoiled  <= slice_oversize_spoiled;
    early_oversize_stamp    <= slice_oversize_stamp;
  end

  // Fail flag stages
  // The block decoder keeps two stages of the same fail flag for its OAM fields, and synthesis
  // would merge ours into them, which pulls the slice's OAM logic to the log. Both sides keep
  // their own flops.
  (* keep *) always_ff @(posedge clk) early_fail <= slice_result_fail;
  (* keep *) always_ff @(posedge clk) result_fail <= early_fail;

  // Frame decisions
  // A frame is decided at its end, or when it passes the largest size. The record at
  // the end of a giant repeats that decision, so it is left out.
  logic        decided;
  logic [7:0]  decided_codeword;
  logic [16:0] decided_stamp;
  logic        decided_bad;
  logic [34:0] decided_bit;
  logic [5:0]  early_decided_block;

  assign early_decided_block = early_oversize_valid ? early_oversize_block : early_frame_block;

  // Second stage
  always_ff @(posedge clk) begin
    if (rst) begin
      {result_valid, spoiled_valid, lock_loss, clock_event_valid} <= '0;
      decided <= 1'b0;
    end else begin
      {result_valid, spoiled_valid, lock_loss, clock_event_valid} <= early_valid;
      decided <= early_oversize_valid || early_frame_valid && !early_frame_status[STATUS_GIANT];
    end

    {result_count, result_parts, result_coarse, result_offset, result_stamp} <= early_result;
    {spoiled_number, spoiled_count, spoiled_open_frame, lock_lost_stamp, lock_lost_cause, lock_lost_source,
     clock_event_return, clock_event_stamp} <= early_other;

    decided_codeword <= early_oversize_valid ? early_oversize_codeword : early_frame_codeword;
    decided_stamp    <= early_oversize_valid ? early_oversize_stamp : early_frame_stamp;
    decided_bad      <= early_oversize_valid ? !early_oversize_spoiled
                                             : early_frame_status != 6'd0 && !early_frame_status[STATUS_SPOILED];
    decided_bit      <= 35'd1 << (early_decided_block - 6'd1);
  end

  // Codeword entries
  // The block decoder numbers codewords from its reset, and slice_result gives one
  // result per codeword in the same order from the same reset, so the n-th result
  // since reset pairs with spoiled_number n mod 256. The spoiled count comes after the
  // codeword's last block, which is before the next codeword's result, so one held
  // result is enough.
  logic        held_result;
  logic [7:0]  result_number;
  logic [7:0]  held_number;
  logic        held_fail;
  logic [4:0]  held_count;
  logic [23:0] held_parts;
  logic        held_coarse;
  logic [3:0]  held_offset;
  logic [16:0] held_stamp;
  logic        codeword_ready;

  assign codeword_ready  = spoiled_valid && held_result && held_number == spoiled_number
                           && (held_fail || held_count != 5'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      held_result   <= 1'b0;
      result_number <= '0;
    end else begin
      if (result_valid) begin
        held_result   <= 1'b1;
        result_number <= result_number + 8'd1;
      end else if (spoiled_valid) begin
        held_result <= 1'b0;
      end
    end

    if (result_valid) begin
      held_number <= result_number;
      held_fail   <= result_fail;
      held_count  <= result_count;
      held_parts  <= result_parts;
      held_coarse <= result_coarse;
      held_offset <= result_offset;
      held_stamp  <= result_stamp;
    end
  end

  // Last frame of a codeword
  // The spoiled count comes one cycle after the block decoder takes block 35 (cycle S).
  // Frames that ended at or before block 35 give their records by S+3, and the frame
  // still open after it cannot end before S+5, because the block decoder needs a
  // cycle for a lone stream break and the frame records trail the blocks by four or
  // more. So when spoiled_open_frame says the open frame started in this codeword,
  // the first decision from S+4 on belongs to it and closes the group. With no such
  // frame every frame of the codeword has its record by S+5, and the group closes
  // once S+8 has passed.
  localparam logic [2:0] TAIL_DELAY   = 3'd4;
  localparam logic [3:0] SETTLE_DELAY = 4'd8;

  logic       tail_waiting;
  logic [2:0] tail_age;
  logic       tail_armed;
  logic       tail_now;
  logic       settle_waiting;
  logic [3:0] settle_age;
  logic       close_pending;

  assign tail_now = tail_armed || tail_waiting && tail_age == TAIL_DELAY;

  always_ff @(posedge clk) begin
    if (rst) begin
      tail_waiting   <= 1'b0;
      tail_age       <= '0;
      tail_armed     <= 1'b0;
      settle_waiting <= 1'b0;
      settle_age     <= '0;
      close_pending  <= 1'b0;
    end else begin
      close_pending <= 1'b0;

      if (spoiled_valid && spoiled_open_frame) begin
        tail_waiting <= 1'b1;
        tail_age     <= 3'd1;
      end else if (tail_waiting && tail_age != TAIL_DELAY) begin
        tail_age <= tail_age + 3'd1;
      end else if (tail_waiting) begin
        tail_waiting <= 1'b0;
      end

      if (decided && tail_now) begin
        tail_armed    <= 1'b0;
        close_pending <= 1'b1;
      end else if (tail_waiting && tail_age == TAIL_DELAY) begin
        tail_armed <= 1'b1;
      end

      if (spoiled_valid && !spoiled_open_frame) begin
        settle_waiting <= 1'b1;
        settle_age     <= 4'd1;
      end else if (settle_waiting && settle_age != SETTLE_DELAY) begin
        settle_age <= settle_age + 4'd1;
      end else if (settle_waiting) begin
        settle_waiting <= 1'b0;
        if (!tail_armed && !tail_waiting) close_pending <= 1'b1;
      end
    end
  end

  // Bad-frame group
  // Decisions come in the order of the codewords the frames started in, so one group
  // is open at a time and a decision from another codeword closes it.
  logic        group_valid;
  logic [7:0]  group_codeword;
  logic [16:0] group_stamp;
  logic [34:0] group_map;
  logic        group_close;
  logic        group_join;

  assign group_close      = group_valid && (close_pending || decided && decided_codeword != group_codeword);
  assign group_join       = group_valid && !group_close;

  always_ff @(posedge clk) begin
    if (rst) begin
      group_valid <= 1'b0;
    end else if (decided && decided_bad) begin
      group_valid <= 1'b1;
    end else if (group_close) begin
      group_valid <= 1'b0;
    end

    if (decided && decided_bad) begin
      if (group_join) begin
        group_map <= group_map | decided_bit;
      end else begin
        group_codeword <= decided_codeword;
        group_stamp    <= decided_stamp;
        group_map      <= decided_bit;
      end
    end
  end

  // Holds
  // A source fires about once a codeword at most, and the queues take a record every
  // cycle, so a hold is long empty again before its source fires. A hold keeps only
  // the fields that vary.
  localparam int SOURCES = 4;

  logic [SOURCES-1:0] source_fire;
  logic [SOURCES-1:0] hold_valid;
  logic [SOURCES-1:0] hold_take;
  logic               push;
  logic [61:0]        push_record;

  logic [16:0] hold_codeword_stamp;
  logic [40:0] hold_codeword_fields;
  logic [16:0] hold_bad_stamp;
  logic [34:0] hold_bad_map;
  logic [16:0] hold_lock_stamp;
  logic        hold_lock_cause;
  logic [1:0]  hold_lock_source;
  logic [16:0] hold_clock_stamp;
  logic        hold_clock_return;

  assign source_fire = {clock_event_valid, lock_loss, group_close, codeword_ready};

  always_ff @(posedge clk) begin
    if (codeword_ready) begin
      hold_codeword_stamp  <= held_stamp;
      hold_codeword_fields <= {held_offset, held_fail, held_coarse, held_count, spoiled_count, held_parts};
    end
    if (group_close) begin
      hold_bad_stamp <= group_stamp;
      hold_bad_map   <= group_map;
    end
    if (lock_loss) begin
      hold_lock_stamp  <= lock_lost_stamp;
      hold_lock_cause  <= lock_lost_cause;
      hold_lock_source <= lock_lost_source;
    end
    if (clock_event_valid) begin
      hold_clock_stamp  <= clock_event_stamp;
      hold_clock_return <= clock_event_return;
    end
  end

  // Lowest source first
  always_comb begin
    hold_take = '0;
    for (int i = SOURCES - 1; i >= 0; i--) begin
      if (hold_valid[i]) hold_take = SOURCES'(1) << i;
    end
  end

  always_comb begin
    push_record = '0;
    if (hold_take[0]) begin
      push_record = push_record | record(TYPE_CODEWORD, hold_codeword_stamp, hold_codeword_fields);
    end
    if (hold_take[1]) push_record = push_record | record(TYPE_BAD_FRAME, hold_bad_stamp, {6'd0, hold_bad_map});
    if (hold_take[2]) begin
      push_record = push_record | record(TYPE_LOCK_LOSS, hold_lock_stamp,
                                         {4'd0, hold_lock_cause, hold_lock_source, 34'd0});
    end
    if (hold_take[3]) begin
      push_record = push_record | record(TYPE_CLOCK, hold_clock_stamp, {4'd0, hold_clock_return, 36'd0});
    end
  end

  assign push         = hold_valid != '0 && record_taken;
  assign record_valid = hold_valid != '0;
  assign record_more  = (hold_valid & (hold_valid - 1'b1)) != '0;
  assign record_word  = push_record;

  always_ff @(posedge clk) begin
    for (int i = 0; i < SOURCES; i++) begin
      if (rst) begin
        hold_valid[i] <= 1'b0;
      end else if (source_fire[i]) begin
        hold_valid[i] <= 1'b1;
      end else if (push && hold_take[i]) begin
        hold_valid[i] <= 1'b0;
      end
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (!rst) begin
      for (int i = 0; i < SOURCES; i++) begin
        if (source_fire[i] && hold_valid[i] && !(push && hold_take[i])) begin
          $error("log_direction %0d: source %0d fired with its hold still full", DIRECTION, i);
        end
      end
      if (spoiled_valid && (!held_result || held_number != spoiled_number)) begin
        $error("log_direction %0d: spoiled count of codeword %0d without its result", DIRECTION, spoiled_number);
      end
      if (result_valid && held_result && !spoiled_valid) begin
        $error("log_direction %0d: result of codeword %0d before the spoiled count of the last", DIRECTION,
               result_number);
      end
      if (early_frame_valid && early_oversize_valid) begin
        $error("log_direction %0d: frame record and oversize notice in one cycle", DIRECTION);
      end
      if (record_taken && !record_valid) begin
        $error("log_direction %0d: record taken from an empty hold", DIRECTION);
      end
    end
  end
`endif

endmodule
