// Page table of the capture ring in block RAM: per page of 1,024 words, a valid bit and the offset of
// the last descriptor written there. A block RAM has no reset, so after each reset we sweep all 2,048
// entries to zero (2,048 cycles), and the table reads as zero and takes no update until that is done.
// The entry of read_page is on read_entry two cycles later.
module sram_page_table (
  input  logic        clk,
  input  logic        rst,
  output logic        ready,

  input  logic        update,
  input  logic [10:0] update_page,
  input  logic        update_valid,
  input  logic [9:0]  update_offset,

  input  logic [10:0] read_page,
  output logic [15:0] read_entry
);

  // Two block RAMs of 2,048 x 9, the second holding only the two top bits of an entry, so the read
  // needs no output multiplexer. We instantiate DP16KD because yosys infers no output register, and
  // without it the 4.3 ns clock-to-out of the array alone uses most of a 200 MHz cycle. A read and a
  // write of one entry in the same cycle give an undefined read, so we take the written entry
  // instead, two cycles later.
  logic [11:0] sweep_page;
  logic        write;
  logic [10:0] write_page;
  logic [10:0] write_entry;

  assign ready = sweep_page[11];

  always_ff @(posedge clk) begin
    if (rst) sweep_page <= '0;
    else if (!ready) sweep_page <= sweep_page + 1'b1;
  end

  always_comb begin
    write = !rst && (!ready || update);
    write_page = ready ? update_page : sweep_page[10:0];
    write_entry = ready ? {update_valid, update_offset} : '0;
  end

  // Write on port A, read on port B every cycle, since the register bus holds the address. The
  // entry of read_page leaves the output register two cycles later.
  logic [8:0]  memory_in [2];
  logic [8:0]  memory_out [2];
  /* verilator lint_off UNUSEDSIGNAL */
  logic [17:0] port_a_out [2];
  logic [8:0]  port_b_spare [2];
  /* verilator lint_on UNUSEDSIGNAL */
  logic [13:0] write_address;
  logic [13:0] read_address;

  assign memory_in[0] = write_entry[8:0];
  assign memory_in[1] = {7'd0, write_entry[10:9]};
  assign write_address = {write_page, 3'b000};
  assign read_address = {read_page, 3'b000};

  for (genvar m = 0; m < 2; m++) begin : gen_memory
    DP16KD #(
      .DATA_WIDTH_A(9), .DATA_WIDTH_B(9),
      .REGMODE_A("NOREG"), .REGMODE_B("OUTREG"),
      .RESETMODE("SYNC"), .ASYNC_RESET_RELEASE("SYNC"),
      .CSDECODE_A("0b000"), .CSDECODE_B("0b000"),
      .WRITEMODE_A("NORMAL"), .WRITEMODE_B("NORMAL"),
      .GSR("AUTO")
    ) memory (
      .CLKA(clk), .CEA(1'b1), .OCEA(1'b1), .WEA(write), .RSTA(1'b0),
      .CSA2(1'b0), .CSA1(1'b0), .CSA0(1'b0),
      .ADA13(write_address[13]), .ADA12(write_address[12]), .ADA11(write_address[11]),
      .ADA10(write_address[10]), .ADA9(write_address[9]), .ADA8(write_address[8]),
      .ADA7(write_address[7]), .ADA6(write_address[6]), .ADA5(write_address[5]),
      .ADA4(write_address[4]), .ADA3(write_address[3]), .ADA2(write_address[2]),
      .ADA1(write_address[1]), .ADA0(write_address[0]),
      .DIA17(1'b0), .DIA16(1'b0), .DIA15(1'b0), .DIA14(1'b0), .DIA13(1'b0), .DIA12(1'b0),
      .DIA11(1'b0), .DIA10(1'b0), .DIA9(1'b0),
      .DIA8(memory_in[m][8]), .DIA7(memory_in[m][7]), .DIA6(memory_in[m][6]),
      .DIA5(memory_in[m][5]), .DIA4(memory_in[m][4]), .DIA3(memory_in[m][3]),
      .DIA2(memory_in[m][2]), .DIA1(memory_in[m][1]), .DIA0(memory_in[m][0]),
      .DOA17(port_a_out[m][17]), .DOA16(port_a_out[m][16]), .DOA15(port_a_out[m][15]),
      .DOA14(port_a_out[m][14]), .DOA13(port_a_out[m][13]), .DOA12(port_a_out[m][12]),
      .DOA11(port_a_out[m][11]), .DOA10(port_a_out[m][10]), .DOA9(port_a_out[m][9]),
      .DOA8(port_a_out[m][8]), .DOA7(port_a_out[m][7]), .DOA6(port_a_out[m][6]),
      .DOA5(port_a_out[m][5]), .DOA4(port_a_out[m][4]), .DOA3(port_a_out[m][3]),
      .DOA2(port_a_out[m][2]), .DOA1(port_a_out[m][1]), .DOA0(port_a_out[m][0]),

      .CLKB(clk), .CEB(1'b1), .OCEB(1'b1), .WEB(1'b0), .RSTB(1'b0),
      .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0),
      .ADB13(read_address[13]), .ADB12(read_address[12]), .ADB11(read_address[11]),
      .ADB10(read_address[10]), .ADB9(read_address[9]), .ADB8(read_address[8]),
      .ADB7(read_address[7]), .ADB6(read_address[6]), .ADB5(read_address[5]),
      .ADB4(read_address[4]), .ADB3(read_address[3]), .ADB2(read_address[2]),
      .ADB1(read_address[1]), .ADB0(read_address[0]),
      .DIB17(1'b0), .DIB16(1'b0), .DIB15(1'b0), .DIB14(1'b0), .DIB13(1'b0), .DIB12(1'b0),
      .DIB11(1'b0), .DIB10(1'b0), .DIB9(1'b0), .DIB8(1'b0), .DIB7(1'b0), .DIB6(1'b0),
      .DIB5(1'b0), .DIB4(1'b0), .DIB3(1'b0), .DIB2(1'b0), .DIB1(1'b0), .DIB0(1'b0),
      .DOB17(port_b_spare[m][8]), .DOB16(port_b_spare[m][7]), .DOB15(port_b_spare[m][6]),
      .DOB14(port_b_spare[m][5]), .DOB13(port_b_spare[m][4]), .DOB12(port_b_spare[m][3]),
      .DOB11(port_b_spare[m][2]), .DOB10(port_b_spare[m][1]), .DOB9(port_b_spare[m][0]),
      .DOB8(memory_out[m][8]), .DOB7(memory_out[m][7]), .DOB6(memory_out[m][6]),
      .DOB5(memory_out[m][5]), .DOB4(memory_out[m][4]), .DOB3(memory_out[m][3]),
      .DOB2(memory_out[m][2]), .DOB1(memory_out[m][1]), .DOB0(memory_out[m][0])
    );
  end

  // An entry reads as zero until the sweep has finished
  logic [10:0] stored;
  logic [1:0]  stored_ready;
  logic [1:0]  collided;
  logic [10:0] collided_entry [2];

  assign stored = {memory_out[1][1:0], memory_out[0]};

  always_ff @(posedge clk) begin
    collided <= {collided[0], write && write_page == read_page};
    collided_entry[0] <= write_entry;
    collided_entry[1] <= collided_entry[0];
  end

  always_ff @(posedge clk) begin
    if (rst) stored_ready <= '0;
    else stored_ready <= {stored_ready[0], ready};
  end

  always_comb begin
    if (!stored_ready[1]) read_entry = '0;
    else if (collided[1]) read_entry = {collided_entry[1][10], 5'd0, collided_entry[1][9:0]};
    else read_entry = {stored[10], 5'd0, stored[9:0]};
  end

endmodule

// The block RAM as synthesis sees it. Simulation takes the behavioural model in sim/ecp5 instead.
`ifdef SYNTHESIS
(* blackbox *)
module DP16KD #(
  parameter DATA_WIDTH_A = 18,
  parameter DATA_WIDTH_B = 18,
  parameter REGMODE_A = "NOREG",
  parameter REGMODE_B = "NOREG",
  parameter RESETMODE = "SYNC",
  parameter ASYNC_RESET_RELEASE = "SYNC",
  parameter CSDECODE_A = "0b000",
  parameter CSDECODE_B = "0b000",
  parameter WRITEMODE_A = "NORMAL",
  parameter WRITEMODE_B = "NORMAL",
  parameter GSR = "ENABLED"
) (
  input  wire DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
  input  wire DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
  input  wire ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7,
  input  wire ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
  input  wire CEA, OCEA, CLKA, WEA, RSTA,
  input  wire CSA2, CSA1, CSA0,
  output wire DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
  output wire DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
  input  wire DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
  input  wire DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
  input  wire ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7,
  input  wire ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
  input  wire CEB, OCEB, CLKB, WEB, RSTB,
  input  wire CSB2, CSB1, CSB0,
  output wire DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
  output wire DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);
endmodule
`endif
