// UDP command protocol of the host port
//
// We take one request at a time from the network: its 16-byte header decides between an open, a
// session error, a replay from the window, a stale or dropped number and execution. An executed
// request builds its whole response in its window slot of the response store, and only after the
// header is written does the next request get looked up. Between requests the log stream takes
// its turn first, and each stream packet is copied from the log ring into a slot of its own so
// that it can end on a record boundary. The sender plays slots out while we work on the next one.
module host_protocol #(
  parameter logic [31:0] IP_ADDRESS = 32'hC0A8_0A02,
  parameter logic [47:0] MAC_ADDRESS = 48'h0200_0050_434D,
  parameter int STREAM_WAIT = 12500
) (
  input  logic        host_clk,
  input  logic        host_rst,
  input  logic        host_power_on_rst,

  // requests from the network
  input  logic        request_valid,
  output logic        request_ready,
  input  logic [7:0]  request_data,
  input  logic        request_last,
  input  logic [15:0] request_length,
  input  logic [31:0] request_ip,
  input  logic [15:0] request_port,
  input  logic [47:0] request_mac,

  // responses and stream packets to the network
  output logic        response_valid,
  input  logic        response_ready,
  output logic [7:0]  response_data,
  output logic        response_last,
  output logic [15:0] response_length,
  output logic [31:0] response_ip,
  output logic [15:0] response_port,
  output logic [47:0] response_mac,

  input  logic [31:0] frames_received,
  input  logic [31:0] frames_dropped,

  // Gray-coded timebase [31:0], core domain
  input  logic [31:0] timebase_gray,

  // register buses
  input  logic        core_clk,
  input  logic        core_rst,
  output logic        core_reg_request,
  output logic        core_reg_write,
  output logic [19:0] core_reg_address,
  output logic [31:0] core_reg_write_data,
  input  logic        core_reg_done,
  input  logic [31:0] core_reg_read_data,
  input  logic [2:0]  core_reg_status,

  input  logic        sram_clk,
  input  logic        sram_rst,
  output logic        sram_reg_request,
  output logic        sram_reg_write,
  output logic [19:0] sram_reg_address,
  output logic [31:0] sram_reg_write_data,
  input  logic        sram_reg_done,
  input  logic [31:0] sram_reg_read_data,
  input  logic [2:0]  sram_reg_status,

  input  logic        osc_clk,
  input  logic        osc_rst,
  output logic        osc_reg_request,
  output logic        osc_reg_write,
  output logic [19:0] osc_reg_address,
  output logic [31:0] osc_reg_write_data,
  input  logic        osc_reg_done,
  input  logic [31:0] osc_reg_read_data,
  input  logic [2:0]  osc_reg_status,

  // log ring, host side
  input  logic        host_ring_active,
  input  logic [31:0] host_write_index,
  input  logic [15:0] host_generation,
  output logic [31:0] host_release_index,
  output logic        host_read_enable,
  output logic [12:0] host_read_address,
  input  logic [63:0] host_read_data,

  // capture readout, host side
  output logic        readout_request_valid,
  input  logic        readout_request_ready,
  output logic [15:0] readout_request_capture,
  output logic [20:0] readout_request_address,
  output logic [7:0]  readout_request_count,
  input  logic        readout_valid,
  output logic        readout_ready,
  input  logic [65:0] readout_data,
  input  logic        readout_active,

  // MDIO master
  output logic        mdio_start,
  output logic        mdio_write,
  output logic [4:0]  mdio_phy,
  output logic [4:0]  mdio_register,
  output logic [15:0] mdio_write_data,
  input  logic        mdio_busy,
  input  logic [15:0] mdio_read_data
);

  // Opcodes and statuses
  localparam logic [7:0] OPCODE_OPEN = 8'h01;
  localparam logic [7:0] OPCODE_READ = 8'h02;
  localparam logic [7:0] OPCODE_WRITE = 8'h03;
  localparam logic [7:0] OPCODE_LOG_READ = 8'h04;
  localparam logic [7:0] OPCODE_CAPTURE_READ = 8'h05;
  localparam logic [7:0] OPCODE_LOG_STREAM = 8'h80;

  localparam logic [2:0] STATUS_OK = 3'd0;
  localparam logic [2:0] STATUS_STALE = 3'd1;
  localparam logic [2:0] STATUS_SESSION = 3'd2;
  localparam logic [2:0] STATUS_BAD_REQUEST = 3'd3;
  localparam logic [2:0] STATUS_ADDRESS = 3'd4;
  localparam logic [2:0] STATUS_DOMAIN_RESET = 3'd5;
  localparam logic [2:0] STATUS_REFUSED = 3'd6;

  localparam int WINDOW = 8;
  // Stream packets take slots 8 and 9 in turn, so that one can be built while the other is still
  // in the sender. The scratch slot only ever holds a header, in the words above slot 9.
  localparam logic [3:0] SLOT_STREAM = 4'd8;
  localparam logic [3:0] SLOT_SCRATCH = 4'd10;
  localparam int HEADER_WORDS = 3;
  localparam logic [8:0] STREAM_WORDS = 9'd181;
  localparam logic [8:0] LOG_READ_WORDS = 9'd181;
  localparam logic [8:0] CAPTURE_WORDS = 9'd168;
  localparam logic [8:0] REGISTER_WORDS = 9'd256;

  // Epoch source
  logic [31:0] timebase_gray_synced;
  logic [3:0]  nibble_suffix [8];
  logic [31:0] timebase_low;

  synchronizer #(.WIDTH(32)) u_timebase_sync (
    .clk     (host_clk),
    .rst     (host_power_on_rst),
    .data_in (timebase_gray),
    .data_out(timebase_gray_synced)
  );

  // Gray decode in two registered steps, because synthesis turned each half's XOR chain into 11 LUT
  // levels at full size. First the XOR of each bit up to the top of its nibble, then each bit takes
  // the parity of the nibbles above it.
  always_ff @(posedge host_clk) begin
    for (int nibble = 0; nibble < 8; nibble++)
      for (int bit_index = 0; bit_index < 4; bit_index++)
        nibble_suffix[nibble][bit_index] <= ^(timebase_gray_synced[4 * nibble + 3 -: 4] >> bit_index);
  end

  always_ff @(posedge host_clk) begin
    for (int nibble = 0; nibble < 8; nibble++) begin
      logic above;
      above = 1'b0;
      for (int higher = nibble + 1; higher < 8; higher++) above ^= nibble_suffix[higher][0];
      timebase_low[4 * nibble +: 4] <= nibble_suffix[nibble] ^ {4{above}};
    end
  end

  // Reset copies, one per block, so that host_rst itself drives only the port gates. Each copy is
  // a cycle late, which every reset covers many times over. A port gate holds off from the first
  // cycle of host_rst to the last cycle of the copy behind it, so the port stays quiet while either
  // is asserted. The gates take a copy of their own, so no port of another unit hangs on the wide
  // reset nets of the executor or the store. The bridges keep copies of their own.
  //
  // request_ready and response_valid leave without a gate, because the network sits across the die
  // and a reset through logic on both sides did not fit in a host cycle. The network closes
  // request_valid and response_ready in exactly our window, from its own copy of host_rst, which is
  // registered in the same cycle as ours, so no transfer is made while either side is in reset.
  logic executor_rst;
  logic registers_rst;
  logic store_rst;
  logic port_rst;
  logic executor_gate;

  (* keep *) always_ff @(posedge host_clk) executor_rst <= host_rst;
  (* keep *) always_ff @(posedge host_clk) registers_rst <= host_rst;
  (* keep *) always_ff @(posedge host_clk) store_rst <= host_rst;
  (* keep *) always_ff @(posedge host_clk) port_rst <= host_rst;

  assign executor_gate = !host_rst && !port_rst;

  // State kept from power-on
  logic [15:0] open_number;
  logic [31:0] epoch;
  logic        epoch_set;
  logic [15:0] host_resets;
  logic        reset_seen;
  logic        open_accept;

  always_ff @(posedge host_clk) begin
    if (host_power_on_rst) begin
      open_number <= '0;
      epoch <= '0;
      epoch_set <= 1'b0;
      host_resets <= '0;
      reset_seen <= 1'b1;
    end else begin
      reset_seen <= host_rst;
      if (host_rst && !reset_seen) begin
        open_number <= open_number + 1'b1;
        host_resets <= host_resets + 1'b1;
      end else if (open_accept) begin
        open_number <= open_number + 1'b1;
        if (!epoch_set) begin
          epoch <= timebase_low;
          epoch_set <= 1'b1;
        end
      end
    end
  end

  // Executor states
  typedef enum logic [4:0] {
    IDLE, HEADER, CLASSIFY, LOOKUP, DECIDE, OPEN_ACCEPT, SETTLE, EXECUTE, CHECK, WRITE_FETCH, ACCESS_START,
    ACCESS_WAIT, COPY, CAPTURE_REQUEST, CAPTURE_RECEIVE, CAPTURE_STATUS, STREAM_START, FINISH,
    PUSH, DRAIN
  } state_t;

  typedef enum logic [1:0] {ANSWER_SCRATCH, ANSWER_STORED, ANSWER_REPLAY, ANSWER_STREAM} answer_t;

  state_t state;
  logic   settle_to_execute;
  logic   settled;
  logic   slot_busy;

  // Request header and source
  logic [127:0] header;
  logic [4:0]   header_count;
  logic         header_full;
  logic         header_shift;
  logic [7:0]   header_byte;
  logic         packet_done;
  logic         last_taken;
  logic [15:0]  packet_length;
  logic [31:0]  source_ip;
  logic [15:0]  source_port;
  logic [47:0]  source_mac;

  logic [7:0]  field_version;
  logic [7:0]  field_opcode;
  logic [15:0] field_session;
  logic [31:0] field_sequence;
  logic [31:0] field_address;
  logic [15:0] field_count;
  logic [15:0] field_number;

  assign field_version = header[127:120];
  assign field_opcode = header[119:112];
  assign field_session = header[111:96];
  assign field_sequence = header[95:64];
  assign field_address = header[63:32];
  assign field_count = header[31:16];
  assign field_number = header[15:0];

  // Session state, cleared by a host reset
  logic [15:0] session;
  logic        session_open;
  logic [31:0] open_sequence;
  logic [31:0] sequence_next;
  logic [WINDOW-1:0] window_valid;
  logic [10:0] window_length [WINDOW];
  logic [31:0] pc_ip;
  logic [15:0] pc_port;
  logic [47:0] pc_mac;
  logic [31:0] stream_number;

  // Answer being built
  answer_t     answer_kind;
  logic [3:0]  answer_slot;
  logic [2:0]  answer_status;
  logic [15:0] answer_count;
  logic [10:0] answer_length;
  logic        answer_replay;
  logic [1:0]  header_word;

  // Classification
  logic [31:0] sequence_ahead;
  logic [17:0] last_offset;
  logic [31:0] log_offset;
  logic [13:0] log_available;
  logic [14:0] log_end;
  logic        log_offset_ok;
  logic        header_bad;
  logic        session_match;
  logic        open_sequence_match;
  logic        open_repeat;
  logic        number_match;
  logic        execute_next;
  logic        open_length_ok;
  logic        opcode_known;
  logic        count_ok;
  logic        register_count_ok;
  logic        log_count_ok;
  logic        capture_count_ok;
  logic        length_ok;
  logic        request_good;
  logic        region_ok;
  logic        log_range_ok;
  logic        generation_ok;
  logic        capture_address_ok;
  logic [15:0] expected_length;
  logic        is_read;
  logic        is_write;
  logic        is_log_read;
  logic        is_open;
  logic        is_next;
  logic        is_ahead;
  logic        is_recent;
  logic        window_hit;
  logic [10:0] read_length;
  logic [10:0] words_length;
  logic [10:0] capture_length;

  // Work counters
  logic [8:0]  item;
  logic [8:0]  item_total;
  logic [15:0] access_offset;
  logic [19:0] access_address;
  logic [31:0] access_data;
  logic [1:0]  fetch_count;
  logic [31:0] pair_hold;

  // Host region, log indices and MDIO
  logic        host_access;
  logic        host_done;
  logic [31:0] host_read_value;
  logic [2:0]  host_status;
  logic [31:0] release_index;
  logic [13:0] ring_span;
  logic [31:0] stream_index;
  logic        stream_enable;
  logic        stream_restart;
  logic        stream_advance;
  logic        count_executed;
  logic        count_replayed;
  logic        count_rejected;

  host_registers #(
    .IP_ADDRESS (IP_ADDRESS),
    .MAC_ADDRESS(MAC_ADDRESS)
  ) u_registers (
    .clk            (host_clk),
    .rst            (registers_rst),
    .power_on_rst   (host_power_on_rst),
    .access         (host_access),
    .write          (is_write),
    .offset         (access_address[15:0]),
    .write_data     (access_data),
    .done           (host_done),
    .read_data      (host_read_value),
    .status         (host_status),
    .epoch          (epoch),
    .host_resets    (host_resets),
    .session        (session),
    .session_open   (session_open),
    .sequence_next  (sequence_next),
    .pc_address     (pc_ip),
    .pc_port        (pc_port),
    .frames_received(frames_received),
    .frames_dropped (frames_dropped),
    .count_executed (count_executed),
    .count_replayed (count_replayed),
    .count_rejected (count_rejected),
    .ring_active    (host_ring_active),
    .write_index    (host_write_index),
    .generation     (host_generation),
    .release_index  (release_index),
    .ring_span      (ring_span),
    .stream_index   (stream_index),
    .stream_enable  (stream_enable),
    .stream_restart (stream_restart),
    .stream_advance (stream_advance),
    .stream_words   (answer_count[7:0]),
    .mdio_start     (mdio_start),
    .mdio_write     (mdio_write),
    .mdio_phy       (mdio_phy),
    .mdio_register  (mdio_register),
    .mdio_write_data(mdio_write_data),
    .mdio_busy      (mdio_busy),
    .mdio_read_data (mdio_read_data)
  );

  assign host_release_index = release_index;

  // Register bridges
  typedef enum logic [2:0] {TARGET_NONE, TARGET_HOST, TARGET_CORE, TARGET_SRAM, TARGET_OSC} target_t;

  target_t     access_target;
  logic        core_start, sram_start, osc_start;
  logic        core_done, sram_done, osc_done;
  logic [31:0] core_value, sram_value, osc_value;
  logic [2:0]  core_status, sram_status, osc_status;

  register_bridge u_core_bridge (
    .host_clk       (host_clk),
    .host_rst       (host_rst),
    .start          (core_start),
    .write          (is_write),
    .address        (access_address[19:0]),
    .write_data     (access_data),
    .done           (core_done),
    .read_data      (core_value),
    .status         (core_status),
    .destination_clk(core_clk),
    .destination_rst(core_rst),
    .reg_request    (core_reg_request),
    .reg_write      (core_reg_write),
    .reg_address    (core_reg_address),
    .reg_write_data (core_reg_write_data),
    .reg_done       (core_reg_done),
    .reg_read_data  (core_reg_read_data),
    .reg_status     (core_reg_status)
  );

  register_bridge u_sram_bridge (
    .host_clk       (host_clk),
    .host_rst       (host_rst),
    .start          (sram_start),
    .write          (is_write),
    .address        (access_address[19:0]),
    .write_data     (access_data),
    .done           (sram_done),
    .read_data      (sram_value),
    .status         (sram_status),
    .destination_clk(sram_clk),
    .destination_rst(sram_rst),
    .reg_request    (sram_reg_request),
    .reg_write      (sram_reg_write),
    .reg_address    (sram_reg_address),
    .reg_write_data (sram_reg_write_data),
    .reg_done       (sram_reg_done),
    .reg_read_data  (sram_reg_read_data),
    .reg_status     (sram_reg_status)
  );

  register_bridge u_osc_bridge (
    .host_clk       (host_clk),
    .host_rst       (host_rst),
    .start          (osc_start),
    .write          (is_write),
    .address        (access_address[19:0]),
    .write_data     (access_data),
    .done           (osc_done),
    .read_data      (osc_value),
    .status         (osc_status),
    .destination_clk(osc_clk),
    .destination_rst(osc_rst),
    .reg_request    (osc_reg_request),
    .reg_write      (osc_reg_write),
    .reg_address    (osc_reg_address),
    .reg_write_data (osc_reg_write_data),
    .reg_done       (osc_reg_done),
    .reg_read_data  (osc_reg_read_data),
    .reg_status     (osc_reg_status)
  );

  // Address routing
  // Unaligned addresses and those outside every region are answered here with ADDRESS. The
  // receive regions go to the core slave, which serves them from its synchronized copies.
  function automatic target_t route_of(input logic [15:0] region, input logic [5:0] receive,
                                       input logic [1:0] alignment);
    if (alignment != 2'b00) return TARGET_NONE;
    case (region)
      16'h0000: return TARGET_HOST;
      16'h0001: return TARGET_CORE;
      16'h0002: return TARGET_SRAM;
      16'h0003: return TARGET_OSC;
      16'h0004: return target_t'(receive == '0 ? TARGET_CORE : TARGET_NONE);
      default: return TARGET_NONE;
    endcase
  endfunction

  // Each region is an aligned block: 4 KiB for a direction, 32 KiB for the core region at
  // 0x1_8000, 256 bytes for a receive region and 64 KiB otherwise.
  function automatic logic [15:0] region_of(input logic [16:0] upper);
    if (upper[16:1] == 16'h0001) return upper[0] ? 16'h8000 : 16'hF000;
    if (upper[16:1] == 16'h0004) return 16'hFF00;
    return 16'h0000;
  endfunction

  logic        access_start;
  logic        access_done;
  logic [31:0] access_value;
  logic [2:0]  access_status;
  logic        access_good;
  logic        local_done;
  target_t     route;
  logic [15:0] region_mask;
  logic        route_high_zero;
  logic [2:0]  route_region;
  logic        route_receive_zero;
  logic        route_aligned;

  // The route is the same for every word of a request, since no request crosses a region
  assign access_address = {field_address[19:16], access_offset};

  // The starts are registered, so each bridge sees a flop
  logic local_start;

  always_ff @(posedge host_clk) begin
    if (executor_rst) begin
      host_access <= 1'b0;
      core_start <= 1'b0;
      sram_start <= 1'b0;
      osc_start <= 1'b0;
      local_start <= 1'b0;
      local_done <= 1'b0;
      access_target <= TARGET_NONE;
    end else begin
      host_access <= access_start && route == TARGET_HOST;
      core_start <= access_start && route == TARGET_CORE;
      sram_start <= access_start && route == TARGET_SRAM;
      osc_start <= access_start && route == TARGET_OSC;
      local_start <= access_start && route == TARGET_NONE;
      local_done <= local_start;
      if (access_start) access_target <= route;
    end
  end

  // The answer is registered once more before the executor looks at it
  always_ff @(posedge host_clk) begin
    access_done <= 1'b0;
    access_value <= '0;
    access_status <= STATUS_ADDRESS;
    access_good <= 1'b0;
    if (!executor_rst) case (access_target)
      TARGET_HOST: begin
        access_done <= host_done;
        access_value <= host_read_value;
        access_status <= host_status;
        access_good <= host_status == STATUS_OK;
      end
      TARGET_CORE: begin
        access_done <= core_done;
        access_value <= core_value;
        access_status <= core_status;
        access_good <= core_status == STATUS_OK;
      end
      TARGET_SRAM: begin
        access_done <= sram_done;
        access_value <= sram_value;
        access_status <= sram_status;
        access_good <= sram_status == STATUS_OK;
      end
      TARGET_OSC: begin
        access_done <= osc_done;
        access_value <= osc_value;
        access_status <= osc_status;
        access_good <= osc_status == STATUS_OK;
      end
      default: access_done <= local_done;
    endcase
  end

  // Response store and sender
  logic        store_write;
  logic [10:0] store_address;
  logic [63:0] store_data;
  logic        job_valid;
  logic        job_ready;
  logic [31:0] job_ip;
  logic [15:0] job_port;
  logic [47:0] job_mac;
  logic [10:0] slots_in_use;

  response_store u_store (
    .clk            (host_clk),
    .rst            (store_rst),
    .write_enable   (store_write),
    .write_address  (store_address),
    .write_data     (store_data),
    .job_valid      (job_valid),
    .job_ready      (job_ready),
    .job_slot       (answer_slot),
    .job_length     (answer_length),
    .job_replay     (answer_replay),
    .job_ip         (job_ip),
    .job_port       (job_port),
    .job_mac        (job_mac),
    .slots_in_use   (slots_in_use),
    .response_valid (response_valid),
    .response_ready (response_ready),
    .response_data  (response_data),
    .response_last  (response_last),
    .response_length(response_length),
    .response_ip    (response_ip),
    .response_port  (response_port),
    .response_mac   (response_mac)
  );

  assign job_valid = state == PUSH;
  assign job_ip = answer_kind == ANSWER_STREAM ? pc_ip : source_ip;
  assign job_port = answer_kind == ANSWER_STREAM ? pc_port : source_port;
  assign job_mac = answer_kind == ANSWER_STREAM ? pc_mac : source_mac;

  // Log stream scheduling
  // A packet goes out once a full one is waiting, or once words have waited STREAM_WAIT cycles.
  logic [13:0] stream_backlog;
  logic [$clog2(STREAM_WAIT+1)-1:0] stream_age;
  logic        stream_due;
  logic        stream_wanted;
  logic        idle_settled;
  logic        stream_pushed;
  logic        stream_had_turn;
  logic        stream_second;
  logic [3:0]  stream_slot;
  logic [3:0]  stream_slot_before;

  assign stream_slot = SLOT_STREAM | 4'(stream_second);
  assign stream_slot_before = SLOT_STREAM | 4'(!stream_second);

  always_ff @(posedge host_clk) stream_backlog <= host_write_index[13:0] - stream_index[13:0];

  always_ff @(posedge host_clk) begin
    if (executor_rst || stream_backlog == '0 || stream_advance || (state == COPY && answer_kind == ANSWER_STREAM)) begin
      stream_age <= '0;
    end else if (32'(stream_age) != STREAM_WAIT) begin
      stream_age <= stream_age + 1'b1;
    end
  end

  assign stream_wanted = session_open && stream_enable && host_ring_active && stream_backlog != '0
    && (stream_backlog >= 14'(STREAM_WORDS) || 32'(stream_age) == STREAM_WAIT) && !slots_in_use[stream_slot]
    && (!stream_had_turn || !slots_in_use[stream_slot_before]);

  // Registered, so it lags a cycle. The executor decides only from its second idle cycle, by
  // which time a stream job pushed just before shows in the slot, and from its third after a
  // stream job, whose index advance reaches the registered backlog a cycle later. One stream
  // packet goes between two requests. Two stream packets are in the sender together only with a
  // request between them, so a stream alone never fills the sender ahead of the next answer.
  always_ff @(posedge host_clk) begin
    if (executor_rst) stream_due <= 1'b0;
    else stream_due <= stream_wanted;
  end

  // Log ring copy
  // Words come back two cycles after each read. In a stream packet we follow the record lengths in
  // the first words and count only whole records, so a record cut by the end of the copy is left
  // for the next packet.
  // The ring state and the generation come from the far side of the die, so the copy collects
  // both in flags and is decided from them a cycle later than the live signals were looked at
  // before. The flags then cover the cycle in which the last word was stored too.
  logic [12:0] copy_index;
  logic [8:0]  copy_issued;
  logic [8:0]  copy_received;
  logic [1:0]  copy_pipe;
  logic [2:0]  record_left;
  logic [8:0]  item_last;
  logic        copy_complete;
  logic        copy_decide;
  logic        copy_issuing;
  logic [8:0]  record_boundary;
  logic        ring_dropped;
  logic        generation_moved;
  logic [15:0] copy_generation;

  assign host_read_enable = copy_issuing && executor_gate;
  assign host_read_address = copy_index;

  // Capture statuses, four to a byte, eight bytes to a store word
  logic [63:0] status_word;
  logic        status_flush;
  logic [5:0]  status_shift;

  assign status_shift = 6'd56 - {item[4:2], 3'b000} + {3'b000, item[1:0], 1'b0};

  // Request bytes
  // Two bytes are buffered in front of the executor, so the ready output comes from flops and
  // the wide enables behind it see registered signals only. No byte of the next packet is taken
  // before the executor is back in IDLE, so the fields at the port belong to the bytes held.
  // taken_last is set in reset, which holds the ready low from the first cycle of executor_rst to
  // the first idle cycle after it without a reset term in the output. It is a plain next-state
  // function with the offered last byte kept in a LUT of its own, so that its loop through the byte
  // take is one LUT deep. As a flop with a synchronous reset that loop ran three LUTs deep into the
  // reset pin.
  logic [1:0] buffered;
  logic [8:0] buffer_head;
  logic [8:0] buffer_tail;
  logic       taken_last;
  logic       byte_wanted;
  logic       byte_take;
  logic [7:0] byte_data;
  logic       byte_last;
  logic       request_take;
  logic       request_room;
  logic       fields_load;

  assign request_room = buffered != 2'd2 && !taken_last;
  assign request_ready = request_room;
  assign byte_wanted = (state == HEADER && !header_full) || state == WRITE_FETCH || state == DRAIN;
  assign byte_take = buffered != 2'd0 && byte_wanted;
  assign byte_data = buffer_head[7:0];
  assign byte_last = buffer_head[8];
  assign request_take = request_valid && request_room;

  (* keep *) logic last_offered;

  assign last_offered = request_valid && request_last && buffered != 2'd2;

  logic taken_last_next;

  always_comb begin
    taken_last_next = last_offered;
    if (taken_last) taken_last_next = 1'b1;
    if (taken_last && state == IDLE) taken_last_next = 1'b0;
  end

  always_ff @(posedge host_clk) begin
    taken_last <= executor_rst || taken_last_next;
  end

  always_ff @(posedge host_clk) begin
    if (executor_rst) begin
      buffered <= '0;
    end else begin
      case ({request_take, byte_take})
        2'b10: begin
          if (buffered == 2'd0) buffer_head <= {request_last, request_data};
          else buffer_tail <= {request_last, request_data};
          buffered <= buffered + 1'b1;
        end
        2'b01: begin
          buffer_head <= buffer_tail;
          buffered <= buffered - 1'b1;
        end
        2'b11: begin
          if (buffered == 2'd1) begin
            buffer_head <= {request_last, request_data};
          end else begin
            buffer_head <= buffer_tail;
            buffer_tail <= {request_last, request_data};
          end
        end
        default: ;
      endcase
    end
  end

  // Every byte taken belongs to the packet in hand, whose fields are held at the port. They are
  // loaded a cycle after each take, which keeps the take off the wide enable. The network starts
  // on the next header only after its last byte has gone, so the fields are still there.
  always_ff @(posedge host_clk) begin
    fields_load <= request_take;
    if (fields_load) begin
      packet_length <= request_length;
      source_ip <= request_ip;
      source_port <= request_port;
      source_mac <= request_mac;
    end
  end

  assign readout_request_valid = state == CAPTURE_REQUEST && executor_gate;
  assign readout_request_capture = field_number;
  assign readout_request_address = field_address[20:0];
  assign readout_request_count = field_count[7:0];
  // The executor counts words without the reset gate, since a word counted in the first reset
  // cycle is cleared with it a cycle later
  logic readout_accepting;
  logic readout_take;

  assign readout_accepting = state == CAPTURE_RECEIVE && !status_flush;
  assign readout_ready = readout_accepting && executor_gate;
  assign readout_take = readout_valid && readout_accepting;

  // Store writes
  // Data words go to the running pointer, status words to their own, and the header words to the
  // first three words of the slot, whose base is a multiple of 64.
  logic [10:0] store_pointer;
  logic [10:0] status_pointer;
  logic [63:0] finish_data;

  function automatic logic [10:0] slot_base(input logic [3:0] slot);
    logic [10:0] base;
    base = '0;
    for (int i = 1; i < 11; i++) if (slot == 4'(i)) base = 11'(i * 192);
    return base;
  endfunction

  always_comb begin
    store_write = 1'b0;
    store_address = store_pointer;
    store_data = '0;
    case (state)
      ACCESS_WAIT: if (access_done && is_read) begin
        store_write = 1'b1;
        store_data = item[0] ? {pair_hold, access_value} : {access_value, 32'h0};
      end
      COPY: if (copy_pipe[1]) begin
        store_write = 1'b1;
        store_data = host_read_data;
      end
      CAPTURE_RECEIVE: if (readout_take) begin
        store_write = 1'b1;
        store_data = readout_data[63:0];
      end
      CAPTURE_STATUS: begin
        store_write = 1'b1;
        store_address = status_pointer;
        store_data = status_word;
      end
      FINISH: begin
        store_write = 1'b1;
        store_address = slot_base(answer_slot) | 11'(header_word);
        store_data = finish_data;
      end
      default: ;
    endcase
  end

  // Header words are formed a cycle ahead, so FINISH writes from a register. Every field in them
  // is settled by the cycle that forms the word.
  logic [1:0] finish_word;

  assign finish_word = state == FINISH ? header_word + 1'b1 : header_word;

  // Log words leave with the generation they were copied from, because the ring can be reset
  // between the copy decision and this word
  logic [15:0] answer_generation;

  assign answer_generation = answer_status == STATUS_OK && (is_log_read || answer_kind == ANSWER_STREAM)
    ? copy_generation : host_generation;

  always_ff @(posedge host_clk) begin
    case (finish_word)
      2'd0: finish_data <= answer_kind == ANSWER_STREAM
        ? {8'h01, OPCODE_LOG_STREAM, session, stream_number}
        : {8'h01, field_opcode, field_session, field_sequence};
      2'd1: finish_data <= {epoch, open_number, 5'h0, answer_status, 8'h00};
      default: finish_data <= answer_kind == ANSWER_STREAM
        ? {stream_index, answer_count, answer_generation}
        : {field_address, answer_count, answer_generation};
    endcase
  end

  // Header bytes
  // Each byte is registered before the shift, which keeps the wide enable off the ready path. A
  // header cut short is answered BAD_REQUEST with its fields zero.
  always_ff @(posedge host_clk) begin
    header_shift <= byte_take && state == HEADER;
    header_byte <= byte_data;
    if (state == IDLE || (state == CLASSIFY && !header_full)) header <= '0;
    else if (header_shift) header <= {header[119:0], header_byte};
  end

  // Executor
  always_ff @(posedge host_clk) slot_busy <= slots_in_use[answer_slot];

  // Every access takes at least three cycles after item changes, so the last-word compare is
  // registered
  logic item_final;

  always_ff @(posedge host_clk) item_final <= item == item_last;

  logic [2:0] window_slot;
  logic [2:0] request_slot;

  assign window_slot = sequence_next[2:0];
  assign request_slot = field_sequence[2:0];
  assign access_start = state == ACCESS_START;
  assign open_accept = state == OPEN_ACCEPT;
  assign stream_restart = state == OPEN_ACCEPT;
  assign stream_advance = state == PUSH && job_ready && answer_kind == ANSWER_STREAM;

  // Next expected number, one after the open and advanced by each stored response
  always_ff @(posedge host_clk) begin
    if (executor_rst) sequence_next <= '0;
    else if (state == OPEN_ACCEPT || (state == PUSH && job_ready && answer_kind == ANSWER_STORED))
      sequence_next <= (state == OPEN_ACCEPT ? field_sequence : sequence_next) + 1'b1;
  end

  always_ff @(posedge host_clk) begin
    if (executor_rst) begin
      state <= IDLE;
      header_count <= '0;
      header_full <= 1'b0;
      packet_done <= 1'b0;
      last_taken <= 1'b0;
      session <= '0;
      session_open <= 1'b0;
      open_sequence <= '0;
      window_valid <= '0;
      pc_ip <= '0;
      pc_port <= '0;
      pc_mac <= '0;
      stream_number <= '0;
      answer_kind <= ANSWER_SCRATCH;
      answer_slot <= SLOT_SCRATCH;
      answer_status <= STATUS_OK;
      answer_count <= '0;
      answer_length <= 11'd24;
      answer_replay <= 1'b0;
      header_word <= '0;
      count_executed <= 1'b0;
      count_replayed <= 1'b0;
      count_rejected <= 1'b0;
      copy_pipe <= '0;
      status_flush <= 1'b0;
      idle_settled <= 1'b0;
      stream_pushed <= 1'b0;
      stream_had_turn <= 1'b0;
      stream_second <= 1'b0;
      copy_issuing <= 1'b0;
    end else begin
      count_executed <= 1'b0;
      count_replayed <= 1'b0;
      count_rejected <= 1'b0;
      copy_pipe <= {copy_pipe[0], host_read_enable};

      // The last byte is seen a cycle after its take, so packet_done is set from flops. The
      // buffer holds no byte of the next packet, so nothing is taken in between.
      last_taken <= byte_take && byte_last;
      if (last_taken) packet_done <= 1'b1;

      case (state)
        IDLE: begin
          header_count <= '0;
          header_full <= 1'b0;
          packet_done <= 1'b0;
          idle_settled <= !stream_pushed;
          stream_pushed <= 1'b0;
          if (!idle_settled) begin
            state <= IDLE;
          end else if (stream_due && (!stream_had_turn || buffered == 2'd0)) begin
            state <= STREAM_START;
          end else if (buffered != 2'd0) begin
            stream_had_turn <= 1'b0;
            state <= HEADER;
          end
        end

        HEADER: begin
          if (byte_take) begin
            header_count <= header_count + 1'b1;
            if (header_count == 5'd15) header_full <= 1'b1;
          end
          idle_settled <= 1'b0;
          if ((header_full || packet_done) && !header_shift) state <= CLASSIFY;
        end

        // Differences first, so the decision compares registered values
        CLASSIFY: begin
          header_bad <= !header_full || field_version != 8'h01;
          sequence_ahead <= field_sequence - sequence_next;
          session_match <= session_open && field_session == session;
          open_sequence_match <= field_sequence == open_sequence;
          number_match <= field_number == open_number;
          open_length_ok <= packet_length == 16'd16 && field_count == '0;
          last_offset <= {2'b00, field_address[15:0]} + {field_count[15:0], 2'b00} - 18'd4;
          register_count_ok <= field_count != '0 && field_count <= 16'(REGISTER_WORDS);
          log_count_ok <= field_count != '0 && field_count <= 16'(LOG_READ_WORDS);
          capture_count_ok <= field_count != '0 && field_count <= 16'(CAPTURE_WORDS);
          window_hit <= window_valid[request_slot];
          is_read <= field_opcode == OPCODE_READ;
          is_write <= field_opcode == OPCODE_WRITE;
          is_log_read <= field_opcode == OPCODE_LOG_READ;
          is_open <= field_opcode == OPCODE_OPEN;
          read_length <= 11'd24 + {field_count[8:0], 2'b00};
          words_length <= 11'd24 + {field_count[7:0], 3'b000};
          log_offset <= field_address - release_index;
          log_available <= ring_span;
          copy_generation <= host_generation;
          region_mask <= region_of(field_address[31:15]);
          route_high_zero <= field_address[31:19] == '0;
          route_region <= field_address[18:16];
          route_receive_zero <= field_address[15:10] == '0;
          route_aligned <= field_address[1:0] == '0;
          state <= LOOKUP;
        end

        // The route is decided from the flags of CLASSIFY, because the whole address compare in one
        // step took eight LUT levels at full size; no access starts before EXECUTE
        LOOKUP: begin
          route <= route_of({13'h0, route_region} | {!route_high_zero, 15'h0}, route_receive_zero ? 6'h0 : 6'h1,
                            route_aligned ? 2'b00 : 2'b01);
          is_next <= sequence_ahead == '0;
          is_ahead <= !sequence_ahead[31] && sequence_ahead != '0;
          is_recent <= sequence_ahead[31:3] == '1 && window_hit;
          open_repeat <= session_match && open_sequence_match;
          execute_next <= !header_bad && !is_open && session_match && sequence_ahead == '0;
          expected_length <= is_write ? 16'd16 + {field_count[13:0], 2'b00} : 16'd16;
          state <= DECIDE;
        end

        DECIDE: begin
          answer_replay <= 1'b0;
          answer_count <= '0;
          answer_length <= 11'd24;
          answer_kind <= ANSWER_SCRATCH;
          answer_slot <= SLOT_SCRATCH;
          header_word <= '0;
          settled <= 1'b0;
          settle_to_execute <= execute_next;
          log_end <= {1'b0, log_offset[13:0]} + field_count[14:0];
          capture_length <= words_length + 11'(field_count[7:2]) + {10'h0, field_count[1:0] != 2'b00};
          log_offset_ok <= log_offset[31:14] == '0 && log_offset[13:0] <= log_available;
          // The request's own checks are taken here and summed in EXECUTE, so that the decision in
          // CHECK starts from one flag
          case (field_opcode)
            OPCODE_READ, OPCODE_WRITE: begin
              opcode_known <= 1'b1;
              count_ok <= register_count_ok;
            end
            OPCODE_LOG_READ: begin
              opcode_known <= 1'b1;
              count_ok <= log_count_ok;
            end
            OPCODE_CAPTURE_READ: begin
              opcode_known <= 1'b1;
              count_ok <= capture_count_ok;
            end
            default: begin
              opcode_known <= 1'b0;
              count_ok <= 1'b0;
            end
          endcase
          length_ok <= packet_length == expected_length;
          region_ok <= last_offset[17:16] == 2'b00
            && ((last_offset[15:0] ^ field_address[15:0]) & region_mask) == '0;
          if (header_bad) begin
            answer_status <= STATUS_BAD_REQUEST;
            count_rejected <= 1'b1;
            state <= SETTLE;
          end else if (is_open) begin
            if (!open_length_ok) begin
              answer_status <= STATUS_BAD_REQUEST;
              count_rejected <= 1'b1;
              state <= SETTLE;
            end else if (open_repeat) begin
              answer_status <= STATUS_OK;
              answer_replay <= 1'b1;
              count_replayed <= 1'b1;
              state <= SETTLE;
            end else if (number_match) begin
              answer_status <= STATUS_OK;
              count_executed <= 1'b1;
              state <= OPEN_ACCEPT;
            end else begin
              answer_status <= STATUS_REFUSED;
              count_rejected <= 1'b1;
              state <= SETTLE;
            end
          end else if (!session_match) begin
            answer_status <= STATUS_SESSION;
            count_rejected <= 1'b1;
            state <= SETTLE;
          end else if (is_next) begin
            answer_kind <= ANSWER_STORED;
            answer_slot <= {1'b0, window_slot};
            answer_status <= STATUS_OK;
            state <= SETTLE;
          end else if (is_ahead) begin
            count_rejected <= 1'b1;
            state <= DRAIN;
          end else if (is_recent) begin
            answer_kind <= ANSWER_REPLAY;
            answer_slot <= {1'b0, request_slot};
            answer_length <= window_length[request_slot];
            answer_replay <= 1'b1;
            count_replayed <= 1'b1;
            state <= PUSH;
          end else begin
            answer_status <= STATUS_STALE;
            count_rejected <= 1'b1;
            state <= SETTLE;
          end
        end

        OPEN_ACCEPT: begin
          session <= field_session;
          session_open <= 1'b1;
          open_sequence <= field_sequence;
          window_valid <= '0;
          pc_ip <= source_ip;
          pc_port <= source_port;
          pc_mac <= source_mac;
          stream_number <= '0;
          state <= SETTLE;
        end

        // The slot to be written must have left the sender. slot_busy follows the slot a cycle
        // late, so we look at it from the second cycle on.
        SETTLE: begin
          settled <= 1'b1;
          if (settled && !slot_busy) state <= state_t'(settle_to_execute ? EXECUTE : FINISH);
        end

        // Check the request
        EXECUTE: begin
          store_pointer <= slot_base(answer_slot) | 11'(HEADER_WORDS);
          status_pointer <= slot_base(answer_slot) + 11'(HEADER_WORDS) + 11'(field_count[7:0]);
          item <= '0;
          access_offset <= field_address[15:0];
          fetch_count <= '0;
          status_word <= '0;
          state <= CHECK;
          request_good <= opcode_known && count_ok && length_ok;
          log_range_ok <= log_offset_ok && log_end <= {1'b0, log_available};
          generation_ok <= field_number == copy_generation;
          capture_address_ok <= field_address[31:21] == '0;
          item_total <= field_count[8:0];
          item_last <= field_count[8:0] - 1'b1;
        end

        // The copy counters are loaded in every CHECK, since both ways into COPY load them, and
        // so the wide enable does not wait for the decision below
        CHECK: begin
          copy_index <= field_address[12:0];
          copy_issued <= '0;
          copy_received <= '0;
          copy_complete <= 1'b0;
          copy_decide <= 1'b0;
          ring_dropped <= 1'b0;
          generation_moved <= 1'b0;
          copy_issuing <= request_good && !is_read && !is_write && is_log_read && host_ring_active
            && generation_ok && log_range_ok;
          if (!request_good) begin
            answer_status <= STATUS_BAD_REQUEST;
            state <= FINISH;
          end else begin
            if (is_read || is_write) begin
              if (!region_ok) begin
                answer_status <= STATUS_BAD_REQUEST;
                state <= FINISH;
              end else if (is_write) begin
                state <= WRITE_FETCH;
              end else begin
                state <= ACCESS_START;
              end
            end else if (is_log_read) begin
              if (!host_ring_active) begin
                answer_status <= STATUS_DOMAIN_RESET;
                state <= FINISH;
              end else if (!generation_ok || !log_range_ok) begin
                answer_status <= STATUS_ADDRESS;
                state <= FINISH;
              end else begin
                state <= COPY;
              end
            end else begin
              if (!capture_address_ok) begin
                answer_status <= STATUS_ADDRESS;
                state <= FINISH;
              end else if (!readout_active) begin
                answer_status <= STATUS_DOMAIN_RESET;
                state <= FINISH;
              end else begin
                state <= CAPTURE_REQUEST;
              end
            end
          end
        end

        // Register accesses, one word at a time
        WRITE_FETCH: begin
          if (byte_take) begin
            access_data <= {access_data[23:0], byte_data};
            fetch_count <= fetch_count + 1'b1;
            if (fetch_count == 2'd3) state <= ACCESS_START;
          end else if (packet_done) begin
            answer_status <= STATUS_BAD_REQUEST;
            answer_count <= 16'(item);
            state <= FINISH;
          end
        end

        ACCESS_START: state <= ACCESS_WAIT;

        ACCESS_WAIT: if (access_done) begin
          if (!access_good) begin
            answer_status <= access_status;
            answer_count <= is_write ? 16'(item) : 16'h0;
            state <= FINISH;
          end else begin
            if (!item[0]) pair_hold <= access_value;
            else store_pointer <= store_pointer + 1'b1;
            item <= item + 1'b1;
            access_offset <= access_offset + 16'd4;
            if (item_final) begin
              answer_count <= 16'(item_total);
              if (is_read) answer_length <= read_length;
              state <= FINISH;
            end else if (is_write) begin
              state <= WRITE_FETCH;
            end else begin
              state <= ACCESS_START;
            end
          end
        end

        // Log words, for LOG_READ and stream packets
        COPY: begin
          if (!host_ring_active) ring_dropped <= 1'b1;
          if (host_generation != copy_generation) generation_moved <= 1'b1;
          copy_decide <= copy_complete;
          if (host_read_enable) begin
            copy_index <= copy_index + 1'b1;
            copy_issued <= copy_issued + 1'b1;
            if (copy_issued == item_last) copy_issuing <= 1'b0;
          end
          if (copy_pipe[1]) begin
            copy_received <= copy_received + 1'b1;
            if (copy_received == item_last) copy_complete <= 1'b1;
            store_pointer <= store_pointer + 1'b1;
            if (record_left == '0) begin
              case (host_read_data[63:60])
                4'h6: record_left <= 3'd4;
                4'h7: record_left <= 3'd1;
                default: record_boundary <= copy_received + 1'b1;
              endcase
            end else begin
              record_left <= record_left - 1'b1;
              if (record_left == 3'd1) record_boundary <= copy_received + 1'b1;
            end
          end
          if (copy_decide) begin
            if (answer_kind == ANSWER_STREAM) begin
              answer_count <= {7'h0, record_boundary};
              answer_length <= 11'd24 + {record_boundary[7:0], 3'b000};
              state <= state_t'(ring_dropped || generation_moved || record_boundary == '0 ? IDLE : FINISH);
            end else if (ring_dropped) begin
              answer_status <= STATUS_DOMAIN_RESET;
              state <= FINISH;
            end else if (generation_moved) begin
              answer_status <= STATUS_ADDRESS;
              state <= FINISH;
            end else begin
              answer_count <= field_count;
              answer_length <= words_length;
              state <= FINISH;
            end
          end
        end

        STREAM_START: begin
          idle_settled <= 1'b0;
          answer_kind <= ANSWER_STREAM;
          answer_slot <= stream_slot;
          answer_status <= STATUS_OK;
          answer_replay <= 1'b0;
          header_word <= '0;
          copy_index <= stream_index[12:0];
          store_pointer <= slot_base(stream_slot) | 11'(HEADER_WORDS);
          copy_issued <= '0;
          copy_received <= '0;
          copy_complete <= 1'b0;
          copy_decide <= 1'b0;
          copy_issuing <= 1'b1;
          copy_generation <= host_generation;
          ring_dropped <= 1'b0;
          generation_moved <= 1'b0;
          record_left <= '0;
          record_boundary <= '0;
          item_total <= stream_backlog >= 14'(STREAM_WORDS) ? STREAM_WORDS : stream_backlog[8:0];
          item_last <= stream_backlog >= 14'(STREAM_WORDS) ? STREAM_WORDS - 1'b1 : stream_backlog[8:0] - 1'b1;
          state <= COPY;
        end

        // Capture readout
        CAPTURE_REQUEST: begin
          if (!readout_active) begin
            answer_status <= STATUS_DOMAIN_RESET;
            state <= FINISH;
          end else if (readout_request_ready) begin
            state <= CAPTURE_RECEIVE;
          end
        end

        CAPTURE_RECEIVE: begin
          if (!readout_active) begin
            answer_status <= STATUS_DOMAIN_RESET;
            state <= FINISH;
          end else if (readout_take) begin
            store_pointer <= store_pointer + 1'b1;
            status_word <= status_word | (64'(readout_data[65:64]) << status_shift);
            item <= item + 1'b1;
            if (item[4:0] == 5'd31 || item == item_last) begin
              status_flush <= 1'b1;
              state <= CAPTURE_STATUS;
            end
          end
        end

        CAPTURE_STATUS: begin
          status_flush <= 1'b0;
          status_pointer <= status_pointer + 1'b1;
          status_word <= '0;
          if (item == item_total) begin
            answer_count <= field_count;
            answer_length <= capture_length;
            state <= FINISH;
          end else begin
            state <= CAPTURE_RECEIVE;
          end
        end

        // Header words, then the job
        FINISH: begin
          header_word <= header_word + 1'b1;
          if (header_word == 2'(HEADER_WORDS - 1)) state <= PUSH;
        end

        PUSH: if (job_ready) begin
          if (answer_kind == ANSWER_STORED) begin
            window_valid[window_slot] <= 1'b1;
            window_length[window_slot] <= answer_length;
            if (answer_status == STATUS_BAD_REQUEST) count_rejected <= 1'b1;
            else count_executed <= 1'b1;
          end
          if (answer_kind == ANSWER_STREAM) begin
            stream_number <= stream_number + 1'b1;
            stream_pushed <= 1'b1;
            stream_had_turn <= 1'b1;
            stream_second <= !stream_second;
            state <= IDLE;
          end else begin
            state <= DRAIN;
          end
        end

        DRAIN: if (packet_done) state <= IDLE;

        default: state <= IDLE;
      endcase
    end
  end

endmodule
