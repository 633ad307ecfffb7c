# Every crossing endpoint of the four routed seeds of 6e057d1

The crossing check used to classify only the 20 longest endpoints of a clock pair and held the
rest to the pair's strictest bound. A listing of all endpoints of seed 2 of full-size run 24 found
five flops that no pattern named, and seed 1 already failed on one of them because it was among its
pair's 20 longest. We changed `tools/timing_paths.py` to list every endpoint of every pair in
`paths.json` (format `timing-paths 2`), and `tools/crossing_check.py` to classify each one and to
fail a report that lists fewer endpoints than it counts. `paths.txt` still shows only the 20
longest of each pair.

We ran both tools on the four routed seeds of run 24 (commit 6e057d1), with the command lines of
`flow/pnr.sh` and `flow/seeds.sh`:

    python3 tools/timing_paths.py hold_arcs.json monitor_top.sdf report.json --json paths.json
    python3 tools/crossing_check.py report.json

`timing_paths.py` exited 1 on every seed after writing `paths.json`, because seeds 1, 2 and 4 miss
host_clk and sram_clk and seed 3 misses sram_clk. On seed 1 it took 35 s alone (40 s for the
version that lists the 20 longest), and 23 s to 34 s with four seeds side by side. The crossing
check took under 0.5 s per seed.

## Unnamed endpoints

| Pair | Endpoint | Launched by | Rule |
|---|---|---|---|
| host to core | `u_core_registers.counter_select_TRELLIS_FF_Q`, `_1`, `_2`, `_3` (`.M`) | `u_core_bridge.held_address` | handshake, 10.67 ns |
| host to osc | `u_host_protocol.u_osc_bridge.request_sync_TRELLIS_FF_Q.M` | `u_osc_bridge.request_toggle` | handshake, 40.00 ns |

`counter_select` is loaded from the bridge's `reg_address` in the cycle of `reg_request`, like
`address` and `body_index` beside it. The bridge changes its held address only when it issues an
access, which needs the acknowledge of the previous one back, and it changes on the same host edge
as the request toggle. The core block takes it three core edges after the toggle is first sampled,
so one core period is a safe bound, as for the other held data of the bridge.
The osc bridge's request synchronizer is the first stage of the same two-flop toggle
synchronizer that the core and SRAM bridges already had patterns for. Both are in the register
bridge rows of the crossing list now. The longest were 1.69 ns (`counter_select_TRELLIS_FF_Q_1`,
seed 1) and 1.56 ns (`request_sync`, seed 4).

| Check | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| 20 longest named, the rest under the strictest bound | fail, `counter_select_TRELLIS_FF_Q_1` | pass | pass | pass |
| every endpoint named, without the two new patterns | fail, 5 endpoints | fail, 5 endpoints | fail, 5 endpoints | fail, 5 endpoints |
| every endpoint named, with them | pass | pass | pass | pass |

With `u_core_registers.counter_held_TRELLIS_FF_Q_3.M` added at 0.5 ns to the host-to-core pair of
seed 2's `paths.json`, 75th of 75, the check failed on that endpoint alone.

## Endpoints per synchronizer

Every seed has 1,126 crossing endpoints in 36 pairs, with the same count for every synchronizer on
each seed. The four receive directions are added together in the rows of `rx_sclk[d]` and
`rx_clock_p[d]`.

| Pair | Synchronizer | Rule | Endpoints | Longest, seeds 1 to 4 (ns) | Bound (ns) |
|---|---|---|---|---|---|
| `<async>` to core | trigger_in synchronizer of the capture unit | level | 1 | 0.99, 1.38, 1.12, 1.50 | 10.67 |
| `<async>` to host | MDIO read data, sampled by the MDIO master | level | 1 | 3.35, 3.75, 3.93, 4.13 | 8.00 |
| `<async>` to osc | MISO, sampled by the SPI master | level | 1 | 1.75, 1.72, 3.16, 1.64 | 40.00 |
| `<async>` to osc | alarm and PHY interrupt synchronizers | level | 5 | 1.57, 2.04, 1.69, 1.80 | 40.00 |
| core to `<async>` | trigger output, LEDs | pins | 5 | 4.34, 4.83, 4.59, 4.51 | 8.00 |
| core to host | log ring Gray write index, generation, Gray timebase | gray | 80 | 1.84, 1.86, 1.81, 1.87 | 8.00 |
| core to host | log ring reset synchronizer | reset | 2 | 2.91, 4.21, 5.02, 4.57 | 16.00 |
| core to host | log ring up flag | level | 1 | 2.10, 3.82, 2.20, 2.10 | 8.00 |
| core to host | register bridge | handshake | 37 | 2.04, 2.75, 3.71, 3.15 | 8.00 |
| core to osc | DELAYF requests | handshake | 64 | 2.37, 1.89, 1.66, 2.70 | 40.00 |
| core to rx_sclk[d] | Gray timebase | gray | 32 | 5.20, 4.61, 4.49, 4.93 | 8.53 |
| core to rx_sclk[d] | decision FIFO Gray read pointer | gray | 24 | 1.35, 1.64, 1.55, 1.63 | 8.53 |
| core to rx_sclk[d] | decision FIFO reset synchronizer | reset | 8 | 2.96, 3.92, 3.56, 3.05 | 17.07 |
| core to rx_sclk[d] | decision FIFO up flag | level | 4 | 2.55, 2.65, 2.81, 2.94 | 8.53 |
| core to sram | capture FIFO Gray write pointer | gray | 11 | 1.54, 1.55, 1.63, 1.48 | 6.67 |
| core to sram | capture FIFO reset synchronizer | reset | 2 | 3.25, 5.39, 6.19, 4.51 | 13.33 |
| core to sram | capture FIFO up flag | level | 1 | 1.98, 1.72, 1.81, 1.92 | 6.67 |
| host to core | log release follower | gray | 14 | 1.84, 1.55, 1.54, 1.80 | 8.00 |
| host to core | log ring reset synchronizer | reset | 2 | 3.59, 4.23, 2.75, 3.10 | 21.33 |
| host to core | log ring up flag | level | 1 | 2.49, 1.23, 1.99, 1.72 | 10.67 |
| host to core | register bridge | handshake | 57 | 4.35, 5.00, 4.33, 7.64 | 10.67 |
| host to osc | register bridge request and held data | handshake | 241 | 10.30, 10.47, 11.89, 11.73 | 40.00 |
| host to rgmii_rxc | receive frame FIFO publish acknowledge | handshake | 1 | 0.98, 0.97, 1.34, 0.91 | 8.00 |
| host to rgmii_rxc | receive frame FIFO read pointer | gray | 13 | 1.11, 1.38, 1.32, 1.36 | 8.00 |
| host to rgmii_rxc | receive frame FIFO reset synchronizer | reset | 2 | 1.90, 2.21, 2.04, 1.62 | 16.00 |
| host to rgmii_rxc | receive frame FIFO up flag | level | 1 | 1.69, 1.52, 1.63, 1.14 | 8.00 |
| host to sram | readout and request FIFO reset synchronizers | reset | 2 | 2.08, 1.84, 1.91, 2.39 | 13.33 |
| host to sram | readout and request FIFO up flags | level | 1 | 1.76, 1.49, 1.46, 1.25 | 6.67 |
| host to sram | register bridge | handshake | 122 | 4.68, 5.33, 4.79, 4.71 | 6.67 |
| host to sram | request FIFO write pointer, readout FIFO read pointer | gray | 15 | 1.60, 1.37, 1.16, 1.66 | 6.67 |
| osc to `<async>` | ECLKSYNCB stop, CLKDIVF reset | pins | 8 | 5.58, 5.45, 5.02, 5.12 | 8.00 |
| osc to `<async>` | front-end resets, SPI master, PHY reset | pins | 11 | 2.17, 2.29, 2.26, 2.33 | 8.00 |
| osc to core | clock loss and clock good, reset-event toggles | level | 17 | 2.34, 1.79, 2.34, 2.08 | 10.67 |
| osc to core | domain reset synchronizers | reset | 8 | 4.33, 3.10, 7.07, 3.99 | 21.33 |
| osc to host | domain reset synchronizers | reset | 8 | 3.95, 3.26, 4.63, 4.49 | 16.00 |
| osc to host | register bridge acknowledge and data | handshake | 37 | 2.74, 3.92, 3.62, 3.82 | 8.00 |
| osc to rgmii_rxc | receive DELAYF controls | level | 10 | 1.71, 1.70, 1.81, 1.79 | 8.00 |
| osc to rgmii_rxc | receive reset synchronizer | reset | 4 | 2.29, 2.77, 3.98, 4.12 | 16.00 |
| osc to rx_sclk[d] | receive reset sequence and DELAYF controls | level | 96 | 5.53, 5.72, 5.01, 5.07 | 8.53 |
| osc to rx_sclk[d] | receive reset synchronizer | reset | 8 | 3.44, 2.70, 2.69, 3.58 | 17.07 |
| osc to sram | domain reset synchronizers | reset | 4 | 4.17, 3.40, 3.85, 5.03 | 13.33 |
| rgmii_rxc to host | receive frame FIFO Gray counters | gray | 8 | 1.60, 2.15, 1.37, 1.96 | 8.00 |
| rgmii_rxc to host | receive frame FIFO published pointer and its toggle | handshake | 14 | 1.89, 1.68, 1.18, 1.57 | 8.00 |
| rgmii_rxc to host | receive frame FIFO reset synchronizer | reset | 2 | 5.91, 2.88, 1.42, 2.52 | 16.00 |
| rgmii_rxc to host | receive frame FIFO up flag | level | 1 | 1.76, 1.53, 1.29, 2.11 | 8.00 |
| rgmii_rxc to osc | clock monitor divider | level | 1 | 0.92, 0.92, 0.91, 1.13 | 40.00 |
| rgmii_rxc to osc | receive delay search burst counts | gray | 9 | 1.20, 0.97, 1.02, 1.21 | 8.00 |
| rx_clock_p[d] to osc | clock monitor divider, two-flop synchronizer | level | 4 | 1.78, 1.42, 1.47, 2.17 | 40.00 |
| rx_sclk[d] to core | decision FIFO Gray write pointer | gray | 24 | 2.29, 1.68, 1.81, 1.77 | 8.53 |
| rx_sclk[d] to core | decision FIFO reset synchronizer | reset | 8 | 4.08, 5.74, 4.03, 5.47 | 21.33 |
| rx_sclk[d] to core | decision FIFO up flag, receive domain running | level | 8 | 4.63, 4.45, 2.80, 3.91 | 10.67 |
| sram to core | capture FIFO Gray read pointer | gray | 11 | 1.16, 1.19, 1.19, 1.32 | 6.67 |
| sram to core | capture FIFO reset synchronizer | reset | 2 | 1.75, 2.06, 1.77, 1.37 | 21.33 |
| sram to core | ring state, capture FIFO up flag | level | 18 | 1.53, 2.32, 2.12, 1.59 | 10.67 |
| sram to host | readout FIFO write pointer, request FIFO read pointer | gray | 15 | 1.18, 1.42, 1.34, 1.17 | 6.67 |
| sram to host | readout and request FIFO reset synchronizers | reset | 2 | 1.63, 1.42, 1.73, 1.50 | 16.00 |
| sram to host | readout and request FIFO up flags | level | 1 | 1.86, 1.28, 1.42, 1.49 | 8.00 |
| sram to host | register bridge | handshake | 36 | 1.65, 1.57, 1.94, 1.57 | 8.00 |
