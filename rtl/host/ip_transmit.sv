// Frame builder on the host clock. We take one job at a time, a UDP response from the protocol
// layer or a local ARP or ICMP echo reply from the parser, alternating between the two when both
// wait, and write its whole frame into the transmitter's ring behind the frames already there: 42
// header bytes from the job's fields, then the UDP payload or the echo data. A job starts only while
// the ring has room for a frame of the largest size. The IPv4 header checksum is summed from the
// latched fields while the first header bytes are written.
module ip_transmit #(
  parameter logic [47:0] MAC_ADDRESS = 48'h02_00_00_50_43_4D,
  parameter logic [31:0] IP_ADDRESS = 32'hC0_A8_0A_02,
  parameter logic [15:0] UDP_PORT = 16'd5040
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        response_valid,
  output logic        response_ready,
  input  logic [7:0]  response_data,
  input  logic        response_last,
  input  logic [15:0] response_length,
  input  logic [31:0] response_ip,
  input  logic [15:0] response_port,
  input  logic [47:0] response_mac,

  input  logic        local_request,
  input  logic        local_arp,
  output logic        local_grant,
  input  logic [47:0] local_mac,
  input  logic [31:0] local_ip,
  input  logic [15:0] local_ip_length,
  input  logic [15:0] local_icmp_checksum,
  input  logic [31:0] local_icmp_rest,
  input  logic        copy_valid,
  output logic        copy_ready,
  input  logic [7:0]  copy_data,

  input  logic [12:0] sent_pointer,
  input  logic        queue_room,
  output logic        write_enable,
  output logic [11:0] write_address,
  output logic [7:0]  write_data,
  output logic        fill_done,
  output logic [10:0] fill_length
);

  localparam int HEADER_BYTES = 42;
  localparam int RING_BYTES = 4096;
  localparam int FRAME_BYTES_MAX = 1514;
  localparam logic [15:0] CHECKSUM_BASE = 16'h4500 + 16'h4000 + 16'h4000;

  typedef enum logic [2:0] {IDLE, LOAD, PREPARE_GROUP, PREPARE_BYTE, HEADER, BODY, DONE} state_t;
  typedef enum logic [1:0] {UDP, ICMP, ARP} job_t;

  (* fsm_encoding = "one-hot" *)
  state_t      state;
  job_t        job;
  logic        local_turn;
  logic [10:0] position;
  logic [10:0] copy_remaining;
  logic        copy_empty;
  logic        copy_last;
  logic        copy_take;

  // Job fields
  logic [47:0] peer_mac;
  logic [31:0] peer_ip;
  logic [15:0] ip_length;
  logic [63:0] tail;
  logic [7:0]  protocol;

  // Ring room. The frames written and not yet sent lie from the transmitter's read pointer to our
  // write base, and a job may start while a frame of the largest size fits behind them. The room
  // flag is two registers late, so we decide only from the fourth idle cycle, by which time it has
  // seen the write base of the frame just finished, or the reset values. The read pointer only
  // moves on, so a late flag can only be short of room. The decision is registered once more in
  // start_ready, which therefore rises in the fifth idle cycle.
  logic [12:0] write_base;
  logic [12:0] ring_used;
  logic        ring_room;
  logic [1:0]  idle_age;
  logic        start_ready;

  always_ff @(posedge clk) begin
    ring_used <= write_base - sent_pointer;
    ring_room <= ring_used <= 13'(RING_BYTES - FRAME_BYTES_MAX);
  end

  // Arbitration. The job's fields are loaded a cycle after the choice, in LOAD, so the choice
  // does not drive the wide enable. Both sources hold their fields until their last byte, and the
  // grant is a flop, so the parser leaves LOCAL_WAIT a cycle after we have chosen it.
  // The protocol's response_valid comes from the far side of the die, so we choose from its copy
  // registered a cycle late. The response store holds valid until its first byte is taken, and no
  // byte is taken before the choice, so the copy is never stale.
  logic response_pending;
  logic take_response, take_local, taking;
  logic load_response, load_local;

  assign take_local = start_ready && local_request && (local_turn || !response_pending);
  assign take_response = start_ready && response_pending && !(local_request && local_turn);
  assign taking = take_local || take_response;

  always_ff @(posedge clk) begin
    if (rst) begin
      response_pending <= 1'b0;
      start_ready <= 1'b0;
      local_grant <= 1'b0;
      load_response <= 1'b0;
      load_local <= 1'b0;
    end else begin
      response_pending <= response_valid;
      start_ready <= state == IDLE && idle_age == 2'd3 && ring_room && queue_room && !taking;
      local_grant <= take_local;
      load_response <= take_response;
      load_local <= take_local;
    end
  end

  always_ff @(posedge clk) begin
    if (load_response) begin
      job <= UDP;
      peer_mac <= response_mac;
      peer_ip <= response_ip;
      ip_length <= response_length + 16'd28;
      protocol <= 8'd17;
      tail <= {UDP_PORT, response_port, response_length + 16'd8, 16'd0};
    end else if (load_local) begin
      job <= job_t'(local_arp ? ARP : ICMP);
      peer_mac <= local_mac;
      peer_ip <= local_ip;
      ip_length <= local_ip_length;
      protocol <= 8'd1;
      tail <= {16'd0, local_icmp_checksum, local_icmp_rest};
      copy_remaining <= 11'(local_ip_length - 16'd28);
      copy_empty <= 11'(local_ip_length - 16'd28) == '0;
      copy_last <= 11'(local_ip_length - 16'd28) == 11'd1;
    end else if (copy_take) begin
      copy_remaining <= copy_remaining - 1'b1;
      copy_last <= copy_remaining == 11'd2;
    end
  end

  // Header checksum, four steps while the Ethernet header goes out
  localparam logic [17:0] CHECKSUM_CONSTANT = 18'(CHECKSUM_BASE) + 18'(IP_ADDRESS[31:16]) + 18'(IP_ADDRESS[15:0]);

  logic [17:0] partial_low, partial_high;
  logic [18:0] checksum_total;
  logic [16:0] checksum_folded;
  logic [15:0] ip_checksum;

  always_ff @(posedge clk) begin
    partial_low <= 18'(ip_length) + 18'(peer_ip[15:0]);
    partial_high <= CHECKSUM_CONSTANT + 18'(protocol) + 18'(peer_ip[31:16]);
    checksum_total <= 19'(partial_low) + 19'(partial_high);
    checksum_folded <= 17'(checksum_total[15:0]) + 17'(checksum_total[18:16]);
    ip_checksum <= ~(checksum_folded[15:0] + 16'(checksum_folded[16]));
  end

  // Header bytes, selected in two registered steps of eight bytes a group and six groups, which
  // run two positions ahead of the writes. The two PREPARE states fill the steps for byte 0.
  logic [7:0] header [48];
  logic [7:0] header_byte;
  logic [5:0] ahead;
  logic [7:0] group_byte [6];
  logic [2:0] group_select;

  always_comb begin
    for (int i = 0; i < 6; i++) begin
      header[i] = peer_mac[8 * (5 - i) +: 8];
      header[6 + i] = MAC_ADDRESS[8 * (5 - i) +: 8];
    end
    for (int i = 12; i < 48; i++) header[i] = 8'h00;
    if (job == ARP) begin
      for (int i = 0; i < 10; i++) header[12 + i] = 8'(80'h0806_0001_0800_0604_0002 >> (8 * (9 - i)));
      for (int i = 0; i < 6; i++) begin
        header[22 + i] = MAC_ADDRESS[8 * (5 - i) +: 8];
        header[32 + i] = peer_mac[8 * (5 - i) +: 8];
      end
      for (int i = 0; i < 4; i++) begin
        header[28 + i] = IP_ADDRESS[8 * (3 - i) +: 8];
        header[38 + i] = peer_ip[8 * (3 - i) +: 8];
      end
    end else begin
      header[12] = 8'h08;
      header[14] = 8'h45;
      header[16] = ip_length[15:8];
      header[17] = ip_length[7:0];
      header[20] = 8'h40;
      header[22] = 8'h40;
      header[23] = protocol;
      header[24] = ip_checksum[15:8];
      header[25] = ip_checksum[7:0];
      for (int i = 0; i < 4; i++) begin
        header[26 + i] = IP_ADDRESS[8 * (3 - i) +: 8];
        header[30 + i] = peer_ip[8 * (3 - i) +: 8];
      end
      for (int i = 0; i < 8; i++) header[34 + i] = tail[8 * (7 - i) +: 8];
    end
  end

  always_ff @(posedge clk) begin
    if (state == PREPARE_GROUP || state == PREPARE_BYTE || state == HEADER) ahead <= ahead + 1'b1;
    else ahead <= '0;
    for (int g = 0; g < 6; g++) group_byte[g] <= header[{3'(g), ahead[2:0]}];
    group_select <= ahead[5:3];
    header_byte <= group_byte[group_select];
  end

  // Body bytes
  // Both sources are registered once before anything else sees them, so the protocol's response
  // signals, which cross the die, end in one LUT and a flop here. The ready flags are flops. Each
  // falls in the cycle after its last byte was taken, from the raw valid and last, which is the same
  // single LUT level.
  logic       body_udp, body_icmp;
  logic       start_udp, start_icmp;
  logic       body_valid;
  logic       body_last;
  logic [7:0] body_byte;

  assign response_ready = body_udp;
  assign copy_ready = body_icmp;
  assign copy_take = copy_valid && body_icmp;

  always_ff @(posedge clk) begin
    if (rst) begin
      body_udp <= 1'b0;
      body_icmp <= 1'b0;
      body_valid <= 1'b0;
    end else begin
      body_udp <= start_udp || (body_udp && !(response_valid && response_last));
      body_icmp <= start_icmp || (body_icmp && !(copy_valid && copy_last));
      body_valid <= (response_valid && body_udp) || copy_take;
    end
    body_byte <= body_udp ? response_data : copy_data;
    body_last <= body_udp ? response_last : copy_last;
  end

  // Sequence. Every term of the state and write enables is a flop of this block.
  logic       header_end;
  logic       frame_full;
  logic       writing;

  assign writing = state == HEADER || (state == BODY && body_valid && !frame_full);

  always_ff @(posedge clk) begin
    write_data <= state == HEADER ? header_byte : body_byte;
    write_address <= write_base[11:0] + 12'(position);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      local_turn <= 1'b0;
      position <= '0;
      header_end <= 1'b0;
      frame_full <= 1'b0;
      start_udp <= 1'b0;
      start_icmp <= 1'b0;
      write_base <= '0;
      idle_age <= '0;
      fill_done <= 1'b0;
      fill_length <= '0;
      write_enable <= 1'b0;
    end else begin
      fill_done <= 1'b0;
      start_udp <= 1'b0;
      start_icmp <= 1'b0;
      write_enable <= writing;
      if (state != IDLE) idle_age <= '0;
      else if (idle_age != 2'd3) idle_age <= idle_age + 1'b1;

      // Bytes past the largest frame are dropped, so the ring is never overrun
      if (writing) begin
        position <= position + 1'b1;
        frame_full <= position == 11'(FRAME_BYTES_MAX - 1);
      end

      case (state)
        IDLE: begin
          position <= '0;
          header_end <= 1'b0;
          frame_full <= 1'b0;
          if (taking) begin
            state <= LOAD;
            local_turn <= take_response;
          end
        end
        LOAD: state <= PREPARE_GROUP;
        PREPARE_GROUP: state <= PREPARE_BYTE;
        PREPARE_BYTE: state <= HEADER;
        HEADER: begin
          header_end <= position == 11'(HEADER_BYTES - 2);
          start_udp <= position == 11'(HEADER_BYTES - 2) && job == UDP;
          start_icmp <= position == 11'(HEADER_BYTES - 2) && job == ICMP && !copy_empty;
          if (header_end) state <= state_t'(job == ARP || (job == ICMP && copy_empty) ? DONE : BODY);
        end
        BODY: if (body_valid && body_last) state <= DONE;
        default: begin
          fill_done <= 1'b1;
          fill_length <= position;
          write_base <= write_base + 13'(position);
          state <= IDLE;
        end
      endcase
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (!rst && state == BODY && body_valid && frame_full) begin
      $error("ip_transmit: frame longer than %0d bytes", FRAME_BYTES_MAX);
    end
  end
`endif

endmodule
