Clocks and resets
=================

The image has nine clock domains. One EHXPLLL turns the 25 MHz board oscillator into the core, sram
and host clocks, and the osc domain runs on the oscillator itself. Each receive direction runs on
its own forwarded clock, which never passes through a PLL, and RGMII receive runs on the PHY's
clock. The osc domain owns every reset: ``clock_reset`` holds the PLL domains and rgmii_rxc, and
the sequencer of each ``rx_frontend`` holds its receive domain. Why the clocks are arranged this
way, how the domains cross and what a reset of one domain alone does are in
``doc/specification.rst`` (Clocks, Resets, Receive clock loss and relock, Clock crossings).

Clocks
------

The global numbers are those that nextpnr 0.11.1 reported for all four seeds of
``runs/2026-12-23-full-19``, which agree. They follow from the promotion order that
``flow/dcc_early.py`` sets up, not from a constraint, so another netlist can get other numbers. The
edge clock and CLKDIVF places are fixed by ``flow/eclk_assign.py``.

.. list-table::
   :header-rows: 1
   :widths: 15 20 11 30 12 12

   * - Clock (net)
     - Source
     - Frequency
     - Settings
     - Network
     - Domain
   * - ``osc_clk``
     - ``osc_in`` (B3) through the DCCA ``osc_buffer``
     - 25 MHz
     - none
     - global 4
     - osc
   * - ``sram_clk``
     - PLL ``CLKOP``
     - 150 MHz
     - ``CLKOP_DIV`` = 5, also the PLL feedback
     - global 1
     - sram
   * - ``core_clk``
     - PLL ``CLKOS``
     - 93.75 MHz
     - ``CLKOS_DIV`` = 8
     - global 3
     - core
   * - ``host_clk``
     - PLL ``CLKOS2``
     - 125 MHz
     - ``CLKOS2_DIV`` = 6
     - global 2
     - host, RGMII transmit
   * - ``rgmii_rxc``
     - ``rgmii_rxc`` pin (PCLKT1_0)
     - 125 MHz
     - none
     - global 0
     - rgmii_rxc
   * - ``rx_clock_p[d]``
     - forwarded clock pin of direction d
     - 234.375 MHz
     - none, a DCCA from ``flow/dcc_early.py``
     - globals 6, 8, 10 and 12 for d = 0 to 3
     - monitor divider of direction d (six flops)
   * - ``gen_direction[d].u_rx.eclk`` (rx_eclk[d])
     - ECLKSYNCB fed straight from the pin
     - 234.375 MHz
     - ``STOP`` from the osc sequencer
     - ECLK0 of banks 7 and 2, ECLK1 of banks 6 and 3
     - IDDRX2F of direction d
   * - ``gen_direction[d].u_rx.sclk`` (rx_sclk[d])
     - CLKDIVF on the edge clock
     - 117.1875 MHz
     - ``DIV`` = 2.0, ``RST`` from the osc sequencer, ``ALIGNWD`` low. CLKDIV0 of the left side
       for d = 0, CLKDIV1 for d = 1, and the same on the right for d = 2 and 3
     - globals 5, 7, 9 and 11 for d = 0 to 3
     - receive domain rx<d>

The PLL is placed in the upper-left corner (``EHXPLL_UL``), next to its input pin, with
``CLKI_DIV`` = 1, ``FEEDBK_PATH`` = ``CLKOP`` and ``CLKFB_DIV`` = 6. The phase detector therefore runs
at 25 MHz and the VCO at 25 x 6 x 5 = 750 MHz, and every output has ``CPHASE`` = 2 and ``FPHASE`` = 0,
so the three outputs carry no phase relation that the design relies on. ``CLKOS3`` is unused, since
the SRAM read data is captured on the sram clock itself. The PLL has no reset and no standby
connected, and its ``LOCK`` reaches the design only through the domain resets below.

That is 13 of the 16 primary clocks and 4 edge clocks. The four receive domains use both CLKDIVF of
each side, so a fifth direction on either side would find none free.

Four clocks leave the chip for the board. Each is made from its domain's clock, so the far chip sees
the domain's phase.

.. list-table::
   :header-rows: 1
   :widths: 20 16 64

   * - Pin
     - Frequency
     - Made by
   * - ``sram_clock[1:0]``
     - 150 MHz
     - ODDRX1F on ``sram_clk`` with D0 = 0 and D1 = 1, so the SRAMs see the clock inverted
   * - ``rgmii_txc``
     - 125 MHz
     - ODDRX1F on ``host_clk``, edge-aligned with the data (the PHY adds its own delay)
   * - ``phy_mdc``
     - 1.95 MHz
     - ``host_clk`` / 64 in ``mdio_master``, through an I/O register, only during a transaction
   * - ``fe_spi_sck``
     - 6.25 MHz
     - ``osc_clk`` / 4 in ``spi_master``, only during a transfer

Resets
------

Every reset is active high, asserted at once and released on the clock of the logic it holds. The
flops of ``reset_synchronizer`` start set at configuration, so every domain begins in reset without
a reset above it. The osc domain's power-on count is the only thing that runs before any reset.

.. list-table::
   :header-rows: 1
   :widths: 17 30 17 36

   * - Reset
     - Asserted by
     - Released through
     - Reaches
   * - ``osc_power_on_rst``
     - configuration, until the power-on count has run 255 osc cycles (10.2 us)
     - a flop on ``osc_clk``
     - the osc state kept through an osc reset (settings, command numbers, reset counts, requested
       holds, the PLL lock synchronizer), and every other reset through the lock view
   * - ``osc_rst``
     - the power-on count, or ``RESET_REQUEST`` for code 8 (16 osc cycles)
     - a flop on ``osc_clk``
     - clock monitors, receive sequencers, DELAYF step logic on the osc side, SPI master, alarm and
       PHY interrupt synchronizers, osc register bus
   * - ``core_rst``
     - osc power-on, PLL not locked, or ``RESET_REQUEST`` for code 4 (16 osc cycles)
     - four flops on ``core_clk``
     - slices, event log (core side), trigger and capture formatter, ``core_registers``, read sides
       of the four decision FIFOs, core end of the core register bridge
   * - ``core_power_on_rst``
     - until the PLL has first locked after configuration
     - four flops on ``core_clk``
     - timebase, counters, core settings, capture number, log generation, OAM pages
   * - ``sram_rst``
     - as ``core_rst``, code 5
     - four flops on ``sram_clk``
     - SRAM controller and I/O, read side of the capture FIFO, sram end of the register bridge
   * - ``host_rst``
     - as ``core_rst``, code 6
     - four flops on ``host_clk``
     - network, protocol, MDIO master, log ring (host side), SRAM readout port, through one copy
       each
   * - ``host_power_on_rst``
     - until the PLL has first locked after configuration
     - four flops on ``host_clk``
     - epoch, open number, host-reset count and host settings
   * - ``rgmii_rx_rst``
     - osc power-on, a fault of the rgmii_rxc monitor, or ``RESET_REQUEST`` for code 7 (16 osc
       cycles), until the clock is stable
     - four flops on ``rgmii_rxc``
     - receive MAC and the write side of the receive frame FIFO
   * - receive reset of direction d (``rx_rst``)
     - its sequencer, from a fault of the forwarded clock or ``RESET_REQUEST`` for code d (16 osc
       cycles) until the resynchronization sequence ends
     - two flops on ``rx_sclk[d]``
     - pair assembly, time-bit synchronizer and the write side of decision FIFO d
   * - CLKDIVF and IDDRX2F ``RST`` and ECLKSYNCB ``STOP`` of direction d
     - its sequencer, in the hold and stop steps (``RST``) and the stop and release steps (``STOP``)
     - flops on ``osc_clk`` driving the pins directly
     - the divider and the eight gearboxes of direction d

The five host units, the sram register bridge and the read side of the capture FIFO take copies of
their domain reset from flops of their own, one cycle later, so that no reset net crosses the die
from one flop. The SRAM address and control registers take theirs through two flops, and the DQ
registers of each byte lane through four, because a write issued just before the reset still reaches
the pins and its data cycle comes two cycles after its address. Every dual-clock FIFO and ring additionally resets as a whole when either of its domains resets,
through a reset synchronizer of each side's reset on the other side.

Two outputs hold the board's other chips in reset, and neither takes a domain reset:
``fe_reset_n[d]`` is low from configuration until osc power-on ends and then follows bit d of
``FE_RESET``, and ``phy_reset_n`` is low for the first 2^18 osc cycles (10.5 ms) outside osc reset
and whenever ``PHY_RESET`` is set.

Sequence
~~~~~~~~

At power-on the osc domain counts 255 cycles and releases ``osc_power_on_rst`` and ``osc_rst``.
The PLL lock then passes two flops into osc, and ``core_rst``, ``sram_rst`` and ``host_rst`` are
released four cycles of their own clocks later, together with the two power-on resets of core and
host. The receive directions and rgmii_rxc are released independently once their clocks have been
stable for 5,000 osc cycles (200 us) with a good monitor window, each receive direction through the
resynchronization steps of the specification (hold, 4 osc cycles of stop, 4 of release, 8 of
start, then run).

A later loss of PLL lock asserts ``core_rst``, ``sram_rst`` and ``host_rst`` again, but not the two
power-on resets, so the timebase, counters and settings survive it. A ``RESET_REQUEST`` holds the
named domain for 16 osc cycles (640 ns) from the cycle after the write, after which the domain
follows its normal release condition. Every reset of a domain, from any cause, adds one to its
``RESET_COUNT`` and gets the log a restart record.
