`timescale 1ns / 1ps
// SRAM bus efficiency over the capture window, with capture readout over the port in POST.
//
// From the arm to the freeze we count every sram clock cycle in which the controller has work
// queued (a ring write waiting, or a readout request open with a read group running or room in the
// readout FIFO for one to start) and every word that the chips see written or read at their pins.
// The ratio is the share of loaded bus cycles that carry data, which is what the 70% efficiency of
// the SRAM budget stands for. While the ring is in
// POST we read it back through the host client, oldest words first, and compare every word with
// the chips.
module sram_efficiency #(
  parameter bit HOST_BUILT = 0,
  parameter bit CAPTURE_BUILT = 0
) (
  input  logic finish,
  output int   checks_passed,
  output int   checks_failed
);

  /* verilator no_inline_module */

  localparam logic [1:0] ARMED = 2'd1;
  localparam logic [1:0] POST = 2'd2;
  localparam int READ_WORDS = 168;
  localparam int STATUS_OK = 0;

  // Cases measured, and whether the 70% floor applies to them
  bit   enabled;
  bit   floor_applies;
  real  floor_percent = 70.0;
  bit   readout_fault;
  bit   readout_off;

  initial begin
    string name;
    if (!$value$plusargs("case_name=%s", name)) name = "";
    case (name)
      "capture_paced_full", "capture_gapless_full": begin
        enabled = 1;
        floor_applies = 1;
      end
      default: enabled = 0;
    endcase
    void'($value$plusargs("sram_efficiency_floor=%f", floor_percent));
    readout_fault = $test$plusargs("readout_expect_fault");
    readout_off = $test$plusargs("no_post_readout");
  end

  // Window and counts
  longint window_cycles;
  longint queued_cycles;
  longint write_words;
  longint read_words;
  real    window_start_ns;
  real    window_end_ns;
  bit     window_seen;

`ifdef TB_CAPTURE
  wire        sram_clk = tb_top.dut.u_sram_controller.fabric.clk;
  wire [1:0]  ring_state = tb_top.dut.u_sram_controller.fabric.state;
  wire        write_wanted = tb_top.dut.u_sram_controller.fabric.write_wanted;
  wire        read_waiting = tb_top.dut.u_sram_controller.fabric.request_open
                             && (tb_top.dut.u_sram_controller.fabric.read_mode
                                 || tb_top.dut.u_sram_controller.fabric.read_room);
  wire [15:0] ring_number = tb_top.dut.u_sram_controller.fabric.capture_number;
  wire [20:0] ring_written = tb_top.dut.u_sram_controller.fabric.written_low;
  wire        in_window = ring_state == ARMED || ring_state == POST;

  always @(posedge sram_clk) begin
    if (enabled && tb_top.running && !tb_top.dut.sram_rst && in_window) begin
      if (!window_seen) window_start_ns = $realtime;
      window_seen <= 1;
      window_end_ns = $realtime;
      window_cycles++;
      if (write_wanted || read_waiting) queued_cycles++;
    end
  end

  // Words at the chip pins, taken on chip 0 since both chips share every control pin. For each
  // word written we keep its time and which of the eight cycles before it were reads.
  logic [7:0] read_history;
  real        write_time [logic [20:0]];
  logic [7:0] write_history [logic [20:0]];

  always @(posedge tb_top.gen_sram[0].u_chip.chip_clock) begin
    bit selected, writing;
    selected = tb_top.gen_sram[0].u_chip.chip_ce_n === 1'b0 && tb_top.gen_sram[0].u_chip.chip_adv_ld !== 1'b1;
    writing = selected && tb_top.gen_sram[0].u_chip.chip_we_n === 1'b0;
    if (enabled && tb_top.running && !tb_top.dut.sram_rst && in_window && selected) begin
      if (writing) begin
        write_words++;
        write_time[tb_top.gen_sram[0].u_chip.chip_address] = $realtime;
        write_history[tb_top.gen_sram[0].u_chip.chip_address] = read_history;
      end else begin
        read_words++;
      end
    end
    read_history <= {read_history[6:0], selected && !writing};
  end
`else
  wire [1:0]  ring_state = '0;
  wire [15:0] ring_number = '0;
  wire [20:0] ring_written = '0;
`endif

  // Readout in POST
  longint readout_requests;
  longint readout_checked;
  longint readout_wrong;
  longint readout_refused;

  initial begin
    logic [20:0] address;
    logic [15:0] capture;
    logic [63:0] words [$];
    logic [1:0]  statuses [$];
    int status;
    address = '0;
    wait (enabled && HOST_BUILT && CAPTURE_BUILT && !readout_off);
    wait (ring_state == POST && 32'(ring_written) >= READ_WORDS);
    capture = ring_number;
    while (ring_state == POST && !finish) begin
      if (32'(address) + READ_WORDS > 32'(ring_written)) address = '0;
      if (readout_requests < 40) $display("tb_top: readout request %0d of %06h at %0.1f ns", readout_requests, address, $realtime);
      tb_top.u_host.capture_read(capture, address, READ_WORDS, status, words, statuses);
      readout_requests++;
      if (status != STATUS_OK) begin
        readout_refused++;
      end else begin
        foreach (words[i]) begin
          logic [71:0] stored;
          stored = {tb_top.gen_sram[1].u_chip.memory[address + 21'(i)], tb_top.gen_sram[0].u_chip.memory[address + 21'(i)]};
          if (readout_fault) stored[0] = !stored[0];
          readout_checked++;
          if (statuses[i] != 2'd0 || words[i] != stored[63:0]) begin
            if (readout_wrong < 5)
              $display("tb_top: readout word %06h reads %016h status %0d, the SRAM holds %016h", address + 21'(i),
                       words[i], statuses[i], stored[63:0]);
            readout_wrong++;
          end
        end
      end
      address += 21'(READ_WORDS);
    end
  end

  // Closing lines
  task automatic report(string check, bit pass, string detail);
    $display("tb_top %s: %s (%s)", check, pass ? "pass" : "FAIL", detail);
    if (pass) checks_passed++;
    else checks_failed++;
  endtask

  initial begin
    real window_ns, efficiency, occupancy, write_rate, read_rate;
    int  damaged = 0;
    checks_passed = 0;
    checks_failed = 0;
    wait (finish);
    if (enabled) begin
      foreach (write_time[address]) begin
        logic [71:0] stored;
        stored = {tb_top.gen_sram[1].u_chip.memory[address], tb_top.gen_sram[0].u_chip.memory[address]};
        if (secded_pkg::encode(stored[63:0]) != stored[71:64]) begin
          if (damaged < 40)
            $display("tb_top: word %06h written at %0.1f ns after reads in cycles %08b has check bits %02h, data %016h wants %02h",
                     address, write_time[address], write_history[address], stored[71:64], stored[63:0],
                     secded_pkg::encode(stored[63:0]));
          damaged++;
        end
      end
      window_ns = window_end_ns - window_start_ns;
      efficiency = queued_cycles > 0 ? 100.0 * real'(write_words + read_words) / real'(queued_cycles) : 0.0;
      occupancy = window_cycles > 0 ? 100.0 * real'(write_words + read_words) / real'(window_cycles) : 0.0;
      write_rate = window_ns > 0.0 ? real'(write_words) * 64.0 / window_ns : 0.0;
      read_rate = window_ns > 0.0 ? real'(read_words) * 64.0 / window_ns : 0.0;
      if (!HOST_BUILT || !CAPTURE_BUILT) begin
        report("stored words whole", 0, "not built");
        report("readout in post", 0, "not built");
        report("sram efficiency", 0, "not built");
      end else begin
        report("stored words whole", write_time.size() > 0 && damaged == 0,
               $sformatf("%0d words written in the window, %0d with check bits that do not match", write_time.size(), damaged));
        report("readout in post", readout_checked > 0 && readout_wrong == 0 && readout_refused == 0,
               $sformatf("%0d requests, %0d words compared, %0d differ, %0d refused, %0.2f Gb/s of reads",
                         readout_requests, readout_checked, readout_wrong, readout_refused, read_rate));
        report("sram efficiency", window_seen && read_words > 0 && (!floor_applies || efficiency >= floor_percent),
               $sformatf("%0.2f%% of %0d queued cycles moved a word, floor %0.1f%%, bus busy %0.2f%% of %0d cycles over %0.1f us, writes %0.2f Gb/s, reads %0.2f Gb/s",
                         efficiency, queued_cycles, floor_percent, occupancy, window_cycles, window_ns / 1000.0,
                         write_rate, read_rate));
      end
    end
  end

endmodule
