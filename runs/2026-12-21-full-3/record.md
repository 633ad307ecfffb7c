# Full-size place and route, third run: first whole image

This was the first run with the event log, the trigger and capture formatter, the SRAM controller, the
register blocks and the host port in the image. The netlist came from `flow/synth.sh` on the working tree of
18:11 UTC (no commit), before the timing fixes below, and seeds 1 and 2 were placed and routed with
`flow/pnr.sh` as it stood then (placer static, committed LPFs with the oscillator already on B3, no
`--timing-allow-fail`). Synthesis took 13 minutes and each seed about 55 minutes with two sharing the machine.

## Result

Both seeds failed timing on four clocks, and on both seeds the core, host, sram and osc clock nets were
promoted to globals and never routed (13 promoted, 9 `routing clock net` lines).

| Clock | Target MHz | Seed 1 | Seed 2 |
|---|---|---|---|
| core_clk | 93.75 | 86.79 | 84.46 |
| sram_clk | 150 | 137.32 | 132.36 |
| host_clk | 125 | 96.78 | 103.92 |
| rx sclk, directions 0 to 3 | 117.1875 | 153 to 169 | 108.58 to 163.35 |
| rgmii_rxc | 125 | 152.58 | 150.22 |

| Resource | Used | Available |
|---|---|---|
| Logic cells (TRELLIS_COMB) | 70,722 (85%) | 83,640 |
| Flip-flops | 46,764 | 83,640 |
| Block RAM (DP16KD) | 90 | 208 |
| Distributed RAM (TRELLIS_RAMW) | 274 | 10,455 |

## Causes

The clock figures above assume no clock delay at all, because four globals had no route. nextpnr 0.11.1 treats a
block-RAM or PLL clock pin as a fabric pin, so a global with such loads can only use globals 0 to 7, and it routes
the packer's globals in reverse order of promotion. The nine small clocks (four receive clocks, four monitor
dividers, rgmii_rxc) took globals 0 to 8 first, and core, host, sram and osc found none. It prints no error. The
same fault is present in the earlier runs `2026-12-21-full-1` and `2026-12-21-full-2`.

The data paths are real, and three of them limit:

    core_clk   11.52 ns  u_core_registers.offset -> capture state and receive-region read mux -> write decode
                         -> u_core_registers.u_stepper.disturbed.CE
    host_clk   10.33 ns  u_host_protocol.packet_done -> request_ready into u_host_network -> ip_receive
                         -> ip_transmit -> frame FIFO fetch -> fetch_remaining.DI
    sram_clk    7.28 ns  u_sram_controller.fabric.bus_write_drive -> LUT (3.97 ns route) -> every DQ TSDATA0
    rx2 sclk    9.21 ns  time_sync stage -> 5.19 ns route -> Gray decoder chain -> first_time.DI

## Fixes for the next run

- `flow/dcc_early.py`, a pre-pack hook, puts a DCC on every clock whose loads are only flop, distributed-RAM and
  I/O-register clocks, so the packer's globals are routed first. The osc domain takes a DCCA in `clock_reset`.
  `tools/hold_check.py` now fails a seed when a promoted clock has no route.
- The core register block registers its address decode, read mux and write enables, and the inputs from the
  slices.
- The request and response streams between `host_network` and `host_protocol` are registered at the boundary,
  the ready chain inside `host_network` is broken, and the host reset has local copies.
- Each DQ tristate, data and address register in the I/O cells is fed straight from a flop, one copy per bank.
- The receive domain registers the synchronized timebase bits once more before the Gray decoder.

Not checked in this run: hold (the tool did not exist yet), the crossing bounds with routed clocks, packing.
