# capture_unit out of context

The capture unit takes the frames of the armed link into two frame FIFOs of 512 x 64 (two DP16KD each), and one
issue stage writes whole records into the 1,024 x 72 capture FIFO (four DP16KD), which crosses to the sram clock
with Gray pointers. The core clock must meet 125 MHz and the sram side 200 MHz.

## Command

Each seed of the current version (c1e26b8) was run from the repository root as

    SEED=1 flow/ooc.sh capture_unit 125 build/capture/ooc-e/seed1 rtl/sram/sram_page_table.sv \
      rtl/common/reset_synchronizer.sv rtl/common/synchronizer.sv rtl/common/gray_encoder.sv \
      rtl/common/gray_decoder.sv rtl/capture/capture_fifo.sv rtl/capture/capture_frame_fifo.sv \
      rtl/capture/capture_unit.sv

with yosys 0.69 and nextpnr-ecp5 0.11.1, four seeds side by side. The capture FIFO instantiates DP16KD, and
`sram_page_table.sv` is in the list only for its black-box declaration of that cell (the page table itself is
not elaborated under `capture_unit`). The full design takes the same declaration from `flow/files.f`. The script
gives one frequency to every clock, so the four seeds were run again at 200 MHz (`ooc-e200`). Both sets report
the same figures to the last digit, and so did the two sets of 02fd73d. Only the second Fmax line of the script,
after routing, counts. The version before these changes (91bdca5) was run again without the page table and gave
the figures of the earlier record.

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

Every seed of c1e26b8 meets 125 MHz on the core clock and 200 MHz on the sram clock. The sram side ends its worst
path at the registered available flag instead of the block RAM clock enable:

    Info:   clk-to-q  0.40  0.40 Source u_fifo.read_pointer_gray_TRELLIS_FF_Q_4.Q
    Info:      setup  0.00  4.05 Source u_fifo.available_TRELLIS_FF_Q.DI
    Info: 1.29 ns logic, 2.75 ns routing
    Info: Max frequency for clock 'sram_clk': 247.10 MHz (PASS at 200.00 MHz)

The core side now has two kinds of worst path. On seed 1 it is a frame FIFO block RAM, which still has no output
register, into the record word of stage 2. On seeds 2 to 4 it is the new room flag logic, from a frame FIFO
pointer through the subtractor into `room_plus` or `room_pointer`:

    Info:   clk-to-q  4.10  4.10 Source gen_direction[1].u_frames.memory.0.1.DOA10
    Info:      setup  0.00  6.52 Source second_word_TRELLIS_FF_Q_40.DI
    Info: 4.46 ns logic, 2.06 ns routing

    Info:   clk-to-q  0.40  0.40 Source gen_direction[1].u_frames.write_pointer_TRELLIS_FF_Q_1.Q
    Info:      setup  0.00  6.78 Source gen_direction[1].u_frames.room_plus_TRELLIS_FF_Q.DI
    Info: 2.06 ns logic, 4.73 ns routing
    Info: Max frequency for clock      'clk': 147.43 MHz (PASS at 125.00 MHz)

The paths between the clocks are the Gray pointers, the reset synchronizers and the two up flags. Their largest
routed delay is 1.67 ns, against the bounds of one destination period (6.67 ns into sram, 10.67 ns into core).

## Utilization

After `synth_ecp5 -nowidelut`: 1,533 LUT4, 168 CCU2C, 1,793 flip-flops, 8 DP16KD and 8 TRELLIS_DPR16X4 (the frame
word counts). nextpnr packs this into 2,035 TRELLIS_COMB. Against 91bdca5 that is 111 LUT4 and 82 flip-flops more
and 10 CCU2C fewer. Most of the added flip-flops are the 64-bit copy of the trigger time, and most of the added
LUT4 are the room checks of the frame FIFOs. This is above the 1,200 LUTs derived for the trigger and the
formatter.

## Not checked

Out of context the ports are not timed, so neither the block RAM output into the SRAM controller nor
`capture_ready` into the prefetch enables is covered here. Both need the full-size run. The frame FIFO block RAM
output into stage 2 was not given an output register. The synchronizer of `ring_frozen` and
`ring_capture_number` starts at input ports here, so its skew is only bounded in the full design. Hold was not
reported separately.
