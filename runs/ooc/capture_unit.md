# capture_unit out of context

The capture unit takes the frames of the armed link into two frame FIFOs of 512 x 64 (two DP16KD each), and one
issue stage writes whole records into the 1,024 x 72 capture FIFO (four DP16KD), which crosses to the sram clock
with Gray pointers. The core clock must meet 125 MHz and the sram side 200 MHz.

## Command

Each seed of the current version (c9ebe9b) was run from the repository root as

    SEED=1 flow/ooc.sh capture_unit 125 build/capture/ooc-g/seed1 rtl/sram/sram_page_table.sv \
      rtl/common/reset_synchronizer.sv rtl/common/synchronizer.sv rtl/common/gray_encoder.sv \
      rtl/common/gray_decoder.sv rtl/capture/capture_fifo.sv rtl/capture/capture_frame_fifo.sv \
      rtl/capture/capture_unit.sv

with yosys 0.69 and nextpnr-ecp5 0.11.1, four seeds side by side. The capture FIFO instantiates DP16KD, and
`sram_page_table.sv` is in the list only for its black-box declaration of that cell (the page table itself is
not elaborated under `capture_unit`). The full design takes the same declaration from `flow/files.f`. The script
gives one frequency to every clock, so the four seeds were run again at 200 MHz (`ooc-g200`). Both sets report
the same figures to the last digit, and so did the two sets of 02fd73d and of c1e26b8. Only the second Fmax line
of the script, after routing, counts. The version before these changes (91bdca5) was run again without the page
table and gave the figures of the earlier record.

## Cause and fix

The first version missed 125 MHz on every seed (113.4 to 114.5 MHz), with a chain in the write side of a frame
FIFO from `capture_first` through the room check to the descriptor address. Checking room for all three possible
addresses at once and registering the block RAM write port brought it to 145.8 to 153.9 MHz (91bdca5).

In the full design the sram clock then had its worst path from the capture FIFO's block RAM, whose output
register was not used (4.26 ns clock to out, then 1.55 ns of routing into the SRAM controller). yosys maps no
output register, so the FIFO now instantiates its four DP16KD with REGMODE_B "OUTREG". The array latch (CEB)
and the output register (OCEB) each have a valid flag and form a two-word prefetch, so `read_data` still comes
from a register and the SRAM controller sees the same port. The word-available flag is registered against the
next read pointer, which takes the empty compare off the block RAM enables. The netlist holds the four capture
FIFO blocks with `REGMODE_B` OUTREG and the frame FIFO blocks with NOREG, as before.

The core clock had its worst full-size path from `event_seen` through six LUT levels of the trigger decision into
`accept`, and 2.90 ns of routing to the enables of `trigger_out_count`. The accept now drives only the two state
flops and the two counter pulses. The trigger cause, direction, types and time are copied every cycle, and
`trigger_accepted` loads them and the `trigger_out` counter a cycle later. The event masks are registered and
applied where the events are taken, so the decision is an OR of 22 flops. In the netlist of seed 1 the
`trigger_out_count` inputs no longer depend on any event or mask (six LUT levels before), and the decision reaches
`trigger_accepted` through five levels and the state through six.

With the sram side fixed, 02fd73d showed the frame FIFO room check as the worst core path out of context, from a
frame FIFO read pointer through the room subtractors and the room select to `keep_now`, `closing` and the enable
of `after_close` (132.21 MHz on seed 4, of which 5.51 ns routing). The three room flags are now flops, worked out a
cycle ahead for every address that the pointers can move to (88e66b5). That path is gone and the core clock is
back above the version before.

In the full-size run of the whole image on c1e26b8 the core clock kept 0.024 ns of slack on seed 2, against the
0.32 ns that the full-size runs ask for. All twenty worst core paths of that seed, and the capture paths on the
other seeds (0.7 to 2.0 ns), started at the core reset and ran through the capture FIFO's space flag, the record
decision and the trigger flags into `first_word`, `first_delta`, `remaining`, `issue_state` and the enable of
`stamp_due`:

    0.024  data 10.642 = 1.835 + 8.807  levels 8  core_rst.Q -> u_capture.first_word[65].DI
           through core_rst > u_capture.do_arm > u_capture.u_fifo.write_space > u_capture.stamp_due
           > u_capture.trigger_pending > u_capture.do_frame > u_capture.trigger_types > u_capture.first_word

The reset entered the issue decision as logic (`go` held `!rst`), and the decision selected the record word in
the same cycle. The issue stage now chooses the next record a cycle ahead from the pending flags (`choose_arm`
to `choose_frame`, `marker_choice`, `frame_choice`), and the record word is built every cycle from that choice
and the issue state. The space flag only enables the record, and a record is issued only while its own flag is
still set, so a choice made before its flag cleared costs one idle cycle (after a single-word record, for
example). The reset is left out of the decisions, because every flop that they load is cleared by it, except the
capture number, which now checks the reset on its own enable. yosys recoded `issue_state` and took the reset in
at the front of the new next-state logic (four levels), so the state keeps its own encoding.

On the sram clock the worst capture path, 0.148 ns on seed 4, ran from the SRAM controller's `page_table.ready`
through `capture_ready` into the capture FIFO's block RAM clock enables, the read pointer and `available` (5.3
ns of routing across the die). The read port is now a two-entry skid behind the block RAM output register. The
output register moves a word into the skid whenever its spare entry is free, which is known from flops, and
`capture_ready` only loads the skid. A word reaches the port one sram cycle later than before.

Out of context the ports are not timed, so the reset and `capture_ready` cannot show in the figures below. We
counted the LUT levels from each of them in the synthesized netlist instead, with a short script over
the yosys JSON that is not part of the repository (LUT4, carry and distributed-RAM read cells count as one
level each):

| From | To, c1e26b8 | Levels | To, c9ebe9b | Levels |
| --- | --- | --- | --- | --- |
| `rst` | `first_word` D | 7 | `issue_state`, `state`, `marker_pending` LSR | 2 |
| `fifo_space` (FIFO space flag) | `first_word` D | 7 | `stamp_due`, `issue_state` enable | 5 |
| `capture_fifo_ready` | `available` D | 5 | skid `head_valid`, `spare_valid` D | 2 |
| `capture_fifo_ready` | block RAM CEB | 2 | block RAM CEB, OCEB, read pointer | none |

The space flag no longer reaches `first_word` at all, and `capture_fifo_ready` reaches only the skid flags and
the enable of the head word.

## Results

| Version | Seed | `clk` (MHz) | `sram_clk` (MHz) | clk to sram_clk (ns) | sram_clk to clk (ns) |
| --- | --- | --- | --- | --- | --- |
| 91bdca5 | 1 | 150.22 | 227.22 | 1.43 | 1.53 |
| 91bdca5 | 2 | 153.94 | 217.72 | 1.25 | 1.45 |
| 91bdca5 | 3 | 150.11 | 210.04 | 1.25 | 1.43 |
| 91bdca5 | 4 | 145.84 | 220.07 | 1.16 | 1.23 |
| 02fd73d | 1 | 147.51 | 263.02 | 1.42 | 1.30 |
| 02fd73d | 2 | 149.16 | 269.47 | 1.47 | 1.51 |
| 02fd73d | 3 | 134.95 | 279.02 | 1.70 | 1.61 |
| 02fd73d | 4 | 132.21 | 284.25 | 1.11 | 1.35 |
| c1e26b8 | 1 | 153.40 | 266.17 | 1.51 | 1.34 |
| c1e26b8 | 2 | 155.01 | 282.65 | 1.24 | 1.24 |
| c1e26b8 | 3 | 152.74 | 247.10 | 1.67 | 1.44 |
| c1e26b8 | 4 | 147.43 | 259.81 | 1.25 | 1.15 |
| c9ebe9b | 1 | 161.13 | 239.75 | 1.10 | 1.25 |
| c9ebe9b | 2 | 156.40 | 259.54 | 1.25 | 1.08 |
| c9ebe9b | 3 | 153.52 | 257.27 | 1.47 | 1.07 |
| c9ebe9b | 4 | 155.21 | 287.27 | 1.23 | 1.12 |

Every seed of c9ebe9b meets 125 MHz on the core clock and 200 MHz on the sram clock. The core clock gained
0.8 to 7.8 MHz over c1e26b8. The sram clock lost 23 and 26 MHz on seeds 1 and 2 and gained 10 and 27 MHz on
seeds 3 and 4, and it stays 39.75 MHz above its target at worst. The sram side still ends its worst path at the
registered available flag, now from the synchronized write pointer or the output register flag:

    Info:   clk-to-q  0.40  0.40 Source u_fifo.write_pointer_sync.stage[0]_TRELLIS_FF_Q_9.Q
    Info:      setup  0.00  4.17 Source u_fifo.available_TRELLIS_FF_Q.DI
    Info: 1.29 ns logic, 2.88 ns routing
    Info: Max frequency for clock 'sram_clk': 239.75 MHz (PASS at 200.00 MHz)

On every seed the core side ends at a frame FIFO block RAM, which has no output register, into the record word
of stage 2:

    Info:   clk-to-q  4.26  4.26 Source gen_direction[1].u_frames.memory.0.0.DOB6
    Info:      setup  0.00  6.21 Source second_word_TRELLIS_FF_Q_37.DI
    Info: 4.62 ns logic, 1.58 ns routing
    Info: Max frequency for clock      'clk': 161.13 MHz (PASS at 125.00 MHz)

The paths between the clocks are the Gray pointers, the reset synchronizers and the two up flags. Their largest
routed delay is 1.47 ns, against the bounds of one destination period (6.67 ns into sram, 10.67 ns into core).

## Utilization

After `synth_ecp5 -nowidelut`: 1,537 LUT4, 168 CCU2C, 1,947 flip-flops, 8 DP16KD and 8 TRELLIS_DPR16X4 (the frame
word counts). nextpnr packs this into 2,039 TRELLIS_COMB. Against c1e26b8 that is 4 LUT4 and 154 flip-flops more,
of which 144 are the two skid entries of the capture FIFO. Against 91bdca5 the trigger time copy and the frame FIFO
room checks had added 111 LUT4 and 82 flip-flops. This is above the 1,200 LUTs derived for the trigger and the
formatter.

## Not checked

Out of context the ports are not timed, so the core reset, `capture_ready` and the block RAM output into the
SRAM controller are covered only by the level counts above until the next full-size run. The frame FIFO block RAM
output into stage 2 was not given an output register. The synchronizer of `ring_frozen` and
`ring_capture_number` starts at input ports here, so its skew is only bounded in the full design. Hold was not
reported separately. The reset check on the capture number's enable is not exercised by the unit testbench,
because the capture FIFO's clear is set asynchronously by the same reset and drops the write side in that cycle
anyway. In hardware that route goes through an asynchronous set, which nextpnr does not time, so we keep the
check.
