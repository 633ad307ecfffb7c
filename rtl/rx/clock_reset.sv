// Fabric clocks from the board oscillator and the reset of every fabric
// domain. Each domain reset is asserted at once and released on its own
// clock after power-on and PLL lock, and a request holds one domain alone in
// reset for 16 osc cycles. We count every reset of every domain here, so the
// counts and the event toggles follow power-on only. An osc reset restarts
// the osc logic and leaves every other domain running.
module clock_reset #(
  parameter int STABLE_TIME = 5000
) (
  input  logic             osc_clk_in,
  input  logic             core_reset_request,
  input  logic             sram_reset_request,
  input  logic             host_reset_request,
  input  logic             rgmii_rx_clk,
  input  logic [8:0]       reset_request,
  input  logic [3:0]       rx_held,
  output logic             osc_clk,
  output logic             osc_rst,
  output logic             osc_power_on_rst,
  output logic             core_clk,
  output logic             core_rst,
  output logic             core_power_on_rst,
  output logic             sram_clk,
  output logic             sram_rst,
  output logic             host_clk,
  output logic             host_rst,
  output logic             host_power_on_rst,
  output logic             rgmii_rx_rst,
  output logic             rgmii_held,
  output logic [7:0]       rgmii_clock_count,
  output logic             rgmii_clock_good,
  output logic [3:0]       rx_reset_request,
  output logic [8:0]       reset_event_toggle,
  output logic [15:0]      reset_count [9],
  output logic             pll_locked
);

  localparam int RESET_STAGES = 4;

  // PLL: VCO 750 MHz, sram 150 MHz, core 93.75 MHz, host 125 MHz
  logic pll_lock;
  logic unused_clkos3;
  logic unused_intlock;
  logic unused_refclk;
  logic unused_clkintfb;

  EHXPLLL #(
    .CLKI_DIV     (1),
    .CLKFB_DIV    (6),
    .FEEDBK_PATH  ("CLKOP"),
    .CLKOP_ENABLE ("ENABLED"),
    .CLKOP_DIV    (5),
    .CLKOP_CPHASE (2),
    .CLKOP_FPHASE (0),
    .CLKOS_ENABLE ("ENABLED"),
    .CLKOS_DIV    (8),
    .CLKOS_CPHASE (2),
    .CLKOS_FPHASE (0),
    .CLKOS2_ENABLE("ENABLED"),
    .CLKOS2_DIV   (6),
    .CLKOS2_CPHASE(2),
    .CLKOS2_FPHASE(0)
  ) pll (
    .CLKI        (osc_clk_in),
    .CLKFB       (sram_clk),
    .PHASESEL1   (1'b0),
    .PHASESEL0   (1'b0),
    .PHASEDIR    (1'b0),
    .PHASESTEP   (1'b0),
    .PHASELOADREG(1'b0),
    .STDBY       (1'b0),
    .PLLWAKESYNC (1'b0),
    .RST         (1'b0),
    .ENCLKOP     (1'b0),
    .ENCLKOS     (1'b0),
    .ENCLKOS2    (1'b0),
    .ENCLKOS3    (1'b0),
    .CLKOP       (sram_clk),
    .CLKOS       (core_clk),
    .CLKOS2      (host_clk),
    .CLKOS3      (unused_clkos3),
    .LOCK        (pll_lock),
    .INTLOCK     (unused_intlock),
    .REFCLK      (unused_refclk),
    .CLKINTFB    (unused_clkintfb)
  );

  // The osc domain takes its own buffer. Left to nextpnr, the pad net would be promoted to a global
  // and the PLL fed from that global instead of its dedicated input path.
  DCCA osc_buffer (.CLKI(osc_clk_in), .CE(1'b1), .CLKO(osc_clk));

  // Domain codes
  localparam int CODE_CORE = 4;
  localparam int CODE_SRAM = 5;
  localparam int CODE_HOST = 6;
  localparam int CODE_RGMII = 7;
  localparam int CODE_OSC = 8;
  localparam int DOMAINS = 9;
  localparam int REQUEST_CYCLES = 16;

  // Power-on count. Only the configuration's initial values start it, as
  // there is no reset above this one.
  /* verilator lint_off PROCASSINIT */
  logic [7:0] power_on_count = '0;
  logic power_on_reset = 1'b1;
  logic osc_reset = 1'b1;
  /* verilator lint_on PROCASSINIT */

  // Requested holds, 16 osc cycles from the request pulse
  logic [4:0] request_count [DOMAINS];
  logic [DOMAINS-1:0] request_active;

  always_ff @(posedge osc_clk) begin
    for (int code = 0; code < DOMAINS; code++) begin
      if (power_on_reset) request_count[code] <= '0;
      else if (reset_request[code]) request_count[code] <= 5'(REQUEST_CYCLES);
      else if (request_count[code] != '0) request_count[code] <= request_count[code] - 1'b1;
    end
  end

  always_comb begin
    for (int code = 0; code < DOMAINS; code++) request_active[code] = request_count[code] != '0;
  end

  // The osc reset also follows its own request, so it is never the same
  // function as the power-on reset. While the two were equal, yosys merged
  // them into one flop, and a keep attribute does not stop that.
  always_ff @(posedge osc_clk) begin
    if (power_on_count != '1) power_on_count <= power_on_count + 1'b1;
    power_on_reset <= power_on_count != '1;
    osc_reset <= power_on_count != '1 || request_active[CODE_OSC];
  end

  // Only power_on_reset reaches the lock view below. An osc reset alone must
  // not look like a lost lock, which would reset core, sram and host and
  // restart the timebase.
  assign osc_rst = osc_reset;
  assign osc_power_on_rst = power_on_reset;

  // Lock
  logic lock_synced;
  logic locked_once;

  synchronizer lock_sync (
    .clk     (osc_clk),
    .rst     (power_on_reset),
    .data_in (pll_lock),
    .data_out(lock_synced)
  );

  always_ff @(posedge osc_clk) begin
    if (power_on_reset) locked_once <= 1'b0;
    else if (lock_synced) locked_once <= 1'b1;
  end

  assign pll_locked = lock_synced;

  // Domain holds in osc, from flops only, since they reach asynchronous sets
  logic clocks_down;
  logic core_hold;
  logic sram_hold;
  logic host_hold;

  assign clocks_down = power_on_reset || !lock_synced;

  always_ff @(posedge osc_clk) begin
    core_hold <= request_active[CODE_CORE];
    sram_hold <= request_active[CODE_SRAM];
    host_hold <= request_active[CODE_HOST];
  end

  // Domain resets
  reset_synchronizer #(.STAGES(RESET_STAGES)) core_reset_sync (
    .clk      (core_clk),
    .reset_in (clocks_down || core_hold || core_reset_request),
    .reset_out(core_rst)
  );

  reset_synchronizer #(.STAGES(RESET_STAGES)) sram_reset_sync (
    .clk      (sram_clk),
    .reset_in (clocks_down || sram_hold || sram_reset_request),
    .reset_out(sram_rst)
  );

  reset_synchronizer #(.STAGES(RESET_STAGES)) host_reset_sync (
    .clk      (host_clk),
    .reset_in (clocks_down || host_hold || host_reset_request),
    .reset_out(host_rst)
  );

  reset_synchronizer #(.STAGES(RESET_STAGES)) power_on_reset_sync (
    .clk      (core_clk),
    .reset_in (!locked_once),
    .reset_out(core_power_on_rst)
  );

  reset_synchronizer #(.STAGES(RESET_STAGES)) host_power_on_reset_sync (
    .clk      (host_clk),
    .reset_in (!locked_once),
    .reset_out(host_power_on_rst)
  );

  // Receive domains hold themselves in rx_frontend
  assign rx_reset_request = reset_request[3:0];

  // rgmii_rxc monitor. The divider sits outside every reset like the ones of
  // the receive directions, so the monitor sees the PHY clock at all times.
  /* verilator lint_off PROCASSINIT */
  logic [5:0] rgmii_divider = '0;
  /* verilator lint_on PROCASSINIT */
  logic rgmii_fault;
  logic rgmii_stable;

  always_ff @(posedge rgmii_rx_clk) rgmii_divider <= rgmii_divider + 1'b1;

  rx_clock_monitor #(
    .STABLE_TIME (STABLE_TIME),
    .FORWARDED_HZ(125_000_000)
  ) rgmii_monitor (
    .osc_clk         (osc_clk),
    .osc_rst         (osc_rst),
    .divided_clock   (rgmii_divider[5]),
    .clock_fault     (rgmii_fault),
    .clock_stable    (rgmii_stable),
    .window_count    (rgmii_clock_count),
    .within_tolerance(rgmii_clock_good)
  );

  // The hold follows power-on only, so an osc reset keeps a running PHY
  // clock domain running, as the receive directions do
  logic rgmii_hold;

  always_ff @(posedge osc_clk) begin
    if (power_on_reset || rgmii_fault || request_active[CODE_RGMII]) rgmii_hold <= 1'b1;
    else if (rgmii_stable) rgmii_hold <= 1'b0;
  end

  assign rgmii_held = rgmii_hold;

  reset_synchronizer #(.STAGES(RESET_STAGES)) rgmii_reset_sync (
    .clk      (rgmii_rx_clk),
    .reset_in (rgmii_hold),
    .reset_out(rgmii_rx_rst)
  );

  // Reset counts. A domain is reset by its request, or by any other cause
  // when its hold rises outside a requested hold.
  logic [DOMAINS-1:0] held;
  logic [DOMAINS-1:0] held_previous;
  logic [DOMAINS-1:0] reset_event;

  always_comb begin
    held[3:0] = rx_held;
    held[CODE_CORE] = clocks_down || core_reset_request;
    held[CODE_SRAM] = clocks_down || sram_reset_request;
    held[CODE_HOST] = clocks_down || host_reset_request;
    held[CODE_RGMII] = rgmii_hold;
    held[CODE_OSC] = 1'b0;
    for (int code = 0; code < DOMAINS; code++) begin
      reset_event[code] = reset_request[code] || held[code] && !held_previous[code] && !request_active[code];
    end
  end

  always_ff @(posedge osc_clk) begin
    if (power_on_reset) begin
      held_previous <= '1;
      reset_event_toggle <= '0;
      for (int code = 0; code < DOMAINS; code++) reset_count[code] <= '0;
    end else begin
      held_previous <= held;
      reset_event_toggle <= reset_event_toggle ^ reset_event;
      for (int code = 0; code < DOMAINS; code++) reset_count[code] <= reset_count[code] + 16'(reset_event[code]);
    end
  end

endmodule
