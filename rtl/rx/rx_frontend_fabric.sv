// Fabric side of one receive direction, everything but the I/O cells and
// edge clock primitives. It divides the pad clock for the clock monitor,
// sequences the receive reset, and packs gearbox words into pairs that cross
// to the core in a Gray-pointer FIFO, each pair with the timebase low bits
// seen when its first word arrived.
module rx_frontend_fabric
  import pcs_pkg::*;
#(
  parameter int DIRECTION = 0,
  parameter int STABLE_TIME = 5000
) (
  input  logic                         rx_clock_in,
  input  logic                         sclk,
  input  logic [4*LANES-1:0]           gearbox_data,
  output logic                         eclk_stop,
  output logic                         gearbox_reset,
  output logic [LANES-1:0]             delay_loadn,
  output logic [LANES-1:0]             delay_move_pulse,
  output logic [LANES-1:0]             delay_direction_out,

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

  localparam int WORD_BITS = 2 * RX_WORD_DECISIONS;
  localparam int ENTRY_BITS = 2 * WORD_BITS + TIME_LOW_BITS;

  // The FIFO is 32 entry pairs of distributed RAM rather than block RAM. The
  // read side drains 1.6 times faster than the line fills it, so the depth
  // only has to ride out short stalls, and a shallow FIFO keeps the oldest
  // entry well inside the 256-cycle reach of the 8 time bits.
  localparam int FIFO_DEPTH_LOG2 = 5;

  // Without an overflow a pair waits at most while the line fills the FIFO
  // and the two pair stages behind it (37 pairs, 631 ns or 60 core cycles),
  // plus up to 4 cycles for the time bits to cross, so its age on reading
  // stays below this.
  localparam int RESIDENCY_LIMIT = 68;

  // Clock divider for the monitor. It runs on the pad clock ahead of the edge
  // clock gate and sits outside every reset, so the resync sequence cannot
  // disturb it.
  /* verilator lint_off PROCASSINIT */
  logic [5:0] forwarded_divider = '0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge rx_clock_in) forwarded_divider <= forwarded_divider + 1'b1;

  // Monitor and reset sequence
  logic clock_fault;
  logic clock_stable;
  logic receive_hold;
  logic clock_loss;

  rx_clock_monitor #(.STABLE_TIME(STABLE_TIME)) monitor (
    .osc_clk      (osc_clk),
    .osc_rst      (osc_rst),
    .divided_clock(forwarded_divider[5]),
    .clock_fault  (clock_fault),
    .clock_stable (clock_stable),
    .window_count (clock_count),
    .within_tolerance(clock_good)
  );

  rx_resync resync (
    .osc_clk      (osc_clk),
    .osc_rst      (osc_rst),
    .clock_fault  (clock_fault),
    .clock_stable (clock_stable),
    .reset_request(reset_request),
    .receive_hold (receive_hold),
    .eclk_stop    (eclk_stop),
    .gearbox_reset(gearbox_reset),
    .clock_loss   (clock_loss)
  );

  assign receive_held = receive_hold;

  // Receive domain reset
  logic rx_rst;

  reset_synchronizer rx_reset_sync (
    .clk      (sclk),
    .reset_in (receive_hold),
    .reset_out(rx_rst)
  );

  // Delay steps and gearbox capture
  logic [3:0] lane_bits [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : lanes
    rx_delay_control delay_control (
      .clk                (clk),
      .rst                (rst),
      .delay_load         (delay_load[lane]),
      .delay_move         (delay_move[lane]),
      .delay_direction    (delay_direction[lane]),
      .osc_clk            (osc_clk),
      .osc_rst            (osc_rst),
      .delay_loadn        (delay_loadn[lane]),
      .delay_move_pulse   (delay_move_pulse[lane]),
      .delay_direction_out(delay_direction_out[lane])
    );

    always_ff @(posedge sclk) lane_bits[lane] <= gearbox_data[4 * lane +: 4];
  end

  // Decision word: UI u, decision i of that UI is decision 4u+i, with lane 2i
  // giving bit 0 and lane 2i+1 bit 1
  logic [WORD_BITS-1:0] word;

  always_comb begin
    for (int ui = 0; ui < 4; ui++) begin
      for (int i = 0; i < DECISIONS_PER_UI; i++) begin
        word[2 * (DECISIONS_PER_UI * ui + i)] = lane_bits[2 * i][ui];
        word[2 * (DECISIONS_PER_UI * ui + i) + 1] = lane_bits[2 * i + 1][ui];
      end
    end
  end

  // Timebase low bits into the receive domain
  logic [TIME_LOW_BITS-1:0] time_gray;
  logic [TIME_LOW_BITS-1:0] time_gray_synced;
  logic [TIME_LOW_BITS-1:0] receive_time;

  always_ff @(posedge clk) time_gray <= time_low ^ (time_low >> 1);

  synchronizer #(.WIDTH(TIME_LOW_BITS)) time_sync (
    .clk     (sclk),
    .rst     (rx_rst),
    .data_in (time_gray),
    .data_out(time_gray_synced)
  );

  // One more flop after the synchronizer keeps the route from the synchronizer apart from the
  // decoder's XOR chain. The time bits are one receive cycle older for every direction alike.
  logic [TIME_LOW_BITS-1:0] time_gray_held;

  always_ff @(posedge sclk) time_gray_held <= time_gray_synced;

  gray_decoder #(.WIDTH(TIME_LOW_BITS)) time_decoder (
    .gray  (time_gray_held),
    .binary(receive_time)
  );

  // Pair assembly
  logic write_active;
  logic write_ready;
  logic second_word;
  logic [WORD_BITS-1:0] first_word;
  logic [TIME_LOW_BITS-1:0] first_time;
  logic write_valid;

  always_ff @(posedge sclk) begin
    if (rx_rst || !write_active) second_word <= 1'b0;
    else second_word <= !second_word;
    if (!second_word) begin
      first_word <= word;
      first_time <= receive_time;
    end
  end

  assign write_valid = write_active && second_word;

  // Decision FIFO
  logic [ENTRY_BITS-1:0] fifo_entry;
  logic fifo_valid;
  logic fifo_ready;
  logic read_active;

  async_fifo #(
    .WIDTH     (ENTRY_BITS),
    .DEPTH_LOG2(FIFO_DEPTH_LOG2)
  ) decision_fifo (
    .write_clk   (sclk),
    .write_rst   (rx_rst),
    .write_valid (write_valid),
    .write_ready (write_ready),
    .write_data  ({first_time, word, first_word}),
    .write_active(write_active),
    .read_clk    (clk),
    .read_rst    (rst),
    .read_valid  (fifo_valid),
    .read_ready  (fifo_ready),
    .read_data   (fifo_entry),
    .read_active (read_active)
  );

  // Every return of the FIFO from reset is a restart, since it is only reset
  // as a whole
  logic restart_pending;

  always_ff @(posedge clk) begin
    if (!read_active) restart_pending <= 1'b1;
    else if (fifo_valid && fifo_ready) restart_pending <= 1'b0;
  end

  // Pair stages
  // The FIFO sits by the receive bank and the gearbox in the middle of the die,
  // so two registered stages carry each pair across, one for each end. Both are
  // emptied while the FIFO is in reset, so no old pair follows a restart.
  logic                  near_valid;
  logic                  near_ready;
  logic [ENTRY_BITS:0]   near_entry;
  logic [ENTRY_BITS:0]   far_entry;

  skid_buffer #(.WIDTH(ENTRY_BITS + 1)) near_stage (
    .clk,
    .rst,
    .flush    (!read_active),
    .in_valid (fifo_valid),
    .in_ready (fifo_ready),
    .in_data  ({restart_pending, fifo_entry}),
    .out_valid(near_valid),
    .out_ready(near_ready),
    .out_data (near_entry)
  );

  skid_buffer #(.WIDTH(ENTRY_BITS + 1)) far_stage (
    .clk,
    .rst,
    .flush    (!read_active),
    .in_valid (near_valid),
    .in_ready (near_ready),
    .in_data  (near_entry),
    .out_valid(dec_valid),
    .out_ready(dec_ready),
    .out_data (far_entry)
  );

  assign dec_data = far_entry[2*WORD_BITS-1:0];
  assign dec_time = far_entry[ENTRY_BITS-1:2*WORD_BITS];
  assign dec_restart = dec_valid && far_entry[ENTRY_BITS];

  // Status into the core
  logic receive_running;

  synchronizer running_sync (
    .clk     (clk),
    .rst     (rst),
    .data_in (!rx_rst),
    .data_out(receive_running)
  );

  assign rx_active = receive_running;
  assign fifo_running = read_active;

  pulse_synchronizer loss_sync (
    .source_clk       (osc_clk),
    .source_rst       (osc_rst),
    .source_pulse     (clock_loss),
    .destination_clk  (clk),
    .destination_rst  (rst),
    .destination_pulse(clock_lost)
  );

`ifndef SYNTHESIS
  always @(posedge sclk) begin
    if (write_valid && !write_ready)
      $error("rx_frontend %0d: decision FIFO overflow, pair dropped", DIRECTION);
  end

  logic [TIME_LOW_BITS-1:0] residency;

  assign residency = time_low - dec_time;

  always @(posedge clk) begin
    if (dec_valid && dec_ready && residency >= TIME_LOW_BITS'(RESIDENCY_LIMIT))
      $error("rx_frontend %0d: pair read %0d core cycles after it was stamped", DIRECTION, residency);
  end
`endif

endmodule
