// Header parser on the host clock. We read the first 42 bytes of each frame from the receive frame
// FIFO, which covers Ethernet, IPv4 and UDP, ICMP echo or ARP, and check them as they pass. A UDP
// packet to our port is then handed out as a request, while ARP requests and ICMP echo requests go
// to the transmit side as local replies, the echo data copied straight from the FIFO. Anything else
// is counted as dropped and skipped.
module ip_receive #(
  parameter logic [47:0] MAC_ADDRESS = 48'h02_00_00_50_43_4D,
  parameter logic [31:0] IP_ADDRESS = 32'hC0_A8_0A_02,
  parameter logic [15:0] UDP_PORT = 16'd5040
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        frame_open,
  input  logic [10:0] frame_length,
  input  logic        byte_valid,
  output logic        byte_ready,
  input  logic [7:0]  byte_data,

  output logic        request_valid,
  input  logic        request_ready,
  output logic [7:0]  request_data,
  output logic        request_last,
  input  logic        request_drained,
  output logic [15:0] request_length,
  output logic [31:0] request_ip,
  output logic [15:0] request_port,
  output logic [47:0] request_mac,

  output logic        local_request,
  output logic        local_arp,
  input  logic        local_grant,
  output logic [15:0] local_ip_length,
  output logic [15:0] local_icmp_checksum,
  output logic [31:0] local_icmp_rest,
  output logic        copy_valid,
  input  logic        copy_ready,
  output logic [7:0]  copy_data,

  output logic        frame_dropped
);

  localparam int HEADER_BYTES = 42;

  typedef enum logic [3:0] {IDLE, HEADER, HEADER_END, CHECK, DECIDE, PAYLOAD, LOCAL_WAIT, COPY, SKIP} state_t;

  state_t      state;
  logic [10:0] remaining;

  // Header fields
  logic        mac_ours, mac_broadcast;
  logic [15:0] ethertype;
  logic        ip_fixed_ok, ip_target_ok;
  logic [15:0] ip_length;
  logic [7:0]  protocol;
  logic [7:0]  checksum_high;
  logic [15:0] checksum_sum;
  logic        udp_port_ok;
  logic [15:0] udp_length;
  logic        echo_ok;
  logic [15:0] icmp_checksum;
  logic        arp_fixed_ok, arp_target_ok;

  function automatic logic [15:0] ones_add(logic [15:0] a, logic [15:0] b);
    logic [16:0] sum = {1'b0, a} + {1'b0, b};
    return sum[15:0] + 16'(sum[16]);
  endfunction

  // One-hot byte position, so that every field select below is a single flop or a small OR
  logic [HEADER_BYTES-1:0] at;

  // Header bytes are checked a cycle after the take, from a register next to the field flops. The
  // FIFO output then drives only this register and the payload registers, not the enables of every
  // field.
  logic                    header_step;
  logic [7:0]              header_byte;
  logic [HEADER_BYTES-1:0] header_at;

  always_ff @(posedge clk) begin
    if (rst) header_step <= 1'b0;
    else header_step <= state == HEADER && byte_valid;
    header_byte <= byte_data;
    header_at <= at;
  end

  function automatic logic [7:0] expected(logic [HEADER_BYTES-1:0] onehot, int first, logic [63:0] value, int width);
    logic [7:0] result = '0;
    for (int i = 0; i < width; i++) if (onehot[first + i]) result |= value[8 * (width - 1 - i) +: 8];
    return result;
  endfunction

  logic in_mac, in_source_mac, in_ip_header, in_ip_source, in_ip_target, in_last_word;
  logic in_arp_fixed, in_arp_sender_mac, in_arp_sender_ip;
  logic is_arp_type;

  assign in_mac = |header_at[5:0];
  assign in_source_mac = |header_at[11:6];
  assign in_ip_header = |header_at[33:14];
  assign in_ip_source = |header_at[29:26];
  assign in_ip_target = |header_at[33:30];
  assign in_last_word = |header_at[41:38];
  assign in_arp_fixed = |header_at[21:14];
  assign in_arp_sender_mac = |header_at[27:22];
  assign in_arp_sender_ip = |header_at[31:28];

  always_ff @(posedge clk) begin
    if (state == IDLE) at <= HEADER_BYTES'(1);
    else if (state == HEADER && byte_valid) at <= at << 1;
  end

  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      mac_ours <= 1'b1;
      mac_broadcast <= 1'b1;
      ip_fixed_ok <= 1'b1;
      ip_target_ok <= 1'b1;
      udp_port_ok <= 1'b1;
      echo_ok <= 1'b1;
      arp_fixed_ok <= 1'b1;
      arp_target_ok <= 1'b1;
      checksum_sum <= '0;
      checksum_high <= '0;
    end else if (header_step) begin
      // The type is complete at byte 14 and first needed at byte 22, so its compare is registered
      is_arp_type <= ethertype == 16'h0806;

      // Ethernet
      if (in_mac) begin
        mac_ours <= mac_ours && header_byte == expected(header_at, 0, 64'(MAC_ADDRESS), 6);
        mac_broadcast <= mac_broadcast && header_byte == 8'hFF;
      end
      if (in_source_mac || (in_arp_sender_mac && is_arp_type)) request_mac <= {request_mac[39:0], header_byte};
      if (header_at[12]) ethertype[15:8] <= header_byte;
      if (header_at[13]) ethertype[7:0] <= header_byte;

      // IPv4
      if (header_at[14] && header_byte != 8'h45) ip_fixed_ok <= 1'b0;
      if (header_at[16]) ip_length[15:8] <= header_byte;
      if (header_at[17]) ip_length[7:0] <= header_byte;
      if (header_at[20] && header_byte[5:0] != 6'd0) ip_fixed_ok <= 1'b0;
      if (header_at[21] && header_byte != 8'd0) ip_fixed_ok <= 1'b0;
      if (header_at[23]) protocol <= header_byte;
      if (in_ip_header) begin
        checksum_high <= header_byte;
        if (header_at[15] || header_at[17] || header_at[19] || header_at[21] || header_at[23]
            || header_at[25] || header_at[27] || header_at[29] || header_at[31] || header_at[33])
          checksum_sum <= ones_add(checksum_sum, {checksum_high, header_byte});
      end
      if ((in_ip_source && !is_arp_type) || (in_arp_sender_ip && is_arp_type))
        request_ip <= {request_ip[23:0], header_byte};
      if (in_ip_target && header_byte != expected(header_at, 30, 64'(IP_ADDRESS), 4)) ip_target_ok <= 1'b0;

      // UDP
      if (header_at[34]) request_port[15:8] <= header_byte;
      if (header_at[35]) request_port[7:0] <= header_byte;
      if ((header_at[36] || header_at[37]) && header_byte != expected(header_at, 36, 64'(UDP_PORT), 2))
        udp_port_ok <= 1'b0;
      if (header_at[38]) udp_length[15:8] <= header_byte;
      if (header_at[39]) udp_length[7:0] <= header_byte;

      // ICMP echo request
      if ((header_at[34] && header_byte != 8'd8) || (header_at[35] && header_byte != 8'd0)) echo_ok <= 1'b0;
      if (header_at[36]) icmp_checksum[15:8] <= header_byte;
      if (header_at[37]) icmp_checksum[7:0] <= header_byte;
      if (in_last_word) local_icmp_rest <= {local_icmp_rest[23:0], header_byte};

      // ARP request, hardware type 1, protocol 0x0800, lengths 6 and 4, operation 1
      if (in_arp_fixed && header_byte != expected(header_at, 14, 64'h0001_0800_0604_0001, 8)) arp_fixed_ok <= 1'b0;
      if (in_last_word && header_byte != expected(header_at, 38, 64'(IP_ADDRESS), 4)) arp_target_ok <= 1'b0;
    end
  end

  // Checks on the whole header, two cycles after its last byte. The length sums are taken in the
  // cycle after their fields, so each check has one compare behind its flops.
  logic is_ip, is_udp, is_echo, is_arp;
  logic ip_length_ok, udp_length_ok;
  logic [16:0] ip_length_end;
  logic [16:0] udp_length_end;
  logic        ip_length_least;
  logic        udp_length_least;

  always_ff @(posedge clk) begin
    ip_length_end <= {1'b0, ip_length} + 17'd14;
    udp_length_end <= {1'b0, udp_length} + 17'd20;
    ip_length_least <= ip_length >= 16'd28;
    udp_length_least <= udp_length >= 16'd9;
  end

  always_ff @(posedge clk) begin
    if (state == CHECK) begin
      is_ip <= mac_ours && ethertype == 16'h0800 && ip_fixed_ok && ip_target_ok && checksum_sum == 16'hFFFF;
      ip_length_ok <= ip_length_least && ip_length_end <= 17'(frame_length);
      udp_length_ok <= udp_length_least && udp_length_end <= {1'b0, ip_length};
      is_udp <= protocol == 8'd17 && udp_port_ok;
      is_echo <= protocol == 8'd1 && echo_ok;
      is_arp <= (mac_ours || mac_broadcast) && ethertype == 16'h0806 && arp_fixed_ok && arp_target_ok;
      local_icmp_checksum <= ~ones_add(~icmp_checksum, 16'hF7FF);
    end
  end

  // Flow through the frame. Payload and echo bytes leave through two registers, the output and a
  // spare behind it, so request_ready or copy_ready only load flops. The FIFO's ready is a flop,
  // set from the next values of the take-all and streaming flags and of spare_full.
  // The port gates valid with the reset, see host_network_fabric.
  logic       take_all_next;
  logic       streaming;
  logic       streaming_next;
  logic       copy_mode;
  logic       output_full;
  logic       spare_full;
  logic       spare_full_next;
  logic [8:0] spare;
  logic       push;
  logic       pop;
  logic       remaining_one;
  state_t     state_next;

  assign request_valid = output_full && !copy_mode;
  assign copy_valid = output_full && copy_mode;
  assign copy_data = request_data;
  assign local_ip_length = ip_length;

  assign push = streaming && byte_valid && !spare_full;

  // A request byte handed on in the last cycle, which request_drained does not show yet
  logic request_popped;

  always_ff @(posedge clk) request_popped <= pop && !copy_mode;
  assign pop = output_full && (copy_mode ? copy_ready : request_ready);
  assign spare_full_next = (pop || !output_full) ? 1'b0 : (push || spare_full);

  always_ff @(posedge clk) begin
    if (rst) byte_ready <= 1'b0;
    else byte_ready <= take_all_next || (streaming_next && !spare_full_next);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      output_full <= 1'b0;
      spare_full <= 1'b0;
      request_last <= 1'b0;
    end else if (pop || !output_full) begin
      if (spare_full) begin
        output_full <= 1'b1;
        spare_full <= 1'b0;
        {request_last, request_data} <= spare;
      end else begin
        output_full <= push;
        if (push) {request_last, request_data} <= {remaining_one, byte_data};
      end
    end else if (push) begin
      spare_full <= 1'b1;
      spare <= {remaining_one, byte_data};
    end
  end

  // Next state, and the ready flags for it
  logic accept_udp, accept_local, remaining_zero, header_done, stream_done, local_done;

  assign accept_udp = is_ip && ip_length_ok && is_udp && udp_length_ok;
  assign accept_local = is_arp || (is_ip && ip_length_ok && is_echo);
  assign header_done = byte_valid && at[HEADER_BYTES-1];
  assign stream_done = push && remaining_one;
  assign local_done = local_arp || remaining_zero;

  always_comb begin
    state_next = state;
    case (state)
      IDLE: if (frame_open && !output_full && !spare_full && request_drained && !request_popped) state_next = HEADER;
      HEADER: if (header_done) state_next = HEADER_END;
      HEADER_END: state_next = CHECK;
      CHECK: state_next = DECIDE;
      DECIDE: state_next = state_t'(accept_udp ? PAYLOAD : accept_local ? LOCAL_WAIT : SKIP);
      PAYLOAD, COPY: if (stream_done) state_next = SKIP;
      LOCAL_WAIT: if (local_grant) state_next = state_t'(local_done ? SKIP : COPY);
      default: if (!frame_open) state_next = IDLE;
    endcase
  end

  assign take_all_next = (state == IDLE && frame_open && !output_full && !spare_full && request_drained && !request_popped)
    || (state == HEADER && !header_done)
    || (state == DECIDE && !accept_udp && !accept_local)
    || stream_done
    || (state == LOCAL_WAIT && local_grant && local_done)
    || (state == SKIP && frame_open);
  assign streaming_next = (state == DECIDE && accept_udp)
    || (state == LOCAL_WAIT && local_grant && !local_done)
    || (streaming && !stream_done);

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      streaming <= 1'b0;
      copy_mode <= 1'b0;
      remaining <= '0;
      remaining_one <= 1'b0;
      remaining_zero <= 1'b0;
      local_request <= 1'b0;
      local_arp <= 1'b0;
      frame_dropped <= 1'b0;
      request_length <= '0;
    end else begin
      state <= state_next;
      streaming <= streaming_next;
      frame_dropped <= state == DECIDE && !accept_udp && !accept_local;

      case (state)
        DECIDE: begin
          if (accept_udp) begin
            copy_mode <= 1'b0;
            remaining <= 11'(udp_length - 16'd8);
            remaining_one <= udp_length == 16'd9;
          end else if (accept_local) begin
            local_request <= 1'b1;
            local_arp <= is_arp;
            remaining <= 11'(ip_length - 16'd28);
            remaining_one <= ip_length == 16'd29;
            remaining_zero <= ip_length == 16'd28;
          end
          request_length <= udp_length - 16'd8;
        end
        LOCAL_WAIT: begin
          if (local_grant) begin
            local_request <= 1'b0;
            copy_mode <= 1'b1;
          end
        end
        PAYLOAD, COPY: begin
          if (push) begin
            remaining <= remaining - 1'b1;
            remaining_one <= remaining == 11'd2;
          end
        end
        default: ;
      endcase
    end
  end

endmodule
