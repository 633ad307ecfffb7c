# Full-size place and route, nineteenth run: the committed seed and two others meet every clock

The netlist came from `flow/synth.sh` on commit 86b0da0: full-18 with two register stages on every
slice output that a log direction uses, the frame decision worked out between them, and the log
ring's active flag taken from a flop. Synthesis gave 59,532 LUT4, 3,672 CCU2C, 48,507 flip-flops and
94 DP16KD. The four seeds ran side by side with `make seeds` while the top-level testbench shared the
machine.

## Result

| Clock | Target MHz | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| core_clk | 93.75 | 98.87 | 105.01 | 99.08 | 102.39 |
| host_clk | 125 | 132.19 | 142.55 | 144.57 | 123.62 (FAIL) |
| sram_clk | 150 | 169.92 | 169.64 | 164.93 | 154.82 |
| rgmii_rxc | 125 | 156.49 | 145.05 | 151.33 | 144.28 |
| rx sclk, directions 0 to 3 | 117.1875 | 196.85 to 235.74 | 161.92 to 208.38 | 180.64 to 201.45 | 166.64 to 209.78 |
| osc_clk | 25 | 87.01 | 70.80 | 97.05 | 98.93 |

Seeds 1, 2 and 3 meet every clock and packed (1,600,154, 1,598,497 and 1,600,475 bytes). The
committed seed 1 has 5.2% to spare on core (slack 0.552 ns), 5.4% on host (0.435 ns) and 11.7% on
sram (0.781 ns). Seed 4 misses host by 1.1%. Hold is met on every clock of every seed, worst
0.349 ns. Every crossing of every seed is inside the bound of its rule (`crossings-seed1.txt`), and
the pin timing passes on all four seeds with the same worst margins as full-18
(`pins-seed1.txt`): SRAM read setup 1.048 ns, RGMII receive window 0.198 ns each side after the
search, RGMII transmit 0.166 ns. The picture is of seed 1.

## Worst paths

    core  seed 1  0.552  10.114 = 1.655 + 8.459  7  log direction 3 group_codeword -> group_codeword CE
    host  seed 1  0.435   7.565 = 1.115 + 6.450  4  response store spare_full -> buffer DI
    sram  seed 1  0.781   5.885 = 1.295 + 4.590  5  read_copy -> syndrome DI
    host  seed 4 -0.089   8.089 = 1.222 + 6.867  3  host protocol taken_last -> taken_last LSR
    core  seed 2  1.143   9.523 = 2.195 + 7.328 10  RS solver locator -> discrepancy

The grouping no longer starts at the slice side: its worst path now runs from the group's own
codeword register through the compare with the registered decision, and on seeds 2 and 3 the RS
solver limits core instead. The ring's clear is gone from the twenty worst core endpoints of every
seed. Seed 4's miss is the host protocol's `taken_last` into its own synchronous reset, a three-level
path with 6.9 ns of routing that also missed on full-17 seed 1; it is not fixed.

## Outcome

The release condition of the committed seed and at least one other meeting every clock holds for
this netlist. `flow/seeds.sh` now applies it when `SEEDS_RULE=release` (as `make release` sets it),
and `make seeds` alone still fails on any seed that misses, so this run exited 1 on seed 4.
