# Full-size place and route, thirteenth run: SECDED status in two stages

The netlist came from `flow/synth.sh` on commit 459b93f, which splits the SECDED status over the
decode and output stages as named at the end of `runs/2026-12-22-full-12`. Synthesis gave 59,178
LUT4, 3,665 CCU2C, 46,640 flip-flops and 94 DP16KD. The four seeds ran side by side with `make seeds`
(placer static, the committed LPFs and hooks, no `--timing-allow-fail`) while a CI run shared the
machine.

## Result

Seeds 1 and 2 meet every clock, so nextpnr finished without error and `flow/pack.sh` packed a
bitstream for each (1,581,113 and 1,586,115 bytes). Seed 1 routed 22 minutes after the start and
seed 2 after 27. Seeds 3 and 4 stopped advancing at the tenth iteration of detailed placement (HPWL
after legalisation 554,589 and 576,260, like seeds 1 and 2 at 563,643 and 570,501) and were ended 38
minutes after the start, at least 29 of them at that iteration, so `make seeds` reports them as not
finished. The same stall ended seed 1 of full-12 and seeds 1 to 3 of full-9; its cause in nextpnr
was not looked into.

| Clock | Target MHz | seed 1 | seed 2 |
|---|---|---|---|
| core_clk | 93.75 | 93.78 | 96.04 |
| host_clk | 125 | 133.46 | 130.48 |
| sram_clk | 150 | 163.51 | 151.79 |
| rgmii_rxc | 125 | 160.03 | 159.54 |
| rx sclk, directions 0 to 3 | 117.1875 | 186.50 to 212.36 | 176.49 to 196.00 |
| osc_clk | 25 | 97.77 | 81.65 |

Logic cells 70,738 of 83,640 (84%), flip-flops 46,395, DP16KD 94 of 208. Hold is met on every clock of
both seeds, worst 0.349 ns (`hold.txt`, from `tools/hold_check.py` on the routed delays). Every
crossing is listed and routes in less than one destination period on both seeds (`crossings.txt`);
the new crossings route in 4.60 ns (core to sram, of 6.67), 3.64 ns (sram to host, of 8.00) and
2.68 ns (host to core, of 10.67) on seed 1.

## Margins

The margins are thin. Core on seed 1 is 0.03 MHz above its target, and sram on seed 2 is 1.78 MHz
above. The worst paths left:

    core seed 1  10.66 ns  event_log direction 2 hold_valid -> write_direction -> queue memory write data (9.01 ns routing)
    host seed 1   7.49 ns  event_log host_generation -> host_protocol ring_dropped -> answer_status enable
    sram seed 1   6.12 ns  capture FIFO block RAM output (4.26 ns clock to out) -> sram controller head_descriptor

The sram path is now the block RAM's own clock-to-out into one LUT, so the SECDED decode is off the
critical path. The core path is the event log's queue write, whose cone crosses the die between
direction 2's half and the log in the middle. A register stage on the log's queue write data and a
block RAM output register on the capture FIFO would give both clocks room; neither was run.
