# Full-size place and route, fifteenth run: the committed seed meets every clock with margin

The netlist came from `flow/synth.sh` on commit 7d7ecfe, which adds to full-14 the registered
receive frame FIFO clear, the aligner's two-stage pick, the SRAM controller with read groups and its
slot decision from flops, and the RGMII receive DELAYF with its search. Synthesis gave 59,325 LUT4,
3,672 CCU2C, 46,890 flip-flops and 94 DP16KD. The four seeds ran side by side with `make seeds`.

## Result

Seed 1, the committed seed, meets every clock with at least 3.8% to spare, so nextpnr finished
without error and `flow/pack.sh` packed a bitstream of 1,589,314 bytes. Each of the other three
seeds missed one clock by less than 4%.

| Clock | Target MHz | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| core_clk | 93.75 | 97.33 | 97.06 | 93.54 (FAIL) | 97.35 |
| host_clk | 125 | 131.73 | 130.01 | 125.41 | 124.12 (FAIL) |
| sram_clk | 150 | 159.90 | 144.95 (FAIL) | 158.20 | 156.54 |
| rgmii_rxc | 125 | 162.36 | 150.85 | 167.59 | 149.16 |
| rx sclk, directions 0 to 3 | 117.1875 | 165.81 to 194.59 | 176.83 to 194.63 | 162.65 to 206.02 | 160.62 to 198.45 |
| osc_clk | 25 | 82.86 | 97.79 | 79.14 | 94.01 |

Hold is met on every clock of every seed, worst 0.349 ns. Every crossing of every seed is inside the
bound of its rule, each endpoint held to its own synchronizer's rule from the setup path report
(`crossings.txt`); the Gray pointers route in at most 2.2 ns, the capture FIFO's read pointer in
1.61 ns of 6.67. `tools/pin_timing.py` passes on all four seeds (`pins-seed1.txt`): the RGMII
receive check is now a DELAYF reach of 0.396 ns and a window of 0.198 ns each side after the
search, at the low end of the assumed RXC insertion; the SRAM read setup is 1.048 ns.

## Worst paths of the seeds that missed

    sram seed 2  -0.233  6.899 = 1.295 + 5.604  5  page_table ready -> capture FIFO advance, fetch -> available
    core seed 3  -0.025 10.691 = 1.655 + 9.036  7  slice oversize_valid -> log_direction decided_codeword, tail, close -> group_codeword CE
    host seed 4  -0.057  8.057 = 1.835 + 6.222  8  host_protocol header -> capture_address_ok -> route
    host seed 3   0.026  7.974 = 0.935 + 7.039  3  mdio phy_mdc (by its pad register) -> shift CE

## Fixes that followed

The capture FIFO read port through a two-entry skid (c9ebe9b) and the capture record chosen a cycle
ahead with the core reset out of its decisions (7a5b556) take the sram path and the remaining core
reset cone. The host protocol's route is registered in CLASSIFY and the frame builder takes the
response bytes into flops (host margin merge). The MDIO master decides its edges from an inverted
copy of MDC (1954829). The slice-to-log inputs of each log direction get one register stage.
