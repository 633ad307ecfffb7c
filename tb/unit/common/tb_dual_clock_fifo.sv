`timescale 1ns / 1ps
// Unit testbench of dual_clock_fifo in the shapes of its three uses
module fifo_bench #(
  parameter string NAME = "fifo",
  parameter int    WIDTH = 72,
  parameter int    DEPTH_LOG2 = 10,
  parameter int    MARGIN = 1,
  parameter int    COMMIT = 0,
  parameter real   WRITE_NS = 10.0,
  parameter real   READ_NS = 10.0,
  parameter real   WRITE_DRIFT_US = 37.0,
  parameter real   READ_DRIFT_US = 53.0,
  parameter int    WORDS = 4000
) (
  output bit done,
  output int passed_total,
  output int failed_total
);

  // Pass and fail counts, with the first ten failures of each check printed
  int passed = 0;
  int failed = 0;
  int failures [string];

  function automatic void check(string name, bit condition, string detail = "");
    if (condition) begin
      passed++;
      return;
    end
    failed++;
    if (!failures.exists(name)) failures[name] = 0;
    if (failures[name] < 10) $display("FAIL %0t %s %s", $realtime, name, detail);
    failures[name]++;
  endfunction

  localparam int DEPTH = 1 << DEPTH_LOG2;
  // Read edges after a word's start at which it is first offered: the sixth or seventh, one more
  // through the commit crossing
  localparam int LATENCY_LOW = COMMIT ? 7 : 6;
  localparam int LATENCY_HIGH = COMMIT ? 8 : 7;

  assign passed_total = passed;
  assign failed_total = failed;

  //--------------------------------------------------------------------------------------------
  // Clocks with a drifting ratio, each period swinging 45% either side on its own slow sine

  logic write_clk = 0;
  logic read_clk = 0;

  function automatic real half_period(real nominal_ns, real drift_us);
    return 0.5 * nominal_ns * (1.0 + 0.45 * $sin(6.283185307 * $realtime / (drift_us * 1000.0)));
  endfunction

  initial forever #(half_period(WRITE_NS, WRITE_DRIFT_US)) write_clk = !write_clk;
  initial begin
    #(0.37 * READ_NS);
    forever #(half_period(READ_NS, READ_DRIFT_US)) read_clk = !read_clk;
  end

  //--------------------------------------------------------------------------------------------
  // The user's reset handshake: either reset clears both sides at once, each clear ends two cycles
  // of its own clock after the resets, and each enable waits for the other side to be seen up

  // Both resets rise just after time 0, so that the synchronizers see an edge and every flop that
  // starts from a random value is cleared before the first checks
  logic write_rst = 0;
  logic read_rst = 0;
  wire  any_reset = write_rst || read_rst;
  logic [1:0] write_sync;
  logic [1:0] read_sync;
  logic [1:0] read_up_seen;
  logic [1:0] write_up_seen;
  wire  write_clear = write_sync[1];
  wire  read_clear = read_sync[1];
  wire  write_enable = !write_clear && read_up_seen[1];
  wire  read_enable = !read_clear && write_up_seen[1];

  always @(posedge write_clk or posedge any_reset)
    if (any_reset) write_sync <= 2'b11;
    else write_sync <= {write_sync[0], 1'b0};

  always @(posedge read_clk or posedge any_reset)
    if (any_reset) read_sync <= 2'b11;
    else read_sync <= {read_sync[0], 1'b0};

  always @(posedge write_clk or posedge write_clear)
    if (write_clear) read_up_seen <= 2'b00;
    else read_up_seen <= {read_up_seen[0], !read_clear};

  always @(posedge read_clk or posedge read_clear)
    if (read_clear) write_up_seen <= 2'b00;
    else write_up_seen <= {write_up_seen[0], !write_clear};

  //--------------------------------------------------------------------------------------------
  // Unit

  logic                  write_valid;
  logic                  offer;
  logic [WIDTH-1:0]      write_data;
  logic                  write_ready;
  logic [DEPTH_LOG2:0]   write_used;
  logic                  write_space;
  logic                  write_commit;
  logic                  write_discard;
  logic                  write_patch;
  logic [DEPTH_LOG2-1:0] write_patch_offset;
  logic                  read_valid;
  logic                  read_ready;
  logic [WIDTH-1:0]      read_data;

  initial begin
    offer = 0;
    write_data = '0;
    write_commit = 0;
    write_discard = 0;
    write_patch = 0;
    write_patch_offset = '0;
    read_ready = 0;
  end

  fifo_plant #(
    .WIDTH(WIDTH),
    .DEPTH_LOG2(DEPTH_LOG2),
    .MARGIN(MARGIN),
    .COMMIT(COMMIT)
  ) dut (.*);

  //--------------------------------------------------------------------------------------------
  // Scoreboard. Words are expected in the order accepted, each once. A word carries the time from
  // which its latency counts, or -1 while that time is not known, and whether it is timed at all.

  typedef struct {
    logic [WIDTH-1:0] data;
    real              start;
    bit               timed;
    int               edges;
  } word_t;

  word_t expected [$];
  word_t pending [$];
  int    write_pointer = 0;
  int    write_pointer_before = 0;
  int    read_count = 0;
  int    read_history [8];
  int    latency_seen = 0;
  int    latency_late = 0;
  int    reset_count = 0;
  bit    start_next_edge = 0;
  int    read_edges_since_commit = 1000;
  int    write_edges_since_commit = 1000;
  bit    flushed = 0;

  // Every reset starts the FIFO afresh, so nothing accepted before it may come out after it
  function automatic void flush();
    expected.delete();
    pending.delete();
    write_pointer = 0;
    write_pointer_before = 0;
    read_count = 0;
    foreach (read_history[i]) read_history[i] = 0;
    start_next_edge = 0;
    frame_left = 0;
    patch_step = 0;
    flushed = 1;
    reset_count++;
  endfunction

  function automatic logic [WIDTH-1:0] next_word();
    logic [WIDTH-1:0] word;
    for (int i = 0; i < WIDTH; i += 32) word[i +: 32] = $urandom;
    return word;
  endfunction

  //--------------------------------------------------------------------------------------------
  // Writer

  typedef enum {WRITE_IDLE, WRITE_RANDOM, WRITE_FLOOD, WRITE_SPARSE, WRITE_SPACE, WRITE_FRAMES, WRITE_UNCOMMITTED}
    write_mode_t;
  write_mode_t write_mode = WRITE_IDLE;
  int    write_budget = 0;
  int    write_burst = 0;
  int    write_gap = 0;
  int    extra_offers = 0;
  int    frame_left = 0;
  int    frame_length = 0;
  int    patch_step = 0;
  bit    frame_good = 0;
  bit    enable_before = 0;
  bit    clear_before = 0;
  bit    keeps_to_space = 0;
  bit    discarded_before = 0;
  bit    force_offer = 0;
  bit    force_commit = 0;

  // A writer that keeps to write_space decides in the cycle itself
  assign write_valid = write_mode == WRITE_SPACE ? write_space || extra_offers > 0 : offer || force_offer;

  always @(posedge write_clk) begin
    bit accepted, offered;

    // outputs registered at the edge before this one, unless a reset has just emptied the scoreboard
    if (flushed) begin
    end else if (clear_before) begin
      check("used", write_used == 0, $sformatf("%s: write_used %0d after a clear", NAME, write_used));
      check("space", write_space == 0, $sformatf("%s: write_space high after a clear", NAME));
    end else begin
      int low, high;
      low = (write_pointer < write_pointer_before ? write_pointer : write_pointer_before) - read_count - 4;
      high = (write_pointer > write_pointer_before ? write_pointer : write_pointer_before) - read_history[6];
      check("used", int'(write_used) <= DEPTH && int'(write_used) >= low && int'(write_used) <= high,
            $sformatf("%s: write_used %0d outside %0d to %0d", NAME, write_used, low, high));
      check("space", write_space == (enable_before && int'(write_used) <= DEPTH - MARGIN),
            $sformatf("%s: write_space %0d with write_used %0d and write_enable %0d before", NAME, write_space,
                      write_used, enable_before));
    end

    // ready and full rules
    if (write_clear || !write_enable || write_patch)
      check("ready", !write_ready, $sformatf("%s: write_ready with clear %0d, enable %0d, patch %0d", NAME,
                                             write_clear, write_enable, write_patch));
    else if (!write_ready)
      check("full", write_pointer - read_history[6] >= DEPTH,
            $sformatf("%s: write_ready low with %0d words written and %0d read six edges ago", NAME, write_pointer,
                      read_history[6]));
    if (write_enable && !enable_before && write_valid && !write_patch && !write_discard) begin
      check("first_write", write_ready, $sformatf("%s: word refused in the first cycle of write_enable", NAME));
      force_offer = 0;
      force_commit = COMMIT;
    end
    if (COMMIT && discarded_before && write_enable && !write_clear && !write_patch)
      check("discard", write_ready, $sformatf("%s: write_ready low in the cycle after a discard", NAME));
    offered = write_valid && !write_discard && write_enable && !write_patch;
    if (keeps_to_space && offered)
      check("contract", write_ready, $sformatf("%s: a writer within write_space and %0d words more met a full FIFO", NAME,
                                               MARGIN - 1));

    // the scoreboard follows what the unit took
    accepted = write_valid && write_ready && !write_discard;
    // a quiet commit found the FIFO empty, so its first word heads the queue until it is offered
    if (start_next_edge && expected.size() > 0 && expected[0].timed) expected[0].start = $realtime;
    start_next_edge = 0;
    write_pointer_before = write_pointer;
    // a clear takes no commit, discard or patch
    if (COMMIT && write_discard && !write_clear) begin
      write_pointer -= pending.size();
      pending.delete();
    end
    if (COMMIT && write_patch && !write_clear) begin
      if (int'(write_patch_offset) < pending.size()) pending[write_patch_offset].data = write_data;
      else check("patch", 0, $sformatf("%s: the testbench patched past its uncommitted words", NAME));
    end
    if (accepted) begin
      word_t word;
      word.data = write_data;
      word.edges = 0;
      word.timed = expected.size() == 0 && pending.size() == 0 && read_enable;
      word.start = COMMIT ? -1.0 : $realtime;
      write_pointer++;
      if (COMMIT) pending.push_back(word);
      else expected.push_back(word);
    end
    if (COMMIT) write_edges_since_commit++;
    if (COMMIT && write_commit && !write_clear) begin
      bit quiet;
      quiet = expected.size() == 0 && read_enable && read_edges_since_commit >= 20 && write_edges_since_commit >= 20;
      foreach (pending[i]) begin
        word_t word;
        word = pending[i];
        word.timed = quiet && i == 0;
        expected.push_back(word);
      end
      pending.delete();
      start_next_edge = quiet;
      write_edges_since_commit = 0;
      read_edges_since_commit = 0;
    end
    for (int i = 7; i > 0; i--) read_history[i] = read_history[i - 1];
    read_history[0] = read_count;
    enable_before = write_enable;
    clear_before = write_clear;
    discarded_before = write_discard;
    flushed = 0;
    if (write_mode == WRITE_SPACE) begin
      if (write_space) extra_offers = MARGIN - 1;
      else if (accepted && extra_offers > 0) extra_offers--;
    end

    // what to offer in the next cycle
    write_commit <= 0;
    write_discard <= 0;
    write_patch <= 0;
    if (accepted || !write_valid) write_data <= next_word();
    case (write_mode)
      WRITE_IDLE: offer <= 0;
      WRITE_RANDOM: begin
        if (accepted && write_budget > 0) write_budget--;
        if (write_burst > 0) begin
          offer <= write_budget > 0;
          if (accepted) write_burst--;
        end else if (write_gap > 0) begin
          offer <= 0;
          write_gap--;
        end else begin
          write_burst = $urandom_range(1, 3) == 1 ? $urandom_range(1, 200) : $urandom_range(1, 8);
          write_gap = $urandom_range(1, 4) == 1 ? $urandom_range(1, 300) : $urandom_range(0, 6);
          offer <= write_budget > 0;
        end
      end
      WRITE_FLOOD: begin
        offer <= 1;
        if (COMMIT) write_commit <= 1;
      end
      WRITE_SPARSE: begin
        // one word at a time into an empty FIFO, the next only after a pause
        if (accepted) begin
          offer <= 0;
          if (write_budget > 0) write_budget--;
          write_gap = $urandom_range(60, 100);
          if (COMMIT) write_commit <= 1;
        end else if (write_gap > 0) begin
          offer <= 0;
          write_gap--;
        end else begin
          offer <= write_budget > 0 && expected.size() == 0 && pending.size() == 0;
        end
      end
      WRITE_SPACE: begin
        // offers while write_space is high, and up to MARGIN - 1 words once it is low
        offer <= 0;
        if (COMMIT) write_commit <= 1;
      end
      WRITE_FRAMES: begin
        // a receive MAC's frames: two placeholders and the bytes, then the length patched in and
        // the frame committed, or the frame discarded
        if (accepted && frame_left > 0) frame_left--;
        if (patch_step > 0) begin
          offer <= 0;
          write_patch <= patch_step <= 2;
          write_patch_offset <= DEPTH_LOG2'(patch_step == 2 ? 0 : 1);
          write_commit <= patch_step == 1;
          patch_step--;
        end else if (frame_left == 0 && accepted) begin
          offer <= 0;
          if (frame_good) patch_step = 2;
          else write_discard <= 1;
        end else if (frame_left == 0) begin
          if (write_budget > 0) begin
            frame_length = $urandom_range(3, $urandom_range(0, 3) == 0 ? 600 : 70);
            write_budget = write_budget > frame_length ? write_budget - frame_length : 0;
            frame_left = frame_length;
            frame_good = $urandom_range(0, 4) != 0;
            offer <= $urandom_range(0, 3) == 0;
          end else begin
            offer <= 0;
          end
        end else begin
          offer <= $urandom_range(0, 5) != 0;
        end
      end
      WRITE_UNCOMMITTED: offer <= 1;
    endcase
    // the word of the first cycle after a reset is a frame of its own
    if (force_commit) begin
      offer <= 0;
      write_commit <= 1;
      write_patch <= 0;
      write_discard <= 0;
      force_commit = 0;
    end
  end

  //--------------------------------------------------------------------------------------------
  // Reader

  typedef enum {READ_HOLD, READ_RANDOM, READ_STALL} read_mode_t;
  read_mode_t read_mode = READ_HOLD;
  int    read_stall = 0;
  bit    held_before = 0;
  bit    force_read = 0;
  logic [WIDTH-1:0] held_data;
  bit    read_enable_before = 0;

  always @(posedge read_clk) begin
    if (read_clear) check("read_clear", !read_valid, $sformatf("%s: read_valid during read_clear", NAME));
    if (read_enable && !read_enable_before) begin
      check("first_read", !read_valid, $sformatf("%s: a word offered in the first cycle of read_enable", NAME));
      force_read = 0;
    end
    if (held_before && !read_clear)
      check("hold", read_valid && read_data == held_data, $sformatf("%s: offered word changed before it was taken", NAME));

    // latency of a word that found the FIFO empty
    if (expected.size() > 0 && expected[0].timed && expected[0].start >= 0.0 && expected[0].edges >= 0) begin
      if (read_valid) begin
        check("latency", expected[0].edges >= LATENCY_LOW && expected[0].edges <= LATENCY_HIGH,
              $sformatf("%s: word offered after read edge %0d of its start", NAME, expected[0].edges));
        latency_seen++;
        if (expected[0].edges == LATENCY_HIGH) latency_late++;
        expected[0].edges = -1;
      end else if ($realtime > expected[0].start) begin
        expected[0].edges++;
      end
    end

    if (read_valid && read_ready) begin
      if (expected.size() == 0) begin
        if (COMMIT && pending.size() > 0 && read_data == pending[0].data)
          check("commit", 0, $sformatf("%s: word read before its commit", NAME));
        else
          check("order", 0, $sformatf("%s: word %h read with none expected", NAME, read_data));
      end else begin
        check("order", read_data == expected[0].data,
              $sformatf("%s: word %0d read as %h, expected %h", NAME, read_count, read_data, expected[0].data));
        void'(expected.pop_front());
      end
      read_count++;
    end
    if (COMMIT) read_edges_since_commit++;
    held_before = read_valid && !read_ready && !read_clear;
    held_data = read_data;
    read_enable_before = read_enable;

    case (force_read ? READ_HOLD : read_mode)
      READ_HOLD: read_ready <= 1;
      READ_STALL: read_ready <= 0;
      READ_RANDOM: begin
        if (read_stall > 0) begin
          read_ready <= 0;
          read_stall--;
        end else begin
          read_ready <= $urandom_range(0, 3) != 0;
          if ($urandom_range(0, 150) == 0) read_stall = $urandom_range(1, 400);
        end
      end
    endcase
  end

  //--------------------------------------------------------------------------------------------
  // Phases

  task automatic write_cycles(int count);
    repeat (count) @(posedge write_clk);
  endtask

  task automatic read_cycles(int count);
    repeat (count) @(posedge read_clk);
  endtask

  // Waits for a condition with a limit in write cycles, and fails the named check when it runs out
  task automatic settle(string name, int limit, ref bit condition_met);
    int cycles = 0;
    while (!condition_met && cycles < limit) begin
      @(posedge write_clk);
      cycles++;
    end
    check(name, condition_met, $sformatf("%s: not done after %0d write cycles", NAME, limit));
  endtask

  bit drained = 0;
  always @(posedge write_clk) drained <= expected.size() == 0 && pending.size() == 0 && !write_valid;

  task automatic drain(string name);
    write_mode = WRITE_IDLE;
    read_mode = READ_HOLD;
    write_cycles(4);
    settle(name, 8 * DEPTH + 400, drained);
  endtask

  bit written = 0;
  always @(posedge write_clk) written <= write_budget == 0 && frame_left == 0 && patch_step == 0;

  task automatic traffic(int words);
    write_budget = words;
    frame_left = 0;
    write_mode = COMMIT ? WRITE_FRAMES : WRITE_RANDOM;
    read_mode = READ_RANDOM;
    write_cycles(2);
    settle("progress", 200 * words + 10_000, written);
  endtask

  // Reset of one side alone at a random point of its own cycle, for 1 to 40 cycles. The writer
  // offers a word and the reader is ready in every cycle until the first cycle of its enable.
  task automatic reset_side(bit write_side, int cycles);
    if (write_side) @(negedge write_clk);
    else @(negedge read_clk);
    #(0.1 * (write_side ? WRITE_NS : READ_NS));
    flush();
    force_offer = 1;
    force_read = 1;
    if (write_side) begin
      write_rst = 1;
      write_cycles(cycles);
      @(negedge write_clk);
      write_rst = 0;
    end else begin
      read_rst = 1;
      read_cycles(cycles);
      @(negedge read_clk);
      read_rst = 0;
    end
    write_cycles(40);
    check("first_write", !force_offer && !force_read, $sformatf("%s: no first cycle of the enables after a reset", NAME));
  endtask

  bit refused = 0;
  int refused_cycles = 0;
  always @(posedge write_clk) begin
    refused_cycles <= (write_valid && write_enable && !write_ready) ? refused_cycles + 1 : 0;
    refused <= refused_cycles >= 20;
  end

  initial begin : phases
    done = 0;
    #0.1;
    write_rst = 1;
    read_rst = 1;
    flush();
    reset_count = 0;
    force_offer = 1;
    force_read = 1;
    write_cycles(3);
    @(negedge write_clk);
    write_rst = 0;
    read_rst = 0;

    // power-on, then mixed traffic with bursts and stalls on both sides
    write_cycles(30);
    traffic(WORDS);
    drain("drain");

    // latency into an empty FIFO
    write_budget = 60;
    write_mode = WRITE_SPARSE;
    read_mode = READ_HOLD;
    write_cycles(2);
    settle("progress", 60 * 200, written);
    drain("drain");
    check("latency", latency_seen >= 40, $sformatf("%s: %0d words timed", NAME, latency_seen));

    // capacity with the reader stopped: DEPTH words in block RAM and four in the read pipeline
    read_mode = READ_STALL;
    write_mode = WRITE_FLOOD;
    settle("progress", 4 * DEPTH + 1000, refused);
    check("capacity", write_pointer - read_count == DEPTH + 4,
          $sformatf("%s: %0d words held when write_ready stayed low", NAME, write_pointer - read_count));
    drain("drain");

    // a writer that keeps to write_space against a stopped reader
    read_mode = READ_STALL;
    write_mode = WRITE_SPACE;
    keeps_to_space = 1;
    write_cycles(2 * DEPTH + 200);
    keeps_to_space = 0;
    check("contract", write_pointer - read_count >= DEPTH - MARGIN,
          $sformatf("%s: only %0d words written within write_space", NAME, write_pointer - read_count));
    drain("drain");

    // a discard frees its words at once, shown on a FIFO full of uncommitted words
    if (COMMIT) begin
      read_mode = READ_HOLD;
      write_mode = WRITE_UNCOMMITTED;
      settle("progress", 4 * DEPTH + 1000, refused);
      write_mode = WRITE_IDLE;
      @(negedge write_clk);
      write_discard = 1;
      @(negedge write_clk);
      write_discard = 0;
      write_mode = WRITE_FLOOD;
      write_cycles(10);
      drain("drain");
    end

    // each side reset alone in mid-traffic, short and long, once with the FIFO full
    for (int round = 0; round < 3; round++) begin
      for (int side = 0; side < 2; side++) begin
        fork
          traffic(WORDS / 4);
          begin
            write_cycles($urandom_range(200, 3000));
            reset_side(side == 0, round == 0 ? 1 : $urandom_range(2, 40));
          end
        join
        drain("drain");
      end
    end
    for (int side = 0; side < 2; side++) begin
      read_mode = READ_STALL;
      write_mode = WRITE_FLOOD;
      settle("progress", 4 * DEPTH + 1000, refused);
      reset_side(side == 0, 3);
      drain("drain");
    end

    // the last traffic must come out whole
    traffic(WORDS);
    drain("drain");

    $display("%s: %0d words timed, %0d of them at the late edge, %0d resets", NAME, latency_seen, latency_late,
             reset_count);
    foreach (failures[name]) $display("%s: check %s failed %0d times", NAME, name, failures[name]);
    done = 1;
  end

endmodule

module tb_dual_clock_fifo;

  bit done [3];
  int passed [3];
  int failed [3];
  int timeouts = 0;

  // capture FIFO: core to sram
  fifo_bench #(.NAME("capture"), .WIDTH(72), .DEPTH_LOG2(10), .MARGIN(16), .COMMIT(0), .WRITE_NS(10.667),
               .READ_NS(6.667), .WRITE_DRIFT_US(41.0), .READ_DRIFT_US(67.0))
    u_capture (.done(done[0]), .passed_total(passed[0]), .failed_total(failed[0]));

  // SRAM readout FIFO: sram to host
  fifo_bench #(.NAME("readout"), .WIDTH(66), .DEPTH_LOG2(9), .MARGIN(1), .COMMIT(0), .WRITE_NS(6.667),
               .READ_NS(8.0), .WRITE_DRIFT_US(29.0), .READ_DRIFT_US(47.0))
    u_readout (.done(done[1]), .passed_total(passed[1]), .failed_total(failed[1]));

  // receive frame FIFO: rgmii_rxc to host, in commit mode
  fifo_bench #(.NAME("frame"), .WIDTH(8), .DEPTH_LOG2(12), .MARGIN(1), .COMMIT(1), .WRITE_NS(8.0),
               .READ_NS(8.0), .WRITE_DRIFT_US(31.0), .READ_DRIFT_US(59.0), .WORDS(20000))
    u_frame (.done(done[2]), .passed_total(passed[2]), .failed_total(failed[2]));

  initial begin
    real limit_ms = 40.0;
    void'($value$plusargs("limit_ms=%f", limit_ms));
    fork
      wait (done[0] && done[1] && done[2]);
      #(limit_ms * 1.0e6);
    join_any
    if (!(done[0] && done[1] && done[2])) begin
      $display("FAIL %0t time-out, benches done %0d %0d %0d", $realtime, done[0], done[1], done[2]);
      timeouts++;
    end
    $display("dual_clock_fifo: %0d passed, %0d failed", passed[0] + passed[1] + passed[2],
             failed[0] + failed[1] + failed[2] + timeouts);
    $finish;
  end

endmodule
