// Clause 22 MDIO master on the host clock. A transaction is 64 MDC periods of 64 host cycles each
// (1.95 MHz): 32 preamble ones, start, opcode, PHY and register address, turnaround and 16 data
// bits. We change MDIO at the falling edge of MDC and sample it just before the rising edge, where
// the PHY's read data has long settled, so the input needs no synchronizer. MDC runs only during a
// transaction.
module mdio_master #(
  parameter int HALF_PERIOD = 32
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        start,
  input  logic        write,
  input  logic [4:0]  phy_address,
  input  logic [4:0]  register_address,
  input  logic [15:0] write_data,
  output logic        busy,
  output logic [15:0] read_data,

  output logic        phy_mdc,
  output logic        mdio_out,
  output logic        mdio_drive,
  input  logic        mdio_in
);

  localparam int FRAME_BITS = 64;
  localparam int TURNAROUND_BIT = 46;

  logic [$clog2(HALF_PERIOD)-1:0] phase;
  logic [5:0]  bit_index;
  logic [31:0] shift;
  logic        reading;
  logic        rising;
  logic        falling;
  logic        mdc_low;
  logic        busy_shifting;
  logic        start_taken;
  logic        write_taken;
  logic [4:0]  phy_taken;
  logic [4:0]  register_taken;
  logic [15:0] data_taken;

  // The register block sits with the host logic and the master by its pads, so the request is
  // taken into flops first. The register block holds the fields through the transaction, and busy
  // covers the extra cycle.
  always_ff @(posedge clk) begin
    start_taken <= start && !rst;
    write_taken <= write;
    phy_taken <= phy_address;
    register_taken <= register_address;
    data_taken <= write_data;
  end

  assign busy = busy_shifting || start_taken;

  // The edges are decided from an inverted copy of MDC, because phy_mdc feeds the pad register at
  // the top of the die and the shift register sits with the host logic. Being inverted, the copy
  // is not merged back into phy_mdc by synthesis.

  // The edge and the shift step are flops set a cycle ahead, so the shift register's enable is
  // one LUT from flops wherever the placer spreads the master. No edge falls in the cycle before an
  // edge, so MDC and bit_index are the same in both cycles, and shift_step is set exactly for a
  // falling edge that shifts: bit 31 (the first after the preamble) to bit 62.
  logic edge_next;
  logic shift_step;

  always_ff @(posedge clk) begin
    edge_next <= busy_shifting && phase == $bits(phase)'(HALF_PERIOD - 2);
    shift_step <= busy_shifting && phase == $bits(phase)'(HALF_PERIOD - 2) && !mdc_low
                  && bit_index >= 6'd31 && bit_index != 6'(FRAME_BITS - 1);
  end

  assign rising = edge_next && mdc_low;
  assign falling = edge_next && !mdc_low;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy_shifting <= 1'b0;
      phase <= '0;
      bit_index <= '0;
      shift <= '0;
      reading <= 1'b0;
      read_data <= '0;
      phy_mdc <= 1'b0;
      mdc_low <= 1'b1;
      mdio_out <= 1'b1;
      mdio_drive <= 1'b0;
    end else if (!busy_shifting) begin
      phase <= '0;
      phy_mdc <= 1'b0;
      mdc_low <= 1'b1;
      mdio_drive <= 1'b0;
      mdio_out <= 1'b1;
      if (start_taken) begin
        busy_shifting <= 1'b1;
        bit_index <= '0;
        reading <= !write_taken;
        shift <= {2'b01, write_taken ? 2'b01 : 2'b10, phy_taken, register_taken, write_taken ? 2'b10 : 2'b00, data_taken};
        mdio_drive <= 1'b1;
      end
    end else begin
      phase <= phase + 1'b1;

      // Rising edge: the PHY samples, and so do we for read data
      if (rising) begin
        phy_mdc <= 1'b1;
        mdc_low <= 1'b0;
        if (reading && bit_index >= 6'(FRAME_BITS - 16)) read_data <= {read_data[14:0], mdio_in};
      end

      // Falling edge: next bit out, or the end of the frame
      if (falling) begin
        phy_mdc <= 1'b0;
        mdc_low <= 1'b1;
        bit_index <= bit_index + 1'b1;
        if (bit_index == 6'(FRAME_BITS - 1)) begin
          busy_shifting <= 1'b0;
          mdio_drive <= 1'b0;
        end
      end
      if (shift_step) begin
        mdio_out <= shift[31];
        shift <= {shift[30:0], 1'b0};
        if (reading && bit_index + 1'b1 >= 6'(TURNAROUND_BIT)) mdio_drive <= 1'b0;
      end
    end
  end

endmodule
