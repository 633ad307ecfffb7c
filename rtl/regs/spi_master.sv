// Front-end SPI master, mode 0, with sck at a quarter of its clock. We shift
// out transmit bits [count-1:0] from the highest, and sample MISO on the clock
// edge that takes sck low again, which leaves the slave half a period after
// its own falling edge. The selects stay asserted from the first bit to two
// cycles after the last falling edge.
module spi_master (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic [3:0]  selects,
  input  logic [5:0]  bit_count,
  input  logic [31:0] transmit,
  output logic        busy,
  output logic [31:0] receive,

  output logic        spi_sck,
  output logic        spi_mosi,
  input  logic        spi_miso,
  output logic [3:0]  spi_cs_n
);

  typedef enum logic [1:0] {
    IDLE,
    SHIFT,
    TAIL
  } state_t;

  state_t      state;
  logic [1:0]  phase;
  logic [4:0]  bit_index;
  logic [31:0] transmit_held;
  logic [31:0] receive_shift;
  logic [4:0]  first_index;

  // Counts outside 1 to 32 are taken as the nearest of those
  always_comb begin
    if (bit_count == '0) first_index = '0;
    else if (bit_count > 6'd32) first_index = 5'd31;
    else first_index = 5'(bit_count - 6'd1);
  end

  assign busy = state != IDLE;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      phase <= '0;
      spi_sck <= 1'b0;
      spi_mosi <= 1'b0;
      spi_cs_n <= '1;
      receive <= '0;
    end else begin
      phase <= phase + 1'b1;

      case (state)
        IDLE: begin
          phase <= '0;
          if (start) begin
            transmit_held <= transmit;
            bit_index <= first_index;
            spi_mosi <= transmit[first_index];
            spi_cs_n <= ~selects;
            receive_shift <= '0;
            state <= SHIFT;
          end
        end

        SHIFT: begin
          if (phase == 2'd1) spi_sck <= 1'b1;
          if (phase == 2'd3) begin
            spi_sck <= 1'b0;
            receive_shift <= {receive_shift[30:0], spi_miso};
            if (bit_index == '0) begin
              state <= TAIL;
            end else begin
              bit_index <= bit_index - 1'b1;
              spi_mosi <= transmit_held[bit_index - 1'b1];
            end
          end
        end

        TAIL: begin
          if (phase == 2'd1) begin
            spi_cs_n <= '1;
            spi_mosi <= 1'b0;
            receive <= receive_shift;
            state <= IDLE;
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

endmodule
