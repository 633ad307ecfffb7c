# Seeds that never left detailed placement: cause and fix

Seeds 3 and 4 of `runs/2026-12-22-full-13`, seed 1 of full-12 and seeds 1 to 3 of full-9 stopped
at the tenth iteration of detailed placement and were ended by hand. We ran seeds 3 and 4 of the
full-13 netlist again with the committed LPFs and hooks and `--verbose`, which prints the window
diameter of nextpnr's simulated-annealing refinement after every iteration:

    iter #9: temp = 0.000000, timing cost = 1850, wirelen = 477196, dia = 2, Ra = 0.08
    iter #10: temp = 0.000000, timing cost = 1694, wirelen = 474006, dia = 2, Ra = 0.08
    iter #11: temp = 0.000000, timing cost = 1690, wirelen = 471527, dia = 2, Ra = 0.07

Both seeds printed iteration 11 with a diameter of 2, which the acceptance rate of 0.07 shrinks to 1,
and printed nothing more; an iteration had taken about 13 s. Each process kept one core busy. In
15 s, `perf record` took 58,719 samples of seed 3, nearly all in about 400 bytes of code around
0x2ca740 that holds a 64-bit xorshift (shifts of 12, 25 and 27) and no call: the placer's random
bel search, spinning.

That search, for a cell held in a region, clamps the cell's location to the region, draws a tile
within the diameter of it and retries until the tile holds a bel of the cell's type inside the
region. The static placer leaves some region cells a column or two outside their region (seed 1 of
full-13 finished with cells of direction 2 at columns 54 and 55, left of the right region at 56).
Block RAM sits only in some columns (..., 53, 55, 58, 60, ... in the placements), and columns 56 and
57 hold none. A slice block RAM of direction 2 or 3 left of column 56 is clamped to column 56, and
with a diameter of 1 the search sees columns 55 to 57: 55 is outside the region and 56 and 57 have
no block RAM, so it never returns. The left region ends at column 70, where column 69 holds block
RAM, so it cannot hang the same way. Seeds that finished had no such block RAM when the diameter
reached 1.

## Fix

The right region now starts at column 55, which holds block RAM, and `flow/floorplan.py` checks
before placement that every bel type of each region has bels within one tile inside each edge
beyond which the die has bels of that type. With the old edge the check stops nextpnr:

    RuntimeError: floorplan: right region left edge 56 has no DP16KD bel within one tile inside

With the new edge, seeds 3 and 4 of the full-13 netlist ran again as a test of the fix (seed 4 with
`--verbose`). Both went through refinement at a diameter of 1 and routed; the netlist is the old one,
so the clocks show only that the seeds now finish:

| Seed, full-13 netlist, new edge | core_clk | host_clk | sram_clk |
|---|---|---|---|
| 3 | 94.59 | 109.52 (FAIL) | 143.18 (FAIL) |
| 4 | 92.37 (FAIL) | 129.07 | 155.98 |

The host figure of seed 3 comes from the receive frame FIFO of the host port, whose `spare_valid`
flop was placed 47 rows from the logic that resets it (3.29 and 3.19 ns of routing on one path).
The next full-size run uses the new edge on all four seeds.

No placement picture is kept for the stalled runs, because nextpnr writes cell locations only after
routing.
