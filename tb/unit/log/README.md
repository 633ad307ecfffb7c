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

Full stamps may be at most 2,048 core cycles apart, unless an overflow record lies between them. A longer gap is
allowed only by the number of core cycles in which the log's own free count (`space`) was below the two words a full
stamp needs, counted between the two stamps' ring writes. The RTL sets a stamp due at 1,984 cycles, and the remaining
64 cycles cover its grant.

| Phase | Core cycles | What happens |
| --- | --- | --- |
| 1 | 40,000 | mixed traffic with failed codewords, giants, stream breaks, lock losses and clock events, one receive restart |
| 2 | 60,000 | every codeword corrected with a bad frame in each, on all four directions, readout keeping up |
| 3 | 185,000 | readout stopped until the ring overflows, a restart while it is full, then readout again |
| 4 | about 141,000 | readout stopped and the ring filled without a drop until one word is free, held there for 5,000 cycles while a full stamp falls due, then a restart and a clock record wait behind it |
| 5 | 20,000 | host reset in mid-traffic, asserted while a word is on its way into the ring, with a read and a release in its first cycle after the reset |
| 6 | 32,000 | core reset in mid-traffic, with a clock record in its first cycle after the reset |

Phase 4 checks the order in which records leave a full ring. A low stamp extends correctly only within 2^16 decisions
(3,277 core cycles) of its full stamp, so the due stamp must go into the ring before the waiting restart and clock
records. We fill the ring with full-rate traffic until about 200 words are free, and then step down with restart
records (three words with their full stamp) and single clock records until exactly one word is free. With no free word
the clock record would be dropped, and with two the stamp would be written. Each restart also restarts the stamp
timer, so no stamp falls due during the steps. The first release after the hold is a whole log packet of 181 words, as
the PC sends it. If the space came back a word at a time, the stamp would take the last two words, the ring would be
full again and the waiting clock record would be dropped. The phase must end with no record dropped and the ring read
out.

## Running

    make -f tb/unit/log/log.mk unit-log

builds into `build/unit/log/` (set `LOG_UNIT_BUILD` for another folder), runs the clean testbench and then a run with
`+plant=1`, which flips the corrected count of one expected codeword entry. The target fails unless the clean run
ends with `event_log: N passed, 0 failed` and no `%Error`, and the planted run reports failures. A run takes about
three seconds.
