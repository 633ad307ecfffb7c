# Full-size place and route, fourteenth run: every seed finishes, margins move

The netlist came from `flow/synth.sh` on commit 0b6648c: the right floorplan region from column 55
(`runs/2026-12-22-seed-stall`), the event log queue write from registers, the protocol's log-copy
decision a cycle later, the capture FIFO read through the block RAM output register and the
registered trigger accept. Synthesis gave 59,036 LUT4, 3,647 CCU2C, 46,737 flip-flops and 94 DP16KD.
The four seeds ran side by side with `make seeds` while seven simulation and out-of-context jobs
shared the machine.

## Result

All four seeds left detailed placement and routed, 33 to 36 minutes after the start, so the stall
is gone. None met every clock, so nextpnr ended each with an error and nothing was packed.

| Clock | Target MHz | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| core_clk | 93.75 | 103.31 | 93.97 | 107.69 | 106.13 |
| host_clk | 125 | 126.04 | 116.50 | 123.72 | 118.23 |
| sram_clk | 150 | 147.43 | 146.84 | 154.06 | 151.77 |
| rgmii_rxc | 125 | 175.22 | 175.69 | 145.86 | 168.58 |
| rx sclk, directions 0 to 3 | 117.1875 | 180.67 to 200.40 | 165.02 to 197.36 | 172.32 to 193.54 | 175.10 to 216.92 |
| osc_clk | 25 | 92.84 | 91.48 | 93.32 | 79.62 |

Core gained 10 to 14 MHz on three seeds (93.78 and 96.04 on full-13). Hold is met on every clock of
every seed, worst 0.349 ns. The crossing check, with the new rule that holds a pair carrying a Gray
pointer to the smaller period, fails once: on seed 2 the core reset reaches the sram-side reset
synchronizer of the capture FIFO in 6.89 ns against 6.67 (5.17 ns of it one route), which hides
whether the Gray write pointer beside it is inside the bound (`crossings.txt`). The pin timing fails
on every seed on the RGMII receive window, which no fixed DELAYG covers over the assumed clock
insertion range (-0.505 ns setup at the low end, -0.497 ns hold at the high end).

The crossing check was shown failing on a bad input before this run: a copy of the full-13 seed 1
report with the sram to core path scaled to 8.00 ns gives

    crossing_check: /tmp/bad-report.json: sram_clk -> core_clk routes in 8.00 ns, bound 6.67 ns (gray)
    crossing_check: FAIL, 1 problems

## Worst paths

From `tools/timing_paths.py` on each seed (slack ns, data = logic + routing, LUT levels):

    host seed 2  -0.584  8.584 = 1.222 + 7.362  3  frame FIFO spare_valid -> spare_valid LSR (read_clear)
    host seed 2  -0.180  8.180 = 1.295 + 6.885  5  host_protocol port_rst -> ip_transmit write_data CE
    host seed 4  -0.458  8.458 = 1.655 + 6.803  7  ip_transmit state -> ip_transmit state CE
    host seed 4  -0.099  8.099 = 0.755 + 7.344  2  host_protocol packet_done -> packet_done CE
    sram seed 1  -0.117  6.783 = 1.475 + 5.308  6  sram controller advance_last -> read_count CE
    sram seed 2  -0.144  6.810 = 1.655 + 5.155  7  sram controller read_address_next -> before_last
    sram seed 4   0.148  6.518 = 1.191 + 5.327  3  page_table ready -> capture FIFO block RAM CEB
    core seed 2   0.024 10.642 = 1.835 + 8.807  8  core_rst -> capture first_word (write space, trigger, frame)

The host port is split across the die: the host network sits at the top centre by the RGMII pins and
the host protocol at the bottom centre by the SRAM controller and the log ring, so every signal
between them, their resets included, carries 6 to 7 ns of routing. The sram paths are the SRAM
controller's issue logic, which this netlist still had in its old form.

## Fixes that followed

- The receive frame FIFO clear is a flop (038c021), and a request frame is now dropped in the first
  5 host cycles after a host reset instead of 4.
- The aligner's hunt and rehunt picks in two stages, 4 LUT levels at full-size synthesis (9526bf3).
- The SRAM controller's issue decision from flops, with two idle cycles at a read-to-write turnaround.
- Registers at the boundary between the host protocol and the host network, local reset copies, and
  the protocol's enables from flops.
- The capture unit's reset cone out of the record word, and the capture FIFO's read enables from its
  own flops.
- The RGMII receive delay as a DELAYF that a search in the device moves to the middle of the window
  of good frames.
