// Forwarded clock monitor in the oscillator domain. The forwarded clock is
// divided by 64 ahead of the edge clock gate, and the rising edges of the
// divider output are counted over fixed windows of the oscillator. The clock
// is faulty while the divider stops or a window count falls outside the
// band, and stable once no fault has been seen for STABLE_TIME cycles and at
// least one good window has ended since the last fault. A reset restarts the
// window and the stable count without reporting a fault, so a running
// direction is judged again by its next window.
module rx_clock_monitor #(
  parameter int STABLE_TIME = 5000,
  parameter longint FORWARDED_HZ = 234_375_000
) (
  input  logic       osc_clk,
  input  logic       osc_rst,
  input  logic       divided_clock,
  output logic       clock_fault,
  output logic       clock_stable,
  output logic [7:0] window_count,
  output logic       within_tolerance
);

  // 1024 oscillator cycles hold exactly 150 divided periods at 234.375 MHz,
  // and 80 at the 125 MHz of rgmii_rxc
  localparam int WINDOW_CYCLES = 1024;
  localparam int DIVIDER = 64;
  localparam longint OSC_HZ = 25_000_000;
  localparam int EXPECTED_EDGES = int'(WINDOW_CYCLES * FORWARDED_HZ / (OSC_HZ * DIVIDER));
  localparam int EDGE_TOLERANCE = 2;
  localparam int IDLE_LIMIT = 16;

  // Divider edges
  logic divided_synced;
  logic divided_previous;
  logic divided_rise;

  synchronizer divided_sync (
    .clk     (osc_clk),
    .rst     (osc_rst),
    .data_in (divided_clock),
    .data_out(divided_synced)
  );

  always_ff @(posedge osc_clk) begin
    if (osc_rst) divided_previous <= 1'b0;
    else divided_previous <= divided_synced;
  end

  assign divided_rise = divided_synced && !divided_previous;

  // Window count
  logic [$clog2(WINDOW_CYCLES)-1:0] window_position;
  logic [7:0] edge_count;
  logic window_end;
  logic window_good;

  assign window_end = window_position == '1;
  assign window_good = edge_count >= 8'(EXPECTED_EDGES - EDGE_TOLERANCE)
                    && edge_count <= 8'(EXPECTED_EDGES + EDGE_TOLERANCE);

  always_ff @(posedge osc_clk) begin
    if (osc_rst) begin
      window_position <= '0;
      edge_count <= '0;
    end else begin
      window_position <= window_position + 1'b1;
      if (window_end) edge_count <= 8'(divided_rise);
      else if (divided_rise && edge_count != '1) edge_count <= edge_count + 1'b1;
    end
  end

  // Stopped divider
  logic [$clog2(IDLE_LIMIT+1)-1:0] idle_count;
  logic idle;

  assign idle = idle_count == IDLE_LIMIT[$clog2(IDLE_LIMIT+1)-1:0];

  always_ff @(posedge osc_clk) begin
    if (osc_rst || divided_rise) idle_count <= '0;
    else if (!idle) idle_count <= idle_count + 1'b1;
  end

  // Last window, for the registers
  always_ff @(posedge osc_clk) begin
    if (osc_rst) begin
      window_count <= '0;
      within_tolerance <= 1'b0;
    end else begin
      if (window_end) window_count <= edge_count;
      if (idle) within_tolerance <= 1'b0;
      else if (window_end) within_tolerance <= window_good;
    end
  end

  // Fault and stable time
  logic [$clog2(STABLE_TIME+1)-1:0] stable_count;
  logic good_window_seen;

  always_ff @(posedge osc_clk) begin
    if (osc_rst) begin
      clock_fault <= 1'b0;
      stable_count <= '0;
      good_window_seen <= 1'b0;
    end else begin
      clock_fault <= idle || (window_end && !window_good);
      if (clock_fault) begin
        stable_count <= '0;
        good_window_seen <= 1'b0;
      end else begin
        if (stable_count != STABLE_TIME[$clog2(STABLE_TIME+1)-1:0]) stable_count <= stable_count + 1'b1;
        if (window_end && window_good) good_window_seen <= 1'b1;
      end
    end
  end

  assign clock_stable = good_window_seen && !clock_fault
                     && stable_count == STABLE_TIME[$clog2(STABLE_TIME+1)-1:0];

endmodule
