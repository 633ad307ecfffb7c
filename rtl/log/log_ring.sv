// Log ring of 8,192 x 64 bits, written on core and read on host, with its index crossings.
// W crosses to the host as a Gray code. The host's R can jump by a whole release, so
// a follower steps towards it one word a host cycle, never past the W the host sees,
// and its low 14 bits cross to the core in Gray code, enough for a fill of at most
// 8,192. A reset of either side clears both index sets and their synchronizers.
module log_ring (
  input  logic        clk,
  input  logic        rst,
  input  logic        power_on_rst,
  input  logic        write,
  input  logic [63:0] write_word,
  output logic        active,
  output logic        clearing,
  output logic [13:0] release_step,
  output logic [15:0] generation,

  input  logic        host_clk,
  input  logic        host_rst,
  output logic        host_ring_active,
  output logic [31:0] host_write_index,
  output logic [15:0] host_generation,
  // Only the low 14 bits of R are compared
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] host_release_index,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        host_read_enable,
  input  logic [12:0] host_read_address,
  output logic [63:0] host_read_data
);

  // Whole-ring reset
  logic clear;
  logic host_clear;
  logic host_side_up;
  logic core_side_up;

  reset_synchronizer core_reset_sync (
    .clk      (clk),
    .reset_in (rst || host_rst),
    .reset_out(clear)
  );

  reset_synchronizer host_reset_sync (
    .clk      (host_clk),
    .reset_in (host_rst || rst),
    .reset_out(host_clear)
  );

  synchronizer host_up_sync (
    .clk     (clk),
    .rst     (clear),
    .data_in (!host_clear),
    .data_out(host_side_up)
  );

  // Three stages here, so the registered generation has settled when the host sees the ring come up
  synchronizer #(.STAGES(3)) core_up_sync (
    .clk     (host_clk),
    .rst     (host_clear),
    .data_in (!clear),
    .data_out(core_side_up)
  );

  assign host_ring_active = !host_clear && core_side_up;

  // A word written while this is high is lost, since the index clears in the same edge
  assign clearing = clear;

  // The log's arbiter and room flags start from this flop, which sits at the log. It
  // trails the clear by a cycle, so one more record can be granted into a ring that is
  // being reset and is lost with it.
  always_ff @(posedge clk) active <= !clear && host_side_up;

  // Generation
  // The clear is asserted asynchronously by a host reset, so we take it through two
  // flops before looking for its rising edge. Power-on itself does not count.
  logic [1:0]  clear_seen;
  logic        clear_previous;
  logic [15:0] generation_gray;

  always_ff @(posedge clk) begin
    if (power_on_rst) begin
      clear_seen      <= '1;
      clear_previous  <= 1'b1;
      generation      <= '0;
      generation_gray <= '0;
    end else begin
      clear_seen     <= {clear_seen[0], clear};
      clear_previous <= clear_seen[1];
      if (clear_seen[1] && !clear_previous) begin
        generation      <= generation + 16'd1;
        generation_gray <= (generation + 16'd1) ^ ((generation + 16'd1) >> 1);
      end
    end
  end

  // Storage
  (* ram_style = "block" *) logic [63:0] memory [8192];

  logic [31:0] write_index;
  logic [31:0] write_index_gray;
  logic [31:0] write_index_next;

  assign write_index_next = write_index + 32'd1;

  always_ff @(posedge clk) begin
    if (write) memory[write_index[12:0]] <= write_word;
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      write_index      <= '0;
      write_index_gray <= '0;
    end else if (write) begin
      write_index      <= write_index_next;
      write_index_gray <= write_index_next ^ (write_index_next >> 1);
    end
  end

  // Release into the core
  logic [13:0] release_gray_synced;
  logic [13:0] release_core;
  logic [13:0] release_counted;
  logic [13:0] follower_gray;
  logic [13:0] release_decoded;

  synchronizer #(.WIDTH(14)) release_sync (
    .clk     (clk),
    .rst     (clear),
    .data_in (follower_gray),
    .data_out(release_gray_synced)
  );

  log_gray_decoder #(.WIDTH(14)) release_decoder (
    .gray  (release_gray_synced),
    .binary(release_decoded)
  );

  // Words released in each core cycle, a few cycles late
  always_ff @(posedge clk) begin
    if (clear) begin
      release_core    <= '0;
      release_counted <= '0;
      release_step    <= '0;
    end else begin
      release_core    <= release_decoded;
      release_counted <= release_core;
      release_step    <= release_core - release_counted;
    end
  end

  // Host side
  logic [31:0] write_gray_synced;
  logic [31:0] write_decoded;
  logic [15:0] generation_synced;
  logic [15:0] generation_decoded;
  logic [13:0] follower;
  logic [13:0] follower_next;

  synchronizer #(.WIDTH(32)) write_index_sync (
    .clk     (host_clk),
    .rst     (host_clear),
    .data_in (write_index_gray),
    .data_out(write_gray_synced)
  );

  log_gray_decoder #(.WIDTH(32)) write_index_decoder (
    .gray  (write_gray_synced),
    .binary(write_decoded)
  );

  // The generation only changes while the ring is in reset.
  synchronizer #(.WIDTH(16)) generation_sync (
    .clk     (host_clk),
    .rst     (host_clear),
    .data_in (generation_gray),
    .data_out(generation_synced)
  );

  log_gray_decoder #(.WIDTH(16)) generation_decoder (
    .gray  (generation_synced),
    .binary(generation_decoded)
  );

  // R and W are never more than 8,192 apart, so their low 14 bits are enough here.
  assign follower_next = follower + 14'd1;

  always_ff @(posedge host_clk) begin
    if (host_clear) begin
      host_write_index <= '0;
      host_generation  <= '0;
      follower         <= '0;
      follower_gray    <= '0;
    end else begin
      host_write_index <= write_decoded;
      host_generation  <= generation_decoded;
      if (host_ring_active && follower != host_release_index[13:0] && follower != host_write_index[13:0]) begin
        follower      <= follower_next;
        follower_gray <= follower_next ^ (follower_next >> 1);
      end
    end
  end

  // Read port, data two cycles after the enable
  logic        read_enable;
  logic [63:0] read_word;

  assign read_enable = host_read_enable && host_ring_active;

  always_ff @(posedge host_clk) begin
    if (read_enable) read_word <= memory[host_read_address];
    host_read_data <= read_word;
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (!clear && release_step > 14'd4) begin
      $error("log_ring: release of %0d words in one core cycle", release_step);
    end
  end
`endif

endmodule
