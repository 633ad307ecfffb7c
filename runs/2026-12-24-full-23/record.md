# Full-size run 23: every clock met on all four seeds

`make seeds` on 74d8231, the RTL of full-size run 22 with the dual-clock FIFO's write pointer plus
one and full flag kept as flops (`runs/ooc/release2_units.md`), with an empty `build/`. Synthesis
gave 60,390 LUT4, 3,707 CCU2C, 49,767 flip-flops and 94 DP16KD, packed into 72,070 TRELLIS_COMB
(86%) and 49,522 TRELLIS_FF (59%). `git diff --stat 080e2cc 74d8231 -- constraints/` prints
nothing: the pins, I/O settings and clock constraints are those of release 1.0.

| Seed | core_clk | host_clk | sram_clk | rgmii_rxc | Verdict |
|---|---|---|---|---|---|
| 1 | 100.01 | 151.31 | 167.25 | 157.46 | every clock met, packed; crossing check failed on one unknown endpoint (below) |
| 2 | 98.75 | 139.74 | 181.26 | 149.30 | every check passed, packed |
| 3 | 99.44 | 137.38 | 158.43 | 176.83 | every check passed, packed |
| 4 | 94.20 | 142.15 | 166.97 | 158.98 | every check passed, packed |

Targets: core 93.76, host 125, sram 150, rgmii_rxc 125 MHz. On seed 1 that is 6.7% to spare on
core, 21.0% on host and 11.5% on sram. The four receive clocks ran at 153.89 MHz or more against
117.19. Hold was met on every seed (worst 0.349 ns), and the pin timing of each seed gave the
margins of release 1.0 (SRAM read setup 1.048 ns, RGMII receive window 0.198 ns each side after the
search, RGMII transmit 0.166 ns). Every seed met every clock and packed.

Worst paths of seed 1 (slack in ns):

    core   0.667  levels 10  u_slice.u_result.read_pointer -> position_held   (direction 2, 7.80 ns routing)
    host   1.391  levels  6  u_host_protocol.stream_age -> stream_due
    sram   0.687  levels  6  table_page -> page_table.collided
    rgmii  1.649  levels  7  u_mac_receive.crc -> u_frame_fifo.u_fifo.write_pointer_plus_one (enable)

The receive frame FIFO's full compare and pointer adder, the worst rgmii_rxc path on three seeds of
full-22, are gone from the top of every seed.

The crossing check of seed 1 met an endpoint that it did not know: the SRAM register bridge's held
address reaches the page table's collision flag (`page_table.collided`, 4.39 ns against the
destination period of 6.67 ns), which compares it with the page being written. On seeds 2 to 4 that
endpoint was not among the 20 longest of the 140 host-to-sram endpoints. The flag and the page
table's block-RAM read address, which takes the same held address, are now held data of the
register bridge in `tools/crossing_check.py` (cead3b4, with a test that also refuses the SRAM-side
entry beside the flag). With it, the check passes on all four seeds of this run.

The placement of seed 1 is `placement-seed1.png`.
