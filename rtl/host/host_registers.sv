// Host region registers, the log indices R and S, and the MDIO command registers
//
// An access is registered in its first cycle, decoded in the second and answered, with its effect,
// in the third. The spans
// of X, S and W from R are registered every cycle, so the release rule compares only registered
// values. They lag the indices by one cycle, which is harmless because R, S and X change only
// through accesses and opens that are several cycles apart, and W only grows while the ring runs.
module host_registers #(
  parameter logic [31:0] IP_ADDRESS = 32'hC0A8_0A02,
  parameter logic [47:0] MAC_ADDRESS = 48'h0200_0050_434D
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        power_on_rst,

  input  logic        access,
  input  logic        write,
  input  logic [15:0] offset,
  input  logic [31:0] write_data,
  output logic        done,
  output logic [31:0] read_data,
  output logic [2:0]  status,

  // protocol state shown here
  input  logic [31:0] epoch,
  input  logic [15:0] host_resets,
  input  logic [15:0] session,
  input  logic        session_open,
  input  logic [31:0] sequence_next,
  input  logic [31:0] pc_address,
  input  logic [15:0] pc_port,
  input  logic [31:0] frames_received,
  input  logic [31:0] frames_dropped,
  input  logic        count_executed,
  input  logic        count_replayed,
  input  logic        count_rejected,

  // log ring indices
  input  logic        ring_active,
  input  logic [31:0] write_index,
  input  logic [15:0] generation,
  output logic [31:0] release_index,
  output logic [13:0] ring_span,
  output logic [31:0] stream_index,
  output logic        stream_enable,
  input  logic        stream_restart,
  input  logic        stream_advance,
  input  logic [7:0]  stream_words,

  // MDIO master
  output logic        mdio_start,
  output logic        mdio_write,
  output logic [4:0]  mdio_phy,
  output logic [4:0]  mdio_register,
  output logic [15:0] mdio_write_data,
  input  logic        mdio_busy,
  input  logic [15:0] mdio_read_data
);

  localparam logic [2:0] STATUS_OK = 3'd0;
  localparam logic [2:0] STATUS_ADDRESS = 3'd4;
  localparam logic [2:0] STATUS_REFUSED = 3'd6;
  localparam logic [31:0] IDENTITY = 32'h5043_4D01;

  // Register offsets
  localparam logic [15:0] OFFSET_IDENTITY = 16'h000;
  localparam logic [15:0] OFFSET_EPOCH = 16'h004;
  localparam logic [15:0] OFFSET_HOST_RESETS = 16'h008;
  localparam logic [15:0] OFFSET_SESSION = 16'h00C;
  localparam logic [15:0] OFFSET_SEQUENCE_NEXT = 16'h010;
  localparam logic [15:0] OFFSET_LOG_WRITE_INDEX = 16'h014;
  localparam logic [15:0] OFFSET_LOG_RELEASE_INDEX = 16'h018;
  localparam logic [15:0] OFFSET_LOG_STREAM_INDEX = 16'h01C;
  localparam logic [15:0] OFFSET_LOG_GENERATION = 16'h020;
  localparam logic [15:0] OFFSET_LOG_STREAM_ENABLE = 16'h024;
  localparam logic [15:0] OFFSET_LOG_RELEASE_INDEX_NEW = 16'h028;
  localparam logic [15:0] OFFSET_LOG_RELEASE = 16'h02C;
  localparam logic [15:0] OFFSET_MDIO_COMMAND = 16'h030;
  localparam logic [15:0] OFFSET_MDIO_START = 16'h034;
  localparam logic [15:0] OFFSET_MDIO_DATA = 16'h038;
  localparam logic [15:0] OFFSET_IP_ADDRESS = 16'h040;
  localparam logic [15:0] OFFSET_MAC_HIGH = 16'h044;
  localparam logic [15:0] OFFSET_MAC_LOW = 16'h048;
  localparam logic [15:0] OFFSET_PC_ADDRESS = 16'h04C;
  localparam logic [15:0] OFFSET_PC_PORT = 16'h050;
  localparam logic [15:0] OFFSET_FRAMES_RECEIVED = 16'h060;
  localparam logic [15:0] OFFSET_FRAMES_DROPPED = 16'h064;
  localparam logic [15:0] OFFSET_REQUESTS_EXECUTED = 16'h068;
  localparam logic [15:0] OFFSET_REQUESTS_REPLAYED = 16'h06C;
  localparam logic [15:0] OFFSET_REQUESTS_REJECTED = 16'h070;

  // Settings kept from power-on
  logic [31:0] release_index_new;
  logic [26:0] mdio_command;
  logic [15:0] mdio_number;

  // Cleared by a host reset
  logic [31:0] requests_executed;
  logic [31:0] requests_replayed;
  logic [31:0] requests_rejected;
  logic [15:0] mdio_data;
  logic        mdio_pending;
  logic        mdio_guard;
  logic        mdio_reading;

  // Spans from R
  // W and S never lead R by more than the ring's 8,192 words, so 14 bits hold their spans. X is the
  // PC's value and needs the whole width.
  logic [31:0] release_span;
  logic [13:0] stream_span;

  always_ff @(posedge clk) begin
    release_span <= release_index_new - release_index;
    ring_span <= write_index[13:0] - release_index[13:0];
    stream_span <= stream_index[13:0] - release_index[13:0];
  end

  // Access, first cycle
  // The host region uses offsets below 0x80, so the later stages decode only bits [6:2].
  logic        decoding;
  logic        decode_write;
  logic [31:0] decode_data;
  logic [6:0]  decode_offset;
  logic [15:0] decode_select;
  logic        decode_in_range;

  always_ff @(posedge clk) begin
    if (rst) decoding <= 1'b0;
    else decoding <= access;
  end

  always_ff @(posedge clk) begin
    if (access) begin
      decode_write <= write;
      decode_data <= write_data;
      decode_offset <= {offset[6:2], 2'b00};
      decode_select <= 16'(1) << offset[5:2];
      decode_in_range <= offset[15:7] == '0 && offset[1:0] == 2'b00;
    end
  end

  // Decode, second cycle
  // The two halves of the region are selected separately and joined in the third cycle. Each
  // half is an AND-OR on a one-hot select, which is shallower than a case on four bits.
  logic [31:0] low_value;
  logic [31:0] high_value;
  logic        mapped;
  logic        writable;

  always_comb begin
    low_value = '0;
    high_value = '0;
    mapped = 1'b1;
    writable = 1'b0;

    if (decode_select[OFFSET_IDENTITY[5:2]]) low_value |= IDENTITY;
    if (decode_select[OFFSET_EPOCH[5:2]]) low_value |= epoch;
    if (decode_select[OFFSET_HOST_RESETS[5:2]]) low_value |= {16'h0, host_resets};
    if (decode_select[OFFSET_SESSION[5:2]]) low_value |= {15'h0, session_open, session};
    if (decode_select[OFFSET_SEQUENCE_NEXT[5:2]]) low_value |= sequence_next;
    if (decode_select[OFFSET_LOG_WRITE_INDEX[5:2]]) low_value |= write_index;
    if (decode_select[OFFSET_LOG_RELEASE_INDEX[5:2]]) low_value |= release_index;
    if (decode_select[OFFSET_LOG_STREAM_INDEX[5:2]]) low_value |= stream_index;
    if (decode_select[OFFSET_LOG_GENERATION[5:2]]) low_value |= {16'h0, generation};
    if (decode_select[OFFSET_LOG_STREAM_ENABLE[5:2]]) low_value |= {31'h0, stream_enable};
    if (decode_select[OFFSET_LOG_RELEASE_INDEX_NEW[5:2]]) low_value |= release_index_new;
    if (decode_select[OFFSET_LOG_RELEASE[5:2]]) low_value |= {16'h0, generation};
    if (decode_select[OFFSET_MDIO_COMMAND[5:2]]) low_value |= {5'h0, mdio_command};
    if (decode_select[OFFSET_MDIO_START[5:2]]) low_value |= {15'h0, mdio_busy || mdio_pending, mdio_number};
    if (decode_select[OFFSET_MDIO_DATA[5:2]]) low_value |= {16'h0, mdio_data};

    if (decode_select[OFFSET_IP_ADDRESS[5:2]]) high_value |= IP_ADDRESS;
    if (decode_select[OFFSET_MAC_HIGH[5:2]]) high_value |= {16'h0, MAC_ADDRESS[47:32]};
    if (decode_select[OFFSET_MAC_LOW[5:2]]) high_value |= MAC_ADDRESS[31:0];
    if (decode_select[OFFSET_PC_ADDRESS[5:2]]) high_value |= pc_address;
    if (decode_select[OFFSET_PC_PORT[5:2]]) high_value |= {16'h0, pc_port};
    if (decode_select[OFFSET_FRAMES_RECEIVED[5:2]]) high_value |= frames_received;
    if (decode_select[OFFSET_FRAMES_DROPPED[5:2]]) high_value |= frames_dropped;
    if (decode_select[OFFSET_REQUESTS_EXECUTED[5:2]]) high_value |= requests_executed;
    if (decode_select[OFFSET_REQUESTS_REPLAYED[5:2]]) high_value |= requests_replayed;
    if (decode_select[OFFSET_REQUESTS_REJECTED[5:2]]) high_value |= requests_rejected;

    if (!decode_offset[6]) begin
      mapped = decode_offset[5:2] != 4'hF;
      writable = (decode_offset[5:2] == OFFSET_LOG_STREAM_ENABLE[5:2] || decode_offset[5:2] == OFFSET_LOG_RELEASE_INDEX_NEW[5:2] || decode_offset[5:2] == OFFSET_LOG_RELEASE[5:2] || decode_offset[5:2] == OFFSET_MDIO_COMMAND[5:2] || decode_offset[5:2] == OFFSET_MDIO_START[5:2]);
    end else begin
      mapped = (decode_offset[5:2] == OFFSET_IP_ADDRESS[5:2] || decode_offset[5:2] == OFFSET_MAC_HIGH[5:2] || decode_offset[5:2] == OFFSET_MAC_LOW[5:2] || decode_offset[5:2] == OFFSET_PC_ADDRESS[5:2] || decode_offset[5:2] == OFFSET_PC_PORT[5:2] || decode_offset[5:2] == OFFSET_FRAMES_RECEIVED[5:2] || decode_offset[5:2] == OFFSET_FRAMES_DROPPED[5:2] || decode_offset[5:2] == OFFSET_REQUESTS_EXECUTED[5:2] || decode_offset[5:2] == OFFSET_REQUESTS_REPLAYED[5:2] || decode_offset[5:2] == OFFSET_REQUESTS_REJECTED[5:2]);
    end
  end

  logic        pending;
  logic        pending_write;
  logic [31:0] pending_data;
  logic [31:0] pending_low;
  logic [31:0] pending_high;
  logic        pending_upper;
  logic        pending_refused;
  logic        to_stream_enable;
  logic        to_release_new;
  logic        to_release;
  logic        to_mdio_command;
  logic        to_mdio_start;
  logic        names_generation;
  logic        names_mdio_next;
  logic        names_mdio_last;
  logic        release_fits;
  logic        release_behind;
  logic        release_passes_stream;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= 1'b0;
    end else begin
      pending <= decoding;
    end
  end

  always_ff @(posedge clk) begin
    if (decoding) begin
      pending_write <= decode_write;
      pending_data <= decode_data;
      pending_low <= low_value;
      pending_high <= high_value;
      pending_upper <= decode_offset[6];
      pending_refused <= !decode_in_range || !mapped || (decode_write && !writable);
      to_stream_enable <= decode_write && decode_offset == OFFSET_LOG_STREAM_ENABLE[6:0];
      to_release_new <= decode_write && decode_offset == OFFSET_LOG_RELEASE_INDEX_NEW[6:0];
      to_release <= decode_write && decode_offset == OFFSET_LOG_RELEASE[6:0];
      to_mdio_command <= decode_write && decode_offset == OFFSET_MDIO_COMMAND[6:0];
      to_mdio_start <= decode_write && decode_offset == OFFSET_MDIO_START[6:0];
      names_generation <= decode_data[15:0] == generation;
      names_mdio_next <= decode_data[15:0] == mdio_number + 1'b1;
      names_mdio_last <= decode_data[15:0] == mdio_number;
      release_fits <= release_span[31:14] == '0 && release_span[13:0] <= ring_span;
      release_behind <= release_span[31] && release_span[30:0] != '0;
      release_passes_stream <= release_span[13:0] > stream_span;
    end
  end

  // Command rules and answer, third cycle
  logic release_acts;
  logic release_repeats;
  logic mdio_acts;
  logic mdio_repeats;
  logic write_now;

  assign release_acts = names_generation && release_fits;
  assign release_repeats = names_generation && release_behind;
  assign mdio_acts = names_mdio_next && !mdio_busy && !mdio_pending;
  assign mdio_repeats = names_mdio_last;
  assign write_now = pending && pending_write && !pending_refused;

  always_ff @(posedge clk) begin
    if (rst) begin
      done <= 1'b0;
      read_data <= '0;
      status <= STATUS_OK;
    end else begin
      done <= pending;
      read_data <= pending_write ? 32'h0 : pending_upper ? pending_high : pending_low;
      status <= STATUS_OK;
      if (pending_refused) status <= STATUS_ADDRESS;
      else if (to_release && !release_acts && !release_repeats) status <= STATUS_REFUSED;
      else if (to_mdio_start && !mdio_acts && !mdio_repeats) status <= STATUS_REFUSED;
    end
  end

  // Settings
  always_ff @(posedge clk) begin
    if (power_on_rst) begin
      stream_enable <= 1'b1;
      release_index_new <= '0;
      mdio_command <= '0;
      mdio_number <= '0;
    end else if (write_now) begin
      if (to_stream_enable) stream_enable <= pending_data[0];
      if (to_release_new) release_index_new <= pending_data;
      if (to_mdio_command) mdio_command <= pending_data[26:0];
      if (to_mdio_start && mdio_acts) mdio_number <= pending_data[15:0];
    end
  end

  // Release and stream indices
  // A ring reset takes R and S back to 0 with W. A release that passes S takes S along.
  logic release_now;

  assign release_now = write_now && to_release && release_acts;

  always_ff @(posedge clk) begin
    if (rst || !ring_active) begin
      release_index <= '0;
      stream_index <= '0;
    end else if (release_now) begin
      release_index <= release_index_new;
      if (release_passes_stream) stream_index <= release_index_new;
    end else if (stream_restart) begin
      stream_index <= release_index;
    end else if (stream_advance) begin
      stream_index <= stream_index + 32'(stream_words);
    end
  end

  // MDIO transaction
  // The master raises busy from the cycle after start until its read data is valid, and the guard
  // cycle keeps us from reading busy before that.
  always_ff @(posedge clk) begin
    if (rst) begin
      mdio_start <= 1'b0;
      mdio_pending <= 1'b0;
      mdio_guard <= 1'b0;
      mdio_reading <= 1'b0;
      mdio_data <= '0;
      mdio_write <= 1'b0;
      mdio_phy <= '0;
      mdio_register <= '0;
      mdio_write_data <= '0;
    end else begin
      mdio_start <= 1'b0;
      mdio_guard <= 1'b0;
      if (write_now && to_mdio_start && mdio_acts) begin
        mdio_start <= 1'b1;
        mdio_pending <= 1'b1;
        mdio_guard <= 1'b1;
        mdio_reading <= !mdio_command[26];
        mdio_write <= mdio_command[26];
        mdio_phy <= mdio_command[25:21];
        mdio_register <= mdio_command[20:16];
        mdio_write_data <= mdio_command[15:0];
      end else if (mdio_pending && !mdio_guard && !mdio_start && !mdio_busy) begin
        mdio_pending <= 1'b0;
        if (mdio_reading) mdio_data <= mdio_read_data;
      end
    end
  end

  // Request counters
  always_ff @(posedge clk) begin
    if (rst) begin
      requests_executed <= '0;
      requests_replayed <= '0;
      requests_rejected <= '0;
    end else begin
      if (count_executed) requests_executed <= requests_executed + 1'b1;
      if (count_replayed) requests_replayed <= requests_replayed + 1'b1;
      if (count_rejected) requests_rejected <= requests_rejected + 1'b1;
    end
  end

endmodule
