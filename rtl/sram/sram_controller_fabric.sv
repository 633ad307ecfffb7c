// Fabric side of the SRAM controller: the capture ring, the readout and the SRAM region registers.
// Capture words become ring writes with SECDED check bits, at most one SRAM access a cycle. Reads go
// in groups that start only in a cycle without a waiting write, and every group is followed by two
// idle cycles before the next write. Each readout word is checked against the readable range in the
// same cycle in which its read is made, and a word outside it goes down the read pipeline as invalid
// without an SRAM cycle. The I/O cells are in sram_io, so this module can be timed alone.
// Each group of logic is reset from its own copy of rst, and the capture and register ports are
// gated with rst as well, so they are closed from its first cycle.
module sram_controller_fabric #(
  parameter int SRAM_READ_LATENCY = 4,
  parameter int SRAM_DQ_DELAY = 0
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        capture_valid,
  output logic        capture_ready,
  // Tag bits [7:3] are zero by the capture word format
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [71:0] capture_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        ring_frozen,
  output logic [15:0] ring_capture_number,

  input  logic        reg_request,
  input  logic        reg_write,
  input  logic [19:0] reg_address,
  // Every register here is read only
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] reg_write_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        reg_done,
  output logic [31:0] reg_read_data,
  output logic [2:0]  reg_status,

  input  logic        host_clk,
  input  logic        host_rst,
  input  logic        request_valid,
  output logic        request_ready,
  input  logic [15:0] request_capture,
  input  logic [20:0] request_address,
  input  logic [7:0]  request_count,
  output logic        readout_valid,
  input  logic        readout_ready,
  output logic [65:0] readout_data,
  output logic        readout_active,

  output logic [20:0] bus_address,
  output logic        bus_ce_n,
  output logic        bus_we_n,
  output logic        bus_oe_n,
  output logic [71:0] bus_write_data,
  output logic [7:0]  bus_dq_tristate,
  input  logic [71:0] bus_read_data
);

  import secded_pkg::*;

  // Values of state that the range check and the registers test (IDLE is 0, ARMED 1)
  localparam logic [1:0] POST = 2'd2;
  localparam logic [1:0] FROZEN = 2'd3;

  localparam int LONGEST_RECORD = 193;
  localparam logic [20:0] POST_LIMIT = 21'((1 << 21) - LONGEST_RECORD);

  // Read group length while a write waits, and the readout FIFO room a group needs to start
  localparam int READ_GROUP = 16;
  localparam int GROUP_BITS = $clog2(READ_GROUP);

  // Read data reaches bus_read_data SRAM_READ_LATENCY cycles after the I/O cells launch the address,
  // and they launch it two cycles after the slot. We copy it once more before decoding.
  localparam int TAG_STAGES = SRAM_READ_LATENCY + 3;

  if (SRAM_READ_LATENCY < 3 || SRAM_READ_LATENCY > 7) begin : latency_check
    $error("sram_controller_fabric: SRAM_READ_LATENCY must be 3 to 7");
  end

  // Reset copies, one per group. Each is a cycle late. The readout and register ports look at rst
  // too. The capture port closes on ring_rst alone, like the entries and the ring behind it, so that
  // the capture FIFO's read enable, a block RAM clock enable, does not hang on the wide sram_rst
  // net: a word taken in the first cycle of rst is cleared with the ring a cycle later.
  logic ring_rst;
  logic readout_rst;
  logic register_rst;
  logic table_rst;

  (* keep *) always_ff @(posedge clk) ring_rst <= rst;
  (* keep *) always_ff @(posedge clk) readout_rst <= rst;
  (* keep *) always_ff @(posedge clk) register_rst <= rst;
  (* keep *) always_ff @(posedge clk) table_rst <= rst;

  // Capture input, two entries so capture_ready comes from a flop. The entries are written only from
  // the capture side, which keeps the slot decision off their enables.
  logic        head_valid;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [71:0] head_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [63:0] entry [2];
  logic [2:0]  entry_tags [2];
  logic        entry_write;
  logic        entry_read;
  logic [1:0]  entry_count;
  logic        head_take;
  logic        table_ready;

  assign capture_ready = !ring_rst && table_ready && entry_count != 2'd2;
  assign head_data = {5'd0, entry_tags[entry_read], entry[entry_read]};

  // Data in distributed RAM, and the three tags in flops for the slot decision
  always_ff @(posedge clk) begin
    if (capture_valid && capture_ready) entry[entry_write] <= capture_data[63:0];
  end

  always_ff @(posedge clk) begin
    if (capture_valid && capture_ready) entry_tags[entry_write] <= capture_data[66:64];
  end

  // Whether an arm entry's post-trigger count is at the limit, decided as the entry is written so
  // that the arm takes post_words through one multiplexer
  logic entry_at_limit [2];

  always_ff @(posedge clk) begin
    if (capture_valid && capture_ready) entry_at_limit[entry_write] <= &capture_data[20:8] && |capture_data[7:6];
  end

  always_ff @(posedge clk) begin
    if (ring_rst) begin
      entry_write <= 1'b0;
      entry_read <= 1'b0;
      entry_count <= '0;
    end else begin
      if (capture_valid && capture_ready) entry_write <= !entry_write;
      if (head_take) entry_read <= !entry_read;
      entry_count <= entry_count + 2'(capture_valid && capture_ready) - 2'(head_take);
    end
  end

  // Copy of the head entry's valid and tags in flops, so the slot decision starts from them
  logic [2:0] head_tags;

  always_ff @(posedge clk) begin
    if (ring_rst) begin
      head_valid <= 1'b0;
    end else begin
      head_valid <= entry_count + 2'(capture_valid && capture_ready) - 2'(head_take) != 2'd0;
      if (head_take) head_tags <= entry_count == 2'd2 ? entry_tags[!entry_read] : capture_data[66:64];
      else if (entry_count == 2'd0) head_tags <= capture_data[66:64];
    end
  end

  // Ring state, one flop for each state but IDLE, so that a transition is one LUT from the arm,
  // trigger and freeze
  logic [1:0]  state;
  logic        armed;
  logic        post;
  logic        frozen;
  logic [15:0] capture_number;
  logic [20:0] post_words;
  logic [21:0] trigger_span;
  logic [20:0] written_low;
  logic [42:0] written_high;
  logic        low_full;
  logic        wrapped;
  logic [20:0] last_address;
  logic [21:0] remaining;
  logic        remaining_one;
  logic        freeze_due;
  logic        post_full;
  logic [20:0] oldest;
  logic [20:0] trigger_address;
  logic        trigger_valid;
  logic [20:0] freeze_address;
  logic        freeze_valid;

  // Write slot. The issue decision comes from flops alone (head valid and tags, state, write_open
  // and read_mode), so the next state no longer waits for the read slot. The arm, the issue, the
  // trigger and the freeze are kept as nets of their own. Without that, synthesis of the whole design
  // shared them with the range check and ring enables and reached the state through six LUTs.
  (* keep *) logic head_arm;
  logic            head_descriptor;
  logic            head_trigger;
  logic            ring_open;
  logic            write_wanted;
  logic            write_open;
  (* keep *) logic write_issue;
  logic            read_mode;
  logic            read_mode_last;
  (* keep *) logic trigger;
  (* keep *) logic freeze;

  assign head_arm = head_valid && head_tags[2];
  assign head_descriptor = head_tags[0];
  assign head_trigger = head_tags[1] && head_tags[0];
  assign state = {post || frozen, armed || frozen};
  assign ring_open = armed || post;
  assign write_wanted = head_valid && !head_tags[2] && ring_open;
  assign write_issue = head_valid && !head_tags[2] && write_open && !read_mode;
  assign head_take = head_arm || (head_valid && !ring_open) || write_issue;
  assign trigger = write_issue && armed && head_trigger;
  assign freeze = write_issue && post && head_descriptor && freeze_due;

  always_ff @(posedge clk) begin
    if (ring_rst) begin
      armed <= 1'b0;
      post <= 1'b0;
      frozen <= 1'b0;
    end else begin
      armed <= head_arm || (armed && !trigger);
      post <= !head_arm && (trigger || (post && !freeze));
      frozen <= !head_arm && (frozen || freeze);
    end
  end

  // A write may go while the ring was open in the cycle before, without an arm or the freeze there,
  // and with no read group in the two cycles before. We need the second idle cycle because the
  // chips let go of DQ well after the edge that ends a read, and after one idle cycle our drivers
  // would meet their read data at our pads. The arm holds the slot for the cycle in which P + 193 is
  // summed.
  always_ff @(posedge clk) begin
    if (ring_rst) write_open <= 1'b0;
    else write_open <= ring_open && !head_arm && !freeze && !read_mode && !read_mode_last;
  end

  // Oldest readable address if this write is the trigger record: W + 1 + P + 192 past the end of the
  // ring, or zero while that stays inside it
  logic [21:0] trigger_end;
  logic [20:0] trigger_oldest;

  assign trigger_end = {1'b0, written_low} + trigger_span;
  assign trigger_oldest = (wrapped || trigger_end[21]) ? trigger_end[20:0] : '0;

  // At most 194, tested on the low byte so that no 22-bit carry chain feeds the freeze
  function automatic logic at_most_record(logic [21:0] value);
    return value[21:8] == '0 && value[7:0] <= 8'(LONGEST_RECORD + 1);
  endfunction

  // R = P + 192 - n is kept in remaining. The freeze is due once this write makes n at least P, that
  // is while R is at most 193, and every word is readable in a wrapped ring once R reaches zero.
  always_ff @(posedge clk) begin
    if (ring_rst) begin
      capture_number <= '0;
      post_words <= '0;
      written_low <= '0;
      written_high <= '0;
      low_full <= 1'b0;
      wrapped <= 1'b0;
      last_address <= '0;
      remaining <= '0;
      remaining_one <= 1'b0;
      freeze_due <= 1'b0;
      post_full <= 1'b0;
      oldest <= '0;
      trigger_address <= '0;
      trigger_valid <= 1'b0;
      freeze_address <= '0;
      freeze_valid <= 1'b0;
    end else if (head_arm) begin
      capture_number <= head_data[47:32];
      post_words <= entry_at_limit[entry_read] ? POST_LIMIT : head_data[20:0];
      written_low <= '0;
      written_high <= '0;
      low_full <= 1'b0;
      wrapped <= 1'b0;
      trigger_address <= '0;
      trigger_valid <= 1'b0;
      freeze_address <= '0;
      freeze_valid <= 1'b0;
    end else if (write_issue) begin
      written_low <= written_low + 1'b1;
      low_full <= written_low == 21'h1F_FFFE;
      if (low_full) begin
        written_high <= written_high + 1'b1;
        wrapped <= 1'b1;
      end
      last_address <= written_low;

      if (trigger) begin
        trigger_address <= written_low;
        trigger_valid <= 1'b1;
        remaining <= trigger_span - 1'b1;
        remaining_one <= trigger_span == 22'd2;
        freeze_due <= at_most_record(trigger_span);
        oldest <= trigger_oldest;
      end

      if (post) begin
        if (remaining != '0) remaining <= remaining - 1'b1;
        remaining_one <= remaining == 22'd2;
        freeze_due <= at_most_record(remaining);
        post_full <= remaining[21:1] == '0;
      end

      if (freeze) begin
        freeze_address <= written_low;
        freeze_valid <= 1'b1;
        oldest <= '0;
      end
    end
  end

  // P is clamped to 2^21 - 193 at the arm. P + 193 is ready a cycle later, and write_open holds the
  // write slot for that cycle.
  always_ff @(posedge clk) trigger_span <= 22'(post_words) + 22'(LONGEST_RECORD);

  always_ff @(posedge clk) begin
    if (ring_rst) ring_frozen <= 1'b0;
    else ring_frozen <= (frozen && !head_arm) || freeze;
  end

  assign ring_capture_number = capture_number;

  // Write pipeline, data two cycles behind the address as the SRAM takes it
  logic [20:0] slot_address;
  logic [63:0] write_word;
  logic        write_word_valid;
  logic [31:0]     check_parts;
  logic [63:0]     data_word;
  logic [7:0]      check_bits;
  /* verilator lint_off PROCASSINIT */
  logic            encoded_idle = 1'b1;
  /* verilator lint_on PROCASSINIT */

  // The check bits are summed over two cycles, a partial parity for each quarter of the word first.
  // Chip 1 takes the check bits at the far side of the die from most of the word, and a whole
  // parity tree and that route did not fit in one cycle.
  always_ff @(posedge clk) begin
    write_word <= head_data[63:0];
    check_parts <= encode_parts(write_word);
    data_word <= write_word;
    bus_write_data <= {check_bits, data_word};
  end

  always_comb begin
    for (int bit_index = 0; bit_index < 8; bit_index++) check_bits[bit_index] = ^check_parts[4 * bit_index +: 4];
  end

  // A write issued in the last cycle before ring_rst still reaches the pins, because the control I/O
  // registers leave reset a cycle after ring_rst. encoded_idle has no reset, so that write and the
  // one before it keep their data cycles, and the DQ lanes in sram_io stay out of reset until both
  // have been driven. write_word_valid is cleared by ring_rst, so nothing issued later is driven.
  always_ff @(posedge clk) begin
    if (ring_rst) write_word_valid <= 1'b0;
    else write_word_valid <= write_issue;
    encoded_idle <= !write_word_valid;
  end

  // DQ tristate, one copy per byte lane next to its nine I/O cells. encoded_idle already holds the
  // inverted value, so no LUT sits before the copies or the tristate registers. The copies have no
  // reset because yosys turns a reset on a kept flop into a LUT. They follow encoded_idle one cycle
  // later, and the I/O cells hold the bus released until then. Each copy needs a block of its own
  // with keep, or synthesis merges them.
  for (genvar lane = 0; lane < 8; lane++) begin : gen_lane_tristate
    (* keep *) always_ff @(posedge clk) bus_dq_tristate[lane] <= encoded_idle;
  end

  // Page table
  logic        table_update;
  logic [10:0] table_page;
  logic        table_valid;
  logic [9:0]  table_offset;
  logic        table_read;
  logic [15:0] table_entry;

  always_ff @(posedge clk) begin
    if (ring_rst) table_update <= 1'b0;
    else table_update <= write_issue && (head_descriptor || written_low[9:0] == '0);
    table_page <= written_low[20:10];
    table_valid <= head_descriptor;
    table_offset <= written_low[9:0];
  end

  sram_page_table page_table (
    .clk, .rst(table_rst),
    .ready        (table_ready),
    .update       (table_update),
    .update_page  (table_page),
    .update_valid (table_valid),
    .update_offset(table_offset),
    .read_page    (reg_address[12:2]),
    .read_entry   (table_entry)
  );

  // Readout FIFOs
  logic        request_waiting;
  logic        request_take;
  logic [44:0] request_word;
  logic        request_fifo_up;
  logic        request_side_up;

  async_fifo #(.WIDTH(45), .DEPTH_LOG2(4)) request_fifo (
    .write_clk   (host_clk),
    .write_rst   (host_rst),
    .write_valid (request_valid),
    .write_ready (request_ready),
    .write_data  ({request_capture, request_address, request_count}),
    .write_active(request_fifo_up),
    .read_clk    (clk),
    .read_rst    (readout_rst),
    .read_valid  (request_waiting),
    .read_ready  (request_take),
    .read_data   (request_word),
    .read_active (request_side_up)
  );

  logic        output_valid;
  logic [1:0]  output_status;
  logic [63:0] output_word;
  logic        output_up;
  logic [9:0]  output_used;
  logic        readout_up;

  logic readout_write_clear;
  logic readout_read_clear;

  fifo_reset_handshake readout_reset (
    .write_clk   (clk),
    .write_rst   (readout_rst),
    .write_clear (readout_write_clear),
    .write_active(output_up),
    .read_clk    (host_clk),
    .read_rst    (host_rst),
    .read_clear  (readout_read_clear),
    .read_active (readout_up)
  );

  /* verilator lint_off PINCONNECTEMPTY */
  dual_clock_fifo #(.WIDTH(66), .DEPTH_LOG2(9)) readout_fifo (
    .write_clk         (clk),
    .write_clear       (readout_write_clear),
    .write_enable      (output_up),
    .write_valid       (output_valid),
    .write_data        ({output_status, output_word}),
    .write_ready       (),
    .write_used        (output_used),
    .write_space       (),
    .write_commit      (1'b0),
    .write_discard     (1'b0),
    .write_patch       (1'b0),
    .write_patch_offset('0),
    .read_clk          (host_clk),
    .read_clear        (readout_read_clear),
    .read_enable       (readout_up),
    .read_valid        (readout_valid),
    .read_ready        (readout_ready),
    .read_data         (readout_data)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  assign readout_active = request_fifo_up && readout_up;

  // Read slot. A host reset empties the readout FIFO, so we drop the request and the words in flight.
  logic        request_open;
  logic        request_load;
  logic [15:0] read_number;
  logic [20:0] read_address;
  logic [20:0] read_address_next;
  logic [7:0]  read_count;
  logic        count_last;
  logic [4:0]  in_flight;
  logic [10:0] occupancy;
  logic        space;
  logic        read_room;
  logic        read_go;
  logic        readable;
  logic        read_issue;
  logic        advance;

  assign request_take = !request_open && output_up && request_side_up;
  assign request_load = request_take && request_waiting;

  // The range check runs a cycle ahead of the slot, for the address in hand and the one after it, on
  // the state of that cycle. No write is made in the cycle before a read, because a read group
  // starts only after a cycle without a waiting write and holds writes off, so the check is exact.
  // Any other change of the range in the cycle before (an arm, a trigger, the freeze, R reaching
  // zero or a new request) holds the slot for a cycle while the check catches up.
  logic [1:0]  after_first;
  logic [1:0]  before_last;
  logic        ordered;
  logic        whole_ring;
  logic [1:0]  in_window;
  logic        settle;
  logic        advance_last;
  logic        range_open;

  always_ff @(posedge clk) begin
    range_open <= (state == POST || state == FROZEN) && read_number == capture_number;
    whole_ring <= wrapped && (state == FROZEN || post_full);
    ordered <= oldest <= last_address;
    after_first[0] <= read_address >= oldest;
    after_first[1] <= read_address_next >= oldest;
    before_last[0] <= read_address <= last_address;
    before_last[1] <= read_address_next <= last_address;
  end

  // The window from the oldest readable word to the last one written may wrap around the ring
  always_comb begin
    for (int index = 0; index < 2; index++) begin
      if (ordered) in_window[index] = after_first[index] && before_last[index];
      else in_window[index] = after_first[index] || before_last[index];
    end
  end

  always_ff @(posedge clk) begin
    if (readout_rst) settle <= 1'b1;
    else settle <= head_arm || trigger || freeze || (write_issue && post && remaining_one) || request_load;
    if (readout_rst || !output_up) advance_last <= 1'b0;
    else advance_last <= advance;
  end

  assign readable = range_open && (whole_ring || in_window[advance_last]);
  assign read_go = request_open && space && !settle && output_up;
  assign advance = read_mode && read_go;
  assign read_issue = advance && readable;

  // Read groups, decided a cycle ahead. A group starts in a cycle in which no write waits, once the
  // readout FIFO has room for READ_GROUP words, and it runs to the end of the request. A write that
  // comes in the meantime ends it after READ_GROUP cycles, so a write waits at most READ_GROUP + 2
  // cycles behind a group.
  logic [GROUP_BITS-1:0] group_cycles;
  logic                  group_done;

  always_ff @(posedge clk) begin
    if (readout_rst || !output_up) read_mode <= 1'b0;
    else if (read_mode) read_mode <= request_open && !(advance && count_last) && (!group_done || !write_wanted);
    else read_mode <= request_open && read_room && !write_wanted;

    if (readout_rst) read_mode_last <= 1'b0;
    else read_mode_last <= read_mode;

    if (readout_rst || !read_mode) begin
      group_cycles <= '0;
      group_done <= 1'b0;
    end else if (!group_done) begin
      group_cycles <= group_cycles + 1'b1;
      group_done <= group_cycles == GROUP_BITS'(READ_GROUP - 2);
    end
  end

  always_ff @(posedge clk) begin
    if (readout_rst || !output_up) begin
      request_open <= 1'b0;
      count_last <= 1'b0;
      read_address <= '0;
      read_address_next <= 21'd1;
    end else if (request_load) begin
      request_open <= request_word[7:0] != '0;
      read_count <= request_word[7:0];
      count_last <= request_word[7:0] == 8'd1;
      read_address <= request_word[28:8];
      read_address_next <= request_word[28:8] + 1'b1;
      read_number <= request_word[44:29];
    end else if (advance) begin
      read_address <= read_address_next;
      read_address_next <= read_address_next + 1'b1;
      read_count <= read_count - 1'b1;
      count_last <= read_count == 8'd2;
      if (count_last) request_open <= 1'b0;
    end
  end

  // Words in flight are counted from the registered advance, and their sum with the FIFO fill and the
  // compares behind it are registered too, so the limit leaves room for the four slots that none of
  // them has seen yet
  always_ff @(posedge clk) begin
    if (readout_rst || !output_up) begin
      in_flight <= '0;
      occupancy <= '0;
      space <= 1'b0;
      read_room <= 1'b0;
    end else begin
      in_flight <= in_flight + 5'(advance_last) - 5'(output_valid);
      occupancy <= 11'(output_used) + 11'(in_flight);
      space <= occupancy <= 11'd507;
      read_room <= occupancy <= 11'(507 - READ_GROUP);
    end
  end

  // SRAM bus registers
  always_ff @(posedge clk) begin
    if (ring_rst) begin
      bus_ce_n <= 1'b1;
      bus_we_n <= 1'b1;
    end else begin
      bus_ce_n <= !(write_issue || read_issue);
      bus_we_n <= !write_issue;
    end
  end

  // The address is free while sram_ce_n is high, so it needs no enable
  assign slot_address = read_mode ? read_address : written_low;

  always_ff @(posedge clk) bus_address <= slot_address;

  // Read pipeline tags: valid, SRAM read made, address
  logic [TAG_STAGES:1] tag_valid;
  logic [TAG_STAGES:1] tag_read;
  logic [20:0]         tag_address [TAG_STAGES+1];

  always_ff @(posedge clk) begin
    if (readout_rst || !output_up) begin
      tag_valid <= '0;
      tag_read <= '0;
    end else begin
      tag_valid <= {tag_valid[TAG_STAGES-1:1], advance};
      tag_read <= {tag_read[TAG_STAGES-1:1], read_issue};
    end
    tag_address[1] <= read_address;
    for (int stage = 2; stage <= TAG_STAGES; stage++) tag_address[stage] <= tag_address[stage - 1];
  end

  // Output enable while read data is due at the chips
  always_ff @(posedge clk) begin
    if (readout_rst) bus_oe_n <= 1'b1;
    else bus_oe_n <= !(tag_read[SRAM_READ_LATENCY - 2] || tag_read[SRAM_READ_LATENCY - 1]);
  end

  // Decode: copy, syndrome parts, syndrome, flips and status parts, correction and status
  // The syndrome is the parity of each quarter of the word first and their sum a cycle later, as the
  // check bits of a write are, because the parity tree and its route took 6.8 ns in one cycle at
  // full size. The flips and the parts of the status get a stage of their own, because the 72
  // column compares behind the status were ten LUT levels deep in one cycle at full size.
  logic [71:0] read_copy;
  logic        parts_valid;
  logic        parts_read;
  logic [20:0] parts_address;
  logic [63:0] parts_data;
  logic [7:0]  parts_check;
  logic [31:0] syndrome_parts;
  logic [7:0]  syndrome_sum;
  logic        syndrome_valid;
  logic        syndrome_read;
  logic [20:0] syndrome_address;
  logic [63:0] syndrome_data;
  logic [7:0]  syndrome;
  logic        decode_valid;
  logic        decode_read;
  logic [20:0] decode_address;
  logic [63:0] decode_data;
  logic [63:0] decode_flip;
  logic [3:0]  decode_high_weight;
  logic [3:0]  decode_low_weight;
  logic        decode_wide_column;
  logic [1:0]  decode_status;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [65:0] flip_word;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [20:0] output_address;
  logic        output_corrected;
  logic        output_uncorrectable;

  assign flip_word = correct(64'd0, syndrome);

  always_comb begin
    for (int bit_index = 0; bit_index < 8; bit_index++)
      syndrome_sum[bit_index] = parts_check[bit_index] ^ (^syndrome_parts[4 * bit_index +: 4]);
  end
  assign decode_status = status_from_parts(decode_high_weight, decode_low_weight, decode_wide_column);

  always_ff @(posedge clk) begin
    read_copy <= bus_read_data;
    parts_address <= tag_address[TAG_STAGES];
    parts_data <= read_copy[63:0];
    parts_check <= read_copy[71:64];
    syndrome_parts <= encode_parts(read_copy[63:0]);
    syndrome_address <= parts_address;
    syndrome_data <= parts_data;
    syndrome <= syndrome_sum;
    decode_address <= syndrome_address;
    decode_data <= syndrome_data;
    decode_flip <= flip_word[63:0];
    decode_high_weight <= nibble_weight(syndrome[7:4]);
    decode_low_weight <= nibble_weight(syndrome[3:0]);
    decode_wide_column <= wide_column(syndrome);
    output_address <= decode_address;
    output_status <= decode_read ? decode_status : STATUS_INVALID;
    output_word <= decode_read ? decode_data ^ decode_flip : '0;
  end

  always_ff @(posedge clk) begin
    if (readout_rst || !output_up) begin
      parts_valid <= 1'b0;
      parts_read <= 1'b0;
      syndrome_valid <= 1'b0;
      syndrome_read <= 1'b0;
      decode_valid <= 1'b0;
      decode_read <= 1'b0;
      output_valid <= 1'b0;
      output_corrected <= 1'b0;
      output_uncorrectable <= 1'b0;
    end else begin
      parts_valid <= tag_valid[TAG_STAGES];
      parts_read <= tag_read[TAG_STAGES];
      syndrome_valid <= parts_valid;
      syndrome_read <= parts_read;
      decode_valid <= syndrome_valid;
      decode_read <= syndrome_read;
      output_valid <= decode_valid;
      output_corrected <= decode_valid && decode_read && decode_status == STATUS_CORRECTED;
      output_uncorrectable <= decode_valid && decode_read && decode_status == STATUS_UNCORRECTABLE;
    end
  end

  // ECC counters and the last error. The status compare is made a stage earlier, beside the
  // decoder, so the counters load from two flops.
  logic [31:0] corrected_count;
  logic [31:0] uncorrectable_count;
  logic [31:0] last_error;

  always_ff @(posedge clk) begin
    if (register_rst) begin
      corrected_count <= '0;
      uncorrectable_count <= '0;
      last_error <= '0;
    end else if (output_corrected) begin
      if (~&corrected_count) corrected_count <= corrected_count + 1'b1;
      last_error <= {2'b01, 9'd0, output_address};
    end else if (output_uncorrectable) begin
      if (~&uncorrectable_count) uncorrectable_count <= uncorrectable_count + 1'b1;
      last_error <= {2'b10, 9'd0, output_address};
    end
  end

  // Register bus: every request is taken into a flop first, which is where rst closes the port, and
  // answered four cycles after the request, when a page table entry has come out of its block RAM.
  // The address is held until reg_done. Every register is read only, so a write gets ADDRESS as an
  // unmapped address does.
  logic        reg_taken;
  logic [1:0]  reg_pending;
  logic [1:0]  reg_from_table;
  logic [1:0]  reg_mapped;
  logic [31:0] reg_value;
  logic [31:0] reg_value_late;
  logic [31:0] written_latched;
  logic        in_region;
  logic        register_read;

  assign in_region = reg_address[19:16] == 4'h2 && reg_address[1:0] == 2'd0;
  assign table_read = reg_taken && !reg_write && in_region && reg_address[15:13] == 3'b100;
  assign register_read = reg_taken && !reg_write && in_region && reg_address[15:6] == '0;

  // The take follows rst alone, so a request in the first cycle after the release is kept while
  // register_rst still clears the state it will read
  always_ff @(posedge clk) reg_taken <= reg_request && !rst;

  always_ff @(posedge clk) begin
    if (register_rst) begin
      reg_pending <= '0;
      reg_done <= 1'b0;
      reg_from_table <= '0;
      reg_mapped <= '0;
      reg_value <= '0;
      reg_value_late <= '0;
      reg_read_data <= '0;
      reg_status <= '0;
      written_latched <= '0;
    end else begin
      reg_pending <= {reg_pending[0], reg_taken};
      reg_from_table <= {reg_from_table[0], table_read};
      reg_mapped <= {reg_mapped[0], table_read || (register_read && reg_address[5:2] <= 4'h8)};
      reg_value <= '0;
      if (register_read) begin
        case (reg_address[5:2])
          4'h0: reg_value <= {29'd0, trigger_valid, wrapped, state == FROZEN};
          4'h1: begin
            reg_value <= {written_high[10:0], written_low};
            written_latched <= written_high[42:11];
          end
          4'h2: reg_value <= written_latched;
          4'h3: reg_value <= {freeze_valid, 10'd0, freeze_address};
          4'h4: reg_value <= {trigger_valid, 10'd0, trigger_address};
          4'h5: reg_value <= corrected_count;
          4'h6: reg_value <= uncorrectable_count;
          4'h7: reg_value <= last_error;
          4'h8: reg_value <= {17'd0, 7'(SRAM_DQ_DELAY), 5'd0, 3'(SRAM_READ_LATENCY)};
          default: reg_value <= '0;
        endcase
      end
      reg_value_late <= reg_value;

      reg_done <= reg_pending[1];
      reg_read_data <= reg_mapped[1] ? (reg_from_table[1] ? 32'(table_entry) : reg_value_late) : '0;
      reg_status <= reg_mapped[1] ? 3'd0 : 3'd4;
    end
  end

endmodule
