// Self-checking testbench of osc_registers with clock_reset, one receive front end and an SPI slave model
`timescale 1ns / 1ps

module tb_osc_registers;

  localparam real OSC_PERIOD = 40.0;
  localparam real FORWARDED_HALF = 2.1333;
  localparam real RGMII_HALF = 4.0;
  localparam int STABLE_TIME = 200;

  localparam logic [2:0] OK = 3'd0;
  localparam logic [2:0] ADDRESS = 3'd4;
  localparam logic [2:0] REFUSED = 3'd6;

  localparam logic [19:0] BASE = 20'h3_0000;
  localparam logic [19:0] CLOCK_STATUS = BASE + 20'h000;
  localparam logic [19:0] RESET_REQUEST = BASE + 20'h020;
  localparam logic [19:0] FE_RESET = BASE + 20'h080;
  localparam logic [19:0] FE_ALARM = BASE + 20'h084;
  localparam logic [19:0] PHY_RESET = BASE + 20'h088;
  localparam logic [19:0] PHY_STATUS = BASE + 20'h08C;
  localparam logic [19:0] SPI_CONTROL = BASE + 20'h090;
  localparam logic [19:0] SPI_TRANSMIT = BASE + 20'h094;
  localparam logic [19:0] SPI_START = BASE + 20'h098;
  localparam logic [19:0] SPI_RECEIVE = BASE + 20'h09C;
  localparam logic [19:0] RGMII_DELAY = BASE + 20'h0A0;
  localparam logic [19:0] RGMII_DELAY_RUN = BASE + 20'h0A4;

  function automatic logic [19:0] clock_count_address(int index);
    return BASE + 20'h004 + 20'(4 * index);
  endfunction

  function automatic logic [19:0] reset_count_address(int code);
    return BASE + 20'h040 + 20'(4 * code);
  endfunction

  int plant;

  initial begin
    if (!$value$plusargs("plant=%d", plant)) plant = 0;
  end

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %0t: %s", $time, what);
    end
  endtask

  // Clocks
  logic osc_in = 1'b0;
  logic forwarded = 1'b0;
  logic rgmii_clock = 1'b0;
  bit   forwarded_on = 1'b1;
  bit   rgmii_on = 1'b1;

  always #(OSC_PERIOD / 2) osc_in = !osc_in;
  always #(FORWARDED_HALF) forwarded = forwarded_on ? !forwarded : 1'b0;
  always #(RGMII_HALF) rgmii_clock = rgmii_on ? !rgmii_clock : 1'b0;

  // Clock and reset
  logic        osc_clk, osc_rst, osc_power_on_rst;
  logic        core_clk, core_rst, core_power_on_rst;
  logic        sram_clk, sram_rst;
  logic        host_clk, host_rst, host_power_on_rst;
  logic        rgmii_rx_rst, rgmii_held, rgmii_clock_good;
  logic [7:0]  rgmii_clock_count;
  logic [8:0]  reset_request;
  logic [3:0]  rx_held;
  logic [3:0]  rx_reset_request;
  logic [8:0]  reset_event_toggle;
  logic [15:0] reset_count [9];
  logic        pll_locked;

  clock_reset #(.STABLE_TIME(STABLE_TIME)) u_clock_reset (
    .osc_clk_in(osc_in),
    .core_reset_request(1'b0), .sram_reset_request(1'b0), .host_reset_request(1'b0),
    .rgmii_rx_clk(rgmii_clock),
    .reset_request, .rx_held,
    .osc_clk, .osc_rst, .osc_power_on_rst,
    .core_clk, .core_rst, .core_power_on_rst,
    .sram_clk, .sram_rst,
    .host_clk, .host_rst, .host_power_on_rst,
    .rgmii_rx_rst, .rgmii_held, .rgmii_clock_count, .rgmii_clock_good,
    .rx_reset_request, .reset_event_toggle, .reset_count,
    .pll_locked
  );

  // Receive direction 0, the others stay held
  logic        rx0_good, rx0_held, rx0_active, rx0_running, rx0_lost;
  logic [7:0]  rx0_count;
  logic        dec_valid, dec_restart;
  logic [63:0] dec_data;
  logic [7:0]  dec_time;

  rx_frontend #(.DIRECTION(0), .STABLE_TIME(STABLE_TIME)) u_rx (
    .rx_clock_in(forwarded), .rx_data_in('0),
    .osc_clk, .osc_rst,
    .reset_request(rx_reset_request[0]),
    .clock_count(rx0_count), .clock_good(rx0_good), .receive_held(rx0_held),
    .clk(core_clk), .rst(core_rst), .time_low('0),
    .delay_load('0), .delay_move('0), .delay_direction('0),
    .dec_valid, .dec_ready(1'b1), .dec_data, .dec_time, .dec_restart,
    .rx_active(rx0_active), .fifo_running(rx0_running), .clock_lost(rx0_lost)
  );

  assign rx_held = {3'b111, rx0_held};

  // Registers
  logic        reg_request = 1'b0;
  logic        reg_write = 1'b0;
  logic [19:0] reg_address = '0;
  logic [31:0] reg_write_data = '0;
  logic        reg_done;
  logic [31:0] reg_read_data;
  logic [2:0]  reg_status;
  logic [7:0]  clock_count [5];
  logic [3:0]  fe_reset_n;
  logic [3:0]  fe_alarm = '0;
  logic        phy_released = 1'b0;
  logic        phy_reset_n;
  logic        phy_interrupt_n = 1'b1;
  logic        fe_spi_sck, fe_spi_mosi, fe_spi_miso;
  logic [3:0]  fe_spi_cs_n;

  assign clock_count[0] = rx0_count;
  assign clock_count[1] = 8'd0;
  assign clock_count[2] = 8'd0;
  assign clock_count[3] = 8'd0;
  assign clock_count[4] = rgmii_clock_count;

  osc_registers dut (
    .clk(osc_clk), .rst(osc_rst), .power_on_rst(osc_power_on_rst),
    .reg_request, .reg_write, .reg_address, .reg_write_data, .reg_done, .reg_read_data, .reg_status,
    .clock_good({rgmii_clock_good, 3'b000, rx0_good}),
    .domain_held({rgmii_held, rx_held}),
    .clock_count,
    .reset_request, .reset_count,
    .fe_reset_n, .fe_alarm, .phy_released, .phy_reset_n, .phy_interrupt_n,
    .fe_spi_sck, .fe_spi_mosi, .fe_spi_miso, .fe_spi_cs_n,
    .rgmii_delay_command, .rgmii_delay_restart, .rgmii_delay_tap, .rgmii_delay_state, .rgmii_delay_run
  );

  // RGMII receive delay search stand-in: the state and run words are plain values, and every
  // command is recorded
  logic        rgmii_delay_command, rgmii_delay_restart;
  logic [6:0]  rgmii_delay_tap;
  logic [31:0] rgmii_delay_state = 32'h0003_013C;
  logic [31:0] rgmii_delay_run = 32'h8050_0028;
  int          delay_commands = 0;
  logic [7:0]  delay_last_command;

  always @(posedge osc_clk) begin
    if (!osc_rst && rgmii_delay_command) begin
      delay_commands++;
      delay_last_command = {rgmii_delay_restart, rgmii_delay_tap};
    end
  end

  // SPI slave model, mode 0: samples MOSI on the rising edge and shifts MISO on the falling edge
  logic [31:0] slave_transmit = '0;
  logic [31:0] slave_received = '0;
  int          slave_bits = 0;
  int          slave_length = 8;
  logic        slave_miso = 1'b0;

  assign fe_spi_miso = slave_miso;

  always @(negedge (&fe_spi_cs_n)) begin
    slave_bits = 0;
    slave_received = '0;
    slave_miso = slave_transmit[slave_length - 1];
  end

  always @(posedge fe_spi_sck) begin
    if (!(&fe_spi_cs_n)) begin
      slave_received = {slave_received[30:0], fe_spi_mosi};
      slave_bits++;
    end
  end

  always @(negedge fe_spi_sck) begin
    if (!(&fe_spi_cs_n) && slave_bits < slave_length) begin
      slave_miso = slave_transmit[slave_length - 1 - slave_bits];
      if (plant == 1 && slave_bits == 3) slave_miso = !slave_miso;
    end
  end

  // SPI timing: sck low while deselected, each phase at least two osc periods, MOSI steady at the rising edge
  realtime sck_edge = 0;
  realtime mosi_change = 0;

  always @(fe_spi_mosi) mosi_change = $realtime;

  always @(fe_spi_sck) begin
    if (osc_rst === 1'b0) begin
      if (fe_spi_sck && &fe_spi_cs_n) check(1'b0, "sck rises while no select is asserted");
      if ($realtime - sck_edge < 2 * OSC_PERIOD - 0.01) check(1'b0, $sformatf("sck phase of %0.1f ns", $realtime - sck_edge));
      if (fe_spi_sck && $realtime - mosi_change < OSC_PERIOD) check(1'b0, "MOSI changed less than an osc period before sck rose");
    end
    sck_edge = $realtime;
  end

  // Bus protocol, driven on the falling osc edge
  int outstanding = 0;
  int wait_cycles = 0;

  always @(posedge osc_clk) begin
    if (reg_done && !osc_rst) begin
      if (outstanding == 0) check(1'b0, "reg_done without a request");
      outstanding = 0;
    end
    if (outstanding != 0) begin
      wait_cycles++;
      if (wait_cycles > 16) begin
        check(1'b0, "no reg_done within 16 cycles");
        outstanding = 0;
      end
    end
    if (reg_request) begin
      outstanding = 1;
      wait_cycles = 0;
    end
  end

  task automatic access(input bit write, input logic [19:0] address, input logic [31:0] data,
                        output logic [31:0] value, output logic [2:0] status);
    int cycles;
    reg_request = 1'b1;
    reg_write = write;
    reg_address = address;
    reg_write_data = data;
    @(negedge osc_clk);
    reg_request = 1'b0;
    cycles = 0;
    while (!reg_done && cycles < 40) begin
      @(negedge osc_clk);
      cycles++;
    end
    value = reg_read_data;
    status = reg_done ? reg_status : 3'd7;
    @(negedge osc_clk);
  endtask

  task automatic read_expect(input logic [19:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    logic [2:0] status;
    access(1'b0, address, '0, value, status);
    check(status == OK && value === expected,
          $sformatf("%s: read %05h gave %08h status %0d, expected %08h", what, address, value, status, expected));
  endtask

  task automatic read_value(input logic [19:0] address, output logic [31:0] value);
    logic [2:0] status;
    access(1'b0, address, '0, value, status);
    check(status == OK, $sformatf("read %05h gave status %0d", address, status));
  endtask

  task automatic status_expect(input bit write, input logic [19:0] address, input logic [31:0] data,
                               input logic [2:0] expected, input string what);
    logic [31:0] value;
    logic [2:0] status;
    access(write, address, data, value, status);
    check(status == expected, $sformatf("%s: %s %05h gave status %0d, expected %0d", what,
                                         write ? "write" : "read", address, status, expected));
    if (write) check(value == '0, $sformatf("%s: write returned %08h", what, value));
  endtask

  task automatic write_ok(input logic [19:0] address, input logic [31:0] data, input string what);
    status_expect(1'b1, address, data, OK, what);
  endtask

  task automatic cycles(input int count);
    repeat (count) @(negedge osc_clk);
  endtask

  // Requested holds, measured in osc cycles
  int core_hold_cycles = 0;
  int rx_hold_cycles = 0;
  int osc_reset_cycles = 0;

  always @(posedge osc_clk) begin
    if (u_clock_reset.core_hold) core_hold_cycles++;
    if (rx0_held) rx_hold_cycles++;
    if (osc_rst) osc_reset_cycles++;
  end

  // Tests
  logic [31:0] value;
  logic [2:0]  status;

  task automatic test_power_on();
    // Pins during power-on, then the first access in the first cycle after the osc reset
    cycles(4);
    check(fe_reset_n === 4'b0000 && phy_reset_n === 1'b0, "front ends and PHY held during power-on");
    while (osc_rst !== 1'b0) @(negedge osc_clk);
    access(1'b0, SPI_TRANSMIT, '0, value, status);
    check(status == OK && value == '0, "first access after power-on");
    cycles(2);
    check(fe_reset_n == 4'b1111, "front ends released after power-on");
    check(phy_reset_n == 1'b0, "PHY held until its power-on sequence ends");
    phy_released = 1'b1;
    cycles(3);
    check(phy_reset_n == 1'b1, "PHY released");
  endtask

  task automatic test_clocks();
    int limit;
    limit = 0;
    while ((rx0_held || rgmii_held) && limit < 10000) begin
      cycles(10);
      limit++;
    end
    check(!rx0_held && !rgmii_held, "receive and rgmii_rxc domains released");
    check(!core_power_on_rst && !host_power_on_rst && !core_rst && !sram_rst && !host_rst, "PLL domains released");
    check(!rgmii_rx_rst, "rgmii_rxc reset released");
    cycles(1100);
    read_value(CLOCK_STATUS, value);
    check(value == {19'd0, 5'b01110, 3'd0, 5'b10001}, $sformatf("CLOCK_STATUS %08h", value));
    read_value(clock_count_address(0), value);
    check(value >= 32'd149 && value <= 32'd151, $sformatf("CLOCK_COUNT[0] %0d", value));
    read_value(clock_count_address(4), value);
    check(value >= 32'd79 && value <= 32'd81, $sformatf("CLOCK_COUNT[4] %0d", value));
    for (int i = 1; i < 4; i++) read_expect(clock_count_address(i), 32'd0, "CLOCK_COUNT of a silent direction");
    for (int c = 0; c < 9; c++) read_expect(reset_count_address(c), 32'd0, "RESET_COUNT after power-on");

    // A stopped PHY clock is a reset of its domain from a cause other than a request
    rgmii_on = 1'b0;
    cycles(40);
    check(rgmii_held && rgmii_rx_rst, "rgmii_rxc domain held while its clock is stopped");
    read_value(CLOCK_STATUS, value);
    check(value[12] && !value[4], "CLOCK_STATUS shows the rgmii_rxc hold");
    read_expect(reset_count_address(7), 32'd1, "RESET_COUNT[7] after the clock stopped");
    rgmii_on = 1'b1;
    limit = 0;
    while (rgmii_held && limit < 1000) begin
      cycles(10);
      limit++;
    end
    check(!rgmii_held, "rgmii_rxc domain released when its clock is steady again");
    read_expect(reset_count_address(7), 32'd1, "RESET_COUNT[7] unchanged by the release");
  endtask

  task automatic test_reset_requests();
    logic [15:0] count;
    logic [8:0] toggles;

    status_expect(1'b1, RESET_REQUEST, 32'h0000_0009, REFUSED, "RESET_REQUEST for code 9");
    status_expect(1'b1, RESET_REQUEST, 32'h0000_000F, REFUSED, "RESET_REQUEST for code 15");
    status_expect(1'b1, RESET_REQUEST, 32'h0001_0004, REFUSED, "RESET_REQUEST with a count ahead");
    status_expect(1'b1, RESET_REQUEST, 32'hFFFE_0005, REFUSED, "RESET_REQUEST two behind");
    write_ok(RESET_REQUEST, 32'hFFFF_0005, "RESET_REQUEST one behind");
    cycles(2);
    check(!core_rst && !sram_rst, "no reset from refused or repeated requests");
    read_expect(reset_count_address(5), 32'd0, "RESET_COUNT[5] unchanged by refused or repeated requests");

    // Core: acts, holds 16 osc cycles, counts once, and a resend is OK without a reset
    core_hold_cycles = 0;
    toggles = reset_event_toggle;
    write_ok(RESET_REQUEST, 32'h0000_0004, "RESET_REQUEST core");
    cycles(1);
    check(core_rst, "core reset asserted by its request");
    check(!core_power_on_rst, "core power-on reset stays low");
    check((reset_event_toggle ^ toggles) == 9'h010, "reset event toggle of the core");
    read_expect(reset_count_address(4), 32'd1, "RESET_COUNT[4] after the request");
    write_ok(RESET_REQUEST, 32'h0000_0004, "RESET_REQUEST core resent");
    cycles(30);
    check(core_hold_cycles == 16 + (plant == 2 ? 1 : 0), $sformatf("core held %0d osc cycles", core_hold_cycles));
    check(!core_rst, "core reset released");
    read_expect(reset_count_address(4), 32'd1, "RESET_COUNT[4] unchanged by the resend");
    read_expect(RESET_REQUEST, 32'h0000_0004, "RESET_REQUEST reads the last request");

    // Receive direction 0: 16 cycles of requested hold, then the resync sequence, and no clock loss
    rx_hold_cycles = 0;
    write_ok(RESET_REQUEST, 32'h0000_0000, "RESET_REQUEST rx0");
    cycles(2);
    check(rx0_held, "rx0 held by its request");
    cycles(60);
    check(!rx0_held, "rx0 released after its hold and the resync sequence");
    check(rx_hold_cycles >= 16 && rx_hold_cycles <= 16 + 17, $sformatf("rx0 held %0d osc cycles", rx_hold_cycles));
    read_expect(reset_count_address(0), 32'd1, "RESET_COUNT[0] counts the request once");
    read_expect(RESET_REQUEST, 32'h0000_0000, "RESET_REQUEST after rx0");

    // rgmii_rxc, sram and host
    write_ok(RESET_REQUEST, 32'h0001_0007, "RESET_REQUEST rgmii_rxc");
    cycles(2);
    check(rgmii_held, "rgmii_rxc held by its request");
    cycles(30);
    check(!rgmii_held, "rgmii_rxc released after its hold");
    read_expect(reset_count_address(7), 32'd2, "RESET_COUNT[7] after the request");
    write_ok(RESET_REQUEST, 32'h0000_0006, "RESET_REQUEST host");
    cycles(2);
    check(host_rst && !core_rst && !sram_rst, "host alone in reset");
    check(!host_power_on_rst, "host power-on reset stays low");
    cycles(30);

    // The count wraps modulo 2^16. The forwarded clock rests meanwhile, to keep the run short.
    forwarded_on = 1'b0;
    rgmii_on = 1'b0;
    count = 16'd0;
    for (int n = 0; n < 65536; n++) begin
      access(1'b1, RESET_REQUEST, {count, 16'h0005}, value, status);
      if (status != OK) begin
        check(1'b0, $sformatf("sram request %0d gave %0d", n, status));
        break;
      end
      count++;
    end
    cycles(30);
    read_expect(reset_count_address(5), 32'd0, "RESET_COUNT[5] wrapped");
    status_expect(1'b1, RESET_REQUEST, 32'hFFFE_0005, REFUSED, "sram request two behind after the wrap");
    write_ok(RESET_REQUEST, 32'hFFFF_0005, "sram request one behind after the wrap");
    cycles(30);
    read_expect(reset_count_address(5), 32'd0, "RESET_COUNT[5] unchanged");
    write_ok(RESET_REQUEST, 32'h0000_0005, "sram request after the wrap");
    cycles(30);
    read_expect(reset_count_address(5), 32'd1, "RESET_COUNT[5] after the wrap");
    check(!sram_rst, "sram released");
    read_expect(reset_count_address(0), 32'd2, "RESET_COUNT[0] counts the clock loss");
    forwarded_on = 1'b1;
    rgmii_on = 1'b1;
  endtask

  task automatic spi_transfer(input logic [3:0] selects, input int bits, input logic [31:0] transmit,
                              input logic [31:0] reply, input logic [15:0] number);
    logic [31:0] mask;
    int limit;
    mask = (bits == 32) ? '1 : (32'd1 << bits) - 1;
    slave_length = bits;
    slave_transmit = reply;
    write_ok(SPI_CONTROL, {18'd0, 6'(bits), 4'd0, selects}, "SPI_CONTROL");
    write_ok(SPI_TRANSMIT, transmit, "SPI_TRANSMIT");
    write_ok(SPI_START, 32'(number), "SPI_START");
    read_value(SPI_CONTROL, value);
    check(value[31], "SPI busy");
    check(fe_spi_cs_n == ~selects, "SPI selects");
    status_expect(1'b1, SPI_START, 32'(number + 1'b1), REFUSED, "SPI_START while busy");
    write_ok(SPI_START, 32'(number), "SPI_START resent while busy");
    limit = 0;
    while (value[31] && limit < 100) begin
      read_value(SPI_CONTROL, value);
      limit++;
    end
    check(fe_spi_cs_n == 4'b1111, "selects released");
    check(slave_bits == bits, $sformatf("slave saw %0d clocks, expected %0d", slave_bits, bits));
    check((slave_received & mask) == (transmit & mask), $sformatf("slave received %08h, sent %08h", slave_received, transmit & mask));
    read_expect(SPI_RECEIVE, reply & mask, "SPI_RECEIVE");
    read_expect(SPI_START, 32'(number), "SPI_START number");
  endtask

  task automatic test_rgmii_delay();
    read_expect(RGMII_DELAY, 32'h0003_013C, "RGMII_DELAY shows the search");
    read_expect(RGMII_DELAY_RUN, 32'h8050_0028, "RGMII_DELAY_RUN shows the run");
    check(delay_commands == 0, "no delay command from reads");
    write_ok(RGMII_DELAY, 32'h0000_0025, "RGMII_DELAY forced tap");
    cycles(2);
    check(delay_commands == 1 && delay_last_command == 8'h25, "forced tap 0x25 passed on once");
    write_ok(RGMII_DELAY, 32'h0000_017F, "RGMII_DELAY restart");
    cycles(2);
    check(delay_commands == 2 && delay_last_command[7], "restart passed on once");
    status_expect(1'b1, RGMII_DELAY_RUN, 32'h0, ADDRESS, "RGMII_DELAY_RUN is read only");
    cycles(2);
    check(delay_commands == 2, "no command from the refused write");
  endtask

  task automatic test_spi();
    logic [15:0] number;
    read_expect(SPI_CONTROL, 32'd0, "SPI_CONTROL after power-on");
    status_expect(1'b1, SPI_START, 32'd2, REFUSED, "SPI_START two ahead");
    spi_transfer(4'b0001, 8, 32'h0000_00A5, 32'h0000_003C, 16'd1);
    spi_transfer(4'b0100, 13, 32'hFFFF_1ACE, 32'h0000_0B0B, 16'd2);
    spi_transfer(4'b1000, 32, 32'hDEAD_BEEF, 32'h1234_5678, 16'd3);
    spi_transfer(4'b0010, 1, 32'h0000_0001, 32'h0000_0001, 16'd4);
    read_expect(SPI_CONTROL, {18'd0, 6'd1, 4'd0, 4'b0010}, "SPI_CONTROL reads back");
    read_expect(SPI_TRANSMIT, 32'h0000_0001, "SPI_TRANSMIT reads back");
    status_expect(1'b1, SPI_START, 32'd3, REFUSED, "SPI_START with an old number");

    // Counts outside 1 to 32 take the nearest of them
    slave_length = 1;
    slave_transmit = 32'h0000_0001;
    write_ok(SPI_CONTROL, {18'd0, 6'd0, 4'd0, 4'b0001}, "SPI_CONTROL with count 0");
    write_ok(SPI_START, 32'd5, "SPI_START with count 0");
    cycles(20);
    check(slave_bits == 1 && slave_received[0] == 1'b1, $sformatf("count 0 sent %0d bits", slave_bits));
    read_expect(SPI_RECEIVE, 32'h0000_0001, "SPI_RECEIVE with count 0");
    slave_length = 32;
    slave_transmit = 32'h8765_4321;
    write_ok(SPI_CONTROL, {18'd0, 6'd40, 4'd0, 4'b0001}, "SPI_CONTROL with count 40");
    write_ok(SPI_TRANSMIT, 32'hC001_D00D, "SPI_TRANSMIT for count 40");
    write_ok(SPI_START, 32'd6, "SPI_START with count 40");
    cycles(160);
    check(slave_bits == 32 && slave_received == 32'hC001_D00D, $sformatf("count 40 sent %0d bits", slave_bits));
    read_expect(SPI_RECEIVE, 32'h8765_4321, "SPI_RECEIVE with count 40");
    write_ok(SPI_CONTROL, {18'd0, 6'd1, 4'd0, 4'b0010}, "SPI_CONTROL for the wrap");

    // The transfer number wraps modulo 2^16. The forwarded clock rests meanwhile.
    forwarded_on = 1'b0;
    rgmii_on = 1'b0;
    number = 16'd6;
    while (number != 16'hFFFF) begin
      number++;
      access(1'b1, SPI_START, 32'(number), value, status);
      if (status != OK) begin
        check(1'b0, $sformatf("SPI_START %0d gave %0d", number, status));
        break;
      end
      cycles(8);
    end
    cycles(10);
    forwarded_on = 1'b1;
    rgmii_on = 1'b1;
    spi_transfer(4'b0001, 8, 32'h0000_0081, 32'h0000_00C3, 16'd0);
    write_ok(SPI_START, 32'd0, "SPI_START 0 resent");
    status_expect(1'b1, SPI_START, 32'hFFFF, REFUSED, "SPI_START with the number before");
  endtask

  task automatic test_pins();
    // Front-end resets follow the register at once
    write_ok(FE_RESET, 32'hFFFF_FFF5, "FE_RESET");
    cycles(1);
    check(fe_reset_n == 4'b1010, "fe_reset_n follows FE_RESET");
    read_expect(FE_RESET, 32'h5, "FE_RESET reads back");
    write_ok(PHY_RESET, 32'hFFFF_FFFF, "PHY_RESET");
    cycles(1);
    check(!phy_reset_n, "phy_reset_n follows PHY_RESET");
    read_expect(PHY_RESET, 32'h1, "PHY_RESET reads back");
    write_ok(PHY_RESET, 32'h0, "PHY_RESET off");
    cycles(1);
    check(phy_reset_n, "PHY released again");

    // PHY interrupt level
    read_expect(PHY_STATUS, 32'h1, "PHY_STATUS idle");
    phy_interrupt_n = 1'b0;
    cycles(4);
    read_expect(PHY_STATUS, 32'h0, "PHY_STATUS with the interrupt");
    phy_interrupt_n = 1'b1;

    // Alarms: level, rising edge, write 1 to clear
    fe_alarm = 4'b0100;
    cycles(5);
    read_expect(FE_ALARM, 32'h0000_0404, "FE_ALARM while the alarm is high");
    fe_alarm = 4'b0000;
    cycles(4);
    read_expect(FE_ALARM, 32'h0000_0400, "FE_ALARM keeps the edge");
    write_ok(FE_ALARM, 32'h0000_0B0F, "FE_ALARM other bits");
    read_expect(FE_ALARM, 32'h0000_0400, "FE_ALARM clears only the bits written 1");
    write_ok(FE_ALARM, 32'h0000_0400, "FE_ALARM clear");
    read_expect(FE_ALARM, 32'h0000_0000, "FE_ALARM cleared");
    fe_alarm = 4'b1001;
    cycles(5);
    fe_alarm = 4'b0000;
    cycles(4);
    read_expect(FE_ALARM, 32'h0000_0900, "FE_ALARM two edges");

    // Read-only registers and holes
    foreach (read_only[k]) status_expect(1'b1, BASE + read_only[k], 32'h1, ADDRESS, "read-only register written");
    foreach (holes[k]) status_expect(1'b0, BASE + holes[k], '0, ADDRESS, "hole");
    status_expect(1'b0, 20'h3_1000, '0, ADDRESS, "above the region");
    status_expect(1'b0, 20'h1_0000, '0, ADDRESS, "core address at the osc slave");
  endtask

  localparam logic [19:0] read_only [8] = '{20'h000, 20'h004, 20'h014, 20'h040, 20'h060, 20'h08C, 20'h09C, 20'h010};
  localparam logic [19:0] holes [8] = '{20'h018, 20'h01C, 20'h024, 20'h03C, 20'h064, 20'h07C, 20'h0A8, 20'hFFC};

  // An osc reset in the middle of an SPI transfer and of alarm traffic
  task automatic test_osc_reset();
    logic [15:0] count;
    bit core_seen;
    int limit;

    limit = 0;
    while ((rx0_held || rgmii_held) && limit < 1000) begin
      cycles(10);
      limit++;
    end
    check(!rx0_held && !rgmii_held, "rx0 and rgmii_rxc running again before the osc reset");
    read_value(reset_count_address(8), value);
    count = value[15:0];
    fe_alarm = 4'b0010;
    cycles(5);
    fe_alarm = 4'b0000;
    slave_length = 32;
    slave_transmit = 32'hFFFF_FFFF;
    write_ok(SPI_CONTROL, {18'd0, 6'd32, 4'd0, 4'b0001}, "SPI_CONTROL for a long transfer");
    write_ok(SPI_TRANSMIT, 32'h5555_AAAA, "SPI_TRANSMIT for a long transfer");
    write_ok(SPI_START, 32'd1, "SPI_START long transfer");
    cycles(20);
    check(fe_spi_cs_n == 4'b1110, "transfer running");

    osc_reset_cycles = 0;
    core_seen = 1'b0;
    write_ok(RESET_REQUEST, {count, 16'h0008}, "RESET_REQUEST osc");
    // Wait for the release, then access in its first cycle
    limit = 0;
    while (!osc_rst && limit < 10) begin
      @(negedge osc_clk);
      limit++;
    end
    check(osc_rst, "osc reset asserted");
    check(!u_clock_reset.power_on_reset && !osc_power_on_rst, "power-on reset stays low");
    @(negedge osc_clk);
    while (osc_rst) begin
      if (core_rst || sram_rst || host_rst || rx0_held || rgmii_held) core_seen = 1'b1;
      check(fe_spi_cs_n == 4'b1111, "SPI selects released in the osc reset");
      @(negedge osc_clk);
    end
    access(1'b0, SPI_RECEIVE, '0, value, status);
    check(status == OK && value == '0, "first access after the osc reset, SPI_RECEIVE cleared");
    check(osc_reset_cycles >= 16 && osc_reset_cycles <= 18, $sformatf("osc reset lasted %0d cycles", osc_reset_cycles));
    check(!core_seen, "no other domain reset by the osc reset");
    check(fe_reset_n == 4'b1010 && phy_reset_n, "reset pins kept through the osc reset");
    read_expect(SPI_TRANSMIT, 32'h5555_AAAA, "SPI_TRANSMIT kept");
    read_expect(SPI_START, 32'd1, "SPI_START number kept");
    read_expect(FE_RESET, 32'h5, "FE_RESET kept");
    read_expect(FE_ALARM, 32'h0, "FE_ALARM cleared by the osc reset");
    read_expect(reset_count_address(8), 32'(count + 1'b1), "RESET_COUNT[8] counts the osc reset");
    read_expect(reset_count_address(4), 32'd1, "RESET_COUNT[4] kept");
    write_ok(SPI_START, 32'd2, "SPI_START after the osc reset");
    cycles(200);
    read_expect(SPI_RECEIVE, 32'hFFFF_FFFF, "SPI transfer after the osc reset");
    cycles(1100);
    check(!rx0_held, "rx0 still running after the osc reset");
  endtask

  initial begin
    test_power_on();
    test_clocks();
    test_pins();
    test_reset_requests();
    test_spi();
    test_rgmii_delay();
    test_osc_reset();
    cycles(10);
    $display("tb_osc_registers: %0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #400ms;
    $display("FAIL: time-out");
    $display("tb_osc_registers: %0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
