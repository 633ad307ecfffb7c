# Capture unit testbench

`tb_capture_unit` drives `capture_unit` with the outputs of four synthetic slices and drains the capture FIFO on
the sram clock with random stalls. Its own parser cuts the words back into records and checks each against what
was sent, armed and triggered, so no expected value comes from the RTL. A small model of the SRAM controller counts
the words after the trigger record, reports the freeze on `ring_frozen` and drops nothing, so the words written
after the freeze are parsed as well.

## Running

`make unit-capture` builds the simulator into `build/unit/capture/obj`, runs it in `ci/` and then runs it again in
`spoil/` with `+plant=length`, which sends frame 100 of direction 0 with a length one byte longer than its bytes. The
target fails unless the clean run ends with `capture: N passed, 0 failed` and the planted run reports more failures.
The run takes about 3 seconds once the simulator is built. `CAPTURE_SEED` sets the Verilator seed for the random start values and the stimulus.

## What is checked

| Item | Check |
| --- | --- |
| Arm marker | tag, P and capture number of each arm in order, only between records, spare bits zero |
| Full stamp | first record after every arm, payload not in the future, at most 2^12 cycles after the previous one |
| Frame record | direction of the armed link, payload word count, every byte and the zero padding, length saturated at 2,047, status and truncated bit, stamp delta, order and gaps per direction |
| Loss markers | kind, direction of the armed link, stamp delta, and no marker for the other link or a clock return |
| Trigger record | cause, direction, event types and stamp delta against `trigger_time` |
| Trigger | cause priority (command, pin, lowest direction), `trigger_time` = 20 x timebase of the accept (read a cycle after `trigger_accepted`), ignored in IDLE, POST, FROZEN and in the cycle of an arm (also in ARMED), masked and disabled events, clean codewords and clock returns trigger nothing, one `trigger_out` pulse of 128 cycles per accepted trigger |
| Read port | a word not taken stays unchanged until the FIFO is cleared, and after the 12,000-cycle stop the full capture FIFO is read back to back (a run of at least 1,000 words) |
| Counters | accepted, ignored, pin edges, words written against words read, frames written per direction against frames parsed, frames lost against the gaps in the stream |
| States | IDLE, ARMED, POST and FROZEN, a freeze reported for another capture number not taken, capture number kept over resets, nothing written a few cycles after IDLE or FROZEN |
| Resets | no word offered during a core reset, a core and an sram reset in mid-capture, an arm in the first core cycle after each and a read in the first sram cycle after the sram reset, the first word after a reset being an arm marker |

The traffic runs in these phases: back-to-back 64- and 65-byte frames on all four directions at five frames per
107 cycles for 138,000 cycles with the sram side ready 75% of the time (no frame may be lost), mixed frame sizes and
statuses with triggers of every kind, a frame FIFO overflow with the sram side stopped for 12,000 cycles, frames of
1,522 to 3,000 bytes, bursts of 9- to 30-byte frames with a word every cycle, and 200,000 idle cycles for the
full-stamp spacing. The bursts and long frames arrive faster than a slice can deliver them, so they lose frames, and
the check is that every loss is counted and no frame is stored in part.
