# slice_align out of context

The front of each decoder slice reads decision FIFO pairs into a 96-decision ring and takes them out as raw beats of
24 decisions. Each raw beat is joined with the next one into a window, and the marker is compared exactly at all 24
offsets. The lock state machine then turns every raw beat of a session into one codeword beat, which is shifted into
alignment in two stages, demapped and descrambled. At each codeword start after the first the lock holds its input for
four cycles while the aligner counts the marker errors of that start, so the marker check needs no shifter of its
own. Counting from the clock edge that accepts the pair holding a beat's last decision, the stages fall as follows.

| Stage | Edge |
| --- | --- |
| Pair written to the ring | 0 |
| Window register (needs the following raw beat too) | +1 or later |
| Exact marker compare at 24 offsets, first hit in each group of four | +2 |
| First hit and first hit after the codeword offset, across the groups | +3 |
| Start phases and time borrow | +4 |
| Lock decision, beat out of the lock | +5 |
| Coarse shift (0, 8 or 16 decisions), mask lookup | +6 |
| Fine shift (0 to 7 decisions) | +7 |
| Demap, descramble, `beat_data`, `line_*` | +8 |
| `lock_state`, `lock_event`, `lock_lost_*` | +10 |

The simulated latency was 8 to 16 cycles. The upper end comes from the four-cycle hold at a codeword start and from
waiting for the following raw beat. A codeword takes 94 cycles of lock time against the 108 that the line allows, and at
line rate plus 300 ppm no FIFO pair waited more than 3 cycles to be read.

## Command

Each seed was run from the repository root as

    SEED=1 sh flow/ooc.sh slice_align 125 build/align/ooc_final_s1 rtl/pkg/pcs_pkg.sv rtl/slice/gearbox_reader.sv \
      rtl/slice/align_search.sv rtl/slice/lock_control.sv rtl/slice/align_shifter.sv rtl/slice/descrambler_mask.sv \
      rtl/slice/demap_beat.sv rtl/slice/lock_stamp.sv rtl/slice/slice_align.sv

with yosys 0.69 and nextpnr-ecp5 0.11.1. Only the second Fmax line of the script, after routing, counts.

## Results

Every seed meets 125 MHz after routing.

| Seed | Fmax (MHz) | Slack at 125 MHz (ns) |
| --- | --- | --- |
| 1 | 145.58 | 1.13 |
| 2 | 145.39 | 1.12 |
| 3 | 155.47 | 1.57 |
| 4 | 154.85 | 1.54 |

The marker compare and the shifter no longer limit the unit. On seeds 1 and 2 the critical path runs from the
codeword index through the codeword-start decision to the reset of the lock's beat register, on seed 3 through the
result bookkeeping, and on seed 4 from the aligner into the marker error count. All are mostly routing.

    Info:   clk-to-q  0.40  0.40 Source u_lock.codeword_index_TRELLIS_FF_Q.Q
    Info:      setup  0.29  6.88 Source u_lock.emit_beat_TRELLIS_FF_Q_6.LSR
    Info: 1.94 ns logic, 4.94 ns routing
    Info: Max frequency for clock 'clk': 145.39 MHz (PASS at 125.00 MHz)
    Info:               DP16KD:       1/    208     0%
    Info:           TRELLIS_FF:    1950/  83640     2%
    Info:         TRELLIS_COMB:    1508/  83640     1%

## Utilization

The flat run that feeds placement has 1,196 LUT4, 105 CCU2C, 1,950 flip-flops and one DP16KD. Against the derived
count of 1,200 LUTs per direction (4,800 for four in the requirements table) that is on target in LUT4, and 17% over
once the carry cells are counted as two LUTs each. The block figures come from `synth_ecp5 -nowidelut -noflatten` on
the same files read with `read_slang --keep-hierarchy`.

| Block | Module | LUT4 | CCU2C | FF | DP16KD |
| --- | --- | --- | --- | --- | --- |
| FIFO reader and gearbox | `gearbox_reader` | 212 | 0 | 229 | 0 |
| Window and marker search | `align_search` | 289 | 34 | 707 | 0 |
| Lock | `lock_control` | 143 | 20 | 242 | 0 |
| Aligner | `align_shifter` | 308 | 0 | 279 | 0 |
| Scrambler mask | `descrambler_mask` | 7 | 3 | 36 | 1 |
| Demap, descramble, line summary | `demap_beat` | 200 | 18 | 196 | 0 |
| Lock status and stamp | `lock_stamp` | 53 | 11 | 260 | 0 |
| Marker error count, start time | `slice_align` | 28 | 28 | 19 | 0 |
| Total | | 1,240 | 114 | 1,968 | 1 |

The aligner and the 24 exact compares are about 500 LUTs together, as expected for 48 bits of a 24-way shift and 24
compares of 24 bits without wide multiplexers. The scrambler mask is a 90 x 36 table in one block RAM, where the
requirements table assumed none. Built from LUTs it took 442 LUT4, and a parallel LFSR would need the scrambler taps,
which the package does not export.

## Changes that decided the design

The first complete build carried 64-bit pair times down the search pipeline, picked the 12 marker decisions at the
codeword offset with a shifter of their own ahead of the lock, and built the later-offset mask as
`(2 << offset) - 1`. It came out at 2,108 LUT4 and routed at 112.78 MHz on seed 1, on the carry chain of that mask.

We then carried only the 8-bit time samples, counted the marker errors on the aligner output during a four-cycle hold,
registered the offset masks and wrote the drain pad as a synchronous set or reset of the ring slots. That saved 868
LUTs, but the lock decision now fed a 56-bit time extension and the build fell to 94.24 MHz. Taking the borrow against
a timebase snapshot in the search pipeline and subtracting after the aligner brought seed 1 to 146.65 MHz. After small
source edits the same logic gave 132.08 MHz on seed 1, on the lock-loss stamp tracker, so we gave the tracker a
register stage of its own.

| Build | LUT4 | CCU2C | FF | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
| --- | --- | --- | --- | --- | --- | --- | --- |
| Wide times, marker pick ahead of the lock | 2,108 | 93 | 2,476 | 112.78 | not run | not run | not run |
| Samples, marker errors from the aligner | 1,240 | 93 | 1,799 | 94.24 | not run | not run | not run |
| Time extended after the aligner | 1,210 | 93 | 1,861 | 132.08 | 150.06 | 143.41 | 151.79 |
| Stamp tracker stage (final) | 1,196 | 105 | 1,950 | 145.58 | 145.39 | 155.47 | 154.85 |

## Simulation and what was not checked

A scratch testbench and a Python reference of the lock rules, neither of them in the repository, drove decision
streams built from the link-format source (marker, 3B2T and the package's scrambler masks) at random offsets with
random valid gaps. It compared every beat, the stamps, the line summaries, the lock events and the lock states. The
package raised `LOCK_LOSS_MISSES` from 4 to 12 during the work, and a 3-bit miss counter truncated it, which the
testbench caught as a lock loss eight codewords early. All counter widths now follow the package. The final RTL
passed 80 directed runs (clean streams, marker errors and unused pairs, false markers, loss by misses, the failure limit,
failures in VERIFY, restarts and inactive periods, late decoder results), 300 mixed runs and three 400-codeword runs at
line rate plus 300 ppm. Twelve faults planted in copies of the final RTL were each caught by at least one run: the miss
limit, the later-offset mask, the settle count, the drain rule, the real-decision count, the time borrow, the result
lag, the stamp fallback, the marker pairs left out of the stamp, the parts map, a gearbox phase and a loss event on a
flush. The age, stall and decoder-contract assertions were each seen to fire.

The Python reference was written with the RTL, so it shares our reading of the lock rules, and the comparison with the
project's model is still to be done. Icarus 13 cannot compile the package's table parameters, so no four-state run
was made. The log of this flow has no hold analysis, so hold was not checked, and the figures are for the unit alone.

## Dropping the codeword in progress at a flush

At a flush (`dec_restart`, or `rx_active` low) the lock used to step on through pad beats to the next codeword
start, so the codeword in progress left with all 90 beats and a tail of invalid decisions. The decoder failed it,
and it was counted, stamped and spoiled frames, although the model drops it. The unit testbench showed it as four
90-beat codewords in the `restart` scenario that the model does not report.

The pad check now covers the whole beat at the codeword offset rather than the marker alone (`beat_real` in place
of `marker_real`). From the first beat that holds pad on, the lock marks every beat (`emit_pad`). A marked beat
still moves the demap positions but is not sent, and the session still ends at the next start. The decoder drops
the short codeword at the next `beat_first`, so the lock takes it out of its pending results at the end of the
session (`cut_short`) and never waits for its result. A codeword start whose first beat holds pad ends the session
without a marker check, where before that needed pad in the marker itself. The decoder-contract assertion now
counts codewords by `line_valid`.

A first version ended the session at the first pad beat and reset the demap positions at every first beat. It
routed at 136.31 and 122.34 MHz on seeds 1 and 2, on the same lock paths as before, so we kept the session running
to the next start and only mark the beats. The final build on seed 1:

    Info:   clk-to-q  0.40  0.40 Source u_lock.codeword_index_TRELLIS_FF_Q_2.Q
    Info:      setup  0.29  6.96 Source u_lock.emit_beat_TRELLIS_FF_Q_5.LSR
    Info: 1.94 ns logic, 5.02 ns routing
    Info: Max frequency for clock 'clk': 143.60 MHz (PASS at 125.00 MHz)

| Build | LUT4 | CCU2C | FF | Seed 1 | Seed 2 | `make unit-run-align` | Testbench copy, CI vectors |
| --- | --- | --- | --- | --- | --- | --- | --- |
| Before | 1,196 | 105 | 1,950 | 145.58 | 145.39 | 132,219 passed, 4 failed | 132,219 passed, 4 failed |
| After | 1,208 | 107 | 1,954 | 143.60 | 142.51 | 125,985 passed, 5 failed | 132,219 passed, 0 failed |

The unit testbench gives a decoder result for every `beat_first` and accepts a short codeword only at a core reset
or the end of the line. With the fix it therefore reports each flushed codeword as unexpected, and the result it
returns for it upsets the lock's bookkeeping until the `restart` scenario stalls and times out, which also defeats
the spoiled-vector check of `make unit`. The last column is a copy of the testbench, not in the repository, that
returns a result only after a codeword's 90th beat, as `rs_decoder` does, and accepts a codeword cut short after a
flush. It passed the release-length vectors too (2,703,474 checks, none failed) and three other vector seeds, and it
still fails the old RTL on the same four codewords. Scratch vectors with flushes on a codeword boundary, just after a
marker, in the last beat and in the first beats of a new session matched the model. When a flush falls inside a
codeword whose marker was missed in VERIFY, the RTL hunts again in the rest of the old stream and pulses a verify
that the model does not have, because the model makes no decision at the start of a codeword that a cut makes
short. The old RTL does the same, and a loss or LOCKED pulse decided at such a start would differ in the same way.

Note that a flushed codeword still sends its first beats. Every unit that queues per-codeword facts at `beat_first`
must drop the entry of a codeword that the next `beat_first` cuts short, as `rs_decoder` does. `slice_result` and
the session tags in `slice_top` did not at first, as the next section describes. The other ten scenarios of the unit
testbench pass unchanged, early decoder results included. Seeds 3 and 4 were not routed again, and hold
was not checked.

## Codeword facts after a flush

`slice_result` queued a codeword's start facts at `beat_first` and its line summary at `line_valid`, and read both
with one pointer. `slice_top` pushed a session tag at every `rs_in_first` and popped it at `rs_out_first`. A codeword
that a flush cuts short has a first beat but no line summary and no decoder result, so after one flush every later
result took the stamp and marker errors of the codeword before it, the stream break landed on the wrong codeword,
and after eight flushes both queues overflowed. In the top-level testbench `reset_rx` and `clock_stop` showed this
as codewords that matched no expected one because they carried another codeword's marker errors, as stamps
1.15 us early and as broken frames.

Both units now hold the facts or the tag of the open codeword and queue it only at `line_valid` (beat 89), so the
next first beat overwrites a codeword cut short, as `rs_decoder` drops it. `slice_align` also gives
`cw_marker_first_error` with `beat_first` (0 to 11, 15 when none). `demap_beat` takes it from the aligned first
beat, and a simulation check compares that beat's error count with the lock's. A failed codeword is now stamped
at the earlier of 2 x `first_unused` and that decision, with offset 0 or 1 for a marker decision, where before it
went to decision 0 whenever a marker decision was wrong.

The unit testbench now returns a decoder result only for a codeword that reaches its 90th beat, and it accepts a
codeword that a flush cuts short only when it stops at the last whole beat ahead of the restart pair (one beat
either way within the first four). It checks `cw_marker_first_error` against the line at the model's start. On
the RTL as it was before the flush work it still reports the four 90-beat codewords of `restart`. In the table,
before is the tree with the change of the previous section and the old `slice_result`, `slice_top` and testbench.

| Check | Before | After |
| --- | --- | --- |
| `make unit`, `slice_align` | 125,985 passed, 5 failed, spoiled vector not caught | 132,941 passed, 0 failed, spoiled vector caught |
| `make unit-full`, `slice_align` | not run | 2,718,245 passed, 0 failed |
| `tb_top reset_rx`, `clock_stop` | 38 and 37 passed, 4 failed each | 42 and 41 passed, 0 failed |
| `tb_top`, scratch case with nine clock stops on direction 1 | 44 passed, 5 failed, queue overflow | 49 passed, 0 failed |
| `slice_align` LUT4, CCU2C, FF | 1,208, 107, 1,954 | 1,223, 103, 1,958 |
| `slice_align` seed 1, seed 2 (MHz) | 143.60, 142.51 | 148.10, 149.50 |
| `slice_top` seed 1, seed 2 (MHz) | 131.77, 132.26 | 129.13, 125.79 |

Every other case of the top-level CI set gave the same counts before and after, `reset_osc` failing 6 checks in
both, and a last run of the whole set on the current tree passed all 13 cases. Both units meet 125 MHz on both
seeds, and the slice passes on seed 2, where the block decoder record has 118.82 MHz. The worst path of the slice
is in the lock on both seeds, and neither is in the new logic:

    Info:   clk-to-q  0.40  0.40 Source u_align.u_gearbox.draining_TRELLIS_FF_Q.Q
    Info:      setup  0.29  7.74 Source u_align.u_lock.emit_beat_TRELLIS_FF_Q_6.LSR
    Info: 2.12 ns logic, 5.62 ns routing
    Info: Max frequency for clock 'clk': 129.13 MHz (PASS at 125.00 MHz)

Loading the first-beat fields at every checked start takes the lock decision out of that reset. It gave 137.72 and
149.77 MHz for `slice_align`, but the slice fell to 123.69 MHz on seed 1 on a frame assembler path, so we left it
out.

Neither the unit testbenches nor the top-level one check where a failed codeword with marker errors is stamped,
because the expected files do not give the first marker decision in error. A scratch testbench of `slice_result`,
not in the repository, drove 4,000 codewords (815 of them cut short) with random facts and lock losses against the
stamp rules and found no difference, while the old rule failed it 973 times. Scratch vectors with flushes at
codeword boundaries, after a marker, in the first beats of a session and after a rehunt matched the model codeword
for codeword, but their lock events still differ where a flush falls inside a codeword whose start made a decision,
as described above. Seeds 3 and 4 were not routed, and hold was not checked.

## Lock decision off the beat enables

The second full-size run had the core clock limited by the lock, from `u_lock.fail_count` to the reset and enables
of the emitted beat registers (10.04 ns of 10.67 ns, 6% margin). At every codeword start the lock compared
`fail_count + 1` and `miss_count + 1` with their limits, and that decision went through the session end into the
enable of about 80 first-beat flops and the reset of `emit_beat`. The same kind of path, from `codeword_index`,
`skip` or `beat_real`, limited all four seeds out of context.

We now keep flags beside the counts they summarize, each written where its count is written: `results_due`
(the codeword index has reached the result lag), `fail_edge` (one failure short of the limit), `miss_ends` (in
VERIFY, or one miss short of the limit), `settled`, `queue_any` and `skip_empty`. A loss is then
`results_due && queue[0] && fail_edge || !seen && miss_ends`, two LUT levels from flops, and a start is ready
without a compare. The first-beat fields are loaded in every cycle, `emit_first` and `emit_beat` come from `mode`
and `at_start` alone, and the decision only selects between the hunt, rehunt and marker values of offset, phase and
time. At a session end `skip` takes `skip + pending - arrival - cut_short`, because an arrival is either kept or
skipped. The unit also gives the lock-rule pulses for counters 4, 5, 8 and 9, the loss cause and stamp source,
and the counts of the LOCK register. With the flags that adds 25 LUT4, 7 CCU2C and 34 flip-flops.

No cycle changed. A scratch testbench, not in the repository, ran the old and the new `slice_align` side by side on
the unit vectors and compared every output in every cycle: 103,374 cycles on the CI vectors and 1,696,390 on the
release-length vectors, none different. With a planted fault in a flag it reported the first difference at once.
The simulation now also asserts that every flag agrees with its count, and that assertion fired on a copy with
`fail_edge` set one failure early.

A first build with the flags and the free-running first-beat fields gave 152.18, 154.63, 164.45 and 167.06 MHz.
Its worst lock path on seed 2 still ran from `found_valid` through the start check, which tested `found_valid`,
`at_start`, `flush_done` and the hold state again. A start is only settled while its beat is held, and `flush_done`
never meets `at_start`, so the check is now `settled && !pad_stop && (!results_due || queue_any)`, and a simulation
assertion covers both facts.

| Build | LUT4 | CCU2C | FF | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
| --- | --- | --- | --- | --- | --- | --- | --- |
| Before | 1,217 | 88 | 1,982 | 147.15 | 146.61 | 153.52 | 146.41 |
| After | 1,242 | 95 | 2,016 | 158.33 | 164.26 | 164.91 | 149.39 |
| Before, slack at 125 MHz (ns) | | | | 1.20 | 1.18 | 1.49 | 1.17 |
| After, slack at 125 MHz (ns) | | | | 1.68 | 1.91 | 1.94 | 1.31 |

Before, the worst path was in the lock on every seed: `beat_real` to the enable of `emit_phase` (seed 1), `skip`
to itself (seed 2), `codeword_index` to the reset of `beat` (seed 3) and `fail_count` to the reset of `emit_beat`
(seed 4). After, seed 3 ends in the first-hit search of the marker compare, and seeds 1, 2 and 4 in the lock's
result bookkeeping, into the data input of `skip_empty` or `pending` (one to five flops each, no enable or reset):

    Info:   clk-to-q  0.40  0.40 Source u_gearbox.draining_TRELLIS_FF_Q.Q
    Info:      setup  0.00  6.69 Source u_lock.pending_TRELLIS_FF_Q_4.DI
    Info: 2.21 ns logic, 4.48 ns routing
    Info: Max frequency for clock 'clk': 149.39 MHz (PASS at 125.00 MHz)

The whole slice (`slice_top`, with the decoder) was routed the same way from `rtl/pkg/pcs_pkg.sv`, `rtl/rs/*.sv`
and `rtl/slice/*.sv`. After, it also holds the clock-event stamps, which take most of its growth of 300 LUT4,
50 CCU2C and 277 flip-flops. Its worst paths before and after lie mostly in the block decoder, the key-equation
solver and the result queue, and the one lock path left (seed 1 after) ends in the data input of `pending`.

| `slice_top` | LUT4 | CCU2C | FF | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
| --- | --- | --- | --- | --- | --- | --- | --- |
| Before | 11,150 | 488 | 8,103 | 125.19 | 127.76 | 118.86 | 115.01 |
| After | 11,450 | 538 | 8,380 | 129.52 | 129.80 | 126.26 | 133.78 |

Each seed was run with `flow/ooc.sh slice_align 125` on the files listed under Command, before from the committed
sources and after from the changed ones. Hold was not checked, and the full-size build was not run again, so the
margin of the core clock at full size is still to be measured.

## Hunt and rehunt pick in two stages

The second full-size run met the core clock on seed 1, but with 0.188 ns of slack, short of the 0.32 ns (3%) that
every core path should keep. Its worst path ran from the registered match hits of direction 3 to the rehunt offset
pick, 12 LUT levels and mostly routing:

    slack 0.188 ns  data 10.478 = 2.555 logic + 7.923 routing, 12 LUT levels
    gen_direction[3].u_slice.u_align.u_search.match_hits_TRELLIS_FF_Q_22.Q
      -> gen_direction[3].u_slice.u_align.u_search.pick_rehunt_offset_TRELLIS_FF_Q_1.DI

The pick was a loop from the top offset down, and synthesis kept it as a priority chain. Out of context the same
pick mapped to 8 levels. ABC appears to relax every path that its own delay model sees as short, up to the longest
one in the netlist, to save area, and in the whole design that limit is set elsewhere.

We first wrote the pick as a tree of pairs. Out of context it fell to 6 levels and seed 1 reached 172.77 MHz, but a
whole-design synthesis of that tree still gave 11 levels into the hunt offset and 9 into the rehunt offset. Only a
register keeps ABC from relaxing a cone, so the match stage now registers, for each group of four offsets, whether it
has a hit and which one comes first, once for all hits and once for the hits after the codeword offset. The pick
stage only chooses across the six groups. The beat passes the same registers as before, so no latency changes.

The later hits are now masked with the offset of the cycle that registers them, where the pick used to mask with the
offset of the cycle before its own load. The lock changes the offset only at a session start, and at_start is low
after a start, so the lock cannot hold the next beat and both offsets are equal for every valid beat. `align_search`
asserts this in simulation.

With the pick shortened, the deepest paths out of context ran from `draining` and `beat_real` through `advance` and
the hunt start into `pending` and the session counters (8 levels), and in the whole design into `pending`
(10 levels). at_start is also low in HUNT, so the lock never holds a beat there, and the hunt start now reads
`found_valid`, `mode` and `flush_done` instead of `step`. `lock_control` asserts that at_start is low in HUNT.

Levels were counted on the synthesized netlists as LUT4 and CCU2C cells between flip-flops, not counting the carry
input, as the full-size path report does. Packing can still change a count by one. The figures come from f6ead78
(before), 1f652c5 (tree of pairs), b5fbc7b (group registers) and 58625ef (final).

| Endpoint | Whole design, tree of pairs | Whole design, final | Out of context, before | Out of context, final |
| --- | --- | --- | --- | --- |
| `pick_hunt_offset` | 11 | 4 | 8 | 4 |
| `pick_rehunt_offset` | 9 | 4 | 8 | 4 |
| Group registers (new) | | 8 | | 6 |
| `u_lock.pending` | 10 | 7 | 8 | 6 |
| `u_lock.codeword_index` | 8 | 8 | 7 | 8 |
| `marker_errors` | 8 | 8 | 8 | 6 |

| Build | LUT4 | CCU2C | FF | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
| --- | --- | --- | --- | --- | --- | --- | --- |
| Before | 1,242 | 95 | 2,016 | 158.33 | 164.26 | 164.91 | 149.39 |
| Tree of pairs | 1,235 | 95 | 2,016 | 172.77 | not run | not run | not run |
| Group registers | 1,240 | 89 | 2,005 | 137.04 | not run | not run | not run |
| Group registers, hunt start (final) | 1,240 | 95 | 2,005 | 144.70 | 164.42 | 162.73 | 151.86 |
| Before, slack at 125 MHz (ns) | | | | 1.68 | 1.91 | 1.94 | 1.31 |
| Final, slack at 125 MHz (ns) | | | | 1.09 | 1.92 | 1.85 | 1.42 |

Every seed still meets 125 MHz, but seed 1 lost 14 MHz out of context. On all four seeds the worst path is now the
enable of `codeword_index`, 8 levels from `draining` or `beat_real` through the start check, 1.84 ns of logic and
4.25 to 5.08 ns of routing:

    Info:   clk-to-q  0.40  0.40 Source u_gearbox.draining_TRELLIS_FF_Q.Q
    Info:      setup  0.00  6.91 Source u_lock.codeword_index_TRELLIS_FF_Q.CE
    Info: 1.84 ns logic, 5.08 ns routing
    Info: Max frequency for clock 'clk': 144.70 MHz (PASS at 125.00 MHz)

At a start the counters move only on `check && !lose`, so that enable could be taken from the start check alone. We
left it, because it is at the 8 levels that we aimed for, as are the marker error count and the group registers in
the whole design, where the group registers take `advance` into a synchronous reset.

## Checks of the two-stage pick

A SAT miter in yosys (`miter -equiv`, `sat -prove`) compared the group pick with the old loop over every 24-bit hit
vector and every mask and proved them equal. It found a counterexample on a copy that took the last group with a hit
instead of the first, and the tree of pairs was proved the same way. A scratch testbench, not in the repository, ran
the `slice_align` of the commit before this work and the final one side by side on the unit vectors from a zero
initial state and compared every output in every cycle. There was no difference in 103,421 cycles, and the unit
testbench passed (340,459 checks). With the rehunt offset planted one off, the comparison reported the first
difference and the unit testbench failed 2 checks. The offset assertion fired on a copy of `lock_control` that kept
at_start high after a rehunt, and the HUNT assertion on a copy that kept it over a session end.

The rehunt pick is thin in the unit vectors. They contain 8 returns to HUNT, and only one finds a later marker in
the same beat (offset 12 to 13). Faults planted in the later pick of the group of offsets 8 to 11 or 20 to 23 were
caught by neither the unit testbench nor the comparison, so the SAT proof is what covers the pick itself.

`make lint`, `make unit` and `make tb` (25 cases) passed on the final tree. The release-length unit vectors, the
four-state run and a hold check were not run. The whole design was synthesized but not placed or routed, so the
margin of the core clock at full size is still to be measured.
