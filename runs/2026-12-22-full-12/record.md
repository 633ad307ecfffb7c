# Full-size place and route, twelfth run: SECDED decode stage and the request stage's empty flag

The netlist came from `flow/synth.sh` on commit 7a30ae4, which adds the two fixes named at the end of
`runs/2026-12-22-full-11`: the SECDED flips and status registered in a decode stage of their own, and
the empty flag of the request stage taken from the stage's own flops. Synthesis gave 59,153 LUT4,
3,653 CCU2C, 46,633 flip-flops and 94 DP16KD. The four seeds ran side by side with `make seeds` while
the release testbench runs and a CI run shared the machine.

## Result

Seeds 2, 3 and 4 routed within 45 minutes. Seed 1 was still at the tenth iteration of detailed
placement after 50 minutes and was stopped to free the cores for the next run.

| Clock | Target MHz | seed 2 | seed 3 | seed 4 | best before |
|---|---|---|---|---|---|
| core_clk | 93.75 | **99.53** | **102.28** | 93.48 | 105.15 (full-11) |
| host_clk | 125 | 111.79 | **131.63** | 118.65 | 128.98 (full-11) |
| sram_clk | 150 | 134.97 | 141.64 | 136.28 | 139.49 (full-5) |
| rx sclk, directions 0 to 3 | 117.1875 | 153.70 to 221.88 | 161.97 to 224.52 | 171.06 to 211.33 | |
| osc_clk | 25 | 97.19 | 94.39 | 84.53 | |

Seed 3 meets every clock but sram. Logic cells 70,673 of 83,640 (84%), flip-flops 46,388. Hold is met
on every clock of the three seeds, worst 0.349 ns, and every crossing is listed and routes in less
than one destination period (`crossings.txt`).

## Cause

    sram seed 3  syndrome -> decode_status, ten LUT levels, 7.06 ns (5.04 ns routing)
    host seed 2  u_mdio.phy_mdc -> rising -> reading enable -> shift, 8.95 ns, three long routes
    core seed 4  event_log direction 2 hold_valid -> queue memory write data, 10.70 ns

The decode stage removed the encode tree from the status path, but abc built the OR of the 72 column
compares behind the status as a chain ten LUTs deep. This is now the worst sram path on all three
seeds. The MDIO master's logic is pulled between its I/O registers at the pins and the protocol, and
its phase counter, edge decode and shift enables spread out after it.

## Fix for the next run

The decode stage registers the weight of each syndrome nibble as a one-hot and the match with a
weight-5 column, and the output stage forms the status from those (commit 459b93f). The parts match
`syndrome_status` on all 256 syndromes. `sram_controller_fabric` alone reaches 206.78 MHz at a
200 MHz target on seed 3 (`flow/ooc.sh`).
