// slice_align against the model's reference receiver, one line scenario after another
module tb_slice_align;
  import pcs_pkg::*;

  localparam int REPORT_LIMIT = 30;
  localparam int MAX_PAIRS = 1 << 20;
  localparam int PAIR_DECISIONS = 32;
  localparam int DRAIN_CYCLES = 2000;
  localparam int RESULT_LAG_LIMIT = 355;
  localparam int DECODER_LAG = 262;
  localparam longint unsigned TIME_ORIGIN = 64'h0000_0123_FFFF_FE00;
  localparam int EVENT_ORDER [3] = '{2, 0, 1};

  // lock_state trails the beats by a few pipeline stages, so it is compared a few beats into each codeword.
  localparam int STATE_BEAT = 8;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5 clk = !clk;

  logic                 dec_valid = 1'b0;
  logic                 dec_ready;
  logic [63:0]          dec_data = '0;
  logic [7:0]           dec_time = '0;
  logic                 dec_restart = 1'b0;
  logic [63:0]          timebase = TIME_ORIGIN;
  logic                 rx_active = 1'b1;
  logic                 result_valid = 1'b0;
  logic                 result_fail = 1'b0;
  logic                 beat_valid;
  logic                 beat_first;
  logic [BEAT_BITS-1:0] beat_data;
  logic [11:0]          beat_unused;
  logic [63:0]          cw_time;
  logic [4:0]           cw_phase;
  logic [3:0]           cw_marker_errors;
  logic [3:0]           cw_marker_first_error;
  logic                 line_valid;
  logic [10:0]          line_first_unused;
  logic [PARTS-1:0]     line_unused_parts;
  logic [1:0]           lock_state;
  logic [2:0]           lock_event;
  logic [63:0]          lock_lost_time;
  logic [11:0]          lock_lost_phase;
  logic                 lock_lost_cause;
  logic [1:0]           lock_lost_source;
  logic                 lock_dropped;
  logic                 lock_missed;
  logic                 lock_verify_miss;
  logic                 lock_fail_limit;
  logic [1:0]           status_markers;
  logic [3:0]           status_misses;
  logic [6:0]           status_failures;

  slice_align dut (
    .clk,
    .rst,
    .dec_valid,
    .dec_ready,
    .dec_data,
    .dec_time,
    .dec_restart,
    .timebase,
    .rx_active,
    .result_valid,
    .result_fail,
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
    .line_unused_parts,
    .lock_state,
    .lock_event,
    .lock_lost_time,
    .lock_lost_phase,
    .lock_lost_cause,
    .lock_lost_source,
    .lock_dropped,
    .lock_missed,
    .lock_verify_miss,
    .lock_fail_limit,
    .status_markers,
    .status_misses,
    .status_failures
  );

  // Results
  int    passed = 0;
  int    failed = 0;
  string scenario = "";

  function automatic void check(input bit good, input string what);
    if (good) begin
      passed++;
    end else begin
      failed++;
      if (failed <= REPORT_LIMIT) $display("FAIL %s: %s", scenario, what);
    end
  endfunction

  function automatic void finish();
    $display("slice_align: %0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "slice_align: failures");
    $finish;
  endfunction

  // Scenario vectors
  logic [63:0] pairs [MAX_PAIRS];
  int          pair_count;
  int          ppm;
  int          stall_rate;
  int          lag_mode;
  bit          first_restart;
  int unsigned noise;

  int          restart_pair[$];
  int          restart_quiet[$];
  bit          restart_reset[$];

  int                   cw_position[$];
  bit                   cw_fail[$];
  int                   cw_marker[$];
  int                   cw_first_unused[$];
  logic [PARTS-1:0]     cw_parts[$];
  int                   cw_state[$];
  logic [BEAT_BITS-1:0] cw_beats[$];
  logic [11:0]          cw_unused[$];
  int                   cw_markers[$];
  int                   cw_misses[$];
  int                   cw_failures[$];

  // Pulses: kind 0 verify, 1 locked, 2 lost, tagged with the model codeword they come at.
  // A loss also has its cause (0 marker misses, 1 failure limit) and stamp source.
  int      pulse_kind[$];
  int      pulse_tag[$];
  longint  pulse_stamp[$];
  int      pulse_cause[$];
  int      pulse_source[$];
  int      final_state;

  // Lock-rule counts over the scenario: codewords dropped, markers missed, VERIFY to HUNT
  // on a miss, returns on the failure limit
  localparam int RULE_COUNTS = 4;
  localparam string RULE_NAMES [RULE_COUNTS] = '{"dropped", "missed", "verify miss", "failure limit"};
  int      rule_expected [RULE_COUNTS];
  int      rule_seen [RULE_COUNTS];

  function automatic int unsigned next_noise();
    noise ^= noise << 13;
    noise ^= noise >> 17;
    noise ^= noise << 5;
    return noise;
  endfunction

  function automatic bit read_list(input int fd, input string tag, input bit unused);
    string found;
    logic [BEAT_BITS-1:0] value;
    if ($fscanf(fd, " %s", found) != 1 || found != tag) return 1'b0;
    for (int i = 0; i < CW_BEATS; i++) begin
      if ($fscanf(fd, " %h", value) != 1) return 1'b0;
      if (unused) cw_unused.push_back(value[11:0]);
      else cw_beats.push_back(value);
    end
    return 1'b1;
  endfunction

  // Reads one scenario. Returns 0 at the end of the file, -1 on a bad line.
  function automatic int read_scenario(input int fd);
    string tag, kind, name, cause;
    int count, position, fail_flag, marker, first_unused, pair, quiet, reset_flag, restart_first, index, state;
    int source, missed;
    int session_index, markers, misses, failures, decided_state;
    bit session_fails[$];
    logic [PARTS-1:0] parts;
    longint stamp;

    restart_pair.delete();
    restart_quiet.delete();
    restart_reset.delete();
    cw_position.delete();
    cw_fail.delete();
    cw_marker.delete();
    cw_first_unused.delete();
    cw_parts.delete();
    cw_state.delete();
    cw_beats.delete();
    cw_unused.delete();
    cw_markers.delete();
    cw_misses.delete();
    cw_failures.delete();
    pulse_kind.delete();
    pulse_tag.delete();
    pulse_stamp.delete();
    pulse_cause.delete();
    pulse_source.delete();
    foreach (rule_expected[i]) rule_expected[i] = 0;
    state = 0;
    session_index = 0;
    decided_state = 0;
    markers = 0;
    misses = 0;
    failures = 0;

    if ($fscanf(fd, " %s", tag) != 1) return 0;
    if (tag != "S" || $fscanf(fd, " %s %d %d %d %d %d %d", name, count, ppm, stall_rate, lag_mode,
                              restart_first, noise) != 7) begin
      check(1'b0, $sformatf("unparsed vector line, tag '%s' where a scenario should start", tag));
      return -1;
    end
    scenario = name;
    pair_count = count;
    first_restart = restart_first != 0;
    if (count <= 0 || count > MAX_PAIRS) begin
      check(1'b0, $sformatf("scenario of %0d pairs", count));
      return -1;
    end

    forever begin
      if ($fscanf(fd, " %s", tag) != 1) begin
        check(1'b0, "vector file ends inside a scenario");
        return -1;
      end
      if (tag == "E") break;
      if (tag == "G" && $fscanf(fd, " %d %d %d", pair, quiet, reset_flag) == 3) begin
        restart_pair.push_back(pair);
        restart_quiet.push_back(quiet);
        restart_reset.push_back(reset_flag != 0);
      end else if (tag == "C" && $fscanf(fd, " %d %d %d %d %h", position, fail_flag, marker, first_unused, parts) == 5
                   && read_list(fd, "D", 1'b0) && read_list(fd, "U", 1'b1)) begin
        cw_position.push_back(position);
        cw_fail.push_back(fail_flag != 0);
        cw_marker.push_back(marker);
        cw_first_unused.push_back(first_unused);
        cw_parts.push_back(parts);
        cw_state.push_back(state);
        if (marker > LOCK_MARKER_TOLERANCE) rule_expected[1]++;

        // Counts of the LOCK register after the decision at this start
        if (session_index == 0) begin
          markers = 1;
          misses = 0;
          failures = 0;
          session_fails.delete();
        end else begin
          if (session_index >= LOCK_RESULT_LAG) begin
            failures = session_fails[session_index - LOCK_RESULT_LAG] ? failures + 1 : 0;
          end
          if (decided_state == 1) markers = (markers == LOCK_VERIFY_MARKERS) ? markers : markers + 1;
          else misses = (marker <= LOCK_MARKER_TOLERANCE) ? 0 : misses + 1;
        end
        cw_markers.push_back(markers);
        cw_misses.push_back(misses);
        cw_failures.push_back(failures);
        session_fails.push_back(fail_flag != 0);
        decided_state = state;
        session_index++;
      end else if (tag == "L" && $fscanf(fd, " %s %d", kind, index) == 2) begin
        if (kind == "V" || kind == "K") begin
          state = (kind == "V") ? 1 : 2;
          if (kind == "V") session_index = 0;
          pulse_kind.push_back(state - 1);
          pulse_tag.push_back(index);
          pulse_stamp.push_back(-1);
          pulse_cause.push_back(-1);
          pulse_source.push_back(-1);
        end else if (kind == "X" && $fscanf(fd, " %d %s %d %d", stamp, cause, source, missed) == 4
                     && (cause == "M" || cause == "F")) begin
          state = 0;
          pulse_kind.push_back(2);
          pulse_tag.push_back(index);
          pulse_stamp.push_back(stamp);
          pulse_cause.push_back(int'(cause == "F"));
          pulse_source.push_back(source);
          rule_expected[0]++;
          rule_expected[1] += missed;
          if (cause == "F") rule_expected[3]++;
        end else if (kind == "H" && $fscanf(fd, " %s %d", cause, missed) == 2) begin
          state = 0;
          if (cause != "O") rule_expected[0]++;
          rule_expected[1] += missed;
          if (cause == "V") rule_expected[2]++;
          if (cause == "F") rule_expected[3]++;
        end else begin
          check(1'b0, $sformatf("unparsed lock event '%s'", kind));
          return -1;
        end
      end else begin
        check(1'b0, $sformatf("unparsed vector line, tag '%s' after codeword %0d", tag, cw_position.size()));
        return -1;
      end
    end
    final_state = state;
    return 1;
  endfunction

  // Line side: pairs enter a receive FIFO at the line rate and leave on the handshake.
  longint unsigned cycle = 0;
  longint          pair_time [MAX_PAIRS];
  int              pair_at [longint];
  int              fifo[$];
  bit              taken = 1'b0;

  always @(posedge clk) cycle <= cycle + 1;

  // Monitor state
  // RTL codewords are matched to the model's by their start, so one unexpected
  // codeword is reported once and the rest of the scenario is still checked.
  bit      checking = 1'b0;
  bit      trace = $test$plusargs("trace");
  int      next = 0;
  int      current = -1;
  bit      matched = 1'b0;
  bit      open_unmatched = 1'b0;
  longint  unmatched_position;
  longint  unmatched_time;
  int      unmatched_phase;
  bit      in_reset = 1'b0;
  int      beat = 0;
  int      extra = 0;
  int      dropped = 0;
  int      flush_cut = 0;
  int      unexpected = 0;
  int      rtl_pulses = 0;
  longint  result_cycle[$];
  bit      result_value[$];
  longint  result_due;

  function automatic longint position_of(input logic [63:0] time_value, input int phase);
    if (!pair_at.exists(time_value)) return -1;
    return longint'(pair_at[time_value]) * PAIR_DECISIONS + longint'(phase);
  endfunction

  function automatic int result_lag();
    case (lag_mode)
      0: return DECODER_LAG;
      1: return 1 + int'(next_noise() % RESULT_LAG_LIMIT);
      default: return 1 + int'(next_noise() % 4);
    endcase
  endfunction

  // Whole beats of a codeword at this start that lie ahead of a flush, or -1 when no
  // flush falls inside it. The old stream ends where the restart pair begins.
  function automatic int beats_before_flush(input int start);
    foreach (restart_pair[i]) begin
      int flush;
      flush = restart_pair[i] * PAIR_DECISIONS;
      if (!restart_reset[i] && flush > start && flush < start + CW_DECISIONS) begin
        return (flush - start) / BEAT_DECISIONS;
      end
    end
    return -1;
  endfunction

  // A flush must stop a codeword at the last whole beat of the old stream. We allow one
  // beat either way when that is among the first four, because right after a new session
  // the pad check still runs on the old offset. The decoder drops the codeword either way.
  function automatic bit cut_at_flush(input int start, input int beats);
    int whole;
    whole = beats_before_flush(start);
    if (whole < 0 || beats >= CW_BEATS) return 1'b0;
    return beats == whole || (whole <= 3 && beats >= whole - 1 && beats <= whole + 1);
  endfunction

  // A codeword the model does not report is judged when it ends. A reset in the middle
  // of the line or the end of the line may cut it short, and so may a flush.
  localparam int CLOSE_NEXT = 0;
  localparam int CLOSE_RESET = 1;
  localparam int CLOSE_END = 2;

  // Marker decisions in error on the line at a start, and the first of them (15 when none)
  function automatic int line_marker_errors(input int start, output int first);
    int count;
    count = 0;
    first = 15;
    for (int i = 0; i < MARKER_DECISIONS; i++) begin
      int at;
      logic [1:0] code;
      at = start + i;
      code = pairs[20'(at / PAIR_DECISIONS)][2 * (at % PAIR_DECISIONS) +: 2];
      if (code != MARKER_CODES[2*i +: 2]) begin
        if (count == 0) first = i;
        count++;
      end
    end
    return count;
  endfunction

  // The slice checks the marker of a codeword that a cut or the end of the line makes
  // short, where the model stops before that start. A miss there counts all the same.
  function automatic void count_cut_marker();
    int first;
    if (line_marker_errors(int'(unmatched_position), first) > LOCK_MARKER_TOLERANCE) rule_expected[1]++;
  endfunction

  function automatic void close_codeword(input int reason);
    if (current >= 0) begin
      check(beat == CW_BEATS, $sformatf("codeword %0d: %0d beats", current, beat));
    end else if (open_unmatched) begin
      if (reason == CLOSE_RESET && beat < CW_BEATS) begin
        dropped++;
        count_cut_marker();
      end else if (reason == CLOSE_NEXT && cut_at_flush(int'(unmatched_position), beat)) begin
        flush_cut++;
        count_cut_marker();
      end else if (reason == CLOSE_END && (next == cw_position.size() || beat < CW_BEATS)) begin
        extra++;
        count_cut_marker();
      end else begin
        check(1'b0, $sformatf("codeword at %0d (cw_time %0d phase %0d, %0d beats, %0d before a flush) that the model does not report, its next is %0d at %0d",
                              unmatched_position, unmatched_time, unmatched_phase, beat,
                              beats_before_flush(int'(unmatched_position)), next,
                              next < cw_position.size() ? cw_position[next] : -1));
        unexpected++;
      end
    end
    current = -1;
    open_unmatched = 1'b0;
  endfunction

  function automatic void start_codeword();
    longint position;
    int found;
    int line_errors;
    int line_first;
    position = position_of(cw_time, int'(cw_phase));
    close_codeword(CLOSE_NEXT);

    found = -1;
    for (int j = next; j < cw_position.size(); j++) begin
      if (longint'(cw_position[j]) == position) begin
        found = j;
        break;
      end
    end
    if (trace) $display("%s: codeword at cycle %0d, cw_time %0d phase %0d, start %0d, model codeword %0d",
                        scenario, cycle, cw_time - TIME_ORIGIN, cw_phase, position, found);
    if (found > next) begin
      check(1'b0, $sformatf("model codewords %0d to %0d (from %0d) never came out", next, found - 1, cw_position[next]));
    end

    current = found;
    matched = found >= 0;
    open_unmatched = found < 0;
    unmatched_position = position;
    unmatched_time = cw_time - TIME_ORIGIN;
    unmatched_phase = int'(cw_phase);
    beat = 0;
    if (found >= 0) begin
      next = found + 1;
      check(cw_marker_errors == 4'(cw_marker[found]),
            $sformatf("codeword %0d: cw_marker_errors %0d, model %0d", found, cw_marker_errors, cw_marker[found]));
      // The first marker error is not in the vectors, so we take it from the line at the
      // model's start, where the count must agree with the model too.
      line_errors = line_marker_errors(cw_position[found], line_first);
      check(line_errors == cw_marker[found] && cw_marker_first_error == 4'(line_first),
            $sformatf("codeword %0d: cw_marker_first_error %0d, line %0d (%0d in error, model %0d)", found,
                      cw_marker_first_error, line_first, line_errors, cw_marker[found]));
    end
    result_due = longint'(cycle) + longint'(result_lag());
  endfunction

  int      taken_run = 0;
  int      longest_run = 0;
  int      deepest = 0;

  always @(posedge clk) begin
    taken <= !rst && dec_valid && dec_ready;
    if (!rst && dec_valid && dec_ready) begin
      taken_run++;
      if (taken_run > longest_run) longest_run = taken_run;
    end else begin
      taken_run = 0;
    end
    if (fifo.size() > deepest) deepest = fifo.size();

    // A reset inside a scenario drops the codeword in flight and the results still owed.
    if (checking && rst && !in_reset) begin
      close_codeword(CLOSE_RESET);
      result_cycle.delete();
      result_value.delete();
    end
    in_reset <= rst;

    if (checking && !rst) begin
      // Lock events, a loss ahead of a verify in the same cycle
      foreach (EVENT_ORDER[i]) begin
        int kind;
        kind = EVENT_ORDER[i];
        if (lock_event[kind]) begin
          int tag;
          longint stamp;
          // Events are tagged with the index of the model codeword they come at. A
          // session whose first codeword the model never reports still counts at its next.
          if (kind != 2) tag = matched ? current : next;
          else tag = (lock_event[0] && matched) ? next - 1 : next;
          stamp = -1;
          if (kind == 2) begin
            stamp = position_of(lock_lost_time, 0);
            if (stamp >= 0) stamp += longint'(lock_lost_phase);
          end
          if (rtl_pulses < pulse_kind.size()) begin
            check(kind == pulse_kind[rtl_pulses] && tag == pulse_tag[rtl_pulses] && stamp == pulse_stamp[rtl_pulses],
                  $sformatf("lock event %0d: kind %0d at codeword %0d stamp %0d, model kind %0d at %0d stamp %0d",
                            rtl_pulses, kind, tag, stamp, pulse_kind[rtl_pulses], pulse_tag[rtl_pulses],
                            pulse_stamp[rtl_pulses]));
            if (kind == 2 && pulse_kind[rtl_pulses] == 2) begin
              check(int'(lock_lost_cause) == pulse_cause[rtl_pulses]
                    && int'(lock_lost_source) == pulse_source[rtl_pulses],
                    $sformatf("lock event %0d: cause %0d source %0d, model %0d %0d", rtl_pulses, lock_lost_cause,
                              lock_lost_source, pulse_cause[rtl_pulses], pulse_source[rtl_pulses]));
            end
          end else if (next < cw_position.size()) begin
            check(1'b0, $sformatf("lock event kind %0d at codeword %0d that the model does not have", kind, tag));
          end
          rtl_pulses++;
        end
      end

      // Lock-rule pulses, counted over the scenario
      rule_seen[0] += int'(lock_dropped);
      rule_seen[1] += int'(lock_missed);
      rule_seen[2] += int'(lock_verify_miss);
      rule_seen[3] += int'(lock_fail_limit);
      check(!lock_event[2] || lock_dropped, "lock loss without a dropped codeword");
      check(!lock_event[2] || lock_fail_limit == lock_lost_cause, "lock loss cause differs from the limit pulse");

      if (beat_valid) begin
        if (beat_first) start_codeword();
        if (current >= 0 && beat < CW_BEATS) begin
          int at;
          at = current * CW_BEATS + beat;
          if (beat == STATE_BEAT) begin
            check(lock_state == 2'(cw_state[current]),
                  $sformatf("codeword %0d: lock_state %0d, model %0d", current, lock_state, cw_state[current]));
            check(int'(status_markers) == cw_markers[current] && int'(status_misses) == cw_misses[current]
                  && int'(status_failures) == cw_failures[current],
                  $sformatf("codeword %0d: markers %0d misses %0d failures %0d, model %0d %0d %0d", current,
                            status_markers, status_misses, status_failures, cw_markers[current],
                            cw_misses[current], cw_failures[current]));
          end
          check(beat_data == cw_beats[at] && beat_unused == cw_unused[at],
                $sformatf("codeword %0d beat %0d: data %09h unused %03h, model %09h %03h", current, beat,
                          beat_data, beat_unused, cw_beats[at], cw_unused[at]));
          if (beat == CW_BEATS - 1) begin
            check(line_valid && line_first_unused == 11'(cw_first_unused[current])
                  && line_unused_parts == cw_parts[current],
                  $sformatf("codeword %0d: line_valid %0d first unused %0d parts %06h, model %0d %06h", current,
                            line_valid, line_first_unused, line_unused_parts, cw_first_unused[current],
                            cw_parts[current]));
          end else begin
            check(!line_valid, $sformatf("codeword %0d: line_valid on beat %0d", current, beat));
          end
        end else if (current >= 0) begin
          check(1'b0, $sformatf("codeword %0d: beat %0d", current, beat));
        end else if (!beat_first && !matched && next == 0 && extra == 0 && unexpected == 0) begin
          check(1'b0, "beat before the first beat_first");
        end

        // The decoder answers only a codeword that reaches its 90th beat.
        if (beat == CW_BEATS - 1 && (current >= 0 || open_unmatched)) begin
          result_cycle.push_back(result_due > longint'(cycle) ? result_due : longint'(cycle) + 1);
          result_value.push_back(current >= 0 ? cw_fail[current] : 1'b1);
        end
        beat++;
      end else if (line_valid) begin
        check(1'b0, "line_valid without a beat");
      end
    end
  end

  // Drivers, on the falling edge
  longint unsigned credit;
  longint unsigned rate;
  int              written;
  int              stall_left;
  int              quiet_left;
  int              settle_left;
  int              next_restart;
  bit              restart_flag [MAX_PAIRS];

  task automatic drive_cycle();
    timebase = TIME_ORIGIN + 64'(cycle);

    // Decoder results
    result_valid = 1'b0;
    if (result_cycle.size() != 0 && result_cycle[0] <= longint'(cycle)) begin
      result_valid = 1'b1;
      result_fail = result_value.pop_front();
      void'(result_cycle.pop_front());
    end

    // Handshake of the edge just past
    if (taken) void'(fifo.pop_front());

    // The line writes pairs up to the next cut. A restart with a quiet time and a core
    // reset wait there until the old stream has been read, then rx_active drops or rst
    // rises for that time, and the next pair is offered as it ends.
    if (quiet_left > 0) begin
      quiet_left--;
      if (quiet_left == 0) begin
        rx_active = 1'b1;
        rst = 1'b0;
        credit = 64'd1 << 32;
      end
    end else if (settle_left > 0) begin
      settle_left--;
      if (settle_left == 0) begin
        quiet_left = restart_quiet[next_restart - 1];
        rst = 1'b1;
      end
    end else if (next_restart < restart_pair.size() && written == restart_pair[next_restart]) begin
      if (!restart_reset[next_restart] && restart_quiet[next_restart] == 0) begin
        next_restart++;
      end else if (fifo.size() == 0 && !taken) begin
        if (restart_reset[next_restart]) begin
          settle_left = 1 + int'(next_noise() % 8);
        end else begin
          quiet_left = restart_quiet[next_restart];
          rx_active = 1'b0;
        end
        next_restart++;
      end
    end
    if (quiet_left == 0 && settle_left == 0) begin
      credit += rate;
      if (credit >= 64'd1 << 32 && written < pair_count
          && !(next_restart < restart_pair.size() && written == restart_pair[next_restart]
               && (restart_reset[next_restart] || restart_quiet[next_restart] != 0))) begin
        credit -= 64'd1 << 32;
        pair_time[written] = longint'(timebase);
        pair_at[timebase] = written;
        fifo.push_back(written);
        written++;
      end
    end

    // Stalls toward the slice
    if (stall_left > 0) begin
      stall_left--;
    end else if (next_noise() % 1000 < stall_rate) begin
      stall_left = 1 + int'(next_noise() % 16);
    end

    dec_valid = rx_active && stall_left == 0 && fifo.size() != 0;
    if (fifo.size() != 0) begin
      dec_data = pairs[fifo[0]];
      dec_time = 8'(pair_time[fifo[0]]);
      dec_restart = restart_flag[fifo[0]];
    end
  endtask

  task automatic run_scenario();
    longint unsigned limit;
    pair_at.delete();
    fifo.delete();
    result_cycle.delete();
    result_value.delete();
    for (int i = 0; i < pair_count; i++) restart_flag[i] = 1'b0;
    foreach (restart_pair[i]) restart_flag[restart_pair[i]] = 1'b1;
    if (first_restart) restart_flag[0] = 1'b1;
    rate = 64'(longint'(0.625 * (1.0 + real'(ppm) * 1.0e-6) * 4294967296.0));
    credit = 64'd1 << 32;
    credit -= rate;
    written = 0;
    stall_left = 0;
    quiet_left = 0;
    settle_left = 0;
    next_restart = 0;
    next = 0;
    current = -1;
    matched = 1'b0;
    open_unmatched = 1'b0;
    beat = 0;
    extra = 0;
    dropped = 0;
    flush_cut = 0;
    unexpected = 0;
    rtl_pulses = 0;
    foreach (rule_seen[i]) rule_seen[i] = 0;
    longest_run = 0;
    deepest = 0;
    limit = cycle + 64'(pair_count) * 3 + 64'(DRAIN_CYCLES) * 2;

    // The first pair is offered in the first cycle after reset.
    checking = 1'b1;
    rst = 1'b0;
    while (written < pair_count || fifo.size() != 0) begin
      drive_cycle();
      @(negedge clk);
      if (cycle > limit) begin
        check(1'b0, $sformatf("time-out with %0d of %0d pairs written and %0d queued", written, pair_count,
                              fifo.size()));
        break;
      end
    end
    repeat (DRAIN_CYCLES) begin
      drive_cycle();
      @(negedge clk);
    end

    close_codeword(CLOSE_END);
    check(next == cw_position.size(), $sformatf("%0d of %0d codewords came out", next, cw_position.size()));
    check(extra <= 1, $sformatf("%0d codewords beyond the model's at the end of the line", extra));
    check(rtl_pulses >= pulse_kind.size(), $sformatf("%0d of %0d lock events came out", rtl_pulses,
                                                    pulse_kind.size()));
    if (final_state == 0) check(lock_state == 2'd0, "lock_state not HUNT after the model's last loss");
    foreach (rule_seen[i]) begin
      check(rule_seen[i] == rule_expected[i], $sformatf("%0d pulses of %s, model %0d", rule_seen[i], RULE_NAMES[i],
                                                        rule_expected[i]));
    end
    $display("%s: %0d pairs, %0d of %0d codewords, %0d unexpected, %0d cut by reset, %0d cut by flush, %0d lock events, pairs taken %0d cycles in a row at most, %0d queued at most",
             scenario, pair_count, next, cw_position.size(), unexpected, dropped, flush_cut, rtl_pulses, longest_run,
             deepest);
    $display("%s: lock rules %0d dropped, %0d missed, %0d verify misses, %0d failure limits", scenario, rule_seen[0],
             rule_seen[1], rule_seen[2], rule_seen[3]);

    // Core reset between scenarios
    checking = 1'b0;
    dec_valid = 1'b0;
    result_valid = 1'b0;
    rst = 1'b1;
    repeat (3) @(negedge clk);
    check(lock_state == 2'd0 && !beat_valid, "lock_state or beat_valid held through reset");
  endtask

  initial begin
    string path;
    int fd;
    int status;
    if (!$value$plusargs("vectors=%s", path)) path = "align.vec";
    fd = $fopen(path, "r");
    if (fd == 0) begin
      check(1'b0, $sformatf("cannot open vector file %s", path));
      finish();
    end

    repeat (4) @(negedge clk);
    forever begin
      status = read_scenario(fd);
      if (status <= 0) break;
      begin
        int loaded;
        string hex_path;
        hex_path = {scenario, ".hex"};
        loaded = $fopen(hex_path, "r");
        if (loaded == 0) begin
          check(1'b0, $sformatf("cannot open %s", hex_path));
          break;
        end
        $fclose(loaded);
        $readmemh(hex_path, pairs, 0, pair_count - 1);
      end
      run_scenario();
    end
    $fclose(fd);
    finish();
  end

endmodule
