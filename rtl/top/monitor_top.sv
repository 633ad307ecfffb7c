// Top level of the monitor: four receive directions with their decoder slices, the event log, the
// trigger and capture formatter, the SRAM controller, the host port with its register bridges, the
// register blocks of the core and osc domains, and the clocks and resets.
module monitor_top #(
  parameter int STABLE_TIME = 5000,
  parameter logic [47:0] MAC_ADDRESS = 48'h02_00_00_50_43_4D,
  parameter logic [31:0] IP_ADDRESS = 32'hC0_A8_0A_02
) (
  input  logic [3:0]  rx_clock_p,
  input  logic [31:0] rx_data_p,

  output logic [1:0]  sram_clock,
  output logic [20:0] sram_address,
  inout  wire  [71:0] sram_dq,
  output logic        sram_ce_n,
  output logic        sram_we_n,
  output logic        sram_adv_ld,
  output logic        sram_oe_n,
  output logic        sram_zz,

  output logic        rgmii_txc,
  output logic        rgmii_tx_ctl,
  output logic [3:0]  rgmii_txd,
  input  logic        rgmii_rxc,
  input  logic        rgmii_rx_ctl,
  input  logic [3:0]  rgmii_rxd,
  output logic        phy_mdc,
  inout  wire         phy_mdio,
  output logic        phy_reset_n,
  input  logic        phy_interrupt_n,

  input  logic        osc_in,
  output logic        fe_spi_sck,
  output logic        fe_spi_mosi,
  input  logic        fe_spi_miso,
  output logic [3:0]  fe_spi_cs_n,
  output logic [3:0]  fe_reset_n,
  input  logic [3:0]  fe_alarm,
  input  logic        trigger_in,
  output logic        trigger_out,
  output logic [3:0]  led
);

  localparam int DIRECTIONS = 4;
  localparam logic [1:0] LOCK_VERIFY = 2'd1;
  localparam logic [1:0] LOCK_LOCKED = 2'd2;
  localparam int PHY_RESET_BITS = 18;

  // Clocks and resets
  logic osc_clk, osc_rst, osc_power_on_rst;
  logic core_clk, core_rst, core_power_on_rst;
  logic sram_clk, sram_rst;
  logic host_clk, host_rst, host_power_on_rst;
  logic rgmii_rx_rst, rgmii_held, rgmii_clock_good;
  logic [7:0]  rgmii_clock_count;
  logic [8:0]  reset_request, reset_event_toggle;
  logic [3:0]  rx_held, rx_reset_request;
  logic [15:0] reset_count [9];

  // PLL lock reaches the rest of the design only through the domain resets
  /* verilator lint_off UNUSEDSIGNAL */
  logic        pll_locked;
  /* verilator lint_on UNUSEDSIGNAL */

  clock_reset #(.STABLE_TIME(STABLE_TIME)) u_clock_reset (
    .osc_clk_in(osc_in),
    .core_reset_request(1'b0),
    .sram_reset_request(1'b0),
    .host_reset_request(1'b0),
    .rgmii_rx_clk(rgmii_rxc),
    .reset_request, .rx_held,
    .osc_clk, .osc_rst, .osc_power_on_rst,
    .core_clk, .core_rst, .core_power_on_rst,
    .sram_clk, .sram_rst,
    .host_clk, .host_rst, .host_power_on_rst,
    .rgmii_rx_rst, .rgmii_held, .rgmii_clock_count, .rgmii_clock_good,
    .rx_reset_request, .reset_event_toggle, .reset_count,
    .pll_locked
  );

  // Host reset copies, one per unit on the host clock, so that no reset net crosses the die from
  // one flop. Each unit sees its copy a cycle after host_rst, and the units gate their ports with it.
  logic network_rst, protocol_rst, mdio_rst, log_host_rst, sram_host_rst;

  (* keep *) always_ff @(posedge host_clk) network_rst <= host_rst;
  (* keep *) always_ff @(posedge host_clk) protocol_rst <= host_rst;
  (* keep *) always_ff @(posedge host_clk) mdio_rst <= host_rst;
  (* keep *) always_ff @(posedge host_clk) log_host_rst <= host_rst;
  (* keep *) always_ff @(posedge host_clk) sram_host_rst <= host_rst;

  // Copies of sram_rst for the capture FIFO's read side and the sram bridge. The SRAM controller
  // takes sram_rst itself and keeps copies of its own. Its readout and register ports are closed
  // from the first cycle of sram_rst; its capture port and the capture FIFO's read side from the
  // second, with the copies, and the ring behind them is reset in that cycle too.
  logic capture_sram_rst, bridge_sram_rst;

  (* keep *) always_ff @(posedge sram_clk) capture_sram_rst <= sram_rst;
  (* keep *) always_ff @(posedge sram_clk) bridge_sram_rst <= sram_rst;

  logic [63:0] timebase;
  logic [31:0] timebase_gray;

  timebase u_timebase (.clk(core_clk), .power_on_rst(core_power_on_rst), .time_now(timebase));

  // Per-direction signals between the slices and the shared units
  logic         result_valid [DIRECTIONS], result_fail [DIRECTIONS], result_coarse [DIRECTIONS];
  logic [4:0]   result_count [DIRECTIONS];
  logic [8:0]   result_first [DIRECTIONS];
  logic [23:0]  result_parts [DIRECTIONS];
  logic [3:0]   result_marker_errors [DIRECTIONS], result_offset [DIRECTIONS];
  logic [10:0]  result_first_unused [DIRECTIONS];
  logic [63:0]  result_stamp [DIRECTIONS];
  logic         spoiled_valid [DIRECTIONS], spoiled_fail [DIRECTIONS], spoiled_open_frame [DIRECTIONS];
  logic [7:0]   spoiled_number [DIRECTIONS];
  logic [5:0]   spoiled_count [DIRECTIONS];
  logic         frame_valid [DIRECTIONS];
  logic [7:0]   frame_codeword [DIRECTIONS];
  logic [10:0]  frame_length [DIRECTIONS];
  logic [5:0]   frame_status [DIRECTIONS], frame_block [DIRECTIONS];
  logic [63:0]  frame_stamp [DIRECTIONS];
  logic         oversize_valid [DIRECTIONS], oversize_spoiled [DIRECTIONS];
  logic [7:0]   oversize_codeword [DIRECTIONS];
  logic [5:0]   oversize_block [DIRECTIONS];
  logic [63:0]  oversize_stamp [DIRECTIONS];
  logic         capture_valid [DIRECTIONS], capture_first [DIRECTIONS], capture_last [DIRECTIONS];
  logic [63:0]  capture_data [DIRECTIONS];
  logic [3:0]   capture_bytes [DIRECTIONS];
  logic [2:0]   lock_event [DIRECTIONS];
  logic [63:0]  lock_lost_stamp [DIRECTIONS];
  logic         lock_lost_cause [DIRECTIONS];
  logic [1:0]   lock_lost_source [DIRECTIONS];
  logic         clock_event_valid [DIRECTIONS], clock_event_return [DIRECTIONS];
  logic [63:0]  clock_event_stamp [DIRECTIONS];

  logic [1:0]   lock_state [DIRECTIONS];
  logic [4:0]   status_cw_phase [DIRECTIONS];
  logic [1:0]   status_markers [DIRECTIONS];
  logic [3:0]   status_misses [DIRECTIONS];
  logic [6:0]   status_failures [DIRECTIONS];
  logic [15:0]  latency [DIRECTIONS];
  logic [6:0]   trigger_mask [DIRECTIONS];
  logic [7:0]   indicator_last [DIRECTIONS], indicator_min [DIRECTIONS], indicator_max [DIRECTIONS];
  logic [7:0]   message_type [DIRECTIONS], message_length [DIRECTIONS];
  logic [1:0]   message_status [DIRECTIONS];
  logic [31:0]  body_word [DIRECTIONS];
  logic [63:0]  counter_value [DIRECTIONS];
  logic [7:0]   delay_load [DIRECTIONS], delay_move [DIRECTIONS], delay_direction [DIRECTIONS];
  logic [7:0]   clock_count [5];
  logic [3:0]   rx_active, fifo_running, clock_good, clock_lost;
  logic [3:0]   indicator_seen, message_valid, counters_busy;
  logic [3:0]   log_record_dropped, capture_frame_written;
  logic         snapshot, clear;
  logic [4:0]   counter_select;
  logic [5:0]   body_index;
  logic [3:0]   settings_write, settings_busy;
  logic [3:0]   settings_word;
  logic [17:0]  settings_data;
  logic         settings_load;
  logic         match_fire [DIRECTIONS], threshold_fire [DIRECTIONS];
  logic [16:0]  fire_stamp [DIRECTIONS];

  // Receive directions and decoder slices
  for (genvar direction = 0; direction < DIRECTIONS; direction++) begin : gen_direction
    logic         dec_valid, dec_ready, dec_restart;
    logic [63:0]  dec_data;
    logic [7:0]   dec_time;

    // A core reset copy for each direction, because one register cannot reach both halves of the
    // die in a cycle. The slice and the core side of its receive FIFO leave reset a cycle after the
    // other core units, which take nothing from the slice in that cycle.
    // Configuration loads it set, as core_rst, so no slice leaves reset before the first core edge
    /* verilator lint_off PROCASSINIT */
    logic direction_rst = 1'b1;
    /* verilator lint_on PROCASSINIT */

    (* keep *) always_ff @(posedge core_clk) direction_rst <= core_rst;

    rx_frontend #(.DIRECTION(direction), .STABLE_TIME(STABLE_TIME)) u_rx (
      .rx_clock_in(rx_clock_p[direction]),
      .rx_data_in(rx_data_p[8 * direction +: 8]),
      .osc_clk, .osc_rst,
      .reset_request(rx_reset_request[direction]),
      .clock_count(clock_count[direction]),
      .clock_good(clock_good[direction]),
      .receive_held(rx_held[direction]),
      .clk(core_clk), .rst(direction_rst),
      .time_low(timebase[7:0]),
      .delay_load(delay_load[direction]),
      .delay_move(delay_move[direction]),
      .delay_direction(delay_direction[direction]),
      .dec_valid, .dec_ready, .dec_data, .dec_time, .dec_restart,
      .rx_active(rx_active[direction]),
      .fifo_running(fifo_running[direction]),
      .clock_lost(clock_lost[direction])
    );

    slice_top #(.DIRECTION(direction)) u_slice (
      .clk(core_clk), .rst(direction_rst), .rst_power_on(core_power_on_rst),
      .timebase,
      .latency(latency[direction]),
      .dec_valid, .dec_ready, .dec_data, .dec_time, .dec_restart,
      .rx_active(rx_active[direction]),
      .clock_lost(clock_lost[direction]),
      .count_log_dropped(log_record_dropped[direction]),
      .count_capture_frame(capture_frame_written[direction]),
      .result_valid(result_valid[direction]), .result_fail(result_fail[direction]),
      .result_count(result_count[direction]), .result_first(result_first[direction]),
      .result_parts(result_parts[direction]), .result_marker_errors(result_marker_errors[direction]),
      .result_first_unused(result_first_unused[direction]), .result_coarse(result_coarse[direction]),
      .result_offset(result_offset[direction]), .result_stamp(result_stamp[direction]),
      .spoiled_valid(spoiled_valid[direction]), .spoiled_number(spoiled_number[direction]),
      .spoiled_fail(spoiled_fail[direction]), .spoiled_count(spoiled_count[direction]),
      .spoiled_open_frame(spoiled_open_frame[direction]),
      .frame_valid(frame_valid[direction]), .frame_codeword(frame_codeword[direction]),
      .frame_length(frame_length[direction]), .frame_status(frame_status[direction]),
      .frame_block(frame_block[direction]), .frame_stamp(frame_stamp[direction]),
      .oversize_valid(oversize_valid[direction]), .oversize_codeword(oversize_codeword[direction]),
      .oversize_block(oversize_block[direction]), .oversize_spoiled(oversize_spoiled[direction]),
      .oversize_stamp(oversize_stamp[direction]),
      .capture_valid(capture_valid[direction]), .capture_data(capture_data[direction]),
      .capture_bytes(capture_bytes[direction]), .capture_first(capture_first[direction]),
      .capture_last(capture_last[direction]),
      .message_valid(message_valid[direction]), .message_type(message_type[direction]),
      .message_length(message_length[direction]), .message_status(message_status[direction]),
      .body_index, .body_word(body_word[direction]),
      .settings_write(settings_write[direction]), .settings_word, .settings_data, .settings_load,
      .settings_busy(settings_busy[direction]),
      .match_fire(match_fire[direction]), .threshold_fire(threshold_fire[direction]),
      .fire_stamp(fire_stamp[direction]),
      .indicator_last(indicator_last[direction]), .indicator_min(indicator_min[direction]),
      .indicator_max(indicator_max[direction]), .indicator_seen(indicator_seen[direction]),
      .lock_state(lock_state[direction]),
      .lock_event(lock_event[direction]), .lock_lost_stamp(lock_lost_stamp[direction]),
      .lock_lost_cause(lock_lost_cause[direction]), .lock_lost_source(lock_lost_source[direction]),
      .clock_event_valid(clock_event_valid[direction]), .clock_event_return(clock_event_return[direction]),
      .clock_event_stamp(clock_event_stamp[direction]),
      .status_markers(status_markers[direction]), .status_misses(status_misses[direction]),
      .status_failures(status_failures[direction]), .status_cw_phase(status_cw_phase[direction]),
      .snapshot, .clear,
      .counters_busy(counters_busy[direction]),
      .counter_select, .counter_value(counter_value[direction])
    );
  end

  assign clock_count[4] = rgmii_clock_count;

  // LEDs, on when locked and blinking while verifying
  always_ff @(posedge core_clk) begin
    for (int direction = 0; direction < DIRECTIONS; direction++) begin
      led[direction] <= lock_state[direction] == LOCK_LOCKED
                        || (lock_state[direction] == LOCK_VERIFY && timebase[23]);
    end
  end

  // Trigger and capture state, shared by the log, the formatter and the registers
  logic        capture_link, trigger_external_enable, trigger_event_enable;
  logic [20:0] post_trigger_words;
  logic        arm_request, trigger_command;
  logic [15:0] arm_number, capture_number;
  logic [1:0]  capture_state, trigger_direction;
  logic [2:0]  trigger_cause;
  logic [63:0] trigger_time;
  logic        trigger_accepted, trigger_ignored, capture_word_written, capture_frame_lost, trigger_edge;
  logic [6:0]  trigger_event, trigger_kind;
  logic [16:0] trigger_stamp;
  logic        settings_arm_load;

  // Event log
  logic        log_word_written, log_overflow_written;
  logic [2:0]  log_records_dropped;
  logic        log_ring_active;
  logic [31:0] log_write_index, log_release_index;
  logic [15:0] log_generation;
  logic        log_read_enable;
  logic [12:0] log_read_address;
  logic [63:0] log_read_data;

  event_log u_event_log (
    .clk(core_clk), .rst(core_rst), .power_on_rst(core_power_on_rst),
    .timebase,
    .result_valid, .result_fail, .result_count, .result_first, .result_parts, .result_marker_errors,
    .result_first_unused, .result_coarse, .result_offset, .result_stamp,
    .spoiled_valid, .spoiled_number, .spoiled_fail, .spoiled_count, .spoiled_open_frame,
    .frame_valid, .frame_codeword, .frame_length, .frame_status, .frame_block, .frame_stamp,
    .oversize_valid, .oversize_codeword, .oversize_block, .oversize_spoiled, .oversize_stamp,
    .lock_event, .lock_lost_stamp, .lock_lost_cause, .lock_lost_source,
    .clock_event_valid, .clock_event_return, .clock_event_stamp,
    .trigger_accepted, .trigger_event, .trigger_stamp, .trigger_cause, .trigger_direction, .capture_number,
    .domain_reset_toggle(reset_event_toggle),
    .record_dropped(log_record_dropped),
    .word_written(log_word_written),
    .records_dropped(log_records_dropped),
    .overflow_written(log_overflow_written),
    .host_clk, .host_rst(log_host_rst),
    .host_ring_active(log_ring_active),
    .host_write_index(log_write_index),
    .host_generation(log_generation),
    .host_release_index(log_release_index),
    .host_read_enable(log_read_enable),
    .host_read_address(log_read_address),
    .host_read_data(log_read_data)
  );

  // Trigger and capture formatter
  logic        capture_fifo_valid, capture_fifo_ready;
  logic [71:0] capture_fifo_data;
  logic        ring_frozen;
  logic [15:0] ring_capture_number;

  capture_unit u_capture (
    .clk(core_clk), .rst(core_rst), .power_on_rst(core_power_on_rst),
    .timebase,
    .capture_valid, .capture_data, .capture_bytes, .capture_first, .capture_last,
    .frame_valid, .frame_length, .frame_status, .frame_stamp,
    .lock_event, .lock_lost_stamp, .clock_event_stamp,
    .result_valid, .result_fail, .result_count,
    .clock_event_valid, .clock_event_return,
    .match_fire, .threshold_fire, .fire_stamp,
    .trigger_in, .trigger_out,
    .capture_link, .post_trigger_words, .trigger_external_enable, .trigger_event_enable,
    .trigger_mask, .arm_request, .arm_number, .trigger_command,
    .capture_number, .capture_state, .trigger_cause, .trigger_direction, .trigger_time,
    .trigger_kind, .settings_arm_load,
    .trigger_accepted, .trigger_event, .trigger_stamp, .trigger_ignored,
    .word_written(capture_word_written),
    .frame_lost(capture_frame_lost),
    .trigger_edge,
    .frame_written(capture_frame_written),
    .sram_clk, .sram_rst(capture_sram_rst),
    .capture_fifo_valid, .capture_fifo_ready, .capture_fifo_data,
    .ring_frozen, .ring_capture_number
  );

  // SRAM controller
  logic        sram_reg_request, sram_reg_write, sram_reg_done;
  logic [19:0] sram_reg_address;
  logic [31:0] sram_reg_write_data, sram_reg_read_data;
  logic [2:0]  sram_reg_status;
  logic        readout_request_valid, readout_request_ready;
  logic [15:0] readout_request_capture;
  logic [20:0] readout_request_address;
  logic [7:0]  readout_request_count;
  logic        readout_valid, readout_ready, readout_active;
  logic [65:0] readout_data;

  sram_controller u_sram_controller (
    .clk(sram_clk), .rst(sram_rst),
    .capture_valid(capture_fifo_valid), .capture_ready(capture_fifo_ready), .capture_data(capture_fifo_data),
    .ring_frozen, .ring_capture_number,
    .reg_request(sram_reg_request), .reg_write(sram_reg_write), .reg_address(sram_reg_address),
    .reg_write_data(sram_reg_write_data), .reg_done(sram_reg_done), .reg_read_data(sram_reg_read_data),
    .reg_status(sram_reg_status),
    .host_clk, .host_rst(sram_host_rst),
    .request_valid(readout_request_valid), .request_ready(readout_request_ready),
    .request_capture(readout_request_capture), .request_address(readout_request_address),
    .request_count(readout_request_count),
    .readout_valid, .readout_ready, .readout_data, .readout_active,
    .sram_clock, .sram_address, .sram_dq, .sram_ce_n, .sram_we_n, .sram_adv_ld, .sram_oe_n, .sram_zz
  );

  // Core-domain registers
  logic        core_reg_request, core_reg_write, core_reg_done;
  logic [19:0] core_reg_address;
  logic [31:0] core_reg_write_data, core_reg_read_data;
  logic [2:0]  core_reg_status;

  core_registers #(.DIRECTIONS(DIRECTIONS)) u_core_registers (
    .clk(core_clk), .rst(core_rst), .power_on_rst(core_power_on_rst),
    .timebase, .timebase_gray,
    .reg_request(core_reg_request), .reg_write(core_reg_write), .reg_address(core_reg_address),
    .reg_write_data(core_reg_write_data), .reg_done(core_reg_done), .reg_read_data(core_reg_read_data),
    .reg_status(core_reg_status),
    .lock_state, .status_cw_phase, .status_markers, .status_misses, .status_failures,
    .rx_active, .fifo_running, .clock_good,
    .latency, .trigger_mask,
    .indicator_last, .indicator_min, .indicator_max, .indicator_seen,
    .message_valid, .message_type, .message_length, .message_status, .body_index, .body_word,
    .settings_write, .settings_word, .settings_data, .settings_load, .settings_busy,
    .snapshot, .clear, .counters_busy, .counter_select, .counter_value,
    .delay_load, .delay_move, .delay_direction,
    .log_word_written, .log_records_dropped, .log_overflow_written,
    .trigger_accepted, .trigger_ignored, .capture_word_written, .capture_frame_lost, .trigger_edge,
    .capture_link, .post_trigger_words, .trigger_external_enable, .trigger_event_enable,
    .arm_request, .arm_number, .trigger_command,
    .capture_number, .capture_state, .trigger_cause, .trigger_direction, .trigger_time,
    .trigger_kind, .settings_arm_load
  );

  // PHY power-on reset
  // Only configuration clears these registers. An osc reset alone pauses the count at most and
  // never pulls the PHY reset low again.
  /* verilator lint_off PROCASSINIT */
  logic [PHY_RESET_BITS-1:0] phy_reset_count = '0;
  logic phy_released = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge osc_clk) begin
    if (!osc_rst && !phy_released) begin
      phy_reset_count <= phy_reset_count + 1'b1;
      phy_released <= &phy_reset_count;
    end
  end

  // Osc-domain registers and front-end management
  logic        osc_reg_request, osc_reg_write, osc_reg_done;
  logic [19:0] osc_reg_address;
  logic [31:0] osc_reg_write_data, osc_reg_read_data;
  logic [2:0]  osc_reg_status;
  logic        rgmii_delay_command, rgmii_delay_restart;
  logic [6:0]  rgmii_delay_tap;
  logic [31:0] rgmii_delay_state, rgmii_delay_run;

  osc_registers u_osc_registers (
    .clk(osc_clk), .rst(osc_rst), .power_on_rst(osc_power_on_rst),
    .reg_request(osc_reg_request), .reg_write(osc_reg_write), .reg_address(osc_reg_address),
    .reg_write_data(osc_reg_write_data), .reg_done(osc_reg_done), .reg_read_data(osc_reg_read_data),
    .reg_status(osc_reg_status),
    .clock_good({rgmii_clock_good, clock_good}),
    .domain_held({rgmii_held, rx_held}),
    .clock_count,
    .reset_request, .reset_count,
    .fe_reset_n, .fe_alarm, .phy_released, .phy_reset_n, .phy_interrupt_n,
    .fe_spi_sck, .fe_spi_mosi, .fe_spi_miso, .fe_spi_cs_n,
    .rgmii_delay_command, .rgmii_delay_restart, .rgmii_delay_tap, .rgmii_delay_state, .rgmii_delay_run
  );

  // Host port
  logic        request_valid, request_ready, request_last;
  logic [7:0]  request_data;
  logic [15:0] request_length, request_port;
  logic [31:0] request_ip;
  logic [47:0] request_mac;
  logic        response_valid, response_ready, response_last;
  logic [7:0]  response_data;
  logic [15:0] response_length, response_port;
  logic [31:0] response_ip;
  logic [47:0] response_mac;
  logic [31:0] frames_received, frames_dropped;

  host_network #(.MAC_ADDRESS(MAC_ADDRESS), .IP_ADDRESS(IP_ADDRESS)) u_host_network (
    .host_clk, .host_rst(network_rst), .rgmii_rx_rst,
    .rgmii_txc, .rgmii_tx_ctl, .rgmii_txd, .rgmii_rxc, .rgmii_rx_ctl, .rgmii_rxd,
    .request_valid, .request_ready, .request_data, .request_last, .request_length,
    .request_ip, .request_port, .request_mac,
    .response_valid, .response_ready, .response_data, .response_last, .response_length,
    .response_ip, .response_port, .response_mac,
    .frames_received, .frames_dropped,
    .osc_clk, .osc_power_on_rst,
    .delay_command(rgmii_delay_command), .delay_restart(rgmii_delay_restart),
    .delay_tap_written(rgmii_delay_tap), .delay_state(rgmii_delay_state), .delay_run(rgmii_delay_run)
  );

  logic        mdio_start, mdio_write, mdio_busy;
  logic [4:0]  mdio_phy, mdio_register;
  logic [15:0] mdio_write_data, mdio_read_data;

  host_protocol #(.IP_ADDRESS(IP_ADDRESS), .MAC_ADDRESS(MAC_ADDRESS)) u_host_protocol (
    .host_clk, .host_rst(protocol_rst), .host_power_on_rst,
    .request_valid, .request_ready, .request_data, .request_last, .request_length,
    .request_ip, .request_port, .request_mac,
    .response_valid, .response_ready, .response_data, .response_last, .response_length,
    .response_ip, .response_port, .response_mac,
    .frames_received, .frames_dropped,
    .timebase_gray,
    .core_clk, .core_rst,
    .core_reg_request, .core_reg_write, .core_reg_address, .core_reg_write_data,
    .core_reg_done, .core_reg_read_data, .core_reg_status,
    .sram_clk, .sram_rst(bridge_sram_rst),
    .sram_reg_request, .sram_reg_write, .sram_reg_address, .sram_reg_write_data,
    .sram_reg_done, .sram_reg_read_data, .sram_reg_status,
    .osc_clk, .osc_rst,
    .osc_reg_request, .osc_reg_write, .osc_reg_address, .osc_reg_write_data,
    .osc_reg_done, .osc_reg_read_data, .osc_reg_status,
    .host_ring_active(log_ring_active),
    .host_write_index(log_write_index),
    .host_generation(log_generation),
    .host_release_index(log_release_index),
    .host_read_enable(log_read_enable),
    .host_read_address(log_read_address),
    .host_read_data(log_read_data),
    .readout_request_valid, .readout_request_ready, .readout_request_capture,
    .readout_request_address, .readout_request_count,
    .readout_valid, .readout_ready, .readout_data, .readout_active,
    .mdio_start, .mdio_write, .mdio_phy, .mdio_register, .mdio_write_data, .mdio_busy, .mdio_read_data
  );

  // PHY management
  // MDC, MDIO and its enable leave through I/O registers, a host cycle late together, because the
  // management pins lie in a corner of the die far from the host units.
  logic mdc_level, mdio_out, mdio_drive, mdio_in, mdio_pad_out, mdio_pad_tristate;

  mdio_master u_mdio (
    .clk(host_clk), .rst(mdio_rst),
    .start(mdio_start), .write(mdio_write), .phy_address(mdio_phy), .register_address(mdio_register),
    .write_data(mdio_write_data), .busy(mdio_busy), .read_data(mdio_read_data),
    .phy_mdc(mdc_level), .mdio_out, .mdio_drive, .mdio_in
  );

  OFS1P3IX u_mdc_reg (.SCLK(host_clk), .SP(1'b1), .CD(mdio_rst), .D(mdc_level), .Q(phy_mdc));
  OFS1P3JX u_mdio_out_reg (.SCLK(host_clk), .SP(1'b1), .PD(mdio_rst), .D(mdio_out), .Q(mdio_pad_out));
  OFS1P3JX u_mdio_tristate_reg (.SCLK(host_clk), .SP(1'b1), .PD(mdio_rst), .D(!mdio_drive), .Q(mdio_pad_tristate));

  BB u_mdio_pad (.I(mdio_pad_out), .T(mdio_pad_tristate), .O(mdio_in), .B(phy_mdio));

endmodule
