// One decoder slice: lock and align, Reed-Solomon, blocks and frames, OAM, results, counters.
// The frame assembler and the OAM reassembly must close what is open whenever the
// codeword stream is cut. We tag the first codeword of every lock session on its way
// into the decoder and raise stream_break when it comes out, and when a session ends
// with nothing following we raise it once the decoder has drained. A tag is queued only
// at the codeword's last beat, because the decoder drops a codeword that a flush cuts short.
module slice_top
  import pcs_pkg::*;
#(
  parameter int DIRECTION = 0
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_power_on,
  input  logic [63:0]  timebase,
  input  logic [15:0]  latency,

  input  logic         dec_valid,
  output logic         dec_ready,
  input  logic [63:0]  dec_data,
  input  logic [7:0]   dec_time,
  input  logic         dec_restart,
  input  logic         rx_active,
  input  logic         clock_lost,
  input  logic         count_log_dropped,
  input  logic         count_capture_frame,

  output logic         result_valid,
  output logic         result_fail,
  output logic [4:0]   result_count,
  output logic [8:0]   result_first,
  output logic [23:0]  result_parts,
  output logic [3:0]   result_marker_errors,
  output logic [10:0]  result_first_unused,
  output logic         result_coarse,
  output logic [3:0]   result_offset,
  output logic [63:0]  result_stamp,

  output logic         spoiled_valid,
  output logic [7:0]   spoiled_number,
  output logic         spoiled_fail,
  output logic [5:0]   spoiled_count,
  output logic         spoiled_open_frame,

  output logic         frame_valid,
  output logic [7:0]   frame_codeword,
  output logic [10:0]  frame_length,
  output logic [5:0]   frame_status,
  output logic [5:0]   frame_block,
  output logic [63:0]  frame_stamp,

  output logic         oversize_valid,
  output logic [7:0]   oversize_codeword,
  output logic [5:0]   oversize_block,
  output logic         oversize_spoiled,
  output logic [63:0]  oversize_stamp,

  output logic         capture_valid,
  output logic [63:0]  capture_data,
  output logic [3:0]   capture_bytes,
  output logic         capture_first,
  output logic         capture_last,

  output logic         message_valid,
  output logic [7:0]   message_type,
  output logic [7:0]   message_length,
  output logic [1:0]   message_status,
  input  logic [5:0]   body_index,
  output logic [31:0]  body_word,

  input  logic         settings_write,
  input  logic [3:0]   settings_word,
  input  logic [17:0]  settings_data,
  input  logic         settings_load,
  output logic         settings_busy,

  output logic         match_fire,
  output logic         threshold_fire,
  output logic [16:0]  fire_stamp,

  output logic [7:0]   indicator_last,
  output logic [7:0]   indicator_min,
  output logic [7:0]   indicator_max,
  output logic         indicator_seen,

  output logic [1:0]   lock_state,
  output logic [2:0]   lock_event,
  output logic [63:0]  lock_lost_stamp,
  output logic         lock_lost_cause,
  output logic [1:0]   lock_lost_source,

  output logic         clock_event_valid,
  output logic         clock_event_return,
  output logic [63:0]  clock_event_stamp,

  output logic [1:0]   status_markers,
  output logic [3:0]   status_misses,
  output logic [6:0]   status_failures,
  output logic [4:0]   status_cw_phase,

  input  logic         snapshot,
  input  logic         clear,
  output logic         counters_busy,
  input  logic [4:0]   counter_select,
  output logic [63:0]  counter_value
);

  // Lock, align, demap, descramble
  logic        rs_in_valid;
  logic        rs_in_first;
  logic [35:0] rs_in_data;
  // Kept for testbench probes, the decoder takes no unused-pair flags.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [11:0] align_beat_unused;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [63:0] align_cw_time;
  logic [4:0]  align_cw_phase;
  logic [3:0]  align_cw_marker_errors;
  logic [3:0]  align_cw_marker_first_error;
  logic        align_line_valid;
  logic [10:0] align_line_first_unused;
  logic [23:0] align_line_unused_parts;
  logic [2:0]  align_lock_event;
  logic [63:0] align_lock_lost_time;
  logic [11:0] align_lock_lost_phase;
  logic        align_lock_lost_cause;
  logic [1:0]  align_lock_lost_source;
  logic        lock_dropped;
  logic        lock_missed;
  logic        lock_verify_miss;
  logic        lock_fail_limit;

  logic        rs_out_valid;
  logic        rs_out_first;
  logic        rs_out_last;
  logic [35:0] rs_out_data;
  logic        rs_out_fail;
  logic [4:0]  rs_out_count;
  logic [8:0]  rs_out_first_symbol;
  logic [23:0] rs_out_parts;
  logic        rs_out_result;

  assign rs_out_result = rs_out_valid && rs_out_first;

  slice_align u_align (
    .clk              (clk),
    .rst              (rst),
    .dec_valid        (dec_valid),
    .dec_ready        (dec_ready),
    .dec_data         (dec_data),
    .dec_time         (dec_time),
    .dec_restart      (dec_restart),
    .timebase         (timebase),
    .rx_active        (rx_active),
    .result_valid     (rs_out_result),
    .result_fail      (rs_out_fail),
    .beat_valid       (rs_in_valid),
    .beat_first       (rs_in_first),
    .beat_data        (rs_in_data),
    .beat_unused      (align_beat_unused),
    .cw_time          (align_cw_time),
    .cw_phase         (align_cw_phase),
    .cw_marker_errors (align_cw_marker_errors),
    .cw_marker_first_error(align_cw_marker_first_error),
    .line_valid       (align_line_valid),
    .line_first_unused(align_line_first_unused),
    .line_unused_parts(align_line_unused_parts),
    .lock_state       (lock_state),
    .lock_event       (align_lock_event),
    .lock_lost_time   (align_lock_lost_time),
    .lock_lost_phase  (align_lock_lost_phase),
    .lock_lost_cause  (align_lock_lost_cause),
    .lock_lost_source (align_lock_lost_source),
    .lock_dropped,
    .lock_missed,
    .lock_verify_miss,
    .lock_fail_limit,
    .status_markers,
    .status_misses,
    .status_failures
  );

  // Phase of the latest codeword start
  always_ff @(posedge clk) begin
    if (rst) status_cw_phase <= '0;
    else if (rs_in_valid && rs_in_first) status_cw_phase <= align_cw_phase;
  end

  // Reed-Solomon
  rs_decoder u_rs (
    .clk      (clk),
    .rst      (rst),
    .in_valid (rs_in_valid),
    .in_first (rs_in_first),
    .in_data  (rs_in_data),
    .out_valid(rs_out_valid),
    .out_first(rs_out_first),
    .out_last (rs_out_last),
    .out_data (rs_out_data),
    .res_fail (rs_out_fail),
    .res_count(rs_out_count),
    .res_first(rs_out_first_symbol),
    .res_parts(rs_out_parts)
  );

  // Session tags
  // The verify event of a new session and the session's first beat reach us within a
  // few cycles of each other, in either order, while codeword starts are at least 90
  // cycles apart. A verify event close after a first beat therefore marks that
  // codeword, and any other marks the next one.
  localparam int TAG_DEPTH = 8;
  localparam int TAG_WINDOW = 16;

  logic [TAG_DEPTH-1:0] session_tag;
  logic                 open_tag;
  logic [2:0]           tag_write;
  logic [2:0]           tag_read;
  logic [3:0]           tag_count;
  logic [4:0]           since_first;
  logic                 verify_pending;
  logic                 verify_event;
  logic                 mark_open;
  logic                 decoder_busy;
  logic                 session_over;
  logic                 drained;
  logic                 stream_break;

  assign verify_event = align_lock_event[0];
  assign mark_open    = verify_event && since_first <= 5'(TAG_WINDOW) && !(rs_in_valid && rs_in_first);

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_write      <= '0;
      tag_read       <= '0;
      tag_count      <= '0;
      since_first    <= 5'h1f;
      verify_pending <= 1'b0;
      decoder_busy   <= 1'b0;
    end else begin
      if (rs_in_valid && rs_in_first) begin
        open_tag    <= verify_pending || verify_event;
        since_first <= '0;
      end else if (since_first != 5'h1f) begin
        since_first <= since_first + 5'd1;
      end
      if (mark_open) open_tag <= 1'b1;

      if (align_line_valid) begin
        session_tag[tag_write] <= open_tag;
        tag_write              <= tag_write + 3'd1;
      end

      if (rs_in_valid && rs_in_first) begin
        verify_pending <= 1'b0;
      end else if (verify_event && !mark_open) begin
        verify_pending <= 1'b1;
      end

      if (rs_out_valid && rs_out_first) tag_read <= tag_read + 3'd1;
      tag_count <= tag_count + 4'(align_line_valid) - 4'(rs_out_valid && rs_out_first);

      if (rs_out_valid) decoder_busy <= !rs_out_last;
    end
  end

  // Stream breaks
  assign drained = tag_count == 4'd0 && !decoder_busy && !rs_out_valid;

  logic session_active;

  always_ff @(posedge clk) begin
    if (rst) begin
      session_active <= 1'b0;
      session_over   <= 1'b0;
    end else begin
      session_active <= lock_state != 2'd0;
      if (verify_event || drained && session_over) begin
        session_over <= 1'b0;
      end else if (session_active && lock_state == 2'd0) begin
        session_over <= 1'b1;
      end
    end
  end

  assign stream_break = rs_out_valid && rs_out_first && session_tag[tag_read] || drained && session_over;

  // Codeword results and the lock-loss stamp
  logic [63:0] head_stamp;
  logic        loss_stamp_valid;
  logic [63:0] loss_stamp;

  slice_result u_result (
    .clk                 (clk),
    .rst                 (rst),
    .latency             (latency),
    .beat_valid          (rs_in_valid),
    .beat_first          (rs_in_first),
    .cw_time             (align_cw_time),
    .cw_phase            (align_cw_phase),
    .cw_marker_errors    (align_cw_marker_errors),
    .cw_marker_first_error(align_cw_marker_first_error),
    .line_valid          (align_line_valid),
    .line_first_unused   (align_line_first_unused),
    .line_unused_parts   (align_line_unused_parts),
    .loss_valid          (align_lock_event[2]),
    .loss_time           (align_lock_lost_time),
    .loss_phase          (align_lock_lost_phase),
    .loss_stamp_valid    (loss_stamp_valid),
    .loss_stamp          (loss_stamp),
    .rs_valid            (rs_out_result),
    .rs_fail             (rs_out_fail),
    .rs_count            (rs_out_count),
    .rs_first            (rs_out_first_symbol),
    .rs_parts            (rs_out_parts),
    .head_stamp          (head_stamp),
    .result_valid        (result_valid),
    .result_fail         (result_fail),
    .result_count        (result_count),
    .result_first        (result_first),
    .result_parts        (result_parts),
    .result_marker_errors(result_marker_errors),
    .result_first_unused (result_first_unused),
    .result_coarse       (result_coarse),
    .result_offset       (result_offset),
    .result_stamp        (result_stamp)
  );

  // Lock events go out four cycles late, a loss together with its stamp.
  // Losses are a codeword apart at least, so cause and source wait in place.
  logic [1:0] event_delay [4];
  logic       loss_event;

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < 4; i++) event_delay[i] <= '0;
      loss_event <= 1'b0;
    end else begin
      event_delay[0] <= align_lock_event[1:0];
      for (int i = 1; i < 4; i++) event_delay[i] <= event_delay[i - 1];
      loss_event <= loss_stamp_valid;
    end
    if (loss_stamp_valid) lock_lost_stamp <= loss_stamp;
    if (align_lock_event[2]) begin
      lock_lost_cause <= align_lock_lost_cause;
      lock_lost_source <= align_lock_lost_source;
    end
  end

  assign lock_event = {loss_event, event_delay[3]};

  // Clock events
  // A loss is stamped at the last decision of the last pair read before the FIFO
  // reset, and a return at the cycle that rx_active is seen high again, both as
  // 20 t + decision - latency like the other stamps. Until a pair comes, the last
  // read stands at the core reset or at the return. Events are rare, so one adder
  // takes 5 t and then the stamp over two cycles.
  //
  // rx_active comes through a synchronizer that the core reset clears, so it rises
  // a few cycles after every core reset. We take no return from it until the
  // synchronizer has refilled.
  localparam int ACTIVE_SETTLE = 7;
  localparam logic [4:0] PAIR_LAST = 5'(2 * RX_WORD_DECISIONS - 1);

  logic        pair_read;
  logic        pair_taken;
  logic [7:0]  pair_sample;
  logic [53:0] read_high;
  logic        read_borrow;
  logic [7:0]  read_sample;
  logic [4:0]  read_decision;
  logic        active_previous;
  logic [2:0]  active_settle;
  logic        domain_return;
  logic [61:0] return_time;
  logic        loss_pending;
  logic        return_pending;
  logic [1:0]  clock_step;
  logic        issue_loss;
  logic        issue_return;

  assign pair_read = dec_valid && dec_ready;
  assign domain_return = rx_active && !active_previous && active_settle == 3'(ACTIVE_SETTLE);
  assign issue_loss = loss_pending && clock_step == 2'd0;
  assign issue_return = return_pending && !loss_pending && clock_step == 2'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      active_previous <= 1'b1;
      active_settle <= '0;
      loss_pending <= 1'b0;
      return_pending <= 1'b0;
    end else begin
      active_previous <= rx_active;
      if (active_settle != 3'(ACTIVE_SETTLE)) active_settle <= active_settle + 3'd1;
      if (clock_lost) loss_pending <= 1'b1;
      else if (issue_loss) loss_pending <= 1'b0;
      if (domain_return) return_pending <= 1'b1;
      else if (issue_return) return_pending <= 1'b0;
    end

    if (domain_return) return_time <= timebase[61:0];
  end

  // Last read, or the reset or return time
  // A pair is extended a cycle after its read, to keep dec_ready off the enables.
  // Its age is then one more against a timebase one later, so the time is the same.
  always_ff @(posedge clk) begin
    pair_taken <= !rst && pair_read;
    pair_sample <= dec_time;

    if (pair_taken) begin
      read_high <= timebase[61:8];
      read_sample <= pair_sample;
      read_borrow <= pair_sample > timebase[7:0];
      read_decision <= PAIR_LAST;
    end else if (rst || domain_return) begin
      read_high <= timebase[61:8];
      read_sample <= timebase[7:0];
      read_borrow <= 1'b0;
      read_decision <= '0;
    end
  end

  // Stamp arithmetic
  // A borrow in the pair time is 256 cycles, which comes off with the latency as 5,120 decisions.
  localparam logic [17:0] BORROW_DECISIONS = 18'(20 * 256);

  logic [63:0] clock_sum;
  logic [17:0] clock_offset;

  assign clock_sum = {clock_event_stamp[61:0], 2'd0}
                     + ((clock_step == 2'd1) ? clock_event_stamp : {{46{clock_offset[17]}}, clock_offset});

  always_ff @(posedge clk) begin
    if (rst) begin
      clock_step <= '0;
      clock_event_valid <= 1'b0;
    end else begin
      clock_event_valid <= clock_step == 2'd2;
      if (issue_loss || issue_return) clock_step <= 2'd1;
      else if (clock_step != 2'd0) clock_step <= clock_step + 2'd1;
    end

    if (issue_loss || issue_return) begin
      clock_event_return <= !issue_loss;
      if (issue_loss) begin
        clock_event_stamp <= {2'd0, read_high, read_sample};
        clock_offset <= 18'(read_decision) - 18'(latency) - (read_borrow ? BORROW_DECISIONS : 18'd0);
      end else begin
        clock_event_stamp <= {2'd0, return_time};
        clock_offset <= -18'(latency);
      end
    end else if (clock_step != 2'd0 && clock_step != 2'd3) begin
      clock_event_stamp <= clock_sum;
    end
  end

  // Blocks, frames and the OAM block
  logic        oam_valid;
  logic        oam_next;
  logic        oam_failed;
  logic [7:0]  oam_indicator;
  logic        oam_fragment_valid;
  logic        oam_fragment_first;
  logic        oam_fragment_last;
  logic [3:0]  oam_sequence;
  logic [47:0] oam_payload;
  logic [16:0] oam_stamp;

  block_decoder u_blocks (
    .clk                (clk),
    .rst                (rst),
    .in_valid           (rs_out_valid),
    .in_first           (rs_out_first),
    .in_last            (rs_out_last),
    .in_data            (rs_out_data),
    .in_fail            (rs_out_fail),
    .in_stamp           (head_stamp),
    .stream_break       (stream_break),
    .frame_valid        (frame_valid),
    .frame_codeword     (frame_codeword),
    .frame_length       (frame_length),
    .frame_status       (frame_status),
    .frame_block        (frame_block),
    .frame_stamp        (frame_stamp),
    .capture_valid      (capture_valid),
    .capture_data       (capture_data),
    .capture_bytes      (capture_bytes),
    .capture_first      (capture_first),
    .capture_last       (capture_last),
    .codeword_valid     (spoiled_valid),
    .codeword_number    (spoiled_number),
    .codeword_fail      (spoiled_fail),
    .codeword_spoiled   (spoiled_count),
    .codeword_open_frame(spoiled_open_frame),
    .oversize_valid     (oversize_valid),
    .oversize_codeword  (oversize_codeword),
    .oversize_block     (oversize_block),
    .oversize_spoiled   (oversize_spoiled),
    .oversize_stamp     (oversize_stamp),
    .oam_valid          (oam_valid),
    .oam_next           (oam_next),
    .oam_failed         (oam_failed),
    .oam_indicator      (oam_indicator),
    .oam_fragment_valid (oam_fragment_valid),
    .oam_fragment_first (oam_fragment_first),
    .oam_fragment_last  (oam_fragment_last),
    .oam_sequence       (oam_sequence),
    .oam_payload        (oam_payload),
    .oam_stamp          (oam_stamp)
  );

  logic snapshot_taken;
  logic indicator_sample;

  oam_reassembly u_oam (
    .clk               (clk),
    .rst               (rst),
    .rst_power_on      (rst_power_on),
    .oam_valid         (oam_valid),
    .oam_next          (oam_next),
    .oam_failed        (oam_failed),
    .oam_indicator     (oam_indicator),
    .oam_fragment_valid(oam_fragment_valid),
    .oam_fragment_first(oam_fragment_first),
    .oam_fragment_last (oam_fragment_last),
    .oam_sequence      (oam_sequence),
    .oam_payload       (oam_payload),
    .oam_stamp         (oam_stamp),
    .stream_break      (stream_break),
    .snapshot          (snapshot_taken),
    .message_valid     (message_valid),
    .message_type      (message_type),
    .message_length    (message_length),
    .message_status    (message_status),
    .body_index        (body_index),
    .body_word         (body_word),
    .settings_write    (settings_write),
    .settings_word     (settings_word),
    .settings_data     (settings_data),
    .settings_load     (settings_load),
    .settings_busy     (settings_busy),
    .match_fire        (match_fire),
    .threshold_fire    (threshold_fire),
    .fire_stamp        (fire_stamp),
    .indicator_sample  (indicator_sample),
    .indicator_last    (indicator_last),
    .indicator_min     (indicator_min),
    .indicator_max     (indicator_max),
    .indicator_seen    (indicator_seen)
  );

  // Counters
  logic good_frame;

  assign good_frame = frame_valid && frame_status == 6'd0;

  slice_counters u_counters (
    .clk                   (clk),
    .rst_power_on          (rst_power_on),
    .count_codeword        (result_valid),
    .count_corrected       (result_valid && !result_fail && result_count != 5'd0),
    .count_failed          (result_valid && result_fail),
    .count_symbols         ((result_valid && !result_fail) ? result_count : 5'd0),
    .count_dropped         (lock_dropped),
    .count_marker_missed   (lock_missed),
    .count_acquired        (align_lock_event[1]),
    .count_lock_loss       (align_lock_event[2]),
    .count_verify_miss     (lock_verify_miss),
    .count_fail_limit      (lock_fail_limit),
    .count_clock_loss      (clock_lost),
    .count_good_frame      (good_frame),
    .count_good_bytes      (good_frame ? frame_length : 11'd0),
    .count_bad_frame       (frame_valid && frame_status != 6'd0),
    .count_frame_status    (frame_valid ? frame_status : 6'd0),
    .count_message_status  (message_valid ? 3'(1 << message_status) : 3'd0),
    .count_indicator_sum   (indicator_sample ? oam_indicator : 8'd0),
    .count_indicator_sample(indicator_sample),
    .count_log_dropped     (count_log_dropped),
    .count_capture_frame   (count_capture_frame),
    .count_match           (match_fire),
    .count_threshold       (threshold_fire),
    .snapshot              (snapshot),
    .clear                 (clear),
    .snapshot_taken        (snapshot_taken),
    .busy                  (counters_busy),
    .counter_select        (counter_select),
    .counter_value         (counter_value)
  );

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (!rst) begin
      if (align_line_valid && tag_count == 4'(TAG_DEPTH) && !(rs_out_valid && rs_out_first)) begin
        $error("slice_top %0d: more than %0d codewords inside the decoder", DIRECTION, TAG_DEPTH);
      end
      if (rs_out_valid && rs_out_first && tag_count == 4'd0) begin
        $error("slice_top %0d: decoder output with no codeword inside", DIRECTION);
      end
    end
  end
`endif

endmodule
