// Direction counters: 64-bit values in block RAM, small pre-counters in front of them.
// A sequencer visits one counter every two cycles, so a round of 32 slots takes 64
// cycles. A normal round adds the pre-counters, taken at its start, to the counters.
// A snapshot round does the same and also copies the sums to the snapshot store and its
// read copy, and a clear round subtracts the snapshot. Only power-on clears the counters.
module slice_counters (
  input  logic        clk,
  input  logic        rst_power_on,

  input  logic        count_codeword,
  input  logic        count_corrected,
  input  logic        count_failed,
  input  logic [4:0]  count_symbols,
  input  logic        count_dropped,
  input  logic        count_marker_missed,
  input  logic        count_acquired,
  input  logic        count_lock_loss,
  input  logic        count_verify_miss,
  input  logic        count_fail_limit,
  input  logic        count_clock_loss,
  input  logic        count_good_frame,
  input  logic [10:0] count_good_bytes,
  input  logic        count_bad_frame,
  input  logic [5:0]  count_frame_status,
  input  logic [2:0]  count_message_status,
  input  logic [7:0]  count_indicator_sum,
  input  logic        count_indicator_sample,
  input  logic        count_log_dropped,
  input  logic        count_capture_frame,
  input  logic        count_match,
  input  logic        count_threshold,

  input  logic        snapshot,
  input  logic        clear,
  output logic        snapshot_taken,
  output logic        busy,

  input  logic [4:0]  counter_select,
  output logic [63:0] counter_value
);

  localparam int COUNTERS = 29;
  localparam int SLOTS    = 32;

  // Pre-counter widths hold what can arrive in the 128 cycles between two visits:
  // two codewords, 64 frame records, 2,162 bytes of good frames.
  function automatic int pre_bits(input int counter);
    case (counter)
      3:                                    return 6;
      11:                                   return 4;
      12:                                   return 12;
      13, 14, 15, 16, 17, 18, 19, 26:       return 7;
      23:                                   return 9;
      25:                                   return 8;
      default:                              return 2;
    endcase
  endfunction

  // Increments, in counter order
  logic [11:0] increment [COUNTERS];

  always_comb begin
    increment[0]  = 12'(count_codeword);
    increment[1]  = 12'(count_corrected);
    increment[2]  = 12'(count_failed);
    increment[3]  = 12'(count_symbols);
    increment[4]  = 12'(count_dropped);
    increment[5]  = 12'(count_marker_missed);
    increment[6]  = 12'(count_acquired);
    increment[7]  = 12'(count_lock_loss);
    increment[8]  = 12'(count_verify_miss);
    increment[9]  = 12'(count_fail_limit);
    increment[10] = 12'(count_clock_loss);
    increment[11] = 12'(count_good_frame);
    increment[12] = 12'(count_good_bytes);
    increment[13] = 12'(count_bad_frame);
    for (int b = 0; b < 6; b++) increment[14 + b] = 12'(count_frame_status[b]);
    for (int m = 0; m < 3; m++) increment[20 + m] = 12'(count_message_status[m]);
    increment[23] = 12'(count_indicator_sum);
    increment[24] = 12'(count_indicator_sample);
    increment[25] = 12'(count_log_dropped);
    increment[26] = 12'(count_capture_frame);
    increment[27] = 12'(count_match);
    increment[28] = 12'(count_threshold);
  end

  // Rounds
  typedef enum logic [1:0] {
    ROUND_INIT,
    ROUND_NORMAL,
    ROUND_SNAPSHOT,
    ROUND_CLEAR
  } round_t;

  round_t     round;
  logic [4:0] slot;
  logic       second;
  logic       round_end;
  logic       round_start;
  logic       snapshot_pending;
  logic       clear_pending;
  logic       clear_first;
  logic       start_snapshot;
  logic       start_clear;

  // Requests are served in the order they came, and a normal round always follows a
  // special one, which bounds the time between visits.
  assign round_end      = slot == 5'(SLOTS - 1) && second;
  assign round_start    = slot == 5'd0 && !second;
  assign start_clear    = round_end && round == ROUND_NORMAL && clear_pending && (clear_first || !snapshot_pending);
  assign start_snapshot = round_end && round == ROUND_NORMAL && snapshot_pending && !start_clear;

  always_ff @(posedge clk) begin
    if (rst_power_on) begin
      round            <= ROUND_INIT;
      slot             <= '0;
      second           <= 1'b0;
      snapshot_pending <= 1'b0;
      clear_pending    <= 1'b0;
      clear_first      <= 1'b0;
    end else begin
      second <= !second;
      if (second) slot <= slot + 5'd1;
      if (round_end) begin
        if (start_clear)         round <= ROUND_CLEAR;
        else if (start_snapshot) round <= ROUND_SNAPSHOT;
        else                     round <= ROUND_NORMAL;
      end

      if (snapshot) snapshot_pending <= 1'b1;
      else if (start_snapshot) snapshot_pending <= 1'b0;
      if (clear) clear_pending <= 1'b1;
      else if (start_clear) clear_pending <= 1'b0;
      if (clear && !clear_pending) clear_first <= !snapshot_pending;
    end
  end

  assign busy           = snapshot_pending || clear_pending || round != ROUND_NORMAL;
  assign snapshot_taken = round_start && round == ROUND_SNAPSHOT;

  // Pre-counters and the take chain
  // At the start of every normal or snapshot round all pre-counters move at once into
  // a chain that shifts one counter into the adder per slot, so the adder needs no wide
  // select and every round adds values from one instant. The chain is ordered by width,
  // widest first, so a value never shifts into a narrower place.
  function automatic int order(input int slot_index);
    case (slot_index)
      0:  return 12;
      1:  return 23;
      2:  return 25;
      3, 4, 5, 6, 7, 8, 9: return slot_index + 10;
      10: return 26;
      11: return 3;
      12: return 11;
      13, 14, 15: return slot_index - 13;
      16, 17, 18, 19, 20, 21, 22: return slot_index - 12;
      23, 24, 25: return slot_index - 3;
      26: return 24;
      default: return slot_index;
    endcase
  endfunction

  logic        load;
  logic [11:0] pre_next [COUNTERS];
  logic [11:0] chain [COUNTERS + 1];
  logic [4:0]  slot_of_counter [SLOTS];

  assign load = round_start && round != ROUND_CLEAR && round != ROUND_INIT;

  // The increment of the load cycle goes along into the chain, and the pre-counter
  // restarts from zero through its flops' synchronous reset.
  for (genvar i = 0; i < COUNTERS; i++) begin : g_pre
    localparam int W = pre_bits(i);
    logic [W-1:0] count;
    logic [W-1:0] next;

    assign next        = count + W'(increment[i]);
    assign pre_next[i] = 12'(next);

    always_ff @(posedge clk) begin
      if (rst_power_on || load) begin
        count <= '0;
      end else begin
        count <= next;
      end
    end

`ifndef SYNTHESIS
    always_ff @(posedge clk) begin
      if (!rst_power_on && 13'(count) + 13'(increment[i]) >= 13'(1 << W)) begin
        $error("slice_counters: pre-counter %0d overflows", i);
      end
    end
`endif
  end

  assign chain[COUNTERS] = '0;

  for (genvar k = 0; k < COUNTERS; k++) begin : g_chain
    localparam int W = pre_bits(order(k));
    logic [W-1:0] value;

    always_ff @(posedge clk) begin
      if (rst_power_on) begin
        value <= '0;
      end else if (load) begin
        value <= W'(pre_next[order(k)]);
      end else if (!second) begin
        value <= W'(chain[k + 1]);
      end
    end

    assign chain[k] = 12'(value);
  end

  for (genvar k = 0; k < SLOTS; k++) begin : g_order
    assign slot_of_counter[order(k)] = 5'(k);
  end

  // Counter store: live values at 0 to 31, snapshot values at 32 to 63, by slot
  // Reads take two cycles, through the block RAM and a fabric register, so the add
  // for slot k happens in the first cycle of slot k + 1. The second cycle of a slot
  // reads the snapshot for the next slot, which a clear round needs before its add.
  (* ram_style = "block" *) logic [63:0] store [2 * SLOTS];
  logic [5:0]  read_address;
  logic [63:0] read_raw;
  logic [63:0] read_data;
  logic [63:0] subtrahend;
  logic        write_valid;
  logic [5:0]  write_address;
  logic [63:0] held_result;
  logic [1:0]  read_init;
  logic        add_clear;
  logic        add_mirror;

  assign read_address = second ? {1'b1, slot + 5'd1} : {1'b0, slot};

  always_ff @(posedge clk) begin
    read_raw <= store[read_address];
    if (read_init[1]) read_data <= '0;
    else read_data <= read_raw;
    if (write_valid) store[write_address] <= held_result;
    read_init <= {read_init[0], round == ROUND_INIT};
  end

  // Add, in the first cycle of every slot, for the slot before
  // subtrahend holds the inverted snapshot for a clear round's add and zero otherwise,
  // and the chain is empty in clear and init rounds.
  logic [63:0] result;

  always_ff @(posedge clk) begin
    if (second) begin
      subtrahend <= (round == ROUND_CLEAR) ? ~read_data : '0;
      add_clear  <= round == ROUND_CLEAR;
      add_mirror <= round == ROUND_SNAPSHOT || round == ROUND_INIT;
    end
  end

  assign result = read_data + (subtrahend | 64'(chain[0])) + 64'(add_clear);

  // Writes
  // The live value goes back in the second cycle after its add. In snapshot and init
  // rounds the same value goes to the snapshot store in the first cycle of the next
  // slot, and its halves to the read copy.
  logic        mirror;
  logic        held_valid;
  logic [4:0]  held_slot;
  logic        copy_valid;
  logic [5:0]  copy_address;
  logic [31:0] copy_data;

  always_ff @(posedge clk) begin
    if (rst_power_on) begin
      mirror     <= 1'b0;
      held_valid <= 1'b0;
    end else if (!second) begin
      mirror     <= add_mirror;
      held_valid <= round != ROUND_INIT || slot != 5'd0;
    end
    if (!second) begin
      held_slot   <= slot - 5'd1;
      held_result <= result;
    end
  end

  assign write_valid   = held_valid && (second || mirror);
  assign write_address = {!second, held_slot};
  assign copy_valid    = held_valid && mirror;
  assign copy_address  = {held_slot, !second};
  assign copy_data     = second ? held_result[31:0] : held_result[63:32];

  // Read copy of the snapshot, low word at 2k and high word at 2k + 1 for slot k
  (* ram_style = "block" *) logic [31:0] copy [2 * SLOTS];
  logic        read_high;
  logic [31:0] copy_read;
  logic [31:0] low_word;

  always_ff @(posedge clk) begin
    if (copy_valid) copy[copy_address] <= copy_data;
    copy_read <= copy[{slot_of_counter[counter_select], read_high}];
  end

  always_ff @(posedge clk) begin
    if (rst_power_on) begin
      read_high <= 1'b0;
    end else begin
      read_high <= !read_high;
    end
    if (read_high) low_word <= copy_read;
    if (rst_power_on || round == ROUND_INIT) counter_value <= '0;
    else if (!read_high) counter_value <= {copy_read, low_word};
  end

endmodule
