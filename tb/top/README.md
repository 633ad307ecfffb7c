# Top-level testbench

`tb_top` drives `monitor_top` at its pins and checks every codeword, frame, OAM block and message
that the four slices report against the model's expected files. The 25 MHz oscillator and the PHY's
125 MHz RXC run from time 0. Each direction's forwarded clock (234.375 MHz, DDR, centre-aligned) and
its eight lanes carry the bytes of `d<N>.line` with the case's ppm offset, a sinusoidal wander of
`drift_ps` over `drift_period_us` and the clock stops of `case.txt`. The SRAM pins go to two
`sram_model` chips and the RGMII pins to `rgmii_phy_model`, which carries the lab PC's requests, checks
the framing and FCS of every frame from the monitor and records both directions into `port.pcap` in
the case folder (through `tb/models/pcap_writer.sv`).

The receive domains need the full `STABLE_TIME` (200 us) of steady clock before they leave reset,
so the clocks run alone for 240 us and UI 0 of every line is placed there (`+line_start_ns`
changes it). Case times are taken from that line start, as the model takes them from UI 0.

Core, sram, host and osc resets go through the register path, as the PC would request them. A
requested reset lasts 16 osc cycles and the release takes a few more, about 680 ns in all, so the
cases give these resets 680 ns. The case time is where the reset lands, and the model takes the
case's window as the outage. The host client sends the `RESET_REQUEST` write 1,550 ns ahead of it,
the measured time through the port and the osc bridge. It reads `RESET_COUNT[c]` 60 us before that,
keeps the port to itself, turns the log stream off with `LOG_STREAM_ENABLE` so that no stream packet
is built ahead of the write, and sends the write followed at once by eight reads of a register of
that domain, all in flight together. The stream is turned on again after the answers. The reset must
match the case's window within 150 ns at both ends. Callers of the host client take turns in the
order they asked. Before that, the capture walk's back-to-back requests kept the reset request and
the snapshots waiting, and resets landed up to 3.6 us late.
A reset of rx<d> is made by stopping that direction's forwarded clock while its data runs on, so no
reset is forced.

## Running

| Command | Runs |
| --- | --- |
| `make tb` | the CI set, every `tests/cases/*.toml` except `model_*` and `*_full` |
| `make tb-full` | the release set, the `*_full` cases at 2 ms per direction |
| `make tb TB_FLAGS=...` | either, with more options for `tools/run_tb.py` |
| `tools/run_tb.py basic errors` | named cases |
| `tools/run_tb.py --build-only` | the Verilator binary alone |
| `make client-traffic` | `make tb`, then the PC client decodes `port.pcap` of `capture_back_to_back` (`tests/tools/check_client_traffic.py`) |

`tools/run_tb.py` builds `build/tb/obj/Vtb_top` once and rebuilds only when the content of a source
or the Verilator version changes. It writes each case with the model into `build/tb/cases/NAME/`,
together with `events.txt` (see Stamps), runs up to 15 cases side by side and prints each case's
closing line (`tb_top NAME: N passed, M failed`, counted in checks) and a total over cases. A case
without a closing line, with a non-zero exit or past its time-out (`--timeout`, 1800 s) fails.
`--file-list`, `--extra` and `--obj` build another design, for example a netlist, into another
folder.

## Log, capture and host expectations

Besides the `C`, `X`, `O`, `F`, `M` and `L` records, the model writes into `d<N>.expect` what the event
log must hold for the direction and the lock counts that no slice output shows, and into `d<N>.frames`
the frames as received, for the capture. Stamps are line decisions (decision 0 is the first of UI 0).

| Record | Fields |
| --- | --- |
| `G codeword` | tx, fail, coarse, corrected symbols, frames spoiled, part offset, parts map (hex), stamp decision |
| `G frames` | tx of the start codeword, bad-frame map (hex, bit b-1 for block b), start block of the first bad frame |
| `G lock` | tx, cause (0 marker misses, 1 failure limit), stamp source (0 missed marker, 1 unused pair, 2 codeword start), stamp decision |
| `G clock loss` | last decision before the clock stopped |
| `G clock return` | line time in ns at which the clock ran again |
| `N` | counter (4, 5, 8 or 9) and the tx of the codeword at which it counts one |
| `P` (in `d<N>.frames`) | tx, start block, length, status (hex), stamp decision of the start block, received bytes (hex) |

A frame counts for a bad-frame entry when it ends with a non-zero status and without the spoiled bit,
or when it passes 1,522 bytes before any failed codeword touched it. The entry follows the decision of
the last frame that started in its codeword. Clock stops and rx resets shorter than 1 us get no clock
records, because the monitor may not see them. Counter 5 counts the marker checked at the codeword that
decides a return to HUNT, and counters 4 and 5 leave out what a flush cuts.

A case asks the testbench for more through a `[testbench]` table, which `pcsmodel.case` turns into lines
of `case.txt`:

| Key | Meaning |
| --- | --- |
| `checks` | any of `log`, `capture`, `ecc`, `counters`, `access_after_reset`, `clock_spread`, `no_log_drops` |
| `capture_link`, `post_trigger_words` | written before each arm |
| `arm_ns`, `trigger_ns`, `counters_ns` | times from the line start of an arm, of a trigger command followed by the capture checks, and of a snapshot with the counter reads |
| `ecc_errors` | `[target, index, bit, second bit]` put into a stored word after the freeze. The target is `word` (index words back from the freeze address), `descriptor` (index descriptors back) or `page_first` (first descriptor of the page index pages back). Bits 0 to 71 of `{check, data}`, so 0 to 35 hit chip 0 |

The log checker takes every word written into the log ring (`u_event_log.ring_write` and
`ring_write_word`), extends the 17 stamp bits against the latest full-stamp record before it, and
compares each direction's records type by type, in order, with the `G` records. Fields must match
exactly and the stamp must lie within 3 us of the expected line time. The stamp then joins the
direction's located stamps, so it must lie within 25 ns of them, and a clock-loss stamp within
35 ns before to 5 ns after them (the last decision read lies up to one FIFO pair and one receive word
before the stop). A clock return must be stamped within 2 us after the testbench saw the
receive domain leave reset, and one return before the line start (the power-on release) is allowed.
Near an outage and after the line, records that match nothing are counted, not failed, and expected
records may be missing there.

The capture checker runs the PC's side through `host_client`, which speaks the UDP protocol of
`doc/interface.rst` through the PHY model (open with the open number, sequence numbers, `READ`, `WRITE`,
`LOG_READ`, `CAPTURE_READ`, a resend after 100 us and a new open after `SESSION`). It writes the link and
post-trigger amount, arms with the capture number + 1 and triggers by command. Once frozen it reads the
ring registers, walks the SRAM words that the chip models hold from the freeze address back to the oldest
valid word, decodes each with its own Hsiao decoder and compares frames byte for byte and descriptor
fields with `d<N>.frames`, the trigger record with `TRIGGER_ADDRESS`, the freeze rule, the full-stamp
spacing, the page table and two readout responses with the stored words. For `ecc_errors` it flips the
bits in the chip models, reads the words back and compares status, corrected data, `ECC_CORRECTED`,
`ECC_UNCORRECTABLE` and `ECC_LAST`. After a damaged descriptor it walks again through the page table and
requires exactly the damaged record and the older records of its page to be lost. With
`access_after_reset` it takes the eight reads that followed each reset request (for a receive
domain, it reads from the moment the domain leaves reset) and reads on until one succeeds. Every
answer must be `DOMAIN_RESET` or `OK`, and for the host domain also `SESSION` or none, since the
host reset loses what is in flight. The reset request itself must be answered `OK`, after a resend
for the host. After a core or host reset, word 0 of the new log generation must be a restart
record naming that domain.

From the line start the host client follows the log as the PC does. It opens a session, takes the
stream packets in index order, reads a gap with `LOG_READ` and every 10 us releases what it has read
(`LOG_RELEASE_INDEX_NEW` and `LOG_RELEASE` in one `WRITE`). A new generation starts it again from
index 0. `+no_log_release` reads without releasing, as a PC that lets the ring fill.

After the line the testbench reads the counters through the registers. It reads `SNAPSHOT`,
writes the next number and, once every direction has taken the snapshot, reads counters 0 to 26 of
each direction and compares them exactly with the counts of the slice outputs at that snapshot
(counter 25 from the log's `record_dropped`, counter 26 from the capture's `frame_written`). The
eight global counters must lie between the counts seen when the `SNAPSHOT` write was sent and when
its answer came. Log words and overflow records are counted from the ring writes, trigger edges are
zero because `trigger_in` stays low, and the rest are taken from the unit outputs.

These checkers are built in by `run_tb.py` only when `monitor_top` holds the unit they probe
(`u_event_log`, `u_capture` with `u_sram_controller`, and `u_host_protocol` with a `send_frame` task in
the PHY model). Until then each check that a case asks for reports FAIL with "not built".

While the event log is missing, `+log_selftest` feeds the log checker from `log_selftest`, a stand-in
writer that turns the slice results, spoiled counts, lock losses and clock events into codeword
entries, lock-loss and clock records and full stamps. `+log_selftest_fault=N` adds one to the symbol
count of its N-th entry. It writes no bad-frame or restart records, so cases that expect them fail
under it.

## Checks

Each direction reports these checks, and a check with nothing to compare fails unless the case
has nothing of that kind.

| Check | Passes when |
| --- | --- |
| setup | `case.txt`, `d<N>.expect` and `d<N>.line` are read with no unparsed line |
| codewords | every reported codeword matches an expected one and nothing is lost outside an outage |
| oam blocks | the OAM block of every codeword matches its `O` record |
| lock | the lock state during each codeword and the losses before it match the `L` records |
| stamps | each located stamp (first correction, first unused pair, lock loss) is within 25 ns of the others of this direction, and the part offset and coarse flag are right |
| frames, messages | every frame and OAM message matches its `F` or `M` record in order |
| decision fifo | no transfer while either side is in reset, and the first pair after each FIFO reset has `dec_restart` |
| relock | after a clock stop or an rx reset, lock is dropped and regained within 2 ms |
| lock rule counts | the slice's pulses for counters 4, 5, 8 and 9 equal the model's `N` records, outside outages and before the line ends |
| log records | every log record of this direction matches its `G` record, see above |

Across the design the testbench checks that the receive domains run at the line start, that each
reset reaches its own domain and no other within the case's window, that the timebase never falls,
that all located stamps of the four directions lie within 100 ns, that each event of `events.txt` is
stamped within 100 ns on all four directions, that the SRAM bus shows no unknown control, sleep or
contention, and that no RTL assertion fired (counted through `Verilated::errorCount`). On the host
port it checks these:

| Check | Passes when |
| --- | --- |
| rgmii frames | every frame from the monitor has a good FCS and framing, goes to the lab PC and parses |
| counter registers | the snapshot read after the line matches, as described above |
| log read and released | the log was followed, released at least once, and no gap was unreadable |
| no log record dropped | (with `no_log_drops`) the log's `records_dropped` never rose, and counter 25 and global counter 1 read zero |

### Matching

Codewords are matched by their data CRC. The first one must be the model's first `C` record, and
each later one the next record. After an outage the next reported codeword is searched among the
`C` records ahead, then among the `X` records. The records skipped must lie in an outage, which is
a core reset (six codewords before it up to 100 us after it) or a clock stop or rx reset (two
codewords before it up to 2 ms after the clock returns). Frames and messages resume at the first
record that starts after the resync point, and frames or messages with the sequence status that
were cut by the outage are counted, not compared. Codewords, frames and messages that come more
than 1 us after the end of the line are cut from the idle level and are ignored. A codeword that
enters the decoder with fewer than 90 beats gets no result, so the lock state and losses recorded
for it at the decoder input are dropped.

### Stamps

A stamp is turned into time through the core-cycle edges that the testbench records, and compared
with the line time of the decision it points at. `run_tb.py` writes the n-th burst or dead stretch
of each direction into `events.txt` when all four fall within 10 ns of each other on the line. A
burst hidden behind an earlier correction is placed by the parts map and the part offset, as the PC
does. A dead stretch is checked by its failed codeword and by its lock-loss stamp.

## Checks seen failing

Each check was run once on a bad input. The expected-file faults were edits of a generated case,
the design faults were edits of copies of RTL files built into another folder.

| Check | Bad input | Result |
| --- | --- | --- |
| setup | `C 5 x ...` in `d0.expect`, or `d2.line` removed | setup FAIL |
| codewords | an extra `C` record after tx 20 | 1 codeword lost outside any outage |
| codewords | `first` of tx 10 raised in `C` and `X` | no expected codeword matches |
| oam blocks | indicator of `O 7` raised | 1 error |
| lock | `L locked 4` moved one codeword later | lock FAIL at tx 4 |
| frames | length of the first `F` record raised | frames FAIL |
| messages | an `ok` message changed to `crc` | messages FAIL |
| stamps | result stamp 80 decisions late when 3 symbols were corrected | offsets up to 50.8 ns, stamps FAIL |
| stamp offsets across directions | codeword 0 of direction 3 moved by 300 decisions | spread 171.7 ns |
| event spread | burst of direction 2 moved to a part without a correction | found on 3 directions |
| decision fifo | `dec_restart` tied low | FAIL on all four directions |
| relock | `STABLE_TIME` of 60,000 osc cycles (2.4 ms) | never locked again |
| counter registers | counter 13 read from the register of counter 14, on `basic` | 3 differ |
| log read and released | `+no_log_release` on `basic` | 0 releases |
| no log record dropped | `+no_log_release` on `crc_only_full_rate_full` | 5,582 dropped, counter 25 and global counter 1 non-zero |
| each reset reached its own domain alone | `reset sram 50000 2500` in the `case.txt` of `reset_sram` | 1 outside the case window |
| `make client-traffic` | one byte of a model frame changed, one response taken out of `port.pcap`, no `port.pcap` | frame matches no model frame, one request unanswered, error |
| sram bus | `sram_zz` driven high | sleep asserted |
| rtl assertions | FIFO residency limit of 3 cycles | 41,811 failed |
| receive domains running | `+line_start_ns=60000` | 0000 |
| case file | an unknown line in `case.txt` | case file FAIL |
| each reset reached its own domain | rx0 reset of 200 ns, too short for the clock monitor | 1 missed |
| timebase never falls | the `reset_osc` case as it stands | fails |
| time-out | `--timeout 5` | time-out line |
| log records | `+log_selftest +log_selftest_fault=7` on `basic` | entry matches no expected entry, tx 3 never logged |
| log records | `+log_selftest` on `errors`, whose stand-in writes no bad-frame entry | bad-frame entry of tx 1 never logged |
| lock rule counts | the outage windows left out of the model's count only | counter 5 rose 1 times, the model counts 0 |
| clock loss spread | `G clock loss` of direction 3 in `clock_loss_stamp` moved 300 decisions, under `+log_selftest` | spread 3160.4 ns |
| capture, ecc, lock counters, access after each reset, clock loss spread | the current `monitor_top` | not built |

The unknown-output check of this testbench runs only in a four-state simulator, and Icarus 13 cannot
compile this checker (queues of structures, output arguments of functions). The four-state run is
`tb/icarus/tb_reset_x.sv` instead (`make four-state`).

`+host_verbose` prints every request with its status and round trip.

Across the design, `clock loss spread` requires the clock-loss stamps of the four directions within
100 ns, and `capture`, `ecc` and `lock counters` (counters 4, 5, 8 and 9 at a snapshot, within the
model's counts up to three codewords before and one after it) are reported by the capture checker.

## Not checked

The clock-loss stamp and record, the capture words, the spoiled counts, the oversize records and
the indicator statistics are not compared, and the SRAM model only watches an idle bus. The words
of the log stream are not compared with the ring writes, only decoded by `make client-traffic`. Frames and messages next to an
outage are skipped when they carry the sequence status. A false marker found by the hunt after an
outage where the model did not hunt would be reported as an unmatched codeword.
