// Transmit MAC on the host clock with two frame buffers of 2,048 bytes in block RAM. The builder
// fills one buffer while we send the other, so frames leave back to back at line rate. A sequencer
// steps through preamble, SFD, the buffer, padding to 60 bytes, the FCS and a 12-byte gap, one
// byte a cycle, and a second stage one cycle later forms the byte from the RAM output and the CRC.
module mac_transmit (
  input  logic        clk,
  input  logic        rst,

  input  logic        write_enable,
  input  logic [11:0] write_address,
  input  logic [7:0]  write_data,
  input  logic        fill_done,
  input  logic        fill_slot,
  input  logic [10:0] fill_length,
  output logic [1:0]  slot_full,

  output logic        tx_enable,
  output logic [7:0]  tx_data
);

  import ethernet_pkg::*;

  localparam int PREAMBLE_BYTES = 7;
  localparam int MINIMUM_BYTES = 60;
  localparam int GAP_BYTES = 12;

  typedef enum logic [2:0] {IDLE, SEND_PREAMBLE, SEND_DELIMITER, SEND_DATA, SEND_PAD, SEND_FCS, SEND_GAP} kind_t;

  // Buffers
  logic [7:0]  memory [4096];
  logic [7:0]  read_data;
  logic [11:0] read_address;
  logic        read_enable;

  always_ff @(posedge clk) begin
    if (write_enable) memory[write_address] <= write_data;
  end

  always_ff @(posedge clk) begin
    if (read_enable) read_data <= memory[read_address];
  end

  // Buffer state
  logic        send_slot;
  logic [10:0] slot_length [2];
  logic        release_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_full <= '0;
    end else begin
      if (fill_done) slot_full[fill_slot] <= 1'b1;
      if (release_slot) slot_full[send_slot] <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_done) slot_length[fill_slot] <= fill_length;
  end

  // Sequencer
  kind_t       kind;
  logic [10:0] count;
  logic [10:0] length;
  logic [10:0] last_count;

  assign read_enable = kind == SEND_DATA;
  assign read_address = {send_slot, count};
  assign release_slot = kind == SEND_DATA && count == last_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      kind <= IDLE;
      count <= '0;
      length <= '0;
      last_count <= '0;
      send_slot <= 1'b0;
    end else begin
      count <= count + 1'b1;
      case (kind)
        IDLE: begin
          count <= '0;
          if (slot_full[send_slot]) begin
            kind <= SEND_PREAMBLE;
            length <= slot_length[send_slot];
            last_count <= slot_length[send_slot] - 1'b1;
          end
        end
        SEND_PREAMBLE: if (count == 11'(PREAMBLE_BYTES - 1)) kind <= SEND_DELIMITER;
        SEND_DELIMITER: begin
          count <= '0;
          kind <= SEND_DATA;
        end
        SEND_DATA: begin
          if (release_slot) begin
            send_slot <= !send_slot;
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
