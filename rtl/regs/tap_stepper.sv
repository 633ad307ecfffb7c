// Moves the input delay of every lane one tap at a time towards its target.
// We visit the lanes of all directions in turn, one every other core cycle, so
// each lane gets at most one move request every 2 x DIRECTIONS x LANES cycles,
// which keeps the spacing that rx_delay_control needs, and one comparator and
// one adder serve all lanes. A visit is a short pipeline: the lane's target and
// tap are read in all directions, then in the lane's own direction, the step is
// decided, and the request leaves together with the new tap. A target written
// while a lane moves is followed from its next visit.
// The applied taps follow power-on only, like the DELAYF cells, which no reset
// reaches, and no request goes out during a core reset, because
// rx_delay_control would drop it.
module tap_stepper #(
  parameter int DIRECTIONS = 4,
  parameter int LANES = 8
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             power_on_rst,
  input  logic [6:0]       target [DIRECTIONS][LANES],
  input  logic [DIRECTIONS-1:0] target_written,
  output logic [6:0]       applied [DIRECTIONS][LANES],
  output logic [DIRECTIONS-1:0] settled,
  output logic [LANES-1:0] delay_load [DIRECTIONS],
  output logic [LANES-1:0] delay_move [DIRECTIONS],
  output logic [LANES-1:0] delay_direction [DIRECTIONS]
);

  localparam logic DIRECTION_ADD = 1'b0;
  localparam logic DIRECTION_REMOVE = 1'b1;
  localparam int LANE_BITS = $clog2(LANES);
  localparam int INDEX_BITS = $clog2(DIRECTIONS * LANES);
  localparam int DIRECTION_BITS = INDEX_BITS - LANE_BITS;

  // Visits: lane read at odd positions, direction read at even ones, decide
  // at the next odd one, request and update at the next even one
  logic [INDEX_BITS:0]   position;
  logic [INDEX_BITS-1:0] index;
  logic                  round_end;
  logic                  closing;
  logic [6:0]            lane_target [DIRECTIONS];
  logic [6:0]            lane_applied [DIRECTIONS];
  logic [INDEX_BITS-1:0] lane_index;
  logic [6:0]            read_target;
  logic [6:0]            read_applied;
  logic [INDEX_BITS-1:0] read_index;
  logic                  step_wanted;
  logic                  step_direction;
  logic [6:0]            step_applied;
  logic [INDEX_BITS-1:0] step_index;
  logic                  step;

  assign index = position[INDEX_BITS:1];
  assign step = step_wanted && !rst;

  always_ff @(posedge clk) begin
    if (position[0]) begin
      for (int d = 0; d < DIRECTIONS; d++) begin
        lane_target[d] <= target[d][index[LANE_BITS-1:0]];
        lane_applied[d] <= applied[d][index[LANE_BITS-1:0]];
      end
      lane_index <= index;
    end
    if (!position[0]) begin
      read_target <= lane_target[lane_index[INDEX_BITS-1:LANE_BITS]];
      read_applied <= lane_applied[lane_index[INDEX_BITS-1:LANE_BITS]];
      read_index <= lane_index;
    end
  end

  always_ff @(posedge clk) begin
    if (power_on_rst) begin
      step_wanted <= 1'b0;
    end else begin
      step_wanted <= position[0] && read_applied != read_target;
    end
    if (position[0]) begin
      step_direction <= (read_target > read_applied) ? DIRECTION_ADD : DIRECTION_REMOVE;
      step_applied <= (read_target > read_applied) ? read_applied + 1'b1 : read_applied - 1'b1;
      step_index <= read_index;
    end
  end

  // The request and the new tap see the same core reset sample. The
  // direction only counts with a move.
  always_comb begin
    for (int d = 0; d < DIRECTIONS; d++) begin
      delay_load[d] = '0;
      delay_move[d] = '0;
      delay_direction[d] = {LANES{step_direction}};
      for (int l = 0; l < LANES; l++) begin
        if (step && step_index == INDEX_BITS'(d * LANES + l)) delay_move[d][l] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (power_on_rst) begin
      position <= '0;
      round_end <= 1'b0;
      for (int d = 0; d < DIRECTIONS; d++) begin
        for (int l = 0; l < LANES; l++) applied[d][l] <= '0;
      end
    end else begin
      position <= position + 1'b1;
      round_end <= position == (INDEX_BITS + 1)'(2 ** (INDEX_BITS + 1) - 2);
      if (step) applied[step_index[INDEX_BITS-1:LANE_BITS]][step_index[LANE_BITS-1:0]] <= step_applied;
    end
  end

  // A direction has settled after a whole round in which none of its lanes
  // moved, its targets stayed and the core was out of reset. By then its last
  // move has long been played out in the osc domain. The last visits of a
  // round move their lanes early in the next one, so a target written in the
  // closing cycles keeps the next round disturbed too.
  logic [DIRECTIONS-1:0] disturbed;
  logic [DIRECTIONS-1:0] carried;

  assign closing = position[INDEX_BITS:INDEX_BITS-2] == '1;

  always_ff @(posedge clk) begin
    if (power_on_rst) begin
      disturbed <= '0;
      carried <= '0;
      settled <= '1;
    end else begin
      for (int d = 0; d < DIRECTIONS; d++) begin
        if (target_written[d]) begin
          settled[d] <= 1'b0;
          disturbed[d] <= 1'b1;
          if (closing && !round_end) carried[d] <= 1'b1;
        end else if (round_end) begin
          settled[d] <= !disturbed[d] && !rst;
          disturbed[d] <= carried[d];
          carried[d] <= 1'b0;
        end else if (step_wanted && step_index[INDEX_BITS-1:LANE_BITS] == DIRECTION_BITS'(d) || rst) begin
          disturbed[d] <= 1'b1;
        end
      end
    end
  end

endmodule
