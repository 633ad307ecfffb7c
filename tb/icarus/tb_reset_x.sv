`timescale 1ns / 1ps
// Four-state power-on run of monitor_top: no control pin unknown once its domain is out of reset
module tb_reset_x;

  parameter int STABLE_TIME = 5000;

  localparam real OSC_HALF_NS = 20.0;
  localparam real RXC_HALF_NS = 4.0;
  localparam real UI_NS = 1000.0 / 468.75;
  localparam real SAMPLE_DELAY_NS = 0.5;
  localparam int  DIRECTIONS = 4;
  localparam int  REPORT_LIMIT = 10;

  // Pins
  logic [3:0]  rx_clock_p = '0;
  logic [31:0] rx_data_p = '0;
  wire  [1:0]  sram_clock;
  wire  [20:0] sram_address;
  wire  [71:0] sram_dq;
  wire         sram_ce_n, sram_we_n, sram_adv_ld, sram_oe_n, sram_zz;
  wire         rgmii_txc, rgmii_tx_ctl;
  wire  [3:0]  rgmii_txd;
  logic        rgmii_rxc = 1'b0;
  logic        rgmii_rx_ctl = 1'b0;
  logic [3:0]  rgmii_rxd = '0;
  wire         phy_mdc, phy_reset_n;
  wire         phy_mdio;
  logic        phy_interrupt_n = 1'b1;
  logic        osc_in = 1'b0;
  wire         fe_spi_sck, fe_spi_mosi;
  logic        fe_spi_miso = 1'b0;
  wire  [3:0]  fe_spi_cs_n, fe_reset_n;
  logic [3:0]  fe_alarm = '0;
  logic        trigger_in = 1'b0;
  wire         trigger_out;
  wire  [3:0]  led;

  monitor_top #(.STABLE_TIME(STABLE_TIME)) dut (
    .rx_clock_p, .rx_data_p,
    .sram_clock, .sram_address, .sram_dq, .sram_ce_n, .sram_we_n, .sram_adv_ld, .sram_oe_n, .sram_zz,
    .rgmii_txc, .rgmii_tx_ctl, .rgmii_txd, .rgmii_rxc, .rgmii_rx_ctl, .rgmii_rxd,
    .phy_mdc, .phy_mdio, .phy_reset_n, .phy_interrupt_n,
    .osc_in, .fe_spi_sck, .fe_spi_mosi, .fe_spi_miso, .fe_spi_cs_n, .fe_reset_n, .fe_alarm,
    .trigger_in, .trigger_out, .led
  );

  // Settings
  real run_us;
  int  seed;
  int  random_lanes;
  real trigger_width_ns;
  bit  spoil_fcs;

  initial begin
    if (!$value$plusargs("run_us=%f", run_us)) run_us = 400.0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("random_lanes=%h", random_lanes)) random_lanes = 'ha;
    if (!$value$plusargs("trigger_width_ns=%f", trigger_width_ns)) trigger_width_ns = 23_000.0;
    spoil_fcs = $test$plusargs("spoil_fcs");
  end

  // Board clocks
  always #(OSC_HALF_NS) osc_in = !osc_in;
  always #(RXC_HALF_NS) rgmii_rxc = !rgmii_rxc;

  // Forwarded clocks and lanes
  // Every UI is placed at its absolute time, so rounding to 1 ps does not pile up over the run. Idle
  // lanes carry level 0 (code 01 on every decision), random lanes a fresh bit every UI. The directions
  // start 0.3 ns apart.
  for (genvar d = 0; d < DIRECTIONS; d++) begin : gen_line
    initial begin : drive
      realtime start;
      longint  ui;
      int      state;
      state = seed + d;
      start = 0.3 * d;
      ui = 0;
      forever begin
        #(start + ui * UI_NS - $realtime);
        if (random_lanes[d]) rx_data_p[8 * d +: 8] = 8'($random(state));
        else rx_data_p[8 * d +: 8] = 8'h55;
        #(start + (ui + 0.5) * UI_NS - $realtime);
        rx_clock_p[d] = !rx_clock_p[d];
        ui++;
      end
    end
  end

  // Checks
  int passed = 0;
  int failed = 0;

  task automatic report(input string check, input bit good, input string detail);
    $display("four-state %s: %s (%s)", check, good ? "pass" : "FAIL", detail);
    if (good) passed++;
    else failed++;
  endtask

  function automatic bit has_x(input logic [127:0] value);
    for (int i = 0; i < 128; i++) if (value[i] === 1'bx) return 1'b1;
    return 1'b0;
  endfunction

  // Domain releases
  wire [DIRECTIONS-1:0] rx_rst;

  for (genvar d = 0; d < DIRECTIONS; d++) begin : gen_rx_reset
    assign rx_rst[d] = dut.gen_direction[d].u_rx.fabric.rx_rst;
  end

  realtime lock_time = -1.0;
  realtime osc_release = -1.0;
  realtime core_release = -1.0;
  realtime sram_release = -1.0;
  realtime host_release = -1.0;
  realtime rx_release [DIRECTIONS];

  initial foreach (rx_release[d]) rx_release[d] = -1.0;

  always @(posedge dut.pll_locked) if (lock_time < 0.0) lock_time = $realtime;
  always @(negedge dut.osc_rst) if (osc_release < 0.0) osc_release = $realtime;
  always @(negedge dut.core_rst) if (core_release < 0.0) core_release = $realtime;
  always @(negedge dut.sram_rst) if (sram_release < 0.0) sram_release = $realtime;
  always @(negedge dut.host_rst) if (host_release < 0.0) host_release = $realtime;

  for (genvar d = 0; d < DIRECTIONS; d++) begin : gen_rx_release
    always @(negedge rx_rst[d]) if (rx_release[d] < 0.0) rx_release[d] = $realtime;
  end

  // Pin groups by domain
  // A group is sampled half a nanosecond after each edge of its clock, from the first release of its
  // reset on. Output pins must be 0 or 1, and the bidirectional pins may also float but never be X.
  wire [10:0] osc_value;
  wire [4:0]  core_value;
  wire [27:0] sram_value;
  wire [6:0]  host_value;
  wire [72:0] bidirectional_value;

  assign osc_value = {phy_reset_n, fe_reset_n, fe_spi_sck, fe_spi_mosi, fe_spi_cs_n};
  assign core_value = {led, trigger_out};
  assign sram_value = {sram_clock, sram_address, sram_ce_n, sram_we_n, sram_adv_ld, sram_oe_n, sram_zz};
  assign host_value = {rgmii_txc, rgmii_tx_ctl, rgmii_txd, phy_mdc};
  assign bidirectional_value = {phy_mdio, sram_dq};

  localparam int GROUPS = 5;
  localparam int OSC_PINS = 0;
  localparam int CORE_PINS = 1;
  localparam int SRAM_PINS = 2;
  localparam int HOST_PINS = 3;
  localparam int BIDIRECTIONAL = 4;

  string       group_name [GROUPS];
  int          group_width [GROUPS];
  int          samples [GROUPS];
  int          trigger_samples = 0;
  int          trigger_edges = 0;
  int          unknown [GROUPS];
  realtime     first_unknown [GROUPS];

  initial begin
    group_name[OSC_PINS] = "resets and front-end spi";
    group_name[CORE_PINS] = "leds and trigger_out";
    group_name[SRAM_PINS] = "sram clocks, address and control";
    group_name[HOST_PINS] = "rgmii transmit and mdc";
    group_name[BIDIRECTIONAL] = "sram_dq and phy_mdio";
    group_width[OSC_PINS] = $bits(osc_value);
    group_width[CORE_PINS] = $bits(core_value);
    group_width[SRAM_PINS] = $bits(sram_value);
    group_width[HOST_PINS] = $bits(host_value);
    group_width[BIDIRECTIONAL] = $bits(bidirectional_value);
    foreach (samples[g]) begin
      samples[g] = 0;
      unknown[g] = 0;
      first_unknown[g] = -1.0;
    end
  end

  function automatic string bits(input logic [127:0] value, input int width);
    string text = "";
    for (int i = width - 1; i >= 0; i--) text = {text, $sformatf("%b", value[i])};
    return text;
  endfunction

  task automatic sample(input int group, input logic [127:0] value, input bit bad);
    samples[group]++;
    if (bad) begin
      unknown[group]++;
      if (first_unknown[group] < 0.0) first_unknown[group] = $realtime;
      if (unknown[group] <= REPORT_LIMIT) begin
        $display("four-state: unknown %s at %0.3f us: %s", group_name[group], $realtime / 1000.0,
                 bits(value, group_width[group]));
      end
    end
  endtask

  always @(posedge dut.osc_clk or negedge dut.osc_clk) begin
    #(SAMPLE_DELAY_NS);
    if (osc_release >= 0.0) sample(OSC_PINS, osc_value, $isunknown(osc_value));
  end

  always @(posedge dut.core_clk or negedge dut.core_clk) begin
    #(SAMPLE_DELAY_NS);
    if (core_release >= 0.0) begin
      sample(CORE_PINS, core_value, $isunknown(core_value));
      if (trigger_out === 1'b1) trigger_samples++;
    end
  end

  always @(posedge dut.core_clk) if (core_release >= 0.0 && dut.trigger_edge === 1'b1) trigger_edges++;

  always @(posedge dut.sram_clk or negedge dut.sram_clk) begin
    #(SAMPLE_DELAY_NS);
    if (sram_release >= 0.0) begin
      sample(SRAM_PINS, sram_value, $isunknown(sram_value));
      sample(BIDIRECTIONAL, bidirectional_value, has_x(bidirectional_value));
    end
  end

  always @(posedge dut.host_clk or negedge dut.host_clk) begin
    #(SAMPLE_DELAY_NS);
    if (host_release >= 0.0) sample(HOST_PINS, host_value, $isunknown(host_value));
  end

  // Slow inputs
  // The trigger pin and the alarms toggle now and then. Toggling stops 2 us before the end, so every
  // rising edge of the pin has had time to pass its synchronizer when the run is judged. The option
  // trigger_width_ns shortens the high time of the pin, and a pulse shorter than a core cycle can be
  // missed by the edge check.
  int trigger_rises = 0;

  initial begin
    #(37_000.0);
    while ($realtime + 23_000.0 < run_us * 1000.0 - 2_000.0) begin
      if (!trigger_in && core_release >= 0.0) trigger_rises++;
      trigger_in = !trigger_in;
      fe_alarm = fe_alarm + 4'd3;
      if (trigger_in && trigger_width_ns < 23_000.0) begin
        #(trigger_width_ns);
        trigger_in = 1'b0;
        #(23_000.0 - trigger_width_ns);
      end else begin
        #(23_000.0);
      end
    end
  end

  // Host port traffic
  // Once the host and rgmii_rxc domains are out of reset, a PC at 192.168.10.1 sends an ARP request
  // and an ICMP echo request to the monitor's default addresses, each with its FCS computed here.
  // The pins change a quarter period ahead of the RXC edge that takes them, as a PHY with its RX
  // delay on drives them. The option spoil_fcs flips one FCS bit of every request, so none may be
  // answered.
  localparam logic [47:0] MONITOR_MAC = 48'h02_00_00_50_43_4D;
  localparam logic [31:0] MONITOR_IP = {8'd192, 8'd168, 8'd10, 8'd2};
  localparam logic [47:0] PC_MAC = 48'h02_00_00_00_00_01;
  localparam logic [31:0] PC_IP = {8'd192, 8'd168, 8'd10, 8'd1};
  localparam logic [15:0] ECHO_IDENTIFIER = 16'h0F45;
  localparam logic [15:0] ECHO_SEQUENCE = 16'd1;
  localparam int ECHO_DATA_BYTES = 32;
  localparam int GAP_BYTES = 12;

  logic [7:0] request [$];
  logic [7:0] echo_data [ECHO_DATA_BYTES];
  int         arp_requests = 0;
  int         echo_requests = 0;
  realtime    rgmii_release = -1.0;

  function automatic logic [31:0] crc_byte(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] next = crc;
    for (int i = 0; i < 8; i++) next = (next[0] ^ data[i]) ? (next >> 1) ^ 32'hEDB88320 : next >> 1;
    return next;
  endfunction

  task automatic put(input logic [63:0] value, input int bytes);
    for (int i = bytes - 1; i >= 0; i--) request.push_back(value[8 * i +: 8]);
  endtask

  // Ones' complement sum over request[first +: count], count even
  function automatic logic [15:0] checksum(input int first, input int count);
    logic [31:0] sum = '0;
    for (int i = first; i < first + count; i += 2) sum += {request[i], request[i + 1]};
    while (sum[31:16] != 16'd0) sum = sum[15:0] + sum[31:16];
    return ~sum[15:0];
  endfunction

  task automatic drive_byte(input logic [7:0] value, input logic valid);
    @(negedge rgmii_rxc);
    #(RXC_HALF_NS / 2.0);
    rgmii_rxd = value[3:0];
    rgmii_rx_ctl = valid;
    @(posedge rgmii_rxc);
    #(RXC_HALF_NS / 2.0);
    rgmii_rxd = value[7:4];
    rgmii_rx_ctl = valid;
  endtask

  // Pads to 60 bytes, then preamble, SFD, request, FCS and the gap
  task automatic send_request();
    logic [31:0] crc = '1;
    logic [31:0] fcs;
    while (request.size() < 60) request.push_back(8'h00);
    foreach (request[i]) crc = crc_byte(crc, request[i]);
    fcs = ~crc ^ {23'd0, spoil_fcs, 8'd0};
    for (int i = 0; i < 7; i++) drive_byte(8'h55, 1'b1);
    drive_byte(8'hD5, 1'b1);
    foreach (request[i]) drive_byte(request[i], 1'b1);
    for (int i = 0; i < 4; i++) drive_byte(fcs[8 * i +: 8], 1'b1);
    for (int i = 0; i < GAP_BYTES; i++) drive_byte(8'h00, 1'b0);
    request.delete();
  endtask

  always @(negedge dut.rgmii_rx_rst) if (rgmii_release < 0.0) rgmii_release = $realtime;

  initial begin
    foreach (echo_data[i]) echo_data[i] = 8'(8'h61 + i % 23);

    wait (host_release >= 0.0 && rgmii_release >= 0.0);
    #(2_000.0);

    // ARP request
    put(48'hFFFF_FFFF_FFFF, 6);
    put(PC_MAC, 6);
    put(16'h0806, 2);
    put(64'h0001_0800_0604_0001, 8);
    put(PC_MAC, 6);
    put(PC_IP, 4);
    put(48'h0, 6);
    put(MONITOR_IP, 4);
    send_request();
    arp_requests++;

    #(5_000.0);

    // ICMP echo request, IPv4 header then ICMP
    put(MONITOR_MAC, 6);
    put(PC_MAC, 6);
    put(16'h0800, 2);
    put(16'h4500, 2);
    put(16'(20 + 8 + ECHO_DATA_BYTES), 2);
    put(32'h1234_4000, 4);
    put(16'h4001, 2);
    put(16'h0000, 2);
    put(PC_IP, 4);
    put(MONITOR_IP, 4);
    put(16'h0800, 2);
    put(16'h0000, 2);
    put(ECHO_IDENTIFIER, 2);
    put(ECHO_SEQUENCE, 2);
    foreach (echo_data[i]) put(echo_data[i], 1);
    begin
      logic [15:0] header_sum;
      logic [15:0] icmp_sum;
      header_sum = checksum(14, 20);
      request[24] = header_sum[15:8];
      request[25] = header_sum[7:0];
      icmp_sum = checksum(34, 8 + ECHO_DATA_BYTES);
      request[36] = icmp_sum[15:8];
      request[37] = icmp_sum[7:0];
    end
    send_request();
    echo_requests++;
  end

  // Replies on the transmit pins
  // Nibbles are taken 2 ns after each TXC edge, where a PHY with its TX delay on takes them. A frame
  // must carry seven preamble bytes, the SFD and a good FCS, and then be one of the two replies.
  localparam real TX_SAMPLE_NS = 2.0;
  localparam logic [31:0] CRC_RESIDUE = 32'hDEBB20E3;

  logic [7:0] reply [$];
  logic [3:0] low_nibble;
  logic       low_valid = 1'b0;
  int         arp_replies = 0;
  int         echo_replies = 0;
  int         bad_frames = 0;
  realtime    first_arp_reply = -1.0;
  realtime    first_echo_reply = -1.0;

  always @(posedge rgmii_txc) begin
    #(TX_SAMPLE_NS);
    low_nibble = rgmii_txd;
    low_valid = rgmii_tx_ctl === 1'b1;
  end

  always @(negedge rgmii_txc) begin
    #(TX_SAMPLE_NS);
    if (low_valid) reply.push_back({rgmii_txd, low_nibble});
    else if (reply.size() != 0) begin
      judge_reply();
      reply.delete();
    end
  end

  function automatic logic [63:0] field(input int first, input int bytes);
    logic [63:0] value = '0;
    for (int i = 0; i < bytes; i++) value = {value[55:0], reply[first + i]};
    return value;
  endfunction

  function automatic logic [15:0] reply_sum(input int first, input int count);
    logic [31:0] sum = '0;
    for (int i = first; i < first + count; i += 2) sum += {reply[i], reply[i + 1]};
    while (sum[31:16] != 16'd0) sum = sum[15:0] + sum[31:16];
    return sum[15:0];
  endfunction

  task automatic judge_reply();
    logic [31:0] crc = '1;
    bit          framed;
    bit          is_arp;
    bit          is_echo;
    int          length;
    logic [7:0]  preamble;

    framed = reply.size() >= 8 + 64 && reply[7] == 8'hD5;
    for (int i = 0; i < 7 && framed; i++) framed = reply[i] == 8'h55;
    if (framed) begin
      for (int i = 8; i < reply.size(); i++) crc = crc_byte(crc, reply[i]);
      framed = crc == CRC_RESIDUE;
    end
    if (!framed) begin
      bad_frames++;
      $display("four-state: bad frame on rgmii_tx at %0.3f us, %0d bytes", $realtime / 1000.0, reply.size());
      return;
    end

    // Drop the preamble and SFD, so offsets are those of the frame
    repeat (8) preamble = reply.pop_front();
    length = reply.size();

    is_arp = field(0, 6) == PC_MAC && field(6, 6) == MONITOR_MAC && field(12, 2) == 16'h0806
             && field(14, 8) == 64'h0001_0800_0604_0002 && field(22, 6) == MONITOR_MAC
             && field(28, 4) == MONITOR_IP && field(32, 6) == PC_MAC && field(38, 4) == PC_IP;

    is_echo = length >= 14 + 20 + 8 + ECHO_DATA_BYTES + 4 && field(0, 6) == PC_MAC
              && field(6, 6) == MONITOR_MAC && field(12, 2) == 16'h0800 && reply[14] == 8'h45
              && reply[23] == 8'd1 && field(26, 4) == MONITOR_IP && field(30, 4) == PC_IP
              && reply_sum(14, 20) == 16'hFFFF && field(34, 2) == 16'h0000
              && field(38, 2) == ECHO_IDENTIFIER && field(40, 2) == ECHO_SEQUENCE
              && reply_sum(34, 8 + ECHO_DATA_BYTES) == 16'hFFFF;
    for (int i = 0; i < ECHO_DATA_BYTES && is_echo; i++) is_echo = reply[42 + i] == echo_data[i];

    if (is_arp) begin
      arp_replies++;
      if (first_arp_reply < 0.0) first_arp_reply = $realtime;
    end else if (is_echo) begin
      echo_replies++;
      if (first_echo_reply < 0.0) first_echo_reply = $realtime;
    end else begin
      bad_frames++;
      $display("four-state: unexpected frame on rgmii_tx at %0.3f us, %0d bytes, type %h", $realtime / 1000.0,
               length, 16'(field(12, 2)));
    end
  endtask

  // Run
  function automatic string at(input realtime when);
    if (when < 0.0) return "never";
    return $sformatf("at %0.3f us", when / 1000.0);
  endfunction

  initial begin
    #(run_us * 1000.0);

    report("pll lock", lock_time >= 0.0, at(lock_time));
    report("osc reset released", osc_release >= 0.0, at(osc_release));
    report("core reset released", core_release >= 0.0, at(core_release));
    report("sram reset released", sram_release >= 0.0, at(sram_release));
    report("host reset released", host_release >= 0.0, at(host_release));
    report("rgmii rx reset released", rgmii_release >= 0.0, at(rgmii_release));
    for (int d = 0; d < DIRECTIONS; d++) begin
      string lanes;
      if (random_lanes[d]) lanes = "random";
      else lanes = "idle";
      report($sformatf("rx%0d reset released", d), rx_release[d] >= 0.0, {at(rx_release[d]), ", ", lanes, " lanes"});
    end

    // A group without samples has checked nothing and fails
    for (int g = 0; g < GROUPS; g++) begin
      string detail;
      if (unknown[g] == 0) detail = $sformatf("%0d samples, none unknown", samples[g]);
      else detail = $sformatf("%0d samples, %0d unknown, the first %s", samples[g], unknown[g], at(first_unknown[g]));
      report(group_name[g], samples[g] > 0 && unknown[g] == 0, detail);
    end

    // The replies must have moved the transmit pins, or the data behind them went unchecked
    report("arp reply", arp_requests > 0 && arp_replies == arp_requests,
           $sformatf("%0d requests, %0d replies, the first %s", arp_requests, arp_replies, at(first_arp_reply)));
    report("echo reply", echo_requests > 0 && echo_replies == echo_requests,
           $sformatf("%0d requests, %0d replies, the first %s", echo_requests, echo_replies, at(first_echo_reply)));
    report("no other frame on rgmii_tx", bad_frames == 0, $sformatf("%0d bad or unexpected", bad_frames));
    report("network counters", dut.frames_received == arp_requests + echo_requests && dut.frames_dropped == 0,
           $sformatf("%0d received, %0d dropped", dut.frames_received, dut.frames_dropped));

    // Raising trigger_out needs an armed capture and an enabled source, which only register writes
    // give. We check instead that every pin edge reaches the trigger logic and that trigger_out stays low.
    report("trigger pin edges", trigger_rises > 0 && trigger_edges == trigger_rises,
           $sformatf("%0d rising edges driven, %0d seen", trigger_rises, trigger_edges));
    report("trigger_out low while not armed", trigger_samples == 0,
           $sformatf("%0d core samples with trigger_out high", trigger_samples));

    $display("four-state: %0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "four-state: %0d checks failed", failed);
    $finish;
  end

endmodule
