// Receive front end of one direction. The forwarded clock drives the edge
// clock gate and the divide-by-two receive clock, and each of the eight lanes
// passes an adjustable delay into a 1:4 gearbox. All fabric logic sits in
// rx_frontend_fabric, which can be timed out of context on its own.
module rx_frontend
  import pcs_pkg::*;
#(
  parameter int DIRECTION = 0,
  parameter int STABLE_TIME = 5000,
  parameter int DELAY_TAPS = 0
) (
  input  logic                         rx_clock_in,
  input  logic [LANES-1:0]             rx_data_in,

  input  logic                         osc_clk,
  input  logic                         osc_rst,
  input  logic                         reset_request,
  output logic [7:0]                   clock_count,
  output logic                         clock_good,
  output logic                         receive_held,
  input  logic                         clk,
  input  logic                         rst,
  input  logic [TIME_LOW_BITS-1:0]     time_low,

  input  logic [LANES-1:0]             delay_load,
  input  logic [LANES-1:0]             delay_move,
  input  logic [LANES-1:0]             delay_direction,

  output logic                         dec_valid,
  input  logic                         dec_ready,
  output logic [4*RX_WORD_DECISIONS-1:0] dec_data,
  output logic [TIME_LOW_BITS-1:0]     dec_time,
  output logic                         dec_restart,
  output logic                         rx_active,
  output logic                         fifo_running,
  output logic                         clock_lost
);

  logic eclk;
  logic sclk;
  logic eclk_stop;
  logic gearbox_reset;
  logic [LANES-1:0] delay_loadn;
  logic [LANES-1:0] delay_move_pulse;
  logic [LANES-1:0] delay_direction_out;
  logic [4*LANES-1:0] gearbox_data;

  // Edge clock and receive clock
  ECLKSYNCB eclk_gate (
    .ECLKI(rx_clock_in),
    .STOP (eclk_stop),
    .ECLKO(eclk)
  );

  CLKDIVF #(.DIV("2.0")) eclk_divider (
    .CLKI   (eclk),
    .RST    (gearbox_reset),
    .ALIGNWD(1'b0),
    .CDIVX  (sclk)
  );

  // Lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : lanes
    logic delayed;
    logic unused_limit;

    DELAYF #(
      .DEL_MODE ("USER_DEFINED"),
      .DEL_VALUE(DELAY_TAPS)
    ) input_delay (
      .A        (rx_data_in[lane]),
      .LOADN    (delay_loadn[lane]),
      .MOVE     (delay_move_pulse[lane]),
      .DIRECTION(delay_direction_out[lane]),
      .Z        (delayed),
      .CFLAG    (unused_limit)
    );

    IDDRX2F gearbox (
      .D      (delayed),
      .SCLK   (sclk),
      .ECLK   (eclk),
      .RST    (gearbox_reset),
      .ALIGNWD(1'b0),
      .Q0     (gearbox_data[4 * lane]),
      .Q1     (gearbox_data[4 * lane + 1]),
      .Q2     (gearbox_data[4 * lane + 2]),
      .Q3     (gearbox_data[4 * lane + 3])
    );
  end

  rx_frontend_fabric #(
    .DIRECTION  (DIRECTION),
    .STABLE_TIME(STABLE_TIME)
  ) fabric (
    .rx_clock_in        (rx_clock_in),
    .sclk               (sclk),
    .gearbox_data       (gearbox_data),
    .eclk_stop          (eclk_stop),
    .gearbox_reset      (gearbox_reset),
    .delay_loadn        (delay_loadn),
    .delay_move_pulse   (delay_move_pulse),
    .delay_direction_out(delay_direction_out),
    .osc_clk            (osc_clk),
    .osc_rst            (osc_rst),
    .reset_request      (reset_request),
    .clock_count        (clock_count),
    .clock_good         (clock_good),
    .receive_held       (receive_held),
    .clk                (clk),
    .rst                (rst),
    .time_low           (time_low),
    .delay_load         (delay_load),
    .delay_move         (delay_move),
    .delay_direction    (delay_direction),
    .dec_valid          (dec_valid),
    .dec_ready          (dec_ready),
    .dec_data           (dec_data),
    .dec_time           (dec_time),
    .dec_restart        (dec_restart),
    .rx_active          (rx_active),
    .fifo_running       (fifo_running),
    .clock_lost         (clock_lost)
  );

endmodule
