# Full-size place and route, first run

The whole image was synthesized with `flow/synth.sh` and placed and routed on seeds 1 to 4 side by side with
`flow/seeds.sh`: four receive directions with their slices, clock and reset, the SRAM and RGMII pins, and the status
beacon that stands in for the host port. Tools were yosys 0.69 (`synth_ecp5 -nowidelut`) and nextpnr-ecp5 0.11.1
with `--placer static`, the committed `constraints/pins.lpf` and `constraints/timing.lpf`, and neither
`--timing-allow-fail` nor `--lpf-allow-unconstrained`. The netlist was taken from the sources as they stood at
12:24 UTC. `rtl/slice/frame_packer.sv` and `rtl/slice/lock_control.sv` changed after that and are not in it.

Seed 1 took 27 minutes (SA refinement 399 s, router 693 s). With four runs sharing the machine the slowest took
37 minutes. Seeds 1, 2 and 3 meet every clock and were packed by ecppack. Seed 4 misses `core_clk`.

## Utilization

| Resource | Used | Available | Plan |
|---|---|---|---|
| Logic cells (TRELLIS_COMB) | 56,196 (67%) | 83,640 | about 56,000 derived for the full image |
| Flip-flops | 36,191 (43%) | 83,640 | |
| Distributed RAM (TRELLIS_RAMW) | 248 | 10,455 | |
| Block RAM (DP16KD) | 34 (16%) | 208 | 124 for the full image |
| Multipliers | 0 | 156 | 0 |
| I/O | 174 ports on 210 pins | 365 | 210 pins |
| IOLOGIC, SIOLOGIC | 108, 35 | 224, 141 | |
| EHXPLLL, CLKDIVF, ECLKSYNCB | 1, 4, 4 | 4, 4, 10 | 1, 4, 4 |

Before packing the netlist had 36,433 flip-flops. The 242 that went into I/O cells are exactly the SRAM address,
control, DQ output, DQ tristate and DQ capture registers, so every SRAM register is in its I/O cell (DR-6).

The split per unit below comes from the synthesized netlist, all four directions together, counting a CCU2C as two
LUTs. It is approximate because ABC names cells after their output nets.

| Unit (four directions) | LUTs | Flip-flops | Block RAM | Derived or estimated LUTs |
|---|---|---|---|---|
| Reed-Solomon decoders | 30,613 | 10,368 | 16 | 31,600 derived (24,000 estimated) |
| Lock, align, demap, descramble | 5,580 | 7,522 | 4 | 4,800 |
| 80b/81b blocks, frames, CRC | 5,975 | 5,987 | 0 | 6,000 |
| OAM reassembly and indicator | 2,840 | 2,800 | 0 | 3,200 with the counters |
| Counters | 2,080 | 2,414 | 12 | (above) |
| Codeword results and stamps | 2,048 | 2,142 | 0 | |
| Receive fabric logic | 1,292 | 1,399 | 0 | 2,800 |
| Beacon, snapshot, slice observers, frame counter | 2,362 | 2,897 | 2 | temporary, not in the plan |

The event log, trigger and capture formatter (3,000 LUTs estimated), the SRAM controller (1,500) and the host port
(3,000) are not built yet. They also carry most of the missing block RAM.

## Clocks

| Clock | Target MHz | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core_clk | 93.75 | 109.46 | 102.55 | 100.90 | 89.19 FAIL |
| sram_clk | 150 | 160.41 | 195.62 | 160.41 | 237.36 |
| host_clk | 125 | 134.79 | 142.25 | 139.88 | 138.10 |
| rgmii_rxc | 125 | 208.99 | 178.60 | 228.62 | 222.67 |
| osc_in | 25 | 139.80 | 128.32 | 114.03 | 139.94 |
| rx sclk, direction 0 | 117.1875 | 197.16 | 174.58 | 191.79 | 186.88 |
| rx sclk, direction 1 | 117.1875 | 196.08 | 218.58 | 210.57 | 197.24 |
| rx sclk, direction 2 | 117.1875 | 211.28 | 185.19 | 212.45 | 199.80 |
| rx sclk, direction 3 | 117.1875 | 230.79 | 222.32 | 167.98 | 201.13 |
| rx_clock_p[0] to [3] (monitor divider) | 234.375 | 471.92 to 516.53 | 458.51 to 471.48 | 478.47 to 516.80 | 478.47 |

nextpnr lists no figure for the four edge clocks, because their only loads are the IDDRX2F cells and it does not
time capture inside the I/O logic. Hold time is not analysed by nextpnr-ecp5 at all.

The edge clocks came out as planned, with the two directions of each side on different resources:

| Direction | Bank | Clock pin | ECLKSYNCB | Edge clock | CLKDIVF | Divided clock enters |
|---|---|---|---|---|---|---|
| 0 | 7 | N6 (PCLKT7_1) | ECLKSYNC0_BK7 | bank 7 ECLK0 | CLKDIV_L0 | LDCC13 from JLCDIVX0 |
| 1 | 6 | P5 (PCLKT6_1) | ECLKSYNC1_BK6 | bank 6 ECLK1 | CLKDIV_L1 | LDCC2 from JLCDIVX1 |
| 2 | 2 | N27 (PCLKT2_1) | ECLKSYNC0_BK2 | bank 2 ECLK0 | CLKDIV_R0 | RDCC13 from JRCDIVX0 |
| 3 | 3 | P28 (PCLKT3_1) | ECLKSYNC1_BK3 | bank 3 ECLK1 | CLKDIV_R1 | RDCC2 from JRCDIVX1 |

Every ECLKSYNCB input is taken straight from its PCLK pin (`W2_ECLKI0 G_JPCLKT71` and so on), and no global buffer
is fed from fabric.

## What limits timing

The core clock is limited by the lock control in the slices. The worst path on seed 1 runs from
`u_lock.fail_count` to the clock enable of `u_lock.emit_time_high` (9.14 ns of 10.67 ns), and on seed 4 the same
kind of path, `fail_count` to `emit_phase`, takes 11.21 ns. The host clock is limited by the beacon's byte counter
through the byte multiplexer into the CRC register (7.42 ns of 8.00 ns). The SRAM clock is limited by a reset copy
reaching the DQ I/O cells of bank 6 (6.23 ns of 6.67 ns). In the oscillator domain the longest path is `osc_reset`
fanning out to the resynchronization counters (7.15 ns of 40 ns).

The longest paths between clocks are reset releases: `osc_reset` to the core, sram and host reset synchronizers
(6.2 to 6.9 ns) and `core_rst` to the decision FIFO write-side reset synchronizers (up to 5.5 ns). nextpnr
reports only the worst path for each pair of clocks, and where that path carries data it is under 2.4 ns on every
seed (the largest is `u_snapshot.done_toggle` into the beacon's synchronizer on seed 3).

```
Info: Max frequency for clock                    '$glbnet$core_clk': 109.46 MHz (PASS at 93.76 MHz)
Info: Max frequency for clock                    '$glbnet$host_clk': 134.79 MHz (PASS at 125.00 MHz)
Info: Max frequency for clock                    '$glbnet$sram_clk': 160.41 MHz (PASS at 150.01 MHz)
ERROR: Max frequency for clock                    '$glbnet$core_clk': 89.19 MHz (FAIL at 93.76 MHz)   (seed 4)
Info: 	        TRELLIS_COMB:   56196/  83640    67%
eclk_assign: bank 6 edge clock gen_direction[1].u_rx.eclk moved to ECLK1
eclk_assign: gen_direction[1].u_rx.eclk_gate fed from rx_clock_p[1]$TRELLIS_IO_IN directly
```

## Before and after

A first trial on an earlier netlist (sources from about 11:20 UTC) routed with four faults, each fixed for
this run. Its core figure is not comparable, since the slice sources changed in between.

| Item | First trial, seed 1 | This run, seed 1 |
|---|---|---|
| ECLKSYNCB inputs | 4 through fabric (`G_JLLQECLKCIB0` and so on) | 4 from their PCLK pins |
| Divided clocks into global buffers | 4 through fabric to top-edge DCCs | 4 by the CLKDIV routes to side DCCs |
| host_clk | 83.53 MHz, FAIL | 134.79 MHz |
| sram_clk | 155.52 MHz | 160.41 MHz |
| core_clk | 79.54 MHz, FAIL (older lock search) | 109.46 MHz |

The packer promotes the first edge clock of every bank to ECLK0 and then places each CLKDIVF by its ECLK index.
With one direction in each bank of a side, both dividers asked for CLKDIV0, and a two-direction trial stopped with
`ERROR: failed to route bank 7 ECLK0 to X0/Y46/CLKDIV0.CLKI`. The database shows that CLKDIV0 takes ECLK0 of either
bank of its side and CLKDIV1 takes ECLK1, so we park the dividers before packing (`flow/eclk_detach.py`) and move
banks 6 and 3 to ECLK1 and CLKDIV1 before placement (`flow/eclk_assign.py`).

Parking the dividers left the global promotion without a location for them, so their DCCs went to the top edge and
were fed through fabric. And because the forwarded clock also clocks the clock monitor's divider, the promotion moved
the ECLKSYNCB input onto the global net, which reached it through the ECLKCIB fabric entry. That puts a fabric route
into a source-synchronous capture clock. `eclk_assign.py` now rebinds each divided clock's DCC to one reached by the
CLKDIV route and reconnects each ECLKSYNCB to its pin. `tools/pnr_summary.py` fails a run in which an edge clock or
a global buffer is fed from fabric, and it flagged the first trial.

The beacon compared a 10-bit frame position with several constants to decide when to fetch the next snapshot word,
and that decision drove the read address across the die to the snapshot RAM. The frame is now sent in phases with
short counters, the fetch is decided a cycle ahead, and the RAM output gets its own register. In the first trial one
sram_rst register reached all 100 SRAM I/O cells on three sides. There is now one kept copy per bank.

## Not checked, or failing

- Seed 4 misses core_clk (89.19 MHz) on the lock control path above. The committed seed 1 and seeds 2 and 3 meet
  every clock.
- Hold time is not analysed by nextpnr-ecp5, so no seed shows hold.
- Capture at the pins is not timed: the LVDS data on the edge clocks, the SRAM DQ on sram_clk with its DELAYG (set
  to 0 taps until the round-trip budget exists), and RGMII on both edges. No external timing budget exists yet.
- The PLL reference and its CLKOP feedback enter the upper-right PLL through fabric tiles, because the oscillator is
  on the PCLK pin C17 rather than a PLL input pin.
- Placement is not floorplanned. The placement picture shows the static placer spreading the design over the die.
- Neither the bitstreams nor the netlist were simulated here.

![Placement, seed 1](placement-seed1.png)

## Correction

As in `runs/2026-12-21-full-2`, the core, host and osc clock nets were promoted to globals and left without a
route, which nextpnr 0.11.1 did not report. See `runs/2026-12-21-full-3/record.md`.
