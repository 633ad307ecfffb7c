// Receive MAC on the PHY clock. We strip the preamble, check the FCS and the length, and write
// each frame into the receive frame FIFO behind a two-byte length header. The header and the frame
// count are written only for a good frame, so a bad one is overwritten by the next and the host side
// never sees it. We count every frame and every refused one for the host clock, and report the end
// of every burst on the line with its FCS and symbol status for the receive delay search.
module mac_receive #(
  parameter int ADDRESS_BITS = 12
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    fifo_clear,
  input  logic                    fifo_active,

  input  logic                    rx_valid,
  input  logic                    rx_error,
  input  logic [7:0]              rx_data,

  output logic                    write_enable,
  output logic [ADDRESS_BITS-1:0] write_address,
  output logic [7:0]              write_data,
  input  logic [ADDRESS_BITS:0]   read_pointer,
  output logic [7:0]              frames_written,
  output logic [3:0]              frames_seen,
  output logic [3:0]              frames_refused,

  output logic                    burst_ended,
  output logic                    burst_intact,
  output logic                    receiving
);

  import ethernet_pkg::*;

  localparam int MINIMUM_BYTES = 64;
  localparam int MAXIMUM_BYTES = 1518;

  typedef enum logic [1:0] {WAIT_IDLE, IDLE, IN_PREAMBLE, IN_FRAME} state_t;

  state_t                state;
  logic [31:0]           crc;
  logic [10:0]           count;
  logic                  errored;
  logic                  overflow;
  logic [ADDRESS_BITS:0] frame_start;
  logic [ADDRESS_BITS:0] data_pointer;
  logic [ADDRESS_BITS:0] used;
  logic                  room;
  logic                  store;

  // A byte is stored only while it stays clear of the oldest unread byte. The room flag is a cycle
  // old, and the pointer moves by one a cycle at most, so it leaves one byte spare.
  localparam int DEPTH = 1 << ADDRESS_BITS;

  assign used = data_pointer - read_pointer;
  assign store = state == IN_FRAME && rx_valid && !overflow && room && !fifo_clear;

  always_ff @(posedge clk) begin
    if (fifo_clear) room <= 1'b0;
    else room <= used < (ADDRESS_BITS + 1)'(DEPTH - 2);
  end

  // Framing and CRC
  logic frame_end;
  logic frame_good;

  assign frame_end = state == IN_FRAME && !rx_valid;
  logic length_ok;

  assign frame_good = crc32_good(crc) && !errored && !overflow && fifo_active && length_ok;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= state_t'(rx_valid ? WAIT_IDLE : IDLE);
      crc <= '1;
      count <= '0;
      length_ok <= 1'b0;
      errored <= 1'b0;
      overflow <= 1'b0;
    end else begin
      case (state)
        WAIT_IDLE: if (!rx_valid) state <= IDLE;
        IDLE: if (rx_valid) state <= state_t'(rx_data == PREAMBLE ? IN_PREAMBLE : WAIT_IDLE);
        IN_PREAMBLE: begin
          if (!rx_valid) state <= IDLE;
          else if (rx_data == START_DELIMITER) state <= IN_FRAME;
          else if (rx_data != PREAMBLE) state <= WAIT_IDLE;
        end
        default: if (!rx_valid) state <= IDLE;
      endcase

      crc <= state == IN_FRAME ? crc32_update(crc, rx_data) : '1;
      // The length check looks one byte ahead, so that it is a flop when the frame ends
      if (state != IN_FRAME) begin
        count <= '0;
        length_ok <= 1'b0;
        errored <= 1'b0;
        overflow <= !fifo_active;
      end else if (rx_valid) begin
        if (count != '1) count <= count + 1'b1;
        length_ok <= count >= 11'(MINIMUM_BYTES - 1) && count <= 11'(MAXIMUM_BYTES - 1);
        errored <= errored || rx_error;
        overflow <= overflow || !store || !fifo_active || count >= 11'(MAXIMUM_BYTES);
      end
    end
  end

  // Storage. A good frame gets its length header in the two cycles after it ends, which are before
  // the next frame's first byte, because at least an idle byte, a preamble byte and the SFD come
  // between. The header write is a flop ahead of the RAM, away from the CRC compare.
  logic [1:0]              header_pending;
  logic [ADDRESS_BITS-1:0] header_start;
  logic [10:0]             header_length;

  always_ff @(posedge clk) begin
    if (fifo_clear) begin
      frame_start <= '0;
      data_pointer <= (ADDRESS_BITS + 1)'(2);
      frames_written <= '0;
      header_pending <= '0;
    end else begin
      header_pending <= {header_pending[0], frame_end && frame_good};
      if (frame_end && frame_good) begin
        frame_start <= frame_start + (ADDRESS_BITS + 1)'(count - 11'd2);
        data_pointer <= frame_start + (ADDRESS_BITS + 1)'(count);
      end else if (frame_end) begin
        data_pointer <= frame_start + (ADDRESS_BITS + 1)'(2);
      end else if (store) begin
        data_pointer <= data_pointer + 1'b1;
      end
      if (header_pending[1]) frames_written <= frames_written + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (frame_end) begin
      header_start <= frame_start[ADDRESS_BITS-1:0];
      header_length <= count - 11'd4;
    end
  end

  always_comb begin
    write_enable = store;
    write_address = data_pointer[ADDRESS_BITS-1:0];
    write_data = rx_data;
    if (header_pending[0]) begin
      write_enable = 1'b1;
      write_address = header_start;
      write_data = {5'd0, header_length[10:8]};
    end else if (header_pending[1]) begin
      write_enable = 1'b1;
      write_address = header_start + 1'b1;
      write_data = header_length[7:0];
    end
  end

  // Line status. A burst that never reached its SFD counts as broken, because a nibble or a whole
  // byte phase sampled wrong loses the SFD and would otherwise look like silence.
  assign receiving = state != IDLE;

  always_ff @(posedge clk) begin
    if (rst) begin
      burst_ended <= 1'b0;
      burst_intact <= 1'b0;
    end else begin
      burst_ended <= state != IDLE && !rx_valid;
      burst_intact <= frame_end && crc32_good(crc) && !errored;
    end
  end

  // Counts for the host clock
  always_ff @(posedge clk) begin
    if (fifo_clear) begin
      frames_seen <= '0;
      frames_refused <= '0;
    end else if (frame_end) begin
      frames_seen <= frames_seen + 1'b1;
      if (!frame_good) frames_refused <= frames_refused + 1'b1;
    end
  end

endmodule
