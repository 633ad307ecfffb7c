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

  // Two memories of 2,048 x 9 and 2,048 x 2, so each fills one block RAM at full depth and the read
  // needs no output multiplexer. A read and a write of one entry in the same cycle give an undefined
  // read in the block RAM, so we take the written entry instead, two cycles later, away from the
  // block RAM's slow output.
  (* no_rw_check *) logic [8:0] memory_low [2048];
  (* no_rw_check *) logic [1:0] memory_high [2048];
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

  always_ff @(posedge clk) begin
    if (write) begin
      memory_low[write_page] <= write_entry[8:0];
      memory_high[write_page] <= write_entry[10:9];
    end
  end

  // Registered read on every cycle, since the register bus holds the address, then a plain register
  // for the block RAM's slow output. An entry reads as zero until the sweep has finished.
  logic [10:0] stored;
  logic [10:0] stored_copy;
  logic [1:0]  stored_ready;
  logic [1:0]  collided;
  logic [10:0] collided_entry [2];

  always_ff @(posedge clk) begin
    stored <= {memory_high[read_page], memory_low[read_page]};
    stored_copy <= stored;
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
    else read_entry = {stored_copy[10], 5'd0, stored_copy[9:0]};
  end

endmodule
