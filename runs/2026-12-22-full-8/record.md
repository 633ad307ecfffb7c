# Full-size place and route, eighth run: transmit ring and sram reset copies, seed 4 routed

The netlist came from `flow/synth.sh` on commit cf7ed2e (RTL of commit 24b5696: the sram reset copies
and registered request handshake of 76e69fe, and the transmit ring). Synthesis gave 60,105 LUT4,
3,600 CCU2C, 50,062 flip-flops and 90 DP16KD. Seeds 1 and 4 ran side by side with `flow/pnr.sh` of the
same commit (placer static, the committed LPFs and hooks with the direction halves, no
`--timing-allow-fail`), on a machine shared with the release testbench run and a CI run (load 16 to
22 on 15 cores). Seeds 2 and 3 were not started, to leave the cores to those runs.

This is the fourth attempt at the core, host and sram clocks, after `runs/2026-12-22-full-5` and the
unrouted sixth and seventh runs (`runs/2026-12-22-full-6`).

## Result

Seed 4 routed in 57 minutes (legalisation, placement and 27 minutes of routing). Seed 1 had left
legalisation (HPWL 746,699) and was still being placed when this record was written.

| Clock | Target MHz | full-5 seed 1 | full-5 seed 4 | full-8 seed 4 |
|---|---|---|---|---|
| core_clk | 93.75 | 95.57 | 93.77 | 82.73 |
| host_clk | 125 | 101.55 | 102.59 | **111.52** |
| sram_clk | 150 | 130.07 | 139.49 | 132.33 |
| rgmii_rxc | 125 | 163.53 | 152.88 | 180.77 |
| rx sclk, directions 0 to 3 | 117.1875 | 157.4 to 167.0 | 146.1 to 184.1 | 123.05 to 210.00 |
| osc_clk | 25 | 75.27 | 80.35 | 77.52 |

Logic cells 71,423 of 83,640 (85%), flip-flops 49,820. Every crossing is listed and routes in less
than one destination period (`crossings-seed4.txt`). Hold is met on every clock, worst 0.349 ns
(0.469 ns on the four monitor dividers). No seed passed, so no bitstream was packed.

## Cause

    host  8.97 ns (6.84 ns routing)   u_host_protocol.header (89,63) -> u_host_protocol.settle_to_execute (55,67)
    core 12.09 ns (10.68 ns routing)  direction 2 decision_fifo.read_clear (119,90) -> near_stage.spare_valid (121,91)
    sram  7.56 ns (6.19 ns routing)   sram_rst (68,41) -> capture FIFO block RAM u_capture.u_fifo.memory (105,82)

The host path improved by 9 MHz: the request handshake no longer limits it, and the worst path is
now inside `host_protocol`, between cells 34 tiles apart. The core path joins two flops two tiles
apart with 10.68 ns of routing, a detour through a congested corner of direction 2's half, so it is
congestion and not distance. The sram path is a reset fan-out that the reset copies of 76e69fe did
not reach: the capture FIFO's sram side still takes `sram_rst` itself, across the die. The legaliser
again doubled the wire length (HPWL 361,973 before, 759,619 after on seed 4).

## Next attempt

A copy of the sram reset for the capture FIFO's read side, placed with it; a register stage between
the header fields of `host_protocol` and its execute decision; and fewer logic cells in the crowded
halves (known issue 4), which is the cause behind the core detour and the legaliser's spread. These
were not run in this session.
