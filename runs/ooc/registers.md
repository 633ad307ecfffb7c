# core_registers and osc_registers out of context

`core_registers` serves the direction, core and receive regions on the core register bus and holds the global
counters and the tap stepper. `osc_registers` serves the clock and reset region on the osc bus and holds the
front-end SPI master. `osc_registers` was placed and routed out of context at a third above its clock, 33 MHz
(25 MHz). `core_registers` spans the die in the full image, so it is now held to 150 MHz out of context, 60% above
its 93.75 MHz clock (see the restructure below). Its first builds were run at 125 MHz.

## Command

Each seed was run from the repository root as

    SEED=1 flow/ooc.sh core_registers 150 build/regs/ooc/core_s1 rtl/common/synchronizer.sv \
      rtl/regs/global_counters.sv rtl/regs/tap_stepper.sv rtl/regs/core_registers.sv
    SEED=1 flow/ooc.sh osc_registers 33 build/regs/ooc/osc_s1 rtl/common/synchronizer.sv \
      rtl/regs/spi_master.sv rtl/regs/osc_registers.sv

with seeds 1 to 4 side by side, yosys 0.69 and nextpnr-ecp5 0.11.1. Only the second Fmax line of the script, after
routing, counts.

## Results

| Unit | Seed | Fmax (MHz) | Slack at target (ns) |
| --- | --- | --- | --- |
| `core_registers` | 1 | 177.46 | 1.03 |
| `core_registers` | 2 | 174.49 | 0.94 |
| `core_registers` | 3 | 183.92 | 1.23 |
| `core_registers` | 4 | 170.33 | 0.80 |
| `osc_registers` | 1 | 150.53 | 23.66 |
| `osc_registers` | 2 | 158.50 | 23.99 |
| `osc_registers` | 3 | 161.60 | 24.11 |
| `osc_registers` | 4 | 158.43 | 23.99 |

Both meet their targets on every seed, `core_registers` at 150 MHz and `osc_registers` at 33 MHz. The `core_registers`
figures are those of build 7 below. Its worst path on every seed is now the adder of the global counters, one LUT,
the 64-bit carry chain and the snapshot select, and no longer an access path (seed 4 shown):

    Info:   clk-to-q  0.40  0.40 Source u_global_counters.taken[0]_TRELLIS_FF_Q_3.Q
    Info:      logic  0.29  5.02 Source u_global_counters.sum_CCU2C_S1_24$CCU2_COMB1.F
    Info:      setup  0.00  5.87 Source u_global_counters.copy[0]_TRELLIS_FF_Q_509.DI
    Info: 3.08 ns logic, 2.79 ns routing

## Restructure for the full device

A place and route of the whole image at 84% of the logic cells missed the core clock at 84.5 and 86.8 MHz on two
seeds, and both worst paths lay inside `core_registers`. They started at the held offset, ran through the read
select of every direction and the status decision, and ended in the direction read register or, through the tap
target write, in the stepper. The block gathers status, counters and message bodies from four slices placed across
the die, so the routes between its LUTs grew to 1.3 to 3.3 ns, and the six LUT levels of build 6 that had left
0.5 ns at 125 MHz out of context no longer fit 10.67 ns.

Build 7 splits an access into registered steps. The held address is decoded into one-hot register flags in the
first cycle after the request. The second cycle reads the fields, tap and body word of every direction and compares
a written number with the command state. The third picks the word of each direction, decides the status and issues
the command, and the fourth answers. Every setting and the tap target write reach their flops from registered
enables. The slice status fields, indicator, FIFO state, direction counters, timebase and the capture state, number,
cause and time are registered at the edge of the block, so each long route ends in a flop. The tap stepper reads a
lane in two cycles, first for all directions and then in the lane's own direction, and the global counters keep the
round as two flags for their adder.

A plain access is now answered after five core cycles instead of three, and a direction counter after nine instead
of eight. A global counter still takes at most eleven. Every status rule and command outcome is unchanged, and every
existing check of the unit testbench passes with its expected values as they were.

The stepper's visits now move the last lanes of a round in the first cycles of the next one. A target written in
the closing cycles of a round could then let the direction report settled for one round before its last lanes had
moved, and build 6 had the same fault for a write one cycle before the round end. Such a write now keeps the next
round disturbed as well. The testbench checks in every cycle that a settled direction has every tap at its target,
and writes targets of lanes 6 and 7 of direction 3 in each of the last 16 cycles of a round. Build 6 fails that
check (lane 7 at 20 with target 21), and so does build 7 with the carried round removed.

| Build | Fmax at 150 MHz, seeds 1 to 4 (MHz) | LUT4 | CCU2C | FF | TRELLIS_COMB |
| --- | --- | --- | --- | --- | --- |
| 6 | 137.49, 137.76, 133.64, 136.30 | 3,851 | 195 | 4,530 | 4,351 |
| 7 | 177.46, 174.49, 183.92, 170.33 | 3,837 | 197 | 5,600 | 4,345 |

The 1,070 added flip-flops are mostly the edge registers (256 for the direction counters) and the per-direction
read words. A longest-path count of the synthesized netlist without flip-flops and carry cells still finds chains of
six LUT4 in the local 16-bit equality compares (`trigger_moved`, `arm_taken` and the written-number compares), which
ABC maps as chains. Their ends sit in adjacent slices, and none of them is the worst path on any seed.

## How core_registers got there

Builds 1 to 6 were run at 125 MHz.

The first build missed 125 MHz on all three seeds. The paths below were moved out of single cycles in turn.

| Build | Change | Fmax, seeds 1 to 3 (MHz) | LUT4 | CCU2C |
| --- | --- | --- | --- | --- |
| 1 | | 117.16, 115.39, 121.27 | 4,115 | 547 |
| 2 | response source chosen in the first cycle, one stepper for all 32 lanes | 109.79, 108.28, 109.67 | 4,004 | 197 |
| 3 | stepper visit split into read, decide and request cycles | 126.69, 122.47, 126.17 | | |
| 4 | region and range decode taken with the request | 130.09, 129.65, 131.20 | 4,047 | 197 |
| 5 | arm and snapshot references registered | 122.16, 133.96, 133.56 | | |
| 6 | body word and tap lane picked by compare, not by subtraction | 137.49, 137.76, 133.64 | 3,851 | 195 |

In build 1 the answer was picked by a decode of the held address in the same cycle as the read mux. In build 2 the
separate stepper of each direction, with a comparator and two adders per lane, became one stepper that visits the
lanes in turn, which took 350 CCU2C away, but its 32-to-1 read, compare and add then sat in one cycle. Build 3
pipelined the visit, and build 4 decoded the address ranges with the request, so the first cycle starts from flops.
Build 4 passed with 0.29 ns at worst, on a path from the pending-arm flag through the arm number compare to the
status of the access. Build 5 registers the arm reference and the next snapshot number, which only move after a
command of our own or in a core reset. It then failed seed 1 at 122.16 MHz on the body word index, which synthesis
had rebuilt as a subtraction behind the offset flop, and build 6 picks the word by comparing offset bits instead.

## Utilization

From `synth_ecp5 -nowidelut` of the same files. Neither unit uses a DP16KD.

| Unit | LUT4 | CCU2C | FF | TRELLIS_COMB after packing |
| --- | --- | --- | --- | --- |
| `core_registers`, all of it | 3,851 | 195 | 4,530 | 4,351 |
| of which `tap_stepper` | 485 | 14 | 271 | |
| of which `global_counters` | 207 | 64 | 1,159 | |
| `osc_registers` with `spi_master` | 595 | 32 | 262 | 689 |
| `clock_reset` (synthesis only, it holds the PLL) | 130 | 131 | 303 | |

The split comes from `read_slang --keep-hierarchy` with `synth_ecp5 -noflatten`. The held OAM message bodies
are the largest part of `core_registers`: 1,924 flip-flops and about 1,480 LUT4 for their word select, measured
by synthesizing a copy that reads them as zero. The slice rewrites its message buffer in the cycle after a message
closes, so the body has to be taken in the cycle of `message_valid`.

## Receive fabric

The window count, the tolerance level and the requested hold added to `rx_frontend_fabric` were checked with the
command of its own record at 156 MHz, seeds 1 and 2. Every clock still meets its target.

| Clock | Seed 1 (MHz) | Seed 2 (MHz) |
| --- | --- | --- |
| `osc_clk` | 204.12 | 226.14 |
| `rx_clock_in` | 478.47 | 478.47 |
| `sclk` | 220.02 | 184.26 |
| `clk` | 228.52 | 214.64 |

## Not checked

The units were not placed inside the whole design, so the routes from the slices to the held bodies and from the
stepper to the delay requests at the edges are not in these figures. Build 7 has not yet been placed in the full
image, so whether it closes at 93.75 MHz there is still open. The utilization split above is from build 6.
