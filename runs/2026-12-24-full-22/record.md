# Full-size run 22: core, host and sram met on three seeds, rgmii_rxc missed on three

`make seeds` on 2e5d408 (the RTL of main after the release runs of da20082 and 683f7ff), with an
empty `build/`. Synthesis gave 60,327 LUT4, 3,712 CCU2C, 49,745 flip-flops and 94 DP16KD, packed
into 72,025 TRELLIS_COMB (86%) and 49,500 TRELLIS_FF (59%). `constraints/` is unchanged from
080e2cc. The run took 45 minutes, synthesis included, with the four seeds side by side.

| Seed | core_clk | host_clk | sram_clk | rgmii_rxc | Verdict |
|---|---|---|---|---|---|
| 1 | 99.14 | 134.88 | 171.61 | **115.51** | rgmii_rxc missed |
| 2 | 98.38 | **83.13** | 162.73 | 135.83 | host missed |
| 3 | 102.59 | 151.06 | 166.69 | **119.66** | rgmii_rxc missed |
| 4 | 97.22 | 146.33 | 172.03 | **123.23** | rgmii_rxc missed |

Targets: core 93.76, host 125, sram 150, rgmii_rxc 125 MHz. Hold was met on every seed (worst
0.349 ns), the crossing check passed on all four seeds with no unknown endpoint, and the pin timing
of each seed gave the margins of release 1.0 (SRAM read setup 1.048 ns, RGMII receive window
0.198 ns each side, RGMII transmit 0.166 ns). No seed was packed, since each missed a clock.

The event log's room flag of the release run of da20082 is gone: core keeps 3.7% or more on every
seed, the worst being seed 4's stamp-due path into the ready flag (slack 0.380 ns, 10 levels).

rgmii_rxc, seeds 1, 3 and 4: the receive frame FIFO's write side (10 levels, 5.1 to 5.7 ns of
routing):

    -0.657  data 8.657 = 2.978 + 5.679  levels 10  u_frame_fifo.u_fifo.write_pointer -> u_frame_fifo.u_fifo.write_pointer   (seed 1)
       through write_pointer > u_mac_receive.header_pending > read_side_up > u_mac_receive.overflow > ...

The full compare of the write pointer with the read pointer that the write side keeps feeds the
MAC's store decision, the accept and an 11-bit carry chain for the pointer increment. Out of
context the same path took the unit to 146.58 to 168.89 MHz against 167 (`runs/ooc/release2_units.md`).

host_clk, seed 2: one flop of the receive request stage, `u_request_stage.spare_valid`, was placed
at tile (15, 9), while every other cell of the stage and the cells it connects to lie at (84 to 88,
64 to 69). Its own enable took 11.46 ns of routing through one LUT (slack -4.030 ns). The static
placer's legalisation had left it there and the refinement did not move it back, as with the SRAM
error register and the SRAM reset copy on seeds 3 and 4 of the release run of da20082.

## Fixes that followed

- The dual-clock FIFO keeps its write pointer plus one and its full flag as flops; the flag is
  compared in Gray code with the synchronizer output, so it equals the binary compare in every
  cycle and neither an adder nor the Gray decoder follows the accept (`runs/ooc/release2_units.md`).
  Full-size run 23 (`runs/2026-12-24-full-23`) met every clock on all four seeds with it.
- For the stranded flop, `flow/stranded_cells.py` was written as a pre-route hook and run once with
  this netlist and seed 2 (`flow/pnr.sh` with `--pre-route flow/stranded_cells.py` added): it found
  728 stranded cells and moved 583, the request stage's flop from (15, 9) to (94, 93), and the seed
  met every clock: core 95.17, host 140.10, sram 172.18 and rgmii_rxc 128.01 MHz, hold 0.349 ns,
  crossing check passed. Core lost 3.2 MHz and rgmii_rxc 7.8 MHz against the run without it, and
  full-23 closed without it, so it is not in `flow/pnr.sh` (`doc/floorplan.rst`).

The placement of seed 1 is `placement-seed1.png`.
