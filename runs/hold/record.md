# Hold timing on the routed design

## What nextpnr-ecp5 checks

nextpnr-ecp5 0.11.1 does compute a hold slack for every clocked input, and same-clock register paths are included.
It prints the result only when a slack is negative: `N Hold/min time violations (showing 10 worst paths)`, each path
as an `ERROR` that fails the run unless `--timing-allow-fail` is given. A clean run has no hold line at all, so a
run log cannot show how much margin there is. The terms it adds up were found with the two-flop case in
`tests/cases/hold` (the two flops two tiles apart, the clock on fabric routing with `--no-promote-globals`, and the
capture flop's clock sent through a tile 30 columns away by `detour.py`):

    Info:       type curr  total name
    Info:   clk-skew -1.83 -1.83 Net clk$TRELLIS_IO_IN (20,20) -> (22,20)
    Info:   clk-to-q  0.33 -1.50 Source launch_TRELLIS_FF_Q.Q
    Info:    routing  0.52 -0.98 Net launch (20,20) -> (22,20)
    Info:       hold -0.23 -1.21 Source capture_TRELLIS_FF_Q.M

The pip sums of the same routes, taken in a `--post-route` hook, give each term:

| Term | nextpnr takes | Value | Range available |
|---|---|---|---|
| Clock to output (TRELLIS_FF) | least | 0.329 ns | 0.329 to 0.395 ns |
| Data route | greatest (the same figure as for setup) | 0.525 ns | 0.440 to 0.525 ns |
| Hold time (TRELLIS_FF M) | greatest | 0.231 ns | 0.196 to 0.231 ns |
| Clock skew, fabric clock | launch minus capture route, both greatest, no shared-path credit | 3.060 - 4.890 ns | launch from 2.778 ns |
| Clock skew, promoted global | none: every sink of a global reads 0 ns | 0 | 0.124 to 0.134 ns at the leaf |

The global case comes from the way the global router binds the network: the branch wire of each tile (`G_HPBXnn00`)
is bound without a pip, so `getNetinfoRouteDelay` cannot walk back to the DCC and returns 0 for every clock pin. On
a promoted global nextpnr's hold check therefore reduces to clock-to-output plus the slow route minus the hold time,
which a flop-to-flop net always passes (0.329 + 0.26 - 0.231 at the shortest route). Skew counts the greatest delay
on both sides, which is too hopeful on a fabric clock, and the slow data route is too hopeful for every path.

The hold times come from the speed-grade database through `getPortClockingInfo`. The SDF that nextpnr writes
(`--sdf`) is built from the same calls, and gives for speed grade 8:

| Cell and pin | Hold (ns) | Clock to output (ns) |
|---|---|---|
| TRELLIS_FF M | 0.196 to 0.231 | Q 0.329 to 0.395 |
| TRELLIS_FF DI | 0.213 to 0.232 | |
| TRELLIS_FF CE | 0.113 to 0.116 | |
| TRELLIS_FF LSR | 0 | |
| Distributed RAM WAD / WD / WRE | 0.216 to 0.275 / 0.169 to 0.224 / 0 | |
| DP16KD ADA / ADB | 0.005 / 0.086 | DOA 4.074 to 4.099, DOB 4.246 to 4.263 |
| DP16KD DIA / DIB / CEB | 0.030 / 0.197 / 0.071 | |
| IOLOGIC and SIOLOGIC, every input | 0 | 0.500 flat |

The Python API of the hooks offers `getPipDelay` (with `minDelay` and `maxDelay`), `getNetinfoRouteDelay` (the slow
figure only), the bound wires of each net with their pips, and `timing_result`, which holds only `clock_fmax`.
Neither the cell delays, the clocking information nor the hold results are reachable, which is why the check reads
the cell figures from nextpnr's SDF. A routed JSON written with `--write` cannot be used instead: reading it back
repacks and reroutes (and fails an assertion in router1), and with `--no-pack --no-place --no-route` the
`--post-route` hook is not run and the carry-chain delays in the SDF differ.

## Our check

`flow/hold_arcs.py` runs as a `--post-route` hook and writes every routed arc with the sum of its pips' least and
greatest delays, and the full wire tree of each clock net. `tools/hold_check.py` takes that file and nextpnr's SDF
of the same run, and walks the earliest arrival from every register output through the logic to every clocked input
of the same clock net. The slack is the launch clock's earliest arrival, plus the least clock to output, cell and
route delays, minus the capture clock's latest arrival and the greatest hold time. The spread of the clock path that
both flops share is given back. On a global we follow the tree from the tile's branch wire to the branch tap of its
row, the column tap and the quadrant clock, so the clock delay includes the whole network.

On the case above the check gives -1.561 ns, and -1.207 ns with `--nextpnr-model`, against nextpnr's -1.21 ns.
`tests/tools/test_hold_flow.py` repeats this comparison in CI, and also checks that the clean case (the same two
flops on a global) gets a figure where nextpnr prints nothing.

## Seed 1 at full size

The netlist and committed LPFs of the second full run were placed and routed again on seed 1 with the options of
`flow/pnr.sh`, plus the two hooks and `--sdf`. It gave the same clock figures as `build/top/pnr/seed1` (core clock
99.64 MHz). The check found three promoted clock nets with no routing at all:

    hold_check: clock nets not routed: $glbnet$core_clk, $glbnet$host_clk, $glbnet$osc_in$TRELLIS_IO_IN

The log confirms it, with 13 nets promoted and only 10 `routing clock net` lines, and in the bitstream configuration
8,983 of the 9,257 logic tiles with register settings have no clock arc. All four seeds of the second full run show
the same 13 and 10. The global router puts a clock that also feeds a pin it does not count as a clock pin (DP16KD
`CLKA`/`CLKB`, EHXPLLL `CLKI`) only on globals 0 to 7, takes the lowest free global for every other clock, and
visits the clocks in the reverse order of promotion. The ten smaller clocks come first and take globals 0 to 9, so
the core, host and oscillator clocks find none left, are skipped without a message, and router1 does not route a
global net either.

A pre-pack hook that puts a DCC on the ten clocks that feed only flop, distributed-RAM and IO-register clock pins
(tried from the build folder, not part of the flow yet) lets the packer's own DCCs for the three remaining clocks be
routed first. On a small design with ten such clocks and a block-RAM clock it routes all eleven globals where the
stock flow leaves the block-RAM clock unrouted. On seed 1 at full size all 13 globals are routed with it (globals 0
to 2 for host, oscillator and core clock) and no logic tile with registers lacks a clock arc. The placement changes
with it, and the core clock then reaches 89.58 MHz on this seed (FAIL at 93.75).

Hold slack on seed 1 (ns), before and with that hook:

| Clock | Stock flow | With the DCC hook |
|---|---|---|
| core_clk | not routed | 0.349 |
| host_clk | not routed | 0.351 |
| osc_in | not routed | 0.402 |
| sram_clk | 0.353 | 0.363 |
| rgmii_rxc | 0.392 | 0.361 |
| rx sclk, directions 0 to 3 | 0.349 to 0.351 | 0.349 |
| rx_clock_p, directions 0 to 3 | 0.469 | 0.469 |

The worst slack of every endpoint kind with the hook: TRELLIS_FF `M` 0.349, DP16KD `ADB` 0.391, distributed RAM
`WAD` 0.418 and `WD` 0.446, TRELLIS_FF `CE` 0.465 and `DI` 0.469, IO registers 0.600 ns and more. With
`--nextpnr-model` the worst is 0.327 ns on the core clock, because nextpnr gives block RAM clock pins the same zero
clock delay as flops. The worst paths are flop-to-flop nets into the `M` input of a flop in the same or the next
tile, for example `gen_direction[2].u_rx.fabric.lane_bits[0]_TRELLIS_FF_Q_6.Q` to `first_word_TRELLIS_FF_Q_17.M`:
0.324 ns launch clock, 0.329 ns clock to output, 0.261 ns route, 0.334 ns capture clock and 0.231 ns hold time.

## Commands

    HOLD_ARCS=OUT/hold_arcs.json nextpnr-ecp5 ... --post-route flow/hold_arcs.py --sdf OUT/monitor_top.sdf
    python3 tools/hold_check.py OUT/hold_arcs.json OUT/monitor_top.sdf

The check fails with status 1 on a negative slack (a copy of the SDF of the run with the hook, with the hold time of
`gen_direction[2].u_slice.u_align.u_stamp.stamp_time_TRELLIS_FF_Q_7` raised to 1 ns, gives -0.420 ns on the core
clock) and with status 2 when an input is missing, truncated or cannot be parsed, when a cell of the design is not
in the SDF, when a clock pin cannot be traced back to its source, or when a clock net is not routed.

## Not checked

Paths between different clock nets are crossings and are only counted. The PLL and CLKDIVF clock inputs have no
register timing in nextpnr and are not checked, and neither are the pins (edge-clock capture of the LVDS lanes, SRAM
and RGMII), which need their own budgets. nextpnr's IO register model is flat (no hold time and 0.5 ns clock to
output), so paths into and out of IOLOGIC are only as good as that model, and the edge-clock trees, which have no
checked pin, are not traced. Launch and capture on opposite edges are compared at the same instant, as nextpnr does,
which loses half a period. Where several registers reach one input through logic, the shared-path credit is that of
the earliest-arriving one. The delays are nextpnr's single speed-grade model with no corner or derate.

