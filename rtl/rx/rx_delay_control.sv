// Input delay steps for one lane. Load and move requests from the core
// domain cross as toggles into the oscillator domain, which keeps running
// through a receive clock loss, and are played out there as slow LOADN and
// MOVE pulses with DIRECTION set up a cycle ahead. Requests to one lane must
// be at least MIN_REQUEST_SPACING core cycles apart.
module rx_delay_control (
  input  logic clk,
  input  logic rst,
  input  logic delay_load,
  input  logic delay_move,
  input  logic delay_direction,
  input  logic osc_clk,
  input  logic osc_rst,
  output logic delay_loadn,
  output logic delay_move_pulse,
  output logic delay_direction_out
);

  localparam int MIN_REQUEST_SPACING = 48;

  // Core side. The toggles start from their configuration value and are
  // never reset, so a reset on one side is not seen as a request.
  /* verilator lint_off PROCASSINIT */
  logic load_toggle = 1'b0;
  logic move_toggle = 1'b0;
  logic direction_held = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk) begin
    if (!rst && delay_load) load_toggle <= !load_toggle;
    if (!rst && delay_move) begin
      move_toggle <= !move_toggle;
      direction_held <= delay_direction;
    end
  end

  // Oscillator side
  logic [2:0] synced;
  logic load_previous;
  logic move_previous;
  logic load_arrived;
  logic move_arrived;

  synchronizer #(.WIDTH(3)) request_sync (
    .clk     (osc_clk),
    .rst     (1'b0),
    .data_in ({direction_held, move_toggle, load_toggle}),
    .data_out(synced)
  );

  // A request is counted a cycle after its toggle is seen, when the direction flop that crossed
  // with the toggle has settled
  always_ff @(posedge osc_clk) begin
    load_previous <= synced[0];
    move_previous <= synced[1];
    load_arrived <= synced[0] != load_previous;
    move_arrived <= synced[1] != move_previous;
  end

  typedef enum logic [2:0] {
    IDLE,
    LOAD,
    SETUP,
    MOVE_HIGH,
    MOVE_LOW
  } step_t;

  // The steps and pulses have no reset and start idle from configuration
  /* verilator lint_off PROCASSINIT */
  step_t step = IDLE;
  logic loadn = 1'b1;
  logic move_pulse = 1'b0;
  logic direction = 1'b0;
  /* verilator lint_on PROCASSINIT */
  logic [1:0] step_count;

  assign delay_loadn = loadn;
  assign delay_move_pulse = move_pulse;
  assign delay_direction_out = direction;

  // Requests that have arrived and not been played out: a load, and the moves since the last load as
  // one signed count, DIRECTION 1 moves minus DIRECTION 0 moves. A load makes the moves before it
  // void, and the moves in a count end at the same tap in any order, since each lies inside the tap
  // range. An osc reset keeps them, because the core side never learns that one was dropped. The
  // count is the tap that the requests give less the tap that the DELAYF holds, and both lie in 0 to
  // 127, so eight bits hold it however long osc resets hold the moves back.
  /* verilator lint_off PROCASSINIT */
  logic load_waiting = 1'b0;
  logic signed [7:0] moves_waiting = '0;
  /* verilator lint_on PROCASSINIT */
  logic take_load;
  logic take_move;

  // An osc reset holds the steps in IDLE, and a step that has left IDLE runs to its end through it,
  // so every move that the core side counts reaches the DELAYF
  assign take_load = step == IDLE && !osc_rst && load_waiting;
  assign take_move = step == IDLE && !osc_rst && !load_waiting && moves_waiting != '0;

  always_ff @(posedge osc_clk) begin
    if (load_arrived) load_waiting <= 1'b1;
    else if (take_load) load_waiting <= 1'b0;

    // Branches rather than a sum of selects, so that the unknown start of a four-state simulation
    // leaves the count at zero
    if (load_arrived) moves_waiting <= '0;
    else if (move_arrived && !take_move) moves_waiting <= moves_waiting + (synced[2] ? 8'sd1 : -8'sd1);
    else if (take_move && !move_arrived) moves_waiting <= moves_waiting - (moves_waiting > 0 ? 8'sd1 : -8'sd1);
    else if (take_move && move_arrived)
      moves_waiting <= moves_waiting + (synced[2] ? 8'sd1 : -8'sd1) - (moves_waiting > 0 ? 8'sd1 : -8'sd1);
  end

  always_ff @(posedge osc_clk) begin
    step_count <= step_count + 1'b1;

    case (step)
      IDLE: begin
        step_count <= '0;
        loadn <= 1'b1;
        move_pulse <= 1'b0;
        if (take_load) begin
          loadn <= 1'b0;
          step <= LOAD;
        end else if (take_move) begin
          direction <= moves_waiting > 0;
          step <= SETUP;
        end
      end
      LOAD: begin
        if (step_count == 2'd1) loadn <= 1'b1;
        if (step_count == 2'd3) step <= IDLE;
      end
      SETUP: begin
        move_pulse <= 1'b1;
        step <= MOVE_HIGH;
        step_count <= '0;
      end
      MOVE_HIGH: begin
        if (step_count == 2'd1) begin
          move_pulse <= 1'b0;
          step <= MOVE_LOW;
          step_count <= '0;
        end
      end
      MOVE_LOW: begin
        if (step_count == 2'd1) step <= IDLE;
      end
      default: step <= IDLE;
    endcase
  end

`ifndef SYNTHESIS
  /* verilator lint_off PROCASSINIT */
  int cycles_since_request = MIN_REQUEST_SPACING;
  /* verilator lint_on PROCASSINIT */

  always @(posedge clk) begin
    if (!rst && (delay_load || delay_move)) begin
      if (delay_load && delay_move) $error("rx_delay_control: load and move in one cycle");
      if (cycles_since_request < MIN_REQUEST_SPACING)
        $error("rx_delay_control: requests %0d core cycles apart", cycles_since_request);
      cycles_since_request <= 1;
    end else if (cycles_since_request < MIN_REQUEST_SPACING) begin
      cycles_since_request <= cycles_since_request + 1;
    end
  end

  // The arrival flops start from configuration, so a random start in simulation can show both
  // before the first release of osc_rst
  always @(posedge osc_clk) begin
    if (!osc_rst && load_arrived && move_arrived) $error("rx_delay_control: load and move seen in one osc cycle");
    if (move_arrived && !load_arrived && (moves_waiting == 8'sd127 || moves_waiting == -8'sd128))
      $error("rx_delay_control: more than 127 moves waiting");
  end
`endif

endmodule
