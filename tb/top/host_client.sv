`timescale 1ns / 1ps
// Lab PC side of the UDP command protocol, through the RGMII PHY model
module host_client
  import tb_pkg::*;
#(
  parameter logic [47:0] MONITOR_MAC = 48'h02_00_00_50_43_4D,
  parameter logic [31:0] MONITOR_IP = 32'hC0A8_0A02,
  parameter logic [47:0] PC_MAC = 48'h02_00_00_00_00_01,
  parameter logic [31:0] PC_IP = 32'hC0A8_0A01,
  parameter logic [15:0] PC_PORT = 16'd40000
) ();

  localparam logic [15:0] MONITOR_PORT = 16'd5040;
  localparam real RESPONSE_TIMEOUT_NS = 100_000.0;
  localparam int TRIES = 4;

  // Opcodes and statuses
  localparam logic [7:0] OPEN = 8'h01;
  localparam logic [7:0] READ = 8'h02;
  localparam logic [7:0] WRITE = 8'h03;
  localparam logic [7:0] LOG_READ = 8'h04;
  localparam logic [7:0] CAPTURE_READ = 8'h05;
  localparam logic [7:0] LOG_STREAM = 8'h80;
  localparam int STATUS_OK = 0;
  localparam int STATUS_SESSION = 2;
  localparam int STATUS_REFUSED = 6;
  localparam int NO_RESPONSE = -1;

  typedef logic [7:0] bytes_t [$];
  typedef logic [7:0] packet_t [];

  logic [15:0] session = 16'h5A17;
  logic [31:0] sequence_next = 32'd0;
  logic [15:0] open_number = 16'd0;
  logic [31:0] epoch;
  logic [15:0] generation;
  bit          opened;

  bit verbose;
  int requests;
  int exchanges;
  real exchange_ns;
  int timeouts;
  int replays;
  int malformed;
  int stream_packets;

  // Responses and stream packets as they arrive
  bytes_t responses [$];
  bytes_t stream [$];

  initial verbose = $test$plusargs("host_verbose");

  function automatic void put16(ref bytes_t data, input logic [15:0] value);
    data.push_back(value[15:8]);
    data.push_back(value[7:0]);
  endfunction

  function automatic void put32(ref bytes_t data, input logic [31:0] value);
    put16(data, value[31:16]);
    put16(data, value[15:0]);
  endfunction

  function automatic logic [31:0] get32(bytes_t data, int at);
    return {data[at], data[at + 1], data[at + 2], data[at + 3]};
  endfunction

  function automatic logic [15:0] get16(bytes_t data, int at);
    return {data[at], data[at + 1]};
  endfunction

  function automatic logic [15:0] header_checksum(bytes_t data, int first);
    logic [31:0] sum = 0;
    for (int i = 0; i < 20; i += 2) sum += {data[first + i], data[first + i + 1]};
    sum = (sum & 32'hffff) + (sum >> 16);
    sum = (sum & 32'hffff) + (sum >> 16);
    return ~sum[15:0];
  endfunction

  // Ethernet II, IPv4 without options and UDP around a request, without the FCS. The frame is
  // padded to `minimum` bytes, 60 for the shortest legal frame.
  function automatic bytes_t udp_frame_to(bytes_t payload, logic [47:0] mac, logic [31:0] ip, logic [15:0] port,
                                          int minimum);
    bytes_t frame;
    logic [15:0] checksum;
    for (int i = 5; i >= 0; i--) frame.push_back(mac[8 * i +: 8]);
    for (int i = 5; i >= 0; i--) frame.push_back(PC_MAC[8 * i +: 8]);
    put16(frame, 16'h0800);
    frame.push_back(8'h45);
    frame.push_back(8'h00);
    put16(frame, 16'(28 + payload.size()));
    put16(frame, 16'(requests));
    put16(frame, 16'h4000);
    frame.push_back(8'd64);
    frame.push_back(8'd17);
    put16(frame, 16'h0000);
    put32(frame, PC_IP);
    put32(frame, ip);
    checksum = header_checksum(frame, 14);
    frame[24] = checksum[15:8];
    frame[25] = checksum[7:0];
    put16(frame, PC_PORT);
    put16(frame, port);
    put16(frame, 16'(8 + payload.size()));
    put16(frame, 16'h0000);
    foreach (payload[i]) frame.push_back(payload[i]);
    while (frame.size() < minimum) frame.push_back(8'h00);
    return frame;
  endfunction

  function automatic bytes_t udp_frame(bytes_t payload);
    return udp_frame_to(payload, MONITOR_MAC, MONITOR_IP, MONITOR_PORT, 60);
  endfunction

  function automatic bytes_t request(logic [7:0] opcode, logic [31:0] sequence_number, logic [31:0] address,
                                     logic [15:0] count, logic [15:0] number, logic [31:0] data [$]);
    return request_of(session, opcode, sequence_number, address, count, number, data);
  endfunction

  // A request of any session, for sequences that play several PC programs
  function automatic bytes_t request_of(logic [15:0] session_number, logic [7:0] opcode, logic [31:0] sequence_number,
                                        logic [31:0] address, logic [15:0] count, logic [15:0] number,
                                        logic [31:0] data [$]);
    bytes_t payload;
    payload.push_back(8'd1);
    payload.push_back(opcode);
    put16(payload, session_number);
    put32(payload, sequence_number);
    put32(payload, address);
    put16(payload, count);
    put16(payload, number);
    foreach (data[i]) put32(payload, data[i]);
    return payload;
  endfunction

  // Any frame into the monitor's receive pins, with its FCS spoiled by fcs_flip
  task automatic send_raw(bytes_t frame, input bit add_fcs = 1'b1, input logic [31:0] fcs_flip = '0);
    packet_t packet = new[frame.size()];
    foreach (frame[i]) packet[i] = frame[i];
    requests++;
`ifdef TB_HOST
    tb_top.u_phy.send_frame(packet, add_fcs, fcs_flip);
`endif
  endtask

  // Frames from the monitor: UDP to our port, sorted into responses and stream packets
  always @(tb_top.u_phy.frame_done) begin
    bytes_t frame;
    bytes_t payload;
    int length;
    frame = {};
    payload = {};
    for (int i = 0; i < tb_top.u_phy.frame_length; i++) frame.push_back(tb_top.u_phy.frame[i]);
    if (frame.size() >= 42 + 24 && tb_top.u_phy.frame_good && get16(frame, 12) == 16'h0800 && frame[23] == 8'd17
        && get16(frame, 36) == PC_PORT && get32(frame, 30) == PC_IP) begin
      length = int'(get16(frame, 38)) - 8;
      if (length < 24 || 42 + length > frame.size() || header_checksum(frame, 14) != 16'h0000) begin
        malformed++;
      end else begin
        for (int i = 0; i < length; i++) payload.push_back(frame[42 + i]);
        if (payload[1] == LOG_STREAM) begin
          stream_packets++;
          stream.push_back(payload);
        end else begin
          responses.push_back(payload);
        end
      end
    end
  end

  // One request and its response, resent on a time-out. The status is NO_RESPONSE after the
  // last try.
  task automatic exchange(input logic [7:0] opcode, input logic [31:0] address, input logic [15:0] count,
                          input logic [15:0] number, input logic [31:0] data [$], output int status,
                          output bytes_t response);
    bytes_t frame;
    packet_t packet;
    logic [31:0] sequence_number = sequence_next;
    real started = $realtime;
    status = NO_RESPONSE;
    frame = udp_frame(request(opcode, sequence_number, address, count, number, data));
    packet = new[frame.size()];
    foreach (frame[i]) packet[i] = frame[i];
    for (int attempt = 0; attempt < TRIES && status == NO_RESPONSE; attempt++) begin
      real deadline = $realtime + RESPONSE_TIMEOUT_NS;
      requests++;
`ifdef TB_HOST
      tb_top.u_phy.send_frame(packet);
`else
      break;
`endif
      while ($realtime < deadline && status == NO_RESPONSE) begin
        #100.0;
        while (responses.size() > 0) begin
          bytes_t got = responses.pop_front();
          if (got[0] == 8'd1 && got[1] == opcode && get16(got, 2) == session && get32(got, 4) == sequence_number) begin
            status = int'(got[14]);
            response = got;
            epoch = get32(got, 8);
            open_number = get16(got, 12);
            generation = get16(got, 22);
            if (got[15][0]) replays++;
          end else if (got[0] == 8'd1 && int'(got[14]) == STATUS_SESSION && get16(got, 2) == session) begin
            status = STATUS_SESSION;
            response = got;
            open_number = get16(got, 12);
          end
        end
      end
      if (status == NO_RESPONSE) timeouts++;
    end
    sequence_next = sequence_number + 1;
    if (verbose)
      $display("tb_top host: opcode %02h address %08h count %0d sequence %0d status %0d after %0.1f us (at %0.1f us)", opcode,
               address, count, sequence_number, status, ($realtime - started) / 1000.0, $realtime / 1000.0);
    exchanges++;
    exchange_ns += $realtime - started;
  endtask

  // Opens a session, with the open number that a refusal gives
  task automatic open_session(output int status);
    bytes_t response;
    logic [31:0] none [$];
    status = STATUS_REFUSED;
    for (int attempt = 0; attempt < 3 && status == STATUS_REFUSED; attempt++)
      exchange(OPEN, 32'd0, 16'd0, open_number, none, status, response);
    opened = status == STATUS_OK;
  endtask

  // A request in the open session, opened again once when the session was lost. Callers in
  // several processes take turns in the order they asked, so one request is in flight at a time
  // and a caller with back-to-back requests cannot starve the others.
  bit busy;
  int ticket_next;
  int ticket_served;

  task automatic take_turn();
    int ticket = ticket_next++;
    while (busy || ticket != ticket_served) #100.0;
    busy = 1;
  endtask

  task automatic end_turn();
    busy = 0;
    ticket_served++;
  endtask

  task automatic request_in_session(input logic [7:0] opcode, input logic [31:0] address, input logic [15:0] count,
                                    input logic [15:0] number, input logic [31:0] data [$], output int status,
                                    output bytes_t response);
    take_turn();
    status = STATUS_OK;
    if (!opened) open_session(status);
    if (status == STATUS_OK) begin
      exchange(opcode, address, count, number, data, status, response);
      if (status == STATUS_SESSION) begin
        session = session + 16'h0101;
        open_session(status);
        if (status == STATUS_OK) exchange(opcode, address, count, number, data, status, response);
      end
    end
    end_turn();
  endtask

  task automatic read_registers(input logic [31:0] address, input int count, output int status,
                                output logic [31:0] values [$]);
    bytes_t response;
    logic [31:0] none [$];
    values = {};
    request_in_session(READ, address, 16'(count), 16'd0, none, status, response);
    if (status == STATUS_OK) begin
      if (response.size() != 24 + 4 * count || get16(response, 20) != 16'(count)) begin
        malformed++;
        status = NO_RESPONSE;
        return;
      end
      for (int i = 0; i < count; i++) values.push_back(get32(response, 24 + 4 * i));
    end
  endtask

  task automatic read_register(input logic [31:0] address, output int status, output logic [31:0] value);
    logic [31:0] values [$];
    read_registers(address, 1, status, values);
    value = values.size() > 0 ? values[0] : 32'hDEAD_BEEF;
  endtask

  task automatic write_register(input logic [31:0] address, input logic [31:0] value, output int status);
    bytes_t response;
    logic [31:0] data [$];
    data.push_back(value);
    request_in_session(WRITE, address, 16'd1, 16'd0, data, status, response);
  endtask

  // Ring words of one capture with their two-bit statuses
  task automatic capture_read(input logic [15:0] capture, input logic [20:0] address, input int count,
                              output int status, output logic [63:0] words [$], output logic [1:0] statuses [$]);
    bytes_t response;
    logic [31:0] none [$];
    words = {};
    statuses = {};
    request_in_session(CAPTURE_READ, 32'(address), 16'(count), capture, none, status, response);
    if (status != STATUS_OK) return;
    if (response.size() != 24 + 8 * count + (count + 3) / 4) begin
      malformed++;
      status = NO_RESPONSE;
      return;
    end
    for (int i = 0; i < count; i++) begin
      words.push_back({get32(response, 24 + 8 * i), get32(response, 28 + 8 * i)});
      statuses.push_back(response[24 + 8 * count + i / 4][2 * (i % 4) +: 2]);
    end
  endtask

  // A reset request followed at once by reads of a register in the domain, all in flight together,
  // so that some reads reach the domain while it is in reset and one lands just after it ends.
  // The write is resent alone when it went unanswered, which the command rule makes harmless. We
  // hold the log stream off around the burst, so that no stream packet is built ahead of the write
  // and the reset lands at a known time.
  task automatic reset_burst(input int code, input real send_at, input logic [31:0] probe, input int probes,
                             output int write_status, output int probe_status [$], output logic [31:0] probe_value [$]);
    bytes_t frame;
    packet_t packet;
    logic [31:0] first;
    logic [31:0] data [$];
    logic [31:0] none [$];
    bytes_t response;
    int status [$];
    bytes_t answers [$];
    bytes_t nothing;
    real deadline;

    logic [15:0] count;
    logic [31:0] stream_off [$];
    logic [31:0] stream_on [$];
    int stream_status;

    // RESET_COUNT first, and the client kept to ourselves until the burst is sent
    take_turn();
    write_status = STATUS_OK;
    if (!opened) open_session(write_status);
    exchange(READ, 32'h0003_0040 + 32'(4 * code), 16'd1, 16'd0, none, write_status, response);
    count = write_status == STATUS_OK && response.size() >= 28 ? get32(response, 24) : 16'd0;
    if (write_status != STATUS_OK) $display("tb_top host: READ of RESET_COUNT[%0d] answered %0d", code, write_status);
    stream_off.push_back(32'd0);
    exchange(WRITE, 32'h0000_0024, 16'd1, 16'd0, stream_off, stream_status, response);
    if (stream_status != STATUS_OK) $display("tb_top host: LOG_STREAM_ENABLE off answered %0d", stream_status);
    if (send_at > $realtime) #(send_at - $realtime);
    probe_status = {};
    probe_value = {};

    // the write and the reads, back to back
    first = sequence_next;
    for (int k = 0; k <= probes; k++) begin
      data = {};
      if (k == 0) data.push_back({count, 12'd0, 4'(code)});
      frame = udp_frame(k == 0 ? request(WRITE, first, 32'h0003_0020, 16'd1, 16'd0, data)
                               : request(READ, first + 32'(k), probe, 16'd1, 16'd0, none));
      packet = new[frame.size()];
      foreach (frame[i]) packet[i] = frame[i];
      requests++;
`ifdef TB_HOST
      tb_top.u_phy.send_frame(packet);
`endif
      status.push_back(NO_RESPONSE);
      answers.push_back(nothing);
    end
    sequence_next = first + 32'(probes + 1);

    // responses by sequence number
    deadline = $realtime + RESPONSE_TIMEOUT_NS;
    while ($realtime < deadline && NO_RESPONSE inside {status}) begin
      #100.0;
      while (responses.size() > 0) begin
        bytes_t got = responses.pop_front();
        int k = int'(get32(got, 4) - first);
        if (got[0] != 8'd1 || get16(got, 2) != session) continue;
        open_number = get16(got, 12);
        if (int'(got[14]) == STATUS_SESSION) begin
          foreach (status[j]) if (status[j] == NO_RESPONSE) status[j] = STATUS_SESSION;
        end else if (k >= 0 && k <= probes && got[1] == (k == 0 ? WRITE : READ)) begin
          status[k] = int'(got[14]);
          answers[k] = got;
          generation = get16(got, 22);
        end
      end
    end
    exchanges++;
    end_turn();

    for (int k = 1; k <= probes; k++) begin
      probe_status.push_back(status[k]);
      probe_value.push_back(status[k] == STATUS_OK && answers[k].size() >= 28 ? get32(answers[k], 24) : 32'hDEAD_BEEF);
    end
    write_status = status[0];
    if (verbose)
      $display("tb_top host: reset request of domain %0d count %0d answered %0d, reads %p (at %0.1f us)", code, count,
               write_status, probe_status, $realtime / 1000.0);

    // a lost session is opened again by the next request
    if (STATUS_SESSION inside {status}) begin
      opened = 0;
      session = session + 16'h0101;
    end
    if (write_status == NO_RESPONSE || write_status == STATUS_SESSION) begin
      data = {};
      data.push_back({count, 12'd0, 4'(code)});
      request_in_session(WRITE, 32'h0003_0020, 16'd1, 16'd0, data, write_status, response);
      if (verbose) $display("tb_top host: reset request resent, answered %0d", write_status);
    end
    stream_on.push_back(32'd1);
    request_in_session(WRITE, 32'h0000_0024, 16'd1, 16'd0, stream_on, stream_status, response);
    if (stream_status != STATUS_OK) $display("tb_top host: LOG_STREAM_ENABLE on answered %0d", stream_status);
  endtask

  // Log as the PC reads it: stream packets in index order, gaps read with LOG_READ, and what has
  // been read released, so the ring does not fill
  localparam real LOG_POLL_NS = 10_000.0;
  localparam int  LOG_READ_MAX = 181;

  bit          log_follow;
  bit          log_known;
  logic [15:0] log_generation;
  logic [31:0] log_next;
  logic [31:0] log_released;
  longint      log_words_streamed;
  longint      log_words_read;
  int          log_words_lost;
  int          log_releases;
  int          log_refusals;
  int          log_generations;
  logic [63:0] log_first_word [$];
  real         log_first_at [$];

  // The first 16 words of each generation seen, keyed by 16 times its place in log_first_at plus
  // the word index. A word is kept only once, so a generation whose index 0 was missed cannot
  // overwrite the one before.
  localparam int OPENING_WORDS = 16;
  logic [63:0] log_opening [int];

  function automatic void note_opening(logic [31:0] index, logic [63:0] words [$]);
    if (index == 0 && words.size() > 0) begin
      log_first_word.push_back(words[0]);
      log_first_at.push_back($realtime);
    end
    if (log_first_at.size() == 0) return;
    foreach (words[i]) begin
      int key = (log_first_at.size() - 1) * OPENING_WORDS + int'(index) + i;
      if (index + 32'(i) < OPENING_WORDS && !log_opening.exists(key)) log_opening[key] = words[i];
    end
  endfunction

  task automatic log_take(bytes_t packet);
    logic [15:0] packet_generation = get16(packet, 22);
    logic [31:0] first = get32(packet, 16);
    int count = int'(get16(packet, 20));
    logic [63:0] words [$];
    int status;

    if (!log_known || packet_generation != log_generation) begin
      log_next = log_known ? 32'd0 : first;
      log_released = log_next;
      log_generation = packet_generation;
      log_known = 1;
      log_generations++;
    end

    // a gap before the packet is read from the ring
    while (first - log_next != 0 && first - log_next < 32'h8000_0000) begin
      int gap = int'(first - log_next) < LOG_READ_MAX ? int'(first - log_next) : LOG_READ_MAX;
      generation = log_generation;
      log_read(log_next, gap, status, words);
      if (status != STATUS_OK) begin
        log_words_lost += int'(first - log_next);
        log_next = first;
        break;
      end
      note_opening(log_next, words);
      log_words_read += gap;
      log_next += 32'(gap);
    end

    if (first < OPENING_WORDS && first - log_next < 32'h8000_0000) begin
      words = {};
      for (int i = 0; i < count && first + 32'(i) < OPENING_WORDS; i++)
        words.push_back({get32(packet, 24 + 8 * i), get32(packet, 28 + 8 * i)});
      note_opening(first, words);
    end
    if (first + 32'(count) - log_next < 32'h8000_0000 && first + 32'(count) != log_next) begin
      log_words_streamed += longint'(first + 32'(count) - log_next);
      log_next = first + 32'(count);
    end
  endtask

  // +no_log_release reads the log but never releases it, as a PC that lets the ring fill
  bit log_keep;

  initial begin : log_follower
    bytes_t packet;
    bytes_t response;
    logic [31:0] data [$];
    int status;
    log_keep = $test$plusargs("no_log_release");
    wait (log_follow);
    forever begin
      if (!opened) begin
        logic [31:0] value;
        read_register(32'h0000_0014, status, value);
      end
      while (stream.size() > 0) begin
        packet = stream.pop_front();
        log_take(packet);
      end
      if (log_known && log_next != log_released && !log_keep) begin
        data = {};
        data.push_back(log_next);
        data.push_back(32'(log_generation));
        request_in_session(WRITE, 32'h0000_0028, 16'd2, 16'd0, data, status, response);
        if (status == STATUS_OK) begin
          log_released = log_next;
          log_releases++;
        end else begin
          log_refusals++;
        end
      end
      #(LOG_POLL_NS);
    end
  end

  task automatic log_read(input logic [31:0] index, input int count, output int status, output logic [63:0] words [$]);
    bytes_t response;
    logic [31:0] none [$];
    words = {};
    request_in_session(LOG_READ, index, 16'(count), generation, none, status, response);
    if (status != STATUS_OK) return;
    if (response.size() != 24 + 8 * count) begin
      malformed++;
      status = NO_RESPONSE;
      return;
    end
    for (int i = 0; i < count; i++) words.push_back({get32(response, 24 + 8 * i), get32(response, 28 + 8 * i)});
  endtask

  // The client kept to one caller, so that it knows when its requests go out, and reads made
  // inside that turn. A ring read here takes any 32-bit address, to see ADDRESS past the ring.
  task automatic hold_client(output int status);
    take_turn();
    status = STATUS_OK;
    if (!opened) open_session(status);
  endtask

  task automatic release_client();
    end_turn();
  endtask

  task automatic read_held(input logic [31:0] address, output int status, output logic [31:0] value);
    bytes_t response;
    logic [31:0] none [$];
    exchange(READ, address, 16'd1, 16'd0, none, status, response);
    value = status == STATUS_OK && response.size() == 28 ? get32(response, 24) : 32'hDEAD_BEEF;
  endtask

  task automatic capture_read_anywhere(input logic [15:0] capture, input logic [31:0] address, input int count,
                                       output int status, output logic [63:0] words [$], output logic [1:0] statuses [$]);
    bytes_t response;
    logic [31:0] none [$];
    words = {};
    statuses = {};
    request_in_session(CAPTURE_READ, address, 16'(count), capture, none, status, response);
    if (status != STATUS_OK) return;
    if (response.size() != 24 + 8 * count + (count + 3) / 4) begin
      malformed++;
      status = NO_RESPONSE;
      return;
    end
    for (int i = 0; i < count; i++) begin
      words.push_back({get32(response, 24 + 8 * i), get32(response, 28 + 8 * i)});
      statuses.push_back(response[24 + 8 * count + i / 4][2 * (i % 4) +: 2]);
    end
  endtask

endmodule
