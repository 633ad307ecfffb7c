// Marker search ahead of the codeword lock
//
// Each raw beat is joined with the one after it into a 47-decision window, and
// the marker is compared exactly at all 24 offsets. We pick the first hit for a
// hunt and the first hit after the current codeword offset for a hunt that
// restarts inside this beat, first in each group of four offsets and then across
// the groups one stage later. Results that depend on the offset lag it by a few
// beats. That is harmless at codeword starts, and right after a new session it
// can only move the end of a flushed codeword by one beat.
module align_search
  import pcs_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic [63:0] timebase,
  input  logic        advance,
  input  logic        clear,
  input  logic [4:0]  offset,

  input  logic        take,
  input  logic [47:0] raw_data,
  input  logic [7:0]  raw_sample,
  input  logic [7:0]  raw_sample_next,
  input  logic [4:0]  raw_phase,
  input  logic [1:0]  raw_real,

  output logic        found_valid,
  output logic [93:0] found_window,
  output logic [7:0]  found_sample,
  output logic [7:0]  found_sample_next,
  output logic [55:0] found_time_high,
  output logic        found_borrow,
  output logic        found_borrow_next,
  output logic        found_all_pad,
  output logic        hunt_any,
  output logic [4:0]  hunt_offset,
  output logic        hunt_next_pair,
  output logic [4:0]  hunt_phase,
  output logic        rehunt_any,
  output logic [4:0]  rehunt_offset,
  output logic        rehunt_next_pair,
  output logic [4:0]  rehunt_phase,
  output logic        marker_next_pair,
  output logic [4:0]  marker_phase,
  output logic        beat_real
);

  localparam int OFFSETS = BEAT_DECISIONS;
  localparam int MARKER_SPAN = 2 * MARKER_DECISIONS;

  localparam int GROUP = 4;
  localparam int GROUP_BITS = $clog2(GROUP);
  localparam int GROUPS = OFFSETS / GROUP;

  // Offset-derived constants
  logic [2:0] beat_groups;

  always_ff @(posedge clk) begin
    beat_groups <= 3'((6'(offset) + 6'(BEAT_DECISIONS) + 6'd7) >> 3);
  end

  // Window of two raw beats
  logic [47:0] late_data;
  logic [7:0]  late_sample;
  logic [7:0]  late_sample_next;
  logic [4:0]  late_phase;
  logic [1:0]  late_real;
  logic        late_present;

  logic        window_valid;
  logic [93:0] window;
  logic [7:0]  window_sample;
  logic [7:0]  window_sample_next;
  logic [4:0]  window_phase;
  logic [1:0]  window_real;
  logic [1:0]  window_real_next;

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      late_present <= 1'b0;
      window_valid <= 1'b0;
    end else if (advance) begin
      window_valid <= take && late_present;
      if (take) late_present <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && take) begin
      late_data <= raw_data;
      late_sample <= raw_sample;
      late_sample_next <= raw_sample_next;
      late_phase <= raw_phase;
      late_real <= raw_real;
      window <= {raw_data[45:0], late_data};
      window_sample <= late_sample;
      window_sample_next <= late_sample_next;
      window_phase <= late_phase;
      window_real <= late_real;
      window_real_next <= raw_real;
    end
  end

  // Exact compare at every offset
  logic [OFFSETS-1:0] match;
  logic [OFFSETS-1:0] later;
  logic [2:0]         real_groups;

  for (genvar o = 0; o < OFFSETS; o++) begin : g_offset
    assign match[o] = window[2*o +: MARKER_SPAN] == MARKER_CODES;
  end

  always_comb begin
    for (int o = 0; o < OFFSETS; o++) later[o] = 5'(o) > offset;
  end

  // Raw beats are real or pad in groups of 8 decisions
  assign real_groups = (window_real == 2'd3) ? 3'd3 + 3'(window_real_next) : 3'(window_real);

  // First hit in each group
  // The later hits take the offset of the cycle that registers them, where the
  // pick one stage on used to mask with it. The lock never holds the beat right
  // after a session start, so the offset is the same at both points whenever the
  // pick is loaded from a valid beat (asserted below).
  function automatic logic [GROUP_BITS:0] group_first(input logic [GROUP-1:0] hits);
    group_first = '0;
    for (int i = GROUP - 1; i >= 0; i--) begin
      if (hits[i]) group_first = {1'b1, GROUP_BITS'(i)};
    end
  endfunction

  logic               match_valid;
  logic [GROUPS-1:0]  hunt_group_any;
  logic [GROUP_BITS-1:0] hunt_group_first [GROUPS];
  logic [GROUPS-1:0]  later_group_any;
  logic [GROUP_BITS-1:0] later_group_first [GROUPS];
  logic [93:0]        match_window;
  logic [7:0]         match_sample;
  logic [7:0]         match_sample_next;
  logic [4:0]         match_phase;
  logic               match_all_pad;
  logic               match_real;

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      match_valid <= 1'b0;
    end else if (advance) begin
      match_valid <= window_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      for (int g = 0; g < GROUPS; g++) begin
        {hunt_group_any[g], hunt_group_first[g]} <= group_first(match[GROUP*g +: GROUP]);
        {later_group_any[g], later_group_first[g]} <= group_first(match[GROUP*g +: GROUP] & later[GROUP*g +: GROUP]);
      end
      match_window <= window;
      match_sample <= window_sample;
      match_sample_next <= window_sample_next;
      match_phase <= window_phase;
      match_all_pad <= window_real == 2'd0;
      match_real <= beat_groups <= real_groups;
    end
  end

  // First hits across the groups
  logic [4:0] first_hit;
  logic [4:0] first_later_hit;

  always_comb begin
    first_hit = '0;
    first_later_hit = '0;
    for (int g = GROUPS - 1; g >= 0; g--) begin
      if (hunt_group_any[g]) first_hit = {(5 - GROUP_BITS)'(g), hunt_group_first[g]};
      if (later_group_any[g]) first_later_hit = {(5 - GROUP_BITS)'(g), later_group_first[g]};
    end
  end

  logic        pick_valid;
  logic        pick_hunt_any;
  logic [4:0]  pick_hunt_offset;
  logic        pick_rehunt_any;
  logic [4:0]  pick_rehunt_offset;
  logic [93:0] pick_window;
  logic [7:0]  pick_sample;
  logic [7:0]  pick_sample_next;
  logic [4:0]  pick_phase;
  logic        pick_all_pad;
  logic        pick_real;

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      pick_valid <= 1'b0;
    end else if (advance) begin
      pick_valid <= match_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      pick_hunt_any <= |hunt_group_any;
      pick_hunt_offset <= first_hit;
      pick_rehunt_any <= |later_group_any;
      pick_rehunt_offset <= first_later_hit;
      pick_window <= match_window;
      pick_sample <= match_sample;
      pick_sample_next <= match_sample_next;
      pick_phase <= match_phase;
      pick_all_pad <= match_all_pad;
      pick_real <= match_real;
    end
  end

  // Time extension
  // Samples are extended against a timebase snapshot taken here, a few cycles
  // after the read. The snapshot and both borrows stay with the raw beat, so a
  // lock that holds the beat does not age it.
  logic [7:0]  time_low;
  logic [55:0] time_high;

  always_ff @(posedge clk) begin
    time_low <= timebase[7:0];
    time_high <= timebase[63:8];
  end

  // Start phases within the FIFO pair
  logic [5:0] hunt_sum;
  logic [5:0] rehunt_sum;
  logic [5:0] marker_sum;

  assign hunt_sum = 6'(pick_phase) + 6'(pick_hunt_offset);
  assign rehunt_sum = 6'(pick_phase) + 6'(pick_rehunt_offset);
  assign marker_sum = 6'(pick_phase) + 6'(offset);

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      found_valid <= 1'b0;
    end else if (advance) begin
      found_valid <= pick_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      found_window <= pick_window;
      found_sample <= pick_sample;
      found_sample_next <= pick_sample_next;
      found_time_high <= time_high;
      found_borrow <= pick_sample > time_low;
      found_borrow_next <= pick_sample_next > time_low;
      found_all_pad <= pick_all_pad;
      hunt_any <= pick_hunt_any;
      hunt_offset <= pick_hunt_offset;
      hunt_next_pair <= hunt_sum[5];
      hunt_phase <= hunt_sum[4:0];
      rehunt_any <= pick_rehunt_any;
      rehunt_offset <= pick_rehunt_offset;
      rehunt_next_pair <= rehunt_sum[5];
      rehunt_phase <= rehunt_sum[4:0];
      marker_next_pair <= marker_sum[5];
      marker_phase <= marker_sum[4:0];
      beat_real <= pick_real;
    end
  end

`ifndef SYNTHESIS
  logic [4:0] offset_last;
  logic [4:0] match_offset;

  always_ff @(posedge clk) begin
    offset_last <= offset;
    if (advance) match_offset <= offset;
  end

  always_ff @(posedge clk) begin
    if (!rst && advance && match_valid && offset_last != match_offset) begin
      $error("align_search: offset moved between the later hits and their pick (%0d, then %0d)",
             match_offset, offset_last);
    end
  end
`endif

endmodule
