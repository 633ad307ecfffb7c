// Receive MAC on the PHY clock. We strip the preamble, check the FCS and the length, and append
// each frame to the receive frame FIFO behind two placeholder bytes, which take its length when the
// frame is good. A good frame is then committed and a bad one discarded, so the host side never
// sees it. We count every frame and every refused one for the host clock, and report the end of
// every burst on the line with its FCS and symbol status for the receive delay search.
module mac_receive (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    fifo_clear,
  input  logic                    fifo_active,

  input  logic                    rx_valid,
  input  logic                    rx_error,
  input  logic [7:0]              rx_data,

  output logic                    write_valid,
  output logic [7:0]              write_data,
  input  logic                    write_ready,
  output logic                    write_commit,
  output logic                    write_discard,
  output logic                    write_patch,
  output logic                    write_patch_offset,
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

  state_t      state;
  logic [31:0] crc;
  logic [10:0] count;
  logic        errored;
  logic        overflow;

  // The FCS never reaches the FIFO: the bytes pass a four-byte delay, and the four left in it when
  // the frame ends are its FCS. The delay also leaves at least six cycles between the end of a frame
  // and the first byte of the next one, for the two header patches and the two placeholders.
  logic [3:0][7:0] delayed;
  logic [2:0]  delayed_count;
  logic        data_cycle;
  logic        store;
  logic [1:0]  reserved;
  logic        placeholder;
  logic [1:0]  header_pending;
  logic        frame_end;
  logic        frame_good;

  assign data_cycle = state == IN_FRAME && rx_valid && delayed_count[2];
  assign store = data_cycle && !overflow && reserved[1] && !fifo_clear;
  assign placeholder = !reserved[1] && !data_cycle && header_pending == '0 && !frame_end && !fifo_clear;

  // Framing and CRC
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
        overflow <= overflow || data_cycle && !(store && write_ready) || !fifo_active
                    || count >= 11'(MAXIMUM_BYTES);
      end
    end
  end

  // Storage. A good frame gets its length in the placeholders in the two cycles after it ends and
  // is committed with the second. The patches are a flop ahead of the FIFO, away from the CRC
  // compare.
  logic [10:0] header_length;

  always_ff @(posedge clk) begin
    if (state != IN_FRAME) begin
      delayed_count <= '0;
    end else if (rx_valid) begin
      delayed <= {rx_data, delayed[3:1]};
      if (!delayed_count[2]) delayed_count <= delayed_count + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_clear) begin
      reserved <= '0;
      header_pending <= '0;
    end else begin
      header_pending <= {header_pending[0], frame_end && frame_good};
      if (header_pending[1] || frame_end && !frame_good) reserved <= '0;
      else if (placeholder && write_ready) reserved <= reserved + 1'b1;
    end
    if (frame_end) header_length <= count - 11'd4;
  end

  always_comb begin
    write_valid = store || placeholder;
    write_data = store ? delayed[0] : 8'h00;
    write_patch = header_pending != '0;
    write_patch_offset = header_pending[1];
    write_commit = header_pending[1];
    write_discard = frame_end && !frame_good;
    if (header_pending[0]) write_data = {5'd0, header_length[10:8]};
    else if (header_pending[1]) write_data = header_length[7:0];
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
