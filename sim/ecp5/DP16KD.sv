`timescale 1ns / 1ps
// Simulation model of the ECP5 DP16KD block RAM, for netlist simulation
// Lint waivers: the array is written from both port clocks, output latches
// start at zero, string parameters are compared with literals of other
// lengths, and some pins and parameters are accepted but not modelled.
/* verilator lint_off MULTIDRIVEN */
/* verilator lint_off PROCASSINIT */
/* verilator lint_off WIDTHEXPAND */
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */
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
  parameter CLKAMUX = "CLKA",
  parameter CLKBMUX = "CLKB",
  parameter GSR = "ENABLED",
  parameter INIT_DATA = "STATIC",
  parameter [319:0] INITVAL_00 = 320'h0, parameter [319:0] INITVAL_01 = 320'h0,
  parameter [319:0] INITVAL_02 = 320'h0, parameter [319:0] INITVAL_03 = 320'h0,
  parameter [319:0] INITVAL_04 = 320'h0, parameter [319:0] INITVAL_05 = 320'h0,
  parameter [319:0] INITVAL_06 = 320'h0, parameter [319:0] INITVAL_07 = 320'h0,
  parameter [319:0] INITVAL_08 = 320'h0, parameter [319:0] INITVAL_09 = 320'h0,
  parameter [319:0] INITVAL_0A = 320'h0, parameter [319:0] INITVAL_0B = 320'h0,
  parameter [319:0] INITVAL_0C = 320'h0, parameter [319:0] INITVAL_0D = 320'h0,
  parameter [319:0] INITVAL_0E = 320'h0, parameter [319:0] INITVAL_0F = 320'h0,
  parameter [319:0] INITVAL_10 = 320'h0, parameter [319:0] INITVAL_11 = 320'h0,
  parameter [319:0] INITVAL_12 = 320'h0, parameter [319:0] INITVAL_13 = 320'h0,
  parameter [319:0] INITVAL_14 = 320'h0, parameter [319:0] INITVAL_15 = 320'h0,
  parameter [319:0] INITVAL_16 = 320'h0, parameter [319:0] INITVAL_17 = 320'h0,
  parameter [319:0] INITVAL_18 = 320'h0, parameter [319:0] INITVAL_19 = 320'h0,
  parameter [319:0] INITVAL_1A = 320'h0, parameter [319:0] INITVAL_1B = 320'h0,
  parameter [319:0] INITVAL_1C = 320'h0, parameter [319:0] INITVAL_1D = 320'h0,
  parameter [319:0] INITVAL_1E = 320'h0, parameter [319:0] INITVAL_1F = 320'h0,
  parameter [319:0] INITVAL_20 = 320'h0, parameter [319:0] INITVAL_21 = 320'h0,
  parameter [319:0] INITVAL_22 = 320'h0, parameter [319:0] INITVAL_23 = 320'h0,
  parameter [319:0] INITVAL_24 = 320'h0, parameter [319:0] INITVAL_25 = 320'h0,
  parameter [319:0] INITVAL_26 = 320'h0, parameter [319:0] INITVAL_27 = 320'h0,
  parameter [319:0] INITVAL_28 = 320'h0, parameter [319:0] INITVAL_29 = 320'h0,
  parameter [319:0] INITVAL_2A = 320'h0, parameter [319:0] INITVAL_2B = 320'h0,
  parameter [319:0] INITVAL_2C = 320'h0, parameter [319:0] INITVAL_2D = 320'h0,
  parameter [319:0] INITVAL_2E = 320'h0, parameter [319:0] INITVAL_2F = 320'h0,
  parameter [319:0] INITVAL_30 = 320'h0, parameter [319:0] INITVAL_31 = 320'h0,
  parameter [319:0] INITVAL_32 = 320'h0, parameter [319:0] INITVAL_33 = 320'h0,
  parameter [319:0] INITVAL_34 = 320'h0, parameter [319:0] INITVAL_35 = 320'h0,
  parameter [319:0] INITVAL_36 = 320'h0, parameter [319:0] INITVAL_37 = 320'h0,
  parameter [319:0] INITVAL_38 = 320'h0, parameter [319:0] INITVAL_39 = 320'h0,
  parameter [319:0] INITVAL_3A = 320'h0, parameter [319:0] INITVAL_3B = 320'h0,
  parameter [319:0] INITVAL_3C = 320'h0, parameter [319:0] INITVAL_3D = 320'h0,
  parameter [319:0] INITVAL_3E = 320'h0, parameter [319:0] INITVAL_3F = 320'h0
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

  // Buses
  wire [17:0] data_in_a = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
                           DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  wire [17:0] data_in_b = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
                           DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
  wire [13:0] address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
  wire [13:0] address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};

  // Only the last character of each CSDECODE digit is compared, because the
  // ASCII codes of "0" and "1" differ in bit 0 alone
  wire select_a = {CSA2, CSA1, CSA0} == {CSDECODE_A[16], CSDECODE_A[8], CSDECODE_A[0]};
  wire select_b = {CSB2, CSB1, CSB0} == {CSDECODE_B[16], CSDECODE_B[8], CSDECODE_B[0]};
  wire clock_a = CLKAMUX == "INV" ? !CLKA : CLKA;
  wire clock_b = CLKBMUX == "INV" ? !CLKB : CLKB;

  // Contents as 1,024 words of 18 bits, each INITVAL holding 16 words in 20-bit slots
  localparam [64*320-1:0] INITIAL_CONTENTS = {
    INITVAL_3F, INITVAL_3E, INITVAL_3D, INITVAL_3C, INITVAL_3B, INITVAL_3A, INITVAL_39, INITVAL_38,
    INITVAL_37, INITVAL_36, INITVAL_35, INITVAL_34, INITVAL_33, INITVAL_32, INITVAL_31, INITVAL_30,
    INITVAL_2F, INITVAL_2E, INITVAL_2D, INITVAL_2C, INITVAL_2B, INITVAL_2A, INITVAL_29, INITVAL_28,
    INITVAL_27, INITVAL_26, INITVAL_25, INITVAL_24, INITVAL_23, INITVAL_22, INITVAL_21, INITVAL_20,
    INITVAL_1F, INITVAL_1E, INITVAL_1D, INITVAL_1C, INITVAL_1B, INITVAL_1A, INITVAL_19, INITVAL_18,
    INITVAL_17, INITVAL_16, INITVAL_15, INITVAL_14, INITVAL_13, INITVAL_12, INITVAL_11, INITVAL_10,
    INITVAL_0F, INITVAL_0E, INITVAL_0D, INITVAL_0C, INITVAL_0B, INITVAL_0A, INITVAL_09, INITVAL_08,
    INITVAL_07, INITVAL_06, INITVAL_05, INITVAL_04, INITVAL_03, INITVAL_02, INITVAL_01, INITVAL_00
  };

  reg [17:0] memory [0:1023];
  integer w;

  initial begin
    for (w = 0; w < 1024; w = w + 1) memory[w] = INITIAL_CONTENTS[20 * w +: 18];
  end

  // Widths 1, 2 and 4 use the 16 data bits of each word and skip the parity
  // bits 8 and 17. We model them only with the same width on both ports and
  // no initial contents, because that is all the yosys mapping gives us and
  // we have no device data for the mixed layouts. A 36-bit port exists only
  // as the write side on A and the read side on B.
  localparam NARROW_A = DATA_WIDTH_A == 1 || DATA_WIDTH_A == 2 || DATA_WIDTH_A == 4;
  localparam NARROW_B = DATA_WIDTH_B == 1 || DATA_WIDTH_B == 2 || DATA_WIDTH_B == 4;

  initial begin
    if (!(NARROW_A || DATA_WIDTH_A == 9 || DATA_WIDTH_A == 18 || DATA_WIDTH_A == 36)
        || !(NARROW_B || DATA_WIDTH_B == 9 || DATA_WIDTH_B == 18 || DATA_WIDTH_B == 36)
        || (DATA_WIDTH_A == 36) != (DATA_WIDTH_B == 36)
        || ((NARROW_A || NARROW_B) && DATA_WIDTH_A != DATA_WIDTH_B))
      $fatal(1, "DP16KD %m: widths %0d and %0d are not modelled", DATA_WIDTH_A, DATA_WIDTH_B);
    if ((NARROW_A || NARROW_B) && |INITIAL_CONTENTS)
      $fatal(1, "DP16KD %m: initial contents at width %0d are not modelled", DATA_WIDTH_A);
    if (!(REGMODE_A == "NOREG" || REGMODE_A == "OUTREG") || !(REGMODE_B == "NOREG" || REGMODE_B == "OUTREG"))
      $fatal(1, "DP16KD %m: register mode not modelled");
    if (!(RESETMODE == "SYNC" || RESETMODE == "ASYNC"))
      $fatal(1, "DP16KD %m: reset mode not modelled");
  end

  localparam WIDE = DATA_WIDTH_A == 36;
  localparam SYNC_RESET = RESETMODE == "SYNC";

  // Position in the 18-bit word of bit b of a narrow word. The address bits
  // below the width are ignored, as on the device.
  function integer narrow_bit(input integer width, input [13:0] address, input integer b);
    integer first;
    begin
      first = address[3:0] & (16 - width);
      narrow_bit = first + b + (first >= 8 ? 1 : 0);
    end
  endfunction

  // Port A writes, and reads unless the block is 36 bits wide
  reg [17:0] latch_a = 18'd0;
  reg [17:0] latch_b = 18'd0;
  reg [17:0] register_a = 18'd0;
  reg [17:0] register_b = 18'd0;

  wire write_a = CEA && WEA && select_a && !(SYNC_RESET && RSTA);
  wire write_b = CEB && WEB && select_b && !WIDE && !(SYNC_RESET && RSTB);
  wire reset_a = WIDE ? RSTB : RSTA;
  wire reset_b = RSTB;

  always @(posedge clock_a) begin
    if (WIDE) begin
      if (write_a) begin
        if (ADA0) memory[{address_a[13:5], 1'b0}][8:0]  <= data_in_a[8:0];
        if (ADA1) memory[{address_a[13:5], 1'b0}][17:9] <= data_in_a[17:9];
        if (ADA2) memory[{address_a[13:5], 1'b1}][8:0]  <= data_in_b[8:0];
        if (ADA3) memory[{address_a[13:5], 1'b1}][17:9] <= data_in_b[17:9];
      end
    end else if (DATA_WIDTH_A == 18) begin
      if (write_a && ADA0) memory[address_a[13:4]][8:0]  <= data_in_a[8:0];
      if (write_a && ADA1) memory[address_a[13:4]][17:9] <= data_in_a[17:9];
    end else if (NARROW_A) begin
      if (write_a)
        for (int b = 0; b < DATA_WIDTH_A; b++)
          memory[address_a[13:4]][narrow_bit(DATA_WIDTH_A, address_a, b)] <= data_in_a[b];
    end else if (write_a) begin
      if (ADA3) memory[address_a[13:4]][17:9] <= data_in_a[8:0];
      else memory[address_a[13:4]][8:0] <= data_in_a[8:0];
    end
  end

  always @(posedge clock_b) begin
    if (!WIDE && DATA_WIDTH_B == 18) begin
      if (write_b && ADB0) memory[address_b[13:4]][8:0]  <= data_in_b[8:0];
      if (write_b && ADB1) memory[address_b[13:4]][17:9] <= data_in_b[17:9];
    end else if (NARROW_B) begin
      if (write_b)
        for (int b = 0; b < DATA_WIDTH_B; b++)
          memory[address_b[13:4]][narrow_bit(DATA_WIDTH_B, address_b, b)] <= data_in_b[b];
    end else if (!WIDE && write_b) begin
      if (ADB3) memory[address_b[13:4]][17:9] <= data_in_b[8:0];
      else memory[address_b[13:4]][8:0] <= data_in_b[8:0];
    end
  end

  // Read data of one port in its own width, as the word would look after a write
  function [17:0] read_word(input integer width, input [13:0] address, input [17:0] written, input write_now,
                            input byte_low, input byte_high);
    reg [17:0] word;
    integer i;
    begin
      word = memory[address[13:4]];
      if (width == 18) begin
        if (write_now && byte_low) word[8:0] = written[8:0];
        if (write_now && byte_high) word[17:9] = written[17:9];
        read_word = word;
      end else if (width < 9) begin
        read_word = 18'd0;
        for (i = 0; i < width; i = i + 1)
          read_word[i] = write_now ? written[i] : word[narrow_bit(width, address, i)];
      end else begin
        if (write_now) word = address[3] ? {written[8:0], word[8:0]} : {word[17:9], written[8:0]};
        read_word = {9'd0, address[3] ? word[17:9] : word[8:0]};
      end
    end
  endfunction

  // Output latches. NORMAL keeps the output during a write, WRITETHROUGH shows
  // the new word and READBEFOREWRITE the old one.
  generate
    if (WIDE) begin : gen_wide
      if (SYNC_RESET) begin : gen_sync
        always @(posedge clock_b) begin
          if (RSTB) {latch_b, latch_a} <= 36'd0;
          else if (CEB && select_b) {latch_b, latch_a} <= {memory[{address_b[13:5], 1'b1}], memory[{address_b[13:5], 1'b0}]};
        end
      end else begin : gen_async
        always @(posedge clock_b or posedge RSTB) begin
          if (RSTB) {latch_b, latch_a} <= 36'd0;
          else if (CEB && select_b) {latch_b, latch_a} <= {memory[{address_b[13:5], 1'b1}], memory[{address_b[13:5], 1'b0}]};
        end
      end
    end else begin : gen_dual
      wire hold_a = CEA && select_a && WEA && WRITEMODE_A == "NORMAL";
      wire hold_b = CEB && select_b && WEB && WRITEMODE_B == "NORMAL";
      wire through_a = write_a && WRITEMODE_A == "WRITETHROUGH";
      wire through_b = write_b && WRITEMODE_B == "WRITETHROUGH";
      if (SYNC_RESET) begin : gen_sync
        always @(posedge clock_a) begin
          if (RSTA) latch_a <= 18'd0;
          else if (CEA && select_a && !hold_a)
            latch_a <= read_word(DATA_WIDTH_A, address_a, data_in_a, through_a, ADA0, ADA1);
        end
        always @(posedge clock_b) begin
          if (RSTB) latch_b <= 18'd0;
          else if (CEB && select_b && !hold_b)
            latch_b <= read_word(DATA_WIDTH_B, address_b, data_in_b, through_b, ADB0, ADB1);
        end
      end else begin : gen_async
        always @(posedge clock_a or posedge RSTA) begin
          if (RSTA) latch_a <= 18'd0;
          else if (CEA && select_a && !hold_a)
            latch_a <= read_word(DATA_WIDTH_A, address_a, data_in_a, through_a, ADA0, ADA1);
        end
        always @(posedge clock_b or posedge RSTB) begin
          if (RSTB) latch_b <= 18'd0;
          else if (CEB && select_b && !hold_b)
            latch_b <= read_word(DATA_WIDTH_B, address_b, data_in_b, through_b, ADB0, ADB1);
        end
      end
    end
  endgenerate

  // Output registers, clocked by the read port
  wire output_clock_a = WIDE ? clock_b : clock_a;
  wire output_enable_a = WIDE ? OCEB : OCEA;

  always @(posedge output_clock_a) begin
    if (SYNC_RESET && reset_a) register_a <= 18'd0;
    else if (output_enable_a) register_a <= latch_a;
  end

  always @(posedge clock_b) begin
    if (SYNC_RESET && reset_b) register_b <= 18'd0;
    else if (OCEB) register_b <= latch_b;
  end

  wire [17:0] data_out_a = (WIDE ? REGMODE_B : REGMODE_A) == "OUTREG" ? register_a : latch_a;
  wire [17:0] data_out_b = REGMODE_B == "OUTREG" ? register_b : latch_b;

  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
          DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = data_out_a;
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
          DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = data_out_b;

endmodule
/* verilator lint_on MULTIDRIVEN */
/* verilator lint_on PROCASSINIT */
/* verilator lint_on WIDTHEXPAND */
/* verilator lint_on UNUSEDPARAM */
/* verilator lint_on UNUSEDSIGNAL */
