// Frame FIFO of one captured direction: 512 words of block RAM that hold whole frame records.
// We write the payload words of a frame as they come and its descriptor word right behind them,
// and only then offer the frame, with its payload word count, to the reader. The descriptor
// arrives with the last word, so it waits in a register for the next cycle without a payload
// word. The slice leaves such a cycle in every frame, because a block brings at most ten bytes
// every two cycles. A frame that finds no room, or whose descriptor would find the register
// still taken, is rolled back and lost as a whole.
module capture_frame_fifo #(
  parameter int DEPTH_LOG2 = 9,
  parameter int COUNT_LOG2 = 5
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        enable,
  input  logic [1:0]  direction,

  input  logic        in_valid,
  input  logic [63:0] in_data,
  input  logic        in_first,
  input  logic        frame_valid,
  input  logic [10:0] frame_length,
  input  logic [5:0]  frame_status,
  input  logic [39:0] frame_stamp,
  output logic        frame_lost,

  output logic        frame_ready,
  output logic [7:0]  frame_words,
  input  logic        frame_start,
  input  logic        read_enable,
  output logic [63:0] read_data
);

  localparam int POINTER_BITS = DEPTH_LOG2 + 1;
  localparam int DEPTH        = 1 << DEPTH_LOG2;
  localparam int COUNT_DEPTH  = 1 << COUNT_LOG2;
  localparam int STORED_WORDS = 192;
  localparam int STORED_BYTES = 8 * STORED_WORDS;

  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_LOG2:0]     count_write;
  logic [COUNT_LOG2:0]     count_read;
  logic [COUNT_LOG2:0]     count_used;

  assign count_used = count_write - count_read;

  // Frame being received
  // write_pointer is the next address of the open frame. After a frame is kept it holds the
  // slot of its descriptor, and the next frame starts one behind it. A frame that is dropped
  // or never ends is given up by starting the next one at open_address again.
  logic                    open;
  logic                    keep;
  logic                    after_close;
  logic [7:0]              words;
  logic [7:0]              words_plus;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] write_pointer_plus;
  logic [POINTER_BITS-1:0] open_address;

  logic                    pending_valid;
  logic [63:0]             pending_word;
  logic [DEPTH_LOG2-1:0]   pending_address;
  logic [7:0]              pending_words;

  // Room for a word at each of the three addresses it can take, with one slot left behind it
  // for the descriptor. The three flags are registered, so the subtractors work a cycle ahead
  // for every address that the pointers can move to. They see the read pointer of that cycle,
  // so a slot that the reader frees counts a cycle late, which only drops a frame earlier.
  logic [POINTER_BITS-1:0] used_pointer;
  logic [POINTER_BITS-1:0] used_start;
  logic                    room_pointer;
  logic                    room_plus;
  logic                    room_start;

  assign used_pointer = write_pointer - read_pointer;
  assign used_start   = open_address - read_pointer;

  // Room at the address step words (0 to 3) past one with this fill. Only the top four fills of
  // either half of the pointer space depend on step, so this stays in LUTs rather than carry chains.
  function automatic logic room_after(input logic [POINTER_BITS-1:0] used, input logic [1:0] step);
    logic [2:0] last;
    last = {1'b0, used[1:0]} + {1'b0, step};
    if (!(&used[DEPTH_LOG2-1:2])) return !used[DEPTH_LOG2];
    else if (used[DEPTH_LOG2]) return last[2];
    else return last <= 3'd2;
  endfunction

  logic                    first;
  logic [POINTER_BITS-1:0] word_address;
  logic [POINTER_BITS-1:0] word_address_plus;
  logic [POINTER_BITS-1:0] word_address_plus_two;
  logic                    room;
  logic                    wanted;
  logic                    store;
  logic                    keep_now;
  logic [7:0]              words_now;
  logic                    pending_write;
  logic                    pending_load;
  logic                    closing;

  assign first = in_valid && in_first;

  // A descriptor waits while payload words are wanted, even those that find no room, which
  // keeps the room check off the wide write multiplexer. A new descriptor is taken when the
  // register is free or is written in this cycle for certain, and the count FIFO keeps one
  // entry spare for a descriptor still waiting.
  always_comb begin
    if (!first) begin
      word_address = write_pointer;
      room         = room_pointer;
    end else if (after_close) begin
      word_address = write_pointer_plus;
      room         = room_plus;
    end else begin
      word_address = open_address;
      room         = room_start;
    end
    word_address_plus     = word_address + 1'b1;
    word_address_plus_two = word_address + POINTER_BITS'(2);

    wanted = first || in_valid && keep && words < 8'(STORED_WORDS);
    store  = enable && wanted && room;

    // A wanted word that finds no room drops its frame, so the count can follow wanted
    keep_now = first ? store : keep && !(wanted && !store);
    if (first) words_now = 8'd1;
    else words_now = wanted ? words_plus : words;

    pending_write = pending_valid && !wanted;
    pending_load  = frame_valid && (!pending_valid || !in_valid);
    closing       = enable && pending_load && keep_now && count_used < (COUNT_LOG2+1)'(COUNT_DEPTH - 1);
  end

  always_ff @(posedge clk) begin
    if (rst || !enable) begin
      open               <= 1'b0;
      keep               <= 1'b0;
      after_close        <= 1'b0;
      words              <= '0;
      words_plus         <= 8'd1;
      write_pointer      <= '0;
      write_pointer_plus <= POINTER_BITS'(1);
      open_address       <= '0;
      pending_valid      <= 1'b0;
      frame_lost         <= 1'b0;
    end else begin
      if (first) begin
        open         <= 1'b1;
        after_close  <= 1'b0;
        open_address <= word_address;
      end
      keep       <= keep_now;
      words      <= words_now;
      words_plus <= words_now + 8'd1;
      if (store) begin
        write_pointer      <= word_address_plus;
        write_pointer_plus <= word_address_plus_two;
      end

      frame_lost <= frame_valid && (open || first) && !closing;

      if (frame_valid) begin
        open <= 1'b0;
        keep <= 1'b0;
      end

      if (closing) begin
        after_close   <= 1'b1;
        pending_valid <= 1'b1;
      end else if (pending_write) begin
        pending_valid <= 1'b0;
      end
    end

    if (rst || !enable) begin
      room_pointer <= 1'b1;
      room_plus    <= 1'b1;
      room_start   <= 1'b1;
    end else begin
      if (!store) begin
        room_pointer <= room_after(used_pointer, 2'd0);
        room_plus    <= room_after(used_pointer, 2'd1);
      end else if (!first) begin
        room_pointer <= room_after(used_pointer, 2'd1);
        room_plus    <= room_after(used_pointer, 2'd2);
      end else if (after_close) begin
        room_pointer <= room_after(used_pointer, 2'd2);
        room_plus    <= room_after(used_pointer, 2'd3);
      end else begin
        room_pointer <= room_after(used_start, 2'd1);
        room_plus    <= room_after(used_start, 2'd2);
      end
      room_start <= first && after_close ? room_after(used_pointer, 2'd1) : room_after(used_start, 2'd0);
    end

    if (pending_load) begin
      pending_word    <= {3'd0, direction, frame_length,
                          1'b0, frame_length > 11'(STORED_BYTES), frame_status, frame_stamp};
      pending_address <= store ? word_address_plus[DEPTH_LOG2-1:0] : write_pointer[DEPTH_LOG2-1:0];
      pending_words   <= words_now;
    end
  end

  // Frame store
  // The write goes through a register, so a descriptor lands a cycle after its frame is
  // offered. The reader takes the payload words first, and a frame has at least one, so the
  // descriptor is in place before it is read.
  logic                  memory_write;
  logic [DEPTH_LOG2-1:0] memory_address;
  logic [63:0]           memory_data;

  always_ff @(posedge clk) begin
    memory_write   <= store || pending_write;
    memory_address <= wanted ? word_address[DEPTH_LOG2-1:0] : pending_address;
    memory_data    <= wanted ? in_data : pending_word;
  end

  // A read that meets a write on one address is never used, so no collision logic is wanted
  (* no_rw_check *)
  logic [63:0] memory [DEPTH];

  always_ff @(posedge clk) begin
    if (memory_write) memory[memory_address] <= memory_data;
  end

  // The word at the read pointer is read every cycle, and the reader takes it only in the
  // cycle after it advances the pointer
  always_ff @(posedge clk) begin
    read_data <= memory[read_pointer[DEPTH_LOG2-1:0]];
  end

  // Payload words of the frames ready, in distributed RAM
  // frame_ready is registered and lags a pop by a cycle. The reader spends at least two
  // cycles on a frame, so it never looks at the stale value.
  logic [7:0] counts [COUNT_DEPTH];

  always_ff @(posedge clk) begin
    if (pending_write && enable) counts[count_write[COUNT_LOG2-1:0]] <= pending_words;
  end

  assign frame_words = counts[count_read[COUNT_LOG2-1:0]];

  always_ff @(posedge clk) begin
    if (rst || !enable) begin
      count_write  <= '0;
      count_read   <= '0;
      read_pointer <= '0;
      frame_ready  <= 1'b0;
    end else begin
      if (pending_write) count_write <= count_write + 1'b1;
      if (frame_start) count_read <= count_read + 1'b1;
      if (read_enable) read_pointer <= read_pointer + 1'b1;
      frame_ready <= count_write != count_read;
    end
  end

endmodule
