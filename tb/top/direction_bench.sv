// Line driver and result checker of one receive direction
module direction_bench
  import tb_pkg::*;
#(
  parameter int DIRECTION = 0
) (
  output logic         rx_clock,
  output logic [7:0]   rx_data,

  input  logic         clk,
  input  logic         rst,
  input  logic [63:0]  timebase,

  input  logic         rx_reset,
  input  logic         dec_valid,
  input  logic         dec_ready,
  input  logic         dec_restart,

  input  logic         rs_in_valid,
  input  logic         rs_in_first,
  input  logic         rs_out_valid,
  input  logic         rs_out_first,
  input  logic         rs_out_last,
  input  logic [35:0]  rs_out_data,

  input  logic         result_valid,
  input  logic         result_fail,
  input  logic [4:0]   result_count,
  input  logic [8:0]   result_first,
  input  logic [23:0]  result_parts,
  input  logic [3:0]   result_marker_errors,
  input  logic [10:0]  result_first_unused,
  input  logic         result_coarse,
  input  logic [3:0]   result_offset,
  input  logic [63:0]  result_stamp,

  input  logic         frame_valid,
  input  logic [10:0]  frame_length,
  input  logic [5:0]   frame_status,
  input  logic [5:0]   frame_block,

  input  logic         spoiled_valid,
  input  logic [7:0]   spoiled_number,
  input  logic         spoiled_fail,
  input  logic [5:0]   spoiled_count,

  input  logic         oversize_valid,
  input  logic [7:0]   oversize_codeword,
  input  logic [5:0]   oversize_block,
  input  logic         oversize_spoiled,
  input  logic [63:0]  oversize_stamp,

  input  logic         snapshot_taken,
  input  logic         indicator_sample,

  input  logic         oam_valid,
  input  logic [7:0]   oam_indicator,
  input  logic         oam_fragment_valid,
  input  logic         oam_fragment_first,
  input  logic         oam_fragment_last,
  input  logic [3:0]   oam_sequence,
  input  logic [47:0]  oam_payload,

  input  logic         message_valid,
  input  logic [7:0]   message_type,
  input  logic [7:0]   message_length,
  input  logic [1:0]   message_status,
  input  logic [479:0] message_body,

  input  logic [1:0]   lock_state,
  input  logic [2:0]   lock_event_early,
  input  logic [2:0]   lock_event,
  input  logic [63:0]  lock_lost_stamp,

  input  logic [3:0]   lock_rules,
  input  logic         triggers_built,
  input  logic         match_fire,
  input  logic         threshold_fire,
  input  logic [16:0]  fire_stamp,
  input  logic         log_built,
  input  logic         log_write,
  input  logic [63:0]  log_word,

  input  logic         finish,
  output int           checks_passed,
  output int           checks_failed,
  output real          offset_min,
  output real          offset_max,
  output int           offset_count,
  output real          event_offset [16],
  output bit  [15:0]   event_found,
  output bit  [15:0]   event_hidden,
  output real          clock_loss_offset,
  output bit           clock_loss_found
);

  /* verilator no_inline_module */

  localparam int MAX_STOPS = 16;
  localparam int MAX_WINDOWS = 32;
  localparam real PART_NS = 48.0;
  // Stamps of one direction may scatter by the timebase synchronizer (a core and a receive
  // cycle, 19.2 ns), the four decisions of a UI and the wander
  localparam real DIRECTION_SPREAD_NS = 25.0;

  string name;
  int    errors_shown;

  initial name = $sformatf("d%0d", DIRECTION);

  // First few messages of each kind are printed, the rest only counted. A direction with lane
  // skews is not compared with the model after its setup, so its mismatches are not printed.
  bit setup_done;

  function automatic void complain(string text);
    if (errors_shown < 40 && (!skewed || !setup_done)) $display("tb_top %s: %s (at %0.1f us)", name, text, $realtime / 1000.0);
    errors_shown++;
  endfunction

  //--------------------------------------------------------------------------------------------
  // Case settings

  real     ppm = 0.0;
  real     drift_ps = 0.0;
  real     drift_period_us = 10.0;
  longint  line_decisions;
  longint  line_uis;
  real     start_ns;
  real     ui_length;
  int      stop_count;
  longint  stop_ui [MAX_STOPS];
  real     stop_ns [MAX_STOPS];
  int      gate_count;
  real     gate_from [MAX_STOPS];
  real     gate_to [MAX_STOPS];
  bit      setup_error;
  bit      want_log;
  real     lane_skew_ns [8];
  bit      skewed;
  real     jitter_data_ns;
  real     jitter_clock_ns;

  // Outages that may cost codewords, in line time and as ranges of transmit indices
  int      window_count;
  real     window_from_ns [MAX_WINDOWS];
  real     window_to_ns [MAX_WINDOWS];
  real     window_return_ns [MAX_WINDOWS];
  real     window_allow_ns [MAX_WINDOWS];
  bit      window_relock [MAX_WINDOWS];
  string   window_kind [MAX_WINDOWS];
  int      window_tx_from [MAX_WINDOWS];
  int      window_tx_to [MAX_WINDOWS];

  function automatic void add_window(string kind, real from_ns, real to_ns, real allow_ns, bit relock);
    if (window_count == MAX_WINDOWS) begin
      complain("too many outages in the case");
      setup_error = 1;
      return;
    end
    window_kind[window_count] = kind;
    window_from_ns[window_count] = from_ns;
    window_to_ns[window_count] = to_ns;
    window_return_ns[window_count] = to_ns;
    window_allow_ns[window_count] = allow_ns;
    window_relock[window_count] = relock;
    window_count++;
  endfunction

  task automatic read_case();
    string path = {case_dir(), "/case.txt"};
    int    fd = $fopen(path, "r");
    string line, key, base;
    string words [12];
    int    count, index;
    real   first, second;

    if (fd == 0) begin
      complain($sformatf("cannot open %s", path));
      setup_error = 1;
      return;
    end
    while ($fgets(line, fd)) begin
      count = split(line, words);
      if (count == 0) continue;
      index = key_direction(words[0], base);
      if (base == "check" && count == 2) begin
        if (words[1] == "log") want_log = 1;
      end else if (base == "trigger_mask" || base == "settings") begin
        want_fires = 1;
      end else if (base == "reset" && count == 4) begin
        void'($sscanf(words[2], "%f", first));
        void'($sscanf(words[3], "%f", second));
        if (words[1] == $sformatf("rx%0d", DIRECTION)) begin
          gate_from[gate_count] = first;
          gate_to[gate_count] = first + second;
          gate_count++;
          add_window(words[1], first, first + second, RELOCK_LIMIT_NS, 1);
        end else if (words[1] == "core") begin
          add_window("core", first, first + second, CORE_RECOVERY_NS, 1);
        end
      end else if (base == "decisions" && count == 2) begin
        void'($sscanf(words[1], "%d", line_decisions));
      end else if (index == DIRECTION) begin
        void'($sscanf(words[1], "%f", first));
        if (base == "ppm") ppm = first;
        else if (base == "drift_ps") drift_ps = first;
        else if (base == "drift_period_us") drift_period_us = first;
        else if (base == "lane_skew_ps" && count == 9) begin
          for (int lane = 0; lane < 8; lane++) begin
            void'($sscanf(words[lane + 1], "%f", lane_skew_ns[lane]));
            lane_skew_ns[lane] *= 1.0e-3;
            if (lane_skew_ns[lane] != 0.0) skewed = 1;
          end
        end
        else if (base == "jitter_ps" && count == 3) begin
          void'($sscanf(words[1], "%f", jitter_data_ns));
          void'($sscanf(words[2], "%f", jitter_clock_ns));
          jitter_data_ns *= 1.0e-3;
          jitter_clock_ns *= 1.0e-3;
        end
        else if (base == "clock_stop" && count == 3 && stop_count < MAX_STOPS) begin
          void'($sscanf(words[1], "%d", stop_ui[stop_count]));
          void'($sscanf(words[2], "%f", stop_ns[stop_count]));
          stop_count++;
        end
      end
    end
    $fclose(fd);
    line_uis = line_decisions / DECISIONS_PER_UI;
    ui_length = ui_ns(ppm);
    start_ns = line_start_ns();
    for (int s = 0; s < stop_count; s++) begin
      real from_ns = ui_time(stop_ui[s]) + ui_length - start_ns;
      add_window("clock stop", from_ns, from_ns + stop_ns[s], RELOCK_LIMIT_NS, 1);
    end
  endtask

  // Time of the data edge of a UI, absolute, UI 0 at the line start
  function automatic real ui_time(longint ui);
    real nominal = ui * ui_length;
    real time_ns = start_ns + nominal;
    for (int s = 0; s < stop_count; s++) if (stop_ui[s] < ui) time_ns += stop_ns[s];
    if (drift_ps != 0.0 && drift_period_us > 0.0)
      time_ns += drift_ps * 1.0e-3 * $sin(2.0 * 3.14159265358979 * nominal / (drift_period_us * 1000.0));
    return time_ns;
  endfunction

  // First UI at or after a line time, drift left out as the model does
  function automatic longint ui_at(real line_ns);
    longint low = 0;
    longint high = line_uis + 1;
    while (low < high) begin
      longint middle = (low + high) / 2;
      if (ui_time(middle) - start_ns < line_ns) low = middle + 1;
      else high = middle;
    end
    return low;
  endfunction

  function automatic bit clock_gated(real time_ns);
    for (int g = 0; g < gate_count; g++)
      if (time_ns >= start_ns + gate_from[g] && time_ns < start_ns + gate_to[g]) return 1;
    return 0;
  endfunction

  //--------------------------------------------------------------------------------------------
  // Expected results

  codeword_t expect_codeword [$];
  int        expect_state [$];
  int        expect_losses [$];
  longint    expect_loss_stamp [$];
  bit        expect_after_outage [$];
  oam_t      expect_oam [$];
  frame_t    expect_frame [$];
  message_t  expect_message [$];
  codeword_t transmitted [$];
  longint    first_start;
  bit        first_start_known;

  function automatic bit decimal(string word, output int value);
    if (!is_number(word)) return 0;
    void'($sscanf(word, "%d", value));
    return 1;
  endfunction

  function automatic bit codeword_fields(string words [12], int offset, output codeword_t record);
    int tx, fail, count, first, marker_errors, first_unused;
    logic [31:0] parts, crc;
    bit ok = decimal(words[offset], tx) && decimal(words[offset + 1], fail) && decimal(words[offset + 2], count)
             && decimal(words[offset + 3], first) && is_hex(words[offset + 4])
             && decimal(words[offset + 5], marker_errors) && decimal(words[offset + 6], first_unused)
             && is_hex(words[offset + 7]);
    void'($sscanf(words[offset + 4], "%h", parts));
    void'($sscanf(words[offset + 7], "%h", crc));
    record.tx = tx;
    record.fail = fail != 0;
    record.count = count;
    record.first = first;
    record.parts = parts[23:0];
    record.marker_errors = marker_errors;
    record.first_unused = first_unused;
    record.data_crc = crc;
    return ok;
  endfunction

  // Log records the model expects, each with its stamp position as a line decision
  typedef struct packed {
    int          tx;
    logic [3:0]  offset;
    bit          fail;
    bit          coarse;
    logic [4:0]  count;
    logic [5:0]  spoiled;
    logic [23:0] parts;
    longint      stamp;
  } log_codeword_t;

  typedef struct packed {
    int          tx;
    logic [34:0] blocks;
    longint      stamp;
  } log_frames_t;

  typedef struct packed {
    int         tx;
    bit         cause;
    logic [1:0] source;
    longint     stamp;
  } log_lock_t;

  typedef struct packed {
    int          tx;
    int          block;
    bit          spoiled;
    longint      stamp;
  } log_oversize_t;

  log_codeword_t expect_log_codeword [$];
  log_frames_t   expect_log_frames [$];
  log_lock_t     expect_log_lock [$];
  log_oversize_t expect_oversize [$];
  int            expect_sample_tx [$];
  int            expect_sample_value [$];
  longint        expect_clock_loss [$];
  real           expect_clock_return [$];
  int            expect_counter [$];
  int            expect_counter_tx [$];

  // OAM match (0) and threshold (1) fires, each with the line decision of its stamp
  typedef struct {
    int     tx;
    longint stamp;
    bit     optional;
  } fire_t;

  fire_t expect_fire [2][$];
  bit    want_fires;

  function automatic bit read_log_record(string words [12], int count);
    int tx, value;
    longint stamp;
    logic [63:0] bits;
    bit ok;
    if (words[1] == "codeword" && count == 10) begin
      log_codeword_t record;
      int fail, coarse, number, spoiled, offset;
      ok = decimal(words[2], tx) && decimal(words[3], fail) && decimal(words[4], coarse)
           && decimal(words[5], number) && decimal(words[6], spoiled) && decimal(words[7], offset)
           && is_hex(words[8]) && is_number(words[9]);
      void'($sscanf(words[8], "%h", bits));
      void'($sscanf(words[9], "%d", stamp));
      record.tx = tx;
      record.fail = fail != 0;
      record.coarse = coarse != 0;
      record.count = 5'(number);
      record.spoiled = 6'(spoiled);
      record.offset = 4'(offset);
      record.parts = bits[23:0];
      record.stamp = stamp;
      expect_log_codeword.push_back(record);
      return ok;
    end
    if (words[1] == "frames" && count == 5) begin
      log_frames_t record;
      ok = decimal(words[2], tx) && is_hex(words[3]) && is_number(words[4]);
      void'($sscanf(words[3], "%h", bits));
      void'($sscanf(words[4], "%d", stamp));
      record.tx = tx;
      record.blocks = bits[34:0];
      record.stamp = stamp;
      expect_log_frames.push_back(record);
      return ok;
    end
    if (words[1] == "oversize" && count == 6) begin
      log_oversize_t record;
      int block, spoiled;
      ok = decimal(words[2], tx) && decimal(words[3], block) && decimal(words[4], spoiled) && is_number(words[5]);
      void'($sscanf(words[5], "%d", stamp));
      record.tx = tx;
      record.block = block;
      record.spoiled = spoiled != 0;
      record.stamp = stamp;
      expect_oversize.push_back(record);
      return ok;
    end
    if (words[1] == "lock" && count == 6) begin
      log_lock_t record;
      int cause, source;
      ok = decimal(words[2], tx) && decimal(words[3], cause) && decimal(words[4], source) && is_number(words[5]);
      void'($sscanf(words[5], "%d", stamp));
      record.tx = tx;
      record.cause = cause != 0;
      record.source = 2'(source);
      record.stamp = stamp;
      expect_log_lock.push_back(record);
      return ok;
    end
    if (words[1] == "clock" && count == 4 && is_number(words[3])) begin
      real at;
      if (words[2] == "loss") begin
        void'($sscanf(words[3], "%d", stamp));
        expect_clock_loss.push_back(stamp);
        return 1;
      end
      if (words[2] == "return") begin
        void'($sscanf(words[3], "%f", at));
        expect_clock_return.push_back(at);
        return 1;
      end
    end
    return 0;
  endfunction

  task automatic read_expect();
    string   path = {case_dir(), $sformatf("/d%0d.expect", DIRECTION)};
    int      fd = $fopen(path, "r");
    string   line;
    string   words [12];
    int      count, state, losses, value;
    longint  loss_stamp;
    bit      ok;
    bit      loss_from_locked;
    bit      outage;

    if (fd == 0) begin
      complain($sformatf("cannot open %s", path));
      setup_error = 1;
      return;
    end
    state = 0;
    losses = 0;
    loss_stamp = -1;
    outage = 0;
    while ($fgets(line, fd)) begin
      count = split(line, words);
      if (count == 0) continue;
      ok = 1;
      if (words[0] == "#") begin
        if (count >= 2 && words[1] == "direction") begin
          ok = decimal(final_word(line), value);
          first_start = value;
          first_start_known = ok;
        end else if (count == 6 && words[1] == "stamp") begin
          ok = decimal(words[5], value);
          if (loss_from_locked) loss_stamp = value;
        end
      end else if (words[0] == "C" && count == 9) begin
        codeword_t record;
        ok = codeword_fields(words, 1, record);
        expect_codeword.push_back(record);
        expect_state.push_back(state);
        expect_losses.push_back(losses);
        expect_loss_stamp.push_back(loss_stamp);
        expect_after_outage.push_back(outage);
        losses = 0;
        loss_stamp = -1;
        outage = 0;
      end else if (words[0] == "X" && count == 9) begin
        codeword_t record;
        ok = codeword_fields(words, 1, record) && record.tx == transmitted.size();
        transmitted.push_back(record);
      end else if (words[0] == "O" && count == 8) begin
        oam_t record;
        int indicator, valid, first, last, position;
        logic [47:0] payload;
        int tx;
        ok = decimal(words[1], tx) && decimal(words[2], indicator) && decimal(words[3], valid)
             && decimal(words[4], first) && decimal(words[5], last) && decimal(words[6], position)
             && is_hex(words[7]);
        record.tx = tx;
        record.indicator = 8'(indicator);
        record.valid = valid != 0;
        record.first = first != 0;
        record.last = last != 0;
        record.fragment_sequence = 4'(position);
        void'($sscanf(words[7], "%h", payload));
        record.payload = payload;
        expect_oam.push_back(record);
      end else if (words[0] == "F" && count == 5) begin
        frame_t record;
        logic [7:0] status;
        int tx, block, length;
        ok = decimal(words[1], tx) && decimal(words[2], block) && decimal(words[3], length) && is_hex(words[4]);
        record.tx = tx;
        record.block = block;
        record.length = length;
        void'($sscanf(words[4], "%h", status));
        record.status = status[5:0];
        expect_frame.push_back(record);
      end else if (words[0] == "M" && count == 6) begin
        message_t record;
        int tx, kind, length;
        logic [479:0] body;
        ok = decimal(words[1], tx) && decimal(words[2], kind) && decimal(words[3], length);
        record.tx = tx;
        record.kind = 8'(kind);
        record.length = 8'(length);
        body = '0;
        record.body_bytes = 0;
        if (words[4] != "-") begin
          ok &= is_hex(words[4]) && words[4].len() % 2 == 0 && words[4].len() <= 120;
          void'($sscanf(words[4], "%h", body));
          record.body_bytes = words[4].len() / 2;
          body = body << (480 - 8 * record.body_bytes);
        end
        record.body = body;
        if (words[5] == "ok") record.status = 2'd0;
        else if (words[5] == "crc") record.status = 2'd1;
        else if (words[5] == "sequence") record.status = 2'd2;
        else ok = 0;
        expect_message.push_back(record);
      end else if (words[0] == "G" && count >= 4) begin
        ok = read_log_record(words, count);
      end else if (words[0] == "I" && count == 3) begin
        int tx;
        ok = decimal(words[1], tx) && decimal(words[2], value);
        expect_sample_tx.push_back(tx);
        expect_sample_value.push_back(value);
      end else if (words[0] == "T" && count == 5) begin
        fire_t record;
        int tx;
        ok = (words[1] == "match" || words[1] == "threshold") && decimal(words[2], tx) && is_number(words[3])
             && (words[4] == "firm" || words[4] == "optional");
        record.tx = tx;
        void'($sscanf(words[3], "%d", record.stamp));
        record.optional = words[4] == "optional";
        expect_fire[words[1] == "threshold"].push_back(record);
      end else if (words[0] == "N" && count == 3) begin
        int counter, tx;
        ok = decimal(words[1], counter) && decimal(words[2], tx);
        expect_counter.push_back(counter);
        expect_counter_tx.push_back(tx);
      end else if (words[0] == "L" && count == 3) begin
        ok = decimal(words[2], value);
        if (words[1] == "verify") state = 1;
        else if (words[1] == "locked") state = 2;
        else if (words[1] == "lost") begin
          losses++;
          loss_from_locked = 1;
          state = 0;
        end else if (words[1] == "hunt" || words[1] == "outage") begin
          if (words[1] == "outage") outage = 1;
          loss_from_locked = 0;
          state = 0;
        end else ok = 0;
      end else begin
        ok = 0;
      end
      if (!ok) begin
        complain($sformatf("unparsed expected line: %s", line.substr(0, line.len() - 2)));
        setup_error = 1;
      end
    end
    $fclose(fd);
    if (!first_start_known) begin
      complain("expected file gives no codeword 0 start");
      setup_error = 1;
    end
    if (expect_oam.size() != expect_codeword.size()) begin
      complain("expected file has not one O record per C record");
      setup_error = 1;
    end
    place_samples();
  endtask

  function automatic int tx_of_decision(longint decision);
    longint offset = decision - first_start;
    return offset >= 0 ? int'(offset / CW_DECISIONS) : int'((offset - CW_DECISIONS + 1) / CW_DECISIONS);
  endfunction

  // Windows in transmit indices, with the codewords still inside the decoder at the cut
  task automatic place_windows();
    for (int w = 0; w < window_count; w++) begin
      longint from_decision = DECISIONS_PER_UI * ui_at(window_from_ns[w]);
      longint to_decision = DECISIONS_PER_UI * ui_at(window_to_ns[w] + window_allow_ns[w]);
      window_tx_from[w] = tx_of_decision(from_decision) - (window_kind[w] == "core" ? 6 : 2);
      window_tx_to[w] = tx_of_decision(to_decision) + 1;
    end
  endtask

  function automatic bit in_window(int tx);
    for (int w = 0; w < window_count; w++) if (tx >= window_tx_from[w] && tx <= window_tx_to[w]) return 1;
    return 0;
  endfunction

  //--------------------------------------------------------------------------------------------
  // Events hitting all directions at once, from events.txt

  int     event_count;
  int     event_slot [16];
  int     event_tx [16];
  int     event_symbol [16];
  bit     event_dead [16];
  longint event_decision [16];

  task automatic read_events();
    string path = {case_dir(), "/events.txt"};
    int    fd = $fopen(path, "r");
    string line;
    string words [12];
    int    count, slot, direction, codeword, symbol;
    if (fd == 0) return;
    while ($fgets(line, fd)) begin
      count = split(line, words);
      if (count == 0 || words[0] == "#") continue;
      if (count != 5 || !(words[0] == "burst" || words[0] == "dead") || !decimal(words[1], slot)
          || !decimal(words[2], direction) || !decimal(words[3], codeword) || !decimal(words[4], symbol)
          || slot < 0 || slot > 7) begin
        complain($sformatf("unparsed event line: %s", line));
        setup_error = 1;
        continue;
      end
      if (direction != DIRECTION || event_count == 8) continue;
      event_slot[event_count] = slot;
      event_tx[event_count] = codeword;
      event_symbol[event_count] = symbol;
      event_dead[event_count] = words[0] == "dead";
      event_decision[event_count] = first_start + longint'(codeword) * CW_DECISIONS + 6 * symbol;
      event_count++;
    end
    $fclose(fd);
  endtask

  //--------------------------------------------------------------------------------------------
  // Line driver

  int  line_file;

  initial begin
    rx_clock = 1'b0;
    rx_data = 8'h00;
    read_case();
    read_expect();
    place_windows();
    read_events();
    line_file = $fopen({case_dir(), $sformatf("/d%0d.line", DIRECTION)}, "rb");
    if (line_file == 0) begin
      complain("cannot open the line file");
      setup_error = 1;
    end
    setup_done = 1;
  end

  // Lane skews delay each lane's data behind the forwarded clock. Every change is scheduled from
  // the UI edge in a process of its own, the clock as well, delayed by the earliest lane's lead and
  // half the jitter so that no delay is negative.
  task automatic lane_after(int lane, logic level, real delay_ns);
    #(delay_ns);
    rx_data[lane] = level;
  endtask

  task automatic clock_after(real delay_ns);
    #(delay_ns);
    rx_clock = !rx_clock;
  endtask

  // Jitter moves every data edge of every lane and every clock edge on its own, by an amount drawn
  // uniformly over the peak-to-peak figure. The generator is our own, so that a case gives the same
  // edges under any simulator seed.
  int unsigned jitter_state = 32'h2545_F491 + 32'(DIRECTION);

  function automatic real jitter_ns(real peak_to_peak_ns);
    if (peak_to_peak_ns == 0.0) return 0.0;
    jitter_state ^= jitter_state << 13;
    jitter_state ^= jitter_state >> 17;
    jitter_state ^= jitter_state << 5;
    return peak_to_peak_ns * (real'(jitter_state >> 8) / 16777216.0 - 0.5);
  endfunction

  initial begin : drive
    longint ui;
    real    edge_ns, clock_ns, lead_ns;
    int     value;
    logic [7:0] level;
    bit     change, separate;
    wait (setup_done);
    separate = skewed || jitter_data_ns > 0.0 || jitter_clock_ns > 0.0;
    lead_ns = 0.0;
    foreach (lane_skew_ns[lane]) if (-lane_skew_ns[lane] > lead_ns) lead_ns = -lane_skew_ns[lane];
    lead_ns += 0.5 * (jitter_data_ns + jitter_clock_ns);
    ui = -longint'($floor(start_ns / ui_length)) + 1;
    forever begin
      edge_ns = ui_time(ui);
      if (edge_ns > $realtime) #(edge_ns - $realtime);
      change = 1;
      if (ui >= 0 && ui < line_uis && line_file != 0) begin
        value = $fgetc(line_file);
        if (value < 0) begin
          complain($sformatf("line file ends at UI %0d of %0d", ui, line_uis));
          setup_error = 1;
          $fclose(line_file);
          line_file = 0;
          change = 0;
        end else begin
          level = 8'(value);
        end
      end else if (ui >= line_uis) begin
        level = 8'h00;
      end else begin
        change = 0;
      end
      clock_ns = edge_ns + 0.5 * ui_length;
      if (!separate) begin
        if (change) rx_data = level;
        #(clock_ns - $realtime);
        if (!clock_gated(clock_ns)) rx_clock = !rx_clock;
      end else begin
        if (change) for (int lane = 0; lane < 8; lane++) begin
          fork lane_after(lane, level[lane], lane_skew_ns[lane] + lead_ns + jitter_ns(jitter_data_ns)); join_none
        end
        if (!clock_gated(clock_ns))
          fork clock_after(0.5 * ui_length + lead_ns + jitter_ns(jitter_clock_ns)); join_none
      end
      ui++;
    end
  end

  //--------------------------------------------------------------------------------------------
  // Core-cycle times, so that stamps can be compared with line times

  real cycle_end_ns [4096];

  always @(posedge clk) cycle_end_ns[timebase[11:0]] <= $realtime;

  // Stamps count decisions, twenty to a core cycle
  function automatic bit stamp_time(logic [63:0] stamp, output real time_ns);
    logic [63:0] cycle = stamp / 20;
    logic [63:0] age = timebase - cycle;
    time_ns = cycle_end_ns[cycle[11:0]] + real'(stamp % 20) * CORE_PERIOD_NS / 20.0;
    return age > 0 && age < 4000;
  endfunction

  //--------------------------------------------------------------------------------------------
  // Decision FIFO port

  int  fifo_transfer_errors;
  int  fifo_restart_errors;
  int  fifo_restarts_checked;
  bit  fifo_was_reset = 1'b1;

  always @(posedge clk) begin
    if (dec_valid && dec_ready && (rst || rx_reset)) begin
      fifo_transfer_errors++;
      complain("decision FIFO transfer while a side is in reset");
    end
    if (rst || rx_reset) begin
      fifo_was_reset <= 1'b1;
    end else if (dec_valid && dec_ready && fifo_was_reset) begin
      fifo_was_reset <= 1'b0;
      fifo_restarts_checked++;
      if (!dec_restart) begin
        fifo_restart_errors++;
        complain("first decision pair after a FIFO reset has no dec_restart");
      end
    end
  end

  //--------------------------------------------------------------------------------------------
  // Reported codewords, gathered from the decoder ports in order

  typedef struct packed {
    codeword_t   fields;
    bit          coarse;
    logic [3:0]  offset;
    logic [63:0] stamp;
  } reported_t;

  frame_t   frame_queue [$];
  message_t message_queue [$];
  int       output_count;
  int       processed_count;
  reported_t   reported [$];
  logic [31:0] crc_queue [$];
  oam_t        oam_queue [$];
  int          entry_losses [$];
  int          entry_beats [$];
  int          cut_at_input;
  int          entry_state [$];
  longint      loss_stamps [$];
  logic [31:0] running_crc;
  int          beat_count;
  int          losses_since_entry;
  int          state_countdown;
  int          beat_errors;

  always @(posedge clk) begin
    if (rst) begin
      reported.delete();
      crc_queue.delete();
      oam_queue.delete();
      entry_losses.delete();
      entry_state.delete();
      entry_beats.delete();
      loss_stamps.delete();
      beat_count <= 0;
      losses_since_entry <= 0;
      state_countdown <= 0;
    end else begin
      // A codeword cut short at the decoder input gets no result, so its entry goes
      if (lock_event_early[2]) losses_since_entry <= losses_since_entry + 1;
      if (rs_in_valid && rs_in_first) begin
        if (entry_beats.size() > 0 && entry_beats[entry_beats.size() - 1] < 90) begin
          void'(entry_losses.pop_back());
          void'(entry_state.pop_back());
          void'(entry_beats.pop_back());
          cut_at_input++;
        end
        entry_losses.push_back(losses_since_entry + (lock_event_early[2] ? 1 : 0));
        entry_state.push_back(-1);
        entry_beats.push_back(1);
        losses_since_entry <= 0;
        state_countdown <= 32;
      end else if (rs_in_valid && entry_beats.size() > 0) begin
        entry_beats[entry_beats.size() - 1] = entry_beats[entry_beats.size() - 1] + 1;
      end
      if (!(rs_in_valid && rs_in_first) && state_countdown > 0) begin
        state_countdown <= state_countdown - 1;
        if (state_countdown == 1 && entry_state.size() > 0) entry_state[entry_state.size() - 1] = int'(lock_state);
      end

      if (rs_out_valid) begin
        logic [31:0] crc;
        int beats;
        crc = rs_out_first ? 32'hFFFFFFFF : running_crc;
        beats = rs_out_first ? 1 : beat_count + 1;
        if (rs_out_first && beat_count != 0) begin
          beat_errors++;
          complain($sformatf("decoder output restarted after %0d beats", beat_count));
        end
        crc = crc32_symbols(crc, rs_out_data);
        if (rs_out_last) begin
          if (beats != 81) begin
            beat_errors++;
            complain($sformatf("decoder gave %0d data beats for one codeword", beats));
          end
          crc_queue.push_back(~crc);
          beat_count <= 0;
        end else begin
          beat_count <= beats;
        end
        running_crc <= crc;
      end

      if (result_valid) begin
        reported_t record;
        record.fields.tx = -2;
        record.fields.fail = result_fail;
        record.fields.count = int'(result_count);
        record.fields.first = int'(result_first);
        record.fields.parts = result_parts;
        record.fields.marker_errors = int'(result_marker_errors);
        record.fields.first_unused = int'(result_first_unused);
        record.fields.data_crc = '0;
        record.coarse = result_coarse;
        record.offset = result_offset;
        record.stamp = result_stamp;
        reported.push_back(record);
      end

      if (oam_valid) begin
        oam_t record;
        record.tx = -2;
        record.indicator = oam_indicator;
        record.valid = oam_fragment_valid;
        record.first = oam_fragment_first;
        record.last = oam_fragment_last;
        record.fragment_sequence = oam_sequence;
        record.payload = oam_payload;
        oam_queue.push_back(record);
      end

      if (lock_event[2]) loss_stamps.push_back(longint'(lock_lost_stamp));
    end
  end

  // A codeword is complete once its result and its data CRC are both in
  always @(posedge clk) begin
    if (!rst && reported.size() > 0 && crc_queue.size() > 0) begin
      reported_t record;
      oam_t block;
      int losses, state;
      bit have_block;
      record = reported.pop_front();
      losses = -1;
      state = -1;
      have_block = oam_queue.size() > 0;
      record.fields.data_crc = crc_queue.pop_front();
      if (have_block) block = oam_queue.pop_front();
      if (entry_losses.size() > 0) begin
        losses = entry_losses.pop_front();
        state = entry_state.pop_front();
        void'(entry_beats.pop_front());
      end
      checked_tx = -1000;
      checked_index = -1;
      checked_strict = 0;
      if (!skewed) check_codeword(record, have_block, block, losses, state);
      outputs.push_back('{checked_tx, checked_index, checked_strict});
      processed_count++;
    end
  end

  //--------------------------------------------------------------------------------------------
  // Codeword matching

  int frame_cursor;
  int frames_checked;
  int frame_errors;
  int frames_cut;
  int message_cursor;
  int messages_checked;
  int message_errors;
  int messages_cut;
  int frame_search_limit = 400;
  int frames_lost;
  int messages_lost;
  int frames_after_line;
  int messages_after_line;


  int  cursor;
  bit  follow_transmitted;
  int  next_tx;
  int  last_tx = -1000;
  int  matched;
  int  matched_transmitted;
  int  lost_in_window;
  int  codeword_errors;
  int  oam_errors;
  int  oam_checked;
  int  lock_errors;
  int  lock_checked;
  int  stamp_errors;
  int  stamp_checked;
  int  coarse_errors;
  // An outage suspends the lock comparison from its start until the slice is LOCKED again in
  // step with the model, and frames and messages until their first exact match after the
  // codewords have resumed.
  bit  outage_active;
  bit  lock_suspended;
  bit  frame_window;
  bit  message_window;

  real direction_min = 1.0e9;
  real direction_max = -1.0e9;

  // Once the line has ended, the receiver goes on cutting codewords from the idle level
  int after_line;

  function automatic bit past_line();
    return $realtime > ui_time(line_uis) + 1000.0;
  endfunction

  // Codewords resume after an outage at transmit index tx
  function automatic void resume(int tx);
    int first_frame = frame_cursor;
    int first_message = message_cursor;
    outage_active = 0;
    lock_suspended = 1;
    frame_window = 1;
    message_window = 1;
    while (first_frame < expect_frame.size() && expect_frame[first_frame].tx < tx) first_frame++;
    while (first_message < expect_message.size() && expect_message[first_message].tx < tx) first_message++;
    frames_lost += first_frame - frame_cursor;
    messages_lost += first_message - message_cursor;
    frame_cursor = first_frame;
    message_cursor = first_message;
  endfunction

  function automatic bit lost_range_allowed(int from_tx, int to_tx, string what);
    int outside = 0;
    for (int tx = from_tx; tx <= to_tx; tx++) if (!in_window(tx)) outside++;
    if (outside > 0) begin
      complain($sformatf("%0d codewords %s outside any outage (tx %0d..%0d)", outside, what, from_tx, to_tx));
      return 0;
    end
    return 1;
  endfunction

  function automatic int find_expected(codeword_t fields, int from_index);
    for (int i = from_index; i < expect_codeword.size(); i++)
      if (expect_codeword[i].data_crc == fields.data_crc && same_result(expect_codeword[i], fields)) return i;
    return -1;
  endfunction

  function automatic int find_transmitted(codeword_t fields, int from_tx);
    for (int tx = (from_tx < 0 ? 0 : from_tx); tx < transmitted.size(); tx++)
      if (transmitted[tx].data_crc == fields.data_crc && same_result(transmitted[tx], fields)) return tx;
    return -1;
  endfunction

  task automatic check_codeword(reported_t record, bit have_block, oam_t block, int losses, int state);
    codeword_t fields = record.fields;
    int index = -1;
    int tx;
    bit strict = 0;
    bit at_true_start;

    if (!have_block) begin
      oam_errors++;
      complain("codeword reported without its OAM block");
    end
    if (losses < 0) begin
      codeword_errors++;
      complain("codeword reported that never entered the decoder");
    end

    // The next expected record first, then a search past an outage
    if (cursor < expect_codeword.size() && same_result(expect_codeword[cursor], fields)) begin
      index = cursor;
      follow_transmitted = 0;
    end else if (follow_transmitted && next_tx < transmitted.size() && same_result(transmitted[next_tx], fields)) begin
      tx = next_tx;
    end else begin
      int found = find_expected(fields, cursor);
      if (found >= 0) begin
        if (found > cursor) begin
          if (!lost_range_allowed(expect_codeword[cursor].tx, expect_codeword[found - 1].tx, "lost")) begin
            codeword_errors++;
          end
          lost_in_window += found - cursor;
          resume(expect_codeword[found].tx);
        end
        index = found;
        follow_transmitted = 0;
      end else begin
        int from_tx = follow_transmitted ? next_tx : last_tx + 1;
        int found_tx = find_transmitted(fields, from_tx);
        if (found_tx >= 0 && in_window(found_tx)) begin
          tx = found_tx;
          if (found_tx > from_tx && last_tx >= 0) begin
            void'(lost_range_allowed(from_tx, found_tx - 1, "lost"));
            lost_in_window += found_tx - from_tx;
          end
          follow_transmitted = 1;
          resume(found_tx);
        end else if (past_line()) begin
          after_line++;
          return;
        end else begin
          codeword_errors++;
          complain($sformatf("reported codeword matches no expected one: %s (next expected %s)",
                             codeword_text(fields),
                             cursor < expect_codeword.size() ? codeword_text(expect_codeword[cursor]) : "none"));
          return;
        end
      end
    end

    if (index >= 0) begin
      tx = expect_codeword[index].tx;
      cursor = index + 1;
      if (outage_active && expect_after_outage[index]) resume(tx);
      if (lock_suspended && state == 2 && expect_state[index] == 2) lock_suspended = 0;
      strict = !lock_suspended && !outage_active;
    end else begin
      next_tx = tx + 1;
      while (cursor < expect_codeword.size() && expect_codeword[cursor].tx <= tx) cursor++;
    end
    matched++;
    last_tx = tx;
    checked_tx = tx;
    checked_index = index;
    checked_strict = index >= 0 && strict && !frame_window;

    // OAM block and lock state, where the model's own sequence applies
    if (index >= 0 && have_block) begin
      oam_t want = expect_oam[index];
      oam_checked++;
      if (block.indicator != want.indicator || block.valid != want.valid || block.first != want.first
          || block.last != want.last || block.fragment_sequence != want.fragment_sequence || block.payload != want.payload) begin
        oam_errors++;
        complain($sformatf("OAM block of tx %0d: indicator %0d valid %0d first %0d last %0d sequence %0d payload %h, expected %0d %0d %0d %0d %0d %h",
                           tx, block.indicator, block.valid, block.first, block.last, block.fragment_sequence, block.payload,
                           want.indicator, want.valid, want.first, want.last, want.fragment_sequence, want.payload));
      end
    end
    if (index >= 0 && strict) begin
      lock_checked++;
      if (state != expect_state[index] || losses != expect_losses[index]) begin
        lock_errors++;
        complain($sformatf("tx %0d: lock state %0d after %0d losses, expected %0d after %0d",
                           tx, state, losses, expect_state[index], expect_losses[index]));
      end
      if (expect_losses[index] > 0) begin
        repeat (expect_losses[index] - 1) if (loss_stamps.size() > 0) void'(loss_stamps.pop_front());
        if (expect_loss_stamp[index] >= 0) check_loss_stamp(expect_loss_stamp[index]);
        else if (loss_stamps.size() > 0) void'(loss_stamps.pop_front());
      end
    end else if (losses > 0) begin
      // losses ahead of a resync were lock events of the cut, their stamps are not compared
      repeat (losses) if (loss_stamps.size() > 0) void'(loss_stamps.pop_front());
    end

    // Coarse flag and stamp, for codewords cut at their true start
    at_true_start = tx >= 0 && tx < transmitted.size() && transmitted[tx].data_crc == fields.data_crc
                    && same_result(transmitted[tx], fields);
    if (record.coarse != (fields.fail && fields.first_unused == NO_PAIR && fields.marker_errors == 0)) begin
      coarse_errors++;
      complain($sformatf("tx %0d: coarse flag %0d is wrong", tx, record.coarse));
    end
    if (at_true_start) begin
      matched_transmitted++;
      check_codeword_stamp(tx, fields, record.offset, record.stamp);
    end
  endtask

  //--------------------------------------------------------------------------------------------
  // Stamps

  task automatic note_offset(real offset);
    stamp_checked++;
    if (offset < direction_min) direction_min = offset;
    if (offset > direction_max) direction_max = offset;
  endtask

  task automatic check_codeword_stamp(int tx, codeword_t fields, logic [3:0] offset, logic [63:0] stamp);
    longint start = first_start + longint'(tx) * CW_DECISIONS;
    longint low, high;
    int part_offset;
    real stamp_ns, low_offset, high_offset;
    if (!fields.fail && fields.count > 0) begin
      low = 6 * fields.first;
      high = low;
      part_offset = fields.first % 15;
    end else if (fields.fail && fields.marker_errors > 0) begin
      // the first marker decision in error is not in the expected file
      low = 0;
      high = (fields.first_unused != NO_PAIR && 2 * fields.first_unused < 11) ? 2 * fields.first_unused : 11;
      part_offset = -1;
    end else if (fields.fail && fields.first_unused != NO_PAIR) begin
      low = 2 * fields.first_unused;
      high = low;
      part_offset = (fields.first_unused % 45) / 3;
    end else begin
      return;
    end
    if (part_offset >= 0 && int'(offset) != part_offset) begin
      stamp_errors++;
      complain($sformatf("tx %0d: part offset %0d, expected %0d", tx, offset, part_offset));
    end
    if (!stamp_time(stamp, stamp_ns)) begin
      stamp_errors++;
      complain($sformatf("tx %0d: stamp %0d is not a recent core cycle", tx, stamp));
      return;
    end
    low_offset = stamp_ns - ui_time((start + high) / DECISIONS_PER_UI);
    high_offset = stamp_ns - ui_time((start + low) / DECISIONS_PER_UI);
    note_offset(low_offset);
    if (high_offset != low_offset) note_offset(high_offset);

    for (int e = 0; e < event_count; e++) begin
      if (event_tx[e] == tx && !event_found[event_slot[e]]) begin
        real event_ns = ui_time(event_decision[e] / DECISIONS_PER_UI);
        int event_part = event_symbol[e] / 15;
        int first_part = 0;
        while (first_part < 24 && !fields.parts[first_part]) first_part++;
        // a hidden event is found only through a correction in its own part
        event_found[event_slot[e]] = fields.fail || fields.first == event_symbol[e] || fields.parts[event_part];
        if (!fields.fail && fields.first != event_symbol[e]) begin
          // a correction ahead of the event hides it, so we place it as the PC would, at the start
          // of its part
          event_hidden[event_slot[e]] = 1;
          event_offset[event_slot[e]] = stamp_ns + PART_NS * (event_part - first_part)
                                        - real'(offset) * 6.0 * CORE_PERIOD_NS / 20.0 - event_ns;
        end else begin
          event_offset[event_slot[e]] = stamp_ns - event_ns;
        end
      end
    end
  endtask

  task automatic check_loss_stamp(longint decision);
    real stamp_ns, offset;
    if (loss_stamps.size() == 0) begin
      stamp_errors++;
      complain("lock loss without its stamp");
      return;
    end
    if (!stamp_time(64'(loss_stamps.pop_front()), stamp_ns)) begin
      stamp_errors++;
      complain("lock-loss stamp is not a recent core cycle");
      return;
    end
    offset = stamp_ns - ui_time(decision / DECISIONS_PER_UI);
    note_offset(offset);
    for (int e = 0; e < event_count; e++) begin
      if (event_dead[e] && decision >= event_decision[e] && decision < event_decision[e] + CW_DECISIONS
          && !event_found[8 + event_slot[e]]) begin
        event_found[8 + event_slot[e]] = 1;
        event_offset[8 + event_slot[e]] = stamp_ns - ui_time(event_decision[e] / DECISIONS_PER_UI);
      end
    end
  endtask

  //--------------------------------------------------------------------------------------------
  // Frames and messages, in order, resynchronized after an outage

  // Frames and messages wait until the codeword that was leaving the decoder when they came
  // out has been matched, so that a resync after an outage is known before they are compared.
  // The tag is the count of codewords begun at the decoder output.

  always @(posedge clk) begin
    if (rst) begin
      processed_count = output_count;
    end else begin
      if (rs_out_valid && rs_out_first) output_count++;
      if (frame_valid && !skewed) begin
        frame_t got;
        got.tx = output_count;
        got.block = int'(frame_block);
        got.length = int'(frame_length);
        got.status = frame_status;
        frame_queue.push_back(got);
      end
      if (message_valid && !skewed) begin
        message_t got;
        got.tx = output_count;
        got.kind = message_type;
        got.length = message_length;
        got.status = message_status;
        got.body = message_body;
        got.body_bytes = 60;
        message_queue.push_back(got);
      end
    end
    drain_queues(0);
  end

  task automatic drain_queues(bit all);
    while (frame_queue.size() > 0 && (all || frame_queue[0].tx <= processed_count)) check_frame(frame_queue.pop_front());
    while (message_queue.size() > 0 && (all || message_queue[0].tx <= processed_count))
      check_message(message_queue.pop_front());
  endtask

  function automatic bit same_frame(frame_t a, frame_t b);
    return a.block == b.block && a.length == b.length && a.status == b.status;
  endfunction

  task automatic check_frame(frame_t got);
    int found = -1;
    if (frame_cursor < expect_frame.size() && same_frame(expect_frame[frame_cursor], got)) begin
      found = frame_cursor;
    end else begin
      for (int i = frame_cursor; i < expect_frame.size() && i < frame_cursor + frame_search_limit; i++) begin
        if (same_frame(expect_frame[i], got)) begin
          found = i;
          break;
        end
      end
      if (found >= 0 && !frame_window) begin
        frame_errors++;
        complain($sformatf("%0d expected frames missing before block %0d length %0d", found - frame_cursor,
                           got.block, got.length));
      end
    end
    if (found >= 0) begin
      frame_cursor = found + 1;
      frames_checked++;
      if (!outage_active) frame_window = 0;
    end else if (frame_window && got.status[5]) begin
      frames_cut++;
    end else if (past_line()) begin
      frames_after_line++;
    end else begin
      frame_errors++;
      complain($sformatf("frame block %0d length %0d status %02h matches no expected frame (next %0d %0d %02h)",
                         got.block, got.length, got.status,
                         frame_cursor < expect_frame.size() ? expect_frame[frame_cursor].block : -1,
                         frame_cursor < expect_frame.size() ? expect_frame[frame_cursor].length : -1,
                         frame_cursor < expect_frame.size() ? expect_frame[frame_cursor].status : 6'h3f));
    end
  endtask

  function automatic bit same_message(message_t want, message_t got);
    logic [479:0] mask = ~({480{1'b1}} >> (8 * want.body_bytes));
    return want.kind == got.kind && want.length == got.length && want.status == got.status
        && (want.body & mask) == (got.body & mask);
  endfunction

  task automatic check_message(message_t got);
    int found = -1;
    for (int i = message_cursor; i < expect_message.size() && i < message_cursor + 50; i++) begin
      if (same_message(expect_message[i], got)) begin
        found = i;
        break;
      end
    end
    if (found > message_cursor && !message_window) begin
      message_errors++;
      complain($sformatf("%0d expected OAM messages missing", found - message_cursor));
    end
    if (found >= 0) begin
      message_cursor = found + 1;
      messages_checked++;
      if (!outage_active) message_window = 0;
    end else if (message_window && got.status == 2'd2) begin
      messages_cut++;
    end else if (past_line()) begin
      messages_after_line++;
    end else begin
      message_errors++;
      complain($sformatf("OAM message type %0d length %0d status %0d matches no expected message",
                         got.kind, got.length, got.status));
    end
  endtask

  //--------------------------------------------------------------------------------------------
  // Lock transitions, and outage starts in time order

  real locked_at [$];
  real unlocked_at [$];
  logic [1:0] state_previous;

  always @(posedge clk) begin
    state_previous <= lock_state;
    if (lock_state == 2'd2 && state_previous != 2'd2) locked_at.push_back($realtime);
    if (lock_state != 2'd2 && state_previous == 2'd2) unlocked_at.push_back($realtime);
  end

  initial begin : window_watch
    bit started [MAX_WINDOWS];
    wait (setup_done);
    repeat (window_count) begin
      int next;
      real at;
      next = -1;
      for (int w = 0; w < window_count; w++)
        if (!started[w] && (next < 0 || window_from_ns[w] < window_from_ns[next])) next = w;
      started[next] = 1;
      at = start_ns + window_from_ns[next];
      if (at > $realtime) #(at - $realtime);
      frame_window = 1;
      message_window = 1;
      outage_active = 1;
      lock_suspended = 1;
    end
  end

  //--------------------------------------------------------------------------------------------
  // Event log, from the words written into the ring

  localparam int LOG_SEARCH = 64;
  localparam real LOG_MATCH_NS = 3000.0;
  localparam real RETURN_LIMIT_NS = 2000.0;
  localparam int  FULL_STAMP_SPACING = 1 << 11;
  localparam real CLOCK_LOSS_EARLY_NS = 35.0;
  localparam real FRAME_END_NS = 10_000.0;

  logic [63:0] log_first;
  logic [63:0] log_extra [5];
  int          log_words_left;
  int          log_extra_count;
  logic [63:0] log_full_stamp;
  bit          log_full_known;
  int          log_records;
  int          log_errors;
  int          log_loose;
  int          log_before_stamp;
  int          log_power_on_returns;
  int          log_codeword_cursor;
  int          log_frames_cursor;
  int          log_lock_cursor;
  int          log_loss_cursor;
  int          log_return_cursor;
  int          log_checked [5];
  int          log_lost_expected;

  // Full-stamp spacing, checked by direction 0 over the records of every direction
  int          stamp_gaps;
  int          stamp_gaps_overflowed;
  int          stamp_spacing_errors;
  int          stamp_gaps_shown;
  longint      stamp_gap_longest;
  int          records_between [16];
  int          overflow_dropped;
  real         released_at [$];
  logic        rx_reset_previous;

  always @(posedge clk) begin
    rx_reset_previous <= rx_reset;
    if (rx_reset_previous && !rx_reset) released_at.push_back($realtime);
  end

  function automatic void log_error(string text);
    log_errors++;
    complain({"log: ", text});
  endfunction

  // Records near an outage, and after the line, may differ from the model
  function automatic bit loose_time(real stamp_ns);
    if (stamp_ns > ui_time(line_uis) - 2000.0) return 1;
    for (int w = 0; w < window_count; w++) begin
      real from_ns = start_ns + window_from_ns[w] - 8000.0;
      real to_ns = start_ns + window_to_ns[w] + 20000.0;
      foreach (locked_at[i]) begin
        if (locked_at[i] > start_ns + window_to_ns[w]) begin
          to_ns = locked_at[i] + 20000.0;
          break;
        end
      end
      if (locked_at.size() == 0 || locked_at[locked_at.size() - 1] <= start_ns + window_to_ns[w])
        to_ns = start_ns + window_to_ns[w] + window_allow_ns[w];
      if (stamp_ns >= from_ns && stamp_ns <= to_ns) return 1;
    end
    return 0;
  endfunction

  function automatic bit near_end(int tx);
    return transmitted.size() > 0 && tx >= transmitted.size() - 6;
  endfunction

  // Expected entries passed over must lie in an outage or at the end of the line
  function automatic void skip_expected(int tx, string what);
    if (in_window(tx) || near_end(tx)) log_lost_expected++;
    else log_error($sformatf("%s of tx %0d never logged", what, tx));
  endfunction

  function automatic bit line_near(longint decision, real stamp_ns);
    real at = ui_time(decision / DECISIONS_PER_UI);
    return stamp_ns - at > -LOG_MATCH_NS && stamp_ns - at < LOG_MATCH_NS;
  endfunction

  // Expected records are in line order, so the search ends past the stamp, or after a few
  // records when the stamp is unusable
  function automatic bit searched_past(int searched, longint decision, real stamp_ns, bit timed);
    if (!timed) return searched >= LOG_SEARCH;
    return ui_time(decision / DECISIONS_PER_UI) - stamp_ns > LOG_MATCH_NS;
  endfunction

  task automatic log_stamp_offset(longint decision, real stamp_ns);
    note_offset(stamp_ns - ui_time(decision / DECISIONS_PER_UI));
  endtask

  task automatic check_log_codeword(logic [63:0] word, real stamp_ns, bit timed);
    int found = -1;
    for (int i = log_codeword_cursor; i < expect_log_codeword.size(); i++) begin
      log_codeword_t want = expect_log_codeword[i];
      if (searched_past(i - log_codeword_cursor, want.stamp, stamp_ns, timed)) break;
      if (word[40:37] == want.offset && word[36] == want.fail && word[35] == want.coarse
          && word[34:30] == want.count && word[29:24] == want.spoiled && word[23:0] == want.parts
          && (!timed || line_near(want.stamp, stamp_ns))) begin
        found = i;
        break;
      end
    end
    if (found < 0) begin
      if (!timed || loose_time(stamp_ns)) log_loose++;
      else log_error($sformatf("codeword entry %016h matches no expected entry (next tx %0d)", word,
                               log_codeword_cursor < expect_log_codeword.size() ? expect_log_codeword[log_codeword_cursor].tx : -1));
      return;
    end
    for (int i = log_codeword_cursor; i < found; i++) skip_expected(expect_log_codeword[i].tx, "codeword entry");
    log_codeword_cursor = found + 1;
    log_checked[0]++;
    if (!expect_log_codeword[found].coarse) log_stamp_offset(expect_log_codeword[found].stamp, stamp_ns);
  endtask

  task automatic check_log_frames(logic [63:0] word, real stamp_ns, bit timed);
    int found = -1;
    for (int i = log_frames_cursor; i < expect_log_frames.size(); i++) begin
      if (searched_past(i - log_frames_cursor, expect_log_frames[i].stamp, stamp_ns, timed)) break;
      if (word[34:0] == expect_log_frames[i].blocks && (!timed || line_near(expect_log_frames[i].stamp, stamp_ns))) begin
        found = i;
        break;
      end
    end
    // a frame still open when the line ends is decided on the idle level after it, which the model
    // does not see
    if (found < 0) begin
      if (!timed || loose_time(stamp_ns) || stamp_ns > ui_time(line_uis) - FRAME_END_NS) log_loose++;
      else log_error($sformatf("bad-frame entry %016h matches no expected entry", word));
      return;
    end
    for (int i = log_frames_cursor; i < found; i++) skip_expected(expect_log_frames[i].tx, "bad-frame entry");
    log_frames_cursor = found + 1;
    log_checked[1]++;
    log_stamp_offset(expect_log_frames[found].stamp, stamp_ns);
  endtask

  task automatic check_log_lock(logic [63:0] word, real stamp_ns, bit timed);
    int found = -1;
    for (int i = log_lock_cursor; i < expect_log_lock.size(); i++) begin
      if (searched_past(i - log_lock_cursor, expect_log_lock[i].stamp, stamp_ns, timed)) break;
      if (word[36] == expect_log_lock[i].cause && word[35:34] == expect_log_lock[i].source
          && (!timed || line_near(expect_log_lock[i].stamp, stamp_ns))) begin
        found = i;
        break;
      end
    end
    if (found < 0) begin
      if (!timed || loose_time(stamp_ns)) log_loose++;
      else log_error($sformatf("lock-loss record %016h matches no expected one", word));
      return;
    end
    for (int i = log_lock_cursor; i < found; i++) skip_expected(expect_log_lock[i].tx, "lock-loss record");
    log_lock_cursor = found + 1;
    log_checked[2]++;
    if (expect_log_lock[found].source == 2'd1) log_stamp_offset(expect_log_lock[found].stamp, stamp_ns);
  endtask

  task automatic check_log_clock(logic [63:0] word, real stamp_ns, bit timed);
    if (!timed) begin
      log_loose++;
      return;
    end
    if (!word[36]) begin
      if (log_loss_cursor >= expect_clock_loss.size()) begin
        log_error($sformatf("clock loss at %0.1f us that the case does not have", stamp_ns / 1000.0));
        return;
      end
      begin
        real offset = stamp_ns - ui_time(expect_clock_loss[log_loss_cursor] / DECISIONS_PER_UI);
        log_loss_cursor++;
        log_checked[3]++;
        if (!clock_loss_found) begin
          clock_loss_found = 1;
          clock_loss_offset = offset;
        end
        // the last decision read lies up to one FIFO pair and one receive word (48 decisions,
        // 25.6 ns) before the stop
        if (stamp_checked > 0 && (offset < direction_min - CLOCK_LOSS_EARLY_NS || offset > direction_max + 5.0))
          log_error($sformatf("clock loss stamped %0.1f ns from the stop, codeword stamps %0.1f to %0.1f ns",
                              offset, direction_min, direction_max));
      end
    end else begin
      real release_ns = -1.0;
      foreach (released_at[i]) if (released_at[i] <= stamp_ns + 100.0) release_ns = released_at[i];
      if (stamp_ns < start_ns && log_return_cursor == 0 && log_power_on_returns == 0) begin
        log_power_on_returns++;
        return;
      end
      if (log_return_cursor >= expect_clock_return.size()) begin
        log_error($sformatf("clock return at %0.1f us that the case does not have", stamp_ns / 1000.0));
        return;
      end
      log_return_cursor++;
      log_checked[4]++;
      if (release_ns < start_ns + expect_clock_return[log_return_cursor - 1] || stamp_ns - release_ns > RETURN_LIMIT_NS)
        log_error($sformatf("clock return stamped at %0.1f us, the domain left reset at %0.1f us", stamp_ns / 1000.0,
                            release_ns / 1000.0));
    end
  endtask

  // A full stamp that falls due while the ring is full is replaced by the one that follows the
  // overflow record, so a gap above 2^11 core cycles must have an overflow record in it
  function automatic void check_stamp_gap(logic [63:0] stamp);
    longint gap = longint'(stamp - log_full_stamp);
    string note = "";
    stamp_gaps++;
    if (gap > stamp_gap_longest) stamp_gap_longest = gap;
    if (gap > FULL_STAMP_SPACING) begin
      if (records_between[LOG_OVERFLOW] > 0) begin
        stamp_gaps_overflowed++;
      end else begin
        stamp_spacing_errors++;
        note = " without an overflow record";
      end
      if (stamp_gaps_shown < 20)
        $display("tb_top %s: full stamps %0d core cycles apart (%0d to %0d, at %0.1f us)%s, between them %0d codeword, %0d bad-frame, %0d lock-loss, %0d clock, %0d restart, %0d overflow (%0d records dropped) and %0d trigger records",
                 name, gap, log_full_stamp, stamp, $realtime / 1000.0, note,
                 records_between[LOG_CODEWORD], records_between[LOG_BAD_FRAME], records_between[LOG_LOCK_LOSS],
                 records_between[LOG_CLOCK], records_between[LOG_RESTART], records_between[LOG_OVERFLOW],
                 overflow_dropped, records_between[LOG_TRIGGER]);
      stamp_gaps_shown++;
    end
  endfunction

  task automatic take_log_record(logic [63:0] first, logic [63:0] extra [5]);
    logic [3:0] kind = first[63:60];
    log_records++;
    if (kind == 4'(LOG_FULL_STAMP)) begin
      logic [63:0] decisions = extra[0] * 20;
      // the spacing and the low bits are checked once, by direction 0
      if (DIRECTION == 0 && first[57:41] != decisions[16:0])
        log_error($sformatf("full stamp %016h %016h with low bits that differ", first, extra[0]));
      if (DIRECTION == 0 && log_full_known) check_stamp_gap(extra[0]);
      log_full_stamp = extra[0];
      log_full_known = 1;
      records_between = '{default: 0};
      overflow_dropped = 0;
      return;
    end
    records_between[kind]++;
    if (kind == 4'(LOG_OVERFLOW)) overflow_dropped += int'(first[31:0]);
    if (kind == 4'(LOG_RESTART) || kind == 4'(LOG_OVERFLOW) || kind == 4'(LOG_TRIGGER) || first[59:58] != 2'(DIRECTION))
      return;
    if (!log_full_known) begin
      log_before_stamp++;
      log_error($sformatf("record %016h before any full stamp", first));
      return;
    end
    match_log_record(first, extend_stamp(first[57:41], log_full_stamp));
  endtask

  task automatic match_log_record(logic [63:0] first, logic [63:0] stamp);
    real stamp_ns;
    bit timed = stamp_time(stamp, stamp_ns);
    if (!timed) log_error($sformatf("record %016h has a stamp %0d that is not a recent core cycle", first, stamp));
    case (int'(first[63:60]))
      LOG_CODEWORD: check_log_codeword(first, stamp_ns, timed);
      LOG_BAD_FRAME: check_log_frames(first, stamp_ns, timed);
      LOG_LOCK_LOSS: check_log_lock(first, stamp_ns, timed);
      LOG_CLOCK: check_log_clock(first, stamp_ns, timed);
      default: log_error($sformatf("record of reserved type %0d", first[63:60]));
    endcase
  endtask

  // Words before the first core reset are left out, since a simulator may start the reset
  // synchronizers released
  bit log_reset_seen;

  always @(posedge clk) begin
    if (rst) begin
      log_words_left <= 0;
      log_full_known <= 0;
      log_reset_seen <= 1;
    end else if (log_write && log_reset_seen) begin
      if (log_words_left == 0) begin
        log_first = log_word;
        log_extra_count = 0;
        log_words_left = log_record_words(log_word[63:60]) - 1;
      end else begin
        log_extra[log_extra_count] = log_word;
        log_extra_count++;
        log_words_left--;
      end
      if (log_words_left == 0 && !skewed) take_log_record(log_first, log_extra);
    end
  end

  // A record that the log dropped comes from tb_top as it is counted, in queue order, with the
  // stamp it was built with. It stands for its expected record like a written one.
  int log_dropped;

  task automatic take_dropped_record(logic [63:0] first, logic [63:0] stamp);
    if (skewed || !log_reset_seen) return;
    log_dropped++;
    match_log_record(first, stamp);
  endtask

  // OAM fires against the model's T records. Each fire must be the next one the model gives, with
  // its stamp on the start of its codeword, and an expected fire may be missing only where the
  // model marks it optional (a load may void it), in an outage or at the end of the line.
  localparam real FIRE_MATCH_NS = 300.0;
  localparam int  FIRE_SEARCH = 16;

  int fire_cursor [2];
  int fires_checked [2];
  int fires_loose;
  int fires_skipped;
  int fire_errors;

  function automatic void fire_error(string text);
    fire_errors++;
    complain({"fires: ", text});
  endfunction

  function automatic void skip_fires(int kind, int upto);
    for (int i = fire_cursor[kind]; i < upto; i++) begin
      if (expect_fire[kind][i].optional || in_window(expect_fire[kind][i].tx) || near_end(expect_fire[kind][i].tx))
        fires_skipped++;
      else fire_error($sformatf("%s fire of tx %0d never came", kind ? "threshold" : "match", expect_fire[kind][i].tx));
    end
  endfunction

  task automatic check_fire(int kind, logic [16:0] low);
    logic [63:0] stamp = extend_stamp(low, timebase);
    real stamp_ns, offset;
    int found = -1;
    if (!stamp_time(stamp, stamp_ns)) begin
      fire_error($sformatf("fire stamp %0d is not a recent core cycle", stamp));
      return;
    end
    for (int i = fire_cursor[kind]; i < expect_fire[kind].size() && i < fire_cursor[kind] + FIRE_SEARCH; i++) begin
      offset = stamp_ns - line_time(expect_fire[kind][i].stamp);
      if (offset > -FIRE_MATCH_NS && offset < FIRE_MATCH_NS) begin
        found = i;
        break;
      end
    end
    if (found < 0) begin
      if (loose_time(stamp_ns) || past_line()) fires_loose++;
      else fire_error($sformatf("%s fire stamped at %0.1f us matches no expected fire", kind ? "threshold" : "match",
                                stamp_ns / 1000.0));
      return;
    end
    skip_fires(kind, found);
    fire_cursor[kind] = found + 1;
    fires_checked[kind]++;
    fire_offset.push_back(offset);
    fire_tx.push_back(expect_fire[kind][found].tx);
  endtask

  // The band of located stamps is known only at the end, so the fire stamps are judged then. With
  // them the band must stay within the spread that the stamps check allows.
  real fire_offset [$];
  int  fire_tx [$];

  task automatic check_fire_offsets();
    real low = direction_min;
    real high = direction_max;
    foreach (fire_offset[i]) begin
      if (fire_offset[i] < low) low = fire_offset[i];
      if (fire_offset[i] > high) high = fire_offset[i];
    end
    if (fire_offset.size() > 0 && high - low > DIRECTION_SPREAD_NS)
      foreach (fire_offset[i])
        if (fire_offset[i] < direction_max - DIRECTION_SPREAD_NS || fire_offset[i] > direction_min + DIRECTION_SPREAD_NS)
          fire_error($sformatf("fire of tx %0d stamped %0.1f ns from its codeword start, codeword stamps %0.1f to %0.1f ns",
                               fire_tx[i], fire_offset[i], direction_min, direction_max));
    if (fire_offset.size() > 0 && high - low > DIRECTION_SPREAD_NS && fire_errors == 0)
      fire_error($sformatf("fire stamps and codeword stamps spread over %0.1f ns", high - low));
  endtask

  always @(posedge clk) begin
    if (!rst && triggers_built && !skewed && (match_fire || threshold_fire)) begin
      if (match_fire && threshold_fire) fire_error("a match and a threshold fire in one cycle");
      else check_fire(int'(threshold_fire), fire_stamp);
    end
  end

  // Counters 4, 5, 8 and 9 as the slice pulses them, against the model's N records. Pulses and
  // records inside an outage are left out, and so is everything after the line.
  int  rule_pulses [4];
  int  rule_ignored;
  int  rule_errors;

  always @(posedge clk) begin
    if (!rst && lock_rules != '0 && !skewed) begin
      if (loose_time($realtime - 500.0)) rule_ignored++;
      else for (int c = 0; c < 4; c++) rule_pulses[c] += int'(lock_rules[c]);
    end
  end

  task automatic close_lock_rules();
    int order [4] = '{4, 5, 8, 9};
    int want [4] = '{0, 0, 0, 0};
    for (int i = 0; i < expect_counter.size(); i++) begin
      if (loose_time(ui_time((first_start + longint'(expect_counter_tx[i]) * CW_DECISIONS) / DECISIONS_PER_UI) + 1000.0))
        continue;
      for (int c = 0; c < 4; c++) if (expect_counter[i] == order[c]) want[c]++;
    end
    for (int c = 0; c < 4; c++) begin
      if (rule_pulses[c] != want[c]) begin
        rule_errors++;
        complain($sformatf("counter %0d rose %0d times, the model counts %0d", order[c], rule_pulses[c], want[c]));
      end
    end
  endtask

  //--------------------------------------------------------------------------------------------
  // Spoiled counts and oversize notices of the block decoder. Both name their codeword by an
  // 8-bit count of decoder outputs since the core reset, which we turn back into the codeword
  // checked at that place. Only codewords matched in the model's own sequence, away from an
  // outage and with the frames in step, are compared.

  typedef struct {
    int tx;
    int index;
    bit strict;
  } output_t;

  typedef struct {
    int         ordinal;
    bit         fail;
    logic [5:0] count;
  } spoiled_t;

  typedef struct {
    int          ordinal;
    int          block;
    bit          spoiled;
    real         stamp_ns;
    bit          timed;
  } oversize_t;

  output_t   outputs [$];
  int        outputs_begun;
  int        checked_tx;
  int        checked_index;
  bit        checked_strict;
  spoiled_t  spoiled_queue [$];
  oversize_t oversize_queue [$];
  int        expect_spoiled [int];

  int spoiled_next;
  int spoiled_checked;
  int spoiled_failed_checked;
  int spoiled_skipped;
  int spoiled_errors;
  int oversize_cursor;
  int oversize_checked;
  int oversize_loose;
  int oversize_lost;
  int oversize_errors;

  function automatic int ordinal_of(logic [7:0] number);
    int newest = outputs_begun - 1;
    logic [7:0] back = 8'(newest) - number;
    return newest - int'(back);
  endfunction

  always @(posedge clk) begin
    if (rst) begin
      outputs.delete();
      spoiled_queue.delete();
      oversize_queue.delete();
      outputs_begun = 0;
      spoiled_next = 0;
    end else begin
      if (rs_out_valid && rs_out_first) outputs_begun++;
      if (spoiled_valid) spoiled_queue.push_back('{ordinal_of(spoiled_number), spoiled_fail, spoiled_count});
      if (oversize_valid) begin
        oversize_t notice;
        notice.ordinal = ordinal_of(oversize_codeword);
        notice.block = int'(oversize_block);
        notice.spoiled = oversize_spoiled;
        notice.timed = stamp_time(oversize_stamp, notice.stamp_ns);
        oversize_queue.push_back(notice);
      end
      drain_decoder_reports(0);
    end
  end

  task automatic drain_decoder_reports(bit all);
    while (spoiled_queue.size() > 0 && (all || spoiled_queue[0].ordinal < outputs.size()))
      check_spoiled(spoiled_queue.pop_front());
    while (oversize_queue.size() > 0 && (all || oversize_queue[0].ordinal < outputs.size()))
      check_oversize(oversize_queue.pop_front());
  endtask

  task automatic check_spoiled(spoiled_t report);
    output_t checked;
    int want;
    if (report.ordinal < 0 || report.ordinal >= outputs.size()) begin
      spoiled_skipped++;
      return;
    end

    // one count per codeword, in order
    for (int k = spoiled_next; k < report.ordinal; k++) begin
      if (outputs[k].strict) begin
        spoiled_errors++;
        complain($sformatf("no spoiled count for the codeword of tx %0d", outputs[k].tx));
      end
    end
    if (report.ordinal < spoiled_next) begin
      spoiled_errors++;
      complain($sformatf("a second spoiled count for the codeword of tx %0d", outputs[report.ordinal].tx));
    end
    spoiled_next = report.ordinal + 1;

    checked = outputs[report.ordinal];
    if (!checked.strict) begin
      spoiled_skipped++;
      return;
    end
    want = 0;
    if (expect_codeword[checked.index].fail) begin
      if (!expect_spoiled.exists(checked.tx)) begin
        spoiled_errors++;
        complain($sformatf("failed codeword tx %0d has no G codeword record", checked.tx));
        return;
      end
      want = expect_spoiled[checked.tx];
      spoiled_failed_checked++;
    end
    spoiled_checked++;
    if (report.fail != expect_codeword[checked.index].fail || int'(report.count) != want) begin
      spoiled_errors++;
      complain($sformatf("tx %0d: fail %0d and %0d frames spoiled, the model gives %0d and %0d", checked.tx,
                         report.fail, report.count, expect_codeword[checked.index].fail, want));
    end
  endtask

  task automatic check_oversize(oversize_t notice);
    output_t checked;
    int found = -1;
    if (notice.ordinal < 0 || notice.ordinal >= outputs.size()) begin
      oversize_loose++;
      return;
    end
    checked = outputs[notice.ordinal];
    if (checked.index >= 0) begin
      for (int i = oversize_cursor; i < expect_oversize.size(); i++) begin
        if (expect_oversize[i].tx > checked.tx + 8) break;
        if (expect_oversize[i].tx == checked.tx && expect_oversize[i].block == notice.block) begin
          found = i;
          break;
        end
      end
    end
    if (found < 0) begin
      if (!checked.strict || past_line() || (notice.timed && loose_time(notice.stamp_ns))) oversize_loose++;
      else begin
        oversize_errors++;
        complain($sformatf("oversize notice for a frame at tx %0d block %0d that the model does not have", checked.tx,
                           notice.block));
      end
      return;
    end

    for (int i = oversize_cursor; i < found; i++) begin
      if (in_window(expect_oversize[i].tx) || near_end(expect_oversize[i].tx)) oversize_lost++;
      else begin
        oversize_errors++;
        complain($sformatf("no oversize notice for the frame at tx %0d block %0d", expect_oversize[i].tx,
                           expect_oversize[i].block));
      end
    end
    oversize_cursor = found + 1;
    oversize_checked++;
    if (notice.spoiled != expect_oversize[found].spoiled) begin
      oversize_errors++;
      complain($sformatf("oversize notice at tx %0d block %0d has spoiled %0d, the model gives %0d", checked.tx,
                         notice.block, notice.spoiled, expect_oversize[found].spoiled));
    end
    if (!notice.timed) begin
      oversize_errors++;
      complain($sformatf("oversize notice at tx %0d has a stamp that is not a recent core cycle", checked.tx));
    end else begin
      real offset = notice.stamp_ns - ui_time(expect_oversize[found].stamp / DECISIONS_PER_UI);
      if (!within_spread(offset)) begin
        oversize_errors++;
        complain($sformatf("oversize notice at tx %0d stamped %0.1f ns from its start block, codeword stamps %0.1f to %0.1f ns",
                           checked.tx, offset, direction_min, direction_max));
      end
    end
  endtask

  task automatic close_decoder_reports();
    drain_decoder_reports(1);
    for (int i = oversize_cursor; i < expect_oversize.size(); i++) begin
      if (in_window(expect_oversize[i].tx) || near_end(expect_oversize[i].tx)) oversize_lost++;
      else begin
        oversize_errors++;
        complain($sformatf("no oversize notice for the frame at tx %0d block %0d", expect_oversize[i].tx,
                           expect_oversize[i].block));
      end
    end
  endtask

  //--------------------------------------------------------------------------------------------
  // Indicator statistics. The model's I records are the samples in order, and each must belong
  // to a C record that did not fail. We count the slice's sample pulses, so that a snapshot marks
  // exactly where its interval starts in that sequence (a sample in the snapshot's own cycle opens
  // the new interval). A read is answered somewhere between the request and its answer, so the
  // capture checker accepts any interval end between the counts at those two times.

  int sample_of_codeword [$];
  int samples_taken;
  int indicator_from;

  task automatic place_samples();
    int next = 0;
    foreach (expect_codeword[i]) begin
      if (!expect_codeword[i].fail && next < expect_sample_tx.size() && expect_sample_tx[next] == expect_codeword[i].tx
          && i < expect_oam.size() && expect_sample_value[next] == int'(expect_oam[i].indicator)) begin
        sample_of_codeword.push_back(next);
        next++;
      end else begin
        if (!expect_codeword[i].fail) begin
          complain($sformatf("no indicator sample for codeword tx %0d", expect_codeword[i].tx));
          setup_error = 1;
        end
        sample_of_codeword.push_back(-1);
      end
    end
    if (next != expect_sample_tx.size()) begin
      complain($sformatf("%0d indicator samples, %0d of them placed", expect_sample_tx.size(), next));
      setup_error = 1;
    end
    foreach (expect_log_codeword[i]) if (expect_log_codeword[i].fail) expect_spoiled[expect_log_codeword[i].tx] = int'(expect_log_codeword[i].spoiled);
  endtask

  always @(posedge clk) begin
    if (rst) begin
      samples_taken <= 0;
      indicator_from <= 0;
    end else begin
      if (snapshot_taken) indicator_from <= samples_taken;
      if (indicator_sample) samples_taken <= samples_taken + 1;
    end
  end

  // The register after samples [first, last) of the model since the last snapshot
  function automatic logic [24:0] indicator_value(int first, int last);
    logic [7:0] low = 8'hff;
    logic [7:0] high = 8'h00;
    logic [7:0] newest = last > 0 ? 8'(expect_sample_value[last - 1]) : 8'h00;
    for (int k = first; k < last; k++) begin
      if (8'(expect_sample_value[k]) < low) low = 8'(expect_sample_value[k]);
      if (8'(expect_sample_value[k]) > high) high = 8'(expect_sample_value[k]);
    end
    return {last > first, high, low, newest};
  endfunction

  // Without an outage or a core reset the slice's samples are the model's, one for one
  function automatic bit indicator_comparable();
    return window_count == 0;
  endfunction

  function automatic int samples_so_far();
    return samples_taken;
  endfunction

  // A read answered while the slice's samples went from read_first to read_last
  function automatic bit indicator_matches(logic [31:0] value, int read_first, int read_last, output string detail);
    logic [24:0] want = '0;
    if (read_last > expect_sample_value.size()) begin
      detail = $sformatf("%0d samples taken, the model has %0d", read_last, expect_sample_value.size());
      return 0;
    end
    for (int last = read_first; last <= read_last; last++) begin
      want = indicator_value(indicator_from, last);
      if (value[7:0] == want[7:0] && value[24] == want[24] && (!want[24] || value[23:8] == want[23:8])) begin
        detail = $sformatf("samples %0d to %0d", indicator_from, last);
        return 1;
      end
    end
    detail = $sformatf("read %07h, the model gives %07h after samples %0d to %0d", value[24:0], want, indicator_from,
                       read_last);
    return 0;
  endfunction

  // Expected loss markers for the capture checker, as line times
  function automatic int marker_count(bit clock);
    return clock ? expect_clock_loss.size() : expect_log_lock.size();
  endfunction

  function automatic real marker_time(bit clock, int i);
    return ui_time((clock ? expect_clock_loss[i] : expect_log_lock[i].stamp) / DECISIONS_PER_UI);
  endfunction

  function automatic bit marker_located(bit clock, int i);
    return clock || expect_log_lock[i].source == 2'd1;
  endfunction

  function automatic bit marker_offset_plausible(bit clock, real offset);
    if (stamp_checked == 0) return 1;
    if (clock) return offset >= direction_min - CLOCK_LOSS_EARLY_NS && offset <= direction_max + 5.0;
    return offset >= direction_min - 5.0 && offset <= direction_max + 5.0;
  endfunction

  function automatic bit marker_loose(real stamp_ns);
    return loose_time(stamp_ns);
  endfunction

  // Functions for the capture checker
  function automatic real line_time(longint decision);
    return ui_time(decision / DECISIONS_PER_UI);
  endfunction

  // A stamp that keeps the direction's located stamps within their 25 ns, however few there are yet
  function automatic bit within_spread(real offset);
    real low = offset < direction_min ? offset : direction_min;
    real high = offset > direction_max ? offset : direction_max;
    return stamp_checked == 0 || high - low <= DIRECTION_SPREAD_NS;
  endfunction

  function automatic bit offset_plausible(real offset);
    return stamp_checked == 0 || (offset >= direction_min - 5.0 && offset <= direction_max + 5.0);
  endfunction

  function automatic bit frame_loss_allowed(int tx);
    return in_window(tx) || near_end(tx);
  endfunction

  // Model counts of counters 4, 5, 8 and 9 for a snapshot taken between two line times, with
  // two codewords of pipeline before the first and one after the second
  function automatic void counter_range(real from_ns, real to_ns, output int low [4], output int high [4]);
    int tx_from = tx_of_decision(DECISIONS_PER_UI * ui_at(from_ns));
    int tx_to = tx_of_decision(DECISIONS_PER_UI * ui_at(to_ns));
    int order [4] = '{4, 5, 8, 9};
    foreach (low[c]) begin
      low[c] = 0;
      high[c] = 0;
      foreach (expect_counter[i]) begin
        if (expect_counter[i] != order[c]) continue;
        if (expect_counter_tx[i] <= tx_from - 2) low[c]++;
        if (expect_counter_tx[i] <= tx_to + 1) high[c]++;
      end
    end
  endfunction

  // Expected entries left at the end must lie in an outage or at the end of the line
  task automatic close_log();
    for (int i = log_codeword_cursor; i < expect_log_codeword.size(); i++) skip_expected(expect_log_codeword[i].tx, "codeword entry");
    for (int i = log_frames_cursor; i < expect_log_frames.size(); i++) skip_expected(expect_log_frames[i].tx, "bad-frame entry");
    for (int i = log_lock_cursor; i < expect_log_lock.size(); i++) skip_expected(expect_log_lock[i].tx, "lock-loss record");
    if (log_loss_cursor != expect_clock_loss.size() || log_return_cursor != expect_clock_return.size())
      log_error($sformatf("%0d of %0d clock losses and %0d of %0d returns logged", log_loss_cursor,
                          expect_clock_loss.size(), log_return_cursor, expect_clock_return.size()));
  endtask

  //--------------------------------------------------------------------------------------------
  // Closing checks

  task automatic report(string check, bit pass, string detail);
    $display("tb_top %s %s: %s (%s)", name, check, pass ? "pass" : "FAIL", detail);
    if (pass) checks_passed++;
    else checks_failed++;
  endtask

  initial begin : closing
    checks_passed = 0;
    checks_failed = 0;
    event_found = '0;
    clock_loss_found = 0;
    event_hidden = '0;
    wait (finish);
    drain_queues(1);

    // Records after the last match must lie in an outage
    if (cursor < expect_codeword.size() && !skewed) begin
      if (!lost_range_allowed(expect_codeword[cursor].tx, expect_codeword[expect_codeword.size() - 1].tx,
                              "not reported by the end")) codeword_errors++;
      else lost_in_window += expect_codeword.size() - cursor;
    end

    report("setup", !setup_error, $sformatf("%0d expected codewords, %0d transmitted, %0d outages",
                                            expect_codeword.size(), transmitted.size(), window_count));
    // the model knows nothing of lane skews, so such a direction is checked by its calibration
    if (skewed) $display("tb_top %s: not compared with the model, its lanes are skewed (%0d codewords reported)", name,
                         processed_count);
    else begin
      report("codewords", codeword_errors == 0 && beat_errors == 0 && matched > 0,
             $sformatf("%0d matched, %0d at their true start, %0d lost in outages, %0d cut short, %0d after the line, %0d errors",
                       matched, matched_transmitted, lost_in_window, cut_at_input, after_line, codeword_errors + beat_errors));
      report("oam blocks", oam_errors == 0 && oam_checked > 0, $sformatf("%0d checked, %0d errors", oam_checked, oam_errors));
      report("lock", lock_errors == 0 && lock_checked > 0, $sformatf("%0d codewords checked, %0d errors", lock_checked, lock_errors));
      if (stamp_checked > 0 || stamp_errors > 0 || coarse_errors > 0)
        report("stamps", stamp_errors == 0 && coarse_errors == 0 && direction_max - direction_min <= DIRECTION_SPREAD_NS,
             $sformatf("%0d stamps, offsets %0.1f to %0.1f ns, %0d errors", stamp_checked, direction_min,
                       direction_max, stamp_errors + coarse_errors));
      if (expect_frame.size() > 0 || frames_checked > 0 || frame_errors > 0)
        report("frames", frame_errors == 0 && frames_checked > 0,
               $sformatf("%0d of %0d checked, %0d lost and %0d cut in outages, %0d errors", frames_checked,
                         expect_frame.size(), frames_lost, frames_cut, frame_errors));
      if (expect_message.size() > 0 || messages_checked > 0 || message_errors > 0)
        report("messages", message_errors == 0 && messages_checked > 0,
               $sformatf("%0d of %0d checked, %0d lost and %0d cut in outages, %0d errors", messages_checked,
                         expect_message.size(), messages_lost, messages_cut, message_errors));
      close_lock_rules();
      report("lock rule counts", rule_errors == 0,
             $sformatf("%0d dropped, %0d missed, %0d verify misses, %0d failure limits, %0d pulses in outages",
                       rule_pulses[0], rule_pulses[1], rule_pulses[2], rule_pulses[3], rule_ignored));
      if (log_built) begin
        close_log();
        report("log records", log_errors == 0 && (log_checked[0] + log_checked[1] + log_checked[2] + log_checked[3] > 0
                                                  || expect_log_codeword.size() + expect_log_frames.size()
                                                     + expect_log_lock.size() + expect_clock_loss.size() == 0),
               $sformatf("%0d records and %0d dropped, %0d codeword, %0d bad-frame, %0d lock-loss, %0d loss and %0d return compared, %0d expected lost in outages, %0d loose, %0d errors",
                         log_records, log_dropped, log_checked[0], log_checked[1], log_checked[2], log_checked[3],
                         log_checked[4], log_lost_expected, log_loose, log_errors));
      end else if (want_log) begin
        report("log records", 0, "not built");
      end
      if (log_built && DIRECTION == 0)
        report("full stamp spacing", stamp_spacing_errors == 0 && stamp_gaps > 0,
               $sformatf("%0d gaps, the longest %0d core cycles, %0d above %0d across an overflow record, %0d without one",
                         stamp_gaps, stamp_gap_longest, stamp_gaps_overflowed, FULL_STAMP_SPACING, stamp_spacing_errors));
      if (triggers_built) begin
        int expected = 0;
        check_fire_offsets();
        for (int kind = 0; kind < 2; kind++) begin
          skip_fires(kind, expect_fire[kind].size());
          expected += expect_fire[kind].size();
        end
        report("oam fires", fire_errors == 0 && (fires_checked[0] + fires_checked[1] > 0 || expected == 0),
               $sformatf("%0d match and %0d threshold fires compared, %0d expected, %0d optional or in outages left out, %0d loose, %0d errors",
                         fires_checked[0], fires_checked[1], expected, fires_skipped, fires_loose, fire_errors));
      end else if (want_fires) begin
        report("oam fires", 0, "not built");
      end
      close_decoder_reports();
      if (expect_spoiled.size() > 0 || spoiled_errors > 0)
        report("spoiled counts", spoiled_errors == 0 && spoiled_failed_checked > 0,
               $sformatf("%0d codewords compared, %0d of them failed, %0d outside the model's sequence, %0d errors", spoiled_checked,
                         spoiled_failed_checked, spoiled_skipped, spoiled_errors));
      if (expect_oversize.size() > 0 || oversize_checked + oversize_errors > 0)
        report("oversize notices", oversize_errors == 0 && oversize_checked > 0,
               $sformatf("%0d of %0d compared, %0d lost in outages, %0d loose, %0d errors", oversize_checked,
                         expect_oversize.size(), oversize_lost, oversize_loose, oversize_errors));
    end
    report("decision fifo", fifo_transfer_errors == 0 && fifo_restart_errors == 0 && fifo_restarts_checked > 0,
           $sformatf("%0d restarts checked, %0d transfers in reset, %0d without restart flag",
                     fifo_restarts_checked, fifo_transfer_errors, fifo_restart_errors));

    for (int w = 0; w < window_count; w++) begin
      if (window_relock[w]) begin
        real returned, relocked;
        bit left;
        string cause, detail;
        returned = start_ns + window_return_ns[w];
        relocked = -1.0;
        left = 0;
        foreach (unlocked_at[i]) if (unlocked_at[i] >= start_ns + window_from_ns[w] - 2000.0 && unlocked_at[i] <= returned + 1000.0) left = 1;
        foreach (locked_at[i]) if (relocked < 0.0 && locked_at[i] > returned) relocked = locked_at[i];
        cause = "reset ended";
        if (window_kind[w] == "clock stop") cause = "clock returned";
        if (relocked < 0.0) detail = "never locked again";
        else if (!left) detail = "lock was never dropped";
        else detail = $sformatf("locked %0.1f us after the %s", (relocked - returned) / 1000.0, cause);
        report($sformatf("relock after %s at %0.0f ns", window_kind[w], window_from_ns[w]),
               relocked >= 0.0 && relocked - returned <= RELOCK_LIMIT_NS && left, detail);
      end
    end

    offset_min = direction_min;
    offset_max = direction_max;
    offset_count = skewed ? 0 : stamp_checked;
  end

endmodule
