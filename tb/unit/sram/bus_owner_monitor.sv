`timescale 1ns / 1ps
// Drive intervals of our DQ and of each chip, and their closest approach at our pads and at the chip
// pins with the skews applied in the worse direction. Each side's intervals are disjoint and come in
// order, so for each of ours only the chip interval before it and the one after it can be closest.
// The defaults are the SRAM budget's: our outputs reach our pads 2.7 to 3.3 ns after their register
// and the chips 0.9 to 1.1 ns later, and the chip clock edge comes up to 0.4 ns early or late.
module bus_owner_monitor #(
  parameter real PAD_EARLY = 2.7,
  parameter real PAD_LATE = 3.3,
  parameter real FLIGHT_EARLY = 0.9,
  parameter real FLIGHT_LATE = 1.1,
  parameter real CHIP_SKEW = 0.4
) (
  input logic       enable,
  input logic [1:0] our_drive,
  input logic [1:0] chip_drive
);

  localparam int LIMIT = 16384;
  localparam real CLOSE_NS = 40.0;

  // Interval k of side s (0 ours, 1 the chip's) for chip c is at index (2c + s) * LIMIT + k
  real start_time [0:4*LIMIT-1];
  real end_time [0:4*LIMIT-1];
  int  count [0:3];
  bit  open [0:3];

  int  turnarounds;
  real read_write_pads;
  real read_write_chips;
  real write_read_pads;
  real write_read_chips;

  initial begin
    for (int list = 0; list < 4; list++) begin
      count[list] = 0;
      open[list] = 1'b0;
    end
  end

  always @(our_drive, chip_drive) begin
    for (int list = 0; list < 4; list++) begin
      logic on;

      on = list % 2 == 0 ? our_drive[list / 2] === 1'b1 : chip_drive[list / 2] === 1'b1;
      if (enable && on && !open[list] && count[list] < LIMIT) begin
        start_time[list * LIMIT + count[list]] = $realtime;
        open[list] = 1'b1;
      end else if (!on && open[list]) begin
        end_time[list * LIMIT + count[list]] = $realtime;
        open[list] = 1'b0;
        count[list]++;
      end
    end
  end

  task automatic measure();
    for (int list = 0; list < 4; list++) begin
      if (open[list]) begin
        end_time[list * LIMIT + count[list]] = $realtime;
        count[list]++;
        open[list] = 1'b0;
      end
    end

    turnarounds = 0;
    read_write_pads = 1.0e9;
    read_write_chips = 1.0e9;
    write_read_pads = 1.0e9;
    write_read_chips = 1.0e9;
    for (int chip = 0; chip < 2; chip++) begin
      int ours;
      int theirs;
      int previous;

      ours = 2 * chip * LIMIT;
      theirs = (2 * chip + 1) * LIMIT;
      previous = -1;
      for (int index = 0; index < count[2 * chip]; index++) begin
        real our_start, our_end, pads, at_chip;

        our_start = start_time[ours + index];
        our_end = end_time[ours + index];
        while (previous + 1 < count[2 * chip + 1] && start_time[theirs + previous + 1] <= our_start) previous++;

        // Chip before our drive: its release at its latest against our start at its earliest
        if (previous >= 0) begin
          pads = (our_start + PAD_EARLY) - (end_time[theirs + previous] + CHIP_SKEW + FLIGHT_LATE);
          at_chip = (our_start + PAD_EARLY + FLIGHT_EARLY) - (end_time[theirs + previous] + CHIP_SKEW);
          if (pads < read_write_pads) read_write_pads = pads;
          if (at_chip < read_write_chips) read_write_chips = at_chip;
          if (our_start - end_time[theirs + previous] < CLOSE_NS) turnarounds++;
        end

        // Chip after our drive: its start at its earliest against our release at its latest
        if (previous + 1 < count[2 * chip + 1]) begin
          pads = (start_time[theirs + previous + 1] - CHIP_SKEW + FLIGHT_EARLY) - (our_end + PAD_LATE);
          at_chip = (start_time[theirs + previous + 1] - CHIP_SKEW) - (our_end + PAD_LATE + FLIGHT_LATE);
          if (pads < write_read_pads) write_read_pads = pads;
          if (at_chip < write_read_chips) write_read_chips = at_chip;
        end
      end
    end
  endtask

endmodule
