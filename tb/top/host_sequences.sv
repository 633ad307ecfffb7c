`timescale 1ns / 1ps
// Host-port sequences played at the RGMII pins, each with its answers checked field by field
module host_sequences
  import tb_pkg::*;
#(
  parameter bit HOST_BUILT = 0
) (
  input  logic finish,
  output int   checks_passed,
  output int   checks_failed
);

  /* verilator no_inline_module */

  typedef logic [7:0] bytes_t [$];
  typedef logic [31:0] words_t [$];

  localparam logic [7:0] OPEN = 8'h01;
  localparam logic [7:0] READ = 8'h02;
  localparam logic [7:0] WRITE = 8'h03;
  localparam logic [7:0] LOG_READ = 8'h04;
  localparam logic [7:0] CAPTURE_READ = 8'h05;

  localparam int OK = 0;
  localparam int STALE = 1;
  localparam int SESSION = 2;
  localparam int BAD_REQUEST = 3;
  localparam int ADDRESS = 4;
  localparam int DOMAIN_RESET = 5;
  localparam int REFUSED = 6;
  localparam int NONE = -1;

  localparam int WINDOW = 8;
  localparam real ANSWER_NS = 30_000.0;
  localparam real SILENCE_NS = 20_000.0;

  // Registers the sequences use
  localparam logic [31:0] IDENTITY = 32'h0000_0000;
  localparam logic [31:0] EPOCH = 32'h0000_0004;
  localparam logic [31:0] HOST_RESETS = 32'h0000_0008;
  localparam logic [31:0] SESSION_REGISTER = 32'h0000_000C;
  localparam logic [31:0] LOG_STREAM_ENABLE = 32'h0000_0024;
  localparam logic [31:0] MDIO_COMMAND = 32'h0000_0030;
  localparam logic [31:0] IP_ADDRESS = 32'h0000_0040;
  localparam logic [31:0] FRAMES_RECEIVED = 32'h0000_0060;
  localparam logic [31:0] REQUESTS_EXECUTED = 32'h0000_0068;
  localparam logic [31:0] REQUESTS_REPLAYED = 32'h0000_006C;
  localparam logic [31:0] REQUESTS_REJECTED = 32'h0000_0070;
  localparam logic [31:0] POST_TRIGGER_WORDS = 32'h0001_8024;
  localparam logic [31:0] ARM = 32'h0001_802C;
  localparam logic [31:0] TRIGGER = 32'h0001_8030;
  localparam logic [31:0] CAPTURE_STATE = 32'h0001_8034;
  localparam logic [31:0] TRIGGER_TIME = 32'h0001_8038;
  localparam logic [31:0] RESET_REQUEST = 32'h0003_0020;
  localparam logic [31:0] RESET_COUNT = 32'h0003_0040;
  localparam logic [31:0] SPI_TRANSMIT = 32'h0003_0094;
  localparam logic [31:0] RGMII_DELAY = 32'h0003_00A0;
  localparam logic [31:0] RGMII_DELAY_RUN = 32'h0003_00A4;

  localparam logic [31:0] IDENTITY_VALUE = 32'h5043_4D01;

  // Receive delay search. RXC reaches the pins 3.7 ns late, and in the DELAYF model the data then
  // sample right from 1.7 ns of delay up. The reload value of 60 taps (1.5 ns) takes every nibble
  // half a cycle early, the probes at 72 to 120 taps are good, and the search must settle at 96.
  localparam real SEARCH_SKEW_NS = -3.7;
  localparam logic [31:0] DELAY_AT_RELOAD = 32'h0000_003C;
  localparam logic [31:0] DELAY_HELD_AT_RELOAD = 32'h0000_013C;
  localparam logic [31:0] DELAY_SETTLED = 32'h0001_0160;
  localparam logic [31:0] DELAY_RUN_FOUND = 32'h8078_0048;
  localparam real SEARCH_LIMIT_NS = 2_000_000.0;
  localparam int HOST_CODE = 6;

  //--------------------------------------------------------------------------------------------
  // Case settings: the sequences to play and when, from the line start

  string sequences [$];
  real   start_times [$];
  bit    searched;

  task automatic read_case();
    string path = {case_dir(), "/case.txt"};
    int    fd = $fopen(path, "r");
    string line;
    string words [12];
    int    count;
    if (fd == 0) return;
    while ($fgets(line, fd)) begin
      count = split(line, words);
      if (count == 2 && words[0] == "host_sequence") sequences.push_back(words[1]);
      if (count == 2 && words[0] == "host_sequence" && words[1] == "rgmii_delay_search") begin
        searched = 1;
        tb_top.u_phy.rx_skew_ns = SEARCH_SKEW_NS;
      end
      if (count == 2 && words[0] == "host") begin
        real at;
        void'($sscanf(words[1], "%f", at));
        start_times.push_back(at);
      end
    end
    $fclose(fd);
  endtask

  //--------------------------------------------------------------------------------------------
  // Results, one check per sequence

  string current = "host";
  int    errors;
  int    items;
  int    shown;

  task automatic report(string check, bit pass, string detail);
    $display("tb_top %s: %s (%s)", check, pass ? "pass" : "FAIL", detail);
    if (pass) checks_passed++;
    else checks_failed++;
  endtask

  function automatic void fail(string what, string detail);
    errors++;
    if (shown < 60) $display("tb_top %s: %s: %s (at %0.1f us)", current, what, detail, $realtime / 1000.0);
    shown++;
  endfunction

  function automatic void check(bit condition, string what, string detail = "");
    items++;
    if (!condition) fail(what, detail);
  endfunction

  // A check with a verdict of its own, named after its sequence, so that a known shortfall in it
  // does not hide the other checks of the sequence
  string own_checks [$];
  bit    own_passed [$];
  string own_details [$];

  function automatic void own_check(bit condition, string what, string detail);
    own_checks.push_back($sformatf("%s %s", current, what));
    own_passed.push_back(condition);
    own_details.push_back(detail);
  endfunction

  // +host_expect_fault=NAME spoils one expected value of that sequence, or of every sequence with
  // "all", to see its check fail
  string expect_fault;

  initial if (!$value$plusargs("host_expect_fault=%s", expect_fault)) expect_fault = "";

  function automatic bit spoiled();
    return expect_fault == current || expect_fault == "all";
  endfunction

  //--------------------------------------------------------------------------------------------
  // Frames and answers

  function automatic logic [31:0] get32(bytes_t data, int at);
    return {data[at], data[at + 1], data[at + 2], data[at + 3]};
  endfunction

  function automatic logic [15:0] get16(bytes_t data, int at);
    return {data[at], data[at + 1]};
  endfunction

  bytes_t answers [$];
  int     frames_sent;

  function automatic bytes_t request(logic [15:0] session_number, logic [31:0] sequence_number, logic [7:0] opcode,
                                     logic [31:0] address, int count, logic [15:0] number, words_t data);
    return tb_top.u_host.request_of(session_number, opcode, sequence_number, address, 16'(count), number, data);
  endfunction

  function automatic bit answers_request(bytes_t got, logic [15:0] session_number, logic [31:0] sequence_number,
                                         logic [7:0] opcode);
    return got.size() >= 24 && got[1] == opcode && get16(got, 2) == session_number && get32(got, 4) == sequence_number;
  endfunction

  // One process does the work of every request: it sends the frame, waits for the answer and
  // checks it. The sequences hand it jobs and wait for them, so the simulator's model holds one copy
  // of that work rather than one at every call.
  localparam int JOB_FRAME = 0;
  localparam int JOB_SEND = 1;
  localparam int JOB_AWAIT = 2;
  localparam int JOB_CALL = 3;
  localparam int JOB_CHECK = 4;

  typedef struct {
    int          kind;
    bytes_t      frame;
    bit          add_fcs;
    logic [31:0] fcs_flip;
    logic [15:0] session;
    logic [31:0] number_sent;
    logic [7:0]  opcode;
    logic [31:0] address;
    int          count;
    logic [15:0] number;
    words_t      data;
    real         timeout;
    string       what;
    int          status;
    bit          replay;
    bit          compare;
    bytes_t      answer;
  } job_t;

  job_t   jobs [$];
  int     jobs_posted;
  int     jobs_done;
  bytes_t job_answer;
  bit     engine_on;

  task automatic run_job(job_t job, output bytes_t got);
    int ticket = jobs_posted;
    jobs_posted++;
    jobs.push_back(job);
    while (jobs_done <= ticket) #1.0;
    got = job_answer;
  endtask

  function automatic job_t new_job(int kind);
    job_t job;
    job.kind = kind;
    job.add_fcs = 1'b1;
    job.fcs_flip = '0;
    job.timeout = ANSWER_NS;
    job.compare = 1'b1;
    return job;
  endfunction

  task automatic send_frame(bytes_t frame, bit add_fcs = 1'b1, logic [31:0] fcs_flip = '0);
    job_t job = new_job(JOB_FRAME);
    bytes_t got;
    job.frame = frame;
    job.add_fcs = add_fcs;
    job.fcs_flip = fcs_flip;
    run_job(job, got);
  endtask

  task automatic send(logic [15:0] session_number, logic [31:0] sequence_number, logic [7:0] opcode,
                      logic [31:0] address, int count, logic [15:0] number, words_t data);
    job_t job = new_job(JOB_SEND);
    bytes_t got;
    job.session = session_number;
    job.number_sent = sequence_number;
    job.opcode = opcode;
    job.address = address;
    job.count = count;
    job.number = number;
    job.data = data;
    run_job(job, got);
  endtask

  // The first answer to a request, or none after the time-out
  task automatic await(logic [15:0] session_number, logic [31:0] sequence_number, logic [7:0] opcode,
                       output bytes_t got, input real timeout = ANSWER_NS);
    job_t job = new_job(JOB_AWAIT);
    job.session = session_number;
    job.number_sent = sequence_number;
    job.opcode = opcode;
    job.timeout = timeout;
    run_job(job, got);
  endtask

  task automatic call(logic [15:0] session_number, logic [31:0] sequence_number, logic [7:0] opcode,
                      logic [31:0] address, int count, logic [15:0] number, words_t data, output bytes_t got);
    job_t job = new_job(JOB_CALL);
    job.timeout = ANSWER_NS + 500.0 * count;
    job.session = session_number;
    job.number_sent = sequence_number;
    job.opcode = opcode;
    job.address = address;
    job.count = count;
    job.number = number;
    job.data = data;
    run_job(job, got);
  endtask

  task automatic expect_answer(string what, bytes_t got, logic [7:0] opcode, logic [15:0] session_number,
                               logic [31:0] sequence_number, int status, bit replay, logic [31:0] address,
                               int count, words_t data, bit compare_data = 1'b1);
    job_t job = new_job(JOB_CHECK);
    bytes_t unused;
    job.what = what;
    job.answer = got;
    job.opcode = opcode;
    job.session = session_number;
    job.number_sent = sequence_number;
    job.status = status;
    job.replay = replay;
    job.address = address;
    job.count = count;
    job.data = data;
    job.compare = compare_data;
    run_job(job, unused);
  endtask

  logic [15:0] generation_sent;
  bit          ring_inactive_seen;

  always @(posedge tb_top.dut.host_clk) if (!tb_top.dut.log_ring_active) ring_inactive_seen = 1'b1;

  initial begin : engine
    job_t job;
    logic [15:0] generation;
    real deadline;
    bit found;
    int at;
    string wrong;
    wait (engine_on);
    forever begin
      while (jobs.size() == 0) #1.0;
      job = jobs.pop_front();
      job_answer = {};
      if (job.kind == JOB_FRAME) begin
        frames_sent++;
        tb_top.u_host.send_raw(job.frame, job.add_fcs, job.fcs_flip);
      end
      if (job.kind == JOB_SEND || job.kind == JOB_CALL) begin
        generation_sent = tb_top.dut.log_generation;
        ring_inactive_seen = !tb_top.dut.log_ring_active;
        frames_sent++;
        tb_top.u_host.send_raw(tb_top.u_host.udp_frame(request(job.session, job.number_sent, job.opcode, job.address,
                                                               job.count, job.number, job.data)));
      end
      if (job.kind == JOB_AWAIT || job.kind == JOB_CALL) begin
        deadline = $realtime + job.timeout;
        found = 0;
        while (!found) begin
          at = -1;
          while (tb_top.u_host.responses.size() > 0) answers.push_back(tb_top.u_host.responses.pop_front());
          foreach (answers[i]) if (at < 0 && answers_request(answers[i], job.session, job.number_sent, job.opcode)) at = i;
          if (at >= 0) begin
            job_answer = answers[at];
            answers.delete(at);
            found = 1;
          end else begin
            if ($realtime >= deadline) break;
            #100.0;
          end
        end
      end
      if (job.kind == JOB_CHECK) begin
        // an answer built just before a ring reset carries the generation before it
        generation = job.answer.size() >= 24 && get16(job.answer, 22) == generation_sent ? generation_sent
                                                                                     : tb_top.dut.log_generation;
        // the port gives generation 0 while the log ring is in reset
        if (ring_inactive_seen && job.answer.size() >= 24 && get16(job.answer, 22) == 16'd0) generation = 16'd0;
        wrong = answer_problems(job.answer, job.opcode, job.session, job.number_sent, epoch_expected, open_expected,
                                generation, job.status, job.replay, job.address, job.count, job.data, job.compare);
        items++;
        if (wrong != "") fail(job.what, wrong);
      end
      jobs_done++;
    end
  end

  task automatic gather();
    while (tb_top.u_host.responses.size() > 0) answers.push_back(tb_top.u_host.responses.pop_front());
  endtask

  // What every answer must carry: the epoch and open number that the tb predicts, and the log
  // generation the ring has now
  logic [31:0] epoch_expected;
  logic [15:0] open_expected;

  function automatic string status_name(int status);
    case (status)
      OK: return "OK";
      STALE: return "STALE";
      SESSION: return "SESSION";
      BAD_REQUEST: return "BAD_REQUEST";
      ADDRESS: return "ADDRESS";
      DOMAIN_RESET: return "DOMAIN_RESET";
      REFUSED: return "REFUSED";
      NONE: return "none";
      default: return $sformatf("status %0d", status);
    endcase
  endfunction

  function automatic int status_of(bytes_t got);
    return got.size() >= 24 ? int'(got[14]) : NONE;
  endfunction

  // What differs between an answer and the one expected, empty when nothing does
  function automatic string answer_problems(bytes_t got, logic [7:0] opcode, logic [15:0] session_number,
                                            logic [31:0] sequence_number, logic [31:0] epoch, logic [15:0] open_number,
                                            logic [15:0] generation, int status, bit replay, logic [31:0] address,
                                            int count, words_t data, bit compare_data);
    string wrong = "";
    int words = opcode == READ && status == OK ? count : 0;
    if (got.size() < 24) return $sformatf("no answer, expected %s", status_name(status));
    if (got[0] != 8'd1 || got[1] != opcode) wrong = {wrong, $sformatf(" version %0d opcode %02h", got[0], got[1])};
    if (get16(got, 2) != session_number) wrong = {wrong, $sformatf(" session %04h", get16(got, 2))};
    if (get32(got, 4) != sequence_number) wrong = {wrong, $sformatf(" sequence %0d", get32(got, 4))};
    if (get32(got, 8) != epoch) wrong = {wrong, $sformatf(" epoch %08h, expected %08h", get32(got, 8), epoch)};
    if (get16(got, 12) != open_number)
      wrong = {wrong, $sformatf(" open number %0d, expected %0d", get16(got, 12), open_number)};
    if (int'(got[14]) != status) wrong = {wrong, $sformatf(" %s, expected %s", status_name(int'(got[14])), status_name(status))};
    if (got[15] != {7'd0, replay}) wrong = {wrong, $sformatf(" flags %02h", got[15])};
    if (get32(got, 16) != address) wrong = {wrong, $sformatf(" address %08h", get32(got, 16))};
    if (int'(get16(got, 20)) != count) wrong = {wrong, $sformatf(" count %0d, expected %0d", get16(got, 20), count)};
    if (get16(got, 22) != generation)
      wrong = {wrong, $sformatf(" generation %0d, the ring has %0d", get16(got, 22), generation)};
    if (got.size() != 24 + 4 * words) wrong = {wrong, $sformatf(" %0d bytes", got.size())};
    else if (compare_data)
      foreach (data[i])
        if (i < words && get32(got, 24 + 4 * i) != data[i])
          wrong = {wrong, $sformatf(" word %0d %08h, expected %08h", i, get32(got, 24 + 4 * i), data[i])};
    return wrong == "" ? "" : {"answer", wrong};
  endfunction


  function automatic bit same_bytes(bytes_t a, bytes_t b);
    if (a.size() != b.size()) return 0;
    foreach (a[i]) if (a[i] != b[i]) return 0;
    return 1;
  endfunction

  function automatic words_t one(logic [31:0] value);
    words_t data;
    data.push_back(value);
    return data;
  endfunction

  words_t none;

  // A plain register read or write in a program, checked for OK, and the value read
  task automatic read_checked(string what, logic [15:0] session_number, inout logic [31:0] sequence_number,
                              input logic [31:0] address, output logic [31:0] value);
    bytes_t got;
    call(session_number, sequence_number, READ, address, 1, 16'd0, none, got);
    expect_answer(what, got, READ, session_number, sequence_number, OK, 0, address, 1, none, 0);
    value = got.size() >= 28 ? get32(got, 24) : 32'hDEAD_BEEF;
    sequence_number++;
  endtask

  task automatic read_expect(string what, logic [15:0] session_number, inout logic [31:0] sequence_number,
                             input logic [31:0] address, input logic [31:0] value);
    bytes_t got;
    call(session_number, sequence_number, READ, address, 1, 16'd0, none, got);
    expect_answer(what, got, READ, session_number, sequence_number, OK, 0, address, 1, one(value));
    sequence_number++;
  endtask

  task automatic write_checked(string what, logic [15:0] session_number, inout logic [31:0] sequence_number,
                               input logic [31:0] address, input logic [31:0] value);
    bytes_t got;
    call(session_number, sequence_number, WRITE, address, 1, 16'd0, one(value), got);
    expect_answer(what, got, WRITE, session_number, sequence_number, OK, 0, address, 1, none);
    sequence_number++;
  endtask

  //--------------------------------------------------------------------------------------------
  // Programs and host resets

  logic [15:0] session_next = 16'hC10A;

  function automatic logic [15:0] new_session();
    session_next += 16'h0B37;
    return session_next;
  endfunction

  // A program opens at sequence 0 with the open number we expect, which advances
  task automatic open_program(string what, logic [15:0] session_number, output logic [31:0] sequence_number);
    bytes_t got;
    call(session_number, 32'd0, OPEN, 32'd0, 0, open_expected, none, got);
    open_expected++;
    expect_answer(what, got, OPEN, session_number, 32'd0, OK, 0, 32'd0, 0, none);
    sequence_number = 32'd1;
  endtask

  // Learns the open number from a refusal when it is not known
  task automatic open_any(logic [15:0] session_number, output logic [31:0] sequence_number);
    bytes_t got;
    call(session_number, 32'd0, OPEN, 32'd0, 0, tb_top.u_host.open_number, none, got);
    if (status_of(got) == REFUSED) call(session_number, 32'd0, OPEN, 32'd0, 0, get16(got, 12), none, got);
    check(status_of(got) == OK, "open", $sformatf("answered %s", status_name(status_of(got))));
    if (got.size() >= 24) begin
      epoch_expected = get32(got, 8);
      open_expected = get16(got, 12);
    end
    sequence_number = 32'd1;
  endtask

  int host_resets_seen;

  always @(posedge tb_top.dut.host_rst) host_resets_seen++;

  // RESET_REQUEST of the host domain from a program. Its answer is usually lost with the reset. We
  // go on once the reset has come and gone and the receive FIFO has reopened.
  task automatic reset_host(logic [15:0] session_number, inout logic [31:0] sequence_number);
    logic [31:0] count;
    int resets_before = host_resets_seen;
    real deadline;
    read_checked("RESET_COUNT[6]", session_number, sequence_number, RESET_COUNT + 4 * HOST_CODE, count);
    send(session_number, sequence_number, WRITE, RESET_REQUEST, 1, 16'd0, one({count[15:0], 12'd0, 4'(HOST_CODE)}));
    sequence_number++;
    deadline = $realtime + 20_000.0;
    while ((host_resets_seen == resets_before || tb_top.dut.host_rst) && $realtime < deadline) #100.0;
    check(host_resets_seen == resets_before + 1 && !tb_top.dut.host_rst, "host reset through RESET_REQUEST",
          $sformatf("%0d resets seen", host_resets_seen - resets_before));
    open_expected++;
    #(2_000.0);
    gather();
    answers.delete();
  endtask

  //--------------------------------------------------------------------------------------------
  // Counterexamples of the host-protocol model

  // ARM n executes but its answer is lost, the host domain is reset, and a new session sends ARM n
  // again: OK, and no second arm
  task automatic host_reset_resend();
    logic [15:0] session_number = new_session();
    logic [31:0] sequence_number, state, state_after, value;
    logic [15:0] capture;
    words_t trigger_time;
    bytes_t got;

    open_program("open", session_number, sequence_number);
    write_checked("POST_TRIGGER_WORDS", session_number, sequence_number, POST_TRIGGER_WORDS, 32'd64);
    read_checked("CAPTURE_STATE", session_number, sequence_number, CAPTURE_STATE, state);
    capture = state[31:16] + 16'd1;

    // the arm whose answer the PC never sees
    call(session_number, sequence_number, WRITE, ARM, 1, 16'd0, one(32'(capture)), got);
    sequence_number++;
    for (int poll = 0; poll < 20; poll++) begin
      read_checked("CAPTURE_STATE", session_number, sequence_number, CAPTURE_STATE, state);
      if (state[31:16] == capture) break;
      #(2_000.0);
    end
    check(state[31:16] == capture && state[1:0] == 2'd1, "arm took effect", $sformatf("CAPTURE_STATE %08h", state));
    write_checked("TRIGGER", session_number, sequence_number, TRIGGER, 32'(capture));
    read_checked("CAPTURE_STATE", session_number, sequence_number, CAPTURE_STATE, state);
    check(state[31:16] == capture && state[1:0] >= 2'd2 && state[4:2] == 3'd1, "triggered by command",
          $sformatf("CAPTURE_STATE %08h", state));
    call(session_number, sequence_number, READ, TRIGGER_TIME, 2, 16'd0, none, got);
    expect_answer("TRIGGER_TIME", got, READ, session_number, sequence_number, OK, 0, TRIGGER_TIME, 2, none, 0);
    sequence_number++;
    trigger_time = {};
    if (got.size() == 32) trigger_time = '{get32(got, 24), get32(got, 28)};

    reset_host(session_number, sequence_number);

    // the resend in a new session
    session_number = new_session();
    open_program("open after the host reset", session_number, sequence_number);
    call(session_number, sequence_number, WRITE, ARM, 1, 16'd0, one(32'(capture)), got);
    expect_answer("resent ARM", got, WRITE, session_number, sequence_number, spoiled() ? REFUSED : OK, 0, ARM, 1, none);
    sequence_number++;
    read_checked("CAPTURE_STATE", session_number, sequence_number, CAPTURE_STATE, state_after);
    check(state_after[31:16] == capture && state_after[1:0] >= 2'd2 && state_after[4:2] == 3'd1,
          "no second arm", $sformatf("CAPTURE_STATE %08h before the reset, %08h after", state, state_after));
    call(session_number, sequence_number, READ, TRIGGER_TIME, 2, 16'd0, none, got);
    expect_answer("TRIGGER_TIME unchanged", got, READ, session_number, sequence_number, OK, 0, TRIGGER_TIME, 2,
                  trigger_time);
    sequence_number++;
    read_expect("HOST_RESETS", session_number, sequence_number, HOST_RESETS, 32'(host_resets_seen_since_power_on()));
  endtask

  // Host resets after power-on, as HOST_RESETS counts them
  int host_resets_at_power_on = -1;

  function automatic int host_resets_seen_since_power_on();
    return host_resets_seen - host_resets_at_power_on;
  endfunction

  // Program A finishes requests 1 to 3, program B opens with sequence 0 again and sends 1 to 3: all
  // execute, none gets A's stored answer
  task automatic pc_restart();
    logic [31:0] targets [3] = '{MDIO_COMMAND, POST_TRIGGER_WORDS, SPI_TRANSMIT};
    logic [31:0] first [3] = '{32'h0123_4567, 32'h0000_1111, 32'h89AB_CDEF};
    logic [31:0] second [3] = '{32'h0765_4321, 32'h0000_2222, 32'hFEDC_BA98};
    logic [15:0] session_a = new_session();
    logic [15:0] session_b = new_session();
    logic [31:0] sequence_a, sequence_b, replayed;
    bytes_t got;

    open_program("A opens", session_a, sequence_a);
    for (int i = 0; i < 3; i++)
      write_checked($sformatf("A request %0d", i + 1), session_a, sequence_a, targets[i], first[i]);
    read_checked("REQUESTS_REPLAYED", session_a, sequence_a, REQUESTS_REPLAYED, replayed);

    open_program("B opens at sequence 0", session_b, sequence_b);
    for (int i = 0; i < 3; i++) begin
      call(session_b, 32'(i + 1), WRITE, targets[i], 1, 16'd0, one(second[i]), got);
      expect_answer($sformatf("B request %0d", i + 1), got, WRITE, session_b, 32'(i + 1), OK, spoiled(), targets[i], 1,
                    none);
    end
    sequence_b = 32'd4;
    for (int i = 0; i < 3; i++)
      read_expect($sformatf("register %0d holds B's value", i), session_b, sequence_b, targets[i], second[i]);
    read_expect("REQUESTS_REPLAYED", session_b, sequence_b, REQUESTS_REPLAYED, replayed);
  endtask

  // Two writes in flight, the answer to the first lost and the first sent again while the second
  // is in flight: the stored answer with the replay flag, and the register keeps the second value
  task automatic resend_write();
    logic [15:0] session_number = new_session();
    logic [31:0] sequence_number, first, replayed;
    bytes_t got_first, got_second, got_again;
    logic [31:0] value_first = 32'h5151_0001;
    logic [31:0] value_second = 32'h5151_0002;

    open_program("open", session_number, sequence_number);
    read_checked("REQUESTS_REPLAYED", session_number, sequence_number, REQUESTS_REPLAYED, replayed);
    first = sequence_number;
    send(session_number, first, WRITE, SPI_TRANSMIT, 1, 16'd0, one(value_first));
    send(session_number, first + 1, WRITE, SPI_TRANSMIT, 1, 16'd0, one(value_second));
    send(session_number, first, WRITE, SPI_TRANSMIT, 1, 16'd0, one(value_first));
    await(session_number, first, WRITE, got_first);
    await(session_number, first + 1, WRITE, got_second);
    await(session_number, first, WRITE, got_again);
    expect_answer("first write", got_first, WRITE, session_number, first, OK, 0, SPI_TRANSMIT, 1, none);
    expect_answer("second write", got_second, WRITE, session_number, first + 1, OK, 0, SPI_TRANSMIT, 1, none);
    expect_answer("resent first write", got_again, WRITE, session_number, first, OK, !spoiled(), SPI_TRANSMIT, 1, none);
    if (got_first.size() == got_again.size() && got_first.size() >= 24) begin
      got_again[15] = got_first[15];
      check(same_bytes(got_again, got_first), "replay equals the stored answer");
    end
    sequence_number = first + 2;
    read_expect("SPI_TRANSMIT holds the second value", session_number, sequence_number, SPI_TRANSMIT, value_second);
    read_expect("REQUESTS_REPLAYED", session_number, sequence_number, REQUESTS_REPLAYED, replayed + 1);
  endtask

  // A window of N requests in flight whose first answer is lost. The PC may not send past its
  // oldest unanswered number plus N, and the resent first request gets its stored answer. Sent past
  // that limit, the resend would be STALE.
  task automatic answers_reordered();
    logic [15:0] session_number = new_session();
    logic [31:0] sequence_number, first, rejected, replayed;
    logic [31:0] targets [WINDOW] = '{IDENTITY, IP_ADDRESS, MDIO_COMMAND, SPI_TRANSMIT, POST_TRIGGER_WORDS,
                                      32'h0000_0044, 32'h0000_0048, CAPTURE_STATE};
    bytes_t stored [WINDOW];
    bytes_t got;
    int oldest_unanswered;
    int refused_sends;

    open_program("open", session_number, sequence_number);
    read_checked("REQUESTS_REJECTED", session_number, sequence_number, REQUESTS_REJECTED, rejected);
    read_checked("REQUESTS_REPLAYED", session_number, sequence_number, REQUESTS_REPLAYED, replayed);
    first = sequence_number;

    // the PC's window: number q goes out only while q < oldest unanswered + N
    oldest_unanswered = 0;
    refused_sends = 0;
    for (int i = 0; i <= WINDOW; i++) begin
      if (i >= oldest_unanswered + WINDOW) begin
        refused_sends++;
        continue;
      end
      send(session_number, first + 32'(i), READ, targets[i], 1, 16'd0, none);
    end
    for (int i = 0; i < WINDOW; i++) begin
      await(session_number, first + 32'(i), READ, stored[i]);
      expect_answer($sformatf("request %0d", i), stored[i], READ, session_number, first + 32'(i), OK, 0, targets[i], 1,
                    none, 0);
    end
    check(refused_sends == 1, "the PC held request N back", $sformatf("%0d held", refused_sends));

    // answer 0 counts as lost, so request 0 goes out again
    call(session_number, first, READ, targets[0], 1, 16'd0, none, got);
    expect_answer("resent request 0", got, READ, session_number, first, OK, 1, targets[0], 1, one(IDENTITY_VALUE));
    if (got.size() == stored[0].size() && got.size() >= 24) begin
      got[15] = stored[0][15];
      check(same_bytes(got, stored[0]), "replay equals the stored answer");
    end

    // now request N, and the resend of 0 falls out of the window
    call(session_number, first + WINDOW, READ, IDENTITY, 1, 16'd0, none, got);
    expect_answer("request N", got, READ, session_number, first + WINDOW, OK, 0, IDENTITY, 1, one(IDENTITY_VALUE));
    call(session_number, first, READ, targets[0], 1, 16'd0, none, got);
    expect_answer("request 0 past the window", got, READ, session_number, first, spoiled() ? OK : STALE, 0, targets[0], 0,
                  none);

    // a number ahead of the next expected one is dropped without an answer
    call(session_number, first + WINDOW + 2, READ, IDENTITY, 1, 16'd0, none, got);
    check(got.size() == 0, "request ahead of the window dropped", $sformatf("answered %s", status_name(status_of(got))));
    sequence_number = first + WINDOW + 1;
    read_expect("REQUESTS_REPLAYED", session_number, sequence_number, REQUESTS_REPLAYED, replayed + 1);
    read_expect("REQUESTS_REJECTED", session_number, sequence_number, REQUESTS_REJECTED, rejected + 2);
  endtask

  // OPEN sent twice, one accepted, and a write executed. After a host reset the held copies of the
  // OPEN and the write arrive: the OPEN is refused and the write gets SESSION
  task automatic stale_open();
    logic [15:0] session_number = new_session();
    logic [15:0] open_number = open_expected;
    logic [31:0] sequence_number, replayed, executed;
    bytes_t held_open, held_write, got;

    held_open = request(session_number, 32'd0, OPEN, 32'd0, 0, open_number, none);
    open_program("open", session_number, sequence_number);
    read_checked("REQUESTS_REPLAYED", session_number, sequence_number, REQUESTS_REPLAYED, replayed);

    // a copy of the open that the network delivers at once is answered again
    send_frame(tb_top.u_host.udp_frame(held_open));
    await(session_number, 32'd0, OPEN, got);
    expect_answer("repeated open", got, OPEN, session_number, 32'd0, OK, 1, 32'd0, 0, none);
    read_expect("REQUESTS_REPLAYED", session_number, sequence_number, REQUESTS_REPLAYED, replayed + 1);

    // the write runs at its own number, and a later one changes the register again
    write_checked("MDIO_COMMAND 77", session_number, sequence_number, MDIO_COMMAND, 32'h0000_0077);
    held_write = request(session_number, sequence_number - 1, WRITE, MDIO_COMMAND, 1, 16'd0, one(32'h0000_0077));
    write_checked("MDIO_COMMAND 78", session_number, sequence_number, MDIO_COMMAND, 32'h0000_0078);

    reset_host(session_number, sequence_number);

    send_frame(tb_top.u_host.udp_frame(held_open));
    await(session_number, 32'd0, OPEN, got);
    expect_answer("held open after the host reset", got, OPEN, session_number, 32'd0, spoiled() ? OK : REFUSED, 0, 32'd0,
                  0, none);
    send_frame(tb_top.u_host.udp_frame(held_write));
    await(session_number, get32(held_write, 4), WRITE, got);
    expect_answer("held write after the host reset", got, WRITE, session_number, get32(held_write, 4), SESSION, 0,
                  MDIO_COMMAND, 0, none);

    session_number = new_session();
    open_program("reopen", session_number, sequence_number);
    read_expect("held write not executed", session_number, sequence_number, MDIO_COMMAND, 32'h0000_0078);
    read_expect("REQUESTS_REJECTED counts the refusal and the session error", session_number, sequence_number,
                REQUESTS_REJECTED, 32'd2);
    read_expect("REQUESTS_EXECUTED since the host reset", session_number, sequence_number, REQUESTS_EXECUTED, 32'd3);
  endtask

  // Program A opens and writes, program B opens with a new session, then A's held OPEN and write
  // arrive: the OPEN is refused, the write gets SESSION and B's session stays open
  task automatic stale_open_restart();
    logic [15:0] session_a = new_session();
    logic [15:0] session_b = new_session();
    logic [15:0] open_a = open_expected;
    logic [31:0] sequence_a, sequence_b;
    bytes_t held_open, held_write, got;

    held_open = request(session_a, 32'd0, OPEN, 32'd0, 0, open_a, none);
    held_write = request(session_a, 32'd1, WRITE, MDIO_COMMAND, 1, 16'd0, one(32'h0000_0099));
    open_program("A opens", session_a, sequence_a);
    write_checked("A writes", session_a, sequence_a, MDIO_COMMAND, 32'h0000_0099);

    open_program("B opens", session_b, sequence_b);
    write_checked("B writes", session_b, sequence_b, MDIO_COMMAND, 32'h0000_0100);

    send_frame(tb_top.u_host.udp_frame(held_open));
    await(session_a, 32'd0, OPEN, got);
    expect_answer("A's held open", got, OPEN, session_a, 32'd0, spoiled() ? OK : REFUSED, 0, 32'd0, 0, none);
    send_frame(tb_top.u_host.udp_frame(held_write));
    await(session_a, 32'd1, WRITE, got);
    expect_answer("A's held write", got, WRITE, session_a, 32'd1, SESSION, 0, MDIO_COMMAND, 0, none);

    read_expect("B's session stays open", session_b, sequence_b, SESSION_REGISTER, {15'd0, 1'b1, session_b});
    read_expect("A's write not executed", session_b, sequence_b, MDIO_COMMAND, 32'h0000_0100);
  endtask

  // A host reset while requests are in flight: each resend gets SESSION with the new open number,
  // and the PC opens again and completes
  task automatic session_error();
    logic [15:0] session_number = new_session();
    logic [31:0] sequence_number, count, first, resets_before;
    logic [31:0] targets [2] = '{IDENTITY, IP_ADDRESS};
    logic [31:0] values [2] = '{IDENTITY_VALUE, 32'hC0A8_0A02};
    bytes_t got;
    real deadline;

    open_program("open", session_number, sequence_number);
    read_checked("RESET_COUNT[6]", session_number, sequence_number, RESET_COUNT + 4 * HOST_CODE, count);
    resets_before = host_resets_seen;

    // the reset request and two reads, all in flight together
    first = sequence_number;
    send(session_number, first, WRITE, RESET_REQUEST, 1, 16'd0, one({count[15:0], 12'd0, 4'(HOST_CODE)}));
    for (int i = 0; i < 2; i++) send(session_number, first + 1 + 32'(i), READ, targets[i], 1, 16'd0, none);
    deadline = $realtime + 20_000.0;
    while ((host_resets_seen == resets_before || tb_top.dut.host_rst) && $realtime < deadline) #100.0;
    check(host_resets_seen == resets_before + 1, "host reset with requests in flight");
    open_expected++;
    #(2_000.0);
    gather();
    answers.delete();

    // every request in flight is sent again
    call(session_number, first, WRITE, RESET_REQUEST, 1, 16'd0, one({count[15:0], 12'd0, 4'(HOST_CODE)}), got);
    expect_answer("resent reset request", got, WRITE, session_number, first, SESSION, 0, RESET_REQUEST, 0, none);
    for (int i = 0; i < 2; i++) begin
      call(session_number, first + 1 + 32'(i), READ, targets[i], 1, 16'd0, none, got);
      expect_answer($sformatf("resent read %0d", i), got, READ, session_number, first + 1 + 32'(i),
                    spoiled() ? OK : SESSION, 0, targets[i], 0, none);
    end

    session_number = new_session();
    open_program("reopen", session_number, sequence_number);
    for (int i = 0; i < 2; i++)
      read_expect($sformatf("read %0d completes", i), session_number, sequence_number, targets[i], values[i]);
    read_expect("one host reset", session_number, sequence_number, RESET_COUNT + 4 * HOST_CODE, count + 1);
  endtask

  // Requests sent while power-on holds the port in reset are lost. Sent again, they get SESSION
  // with epoch 0 and open number 0, and the first open sets the epoch from the timebase.
  logic [31:0] power_on_epoch;

  task automatic power_on_requests();
    logic [15:0] session_number = new_session();
    logic [31:0] sequence_number, timebase_before, timebase_after;
    bytes_t got;
    int frames_before;

    epoch_expected = 32'd0;
    open_expected = 16'd0;
    #(2_000.0);
    check(tb_top.dut.host_rst === 1'b1 || tb_top.dut.rgmii_rx_rst === 1'b1, "requests sent during power-on",
          "the port was already out of reset");
    send(session_number, 32'd5, READ, IDENTITY, 1, 16'd0, none);
    send(session_number, 32'd6, WRITE, MDIO_COMMAND, 1, 16'd0, one(32'h0000_0155));
    wait (tb_top.dut.host_rst === 1'b0 && tb_top.dut.rgmii_rx_rst === 1'b0);
    host_resets_at_power_on = host_resets_seen;
    #(2_000.0);
    gather();
    check(answers.size() == 0, "nothing answered from power-on", $sformatf("%0d answers", answers.size()));
    answers.delete();
    frames_before = frames_sent;

    call(session_number, 32'd5, READ, IDENTITY, 1, 16'd0, none, got);
    expect_answer("resent read", got, READ, session_number, 32'd5, SESSION, 0, IDENTITY, 0, none);
    call(session_number, 32'd6, WRITE, MDIO_COMMAND, 1, 16'd0, one(32'h0000_0155), got);
    expect_answer("resent write", got, WRITE, session_number, 32'd6, SESSION, 0, MDIO_COMMAND, 0, none);
    call(session_number, 32'd0, OPEN, 32'd0, 0, 16'd3, none, got);
    expect_answer("open with a wrong number", got, OPEN, session_number, 32'd0, REFUSED, 0, 32'd0, 0, none);

    timebase_before = tb_top.dut.timebase[31:0];
    call(session_number, 32'd0, OPEN, 32'd0, 0, 16'd0, none, got);
    timebase_after = tb_top.dut.timebase[31:0];
    open_expected = 16'd1;
    epoch_expected = got.size() >= 24 ? get32(got, 8) : 32'd0;
    power_on_epoch = epoch_expected;
    check(epoch_expected != 32'd0 && epoch_expected >= timebase_before && epoch_expected <= timebase_after,
          "epoch from the timebase at the open", $sformatf("epoch %0d, timebase %0d to %0d", epoch_expected,
                                                            timebase_before, timebase_after));
    if (spoiled()) epoch_expected = 32'd0;
    expect_answer("open", got, OPEN, session_number, 32'd0, OK, 0, 32'd0, 0, none);
    sequence_number = 32'd1;
    read_expect("EPOCH", session_number, sequence_number, EPOCH, epoch_expected);
    read_expect("HOST_RESETS", session_number, sequence_number, HOST_RESETS, 32'd0);
    read_expect("FRAMES_RECEIVED counts the frames after power-on only", session_number, sequence_number, FRAMES_RECEIVED,
                32'(frames_sent - frames_before + 1));
    write_checked("the write completes once", session_number, sequence_number, MDIO_COMMAND, 32'h0000_0155);
    read_expect("MDIO_COMMAND", session_number, sequence_number, MDIO_COMMAND, 32'h0000_0155);
  endtask

  //--------------------------------------------------------------------------------------------
  // Frames the port must drop, and ARP and echo

  localparam logic [47:0] MONITOR_MAC = 48'h02_00_00_50_43_4D;
  localparam logic [31:0] MONITOR_IP = 32'hC0A8_0A02;
  localparam logic [47:0] PC_MAC = 48'h02_00_00_00_00_01;
  localparam logic [31:0] PC_IP = 32'hC0A8_0A01;

  // ARP and echo replies to the PC, which the rgmii frame check must not count as stray
  bit     local_replies_expected;
  bytes_t local_replies [$];

  always @(tb_top.u_phy.frame_done) begin
    bytes_t frame;
    frame = {};
    for (int i = 0; i < tb_top.u_phy.frame_length; i++) frame.push_back(tb_top.u_phy.frame[i]);
    if (frame.size() >= 42 && (get16(frame, 12) == 16'h0806 || (get16(frame, 12) == 16'h0800 && frame[23] == 8'd1)))
      local_replies.push_back(frame);
  end

  function automatic bit local_reply_now();
    return local_replies_expected && tb_top.u_phy.frame_length >= 42
           && ({tb_top.u_phy.frame[12], tb_top.u_phy.frame[13]} == 16'h0806
               || ({tb_top.u_phy.frame[12], tb_top.u_phy.frame[13]} == 16'h0800 && tb_top.u_phy.frame[23] == 8'd1));
  endfunction

  function automatic void put16(ref bytes_t data, input logic [15:0] value);
    data.push_back(value[15:8]);
    data.push_back(value[7:0]);
  endfunction

  function automatic void put32(ref bytes_t data, input logic [31:0] value);
    put16(data, value[31:16]);
    put16(data, value[15:0]);
  endfunction

  function automatic void put48(ref bytes_t data, input logic [47:0] value);
    put16(data, value[47:32]);
    put32(data, value[31:0]);
  endfunction

  function automatic logic [15:0] ones_sum(bytes_t data, int first, int count);
    logic [31:0] sum = 0;
    for (int i = first; i < first + count; i += 2) sum += {data[i], i + 1 < first + count ? data[i + 1] : 8'h00};
    while (sum[31:16] != 16'd0) sum = sum[15:0] + sum[31:16];
    return sum[15:0];
  endfunction

  function automatic bytes_t arp_request(logic [31:0] target);
    bytes_t frame;
    put48(frame, 48'hFFFF_FFFF_FFFF);
    put48(frame, PC_MAC);
    put16(frame, 16'h0806);
    put32(frame, 32'h0001_0800);
    put32(frame, 32'h0604_0001);
    put48(frame, PC_MAC);
    put32(frame, PC_IP);
    put48(frame, 48'h0);
    put32(frame, target);
    while (frame.size() < 60) frame.push_back(8'h00);
    return frame;
  endfunction

  // An echo request with `data_bytes` of data, with IP options when options is set
  function automatic bytes_t echo_request(logic [31:0] target, logic [15:0] identifier, logic [15:0] number,
                                          int data_bytes, bit options);
    bytes_t frame;
    int header = options ? 24 : 20;
    logic [15:0] sum;
    put48(frame, MONITOR_MAC);
    put48(frame, PC_MAC);
    put16(frame, 16'h0800);
    frame.push_back(options ? 8'h46 : 8'h45);
    frame.push_back(8'h00);
    put16(frame, 16'(header + 8 + data_bytes));
    put16(frame, 16'h1234);
    put16(frame, 16'h0000);
    frame.push_back(8'd64);
    frame.push_back(8'd1);
    put16(frame, 16'h0000);
    put32(frame, PC_IP);
    put32(frame, target);
    if (options) put32(frame, 32'h0101_0101);
    sum = ~ones_sum(frame, 14, header);
    frame[24] = sum[15:8];
    frame[25] = sum[7:0];
    frame.push_back(8'd8);
    frame.push_back(8'd0);
    put16(frame, 16'h0000);
    put16(frame, identifier);
    put16(frame, number);
    for (int i = 0; i < data_bytes; i++) frame.push_back(8'(8'h30 + 7 * i));
    sum = ~ones_sum(frame, 14 + header, 8 + data_bytes);
    frame[14 + header + 2] = sum[15:8];
    frame[14 + header + 3] = sum[7:0];
    while (frame.size() < 60) frame.push_back(8'h00);
    return frame;
  endfunction

  task automatic await_local(output bytes_t frame, input real timeout = SILENCE_NS);
    real deadline = $realtime + timeout;
    while (local_replies.size() == 0 && $realtime < deadline) #100.0;
    frame = {};
    if (local_replies.size() > 0) frame = local_replies.pop_front();
  endtask

  task automatic network();
    logic [15:0] session_number = new_session();
    logic [31:0] sequence_number, received, dropped, executed, value;
    words_t counts;
    bytes_t got, reply, expected;

    open_program("open", session_number, sequence_number);
    call(session_number, sequence_number, READ, FRAMES_RECEIVED, 3, 16'd0, none, got);
    expect_answer("frame counters", got, READ, session_number, sequence_number, OK, 0, FRAMES_RECEIVED, 3, none, 0);
    sequence_number++;
    received = got.size() == 36 ? get32(got, 24) : 0;
    dropped = got.size() == 36 ? get32(got, 28) : 0;
    executed = got.size() == 36 ? get32(got, 32) : 0;

    // Requests the port must drop, one at a time: each would write MDIO_COMMAND at the next number,
    // and the counters that follow at that number must show it received and dropped
    begin
      string names [7] = '{"bad FCS", "63-byte frame", "1,519-byte frame", "other MAC", "broadcast MAC", "other IP",
                           "other UDP port"};
      for (int kind = 0; kind < 7; kind++) begin
        bytes_t frame;
        bytes_t payload = request(session_number, sequence_number, WRITE, MDIO_COMMAND, 1, 16'd0, one(32'h0000_0BAD));
        logic [31:0] before_received = received;
        logic [31:0] before_dropped = dropped;
        // the runt carries a READ, whose frame is short enough to end at 63 bytes with its FCS
        if (kind == 1) payload = request(session_number, sequence_number, READ, MDIO_COMMAND, 1, 16'd0, none);
        case (kind)
          0: frame = tb_top.u_host.udp_frame(payload);
          1: frame = tb_top.u_host.udp_frame_to(payload, MONITOR_MAC, MONITOR_IP, 16'd5040, 59);
          2: frame = tb_top.u_host.udp_frame_to(payload, MONITOR_MAC, MONITOR_IP, 16'd5040, 1515);
          3: frame = tb_top.u_host.udp_frame_to(payload, MONITOR_MAC + 48'd1, MONITOR_IP, 16'd5040, 60);
          4: frame = tb_top.u_host.udp_frame_to(payload, 48'hFFFF_FFFF_FFFF, MONITOR_IP, 16'd5040, 60);
          5: frame = tb_top.u_host.udp_frame_to(payload, MONITOR_MAC, MONITOR_IP + 32'd1, 16'd5040, 60);
          default: frame = tb_top.u_host.udp_frame_to(payload, MONITOR_MAC, MONITOR_IP, 16'd5041, 60);
        endcase
        send_frame(frame, 1'b1, kind == 0 && !spoiled() ? 32'h0000_0100 : 32'h0);
        await(session_number, sequence_number, kind == 1 ? READ : WRITE, got, 10_000.0);
        check(got.size() == 0, $sformatf("%s dropped", names[kind]), $sformatf("answered %s", status_name(status_of(got))));
        counts = {before_received + 2, before_dropped + 1, executed + 1};
        call(session_number, sequence_number, READ, FRAMES_RECEIVED, 3, 16'd0, none, got);
        expect_answer($sformatf("counters after the %s", names[kind]), got, READ, session_number, sequence_number, OK, 0,
                      FRAMES_RECEIVED, 3, counts);
        sequence_number++;
        received = before_received + 2;
        dropped = before_dropped + 1;
        executed++;
      end
    end

    // the shortest and longest legal frames are taken
    begin
      bytes_t payload = request(session_number, sequence_number, READ, MDIO_COMMAND, 1, 16'd0, none);
      send_frame(tb_top.u_host.udp_frame_to(payload, MONITOR_MAC, MONITOR_IP, 16'd5040, 60));
      await(session_number, sequence_number, READ, got);
      value = got.size() >= 28 ? get32(got, 24) : 32'hDEAD_BEEF;
      check(value != 32'h0000_0BAD, "no dropped write executed", $sformatf("MDIO_COMMAND %08h", value));
      expect_answer("64-byte frame", got, READ, session_number, sequence_number, OK, 0, MDIO_COMMAND, 1, none, 0);
      sequence_number++;
      payload = request(session_number, sequence_number, READ, IDENTITY, 1, 16'd0, none);
      send_frame(tb_top.u_host.udp_frame_to(payload, MONITOR_MAC, MONITOR_IP, 16'd5040, 1514));
      await(session_number, sequence_number, READ, got);
      expect_answer("1,518-byte frame", got, READ, session_number, sequence_number, OK, 0, IDENTITY, 1,
                    one(IDENTITY_VALUE));
      sequence_number++;
    end

    // ARP for our address and for another
    local_replies_expected = 1;
    local_replies.delete();
    send_frame(arp_request(MONITOR_IP));
    await_local(reply);
    expected = {};
    put48(expected, PC_MAC);
    put48(expected, MONITOR_MAC);
    put16(expected, 16'h0806);
    put32(expected, 32'h0001_0800);
    put32(expected, 32'h0604_0002);
    put48(expected, MONITOR_MAC);
    put32(expected, MONITOR_IP);
    put48(expected, PC_MAC);
    put32(expected, PC_IP);
    begin
      bit same = reply.size() == 64;
      for (int i = 0; i < expected.size() && same; i++) same = reply[i] == expected[i];
      check(same, "ARP reply", $sformatf("%0d bytes", reply.size()));
    end
    count_frames("ARP for the monitor", session_number, sequence_number, 3, 0, 2, received, dropped, executed);
    send_frame(arp_request(MONITOR_IP + 32'd7));
    count_frames("ARP for another address", session_number, sequence_number, 1, 1, 0, received, dropped, executed);

    // echo, then echo with IP options and echo to another address
    send_frame(echo_request(MONITOR_IP, 16'h2B1D, 16'd9, 40, 1'b0));
    await_local(reply);
    begin
      bytes_t request_frame = echo_request(MONITOR_IP, 16'h2B1D, 16'd9, 40, 1'b0);
      bit same = reply.size() == 14 + 20 + 8 + 40 + 4;
      string wrong = "";
      if (same) begin
        if (get48(reply, 0) != PC_MAC || get48(reply, 6) != MONITOR_MAC || get16(reply, 12) != 16'h0800) wrong = " ethernet";
        if (reply[14] != 8'h45 || get16(reply, 16) != 16'(20 + 8 + 40) || get16(reply, 18) != 16'h0000
            || get16(reply, 20) != 16'h4000 || reply[22] != 8'd64 || reply[23] != 8'd1 || ones_sum(reply, 14, 20) != 16'hFFFF
            || get32(reply, 26) != MONITOR_IP || get32(reply, 30) != PC_IP) wrong = {wrong, " ip header"};
        if (reply[34] != 8'd0 || reply[35] != 8'd0 || ones_sum(reply, 34, 48) != 16'hFFFF) wrong = {wrong, " icmp type or checksum"};
        for (int i = 38; i < 38 + 4 + 40; i++) if (reply[i] != request_frame[i]) wrong = {wrong, $sformatf(" byte %0d", i)};
      end else wrong = $sformatf(" %0d bytes", reply.size());
      check(wrong == "", "echo reply", wrong);
    end
    count_frames("echo", session_number, sequence_number, 1, 0, 0, received, dropped, executed);
    send_frame(echo_request(MONITOR_IP, 16'h2B1D, 16'd10, 40, 1'b1));
    count_frames("echo with IP options", session_number, sequence_number, 1, 1, 0, received, dropped, executed);
    send_frame(echo_request(MONITOR_IP + 32'd1, 16'h2B1D, 16'd11, 40, 1'b0));
    count_frames("echo to another address", session_number, sequence_number, 1, 1, 0, received, dropped, executed);
    await_local(reply);
    check(reply.size() == 0, "echo with IP options or to another address dropped", $sformatf("%0d bytes", reply.size()));
    local_replies_expected = 0;
  endtask

  // FRAMES_RECEIVED, FRAMES_DROPPED and REQUESTS_EXECUTED after `frames` more frames, of which
  // `dropped_more` were dropped and `executed_more` were requests executed, since the last read
  task automatic count_frames(string what, logic [15:0] session_number, inout logic [31:0] sequence_number,
                              input int frames, input int dropped_more, input int executed_more,
                              inout logic [31:0] received, inout logic [31:0] dropped, inout logic [31:0] executed);
    bytes_t got;
    words_t counts;
    received += 32'(frames + 1);
    dropped += 32'(dropped_more);
    executed += 32'(executed_more + 1);
    counts = {received, dropped, executed};
    call(session_number, sequence_number, READ, FRAMES_RECEIVED, 3, 16'd0, none, got);
    expect_answer($sformatf("frame counters after the %s", what), got, READ, session_number, sequence_number, OK, 0,
                  FRAMES_RECEIVED, 3, counts);
    if (got.size() == 36) begin
      received = get32(got, 24);
      dropped = get32(got, 28);
      executed = get32(got, 32);
    end
    sequence_number++;
  endtask

  function automatic logic [47:0] get48(bytes_t data, int at);
    return {get16(data, at), get32(data, at + 2)};
  endfunction

  //--------------------------------------------------------------------------------------------
  // Register map: every register read once, every writable one written once

  localparam logic [31:0] CORE_BASE = 32'h0001_8000;
  localparam logic [31:0] SRAM_BASE = 32'h0002_0000;
  localparam logic [31:0] OSC_BASE = 32'h0003_0000;
  localparam logic [31:0] RECEIVE_BASE = 32'h0004_0000;

  function automatic logic [31:0] direction_base(int direction);
    return 32'h0001_0000 + 32'h1000 * direction;
  endfunction

  // A multi-word READ answered OK, and its words
  task automatic read_block(string what, logic [15:0] session_number, inout logic [31:0] sequence_number,
                            input logic [31:0] address, input int count, output words_t values);
    bytes_t got;
    call(session_number, sequence_number, READ, address, count, 16'd0, none, got);
    expect_answer(what, got, READ, session_number, sequence_number, OK, 0, address, count, none, 0);
    values = {};
    if (got.size() == 24 + 4 * count) for (int i = 0; i < count; i++) values.push_back(get32(got, 24 + 4 * i));
    else for (int i = 0; i < count; i++) values.push_back(32'hDEAD_BEEF);
    sequence_number++;
  endtask

  task automatic read_status(string what, logic [15:0] session_number, inout logic [31:0] sequence_number,
                             input logic [31:0] address, input int count, input int status);
    bytes_t got;
    call(session_number, sequence_number, READ, address, count, 16'd0, none, got);
    expect_answer(what, got, READ, session_number, sequence_number, status, 0, address, 0, none);
    sequence_number++;
  endtask

  // A WRITE that fails answers the count of words done before the failure
  task automatic write_status(string what, logic [15:0] session_number, inout logic [31:0] sequence_number,
                              input logic [31:0] address, input logic [31:0] value, input int status);
    bytes_t got;
    call(session_number, sequence_number, WRITE, address, 1, 16'd0, one(value), got);
    expect_answer(what, got, WRITE, session_number, sequence_number, status, 0, address, status == OK ? 1 : 0, none);
    sequence_number++;
  endtask

  // Offsets that no register occupies, each answered ADDRESS
  task automatic read_holes(string label, logic [15:0] session_number, inout logic [31:0] sequence_number,
                            input logic [31:0] base, input words_t offsets);
    foreach (offsets[i])
      read_status($sformatf(label, offsets[i]), session_number, sequence_number, base + offsets[i], 1, ADDRESS);
  endtask

  function automatic void expect_word(string what, logic [31:0] value, logic [31:0] expected);
    check(value == expected, what, $sformatf("reads %08h, expected %08h", value, expected));
  endfunction

  // Front-end SPI slave of direction 2: takes MOSI on the rising edge and shifts MISO on the
  // falling edge, mode 0
  localparam logic [11:0] SPI_PATTERN = 12'h5A3;
  bit          spi_drive;
  int          spi_transfers;
  int          spi_bits;
  logic [31:0] spi_received;

  always @(negedge tb_top.fe_spi_cs_n[2]) begin
    spi_transfers++;
    spi_bits = 0;
    spi_received = '0;
    if (spi_drive) tb_top.fe_spi_miso = SPI_PATTERN[11];
  end

  always @(posedge tb_top.fe_spi_sck) begin
    if (!tb_top.fe_spi_cs_n[2]) begin
      spi_received = {spi_received[30:0], tb_top.fe_spi_mosi};
      spi_bits++;
    end
  end

  always @(negedge tb_top.fe_spi_sck) begin
    if (!tb_top.fe_spi_cs_n[2] && spi_drive) tb_top.fe_spi_miso = spi_bits < 12 ? SPI_PATTERN[11 - spi_bits] : 1'b0;
  end

  // Capture set up during the line, for the SRAM registers after it
  logic [15:0] map_capture;
  real         map_trigger_sent;
  real         map_trigger_answered;

  // Readings while the four lines run locked and the capture fills
  task automatic register_map_line();
    logic [15:0] session_number = new_session();
    logic [31:0] sequence_number, value, low, high;
    words_t values;
    logic [7:0] indicator;
    bytes_t got;

    open_program("open", session_number, sequence_number);
    for (int d = 0; d < DIRECTIONS; d++) begin
      read_block($sformatf("direction %0d STATUS to INDICATOR", d), session_number, sequence_number, direction_base(d),
                 5, values);
      expect_word($sformatf("direction %0d STATUS", d), values[0],
                  {23'd0, tb_top.dut.status_cw_phase[d], 1'b1, 1'b0, 2'd2});
      expect_word($sformatf("direction %0d LOCK", d), values[1], 32'h0000_0003);
      expect_word($sformatf("direction %0d LATENCY", d), values[2], 32'd0);
      expect_word($sformatf("direction %0d TRIGGER_MASK", d), values[3], 32'd0);
      indicator = 8'(first_indicator(d));
      expect_word($sformatf("direction %0d INDICATOR", d), values[4], spoiled() ? 32'd0 : {7'd0, 1'b1, {3{indicator}}});
      read_block($sformatf("direction %0d TAP_TARGET", d), session_number, sequence_number, direction_base(d) + 32'h20, 8,
                 values);
      foreach (values[i]) expect_word($sformatf("direction %0d TAP_TARGET[%0d]", d, i), values[i], 32'd0);
      read_block($sformatf("receive %0d", d), session_number, sequence_number, RECEIVE_BASE + 32'h100 * d, 9, values);
      expect_word($sformatf("receive %0d RX_STATE", d), values[0], 32'h0000_0003);
      for (int i = 1; i < 9; i++) expect_word($sformatf("receive %0d TAP_APPLIED[%0d]", d, i - 1), values[i], 32'd0);
    end

    read_block("CLOCK_STATUS and CLOCK_COUNT", session_number, sequence_number, OSC_BASE, 6, values);
    expect_word("CLOCK_STATUS", values[0], 32'h0000_001F);
    for (int i = 0; i < 5; i++) begin
      int nominal = i < 4 ? 150 : 80;
      check(int'(values[1 + i]) >= nominal - 2 && int'(values[1 + i]) <= nominal + 2, $sformatf("CLOCK_COUNT[%0d]", i),
            $sformatf("reads %0d, nominal %0d", values[1 + i], nominal));
    end

    low = tb_top.dut.timebase[31:0];
    read_block("TIMEBASE", session_number, sequence_number, CORE_BASE, 2, values);
    high = tb_top.dut.timebase[31:0];
    check(values[0] >= low && values[0] <= high && values[1] == tb_top.dut.timebase[63:32], "TIMEBASE",
          $sformatf("%08h_%08h, the timebase ran from %08h to %08h", values[1], values[0], low, high));

    // arm and trigger, for a capture that freezes within the line
    read_block("CAPTURE_LINK to TRIGGER", session_number, sequence_number, CORE_BASE + 32'h20, 5, values);
    expect_word("CAPTURE_LINK", values[0], 32'd0);
    expect_word("POST_TRIGGER_WORDS reset value", values[1], 32'h0010_0000);
    expect_word("TRIGGER_SOURCES", values[2], 32'd0);
    expect_word("ARM", values[3], 32'd0);
    expect_word("TRIGGER", values[4], 32'd0);
    read_expect("CAPTURE_STATE after power-on", session_number, sequence_number, CORE_BASE + 32'h34, 32'd0);
    write_status("POST_TRIGGER_WORDS above the limit", session_number, sequence_number, CORE_BASE + 32'h24,
                 32'h001F_FF40, REFUSED);
    write_checked("POST_TRIGGER_WORDS at the limit", session_number, sequence_number, CORE_BASE + 32'h24, 32'h001F_FF3F);
    read_expect("POST_TRIGGER_WORDS", session_number, sequence_number, CORE_BASE + 32'h24, 32'h001F_FF3F);
    write_checked("POST_TRIGGER_WORDS", session_number, sequence_number, CORE_BASE + 32'h24, 32'd64);
    map_capture = 16'd1;
    write_status("ARM with a number ahead", session_number, sequence_number, CORE_BASE + 32'h2C, 32'd2, REFUSED);
    write_checked("ARM", session_number, sequence_number, CORE_BASE + 32'h2C, 32'(map_capture));
    for (int poll = 0; poll < 10; poll++) begin
      read_checked("CAPTURE_STATE", session_number, sequence_number, CORE_BASE + 32'h34, value);
      if (value[1:0] == 2'd1) break;
    end
    expect_word("CAPTURE_STATE armed", value, {map_capture, 14'd0, 2'd1});
    write_checked("ARM repeated", session_number, sequence_number, CORE_BASE + 32'h2C, 32'(map_capture));
    read_expect("ARM reads the capture number", session_number, sequence_number, CORE_BASE + 32'h2C, 32'(map_capture));
    write_status("TRIGGER with another number", session_number, sequence_number, CORE_BASE + 32'h30, 32'd7, REFUSED);
    map_trigger_sent = $realtime;
    write_checked("TRIGGER", session_number, sequence_number, CORE_BASE + 32'h30, 32'(map_capture));
    map_trigger_answered = $realtime;
    read_checked("CAPTURE_STATE", session_number, sequence_number, CORE_BASE + 32'h34, value);
    check(value[31:16] == map_capture && value[1:0] >= 2'd2 && value[4:2] == 3'd1, "CAPTURE_STATE triggered",
          $sformatf("reads %08h", value));
    write_checked("TRIGGER repeated", session_number, sequence_number, CORE_BASE + 32'h30, 32'(map_capture));
    read_expect("TRIGGER reads the capture triggered", session_number, sequence_number, CORE_BASE + 32'h30,
                32'(map_capture));
  endtask

  // The indicator of a direction's first OAM block, which the case keeps constant
  function automatic int first_indicator(int direction);
    string path = {case_dir(), $sformatf("/d%0d.expect", direction)};
    int    fd = $fopen(path, "r");
    string line;
    string words [12];
    int    value = -1;
    if (fd == 0) return value;
    while (value < 0 && $fgets(line, fd)) if (split(line, words) >= 3 && words[0] == "O") void'($sscanf(words[2], "%d", value));
    $fclose(fd);
    return value;
  endfunction

  // OAM messages of the model, for the message registers
  typedef struct {
    int           count;
    logic [7:0]   kind;
    logic [7:0]   length;
    logic [1:0]   status;
    logic [7:0]   body [$];
  } message_summary_t;

  function automatic message_summary_t last_message(int direction);
    message_summary_t summary;
    string path = {case_dir(), $sformatf("/d%0d.expect", direction)};
    int    fd = $fopen(path, "r");
    string line;
    string words [12];
    summary.count = 0;
    if (fd == 0) return summary;
    while ($fgets(line, fd)) begin
      int value;
      if (split(line, words) != 6 || words[0] != "M") continue;
      summary.count++;
      void'($sscanf(words[2], "%d", value));
      summary.kind = 8'(value);
      void'($sscanf(words[3], "%d", value));
      summary.length = 8'(value);
      summary.status = words[5] == "ok" ? 2'd0 : words[5] == "crc" ? 2'd1 : 2'd2;
      summary.body = {};
      if (words[4] != "-")
        for (int i = 0; i + 1 < words[4].len(); i += 2) begin
          logic [7:0] byte_value;
          void'($sscanf(words[4].substr(i, i + 1), "%h", byte_value));
          summary.body.push_back(byte_value);
        end
    end
    $fclose(fd);
    return summary;
  endfunction

  // Readings and writes after the line, with the capture frozen
`ifdef TB_TRIGGERS
  localparam bit TRIGGERS_BUILT = 1;
  localparam logic [31:0] TRIGGER_MASK_ALL = 32'h0000_007F;
  localparam int COUNTERS_USED = 29;
`else
  localparam bit TRIGGERS_BUILT = 0;
  localparam logic [31:0] TRIGGER_MASK_ALL = 32'h0000_001F;
  localparam int COUNTERS_USED = 27;
`endif

  // Staged trigger settings read back, the active ones read only, and a commit that loads them.
  // Every word of direction 1 is written with its own pattern, and at the end each goes back to the
  // value it had.
  task automatic trigger_registers(logic [15:0] session_number, inout logic [31:0] sequence_number);
    logic [31:0] kept [13];
    logic [31:0] last, value;
    for (int k = 0; k < 13; k++) begin
      logic [31:0] pattern = k < 12 ? 32'(16'hA500 + 16'(k * 17)) : 32'h0003_7F28;
      read_checked($sformatf("settings word %0d", k), session_number, sequence_number, direction_base(1) + 32'h200 + 4 * k,
                   kept[k]);
      write_checked($sformatf("settings word %0d", k), session_number, sequence_number, direction_base(1) + 32'h200 + 4 * k,
                    pattern | 32'hFFFC_0000);
      read_expect($sformatf("settings word %0d", k), session_number, sequence_number, direction_base(1) + 32'h200 + 4 * k,
                  pattern);
    end
    read_checked("TRIGGER_COMMIT", session_number, sequence_number, CORE_BASE + 32'h40, last);
    write_checked("TRIGGER_COMMIT", session_number, sequence_number, CORE_BASE + 32'h40, 32'(last[15:0] + 16'd1));
    read_expect("TRIGGER_COMMIT", session_number, sequence_number, CORE_BASE + 32'h40, 32'(last[15:0] + 16'd1));
    write_checked("TRIGGER_COMMIT again", session_number, sequence_number, CORE_BASE + 32'h40, 32'(last[15:0] + 16'd1));
    write_status("TRIGGER_COMMIT ahead", session_number, sequence_number, CORE_BASE + 32'h40, 32'(last[15:0] + 16'd3),
                 REFUSED);
    for (int k = 0; k < 13; k++) begin
      logic [31:0] pattern = k < 12 ? 32'(16'hA500 + 16'(k * 17)) : 32'h0003_7F28;
      read_expect($sformatf("active word %0d after the commit", k), session_number, sequence_number,
                  direction_base(1) + 32'h240 + 4 * k, pattern);
      write_status($sformatf("active word %0d is read only", k), session_number, sequence_number,
                   direction_base(1) + 32'h240 + 4 * k, 32'd0, ADDRESS);
      write_checked($sformatf("settings word %0d back", k), session_number, sequence_number,
                    direction_base(1) + 32'h200 + 4 * k, kept[k]);
    end
    write_checked("TRIGGER_COMMIT of the old settings", session_number, sequence_number, CORE_BASE + 32'h40,
                  32'(last[15:0] + 16'd2));
    read_checked("THRESHOLD_ACTIVE", session_number, sequence_number, direction_base(1) + 32'h270, value);
    expect_word("THRESHOLD_ACTIVE back", value, kept[12]);
  endtask

  task automatic register_map();
    logic [15:0] session_number = new_session();
    logic [31:0] sequence_number, value, latest, executed;
    words_t values;
    words_t holes;
    bytes_t got;
    int earlier [DIRECTIONS];
    longint low [8];
    longint high [8];
    logic [31:0] generation;

    open_program("open", session_number, sequence_number);

    // host region
    read_block("host 0x000 to 0x038", session_number, sequence_number, 32'h0, 15, values);
    expect_word("IDENTITY", values[0], spoiled() ? IDENTITY_VALUE + 1 : IDENTITY_VALUE);
    expect_word("EPOCH", values[1], epoch_expected);
    expect_word("HOST_RESETS", values[2], 32'(host_resets_seen_since_power_on()));
    expect_word("SESSION", values[3], {15'd0, 1'b1, session_number});
    expect_word("SEQUENCE_NEXT", values[4], sequence_number - 1);
    check(values[7] == values[6] && values[5] - values[6] <= 32'd8192, "LOG_WRITE_INDEX, LOG_RELEASE_INDEX and LOG_STREAM_INDEX",
          $sformatf("W %0d, R %0d, S %0d: the open sets S to R", values[5], values[6], values[7]));
    expect_word("LOG_GENERATION", values[8], 32'(tb_top.dut.log_generation));
    expect_word("LOG_STREAM_ENABLE", values[9], 32'd0);
    expect_word("LOG_RELEASE reads the generation", values[11], 32'(tb_top.dut.log_generation));
    expect_word("MDIO_COMMAND after power-on", values[12], 32'd0);
    expect_word("MDIO_START after power-on", values[13], 32'd0);
    expect_word("MDIO_DATA after power-on", values[14], 32'd0);
    generation = values[8];
    read_block("host 0x040 to 0x050", session_number, sequence_number, 32'h40, 5, values);
    expect_word("IP_ADDRESS", values[0], MONITOR_IP);
    expect_word("MAC_HIGH", values[1], 32'(MONITOR_MAC[47:32]));
    expect_word("MAC_LOW", values[2], MONITOR_MAC[31:0]);
    expect_word("PC_ADDRESS", values[3], PC_IP);
    expect_word("PC_PORT", values[4], 32'd40000);
    read_block("host 0x060 to 0x070", session_number, sequence_number, 32'h60, 5, values);
    expect_word("FRAMES_DROPPED", values[1], 32'd0);
    executed = values[2];
    read_block("REQUESTS_EXECUTED", session_number, sequence_number, 32'h68, 1, values);
    expect_word("REQUESTS_EXECUTED counts the READ before", values[0], executed + 1);
    write_checked("LOG_STREAM_ENABLE", session_number, sequence_number, LOG_STREAM_ENABLE, 32'd1);
    read_expect("LOG_STREAM_ENABLE", session_number, sequence_number, LOG_STREAM_ENABLE, 32'd1);
    write_checked("LOG_STREAM_ENABLE", session_number, sequence_number, LOG_STREAM_ENABLE, 32'd0);
    read_checked("LOG_RELEASE_INDEX", session_number, sequence_number, 32'h18, value);
    write_checked("LOG_RELEASE_INDEX_NEW", session_number, sequence_number, 32'h28, value);
    read_expect("LOG_RELEASE_INDEX_NEW", session_number, sequence_number, 32'h28, value);
    write_checked("LOG_RELEASE of the current generation at R", session_number, sequence_number, 32'h2C, generation);
    write_status("LOG_RELEASE of another generation", session_number, sequence_number, 32'h2C, generation + 1, REFUSED);
    read_expect("LOG_RELEASE_INDEX unchanged", session_number, sequence_number, 32'h18, value);

    // MDIO read of the PHY identifier, then a write
    begin
      int reads_before = tb_top.u_phy.mdio_reads;
      write_checked("MDIO_COMMAND read", session_number, sequence_number, MDIO_COMMAND, {5'd0, 1'b0, 5'd1, 5'd2, 16'd0});
      read_expect("MDIO_COMMAND", session_number, sequence_number, MDIO_COMMAND, {5'd0, 1'b0, 5'd1, 5'd2, 16'd0});
      write_status("MDIO_START with a number ahead", session_number, sequence_number, 32'h34, 32'd2, REFUSED);
      write_checked("MDIO_START", session_number, sequence_number, 32'h34, 32'd1);
      for (int poll = 0; poll < 20; poll++) begin
        #(5_000.0);
        read_checked("MDIO_START", session_number, sequence_number, 32'h34, value);
        if (!value[16]) break;
      end
      expect_word("MDIO_START done", value, 32'd1);
      read_expect("MDIO_DATA holds PHY register 2", session_number, sequence_number, 32'h38, 32'(tb_top.u_phy.registers[2]));
      check(tb_top.u_phy.mdio_reads == reads_before + 1, "one MDIO read at the PHY");
      write_checked("MDIO_COMMAND write", session_number, sequence_number, MDIO_COMMAND, {5'd0, 1'b1, 5'd1, 5'd9, 16'h1234});
      write_checked("MDIO_START", session_number, sequence_number, 32'h34, 32'd2);
      write_checked("MDIO_START repeated", session_number, sequence_number, 32'h34, 32'd2);
      for (int poll = 0; poll < 20; poll++) begin
        #(5_000.0);
        read_checked("MDIO_START", session_number, sequence_number, 32'h34, value);
        if (!value[16]) break;
      end
      check(tb_top.u_phy.registers[9] == 16'h1234 && tb_top.u_phy.mdio_writes == 1, "MDIO write reached the PHY",
            $sformatf("register 9 %04h, %0d writes", tb_top.u_phy.registers[9], tb_top.u_phy.mdio_writes));
    end
    write_status("IDENTITY is read only", session_number, sequence_number, IDENTITY, 32'd1, ADDRESS);
    holes = {32'h03C, 32'h054, 32'h05C, 32'h074, 32'hFFFC};
    read_holes("host offset %03h", session_number, sequence_number, 32'h0, holes);
    read_status("unaligned address", session_number, sequence_number, 32'h0000_0002, 1, ADDRESS);
    read_status("outside every region", session_number, sequence_number, 32'h0005_0000, 1, ADDRESS);
    read_status("READ across two regions", session_number, sequence_number, 32'h0000_FFFC, 2, BAD_REQUEST);

    // direction regions, with the message registers against the model and the counters at a snapshot
    read_checked("SNAPSHOT", session_number, sequence_number, CORE_BASE + 32'h10, latest);
    earlier = tb_top.snapshots_taken;
    low = tb_top.global_counts;
    write_checked("SNAPSHOT", session_number, sequence_number, CORE_BASE + 32'h10, latest + 1);
    high = tb_top.global_counts;
    #(5_000.0);
    for (int d = 0; d < DIRECTIONS; d++) begin
      message_summary_t message = last_message(d);
      check(tb_top.snapshots_taken[d] == earlier[d] + 1, $sformatf("direction %0d took the snapshot", d));
      read_block($sformatf("direction %0d OAM registers", d), session_number, sequence_number, direction_base(d) + 32'h40,
                 17, values);
      expect_word($sformatf("direction %0d OAM_MESSAGES", d), values[0], 32'(message.count));
      expect_word($sformatf("direction %0d OAM_HEADER", d), values[1], {14'd0, message.status, message.length, message.kind});
      for (int j = 0; j < 15; j++) begin
        logic [31:0] body = '0;
        for (int b = 0; b < 4; b++) if (4 * j + b < message.body.size()) body[31 - 8 * b -: 8] = message.body[4 * j + b];
        expect_word($sformatf("direction %0d OAM_BODY[%0d]", d, j), values[2 + j], body);
      end
      read_block($sformatf("direction %0d COUNTER", d), session_number, sequence_number, direction_base(d) + 32'h100, 64,
                 values);
      for (int i = 0; i < 32; i++) begin
        logic [63:0] expected = i < COUNTERS_USED ? 64'(tb_top.snapshot_counts[d][i]) : 64'd0;
        check({values[2 * i + 1], values[2 * i]} == expected, $sformatf("direction %0d COUNTER[%0d]", d, i),
              $sformatf("reads %0d, the slice gave %0d", {values[2 * i + 1], values[2 * i]}, expected));
      end
      write_status($sformatf("direction %0d STATUS is read only", d), session_number, sequence_number, direction_base(d),
                   32'd1, ADDRESS);
    end
    read_block("GLOBAL_COUNTER", session_number, sequence_number, CORE_BASE + 32'h100, 16, values);
    for (int i = 0; i < 8; i++) begin
      logic [63:0] counted = {values[2 * i + 1], values[2 * i]};
      check(counted >= 64'(low[i]) && counted <= 64'(high[i]), $sformatf("GLOBAL_COUNTER[%0d]", i),
            $sformatf("reads %0d, %0d to %0d were counted", counted, low[i], high[i]));
    end
    read_expect("SNAPSHOT", session_number, sequence_number, CORE_BASE + 32'h10, latest + 1);
    read_checked("CLEAR", session_number, sequence_number, CORE_BASE + 32'h14, value);
    expect_word("CLEAR after power-on", value, 32'd0);
    write_checked("CLEAR of the snapshot cleared last", session_number, sequence_number, CORE_BASE + 32'h14, value);
    write_status("CLEAR of another snapshot", session_number, sequence_number, CORE_BASE + 32'h14, latest + 5, REFUSED);

    // writable direction registers: read back, and the taps followed at the receive region
    write_checked("LATENCY", session_number, sequence_number, direction_base(1) + 32'h08, 32'h0000_1234);
    read_expect("LATENCY", session_number, sequence_number, direction_base(1) + 32'h08, 32'h0000_1234);
    write_checked("LATENCY", session_number, sequence_number, direction_base(1) + 32'h08, 32'd0);
    write_checked("TRIGGER_MASK", session_number, sequence_number, direction_base(2) + 32'h0C, TRIGGER_MASK_ALL);
    read_expect("TRIGGER_MASK", session_number, sequence_number, direction_base(2) + 32'h0C, TRIGGER_MASK_ALL);
    write_checked("TRIGGER_MASK", session_number, sequence_number, direction_base(2) + 32'h0C, 32'd0);
    write_checked("TAP_TARGET", session_number, sequence_number, direction_base(1) + 32'h2C, 32'd5);
    read_expect("TAP_TARGET", session_number, sequence_number, direction_base(1) + 32'h2C, 32'd5);
    #(5_000.0);
    read_expect("TAP_APPLIED follows TAP_TARGET", session_number, sequence_number, RECEIVE_BASE + 32'h100 + 32'h10, 32'd5);
    write_checked("TAP_TARGET", session_number, sequence_number, direction_base(1) + 32'h2C, 32'd0);
    #(5_000.0);
    read_expect("TAP_APPLIED back at 0", session_number, sequence_number, RECEIVE_BASE + 32'h100 + 32'h10, 32'd0);
    write_checked("CAPTURE_LINK", session_number, sequence_number, CORE_BASE + 32'h20, 32'd1);
    read_expect("CAPTURE_LINK", session_number, sequence_number, CORE_BASE + 32'h20, 32'd1);
    write_checked("CAPTURE_LINK", session_number, sequence_number, CORE_BASE + 32'h20, 32'd0);
    write_checked("TRIGGER_SOURCES", session_number, sequence_number, CORE_BASE + 32'h28, 32'd3);
    read_expect("TRIGGER_SOURCES", session_number, sequence_number, CORE_BASE + 32'h28, 32'd3);
    write_checked("TRIGGER_SOURCES", session_number, sequence_number, CORE_BASE + 32'h28, 32'd0);
    if (TRIGGERS_BUILT) begin
      trigger_registers(session_number, sequence_number);
      holes = {32'h014, 32'h018, 32'h01C, 32'h234, 32'h23C, 32'h274, 32'h2FC, 32'h300, 32'hFFC};
    end else begin
      holes = {32'h014, 32'h018, 32'h01C, 32'h200, 32'h2FC, 32'h300, 32'hFFC};
    end
    read_holes("direction offset %03h", session_number, sequence_number, direction_base(3), holes);
    holes = {32'h008, 32'h018, TRIGGERS_BUILT ? 32'h044 : 32'h040, 32'h140, 32'h7FFC};
    read_holes("core offset %03h", session_number, sequence_number, CORE_BASE, holes);
    write_status("TIMEBASE_LOW is read only", session_number, sequence_number, CORE_BASE, 32'd1, ADDRESS);
    write_status("CAPTURE_STATE is read only", session_number, sequence_number, CORE_BASE + 32'h34, 32'd1, ADDRESS);
    read_status("receive offset 0x024", session_number, sequence_number, RECEIVE_BASE + 32'h24, 1, ADDRESS);
    read_status("receive offset 0x0FC", session_number, sequence_number, RECEIVE_BASE + 32'hFC, 1, ADDRESS);
    read_status("past the receive regions", session_number, sequence_number, RECEIVE_BASE + 32'h400, 1, ADDRESS);
    write_status("RX_STATE is read only", session_number, sequence_number, RECEIVE_BASE, 32'd1, ADDRESS);

    // the capture of the line, frozen: ring registers and the page table
    read_checked("CAPTURE_STATE", session_number, sequence_number, CORE_BASE + 32'h34, value);
    check(value[31:16] == map_capture && value[1:0] == 2'd3 && value[4:2] == 3'd1, "CAPTURE_STATE frozen",
          $sformatf("reads %08h", value));
    read_block("SRAM 0x000 to 0x020", session_number, sequence_number, SRAM_BASE, 9, values);
    begin
      logic [63:0] written = {values[2], values[1]};
      int freeze = int'(values[3][20:0]);
      int trigger = int'(values[4][20:0]);
      logic [63:0] data;
      expect_word("RING_STATE", values[0], 32'h0000_0005);
      check(values[3][31] && written == 64'(freeze + 1), "RING_WRITTEN ends at the freeze address",
            $sformatf("W %0d, FREEZE_ADDRESS %08h", written, values[3]));
      check(values[4][31] && freeze - trigger >= 64, "TRIGGER_ADDRESS at least P words before the freeze",
            $sformatf("TRIGGER_ADDRESS %08h, FREEZE_ADDRESS %08h", values[4], values[3]));
      void'(hsiao_decode(tb_top.u_capture_check.stored_word(trigger), data));
      check(data[63:61] == 3'd4, "trigger record at TRIGGER_ADDRESS", $sformatf("word %016h", data));
      void'(hsiao_decode(tb_top.u_capture_check.stored_word(freeze), data));
      check(tb_top.u_capture_check.payload_words(data) >= 0, "descriptor at FREEZE_ADDRESS", $sformatf("word %016h", data));
      expect_word("ECC_CORRECTED", values[5], 32'd0);
      expect_word("ECC_UNCORRECTABLE", values[6], 32'd0);
      expect_word("ECC_LAST", values[7], 32'd0);
      expect_word("READ_TIMING", values[8], 32'h0000_0004);
      for (int block = 0; block < 8; block++) begin
        read_block($sformatf("PAGE_TABLE %0d to %0d", 256 * block, 256 * block + 255), session_number, sequence_number,
                   SRAM_BASE + 32'h8000 + 32'h400 * block, 256, values);
        foreach (values[i]) begin
          int page = 256 * block + i;
          logic [31:0] entry = page == freeze / 1024 ? {16'd0, 1'b1, 5'd0, 10'(freeze % 1024)} : 32'd0;
          if (page < freeze / 1024) entry = values[i] | 32'h0000_8000;
          check(values[i] == entry, $sformatf("PAGE_TABLE[%0d]", page), $sformatf("reads %08h, expected %08h", values[i], entry));
        end
      end
    end
    write_status("RING_STATE is read only", session_number, sequence_number, SRAM_BASE, 32'd1, ADDRESS);
    holes = {32'h024, 32'h7FFC, 32'hA000};
    read_holes("SRAM offset %04h", session_number, sequence_number, SRAM_BASE, holes);

    // clock and reset region
    read_expect("RESET_REQUEST after power-on", session_number, sequence_number, RESET_REQUEST, 32'd0);
    read_block("RESET_COUNT", session_number, sequence_number, RESET_COUNT, 9, values);
    foreach (values[i]) expect_word($sformatf("RESET_COUNT[%0d]", i), values[i], 32'd0);
    write_checked("RESET_REQUEST one count behind", session_number, sequence_number, RESET_REQUEST,
                  {16'hFFFF, 12'd0, 4'd5});
    write_status("RESET_REQUEST of code 9", session_number, sequence_number, RESET_REQUEST, 32'd9, REFUSED);
    write_status("RESET_REQUEST with a wrong count", session_number, sequence_number, RESET_REQUEST, {16'd3, 12'd0, 4'd5},
                 REFUSED);
    read_expect("no reset came of them", session_number, sequence_number, RESET_COUNT + 4 * 5, 32'd0);
    read_block("front end and PHY", session_number, sequence_number, OSC_BASE + 32'h80, 8, values);
    expect_word("FE_RESET", values[0], 32'd0);
    expect_word("FE_ALARM", values[1], 32'd0);
    expect_word("PHY_RESET", values[2], 32'd0);
    expect_word("PHY_STATUS", values[3], 32'd1);
    expect_word("SPI_CONTROL", values[4], 32'd0);
    expect_word("SPI_TRANSMIT", values[5], 32'd0);
    expect_word("SPI_START", values[6], 32'd0);
    expect_word("SPI_RECEIVE", values[7], 32'd0);
    write_checked("FE_RESET", session_number, sequence_number, OSC_BASE + 32'h80, 32'h5);
    check(tb_top.fe_reset_n == 4'b1010, "fe_reset_n follows FE_RESET", $sformatf("pins %b", tb_top.fe_reset_n));
    read_expect("FE_RESET", session_number, sequence_number, OSC_BASE + 32'h80, 32'h5);
    write_checked("FE_RESET", session_number, sequence_number, OSC_BASE + 32'h80, 32'h0);
    check(tb_top.fe_reset_n == 4'b1111, "fe_reset_n released", $sformatf("pins %b", tb_top.fe_reset_n));
    tb_top.fe_alarm[2] = 1'b1;
    #(400.0);
    tb_top.fe_alarm[2] = 1'b0;
    tb_top.fe_alarm[1] = 1'b1;
    #(400.0);
    read_expect("FE_ALARM", session_number, sequence_number, OSC_BASE + 32'h84, 32'h0000_0602);
    tb_top.fe_alarm[1] = 1'b0;
    write_checked("FE_ALARM cleared by 1", session_number, sequence_number, OSC_BASE + 32'h84, 32'h0000_0400);
    read_expect("FE_ALARM", session_number, sequence_number, OSC_BASE + 32'h84, 32'h0000_0200);
    write_checked("FE_ALARM cleared by 1", session_number, sequence_number, OSC_BASE + 32'h84, 32'h0000_0200);
    read_expect("FE_ALARM", session_number, sequence_number, OSC_BASE + 32'h84, 32'h0);
    write_checked("PHY_RESET", session_number, sequence_number, OSC_BASE + 32'h88, 32'h1);
    read_expect("PHY_RESET", session_number, sequence_number, OSC_BASE + 32'h88, 32'h1);
    check(tb_top.phy_reset_n == 1'b0, "phy_reset_n low");
    write_checked("PHY_RESET", session_number, sequence_number, OSC_BASE + 32'h88, 32'h0);
    tb_top.phy_interrupt_n = 1'b0;
    #(400.0);
    read_expect("PHY_STATUS", session_number, sequence_number, OSC_BASE + 32'h8C, 32'h0);
    tb_top.phy_interrupt_n = 1'b1;
    write_checked("SPI_CONTROL", session_number, sequence_number, OSC_BASE + 32'h90, 32'h0000_0C04);
    read_expect("SPI_CONTROL", session_number, sequence_number, OSC_BASE + 32'h90, 32'h0000_0C04);
    write_checked("SPI_TRANSMIT", session_number, sequence_number, SPI_TRANSMIT, 32'h0000_0ABC);
    read_expect("SPI_TRANSMIT", session_number, sequence_number, SPI_TRANSMIT, 32'h0000_0ABC);
    spi_drive = 1;
    spi_transfers = 0;
    write_status("SPI_START with a number ahead", session_number, sequence_number, OSC_BASE + 32'h98, 32'd2, REFUSED);
    write_checked("SPI_START", session_number, sequence_number, OSC_BASE + 32'h98, 32'd1);
    #(5_000.0);
    write_checked("SPI_START repeated", session_number, sequence_number, OSC_BASE + 32'h98, 32'd1);
    read_expect("SPI_START", session_number, sequence_number, OSC_BASE + 32'h98, 32'd1);
    read_expect("SPI_RECEIVE", session_number, sequence_number, OSC_BASE + 32'h9C, 32'(SPI_PATTERN));
    check(spi_transfers == 1 && spi_bits == 12 && spi_received == 32'h0000_0ABC, "SPI transfer at the pins",
          $sformatf("%0d transfers, %0d bits, %08h sent", spi_transfers, spi_bits, spi_received));
    spi_drive = 0;
    write_status("CLOCK_STATUS is read only", session_number, sequence_number, OSC_BASE, 32'd1, ADDRESS);
    read_expect("RGMII_DELAY on a clean line", session_number, sequence_number, RGMII_DELAY, DELAY_HELD_AT_RELOAD);
    read_expect("RGMII_DELAY_RUN before any search", session_number, sequence_number, RGMII_DELAY_RUN, 32'h0);
    write_status("RGMII_DELAY_RUN is read only", session_number, sequence_number, RGMII_DELAY_RUN, 32'd1, ADDRESS);
    holes = {32'h018, 32'h024, 32'h064, 32'h0A8, 32'hFFFC};
    read_holes("osc offset %03h", session_number, sequence_number, OSC_BASE, holes);
  endtask

  //--------------------------------------------------------------------------------------------
  //--------------------------------------------------------------------------------------------
  // CLEAR in mid-line. Snapshot n is compared, cleared and read again unchanged, and snapshot n + 1
  // must hold only what came since snapshot n. The counter check after the line compares its own
  // snapshot the same way, with the counts of snapshot n that tb_top takes off.

  localparam real COUNTER_SETTLE_NS = 2_800.0;
  localparam real CLEAR_INTERVAL_NS = 10_000.0;

  typedef longint direction_counts_t [DIRECTIONS][COUNTERS_USED];
  typedef longint global_counts_t [8];

  // SNAPSHOT with the next number, the PC's wait before it reads, and the global counts seen at the
  // write and at its answer
  task automatic take_snapshot(logic [15:0] session_number, inout logic [31:0] sequence_number,
                               output logic [15:0] number, output global_counts_t low, output global_counts_t high);
    logic [31:0] latest;
    int earlier [DIRECTIONS];
    read_checked("SNAPSHOT", session_number, sequence_number, CORE_BASE + 32'h10, latest);
    number = latest[15:0] + 16'd1;
    earlier = tb_top.snapshots_taken;
    low = tb_top.global_counts;
    write_checked($sformatf("SNAPSHOT of %0d", number), session_number, sequence_number, CORE_BASE + 32'h10, 32'(number));
    high = tb_top.global_counts;
    #(COUNTER_SETTLE_NS);
    for (int d = 0; d < DIRECTIONS; d++)
      check(tb_top.snapshots_taken[d] == earlier[d] + 1, $sformatf("direction %0d took snapshot %0d", d, number));
  endtask

  // Every counter of every direction, and the global counters between two bounds
  task automatic compare_counters(string what, logic [15:0] session_number, inout logic [31:0] sequence_number,
                                  input direction_counts_t expected, input global_counts_t low,
                                  input global_counts_t high, output global_counts_t globals);
    words_t values;
    for (int d = 0; d < DIRECTIONS; d++) begin
      read_block($sformatf("%s: direction %0d COUNTER", what, d), session_number, sequence_number,
                 direction_base(d) + 32'h100, 2 * COUNTERS_USED, values);
      for (int i = 0; i < COUNTERS_USED; i++)
        check({values[2 * i + 1], values[2 * i]} == 64'(expected[d][i]), $sformatf("%s: direction %0d COUNTER[%0d]", what, d, i),
              $sformatf("reads %0d, the slice gave %0d", {values[2 * i + 1], values[2 * i]}, expected[d][i]));
    end
    read_block($sformatf("%s: GLOBAL_COUNTER", what), session_number, sequence_number, CORE_BASE + 32'h100, 16, values);
    for (int i = 0; i < 8; i++) begin
      globals[i] = longint'({values[2 * i + 1], values[2 * i]});
      check(globals[i] >= low[i] && globals[i] <= high[i], $sformatf("%s: GLOBAL_COUNTER[%0d]", what, i),
            $sformatf("reads %0d, %0d to %0d were counted", globals[i], low[i], high[i]));
    end
  endtask

  task automatic counter_clear();
    logic [15:0] session_number = new_session();
    logic [31:0] sequence_number, cleared;
    logic [15:0] number, next_number;
    direction_counts_t at_snapshot, since;
    global_counts_t low, high, globals, unused;
    real cleared_at, next_at;

    open_program("open", session_number, sequence_number);
    take_snapshot(session_number, sequence_number, number, low, high);
    at_snapshot = tb_top.snapshot_counts;
    compare_counters("snapshot", session_number, sequence_number, at_snapshot, low, high, globals);

    // The clear acts once, on the latest snapshot only
    read_checked("CLEAR", session_number, sequence_number, CORE_BASE + 32'h14, cleared);
    write_status("CLEAR of a snapshot not taken", session_number, sequence_number, CORE_BASE + 32'h14, 32'(number + 16'd1),
                 REFUSED);
    write_checked("CLEAR of the latest snapshot", session_number, sequence_number, CORE_BASE + 32'h14, 32'(number));
    cleared_at = $realtime;
    tb_top.counter_base = at_snapshot;
    tb_top.global_base = globals;
    write_checked("CLEAR of the latest snapshot again", session_number, sequence_number, CORE_BASE + 32'h14, 32'(number));
    read_expect("CLEAR", session_number, sequence_number, CORE_BASE + 32'h14, 32'(number));

    // The registers keep the snapshot, the counters go on from what came since
    #(COUNTER_SETTLE_NS);
    compare_counters("after the clear", session_number, sequence_number, at_snapshot, low, high, unused);
    #(CLEAR_INTERVAL_NS);
    next_at = $realtime;
    take_snapshot(session_number, sequence_number, next_number, low, high);
    foreach (since[d, i]) since[d][i] = tb_top.snapshot_counts[d][i] - (spoiled() ? 0 : at_snapshot[d][i]);
    foreach (low[i]) begin
      low[i] -= globals[i];
      high[i] -= globals[i];
    end
    compare_counters("snapshot after the clear", session_number, sequence_number, since, low, high, unused);
    $display("tb_top counter_clear: snapshot %0d cleared %0.1f us into the line, snapshot %0d asked %0.1f us later, %0d codewords of direction 0 between them",
             number, (cleared_at - line_start_ns()) / 1000.0, next_number, (next_at - cleared_at) / 1000.0, since[0][0]);
  endtask

  // A request in the first host cycle after each reset ends
  //
  // Every clock here runs at a fixed period, so the time from a request frame to the host cycle in
  // which its bridge access starts is a constant, and so is the time from the RESET_REQUEST frame
  // to the end of the reset when that frame starts on a 160 ns grid, the common period of the osc,
  // core, sram and host clocks. A first reset of each domain measures both, and the next ones place
  // the probe in host cycle k = 0 to 5 after the end of the reset. The bridge may answer
  // DOMAIN_RESET for 4 host cycles while it learns of the release and must serve from then on.

  localparam real HOST_PERIOD_NS = 8.0;
  localparam real GRID_NS = 160.0;
  localparam int  SERVED_FROM = 4;
  localparam int  HOST_SERVED_FROM = 5;
  localparam int  CYCLES_SWEPT = 6;

  // Host clock edges and the reset and bridge-start times of the domains, by code
  real host_edge;
  real reset_fall [9];
  real start_at [9];

  always @(posedge tb_top.dut.host_clk) host_edge = $realtime;

  always @(negedge tb_top.dut.core_rst) reset_fall[4] = $realtime;
  always @(negedge tb_top.dut.sram_rst) reset_fall[5] = $realtime;
  always @(negedge tb_top.dut.host_rst) reset_fall[6] = $realtime;
  always @(negedge tb_top.dut.osc_rst) reset_fall[8] = $realtime;
  always @(negedge tb_top.dut.gen_direction[0].u_rx.fabric.rx_rst) reset_fall[0] = $realtime;
  always @(negedge tb_top.dut.gen_direction[1].u_rx.fabric.rx_rst) reset_fall[1] = $realtime;

  // A start is sampled at the host edge half a cycle after we see it
  always @(negedge tb_top.dut.host_clk) begin
    if (tb_top.dut.u_host_protocol.core_start) start_at[4] = $realtime + HOST_PERIOD_NS / 2.0;
    if (tb_top.dut.u_host_protocol.sram_start) start_at[5] = $realtime + HOST_PERIOD_NS / 2.0;
    if (tb_top.dut.u_host_protocol.osc_start) start_at[8] = $realtime + HOST_PERIOD_NS / 2.0;
  end

  // The first host edge after a time, from the latest edge seen and the fixed period
  function automatic real first_edge_after(real at);
    real edge_time = host_edge;
    while (edge_time <= at) edge_time += HOST_PERIOD_NS;
    while (edge_time - HOST_PERIOD_NS > at) edge_time -= HOST_PERIOD_NS;
    return edge_time;
  endfunction

  function automatic int cycles_between(real from, real to);
    return $rtoi($floor((to - from) / HOST_PERIOD_NS + 0.01));
  endfunction

  task automatic wait_until(real at);
    if (at > $realtime) #(at - $realtime);
  endtask

  // Start a frame on the next grid point, so that the monitor's clocks stand in the same phase to it
  task automatic wait_grid();
    wait_until(GRID_NS * $ceil(($realtime + 1.0) / GRID_NS) + 2.0);
  endtask

  string first_cycle_table [$];

  function automatic logic [31:0] probe_register(int code);
    case (code)
      4: return POST_TRIGGER_WORDS;
      5: return SRAM_BASE + 32'h20;
      8: return RESET_REQUEST;
      default: return IDENTITY;
    endcase
  endfunction

  // One reset with a probe `delay` after the request frame. Returns the host cycle k of the probe
  // after the end of the reset, the probe's answer and the time from frame to bridge start.
  task automatic reset_with_probe(int code, logic [31:0] probe, logic [15:0] session_number,
                                  inout logic [31:0] sequence_number, input real delay, output int k, output bytes_t answer,
                                  output real reset_end, output real latency, output logic [31:0] count);
    real sent_write, sent_probe, first_cycle, landed;
    bytes_t got;
    logic [31:0] write_number;
    read_checked($sformatf("RESET_COUNT[%0d]", code), session_number, sequence_number, RESET_COUNT + 4 * code, count);
    write_number = sequence_number;
    start_at[code] = -1.0;
    reset_fall[code] = -1.0;
    wait_grid();
    sent_write = $realtime;
    send(session_number, write_number, WRITE, RESET_REQUEST, 1, 16'd0, one({count[15:0], 12'd0, 4'(code)}));
    wait_until(sent_write + delay);
    sent_probe = $realtime;
    send(session_number, write_number + 1, READ, probe, 1, 16'd0, none);
    sequence_number = write_number + 2;
    if (code == HOST_CODE) begin
      await(session_number, write_number + 1, READ, answer, SILENCE_NS);
      landed = tb_top.u_phy.sfd_at;
    end else begin
      await(session_number, write_number, WRITE, got);
      expect_answer("RESET_REQUEST", got, WRITE, session_number, write_number, OK, 0, RESET_REQUEST, 1, none);
      await(session_number, write_number + 1, READ, answer);
      landed = start_at[code];
    end
    first_cycle = first_edge_after(reset_fall[code]);
    reset_end = first_cycle - sent_write;
    latency = landed - sent_probe;
    k = reset_fall[code] < 0.0 || landed < 0.0 ? -99 : cycles_between(first_cycle, landed);
  endtask

  function automatic logic [31:0] probe_value(int code, logic [31:0] count);
    case (code)
      4: return 32'd64;
      5: return 32'h0000_0004;
      8: return {count[15:0], 12'd0, 4'(code)};
      default: return IDENTITY_VALUE;
    endcase
  endfunction

  // The probe is a register of the domain with a known value, by default the one of probe_register
  task automatic first_cycle_domain(int code, logic [31:0] probe = '0, logic [31:0] value = '0);
    logic [15:0] session_number = new_session();
    logic [31:0] sequence_number, count;
    logic [31:0] resets;
    real delay, reset_end, latency;
    int k, target;
    bytes_t answer;
    string seen = "";

    bit own_probe = probe != '0;
    open_program("open", session_number, sequence_number);
    if (!own_probe) probe = probe_register(code);
    if (code == 4 && !own_probe) write_checked("POST_TRIGGER_WORDS", session_number, sequence_number, POST_TRIGGER_WORDS, 32'd64);
    delay = 1_360.0;
    for (int attempt = -1; attempt < CYCLES_SWEPT; attempt++) begin
      int status;
      reset_with_probe(code, probe, session_number, sequence_number, delay, k, answer, reset_end, latency, count);
      if (!own_probe) value = probe_value(code, count);
      status = status_of(answer);
      if (attempt < 0) begin
        // the first reset only measures, its probe may come before the end of the reset
        if (code == HOST_CODE) begin
          open_expected++;
          session_number = new_session();
          open_program("open after the host reset", session_number, sequence_number);
        end
        seen = $sformatf(" (first reset, cycle %0d:%s)", k, status_name(status));
      end else if (code == HOST_CODE) begin
        // a frame in the first cycles may still meet the receive FIFO in its reset handshake
        open_expected++;
        if (k < HOST_SERVED_FROM && status == NONE && !spoiled()) items++;
        else expect_answer($sformatf("probe in host cycle %0d", k), answer, READ, session_number, sequence_number - 1,
                           SESSION, 0, IDENTITY, 0, none);
        session_number = new_session();
        open_program("open after the host reset", session_number, sequence_number);
      end else if (k < 0) begin
        check(status == DOMAIN_RESET, $sformatf("probe %0d cycles before the end of the reset", -k),
              $sformatf("answered %s", status_name(status)));
      end else if (spoiled() && k == SERVED_FROM) begin
        expect_answer($sformatf("probe in host cycle %0d", k), answer, READ, session_number, sequence_number - 1,
                      DOMAIN_RESET, 0, probe, 0, none);
      end else if (k < SERVED_FROM && status == DOMAIN_RESET) begin
        expect_answer($sformatf("probe in host cycle %0d", k), answer, READ, session_number, sequence_number - 1,
                      DOMAIN_RESET, 0, probe, 0, none);
      end else begin
        expect_answer($sformatf("probe in host cycle %0d", k), answer, READ, session_number, sequence_number - 1,
                      OK, 0, probe, 1, one(value));
      end
      if (attempt >= 0) begin
        check(k == attempt, $sformatf("probe placed in host cycle %0d", attempt), $sformatf("landed in cycle %0d", k));
        seen = {seen, $sformatf(" %0d:%s", k, status_name(status))};
      end
      if (code != HOST_CODE)
        read_expect("served after the reset", session_number, sequence_number, probe, value);
      // the next probe goes where the measured times put cycle attempt + 1
      delay = HOST_PERIOD_NS * ($ceil((reset_end - latency) / HOST_PERIOD_NS - 0.01) + attempt + 1);
    end
    read_expect("RESET_COUNT counts every reset", session_number, sequence_number, RESET_COUNT + 4 * code, count + 1);
    read_expect("RESET_REQUEST gives the last request", session_number, sequence_number, RESET_REQUEST,
                {count[15:0], 12'd0, 4'(code)});
    first_cycle_table.push_back($sformatf("code %0d:%s", code, seen));
    $display("tb_top host: first host cycles after the resets of domain %0d, cycle:answer%s", code, seen);
  endtask

  // The trigger settings in the first host cycles after core resets: a staged word of direction 0,
  // then an active word of direction 2 after a commit. Both copies are kept through the resets.
  localparam logic [31:0] PROBE_STAGED = 32'h0001_020C;
  localparam logic [31:0] PROBE_STAGED_VALUE = 32'h0000_C35A;
  localparam logic [31:0] PROBE_ACTIVE = 32'h0001_2270;
  localparam logic [31:0] PROBE_ACTIVE_VALUE = 32'h0002_9D3C;

  task automatic first_cycle_settings();
    logic [15:0] session_number = new_session();
    logic [31:0] sequence_number, last;
    open_program("open", session_number, sequence_number);
    write_checked("MATCH_STAGED[3] of direction 0", session_number, sequence_number, PROBE_STAGED, PROBE_STAGED_VALUE);
    write_checked("THRESHOLD_STAGED of direction 2", session_number, sequence_number, PROBE_ACTIVE - 32'h40,
                  PROBE_ACTIVE_VALUE);
    read_checked("TRIGGER_COMMIT", session_number, sequence_number, CORE_BASE + 32'h40, last);
    write_checked("TRIGGER_COMMIT", session_number, sequence_number, CORE_BASE + 32'h40, 32'(last[15:0] + 16'd1));
    write_checked("THRESHOLD_STAGED of direction 2 after the commit", session_number, sequence_number,
                  PROBE_ACTIVE - 32'h40, 32'd0);
    first_cycle_domain(4, PROBE_STAGED, PROBE_STAGED_VALUE);
    first_cycle_domain(4, PROBE_ACTIVE, PROBE_ACTIVE_VALUE);
    session_number = new_session();
    open_program("open after the resets", session_number, sequence_number);
    read_expect("THRESHOLD_STAGED of direction 2 kept", session_number, sequence_number, PROBE_ACTIVE - 32'h40, 32'd0);
    read_expect("TRIGGER_COMMIT kept", session_number, sequence_number, CORE_BASE + 32'h40, 32'(last[15:0] + 16'd1));
  endtask

  task automatic first_cycle();
    first_cycle_domain(4);
    first_cycle_domain(5);
    first_cycle_domain(8);
    first_cycle_domain(HOST_CODE);
  endtask

  // Receive domain 0. Its reset ends when its clock has been steady for STABLE_TIME osc cycles, so
  // we take the time from the monitor's stable count reaching STABLE_TIME - LEAD to the end of the
  // reset on direction 1, whose clock stopped two monitor windows earlier in the same phase, and
  // place the probe on direction 0 with it.
  localparam int STABLE_TIME = 5000;
  localparam int LEAD = 250;

  real stable_near [2] = '{-1.0, -1.0};

  always @(negedge tb_top.dut.osc_clk) begin
    if (tb_top.dut.gen_direction[0].u_rx.fabric.monitor.stable_count == STABLE_TIME - LEAD) stable_near[0] = $realtime - 20.0;
    if (tb_top.dut.gen_direction[1].u_rx.fabric.monitor.stable_count == STABLE_TIME - LEAD) stable_near[1] = $realtime - 20.0;
  end

  task automatic first_cycle_rx();
    logic [15:0] session_number = new_session();
    logic [31:0] sequence_number;
    real latency, release_lead, sent, predicted, first_cycle;
    int k, status;
    bytes_t got;
    real deadline;

    // frame to bridge start for the receive region, while direction 0 runs
    begin_sequence();
    session_number = new_session();
    open_program("open", session_number, sequence_number);
    start_at[4] = -1.0;
    wait_grid();
    sent = $realtime;
    read_expect("TAP_APPLIED[0] of direction 0", session_number, sequence_number, RECEIVE_BASE + 32'h4, 32'd0);
    latency = start_at[4] - sent;
    end_sequence();

    // direction 1 gives the lead from the stable count to the end of the reset
    stable_near = '{-1.0, -1.0};
    reset_fall[1] = -1.0;
    deadline = $realtime + 1_000_000.0;
    while ((stable_near[1] < 0.0 || reset_fall[1] < stable_near[1]) && $realtime < deadline) #100.0;
    release_lead = reset_fall[1] - stable_near[1];
    while (stable_near[0] < 0.0 && $realtime < deadline) #100.0;
    check(stable_near[0] > 0.0 && release_lead > 0.0, "receive resets seen", $sformatf("lead %0.1f ns", release_lead));

    begin_sequence();
    session_number = new_session();
    open_program("open", session_number, sequence_number);
    predicted = first_edge_after(stable_near[0] + release_lead);
    reset_fall[0] = -1.0;
    start_at[4] = -1.0;
    sent = predicted - latency;
    check(sent > $realtime, "time left to place the probe", $sformatf("%0.1f ns late", $realtime - sent));
    wait_until(sent);
    send(session_number, sequence_number, READ, RECEIVE_BASE + 32'h4, 1, 16'd0, none);
    await(session_number, sequence_number, READ, got);
    status = status_of(got);
    first_cycle = first_edge_after(reset_fall[0]);
    k = reset_fall[0] < 0.0 || start_at[4] < 0.0 ? -99 : cycles_between(first_cycle, start_at[4]);
    check(k == 0, "probe placed in the first host cycle after the rx0 reset", $sformatf("landed in cycle %0d", k));
    if (spoiled())
      expect_answer("probe in the first host cycle", got, READ, session_number, sequence_number, STALE, 0,
                    RECEIVE_BASE + 32'h4, 0, none);
    else if (status == DOMAIN_RESET)
      expect_answer("probe in the first host cycle", got, READ, session_number, sequence_number, DOMAIN_RESET, 0,
                    RECEIVE_BASE + 32'h4, 0, none);
    else
      expect_answer("probe in the first host cycle", got, READ, session_number, sequence_number, OK, 0,
                    RECEIVE_BASE + 32'h4, 1, one(32'd0));
    sequence_number++;

    // then reads until the region is served, as the core learns of rx_active
    status = DOMAIN_RESET;
    for (int attempt = 0; attempt < 40 && status != OK; attempt++) begin
      call(session_number, sequence_number, READ, RECEIVE_BASE, 2, 16'd0, none, got);
      status = status_of(got);
      if (status == OK) begin
        expect_answer("served", got, READ, session_number, sequence_number, OK, 0, RECEIVE_BASE, 2, none, 0);
        check(got[27][1] && get32(got, 28) == 32'd0, "RX_STATE and TAP_APPLIED[0] after the rx0 reset",
              $sformatf("%08h %08h", get32(got, 24), get32(got, 28)));
      end else begin
        check(status == DOMAIN_RESET, "answer while rx_active is low", status_name(status));
      end
      sequence_number++;
    end
    check(status == OK, "receive region served after the rx0 reset");
    first_cycle_table.push_back($sformatf("rx0: %0d:%s", k, status_name(status_of(got))));
    $display("tb_top host: probe after the rx0 reset in host cycle %0d", k);
    end_sequence();
  endtask

  //--------------------------------------------------------------------------------------------
  // Capture readout, log reads and the log stream on the port at once

  localparam real RELEASE_EVERY_NS = 400_000.0;
  localparam real READOUT_ANSWER_NS = 200_000.0;
  localparam real READOUT_SHARE_MBPS = 462.0;
  localparam int  CAPTURE_WORDS = 168;

  // +readout_release_us=N sets the log release interval of the readout sequences, and
  // +readout_trace prints every request, answer and stream packet of a readout window with the
  // executor's state changes
  real        release_every_ns;
  bit         readout_trace;
  logic [4:0] trace_state;

  initial begin
    real release_us;
    release_every_ns = $value$plusargs("readout_release_us=%f", release_us) ? release_us * 1000.0 : RELEASE_EVERY_NS;
    readout_trace = $test$plusargs("readout_trace");
  end

  // Log words as the ring takes them, in the current generation
  logic [63:0] ring_written [$];
  logic [15:0] ring_generation;
  bit          ring_known;

  // Words of each record type, counted through every generation, and the trigger and overflow
  // records with the timebase at which their last word was written
  longint      ring_type_words [16];
  logic [3:0]  ring_record_type;
  int          ring_words_left;
  logic [63:0] ring_record_first;

  typedef struct {
    logic [63:0] first;
    logic [63:0] last;
    logic [63:0] written;
  } ring_record_t;

  ring_record_t ring_triggers [$];
  ring_record_t ring_overflows [$];

  always @(posedge tb_top.dut.core_clk) begin
    if (tb_top.log_write) begin
      if (!ring_known || tb_top.dut.log_generation != ring_generation) begin
        ring_written.delete();
        ring_generation = tb_top.dut.log_generation;
        ring_known = 1;
      end
      ring_written.push_back(tb_top.log_word);
      if (ring_words_left == 0) begin
        ring_record_type = tb_top.log_word[63:60];
        ring_words_left = log_record_words(ring_record_type);
        ring_record_first = tb_top.log_word;
      end
      ring_type_words[ring_record_type]++;
      ring_words_left--;
      if (ring_words_left == 0 && ring_record_type == 4'(LOG_TRIGGER))
        ring_triggers.push_back('{first: ring_record_first, last: tb_top.log_word, written: tb_top.dut.timebase});
      if (ring_words_left == 0 && ring_record_type == 4'(LOG_OVERFLOW))
        ring_overflows.push_back('{first: ring_record_first, last: tb_top.log_word, written: tb_top.dut.timebase});
    end
  end

  function automatic bit ring_holds(logic [15:0] generation, logic [31:0] index, logic [63:0] word);
    return ring_known && generation == ring_generation && index < 32'(ring_written.size()) && ring_written[index] == word;
  endfunction

  // Every stream packet against the ring, while a readout sequence runs
  bit          stream_watch;
  int          stream_words_compared;
  int          stream_words_wrong;
  logic [31:0] stream_next;
  logic [31:0] stream_seen_to;

  always @(tb_top.u_phy.frame_done) begin
    bytes_t frame;
    frame = {};
    if (stream_watch && tb_top.u_phy.frame_good && tb_top.u_phy.frame_length >= 66
        && {tb_top.u_phy.frame[12], tb_top.u_phy.frame[13]} == 16'h0800 && tb_top.u_phy.frame[23] == 8'd17
        && tb_top.u_phy.frame[43] == 8'h80) begin
      logic [31:0] first;
      int count;
      logic [15:0] generation;
      for (int i = 42; i < tb_top.u_phy.frame_length; i++) frame.push_back(tb_top.u_phy.frame[i]);
      first = get32(frame, 16);
      count = int'(get16(frame, 20));
      generation = get16(frame, 22);
      if (readout_trace) $display("trace %0.3f stream %0d words from %0d", $realtime / 1000.0, count, first);
      for (int i = 0; i < count; i++) begin
        stream_words_compared++;
        if (!ring_holds(generation, first + 32'(i), {get32(frame, 24 + 8 * i), get32(frame, 28 + 8 * i)})) begin
          stream_words_wrong++;
          if (stream_words_wrong < 5) fail("stream", $sformatf("word %0d of generation %0d differs from the ring", first + 32'(i), generation));
        end
      end
      if (first + 32'(count) - stream_seen_to < 32'h8000_0000) stream_seen_to = first + 32'(count);
    end
  end

  // Executor states for +readout_trace
  always @(posedge tb_top.dut.host_clk) begin
    if (readout_trace && stream_watch && tb_top.dut.u_host_protocol.state != trace_state)
      $display("trace %0.3f executor %0d", $realtime / 1000.0, tb_top.dut.u_host_protocol.state);
    trace_state = tb_top.dut.u_host_protocol.state;
  end

  // The stream goes first between requests: the executor never takes a request while a stream
  // packet is due, unless a stream packet went since the request before
  int requests_before_stream;
  bit stream_since_request;

  // +spoil_stream_first takes a stream packet as due in every cycle, so a request that follows
  // another with no packet between them counts against the rule
  bit spoil_stream_first = $test$plusargs("spoil_stream_first");

  always @(posedge tb_top.dut.host_clk) begin
    bit due;
    due = stream_watch && tb_top.dut.u_host_protocol.state == 5'd0 && tb_top.dut.u_host_protocol.idle_settled
          && (tb_top.dut.u_host_protocol.stream_due || spoil_stream_first) && tb_top.dut.u_host_protocol.buffered != 2'd0
          && !tb_top.dut.host_rst && !stream_since_request;
    if (tb_top.dut.u_host_protocol.stream_advance) stream_since_request = 1;
    if (tb_top.dut.u_host_protocol.state == 5'd0 && tb_top.dut.u_host_protocol.buffered != 2'd0) begin
      #1.0;
      if (tb_top.dut.u_host_protocol.state == 5'd1) begin
        if (due) requests_before_stream++;
        stream_since_request = 0;
      end
    end
  end

  typedef struct {
    logic [7:0]  opcode;
    logic [31:0] address;
    int          count;
  } pending_t;

  // A capture of link 0, read frozen or in POST. Its words below W are read back as written, and
  // the words above are invalid with data 0 unless written since.
  string  capture_note;
  longint readout_words_valid;

  // The stretch from the first answer to the last capture answer of a readout window, with the log
  // words of each type that the ring took in it
  real    window_started;
  real    window_finished;
  longint window_type_words [16];
  longint window_type_words_at_start [16];
  int     capture_passes;

  task automatic freeze_capture(logic [15:0] session_number, inout logic [31:0] sequence_number,
                                output logic [15:0] capture, output int written);
    logic [31:0] state;
    words_t values;
    read_checked("CAPTURE_STATE", session_number, sequence_number, CAPTURE_STATE, state);
    capture = state[31:16] + 16'd1;
    write_checked("CAPTURE_LINK", session_number, sequence_number, CORE_BASE + 32'h20, 32'd0);
    write_checked("POST_TRIGGER_WORDS", session_number, sequence_number, POST_TRIGGER_WORDS, 32'd3000);
    write_checked("ARM", session_number, sequence_number, ARM, 32'(capture));
    for (int poll = 0; poll < 20 && state[1:0] != 2'd1; poll++)
      read_checked("CAPTURE_STATE", session_number, sequence_number, CAPTURE_STATE, state);
    write_checked("TRIGGER", session_number, sequence_number, TRIGGER, 32'(capture));
    for (int poll = 0; poll < 20 && state[1:0] != 2'd3; poll++) begin
      #(2_000.0);
      read_checked("CAPTURE_STATE", session_number, sequence_number, CAPTURE_STATE, state);
    end
    check(state[1:0] >= 2'd2 && state[31:16] == capture, "capture triggered", $sformatf("CAPTURE_STATE %08h", state));
    read_block("RING_WRITTEN", session_number, sequence_number, SRAM_BASE + 32'h4, 2, values);
    written = int'(values[0]);
    capture_note = $sformatf("%s with %0d words", state[1:0] == 2'd3 ? "frozen" : "in POST", written);
  endtask

  // N requests in flight for `duration`: CAPTURE_READs through the frozen ring, a LOG_READ of the
  // newest log words every few requests when `log_reads` is set, and a log release now and then so
  // that the ring never fills. Every answer is checked against the SRAM chips and the ring.
  task automatic readout_window(logic [15:0] session_number, inout logic [31:0] sequence_number,
                                input logic [15:0] capture, input int written, input real duration, input bit log_reads,
                                output real rate_mbps, output int reads_done);
    pending_t pending [logic [31:0]];
    pending_t answered;
    logic [31:0] oldest, next;
    int capture_address = 0;
    real started, finished, last_release;
    logic [31:0] release_mark;
    longint words_read;
    int log_reads_done;
    bytes_t got;

    readout_words_valid = 0;
    capture_passes = 0;
    foreach (window_type_words[t]) window_type_words[t] = 0;
    read_checked("LOG_RELEASE_INDEX", session_number, sequence_number, 32'h0000_0018, release_mark);
    oldest = sequence_number;
    next = sequence_number;
    started = -1.0;
    finished = -1.0;
    words_read = 0;
    reads_done = 0;
    log_reads_done = 0;
    last_release = $realtime;
    while (1) begin
      bit stop = $realtime - (started < 0.0 ? $realtime : started) >= duration;

      // fill the window
      while (!stop && next - oldest < WINDOW) begin
        pending_t request;
        if ($realtime - last_release >= release_every_ns && stream_seen_to != 0) begin
          request = '{WRITE, 32'h0000_0028, 2};
          send(session_number, next, WRITE, 32'h0000_0028, 2, 16'd0, {stream_seen_to, 32'(ring_generation)});
          release_mark = stream_seen_to;
          last_release = $realtime;
        end else if (log_reads && (next % 4) == 3 && stream_seen_to - release_mark >= 32'd8
                     && stream_seen_to - release_mark < 32'h8000_0000) begin
          int count = stream_seen_to - release_mark < 32'd64 ? int'(stream_seen_to - release_mark) : 64;
          request = '{LOG_READ, stream_seen_to - 32'(count), count};
          send(session_number, next, LOG_READ, request.address, count, ring_generation, none);
        end else begin
          request = '{CAPTURE_READ, 32'(capture_address), CAPTURE_WORDS};
          send(session_number, next, CAPTURE_READ, request.address, CAPTURE_WORDS, capture, none);
          if (capture_address + CAPTURE_WORDS >= written) capture_passes++;
          capture_address = capture_address + CAPTURE_WORDS >= written + CAPTURE_WORDS ? 0 : capture_address + CAPTURE_WORDS;
        end
        if (readout_trace) $display("trace %0.3f send %0d opcode %0d address %0d", $realtime / 1000.0, next, request.opcode, request.address);
        pending[next] = request;
        next++;
      end
      if (oldest == next) break;

      // take the oldest answer
      await(session_number, oldest, pending[oldest].opcode, got, READOUT_ANSWER_NS);
      if (got.size() == 0) begin
        fail("readout", $sformatf("no answer to request %0d", oldest));
        break;
      end
      if (started < 0.0) begin
        started = $realtime;
        window_type_words_at_start = ring_type_words;
      end
      answered = pending[oldest];
      if (readout_trace) $display("trace %0.3f answer %0d opcode %0d", $realtime / 1000.0, oldest, answered.opcode);
      case (answered.opcode)
        CAPTURE_READ: begin
          int count = answered.count;
          bit same = got.size() == 24 + 8 * count + (count + 3) / 4 && status_of(got) == OK;
          for (int i = 0; i < count && same; i++) begin
            int address = int'(answered.address) + i;
            logic [71:0] stored = tb_top.u_capture_check.stored_word(address);
            logic [63:0] word = {get32(got, 24 + 8 * i), get32(got, 28 + 8 * i)};
            logic [1:0] word_status = got[24 + 8 * count + i / 4][2 * (i % 4) +: 2];
            same = (word == (stored[63:0] ^ 64'(spoiled())) && word_status == 2'd0)
                   || (address >= written && word == 64'd0 && word_status == 2'd3);
            if (word_status == 2'd0) readout_words_valid++;
          end
          check(same, "CAPTURE_READ", $sformatf("request %0d at %06h, answered %s, %0d bytes", oldest,
                                                answered.address, status_name(status_of(got)), got.size()));
          words_read += count;
          reads_done++;
          finished = $realtime;
          foreach (window_type_words[t]) window_type_words[t] = ring_type_words[t] - window_type_words_at_start[t];
        end
        LOG_READ: begin
          bit same = got.size() == 24 + 8 * answered.count && status_of(got) == OK;
          for (int i = 0; i < answered.count && same; i++)
            same = ring_holds(get16(got, 22), answered.address + 32'(i), {get32(got, 24 + 8 * i), get32(got, 28 + 8 * i)});
          check(same, "LOG_READ", $sformatf("request %0d at %0d, answered %s", oldest, answered.address,
                                            status_name(status_of(got))));
          log_reads_done++;
        end
        default: check(status_of(got) == OK, "log release", status_name(status_of(got)));
      endcase
      pending.delete(oldest);
      oldest++;
    end
    sequence_number = next;
    window_started = started;
    window_finished = finished;
    rate_mbps = finished > started ? real'(words_read - CAPTURE_WORDS) * 64.0 / (finished - started) * 1000.0 : 0.0;
    check(!log_reads || log_reads_done > 0, "log reads among the capture reads");
  endtask

  // CAPTURE_READ and LOG_READ in flight together while the log streams: every answer whole and
  // right, the stream in order and equal to the ring, and no request taken ahead of a due packet
  real readout_rate;

  task automatic readout_meet();
    logic [15:0] session_number = new_session();
    logic [31:0] sequence_number;
    logic [15:0] capture;
    int written, reads;
    real rate;

    open_program("open", session_number, sequence_number);
    write_checked("LOG_STREAM_ENABLE on", session_number, sequence_number, LOG_STREAM_ENABLE, 32'd1);
    freeze_capture(session_number, sequence_number, capture, written);
    stream_words_compared = 0;
    stream_words_wrong = 0;
    requests_before_stream = 0;
    stream_watch = 1;
    readout_window(session_number, sequence_number, capture, written, 100_000.0, 1'b1, rate, reads);
    stream_watch = 0;
    check(stream_words_compared > 0 && stream_words_wrong == 0, "stream words equal the ring",
          $sformatf("%0d compared, %0d wrong", stream_words_compared, stream_words_wrong));
    check(requests_before_stream == 0, "stream first between requests", $sformatf("%0d requests taken ahead", requests_before_stream));
    $display("tb_top host: readout meeting the log: %0d capture reads (%0d words valid) of a capture %s, %0d stream words, %0.1f Mb/s",
             reads, readout_words_valid, capture_note, stream_words_compared, rate);
  endtask

  // Capture readout with the log at its full rate on four directions, at least 462 Mb/s
  task automatic readout_share();
    logic [15:0] session_number = new_session();
    logic [31:0] sequence_number;
    logic [15:0] capture;
    int written, reads;
    longint log_words_before;
    real log_started, log_rate;

    open_program("open", session_number, sequence_number);
    write_checked("LOG_STREAM_ENABLE on", session_number, sequence_number, LOG_STREAM_ENABLE, 32'd1);
    freeze_capture(session_number, sequence_number, capture, written);
    stream_words_compared = 0;
    stream_words_wrong = 0;
    stream_watch = 1;
    log_words_before = tb_top.global_counts[0];
    log_started = $realtime;
    readout_window(session_number, sequence_number, capture, written, 1_000_000.0, 1'b0, readout_rate, reads);
    log_rate = real'(tb_top.global_counts[0] - log_words_before) * 64.0 / ($realtime - log_started) * 1000.0;
    stream_watch = 0;
    check(stream_words_compared > 0 && stream_words_wrong == 0, "stream words equal the ring",
          $sformatf("%0d compared, %0d wrong", stream_words_compared, stream_words_wrong));
    check(readout_rate >= READOUT_SHARE_MBPS + (spoiled() ? 1000.0 : 0.0), "capture readout rate",
          $sformatf("%0.1f Mb/s", readout_rate));
    $display("tb_top host: capture readout %0.1f Mb/s over %0d reads (%0d words valid, capture %s) while the log wrote %0.1f Mb/s",
             readout_rate, reads, readout_words_valid, capture_note, log_rate);
  endtask

  // Capture readout and the log, both at their full rates over the same stretch. The ring state
  // is read first so that a PC decoding the port traffic can walk the capture from its freeze
  // address, and the readout passes the whole capture at least once. Without lock losses the
  // traffic cannot reach the specified full rate, so that variant checks no log rate and relies on
  // the case's log comparison to show that every entry of every codeword was written.
  localparam real LOG_FULL_MBPS = 464.2;
  localparam real LOG_SHARE_RELEASE_NS = 50_000.0;

  // The model ends a case 10 us after its line unless the case sets end_ns
  localparam real LINE_END_MARGIN_NS = 10_000.0;

  function automatic real window_mbps(longint words);
    return window_finished > window_started ? real'(words) * 64.0 / (window_finished - window_started) * 1000.0 : 0.0;
  endfunction

  bit lock_losses;

  task automatic readout_share_log();
    logic [15:0] session_number = new_session();
    logic [31:0] sequence_number;
    logic [15:0] capture;
    words_t ring_state;
    int written, reads;
    real release_before, log_rate, stream_off_sent, stream_off_ns;
    longint log_words;
    bytes_t got;

    open_program("open", session_number, sequence_number);
    write_checked("LOG_STREAM_ENABLE on", session_number, sequence_number, LOG_STREAM_ENABLE, 32'd1);
    freeze_capture(session_number, sequence_number, capture, written);
    read_block("RING_STATE to TRIGGER_ADDRESS", session_number, sequence_number, SRAM_BASE, 5, ring_state);
    check(ring_state.size() == 5 && ring_state[3][31] && ring_state[4][31] && (!spoiled() || ring_state[0][1]),
          "capture frozen before the readout", capture_note);

    stream_words_compared = 0;
    stream_words_wrong = 0;
    stream_watch = 1;
    release_before = release_every_ns;
    if (!$test$plusargs("readout_release_us")) release_every_ns = LOG_SHARE_RELEASE_NS;
    readout_window(session_number, sequence_number, capture, written, 1_000_000.0, 1'b0, readout_rate, reads);
    release_every_ns = release_before;
    stream_watch = 0;

    // The stream goes off again before the port is handed back, with a long wait for the answer,
    // since a request can wait behind a few stream packets while the log runs at its full rate
    stream_off_sent = $realtime;
    send(session_number, sequence_number, WRITE, LOG_STREAM_ENABLE, 1, 16'd0, one(32'd0));
    await(session_number, sequence_number, WRITE, got, READOUT_ANSWER_NS);
    expect_answer("LOG_STREAM_ENABLE off", got, WRITE, session_number, sequence_number, OK, 0, LOG_STREAM_ENABLE, 1,
                  none);
    sequence_number++;
    stream_off_ns = $realtime - stream_off_sent;

    log_words = 0;
    foreach (window_type_words[t]) log_words += window_type_words[t];
    log_rate = window_mbps(log_words);
    check(window_finished <= line_start_ns() + tb_top.end_ns - LINE_END_MARGIN_NS, "rates measured inside the line",
          $sformatf("%0.1f to %0.1f us, the line ends at %0.1f us", window_started / 1000.0, window_finished / 1000.0,
                    (line_start_ns() + tb_top.end_ns - LINE_END_MARGIN_NS) / 1000.0));
    check(stream_words_compared > 0 && stream_words_wrong == 0, "stream words equal the ring",
          $sformatf("%0d compared, %0d wrong", stream_words_compared, stream_words_wrong));
    check(capture_passes > (spoiled() ? 1000 : 0), "capture read end to end",
          $sformatf("%0d passes over the %0d words of the capture", capture_passes, written));
    check(window_type_words[LOG_CODEWORD] > 0 && window_type_words[LOG_BAD_FRAME] > 0
          && (window_type_words[LOG_LOCK_LOSS] > 0 || !lock_losses) && window_type_words[LOG_FULL_STAMP] > 0
          && (!spoiled() || window_type_words[LOG_OVERFLOW] > 0),
          "every record type of the log rate",
          $sformatf("%0d codeword, %0d bad-frame, %0d lock-loss and %0d full-stamp words",
                    window_type_words[LOG_CODEWORD], window_type_words[LOG_BAD_FRAME],
                    window_type_words[LOG_LOCK_LOSS], window_type_words[LOG_FULL_STAMP]));
    check(readout_rate >= READOUT_SHARE_MBPS + (spoiled() ? 1000.0 : 0.0), "capture readout rate",
          $sformatf("%0.1f Mb/s", readout_rate));
    if (lock_losses)
      own_check(log_rate >= LOG_FULL_MBPS + (spoiled() ? 1000.0 : 0.0), "log rate",
                $sformatf("%0.1f Mb/s, the full rate is %0.1f", log_rate, LOG_FULL_MBPS));
    $display("tb_top host: capture readout %0.1f Mb/s over %0d reads (%0d words valid, capture %s, %0d passes) while the log wrote %0.1f Mb/s over the same %0.1f us",
             readout_rate, reads, readout_words_valid, capture_note, capture_passes, log_rate,
             (window_finished - window_started) / 1000.0);
    $display("tb_top host: log by type: codeword %0.1f, bad frame %0.1f, lock loss %0.1f, full stamp %0.1f, other %0.1f Mb/s",
             window_mbps(window_type_words[LOG_CODEWORD]), window_mbps(window_type_words[LOG_BAD_FRAME]),
             window_mbps(window_type_words[LOG_LOCK_LOSS]), window_mbps(window_type_words[LOG_FULL_STAMP]),
             window_mbps(log_words - window_type_words[LOG_CODEWORD] - window_type_words[LOG_BAD_FRAME]
                         - window_type_words[LOG_LOCK_LOSS] - window_type_words[LOG_FULL_STAMP]));
    $display("tb_top host: the write that turned the stream off was answered after %0.1f us", stream_off_ns / 1000.0);
  endtask

  //--------------------------------------------------------------------------------------------
  // The log left unreleased until the ring is full, and two captures triggered while it stays full

  localparam real    FILL_LIMIT_NS = 2_000_000.0;
  localparam real    HELD_AFTER_TRIGGER_NS = 60_000.0;
  localparam longint EXTENSION_CYCLES = 64'd65_536 / 20;

  bit          held_played;
  logic [15:0] held_capture [2];
  logic [63:0] held_time [2];

  task automatic log_held();
    logic [15:0] session_number = new_session();
    logic [31:0] sequence_number;
    logic [31:0] state;
    words_t values;
    longint dropped_from;
    int triggers_from;
    real deadline;

    open_program("open", session_number, sequence_number);
    write_checked("CAPTURE_LINK", session_number, sequence_number, CORE_BASE + 32'h20, 32'd0);
    write_checked("POST_TRIGGER_WORDS", session_number, sequence_number, POST_TRIGGER_WORDS, 32'd64);

    // The PC's client waits for our turn, so nothing is released from here on
    dropped_from = tb_top.log_dropped_total;
    deadline = $realtime + FILL_LIMIT_NS;
    while (tb_top.log_dropped_total == dropped_from && $realtime < deadline) #1000.0;
    check(tb_top.log_dropped_total > dropped_from, "ring full", $sformatf("no record dropped by %0.1f us", $realtime / 1000.0));
    $display("tb_top host: log ring full at %0.1f us", $realtime / 1000.0);

    // The second trigger replaces the first one's waiting record
    triggers_from = ring_triggers.size();
    for (int k = 0; k < 2; k++) begin
      read_checked("CAPTURE_STATE", session_number, sequence_number, CAPTURE_STATE, state);
      held_capture[k] = state[31:16] + 16'd1;
      write_checked("ARM", session_number, sequence_number, ARM, 32'(held_capture[k]));
      for (int poll = 0; poll < 20 && !(state[1:0] == 2'd1 && state[31:16] == held_capture[k]); poll++)
        read_checked("CAPTURE_STATE", session_number, sequence_number, CAPTURE_STATE, state);
      write_checked("TRIGGER", session_number, sequence_number, TRIGGER, 32'(held_capture[k]));
      for (int poll = 0; poll < 20 && state[1:0] != 2'd3; poll++) begin
        #(2_000.0);
        read_checked("CAPTURE_STATE", session_number, sequence_number, CAPTURE_STATE, state);
      end
      check(state[1:0] == 2'd3 && state[31:16] == held_capture[k], "capture frozen",
            $sformatf("CAPTURE_STATE %08h", state));
      read_block("TRIGGER_TIME", session_number, sequence_number, TRIGGER_TIME, 2, values);
      held_time[k] = {values[1], values[0]};
    end
    #(HELD_AFTER_TRIGGER_NS);

    dropped_from = tb_top.log_dropped_total;
    #(2_000.0);
    check(tb_top.log_dropped_total > dropped_from && ring_triggers.size() == triggers_from, "ring still full",
          $sformatf("%0d dropped in the last 2 us, %0d trigger records written", tb_top.log_dropped_total - dropped_from,
                    ring_triggers.size() - triggers_from));
    held_played = 1;
  endtask

  // Once space returns, the ring must take an overflow record and the second capture's trigger
  // record, both long enough after their event that only their own last word extends their stamp
  task automatic check_log_held();
    int found = -1;
    int replaced = 0;
    int overflows = 0;
    ring_record_t record;
    logic [63:0] stamp;
    foreach (ring_triggers[i]) begin
      if (ring_triggers[i].first[15:0] == held_capture[0]) replaced++;
      if (ring_triggers[i].first[15:0] == held_capture[1]) found = i;
    end
    foreach (ring_overflows[i])
      if (ring_overflows[i].written - ring_overflows[i].last > EXTENSION_CYCLES) overflows++;
    if (found < 0) begin
      own_check(0, "records after the hold", $sformatf("no trigger record of capture %0d", held_capture[1]));
      return;
    end
    record = ring_triggers[found];
    stamp = extend_stamp(record.first[57:41], record.last);
    own_check(record.last * 20 == held_time[1] + (spoiled() ? 64'd20 : 64'd0) && stamp == held_time[1]
              && record.written - record.last > EXTENSION_CYCLES && replaced == 0 && overflows > 0,
              "records after the hold",
              $sformatf("trigger record %016h %016h written %0d core cycles after the accept, TRIGGER_TIME %0d, %0d records of capture %0d, %0d overflow records written past the extension window",
                        record.first, record.last, record.written - record.last, held_time[1], replaced,
                        held_capture[0], overflows));
  endtask

  //--------------------------------------------------------------------------------------------
  // Receive delay search from power-on

  task automatic rgmii_delay_search();
    logic [15:0] session_number = new_session();
    logic [31:0] sequence_number;
    real started;
    int fed = 0;

    wait (tb_top.dut.host_rst === 1'b0 && tb_top.dut.rgmii_rx_rst === 1'b0);
    host_resets_at_power_on = host_resets_seen;
    check(tb_top.dut.rgmii_delay_state == DELAY_AT_RELOAD, "search waits at the reload value",
          $sformatf("RGMII_DELAY %08h", tb_top.dut.rgmii_delay_state));

    // ARP requests for another address, which the port drops, until the search holds still
    started = $realtime;
    while ((tb_top.dut.rgmii_delay_state[11:8] != 4'h1 || tb_top.dut.rgmii_delay_state[23:16] == 8'd0)
           && $realtime < started + SEARCH_LIMIT_NS) begin
      send_frame(arp_request(MONITOR_IP + 1));
      fed++;
      #(1_500.0);
    end
    $display("tb_top host: the search held still after %0d frames and %0.1f us", fed, ($realtime - started) / 1000.0);
    check(tb_top.dut.rgmii_delay_state == (spoiled() ? 32'd0 : DELAY_SETTLED), "search settles at 96 taps",
          $sformatf("RGMII_DELAY %08h after %0d frames", tb_top.dut.rgmii_delay_state, fed));

    // Every request is answered from here on
    open_any(session_number, sequence_number);
    read_expect("RGMII_DELAY", session_number, sequence_number, RGMII_DELAY, DELAY_SETTLED);
    read_expect("RGMII_DELAY_RUN", session_number, sequence_number, RGMII_DELAY_RUN, DELAY_RUN_FOUND);
    for (int i = 0; i < 16; i++) read_expect("IDENTITY after the search", session_number, sequence_number, IDENTITY,
                                             IDENTITY_VALUE);
    write_checked("MDIO_COMMAND after the search", session_number, sequence_number, MDIO_COMMAND, 32'h0000_0A5A);
    read_expect("MDIO_COMMAND after the search", session_number, sequence_number, MDIO_COMMAND, 32'h0000_0A5A);
  endtask

  //--------------------------------------------------------------------------------------------
  // Run

  string results [$];
  bit    known [$];
  int    sequence_errors [$];
  int    sequence_items [$];

  // Each sequence keeps the port to itself, with the log stream off, and hands it back to the
  // PC's own client with the stream on
  task automatic begin_sequence();
    logic [15:0] session_number = new_session();
    logic [31:0] sequence_number;
    tb_top.u_host.take_turn();
    open_any(session_number, sequence_number);
    write_checked("LOG_STREAM_ENABLE off", session_number, sequence_number, LOG_STREAM_ENABLE, 32'd0);
  endtask

  task automatic end_sequence();
    logic [15:0] session_number = new_session();
    logic [31:0] sequence_number;
    open_program("open at the end", session_number, sequence_number);
    write_checked("LOG_STREAM_ENABLE on", session_number, sequence_number, LOG_STREAM_ENABLE, 32'd1);
    tb_top.u_host.opened = 0;
    tb_top.u_host.session = new_session();
    tb_top.u_host.open_number = open_expected;
    tb_top.u_host.end_turn();
  endtask

  function automatic void record(string name, bit found);
    results.push_back(name);
    known.push_back(found);
    sequence_errors.push_back(found ? errors : 1);
    sequence_items.push_back(items);
  endfunction

  task automatic play(string name);
    bit own_turn = name != "power_on_requests" && name != "first_cycle_rx" && name != "rgmii_delay_search";
    errors = 0;
    items = 0;
    current = name;
    $display("tb_top host: %s from %0.1f us", name, $realtime / 1000.0);
    if (own_turn) begin_sequence();
    case (name)
      "host_reset_resend": host_reset_resend();
      "pc_restart": pc_restart();
      "resend_write": resend_write();
      "answers_reordered": answers_reordered();
      "stale_open": stale_open();
      "stale_open_restart": stale_open_restart();
      "session_error": session_error();
      "power_on_requests": power_on_requests();
      "rgmii_delay_search": rgmii_delay_search();
      "network": network();
      "register_map_line": register_map_line();
      "register_map": register_map();
      "counter_clear": counter_clear();
      "first_cycle": first_cycle();
      "first_cycle_rx": first_cycle_rx();
      "first_cycle_settings": first_cycle_settings();
      "readout_meet": readout_meet();
      "readout_share": readout_share();
      "log_held": log_held();
      "readout_share_log", "readout_share_peak": begin
        lock_losses = name == "readout_share_log";
        readout_share_log();
      end
      default: begin
        if (own_turn) end_sequence();
        record(name, 0);
        return;
      end
    endcase
    if (own_turn) end_sequence();
    record(name, 1);
  endtask

  bit done;

  // Sequences run in order, each from its own time when the case gives one
  initial begin : run
    int timed;
    checks_passed = 0;
    checks_failed = 0;
    read_case();
    if (!HOST_BUILT || sequences.size() == 0) begin
      done = 1;
    end else begin
      bit power_on = 0;
      bit search = 0;
      bit first_at_power_on;
      string order [$];
      engine_on = 1;
      foreach (sequences[i]) if (sequences[i] == "power_on_requests") power_on = 1;
      foreach (sequences[i]) if (sequences[i] == "rgmii_delay_search") search = 1;
      // A power-on sequence (or else the delay search) plays first, in the PC client's turn. play
      // has this one call site, since Verilator copies a task's body into each place it is called
      // and the copies made one coroutine too large to compile quickly.
      first_at_power_on = power_on || search;
      if (power_on) order.push_back("power_on_requests");
      else if (search) order.push_back("rgmii_delay_search");
      foreach (sequences[i])
        if (sequences[i] != "power_on_requests" && sequences[i] != "rgmii_delay_search") order.push_back(sequences[i]);
      tb_top.u_host.take_turn();
      if (!first_at_power_on) begin
        wait (tb_top.dut.host_rst === 1'b0 && tb_top.dut.rgmii_rx_rst === 1'b0);
        host_resets_at_power_on = host_resets_seen;
        tb_top.u_host.end_turn();
      end
      timed = 0;
      foreach (order[i]) begin
        if (i > 0 || !first_at_power_on) begin
          if (timed < start_times.size()) wait_until(line_start_ns() + start_times[timed]);
          timed++;
        end
        play(order[i]);
        if (i == 0 && first_at_power_on) begin
          tb_top.u_host.open_number = open_expected;
          tb_top.u_host.end_turn();
        end
      end
      done = 1;
    end
  end

  // On every other case the line is clean, so the search must never start and the tap must stay
  initial begin : closing
    wait (finish);
    if (HOST_BUILT && !searched)
      report("receive delay held still", tb_top.dut.rgmii_delay_state[23:16] == 8'd0
             && tb_top.dut.rgmii_delay_state[6:0] == DELAY_AT_RELOAD[6:0],
             $sformatf("RGMII_DELAY %08h", tb_top.dut.rgmii_delay_state));
    if (sequences.size() > 0 && !HOST_BUILT) report("host sequences", 0, "not built");
    else if (sequences.size() > 0 && !done) report("host sequences", 0, $sformatf("%s not finished by the end", current));
    foreach (results[i])
      report(results[i], known[i] && sequence_errors[i] == 0 && sequence_items[i] > 0,
             known[i] ? $sformatf("%0d answers and values checked, %0d wrong", sequence_items[i], sequence_errors[i])
                      : "no such sequence");
    if (held_played) begin
      current = "log_held";
      check_log_held();
    end
    foreach (own_checks[i]) report(own_checks[i], own_passed[i], own_details[i]);
  end

endmodule
