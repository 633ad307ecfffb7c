# Full-size place and route, ninth run: capture port and protocol header check

The netlist came from `flow/synth.sh` on commit 88282b2, which takes the two fixes named at the end of
`runs/2026-12-22-full-8`: the capture port of the SRAM controller closes on its ring reset copy
instead of the raw `sram_rst`, and `host_protocol` registers its header check in CLASSIFY. Synthesis
gave 60,170 LUT4, 3,601 CCU2C, 50,062 flip-flops and 90 DP16KD. The four seeds ran side by side with
`make seeds` (placer static, the committed LPFs and hooks, no `--timing-allow-fail`).

## Result

Seed 4 routed in 51 minutes. Seeds 1 and 2 were still in strict legalisation, and seed 3 at the tenth
iteration of detailed placement, 2 hours 5 minutes after the start, and were stopped to free the
cores for the next run.

| Clock | Target MHz | full-8 seed 4 | full-9 seed 4 |
|---|---|---|---|
| core_clk | 93.75 | 82.73 | 92.00 |
| host_clk | 125 | 111.52 | 106.16 |
| sram_clk | 150 | 132.33 | 128.58 |
| rgmii_rxc | 125 | 180.77 | 163.45 |
| rx sclk, directions 0 to 3 | 117.1875 | 123.05 to 210.00 | 162.55 to 187.72 |
| osc_clk | 25 | 77.52 | 74.93 |

Logic cells 71,486 of 83,640 (85%). Hold is met on every clock, worst 0.349 ns. The crossing check
failed on one pin path, MDC (`crossings-seed4.txt`). The legaliser again doubled the wire length
(HPWL 362,913 before, 755,751 after).

## Cause

The two paths fixed for this run are gone from the reports. The new worst paths:

    host  9.42 ns (7.84 ns routing)  protocol_rst -> request_ready gate -> ip_receive spare_full, a 3.58 ns route (77,20) -> (8,11)
    core 10.87 ns (8.75 ns routing)  direction 1 frame_assembler: event_index -> frame_block -> append -> close_before -> chunk_meta
    sram  7.78 ns (5.62 ns routing)  SECDED syndrome -> weight count (carry chain) -> output_uncorrectable
    host -> pin  8.48 ns             u_mdio.phy_mdc (11,84) -> phy_mdc pin (83,0), 8.08 ns of routing

The host request handshake runs combinationally from the protocol in the middle of the die to the
parser by the RGMII pins. The sram path is the weight count of the syndrome status, which synthesis
built from adders. The core path is a seven-level cone spread over 30 rows of one direction's half.

## Fixes for the next run

- A skid stage between the parser and the protocol, with registered ready and valid, and the parser
  held in IDLE until the stage has been empty for a cycle so the packet fields stay with the bytes
  (commit 9b4d3c4).
- The SECDED status from a 256-entry table: two LUT levels instead of five, 402 against 265 MHz in a
  200 MHz out-of-context run of the decoder (commit 680cea3).
- The frame-block decode registered in the block decoder, one LUT level off the core path (56938a0).
- MDC, MDIO and its enable through I/O registers (f330e41).
- The OAM message bodies in one block RAM per slice instead of 1,920 flip-flops in `core_registers`
  and the slice buffers (about 1,380 LUT4 and 3,600 flip-flops fewer, `runs/ooc/oam_buffer.md`).

A tenth run on commit 9b4d3c4 (the first three fixes) was stopped in legalisation by a process kill
meant for seeds 1 to 3 of this run, so its results do not exist. The eleventh run takes all five.
