`timescale 1ns / 1ps
// Capture, ECC and counter checks through the host port and the stored SRAM words
module capture_checker
  import tb_pkg::*;
#(
  parameter bit HOST_BUILT = 0,
  parameter bit CAPTURE_BUILT = 0,
  parameter bit TRIGGERS_BUILT = 0
) (
  input  logic        clk,
  input  logic [63:0] timebase,
  input  logic        finish,
  output int          checks_passed,
  output int          checks_failed
);

  /* verilator no_inline_module */

  localparam int RING_WORDS = 1 << 21;
  localparam int STORED_BYTES = 1536;
  localparam int MAX_FRAMES = 8192;
  localparam int PAGE_WORDS = 1024;
  localparam int READ_CHUNK = 168;
  localparam logic [31:0] CORE_BASE = 32'h0001_8000;
  localparam logic [31:0] SRAM_BASE = 32'h0002_0000;
  localparam real POLL_NS = 20_000.0;

  // Descriptor kinds
  localparam int KIND_FRAME = 0;
  localparam int KIND_FULL_STAMP = 1;
  localparam int KIND_LOCK_LOSS = 2;
  localparam int KIND_CLOCK_LOSS = 3;
  localparam int KIND_TRIGGER = 4;

  string name = "capture";
  int    errors_shown;

  function automatic void complain(string text);
    if (errors_shown < 40) $display("tb_top %s: %s (at %0.1f us)", name, text, $realtime / 1000.0);
    errors_shown++;
  endfunction

  task automatic report(string check, bit pass, string detail);
    $display("tb_top %s: %s (%s)", check, pass ? "pass" : "FAIL", detail);
    if (pass) checks_passed++;
    else checks_failed++;
  endtask

  //--------------------------------------------------------------------------------------------
  // Case settings

  bit      want_capture, want_ecc, want_counters, want_access, want_page_table, want_wrap;
  string   reset_domain [$];
  real     reset_end [$];
  int      capture_link;
  int      post_trigger_words = 32'h10_0000;
  int      link_list [$];
  int      post_trigger_list [$];
  string   final_kinds [$];
  real     arm_at [$];
  real     trigger_at [$];
  real     post_read_at [$];
  real     counters_at [$];
  real     indicator_at [$];
  real     capture_at [$];
  real     settings_read_at [$];
  real     sequences_from = -1.0;
  string   ecc_target [$];
  int      ecc_back [$];
  int      ecc_first [$];
  int      ecc_second [$];
  real     start_ns;

  task automatic read_case();
    string path = {case_dir(), "/case.txt"};
    int    fd = $fopen(path, "r");
    string line;
    string words [12];
    int    count, value;
    real   at;
    if (fd == 0) return;
    while ($fgets(line, fd)) begin
      count = split(line, words);
      if (count == 2 && words[0] == "check") begin
        if (words[1] == "capture") want_capture = 1;
        if (words[1] == "ecc") want_ecc = 1;
        if (words[1] == "counters") want_counters = 1;
        if (words[1] == "access_after_reset") want_access = 1;
        if (words[1] == "page_table") want_page_table = 1;
      end else if (count == 4 && words[0] == "reset") begin
        real from_ns, duration_ns;
        void'($sscanf(words[2], "%f", from_ns));
        void'($sscanf(words[3], "%f", duration_ns));
        reset_domain.push_back(words[1]);
        reset_end.push_back(from_ns + duration_ns);
      end else if (count == 2 && words[0] == "capture_link") begin
        void'($sscanf(words[1], "%d", value));
        link_list.push_back(value);
      end else if (count == 2 && words[0] == "post_trigger_words") begin
        void'($sscanf(words[1], "%d", value));
        post_trigger_list.push_back(value);
      end else if (count == 1 && words[0] == "ring_wrap") begin
        want_wrap = 1;
      end else if (count == 2 && words[0] == "final_record") begin
        final_kinds.push_back(words[1]);
      end else if (count == 2 && (words[0] == "arm" || words[0] == "trigger" || words[0] == "counters"
                                  || words[0] == "post_read" || words[0] == "indicator")) begin
        void'($sscanf(words[1], "%f", at));
        if (words[0] == "arm") arm_at.push_back(at);
        else if (words[0] == "trigger") trigger_at.push_back(at);
        else if (words[0] == "post_read") post_read_at.push_back(at);
        else if (words[0] == "indicator") indicator_at.push_back(at);
        else counters_at.push_back(at);
      end else if (count == 2 && words[0] == "capture") begin
        void'($sscanf(words[1], "%f", at));
        capture_at.push_back(at);
      end else if (count == 2 && words[0] == "host") begin
        void'($sscanf(words[1], "%f", at));
        if (sequences_from < 0.0 || at < sequences_from) sequences_from = at;
      end else if (count == 2 && words[0] == "settings_read") begin
        void'($sscanf(words[1], "%f", at));
        settings_read_at.push_back(at);
      end else if (words[0] == "trigger_mask" || words[0] == "trigger_sources" || words[0] == "stage"
                   || words[0] == "commit" || words[0] == "expect_trigger" || words[0] == "settings") begin
        read_trigger_line(words, count);
      end else if ((count == 4 || count == 5) && words[0] == "ecc_error") begin
        ecc_target.push_back(words[1]);
        void'($sscanf(words[2], "%d", value));
        ecc_back.push_back(value);
        void'($sscanf(words[3], "%d", value));
        ecc_first.push_back(value);
        value = -1;
        if (count == 5) void'($sscanf(words[4], "%d", value));
        ecc_second.push_back(value);
      end
    end
    $fclose(fd);
  endtask

  //--------------------------------------------------------------------------------------------
  // Trigger settings, their host actions and the triggers the model expects

  // A host action must land within this time of its case time, which the model assumes
  localparam real ACTION_LATE_NS = 50_000.0;
  localparam int  SETTINGS_WORDS = 13;
  localparam logic [31:0] MATCH_STAGED = 32'h200;
  localparam logic [31:0] MATCH_ACTIVE = 32'h240;
  localparam logic [31:0] TRIGGER_COMMIT = CORE_BASE + 32'h40;
  localparam int  REFUSED = 6;

  bit          masks_given;
  logic [6:0]  mask_value [DIRECTIONS];
  logic [1:0]  sources_value;
  real         stage_at [$];
  int          stage_direction [$];
  int          stage_word [$];
  logic [31:0] stage_value [$];
  bit          stage_refused [$];
  real         commit_at [$];
  bit          commit_refused [$];
  int          want_cause [$];
  int          want_direction [$];
  logic [6:0]  want_event [$];
  int          want_tx [$];
  longint      want_stamp [$];
  bit          settings_given;
  logic [31:0] settings_expected [DIRECTIONS][2][SETTINGS_WORDS];

  function automatic logic [31:0] direction_base(int d);
    return 32'h0001_0000 + 32'h1000 * d;
  endfunction

  task automatic read_trigger_line(string words [12], int count);
    int d, value;
    real at;
    logic [31:0] bits;
    if (words[0] == "trigger_mask" && count == 3) begin
      void'($sscanf(words[1], "%d", d));
      void'($sscanf(words[2], "%d", value));
      mask_value[d] = 7'(value);
      masks_given = 1;
    end else if (words[0] == "trigger_sources" && count == 2) begin
      void'($sscanf(words[1], "%d", value));
      sources_value = 2'(value);
    end else if (words[0] == "stage" && count == 6) begin
      void'($sscanf(words[1], "%f", at));
      void'($sscanf(words[2], "%d", d));
      void'($sscanf(words[3], "%d", value));
      void'($sscanf(words[4], "%h", bits));
      stage_at.push_back(at);
      stage_direction.push_back(d);
      stage_word.push_back(value);
      stage_value.push_back(bits);
      stage_refused.push_back(words[5] == "refused");
    end else if (words[0] == "commit" && count == 3) begin
      void'($sscanf(words[1], "%f", at));
      commit_at.push_back(at);
      commit_refused.push_back(words[2] == "refused");
    end else if (words[0] == "expect_trigger" && count == 6) begin
      longint stamp;
      void'($sscanf(words[1], "%d", value));
      want_cause.push_back(value);
      void'($sscanf(words[2], "%d", value));
      want_direction.push_back(value);
      void'($sscanf(words[3], "%d", value));
      want_event.push_back(7'(value));
      void'($sscanf(words[4], "%d", value));
      want_tx.push_back(value);
      void'($sscanf(words[5], "%d", stamp));
      want_stamp.push_back(stamp);
    end else if (words[0] == "settings" && count == 5) begin
      void'($sscanf(words[1], "%d", d));
      void'($sscanf(words[3], "%d", value));
      void'($sscanf(words[4], "%h", bits));
      settings_expected[d][words[2] == "active"][value] = bits;
      settings_given = 1;
    end
  endtask

  // Loads as all four slices give them, one cycle in all four at once
  real load_at [$];
  int  load_split;

  always @(posedge clk) begin
    if (tb_top.settings_load != '0) begin
      if (tb_top.settings_load != '1) load_split++;
      load_at.push_back($realtime);
    end
  end

  // Trigger records of the event log, both words, with the timebase at which each was written
  logic [63:0] trigger_log_word [$];
  logic [63:0] trigger_log_time [$];
  logic [63:0] trigger_log_cycle [$];
  int          trigger_log_taken;
  int          log_words_left;
  logic [63:0] trigger_first;
  bit          trigger_second;

  bit log_reset_since_arm;

  always @(posedge clk) begin
    if (tb_top.dut.core_rst || tb_top.dut.host_rst) log_reset_since_arm <= 1'b1;
    if (tb_top.dut.core_rst) begin
      log_words_left <= 0;
      trigger_second <= 0;
    end else if (tb_top.log_write) begin
      if (log_words_left > 0) begin
        log_words_left <= log_words_left - 1;
        if (trigger_second) begin
          trigger_log_word.push_back(trigger_first);
          trigger_log_time.push_back(tb_top.log_word);
          trigger_log_cycle.push_back(timebase);
        end
        trigger_second <= 0;
      end else begin
        log_words_left <= log_record_words(tb_top.log_word[63:60]) - 1;
        trigger_first <= tb_top.log_word;
        trigger_second <= tb_top.log_word[63:60] == 4'(LOG_TRIGGER);
      end
    end
  end

  int action_errors;
  int actions_done;
  int loads_wanted;
  real load_wanted_at [$];

  function automatic void action_error(string text);
    action_errors++;
    complain(text);
  endfunction

  task automatic action_in_time(string what, real at, real answered);
    if (answered > start_ns + at + ACTION_LATE_NS)
      action_error($sformatf("%s of %0.0f ns answered %0.1f us late", what, at, (answered - start_ns - at) / 1000.0));
  endtask

  task automatic write_masks();
    for (int d = 0; d < DIRECTIONS; d++) write_value(direction_base(d) + 32'h0C, 32'(mask_value[d]));
    write_value(CORE_BASE + 32'h28, 32'(sources_value));
    actions_done++;
  endtask

  // A string chosen by ?: comes out padded in Verilator, so the answers wanted are variables
  task automatic stage_write(int i);
    int status;
    logic [31:0] address = direction_base(stage_direction[i]) + MATCH_STAGED + 4 * stage_word[i];
    string wanted;
    write_raw(address, stage_value[i], status);
    action_in_time("settings write", stage_at[i], $realtime);
    if (stage_refused[i]) wanted = "REFUSED";
    else wanted = "OK";
    if (status != (stage_refused[i] ? REFUSED : 0))
      action_error($sformatf("write of %05h to %05h answered %0d, the model expects %s", stage_value[i], address, status,
                             wanted));
    actions_done++;
  endtask

  task automatic commit(int i);
    int status;
    logic [31:0] last, after;
    string wanted;
    read_value(TRIGGER_COMMIT, last);
    write_raw(TRIGGER_COMMIT, 32'(last[15:0] + 16'd1), status);
    action_in_time("TRIGGER_COMMIT", commit_at[i], $realtime);
    read_value(TRIGGER_COMMIT, after);
    if (commit_refused[i]) wanted = "REFUSED";
    else wanted = "OK";
    if (status != (commit_refused[i] ? REFUSED : 0) || after[15:0] != (commit_refused[i] ? last[15:0] : last[15:0] + 16'd1))
      action_error($sformatf("TRIGGER_COMMIT of %0d answered %0d and reads %0d after it, the model expects %s",
                             last[15:0] + 16'd1, status, after[15:0], wanted));
    if (!commit_refused[i]) load_wanted_at.push_back(commit_at[i]);
    actions_done++;
  endtask

  // Every arm and every commit that acts loads the settings once, within the time the model allows
  int loads_matched;

  task automatic check_loads();
    bit used [$];
    foreach (load_at[i]) used.push_back(0);
    foreach (load_wanted_at[w]) begin
      int found = -1;
      foreach (load_at[i])
        if (found < 0 && !used[i] && load_at[i] >= start_ns + load_wanted_at[w]
            && load_at[i] <= start_ns + load_wanted_at[w] + ACTION_LATE_NS) found = i;
      if (found < 0) action_error($sformatf("no settings load within %0.0f us of the action at %0.0f ns",
                                            ACTION_LATE_NS / 1000.0, load_wanted_at[w]));
      else begin
        used[found] = 1;
        loads_matched++;
      end
    end
    // host sequences may load the settings themselves
    foreach (load_at[i])
      if (!used[i] && (sequences_from < 0.0 || load_at[i] < start_ns + sequences_from))
        action_error($sformatf("a settings load at %0.1f us that no action asked for", (load_at[i] - start_ns) / 1000.0));
    if (load_split > 0) action_error($sformatf("%0d loads not in all four slices in one cycle", load_split));
  endtask

  // Staged and active settings of every direction after the line, against the model
  int settings_compared;
  int settings_errors;

  task automatic check_settings();
    for (int d = 0; d < DIRECTIONS; d++) begin
      for (int copy = 0; copy < 2; copy++) begin
        int status;
        logic [31:0] values [$];
        read_values(direction_base(d) + (copy ? MATCH_ACTIVE : MATCH_STAGED), SETTINGS_WORDS, status, values);
        if (status != 0 || values.size() != SETTINGS_WORDS) begin
          settings_errors++;
          complain($sformatf("READ of the %s settings of direction %0d answered %0d", copy ? "active" : "staged", d, status));
          continue;
        end
        foreach (values[w]) begin
          settings_compared++;
          if (values[w] != settings_expected[d][copy][w]) begin
            settings_errors++;
            complain($sformatf("direction %0d %s word %0d reads %05h, the model gives %05h", d, copy ? "active" : "staged", w,
                               values[w], settings_expected[d][copy][w]));
          end
        end
      end
    end
  endtask

  task automatic check_settings_at_end();
    if (!settings_given || !TRIGGERS_BUILT || settings_read_at.size() > 0) return;
    wait (actions_finished);
    check_settings();
  endtask

  // The trigger record of the event log for the capture just checked: one per accepted trigger,
  // with the cause, direction, event kind and capture number, the fire's stamp or the trigger
  // time, and in word 1 the timebase of the accept, against which the stamp is extended
  int trigger_records_compared;

  task automatic check_trigger_log(int cause, int direction, logic [6:0] event_kind, longint fire_decision,
                                   logic [15:0] number, longint trigger_time);
    logic [63:0] word, time_word, cycle, stamp;
    // a core reset since the arm empties the log ring, and the record may go with it
    if (log_reset_since_arm) begin
      trigger_log_taken = trigger_log_word.size();
      return;
    end
    if (trigger_log_word.size() != trigger_log_taken + 1) begin
      capture_error($sformatf("%0d trigger records in the log for capture %0d", trigger_log_word.size() - trigger_log_taken,
                              number));
      trigger_log_taken = trigger_log_word.size();
      return;
    end
    word = trigger_log_word[trigger_log_taken];
    time_word = trigger_log_time[trigger_log_taken];
    cycle = trigger_log_cycle[trigger_log_taken];
    trigger_log_taken++;
    trigger_records_compared++;
    if (int'(word[40:38]) != cause || int'(word[59:58]) != direction || word[37:31] != event_kind || word[15:0] != number
        || word[30:16] != '0)
      capture_error($sformatf("log trigger record %016h, expected cause %0d, direction %0d, event %02h, capture %0d", word,
                              cause, direction, event_kind, number));
    if (longint'(time_word * 20) != trigger_time || time_word > cycle)
      capture_error($sformatf("log trigger record word 1 is %0d, written at %0d, 20 times it %0d, TRIGGER_TIME gives %0d",
                              time_word, cycle, time_word * 20, trigger_time));
    stamp = extend_stamp(word[57:41], time_word);
    if (cause != 3) begin
      if (longint'(stamp) != trigger_time)
        capture_error($sformatf("log trigger record stamp %05h extends to %0d against word 1, TRIGGER_TIME gives %0d",
                                word[57:41], stamp, trigger_time));
    end else begin
      real offset, fire_ns;
      fire_ns = stamp_ns(longint'(stamp));
      offset = fire_ns - tb_top.line_time(direction, fire_decision);
      if (!tb_top.offset_plausible(direction, offset) || offset < -300.0 || offset > 300.0)
        capture_error($sformatf("log trigger record stamped %0.1f ns from the start of its codeword", offset));
      if (stamp_ns(trigger_time) < fire_ns || stamp_ns(trigger_time) > fire_ns + 20_000.0)
        capture_error($sformatf("trigger time %0.1f us after the fire's stamp", (stamp_ns(trigger_time) - fire_ns) / 1000.0));
    end
  endtask

  //--------------------------------------------------------------------------------------------
  // Frames of each direction as the model received them

  typedef struct {
    int           tx;
    int           block;
    int           length;
    logic [5:0]   status;
    longint       stamp;
    logic [7:0]   data [$];
  } model_frame_t;

  model_frame_t frames [DIRECTIONS][$];
  bit           frames_error;

  task automatic read_frames(int direction);
    string path = {case_dir(), $sformatf("/d%0d.frames", direction)};
    int    fd = $fopen(path, "r");
    string line;
    string words [12];
    int    count;
    if (fd == 0) begin
      complain($sformatf("cannot open %s", path));
      frames_error = 1;
      return;
    end
    while ($fgets(line, fd)) begin
      model_frame_t frame;
      logic [7:0] status;
      count = split(line, words);
      if (count == 0) continue;
      if (count != 7 || words[0] != "P") begin
        complain($sformatf("unparsed frame line in d%0d.frames", direction));
        frames_error = 1;
        continue;
      end
      void'($sscanf(words[1], "%d", frame.tx));
      void'($sscanf(words[2], "%d", frame.block));
      void'($sscanf(words[3], "%d", frame.length));
      void'($sscanf(words[4], "%h", status));
      frame.status = status[5:0];
      void'($sscanf(words[5], "%d", frame.stamp));
      if (words[6] != "-") begin
        for (int i = 0; i + 1 < words[6].len(); i += 2) begin
          logic [7:0] value;
          void'($sscanf(words[6].substr(i, i + 1), "%h", value));
          frame.data.push_back(value);
        end
      end
      if (frame.data.size() != frame.length) frames_error = 1;
      frames[direction].push_back(frame);
    end
    $fclose(fd);
  endtask

  //--------------------------------------------------------------------------------------------
  // Core-cycle times, kept as one linear map because the core clock has a fixed period

  longint reference_cycle = -1;
  real    reference_ns;

  always @(posedge clk) begin
    if (reference_cycle < 0 && timebase > 64'd16) begin
      reference_cycle = longint'(timebase);
      reference_ns = $realtime;
    end
  end

  function automatic real stamp_ns(longint stamp);
    return reference_ns + (real'(stamp) / 20.0 - real'(reference_cycle)) * CORE_PERIOD_NS;
  endfunction

  //--------------------------------------------------------------------------------------------
  // SRAM words as the two chip models hold them

  function automatic logic [71:0] stored_word(int address);
    return {tb_top.gen_sram[1].u_chip.memory[address], tb_top.gen_sram[0].u_chip.memory[address]};
  endfunction

  task automatic flip_stored_bit(int address, int bit_index);
    if (bit_index < 36) tb_top.gen_sram[0].u_chip.flip_bit(address, bit_index);
    else tb_top.gen_sram[1].u_chip.flip_bit(address, bit_index - 36);
  endtask

  //--------------------------------------------------------------------------------------------
  // Register access. Every request of this checker goes through one process, which calls the
  // host client. Verilator inlines a task at each place it is called, and the client's tasks are
  // large, so one place keeps the build small. Callers take turns in the order they asked, and a
  // caller that must know when its requests go out keeps the client for a few of them.

  localparam int CALL_READ = 0;
  localparam int CALL_WRITE = 1;
  localparam int CALL_RING = 2;
  localparam int CALL_HOLD = 3;
  localparam int CALL_HELD_READ = 4;
  localparam int CALL_RELEASE = 5;

  int          call_kind;
  logic [31:0] call_address;
  int          call_count;
  logic [31:0] call_value;
  logic [15:0] call_number;
  int          call_status;
  logic [31:0] call_values [$];
  logic [63:0] call_words [$];
  logic [1:0]  call_statuses [$];
  bit          call_pending;
  int          turn_next;
  int          turn_served;

  initial begin : host_calls
    forever begin
      wait (call_pending);
      case (call_kind)
        CALL_READ: tb_top.u_host.read_registers(call_address, call_count, call_status, call_values);
        CALL_WRITE: tb_top.u_host.write_register(call_address, call_value, call_status);
        CALL_RING: tb_top.u_host.capture_read_anywhere(call_number, call_address, call_count, call_status, call_words,
                                                       call_statuses);
        CALL_HOLD: tb_top.u_host.hold_client(call_status);
        CALL_HELD_READ: tb_top.u_host.read_held(call_address, call_status, call_value);
        default: tb_top.u_host.release_client();
      endcase
      call_pending = 0;
    end
  end

  task automatic take_host();
    int turn = turn_next++;
    wait (turn_served == turn);
  endtask

  task automatic give_host();
    turn_served++;
  endtask

  // One call while we have our turn
  task automatic call_host(int kind, logic [31:0] address, int count, logic [31:0] value, logic [15:0] number);
    call_kind = kind;
    call_address = address;
    call_count = count;
    call_value = value;
    call_number = number;
    call_pending = 1;
    wait (!call_pending);
  endtask

  task automatic read_values(input logic [31:0] address, input int count, output int status, output logic [31:0] values [$]);
    take_host();
    call_host(CALL_READ, address, count, 0, 0);
    status = call_status;
    values = call_values;
    give_host();
  endtask

  task automatic read_raw(input logic [31:0] address, output int status, output logic [31:0] value);
    logic [31:0] values [$];
    read_values(address, 1, status, values);
    value = values.size() > 0 ? values[0] : 32'hDEAD_BEEF;
  endtask

  task automatic write_raw(input logic [31:0] address, input logic [31:0] value, output int status);
    take_host();
    call_host(CALL_WRITE, address, 1, value, 0);
    status = call_status;
    give_host();
  endtask

  task automatic ring_read(input logic [15:0] capture, input logic [31:0] address, input int count, output int status,
                           output logic [63:0] words [$], output logic [1:0] statuses [$]);
    take_host();
    call_host(CALL_RING, address, count, 0, capture);
    status = call_status;
    words = call_words;
    statuses = call_statuses;
    give_host();
  endtask

  // Reads while the host client is ours alone, between hold_host and release_host
  task automatic hold_host();
    take_host();
    call_host(CALL_HOLD, 0, 0, 0, 0);
  endtask

  task automatic read_holding(input logic [31:0] address, output int status, output logic [31:0] value);
    call_host(CALL_HELD_READ, address, 1, 0, 0);
    status = call_status;
    value = call_value;
  endtask

  task automatic release_host();
    call_host(CALL_RELEASE, 0, 0, 0, 0);
    give_host();
  endtask

  int host_errors;

  task automatic read_value(logic [31:0] address, output logic [31:0] value);
    int status;
    read_raw(address, status, value);
    if (status != 0) begin
      host_errors++;
      complain($sformatf("READ of %05h answered %0d", address, status));
    end
  endtask

  task automatic write_value(logic [31:0] address, logic [31:0] value);
    int status;
    write_raw(address, value, status);
    if (status != 0) begin
      host_errors++;
      complain($sformatf("WRITE of %08h to %05h answered %0d", value, address, status));
    end
  endtask

  //--------------------------------------------------------------------------------------------
  // Ring walk, from the freeze address back to the oldest valid word, as the PC does it

  typedef struct {
    int          address;
    logic [63:0] descriptor;
    int          words;
  } record_t;

  record_t     records [$];
  int          capture_errors;
  int          frames_compared;
  int          frames_skipped;
  int          stamps_compared;
  real         offset_low [DIRECTIONS] = '{1.0e9, 1.0e9, 1.0e9, 1.0e9};
  real         offset_high [DIRECTIONS] = '{-1.0e9, -1.0e9, -1.0e9, -1.0e9};
  int          ecc_seen;

  function automatic int payload_words(logic [63:0] descriptor);
    case (int'(descriptor[63:61]))
      KIND_FRAME: return (int'(descriptor[58:48]) < STORED_BYTES ? int'(descriptor[58:48]) + 7 : STORED_BYTES + 7) / 8;
      KIND_FULL_STAMP: return 1;
      KIND_LOCK_LOSS, KIND_CLOCK_LOSS, KIND_TRIGGER: return 0;
      default: return -1;
    endcase
  endfunction

  function automatic logic [63:0] ring_data(int address, output int status);
    logic [63:0] data;
    status = hsiao_decode(stored_word(address), data);
    return data;
  endfunction

  task automatic capture_error(string text);
    capture_errors++;
    complain(text);
  endtask

  // At a descriptor that cannot be read we go on from the last descriptor of the nearest older
  // page with a valid entry, as the PC does. Only pages written since the arm count.
  int          restarts;
  bit          walk_ended_whole;
  int          restart_from [$];
  int          restart_to [$];

  task automatic walk_ring(int freeze, longint written, bit use_table);
    int address = freeze;
    longint valid = written < RING_WORDS ? written : RING_WORDS;
    longint back = (int'(written - 1) - address) & (RING_WORDS - 1);
    records.delete();
    restart_from.delete();
    restart_to.delete();
    while (1) begin
      record_t record;
      int status;
      if (back >= valid) break;
      record.address = address;
      record.descriptor = ring_data(address, status);
      if (status == 2 && use_table) begin
        int resume = -1;
        for (int step = 1; step < RING_WORDS / PAGE_WORDS; step++) begin
          int page = (address / PAGE_WORDS - step) & (RING_WORDS / PAGE_WORDS - 1);
          logic [31:0] entry;
          int candidate;
          if (page == freeze / PAGE_WORDS) break;
          read_value(SRAM_BASE + 32'h8000 + 4 * page, entry);
          candidate = page * PAGE_WORDS + int'(entry[9:0]);
          if (((int'(written - 1) - page * PAGE_WORDS) & (RING_WORDS - 1)) >= valid) break;
          if (entry[15]) begin
            resume = candidate;
            break;
          end
        end
        restarts++;
        restart_from.push_back(address);
        restart_to.push_back(resume);
        if (resume < 0) break;
        address = resume;
        back = (int'(written - 1) - address) & (RING_WORDS - 1);
        continue;
      end
      if (status == 2 || (status != 0 && !use_table)) begin
        capture_error($sformatf("descriptor at %06h reads with ECC status %0d", address, status));
        break;
      end
      record.words = payload_words(record.descriptor);
      if (record.words < 0) begin
        capture_error($sformatf("descriptor %016h at %06h has a reserved kind", record.descriptor, address));
        break;
      end
      if (back + record.words >= valid) break;
      records.push_front(record);
      address = (address - 1 - record.words) & (RING_WORDS - 1);
      back += 1 + record.words;
    end
    walk_ended_whole = back == valid;
  endtask

  // Each page the walk covers in full must name its last descriptor
  int pages_compared;

  // In a wrapped ring we take the 16 pages below the freeze page. The wrap shortcut puts filler
  // records in the older pages, and those have no entries.
  task automatic check_page_table(int freeze, bit wrapped);
    int last_page = freeze / PAGE_WORDS;
    int first_page = wrapped ? last_page - 16 : records.size() > 0 ? records[0].address / PAGE_WORDS + 1 : 0;
    for (int step = first_page; step < last_page && step < first_page + 16; step++) begin
      int page = step & (RING_WORDS / PAGE_WORDS - 1);
      logic [31:0] entry;
      int last = -1;
      foreach (records[r]) if (records[r].address / PAGE_WORDS == page) last = records[r].address;
      read_value(SRAM_BASE + 32'h8000 + 4 * page, entry);
      pages_compared++;
      if (last >= 0 && (!entry[15] || int'(entry[9:0]) != last % PAGE_WORDS))
        capture_error($sformatf("page %0d entry %08h, its last descriptor is at offset %0d", page, entry, last % PAGE_WORDS));
    end
  endtask

  // Captured frames of a direction must follow the model's frames in order from the first match
  int frame_cursor [DIRECTIONS];
  bit frame_started [DIRECTIONS];

  function automatic bit same_frame(model_frame_t want, record_t record, logic [7:0] bytes [$]);
    logic [7:0] status = {1'b0, want.length > STORED_BYTES, want.status};
    int length = want.length > 2047 ? 2047 : want.length;
    if (int'(record.descriptor[58:48]) != length || record.descriptor[47:40] != status) return 0;
    for (int i = 0; i < bytes.size(); i++) begin
      logic [7:0] expected = i < want.data.size() && i < STORED_BYTES ? want.data[i] : 8'h00;
      if (bytes[i] != expected) return 0;
    end
    return 1;
  endfunction

  // Line time of the oldest frame that the walk meets before any full-stamp record. In a wrapped
  // ring that frame's own full stamp was overwritten, and the specification bounds how long the
  // oldest records may go without a reference: a full stamp every 2^12 core cycles (43.7 us), plus
  // the longest frame, whose stamp is its start, plus 10 us for the capture FIFO and the writes.
  // +oldest_reference_us=N replaces the bound, to see the check fail.
  real oldest_unreferenced_ns;
  real oldest_reference_gap_us = -1.0;
  real oldest_reference_bound_us;
  initial begin
    real bound_us;
    oldest_reference_bound_us = $value$plusargs("oldest_reference_us=%f", bound_us) ? bound_us
                                : 4096.0 * CORE_PERIOD_NS / 1000.0 + 1526.0 * 8.0 / 2500.0 + 10.0;
  end

  task automatic check_frame(record_t record, longint full_stamp, bit stamp_known);
    int direction = int'(record.descriptor[60:59]);
    logic [7:0] bytes [$];
    int found = -1;
    for (int w = 0; w < record.words; w++) begin
      int status;
      logic [63:0] data = ring_data((record.address - record.words + w) & (RING_WORDS - 1), status);
      if (status != 0) capture_error($sformatf("frame word at %06h reads with ECC status %0d before any error was put in",
                                               record.address - record.words + w, status));
      for (int b = 0; b < 8; b++) bytes.push_back(data[63 - 8 * b -: 8]);
    end
    if (direction / 2 != capture_link) begin
      capture_error($sformatf("frame of direction %0d in a capture of link %0d", direction, capture_link));
      return;
    end
    for (int i = frame_cursor[direction]; i < frames[direction].size(); i++) begin
      if (same_frame(frames[direction][i], record, bytes)) begin
        found = i;
        break;
      end
      if (frame_started[direction] && i > frame_cursor[direction] + 64) break;
    end
    if (found < 0) begin
      capture_error($sformatf("captured frame of direction %0d, %0d bytes, status %02h, matches no model frame",
                              direction, record.descriptor[58:48], record.descriptor[47:40]));
      return;
    end
    if (frame_started[direction] && found > frame_cursor[direction]) begin
      frames_skipped += found - frame_cursor[direction];
      if (!tb_top.frame_loss_allowed(direction, frames[direction][frame_cursor[direction]].tx))
        capture_error($sformatf("%0d frames of direction %0d missing before tx %0d block %0d", found - frame_cursor[direction],
                                direction, frames[direction][found].tx, frames[direction][found].block));
    end
    frame_started[direction] = 1;
    frame_cursor[direction] = found + 1;
    frames_compared++;
    if (!stamp_known && oldest_unreferenced_ns < 0.0)
      oldest_unreferenced_ns = tb_top.line_time(direction, frames[direction][found].stamp);
    if (stamp_known) begin
      longint stamp = 20 * full_stamp + longint'($signed(record.descriptor[39:0]));
      real offset = stamp_ns(stamp) - tb_top.line_time(direction, frames[direction][found].stamp);
      stamps_compared++;
      if (offset < offset_low[direction]) offset_low[direction] = offset;
      if (offset > offset_high[direction]) offset_high[direction] = offset;
      if (offset_high[direction] - offset_low[direction] > 25.0 || !tb_top.offset_plausible(direction, offset))
        capture_error($sformatf("frame of direction %0d tx %0d stamped %0.1f ns from its start block", direction,
                                frames[direction][found].tx, offset));
    end
  endtask

  longint trigger_stamp = -1;

  // Loss markers of the walk, and the stretch of line time it covers
  int  marker_direction [$];
  bit  marker_clock [$];
  real marker_ns [$];
  real span_from_ns;
  real span_to_ns;

  int         record_cause = 1;
  int         record_direction;
  logic [6:0] record_event;

  task automatic check_records(int freeze, int trigger_address, logic [15:0] capture);
    longint full_stamp;
    bit     stamp_known;
    int     triggers;
    longint last_full = -1;
    marker_direction.delete();
    marker_clock.delete();
    marker_ns.delete();
    span_from_ns = -1.0;
    span_to_ns = -1.0;
    oldest_unreferenced_ns = -1.0;
    foreach (frame_started[d]) frame_started[d] = 0;
    foreach (records[r]) begin
      record_t record = records[r];
      int kind = int'(record.descriptor[63:61]);
      if (stamp_known) begin
        span_to_ns = stamp_ns(20 * full_stamp + longint'($signed(record.descriptor[39:0])));
        if (span_from_ns < 0.0) span_from_ns = span_to_ns;
      end
      case (kind)
        KIND_LOCK_LOSS, KIND_CLOCK_LOSS: begin
          if (!stamp_known) capture_error($sformatf("loss marker at %06h before any full stamp", record.address));
          else begin
            marker_direction.push_back(int'(record.descriptor[60:59]));
            marker_clock.push_back(kind == KIND_CLOCK_LOSS);
            marker_ns.push_back(span_to_ns);
          end
        end
        KIND_FULL_STAMP: begin
          int status;
          logic [63:0] value = ring_data((record.address - 1) & (RING_WORDS - 1), status);
          if (record.descriptor[39:0] != '0) capture_error("full-stamp record with a non-zero delta");
          if (last_full >= 0 && longint'(value) - last_full > (longint'(1) << 12))
            capture_error($sformatf("full stamps %0d core cycles apart", longint'(value) - last_full));
          if (!stamp_known && oldest_unreferenced_ns < 0.0) oldest_reference_gap_us = 0.0;
          if (!stamp_known && oldest_unreferenced_ns >= 0.0) begin
            oldest_reference_gap_us = (stamp_ns(20 * longint'(value)) - oldest_unreferenced_ns) / 1000.0;
            if (oldest_reference_gap_us > oldest_reference_bound_us)
              capture_error($sformatf("the oldest frame lies %0.1f us before the first full stamp of the ring, bound %0.1f us",
                                      oldest_reference_gap_us, oldest_reference_bound_us));
          end
          last_full = longint'(value);
          full_stamp = longint'(value);
          stamp_known = 1;
        end
        KIND_FRAME: check_frame(record, full_stamp, stamp_known);
        KIND_TRIGGER: begin
          triggers++;
          if (stamp_known) trigger_stamp = 20 * full_stamp + longint'($signed(record.descriptor[39:0]));
          if (record.address != trigger_address)
            capture_error($sformatf("trigger record at %06h, TRIGGER_ADDRESS gives %06h", record.address, trigger_address));
          if (record.descriptor[58:48] != 11'(record_cause) || int'(record.descriptor[60:59]) != record_direction
              || record.descriptor[47:40] != {1'b0, record_event})
            capture_error($sformatf("trigger record %016h, expected cause %0d, direction %0d, event %02h", record.descriptor,
                                    record_cause, record_direction, record_event));
        end
        default: ;
      endcase
    end
    if (triggers != 1) capture_error($sformatf("%0d trigger records in the ring", triggers));

    // The freeze is the first descriptor once P words follow the trigger record
    begin
      int after = (freeze - trigger_address) & (RING_WORDS - 1);
      if (after < post_trigger_words) capture_error($sformatf("frozen %0d words after the trigger, P is %0d", after, post_trigger_words));
      foreach (records[r]) begin
        int distance = (records[r].address - trigger_address) & (RING_WORDS - 1);
        if (records[r].address != freeze && distance >= post_trigger_words && distance < after)
          capture_error($sformatf("descriptor at %06h already lies %0d words after the trigger", records[r].address, distance));
      end
    end
  endtask

  // The readout must return what the SRAM holds, with the status the PC would decode. We also
  // read a few words past the freeze, because before the ring wraps they are the only words in
  // reach that this capture never wrote, and those must read invalid with data 0. Once the ring
  // has wrapped they hold the oldest words of the capture and must read as stored.
  localparam int PAST_FREEZE_WORDS = 8;

  bit spoil_unwritten = $test$plusargs("spoil_unwritten");
  int unwritten_compared;
  int older_compared;

  task automatic check_readout(logic [15:0] capture, int freeze, int count, int past, longint written);
    int first = (freeze - count + 1) & (RING_WORDS - 1);
    int total = count + past;
    for (int offset = 0; offset < total; offset += READ_CHUNK) begin
      int status, chunk;
      logic [63:0] words [$];
      logic [1:0] statuses [$];
      chunk = total - offset < READ_CHUNK ? total - offset : READ_CHUNK;
      ring_read(capture, 32'((first + offset) & (RING_WORDS - 1)), chunk, status, words, statuses);
      if (status != 0) begin
        capture_error($sformatf("CAPTURE_READ at %06h answered %0d", (first + offset) & (RING_WORDS - 1), status));
        return;
      end
      for (int i = 0; i < chunk; i++) begin
        int address = (first + offset + i) & (RING_WORDS - 1);
        int own;
        logic [63:0] data = ring_data(address, own);
        // a word that this capture never wrote is invalid, with data 0
        // (+spoil_unwritten expects what the SRAM holds there instead)
        if (longint'((int'(written - 1) - address) & (RING_WORDS - 1)) >= (written < RING_WORDS ? written : RING_WORDS)) begin
          unwritten_compared++;
          if (!spoil_unwritten) begin
            own = 3;
            data = '0;
          end
        end else if (offset + i >= count) begin
          older_compared++;
        end
        if (statuses[i] != 2'(own) || (own != 2 && words[i] != data))
          capture_error($sformatf("readout of %06h gave %016h status %0d, the SRAM holds %016h status %0d", address,
                                  words[i], statuses[i], data, own));
      end
    end
  endtask

  //--------------------------------------------------------------------------------------------
  // Wrap shortcut, a test of this checker only. With +wrap_shortcut_words=N the first arm moves the
  // controller's write address to N words before the end of the ring, so a short capture crosses
  // address 0 and the controller counts the ring as wrapped. After the freeze we fill the words
  // that the capture never wrote with full-stamp records that repeat its first stamp, so the walk
  // runs through the whole ring. It tests neither the RTL's wrap nor a real older pass.

  int wrap_shortcut_words;
  bit wrap_shortcut = $value$plusargs("wrap_shortcut_words=%d", wrap_shortcut_words) != 0;
  int filler_records;

  task automatic store_word(int address, logic [63:0] data);
    logic [71:0] word = {hsiao_check(data), data};
    tb_top.gen_sram[0].u_chip.store(address, word[35:0]);
    tb_top.gen_sram[1].u_chip.store(address, word[71:36]);
  endtask

`ifdef TB_CAPTURE
  initial if (wrap_shortcut) begin
    // the arm clears the address at this edge, and no write follows in the next cycle
    @(posedge tb_top.dut.u_sram_controller.fabric.clk iff tb_top.dut.u_sram_controller.fabric.head_arm);
    #1;
    tb_top.dut.u_sram_controller.fabric.written_low = 21'(RING_WORDS - wrap_shortcut_words);
  end
`endif

  task automatic fill_unwritten(int freeze, longint written);
    int first = (freeze + 1) & (RING_WORDS - 1);
    int status;
    logic [63:0] stamp = ring_data(RING_WORDS - wrap_shortcut_words, status);
    int address = RING_WORDS - wrap_shortcut_words - 1;
    int count = (address - first + 1) / 2;
    if (written < RING_WORDS) return;
    for (int r = 0; r < count; r++) begin
      store_word(address, {3'(KIND_FULL_STAMP), 61'd0});
      store_word(address - 1, stamp);
      address -= 2;
    end
    filler_records = count;
    // an odd word left at the bottom is the descriptor of a record cut by the freeze
    if (address == first) store_word(address, {3'(KIND_FULL_STAMP), 61'd0});
  endtask

  //--------------------------------------------------------------------------------------------
  // ECC: errors put into stored words, then read back through the port

  int ecc_errors;
  int recovered = -1;
  int clean_records;

  function automatic int ecc_address(int e, int freeze);
    if (ecc_target[e] == "word") return (freeze - ecc_back[e]) & (RING_WORDS - 1);
    if (ecc_target[e] == "descriptor") return ecc_back[e] < records.size() ? records[records.size() - 1 - ecc_back[e]].address : -1;
    if (ecc_target[e] == "page_first") begin
      int page = ((freeze / PAGE_WORDS) - ecc_back[e]) & (RING_WORDS / PAGE_WORDS - 1);
      foreach (records[r]) if (records[r].address / PAGE_WORDS == page) return records[r].address;
    end
    return -1;
  endfunction

  task automatic check_ecc(logic [15:0] capture, int freeze, longint written);
    logic [31:0] corrected_before, uncorrectable_before, corrected_after, uncorrectable_after, last;
    record_t clean [$];
    int singles = 0;
    int doubles = 0;
    int last_address = -1;
    int damaged = 0;
    bit last_double;
    clean = records;
    clean_records = clean.size();
    read_value(SRAM_BASE + 32'h14, corrected_before);
    read_value(SRAM_BASE + 32'h18, uncorrectable_before);
    foreach (ecc_back[e]) begin
      int address = ecc_address(e, freeze);
      int status, own;
      logic [63:0] original, data, words [$];
      logic [1:0] statuses [$];
      if (address < 0) begin
        ecc_errors++;
        complain($sformatf("no %s %0d back from the freeze for an error", ecc_target[e], ecc_back[e]));
        continue;
      end
      original = ring_data(address, own);
      flip_stored_bit(address, ecc_first[e]);
      if (ecc_second[e] >= 0) flip_stored_bit(address, ecc_second[e]);
      data = ring_data(address, own);
      if (ecc_target[e] != "word" && own == 2) damaged++;

      // our own decoder must see what we put in, or the test itself is wrong
      if (own != (ecc_second[e] >= 0 ? 2 : 1) || (own == 1 && data != original)) begin
        ecc_errors++;
        complain($sformatf("the testbench decoder gives status %0d for the error at %06h", own, address));
      end

      ring_read(capture, 32'(address), 1, status, words, statuses);
      if (status != 0 || words.size() != 1) begin
        ecc_errors++;
        complain($sformatf("CAPTURE_READ of %06h answered %0d", address, status));
        continue;
      end
      if (statuses[0] != 2'(own) || (own == 1 && words[0] != original)) begin
        ecc_errors++;
        complain($sformatf("word at %06h with bits %0d %0d flipped reads %016h status %0d, expected %016h status %0d",
                           address, ecc_first[e], ecc_second[e], words[0], statuses[0], original, own));
      end
      if (own == 1) singles++;
      else doubles++;
      last_address = address;
      last_double = own == 2;
    end
    read_value(SRAM_BASE + 32'h14, corrected_after);
    read_value(SRAM_BASE + 32'h18, uncorrectable_after);
    read_value(SRAM_BASE + 32'h1C, last);
    if (corrected_after - corrected_before != 32'(singles) || uncorrectable_after - uncorrectable_before != 32'(doubles)) begin
      ecc_errors++;
      complain($sformatf("ECC counters rose by %0d and %0d for %0d single and %0d double errors",
                         corrected_after - corrected_before, uncorrectable_after - uncorrectable_before, singles, doubles));
    end
    if (last_address >= 0 && (int'(last[20:0]) != last_address || last[31] != last_double || last[30] == last_double)) begin
      ecc_errors++;
      complain($sformatf("ECC_LAST is %08h, the last error was at %06h", last, last_address));
    end
    ecc_seen = singles + doubles;

    // A damaged descriptor costs its own record and the older ones of its page, nothing else
    if (damaged > 0) begin
      walk_ring(freeze, written, 1);
      if (restarts != damaged) begin
        ecc_errors++;
        complain($sformatf("the walk restarted %0d times for %0d damaged descriptors", restarts, damaged));
      end
      foreach (clean[r]) begin
        bit lost = 0;
        bit found = 0;
        foreach (restart_from[i])
          if (clean[r].address <= restart_from[i] && clean[r].address > restart_to[i]) lost = 1;
        foreach (records[k]) if (records[k].address == clean[r].address) found = 1;
        if (lost == found) begin
          ecc_errors++;
          complain($sformatf("record at %06h %s after the damaged descriptor", clean[r].address,
                             found ? "still found" : "lost"));
        end
      end
      recovered = records.size();
    end
  endtask

  //--------------------------------------------------------------------------------------------
  // Counters 4, 5, 8 and 9 at a snapshot, against the model's lock decisions

  int counter_errors;
  int counters_compared;

  task automatic check_counters(real at);
    logic [31:0] latest;
    int counters [4] = '{4, 5, 8, 9};
    real taken;
    real written;
    read_value(CORE_BASE + 32'h10, latest);
    taken = $realtime;
    write_value(CORE_BASE + 32'h10, 32'(latest[15:0] + 16'd1));
    written = $realtime;
    for (int d = 0; d < DIRECTIONS; d++) begin
      int low_bound [4], high_bound [4];
      logic [31:0] words [$];
      int status;
      // the snapshot is taken between the two responses
      tb_top.counter_bounds(d, taken - start_ns, written - start_ns, low_bound, high_bound);
      // counters 4 and 5, then 8 and 9, each as low and high words
      for (int pair = 0; pair < 2; pair++) begin
        read_values(32'h0001_0000 + 32'h1000 * d + 32'h100 + 8 * counters[2 * pair], 4, status, words);
        if (status != 0 || words.size() != 4) begin
          host_errors++;
          complain($sformatf("READ of direction %0d counters answered %0d", d, status));
          continue;
        end
        for (int k = 0; k < 2; k++) begin
          int c = 2 * pair + k;
          logic [63:0] value = {words[2 * k + 1], words[2 * k]};
          counters_compared++;
          if (value < 64'(low_bound[c]) || value > 64'(high_bound[c])) begin
            counter_errors++;
            complain($sformatf("direction %0d counter %0d is %0d, the model gives %0d to %0d", d, counters[c], value,
                               low_bound[c], high_bound[c]));
          end
        end
      end
    end
  endtask

  //--------------------------------------------------------------------------------------------
  // Register accesses across the end of each domain reset: every one is answered, DOMAIN_RESET
  // until the bridge has seen the release and OK from then on

  localparam real ACCESS_LEAD_NS = 3000.0;
  localparam int  ACCESS_TRIES = 40;

  int access_errors;
  int access_resets_checked;

  function automatic bit rx_in_reset(int direction);
    case (direction)
      0: return tb_top.dut.gen_direction[0].u_rx.fabric.rx_rst;
      1: return tb_top.dut.gen_direction[1].u_rx.fabric.rx_rst;
      2: return tb_top.dut.gen_direction[2].u_rx.fabric.rx_rst;
      default: return tb_top.dut.gen_direction[3].u_rx.fabric.rx_rst;
    endcase
  endfunction

  function automatic logic [31:0] domain_register(string domain);
    case (domain)
      "core": return CORE_BASE;
      "sram": return SRAM_BASE;
      "osc":  return 32'h0003_0000;
      "host": return 32'h0000_0000;
      "rx0":  return 32'h0004_0000;
      "rx1":  return 32'h0004_0100;
      "rx2":  return 32'h0004_0200;
      default: return 32'h0004_0300;
    endcase
  endfunction

  localparam real RESTART_WAIT_NS = 200_000.0;
  localparam int  OPENING_WORDS = 16;

  task automatic access_across(int r, string domain, real end_ns);
    int statuses [$];
    int status, first_ok;
    logic [31:0] value;
    real reset_sent;
    first_ok = -1;

    // a receive domain leaves reset only after its clock has been steady for STABLE_TIME
    if (domain.substr(0, 1) == "rx") begin
      int direction = domain.substr(2, 2).atoi();
      if (start_ns + end_ns - ACCESS_LEAD_NS > $realtime) #(start_ns + end_ns - ACCESS_LEAD_NS - $realtime);
      while (!rx_in_reset(direction) && $realtime < start_ns + end_ns + 10_000.0) #100.0;
      while (rx_in_reset(direction)) #100.0;
    end else begin
      // the reads that followed the reset request in its burst come first
      wait (tb_top.reset_finished[r]);
      reset_sent = start_ns + tb_top.reset_rise[r];
      foreach (tb_top.reset_probe_status[r][i]) begin
        statuses.push_back(tb_top.reset_probe_status[r][i]);
        if (tb_top.reset_probe_status[r][i] == 0 && first_ok < 0) begin
          first_ok = i;
          value = tb_top.reset_probe_value[r][i];
        end
      end
      if (tb_top.reset_write_status[r] != 0) begin
        access_errors++;
        complain($sformatf("RESET_REQUEST of the %s domain answered %0d", domain, tb_top.reset_write_status[r]));
      end
    end
    for (int attempt = statuses.size(); attempt < ACCESS_TRIES && first_ok < 0; attempt++) begin
      read_raw(domain_register(domain), status, value);
      statuses.push_back(status);
      if (status == 0) first_ok = attempt;
    end
    access_resets_checked++;

    // a host reset loses the requests and responses in flight with it
    foreach (statuses[i]) begin
      if (statuses[i] != 0 && statuses[i] != 5 && !(domain == "host" && (statuses[i] == 2 || statuses[i] == -1))) begin
        access_errors++;
        complain($sformatf("access %0d around the end of the %s reset answered %0d", i, domain, statuses[i]));
      end
    end
    $display("tb_top access: %s reset, answers %p", domain, statuses);
    if (first_ok < 0) begin
      access_errors++;
      complain($sformatf("no access succeeded within %0d tries after the %s reset", ACCESS_TRIES, domain));
    end else if (domain == "host" && value != 32'h5043_4D01) begin
      access_errors++;
      complain($sformatf("IDENTITY reads %08h after the host reset", value));
    end

    // A core or host reset empties the log ring, which must then open with a full stamp, due at
    // once after a ring reset, and the restart record of this reset must be the first restart record
    // among its first 16 words. The log follower reads the ring of each generation from index 0.
    if (first_ok >= 0 && (domain == "core" || domain == "host")) begin
      int found = -1;
      int restart_at = -1;
      int position = 0;
      real deadline = $realtime + RESTART_WAIT_NS;
      while (found < 0 && $realtime < deadline) begin
        foreach (tb_top.u_host.log_first_at[k]) if (tb_top.u_host.log_first_at[k] > reset_sent) found = k;
        if (found < 0) #1000.0;
      end

      // walk the opening records as their words arrive
      while (found >= 0 && restart_at < 0 && position < OPENING_WORDS && $realtime < deadline) begin
        int key = found * OPENING_WORDS + position;
        if (!tb_top.u_host.log_opening.exists(key)) begin
          #1000.0;
        end else begin
          logic [3:0] kind = tb_top.u_host.log_opening[key][63:60];
          if (kind == 4'(LOG_RESTART)) restart_at = position;
          else position += log_record_words(kind);
        end
      end

      if (found < 0) begin
        access_errors++;
        complain($sformatf("no log word of index 0 was read after the %s reset", domain));
      end else if (tb_top.u_host.log_first_word[found][63:60] != 4'(LOG_FULL_STAMP)) begin
        access_errors++;
        complain($sformatf("log word 0 after the %s reset is %016h, not a full stamp", domain,
                           tb_top.u_host.log_first_word[found]));
      end else if (restart_at < 0) begin
        access_errors++;
        complain($sformatf("no restart record in the first %0d log words after the %s reset",
                           OPENING_WORDS, domain));
      end else if (!tb_top.u_host.log_opening[found * OPENING_WORDS + restart_at][28 + (domain == "core" ? 4 : 6)]) begin
        access_errors++;
        complain($sformatf("log word %0d after the %s reset is %016h, a restart record without its domain", restart_at,
                           domain, tb_top.u_host.log_opening[found * OPENING_WORDS + restart_at]));
      end else begin
        $display("tb_top access: %s reset, log opens with a full stamp, restart record at word %0d", domain, restart_at);
      end
    end
  endtask

  initial begin : accesses
    wait (start_ns > 0.0);
    if (HOST_BUILT && want_access) foreach (reset_domain[r]) access_across(r, reset_domain[r], reset_end[r]);
  end

  //--------------------------------------------------------------------------------------------
  // Direction benches, named by number

`define BENCH_CALL(direction, call) \
    case (direction) \
      0: return tb_top.gen_bench[0].u_bench.call; \
      1: return tb_top.gen_bench[1].u_bench.call; \
      2: return tb_top.gen_bench[2].u_bench.call; \
      default: return tb_top.gen_bench[3].u_bench.call; \
    endcase

  function automatic int bench_marker_count(int direction, bit clock);
    `BENCH_CALL(direction, marker_count(clock))
  endfunction

  function automatic real bench_marker_time(int direction, bit clock, int i);
    `BENCH_CALL(direction, marker_time(clock, i))
  endfunction

  function automatic bit bench_marker_located(int direction, bit clock, int i);
    `BENCH_CALL(direction, marker_located(clock, i))
  endfunction

  function automatic bit bench_marker_plausible(int direction, bit clock, real offset);
    `BENCH_CALL(direction, marker_offset_plausible(clock, offset))
  endfunction

  function automatic bit bench_loose(int direction, real at);
    `BENCH_CALL(direction, marker_loose(at))
  endfunction

  function automatic bit bench_indicator_comparable(int direction);
    `BENCH_CALL(direction, indicator_comparable())
  endfunction

  function automatic int bench_samples(int direction);
    `BENCH_CALL(direction, samples_so_far())
  endfunction

  function automatic bit bench_indicator_matches(int direction, logic [31:0] value, int first, int last,
                                                 output string detail);
    `BENCH_CALL(direction, indicator_matches(value, first, last, detail))
  endfunction

`undef BENCH_CALL

  //--------------------------------------------------------------------------------------------
  // Loss markers of the captured directions against the model's lock losses and clock losses.
  // A marker reaches the ring when its loss is decided, up to 13.8 us after its stamp, so we
  // require only the expected losses well inside the walked stretch, and a lock loss not next to
  // an outage. Every marker found must match one, except near an outage.

  localparam real MARKER_MATCH_NS = 3000.0;
  localparam real MARKER_EDGE_NS = 20_000.0;

  int markers_compared;
  int markers_expected;
  int markers_loose;
  int marker_errors;

  task automatic check_markers();
    if (span_from_ns < 0.0) return;
    for (int side = 0; side < 2; side++) begin
      int direction = 2 * capture_link + side;
      for (int clock = 0; clock < 2; clock++) begin
        int count = bench_marker_count(direction, 1'(clock));
        bit used [$];
        string what = clock ? "clock loss" : "lock loss";
        repeat (count) used.push_back(0);

        // each marker found, against the nearest unused expected loss
        foreach (marker_ns[m]) begin
          int best = -1;
          real best_offset = 0.0;
          if (marker_direction[m] != direction || marker_clock[m] != 1'(clock)) continue;
          for (int i = 0; i < count; i++) begin
            real offset = marker_ns[m] - bench_marker_time(direction, 1'(clock), i);
            if (used[i] || offset <= -MARKER_MATCH_NS || offset >= MARKER_MATCH_NS) continue;
            if (best < 0 || (offset < 0.0 ? -offset : offset) < (best_offset < 0.0 ? -best_offset : best_offset)) begin
              best = i;
              best_offset = offset;
            end
          end
          if (best < 0) begin
            if (bench_loose(direction, marker_ns[m])) markers_loose++;
            else begin
              marker_errors++;
              complain($sformatf("%s marker of direction %0d at %0.1f us matches no loss of the model", what, direction,
                                 marker_ns[m] / 1000.0));
            end
            continue;
          end
          used[best] = 1;
          markers_compared++;
          if (bench_marker_located(direction, 1'(clock), best) && !bench_marker_plausible(direction, 1'(clock), best_offset)) begin
            marker_errors++;
            complain($sformatf("%s marker of direction %0d stamped %0.1f ns from the model's position", what, direction,
                               best_offset));
          end
        end

        // each expected loss inside the stretch, found
        for (int i = 0; i < count; i++) begin
          real at = bench_marker_time(direction, 1'(clock), i);
          if (at < span_from_ns + MARKER_EDGE_NS || at > span_to_ns - MARKER_EDGE_NS) continue;
          markers_expected++;
          if (!used[i] && (clock || !bench_loose(direction, at))) begin
            marker_errors++;
            complain($sformatf("%s of direction %0d at %0.1f us has no marker in the capture", what, direction, at / 1000.0));
          end
        end
      end
    end
  endtask

  //--------------------------------------------------------------------------------------------
  // Reads of an earlier capture after a re-arm: the old number and the words past the new
  // capture's end are invalid, and an address past the ring is refused

  int stale_reads;
  int stale_errors;

  task automatic check_stale(logic [15:0] old_number, longint old_written, logic [15:0] number, longint written);
    int status;
    int count;
    begin
      logic [63:0] words [$];
      logic [1:0] statuses [$];
      bit old_data = 0;

      ring_read(old_number, 32'd0, READ_CHUNK, status, words, statuses);
      stale_reads++;
      if (status != 0) begin
        stale_errors++;
        complain($sformatf("CAPTURE_READ of the earlier capture %0d answered %0d", old_number, status));
      end else begin
        foreach (statuses[i]) if (statuses[i] != 2'd3 || words[i] != '0) begin
          stale_errors++;
          complain($sformatf("word %0d of the earlier capture %0d reads %016h status %0d", i, old_number, words[i], statuses[i]));
          break;
        end
      end

      if (old_written <= written) begin
        stale_errors++;
        complain($sformatf("the earlier capture wrote %0d words, this one %0d, so nothing of it lies past the end", old_written,
                           written));
      end else begin
        count = old_written - written < READ_CHUNK ? int'(old_written - written) : READ_CHUNK;
        for (int i = 0; i < count; i++) begin
          int own;
          if (ring_data(int'(written) + i, own) != '0) old_data = 1;
        end
        ring_read(number, 32'(written), count, status, words, statuses);
        stale_reads++;
        if (!old_data) begin
          stale_errors++;
          complain($sformatf("the SRAM holds nothing of the earlier capture past word %0d", written));
        end
        if (status != 0) begin
          stale_errors++;
          complain($sformatf("CAPTURE_READ past the end of capture %0d answered %0d", number, status));
        end else begin
          foreach (statuses[i]) if (statuses[i] != 2'd3 || words[i] != '0) begin
            stale_errors++;
            complain($sformatf("word %06h past the end of capture %0d reads %016h status %0d", written + i, number, words[i],
                               statuses[i]));
            break;
          end
        end
      end

      ring_read(number, RING_WORDS, 1, status, words, statuses);
      stale_reads++;
      if (status != 4) begin
        stale_errors++;
        complain($sformatf("CAPTURE_READ at word 2^21 answered %0d", status));
      end
    end
  endtask

  //--------------------------------------------------------------------------------------------
  // Page table while a capture after an earlier one is written. A record is written in about
  // 2 us, so a page that the new capture has entered stays without a descriptor only that long,
  // and an entry read then must be invalid. We watch the SRAM pins for the first word of each
  // page, hold the host client near the end of a page the earlier capture filled, and send the
  // read of the next page's entry as soon as that page is entered. An entry read after its page
  // was entered at the pins must be invalid or name a word below those written, and after the
  // freeze every address seen must be one of the walk's descriptors. The full page before it is
  // read too.

  localparam real PAGE_POLL_NS = 200.0;
  localparam int  PAGE_NEAR_WORDS = 300;
  localparam real PAGE_WAIT_NS = 20_000.0;

  int  page_polls;
  int  page_entries_valid;
  int  page_entries_old;
  int  page_entries_empty;
  int  page_errors;
  int  page_seen [$];
  bit  page_polling;

  // First word of each page at the pins in the current capture, and the words written. A capture
  // writes address 0 only with its first word.
  real page_entered_ns [RING_WORDS / PAGE_WORDS];
  int  pins_written;

  initial foreach (page_entered_ns[p]) page_entered_ns[p] = -1.0;

  always @(posedge tb_top.gen_sram[0].u_chip.chip_clock) begin
    if (tb_top.gen_sram[0].u_chip.chip_ce_n === 1'b0 && tb_top.gen_sram[0].u_chip.chip_we_n === 1'b0
        && tb_top.gen_sram[0].u_chip.chip_adv_ld !== 1'b1) begin
      int address = int'(tb_top.gen_sram[0].u_chip.chip_address);
      if (address == 0) foreach (page_entered_ns[p]) page_entered_ns[p] = -1.0;
      if (address % PAGE_WORDS == 0) page_entered_ns[address / PAGE_WORDS] = $realtime;
      pins_written = address + 1;
    end
  end

  task automatic judge_entry(int page, logic [31:0] entry, real sent, int written, logic [15:0] number);
    int address = page * PAGE_WORDS + int'(entry[9:0]);
    page_polls++;
    if (page_entered_ns[page] < 0.0 || page_entered_ns[page] > sent) begin
      page_entries_old++;
    end else if (!entry[15]) begin
      page_entries_empty++;
    end else begin
      page_entries_valid++;
      if (address >= written) begin
        page_errors++;
        complain($sformatf("page %0d entry %08h points past the %0d words of capture %0d", page, entry, written, number));
      end else begin
        page_seen.push_back(address);
      end
    end
  endtask

  task automatic poll_pages(logic [15:0] number);
    int judged = 0;
    page_polling = 1;
    while (!frozen && capture_number == number && page_polls < 600) begin
      int next = pins_written / PAGE_WORDS + 1;
      int status;
      logic [31:0] entry, full_entry;
      real sent, waited;
      if (pins_written % PAGE_WORDS < PAGE_WORDS - PAGE_NEAR_WORDS || next <= judged
          || longint'((next + 1) * PAGE_WORDS) > frozen_written) begin
        #(PAGE_POLL_NS);
        continue;
      end
      judged = next;
      hold_host();
      waited = 0.0;
      while (page_entered_ns[next] < 0.0 && waited < PAGE_WAIT_NS && !frozen) begin
        #(20.0);
        waited += 20.0;
      end
      sent = $realtime;
      read_holding(SRAM_BASE + 32'h8000 + 4 * next, status, entry);
      if (status == 0) judge_entry(next, entry, sent, pins_written, number);
      sent = $realtime;
      read_holding(SRAM_BASE + 32'h8000 + 4 * (next - 1), status, full_entry);
      if (status == 0) begin
        if (!full_entry[15]) begin
          page_errors++;
          complain($sformatf("page %0d is full and its entry %08h is not valid", next - 1, full_entry));
        end else begin
          judge_entry(next - 1, full_entry, sent, pins_written, number);
        end
      end
      release_host();
    end
    page_polling = 0;
  endtask

  // Every entry seen while writing named a descriptor that the walk found
  task automatic close_page_polls();
    foreach (page_seen[i]) begin
      bit found = 0;
      foreach (records[r]) if (records[r].address == page_seen[i]) found = 1;
      if (!found) begin
        page_errors++;
        complain($sformatf("a page entry named %06h while the ring was written, which holds no descriptor", page_seen[i]));
      end
    end
    page_seen.delete();
  endtask

  //--------------------------------------------------------------------------------------------
  // Readout bound during post-trigger writing. With R = P + 192 - n, and before the ring has
  // wrapped, the words that can still be overwritten before the freeze are those below
  // t - (2^21 - 193 - P), t being the trigger record's address, however far writing has gone. We
  // read across that bound and across the newest words.

  localparam int ACROSS_WORDS = 64;

  int  bound_reads;
  int  bound_errors;
  int  bound_kept_address [$];
  logic [63:0] bound_kept_data [$];

  task automatic read_across(int first, int count, int valid_from, int invalid_from, int unsure_to);
    int status;
    logic [63:0] words [$];
    logic [1:0] statuses [$];
    ring_read(capture_number, 32'(first), count, status, words, statuses);
    bound_reads++;
    if (status != 0) begin
      bound_errors++;
      complain($sformatf("CAPTURE_READ of %0d words at %06h in POST answered %0d", count, first, status));
      return;
    end
    for (int i = 0; i < count; i++) begin
      int address = first + i;
      int own;
      logic [63:0] data = ring_data(address, own);
      bit unsure = address >= invalid_from && address < unsure_to;
      bit readable = address >= valid_from && address < invalid_from;
      if (unsure && statuses[i] == 2'd3) continue;
      if (!readable && !unsure) begin
        if (statuses[i] != 2'd3 || words[i] != '0) begin
          bound_errors++;
          complain($sformatf("word %06h beyond the readout bound reads %016h status %0d", address, words[i], statuses[i]));
        end
      end else if (statuses[i] != 2'(own) || (own != 2 && words[i] != data)) begin
        bound_errors++;
        complain($sformatf("word %06h in POST reads %016h status %0d, the SRAM holds %016h status %0d", address, words[i],
                           statuses[i], data, own));
      end else begin
        bound_kept_address.push_back(address);
        bound_kept_data.push_back(data);
      end
    end
  endtask

  task automatic post_read();
    logic [31:0] state, trigger, written_first, written_last;
    int limit, bound, status;
    logic [63:0] word;
    if (!armed) begin
      bound_errors++;
      complain("the case never armed the capture");
      return;
    end
    write_value(CORE_BASE + 32'h30, 32'(capture_number));
    for (limit = 0; limit < 20; limit++) begin
      read_value(CORE_BASE + 32'h34, state);
      if (state[1:0] == 2'd2) break;
      #(1000.0);
    end
    if (state[1:0] != 2'd2) begin
      bound_errors++;
      complain($sformatf("capture state %08h after the trigger, not POST", state));
      return;
    end
    #(20_000.0);
    trigger_log_taken = trigger_log_word.size();

    read_value(SRAM_BASE + 32'h10, trigger);
    read_value(SRAM_BASE + 32'h04, written_first);
    bound = int'(trigger[20:0]) - (RING_WORDS - 193 - post_trigger_words);
    if (!trigger[31] || written_first >= RING_WORDS || bound < ACROSS_WORDS / 2 || bound + ACROSS_WORDS / 2 >= int'(written_first)) begin
      bound_errors++;
      complain($sformatf("trigger address %08h, %0d words written and P of %0d put the bound at %0d, which the case cannot test",
                         trigger, written_first, post_trigger_words, bound));
      return;
    end

    // the trigger record at TRIGGER_ADDRESS
    word = ring_data(int'(trigger[20:0]), status);
    if (int'(word[63:61]) != KIND_TRIGGER) begin
      bound_errors++;
      complain($sformatf("the word at TRIGGER_ADDRESS %06h is %016h", trigger[20:0], word));
    end

    // across the bound, across the newest words, and far past them
    read_across(bound - ACROSS_WORDS / 2, ACROSS_WORDS, bound, RING_WORDS, RING_WORDS);
    read_value(SRAM_BASE + 32'h04, written_first);
    read_across(int'(written_first) - ACROSS_WORDS / 2, ACROSS_WORDS, bound, int'(written_first), RING_WORDS);
    read_value(SRAM_BASE + 32'h04, written_last);
    read_across(int'(written_last) + 4096, 8, int'(written_last) + 4096, int'(written_last) + 4096, int'(written_last) + 4096);
    read_value(CORE_BASE + 32'h34, state);
    if (state[1:0] != 2'd2 || state[31:16] != capture_number) begin
      bound_errors++;
      complain($sformatf("capture state %08h after the reads, not POST of capture %0d", state, capture_number));
    end
  endtask

  // Words read in POST must still hold that data at the end, or at the next arm, since nothing
  // wrapped onto them
  int bound_kept;

  task automatic close_bound_reads();
    foreach (bound_kept_address[i]) begin
      int own;
      if (ring_data(bound_kept_address[i], own) != bound_kept_data[i]) begin
        bound_errors++;
        complain($sformatf("word %06h read in POST was overwritten later", bound_kept_address[i]));
        break;
      end
    end
    bound_kept += bound_kept_address.size();
    bound_kept_address.delete();
    bound_kept_data.delete();
  endtask

  //--------------------------------------------------------------------------------------------
  // Indicator statistics of every direction through the registers, against the model's samples

  int indicator_reads;
  int indicator_compared;
  int indicator_skipped;
  int indicator_errors;

  task automatic check_indicator();
    int status;
    hold_host();
    for (int d = 0; d < DIRECTIONS; d++) begin
      logic [31:0] value;
      int first, last;
      string detail;
      first = bench_samples(d);
      read_holding(32'h0001_0010 + 32'h1000 * d, status, value);
      last = bench_samples(d);
      indicator_reads++;
      if (status != 0) begin
        indicator_errors++;
        complain($sformatf("READ of INDICATOR of direction %0d answered %0d", d, status));
      end else if (!bench_indicator_comparable(d)) begin
        indicator_skipped++;
      end else if (bench_indicator_matches(d, value, first, last, detail)) begin
        indicator_compared++;
        $display("tb_top indicator: direction %0d reads %07h, %s", d, value[24:0], detail);
      end else begin
        indicator_errors++;
        complain($sformatf("INDICATOR of direction %0d: %s", d, detail));
      end
    end
    release_host();
  endtask

  //--------------------------------------------------------------------------------------------
  // Sequence

  localparam int POST_TRIGGER_LIMIT = 32'h1F_FF3F;

  // +spoil_post_limit writes the limit itself where one more is expected to be refused
  bit   spoil_post_limit = $test$plusargs("spoil_post_limit");
  bit   capture_done;
  bit   armed;
  bit   frozen;
  logic [15:0] capture_number;
  int   arms_done;
  int   arm_errors;
  int   limit_refusals;
  int   captures_frozen;
  int   final_errors;
  logic [15:0] frozen_number;
  longint frozen_written;

  task automatic arm();
    logic [31:0] state, ring, trigger;
    int status, tries;
    int pick = arms_done;
    close_bound_reads();
    if (link_list.size() > 0) capture_link = link_list[pick < link_list.size() ? pick : link_list.size() - 1];
    if (post_trigger_list.size() > 0)
      post_trigger_words = post_trigger_list[pick < post_trigger_list.size() ? pick : post_trigger_list.size() - 1];
    arms_done++;
    write_value(CORE_BASE + 32'h20, 32'(capture_link));

    // the largest amount is taken and one more is refused
    if (post_trigger_words == POST_TRIGGER_LIMIT) begin
      int past_limit = spoil_post_limit ? POST_TRIGGER_LIMIT : POST_TRIGGER_LIMIT + 1;
      write_raw(CORE_BASE + 32'h24, 32'(past_limit), status);
      limit_refusals++;
      if (status != 6) begin
        arm_errors++;
        complain($sformatf("POST_TRIGGER_WORDS of %0d answered %0d", past_limit, status));
      end
    end
    write_value(CORE_BASE + 32'h24, 32'(post_trigger_words));
    read_value(CORE_BASE + 32'h34, state);
    capture_number = state[31:16] + 16'd1;
    frozen = 0;
    write_value(CORE_BASE + 32'h2C, 32'(capture_number));
    armed = 1;
    log_reset_since_arm = 0;
    trigger_log_taken = trigger_log_word.size();

    // The arm takes effect at a record boundary, and the ring registers follow once the arm
    // marker has passed the capture FIFO. Then the capture is ARMED with no trigger.
    for (tries = 0; tries < 20; tries++) begin
      read_value(CORE_BASE + 32'h34, state);
      read_value(SRAM_BASE + 32'h00, ring);
      read_value(SRAM_BASE + 32'h10, trigger);
      if (state[31:16] == capture_number && !ring[0] && !ring[2] && !trigger[31]) break;
      #(1000.0);
    end
    if (state[31:16] != capture_number || state[1:0] != 2'd1 || state[4:2] != 3'd0 || ring[0] || ring[2] || trigger[31]) begin
      arm_errors++;
      complain($sformatf("after ARM %0d the capture state is %08h, ring state %08h and trigger address %08h", capture_number,
                         state, ring, trigger));
    end
    if (want_page_table && captures_frozen > 0) fork poll_pages(capture_number); join_none
  endtask

  int expected_taken;

  task automatic run_capture(bit by_command);
    logic [31:0] state, ring, freeze, trigger, written_low, written_high;
    int limit;
    longint fire_decision = -1;
    if (!armed) begin
      capture_error("the case never armed the capture");
      return;
    end
    record_cause = 1;
    record_direction = 0;
    record_event = '0;
    if (by_command) begin
      write_value(CORE_BASE + 32'h30, 32'(capture_number));
    end else if (expected_taken >= want_cause.size()) begin
      capture_error("the model gives no trigger for this capture");
      return;
    end else begin
      record_cause = want_cause[expected_taken];
      record_direction = want_direction[expected_taken];
      record_event = want_event[expected_taken];
      fire_decision = want_stamp[expected_taken];
      expected_taken++;
    end
    for (limit = 0; limit < 200; limit++) begin
      read_value(CORE_BASE + 32'h34, state);
      if (state[1:0] == 2'd3) break;
      #(POLL_NS);
    end
    if (state[1:0] != 2'd3 || state[31:16] != capture_number) begin
      capture_error($sformatf("capture state %08h, never frozen", state));
      return;
    end
    if (int'(state[4:2]) != record_cause || int'(state[6:5]) != record_direction || state[13:7] != record_event)
      capture_error($sformatf("CAPTURE_STATE %08h, expected cause %0d, direction %0d and event %02h", state, record_cause,
                              record_direction, record_event));
    frozen = 1;
    wait (!page_polling);
    read_value(SRAM_BASE + 32'h00, ring);
    read_value(SRAM_BASE + 32'h04, written_low);
    read_value(SRAM_BASE + 32'h08, written_high);
    read_value(SRAM_BASE + 32'h0C, freeze);
    read_value(SRAM_BASE + 32'h10, trigger);
    if (!ring[0] || !ring[2] || !freeze[31] || !trigger[31]) begin
      capture_error($sformatf("ring state %08h, freeze %08h, trigger %08h", ring, freeze, trigger));
      return;
    end
    if (wrap_shortcut) fill_unwritten(int'(freeze[20:0]), longint'({written_high, written_low}));
    walk_ring(int'(freeze[20:0]), longint'({written_high, written_low}), 0);
    check_records(int'(freeze[20:0]), int'(trigger[20:0]), capture_number);

    // The ring must have wrapped before the trigger record was written
    if (want_wrap || wrap_shortcut) begin
      longint after = longint'((int'(freeze[20:0]) - int'(trigger[20:0])) & (RING_WORDS - 1));
      if (!ring[1] || longint'({written_high, written_low}) - after - 1 < RING_WORDS)
        capture_error($sformatf("%0d words written, %0d of them after the trigger, so the ring had not wrapped at the trigger",
                                longint'({written_high, written_low}), after));
    end
    check_markers();
    if (final_kinds.size() > captures_frozen && records.size() > 0) begin
      int kind = int'(records[records.size() - 1].descriptor[63:61]);
      string want = final_kinds[captures_frozen];
      if (!(want == "frame" && kind == KIND_FRAME || want == "full_stamp" && kind == KIND_FULL_STAMP
            || want == "lock_loss" && kind == KIND_LOCK_LOSS || want == "clock_loss" && kind == KIND_CLOCK_LOSS)) begin
        final_errors++;
        capture_error($sformatf("capture %0d ends with a record of kind %0d, the case expects a %s record", capture_number,
                                kind, want));
      end
    end
    begin
      int status;
      logic [31:0] times [$];
      read_values(CORE_BASE + 32'h38, 2, status, times);
      if (status != 0 || times.size() != 2) capture_error($sformatf("TRIGGER_TIME read answered %0d", status));
      else if (trigger_stamp < 0 || longint'({times[1], times[0]}) != trigger_stamp)
        capture_error($sformatf("trigger record stamped %0d, TRIGGER_TIME gives %0d", trigger_stamp, {times[1], times[0]}));
      else if (TRIGGERS_BUILT)
        check_trigger_log(record_cause, record_direction, record_event, fire_decision, capture_number, trigger_stamp);
    end
    check_page_table(int'(freeze[20:0]), longint'({written_high, written_low}) >= RING_WORDS);
    if (want_page_table) close_page_polls();
    check_readout(capture_number, int'(freeze[20:0]), 2 * READ_CHUNK, PAST_FREEZE_WORDS, longint'({written_high, written_low}));
    if (captures_frozen > 0) check_stale(frozen_number, frozen_written, capture_number, longint'({written_high, written_low}));
    if (want_ecc) check_ecc(capture_number, int'(freeze[20:0]), longint'({written_high, written_low}));
    captures_frozen++;
    frozen_number = capture_number;
    frozen_written = longint'({written_high, written_low});
    capture_done = 1;
  endtask

  // Arms, triggers and reads in POST in the order of their times
  real action_time [$];
  int  action_kind [$];

  task automatic add_actions(real at [$], int kind);
    foreach (at[i]) begin
      action_time.push_back(at[i]);
      action_kind.push_back(kind);
    end
  endtask

  bit  actions_finished;
  // +action_trace prints each action as it starts
  bit  action_trace = $test$plusargs("action_trace");
  int commits_played;
  int stages_played;

  initial begin : actions
    real first_action [$];
    read_case();
    for (int d = 0; d < DIRECTIONS; d++) read_frames(d);
    start_ns = line_start_ns();
    if (link_list.size() > 0) capture_link = link_list[0];
    if (!HOST_BUILT) begin
      arm_at.delete();
      trigger_at.delete();
      post_read_at.delete();
      counters_at.delete();
      indicator_at.delete();
    end
    if (!HOST_BUILT || !TRIGGERS_BUILT) begin
      capture_at.delete();
      stage_at.delete();
      commit_at.delete();
      settings_read_at.delete();
      masks_given = 0;
    end
    first_action.push_back(-1.0);
    if (masks_given) add_actions(first_action, 6);
    add_actions(arm_at, 0);
    add_actions(post_read_at, 1);
    add_actions(trigger_at, 2);
    add_actions(capture_at, 3);
    add_actions(commit_at, 4);
    add_actions(stage_at, 5);
    add_actions(settings_read_at, 7);
    foreach (arm_at[i]) load_wanted_at.push_back(arm_at[i]);
    while (action_time.size() > 0) begin
      // a declaration with a value is set once in a static process, so next is set here
      int next;
      int kind;
      next = 0;
      foreach (action_time[i]) if (action_time[i] < action_time[next]) next = i;
      if (start_ns + action_time[next] > $realtime) #(start_ns + action_time[next] - $realtime);
      kind = action_kind[next];
      if (action_trace)
        $display("tb_top capture: action %0d of case time %0.0f ns at %0.1f us, %0d left", kind, action_time[next],
                 ($realtime - start_ns) / 1000.0, action_time.size() - 1);
      action_time.delete(next);
      action_kind.delete(next);
      case (kind)
        0: arm();
        1: post_read();
        // one call site: Verilator copies a task's body into each place it is called
        2, 3: run_capture(kind == 2);
        4: begin
          commit(commits_played);
          commits_played++;
        end
        5: begin
          stage_write(stages_played);
          stages_played++;
        end
        7: check_settings();
        default: write_masks();
      endcase
    end
    actions_finished = 1;
  end

  // Snapshots keep their own times, so a long capture walk does not push them past the line
  initial begin : counter_checks
    wait (start_ns > 0.0);
    if (HOST_BUILT) begin
      foreach (counters_at[i]) begin
        if (start_ns + counters_at[i] > $realtime) #(start_ns + counters_at[i] - $realtime);
        check_counters(counters_at[i]);
      end
    end
  end

  initial begin : indicator_checks
    wait (start_ns > 0.0);
    if (HOST_BUILT) begin
      foreach (indicator_at[i]) begin
        if (start_ns + indicator_at[i] > $realtime) #(start_ns + indicator_at[i] - $realtime);
        check_indicator();
      end
    end
  end

  initial begin : closing
    checks_passed = 0;
    checks_failed = 0;
    wait (finish);
    if (want_capture || want_ecc) begin
      if (!HOST_BUILT || !CAPTURE_BUILT) report("capture", 0, "not built");
      else report("capture", capture_done && captures_frozen == trigger_at.size() + capture_at.size() && capture_errors == 0
                             && host_errors == 0
                             && frames_compared > 0 && !frames_error
                             && (!(want_wrap || wrap_shortcut) || older_compared == PAST_FREEZE_WORDS * captures_frozen),
                  $sformatf("%0d of %0d captures frozen, %0d records, %0d frames compared, %0d lost, %0d stamps, %0d pages, %0d unwritten words read, %0d older words read past the freeze, %0d log trigger records, %0d errors, %0d requests at %0.1f us",
                            captures_frozen, trigger_at.size() + capture_at.size(), records.size(), frames_compared, frames_skipped, stamps_compared, pages_compared,
                            unwritten_compared, older_compared, trigger_records_compared, capture_errors + host_errors,
                            tb_top.u_host.exchanges,
                            tb_top.u_host.exchange_ns / (tb_top.u_host.exchanges > 0 ? tb_top.u_host.exchanges : 1) / 1000.0));
      if (want_wrap)
        report("oldest records referenced", oldest_reference_gap_us >= 0.0 && oldest_reference_gap_us <= oldest_reference_bound_us,
               oldest_reference_gap_us < 0.0 ? "no full stamp in the walk"
               : $sformatf("the oldest frame lies %0.1f us before the first full stamp, bound %0.1f us",
                           oldest_reference_gap_us, oldest_reference_bound_us));
      if (wrap_shortcut) begin
        string ending = "at a record cut by the freeze";
        if (walk_ended_whole) ending = "exactly at the oldest word";
        $display("tb_top capture: wrap shortcut of %0d words, a test of the checker only: %0d filler records, the walk ended %s",
                 wrap_shortcut_words, filler_records, ending);
      end
      if (HOST_BUILT && CAPTURE_BUILT) begin
        if (markers_compared + markers_expected + marker_errors > 0)
          report("capture markers", marker_errors == 0 && markers_compared > 0,
                 $sformatf("%0d compared, %0d expected inside the captured stretch, %0d loose, %0d errors", markers_compared,
                           markers_expected, markers_loose, marker_errors));
        if (captures_frozen > 1 || stale_errors > 0)
          report("reads after a re-arm", stale_errors == 0 && stale_reads >= 3,
                 $sformatf("%0d reads, %0d errors", stale_reads, stale_errors));
      end
    end
    if (masks_given || stage_at.size() + commit_at.size() > 0 || settings_given) begin
      if (!HOST_BUILT || !TRIGGERS_BUILT) begin
        report("trigger actions", 0, "not built");
      end else begin
        check_loads();
        report("trigger actions", action_errors == 0 && actions_done == stage_at.size() + commit_at.size() + int'(masks_given)
                                  && (!settings_given || settings_compared > 0
                                      && settings_compared % (2 * DIRECTIONS * SETTINGS_WORDS) == 0)
                                  && settings_errors == 0,
               $sformatf("%0d of %0d actions played, %0d loads matched, %0d settings words compared, %0d errors", actions_done,
                         stage_at.size() + commit_at.size() + int'(masks_given), loads_matched, settings_compared,
                         action_errors + settings_errors));
      end
    end
    if (arm_at.size() > 0 && HOST_BUILT && CAPTURE_BUILT)
      report("capture arms", arms_done == arm_at.size() && arm_errors == 0,
             $sformatf("%0d arms, %0d refusals of a post-trigger amount past the limit, %0d errors", arms_done,
                       limit_refusals, arm_errors));
    if (post_read_at.size() > 0) begin
      if (!HOST_BUILT || !CAPTURE_BUILT) report("readout bound", 0, "not built");
      else begin
        close_bound_reads();
        report("readout bound", bound_errors == 0 && bound_reads >= 3 * post_read_at.size(),
               $sformatf("%0d reads in POST, %0d words kept, %0d errors", bound_reads, bound_kept, bound_errors));
      end
    end
    if (want_page_table) begin
      if (!HOST_BUILT || !CAPTURE_BUILT) report("page table while writing", 0, "not built");
      else report("page table while writing", page_errors == 0 && page_entries_valid > 0 && page_entries_empty > 0,
                  $sformatf("%0d entries read, %0d of this capture, %0d of the earlier one, %0d of an entered page without a descriptor, %0d errors",
                            page_polls, page_entries_valid, page_entries_old, page_entries_empty, page_errors));
    end
    if (indicator_at.size() > 0) begin
      if (!HOST_BUILT) report("indicator", 0, "not built");
      else report("indicator", indicator_errors == 0 && indicator_compared > 0,
                  $sformatf("%0d reads, %0d compared, %0d next to an outage, %0d errors", indicator_reads, indicator_compared,
                            indicator_skipped, indicator_errors));
    end
    if (want_ecc) begin
      if (!HOST_BUILT || !CAPTURE_BUILT) report("ecc", 0, "not built");
      else report("ecc", capture_done && ecc_errors == 0 && ecc_seen == ecc_back.size() && ecc_seen > 0,
                  $sformatf("%0d of %0d errors read back, %0d of %0d records found after the damage, %0d wrong", ecc_seen,
                            ecc_back.size(), recovered, clean_records, ecc_errors));
    end
    if (want_access) begin
      if (!HOST_BUILT) report("access after each reset", 0, "not built");
      else report("access after each reset", access_errors == 0 && access_resets_checked == reset_domain.size()
                                              && access_resets_checked > 0,
                  $sformatf("%0d of %0d resets, %0d errors", access_resets_checked, reset_domain.size(), access_errors));
    end
    if (want_counters) begin
      if (!HOST_BUILT) report("lock counters", 0, "not built");
      else report("lock counters", counter_errors == 0 && counters_compared > 0,
                  $sformatf("%0d compared, %0d differ", counters_compared, counter_errors));
    end
  end

endmodule
