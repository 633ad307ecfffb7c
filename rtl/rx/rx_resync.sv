// Receive reset sequencer in the oscillator domain. A clock fault holds the
// receive domain and the gearboxes in reset at once. When the monitor reports
// a stable clock, the edge clock is stopped, the divider and gearboxes are
// released, the edge clock is restarted, and the receive domain is let go a
// few cycles later so that it sees running clocks while still in reset. An
// osc reset leaves a running direction in RUN and sends any other to HOLD. A
// reset request holds the direction for REQUEST_CYCLES, and the sequence then
// starts again once the clock is stable, which a running clock still is.
module rx_resync (
  input  logic osc_clk,
  input  logic osc_rst,
  input  logic clock_fault,
  input  logic clock_stable,
  input  logic reset_request,
  output logic receive_hold,
  output logic eclk_stop,
  output logic gearbox_reset,
  output logic clock_loss
);

  localparam int STOP_CYCLES = 4;
  localparam int RELEASE_CYCLES = 4;
  localparam int START_CYCLES = 8;
  localparam int REQUEST_CYCLES = 16;

  typedef enum logic [2:0] {
    HOLD,
    STOP,
    RELEASE,
    START,
    RUN
  } state_t;

  // State and hold start from their configuration values rather than the
  // reset, because the reset must not forget that a direction is running
  /* verilator lint_off PROCASSINIT */
  state_t state = HOLD;
  logic hold = 1'b1;
  /* verilator lint_on PROCASSINIT */
  state_t state_next;
  logic [3:0] wait_count;
  logic wait_done;

  // Requested hold
  logic [4:0] request_count;
  logic requested;

  assign requested = reset_request || request_count != '0;

  always_ff @(posedge osc_clk) begin
    if (osc_rst) request_count <= '0;
    else if (reset_request) request_count <= 5'(REQUEST_CYCLES - 1);
    else if (request_count != '0) request_count <= request_count - 1'b1;
  end

  always_comb begin
    wait_done = 1'b0;
    case (state)
      STOP: wait_done = wait_count == 4'(STOP_CYCLES - 1);
      RELEASE: wait_done = wait_count == 4'(RELEASE_CYCLES - 1);
      START: wait_done = wait_count == 4'(START_CYCLES - 1);
      default: wait_done = 1'b0;
    endcase

    state_next = state;
    if (clock_fault || requested) state_next = HOLD;
    else begin
      case (state)
        HOLD: if (clock_stable) state_next = STOP;
        STOP: if (wait_done) state_next = RELEASE;
        RELEASE: if (wait_done) state_next = START;
        START: if (wait_done) state_next = RUN;
        default: state_next = state;
      endcase
    end
  end

  // These outputs reach asynchronous resets and the clock gate, so they come
  // straight from flops and never from decoded state.
  always_ff @(posedge osc_clk) begin
    if (osc_rst) begin
      if (state != RUN) state <= HOLD;
      wait_count <= '0;
      eclk_stop <= 1'b0;
      gearbox_reset <= state != RUN;
      clock_loss <= 1'b0;
    end else begin
      state <= state_next;
      wait_count <= (state_next == state) ? wait_count + 1'b1 : '0;
      eclk_stop <= state_next == STOP || state_next == RELEASE;
      gearbox_reset <= state_next == HOLD || state_next == STOP;
      clock_loss <= state == RUN && clock_fault;
    end
  end

  always_ff @(posedge osc_clk) begin
    if (!osc_rst) hold <= state_next != RUN;
  end

  assign receive_hold = hold;

endmodule
