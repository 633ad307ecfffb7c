// SRAM controller: the capture ring with SECDED and its readout on the fabric side, and the SRAM pins
// in their I/O cells
module sram_controller #(
  parameter int SRAM_READ_LATENCY = 4,
  parameter int SRAM_DQ_DELAY = 0
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        capture_valid,
  output logic        capture_ready,
  input  logic [71:0] capture_data,
  output logic        ring_frozen,
  output logic [15:0] ring_capture_number,

  input  logic        reg_request,
  input  logic        reg_write,
  input  logic [19:0] reg_address,
  input  logic [31:0] reg_write_data,
  output logic        reg_done,
  output logic [31:0] reg_read_data,
  output logic [2:0]  reg_status,

  input  logic        host_clk,
  input  logic        host_rst,
  input  logic        request_valid,
  output logic        request_ready,
  input  logic [15:0] request_capture,
  input  logic [20:0] request_address,
  input  logic [7:0]  request_count,
  output logic        readout_valid,
  input  logic        readout_ready,
  output logic [65:0] readout_data,
  output logic        readout_active,

  output logic [1:0]  sram_clock,
  output logic [20:0] sram_address,
  inout  wire  [71:0] sram_dq,
  output logic        sram_ce_n,
  output logic        sram_we_n,
  output logic        sram_adv_ld,
  output logic        sram_oe_n,
  output logic        sram_zz
);

  logic [20:0] bus_address;
  logic        bus_ce_n, bus_we_n, bus_oe_n;
  logic [71:0] bus_write_data;
  logic [7:0]  bus_dq_tristate;
  logic [71:0] bus_read_data;

  sram_controller_fabric #(
    .SRAM_READ_LATENCY(SRAM_READ_LATENCY),
    .SRAM_DQ_DELAY    (SRAM_DQ_DELAY)
  ) fabric (
    .clk, .rst,
    .capture_valid, .capture_ready, .capture_data, .ring_frozen, .ring_capture_number,
    .reg_request, .reg_write, .reg_address, .reg_write_data, .reg_done, .reg_read_data, .reg_status,
    .host_clk, .host_rst, .request_valid, .request_ready, .request_capture, .request_address,
    .request_count, .readout_valid, .readout_ready, .readout_data, .readout_active,
    .bus_address, .bus_ce_n, .bus_we_n, .bus_oe_n, .bus_write_data, .bus_dq_tristate, .bus_read_data
  );

  sram_io #(.SRAM_DQ_DELAY(SRAM_DQ_DELAY)) io (
    .clk, .rst,
    .address    (bus_address),
    .ce_n       (bus_ce_n),
    .we_n       (bus_we_n),
    .adv_ld     (1'b0),
    .oe_n       (bus_oe_n),
    .zz         (1'b0),
    .write_data (bus_write_data),
    .dq_tristate(bus_dq_tristate),
    .read_data  (bus_read_data),
    .sram_clock, .sram_address, .sram_ce_n, .sram_we_n, .sram_adv_ld, .sram_oe_n, .sram_zz, .sram_dq
  );

endmodule
