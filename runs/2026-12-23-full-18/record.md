# Full-size place and route, eighteenth run: seeds 2 and 3 meet every clock, the committed seed misses core

The netlist came from `flow/synth.sh` on commit a774cdf, the RTL of this tree: full-17 with a core
reset register per direction for its slice and receive core side, the SRAM pin reset copies through
a first stage, the MDIO edges and shift window from flops set a cycle ahead, the epoch decode from
nibble registers, and the new reset copies loading set at configuration. Synthesis gave 59,472 LUT4,
3,674 CCU2C, 47,826 flip-flops and 94 DP16KD. The four seeds ran side by side with `make seeds`
while the top-level testbench shared the machine.

## Result

| Clock | Target MHz | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| core_clk | 93.75 | 91.50 (FAIL) | 100.35 | 101.40 | 88.55 (FAIL) |
| host_clk | 125 | 140.04 | 140.10 | 150.78 | 139.88 |
| sram_clk | 150 | 159.82 | 166.28 | 171.50 | 166.53 |
| rgmii_rxc | 125 | 157.95 | 144.13 | 141.56 | 156.35 |
| rx sclk, directions 0 to 3 | 117.1875 | 146.82 to 202.72 | 173.01 to 205.21 | 145.39 to 195.85 | 163.69 to 209.82 |
| osc_clk | 25 | 82.64 | 90.38 | 84.89 | 87.35 |

Seeds 2 and 3 meet every clock, with 7.0% and 8.2% to spare on core, 12.1% and 20.6% on host and
10.9% and 14.3% on sram. The committed seed 1 misses core by 2.4%, and seed 4 by 5.5%, so the
release condition (the committed seed and one other) is not met by this run. Host and sram now meet
on every seed with at least 6.5% to spare. Hold is met on every clock of every seed, worst 0.349 ns.
Every crossing of every seed is inside the bound of its rule (`crossings-seed1.txt` for seed 1), and
the pin timing passes on all four seeds (`pins-seed1.txt`). Seeds 2 and 3 packed (1,595,853 and
1,592,841 bytes). The pictures are of seed 1, the committed seed, and seed 2, which met.

## What missed

    core seed 4  -0.627 11.293 = 1.655 + 9.638  7  log direction 3 oversize_valid (input stage) -> decided_codeword, close_pending -> group_codeword CE
    core seed 1  -0.263 10.929 = 2.122 + 8.807  8  log ring clear -> host_side_up -> grant -> ready_flag -> read_direction_taken LSR
    core seed 1   0.251 10.415 = 1.655 + 8.760  7  log direction 1 oversize_valid (input stage) -> group_codeword CE

The register stage on the slice outputs did not shorten the grouping path: the placer put the stage
flops beside their slices, so the seven LUT levels of the bad-frame grouping still see 8.8 to 9.6 ns
of routing from the stage to the log at the bottom centre. Seed 1's worst path is the log ring's
clear, a flop of the host-side handshake, feeding the queue's read grant through five levels into a
synchronous reset.

## What was not done

No further run was made in this session. The next fixes named by these paths are a second stage on
the log's side of the slice outputs (or the grouping decision split over two cycles) and the ring's
clear taken out of the read grant; neither is built.
