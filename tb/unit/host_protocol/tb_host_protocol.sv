// Unit testbench of host_protocol with behavioural slaves, log ring and readout side

// Register slave of one domain: a small register file with an ARM-style command register, a
// refusing register and an unmapped range, answering after a random 1 to 16 cycles.
module tb_register_slave #(
  parameter int SEED = 1
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        silent,
  input  logic        reg_request,
  input  logic        reg_write,
  input  logic [19:0] reg_address,
  input  logic [31:0] reg_write_data,
  output logic        reg_done,
  output logic [31:0] reg_read_data,
  output logic [2:0]  reg_status
);

  logic [31:0] registers [1024];
  logic        busy;
  int          wait_cycles;
  logic        held_write;
  logic [19:0] held_address;
  logic [31:0] held_data;
  int          random_state = SEED;
  int          requests;
  int          writes;
  int          protocol_errors;
  logic [15:0] arm_number;
  int          arms;

  function automatic int next_random();
    random_state = random_state * 1103515245 + 12345;
    return (random_state >>> 8) & 32'h7fff_ffff;
  endfunction

  initial begin
    for (int i = 0; i < 1024; i++) registers[i] = 32'hA000_0000 + i;
    requests = 0;
    writes = 0;
    protocol_errors = 0;
    arm_number = 0;
    arms = 0;
  end

  always_ff @(posedge clk) begin
    reg_done <= 1'b0;
    reg_read_data <= '0;
    reg_status <= '0;
    if (rst) begin
      busy <= 1'b0;
      if (reg_request) protocol_errors <= protocol_errors + 1;
    end else if (reg_request) begin
      if (busy) protocol_errors <= protocol_errors + 1;
      busy <= 1'b1;
      requests <= requests + 1;
      held_write <= reg_write;
      held_address <= reg_address;
      held_data <= reg_write_data;
      wait_cycles <= next_random() % 16;
    end else if (busy) begin
      if (reg_write != held_write || reg_address != held_address || reg_write_data != held_data)
        protocol_errors <= protocol_errors + 1;
      if (wait_cycles != 0) begin
        wait_cycles <= wait_cycles - 1;
      end else if (!silent) begin
        busy <= 1'b0;
        reg_done <= 1'b1;
        if (held_address[11:10] == 2'b11) begin
          reg_status <= 3'd4;
        end else if (held_address[11:0] == 12'h800) begin
          // numbered command: acts on number + 1, OK on the number, else refused
          if (!held_write) reg_read_data <= {16'h0, arm_number};
          else if (held_data[15:0] == arm_number + 1'b1) begin
            arm_number <= held_data[15:0];
            arms <= arms + 1;
          end else if (held_data[15:0] != arm_number) reg_status <= 3'd6;
        end else if (held_address[11:0] == 12'hBFC && held_write) begin
          reg_status <= 3'd6;
        end else if (held_write) begin
          registers[held_address[11:2]] <= held_data;
          writes <= writes + 1;
        end else begin
          reg_read_data <= registers[held_address[11:2]];
        end
      end
    end
  end

endmodule

module tb_host_protocol;

  // Clocks
  logic host_clk = 1'b0;
  logic core_clk = 1'b0;
  logic sram_clk = 1'b0;
  logic osc_clk = 1'b0;

  always #4 host_clk = !host_clk;
  always #5.333 core_clk = !core_clk;
  always #3.333 sram_clk = !sram_clk;
  always #20 osc_clk = !osc_clk;

  logic host_rst = 1'b1;
  logic host_power_on_rst = 1'b1;
  logic core_rst = 1'b1;
  logic sram_rst = 1'b1;
  logic osc_rst = 1'b1;

  // Checks
  int passed = 0;
  int failed = 0;
  string scenario = "start";
  bit spoil = 1'b0;

  task automatic check(input bit condition, input string what);
    if (condition) passed++;
    else begin
      failed++;
      $display("FAIL %s: %s at %0t", scenario, what, $time);
    end
  endtask

  // Timebase, core domain
  logic [63:0] timebase = 64'h0000_0001_2345_0000;
  logic [31:0] timebase_gray;

  always_ff @(posedge core_clk) timebase <= timebase + 1'b1;
  assign timebase_gray = timebase[31:0] ^ (timebase[31:0] >> 1);

  // Network side
  logic        request_valid = 1'b0;
  logic        request_ready;
  logic [7:0]  request_data = '0;
  logic        request_last = 1'b0;
  logic [15:0] request_length = '0;
  logic [31:0] request_ip = '0;
  logic [15:0] request_port = '0;
  logic [47:0] request_mac = '0;
  logic        response_valid;
  logic        response_ready = 1'b1;
  logic [7:0]  response_data;
  logic        response_last;
  logic [15:0] response_length;
  logic [31:0] response_ip;
  logic [15:0] response_port;
  logic [47:0] response_mac;
  logic [31:0] frames_received = 32'h1111_2222;
  logic [31:0] frames_dropped = 32'h0000_0033;

  // Register buses
  logic        core_reg_request, core_reg_write, core_reg_done;
  logic [19:0] core_reg_address;
  logic [31:0] core_reg_write_data, core_reg_read_data;
  logic [2:0]  core_reg_status;
  logic        sram_reg_request, sram_reg_write, sram_reg_done;
  logic [19:0] sram_reg_address;
  logic [31:0] sram_reg_write_data, sram_reg_read_data;
  logic [2:0]  sram_reg_status;
  logic        osc_reg_request, osc_reg_write, osc_reg_done;
  logic [19:0] osc_reg_address;
  logic [31:0] osc_reg_write_data, osc_reg_read_data;
  logic [2:0]  osc_reg_status;
  logic        osc_silent = 1'b0;

  // Log ring, host side
  logic        host_ring_active = 1'b0;
  logic [31:0] host_write_index = '0;
  logic [15:0] host_generation = 16'h0007;
  logic [31:0] host_release_index;
  logic        host_read_enable;
  logic [12:0] host_read_address;
  logic [63:0] host_read_data;
  logic [63:0] ring [8192];
  logic [63:0] ring_pipe;

  always_ff @(posedge host_clk) begin
    if (host_read_enable) ring_pipe <= ring[host_read_address];
    host_read_data <= ring_pipe;
  end

  // Readout side
  logic        readout_request_valid;
  logic        readout_request_ready;
  logic [15:0] readout_request_capture;
  logic [20:0] readout_request_address;
  logic [7:0]  readout_request_count;
  logic        readout_valid = 1'b0;
  logic        readout_ready;
  logic [65:0] readout_data = '0;
  logic        readout_active = 1'b0;
  int          readout_left = 0;
  logic [15:0] readout_capture;
  logic [20:0] readout_address;
  int          readout_requests = 0;
  int          random_state = 7;

  function automatic int next_random();
    random_state = random_state * 1103515245 + 12345;
    return (random_state >>> 8) & 32'h7fff_ffff;
  endfunction

  function automatic logic [65:0] readout_word(input logic [15:0] capture, input logic [20:0] address);
    return {2'(address % 21'd4), capture, 27'(address), 21'(address * 3)};
  endfunction

  assign readout_request_ready = readout_active && readout_left == 0;

  always_ff @(posedge host_clk) begin
    if (!readout_active) begin
      readout_left <= 0;
      readout_valid <= 1'b0;
    end else if (readout_request_valid && readout_request_ready) begin
      readout_left <= int'(readout_request_count);
      readout_capture <= readout_request_capture;
      readout_address <= readout_request_address;
      readout_requests <= readout_requests + 1;
    end else if (readout_valid && readout_ready) begin
      readout_valid <= 1'b0;
    end else if (!readout_valid && readout_left != 0 && next_random() % 4 != 0) begin
      readout_valid <= 1'b1;
      readout_data <= readout_word(readout_capture, readout_address);
      readout_address <= readout_address + 1'b1;
      readout_left <= readout_left - 1;
    end
  end

  // MDIO master
  logic        mdio_start, mdio_write, mdio_busy = 1'b0;
  logic [4:0]  mdio_phy, mdio_register;
  logic [15:0] mdio_write_data, mdio_read_data = '0;
  int          mdio_starts = 0;
  int          mdio_count = 0;

  always_ff @(posedge host_clk) begin
    if (host_rst) begin
      mdio_busy <= 1'b0;
      mdio_count <= 0;
    end else if (mdio_start) begin
      mdio_busy <= 1'b1;
      mdio_count <= 200;
      mdio_starts <= mdio_starts + 1;
    end else if (mdio_count > 1) begin
      mdio_count <= mdio_count - 1;
    end else if (mdio_count == 1) begin
      mdio_count <= 0;
      mdio_busy <= 1'b0;
      mdio_read_data <= mdio_write ? 16'h0 : {1'b0, mdio_phy, mdio_register, 5'h15};
    end
  end

  // Device under test
  host_protocol #(.STREAM_WAIT(400)) dut (.*);

  tb_register_slave #(.SEED(11)) u_core_slave (
    .clk(core_clk), .rst(core_rst), .silent(1'b0),
    .reg_request(core_reg_request), .reg_write(core_reg_write), .reg_address(core_reg_address),
    .reg_write_data(core_reg_write_data), .reg_done(core_reg_done), .reg_read_data(core_reg_read_data),
    .reg_status(core_reg_status));

  tb_register_slave #(.SEED(23)) u_sram_slave (
    .clk(sram_clk), .rst(sram_rst), .silent(1'b0),
    .reg_request(sram_reg_request), .reg_write(sram_reg_write), .reg_address(sram_reg_address),
    .reg_write_data(sram_reg_write_data), .reg_done(sram_reg_done), .reg_read_data(sram_reg_read_data),
    .reg_status(sram_reg_status));

  tb_register_slave #(.SEED(37)) u_osc_slave (
    .clk(osc_clk), .rst(osc_rst), .silent(osc_silent),
    .reg_request(osc_reg_request), .reg_write(osc_reg_write), .reg_address(osc_reg_address),
    .reg_write_data(osc_reg_write_data), .reg_done(osc_reg_done), .reg_read_data(osc_reg_read_data),
    .reg_status(osc_reg_status));

  // No register request may reach a domain in reset
  int core_requests_in_reset = 0;
  int sram_requests_in_reset = 0;
  int osc_requests_in_reset = 0;

  always_ff @(posedge core_clk) if (core_rst && core_reg_request) core_requests_in_reset <= core_requests_in_reset + 1;
  always_ff @(posedge sram_clk) if (sram_rst && sram_reg_request) sram_requests_in_reset <= sram_requests_in_reset + 1;
  always_ff @(posedge osc_clk) if (osc_rst && osc_reg_request) osc_requests_in_reset <= osc_requests_in_reset + 1;

  // Response collection
  class packet_t;
    byte unsigned bytes[$];
    int unsigned  length;
    int unsigned  ip;
    int unsigned  port;
    longint unsigned mac;
    int unsigned  opcode, session, number_sent, epoch, open_number, status, flags, address, count, generation;

    function int unsigned word32(input int offset);
      return {bytes[offset], bytes[offset + 1], bytes[offset + 2], bytes[offset + 3]};
    endfunction

    function longint unsigned word64(input int offset);
      return {word32(offset), word32(offset + 4)};
    endfunction

    function void parse();
      opcode = bytes[1];
      session = {bytes[2], bytes[3]};
      number_sent = word32(4);
      epoch = word32(8);
      open_number = {bytes[12], bytes[13]};
      status = bytes[14];
      flags = bytes[15];
      address = word32(16);
      count = {bytes[20], bytes[21]};
      generation = {bytes[22], bytes[23]};
    endfunction
  endclass

  packet_t answers[$];
  packet_t stream_packets[$];
  packet_t building;
  int      framing_errors = 0;
  bit      response_stall = 1'b0;

  always @(negedge host_clk) response_ready <= !response_stall || (next_random() % 3 == 0);

  always @(posedge host_clk) begin
    if (response_valid && response_ready && !host_rst) begin
      if (building == null) begin
        building = new();
        building.length = response_length;
        building.ip = response_ip;
        building.port = response_port;
        building.mac = response_mac;
      end else if (building.length != response_length || building.ip != response_ip
                   || building.port != response_port || building.mac != response_mac) begin
        framing_errors++;
      end
      building.bytes.push_back(response_data);
      if (response_last) begin
        if (building.bytes.size() != building.length || building.length < 24) framing_errors++;
        else begin
          building.parse();
          if (building.opcode == 32'h80) stream_packets.push_back(building);
          else answers.push_back(building);
        end
        building = null;
      end
    end
    if (host_rst) building = null;
  end

  // PC side
  localparam int PC_IP = 32'hC0A8_0A63;
  localparam int PC_PORT = 40000;
  localparam longint PC_MAC = 48'h0200_0000_0063;

  int unsigned open_number_known = 0;

  task automatic send_bytes(input byte unsigned bytes[$], input int unsigned ip = PC_IP,
                            input int unsigned port = PC_PORT);
    @(negedge host_clk);
    request_length = 16'(bytes.size());
    request_ip = ip;
    request_port = 16'(port);
    request_mac = PC_MAC + 48'(ip & 32'hff);
    for (int i = 0; i < bytes.size(); i++) begin
      request_valid = 1'b1;
      request_data = bytes[i];
      request_last = i == bytes.size() - 1;
      do @(posedge host_clk); while (!request_ready && !host_rst);
      @(negedge host_clk);
      if (host_rst) break;
      if (next_random() % 8 == 0) begin
        request_valid = 1'b0;
        @(negedge host_clk);
      end
    end
    request_valid = 1'b0;
    request_last = 1'b0;
  endtask

  function automatic void build_request(ref byte unsigned bytes[$], input int opcode, input int session,
                                        input int unsigned number_sent, input int unsigned address,
                                        input int count, input int number, input int unsigned data[$] = {});
    bytes = {8'd1, 8'(opcode), 8'(session >> 8), 8'(session), 8'(number_sent >> 24), 8'(number_sent >> 16),
             8'(number_sent >> 8), 8'(number_sent), 8'(address >> 24), 8'(address >> 16), 8'(address >> 8),
             8'(address), 8'(count >> 8), 8'(count), 8'(number >> 8), 8'(number)};
    foreach (data[i]) begin
      bytes.push_back(8'(data[i] >> 24));
      bytes.push_back(8'(data[i] >> 16));
      bytes.push_back(8'(data[i] >> 8));
      bytes.push_back(8'(data[i]));
    end
  endfunction

  task automatic send(input int opcode, input int session, input int unsigned number_sent,
                      input int unsigned address, input int count, input int number,
                      input int unsigned data[$] = {}, input int unsigned ip = PC_IP);
    byte unsigned bytes[$];
    build_request(bytes, opcode, session, number_sent, address, count, number, data);
    send_bytes(bytes, ip);
  endtask

  task automatic wait_answer(output packet_t answer, input int timeout = 20000);
    int cycles = 0;
    answer = null;
    while (answers.size() == 0 && cycles < timeout) begin
      @(posedge host_clk);
      cycles++;
    end
    if (answers.size() != 0) answer = answers.pop_front();
  endtask

  // One request and its answer, checked for the echoed fields
  task automatic transact(output packet_t answer, input int opcode, input int session,
                          input int unsigned number_sent, input int unsigned address, input int count,
                          input int number, input int unsigned data[$] = {},
                          input int unsigned ip = PC_IP);
    send(opcode, session, number_sent, address, count, number, data, ip);
    wait_answer(answer);
    check(answer != null, $sformatf("answer to opcode %0d sequence %0d", opcode, number_sent));
    if (answer == null) begin
      answer = new();
      answer.status = 99;
      return;
    end
    check(answer.opcode == opcode && answer.session == session && answer.number_sent == number_sent,
          "echoed opcode, session and sequence");
    check(answer.ip == ip && answer.port == PC_PORT, "answer sent to the requester");
    open_number_known = answer.open_number;
  endtask

  task automatic expect_no_answer(input int cycles);
    repeat (cycles) @(posedge host_clk);
    check(answers.size() == 0, "no answer");
    answers.delete();
  endtask

  // Session helpers
  int unsigned pc_session = 16'h5A01;
  int unsigned pc_sequence = 0;

  task automatic open_session(input int unsigned session, input int unsigned number_sent = 0);
    packet_t answer;
    transact(answer, 1, session, number_sent, 0, 0, open_number_known);
    if (answer.status == 6) transact(answer, 1, session, number_sent, 0, 0, answer.open_number);
    check(answer.status == 0, "open accepted");
    pc_session = session;
    pc_sequence = number_sent + 1;
  endtask

  task automatic read_words(output packet_t answer, input int unsigned address, input int count);
    transact(answer, 2, pc_session, pc_sequence, address, count, 0);
    pc_sequence++;
  endtask

  task automatic write_words(output packet_t answer, input int unsigned address, input int unsigned data[$]);
    transact(answer, 3, pc_session, pc_sequence, address, data.size(), 0, data);
    pc_sequence++;
  endtask

  task automatic read_one(input int unsigned address, output int unsigned value, output int status);
    packet_t answer;
    read_words(answer, address, 1);
    status = answer.status;
    value = answer.status == 0 && answer.bytes.size() >= 28 ? answer.word32(24) : 32'hDEAD_BEEF;
  endtask

  task automatic write_one(input int unsigned address, input int unsigned value, output int status);
    packet_t answer;
    write_words(answer, address, {value});
    status = answer.status;
  endtask

  // Resets
  task automatic host_reset();
    @(posedge host_clk);
    host_rst = #1 1'b1;
    repeat (20) @(posedge host_clk);
    host_rst = #1 1'b0;
    repeat (4) @(posedge host_clk);
    answers.delete();
  endtask

  task automatic power_on();
    @(posedge host_clk);
    host_rst = #1 1'b1;
    host_power_on_rst = #1 1'b1;
    repeat (20) @(posedge host_clk);
    host_power_on_rst = #1 1'b0;
    host_rst = #1 1'b0;
    repeat (4) @(posedge host_clk);
    answers.delete();
    open_number_known = 0;
  endtask

  // Log ring contents
  int unsigned ring_records = 0;

  task automatic ring_append_record(input int words);
    logic [3:0] kind;
    kind = words == 5 ? 4'h6 : words == 2 ? 4'h7 : 4'h1;
    for (int i = 0; i < words; i++) begin
      ring[host_write_index[12:0] + 13'(i)] = i == 0 ? {kind, 28'(ring_records), host_write_index}
                                                      : {4'h0, 28'(i), host_write_index + i};
    end
    @(negedge host_clk);
    host_write_index = host_write_index + words;
    ring_records++;
  endtask

  task automatic ring_reset();
    @(negedge host_clk);
    ring_reset_now();
  endtask

  task automatic ring_reset_now();
    host_ring_active = 1'b0;
    repeat (30) @(negedge host_clk);
    host_write_index = 0;
    host_generation = host_generation + 1;
    repeat (10) @(negedge host_clk);
    host_ring_active = 1'b1;
    repeat (4) @(negedge host_clk);
  endtask

  // Stream checks
  int unsigned stream_expected_index = 0;
  int unsigned stream_expected_number = 0;

  task automatic check_stream_packets();
    while (stream_packets.size() != 0) begin
      packet_t packet = stream_packets.pop_front();
      int unsigned position = 0;
      bit whole = 1'b1;
      bit content = 1'b1;
      check(packet.count >= 1 && packet.count <= 181, "stream packet carries 1 to 181 words");
      check(packet.bytes.size() == 24 + 8 * packet.count, "stream packet length");
      check(packet.address == stream_expected_index, $sformatf("stream packet index %0d, expected %0d",
            packet.address, stream_expected_index));
      check(packet.number_sent == stream_expected_number, "stream packet number");
      check(packet.generation == host_generation && packet.session == pc_session,
            "stream packet generation and session");
      check(packet.ip == PC_IP && packet.port == PC_PORT, "stream packet to the last open");
      while (position < packet.count) begin
        longint unsigned word = packet.word64(24 + 8 * position);
        int length = word[63:60] == 4'h6 ? 5 : word[63:60] == 4'h7 ? 2 : 1;
        if (word[31:0] != packet.address + position) content = 1'b0;
        if (position + length > packet.count) whole = 1'b0;
        for (int i = 1; i < length && position + i < packet.count; i++)
          if (packet.word64(24 + 8 * (position + i)) != ring[13'(packet.address + position + i)]) content = 1'b0;
        position += length;
      end
      check(whole, "stream packet ends on a record boundary");
      check(content, "stream packet words match the ring");
      stream_expected_index = packet.address + packet.count;
      stream_expected_number++;
    end
  endtask

  // Scenarios
  packet_t answer;
  int unsigned value;
  int status;
  int unsigned executed_before;
  int arms_before;
  int unsigned epoch_first;

  initial begin
    if ($test$plusargs("spoil")) spoil = 1'b1;
    for (int i = 0; i < 8192; i++) ring[i] = '0;

    // Power-on
    repeat (10) @(posedge host_clk);
    fork
      begin repeat (3) @(posedge core_clk); core_rst = #1 1'b0; end
      begin repeat (3) @(posedge osc_clk); osc_rst = #1 1'b0; end
      begin repeat (3) @(posedge host_clk); host_power_on_rst = #1 1'b0; host_rst = #1 1'b0; end
    join
    // the sram domain stays in reset for now
    repeat (4) @(posedge host_clk);
    host_ring_active = 1'b1;
    readout_active = 1'b0;

    // power_on_requests: a request before any open gets SESSION with epoch 0 and open number 0
    scenario = "power_on_requests";
    transact(answer, 2, 16'h1111, 5, 32'h0, 1, 0);
    check(answer.status == 2 && answer.epoch == 0 && answer.open_number == 0, "SESSION, epoch 0, open 0");
    transact(answer, 1, 16'h1111, 0, 0, 0, 3);
    check(answer.status == 6 && answer.open_number == 0, "open with a wrong number REFUSED with number 0");
    transact(answer, 1, 16'h1111, 0, 0, 0, 0);
    check(answer.status == 0 && answer.epoch != 0 && answer.open_number == 1, "open accepted, epoch set");
    epoch_first = answer.epoch;
    check(answer.epoch >= 32'h2345_0000 && answer.epoch < 32'h2346_0000, "epoch from the timebase");
    pc_session = 16'h1111;
    pc_sequence = 1;

    // Host region registers
    scenario = "host_registers";
    read_one(32'h000, value, status);
    check(status == 0 && value == (spoil ? 32'h5043_4D02 : 32'h5043_4D01), "IDENTITY");
    read_one(32'h004, value, status);
    check(status == 0 && value == epoch_first, "EPOCH");
    read_one(32'h008, value, status);
    check(status == 0 && value == 0, "HOST_RESETS after power-on");
    read_one(32'h00C, value, status);
    check(status == 0 && value == 32'h0001_1111, "SESSION");
    read_one(32'h010, value, status);
    check(status == 0 && value == pc_sequence - 1, "SEQUENCE_NEXT");
    read_one(32'h014, value, status);
    check(status == 0 && value == host_write_index, "LOG_WRITE_INDEX");
    read_one(32'h018, value, status);
    check(status == 0 && value == 0, "LOG_RELEASE_INDEX");
    read_one(32'h01C, value, status);
    check(status == 0 && value == 0, "LOG_STREAM_INDEX");
    read_one(32'h020, value, status);
    check(status == 0 && value == host_generation, "LOG_GENERATION");
    read_one(32'h024, value, status);
    check(status == 0 && value == 1, "LOG_STREAM_ENABLE resets to 1");
    write_one(32'h024, 0, status);
    read_one(32'h024, value, status);
    check(status == 0 && value == 0, "LOG_STREAM_ENABLE written");
    write_one(32'h028, 32'h1234_5678, status);
    read_one(32'h028, value, status);
    check(status == 0 && value == 32'h1234_5678, "LOG_RELEASE_INDEX_NEW written");
    read_one(32'h02C, value, status);
    check(status == 0 && value == host_generation, "LOG_RELEASE reads the generation");
    write_one(32'h030, 32'h07FF_FFFF, status);
    read_one(32'h030, value, status);
    check(status == 0 && value == 32'h07FF_FFFF, "MDIO_COMMAND written");
    read_one(32'h034, value, status);
    check(status == 0 && value == 0, "MDIO_START after power-on");
    read_one(32'h038, value, status);
    check(status == 0 && value == 0, "MDIO_DATA after power-on");
    read_one(32'h040, value, status);
    check(status == 0 && value == 32'hC0A8_0A02, "IP_ADDRESS");
    read_one(32'h044, value, status);
    check(status == 0 && value == 32'h0000_0200, "MAC_HIGH");
    read_one(32'h048, value, status);
    check(status == 0 && value == 32'h0050_434D, "MAC_LOW");
    read_one(32'h04C, value, status);
    check(status == 0 && value == PC_IP, "PC_ADDRESS");
    read_one(32'h050, value, status);
    check(status == 0 && value == PC_PORT, "PC_PORT");
    read_one(32'h060, value, status);
    check(status == 0 && value == frames_received, "FRAMES_RECEIVED");
    read_one(32'h064, value, status);
    check(status == 0 && value == frames_dropped, "FRAMES_DROPPED");
    read_one(32'h068, value, status);
    check(status == 0 && value == pc_sequence - 1, "REQUESTS_EXECUTED counts the open and the requests");
    read_one(32'h06C, value, status);
    check(status == 0 && value == 0, "REQUESTS_REPLAYED");
    read_one(32'h070, value, status);
    check(status == 0 && value == 2, "REQUESTS_REJECTED counts the session error and the refused open");
    read_one(32'h03C, value, status);
    check(status == 4, "unmapped host offset gives ADDRESS");
    read_one(32'h0FFC, value, status);
    check(status == 4, "host offset 0xFFC gives ADDRESS");
    write_one(32'h000, 1, status);
    check(status == 4, "write to IDENTITY gives ADDRESS");
    write_one(32'h060, 1, status);
    check(status == 4, "write to FRAMES_RECEIVED gives ADDRESS");
    read_one(32'h002, value, status);
    check(status == 4, "unaligned address gives ADDRESS");
    read_one(32'h0005_0000, value, status);
    check(status == 4, "address outside every region gives ADDRESS");
    read_words(answer, 32'h000, 3);
    check(answer.status == 0 && answer.count == 3 && answer.bytes.size() == 36
          && answer.word32(24) == 32'h5043_4D01 && answer.word32(28) == epoch_first,
          "three-word READ of the host region");
    write_one(32'h030, 32'h0000_0000, status);

    // MDIO
    scenario = "mdio";
    write_one(32'h030, {5'h0, 1'b0, 5'd3, 5'd2, 16'h0}, status);
    write_one(32'h034, 2, status);
    check(status == 6, "MDIO_START with number + 2 refused");
    write_one(32'h034, 1, status);
    check(status == 0 && mdio_starts == 1, "MDIO_START with number + 1 starts");
    check(mdio_phy == 3 && mdio_register == 2 && !mdio_write, "MDIO transaction fields");
    read_one(32'h034, value, status);
    check(status == 0 && value == 32'h0001_0001, "MDIO_START reads number and busy");
    write_one(32'h034, 1, status);
    check(status == 0 && mdio_starts == 1, "repeated MDIO_START OK without a second start");
    repeat (300) @(posedge host_clk);
    read_one(32'h034, value, status);
    check(status == 0 && value == 32'h0000_0001, "MDIO busy clears");
    read_one(32'h038, value, status);
    check(status == 0 && value == {16'h0, 1'b0, 5'd3, 5'd2, 5'h15}, "MDIO_DATA holds the read");
    write_one(32'h030, {5'h0, 1'b1, 5'd4, 5'd5, 16'hBEEF}, status);
    write_one(32'h034, 2, status);
    check(status == 0 && mdio_starts == 2 && mdio_write && mdio_write_data == 16'hBEEF, "MDIO write starts");
    write_one(32'h034, 3, status);
    check(status == 6 && mdio_starts == 2, "MDIO_START while busy refused");

    // Bridged registers
    scenario = "bridges";
    write_words(answer, 32'h0001_8100, {32'h11, 32'h22, 32'h33, 32'h44});
    check(answer.status == 0 && answer.count == 4 && answer.bytes.size() == 24, "four-word WRITE to core");
    read_words(answer, 32'h0001_8100, 5);
    check(answer.status == 0 && answer.count == 5 && answer.bytes.size() == 44, "five-word READ from core");
    check(answer.word32(24) == 32'h11 && answer.word32(28) == 32'h22 && answer.word32(32) == 32'h33
          && answer.word32(36) == 32'h44 && answer.word32(40) == 32'hA000_0044,
          "READ returns the words written");
    read_words(answer, 32'h0001_0000, 256);
    check(answer.status == 0 && answer.count == 256 && answer.bytes.size() == 24 + 1024, "256-word READ");
    check(answer.word32(24 + 4 * 255) == 32'hA000_0000 + 255, "last word of a 256-word READ");
    write_words(answer, 32'h0001_8BF0, {32'h1, 32'h2, 32'h3, 32'h4});
    check(answer.status == 6 && answer.count == 3, "WRITE stops at the refusing register, count 3");
    read_words(answer, 32'h0001_8BF0, 3);
    check(answer.status == 0 && answer.word32(24) == 1 && answer.word32(32) == 3, "writes before the failure done");
    read_words(answer, 32'h0001_8BF8, 4);
    check(answer.status == 4 && answer.count == 0 && answer.bytes.size() == 24,
          "READ into an unmapped range fails without data");
    read_one(32'h0003_0010, value, status);
    check(status == 0 && value == 32'hA000_0004, "osc READ");
    write_one(32'h0003_0020, 32'h55, status);
    read_one(32'h0003_0020, value, status);
    check(status == 0 && value == 32'h55, "osc WRITE and READ back");
    read_one(32'h0004_0208, value, status);
    check(status == 0 && value == 32'hA000_0082, "receive region goes to the core slave");

    // BAD_REQUEST
    scenario = "bad_request";
    executed_before = pc_sequence;
    read_words(answer, 32'h0001_0FFC, 2);
    check(answer.status == 3, "READ crossing a direction region");
    read_words(answer, 32'h0000_FFFC, 2);
    check(answer.status == 3, "READ crossing from host into core");
    read_words(answer, 32'h0001_8000, 0);
    check(answer.status == 3, "READ count 0");
    read_words(answer, 32'h0001_8000, 257);
    check(answer.status == 3, "READ count 257");
    transact(answer, 4, pc_session, pc_sequence, 0, 182, host_generation);
    pc_sequence++;
    check(answer.status == 3, "LOG_READ count 182");
    transact(answer, 5, pc_session, pc_sequence, 0, 169, 0);
    pc_sequence++;
    check(answer.status == 3, "CAPTURE_READ count 169");
    transact(answer, 9, pc_session, pc_sequence, 0, 1, 0);
    pc_sequence++;
    check(answer.status == 3, "unknown opcode");
    begin
      byte unsigned bytes[$];
      build_request(bytes, 3, pc_session, pc_sequence, 32'h0001_8000, 2, 0, {32'h1});
      send_bytes(bytes);
      wait_answer(answer);
      check(answer != null && answer.status == 3, "WRITE with the wrong length");
      pc_sequence++;
      build_request(bytes, 2, pc_session, pc_sequence, 32'h0001_8000, 1, 0);
      bytes[0] = 2;
      send_bytes(bytes);
      wait_answer(answer);
      check(answer != null && answer.status == 3, "unknown version");
      bytes = {8'd1, 8'd2, 8'h11};
      send_bytes(bytes);
      wait_answer(answer);
      check(answer != null && answer.status == 3, "header cut short");
    end
    read_one(32'h010, value, status);
    check(status == 0 && value == pc_sequence - 1, "bad requests with a valid header use their number");

    // DOMAIN_RESET
    scenario = "domain_reset";
    read_one(32'h0002_0000, value, status);
    check(status == 5, "sram held in reset");
    write_one(32'h0002_0004, 1, status);
    check(status == 5, "sram WRITE held in reset");
    osc_silent = 1'b1;
    read_one(32'h0003_0000, value, status);
    check(status == 5, "osc without acknowledge after 256 host cycles");
    read_one(32'h0003_0000, value, status);
    check(status == 5, "osc still owing an answer");
    osc_silent = 1'b0;
    repeat (100) @(posedge host_clk);
    read_one(32'h0003_0010, value, status);
    check(status == 0 && value == 32'hA000_0004, "osc served again after its late answer");
    // core reset in the middle of a multi-word READ
    fork
      read_words(answer, 32'h0001_8000, 64);
      begin
        repeat (200) @(posedge core_clk);
        core_rst = #1 1'b1;
        repeat (80) @(posedge core_clk);
        core_rst = #1 1'b0;
      end
    join
    check(answer.status == 5 && answer.bytes.size() == 24, "core reset during a READ");
    // access in the first cycles after a reset ends
    @(posedge core_clk);
    core_rst = #1 1'b1;
    repeat (40) @(posedge core_clk);
    fork
      begin
        @(posedge core_clk);
        core_rst = #1 1'b0;
      end
      read_one(32'h0001_8100, value, status);
    join
    check(status == 5 || (status == 0 && value == 32'h11), "access at the end of a core reset");
    read_one(32'h0001_8100, value, status);
    check(status == 0 && value == 32'h11, "core served after its reset");
    @(posedge sram_clk);
    sram_rst = #1 1'b0;
    repeat (2) @(posedge host_clk);
    read_one(32'h0002_0008, value, status);
    check(status == 5 || (status == 0 && value == 32'hA000_0002), "access in the first host cycles after an sram reset");
    read_one(32'h0002_0008, value, status);
    check(status == 0 && value == 32'hA000_0002, "sram served after its reset");

    // resend_write: two writes in flight, the first answer lost, the first resent
    scenario = "resend_write";
    send(3, pc_session, pc_sequence, 32'h0001_8200, 1, 0, {32'h0000_0001});
    wait_answer(answer);
    check(answer != null && answer.status == 0, "first write executed");
    send(3, pc_session, pc_sequence + 1, 32'h0001_8200, 1, 0, {32'h0000_0002});
    send(3, pc_session, pc_sequence, 32'h0001_8200, 1, 0, {32'h0000_0001});
    wait_answer(answer);
    check(answer != null && answer.number_sent == pc_sequence + 1 && answer.flags == 0, "second write answered");
    wait_answer(answer);
    check(answer != null && answer.number_sent == pc_sequence && answer.status == 0 && answer.flags == 1,
          "resent write answered from the window with the replay flag");
    pc_sequence += 2;
    read_one(32'h0001_8200, value, status);
    check(status == 0 && value == 2, "register holds the second value");

    // answers_reordered: eight in flight, the first answer lost
    scenario = "answers_reordered";
    for (int i = 0; i < 8; i++) send(2, pc_session, pc_sequence + i, 32'h0001_8000 + 4 * i, 1, 0);
    for (int i = 0; i < 8; i++) begin
      wait_answer(answer);
      check(answer != null && answer.number_sent == pc_sequence + i && answer.status == 0, "window answers in order");
    end
    transact(answer, 2, pc_session, pc_sequence, 32'h0001_8000, 1, 0);
    check(answer.status == 0 && answer.flags == 1 && answer.word32(24) == 32'hA000_0000,
          "oldest of eight answered from the window");
    transact(answer, 2, pc_session, pc_sequence + 8, 32'h0001_8000, 1, 0);
    transact(answer, 2, pc_session, pc_sequence, 32'h0001_8000, 1, 0);
    check(answer.status == 1, "nine back is STALE");
    pc_sequence += 9;
    send(2, pc_session, pc_sequence + 1, 32'h0001_8000, 1, 0);
    expect_no_answer(400);
    read_one(32'h070, value, status);
    executed_before = value;
    read_one(32'h06C, value, status);
    check(status == 0 && value == 2, "REQUESTS_REPLAYED counts both replays");

    // Log read and release
    scenario = "log_read";
    for (int i = 0; i < 40; i++) ring_append_record(i % 7 == 3 ? 5 : i % 5 == 2 ? 2 : 1);
    transact(answer, 4, pc_session, pc_sequence, 2, 10, host_generation);
    pc_sequence++;
    check(answer.status == 0 && answer.count == 10 && answer.bytes.size() == 24 + 80, "LOG_READ of ten words");
    check(answer.word64(24) == ring[2] && answer.word64(24 + 72) == ring[11], "LOG_READ data");
    check(answer.generation == host_generation, "LOG_READ generation");
    transact(answer, 4, pc_session, pc_sequence, host_write_index - 3, 3, host_generation);
    pc_sequence++;
    check(answer.status == 0 && answer.word64(40) == ring[host_write_index - 1], "LOG_READ up to W");
    transact(answer, 4, pc_session, pc_sequence, host_write_index - 3, 4, host_generation);
    pc_sequence++;
    check(answer.status == 4 && answer.bytes.size() == 24, "LOG_READ past W gives ADDRESS");
    transact(answer, 4, pc_session, pc_sequence, 0, 1, host_generation + 1);
    pc_sequence++;
    check(answer.status == 4, "LOG_READ of another generation gives ADDRESS");
    write_one(32'h028, 20, status);
    write_one(32'h02C, host_generation + 1, status);
    check(status == 6, "LOG_RELEASE of another generation refused");
    write_one(32'h02C, host_generation, status);
    check(status == 0 && host_release_index == 20, "LOG_RELEASE moves R to X");
    write_one(32'h02C, host_generation, status);
    check(status == 0 && host_release_index == 20, "repeated LOG_RELEASE OK");
    transact(answer, 4, pc_session, pc_sequence, 19, 1, host_generation);
    pc_sequence++;
    check(answer.status == 4, "LOG_READ before R gives ADDRESS");
    transact(answer, 4, pc_session, pc_sequence, 20, 1, host_generation);
    pc_sequence++;
    check(answer.status == 0 && answer.word64(24) == ring[20], "LOG_READ at R");
    write_one(32'h028, 10, status);
    write_one(32'h02C, host_generation, status);
    check(status == 0 && host_release_index == 20, "release behind R OK without effect");
    write_one(32'h028, host_write_index + 1, status);
    write_one(32'h02C, host_generation, status);
    check(status == 6 && host_release_index == 20, "release past W refused");
    read_one(32'h01C, value, status);
    check(status == 0 && value == 20, "release passing S moves S to R");
    ring_reset();
    transact(answer, 4, pc_session, pc_sequence, 0, 1, host_generation - 1);
    pc_sequence++;
    check(answer.status == 4, "LOG_READ naming the old generation after a ring reset");
    read_one(32'h018, value, status);
    check(status == 0 && value == 0 && host_release_index == 0, "ring reset takes R to 0");
    @(negedge host_clk);
    host_ring_active = 1'b0;
    transact(answer, 4, pc_session, pc_sequence, 0, 1, host_generation);
    pc_sequence++;
    check(answer.status == 5, "LOG_READ while the ring is in reset");
    @(negedge host_clk);
    host_ring_active = 1'b1;

    // Ring resets met during the copy, at the first read and in the cycle after the last word
    // was stored, which is the latest cycle the answer still looks at
    for (int late = 0; late < 2; late++) begin
      for (int i = 0; i < 40; i++) ring_append_record(1);
      fork
        begin
          @(negedge host_clk iff host_read_enable);
          if (late == 1) @(negedge host_clk iff dut.copy_complete);
          ring_reset_now();
        end
        begin
          transact(answer, 4, pc_session, pc_sequence, 0, 40, host_generation);
          pc_sequence++;
        end
      join
      check(answer.status == 5 && answer.bytes.size() == 24,
            late == 0 ? "LOG_READ meeting a ring reset at its first read" : "LOG_READ meeting a ring reset as it ends");
    end

    // A ring reset in the cycle of the copy decision, with the generation at 0 while the ring is in
    // reset as the log ring gives it. The answer is OK and carries the generation it copied from.
    begin
      logic [15:0] copied_generation;

      copied_generation = host_generation;
      for (int i = 0; i < 40; i++) ring_append_record(1);
      fork
        begin
          @(negedge host_clk iff host_read_enable);
          @(negedge host_clk iff dut.copy_decide);
          host_ring_active = 1'b0;
          host_generation = 16'h0000;
          repeat (30) @(negedge host_clk);
          host_write_index = 0;
          host_generation = copied_generation + 1'b1;
          repeat (10) @(negedge host_clk);
          host_ring_active = 1'b1;
          repeat (4) @(negedge host_clk);
        end
        begin
          transact(answer, 4, pc_session, pc_sequence, 0, 40, copied_generation);
          pc_sequence++;
        end
      join
      check(answer.status == 0 && answer.generation == copied_generation && answer.bytes.size() == 24 + 8 * 40,
            $sformatf("LOG_READ meeting a ring reset after its copy decision: status %0d, generation %0d for %0d",
                      answer.status, answer.generation, copied_generation));
    end

    // Streaming
    scenario = "stream";
    stream_packets.delete();
    write_one(32'h024, 1, status);
    open_session(16'h2222, 100);
    stream_expected_index = 0;
    stream_expected_number = 0;
    // a five-word record straddles the end of the first full packet
    for (int i = 0; i < 177; i++) ring_append_record(1);
    ring_append_record(5);
    for (int i = 0; i < 150; i++) ring_append_record(i % 9 == 4 ? 5 : i % 4 == 1 ? 2 : 1);
    response_stall = 1'b1;
    repeat (12000) @(posedge host_clk);
    response_stall = 1'b0;
    check(stream_packets.size() >= 2, "full stream packets sent");
    // and a two-word record the end of the next one, the stream having caught up
    for (int i = 0; i < 180; i++) ring_append_record(1);
    ring_append_record(2);
    for (int i = 0; i < 7; i++) ring_append_record(1);
    repeat (4000) @(posedge host_clk);
    check_stream_packets();
    check(stream_expected_index == host_write_index, "stream caught up with W");
    write_one(32'h024, 0, status);
    for (int i = 0; i < 5; i++) ring_append_record(2);
    repeat (1000) @(posedge host_clk);
    check(stream_packets.size() == 0, "no stream packet while disabled");
    // the PC releases, the stream keeps its place, a new open restarts S at R
    write_one(32'h028, 100, status);
    write_one(32'h02C, host_generation, status);
    read_one(32'h01C, value, status);
    check(status == 0 && value == stream_expected_index, "release behind S leaves S");
    open_session(16'h2223, 0);
    write_one(32'h024, 1, status);
    stream_expected_index = 100;
    stream_expected_number = 0;
    repeat (10000) @(posedge host_clk);
    check_stream_packets();
    check(stream_expected_index == host_write_index, "stream restarted at R after the open");

    // Capture readout
    scenario = "capture_read";
    transact(answer, 5, pc_session, pc_sequence, 100, 10, 16'h0042);
    pc_sequence++;
    check(answer.status == 5 && answer.bytes.size() == 24, "CAPTURE_READ with the readout in reset");
    readout_active = 1'b1;
    transact(answer, 5, pc_session, pc_sequence, 21'h1FFFF0, 168, 16'h0042);
    pc_sequence++;
    check(answer.status == 0 && answer.count == 168 && answer.bytes.size() == 24 + 8 * 168 + 42,
          "CAPTURE_READ of 168 words");
    begin
      bit words_ok;
      bit statuses_ok;
      logic [65:0] expected;
      int status_byte;
      words_ok = 1'b1;
      statuses_ok = 1'b1;
      for (int j = 0; j < 168; j++) begin
        expected = readout_word(16'h0042, 21'h1FFFF0 + 21'(j));
        status_byte = answer.bytes[24 + 8 * 168 + j / 4];
        if (answer.word64(24 + 8 * j) != expected[63:0]) words_ok = 1'b0;
        if (2'((status_byte >> (2 * (j % 4)))) != expected[65:64]) statuses_ok = 1'b0;
      end
      check(words_ok, "capture words in order, wrapping at 2^21");
      check(statuses_ok, "capture statuses");
    end
    transact(answer, 5, pc_session, pc_sequence, 7, 5, 16'h0043);
    pc_sequence++;
    check(answer.status == 0 && answer.bytes.size() == 24 + 40 + 2 && answer.bytes[24 + 40 + 1] == 8'h03,
          "CAPTURE_READ of five words has two status bytes");
    transact(answer, 5, pc_session, pc_sequence, 32'h0020_0000, 1, 16'h0042);
    pc_sequence++;
    check(answer.status == 4, "CAPTURE_READ above 2^21 - 1 gives ADDRESS");
    check(readout_requests == 2, "readout requests issued");

    // host_reset_resend: ARM n executes, its answer is lost, a host reset, then the resend
    scenario = "host_reset_resend";
    arms_before = u_core_slave.arms;
    send(3, pc_session, pc_sequence, 32'h0001_8800, 1, 0, {32'(u_core_slave.arm_number + 1)});
    wait_answer(answer);
    check(u_core_slave.arms == arms_before + 1, "ARM executed once");
    host_reset();
    open_session(16'h3333, 0);
    transact(answer, 3, pc_session, pc_sequence, 32'h0001_8800, 1, 0, {32'(u_core_slave.arm_number)});
    pc_sequence++;
    check(answer.status == 0 && u_core_slave.arms == arms_before + 1, "resent ARM OK without a second arm");
    read_one(32'h008, value, status);
    check(status == 0 && value == 1, "HOST_RESETS counts the host reset");
    read_one(32'h004, value, status);
    check(status == 0 && value == epoch_first, "EPOCH survives a host reset");
    read_one(32'h030, value, status);
    check(status == 0 && value == {5'h0, 1'b1, 5'd4, 5'd5, 16'hBEEF}, "MDIO_COMMAND survives a host reset");
    read_one(32'h068, value, status);
    check(status == 0 && value == 5, "REQUESTS_EXECUTED cleared by the host reset");

    // session_error: requests in flight across a host reset
    scenario = "session_error";
    begin
      int unsigned open_before;
      open_before = open_number_known;
      send(2, pc_session, pc_sequence, 32'h0001_8000, 1, 0);
      host_reset();
      transact(answer, 2, pc_session, pc_sequence, 32'h0001_8000, 1, 0);
      check(answer.status == 2 && answer.open_number == open_before + 1, "SESSION with the new open number");
      open_session(16'h3334, 0);
      read_words(answer, 32'h0001_8000, 1);
      check(answer.status == 0, "reopened session completes");
    end

    // stale_open: an open held across a host reset is refused, its write not executed
    scenario = "stale_open";
    begin
      byte unsigned held_open[$];
      byte unsigned held_write[$];
      build_request(held_open, 1, 16'h4444, 0, 0, 0, open_number_known);
      send_bytes(held_open);
      wait_answer(answer);
      check(answer != null && answer.status == 0, "open accepted");
      send_bytes(held_open);
      wait_answer(answer);
      check(answer != null && answer.status == 0 && answer.flags == 1, "repeated open answered again");
      build_request(held_write, 3, 16'h4444, 1, 32'h0001_8300, 1, 0, {32'h77});
      send_bytes(held_write);
      wait_answer(answer);
      check(answer != null && answer.status == 0, "write executed");
      pc_session = 16'h4444;
      pc_sequence = 2;
      write_one(32'h0001_8300, 32'h78, status);
      host_reset();
      send_bytes(held_open);
      wait_answer(answer);
      check(answer != null && answer.status == 6, "held open refused after the host reset");
      send_bytes(held_write);
      wait_answer(answer);
      check(answer != null && answer.status == 2, "held write gets SESSION");
      open_session(16'h4445, 0);
      read_one(32'h0001_8300, value, status);
      check(status == 0 && value == 32'h78, "held write not executed");
    end

    // stale_open_restart: program A's held open and write after program B opened
    scenario = "stale_open_restart";
    begin
      byte unsigned held_open[$];
      byte unsigned held_write[$];
      build_request(held_open, 1, 16'h5555, 0, 0, 0, open_number_known);
      send_bytes(held_open);
      wait_answer(answer);
      check(answer != null && answer.status == 0, "A opens");
      open_number_known = answer.open_number;
      build_request(held_write, 3, 16'h5555, 1, 32'h0001_8304, 1, 0, {32'h99});
      send_bytes(held_write);
      wait_answer(answer);
      open_session(16'h6666, 0);
      write_one(32'h0001_8304, 32'h100, status);
      send_bytes(held_open);
      wait_answer(answer);
      check(answer != null && answer.status == 6, "A's held open refused");
      send_bytes(held_write);
      wait_answer(answer);
      check(answer != null && answer.status == 2, "A's held write gets SESSION");
      read_one(32'h0001_8304, value, status);
      check(status == 0 && value == 32'h100, "B's session stays open, A's write not executed");
    end

    // pc_restart: a new program reuses numbers 1 to 3
    scenario = "pc_restart";
    open_session(16'h7777, 0);
    for (int i = 0; i < 3; i++) write_one(32'h0001_8400 + 4 * i, 32'h10 + i, status);
    open_session(16'h7778, 0);
    for (int i = 0; i < 3; i++) begin
      write_words(answer, 32'h0001_8400 + 4 * i, {32'h20 + i});
      check(answer.status == 0 && answer.flags == 0, "new program's request executed, not replayed");
    end
    read_words(answer, 32'h0001_8400, 3);
    check(answer.word32(24) == 32'h20 && answer.word32(32) == 32'h22, "new program's writes took effect");

    // power_on_requests: a power-on with requests in flight
    scenario = "power_on_requests";
    send(2, pc_session, pc_sequence, 32'h0001_8000, 1, 0);
    power_on();
    transact(answer, 2, pc_session, pc_sequence, 32'h0001_8000, 1, 0);
    check(answer.status == 2 && answer.epoch == 0 && answer.open_number == 0, "SESSION with epoch 0 and open 0");
    transact(answer, 1, 16'h8888, 0, 0, 0, 0);
    check(answer.status == 0 && answer.epoch != 0 && answer.epoch != epoch_first, "reopen sets a new epoch");
    pc_session = 16'h8888;
    pc_sequence = 1;
    read_one(32'h024, value, status);
    check(status == 0 && value == 1, "LOG_STREAM_ENABLE back to 1 after power-on");
    read_one(32'h008, value, status);
    check(status == 0 && value == 0, "HOST_RESETS cleared by power-on");

    // Bus checks over the whole run
    scenario = "buses";
    check(u_core_slave.protocol_errors == 0, "core bus held address and data, one request at a time");
    check(u_sram_slave.protocol_errors == 0, "sram bus held address and data, one request at a time");
    check(u_osc_slave.protocol_errors == 0, "osc bus held address and data, one request at a time");
    check(core_requests_in_reset + sram_requests_in_reset + osc_requests_in_reset == 0, "no register request reached a domain in reset");
    check(framing_errors == 0, "every response had its length and destination held");

    $display("host_protocol: %0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #50ms;
    $display("FAIL timeout");
    $display("host_protocol: %0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
