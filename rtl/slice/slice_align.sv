// Front of a decoder slice: decision FIFO reader, codeword lock, aligner, demap and descrambler
//
// The gearbox turns FIFO pairs into raw beats of 24 decisions, the marker search
// and the lock state machine decide where codewords start, and every codeword of
// a session then leaves as 90 aligned, demapped and descrambled beats. At a flush
// the codeword in progress stops where the old stream ends, and the decoder drops
// it. Nothing downstream can stall us, so the only back-pressure is on the FIFO
// read side.
module slice_align
  import pcs_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,

  input  logic                 dec_valid,
  output logic                 dec_ready,
  input  logic [63:0]          dec_data,
  input  logic [7:0]           dec_time,
  input  logic                 dec_restart,
  input  logic [63:0]          timebase,
  input  logic                 rx_active,

  input  logic                 result_valid,
  input  logic                 result_fail,

  output logic                 beat_valid,
  output logic                 beat_first,
  output logic [BEAT_BITS-1:0] beat_data,
  output logic [11:0]          beat_unused,
  output logic [63:0]          cw_time,
  output logic [4:0]           cw_phase,
  output logic [3:0]           cw_marker_errors,
  output logic [3:0]           cw_marker_first_error,

  output logic                 line_valid,
  output logic [10:0]          line_first_unused,
  output logic [PARTS-1:0]     line_unused_parts,

  output logic [1:0]           lock_state,
  output logic [2:0]           lock_event,
  output logic [63:0]          lock_lost_time,
  output logic [11:0]          lock_lost_phase,
  output logic                 lock_lost_cause,
  output logic [1:0]           lock_lost_source,

  output logic                 lock_dropped,
  output logic                 lock_missed,
  output logic                 lock_verify_miss,
  output logic                 lock_fail_limit,

  output logic [1:0]           status_markers,
  output logic [3:0]           status_misses,
  output logic [6:0]           status_failures
);

  // Gearbox
  logic        advance;
  logic        flush_done;
  logic        draining;
  logic        raw_valid;
  logic [47:0] raw_data;
  logic [7:0]  raw_sample;
  logic [7:0]  raw_sample_next;
  logic [4:0]  raw_phase;
  logic [1:0]  raw_real;
  logic        take;

  assign take = advance && raw_valid;

  gearbox_reader u_gearbox (
    .clk,
    .rst,
    .dec_valid,
    .dec_ready,
    .dec_data,
    .dec_time,
    .dec_restart,
    .timebase_low (timebase[7:0]),
    .rx_active,
    .take,
    .flush_done,
    .draining,
    .raw_valid,
    .raw_data,
    .raw_sample,
    .raw_sample_next,
    .raw_phase,
    .raw_real
  );

  // Marker search
  logic [4:0]  offset;
  logic        found_valid;
  logic [93:0] found_window;
  logic [7:0]  found_sample;
  logic [7:0]  found_sample_next;
  logic [55:0] found_time_high;
  logic        found_borrow;
  logic        found_borrow_next;
  logic        found_all_pad;
  logic        hunt_any;
  logic [4:0]  hunt_offset;
  logic        hunt_next_pair;
  logic [4:0]  hunt_phase;
  logic        rehunt_any;
  logic [4:0]  rehunt_offset;
  logic        rehunt_next_pair;
  logic [4:0]  rehunt_phase;
  logic        marker_next_pair;
  logic [4:0]  marker_phase;
  logic [3:0]  marker_errors;
  logic        beat_real;

  align_search u_search (
    .clk,
    .rst,
    .timebase,
    .advance,
    .clear (flush_done),
    .offset,
    .take,
    .raw_data,
    .raw_sample,
    .raw_sample_next,
    .raw_phase,
    .raw_real,
    .found_valid,
    .found_window,
    .found_sample,
    .found_sample_next,
    .found_time_high,
    .found_borrow,
    .found_borrow_next,
    .found_all_pad,
    .hunt_any,
    .hunt_offset,
    .hunt_next_pair,
    .hunt_phase,
    .rehunt_any,
    .rehunt_offset,
    .rehunt_next_pair,
    .rehunt_phase,
    .marker_next_pair,
    .marker_phase,
    .beat_real
  );

  // Lock
  logic        emit_valid;
  logic        emit_first;
  logic [6:0]  emit_beat;
  logic [4:0]  emit_offset;
  logic [93:0] emit_window;
  logic [55:0] emit_time_high;
  logic        emit_borrow;
  logic [7:0]  emit_sample;
  logic [4:0]  emit_phase;
  logic [3:0]  emit_errors;
  logic        emit_seen;
  logic        emit_verify;
  logic        emit_locked;
  logic        emit_end;
  logic        emit_lost;
  logic        emit_pad;
  logic        emit_missed;
  logic        emit_dropped;
  logic        emit_verify_miss;
  logic        emit_fail_limit;

  lock_control u_lock (
    .clk,
    .rst,
    .draining,
    .advance,
    .flush_done,
    .offset,
    .found_valid,
    .found_window,
    .found_sample,
    .found_sample_next,
    .found_time_high,
    .found_borrow,
    .found_borrow_next,
    .found_all_pad,
    .hunt_any,
    .hunt_offset,
    .hunt_next_pair,
    .hunt_phase,
    .rehunt_any,
    .rehunt_offset,
    .rehunt_next_pair,
    .rehunt_phase,
    .marker_next_pair,
    .marker_phase,
    .beat_real,
    .marker_errors,
    .result_valid,
    .result_fail,
    .emit_valid,
    .emit_first,
    .emit_beat,
    .emit_offset,
    .emit_window,
    .emit_time_high,
    .emit_borrow,
    .emit_sample,
    .emit_phase,
    .emit_errors,
    .emit_seen,
    .emit_verify,
    .emit_locked,
    .emit_end,
    .emit_lost,
    .emit_pad,
    .emit_missed,
    .emit_dropped,
    .emit_verify_miss,
    .emit_fail_limit,
    .status_markers,
    .status_misses,
    .status_failures
  );

  // Aligner and scrambler mask
  localparam int TAG_BITS = 1 + 7 + 56 + 1 + 8 + 5 + 4 + 1;

  logic [47:0]          aligned;
  logic [TAG_BITS-1:0]  aligned_tag;
  logic [BEAT_BITS-1:0] mask;
  logic                 aligned_first;
  logic [6:0]           aligned_beat;
  logic [55:0]          aligned_time_high;
  logic                 aligned_borrow;
  logic [7:0]           aligned_sample;
  logic [4:0]           aligned_phase;
  logic [3:0]           aligned_errors;
  logic                 aligned_seen;

  align_shifter #(
    .TAG_BITS (TAG_BITS)
  ) u_shifter (
    .clk,
    .window  (emit_window),
    .offset  (emit_offset),
    .tag_in  ({emit_first, emit_beat, emit_time_high, emit_borrow, emit_sample, emit_phase, emit_errors,
               emit_seen}),
    .aligned,
    .tag_out (aligned_tag)
  );

  assign {aligned_first, aligned_beat, aligned_time_high, aligned_borrow, aligned_sample, aligned_phase,
          aligned_errors, aligned_seen} = aligned_tag;

  // Marker errors of a held codeword start
  always_ff @(posedge clk) begin
    logic [3:0] count;
    count = '0;
    for (int i = 0; i < MARKER_DECISIONS; i++) begin
      count = count + 4'(aligned[2*i +: 2] != MARKER_CODES[2*i +: 2]);
    end
    marker_errors <= count;
  end

  descrambler_mask u_mask (
    .clk,
    .beat (emit_beat),
    .mask
  );

  // Beat valid and lock tokens ride beside the data
  logic [1:0] shift_valid;
  logic [1:0] shift_verify;
  logic [1:0] shift_locked;
  logic [1:0] shift_end;
  logic [1:0] shift_lost;
  logic [1:0] shift_pad;
  logic [1:0][3:0] shift_rules;
  logic       status_seen;
  logic       status_verify;
  logic       status_locked;
  logic       status_end;
  logic       status_lost;
  logic [3:0] status_rules;

  always_ff @(posedge clk) begin
    if (rst) begin
      shift_valid <= '0;
      shift_verify <= '0;
      shift_locked <= '0;
      shift_end <= '0;
      shift_lost <= '0;
      shift_rules <= '0;
      status_verify <= 1'b0;
      status_locked <= 1'b0;
      status_end <= 1'b0;
      status_lost <= 1'b0;
      status_rules <= '0;
    end else begin
      shift_valid <= {shift_valid[0], emit_valid};
      shift_verify <= {shift_verify[0], emit_verify};
      shift_locked <= {shift_locked[0], emit_locked};
      shift_end <= {shift_end[0], emit_end};
      shift_lost <= {shift_lost[0], emit_lost};
      shift_rules <= {shift_rules[0], {emit_fail_limit, emit_verify_miss, emit_missed, emit_dropped}};
      status_verify <= shift_verify[1];
      status_locked <= shift_locked[1];
      status_end <= shift_end[1];
      status_lost <= shift_lost[1];
      status_rules <= shift_rules[1];
    end
    status_seen <= aligned_seen;
    shift_pad <= {shift_pad[0], emit_pad};
  end

  // Demap, descramble and line summary
  logic [63:0] aligned_time;

  assign aligned_time = {aligned_time_high - 56'(aligned_borrow), aligned_sample};

  demap_beat u_demap (
    .clk,
    .rst,
    .in_valid     (shift_valid[1]),
    .in_first     (aligned_first),
    .in_beat      (aligned_beat),
    .in_decisions (aligned),
    .in_mask      (mask),
    .in_time      (aligned_time),
    .in_phase     (aligned_phase),
    .in_errors    (aligned_errors),
    .in_pad       (shift_pad[1]),
    .beat_valid,
    .beat_first,
    .beat_data,
    .beat_unused,
    .cw_time,
    .cw_phase,
    .cw_marker_errors,
    .cw_marker_first_error,
    .line_valid,
    .line_first_unused,
    .line_unused_parts
  );

  // Lock status and loss stamp
  lock_stamp u_stamp (
    .clk,
    .rst,
    .beat_valid,
    .beat_first,
    .beat_unused,
    .cw_time,
    .cw_phase,
    .seen        (status_seen),
    .verify      (status_verify),
    .locked      (status_locked),
    .ended       (status_end),
    .lost        (status_lost),
    .rules       (status_rules),
    .lock_state,
    .lock_event,
    .lock_lost_time,
    .lock_lost_phase,
    .lock_lost_cause,
    .lock_lost_source,
    .lock_rules  ({lock_fail_limit, lock_verify_miss, lock_missed, lock_dropped})
  );

`ifndef SYNTHESIS
  // Decoder contract: the result of codeword k is back before codeword k+4 goes out
  // Only codewords that reached their last beat are counted, because the decoder
  // gives no result for one that a flush cut short.
  longint unsigned codewords_done;
  longint unsigned results_back;

  always_ff @(posedge clk) begin
    if (rst) begin
      codewords_done <= 0;
      results_back <= 0;
    end else begin
      if (beat_valid && beat_first && codewords_done >= longint'(LOCK_RESULT_LAG)
          && results_back + longint'(LOCK_RESULT_LAG) < codewords_done + 1) begin
        $error("slice_align: result of codeword %0d missing at the start of codeword %0d",
               codewords_done - longint'(LOCK_RESULT_LAG), codewords_done);
      end
      if (line_valid) codewords_done <= codewords_done + 1;
      if (result_valid) results_back <= results_back + 1;
    end
  end
`endif

endmodule
