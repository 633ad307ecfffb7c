// Dual-clock FIFO in block RAM with Gray pointers and a first-word-fall-through read. The user
// keeps its own reset handshake and drives the clears and enables from it. The read side fetches
// through the array latch and an output register into a two-entry skid, and the block RAM enables
// look only at flops, so read_ready loads the skid and nothing else. With COMMIT set, words are
// published by a commit, and the published pointer crosses as a held value with a toggle handshake,
// so it may jump by a whole frame.
module dual_clock_fifo #(
  parameter int WIDTH = 72,
  parameter int DEPTH_LOG2 = 10,
  parameter int MARGIN = 1,
  parameter bit COMMIT = 1'b0
) (
  input  logic                  write_clk,
  input  logic                  write_clear,
  input  logic                  write_enable,
  input  logic                  write_valid,
  input  logic [WIDTH-1:0]      write_data,
  output logic                  write_ready,
  output logic [DEPTH_LOG2:0]   write_used,
  output logic                  write_space,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                  write_commit,
  input  logic                  write_discard,
  input  logic                  write_patch,
  input  logic [DEPTH_LOG2-1:0] write_patch_offset,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic                  read_clk,
  input  logic                  read_clear,
  input  logic                  read_enable,
  output logic                  read_valid,
  input  logic                  read_ready,
  output logic [WIDTH-1:0]      read_data
);

  localparam int DEPTH = 1 << DEPTH_LOG2;
  localparam int POINTER_BITS = DEPTH_LOG2 + 1;

  if (DEPTH_LOG2 < 2 || MARGIN < 1 || MARGIN > DEPTH) begin : gen_parameter_check
    $error("dual_clock_fifo: DEPTH_LOG2 below 2 or MARGIN outside 1 to DEPTH");
  end

  // Write side
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] write_pointer_next;
  logic [POINTER_BITS-1:0] write_pointer_plus_one;
  logic [POINTER_BITS-1:0] committed_pointer;
  logic [POINTER_BITS-1:0] read_pointer_gray;
  logic [POINTER_BITS-1:0] read_pointer_gray_synced;
  logic [POINTER_BITS-1:0] read_pointer_synced;
  logic [POINTER_BITS-1:0] read_pointer_seen;
  logic [POINTER_BITS-1:0] used_next;
  logic                    full;
  logic                    patching;
  logic                    discarding;
  logic                    write_accept;
  logic                    memory_write;
  logic [DEPTH_LOG2-1:0]   memory_write_address;

  synchronizer #(.WIDTH(POINTER_BITS)) read_pointer_sync (
    .clk     (write_clk),
    .rst     (write_clear),
    .data_in (read_pointer_gray),
    .data_out(read_pointer_gray_synced)
  );

  gray_decoder #(.WIDTH(POINTER_BITS)) read_pointer_decoder (
    .gray  (read_pointer_gray_synced),
    .binary(read_pointer_synced)
  );

  // Full against the registered read pointer, which is a cycle older and only delays a word. The
  // flag is a flop: read_pointer_seen takes the decoded synchronizer output at each edge, so the
  // flag compares the write pointer of the next cycle with that synchronizer output in Gray code,
  // where a pointer DEPTH words ahead differs in the two top bits only. It is worked out for each
  // outcome of the cycle, from flops and without the decoder, and write_accept picks one. It equals
  // the compare of the two binary pointers in every cycle.
  logic [POINTER_BITS-1:0] full_gray;
  logic                    full_held;
  logic                    full_accepted;
  logic                    full_committed;

  function automatic logic [POINTER_BITS-1:0] to_gray(input logic [POINTER_BITS-1:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  assign full_gray      = read_pointer_gray_synced ^ {2'b11, {(POINTER_BITS - 2){1'b0}}};
  assign full_held      = to_gray(write_pointer) == full_gray;
  assign full_accepted  = to_gray(write_pointer_plus_one) == full_gray;
  assign full_committed = to_gray(committed_pointer) == full_gray;

  assign patching     = COMMIT && write_patch;
  assign discarding   = COMMIT && write_discard;
  assign write_ready  = write_enable && !full && !patching;
  assign write_accept = write_valid && write_ready && !discarding;

  // The write pointer plus one is kept in a flop beside the pointer, so write_accept only picks
  // between two flops and no adder follows the full compare and the user's accept
  always_comb begin
    write_pointer_next = write_accept ? write_pointer_plus_one : write_pointer;
    if (discarding) write_pointer_next = committed_pointer;
  end

  // The fill level and the space flag are worked out for each outcome of the cycle in parallel with
  // the full flag, and write_accept only picks one, so it ends one LUT before the flops instead of
  // feeding an adder and a compare
  logic [POINTER_BITS-1:0] used_held;
  logic [POINTER_BITS-1:0] used_accepted;
  logic [POINTER_BITS-1:0] used_committed;
  logic                    space_next;

  assign used_held      = write_pointer - read_pointer_seen;
  assign used_accepted  = write_pointer_plus_one - read_pointer_seen;
  assign used_committed = committed_pointer - read_pointer_seen;

  always_comb begin
    if (discarding) begin
      used_next  = used_committed;
      space_next = used_committed <= POINTER_BITS'(DEPTH - MARGIN);
    end else if (write_accept) begin
      used_next  = used_accepted;
      space_next = used_accepted <= POINTER_BITS'(DEPTH - MARGIN);
    end else begin
      used_next  = used_held;
      space_next = used_held <= POINTER_BITS'(DEPTH - MARGIN);
    end
  end

  always_ff @(posedge write_clk) begin
    if (write_clear) begin
      full              <= 1'b0;
      write_pointer     <= '0;
      write_pointer_plus_one <= POINTER_BITS'(1);
      read_pointer_seen <= '0;
      write_used        <= '0;
      write_space       <= 1'b0;
    end else begin
      full              <= discarding ? full_committed : write_accept ? full_accepted : full_held;
      write_pointer     <= write_pointer_next;
      if (discarding) write_pointer_plus_one <= committed_pointer + 1'b1;
      else if (write_accept) write_pointer_plus_one <= write_pointer_plus_one + 1'b1;
      read_pointer_seen <= read_pointer_synced;
      write_used        <= used_next;
      write_space       <= write_enable && space_next;
    end
  end

  assign memory_write = write_accept || (patching && write_enable);
  assign memory_write_address = patching ? committed_pointer[DEPTH_LOG2-1:0] + write_patch_offset
                                         : write_pointer[DEPTH_LOG2-1:0];

  // Write pointer to the read side
  logic [POINTER_BITS-1:0] write_pointer_seen;

  if (COMMIT) begin : gen_commit
    logic [POINTER_BITS-1:0] published_pointer;
    logic                    publish_toggle;
    logic                    publish_toggle_synced;
    logic                    acknowledge_toggle;
    logic                    acknowledge_synced;
    logic                    in_flight;

    assign in_flight = publish_toggle != acknowledge_synced;

    always_ff @(posedge write_clk) begin
      if (write_clear) begin
        committed_pointer <= '0;
        published_pointer <= '0;
        publish_toggle    <= 1'b0;
      end else begin
        if (write_commit) committed_pointer <= write_accept ? write_pointer_plus_one : write_pointer;
        if (!in_flight && published_pointer != committed_pointer) begin
          published_pointer <= committed_pointer;
          publish_toggle    <= !publish_toggle;
        end
      end
    end

    synchronizer publish_sync (
      .clk     (read_clk),
      .rst     (read_clear),
      .data_in (publish_toggle),
      .data_out(publish_toggle_synced)
    );

    synchronizer acknowledge_sync (
      .clk     (write_clk),
      .rst     (write_clear),
      .data_in (acknowledge_toggle),
      .data_out(acknowledge_synced)
    );

    // The published pointer has been held since its toggle, so it is stable when the toggle is seen.
    // With read_enable low we take no new pointer but still fetch the words already seen, which lets
    // a user finish the frame in hand while its clear waits.
    always_ff @(posedge read_clk) begin
      if (read_clear) begin
        acknowledge_toggle <= 1'b0;
        write_pointer_seen <= '0;
      end else if (read_enable && publish_toggle_synced != acknowledge_toggle) begin
        acknowledge_toggle <= publish_toggle_synced;
        write_pointer_seen <= published_pointer;
      end
    end
  end else begin : gen_stream
    logic [POINTER_BITS-1:0] write_pointer_gray;
    logic [POINTER_BITS-1:0] write_pointer_next_gray;

    assign committed_pointer = write_pointer;

    gray_encoder #(.WIDTH(POINTER_BITS)) write_encoder (
      .binary(write_pointer_plus_one),
      .gray  (write_pointer_next_gray)
    );

    always_ff @(posedge write_clk) begin
      if (write_clear) write_pointer_gray <= '0;
      else if (write_accept) write_pointer_gray <= write_pointer_next_gray;
    end

    synchronizer #(.WIDTH(POINTER_BITS)) write_pointer_sync (
      .clk     (read_clk),
      .rst     (read_clear),
      .data_in (write_pointer_gray),
      .data_out(write_pointer_seen)
    );
  end

  // Read side
  // The block RAM returns a word two cycles after its address, through the array latch and the
  // output register. Each stage has a valid flag and moves only when the stage after it is empty or
  // moving. The output register moves into the skid whenever the skid's spare entry is free, which
  // is known from flops.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [POINTER_BITS-1:0] read_pointer;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [POINTER_BITS-1:0] read_pointer_next;
  logic [POINTER_BITS-1:0] read_pointer_next_gray;
  logic [POINTER_BITS-1:0] read_pointer_after_gray;
  logic                    available;
  logic                    fetched;
  logic                    holding;
  logic                    fetch;
  logic                    advance;
  logic                    push;
  logic                    pop;
  logic                    head_valid;
  logic                    spare_valid;
  logic [WIDTH-1:0]        spare_data;
  logic [WIDTH-1:0]        memory_data;

  gray_encoder #(.WIDTH(POINTER_BITS)) read_encoder (
    .binary(read_pointer_next + 1'b1),
    .gray  (read_pointer_after_gray)
  );

  // The stream compares in Gray code and the commit mode in binary, against the pointer of the
  // next cycle when it fetches. Both compares run from flops, and fetch only picks one.
  logic more_after_fetch;
  logic more_held;

  if (COMMIT) begin : gen_compare_binary
    assign more_after_fetch = write_pointer_seen != read_pointer_next;
    assign more_held        = write_pointer_seen != read_pointer;
  end else begin : gen_compare_gray
    assign more_after_fetch = write_pointer_seen != read_pointer_next_gray;
    assign more_held        = write_pointer_seen != read_pointer_gray;
  end

  assign advance = !holding || !spare_valid;
  assign fetch   = available && (!fetched || advance);
  assign push    = holding && !spare_valid;
  assign pop     = head_valid && read_ready;

  always_ff @(posedge read_clk) begin
    if (read_clear) begin
      read_pointer           <= '0;
      read_pointer_gray      <= '0;
      read_pointer_next      <= POINTER_BITS'(1);
      read_pointer_next_gray <= POINTER_BITS'(1);
      available              <= 1'b0;
      fetched                <= 1'b0;
      holding                <= 1'b0;
      head_valid             <= 1'b0;
      spare_valid            <= 1'b0;
    end else begin
      if (fetch) begin
        read_pointer           <= read_pointer_next;
        read_pointer_gray      <= read_pointer_next_gray;
        read_pointer_next      <= read_pointer_next + 1'b1;
        read_pointer_next_gray <= read_pointer_after_gray;
      end
      available <= (COMMIT || read_enable) && (fetch ? more_after_fetch : more_held);
      if (fetch) fetched <= 1'b1;
      else if (advance) fetched <= 1'b0;
      if (advance) holding <= fetched;

      head_valid  <= spare_valid || push || head_valid && !pop;
      spare_valid <= head_valid && !pop && (spare_valid || push);
    end
  end

  // The head loads whenever it is empty or taken, from the spare if that is full and else from the
  // output register. The spare loads whenever it is free.
  always_ff @(posedge read_clk) begin
    if (read_ready || !head_valid) read_data <= spare_valid ? spare_data : memory_data;
    if (!spare_valid) spare_data <= memory_data;
  end

  assign read_valid = head_valid && !read_clear;

  // Storage
  // For 1,024 words in slices of 18 bits we instantiate DP16KD with its output register, because
  // yosys maps none. Other shapes infer the RAM and put the second register in the fabric. The
  // reader fetches only below the write pointer it has seen, so no collision logic is needed.
  if (DEPTH_LOG2 == 10 && WIDTH % 18 == 0) begin : gen_dp16kd
    logic [13:0] write_address;
    logic [13:0] read_address;

    assign write_address = {memory_write_address, 4'b0011};
    assign read_address  = {read_pointer[DEPTH_LOG2-1:0], 4'b0000};

    for (genvar b = 0; b < WIDTH / 18; b++) begin : gen_block
      logic [17:0] data_in;
      logic [17:0] data_out;
      /* verilator lint_off UNUSEDSIGNAL */
      logic [17:0] port_a_data;
      /* verilator lint_on UNUSEDSIGNAL */

      assign data_in = write_data[18*b +: 18];
      assign memory_data[18*b +: 18] = data_out;

      DP16KD #(
        .DATA_WIDTH_A(18), .DATA_WIDTH_B(18),
        .REGMODE_A("NOREG"), .REGMODE_B("OUTREG"),
        .RESETMODE("SYNC"), .ASYNC_RESET_RELEASE("SYNC"),
        .CSDECODE_A("0b000"), .CSDECODE_B("0b000"),
        .WRITEMODE_A("NORMAL"), .WRITEMODE_B("NORMAL"),
        .GSR("AUTO")
      ) memory (
        .CLKA(write_clk), .CEA(1'b1), .OCEA(1'b1), .WEA(memory_write), .RSTA(1'b0),
        .CSA2(1'b0), .CSA1(1'b0), .CSA0(1'b0),
        .ADA13(write_address[13]), .ADA12(write_address[12]), .ADA11(write_address[11]),
        .ADA10(write_address[10]), .ADA9(write_address[9]), .ADA8(write_address[8]),
        .ADA7(write_address[7]), .ADA6(write_address[6]), .ADA5(write_address[5]),
        .ADA4(write_address[4]), .ADA3(write_address[3]), .ADA2(write_address[2]),
        .ADA1(write_address[1]), .ADA0(write_address[0]),
        .DIA17(data_in[17]), .DIA16(data_in[16]), .DIA15(data_in[15]), .DIA14(data_in[14]),
        .DIA13(data_in[13]), .DIA12(data_in[12]), .DIA11(data_in[11]), .DIA10(data_in[10]),
        .DIA9(data_in[9]), .DIA8(data_in[8]), .DIA7(data_in[7]), .DIA6(data_in[6]),
        .DIA5(data_in[5]), .DIA4(data_in[4]), .DIA3(data_in[3]), .DIA2(data_in[2]),
        .DIA1(data_in[1]), .DIA0(data_in[0]),
        .DOA17(port_a_data[17]), .DOA16(port_a_data[16]), .DOA15(port_a_data[15]),
        .DOA14(port_a_data[14]), .DOA13(port_a_data[13]), .DOA12(port_a_data[12]),
        .DOA11(port_a_data[11]), .DOA10(port_a_data[10]), .DOA9(port_a_data[9]),
        .DOA8(port_a_data[8]), .DOA7(port_a_data[7]), .DOA6(port_a_data[6]),
        .DOA5(port_a_data[5]), .DOA4(port_a_data[4]), .DOA3(port_a_data[3]),
        .DOA2(port_a_data[2]), .DOA1(port_a_data[1]), .DOA0(port_a_data[0]),

        .CLKB(read_clk), .CEB(fetch), .OCEB(advance), .WEB(1'b0), .RSTB(1'b0),
        .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0),
        .ADB13(read_address[13]), .ADB12(read_address[12]), .ADB11(read_address[11]),
        .ADB10(read_address[10]), .ADB9(read_address[9]), .ADB8(read_address[8]),
        .ADB7(read_address[7]), .ADB6(read_address[6]), .ADB5(read_address[5]),
        .ADB4(read_address[4]), .ADB3(read_address[3]), .ADB2(read_address[2]),
        .ADB1(read_address[1]), .ADB0(read_address[0]),
        .DIB17(1'b0), .DIB16(1'b0), .DIB15(1'b0), .DIB14(1'b0), .DIB13(1'b0), .DIB12(1'b0),
        .DIB11(1'b0), .DIB10(1'b0), .DIB9(1'b0), .DIB8(1'b0), .DIB7(1'b0), .DIB6(1'b0),
        .DIB5(1'b0), .DIB4(1'b0), .DIB3(1'b0), .DIB2(1'b0), .DIB1(1'b0), .DIB0(1'b0),
        .DOB17(data_out[17]), .DOB16(data_out[16]), .DOB15(data_out[15]), .DOB14(data_out[14]),
        .DOB13(data_out[13]), .DOB12(data_out[12]), .DOB11(data_out[11]), .DOB10(data_out[10]),
        .DOB9(data_out[9]), .DOB8(data_out[8]), .DOB7(data_out[7]), .DOB6(data_out[6]),
        .DOB5(data_out[5]), .DOB4(data_out[4]), .DOB3(data_out[3]), .DOB2(data_out[2]),
        .DOB1(data_out[1]), .DOB0(data_out[0])
      );
    end
  end else begin : gen_inferred
    logic [WIDTH-1:0] memory [DEPTH];
    logic [WIDTH-1:0] memory_latch;

    always_ff @(posedge write_clk) begin
      if (memory_write) memory[memory_write_address] <= write_data;
    end

    always_ff @(posedge read_clk) begin
      if (fetch) memory_latch <= memory[read_pointer[DEPTH_LOG2-1:0]];
      if (advance) memory_data <= memory_latch;
    end
  end

endmodule
