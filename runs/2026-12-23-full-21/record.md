# Full-size run twenty-one: the release-2 RTL with the fixes of run twenty

The netlist of commit 13c7311 (the trigger RTL, the shared dual-clock FIFO, the fixes that followed
run twenty) was placed and routed on seeds 1 to 4 with `make synth seeds`. Synthesis gave
60,239 LUT4, 3,685 CCU2C, 49,744 flip-flops and 94 DP16KD, packed into 71,851 TRELLIS_COMB (85%).
`git diff 080e2cc -- constraints/` is empty: pins, I/O settings and clock constraints are those of
release 1.0.

| Seed | core_clk | host_clk | sram_clk | rgmii_rxc | Verdict |
|---|---|---|---|---|---|
| 1 | 99.64 | 138.39 | 153.35 | 130.51 | clocks met, sram margin 2.2%, crossing check failed |
| 2 | 99.75 | 123.66 | 139.82 | 130.45 | host and sram missed |
| 3 | 97.99 | 98.46 | 150.20 | 133.07 | host missed |
| 4 | 101.85 | 122.58 | 146.80 | 132.73 | host and sram missed |

Targets: core 93.76, host 125, sram 150, rgmii_rxc 125 MHz. Core met on every seed with at least
4.5%, so the Reed-Solomon solver was left as it is. Hold was met on every clock of every seed
(worst 0.349 ns).

Every sram miss, and the worst sram path of seed 1, is the write side of the readout FIFO, where the
accept decided from the full flag fed the pointer increment and then the fill-level subtraction
(7 levels):

    -0.486  data 7.152 = 2.794 + 4.358  levels 7  readout_fifo.write_pointer -> readout_fifo.write_used
       through memory_write > write_pointer_next > used_next > write_used

Every host miss is the MDIO master's shift enable, which was decided from the MDC copy and the
shift window and routed across the die to the shift register (4 levels, 7.0 to 9.0 ns of routing):

    -2.156  data 10.156 = 1.115 + 9.041  levels 4  u_mdio.mdc_low -> u_mdio.shift.CE   (seed 3)
    -0.158  data  8.158 = 1.115 + 7.043  levels 4  u_mdio.bit_index -> u_mdio.shift.CE (seed 4)

The next paths were the read side of the shared FIFO (the fetch choosing the pointer that the
availability compare reads, 6 to 7 levels) and the capture arm's post-trigger limit, compared after
the page-table entry's read multiplexer (5 levels, 4.8 ns of routing).

The crossing check failed on every seed with 25 to 27 endpoints that matched no synchronizer: the
shared FIFO's Gray pointer synchronizer inside its `gen_stream` block, the event log's ring clear
named `ring_clearing` after the net it drives, the receive frame FIFO's `write_pointer_seen` (the
held pointer of its publish handshake) and the decision FIFO reset copy below `u_reset`. Every one
was inside the bound of its rule once classified.

## Fixes that followed

- The dual-clock FIFO works out the fill level and the space flag for each outcome of the cycle in
  parallel with the full flag, and the two availability compares in parallel with the fetch, so
  the accept and the fetch only choose (unit-fifo passes, 1,314,476 checks, and every planted copy
  fails its check).
- The MDIO shift enable is a flop set a cycle ahead, as the edge already was (unit-host-network
  passes).
- The capture arm's post-trigger limit is decided as the page-table entry is written
  (unit-sram passes).
- The crossing check knows the four names above, with a test on the routed names.

The placement picture of seed 1 is `placement-seed1.png`. Pin timing and packing were run per seed
by `make seeds`. Seed 1 met every clock and packed; it failed the crossing check only. Seeds 2 to 4
missed a clock and were not packed.
