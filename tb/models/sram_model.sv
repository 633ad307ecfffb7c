`timescale 1ns / 1ps
// Pipelined no-bus-latency synchronous SRAM, one 36-bit chip, with the board delays of the SRAM budget
module sram_model #(
  parameter int ADDRESS_BITS = 21,
  parameter int DATA_BITS = 36,
  parameter string NAME = "sram",
  // Our output register to the chip pins (3.0 ns) plus flight (1.0 ns), on clock, control and data alike
  parameter real INPUT_DELAY = 4.0,
  parameter real CLOCK_TO_OUTPUT = 2.6,
  parameter real OUTPUT_HOLD = 1.0,
  parameter real CLOCK_TO_HIGH_Z = 3.0,
  // Flight back (1.0 ns) and pad to input register (1.0 ns)
  parameter real RETURN_DELAY = 2.0,
  parameter real SETUP = 1.2,
  parameter real HOLD = 0.3
) (
  input  wire                    clock,
  input  wire [ADDRESS_BITS-1:0] address,
  inout  wire [DATA_BITS-1:0]    dq,
  input  wire                    ce_n,
  input  wire                    we_n,
  input  wire                    adv_ld,
  input  wire                    oe_n,
  input  wire                    zz,
  input  wire                    check_enable
);

  localparam int LATENCY = 2;

  if (!(OUTPUT_HOLD <= CLOCK_TO_OUTPUT && CLOCK_TO_OUTPUT <= CLOCK_TO_HIGH_Z)) begin : timing_check
    $error("sram_model: OUTPUT_HOLD, CLOCK_TO_OUTPUT and CLOCK_TO_HIGH_Z must not decrease");
  end

  logic [DATA_BITS-1:0] memory [1 << ADDRESS_BITS];

  int reads;
  int writes;
  int errors;

  function automatic void flag(string text);
    if (errors < 20) $display("sram_model %s: %s at %0t", NAME, text, $realtime);
    errors++;
  endfunction

  // Stored bit flip for error injection. A flip of the same bit again repairs it.
  task automatic flip_bit(input int unsigned word_address, input int bit_index);
    memory[word_address][bit_index] = !memory[word_address][bit_index];
  endtask

  // Stored word written directly, for the testbench's own ring content
  task automatic store(input int unsigned word_address, input logic [DATA_BITS-1:0] value);
    memory[word_address] = value;
  endtask

  logic driving_chip;
  logic clash;

  // Pins as the chip sees them
  logic                    chip_clock;
  logic [ADDRESS_BITS-1:0] chip_address;
  logic                    chip_ce_n, chip_we_n, chip_adv_ld, chip_oe_n, chip_zz;
  logic [DATA_BITS-1:0]    chip_dq;

  initial begin
    chip_clock = 1'b0;
    reads = 0;
    writes = 0;
    errors = 0;
  end

  // Board delays. Every change travels in a process of its own and keeps the value it had when it
  // left, which makes a transport delay in Icarus and in Verilator alike. A nonblocking assignment
  // with an intra-assignment delay would not do: Verilator 5 assigns the value from the end of the
  // delay, so a 4.0 ns delay turns a 150 MHz clock upside down and puts its edge on the same instant
  // as the address and data it should sample. The first pass of each loop carries the value at time
  // zero, since an input that never changes gives no event.
  real  edge_time;
  real  address_time;
  real  control_time;
  real  data_time;
  logic edge_access;
  logic edge_write_data;

  initial begin
    edge_time = -1.0e9;
    address_time = -1.0e9;
    control_time = -1.0e9;
    data_time = -1.0e9;
    edge_access = 1'b0;
    edge_write_data = 1'b0;
  end

  // Planted fault of the unit testbench: the clock taking its value from the end of the delay, as an
  // intra-assignment delay does in Verilator
  string plant;
  bit    late_clock;

  initial begin
    if (!$value$plusargs("plant=%s", plant)) plant = "";
    late_clock = plant == "late_clock";
  end

  task automatic arrive_clock(input logic value);
    #(INPUT_DELAY) chip_clock = late_clock ? clock : value;
  endtask

  task automatic arrive_address(input logic [ADDRESS_BITS-1:0] value);
    #(INPUT_DELAY);
    if (check_enable && edge_access && $realtime - edge_time < HOLD) flag("address hold");
    address_time = $realtime;
    chip_address = value;
  endtask

  task automatic arrive_control(input logic [4:0] value);
    #(INPUT_DELAY);
    if (check_enable && value[4:2] !== {chip_ce_n, chip_we_n, chip_adv_ld} && $realtime - edge_time < HOLD)
      flag("control hold");
    if (value[4:2] !== {chip_ce_n, chip_we_n, chip_adv_ld}) control_time = $realtime;
    chip_ce_n = value[4];
    chip_we_n = value[3];
    chip_adv_ld = value[2];
    chip_oe_n = value[1];
    chip_zz = value[0];
  endtask

  task automatic arrive_data(input logic [DATA_BITS-1:0] value);
    #(INPUT_DELAY);
    if (check_enable && edge_write_data && $realtime - edge_time < HOLD) flag("write data hold");
    data_time = $realtime;
    chip_dq = value;
  endtask

  initial forever begin
    fork arrive_clock(clock); join_none
    @(clock);
  end

  initial forever begin
    fork arrive_address(address); join_none
    @(address);
  end

  initial forever begin
    fork arrive_control({ce_n, we_n, adv_ld, oe_n, zz}); join_none
    @(ce_n, we_n, adv_ld, oe_n, zz);
  end

  initial forever begin
    fork arrive_data(dq); join_none
    @(dq);
  end

  // Address and control are registered at the chip's rising edge. With adv_ld high the chip goes on
  // with the operation of the last cycle at the next burst address (linear, two bits). Read data
  // leaves after the second edge from then, and write data is taken at that edge. Sleep ignores the
  // inputs and deselects. Output enable and sleep are asynchronous, so only the other inputs are
  // timed against the edge.
  logic [LATENCY:0]        read_pipe;
  logic [LATENCY:0]        write_pipe;
  logic [ADDRESS_BITS-1:0] address_pipe [LATENCY+1];
  logic [ADDRESS_BITS-1:0] burst_address;
  logic                    last_read;
  logic                    last_write;

  initial begin
    read_pipe = '0;
    write_pipe = '0;
    last_read = 1'b0;
    last_write = 1'b0;
  end

  always @(posedge chip_clock) begin
    logic sleep, load, read, write;
    logic [ADDRESS_BITS-1:0] cycle_address;

    // Reduced, because Icarus 13 finds every concatenation unknown
    if (check_enable && (^{chip_ce_n, chip_we_n, chip_adv_ld, chip_oe_n, chip_zz}) === 1'bx) flag("unknown control");
    if (check_enable && chip_zz === 1'b1) flag("sleep asserted");
    if (check_enable && $realtime - control_time < SETUP) flag("control setup");
    sleep = chip_zz === 1'b1;
    load = chip_adv_ld !== 1'b1;
    if (sleep) begin
      read = 1'b0;
      write = 1'b0;
      cycle_address = burst_address;
    end else if (load) begin
      read = chip_ce_n === 1'b0 && chip_we_n !== 1'b0;
      write = chip_ce_n === 1'b0 && chip_we_n === 1'b0;
      cycle_address = chip_address;
      if ((read || write) && $isunknown(chip_address)) flag("unknown address in an access");
      if (check_enable && (read || write) && $realtime - address_time < SETUP) flag("address setup");
    end else begin
      read = last_read;
      write = last_write;
      cycle_address = {burst_address[ADDRESS_BITS-1:2], burst_address[1:0] + 2'd1};
    end
    burst_address <= cycle_address;
    last_read <= read;
    last_write <= write;
    edge_time = $realtime;
    edge_access = load && (read || write);
    edge_write_data = write_pipe[LATENCY-1];

    if (write_pipe[LATENCY-1]) begin
      if ($isunknown(chip_dq)) flag("unknown or undriven write data");
      if (check_enable && $realtime - data_time < SETUP) flag("write data setup");
      if (driving_chip) begin
        flag("write data taken while the chip drives the bus");
        memory[address_pipe[LATENCY-1]] <= 'x;
        clash = 1'b1;
      end else begin
        memory[address_pipe[LATENCY-1]] <= chip_dq;
      end
      writes++;
    end

    read_pipe <= {read_pipe[LATENCY-1:0], read};
    write_pipe <= {write_pipe[LATENCY-1:0], write};
    address_pipe[0] <= cycle_address;
    for (int stage = 1; stage <= LATENCY; stage++) address_pipe[stage] <= address_pipe[stage - 1];
  end

  // Output stage at the chip pins: the old word holds for OUTPUT_HOLD after the edge, the bus is
  // undefined until CLOCK_TO_OUTPUT and then carries the new word. After the last word of a read
  // the chip goes on driving an undefined value until CLOCK_TO_HIGH_Z. Output enable acts at once.
  // may_drive spans every time at which the chip can drive whatever oe_n does, from the edge that
  // starts a word (clock to low impedance taken as zero) to CLOCK_TO_HIGH_Z after the one that ends it.
  logic                 output_on;
  logic                 output_known;
  logic [DATA_BITS-1:0] output_word;
  logic                 may_drive;

  initial begin
    output_on = 1'b0;
    output_known = 1'b0;
    may_drive = 1'b0;
  end

  always @(posedge chip_clock) begin
    logic                 next_on;
    logic [DATA_BITS-1:0] next_word;

    if (read_pipe[LATENCY-1]) may_drive = 1'b1;
    #(OUTPUT_HOLD);
    next_on = read_pipe[LATENCY];
    next_word = memory[address_pipe[LATENCY]];
    output_known = 1'b0;
    #(CLOCK_TO_OUTPUT - OUTPUT_HOLD);
    if (next_on) begin
      output_on = 1'b1;
      output_known = 1'b1;
      output_word = next_word;
      reads++;
    end
    #(CLOCK_TO_HIGH_Z - CLOCK_TO_OUTPUT);
    if (!next_on) begin
      output_on = 1'b0;
      may_drive = 1'b0;
    end
  end

  assign driving_chip = output_on && chip_oe_n === 1'b0;

  // The same drive as it reaches our input registers
  logic                 driving;
  logic                 drive_known;
  logic [DATA_BITS-1:0] drive_word;

  initial begin
    driving = 1'b0;
    drive_known = 1'b0;
  end

  task automatic return_drive(input logic on, input logic known, input logic [DATA_BITS-1:0] word);
    #(RETURN_DELAY);
    driving = on;
    drive_known = known;
    drive_word = word;
  endtask

  initial forever begin
    fork return_drive(driving_chip, output_known, output_word); join_none
    @(driving_chip, output_known, output_word);
  end

  // Our output registers have no delay in simulation, so the chip's drive reaches our end later than
  // it would reach our pads. Verilator ORs two drivers, so a write that met it there would store
  // wrong data.
  assign dq = driving ? (drive_known ? drive_word : 'x) : 'z;

  // Real contention puts X on the bus until the chip lets go
  initial clash = 1'b0;

  always @(negedge driving_chip) clash = 1'b0;

  assign dq = clash ? 'x : 'z;

endmodule
