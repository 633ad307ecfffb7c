# Full-size place and route, fourth run: whole image with every global routed

The netlist came from `flow/synth.sh` on the tree of commit a3db3bd (the RTL of the whole image with the timing
fixes of `runs/2026-12-21-full-3`), and `make seeds` placed and routed seeds 1 to 4 side by side with `flow/pnr.sh`
of commit c37d9a6: placer static, the committed LPFs, the `flow/dcc_early.py` hook, no `--timing-allow-fail`.
Synthesis took 16 minutes and each seed 65 to 90 minutes with the four sharing the machine.

Four RTL changes came after this netlist and were not placed: the restart-record settle time in `event_log`, the
Icarus-readable rewrites of `secded_pkg`, `host_registers`, `host_protocol`, `ip_receive` and `core_registers`
(same logic), and the reset of the SRAM read address (commit 0d57908).

## Result

All 13 globals were routed this time (the packer's four globals with block-RAM loads on globals 0 to 3, the osc
DCCA and the eight buffered receive and monitor clocks after them). The core and host clocks still miss on every
seed, the sram clock on seed 2, and no seed passed, so no bitstream was packed.

| Clock | Target MHz | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core_clk | 93.75 | 91.65 | 75.57 | 89.47 | 74.43 |
| host_clk | 125 | 109.42 | 78.17 | 123.26 | 100.92 |
| sram_clk | 150 | 158.73 | 144.47 | 155.26 | 155.01 |
| rgmii_rxc | 125 | 149.19 | 175.10 | 150.65 | 167.98 |
| rx sclk, directions 0 to 3 | 117.1875 | 127.2 to 193.6 | 130.3 to 176.8 | 146.2 to 192.6 | 117.6 to 201.5 |
| osc_clk | 25 | 89.30 | 80.91 | 86.65 | 90.76 |

| Resource | Used | Available |
|---|---|---|
| Logic cells (TRELLIS_COMB) | 70,932 (85%) | 83,640 |
| Flip-flops | 48,463 | 83,640 |
| Distributed RAM (TRELLIS_RAMW) | 274 | 10,455 |
| Block RAM (DP16KD) | 90 | 208 |
| Global buffers (DCCA) | 13 | 56 |

Hold, from `tools/hold_check.py` on seed 1 (seed 4 gives the same figures):

    hold slack worst 0.349 ns on clock $glbnet$core_clk
    hold slack worst 0.349 ns on clock $glbnet$host_clk
    hold slack worst 0.349 ns on clock $glbnet$sram_clk
    hold slack worst 0.349 ns on clock $glbnet$rgmii_rxc$TRELLIS_IO_IN
    hold slack worst 0.349 ns on clock osc_clk
    hold slack worst 0.349 to 0.351 ns on the four receive clocks, 0.469 ns on the four monitor dividers

Every clock pair of the four seeds is in the crossing list and routes in less than one destination period
(`crossings.txt`).

## Cause

The worst paths are routing, 80 to 90% of each:

    seed 1  core 10.91 ns (8.90 ns routing)  gen_direction[0].u_slice.u_rs.u_solver.ring -> discrepancy.M
    seed 3  core 11.18 ns (9.88 ns routing)  gen_direction[3].u_rx.fabric.restart_pending -> u_slice.u_align.u_gearbox.ring.CE
    seed 4  core 13.43 ns (12.14 ns routing) the same path as seed 3
    seed 1  host  9.14 ns (7.74 ns routing)  host_rst -> u_host_protocol.u_store.spare_full.LSR
    seed 4  host  9.91 ns (8.61 ns routing)  u_frame_fifo.byte_data -> u_ip_receive.ip_fixed_ok.CE

The floorplan picture (`placement-seed1.png`) shows why. The placer keeps no unit beside its I/O: the RS decoder
of direction 2, whose receive bank is on the right edge, sits in the top left, direction 0's slice lies across
the upper right, and the host port is spread down the right side. The decision FIFO of a direction is read at its
receive bank and feeds the gearbox of a slice half the die away, and the host units straddle the core registers.
The register and pipeline fixes of the third run removed the long logic chains, so what is left is distance.

## Next attempt

The floorplan of the specification as nextpnr regions (each slice in the quarter of the die beside its receive
bank, the log, capture and SRAM controller in the lower middle, the host port in the upper middle, the regions
overlapping at their seams), together with a register stage between each decision FIFO and its slice, which would
cut the seed 3 and 4 core path on any placement. A scratch run of the regions on this netlist was started on two
seeds. The static placer honoured regions in a small test, but on the whole image seed 1 was still legalising
against the region densities after 40 minutes, and seed 2 reached its refinement and then made no progress for
35 minutes. Both were stopped to free the machine, so the regions gave no figure and are not committed.
