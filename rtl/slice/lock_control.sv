// Codeword lock state machine
//
// In HUNT the first exact marker in a raw beat starts a session, and from then
// on every raw beat becomes one beat of the current codeword. At each later
// codeword start we hold the raw beat while the aligner counts its marker
// errors, then apply the decoder result from four codewords back and decide. A
// session that ends there drops that codeword and hunts again from the next
// decision of the same raw beat. At a flush the beats from the first one that
// holds pad on are marked and not sent, and the session ends at the next start,
// so the decoder drops the codeword in progress. The decision at a start reads
// only flags that were registered beside the counters, and the first-beat fields
// of the emitted beat do not wait for it, so the lock's high-fanout enables stay
// off the counter arithmetic.
module lock_control
  import pcs_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        draining,
  output logic        advance,
  output logic        flush_done,
  output logic [4:0]  offset,

  input  logic        found_valid,
  input  logic [93:0] found_window,
  input  logic [7:0]  found_sample,
  input  logic [7:0]  found_sample_next,
  input  logic [55:0] found_time_high,
  input  logic        found_borrow,
  input  logic        found_borrow_next,
  input  logic        found_all_pad,
  input  logic        hunt_any,
  input  logic [4:0]  hunt_offset,
  input  logic        hunt_next_pair,
  input  logic [4:0]  hunt_phase,
  input  logic        rehunt_any,
  input  logic [4:0]  rehunt_offset,
  input  logic        rehunt_next_pair,
  input  logic [4:0]  rehunt_phase,
  input  logic        marker_next_pair,
  input  logic [4:0]  marker_phase,
  input  logic        beat_real,
  input  logic [3:0]  marker_errors,

  input  logic        result_valid,
  input  logic        result_fail,

  output logic        emit_valid,
  output logic        emit_first,
  output logic [6:0]  emit_beat,
  output logic [4:0]  emit_offset,
  output logic [93:0] emit_window,
  output logic [55:0] emit_time_high,
  output logic        emit_borrow,
  output logic [7:0]  emit_sample,
  output logic [4:0]  emit_phase,
  output logic [3:0]  emit_errors,
  output logic        emit_seen,
  output logic        emit_verify,
  output logic        emit_locked,
  output logic        emit_end,
  output logic        emit_lost,
  output logic        emit_pad,

  output logic        emit_missed,
  output logic        emit_dropped,
  output logic        emit_verify_miss,
  output logic        emit_fail_limit,

  output logic [1:0]  status_markers,
  output logic [3:0]  status_misses,
  output logic [6:0]  status_failures
);

  typedef enum logic [1:0] {
    HUNT   = 2'd0,
    VERIFY = 2'd1,
    LOCKED = 2'd2
  } lock_mode_t;

  localparam int LAST_BEAT = CW_BEATS - 1;
  localparam int QUEUE_DEPTH = LOCK_RESULT_LAG;
  localparam int INDEX_BITS = $clog2(LOCK_RESULT_LAG + 1);
  localparam int MARKER_COUNT_BITS = $clog2(LOCK_VERIFY_MARKERS + 1);
  localparam int FAIL_BITS = $clog2(LOCK_FAIL_LIMIT + 1);
  localparam int MISS_BITS = $clog2(LOCK_LOSS_MISSES + 1);
  localparam int QUEUE_BITS = $clog2(QUEUE_DEPTH + 1);
  localparam int OWED_BITS = $clog2(4 * LOCK_RESULT_LAG + 1);

  // Cycles from holding a codeword start until its marker errors arrive
  // from the aligner: emit register, two shift stages and the error count.
  localparam int SETTLE = 4;

  lock_mode_t mode;
  logic [6:0] beat;
  logic [INDEX_BITS-1:0]        codeword_index;
  logic [MARKER_COUNT_BITS-1:0] marker_count;
  logic [FAIL_BITS-1:0]         fail_count;
  logic [MISS_BITS-1:0]         miss_count;
  logic                         decoded;
  logic                         cut_short;
  logic [2:0] settle;
  logic       settled;

  // Decision flags, kept with the counters they summarize
  logic results_due;
  logic fail_edge;
  logic miss_ends;

  // Decoder results
  logic                   result_arrived;
  logic                   result_failed;
  logic [QUEUE_DEPTH-1:0] queue;
  logic [QUEUE_BITS-1:0]  queue_count;
  logic                   queue_any;
  logic                   skip_empty;
  logic [OWED_BITS-1:0]   pending;
  logic [OWED_BITS-1:0]   skip;

  always_ff @(posedge clk) begin
    if (rst) begin
      result_arrived <= 1'b0;
    end else begin
      result_arrived <= result_valid;
    end
    result_failed <= result_fail;
  end

  // Codeword start decisions
  logic at_start;
  logic pad_stop;
  logic holding;
  logic ready;
  logic step;
  logic hunt_step;
  logic check;
  logic seen;
  logic [FAIL_BITS-1:0] fail_next;
  logic decoded_next;
  logic [MARKER_COUNT_BITS-1:0] marker_count_next;
  logic fail_lose;
  logic lose;
  logic restart;
  logic start_hunt;
  logic start_rehunt;
  logic session_end;
  logic pad_end;
  logic hunt_done;

  assign pad_stop = draining && !beat_real;
  assign holding = found_valid && at_start && !pad_stop;
  assign ready = settled && (!results_due || queue_any);

  // A late decoder result holds the lock here too, so the decision at every
  // codeword start follows the algorithm exactly.
  assign advance = !(holding && !ready);

  // A start is only settled while it is held, and a flush has ended the session
  // before flush_done, so the check needs neither found_valid nor flush_done.
  assign step = found_valid && advance && !flush_done;
  assign check = settled && !pad_stop && (!results_due || queue_any);
  assign seen = marker_errors <= 4'(LOCK_MARKER_TOLERANCE);
  assign fail_next = !results_due ? fail_count : (queue[0] ? fail_count + 1'b1 : '0);
  assign decoded_next = decoded || (results_due && !queue[0]);
  assign marker_count_next = (marker_count == MARKER_COUNT_BITS'(LOCK_VERIFY_MARKERS))
                             ? marker_count : marker_count + 1'b1;

  // Both counts stay below their limits inside a session, so reaching a limit
  // is one more failure or miss from the flagged value.
  assign fail_lose = results_due && queue[0] && fail_edge;
  assign lose = fail_lose || (!seen && miss_ends);
  assign restart = check && lose;

  // A hunt never holds its beat, because at_start stays low in HUNT, so a hunt
  // start reads neither advance nor the hold state behind it.
  assign hunt_step = found_valid && mode == HUNT && !flush_done;
  assign hunt_done = hunt_step && draining && found_all_pad;
  assign start_hunt = hunt_step && !hunt_done && hunt_any;

  assign pad_end = found_valid && at_start && pad_stop;
  assign session_end = pad_end || restart;
  assign start_rehunt = restart && rehunt_any;

  always_ff @(posedge clk) begin
    if (rst || !holding || step) begin
      settle <= '0;
      settled <= 1'b0;
    end else if (settle != 3'(SETTLE)) begin
      settle <= settle + 3'd1;
      settled <= settle == 3'(SETTLE - 1);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      mode <= HUNT;
      beat <= '0;
      codeword_index <= '0;
      marker_count <= '0;
      fail_count <= '0;
      miss_count <= '0;
      decoded <= 1'b0;
      cut_short <= 1'b0;
      offset <= '0;
      at_start <= 1'b0;
      flush_done <= 1'b0;
      results_due <= 1'b0;
      fail_edge <= 1'b0;
      miss_ends <= 1'b0;
    end else begin
      flush_done <= pad_end || hunt_done;

      if (start_hunt || start_rehunt) begin
        mode <= VERIFY;
        beat <= 7'd1;
        codeword_index <= INDEX_BITS'(1);
        marker_count <= MARKER_COUNT_BITS'(1);
        fail_count <= '0;
        miss_count <= '0;
        decoded <= 1'b0;
        cut_short <= 1'b0;
        offset <= start_hunt ? hunt_offset : rehunt_offset;
        at_start <= 1'b0;
        results_due <= LOCK_RESULT_LAG == 1;
        fail_edge <= LOCK_FAIL_LIMIT == 1;
        miss_ends <= 1'b1;
      end else if (session_end) begin
        mode <= HUNT;
        beat <= '0;
        cut_short <= 1'b0;
        at_start <= 1'b0;

        // The counts that ended the session stay readable until the next one.
        if (restart) begin
          fail_count <= fail_next;
          if (mode == LOCKED && !fail_lose) miss_count <= miss_count + 1'b1;
        end
      end else if (step && mode != HUNT) begin
        beat <= (beat == 7'(LAST_BEAT)) ? 7'd0 : beat + 7'd1;
        at_start <= beat == 7'(LAST_BEAT);
        if (pad_stop) cut_short <= 1'b1;
        if (at_start) begin
          if (!results_due) begin
            codeword_index <= codeword_index + 1'b1;
            results_due <= codeword_index + 1'b1 == INDEX_BITS'(LOCK_RESULT_LAG);
          end
          fail_count <= fail_next;
          fail_edge <= fail_next == FAIL_BITS'(LOCK_FAIL_LIMIT - 1);
          decoded <= decoded_next;
          if (mode == VERIFY) begin
            marker_count <= marker_count_next;
            if (marker_count_next >= MARKER_COUNT_BITS'(LOCK_VERIFY_MARKERS) && decoded_next) begin
              mode <= LOCKED;
              miss_ends <= LOCK_LOSS_MISSES == 1;
            end
          end else begin
            miss_count <= seen ? '0 : miss_count + 1'b1;
            miss_ends <= seen ? LOCK_LOSS_MISSES == 1
                              : miss_count + 1'b1 == MISS_BITS'(LOCK_LOSS_MISSES - 1);
          end
        end
      end
    end
  end

  // Result queue
  // Results of an ended session are skipped. We count this session's codewords
  // still in the decoder as pending and those of older sessions as skip. A codeword
  // cut short by a flush never gets a result, so it leaves pending without a skip.
  // An arrival is either kept or skipped, so at a session end the sum needs no
  // test of skip. The queue and skip also keep flags of being empty.
  logic pop;
  logic arrival_skipped;
  logic arrival_kept;
  logic [OWED_BITS-1:0] skip_next;
  logic codeword_sent;

  assign pop = check && results_due;
  assign arrival_skipped = result_arrived && !skip_empty;
  assign arrival_kept = result_arrived && skip_empty;
  assign codeword_sent = start_hunt || (check && !lose);
  assign skip_next = session_end ? skip + pending - OWED_BITS'(result_arrived) - OWED_BITS'(cut_short)
                                 : skip - OWED_BITS'(arrival_skipped);

  always_ff @(posedge clk) begin
    if (rst) begin
      skip <= '0;
      skip_empty <= 1'b1;
    end else begin
      skip <= skip_next;
      skip_empty <= skip_next == '0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue <= '0;
      queue_count <= '0;
      queue_any <= 1'b0;
      pending <= '0;
    end else if (session_end) begin
      queue <= '0;
      queue_count <= '0;
      queue_any <= 1'b0;
      pending <= OWED_BITS'(start_rehunt);
    end else begin
      pending <= pending - OWED_BITS'(arrival_kept) + OWED_BITS'(codeword_sent);
      if (arrival_kept && pop) begin
        queue <= (queue >> 1) | (QUEUE_DEPTH'(result_failed) << (queue_count - 1'b1));
      end else if (arrival_kept) begin
        queue <= queue | (QUEUE_DEPTH'(result_failed) << queue_count);
        queue_count <= queue_count + 1'b1;
        queue_any <= 1'b1;
      end else if (pop) begin
        queue <= queue >> 1;
        queue_count <= queue_count - 1'b1;
        queue_any <= queue_count != QUEUE_BITS'(1);
      end
    end
  end

  // Start time, extended after the aligner
  // The first-beat fields are loaded in every cycle and only matter on an emitted
  // first beat. In HUNT that beat is a hunt start, and at a checked start it is
  // either the codeword itself or, after a loss, a rehunt start.
  logic start_next_pair;
  logic [4:0] start_phase;
  logic [4:0] start_offset;
  logic start_fresh;

  assign start_fresh = mode == HUNT || restart;

  always_comb begin
    if (mode == HUNT) begin
      start_next_pair = hunt_next_pair;
      start_phase = hunt_phase;
      start_offset = hunt_offset;
    end else if (restart) begin
      start_next_pair = rehunt_next_pair;
      start_phase = rehunt_phase;
      start_offset = rehunt_offset;
    end else begin
      start_next_pair = marker_next_pair;
      start_phase = marker_phase;
      start_offset = offset;
    end
  end

  // Beat out
  logic emit_start;
  logic emit_check;
  logic emit_continue;

  assign emit_start = start_hunt || start_rehunt;
  assign emit_check = check && !lose;
  assign emit_continue = step && mode != HUNT && !at_start;

  always_ff @(posedge clk) begin
    if (rst) begin
      emit_valid <= 1'b0;
      emit_verify <= 1'b0;
      emit_locked <= 1'b0;
      emit_end <= 1'b0;
      emit_lost <= 1'b0;
      emit_missed <= 1'b0;
      emit_dropped <= 1'b0;
      emit_verify_miss <= 1'b0;
      emit_fail_limit <= 1'b0;
    end else begin
      emit_valid <= emit_start || emit_check || emit_continue;
      emit_verify <= emit_start;
      emit_locked <= emit_check && mode == VERIFY
                     && marker_count_next >= MARKER_COUNT_BITS'(LOCK_VERIFY_MARKERS) && decoded_next;
      emit_end <= session_end;
      emit_lost <= restart && mode == LOCKED;
      emit_missed <= check && !seen;
      emit_dropped <= restart;
      emit_verify_miss <= check && !fail_lose && !seen && mode == VERIFY;
      emit_fail_limit <= check && fail_lose;
    end
  end

  always_ff @(posedge clk) begin
    emit_window <= found_window;
    emit_pad <= pad_stop;
    emit_first <= mode == HUNT || at_start;
    emit_beat <= (mode == HUNT || at_start) ? 7'd0 : beat;
    emit_offset <= start_offset;
    emit_time_high <= found_time_high;
    emit_borrow <= start_next_pair ? found_borrow_next : found_borrow;
    emit_sample <= start_next_pair ? found_sample_next : found_sample;
    emit_phase <= start_phase;
    emit_errors <= start_fresh ? 4'd0 : marker_errors;
    emit_seen <= start_fresh || seen;
  end

  assign status_markers = 2'(marker_count);
  assign status_misses = 4'(miss_count);
  assign status_failures = 7'(fail_count);

`ifndef SYNTHESIS
  int unsigned held;

  always_ff @(posedge clk) begin
    if (rst || advance) held <= 0;
    else held <= held + 1;
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      if (result_arrived && skip == '0 && pending == '0) begin
        $error("lock_control: decoder result with no codeword outstanding");
      end
      if (arrival_kept && !pop && queue_count == QUEUE_BITS'(QUEUE_DEPTH)) begin
        $error("lock_control: result queue overflow");
      end
      if (&pending || &skip) begin
        $error("lock_control: result bookkeeping overflow");
      end
      if (held >= 32) begin
        $error("lock_control: held at a codeword start for %0d cycles", held);
      end
      if (settled && !(found_valid && at_start) || flush_done && at_start || mode == HUNT && at_start) begin
        $error("lock_control: codeword start held without its beat, during a flush or in HUNT");
      end
      if (skip_empty != (skip == '0) || queue_any != (queue_count != '0) || settled != (settle == 3'(SETTLE))) begin
        $error("lock_control: empty or settled flag out of step with its count");
      end
      if (mode != HUNT && (results_due != (codeword_index == INDEX_BITS'(LOCK_RESULT_LAG))
                           || fail_edge != (fail_count == FAIL_BITS'(LOCK_FAIL_LIMIT - 1))
                           || miss_ends != (mode == VERIFY || miss_count == MISS_BITS'(LOCK_LOSS_MISSES - 1)))) begin
        $error("lock_control: decision flag out of step with its count");
      end
    end
  end
`endif

endmodule
