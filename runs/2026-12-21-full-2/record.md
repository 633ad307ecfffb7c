# Full-size place and route, second run

The whole image at commit 31845b7 was synthesized with `flow/synth.sh` and placed and routed on seeds 1 to 4
side by side with `make seeds`, then packed by ecppack. Tools and options were as in the first run (yosys 0.69,
`synth_ecp5 -nowidelut`, nextpnr-ecp5 0.11.1, `--placer static`, the committed LPFs, no `--timing-allow-fail` and
no `--lpf-allow-unconstrained`). Synthesis took 16 minutes and each seed 25 to 30 minutes with the four sharing
the machine.

Since the first run the slices drop the codeword in progress at a flush and commit a codeword's facts at its last
beat, failed codewords are stamped at their first marker error, and an osc reset no longer reaches the other
domains. These changes add 268 logic cells and 396 flip-flops.

## Result

Every clock is met on all four seeds, and all four bitstreams packed.

| Clock | Target MHz | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core_clk | 93.75 | 99.64 | 100.00 | 101.55 | 101.95 |
| sram_clk | 150 | 199.56 | 168.80 | 177.30 | 175.38 |
| host_clk | 125 | 142.71 | 139.74 | 139.12 | 140.17 |
| rgmii_rxc | 125 | 219.73 | 191.98 | 201.78 | 227.27 |
| osc_in | 25 | 147.12 | 135.50 | 139.76 | 134.77 |
| rx sclk, directions 0 to 3 | 117.1875 | 170 to 217 | 171 to 195 | 153 to 208 | 183 to 216 |
| rx_clock_p, monitor dividers | 234.375 | 499 to 517 | 472 to 517 | 478 to 517 | 471 to 517 |

Before and after, core clock in MHz:

| Run | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| `2026-12-21-full-1` | 109.46 | 102.55 | 100.90 | 89.19 (fail) |
| `2026-12-21-full-2` | 99.64 | 100.00 | 101.55 | 101.95 |

The spread between seeds is placement noise on the same limiting path, so the seed 4 pass is not a fix of the
first run's miss. The core clock is still limited by the lock control in `slice_align`, from `u_lock.fail_count`
to the reset or enable of the emitted beat registers (10.04 ns of 10.67 ns on seed 1, 6% margin):

    core_clk   10.04 ns  gen_direction[3].u_slice.u_align.u_lock.fail_count_TRELLIS_FF_Q
                         -> gen_direction[3].u_slice.u_align.u_lock.emit_beat_TRELLIS_FF_Q_4.LSR
    host_clk    7.01 ns  u_beacon.count_TRELLIS_FF_Q -> u_beacon.crc_TRELLIS_FF_Q_19.DI
    sram_clk    5.01 ns  u_sram_io.low_rst_TRELLIS_FF_Q -> u_sram_io.gen_dq[0].pad$IOL.LSR

## Utilization

| Resource | Used | Available |
|---|---|---|
| Logic cells (TRELLIS_COMB) | 56,464 (68%) | 83,640 |
| Flip-flops | 36,587 (44%) | 83,640 |
| Distributed RAM (TRELLIS_RAMW) | 252 | 10,455 |
| Block RAM (DP16KD) | 34 | 208 |
| Multipliers | 0 | 156 |
| Global buffers (DCCA) | 13 | 56 |
| EHXPLLL, CLKDIVF, ECLKSYNCB | 1, 4, 4 | 4, 4, 10 |

## Clock crossings

`tools/crossing_check.py` reads the routed report of each seed. nextpnr gives the longest path of every pair of
clocks, so that path bounds every path of the pair. Every pair found is in the crossing list of the tool, and every
one routes in less than one period of its destination clock, which bounds the skew of the Gray-coded buses and the
held data of the handshakes. The worst on seed 1:

    core_clk -> gen_direction[1].u_rx.sclk   6.22 ns of 8.53 ns   (reset handshake)
    gen_direction[1].u_rx.sclk -> core_clk   3.27 ns of 10.67 ns  (decision FIFO)
    osc_in -> gen_direction[1].u_rx.sclk     2.56 ns of 8.53 ns   (receive reset sequence)
    host_clk -> rgmii_rxc                    1.62 ns of 8.00 ns   (receive reset synchronizer)

The full list for the four seeds is in `crossings.txt`, and the tables of `pnr-summary.txt` come from
`tools/pnr_summary.py`.

## Not checked

Hold time is not analysed by nextpnr-ecp5. Capture at the pins (LVDS on the edge clocks, SRAM DQ and RGMII) is not
timed by this flow. The event log, capture, SRAM controller and host port are not built, so their crossings (core to
sram, sram to host) do not appear yet.

## Correction

A later check of the routed designs (`runs/hold/record.md`) found that the core, host and osc clock nets of this
run were promoted to globals but never routed, on all four seeds. nextpnr 0.11.1 left them without a route and
printed no error, so the clock figures above assume no clock delay on those three clocks, and the four bitstreams
would not work. The cause and the fix are in `runs/2026-12-21-full-3/record.md`. The crossing bounds above are
affected in the same way.
