// Frame FIFO room at the boundary: a slot freed by the reader and a one-word frame that needs it
module tb_capture_frame_fifo;

  `include "unit_checks.svh"

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        in_valid = 1'b0;
  logic [63:0] in_data = '0;
  logic        in_first = 1'b0;
  logic        frame_valid = 1'b0;
  logic        frame_lost;
  logic        frame_ready;
  logic [7:0]  frame_words;
  logic        frame_start = 1'b0;
  logic        read_enable = 1'b0;
  logic [63:0] read_data;

  always #5 clk = !clk;

  capture_frame_fifo dut (
    .clk, .rst, .enable(1'b1), .direction(2'd0),
    .in_valid, .in_data, .in_first, .frame_valid, .frame_length(11'd64), .frame_status('0),
    .frame_stamp('0), .frame_lost,
    .frame_ready, .frame_words, .frame_start, .read_enable, .read_data
  );

  int lost_count = 0;

  // Inputs change 1 ns after the edge, away from the sampling edge
  task automatic tick(input int cycles = 1);
    repeat (cycles) @(posedge clk);
    #1;
  endtask

  always @(posedge clk) if (frame_lost) lost_count++;

  // One frame of the given payload words, a word a cycle, with the idle cycle that the descriptor
  // needs behind it
  task automatic send_frame(input int words);
    for (int i = 0; i < words; i++) begin
      in_valid    = 1'b1;
      in_first    = i == 0;
      in_data     = 64'(i);
      frame_valid = i == words - 1;
      tick();
    end
    in_valid    = 1'b0;
    in_first    = 1'b0;
    frame_valid = 1'b0;
    tick(2);
  endtask

  // Fills the 512 slots to 511 with 29 frames (28 of 17 words and one of 6, each with its
  // descriptor), frees one slot `lead` cycles ahead of a one-word frame starts, and returns whether
  // that frame was lost.
  task automatic boundary(input int lead, output bit lost);
    int lost_earlier;

    rst = 1'b1;
    tick(3);
    rst = 1'b0;
    tick();

    for (int f = 0; f < 28; f++) send_frame(17);
    send_frame(6);
    tick(4);
    lost_earlier = lost_count;
    check("fill kept", lost_earlier == 0, $sformatf("%0d frames lost while filling", lost_earlier));

    read_enable = 1'b1;
    tick();
    read_enable = 1'b0;
    if (lead > 1) tick(lead - 1);
    send_frame(1);
    tick(4);
    lost = lost_count != lost_earlier;
    lost_count = 0;
  endtask

  initial begin
    bit lost;

    // A one-word frame needs two slots. The slot freed by a read in cycle t counts for a first
    // word in cycle t + 2 and later, but not in cycle t + 1.
    boundary(1, lost);
    check("slot freed one cycle ahead of the frame does not count yet", lost);
    boundary(2, lost);
    check("slot freed two cycles ahead of the frame counts", !lost);
    boundary(8, lost);
    check("slot freed well ahead of the frame counts", !lost);

    $display("capture_frame_fifo: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
