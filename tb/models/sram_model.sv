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
  // Flight back (1.0 ns) and pad to input register (1.0 ns)
  parameter real RETURN_DELAY = 2.0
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

  always @(clock) chip_clock <= #(INPUT_DELAY) clock;
  always @(address) chip_address <= #(INPUT_DELAY) address;
  always @(ce_n, we_n, adv_ld, oe_n, zz) begin
    chip_ce_n <= #(INPUT_DELAY) ce_n;
    chip_we_n <= #(INPUT_DELAY) we_n;
    chip_adv_ld <= #(INPUT_DELAY) adv_ld;
    chip_oe_n <= #(INPUT_DELAY) oe_n;
    chip_zz <= #(INPUT_DELAY) zz;
  end
  always @(dq) chip_dq <= #(INPUT_DELAY) dq;

  // Address and control are registered at the chip's rising edge. With adv_ld high the chip goes on
  // with the operation of the last cycle at the next burst address (linear, two bits). Read data
  // leaves after the second edge from then, and write data is taken at that edge. Sleep ignores the
  // inputs and deselects.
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

    if (check_enable && $isunknown({chip_ce_n, chip_we_n, chip_adv_ld, chip_oe_n, chip_zz})) flag("unknown control");
    if (check_enable && chip_zz === 1'b1) flag("sleep asserted");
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
    end else begin
      read = last_read;
      write = last_write;
      cycle_address = {burst_address[ADDRESS_BITS-1:2], burst_address[1:0] + 2'd1};
    end
    burst_address <= cycle_address;
    last_read <= read;
    last_write <= write;

    if (write_pipe[LATENCY-1]) begin
      if ($isunknown(chip_dq)) flag("unknown or undriven write data");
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
  // undefined until CLOCK_TO_OUTPUT and then carries the new word. Output enable acts at once.
  logic                 output_on;
  logic                 output_known;
  logic [DATA_BITS-1:0] output_word;

  initial begin
    output_on = 1'b0;
    output_known = 1'b0;
  end

  always @(posedge chip_clock) begin
    logic                 next_on;
    logic [DATA_BITS-1:0] next_word;

    #(OUTPUT_HOLD);
    next_on = read_pipe[LATENCY];
    next_word = memory[address_pipe[LATENCY]];
    if (output_on && next_on) output_known = 1'b0;
    else output_on = 1'b0;
    #(CLOCK_TO_OUTPUT - OUTPUT_HOLD);
    output_on = next_on;
    output_known = 1'b1;
    output_word = next_word;
    if (next_on) reads++;
  end

  assign driving_chip = output_on && chip_oe_n === 1'b0;

  // The same drive as it reaches our pins
  logic                 driving;
  logic                 drive_known;
  logic [DATA_BITS-1:0] drive_word;

  initial begin
    driving = 1'b0;
    drive_known = 1'b0;
  end

  always @(driving_chip, output_known, output_word) begin
    driving <= #(RETURN_DELAY) driving_chip;
    drive_known <= #(RETURN_DELAY) output_known;
    drive_word <= #(RETURN_DELAY) output_word;
  end

  // Our pins see the chip's data until RETURN_DELAY after it stops, while our own write data leaves
  // at the clock edge because the simulation gives our output register no delay. The chip therefore
  // drives weakly, so that our write wins in that overlap, and real contention is caught at the chip
  // pins, where the write data would be taken.
  assign (weak0, weak1) dq = !driving ? 'z : drive_known ? drive_word : 'x;

  // Real contention puts X on the bus until the chip lets go
  initial clash = 1'b0;

  always @(negedge driving_chip) clash = 1'b0;

  assign dq = clash ? 'x : 'z;

endmodule
