# Full-size place and route, sixth and seventh runs: stopped unrouted

Both runs used `flow/seeds.sh` with `flow/pnr.sh` (placer static, the committed LPFs and hooks, the
direction halves of `flow/floorplan.py` as regions, no `--timing-allow-fail`), each on an export of
its commit, while testbench runs shared the machine.

| Run | Netlist | LUT4 | Flip-flops | Seeds | State when the machine stopped |
|---|---|---|---|---|---|
| sixth | commit 76e69fe (sram reset copies, registered request handshake) | 60,126 | 50,019 | 1 to 4 | seeds 1 to 3 more than 70 minutes in strict legalisation; seed 4 out of it and routing |
| seventh | commit 24b5696 (transmit ring, two stream slots) | not recorded | not recorded | 1 to 4 | all four seeds in strict legalisation |

The machine was shut down during both runs, which ended them, and their build folders were lost
with it. No seed routed, so there is no clock figure, no hold figure, no crossing list and no
placement picture from either run. The only figures kept are the placer's estimates for seed 4 of
the sixth run after legalisation, which the routed figures of earlier runs have always beaten:

    core_clk 69.6 MHz, host_clk 62.85 MHz, sram_clk 90.2 MHz (placer estimate, not routed)

These estimates are far below those of seed 4 of the fifth run, and they confirm the cause given in
`runs/2026-12-22-full-5`: the strict legalisation of the static placer scatters about a tenth of the
cells at 85% logic use. The register stages of the sixth run shorten no path that legalisation
stretches across the die.

## What follows

The sixth run decided nothing about the clocks. The eighth run (`runs/2026-12-22-full-8`) places the
netlist of commit cf7ed2e, whose RTL is that of the seventh run.
