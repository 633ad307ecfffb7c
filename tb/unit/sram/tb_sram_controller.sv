`timescale 1ns / 1ps
// Unit testbench of the SRAM controller with two SRAM chip models
module tb_sram_controller #(
  parameter int READ_LATENCY = 4
);
  import secded_pkg::*;

  localparam real SRAM_HALF_NS = 10.0 / 3.0;
  localparam real HOST_HALF_NS = 4.0;
  localparam int  RING = 1 << 21;
  localparam int  LONGEST_RECORD = 193;
  localparam int  IDLE = 0, ARMED = 1, POST = 2, FROZEN = 3;
  localparam logic [19:0] SRAM_REGION = 20'h2_0000;

  string plant;

  initial if (!$value$plusargs("plant=%s", plant)) plant = "";

  int passed;
  int failed;

  function automatic void check(bit pass, string what);
    if (pass) begin
      passed++;
      $display("pass %s", what);
    end else begin
      failed++;
      $display("FAIL %s at %0t", what, $realtime);
    end
  endfunction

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
  logic        reg_request = 1'b0;
  logic        reg_write = 1'b0;
  logic [19:0] reg_address = '0;
  logic [31:0] reg_write_data = '0;
  logic        reg_done;
  logic [31:0] reg_read_data;
  logic [2:0]  reg_status;
  logic        request_valid = 1'b0;
  logic        request_ready;
  logic [15:0] request_capture = '0;
  logic [20:0] request_address = '0;
  logic [7:0]  request_count = '0;
  logic        readout_valid;
  logic        readout_ready = 1'b1;
  logic [65:0] readout_data;
  logic        readout_active;
  wire  [1:0]  sram_clock;
  wire  [20:0] sram_address;
  wire  [71:0] sram_dq;
  wire         sram_ce_n, sram_we_n, sram_adv_ld, sram_oe_n, sram_zz;

  sram_controller #(.SRAM_READ_LATENCY(READ_LATENCY)) dut (
    .clk, .rst,
    .capture_valid, .capture_ready, .capture_data, .ring_frozen, .ring_capture_number,
    .reg_request, .reg_write, .reg_address, .reg_write_data, .reg_done, .reg_read_data, .reg_status,
    .host_clk, .host_rst, .request_valid, .request_ready, .request_capture, .request_address,
    .request_count, .readout_valid, .readout_ready, .readout_data, .readout_active,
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

  // Both sides on the bus at once at the chip pins, from the drive enables since Verilator has no X.
  // Our drive reaches the chips after the model's INPUT_DELAY.
  int   contention;
  logic fpga_drive;
  logic fpga_drive_at_chip = 1'b0;

  logic [71:0] pad_tristate;

  for (genvar bit_index = 0; bit_index < 72; bit_index++) begin : gen_pad_tristate
    assign pad_tristate[bit_index] = dut.io.gen_dq[bit_index].pad_tristate;
  end

  assign fpga_drive = !(&pad_tristate);

  // The tristate copies of the eight byte lanes must move together
  int lanes_apart = 0;

  always @(posedge clk) if (!rst && pad_tristate != '0 && pad_tristate != '1) lanes_apart++;

  task automatic fpga_drive_arrives(input logic value);
    #(4.0) fpga_drive_at_chip = value;
  endtask

  initial forever begin
    fork fpga_drive_arrives(fpga_drive); join_none
    @(fpga_drive);
  end

  always @(chip0.driving_chip, chip1.driving_chip, fpga_drive_at_chip) begin
    if ((chip0.driving_chip || chip1.driving_chip) && fpga_drive_at_chip) contention++;
  end

  // The same with the skews of the SRAM budget, at our pads and at the chip pins
  wire [1:0] our_drive = {!(&pad_tristate[71:36]), !(&pad_tristate[35:0])};
  wire [1:0] chip_drive = {chip1.may_drive, chip0.may_drive};

  bus_owner_monitor owner (.enable(!rst), .our_drive, .chip_drive);

  task automatic check_owner(string when);
    owner.measure();
    check(owner.read_write_pads > 0.0 && owner.read_write_chips > 0.0 && owner.write_read_pads > 0.0
          && owner.write_read_chips > 0.0,
          $sformatf("%s: %0d read-to-write turnarounds, margin at least %0.2f ns at our pads and %0.2f ns at the chips, write to read %0.2f and %0.2f ns",
                    when, owner.turnarounds, owner.read_write_pads, owner.read_write_chips, owner.write_read_pads,
                    owner.write_read_chips));
  endtask

  // Write cycles at the pins, seen at the edge of the SRAM clock. The chips take the data of a write
  // at the second edge after its address, so our drivers must be on in that cycle, and the word must
  // be the one issued for that address. Pins sampled at an edge where rst was high at that clk edge
  // and the two before must carry no write, because the reset holds them by then.
  logic [71:0] issued [RING];
  logic [2:0]  rst_seen = '0;
  logic [1:0]  write_seen = '0;
  logic [20:0] write_address [2];
  logic        stored_due = 1'b0;
  logic [20:0] stored_address;
  logic [71:0] stored_word;
  int          pin_writes, pin_writes_late, pin_undriven, pin_data_wrong, pin_held_writes;

  always @(posedge clk) begin
    if (dut.fabric.write_issue)
      issued[dut.fabric.written_low] = {encode(dut.fabric.head_data[63:0]), dut.fabric.head_data[63:0]};
    rst_seen <= {rst_seen[1:0], rst};
  end

  function automatic void pin_error(string what);
    if (pin_undriven + pin_data_wrong + pin_held_writes < 10) $display("pin error: %s at %0t", what, $realtime);
  endfunction

  always @(posedge sram_clock[0]) begin
    // Stored by the chips at the edge before
    if (stored_due && {chip1.memory[stored_address], chip0.memory[stored_address]} !== stored_word) begin
      pin_error($sformatf("chips hold %h at %0d after a write of %h", {chip1.memory[stored_address],
                chip0.memory[stored_address]}, stored_address, stored_word));
      pin_data_wrong++;
    end
    stored_due = 1'b0;

    // Data cycle of the write two edges back
    if (write_seen[1]) begin
      if (pad_tristate !== '0) begin
        pin_error($sformatf("write to %0d has its data cycle with tristate %h", write_address[1], pad_tristate));
        pin_undriven++;
      end else begin
        if (sram_dq !== issued[write_address[1]]) begin
          pin_error($sformatf("write to %0d carries %h, issued %h", write_address[1], sram_dq, issued[write_address[1]]));
          pin_data_wrong++;
        end
        stored_due = 1'b1;
        stored_address = write_address[1];
        stored_word = sram_dq;
      end
    end

    // Write cycle at this edge
    write_seen = {write_seen[0], sram_ce_n === 1'b0 && sram_we_n === 1'b0};
    write_address[1] = write_address[0];
    write_address[0] = sram_address;
    if (write_seen[0]) begin
      pin_writes++;
      if (rst_seen[0]) pin_writes_late++;
      if (&rst_seen) begin
        pin_error($sformatf("write to %0d on the pins in the sram reset", sram_address));
        pin_held_writes++;
      end
    end
  end

  function automatic int pin_errors();
    return pin_undriven + pin_data_wrong + pin_held_writes;
  endfunction

  // Capture words
  function automatic logic [71:0] arm_word(int number, int post_words);
    return {8'h04, 16'd0, 16'(number), 11'd0, 21'(post_words)};
  endfunction

  function automatic logic [71:0] data_word(logic [63:0] value);
    return {8'h00, value};
  endfunction

  function automatic logic [71:0] descriptor_word(logic [63:0] value);
    return {8'h01, value};
  endfunction

  function automatic logic [71:0] trigger_word(logic [63:0] value);
    return {8'h03, value};
  endfunction

  // Capture source, the read side of the capture FIFO, offering rate words a cycle
  logic [71:0] source [$];
  logic [71:0] taken [$];
  real         source_rate = 1.0;
  real         source_credit = 0.0;
  int          source_backlog_max;

  always @(posedge clk) begin
    if (capture_valid && capture_ready) begin
      taken.push_back(source.pop_front());
      source_credit -= 1.0;
    end
    if (source.size() == 0 && source_credit > 1.0) source_credit = 1.0;
    source_credit += source_rate;
    if (source_credit > source_backlog_max) source_backlog_max = int'(source_credit);
    capture_valid <= !rst && source.size() > 0 && source_credit >= 1.0;
    capture_data <= source.size() > 0 ? source[0] : '0;
  end

  // Reference ring, advanced in the controller's own slots
  logic [63:0] ring [RING];
  logic [71:0] damage [int];
  logic [10:0] table_entry [2048];
  longint      ref_written;
  int          ref_state;
  int          ref_number;
  int          ref_post;
  longint      ref_after;
  int          ref_trigger_address = -1;
  int          ref_freeze_address = -1;
  int          ref_dropped;
  int          stream_errors;

  function automatic void stream_error(string what);
    if (stream_errors < 10) $display("stream error: %s at %0t", what, $realtime);
    stream_errors++;
  endfunction

  // Readout requests as the host sent them, and the words we expect back
  typedef struct {
    int number;
    int address;
    int count;
  } request_t;

  request_t    requests [$];
  request_t    current;
  logic [65:0] expected [$];
  int          readout_errors;
  int          readout_words;
  int          status_seen [4];

  function automatic int ref_status(int number, int address);
    longint distance;
    longint post_room;
    int     flips;

    if (!(ref_state == POST || ref_state == FROZEN) || number != ref_number) return STATUS_INVALID;
    distance = (ref_written - 1 - longint'(address)) & longint'(RING - 1);
    if (distance >= (ref_written < RING ? ref_written : longint'(RING))) return STATUS_INVALID;
    if (ref_state == POST) begin
      post_room = longint'(ref_post) + LONGEST_RECORD - 1 - ref_after;
      if (distance + post_room >= RING) return STATUS_INVALID;
    end
    if (plant == "rule" && distance == 0) return STATUS_INVALID;
    flips = 0;
    if (damage.exists(address)) flips = $countones(damage[address]);

    return flips == 0 ? STATUS_GOOD : flips == 1 ? STATUS_CORRECTED : STATUS_UNCORRECTABLE;
  endfunction

  task automatic ref_reset_ring();
    ref_written = 0;
    ref_state = IDLE;
    ref_trigger_address = -1;
    ref_freeze_address = -1;
    taken.delete();
  endtask

  task automatic ref_reset();
    ref_reset_ring();
    ref_reset_host();
  endtask

  always @(posedge clk) begin
    if (!rst) begin
      // Read slot first, on the state before this cycle's write
      if (dut.fabric.advance) begin
        int status;

        while (current.count == 0 && requests.size() > 0) current = requests.pop_front();
        if (current.count == 0) begin
          stream_errors++;
          $display("FAIL read slot without a request at %0t", $realtime);
        end else begin
          status = ref_status(current.number, current.address);
          if (dut.fabric.read_address != 21'(current.address)) stream_error("read address");
          expected.push_back({2'(status), status == STATUS_INVALID ? 64'd0 : ring[current.address]});
          current.address = (current.address + 1) % RING;
          current.count--;
        end
      end

      // Then the capture word taken in this slot
      if (dut.fabric.head_take) begin
        logic [71:0] word;

        word = taken.pop_front();
        if (word !== dut.fabric.head_data) stream_error("capture word order");
        if (word[66]) begin
          ref_state = ARMED;
          ref_number = int'(word[47:32]);
          ref_post = int'(word[20:0]) > RING - LONGEST_RECORD ? RING - LONGEST_RECORD : int'(word[20:0]);
          ref_written = 0;
          ref_trigger_address = -1;
          ref_freeze_address = -1;
        end else if (ref_state == ARMED || ref_state == POST) begin
          int address;

          address = int'(ref_written % RING);
          if (!dut.fabric.write_issue || dut.fabric.written_low != 21'(address)) stream_error("ring write");
          ring[address] = word[63:0];
          damage.delete(address);
          if (address % 1024 == 0) table_entry[address / 1024] = '0;
          if (word[64]) table_entry[address / 1024] = {1'b1, 10'(address % 1024)};
          ref_written++;
          if (ref_state == POST) begin
            ref_after++;
            if (word[64] && ref_after >= ref_post) begin
              ref_state = FROZEN;
              ref_freeze_address = address;
            end
          end else if (word[65] && word[64]) begin
            ref_state = POST;
            ref_after = 0;
            ref_trigger_address = address;
          end
        end else begin
          ref_dropped++;
          if (dut.fabric.write_issue) stream_error("dropped word written");
        end
      end
    end
  end

  // Readout side
  always @(posedge host_clk) begin
    if (readout_valid && readout_ready && readout_active) begin
      logic [65:0] want;

      readout_words++;
      status_seen[readout_data[65:64]]++;
      if (expected.size() == 0) begin
        readout_errors++;
        $display("FAIL readout word with nothing expected at %0t", $realtime);
      end else begin
        want = expected.pop_front();
        if (readout_data[65:64] != want[65:64]
            || (want[65:64] <= STATUS_CORRECTED && readout_data[63:0] != want[63:0])) begin
          if (readout_errors < 10)
            $display("readout mismatch: got %0d %h, want %0d %h at %0t", readout_data[65:64],
                     readout_data[63:0], want[65:64], want[63:0], $realtime);
          readout_errors++;
        end
      end
    end
  end

  // Register access on the sram clock, with the cycles to reg_done
  task automatic reg_access(input logic write, input logic [19:0] address, output logic [31:0] data,
                            output logic [2:0] status, output int cycles);
    reg_request = 1'b1;
    reg_write = write;
    reg_address = address;
    reg_write_data = 32'hA5A5_5A5A;
    @(posedge clk);
    #0.1;
    reg_request = 1'b0;
    cycles = 1;
    while (!reg_done && cycles < 20) begin
      @(posedge clk);
      #0.1;
      cycles++;
    end
    data = reg_read_data;
    status = reg_status;
  endtask

  task automatic reg_read(input logic [15:0] offset, output logic [31:0] data);
    logic [2:0] status;
    int         cycles;

    @(posedge clk);
    #0.1;
    reg_access(1'b0, SRAM_REGION | 20'(offset), data, status, cycles);
    if (status != 3'd0 || cycles > 16) begin
      failed++;
      $display("FAIL register 0x%0h: status %0d after %0d cycles", offset, status, cycles);
    end
  endtask

  task automatic request(int number, int address, int count);
    logic ready;

    @(posedge host_clk);
    #0.1;
    request_valid = 1'b1;
    request_capture = 16'(number);
    request_address = 21'(address);
    request_count = 8'(count);
    do begin
      ready = request_ready;
      @(posedge host_clk);
      #0.1;
    end while (!ready);
    requests.push_back('{number, address, count});
    request_valid = 1'b0;
  endtask

  task automatic wait_sram(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_source();
    while (source.size() > 0 || taken.size() > 0) @(posedge clk);
    wait_sram(20);
  endtask

  task automatic wait_readout();
    int limit;

    limit = 0;
    while ((requests.size() > 0 || current.count > 0 || expected.size() > 0) && limit < 200_000) begin
      @(posedge clk);
      limit++;
    end
    wait_sram(4);
  endtask

  // Records: count data words and a descriptor, with values that name the capture and position
  int word_serial;

  task automatic push_record(int data_words, logic trigger = 1'b0);
    for (int i = 0; i < data_words; i++) begin
      word_serial++;
      source.push_back(data_word({32'hDA7A_0000 | 32'(word_serial), $urandom()}));
    end
    word_serial++;
    if (trigger) source.push_back(trigger_word({3'd4, 29'(word_serial), 32'h7716_6E72}));
    else source.push_back(descriptor_word({3'd0, 29'(word_serial), $urandom()}));
  endtask

  task automatic push_records(int words);
    while (words > 0) begin
      int length;

      length = $urandom_range(0, LONGEST_RECORD - 1);
      if (length + 1 > words) length = words - 1;
      push_record(length);
      words -= length + 1;
    end
  endtask

  // Checks
  task automatic check_registers(string when);
    logic [31:0] value, high;
    int          wrapped;

    reg_read(16'h000, value);
    wrapped = ref_written >= RING;
    check(value == {29'd0, 1'(ref_trigger_address >= 0), 1'(wrapped), 1'(ref_state == FROZEN)},
          $sformatf("%s RING_STATE %h", when, value));
    reg_read(16'h004, value);
    reg_read(16'h008, high);
    check({high, value} == ref_written, $sformatf("%s RING_WRITTEN %h%h, want %0d", when, high, value, ref_written));
    reg_read(16'h00C, value);
    check(ref_freeze_address < 0 ? value == 0 : value == (32'h8000_0000 | ref_freeze_address),
          $sformatf("%s FREEZE_ADDRESS %h, want %0d", when, value, ref_freeze_address));
    reg_read(16'h010, value);
    check(ref_trigger_address < 0 ? value == 0 : value == (32'h8000_0000 | ref_trigger_address),
          $sformatf("%s TRIGGER_ADDRESS %h, want %0d", when, value, ref_trigger_address));
    check(ring_frozen == (ref_state == FROZEN) && (ref_state == IDLE || ring_capture_number == 16'(ref_number)),
          $sformatf("%s ring_frozen %0d ring_capture_number %0d", when, ring_frozen, ring_capture_number));
  endtask

  task automatic check_table(string when);
    logic [31:0] value;
    int          errors;

    errors = 0;
    for (int page = 0; page < 2048; page++) begin
      reg_read(16'h8000 + 16'(4 * page), value);
      if (value != {16'd0, table_entry[page][10], 5'd0, table_entry[page][9:0]}) begin
        if (errors < 5) $display("page %0d: %h, want %h", page, value, table_entry[page]);
        errors++;
      end
    end
    check(errors == 0, $sformatf("%s page table, %0d entries wrong", when, errors));
  endtask

  // Every word written in this capture is in the chips with its check bits
  task automatic check_chips(string when);
    int errors;
    int words;

    errors = 0;
    words = ref_written < RING ? int'(ref_written) : RING;
    for (int back = 1; back <= words; back++) begin
      int address;
      logic [71:0] stored;

      address = int'((ref_written - back) % RING);
      stored = {chip1.memory[address], chip0.memory[address]};
      if (damage.exists(address)) stored ^= damage[address];
      if (stored !== {encode(ring[address]), ring[address]}) begin
        if (errors < 5) $display("chip word %0d: %h, want %h", address, stored, {encode(ring[address]), ring[address]});
        errors++;
      end
    end
    check(errors == 0, $sformatf("%s %0d ring words in the chips, %0d wrong", when, words, errors));
  endtask

  task automatic readout_phase(string what);
    int errors_before;
    int words_before;

    wait_readout();
    check(readout_errors == 0 && stream_errors == 0,
          $sformatf("%s: %0d readout words so far, %0d readout errors, %0d stream errors", what,
                    readout_words, readout_errors, stream_errors));
    errors_before = readout_errors;
    words_before = readout_words;
  endtask

  task automatic flip(int address, int bit_index);
    logic [71:0] mask;

    if (bit_index < 36) chip0.flip_bit(address, bit_index);
    else chip1.flip_bit(address, bit_index - 36);

    mask = '0;
    if (damage.exists(address)) mask = damage[address];
    mask[bit_index] = !mask[bit_index];
    damage[address] = mask;
  endtask

  // Fills the whole ring in the chips and the reference, then moves W as if written
  task automatic jump_written(longint written);
    for (int address = 0; address < RING; address++) begin
      logic [63:0] value;

      value = {32'hF111_0000 | 32'(address >> 16), 32'(address) ^ 32'h5A5A_0000};
      ring[address] = value;
      {chip1.memory[address], chip0.memory[address]} = {encode(value), value};
    end
    damage.delete();
    @(negedge clk);
    dut.fabric.written_low = 21'(written);
    dut.fabric.written_high = 43'(written >> 21);
    dut.fabric.low_full = 21'(written) == 21'h1F_FFFF;
    dut.fabric.wrapped = written >= RING;
    ref_written = written;
  endtask

  // Readout FIFO fill as its writer sees it
  int fill_max;

  always @(posedge clk) if (int'(dut.fabric.output_used) > fill_max) fill_max = int'(dut.fabric.output_used);

  // Bus use over a window. A cycle is loaded while a write waits or a read group can run, and a write
  // is held either by a read group or by the two idle cycles after one (or an arm).
  int bus_cycles, bus_loaded, bus_writes, bus_reads, bus_held_group, bus_held_turn, bus_groups;
  bit bus_counting = 1'b0;

  task automatic bus_start();
    bus_counting = 1'b1;
    bus_cycles = 0;
    bus_loaded = 0;
    bus_writes = 0;
    bus_reads = 0;
    bus_held_group = 0;
    bus_held_turn = 0;
    bus_groups = 0;
    source_backlog_max = 0;
  endtask

  always @(posedge clk) begin
    if (!rst && bus_counting) begin
      bus_cycles++;
      if (dut.fabric.write_wanted || (dut.fabric.request_open && (dut.fabric.read_mode || dut.fabric.read_room)))
        bus_loaded++;
      if (dut.fabric.write_issue) bus_writes++;
      if (dut.fabric.read_issue) bus_reads++;
      if (dut.fabric.write_wanted && dut.fabric.read_mode) bus_held_group++;
      if (dut.fabric.write_wanted && !dut.fabric.read_mode && !dut.fabric.write_issue) bus_held_turn++;
      if (dut.fabric.read_mode && !dut.fabric.read_mode_last) bus_groups++;
    end
  end

  // Readout taken by the host at one word in readout_pace host cycles, or at every cycle with 0
  int readout_pace = 0;
  int pace_count = 0;

  always @(posedge host_clk) begin
    if (readout_pace > 0) begin
      pace_count = pace_count >= readout_pace - 1 ? 0 : pace_count + 1;
      readout_ready <= pace_count == 0;
    end
  end

  task automatic bus_report(string what, output real write_rate, output real read_rate, output real share,
                            output real efficiency);
    bus_counting = 1'b0;
    write_rate = 64.0 * 150.0e6 * bus_writes / bus_cycles / 1.0e9;
    read_rate = 64.0 * 150.0e6 * bus_reads / bus_cycles / 1.0e9;
    share = 100.0 * (bus_writes + bus_reads) / bus_cycles;
    efficiency = 100.0 * (bus_writes + bus_reads) / bus_loaded;
    $display("efficiency %s: %0d cycles, %0d loaded, %0d writes, %0d reads in %0d groups, writes held %0d cycles by groups and %0d by turnarounds",
             what, bus_cycles, bus_loaded, bus_writes, bus_reads, bus_groups, bus_held_group, bus_held_turn);
    $display("efficiency %s: capture %.2f Gb/s, readout %.2f Gb/s, together %.2f Gb/s of 9.6, %.1f%% of cycles, %.1f%% of loaded cycles, capture backlog at most %0d words",
             what, write_rate, read_rate, write_rate + read_rate, share, efficiency, source_backlog_max);
  endtask

  // Sequence
  logic [31:0] value;
  logic [2:0]  status;
  int          cycles;
  int          invalid_before;

  initial begin
    for (int page = 0; page < 2048; page++) table_entry[page] = '0;
    ref_reset();

    // Hsiao code against the specification's examples, and every column odd and distinct
    check(encode(64'h0000_0000_0000_0001) == (plant == "example" ? 8'h06 : 8'h07), "check bits of 0x0000000000000001 are 0x07");
    check(encode(64'h0123_4567_89AB_CDEF) == 8'h42, "check bits of 0x0123456789ABCDEF are 0x42");
    check(encode('1) == 8'hD8, "check bits of all ones are 0xD8");
    begin
      int bad;

      bad = 0;
      for (int i = 0; i < 64; i++) begin
        if ($countones(COLUMNS[8 * i +: 8]) % 2 == 0) bad++;
        for (int j = 0; j < i; j++) if (COLUMNS[8 * i +: 8] == COLUMNS[8 * j +: 8]) bad++;
        if ($countones(COLUMNS[8 * i +: 8]) == 1) bad++;
      end
      check(bad == 0, "all 72 columns odd and distinct");
    end
    plant_stop();

    // Planted faults: one idle cycle between a read and a following write, one lane kept off the bus
    if (plant == "turnaround") force dut.fabric.read_mode_last = 1'b0;
    if (plant == "lane") force dut.fabric.bus_dq_tristate[5] = 1'b1;

    // Out of reset
    repeat (10) @(posedge clk);
    @(posedge clk);
    #0.1 rst = 1'b0;
    @(posedge host_clk);
    #0.1 host_rst = 1'b0;
    wait_sram(2100);

    check_registers("after reset");
    reg_read(16'h014, value);
    check(value == 0, "ECC_CORRECTED zero after reset");
    reg_read(16'h018, value);
    check(value == 0, "ECC_UNCORRECTABLE zero after reset");
    reg_read(16'h01C, value);
    check(value == 0, "ECC_LAST zero after reset");
    reg_read(16'h020, value);
    check(value == 32'(READ_LATENCY), $sformatf("READ_TIMING %h: latency %0d, delay 0", value, READ_LATENCY));
    @(posedge clk);
    #0.1;
    reg_access(1'b0, SRAM_REGION | 20'h024, value, status, cycles);
    check(status == 3'd4 && cycles <= 16, $sformatf("unmapped 0x024 gives ADDRESS (%0d)", status));
    @(posedge clk);
    #0.1;
    reg_access(1'b0, SRAM_REGION | 20'hA000, value, status, cycles);
    check(status == 3'd4, $sformatf("page 2048 gives ADDRESS (%0d)", status));
    @(posedge clk);
    #0.1;
    reg_access(1'b1, SRAM_REGION | 20'h000, value, status, cycles);
    check(status == 3'd4 && cycles <= 16, $sformatf("write to RING_STATE gives ADDRESS (%0d)", status));
    @(posedge clk);
    #0.1;
    reg_access(1'b0, SRAM_REGION | 20'h002, value, status, cycles);
    check(status == 3'd4, $sformatf("unaligned address gives ADDRESS (%0d)", status));

    // Capture 5: ARMED, words readable in no state before the trigger
    source.push_back(arm_word(5, 300));
    push_records(2500);
    wait_source();
    check_registers("ARMED");
    request(5, 0, 100);
    readout_phase("ARMED reads all invalid");
    check(status_seen[STATUS_INVALID] == 100, $sformatf("ARMED gave %0d invalid words of 100", status_seen[STATUS_INVALID]));

    // Trigger, then post-trigger words with readout running beside them. With P = 300 the freeze
    // comes on the descriptor that is the 300th word after the trigger record.
    push_record(0, 1'b1);
    push_records(150);
    push_record(149);
    push_records(40);
    source_rate = 0.5;
    fork
      begin
        for (int i = 0; i < 12; i++) request(5, 2400 + 30 * i, 120);
      end
    join
    readout_phase("POST reads against the readable range");
    plant_stop();
    wait_source();
    source_rate = 1.0;
    check(ref_state == FROZEN && ref_freeze_address == 2500 + 300, $sformatf("freeze at %0d on the 300th word", ref_freeze_address));
    check_registers("FROZEN");
    check_chips("FROZEN");
    check_table("FROZEN");

    // Frozen: words after the freeze are dropped, reads over and around the ring
    request(5, 0, 168);
    request(5, 2700, 168);
    request(5, 2900, 50);
    request(5, RING - 20, 40);
    request(4, 100, 10);
    readout_phase("FROZEN reads");
    plant_stop();
    check(ref_dropped == 40, $sformatf("%0d words dropped after the freeze", ref_dropped));

    // Single errors on all 72 bits, and double errors, on both chips
    for (int bit_index = 0; bit_index < 72; bit_index++) flip(1000 + bit_index, bit_index);
    for (int pair = 0; pair < 48; pair++) begin
      int first, second;

      first = $urandom_range(0, 71);
      do second = $urandom_range(0, 71); while (second == first);
      if (pair < 8) begin
        first = pair;
        second = 64 + pair;
      end
      flip(1200 + pair, first);
      flip(1200 + pair, second);
    end
    request(5, 1000, 72);
    readout_phase("single errors on 72 bits");
    request(5, 1200, 48);
    readout_phase("double errors");
    reg_read(16'h014, value);
    check(value == 72, $sformatf("ECC_CORRECTED %0d after 72 single errors", value));
    reg_read(16'h018, value);
    check(value == 48, $sformatf("ECC_UNCORRECTABLE %0d after 48 double errors", value));
    reg_read(16'h01C, value);
    check(value == (32'h8000_0000 | (1200 + 47)), $sformatf("ECC_LAST %h is the last double error", value));
    request(5, 1000, 1);
    readout_phase("one more single error");
    reg_read(16'h01C, value);
    check(value == (32'h4000_0000 | 1000), $sformatf("ECC_LAST %h is the single error", value));

    // Re-arm while a read of the old capture runs: words after the arm are invalid
    invalid_before = status_seen[STATUS_INVALID];
    fork
      request(5, 100, 168);
      begin
        wait_sram(60);
        source.push_back(arm_word(6, 1000));
        push_records(100);
      end
    join
    readout_phase("re-arm during a read");
    check(status_seen[STATUS_INVALID] > invalid_before && status_seen[STATUS_INVALID] < invalid_before + 168,
          $sformatf("re-arm turned the last %0d of 168 words invalid", status_seen[STATUS_INVALID] - invalid_before));
    wait_source();
    check_registers("capture 6 ARMED");

    // Capture 6 near a wrap: the ring is full, W is moved past 2^32, and the trigger comes with the
    // oldest words about to be overwritten
    jump_written(64'h1_0000_0000 + 64'(RING) - 400);
    check_registers("W moved");
    push_records(200);
    push_record(0, 1'b1);
    source_rate = 0.6;
    push_records(1100);
    for (int i = 0; i < 8; i++) begin
      request(6, (RING - 200 + 60 * i) % RING, 100);
      request(6, (RING - 400 + 60 * i) % RING, 100);
    end
    readout_phase("POST across the wrap");
    wait_source();
    check_registers("after the wrap");
    check_chips("after the wrap");
    request(6, RING - 300, 168);
    request(6, 500, 168);
    readout_phase("FROZEN after the wrap");
    check_table("after the wrap");

    // Bus efficiency at the gapless capture rate, first with readout as fast as the host takes it,
    // where every cycle is loaded, then with the host taking 1 Gb/s
    source_rate = 5.56e9 / 64.0 / 150.0e6;
    source.push_back(arm_word(7, RING - LONGEST_RECORD));
    push_record(0, 1'b1);
    push_records(40_000);
    wait_sram(2000);
    bus_start();
    for (int i = 0; i < 50; i++) request(7, 10 + 168 * i, 168);
    begin
      real write_rate, read_rate, share, efficiency;

      bus_report("unpaced", write_rate, read_rate, share, efficiency);
      check(write_rate > 5.5 && read_rate >= 1.0 && share >= 70.0 && source_backlog_max < 1024,
            $sformatf("capture keeps up at 5.56 Gb/s with readout as fast as the host takes it, data in %.1f%% of the cycles",
                      share));
    end
    readout_phase("readout beside gapless capture");

    wait_source();
    push_records(60_000);
    wait_sram(2000);
    readout_pace = 8;
    fork
      for (int i = 0; i < 40; i++) request(7, 20_000 + 168 * i, 168);
      begin
        real write_rate, read_rate, share, efficiency;

        wait_sram(4000);
        bus_start();
        wait_sram(40_000);
        bus_report("at 1 Gb/s", write_rate, read_rate, share, efficiency);
        check(write_rate > 5.5 && read_rate >= 0.98 && efficiency >= 70.0 && source_backlog_max < 1024,
              $sformatf("capture keeps up at 5.56 Gb/s with readout at 1 Gb/s, data in %.1f%% of the loaded cycles",
                        efficiency));
      end
    join
    readout_phase("readout at 1 Gb/s beside gapless capture");
    readout_pace = 0;
    @(posedge host_clk);
    #0.1 readout_ready = 1'b1;
    check_owner("after the efficiency runs");
    source_rate = 1.0;

    // The host holds the readout back: the FIFO fills and the reads wait for space
    wait_source();
    @(posedge host_clk);
    #0.1 readout_ready = 1'b0;
    fill_max = 0;
    for (int i = 0; i < 6; i++) request(7, 100 + 168 * i, 168);
    wait_sram(3000);
    check(fill_max >= 500 && fill_max <= 512 && dut.fabric.request_open,
          $sformatf("readout FIFO filled to %0d of 512 entries and the reads waited", fill_max));
    @(posedge host_clk);
    #0.1 readout_ready = 1'b1;
    readout_phase("readout after the host held it back");

    // An sram reset in mid-capture and mid-readout, then an access in the first cycle after it
    fork
      request(7, 20_000, 168);
      begin
        wait_sram(40);
        #1.3;
        rst = 1'b1;
        source.delete();
        ref_reset_ring();

        // The host side learns of the reset through its synchronizers and can take words from
        // before the reset until then, so the expected words go only once the port has closed
        wait (!readout_active);
        ref_reset_host();
        for (int page = 0; page < 2048; page++) table_entry[page] = '0;
      end
    join
    wait_sram(100);
    check(!readout_active && !capture_ready, "readout and capture ports closed in the sram reset");
    #0.1 rst = 1'b0;
    source.push_back(arm_word(8, 10));
    push_records(30);
    push_record(0, 1'b1);
    push_records(40);
    reg_access(1'b0, SRAM_REGION | 20'h004, value, status, cycles);
    check(status == 0 && value == 0 && cycles <= 16, "RING_WRITTEN_LOW is zero in the first cycle after the sram reset");
    request(8, 0, 20);
    readout_phase("readout right after the sram reset");
    for (int i = 0; i < 4; i++) begin
      reg_read(16'h014 + 16'(4 * i), value);
      if (i < 3) check(value == 0, $sformatf("ECC register 0x%0h cleared by the sram reset", 16'h014 + 16'(4 * i)));
    end
    check_table("after the sram reset");
    wait_source();
    check_registers("capture 8 after the sram reset");
    request(8, 0, 80);
    readout_phase("capture 8");

    // A host reset in mid-readout
    fork
      request(8, 0, 168);
      begin
        wait_sram(30);
        #1.3;
        host_rst = 1'b1;
        ref_reset_host();
      end
    join
    repeat (20) @(posedge host_clk);
    #0.1 host_rst = 1'b0;
    request(8, 30, 50);
    readout_phase("readout after the host reset");

    // A full wrap of the ring with nothing moved by the testbench, and page table reads of the page
    // being written, which may return the entry before or after each update
    source.push_back(arm_word(9, 200));
    begin
      int left;
      int race_reads;
      int race_bad;

      left = RING + 5000;
      race_reads = 0;
      race_bad = 0;
      while (left > 0) begin
        if (source.size() < 2000) begin
          push_records(1000);
          left -= 1000;
        end
        if (race_reads < 300 && ref_state == ARMED) begin
          int          page;
          logic [10:0] seen [$];

          page = int'((ref_written % RING) / 1024);
          seen.push_back(table_entry[page]);
          reg_request = 1'b1;
          reg_write = 1'b0;
          reg_address = SRAM_REGION | 20'h8000 | 20'(4 * page);
          @(posedge clk);
          #0.1;
          reg_request = 1'b0;
          while (!reg_done) begin
            seen.push_back(table_entry[page]);
            @(posedge clk);
            #0.1;
          end
          seen.push_back(table_entry[page]);
          begin
            int found;

            found = 0;
            foreach (seen[i]) if (reg_read_data[15:0] == (16'(seen[i][10]) << 15 | 16'(seen[i][9:0]))) found = 1;
            if (!found) race_bad++;
          end
          race_reads++;
        end else begin
          @(posedge clk);
        end
      end
      check(race_bad == 0 && race_reads == 300,
            $sformatf("%0d page table reads beside its updates, %0d inconsistent", race_reads, race_bad));
    end
    push_record(0, 1'b1);
    push_records(400);
    wait_source();
    check_registers("capture 9 after a full wrap");
    check_chips("capture 9 after a full wrap");
    request(9, RING - 84, 168);
    request(9, ref_freeze_address - 100, 168);
    readout_phase("capture 9 reads across the wrap");

    // Resets of the sram domain while the ring is written in every cycle, armed with a long
    // post-trigger amount and triggered in odd rounds. Each reset comes at its own offset into the
    // words, and the writes that still reach the pins after it must be driven in their data cycles.
    for (int round = 0; round < 24; round++) begin
      int errors_before, writes_before, late_before, offset;

      errors_before = pin_errors();
      writes_before = pin_writes;
      late_before = pin_writes_late;
      source.push_back(arm_word(10 + round, 100_000));
      push_records(150);
      if (round % 2 == 1) push_record(0, 1'b1);
      push_records(3000);
      while (ref_number != 10 + round || ref_state == IDLE || ref_written < 400) @(posedge clk);
      offset = 3 * round + int'($urandom_range(0, 2));
      wait_sram(offset);

      #1.3 rst = 1'b1;
      wait_sram(2);
      #0.1;
      source.delete();
      ref_reset_ring();
      wait (!readout_active);
      ref_reset_host();
      for (int page = 0; page < 2048; page++) table_entry[page] = '0;
      wait_sram(8 + round % 5);
      #0.1 rst = 1'b0;

      check(pin_errors() == errors_before,
            $sformatf("sram reset %0d cycles into the words of capture %0d: %0d write cycles at the pins, %0d of them after rst rose, %0d errors",
                      offset, 10 + round, pin_writes - writes_before, pin_writes_late - late_before,
                      pin_errors() - errors_before));
    end
    check(pin_writes_late >= 24, $sformatf("%0d writes reached the pins after an sram reset in 24 rounds", pin_writes_late));
    source.push_back(arm_word(40, 10));
    push_records(30);
    push_record(0, 1'b1);
    push_records(40);
    wait_source();
    check_registers("capture 40 after the reset rounds");
    check_chips("capture 40 after the reset rounds");
    request(40, 0, 60);
    readout_phase("capture 40");

    check(pin_errors() == 0,
          $sformatf("%0d write cycles at the pins: %0d data cycles not driven, %0d wrong words, %0d writes in an sram reset",
                    pin_writes, pin_undriven, pin_data_wrong, pin_held_writes));
    check(contention == 0, $sformatf("%0d bus contentions", contention));
    check_owner("whole run");
    check(lanes_apart == 0, $sformatf("%0d cycles with the byte lane tristates apart", lanes_apart));
    check(chip0.errors + chip1.errors == 0, $sformatf("%0d chip model errors", chip0.errors + chip1.errors));
    $display("chips: %0d reads, %0d writes", chip0.reads + chip1.reads, chip0.writes + chip1.writes);
    $display("tb_sram_controller: %0d passed, %0d failed", passed, failed);
    $finish;
  end

  // A planted run stops at the first phase that caught it
  task automatic plant_stop();
    if (plant == "turnaround") begin
      check_owner("so far");
      check(contention == 0, $sformatf("%0d bus contentions so far", contention));
      check(chip0.errors + chip1.errors == 0, $sformatf("%0d chip model errors so far", chip0.errors + chip1.errors));
    end
    if (plant == "lane") check(lanes_apart == 0, $sformatf("%0d cycles with the byte lane tristates apart so far", lanes_apart));
    if (plant != "" && failed > 0) begin
      $display("tb_sram_controller: %0d passed, %0d failed", passed, failed);
      $finish;
    end
  endtask

  task automatic ref_reset_host();
    current.count = 0;
    requests.delete();
    expected.delete();
  endtask

  initial begin
    #50ms;
    $display("FAIL timeout");
    $display("tb_sram_controller: %0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
