// SRAM pins: every address, control and DQ bit is registered in its I/O cell on sram_clk. Read data
// is captured in the same cell, delayed by a static DELAYG, because an ECP5 I/O cell clocks its input,
// output and tristate registers from one clock. The two SRAM clocks are forwarded by ODDRX1F. Every
// output register takes its value straight from a fabric flop, the DQ tristate from one flop per byte
// lane (dq_tristate, high to release the bus).
module sram_io #(
  parameter int SRAM_DQ_DELAY = 0
) (
  input  logic        clk,
  input  logic        rst,

  input  logic [20:0] address,
  input  logic        ce_n,
  input  logic        we_n,
  input  logic        adv_ld,
  input  logic        oe_n,
  input  logic        zz,
  input  logic [71:0] write_data,
  input  logic [7:0]  dq_tristate,
  output logic [71:0] read_data,

  output logic [1:0]  sram_clock,
  output logic [20:0] sram_address,
  output logic        sram_ce_n,
  output logic        sram_we_n,
  output logic        sram_adv_ld,
  output logic        sram_oe_n,
  output logic        sram_zz,
  inout  wire  [71:0] sram_dq
);

  // Reset copies for address and control, for each chip's other pins and for each byte lane, since
  // one register cannot reach 100 I/O cells on three sides in a cycle. Each copy needs a block of its
  // own with keep, or synthesis merges them.
  // sram_rst is placed beside the controller, and the copies beside their pins, up to 140 tiles away,
  // so every copy is fed through one head stage that the placer puts between the two: a chain of the
  // lane's own flops alone was placed whole beside its pins and took 6.4 ns of routing from sram_rst.
  // The pins leave reset two cycles after sram_rst.
  // A write can reach the pins in each of the two cycles before control_rst takes them, and its data
  // cycle comes two cycles after its address, so the DQ lanes take their reset two cycles after the
  // control pins. Every write on the pins is then driven in its data cycle.
  /* verilator lint_off PROCASSINIT */
  logic head_rst = 1'b1;
  logic [1:0][7:0] lane_stage = '1;
  /* verilator lint_on PROCASSINIT */
  logic       control_rst;
  logic [1:0] chip_rst;
  logic [7:0] lane_rst;

  (* keep *) always_ff @(posedge clk) head_rst <= rst;
  (* keep *) always_ff @(posedge clk) control_rst <= head_rst;

  for (genvar chip = 0; chip < 2; chip++) begin : gen_chip_reset
    (* keep *) always_ff @(posedge clk) chip_rst[chip] <= head_rst;
  end

  for (genvar lane = 0; lane < 8; lane++) begin : gen_lane_reset
    (* keep *) always_ff @(posedge clk) lane_stage[0][lane] <= head_rst;
    (* keep *) always_ff @(posedge clk) lane_stage[1][lane] <= lane_stage[0][lane];
    (* keep *) always_ff @(posedge clk) lane_rst[lane] <= lane_stage[1][lane];
  end

  // Forwarded clocks, inverted so the SRAM samples half a cycle after our outputs change
  for (genvar index = 0; index < 2; index++) begin : gen_clock
    ODDRX1F clock_ddr (.SCLK(clk), .RST(1'b0), .D0(1'b0), .D1(1'b1), .Q(sram_clock[index]));
  end

  // Address and control
  for (genvar bit_index = 0; bit_index < 21; bit_index++) begin : gen_address
    OFS1P3IX address_reg (.SCLK(clk), .SP(1'b1), .CD(control_rst), .D(address[bit_index]), .Q(sram_address[bit_index]));
  end

  OFS1P3JX ce_reg (.SCLK(clk), .SP(1'b1), .PD(control_rst), .D(ce_n), .Q(sram_ce_n));
  OFS1P3JX we_reg (.SCLK(clk), .SP(1'b1), .PD(control_rst), .D(we_n), .Q(sram_we_n));
  OFS1P3IX adv_reg (.SCLK(clk), .SP(1'b1), .CD(control_rst), .D(adv_ld), .Q(sram_adv_ld));
  OFS1P3JX oe_reg (.SCLK(clk), .SP(1'b1), .PD(chip_rst[1]), .D(oe_n), .Q(sram_oe_n));
  OFS1P3IX zz_reg (.SCLK(clk), .SP(1'b1), .CD(chip_rst[0]), .D(zz), .Q(sram_zz));

  // Data, byte lanes of nine bits, four to a chip
  for (genvar bit_index = 0; bit_index < 72; bit_index++) begin : gen_dq
    logic pad_out, pad_tristate, pad_in, pad_delayed, pad_rst;

    assign pad_rst = lane_rst[bit_index / 9];

    OFS1P3IX out_reg (.SCLK(clk), .SP(1'b1), .CD(pad_rst), .D(write_data[bit_index]), .Q(pad_out));
    OFS1P3JX tristate_reg (.SCLK(clk), .SP(1'b1), .PD(pad_rst), .D(dq_tristate[bit_index / 9]), .Q(pad_tristate));

    BB pad (.I(pad_out), .T(pad_tristate), .O(pad_in), .B(sram_dq[bit_index]));

    DELAYG #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(SRAM_DQ_DELAY)) read_delay (.A(pad_in), .Z(pad_delayed));

    // Kept while no controller reads the bus, so placement still packs the capture into the I/O cell
    (* keep *) IFS1P3IX in_reg (.SCLK(clk), .SP(1'b1), .CD(pad_rst), .D(pad_delayed), .Q(read_data[bit_index]));
  end

endmodule
