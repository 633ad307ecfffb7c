# Full-size run 27: every clock met on seeds 1, 2 and 4, host missed on seed 3

`make seeds` on 211bb6f: the RTL of full-size run 26 with the SRAM pin reset copies fed through one
head stage and the read syndrome over two cycles, and the stranded-cell hook leaving alone a cell
whose neighbours do not form one group. Synthesis gave 61,142 LUT4, 3,694 CCU2C, 49,989 flip-flops
and 94 DP16KD, packed into 72,780 TRELLIS_COMB (87%) and 49,744 TRELLIS_FF (59%).

| Seed | core_clk | host_clk | sram_clk | rgmii_rxc | Verdict |
|---|---|---|---|---|---|
| 1 | 103.05 | 146.89 | 164.61 | 164.26 | every clock met, hold, crossings and pin margins passed, packed |
| 2 | 99.95 | 146.97 | 164.88 | 151.75 | every clock met, hold, crossings and pin margins passed, packed |
| 3 | 108.80 | 122.35 | 176.68 | 165.13 | host missed |
| 4 | 108.11 | 131.37 | 154.04 | 167.48 | every clock met, hold, crossings and pin margins passed, packed |

Targets: core 93.76, host 125, sram 150, rgmii_rxc 125 MHz. The committed seed 1 keeps 9.9% on core,
17.5% on host, 9.7% on sram and 31.4% on rgmii_rxc. Hold was met on every seed (worst 0.349 ns). The
crossing check passed on every seed, 1,126 endpoints each, every one named by a synchronizer of its
pair and inside its rule's bound, the pin pairs among them. The pin timing gave the margins of
release 1.0 on every seed (SRAM read setup 1.048 ns, RGMII receive window 0.198 ns each side after
the search, RGMII transmit 0.166 ns). Routing took 30 to 34 minutes per seed.

`make seeds` exits 2, as it does whenever a seed misses. `tools/pnr_summary.py --release seed1` on
seeds 1, 2 and 4 reported "Release rule (seed1 and one other pass): PASS".

Neither the DQ lane reset chain nor the read syndrome is among the 20 worst sram endpoints of any
seed. On seed 1 the head stage sits at (78,90), between `sram_rst` at (97,83) and the lanes at
columns 3 to 7 and 122 to 124. The worst sram paths are now the readout FIFO's full flag (seed 1,
0.591 ns) and the readout FIFO's reset into the read count enable (seed 4, 0.174 ns).

The hook:

| Seed | far | stranded | moved | no valid place nearer |
|---|---|---|---|---|
| 1 | 2,491 | 636 | 383 | 253 |
| 2 | 2,151 | 659 | 451 | 208 |
| 3 | 2,536 | 695 | 486 | 209 |
| 4 | 2,793 | 727 | 458 | 269 |

Miss (slack in ns):

    host  seed 3  -0.173  levels 3  u_host_protocol.u_store.state -> take_waiting -> response_mac CE  (7.24 ns routing)

The enable of the 48-bit `response_mac` register of the response store, with 7.24 ns of routing on
three LUT levels. It is not fixed. A `make seeds SEEDS_RULE=release` started after the run reran
seed 3 from the start, since a seed that missed has no stamp, and was ended; it had deleted seed
3's routed reports, so the figures of seed 3 above come from the run's log and the crossing and pin
checks made by hand before it.

The placement of seed 1 is `placement-seed1.png`.
