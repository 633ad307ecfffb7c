// Transmit MAC on the host clock with a ring of 4,096 bytes in block RAM that holds whole frames
// back to back. The builder writes a frame behind the ones waiting as soon as the ring has room for
// one of the largest size, and we send them in order, so a short frame never keeps a long one from
// being written while another goes out. A sequencer steps through preamble, SFD, the frame, padding
// to 60 bytes, the FCS and a 12-byte gap, one byte a cycle, and a second stage one cycle later forms
// the byte from the RAM output and the CRC.
module mac_transmit (
  input  logic        clk,
  input  logic        rst,

  input  logic        write_enable,
  input  logic [11:0] write_address,
  input  logic [7:0]  write_data,
  input  logic        fill_done,
  input  logic [10:0] fill_length,
  output logic [12:0] sent_pointer,
  output logic        queue_room,

  output logic        tx_enable,
  output logic [7:0]  tx_data
);

  import ethernet_pkg::*;

  localparam int PREAMBLE_BYTES = 7;
  localparam int MINIMUM_BYTES = 60;
  localparam int GAP_BYTES = 12;

  typedef enum logic [2:0] {IDLE, SEND_PREAMBLE, SEND_DELIMITER, SEND_DATA, SEND_PAD, SEND_FCS, SEND_GAP} kind_t;

  // Ring
  logic [7:0]  memory [4096];
  logic [7:0]  read_data;
  logic        read_enable;

  always_ff @(posedge clk) begin
    if (write_enable) memory[write_address] <= write_data;
  end

  always_ff @(posedge clk) begin
    if (read_enable) read_data <= memory[sent_pointer[11:0]];
  end

  // Lengths of the frames written and not yet started, four at most
  logic [10:0] queue_length [4];
  logic [2:0]  queue_write;
  logic [2:0]  queue_read;
  logic        queue_waiting;
  logic        start;

  assign queue_waiting = queue_write != queue_read;
  assign queue_room = queue_write - queue_read != 3'd4;

  always_ff @(posedge clk) begin
    if (fill_done) queue_length[queue_write[1:0]] <= fill_length;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_write <= '0;
      queue_read <= '0;
    end else begin
      if (fill_done) queue_write <= queue_write + 1'b1;
      if (start) queue_read <= queue_read + 1'b1;
    end
  end

  // Sequencer. The read pointer runs through the frames in ring order, and a byte is free for the
  // builder once it has been read.
  kind_t       kind;
  logic [10:0] count;
  logic [10:0] length;
  logic [10:0] last_count;
  logic        data_end;

  assign start = kind == IDLE && queue_waiting;
  assign read_enable = kind == SEND_DATA;
  assign data_end = kind == SEND_DATA && count == last_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      kind <= IDLE;
      count <= '0;
      length <= '0;
      last_count <= '0;
      sent_pointer <= '0;
    end else begin
      count <= count + 1'b1;
      if (read_enable) sent_pointer <= sent_pointer + 1'b1;
      case (kind)
        IDLE: begin
          count <= '0;
          if (start) begin
            kind <= SEND_PREAMBLE;
            length <= queue_length[queue_read[1:0]];
            last_count <= queue_length[queue_read[1:0]] - 1'b1;
          end
        end
        SEND_PREAMBLE: if (count == 11'(PREAMBLE_BYTES - 1)) kind <= SEND_DELIMITER;
        SEND_DELIMITER: begin
          count <= '0;
          kind <= SEND_DATA;
        end
        SEND_DATA: begin
          if (data_end) begin
            if (length < 11'(MINIMUM_BYTES)) kind <= SEND_PAD;
            else begin
              kind <= SEND_FCS;
              count <= '0;
            end
          end
        end
        SEND_PAD: begin
          if (count == 11'(MINIMUM_BYTES - 1)) begin
            kind <= SEND_FCS;
            count <= '0;
          end
        end
        SEND_FCS: begin
          if (count == 11'd3) begin
            kind <= SEND_GAP;
            count <= '0;
          end
        end
        // The idle cycle that looks for the next frame is the gap's last byte
        default: if (count == 11'(GAP_BYTES - 2)) kind <= IDLE;
      endcase
    end
  end

  // Byte stage, one cycle behind the RAM output register to keep its slow clock-to-out off the CRC
  kind_t       read_kind;
  kind_t       byte_kind;
  logic [7:0]  buffer_byte;
  logic [31:0] crc;
  logic [7:0]  next_byte;

  always_ff @(posedge clk) begin
    buffer_byte <= read_data;
  end

  always_comb begin
    case (byte_kind)
      SEND_PREAMBLE: next_byte = PREAMBLE;
      SEND_DELIMITER: next_byte = START_DELIMITER;
      SEND_DATA: next_byte = buffer_byte;
      SEND_FCS: next_byte = ~crc[7:0];
      default: next_byte = 8'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_kind <= IDLE;
      byte_kind <= IDLE;
      crc <= '1;
      tx_enable <= 1'b0;
      tx_data <= '0;
    end else begin
      read_kind <= kind;
      byte_kind <= read_kind;
      tx_enable <= byte_kind != IDLE && byte_kind != SEND_GAP;
      tx_data <= next_byte;
      if (byte_kind == SEND_DATA || byte_kind == SEND_PAD) crc <= crc32_update(crc, next_byte);
      else if (byte_kind == SEND_FCS) crc <= {8'hFF, crc[31:8]};
      else crc <= '1;
    end
  end

endmodule
