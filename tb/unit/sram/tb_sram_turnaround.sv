`timescale 1ns / 1ps
// Read, turnaround, write on the SRAM bus, for Verilator and Icarus alike
module tb_sram_turnaround;
  import secded_pkg::*;

  localparam real SRAM_HALF_NS = 10.0 / 3.0;
  localparam real HOST_HALF_NS = 4.0;
  localparam int  WORDS = 3000;
  localparam logic [7:0] READ_COUNT_BITS = 8'd12;
  localparam int  READ_COUNT = int'(READ_COUNT_BITS);
  localparam int  TRACE_EVENTS = 48;

  string plant;

  initial if (!$value$plusargs("plant=%s", plant)) plant = "";

  int passed = 0;
  int failed = 0;

  task automatic check(input bit pass, input string what);
    if (pass) begin
      passed++;
      $display("pass %s", what);
    end else begin
      failed++;
      $display("FAIL %s at %0t", what, $realtime);
    end
  endtask

  // Clocks and resets
  logic clk = 1'b0;
  logic host_clk = 1'b0;
  logic rst = 1'b1;
  logic host_rst = 1'b1;

  always #(SRAM_HALF_NS) clk = !clk;
  always #(HOST_HALF_NS) host_clk = !host_clk;

  // Device and SRAM chips
  logic        capture_valid = 1'b0;
  logic        capture_ready;
  logic [71:0] capture_data = '0;
  logic        ring_frozen;
  logic [15:0] ring_capture_number;
  logic        reg_done;
  logic [31:0] reg_read_data;
  logic [2:0]  reg_status;
  logic        request_valid = 1'b0;
  logic        request_ready;
  logic [20:0] request_address = '0;
  logic        readout_valid;
  logic [65:0] readout_data;
  logic        readout_active;
  wire  [1:0]  sram_clock;
  wire  [20:0] sram_address;
  wire  [71:0] sram_dq;
  wire         sram_ce_n, sram_we_n, sram_adv_ld, sram_oe_n, sram_zz;

  sram_controller dut (
    .clk, .rst,
    .capture_valid, .capture_ready, .capture_data, .ring_frozen, .ring_capture_number,
    .reg_request(1'b0), .reg_write(1'b0), .reg_address(20'd0), .reg_write_data(32'd0),
    .reg_done, .reg_read_data, .reg_status,
    .host_clk, .host_rst, .request_valid, .request_ready, .request_capture(16'd1), .request_address,
    .request_count(READ_COUNT_BITS), .readout_valid, .readout_ready(1'b1), .readout_data, .readout_active,
    .sram_clock, .sram_address, .sram_dq, .sram_ce_n, .sram_we_n, .sram_adv_ld, .sram_oe_n, .sram_zz
  );

  sram_model #(.NAME("chip 0")) chip0 (
    .clock(sram_clock[0]), .address(sram_address), .dq(sram_dq[35:0]), .ce_n(sram_ce_n),
    .we_n(sram_we_n), .adv_ld(sram_adv_ld), .oe_n(sram_oe_n), .zz(sram_zz), .check_enable(!rst)
  );

  sram_model #(.NAME("chip 1")) chip1 (
    .clock(sram_clock[1]), .address(sram_address), .dq(sram_dq[71:36]), .ce_n(sram_ce_n),
    .we_n(sram_we_n), .adv_ld(sram_adv_ld), .oe_n(sram_oe_n), .zz(sram_zz), .check_enable(!rst)
  );

  // Ring word k holds a value made from k, with every bit of both chips in use. Every other word
  // has chip 0's half all zero, as many capture words have. Such a word leaves the bus unchanged at
  // our end while the chip's last read word is still there, which once hid it from the chip.
  function automatic logic [63:0] ring_value(input int address);
    logic [31:0] low;
    logic [31:0] high;

    low = address;
    high = low * 32'h9E37_79B9;
    if (address % 2 == 1) return {high[31:4], 36'd0};
    return {high ^ 32'h5A5A_A5A5, low ^ 32'hC3C3_0000};
  endfunction

  // Capture stream: an arm marker, the trigger record, then data words on two cycles of three, so
  // reads find free slots and every read group is followed by a turnaround before the next write
  int   sent = 0;
  int   phase = 0;
  logic streaming = 1'b0;

  always @(posedge clk) begin
    if (capture_valid && capture_ready) sent = sent + 1;
    phase = phase == 2 ? 0 : phase + 1;
    capture_valid <= streaming && phase != 0 && sent <= WORDS;
    if (sent == 0) capture_data <= {8'h04, 16'd0, 16'd1, 11'd0, 21'd100000};
    else if (sent == 1) capture_data <= {8'h03, ring_value(0)};
    else capture_data <= {8'h00, ring_value(sent - 1)};
  end

  // Readout requests across the words already written, and the words that come back
  int requests = 0;
  int request_start [0:4095];
  int answered = 0;
  int answer_word = 0;
  int readout_words = 0;
  int readout_errors = 0;

  always @(posedge host_clk) begin
    if (readout_valid && readout_active) begin
      int address;

      address = request_start[answered] + answer_word;
      if (readout_data[65:64] != 2'd0 || readout_data[63:0] != ring_value(address)) begin
        if (readout_errors < 5)
          $display("readout word %0d: status %0d data %h, want %h", address, readout_data[65:64],
                   readout_data[63:0], ring_value(address));
        readout_errors++;
      end
      readout_words++;
      answer_word++;
      if (answer_word == READ_COUNT) begin
        answer_word = 0;
        answered++;
      end
    end
  end

  task automatic request_block(input int address);
    logic ready;

    @(posedge host_clk);
    #0.1;
    request_valid = 1'b1;
    request_address = address[20:0];
    request_start[requests] = address;
    requests++;
    ready = 1'b0;
    while (!ready) begin
      ready = request_ready;
      @(posedge host_clk);
      #0.1;
    end
    request_valid = 1'b0;
  endtask

  // Accesses at chip 0's pins: a write must be registered three or more cycles after a read (read,
  // two idle cycles, write). We count the writes at exactly three and any closer one.
  logic [2:0] read_history = '0;
  bit         after_read [0:WORDS];
  int         turnaround_writes = 0;
  int         close_writes = 0;
  int         trace_events = 0;
  real        trace_start = -1.0;

  always @(posedge chip0.chip_clock) begin
    logic selected;
    logic writing;

    selected = chip0.chip_ce_n === 1'b0 && chip0.chip_adv_ld !== 1'b1;
    writing = selected && chip0.chip_we_n === 1'b0;
    if (!rst && writing && read_history != '0 && int'(chip0.chip_address) <= WORDS) begin
      after_read[int'(chip0.chip_address)] = 1'b1;
      if (read_history[1:0] != '0) close_writes++;
      else turnaround_writes++;
    end
    read_history <= {read_history[1:0], selected && !writing};
  end

  // Our drive and the times at which each chip may drive, for the bus ownership check
  logic [71:0] pad_tristate;

  for (genvar bit_index = 0; bit_index < 72; bit_index++) begin : gen_pad_tristate
    assign pad_tristate[bit_index] = dut.io.gen_dq[bit_index].pad_tristate;
  end

  wire [1:0] our_drive = {!(&pad_tristate[71:36]), !(&pad_tristate[35:0])};
  wire [1:0] chip_drive = {chip1.may_drive, chip0.may_drive};

  bus_owner_monitor owner (.enable(!rst), .our_drive, .chip_drive);

  // One read, turnaround, write at our pins and at the chip pins, from the read to the write data
  always @(posedge clk) begin
    if (!rst && trace_start < 0.0 && dut.fabric.read_issue && dut.fabric.state == 2'd2) begin
      trace_start = $realtime;
      $display("trace: read slot at %0.3f ns, times from there; dq and chip dq are bits 8:0 of chip 0", trace_start);
    end
  end

  always @(clk, sram_ce_n, sram_we_n, sram_oe_n, sram_dq[8:0], chip0.chip_clock, chip0.chip_oe_n,
           chip0.driving_chip, chip0.chip_dq[8:0]) begin
    if (trace_start >= 0.0 && trace_events < TRACE_EVENTS && $realtime > trace_start) begin
      trace_events++;
      $display("trace: %7.3f clk %b ce_n %b we_n %b oe_n %b drive %b dq %03h | chip clock %b oe_n %b driving %b dq %03h",
               $realtime - trace_start, clk, sram_ce_n, sram_we_n, sram_oe_n, !dut.io.gen_dq[0].pad_tristate,
               sram_dq[8:0], chip0.chip_clock, chip0.chip_oe_n, chip0.driving_chip, chip0.chip_dq[8:0]);
    end
  end

  // Sequence
  initial begin
    int errors;
    int turnaround_errors;

    for (int address = 0; address <= WORDS; address++) after_read[address] = 1'b0;

    // Planted fault: one idle cycle at a read-to-write turnaround, as the controller had before
    if (plant == "one_idle") force dut.fabric.read_mode_last = 1'b0;

    repeat (10) @(posedge clk);
    #0.1 rst = 1'b0;
    @(posedge host_clk);
    #0.1 host_rst = 1'b0;
    repeat (2100) @(posedge clk);

    streaming = 1'b1;
    while (int'(dut.fabric.written_low) < 200) @(posedge clk);
    while (int'(dut.fabric.written_low) < WORDS - 100 && requests < 4096) begin
      request_block((requests * 7 * READ_COUNT) % (int'(dut.fabric.written_low) - READ_COUNT));
      repeat (4) @(posedge host_clk);
    end
    while (sent <= WORDS) @(posedge clk);
    for (int wait_cycles = 0; wait_cycles < 2000 && readout_words < requests * READ_COUNT; wait_cycles++)
      @(posedge clk);
    repeat (20) @(posedge clk);

    // Every word in the chips as written, with its check bits
    errors = 0;
    turnaround_errors = 0;
    for (int address = 0; address < WORDS; address++) begin
      logic [71:0] stored;

      stored = {chip1.memory[address], chip0.memory[address]};
      if (stored !== {encode(ring_value(address)), ring_value(address)}) begin
        if (errors < 5)
          $display("chip word %0d: %h, want %h%s", address, stored, {encode(ring_value(address)), ring_value(address)},
                   after_read[address] ? ", written right after a read" : "");
        errors++;
        if (after_read[address]) turnaround_errors++;
      end
    end

`ifdef VERILATOR
    $display("simulator: Verilator");
`else
    $display("simulator: Icarus");
`endif
    check(int'(dut.fabric.written_low) == WORDS, $sformatf("%0d words written, want %0d", dut.fabric.written_low, WORDS));
    owner.measure();
    check(turnaround_writes >= 50 && close_writes == 0,
          $sformatf("%0d writes three cycles after a read, %0d closer", turnaround_writes, close_writes));
    check(owner.turnarounds >= 100 && owner.read_write_pads > 0.0 && owner.read_write_chips > 0.0,
          $sformatf("%0d read-to-write turnarounds on both chips, margin at least %0.2f ns at our pads and %0.2f ns at the chips",
                    owner.turnarounds, owner.read_write_pads, owner.read_write_chips));
    check(owner.write_read_pads > 0.0 && owner.write_read_chips > 0.0,
          $sformatf("write-to-read margin at least %0.2f ns at our pads and %0.2f ns at the chips",
                    owner.write_read_pads, owner.write_read_chips));
    check(errors == 0, $sformatf("%0d ring words wrong in the chips, %0d of them written right after a read",
                                 errors, turnaround_errors));
    check(readout_words >= 600 && readout_words == requests * READ_COUNT && readout_errors == 0,
          $sformatf("%0d readout words during capture of %0d requested, %0d wrong", readout_words,
                    requests * READ_COUNT, readout_errors));
    check(chip0.errors + chip1.errors == 0, $sformatf("%0d chip model errors", chip0.errors + chip1.errors));
    $display("tb_sram_turnaround: %0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #2ms;
    $display("FAIL timeout");
    $display("tb_sram_turnaround: %0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
