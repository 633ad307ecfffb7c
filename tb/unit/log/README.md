# Event log testbench

`tb_event_log` drives the slice outputs of all four directions and the trigger accepts of the capture unit into
`event_log`, and reads the ring back on the host clock, as the host protocol would. The slice outputs are planned a
codeword at a time with the timing of the real slice: the result 13 cycles after the first output beat, block b at
beat 9(b/4) + 2(b mod 4) + 2 plus two cycles, frame records four cycles after the block that ends the frame or five to
six after a terminate, the oversize notice two cycles after the block that passes 1,522 bytes, and the spoiled count
one cycle after block 35. A stream break right after a codeword ends an open frame as early as the slice can.

Triggers are driven as the capture unit gives them. `trigger_accepted` is a one-cycle pulse, with `trigger_event` and
`trigger_stamp` valid only in that cycle and random in every other. `trigger_cause` and `trigger_direction` follow in
the next cycle and are held until the next arm. An arm five cycles before each pulse sets `capture_number` and clears
the cause and direction, as the capture unit's arm does. The accept itself is in the cycle before the pulse, so the
stamp of a command, external or non-OAM event trigger is the low 17 bits of 20 times the timebase of that cycle. An
OAM trigger brings the stamp of a codeword up to 600 cycles and the latency before the accept. During traffic a
random trigger comes every 2,000 to 6,000 cycles.

Every record that the log should write goes into an expected queue per direction and type with its full 64-bit
stamp, and the reader compares each record read from the ring field by field with the front of its queue. A record
missing from the ring must be paid for by an overflow record, or be older than the last ring reset. A record of a
direction must reach the ring within 200 core cycles of the slice output that completes it. That covers the 2 us of
arbitration or ring reset that it may wait and the log's own input stages. The reader also checks that each bad-frame entry is written
after its last frame was decided and soon after its codeword is done, the restart masks against the toggles driven,
the generation after each ring reset, the full-stamp spacing and the counter outputs. `word_written` must add up to
the steps of the ring's write index, so a word lost on its way into a ring that is being reset is never counted.

## Stamp extension

Every low stamp is extended to the value nearest to 20 times a reference and compared with the full stamp planned
for it. The references are the following.

| Record | Reference |
| --- | --- |
| trigger | its word 1 |
| overflow | its word 5 |
| every other record | the last full stamp before it in the ring |

## Trigger records

A trigger record must carry the last accept whose pulse came at least five cycles before the record's ring write,
because the record is ready two cycles after the pulse and its first word lands three cycles after the grant. Both
words and every field are compared with that accept: direction, stamp, cause, event kind, the zero bits, the capture
number, and word 1 against the timebase of the cycle before the pulse. An accept is written once. One that is passed
over must have been replaced while it waited, which is allowed only if fewer than 64 core cycles between its pulse
and the next one had 16 or more free words. The same limit applies to the wait of every trigger record that is
written. Every accept after the last ring reset must be written or replaced by the end of the run. The run also fails
unless one trigger record becomes ready in the cycle after a waiting trigger record's first word was granted. Phase 8
arranges this by timing its second trigger from the `overflow_written` pulse of the overflow record ahead of the
first.

## Overflow records

The testbench takes the first record dropped after each overflow record from the log's queue read (`drop_read`) and
looks up its full stamp. The next overflow record must extend its first-drop stamp against word 5 to exactly that
stamp, and word 5 must lie one to three cycles before the first `record_dropped` pulse. At the end of the run the
extended stamp must also belong to a record that was found missing from the ring and paid for.

## Phases

| Phase | Core cycles | What happens |
| --- | --- | --- |
| 1 | 40,000 | mixed traffic with failed codewords, giants, stream breaks, lock losses and clock events, one receive restart |
| 2 | 60,000 | every codeword corrected with a bad frame in each, on all four directions, readout keeping up |
| 3 | 185,000 | readout stopped until the ring overflows, a restart while it is full, then readout again |
| 4 | about 143,000 | readout stopped and the ring filled at full rate until one word is free, a clock record arriving as a full stamp falls due, held 5,000 cycles, then a restart |
| 5 | 20,000 | host reset in mid-traffic, asserted while a word is on its way into the ring, with a read and a release in its first cycle after the reset |
| 6 | 32,000 | core reset in mid-traffic, with a clock record in its first cycle after the reset |
| 7 | about 48,000 | two words free and a restart record waiting, a clock record arriving, held 5,000 cycles |
| 8 | about 49,000 | the ring full, a trigger 100 cycles in, the first drops 5,500 cycles after the last full stamp, a second trigger as the first one's record goes out |
| 9 | about 49,000 | the ring full, a trigger 100 cycles in and a later one 1,520 cycles in that replaces it, held 5,000 cycles more |
| 10 | about 45,000 | one word free and a trigger waiting, a clock record arriving, held 5,000 cycles |

Phases 4 and 7 to 10 stop readout and bring the free space down to an exact count. Phase 4 fills the ring with
full-rate traffic and the others with clock records on all four directions. We then step down with restart records
(three words with their full stamp) and single clock records. Each restart also restarts the stamp timer, so no stamp
falls due during the steps. Readout then resumes, and each phase checks the drops and overflow records of the hold
and the types of the first records written after the step-down.

| Phase | Free words | Waiting | Drops | First records written after the step-down |
| --- | --- | --- | --- | --- |
| 4 | 1 | full stamp, then a restart record | the clock record | overflow, full stamp, restart, full stamp |
| 7 | 2 | restart record | the clock record | overflow, full stamp, restart, full stamp |
| 8 | 0 | full stamp, trigger record | six records of direction 2 | overflow, full stamp, trigger, trigger |
| 9 | 0 | full stamp, trigger record | none | full stamp, trigger |
| 10 | 1 | trigger record | the clock record | overflow, full stamp, trigger |

A low stamp extends correctly only within 2^16 decisions (3,277 core cycles) of its reference, and every hold lasts
5,000 cycles or more. A record of a direction that meets a ring without room for the record next in line must
therefore be dropped and counted, and never written after the hold against a full stamp written when space returns.
In phases 4, 7 and 10 the overflow record must name the dropped clock record as its first. The trigger records of
phases 8 to 10 and the first drop of phase 8 wait long enough that only their own words 1 and 5 extend them. The
first release of phase 4 is a whole log packet of 181 words, as the PC sends it.

Full stamps may be at most 2,048 core cycles apart, unless an overflow record lies between them. A longer gap is
allowed only by the number of core cycles in which the log's own free count (`space`) was below the two words a full
stamp needs, counted between the two stamps' ring writes. The RTL sets a stamp due at 1,984 cycles, and the remaining
64 cycles cover its grant.

## Running

    make -f tb/unit/log/log.mk unit-log

builds into `build/unit/log/` (set `LOG_UNIT_BUILD` for another folder), runs the clean testbench and then a run with
`+plant=1`, which flips the corrected count of one expected codeword entry. The target fails unless the clean run
ends with `event_log: N passed, 0 failed` and no `%Error`, and the planted run reports failures. A run takes about
five seconds.
