# Full-size run 28: every clock met on seeds 1 and 3, core missed on seeds 2 and 4

`make seeds` on dce9148: the RTL of full-size run 27 with the delay steps' count of waiting moves
widened to 8 bits, the event log writing a due full-stamp record ahead of every record but an
overflow record, and the response store loading its job fields a cycle after the take. Synthesis
gave 61,248 LUT4, 4,098 CCU2C, 50,122 flip-flops and 94 DP16KD, packed into 74,106 TRELLIS_COMB
(89%) and 49,877 TRELLIS_FF (60%). `make seeds` took 102 minutes.

| Seed | core_clk | host_clk | sram_clk | rgmii_rxc | Verdict |
|---|---|---|---|---|---|
| 1 | 96.01 | 146.74 | 154.46 | 165.29 | every clock met, hold, crossings and pin margins passed, packed |
| 2 | 91.75 | 150.78 | 149.81 | 151.70 | core and sram missed |
| 3 | 95.56 | 142.25 | 157.88 | 149.93 | every clock met, hold, crossings and pin margins passed, packed |
| 4 | 88.95 | 146.05 | 165.92 | 156.05 | core missed |

Targets: core 93.76, host 125, sram 150, rgmii_rxc 125 MHz. The committed seed 1 keeps 2.4% on core,
17.4% on host, 3.0% on sram and 32.2% on rgmii_rxc. Hold was met on every seed (worst 0.349 ns). The
crossing check passed on every seed, 1,126 endpoints each. The pin timing gave the margins of
release 1.0 on every seed (SRAM read setup 1.048 ns, RGMII receive window 0.198 ns each side after
the search, RGMII transmit 0.166 ns). `tools/pnr_summary.py --release seed1` on the four seeds
reported "Release rule (seed1 and one other pass): PASS". The host miss of seed 3 of full-27 on the
response store's enable is gone, and host keeps at least 13.8% on every seed.

Worst paths (slack in ns):

    core  seed 1   0.250  levels 10  u_event_log.stamp_started -> ready_flag       (7.66 ns routing)
    core  seed 2  -0.233  levels 11  u_rs.u_solver.ring -> discrepancy            (8.52 ns routing)
    core  seed 2  -0.020  levels  1  core_rst -> u_slice.count_log_dropped LSR     (9.82 ns routing)
    sram  seed 2  -0.009  levels  5  fabric.head_tags -> settle                    (5.38 ns routing)
    core  seed 4  -0.576  levels  7  u_direction.result_fail -> u_oam.copy_extra LSR (9.30 ns routing)

The miss of seed 4 has a cause in synthesis. The start point is named after the log's second stage
of `result_fail`, but the flop also drives the slice's OAM logic. Yosys merged the log's two
register stages of the fail flag with the block decoder's `event_fail` and `oam_failed`, which take
the same flag through two flops of their own. The search of the netlist for a log stage flop whose
output also carries a slice name found exactly these 8 flops, two per direction. The merged flop
sits between the slice and the log, and the OAM path pays for the distance. The OAM closing path
that missed on seed 2 of full-25 may have had the same cause, which was not rechecked. The fix keeps
the two stages on both sides apart with `keep` and was placed and routed in full-29
(`runs/2026-12-25-full-29`). The misses of seed 2 are the RS solver's discrepancy (known issue 43),
the core reset into a slice counter's reset and one SRAM path 9 ps short. Neither of the last two has
a fix of its own.

The hook:

| Seed | far | stranded | moved | no valid place nearer |
|---|---|---|---|---|
| 1 | 2,554 | 710 | 477 | 233 |
| 2 | 2,709 | 760 | 487 | 273 |
| 3 | 2,336 | 660 | 442 | 218 |
| 4 | 2,465 | 687 | 443 | 244 |

The placement of seed 1 is `placement-seed1.png`.
