# Full-size place and route, seventeenth run: no seed meets every clock

The netlist came from `flow/synth.sh` on commit 614e331, which adds to full-16 the MDIO request
taken into flops, the protocol route from flags of CLASSIFY and the register stage on every slice
output that a log direction takes (720 flip-flops more). Synthesis gave 59,493 LUT4, 3,673 CCU2C,
47,809 flip-flops and 94 DP16KD. Seed 3 routed last, 16 minutes in the router, and was lowered in
priority when the next run started.

| Clock | Target MHz | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| core_clk | 93.75 | 100.29 | 93.82 | 100.69 | 86.10 (FAIL) |
| host_clk | 125 | 119.77 (FAIL) | 119.86 (FAIL) | 125.28 | 132.49 |
| sram_clk | 150 | 178.48 | 165.45 | 129.94 (FAIL) | 136.41 (FAIL) |
| rgmii_rxc | 125 | 153.66 | 141.40 | 143.16 | 147.80 |
| osc_clk | 25 | 79.44 | 85.82 | 87.02 | 93.14 |

Hold was met on every routed seed. No bitstream was packed.

## What missed

    host seed 1  -0.349  8.349 = 2.375 + 5.974 11  epoch timebase Gray decode (16-bit half) -> upper_binary
    host seed 1  -0.274  8.274 = 1.402 + 6.872  4  host_protocol taken_last -> taken_last LSR
    host seed 2  -0.343  8.343 = 1.695 + 6.648  4  mdio phase -> mdc_low, bit_index -> shift CE
    core seed 4  -0.948 11.614 = 1.402 +10.212  4  core_rst -> slice pair_read -> rx far_stage spare_valid LSR
    sram seed 4  -0.665  7.331 = 0.395 + 6.936  0  sram_rst -> byte-lane reset copy at the pins
    sram seed 3  -1.030  7.696 = 0.935 + 6.761  3  DQ read copy -> SECDED syndrome

Most of what is left is distance: one core reset register for both halves of the die, one stage of
SRAM pin reset copies for pins on three sides, and the MDIO master spread between its pads and the
host logic. Synthesis also deepened the epoch decode's 16-bit halves to 11 LUT levels.

## Fixes that followed

Commit fb70f84: a core reset register per direction for its slice and receive core side, the SRAM
pin reset copies through a first stage of their own, the MDIO edges and shift window from flops set
a cycle ahead, and the epoch decode in two registered steps from nibble parities. The protocol's
`taken_last` loop and the SECDED syndrome from the spread DQ read registers were not changed.
