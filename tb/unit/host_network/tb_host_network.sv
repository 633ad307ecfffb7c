`timescale 1ns / 1ps
// Unit testbench of host_network and mdio_master through the RGMII PHY model, with the receive delay
// search
module tb_host_network;

  typedef logic [7:0] frame_t [];

  localparam logic [47:0] OUR_MAC = 48'h02_00_00_50_43_4D;
  localparam logic [31:0] OUR_IP = 32'hC0_A8_0A_02;
  localparam logic [47:0] PC_MAC = 48'h00_1B_21_AA_BB_CC;
  localparam logic [31:0] PC_IP = 32'hC0_A8_0A_01;
  localparam logic [15:0] PC_PORT = 16'd49152;

  // Clocks and resets, the host clock 250 ppm slow against RXC
  logic host_clk = 1'b0;
  logic host_rst = 1'b1;
  logic rgmii_rx_rst = 1'b1;

  always #4.001 host_clk = !host_clk;

  // Oscillator for the receive delay search
  logic osc_clk = 1'b0;
  logic osc_power_on_rst = 1'b1;

  always #20 osc_clk = !osc_clk;

  initial begin
    repeat (4) @(posedge osc_clk);
    osc_power_on_rst <= 1'b0;
  end

  // Pins
  wire        rgmii_txc, rgmii_tx_ctl, rgmii_rxc, rgmii_rx_ctl;
  wire  [3:0] rgmii_txd, rgmii_rxd;
  wire        phy_mdc, phy_mdio;
  logic       mdio_out, mdio_drive;

  pullup (phy_mdio);
  assign phy_mdio = mdio_drive ? mdio_out : 1'bz;

  rgmii_phy_model u_phy (
    .rgmii_rxc, .rgmii_rx_ctl, .rgmii_rxd, .rgmii_txc, .rgmii_tx_ctl, .rgmii_txd,
    .check_enable(!host_rst), .phy_mdc, .phy_mdio
  );

  // Design
  logic        request_valid, request_ready, request_last;
  logic        ready_draw = 1'b0;
  bit          hold_last = 0;
  logic [7:0]  request_data;
  logic [15:0] request_length, request_port;
  logic [31:0] request_ip;
  logic [47:0] request_mac;
  logic        response_valid = 1'b0, response_ready, response_last = 1'b0;
  logic [7:0]  response_data = '0;
  logic [15:0] response_length = '0, response_port = '0;
  logic [31:0] response_ip = '0;
  logic [47:0] response_mac = '0;
  logic [31:0] frames_received, frames_dropped;
  logic        delay_command = 1'b0, delay_restart = 1'b0;
  logic [6:0]  delay_tap_written = '0;
  logic [31:0] delay_state, delay_run;

  host_network dut (
    .host_clk, .host_rst, .rgmii_rx_rst,
    .rgmii_txc, .rgmii_tx_ctl, .rgmii_txd, .rgmii_rxc, .rgmii_rx_ctl, .rgmii_rxd,
    .request_valid, .request_ready, .request_data, .request_last,
    .request_length, .request_ip, .request_port, .request_mac,
    .response_valid, .response_ready, .response_data, .response_last,
    .response_length, .response_ip, .response_port, .response_mac,
    .frames_received, .frames_dropped,
    .osc_clk, .osc_power_on_rst, .delay_command, .delay_restart, .delay_tap_written, .delay_state, .delay_run
  );

  logic        mdio_start = 1'b0, mdio_write = 1'b0, mdio_busy;
  logic [4:0]  mdio_phy = '0, mdio_register = '0;
  logic [15:0] mdio_write_data = '0, mdio_read_data;

  mdio_master u_mdio (
    .clk(host_clk), .rst(host_rst),
    .start(mdio_start), .write(mdio_write), .phy_address(mdio_phy), .register_address(mdio_register),
    .write_data(mdio_write_data), .busy(mdio_busy), .read_data(mdio_read_data),
    .phy_mdc, .mdio_out, .mdio_drive, .mdio_in(phy_mdio)
  );

  // Checks
  bit  spoil;
  `include "unit_checks.svh"

  // Requests taken from the design, with random stalls
  typedef struct {
    frame_t      payload;
    logic [15:0] length;
    logic [31:0] ip;
    logic [15:0] port;
    logic [47:0] mac;
  } request_t;

  request_t    requests [$];
  logic [7:0]  request_bytes [$];
  int          request_field_errors = 0;
  bit          fields_due = 0;
  int          stall_percent = 30;
  int          request_transfers_in_reset = 0;
  logic [15:0] held_length, held_port;
  logic [31:0] held_ip;
  logic [47:0] held_mac;

  // The protocol loads the fields a cycle after each take, so they must hold for that cycle too
  always @(posedge host_clk) begin
    if (fields_due && !host_rst
        && {held_length, held_ip, held_port, held_mac} !== {request_length, request_ip, request_port, request_mac})
      request_field_errors++;
    fields_due = request_valid && request_ready && !host_rst;
    if (request_valid && host_rst) request_transfers_in_reset++;
    if (request_valid && request_ready && !host_rst) begin
      if (request_bytes.size() == 0) begin
        held_length = request_length;
        held_ip = request_ip;
        held_port = request_port;
        held_mac = request_mac;
      end else if ({held_length, held_ip, held_port, held_mac} !== {request_length, request_ip, request_port, request_mac}) begin
        request_field_errors++;
      end
      request_bytes.push_back(request_data);
      if (request_last) begin
        request_t entry;
        entry.payload = new[request_bytes.size()];
        foreach (request_bytes[i]) entry.payload[i] = request_bytes[i];
        entry.length = held_length;
        entry.ip = held_ip;
        entry.port = held_port;
        entry.mac = held_mac;
        requests.push_back(entry);
        request_bytes.delete();
      end
    end
    if (host_rst) request_bytes.delete();
    ready_draw <= $urandom_range(99) >= stall_percent;
  end

  // With hold_last the last byte of a request waits at the port until the test lets it go
  assign request_ready = ready_draw && !(hold_last && request_valid && request_last);

  // Frame building
  function automatic logic [15:0] ones_sum(frame_t data, int first, int count);
    logic [31:0] sum = 0;
    for (int i = 0; i < count; i += 2) sum += {data[first + i], i + 1 < count ? data[first + i + 1] : 8'h00};
    while (sum[31:16] != 0) sum = sum[15:0] + sum[31:16];
    return sum[15:0];
  endfunction

  function automatic void put(ref frame_t data, input int position, input logic [63:0] value, input int width);
    for (int i = 0; i < width; i++) data[position + i] = value[8 * (width - 1 - i) +: 8];
  endfunction

  function automatic logic [63:0] get(frame_t data, int position, int width);
    logic [63:0] value = 0;
    for (int i = 0; i < width; i++) value = {value[55:0], data[position + i]};
    return value;
  endfunction

  // Ethernet and IPv4 header with a payload, options_words of zero options, checksum fixed last
  function automatic frame_t ip_frame(logic [47:0] destination_mac, logic [31:0] destination_ip,
                                      logic [7:0] protocol, frame_t body, int options_words = 0,
                                      logic [15:0] flags = 16'h4000, bit spoil_checksum = 0,
                                      logic [47:0] source_mac = PC_MAC, logic [31:0] source_ip = PC_IP);
    int header = 20 + 4 * options_words;
    int total = 14 + header + body.size();
    frame_t data = new[total < 60 ? 60 : total];
    foreach (data[i]) data[i] = 8'h00;
    put(data, 0, 64'(destination_mac), 6);
    put(data, 6, 64'(source_mac), 6);
    put(data, 12, 64'h0800, 2);
    data[14] = 8'(8'h40 | header / 4);
    put(data, 16, 64'(header + body.size()), 2);
    put(data, 18, 64'h1234, 2);
    put(data, 20, 64'(flags), 2);
    data[22] = 8'd64;
    data[23] = protocol;
    put(data, 26, 64'(source_ip), 4);
    put(data, 30, 64'(destination_ip), 4);
    put(data, 24, 64'(~ones_sum(data, 14, header) ^ (spoil_checksum ? 16'h0100 : 16'h0000)), 2);
    foreach (body[i]) data[14 + header + i] = body[i];
    return data;
  endfunction

  function automatic frame_t udp_frame(frame_t payload, logic [15:0] destination_port = 16'd5040,
                                       logic [47:0] destination_mac = OUR_MAC,
                                       logic [31:0] destination_ip = OUR_IP, int options_words = 0,
                                       logic [15:0] flags = 16'h4000, bit spoil_checksum = 0,
                                       logic [47:0] source_mac = PC_MAC, logic [31:0] source_ip = PC_IP,
                                       logic [15:0] source_port = PC_PORT);
    frame_t body = new[8 + payload.size()];
    put(body, 0, 64'(source_port), 2);
    put(body, 2, 64'(destination_port), 2);
    put(body, 4, 64'(8 + payload.size()), 2);
    put(body, 6, 64'h0000, 2);
    foreach (payload[i]) body[8 + i] = payload[i];
    return ip_frame(destination_mac, destination_ip, 8'd17, body, options_words, flags, spoil_checksum, source_mac,
                    source_ip);
  endfunction

  function automatic frame_t random_bytes(int count);
    frame_t data = new[count];
    foreach (data[i]) data[i] = 8'($urandom);
    return data;
  endfunction

  // Waiting
  task automatic wait_cycles(int cycles);
    repeat (cycles) @(posedge host_clk);
  endtask

  task automatic wait_requests(int count, int limit = 20000);
    for (int i = 0; i < limit && requests.size() < count; i++) @(posedge host_clk);
  endtask

  task automatic wait_sent(int count, int limit = 40000);
    for (int i = 0; i < limit && u_phy.sent_frames.size() < count; i++) @(posedge host_clk);
  endtask

  function automatic bit same_bytes(frame_t a, frame_t b, int a_first, int b_first, int count);
    if (a.size() < a_first + count || b.size() < b_first + count) return 0;
    for (int i = 0; i < count; i++) if (a[a_first + i] !== b[b_first + i]) return 0;
    return 1;
  endfunction

  // One request, compared with what was sent
  task automatic expect_request(string name, frame_t payload);
    wait_requests(1);
    check({name, " delivered"}, requests.size() == 1, $sformatf("%0d requests", requests.size()));
    if (requests.size() > 0) begin
      request_t got = requests.pop_front();
      check({name, " payload"}, got.payload.size() == payload.size() && same_bytes(got.payload, payload, 0, 0, payload.size()),
            $sformatf("%0d bytes against %0d", got.payload.size(), payload.size()));
      check({name, " length"}, got.length == 16'(payload.size()), $sformatf("%0d", got.length));
      check({name, " addresses"}, got.ip == PC_IP && got.port == PC_PORT && got.mac == PC_MAC,
            $sformatf("%h %h %h", got.ip, got.port, got.mac));
    end
  endtask

  // A sent IPv4 frame to the PC, header fields and checksum
  function automatic void check_ip_header(string name, frame_t data, logic [7:0] protocol, int ip_length);
    check({name, " addresses"}, get(data, 0, 6) == 64'(PC_MAC) && get(data, 6, 6) == 64'(OUR_MAC)
          && get(data, 12, 2) == 64'h0800 && get(data, 26, 4) == 64'(OUR_IP) && get(data, 30, 4) == 64'(PC_IP));
    check({name, " IPv4 header"}, data[14] == 8'h45 && get(data, 16, 2) == 64'(ip_length)
          && get(data, 20, 2) == 64'h4000 && data[22] == 8'd64 && data[23] == protocol,
          $sformatf("%h length %0d flags %h ttl %0d", data[14], get(data, 16, 2), get(data, 20, 2), data[22]));
    check({name, " IPv4 checksum"}, ones_sum(data, 14, 20) == 16'hFFFF);
  endfunction

  bit response_abort = 0;

  // Inputs change at the falling edge, away from the edge that samples them. Ready depends on flops
  // only, so ready seen at a falling edge means the transfer happens at the next rising edge.
  task automatic send_response(frame_t payload, int gap_percent = 0);
    @(negedge host_clk);
    response_length = 16'(payload.size());
    response_ip = PC_IP;
    response_port = PC_PORT;
    response_mac = PC_MAC;
    foreach (payload[i]) begin
      while ($urandom_range(99) < gap_percent) begin
        response_valid = 1'b0;
        @(negedge host_clk);
      end
      response_valid = 1'b1;
      response_data = payload[i];
      response_last = i == payload.size() - 1;
      while (!response_ready && !response_abort) @(negedge host_clk);
      if (response_abort) break;
      @(negedge host_clk);
    end
    response_valid = 1'b0;
    response_last = 1'b0;
  endtask

  // Reset release on the clock edge, as the osc-domain controller does it
  task automatic release_host();
    @(posedge host_clk);
    host_rst <= 1'b0;
  endtask

  task automatic release_rx();
    @(posedge rgmii_rxc);
    rgmii_rx_rst <= 1'b0;
  endtask

  int dropped_before, received_before;
  int framing_before = 0;

  task automatic mark_counts();
    wait_cycles(20);
    dropped_before = frames_dropped;
    received_before = frames_received;
  endtask

  task automatic expect_counts(string name, int received, int dropped);
    wait_cycles(200);
    check({name, " counted"}, frames_received - received_before == received && frames_dropped - dropped_before == dropped,
          $sformatf("received +%0d, dropped +%0d", frames_received - received_before, frames_dropped - dropped_before));
  endtask

  // The shortest spacing the MAC takes: one idle byte, one preamble byte and the SFD
  task automatic test_close_frames();
    frame_t first = random_bytes(100);
    frame_t second = random_bytes(20);
    u_phy.rx_gap_bytes = 1;
    u_phy.rx_preamble_bytes = 1;
    u_phy.send_frame(udp_frame(first));
    u_phy.send_frame(udp_frame(second));
    u_phy.rx_gap_bytes = 12;
    u_phy.rx_preamble_bytes = 7;
    wait_requests(2);
    check("two close frames delivered", requests.size() == 2 && requests[0].payload.size() == 100
          && same_bytes(requests[0].payload, first, 0, 0, 100) && requests[1].payload.size() == 20
          && same_bytes(requests[1].payload, second, 0, 0, 20), $sformatf("%0d requests", requests.size()));
    requests.delete();
  endtask

  // The last byte of a request stalls at the port while the next request frame comes in. The
  // parser holds that frame until the byte has gone, so the fields at the port stay those of the
  // first request through the take and the cycle after it. The first request grows by a byte in
  // each round, which moves its last byte across the arrival of the second frame, and the stall
  // ends at a different delay in each round.
  task automatic test_last_byte_stall();
    localparam int ROUNDS = 96;
    int wrong = 0;
    int waiting_before = 0;
    int arriving_during = 0;
    int field_errors_before = request_field_errors;
    requests.delete();
    for (int round = 0; round < ROUNDS; round++) begin
      request_t sent [2];
      int received_at_hold;
      int hold_cycles = (round * 37) % 131;
      foreach (sent[k]) begin
        sent[k].payload = random_bytes(k == 0 ? 1 + round : (round % 5 == 0 ? 1 : 1 + $urandom_range(120)));
        sent[k].length = 16'(sent[k].payload.size());
        sent[k].mac = PC_MAC + 48'(2 * round + k);
        sent[k].ip = PC_IP + 32'(256 * round + 16 * k);
        sent[k].port = PC_PORT + 16'(2 * round + k);
      end
      stall_percent = 20 * (round % 3);
      hold_last = 1;
      received_before = frames_received;
      fork
        foreach (sent[k])
          u_phy.send_frame(udp_frame(sent[k].payload, 16'd5040, OUR_MAC, OUR_IP, 0, 16'h4000, 0, sent[k].mac, sent[k].ip,
                                     sent[k].port));
        begin
          for (int i = 0; i < 20000 && !(request_valid && request_last); i++) @(posedge host_clk);
          received_at_hold = frames_received - received_before;
          wait_cycles(hold_cycles);
          if (received_at_hold == 2) waiting_before++;
          else if (frames_received - received_before == 2) arriving_during++;
          hold_last = 0;
        end
      join
      wait_requests(2);
      foreach (sent[k]) begin
        if (requests.size() <= k) wrong++;
        else if (requests[k].payload.size() != sent[k].payload.size()
                 || !same_bytes(requests[k].payload, sent[k].payload, 0, 0, sent[k].payload.size())
                 || {requests[k].length, requests[k].ip, requests[k].port, requests[k].mac}
                    !== {sent[k].length, sent[k].ip, sent[k].port, sent[k].mac}) begin
          wrong++;
          if (wrong < 5)
            $display("round %0d request %0d: %0d bytes, length %0d, %h %h %h against %0d bytes from %h %h %h", round, k,
                     requests[k].payload.size(), requests[k].length, requests[k].ip, requests[k].port, requests[k].mac,
                     sent[k].payload.size(), sent[k].ip, sent[k].port, sent[k].mac);
        end
      end
      if (requests.size() != 2) wrong++;
      requests.delete();
    end
    stall_percent = 30;
    check("last byte stalled: both requests whole, in order, with their fields", wrong == 0,
          $sformatf("%0d of %0d wrong", wrong, 2 * ROUNDS));
    check("last byte stalled: fields held through each take and the cycle after",
          request_field_errors == field_errors_before,
          $sformatf("%0d changes", request_field_errors - field_errors_before));
    $display("last byte stalled: %0d rounds with the next frame waiting before the stall, %0d with it arriving during it",
             waiting_before, arriving_during);
    check("last byte stalled: next frame in the FIFO before the stall and arriving during it",
          waiting_before > 0 && arriving_during > 0,
          $sformatf("%0d rounds with it waiting, %0d with it arriving", waiting_before, arriving_during));
  endtask

  // Receive delay search
  localparam int MODE_HOLD = 1;
  localparam int MODE_SEARCH = 2;

  function automatic int search_tap();
    return int'(delay_state[6:0]);
  endfunction

  function automatic int search_mode();
    return int'(delay_state[9:8]);
  endfunction

  function automatic int searches();
    return int'(delay_state[23:16]);
  endfunction

  task automatic delay_write(input bit restart, input int tap);
    @(posedge osc_clk);
    delay_command <= 1'b1;
    delay_restart <= restart;
    delay_tap_written <= 7'(tap);
    @(posedge osc_clk);
    delay_command <= 1'b0;
  endtask

  // Short frames every 2 us until the search holds still, or the time runs out
  task automatic feed_until_settled(input int limit_us, input int count);
    for (int i = 0; i < limit_us / 2; i++) begin
      u_phy.send_frame(random_bytes(60));
      #1500;
      if (search_mode() == MODE_HOLD && !delay_state[10] && searches() == count) break;
    end
  endtask

  task automatic expect_held(string name, int tap, int count);
    check({name, ": tap held"}, search_mode() == MODE_HOLD && search_tap() == tap && searches() == count && !delay_state[10],
          $sformatf("mode %0d, tap %0d, %0d searches, state %08h", search_mode(), search_tap(), searches(), delay_state));
  endtask

  // In the model the DELAYF taps add to the skew, and RXD is sampled right while their sum stays
  // below 2 ns (79 taps at no skew). At 1.1 ns of skew taps 0 to 35 work and the probes at 0 to 32
  // are good, so the search must settle at 16.
  task automatic test_delay_search();
    frame_t payload;
    expect_held("clean line after every frame test", 60, 0);

    // Silence with the default tap, then a skew that breaks it
    #200us;
    expect_held("silence", 60, 0);
    u_phy.rx_skew_ns = 1.1;
    requests.delete();
    feed_until_settled(4000, 1);
    expect_held("search after the skew", 16, 1);
    check("good run 0 to 32", delay_run == {1'b1, 8'd0, 7'd32, 9'd0, 7'd0}, $sformatf("%08h", delay_run));
    requests.delete();
    payload = random_bytes(100);
    u_phy.send_frame(udp_frame(payload));
    expect_request("request after the search", payload);

    // Good frames and silence keep the tap
    for (int i = 0; i < 50; i++) u_phy.send_frame(random_bytes(60));
    #300us;
    expect_held("good frames and silence", 16, 1);

    // A forced tap, and a forced tap in the middle of a restarted search
    delay_write(1'b0, 24);
    #100us;
    expect_held("forced tap 24", 24, 1);
    delay_write(1'b1, 0);
    #20us;
    check("restart begins a search", search_mode() == MODE_SEARCH && searches() == 2,
          $sformatf("mode %0d, %0d searches", search_mode(), searches()));
    delay_write(1'b0, 8);
    #200us;
    expect_held("forced tap during a search", 8, 2);
    requests.delete();
    payload = random_bytes(30);
    u_phy.send_frame(udp_frame(payload));
    expect_request("request at the forced tap", payload);
    u_phy.rx_skew_ns = 0.0;
  endtask

  // Tests
  initial begin
    frame_t payload, data, reply;
    spoil = $test$plusargs("spoil");
    u_phy.keep_frames = 1'b1;

    repeat (20) @(posedge rgmii_rxc);
    release_rx();
    release_host();
    wait_cycles(20);
    check("idle after reset", frames_received == 0 && frames_dropped == 0 && !request_valid && !mdio_busy);

    // A request
    mark_counts();
    payload = random_bytes(40);
    data = udp_frame(payload);
    if (spoil) data[50] ^= 8'h01;
    u_phy.send_frame(data);
    expect_request("udp request", payload);
    expect_counts("udp request", 1, 0);

    // A long one with its padding-free length, and a short one inside a padded frame
    payload = random_bytes(1472);
    u_phy.send_frame(udp_frame(payload));
    expect_request("udp request 1472 bytes", payload);
    payload = random_bytes(3);
    u_phy.send_frame(udp_frame(payload));
    expect_request("udp request 3 bytes", payload);

    test_close_frames();
    test_last_byte_stall();

    // Every kind of bad frame is dropped and counted
    mark_counts();
    payload = random_bytes(30);
    u_phy.send_frame(udp_frame(payload), 1'b1, 32'h0000_0100);
    u_phy.send_frame(random_bytes(50));
    u_phy.send_frame(random_bytes(59));
    u_phy.send_frame(udp_frame(random_bytes(1480)));
    u_phy.send_frame(udp_frame(random_bytes(1473)));
    u_phy.send_frame(udp_frame(payload, 16'd5040, OUR_MAC, OUR_IP, 0, 16'h4000, 1'b1));
    u_phy.send_frame(udp_frame(payload, 16'd5040, OUR_MAC, OUR_IP, 1));
    u_phy.send_frame(udp_frame(payload, 16'd5040, 48'h02_00_00_50_43_4E));
    u_phy.send_frame(udp_frame(payload, 16'd5040, OUR_MAC, 32'hC0_A8_0A_03));
    u_phy.send_frame(udp_frame(payload, 16'd5041));
    u_phy.send_frame(udp_frame(payload, 16'd5040, OUR_MAC, OUR_IP, 0, 16'h2000));
    u_phy.send_frame(udp_frame(payload), 1'b1, 32'h0, 20);
    wait_cycles(200);
    check("bad frames give no request", requests.size() == 0, $sformatf("%0d requests", requests.size()));
    expect_counts("bad frames", 12, 12);

    // ARP request answered
    mark_counts();
    data = new[60];
    foreach (data[i]) data[i] = 8'h00;
    put(data, 0, 64'hFFFF_FFFF_FFFF, 6);
    put(data, 6, 64'(PC_MAC), 6);
    put(data, 12, 64'h0806_0001_0800_0604, 8);
    put(data, 20, 64'h0001, 2);
    put(data, 22, 64'(PC_MAC), 6);
    put(data, 28, 64'(PC_IP), 4);
    put(data, 38, 64'(OUR_IP), 4);
    u_phy.send_frame(data);
    wait_sent(1);
    check("arp reply sent", u_phy.sent_frames.size() == 1);
    if (u_phy.sent_frames.size() > 0) begin
      reply = u_phy.sent_frames.pop_front();
      check("arp reply", reply.size() == 64 && get(reply, 0, 6) == 64'(PC_MAC) && get(reply, 6, 6) == 64'(OUR_MAC)
            && get(reply, 12, 8) == 64'h0806_0001_0800_0604 && get(reply, 20, 2) == 64'h0002
            && get(reply, 22, 6) == 64'(OUR_MAC) && get(reply, 28, 4) == 64'(OUR_IP)
            && get(reply, 32, 6) == 64'(PC_MAC) && get(reply, 38, 4) == 64'(PC_IP),
            $sformatf("%0d bytes", reply.size()));
    end
    put(data, 38, 64'(OUR_IP + 1), 4);
    u_phy.send_frame(data);
    expect_counts("arp", 2, 1);
    check("arp for another address unanswered", u_phy.sent_frames.size() == 0);

    // ICMP echo answered with the same data
    begin
      automatic frame_t body = random_bytes(8 + 56);
      logic [15:0] sum;
      body[0] = 8'd8;
      body[1] = 8'd0;
      put(body, 2, 64'h0000, 2);
      put(body, 2, 64'(~ones_sum(body, 0, body.size())), 2);
      u_phy.send_frame(ip_frame(OUR_MAC, OUR_IP, 8'd1, body));
      wait_sent(1);
      check("echo reply sent", u_phy.sent_frames.size() == 1);
      if (u_phy.sent_frames.size() > 0) begin
        reply = u_phy.sent_frames.pop_front();
        check_ip_header("echo reply", reply, 8'd1, 20 + body.size());
        check("echo reply type", reply[34] == 8'd0 && reply[35] == 8'd0);
        sum = ones_sum(reply, 34, body.size());
        check("echo reply checksum", sum == 16'hFFFF, $sformatf("%h", sum));
        check("echo reply data", same_bytes(reply, body, 38, 4, body.size() - 4));
      end
    end

    // Responses back to back at line rate
    begin
      frame_t responses [8];
      automatic int gaps_ok = 1;
      u_phy.last_gap = -1;
      foreach (responses[i]) responses[i] = random_bytes(i == 0 ? 10 : 500);
      fork
        foreach (responses[i]) send_response(responses[i]);
        for (int i = 0; i < 8; i++) begin
          wait_sent(1);
          check($sformatf("response %0d sent", i), u_phy.sent_frames.size() > 0);
          if (u_phy.sent_frames.size() > 0) begin
            automatic frame_t sent = u_phy.sent_frames.pop_front();
            if (i > 1 && u_phy.last_gap != 12) gaps_ok = 0;
            check_ip_header($sformatf("response %0d", i), sent, 8'd17, 28 + responses[i].size());
            check($sformatf("response %0d udp", i), get(sent, 34, 2) == 64'd5040 && get(sent, 36, 2) == 64'(PC_PORT)
                  && get(sent, 38, 2) == 64'(8 + responses[i].size()) && get(sent, 40, 2) == 64'h0);
            check($sformatf("response %0d payload", i), same_bytes(sent, responses[i], 42, 0, responses[i].size()),
                  $sformatf("size %0d, sent %h %h %h %h expected %h %h %h %h", sent.size(), sent[42], sent[43], sent[44], sent[45],
                            responses[i][0], responses[i][1], responses[i][2], responses[i][3]));
            check($sformatf("response %0d padded", i), sent.size() == (responses[i].size() < 18 ? 64 : 46 + responses[i].size()),
                  $sformatf("%0d bytes", sent.size()));
          end
        end
      join
      check("responses at line rate, 12-byte gaps", gaps_ok == 1 && u_phy.gap_errors == 0,
            $sformatf("last gap %0d", u_phy.last_gap));
    end

    // Responses and echo requests together share the transmitter
    begin
      automatic int replies = 0, responses = 0;
      automatic frame_t body = random_bytes(8 + 200);
      body[0] = 8'd8;
      body[1] = 8'd0;
      put(body, 2, 64'h0000, 2);
      put(body, 2, 64'(~ones_sum(body, 0, body.size())), 2);
      fork
        repeat (6) u_phy.send_frame(ip_frame(OUR_MAC, OUR_IP, 8'd1, body));
        repeat (6) send_response(random_bytes(300), 20);
      join
      wait_sent(12);
      while (u_phy.sent_frames.size() > 0) begin
        automatic frame_t sent = u_phy.sent_frames.pop_front();
        if (sent[23] == 8'd1) replies++;
        else responses++;
      end
      check("echo and responses both sent", replies == 6 && responses == 6, $sformatf("%0d replies, %0d responses", replies, responses));
    end

    // Full receive FIFO: frames that do not fit are dropped and counted, the rest arrive intact
    begin
      frame_t payloads [6];
      automatic int intact = 0, delivered;
      mark_counts();
      stall_percent = 100;
      foreach (payloads[i]) begin
        payloads[i] = random_bytes(1400);
        u_phy.send_frame(udp_frame(payloads[i]));
      end
      wait_cycles(100);
      stall_percent = 30;
      wait_requests(6, 30000);
      delivered = requests.size();
      while (requests.size() > 0) begin
        automatic request_t got = requests.pop_front();
        foreach (payloads[i]) if (got.payload.size() == 1400 && same_bytes(got.payload, payloads[i], 0, 0, 1400)) intact++;
      end
      check("full fifo keeps whole frames", delivered >= 2 && delivered < 6 && intact == delivered,
            $sformatf("%0d delivered, %0d intact", delivered, intact));
      expect_counts("full fifo", 6, 6 - delivered);
    end

    // Host reset in mid-frame, then a frame in the first cycle after it
    begin
      automatic frame_t first_payload = random_bytes(600);
      payload = random_bytes(64);
      fork
        u_phy.send_frame(udp_frame(first_payload));
        begin
          wait_cycles(300);
          host_rst <= 1'b1;
        end
      join
      requests.delete();
      release_host();
      u_phy.send_frame(udp_frame(payload));
      wait_cycles(100);
      check("host reset clears counters", frames_received == 1 && frames_dropped == 0,
            $sformatf("%0d received, %0d dropped", frames_received, frames_dropped));
      expect_request("frame right after host reset", payload);
    end

    // Host reset while a request is handed out and a response is sent
    begin
      automatic frame_t long_payload = random_bytes(1200);
      framing_before = u_phy.framing_errors;
      stall_percent = 80;
      u_phy.send_frame(udp_frame(long_payload));
      fork
        send_response(random_bytes(1000));
      join_none
      // The reset rises at a falling edge, because Verilator can run the checker above after this
      // process at the same rising edge, and it would then see the new reset with the old valid
      while (request_bytes.size() <= 100) @(posedge host_clk);
      @(negedge host_clk);
      host_rst <= 1'b1;
      response_abort = 1'b1;
      wait_cycles(20);
      response_abort = 1'b0;
      check("no transfer in host reset", request_transfers_in_reset == 0 && !response_ready, $sformatf("%0d %b", request_transfers_in_reset, response_ready));
      check("at most the frame in flight cut by host reset", u_phy.framing_errors - framing_before <= 1,
            $sformatf("%0d cut", u_phy.framing_errors - framing_before));
      framing_before = u_phy.framing_errors;
      release_host();
      stall_percent = 30;
      requests.delete();
      wait_cycles(100);
      u_phy.sent_frames.delete();
      payload = random_bytes(100);
      fork
        send_response(payload);
        wait_sent(1);
      join
      check("response after host reset", u_phy.sent_frames.size() == 1 && u_phy.sent_frames[0].size() == 146
            && same_bytes(u_phy.sent_frames[0], payload, 42, 0, 100));
      u_phy.sent_frames.delete();
      payload = random_bytes(80);
      u_phy.send_frame(udp_frame(payload));
      expect_request("request after host reset", payload);
    end

    // RGMII receive reset in mid-frame, then a frame in the first cycle after it
    begin
      automatic frame_t first_payload = random_bytes(600);
      mark_counts();
      payload = random_bytes(64);
      fork
        u_phy.send_frame(udp_frame(first_payload));
        begin
          repeat (300) @(posedge rgmii_rxc);
          rgmii_rx_rst <= 1'b1;
        end
      join
      release_rx();
      u_phy.send_frame(udp_frame(payload));
      expect_request("frame right after rgmii_rx reset", payload);
      check("rgmii_rx reset keeps host counters", frames_received >= received_before);
    end

    // RGMII receive reset while a request is handed out: that packet is finished, later ones arrive
    begin
      automatic frame_t long_payload = random_bytes(1200);
      stall_percent = 90;
      u_phy.send_frame(udp_frame(long_payload));
      while (request_bytes.size() <= 50) @(posedge host_clk);
      @(posedge rgmii_rxc);
      rgmii_rx_rst <= 1'b1;
      repeat (40) @(posedge rgmii_rxc);
      release_rx();
      stall_percent = 30;
      wait_requests(1);
      check("packet in hand finished across rgmii_rx reset", requests.size() == 1
            && same_bytes(requests[0].payload, long_payload, 0, 0, 1200));
      requests.delete();
      payload = random_bytes(200);
      u_phy.send_frame(udp_frame(payload));
      expect_request("request after rgmii_rx reset", payload);
    end

    // MDIO write and read against the PHY's registers
    begin
      mdio_phy <= 5'd1;
      mdio_register <= 5'd4;
      mdio_write <= 1'b1;
      mdio_write_data <= 16'hA5C3;
      mdio_start <= 1'b1;
      @(posedge host_clk);
      mdio_start <= 1'b0;
      @(posedge host_clk);
      while (mdio_busy) @(posedge host_clk);
      check("mdio write", u_phy.registers[4] == 16'hA5C3 && u_phy.mdio_writes == 1, $sformatf("%h", u_phy.registers[4]));
      for (int i = 2; i <= 4; i += 2) begin
        mdio_register <= 5'(i);
        mdio_write <= 1'b0;
        mdio_start <= 1'b1;
        @(posedge host_clk);
        mdio_start <= 1'b0;
        @(posedge host_clk);
        while (mdio_busy) @(posedge host_clk);
        check($sformatf("mdio read register %0d", i), mdio_read_data == u_phy.registers[i],
              $sformatf("%h against %h", mdio_read_data, u_phy.registers[i]));
      end
      check("mdio clock at most 2.5 MHz", u_phy.mdc_shortest >= 400.0 && u_phy.mdio_errors == 0 && u_phy.mdio_reads == 2,
            $sformatf("%0.1f ns", u_phy.mdc_shortest));
    end

    test_delay_search();

    // Whole run
    check("held request fields", request_field_errors == 0, $sformatf("%0d changes", request_field_errors));
    check("sent frames well formed", u_phy.fcs_errors == 0 && u_phy.framing_errors == framing_before && u_phy.unknown_samples == 0
          && u_phy.gap_errors == 0,
          $sformatf("%0d fcs, %0d framing, %0d unknown, %0d gap", u_phy.fcs_errors, u_phy.framing_errors,
                    u_phy.unknown_samples, u_phy.gap_errors));
    $display("host_network: %0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #40ms;
    $display("FAIL time-out");
    $display("host_network: %0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
