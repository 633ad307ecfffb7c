// Network side of the host port without its I/O cells: receive MAC and frame FIFO, header parser,
// frame builder and transmit MAC, and the two frame counters. The line status of the receive MAC
// leaves on the PHY clock for the receive delay search.
module host_network_fabric #(
  parameter logic [47:0] MAC_ADDRESS = 48'h02_00_00_50_43_4D,
  parameter logic [31:0] IP_ADDRESS = 32'hC0_A8_0A_02
) (
  input  logic        host_clk,
  input  logic        host_rst,
  input  logic        rgmii_rx_rst,

  input  logic        rx_clk,
  input  logic        rx_valid,
  input  logic        rx_error,
  input  logic [7:0]  rx_data,
  output logic        tx_enable,
  output logic [7:0]  tx_data,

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

  output logic        burst_ended,
  output logic        burst_intact,
  output logic        receiving
);

  localparam logic [15:0] UDP_PORT = 16'd5040;

  // Reset copies, one per block, so that host_rst itself drives only the port gates. Each copy is a
  // cycle late, which every reset covers many times over. A port gate holds off from the first cycle
  // of host_rst to the last cycle of the copy behind it.
  logic receive_rst;
  logic transmit_rst;
  logic fifo_rst;
  logic counter_rst;

  (* keep *) always_ff @(posedge host_clk) receive_rst <= host_rst;
  (* keep *) always_ff @(posedge host_clk) transmit_rst <= host_rst;
  (* keep *) always_ff @(posedge host_clk) fifo_rst <= host_rst;
  (* keep *) always_ff @(posedge host_clk) counter_rst <= host_rst;

  // Receive, PHY clock
  logic        fifo_clear, fifo_active;
  logic        write_valid, write_ready;
  logic [7:0]  write_data;
  logic        write_commit, write_discard, write_patch, write_patch_offset;
  logic [3:0]  frames_seen, frames_refused;

  mac_receive u_mac_receive (
    .clk(rx_clk), .rst(rgmii_rx_rst), .fifo_clear, .fifo_active,
    .rx_valid, .rx_error, .rx_data,
    .write_valid, .write_data, .write_ready, .write_commit, .write_discard, .write_patch, .write_patch_offset,
    .frames_seen, .frames_refused,
    .burst_ended, .burst_intact, .receiving
  );

  // Receive frame FIFO
  logic        frame_open;
  logic [10:0] frame_length;
  logic        byte_valid, byte_ready;
  logic [7:0]  byte_data;
  logic [3:0]  seen_increment, refused_increment;

  mac_frame_fifo u_frame_fifo (
    .write_clk(rx_clk), .write_rst(rgmii_rx_rst), .write_clear(fifo_clear), .write_active(fifo_active),
    .write_valid, .write_data, .write_ready, .write_commit, .write_discard, .write_patch, .write_patch_offset,
    .frames_seen, .frames_refused,
    .read_clk(host_clk), .read_rst(fifo_rst),
    .frame_open, .frame_length, .byte_valid, .byte_ready, .byte_data,
    .seen_increment, .refused_increment
  );

  // Headers, host clock
  logic        local_request, local_arp, local_grant;
  logic [15:0] local_ip_length, local_icmp_checksum;
  logic [31:0] local_icmp_rest;
  logic        copy_valid, copy_ready;
  logic [7:0]  copy_data;
  logic        frame_dropped;

  logic       parser_request_valid;
  logic       parser_request_ready;
  logic       parser_request_last;
  logic [7:0] parser_request_data;
  logic       request_drained;
  logic       builder_response_ready;

  assign response_ready = builder_response_ready && !host_rst && !transmit_rst;

  ip_receive #(.MAC_ADDRESS(MAC_ADDRESS), .IP_ADDRESS(IP_ADDRESS), .UDP_PORT(UDP_PORT)) u_ip_receive (
    .clk(host_clk), .rst(receive_rst),
    .frame_open, .frame_length, .byte_valid, .byte_ready, .byte_data,
    .request_valid(parser_request_valid), .request_ready(parser_request_ready),
    .request_data(parser_request_data), .request_last(parser_request_last), .request_drained,
    .request_length, .request_ip, .request_port, .request_mac,
    .local_request, .local_arp, .local_grant, .local_ip_length, .local_icmp_checksum, .local_icmp_rest,
    .copy_valid, .copy_ready, .copy_data,
    .frame_dropped
  );

  // Request stage
  // The parser sits by the RGMII pins and the protocol in the middle of the die, so the request
  // bytes cross in a stage whose ready and valid both leave flops. The parser starts on the next
  // packet only when the stage has been seen empty after its last byte went in, so the packet fields
  // at the port still belong to that byte when the protocol loads them, a cycle after taking it.
  logic stage_rst;
  logic stage_valid;

  (* keep *) always_ff @(posedge host_clk) stage_rst <= host_rst;

  skid_buffer #(.WIDTH(9)) u_request_stage (
    .clk      (host_clk),
    .rst      (stage_rst),
    .flush    (1'b0),
    .in_valid (parser_request_valid),
    .in_ready (parser_request_ready),
    .in_data  ({parser_request_last, parser_request_data}),
    .out_valid(stage_valid),
    .out_ready(request_ready),
    .out_data ({request_last, request_data})
  );

  assign request_valid = stage_valid && !host_rst && !stage_rst;

  // Empty is taken from the stage's own flops, a cycle late, and the parser ignores it in the cycle
  // after a byte went in, when it still shows the stage before that byte
  always_ff @(posedge host_clk) begin
    if (stage_rst) request_drained <= 1'b0;
    else request_drained <= !stage_valid && parser_request_ready;
  end

  // Transmit
  logic [12:0] sent_pointer;
  logic        queue_room;
  logic        buffer_write_enable;
  logic [11:0] buffer_write_address;
  logic [7:0]  buffer_write_data;
  logic        fill_done;
  logic [10:0] fill_length;

  ip_transmit #(.MAC_ADDRESS(MAC_ADDRESS), .IP_ADDRESS(IP_ADDRESS), .UDP_PORT(UDP_PORT)) u_ip_transmit (
    .clk(host_clk), .rst(transmit_rst),
    .response_valid, .response_ready(builder_response_ready), .response_data, .response_last,
    .response_length, .response_ip, .response_port, .response_mac,
    .local_request, .local_arp, .local_grant,
    .local_mac(request_mac), .local_ip(request_ip), .local_ip_length, .local_icmp_checksum, .local_icmp_rest,
    .copy_valid, .copy_ready, .copy_data,
    .sent_pointer, .queue_room, .write_enable(buffer_write_enable), .write_address(buffer_write_address),
    .write_data(buffer_write_data), .fill_done, .fill_length
  );

  mac_transmit u_mac_transmit (
    .clk(host_clk), .rst(transmit_rst),
    .write_enable(buffer_write_enable), .write_address(buffer_write_address), .write_data(buffer_write_data),
    .fill_done, .fill_length, .sent_pointer, .queue_room,
    .tx_enable, .tx_data
  );

  // Frame counters
  always_ff @(posedge host_clk) begin
    if (counter_rst) begin
      frames_received <= '0;
      frames_dropped <= '0;
    end else begin
      frames_received <= frames_received + 32'(seen_increment);
      frames_dropped <= frames_dropped + 32'(refused_increment) + 32'(frame_dropped);
    end
  end

endmodule
