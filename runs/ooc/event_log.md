# event_log out of context

The event log builds the records of the four directions and of the log itself and moves one word a core cycle into
the log ring. Each direction registers the slice outputs it uses as they enter and keeps one-word holds for its
codeword, bad-frame, lock-loss and clock records. The holds feed four 16-word queues that share one block RAM. The
direction that writes the queue RAM is chosen a cycle ahead into a register, and its record goes through a register
of its own before the RAM. A small sequencer writes the restart, overflow and full-stamp records. The arbiter
decides in one cycle from registered room flags, the chosen queue pops and its head is read from the block RAM in
the next, and the word reaches the ring register in the cycle after. The ring is 8,192 x 64 bits in 32 DP16KD,
written on the core clock and read on the host clock.

## Command

Each seed was run from the repository root as

    SEED=1 sh flow/ooc.sh event_log 125 build/log/ooc12/s1 rtl/common/synchronizer.sv \
      rtl/common/reset_synchronizer.sv rtl/log/log_gray_decoder.sv rtl/log/log_ring.sv \
      rtl/log/log_direction.sv rtl/log/event_log.sv

with yosys 0.69 and nextpnr-ecp5 0.11.1. The script constrains both clocks to 125 MHz, so the host clock line is read
against its own target of 167 MHz. Only the second pair of Fmax lines, after routing, counts.

## Results

The figures are from the RTL of commit abd5088, with every slice output registered as it enters its
direction (see Slice outputs registered at the log). Every seed meets both targets after routing.

| Seed | Core Fmax (MHz) | Slack at 125 MHz (ns) | Host Fmax (MHz) | Slack at 167 MHz (ns) |
| --- | --- | --- | --- | --- |
| 1 | 146.28 | 1.16 | 189.90 | 0.72 |
| 2 | 136.65 | 0.68 | 197.24 | 0.92 |
| 3 | 130.82 | 0.36 | 197.98 | 0.94 |
| 4 | 147.25 | 1.21 | 195.12 | 0.86 |

On every seed the worst core path now runs from a registered slice output (`oversize_valid`,
`oversize_codeword` or `frame_codeword` of the stage) through the choice of the deciding record, the
codeword compare and the group close into the clock enable of `group_stamp`. It has seven levels and
is mostly routing. Out of context the slice outputs were ports without timing before, so this cone
never showed in the earlier figures of this record, and the drop in core Fmax on seeds 2 and 3 is the
cone becoming visible, not a slower design. On the host clock the ring's block RAM output into
`host_read_data` still limits.

    Info:   clk-to-q  0.40  0.40 Source gen_direction[0].u_direction.oversize_valid_TRELLIS_FF_Q.Q
    Info:      setup  0.00  7.64 Source gen_direction[0].u_direction.group_stamp_TRELLIS_FF_Q_11.CE
    Info: 1.65 ns logic, 5.99 ns routing
    Info: Max frequency for clock 'host_clk': 197.98 MHz (PASS at 125.00 MHz)
    Info: Max frequency for clock      'clk': 130.82 MHz (PASS at 125.00 MHz)

The paths between the two clocks are the synchronizer inputs and the Gray index buses. The largest routed delay on
any seed is 1.67 ns, well inside the bounds of the crossings (8 ns for W and 10.67 ns for R).

## Two stages at the log

At full size the placer put the single input stage beside the slices, and the grouping cone above
then carried 8.8 to 9.6 ns of routing (runs/2026-12-23-full-18). Each direction now takes the slice
outputs through two stages, with the frame decision (its codeword, stamp, block bit and whether it
is bad) worked out between them, and `ring_active` leaves `log_ring` from a flop instead of the LUT of
`clear` and `host_side_up`. Seeds 1 and 2 out of context on that RTL (build/log/ooc13):

| Seed | Core Fmax (MHz) | Host Fmax (MHz) | TRELLIS_COMB | TRELLIS_FF |
| --- | --- | --- | --- | --- |
| 1 | 153.44 | 194.97 | 2,658 | 4,030 |
| 2 | 160.46 | 193.01 | | |

The worst core path of seed 1 is now the codeword entry (`held_fail` through `codeword_ready` into
the clock enable of `hold_codeword_fields`, 1.48 ns logic and 5.04 ns routing). Seeds 3 and 4 were
not run.

## Utilization

The same on every seed.

| Resource | Count |
| --- | --- |
| LUT4 (yosys) | 2,311 |
| CCU2C | 133 |
| TRELLIS_FF | 3,345 |
| TRELLIS_COMB (nextpnr) | 2,679 |
| DP16KD | 34 (32 ring, 2 queues) |

The requirement gives 3,000 LUTs and 52 block RAMs to the timebase, event log, trigger and capture formatter together.
The log alone takes 2,679 of the LUTs, so the share is not met once the capture unit is added. The block RAMs fit.

## How it got there

The first version missed 125 MHz by a wide margin. The grant was worked out in the same cycle from the free count, the
room left for waiting sequencer records and the queue fills, and the 32-bit Gray decoders of W were mapped as one chain
of LUTs.

| Step | Core Fmax, seeds 1 to 4 (MHz) | Host Fmax (MHz) | COMB |
| --- | --- | --- | --- |
| First version (seed 1 only) | 75.8 | 139.8 | |
| Registered restart and stamp flags, small compares | 97.7, 97.7 | 144.2, 148.9 | |
| Own free count in the log | 115.4, 114.9, 109.5, 116.2 | 160.8, 170.8, 162.1, 162.9 | |
| Room flags registered for both grant outcomes | 129.9, 125.6, 122.8, 132.4 | 169.8, 185.6, 167.9, 180.5 | |
| Pop a cycle after the grant, thermometer fills, decoder kept in three levels | 143.2, 144.8, 152.0, 149.6 | 197.2, 180.8, 190.0, 194.1 | 3,283 |
| Queues in one block RAM, one drop a cycle with a shared counter step | 109.4, 105.1, 110.6, 106.9 | 183.2, 196.7, 178.4, 192.3 | 2,844 |
| Block RAM read a cycle after the grant | 112.2, 123.5, 114.9, 117.7 | 197.2, 190.1, 186.3, 193.2 | 2,811 |
| Fixed writer priority, drops every other cycle, count picked a cycle ahead | 152.0, 132.5, 142.6, 140.1 | 181.9, 173.0, 183.0, 171.7 | 2,783 |
| 14-bit release follower, codeword hold keeps its own copy | 146.1, 151.5, 135.9, 144.0 | 188.9, 189.1, 191.6, 191.0 | 2,711 |

Moving the queues from distributed RAM into one block RAM saved about 500 COMB, but then the block RAM address and
its output (4.3 ns clock to output) sat on the grant path, which the last two steps took off again.

## Registered queue write

In the full-size run of the committed seed the worst core path (10.66 ns against 10.67, 9.01 ns of it routing) ran
from the hold of direction 2 through the choice of the writing direction and the record multiplexer into the data
input of the queue RAM. The directions sit by their slices across the die, so the choice and the multiplexer gathered
five long routes. Out of context the same shape showed on seeds 3 and 4, from the hold of direction 1 into the fill of
direction 3:

    Info:   clk-to-q  0.40  0.40 Source gen_direction[1].u_direction.hold_valid_TRELLIS_FF_Q_1.Q
    Info:      setup  0.29  6.93 Source fill[3]_TRELLIS_FF_Q_14.LSR
    Info: 1.94 ns logic, 4.99 ns routing

The writing direction is now chosen a cycle ahead into `record_taken`, a register of the log. A direction is offered
when it still holds a record after this cycle's take (`record_more` from the direction covers the direction taken now)
and its queue will not be full after this cycle's take and pop. The taken record, its address and the write enable are
registered once more before the RAM. So from a hold there is one long route into the choice register or the queue word
register, and from the choice register one long route back into the holds. The queues still take one record a cycle,
lowest direction first, and a direction can be taken in back-to-back cycles. A record leaves its hold one cycle later
than before and is written a cycle after its take. The earliest read of a queue word comes two cycles after its take,
so the written word is always in the RAM by then.

On the seeds after that change the grant drove the clock enable of the 64 second-word flops of the full stamp (seeds 2
and 4) and the enable of the 64-bit sequencer word. The second word is always granted in the cycle after the first, so
it is now the timebase of a cycle before, loaded every cycle, and the sequencer word is loaded every cycle, since it is
read only two cycles after a sequencer grant. A simulation check holds the sequencer to the first rule.

| RTL | Core Fmax, seeds 1 to 4 (MHz) | Host Fmax (MHz) | COMB |
| --- | --- | --- | --- |
| Before (main at 91bdca5) | 154.49, 149.72, 144.22, 149.57 | 193.54, 191.42, 191.64, 191.72 | 2,749 |
| Writer chosen a cycle ahead, queue write registered (a7fb6af) | 151.65, 153.37, 148.90, 145.18 | 196.54, 184.03, 188.54, 189.07 | 2,676 |
| Stamp and sequencer word loaded every cycle (79eadde) | 144.43, 149.01, 159.92, 149.39 | 189.11, 193.05, 184.13, 191.57 | 2,654 |

Out of context the directions sit close together, so the change barely moves Fmax here. What it removes is the number
of long routes between a hold and its endpoint, which only the full-size run can show.

`make unit-log` passes after each step (411,988 checks, with the same record counts, 1,181 drops paid by two overflow
records and 18,327 ring writes as before), and its planted expectation still fails. `make tb` passes its 25 cases on
5f34dbf and on a26a339.

## Slice outputs registered at the log

In the full-size run after the registered queue write, the core clock failed on seed 3 and was thin
on seed 2 in one cone. It started at the frame assembler's `oversize_valid` in the slice of direction 1
and crossed the die into the bad-frame group of that direction, which was decided in the same cycle.

    seed 3  -0.025  10.691 = 1.655 + 9.036  7 levels  gen_direction[1].u_slice.u_blocks.u_assembler.oversize_valid.Q
            -> u_event_log.gen_direction[1].u_direction.group_codeword[*].CE
    seed 2   0.363  10.303 = 1.655 + 8.648  same cone

Every input that `log_direction` takes from its slice (codeword result, spoiled count, frame record,
oversize notice, lock loss and clock event, with their stamps and fields) now passes one register
stage as it enters the direction, 180 flops per direction. The long route from the slice ends in
that stage, and the decisions start from it a cycle later. All inputs take the same stage, so their
relative timing is exactly the slice's, and the bad-frame grouping, which has one cycle of margin on
each side of the block decoder's output timing, sees the same sequence as before. The valid bits are
cleared in reset, so an event in the last cycle before a core reset is lost, together with everything
else that the reset empties. The capture unit and the slice counters read the same slice outputs
without the stage.

Nothing else reaches a direction. The timebase and the restart toggles feed only the sequencer, which
never compares them with a slice event, and every record carries its own stamp, so a record written a
cycle later is the same record. The round-robin and drop rules are unchanged.

| RTL | Core Fmax, seeds 1 to 4 (MHz) | Host Fmax (MHz) | FF | COMB |
| --- | --- | --- | --- | --- |
| Before (79eadde, slice outputs untimed ports) | 144.43, 149.01, 159.92, 149.39 | 189.11, 193.05, 184.13, 191.57 | 2,625 | 2,654 |
| Slice outputs registered (abd5088) | 146.28, 136.65, 130.82, 147.25 | 189.90, 197.24, 197.98, 195.12 | 3,345 | 2,679 |
| Both codewords compared before the choice (not kept) | 148.46, 140.85, 142.07, 138.95 | 154.63, 184.74, 160.80, 190.29 | 3,345 | 2,763 |

The last row tried to take the valid bits off the codeword compare. The cone kept its 1.65 ns of logic
in seven levels and cost 84 COMB, so the better worst seed is placement noise and the change was
dropped.

`make unit-log` passes with the same figures as before (411,988 checks, 1,181 drops paid by two
overflow records, 18,327 ring writes), and its planted expectation still fails. To see that the
testbench notices a stage that is not common to all inputs, two copies of `log_direction` were run
that left one group of inputs unregistered. With the spoiled count a cycle early the run reported 501
failures (bad-frame entries written before their last frame was decided, and entries split
differently). With the frame records a cycle early it passed, because that shift lies inside the
margin of the grouping.

`make tb` on abd5088 passes 27 of its 28 cases, and every log record compared with the model matches
in all of them. `deskew_lanes` fails with its client ending on `OPEN refused 64 times`, before any
deskew step. The same case fails in the same way when built from the commit before the stage, so the
failure lies with the client's session opening and not with the log.

## Not checked here

Hold times are not reported by the script. The full-size run with the stage has not been made, so
the core slack of the full design, which must reach 0.32 ns on every seed, is not measured. Out of
context the stage sits next to its direction, so these figures say nothing about where the placer
puts it between the slice and the log. In the full design the cone above (7.64 ns at most here) and
the route from the slice into the stage share the 10.67 ns of the core clock between them. The
routing of the Gray buses in the full design still has to be checked against the bounds above. A
skew of one cycle between the frame records and the other inputs passes the unit testbench, so only
a skew of the spoiled count or beyond the margin would be caught. The holds now wait a cycle longer,
and nothing but the simulation check in `log_direction` guards a source that fires again before its
hold has been taken.
