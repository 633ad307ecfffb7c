# Full-size place and route, fifth run: pair stages, host reset copies and the direction halves

The netlist came from `flow/synth.sh` on the RTL of commit 75d4537 (the synthesis stamp matches that
tree), and `flow/seeds.sh` placed and routed seeds 1 to 4 side by side with `flow/pnr.sh` of the same
commit: placer static, the committed LPFs, the `flow/dcc_early.py` hook and the new `flow/floorplan.py`
hook, no `--timing-allow-fail`. The machine was shared with testbench builds at a load of 12 to 30.
Synthesis took 21 minutes.

This is the third attempt at the core and host clocks, after `runs/2026-12-21-full-3` and `-full-4`.
It added a register stage at each end of the route from the decision FIFO to its slice, a copy of
the host reset for each host unit, a registered header parse in `ip_receive`, the page table's block
RAM output register, and the floorplan's two halves as nextpnr regions.

## Result

Seeds 1 and 4 routed. The core clock met on both, for the first time with every global routed, while
the host and sram clocks missed on both.

| Clock | Target MHz | full-4 seed 1 | full-4 best of four | full-5 seed 1 | full-5 seed 4 |
|---|---|---|---|---|---|
| core_clk | 93.75 | 91.65 | 91.65 | **95.57** | **93.77** |
| host_clk | 125 | 109.42 | 123.26 | 101.55 | 102.59 |
| sram_clk | 150 | 158.73 | 158.73 | 130.07 | 139.49 |
| rgmii_rxc | 125 | 149.19 | 175.10 | 163.53 | 152.88 |
| rx sclk, directions 0 to 3 | 117.1875 | 127.2 to 193.6 | | 157.4 to 167.0 | 146.1 to 184.1 |
| osc_clk | 25 | 89.30 | | 75.27 | 80.35 |

| Resource | Used | Available |
|---|---|---|
| Logic cells (TRELLIS_COMB) | 71,456 (85%) | 83,640 |
| Flip-flops | 49,748 | 83,640 |
| Block RAM (DP16KD) | 90 | 208 |
| Global buffers (DCCA) | 13 | 56 |

Every clock pair of seeds 1 and 4 is in the crossing list and routes in less than one destination
period (`crossings-seed1.txt`, `crossings-seed4.txt`). Seeds 2 and 3 were still in the static
placer's strict legalisation after 2 hours 20 minutes and were stopped unrouted. Seed 4 left it after
about 80 minutes and routed in 66. No seed passed, so no bitstream was packed. Hold is met on every
clock of both routed seeds (`tools/hold_check.py` on the SDF, the same figures on each):

    hold slack worst 0.349 ns on clock $glbnet$core_clk
    hold slack worst 0.349 ns on clock $glbnet$host_clk
    hold slack worst 0.349 ns on clock $glbnet$sram_clk
    hold slack worst 0.349 ns on clock $glbnet$rgmii_rxc$TRELLIS_IO_IN
    hold slack worst 0.349 ns on clock osc_clk
    hold slack worst 0.349 to 0.351 ns on the four receive clocks, 0.469 ns on the four monitor dividers

## Cause

The worst host path starts at a flop that the placer left in the lower right, far from its unit at
the top, and the worst sram path is the reset fan-out from one flop:

    seed 1  host  9.85 ns (8.19 ns routing)  u_ip_receive.spare_full (112,73) -> u_frame_fifo.fetch_remaining (68,7)
    seed 4  host  9.75 ns (8.35 ns routing)  u_host_protocol.executor_rst (85,69) -> u_ip_receive.spare_full (120,86)
    seed 1  sram  7.69 ns (6.39 ns routing)  sram_rst (72,33) -> u_sram_controller.fabric.reg_mapped (97,79)
    seed 4  sram  7.17 ns (5.87 ns routing)  sram_rst (69,35) -> u_sram_controller.fabric.reg_mapped (93,79)

The placement picture (`placement-seed1.png`) shows the halves working for the slices, directions 0
and 1 on the left and 2 and 3 on the right, but the free units are pushed into what is left: the
host protocol sits at the bottom centre, far from the RGMII pins at the top, and parts of the core
registers are spread down the left edge.

The static placer's log gives the underlying reason. Its global placement stops at 10% overlap, and
the strict legalisation that follows nearly doubles the wire length at 85% logic use, in every run so
far, with regions or without:

| Run | HPWL before legalisation | after |
|---|---|---|
| full-4, seeds 1 to 4 (no regions) | 368k to 394k | 661k to 727k |
| halves on the full-4 netlist, seed 1 (scratch) | 368k | 640k |
| full-5, seeds 1 and 4 | 393k, 398k | 772k, 760k |

The legaliser places a cell at the nearest free bel with a growing search radius, so at this density
a tenth of the cells land tens of tiles from their neighbours, and simulated annealing refines only
locally. The static placer also takes no notice of regions in its global placement, only in
legalisation, which is why the halves made legalisation take 37 minutes to more than two hours
instead of a few minutes.

## Scratch runs beside it

These ran with `--timing-allow-fail` outside the flow, one seed each, to test the next steps:

| Run | Netlist | Result |
|---|---|---|
| halves alone | full-4 (a3db3bd) | routed: core 92.82, host 88.68, sram 152.56 MHz |
| halves and a host region at the top | full-5 | still in strict legalisation after 40 minutes, stopped |
| halves and the gearbox ring flops of each direction locked at its slice centre | full-5 | placer estimate core 55.5, host 99.4, sram 112.3 MHz (worse core), stopped when routing |
| heap placer, no regions | full-5 | no first iteration after 37 minutes, stopped |

## Next attempt

The register stages closed the core clock on both seeds that routed, so they stay (seed 4 with
0.01 MHz to spare). The remaining
misses are distance from a scattered placement. The well-founded next steps are fewer logic cells
(85% now, against the 58% that the requirement's estimate implies: the OAM message bodies of
`core_registers` belong in block RAM, and the host port is above its share), a copy of the sram reset
for each sram unit as the host reset now has, and a register stage in the handshake from the
protocol's request gate through `ip_receive` to the frame FIFO. A full-size run of those was not started in this session.
