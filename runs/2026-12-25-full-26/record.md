# Full-size run 26: core and host met on every seed, sram missed on seeds 1, 2 and 4

`make seeds` on 209927c: the RTL of full-size run 25 with the event log's owed-restart flag kept in
a flop, and `flow/stranded_cells.py` run by `flow/pnr.sh` before routing, searching up to 100 tiles
for a free place nearer to the cell's neighbours. Synthesis gave 61,153 LUT4, 3,683 CCU2C, 49,875
flip-flops and 94 DP16KD, packed into 72,745 TRELLIS_COMB (87%) and 49,630 TRELLIS_FF (59%). The
placements are those of a first start of the same netlist, which a session stop ended while routing;
only the hook's search differed.

| Seed | core_clk | host_clk | sram_clk | rgmii_rxc | Verdict |
|---|---|---|---|---|---|
| 1 | 98.40 | 149.68 | 147.97 | 144.51 | sram missed |
| 2 | 106.27 | 140.39 | 149.10 | 160.05 | sram missed |
| 3 | 98.18 | 153.63 | 161.97 | 155.84 | every clock met, hold, crossings and pin margins passed, packed |
| 4 | 97.93 | 147.02 | 146.03 | 165.26 | sram missed |

Targets: core 93.76, host 125, sram 150, rgmii_rxc 125 MHz. All four seeds routed. Core and host
met on every seed for the first time since full-23, core with 4.4% to 13.3% and host with 12.3% to
22.9%. Hold was met on every seed (worst 0.349 ns). The crossing check passed on every seed (1,126
endpoints each, every one named by a synchronizer of its pair and inside its rule's bound). The pin
timing gave the margins of release 1.0 on every seed (SRAM read setup 1.048 ns, RGMII receive window
0.198 ns each side after the search, RGMII transmit 0.166 ns).

The hook:

| Seed | far | stranded | moved | no valid place nearer |
|---|---|---|---|---|
| 1 | 2,625 | 804 | 464 | 340 |
| 2 | 2,387 | 596 | 376 | 220 |
| 3 | 2,134 | 576 | 321 | 255 |
| 4 | 2,509 | 715 | 452 | 263 |

On the first start, with a search of 40 tiles and no test of the new place's distance, it moved
454 to 684 cells per seed, some of them to places no nearer to any neighbour.

Misses (slack in ns):

    sram  seed 1  -0.092  levels 0  sram_rst -> io.lane_stage (a DQ lane's first reset stage)  (6.36 ns routing)
    sram  seed 2  -0.041  levels 5  fabric.read_copy -> fabric.syndrome  (5.41 ns routing)
    sram  seed 4  -0.182  levels 4  fabric.read_copy -> fabric.syndrome  (5.73 ns routing)

Seed 1: every flop of the lane's four-stage reset chain was placed beside its pins at columns 3 to 9
and 123 to 124, while `sram_rst` sat at (90,25), 141 tiles from the farthest lane, so the first stage
took the whole distance in one cycle. Seeds 2 and 4: the syndrome was the parity tree over the read
copy in one cycle, and the failing read copy flops lay beside the DQ input registers at columns 120
to 123, 58 columns from the decoder. The hook had also moved 21 to 52 cells per seed whose
neighbours lie spread over the die (median distance from their median place 20 to 102 tiles), 2 to 8
of them read copy flops, which it put beside the input registers.

Fixes for the next run:

- The pin reset copies in `sram_io` start from one head flop, fed by `sram_rst`, so the distance is
  split over two cycles; the pins still take the reset two cycles after `sram_rst` and the DQ lanes
  four (`tb_sram_controller` passes its data-cycle checks across 24 sram resets).
- The read syndrome is the parity of each quarter of the word and their sum a cycle later, as the
  check bits of a write are; the decode pipeline has one stage more.
- The hook leaves alone a cell whose neighbours lie spread more than 20 tiles from their median
  place.

The placement of seed 1 is `placement-seed1.png`.
