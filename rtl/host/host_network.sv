// Gigabit RGMII port to the lab PC: the DDR I/O cells, the network fabric behind them and the receive
// delay search
module host_network #(
  parameter logic [47:0] MAC_ADDRESS = 48'h02_00_00_50_43_4D,
  parameter logic [31:0] IP_ADDRESS = 32'hC0_A8_0A_02
) (
  input  logic        host_clk,
  input  logic        host_rst,
  input  logic        rgmii_rx_rst,

  output logic        rgmii_txc,
  output logic        rgmii_tx_ctl,
  output logic [3:0]  rgmii_txd,
  input  logic        rgmii_rxc,
  input  logic        rgmii_rx_ctl,
  input  logic [3:0]  rgmii_rxd,

  output logic        request_valid,
  input  logic        request_ready,
  output logic [7:0]  request_data,
  output logic        request_last,
  output logic [15:0] request_length,
  output logic [31:0] request_ip,
  output logic [15:0] request_port,
  output logic [47:0] request_mac,

  input  logic        response_valid,
  output logic        response_ready,
  input  logic [7:0]  response_data,
  input  logic        response_last,
  input  logic [15:0] response_length,
  input  logic [31:0] response_ip,
  input  logic [15:0] response_port,
  input  logic [47:0] response_mac,

  output logic [31:0] frames_received,
  output logic [31:0] frames_dropped,

  // receive delay search, osc domain
  input  logic        osc_clk,
  input  logic        osc_power_on_rst,
  input  logic        delay_command,
  input  logic        delay_restart,
  input  logic [6:0]  delay_tap_written,
  output logic [31:0] delay_state,
  output logic [31:0] delay_run
);

  // DELAYF reload value, the best fixed delay over the assumed RXC insertion
  localparam int RX_DELAY_TAPS = 60;

  logic       rx_clk, rx_valid, rx_error;
  logic [7:0] rx_data;
  logic       tx_enable;
  logic [7:0] tx_data;

  logic       delay_loadn, delay_move, delay_direction;
  logic       burst_ended, burst_intact, receiving;

  rgmii_io #(.RX_DELAY_TAPS(RX_DELAY_TAPS)) u_rgmii_io (
    .host_clk, .host_rst,
    .tx_enable, .tx_data,
    .rx_clk, .rx_valid, .rx_error, .rx_data,
    .rgmii_txc, .rgmii_tx_ctl, .rgmii_txd, .rgmii_rxc, .rgmii_rx_ctl, .rgmii_rxd,
    .delay_loadn, .delay_move, .delay_direction
  );

  host_network_fabric #(.MAC_ADDRESS(MAC_ADDRESS), .IP_ADDRESS(IP_ADDRESS)) u_fabric (
    .host_clk, .host_rst, .rgmii_rx_rst,
    .rx_clk, .rx_valid, .rx_error, .rx_data, .tx_enable, .tx_data,
    .request_valid, .request_ready, .request_data, .request_last,
    .request_length, .request_ip, .request_port, .request_mac,
    .response_valid, .response_ready, .response_data, .response_last,
    .response_length, .response_ip, .response_port, .response_mac,
    .frames_received, .frames_dropped,
    .burst_ended, .burst_intact, .receiving
  );

  logic [6:0] tap, run_first, run_last;
  logic [1:0] mode;
  logic       moving, no_window, run_found;
  logic [7:0] searches;

  rgmii_delay_search #(.DEFAULT_TAP(RX_DELAY_TAPS)) u_delay_search (
    .rx_clk, .burst_ended, .burst_intact, .receiving,
    .clk(osc_clk), .rst(osc_power_on_rst),
    .command(delay_command), .command_restart(delay_restart), .command_tap(delay_tap_written),
    .tap, .mode, .moving, .no_window, .searches, .run_found, .run_first, .run_last,
    .delay_loadn, .delay_move, .delay_direction
  );

  assign delay_state = {8'd0, searches, 4'd0, no_window, moving, mode, 1'b0, tap};
  assign delay_run = {run_found, 8'd0, run_last, 9'd0, run_first};

endmodule
