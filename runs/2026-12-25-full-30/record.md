# Full-size run 30: every clock met on seeds 1, 3 and 4, host missed on seed 2

`make seeds` on eb0b686, the RTL of full-size run 29 with the event log's stamp mend. The trigger
record gained a second word and the overflow record a sixth, both carrying the timebase of their
event. A direction record now drops instead of waiting whenever the record next in line does not
fit, so the log's full flag is gone. The room flags no longer depend on the trigger grant, and the
sequencer state is four bits wide. Synthesis gave 61,274 LUT4 (93 more than full-29), 4,086 CCU2C,
50,386 flip-flops and 94 DP16KD, packed into 74,092 TRELLIS_COMB (88%) and 50,141 TRELLIS_FF (59%).
Sign-off ran on the routed seeds of this run. Only documents, testbenches and the client changed
after eb0b686. `make seeds` took 121 minutes, with simulations of three testbenches beside it.

| Seed | core_clk | host_clk | sram_clk | rgmii_rxc | Verdict |
|---|---|---|---|---|---|
| 1 | 102.11 | 140.17 | 173.49 | 170.82 | every clock met, hold, crossings and pin margins passed, packed |
| 2 | 98.45 | 121.55 | 158.23 | 171.23 | host missed |
| 3 | 99.23 | 140.75 | 155.52 | 153.12 | every clock met, hold, crossings and pin margins passed, packed |
| 4 | 101.93 | 140.39 | 161.97 | 154.06 | every clock met, hold, crossings and pin margins passed, packed |

Targets: core 93.76, host 125, sram 150, rgmii_rxc 125 MHz. The committed seed 1 keeps 8.9% on
core, 12.1% on host, 15.7% on sram and 36.7% on rgmii_rxc, against 10.5%, 25.5%, 9.8% and 16.5% on
full-29. Hold was met on every seed (worst 0.349 ns). The crossing check passed on every seed, 1,126
endpoints each. The pin timing gave the margins of release 1.0 on each (SRAM read setup 1.048 ns,
RGMII receive window 0.198 ns each side after the search, RGMII transmit 0.166 ns). `make seeds`
exits 2, as it does whenever a seed misses. `tools/pnr_summary.py --release seed1` on the four seeds
reported "Release rule (seed1 and one other pass): PASS".

Worst paths (slack in ns):

    core  seed 1   0.873  levels 12  u_blocks.oam_payload -> u_oam.ending_good          (7.24 ns routing)
    core  seed 1   0.996  levels  9  u_event_log.fill -> read_direction_taken LSR      (7.37 ns routing)
    core  seed 2   0.509  levels 11  u_solver.window -> discrepancy                    (7.78 ns routing)
    host  seed 2  -0.227  levels  1  u_mdio.mdc_low -> phy_mdc CE                      (7.65 ns routing)
    sram  seed 3   0.236  levels  5  reg_taken -> reg_value LSR                        (4.85 ns routing)

Seed 2 missed host on the MDC output register, the path that missed on seed 4 of full-29. The
register sits in its I/O cell at the top of the die (114, 15), `mdc_low` at (124, 30), and the
placer put the edge LUT, which also feeds the read data enable, at (75, 59), far from both. It is
not fixed. The event log's
own worst path on seed 1 runs from a queue fill flag into the read direction register and keeps
0.996 ns.

The hook:

| Seed | far | stranded | moved | no valid place nearer |
|---|---|---|---|---|
| 1 | 2,880 | 872 | 623 | 249 |
| 2 | 2,735 | 774 | 508 | 266 |
| 3 | 2,486 | 690 | 445 | 245 |
| 4 | 2,773 | 771 | 474 | 297 |

The placement of seed 1 is `placement-seed1.png`.
