# Event log testbench

`tb_event_log` drives the slice outputs of all four directions into `event_log` and reads the ring back on the host
clock, as the host protocol would. The slice outputs are planned a codeword at a time with the timing of the real
slice: the result 13 cycles after the first output beat, block b at beat 9(b/4) + 2(b mod 4) + 2 plus two cycles,
frame records four cycles after the block that ends the frame or five to six after a terminate, the oversize notice
two cycles after the block that passes 1,522 bytes, and the spoiled count one cycle after block 35. A stream break
right after a codeword ends an open frame as early as the slice can.

Every record that the log should write goes into an expected queue per direction and type with its full 64-bit
stamp, and the reader compares each record read from the ring field by field with the front of its queue. A record
missing from the ring must be paid for by an overflow record, or be older than the last ring reset. The reader also
extends every low stamp against the last full stamp and compares it with the full value, checks that each bad-frame
entry is written after its last frame was decided and soon after its codeword is done, checks the restart masks
against the toggles driven, the generation after each ring reset, the full-stamp spacing and the counter outputs. `word_written` must add up to
the steps of the ring's write index, so a word lost on its way into a ring that is being reset is never counted.

| Phase | Core cycles | What happens |
| --- | --- | --- |
| 1 | 40,000 | mixed traffic with failed codewords, giants, stream breaks, lock losses and clock events, one receive restart |
| 2 | 60,000 | every codeword corrected with a bad frame in each, on all four directions, readout keeping up |
| 3 | 185,000 | readout stopped until the ring overflows, a restart while it is full, then readout again |
| 4 | 20,000 | host reset in mid-traffic, asserted while a word is on its way into the ring, with a read and a release in its first cycle after the reset |
| 5 | 32,000 | core reset in mid-traffic, with a clock record in its first cycle after the reset |

## Running

    make -f tb/unit/log/log.mk unit-log

builds into `build/unit/log/` (set `LOG_UNIT_BUILD` for another folder), runs the clean testbench and then a run with
`+plant=1`, which flips the corrected count of one expected codeword entry. The target fails unless the clean run
ends with `event_log: N passed, 0 failed` and no `%Error`, and the planted run reports failures. A run takes about
two seconds.
