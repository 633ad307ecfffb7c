# Unit testbenches

Three self-checking testbenches drive one unit each with vectors from the model in `model/pcsmodel` and
compare every output with what the model gives for the same input. `make_vectors.py` writes the
vectors, and the testbenches only read them, so the expected values never come from the RTL.

| Testbench | Unit | The model behind the vectors |
| --- | --- | --- |
| `tb_rs_decoder` | `rs_decoder` | encoder and Berlekamp-Massey decoder |
| `tb_slice_align` | `slice_align` | transmitter, channel and reference receiver (lock, demap, descrambler) |
| `tb_block_decoder` | `block_decoder` with `oam_reassembly` behind it | frame checker and OAM reassembler |

## Running

`tb/unit/unit.mk` is included by the top Makefile. All targets run from the repository root and
build into `build/unit/<name>/`, where `<name>` is `rs`, `align` or `blocks`.

| Target | What it does |
| --- | --- |
| `make unit` | CI length: builds the three simulators in parallel, runs them and the spoiled copies (about 40 s from a clean tree), and the delay-step testbench below |
| `make unit-full` | release length, with a long back-to-back decoder run (about 2 minutes) |
| `make unit-run-<name>` | one testbench at CI length |
| `make unit-selfcheck` | only the spoiled copies |

Each testbench prints `NAME: N passed, M failed`. A run passes only when the simulator exits with status
0, the log holds no `%Error` (the RTL's own assertions print one) and the summary reports no failures.
A missing or unparsed vector line, a missing file or a time-out counts as a failure. The log stays in
the vector folder as `run.log`, and a run is repeated only when the simulator or its vectors have been
rebuilt. A simulator can also be run by hand from its vector folder, for example
`cd build/unit/align/ci && ../obj/Vtb +vectors=align.vec +trace`, where `+trace` lists every codeword
start of `slice_align` with the model codeword it matched.

## Showing that a testbench fails

`make unit` also copies each vector folder to `build/unit/<name>/spoil/`, changes one expected value
in the copy with `make_vectors.py --spoil TAG FIELD FILE` and runs the testbench on it. The target
fails unless that run reports more failures than the run on the clean vectors, so the check still
shows while the RTL has failures of its own. The values changed are the corrected symbol count of the
last codeword (`C 5` in `rs.vec`), the marker errors of the last codeword (`C 3` in `align.vec`) and
the length of the last frame (`F 3` in `blocks.vec`). Any other field can be changed the same way, or by
hand with an editor, and the run then names the codeword, beat or record that differs.

## Stimulus

`rs_decoder` gets codewords of random data behind the marker with 0 to 18 symbol errors at random
positions, in bursts, in the marker and the last symbol, and in the parity only, then 19 to 40 errors,
which the model fails. They come back to back, with random gaps between codewords, and with about one
idle cycle in six inside a codeword as at the line rate. Two resets are placed with several codewords
in flight, one of them during an output codeword, and the next codeword starts in the first cycle after
each. A back-to-back run of 600 codewords (20,000 at release length) ends the file.

`slice_align` gets lines from the model's transmitter and channel, cut into decision FIFO pairs. The
testbench writes them into its own FIFO at 0.625 pairs a cycle scaled by the scenario's ppm offset
(up to 300 either way) and stalls `dec_valid` at random for up to 16 cycles, so the backlog is then
offered one pair a cycle. `timebase` counts cycles from a value just below a 32-bit carry, and
`dec_time` is its low byte when the pair entered the FIFO. Every codeword start that the unit reports
is turned back into a line position through the pair that holds that time. The decoder result of each
codeword follows its first beat after 262 cycles, a random 1 to 355 cycles or 1 to 4 cycles, depending
on the scenario, with the model's fail flag, but never before the cycle after its 90th beat.

| Scenario | What it exercises |
| --- | --- |
| `clean`, `clean_slow` | lock at a random offset, +300 and -300 ppm |
| `noise`, `heavy` | symbol errors, bursts, invalid decisions, and decision noise that fails about 30% of the codewords |
| `verify_miss` | a missed marker in VERIFY with the hunt again at P+1, and markers with 2 and 3 wrong decisions |
| `false_marker` | a fill byte that imitates the marker, escaped after 64 failures |
| `dead` | a dead line, lock loss and its stamp, and a marker planted at P+1 |
| `rides`, `seen_marker` | 11 misses ridden out, then 12, and a loss stamp past a seen marker |
| `fail_limit` | the failure limit reached while LOCKED |
| `restart` | `dec_restart` with and without `rx_active` low, and core resets in VERIFY and LOCKED |

Every scenario starts in the first cycle after a core reset, and about half of them carry
`dec_restart` on their first pair.

`block_decoder` gets the corrected data beats of codewords built by the model's transmitter functions,
with frames of 9 to 1600 bytes, some of them broken on purpose (a flipped payload bit, an error block,
an idle or unknown control block, a lost or bad terminate), failed codewords whose data carries up to
40 wrong symbols, and OAM messages with bad CRCs, wrong lengths, skipped or dropped fragments and
stray fragments. Stream breaks come both alone and with a first beat. `in_fail` and `in_stamp` carry
their opposite and noise on the beats after the first. Each scenario starts in the first cycle after a
reset, and two of them end with a reset in the middle of one more codeword while a frame is open. Any
state that such a reset leaves behind then shows up in the next scenario as a record the model does not
have.

## What is compared

| Testbench | Checked against the model |
| --- | --- |
| `tb_rs_decoder` | `res_fail`, `res_count`, `res_first`, `res_parts` and all 81 `out_data` beats of every codeword, `out_last` on beat 80 only, no `out_valid` outside a codeword or while in reset, and `out_first` of codeword k seen before `in_first` of codeword k+4 |
| `tb_slice_align` | start position from `cw_time` and `cw_phase`, `cw_marker_errors`, `cw_marker_first_error` against the line at the model's start, all 90 beats of `beat_data` and `beat_unused`, `line_first_unused` and `line_unused_parts` on the last beat, `lock_state` eight beats into each codeword, and the verify, locked and lost pulses of `lock_event` with the loss position |
| `tb_block_decoder` | each frame record (codeword, block, length, status, stamp of its start block), the captured bytes of each frame, the oversize notice of each giant, the frames spoiled per codeword, the OAM fields of every codeword, every message (type, length, status, body) and the indicator's last, minimum and maximum |

The model records a lock loss for every return to HUNT. `lock_event` pulses only for a loss from
LOCKED by the lock rules, so the vectors mark the other returns as silent. A codeword that a core
reset cuts short, or that the end of the line cuts short, is not compared. A codeword that a flush cuts
short is not reported by the model and gets no decoder result, and it passes only when its beats stop
at the last whole beat ahead of the restart pair, or one beat either side when that is among the first four.

## Delay steps

`tb_rx_delay_control` needs no vectors. It drives `rx_delay_control` into the DELAYF model and, after
each run of requests has settled, compares the DELAYF tap with the tap that the requests give (a load
returns to 0 and a move goes one tap in its direction). The core clock runs at 10.666 ns against the
40 ns osc clock, so the two drift through every phase. Runs of 48 to 201 moves go up, down and both
ways with loads between them, 64 core cycles apart as the tap stepper sends them and 48 apart, the
closest that the specification allows. Osc resets of 16 osc cycles come at random, about 5 us
apart as in a sequence of reset requests, and at every 3 ns from 0 to 1,400 ns after the first
request of a short run. In two runs of 110 moves, up from 0 and back down, they come back to back,
22 osc cycles from start to start. Only one move fits between two resets there, so about 25 moves
are waiting when the requests stop, and the tap is checked once all of them have played out. A
second copy runs as the RGMII receive delay, with both sides on osc, one reset held only at
power-on and a move every 50 cycles. `make unit-run-delay-control` builds and runs
it in about 15 s, with the same verdict as the others. Every flop starts at zero, as configuration
leaves it, because the unit has no reset on its synchronizer and a random start can show a request
that was never sent.
