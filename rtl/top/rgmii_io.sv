// RGMII pins at 1000 Mb/s
module rgmii_io #(
  parameter int RX_DELAY_TAPS
) (
  input  logic       host_clk,
  input  logic       host_rst,
  input  logic       tx_enable,
  input  logic [7:0] tx_data,

  output logic       rx_clk,
  output logic       rx_valid,
  output logic       rx_error,
  output logic [7:0] rx_data,

  output logic       rgmii_txc,
  output logic       rgmii_tx_ctl,
  output logic [3:0] rgmii_txd,
  input  logic       rgmii_rxc,
  input  logic       rgmii_rx_ctl,
  input  logic [3:0] rgmii_rxd,

  input  logic       delay_loadn,
  input  logic       delay_move,
  input  logic       delay_direction
);

  logic       tx_enable_reg;
  logic [7:0] tx_data_reg;

  always_ff @(posedge host_clk) begin
    if (host_rst) begin
      tx_enable_reg <= 1'b0;
      tx_data_reg <= '0;
    end else begin
      tx_enable_reg <= tx_enable;
      tx_data_reg <= tx_data;
    end
  end

  // Transmit, low nibble on the rising edge
  for (genvar lane = 0; lane < 4; lane++) begin : gen_txd
    ODDRX1F txd_ddr (
      .SCLK(host_clk), .RST(1'b0),
      .D0(tx_data_reg[lane]), .D1(tx_data_reg[lane + 4]), .Q(rgmii_txd[lane])
    );
  end

  ODDRX1F tx_ctl_ddr (.SCLK(host_clk), .RST(1'b0), .D0(tx_enable_reg), .D1(tx_enable_reg), .Q(rgmii_tx_ctl));

  // TXC leaves edge-aligned with the data because the PHY adds the 2 ns skew itself (strapped)
  ODDRX1F txc_ddr (.SCLK(host_clk), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(rgmii_txc));

  // Receive on the PHY clock, RXC is already centred by the PHY. The five DELAYF cells move together
  // under the receive delay search and reload to RX_DELAY_TAPS.
  logic [3:0] rxd_delayed, rxd_rise, rxd_fall;
  logic       ctl_delayed, ctl_rise, ctl_fall;
  logic [4:0] unused_limit;

  assign rx_clk = rgmii_rxc;

  for (genvar lane = 0; lane < 4; lane++) begin : gen_rxd
    DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(RX_DELAY_TAPS)) rxd_delay (
      .A(rgmii_rxd[lane]), .LOADN(delay_loadn), .MOVE(delay_move), .DIRECTION(delay_direction),
      .Z(rxd_delayed[lane]), .CFLAG(unused_limit[lane])
    );

    IDDRX1F rxd_ddr (
      .SCLK(rgmii_rxc), .RST(1'b0), .D(rxd_delayed[lane]), .Q0(rxd_rise[lane]), .Q1(rxd_fall[lane])
    );
  end

  DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(RX_DELAY_TAPS)) rx_ctl_delay (
    .A(rgmii_rx_ctl), .LOADN(delay_loadn), .MOVE(delay_move), .DIRECTION(delay_direction),
    .Z(ctl_delayed), .CFLAG(unused_limit[4])
  );

  IDDRX1F rx_ctl_ddr (.SCLK(rgmii_rxc), .RST(1'b0), .D(ctl_delayed), .Q0(ctl_rise), .Q1(ctl_fall));

  // No reset on this stage, because the receive MAC waits for an idle line after its own reset
  always_ff @(posedge rx_clk) begin
    rx_valid <= ctl_rise;
    rx_error <= ctl_rise ^ ctl_fall;
    rx_data <= {rxd_fall, rxd_rise};
  end

endmodule
