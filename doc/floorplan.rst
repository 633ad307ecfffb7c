Floorplan
=========

The plan follows the pins. Each receive direction keeps its FIFO write side in the I/O ring beside
its bank, and its decoder slice lies between that bank and the middle of the die: directions 0 and
1 left of centre, directions 2 and 3 right of centre. The event log, the trigger and the capture
formatter belong at the bottom centre next to the SRAM controller, because the capture path from
the selected link crosses half the die and ends in the SRAM pins of banks 4, 6 and 3. The host
port belongs at the top centre, under the RGMII pins of bank 1. The capture path and the route
from each decision FIFO to its slice are pipelined for the distance (two registered stages per
FIFO, ``skid_buffer``), so neither depends on an exact placement.

Regions
-------

``flow/floorplan.py`` gives nextpnr two regions, one per half of the die, and constrains every cell
of a direction to its half. Tile columns run from 0 at the left edge to 126 at the right, and tile
rows from 0 at the top to 95 at the bottom.

.. list-table::
   :header-rows: 1
   :widths: 14 22 16 16 32

   * - Region
     - Cells
     - Columns
     - Rows
     - Cells constrained (full-19)
   * - left
     - ``gen_direction[0].`` and ``gen_direction[1].``
     - 1 to 70
     - 1 to 94
     - 21,177 and 21,189
   * - right
     - ``gen_direction[2].`` and ``gen_direction[3].``
     - 55 to 125
     - 1 to 94
     - 21,214 and 21,212

A direction's cells are its receive fabric and its whole slice, the Reed-Solomon decoder included.
I/O cells, I/O logic, clock primitives (PLL, CLKDIVF, ECLKSYNCB, edge clock buffers, DCCA, DCSC),
DELAYF, DELAYG and DQSBUFM are left out, because their pins fix their places. The two halves
overlap by 15 columns in the middle, where the log and the capture path take words from all four
slices. The log, capture, SRAM, register and host units are left to the placer.

Without the regions the placer put a slice on the far side of the die from its receive bank. A
region per unit, as planned, stalled the static placer's strict legalisation, and the halves with a
host region at the top added had not left it after 40 minutes (``runs/2026-12-22-full-5``). The halves alone made that
legalisation take 37 and 80 minutes on the two seeds of full-5 that finished.

Each region edge must have bels of every type that the region holds within one tile inside it,
wherever the die has bels of that type beyond the edge. The static placer leaves a few region cells
a column or two outside their region, and in its last iterations the annealer that refines the
placement picks a new bel for such a cell only within one tile of the clamped edge, retrying until
it finds one. Columns 56 and 57 hold no block RAM, so with the right region starting at column 56 a
slice block RAM left of it held nextpnr in that loop for good. The right region therefore starts at
column 55, which holds block RAM, and the hook checks every edge before placement
(``runs/2026-12-22-seed-stall``).

Stranded cells
--------------

At 86% of the logic cells the static placer's strict legalisation now and then leaves a single
flop or LUT tens of columns away from every cell it connects to, and the refinement does not bring
it back: a flop of the host receive request stage 130 tiles from its users on seed 2 of
``runs/2026-12-24-full-22``, the SRAM error register and an SRAM reset copy on seeds 3 and 4 of
``runs/2026-12-23-release-da20082``. One such cell decides a seed. Several of them are the
``spare_valid`` flop of a ``skid_buffer``, whose enable and reset no other flop shares.

``flow/stranded_cells.py`` is a pre-route hook for nextpnr that moves such cells, and
``flow/pnr.sh`` runs it on every seed. It takes each flop fed through its M input and each logic LUT
that feeds no flop's DI, with the cells it connects to over nets that are not clocks and have at
most 48 users. A cell is far when it lies at least 20 tiles (Manhattan) from the median place of
those cells. It is stranded when it is far, every one of those cells that is not far itself lies at
least 20 tiles away, and those cells lie within 20 tiles of their own median place as one group. A
cell between two groups stays: one with a neighbour close by, and one whose neighbours are spread
over the die, such as a flop of the SRAM read copy stage between the DQ input registers and the
decoder, or the head stage of the SRAM pin reset copies. A stranded cell moves to the nearest free
bel of its type around the median place of its neighbours that are not far, at which the slice
stays valid and which lies nearer to one of those neighbours than the cell does now, searching up to
100 tiles out; a free flop place is valid only beside flops of the same clock and reset. Carry, RAM
and I/O cells stay where they are. ``tests/tools/test_stranded_flow.py`` moves one flop of a shift
chain 60 tiles away and sees the hook bring it back, and sees it move nothing on the chain as
placed. No case of that test has a cell between two groups; the spread rule is seen only in the
full-size runs. A neighbour that is itself far is left out of the spread, so a copy stage whose
neighbour on the input side is far still moves to the fabric side.

On the netlist and seed 2 of full-22 the first version of the hook found 728 stranded cells and
moved 583 (the request stage's flop 127 tiles back towards its users), and the seed met every clock
(core 95.17, host 140.10, sram 172.18, rgmii_rxc 128.01 MHz against core 98.38, host 83.13, sram
162.73 and rgmii_rxc 135.83 without it). On full-26 (``runs/2026-12-25-full-26``) it moved 321 to
464 cells per seed, and core and host met on all four seeds, where full-25 without it had missed
host on seed 1 on two groups of stranded flops. It also moved 21 to 52 cells per seed whose
neighbours were spread over the die, some of them read copy flops put beside the DQ input
registers, which is why the spread rule was added. On full-27 (``runs/2026-12-25-full-27``), with
the spread rule, it moved 383 to 486 cells per seed, 208 to 269 found no free place nearer to their
neighbours, and seeds 1, 2 and 4 met every clock.

Placement of the release 2.0 run
--------------------------------

The picture shows where nextpnr placed every cell on seed 1 of the release run of cead3b4
(``runs/2026-12-24-release-cead3b4``, the same routing as seed 1 of ``runs/2026-12-24-full-23``),
the committed seed, one square per tile with row 0 at the top. It was drawn by
``tools/placement_png.py``.

.. figure:: ../runs/2026-12-24-release-cead3b4/placement-seed1.png
   :alt: placement of every unit on seed 1 of the release 2.0 run

   Placement on seed 1 of the release 2.0 run, one colour per unit and direction.

The table gives the same placement in figures. For each unit, the columns and rows between which
the middle 80% of its cells lie (10th to 90th percentile) come from ``tools/placement_png.py
--spread`` on the placed-cell list of that seed (``placement.tsv``, written by
``flow/placement_cells.py`` beside the picture), with the units matched by the picture's own
patterns.

.. list-table::
   :header-rows: 1
   :widths: 28 12 15 15 30

   * - Unit
     - Cells
     - Columns
     - Rows
     - Why there
   * - direction 0, receive
     - 1,559
     - 3 to 56
     - 5 to 30
     - bank 7, left edge, upper half, with the far pair stage near the slice, hence the spread
   * - direction 0, RS decoder
     - 10,232
     - 5 to 45
     - 6 to 33
     - upper left quarter, inside the left region
   * - direction 0, rest of the slice
     - 9,719
     - 22 to 46
     - 6 to 55
     - between the decoder and the middle
   * - direction 1, receive
     - 1,552
     - 3 to 45
     - 6 to 87
     - bank 6, left edge, lower half, with the far pair stage near the slice
   * - direction 1, RS decoder
     - 10,246
     - 4 to 31
     - 50 to 90
     - lower left quarter
   * - direction 1, rest of the slice
     - 9,749
     - 16 to 44
     - 37 to 89
     - between the decoder and the middle
   * - direction 2, receive
     - 1,553
     - 82 to 121
     - 7 to 28
     - bank 2, right edge, upper half
   * - direction 2, RS decoder
     - 10,234
     - 96 to 121
     - 40 to 90
     - lower right, below its receive bank: the placer swapped the two right decoders against the plan
   * - direction 2, rest of the slice
     - 9,774
     - 58 to 96
     - 18 to 61
     - between its receive cells, its decoder and the middle
   * - direction 3, receive
     - 1,555
     - 82 to 123
     - 9 to 68
     - bank 3, right edge, lower half, with the far pair stage near the slice
   * - direction 3, RS decoder
     - 10,266
     - 91 to 123
     - 4 to 47
     - upper right quarter, above its receive bank (swapped as for direction 2)
   * - direction 3, rest of the slice
     - 9,717
     - 58 to 112
     - 33 to 87
     - right of centre over most of the height, between its decoder and the middle
   * - event log
     - 6,691
     - 30 to 75
     - 33 to 83
     - lower centre, taking records from all four slices
   * - trigger and capture formatter
     - 4,187
     - 44 to 58
     - 53 to 91
     - bottom centre, between the slices and the SRAM controller
   * - SRAM controller
     - 3,829
     - 73 to 100
     - 79 to 92
     - bottom right of centre, nearest to banks 4 and 3
   * - host network
     - 3,707
     - 77 to 106
     - 8 to 33
     - top right of centre, under the RGMII pins of bank 1
   * - host protocol
     - 6,482
     - 78 to 99
     - 35 to 80
     - right of centre, between the host network and the SRAM readout FIFO that it reads, not at
       the top centre as planned
   * - core registers
     - 6,607
     - 42 to 73
     - 6 to 67
     - upper centre, between the four slices
   * - osc registers
     - 771
     - 69 to 78
     - 12 to 20
     - upper centre, unconstrained
   * - clock and reset
     - 659
     - 62 to 72
     - 2 to 26
     - upper centre, unconstrained, between the domains that it resets
   * - other
     - 3,216
     - 30 to 95
     - 7 to 84
     - top-level glue and reset copies

The "why" column gives the plan's reason where the placement follows it. Where it does not, as for
the host protocol and the two right-hand RS decoders, the units are left to the placer and the
reason given is the connection that pulled them there, not a measured cause. The event log spreads
over the middle third of the die. The worst core path of this seed lies in direction 2's result
queue (slack 0.667 ns, 7.80 ns of routing), and seed 4 keeps only 0.5% on core, so the core margin
depends on the placement of each seed.
