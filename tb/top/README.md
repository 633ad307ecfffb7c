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
| `make tb` | the CI set, every `tests/cases/*.toml` except `model_*`, `*_full` and `*_long` |
| `make tb-full` | the release set, the `*_full` cases, most at 2 ms per direction |
| `make tb-long` | the wrap shortcut on `capture_two_links_full`, then the `*_long` set (`capture_wrap_long`, 26.7 ms of line), each followed by the client check of its `port.pcap` |
| `make tb TB_FLAGS=...` | either, with more options for `tools/run_tb.py` |
| `tools/run_tb.py basic errors` | named cases |
| `tools/run_tb.py --build-only` | the Verilator binary alone |
| `make client-traffic` | `make tb`, then the PC client decodes `port.pcap` of `capture_back_to_back` (`tests/tools/check_client_traffic.py`) |

`tools/run_tb.py` builds `build/tb/obj/Vtb_top` once and rebuilds only when the content of a source
or the Verilator version changes. It writes each case with the model into `build/tb/cases/NAME/`,
together with `events.txt` (see Stamps), runs up to 15 cases side by side and prints each case's
closing line (`tb_top NAME: N passed, M failed`, counted in checks) and a total over cases. A case
without a closing line, with a non-zero exit or past its time-out (`--timeout`, 1800 s) fails. A case
named in `tests/listed_misses.toml` (a known issue of the README, with its reason) counts as its
listed miss when exactly the checks named there fail, and fails when anything else fails or when it
passes, so that the list must follow the design. The total counts listed misses apart.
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
| `G oversize` | tx and block of the frame's start, spoiled (0 or 1) when it passed 1,522 bytes, stamp decision of its start block |
| `I` | tx and indicator of a codeword that did not fail, one for every such `C` record, in order |
| `T` | an OAM match or threshold fire: kind, tx and line decision of the codeword that gives its stamp, and `firm` or `optional` (only some of the places where a load may act give it) |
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
| `checks` | any of `log`, `capture`, `ecc`, `counters`, `access_after_reset`, `clock_spread`, `no_log_drops`, `page_table` |
| `capture_link`, `post_trigger_words` | written before each arm, one value for all arms or a list with one per arm |
| `arm_ns`, `trigger_ns`, `counters_ns` | times from the line start of an arm, of a trigger command followed by the capture checks, and of a snapshot with the counter reads |
| `post_read_ns` | a trigger command, and reads across the readout bound while the capture stays in POST |
| `indicator_ns` | reads of `INDICATOR` of every direction |
| `final_records` | kind of the final descriptor of each capture in turn: `frame`, `full_stamp`, `lock_loss` or `clock_loss` |
| `host_sequences`, `host_ns` | host-port sequences to play (see Host sequences), and times from the line start at which they start, taken one per sequence in order, the others following on |
| `ecc_errors` | `[target, index, bit, second bit]` put into a stored word after the freeze. The target is `word` (index words back from the freeze address), `descriptor` (index descriptors back) or `page_first` (first descriptor of the page index pages back). Bits 0 to 71 of `{check, data}`, so 0 to 35 hit chip 0 |
| `trigger_masks`, `trigger_sources` | `TRIGGER_MASK` of each direction and `TRIGGER_SOURCES` (2 by default), written at the line start |
| `trigger_settings` | settings writes: `at_ns`, `direction` (one or a list), `match` (`[value, mask]` of head bytes from `first_byte`, 0 by default) and `threshold` (`level`, `run`, `sense` `below` or `above`, `any_status`), one `WRITE` per register word |
| `commit_ns` | `TRIGGER_COMMIT` with the next number |
| `capture_ns` | no trigger command: the capture must freeze on the trigger the model gives, then the capture checks |
| `settings_read_ns` | the staged and active settings of every direction read and compared with the model (by default after the last action) |

The log checker takes every word written into the log ring (`u_event_log.ring_write` and
`ring_write_word`), extends the 17 stamp bits against the latest full-stamp record before it, and
compares each direction's records type by type, in order, with the `G` records. Fields must match
exactly and the stamp must lie within 3 us of the expected line time. The stamp then joins the
direction's located stamps, so it must lie within 25 ns of them, and a clock-loss stamp within
35 ns before to 5 ns after them (the last decision read lies up to one FIFO pair and one receive word
before the stop). A clock return must be stamped within 2 us after the testbench saw the
receive domain leave reset, and one return before the line start (the power-on release) is allowed.
Near an outage and after the line, records that match nothing are counted, not failed, and expected
records may be missing there. A record that the log drops stands for its `G` record like a written
one. It reaches its direction's checker when it is counted, with the stamp it was built with, as
described below.

Direction 0 also follows the full-stamp records of the ring and reports their spacing as its own
check (`d0 full stamp spacing`). Two full stamps in a row may lie more than 2^11 core cycles apart
only when an overflow record lies between them. Each such gap is printed with the records of every
direction that lie in it and the number dropped, as the overflow records give it.

Trigger and overflow records carry the timebase of their event in their last word, and their stamps
are extended against it. Every such record that the ring takes is checked against its event, as
`log trigger records` and `log overflow records`, which are reported when the ring took one. Word 1
of a trigger record times 20 must be a trigger time that the capture unit gave (`trigger_time` a
cycle after `trigger_accepted`), at or before the timebase of the write. The stamp extended against
word 1 must equal that trigger time, or for an OAM fire lie at most 20 us before it. For the
overflow records the testbench follows every direction record from its queue write
(`queue_write_word`) to its pop, which comes from a grant or from a drop (`grant_taken`,
`drop_decided`), so it knows each dropped record and its stamp, extended at the queue write. The
drops counted up to an overflow record's grant (`overflow_written`) are that record's. Word 0 must
give their number, and words 1 to 4 their counts per direction and type. Word 5 must lie between the
timebase at which the first of them was decided and the one at which it was counted
(`records_dropped`), and the stamp of word 0 extended against word 5 must equal the first dropped
record's stamp.

The capture checker runs the PC's side through `host_client`, which speaks the UDP protocol of
`doc/interface.rst` through the PHY model (open with the open number, sequence numbers, `READ`, `WRITE`,
`LOG_READ`, `CAPTURE_READ`, a resend after 100 us and a new open after `SESSION`). It writes the link and
post-trigger amount, arms with the capture number + 1 and triggers by command. Once frozen it reads the
ring registers, walks the SRAM words that the chip models hold from the freeze address back to the oldest
valid word, decodes each with its own Hsiao decoder and compares frames byte for byte and descriptor
fields with `d<N>.frames`, the trigger record with `TRIGGER_ADDRESS`, the freeze rule, the full-stamp
spacing, the page table and three readout requests with the stored words (the 336 words up to the freeze
address and the 8 past it). Before the ring wraps, the words past the freeze address were never written
and must read invalid with data 0. Once it has wrapped, the oldest valid word is the one after the freeze
address, and those 8 words must read back as stored. With `ring_wrap = true` in the case's
`[testbench]` table the ring must have wrapped before the trigger record. For `ecc_errors` it flips the
bits in the chip models, reads the words back and compares status, corrected data, `ECC_CORRECTED`,
`ECC_UNCORRECTABLE` and `ECC_LAST`. After a damaged descriptor it walks again through the page table and
requires exactly the damaged record and the older records of its page to be lost. With
`access_after_reset` it takes the eight reads that followed each reset request (for a receive
domain, it reads from the moment the domain leaves reset) and reads on until one succeeds. Every
answer must be `DOMAIN_RESET` or `OK`, and for the host domain also `SESSION` or none, since the
host reset loses what is in flight. The reset request itself must be answered `OK`, after a resend
for the host. After a core or host reset, word 0 of the new log generation must be a full-stamp
record, and the first restart record among its first 16 words must name that domain.

The trigger model turns the trigger keys into `case.txt` lines: each settings write and commit with
the answer it must get (`REFUSED` in ARMED), the trigger each `capture_ns` must freeze on (cause,
direction, event kind and the fire's codeword), the staged and active settings after the last
action, and the number of triggers ignored. The model assumes that a host action lands within 50 us
of its case time and tries every place in that time where a load may act, so a case must keep its
loads and arms well away from the messages and runs whose outcome they would change (see
`model/README.md`). The checker plays the writes and commits in time order with the arms and
triggers, and checks that each answer comes within those 50 us and that every arm and commit that
acts gives exactly one settings load (`settings_load`, in all four slices in one cycle) within them.
At a `capture_ns` time it waits for the freeze, and `CAPTURE_STATE`, the trigger record in the ring
and the type 0x8 record of the log must give the expected cause, direction and event kind. The log
record must carry the capture number, and its word 1 times 20 must equal `TRIGGER_TIME`. Its stamp
is extended against word 1 and, for an OAM source, must lie on the start of the fire's codeword
within the direction's band of located stamps, with `TRIGGER_TIME` at most 20 us after it. A command
trigger gives a log record with direction 0, event kind 0 and a stamp that extends to
`TRIGGER_TIME`, which is checked in every capture case.

Arms, triggers and reads in POST run in the order of their times, and every trigger of the case must
end in a frozen, checked capture whose final descriptor has the kind that `final_records` gives.
After every arm the checker polls until `CAPTURE_STATE` shows the new number in ARMED with no cause,
and `RING_STATE` and `TRIGGER_ADDRESS` show no trigger and no freeze. A post-trigger amount at its
limit (0x1F_FF3F) is written one higher first, which must be refused. At a `post_read_ns` time it
triggers, waits 20 us and reads 64 words across the readout bound, 64 across the newest word and 8
words 4,096 past it. With the ring not yet wrapped, the bound lies at the trigger record's address
less 2^21 - 193 - P whatever has been written since. Words below it and past the newest word must be
invalid with data 0, the others must match the SRAM with their ECC status, and they must still hold
that data at the end of the case or at the next arm. The readout after a freeze also requires the
words that the capture never wrote to be invalid. Each frozen capture after the first reads the
earlier capture's number, the words between the new capture's end and the old one's, and address
2^21, and gets invalid words, invalid words and `ADDRESS`.

A record is written in about 2 us, so a page that a new capture has entered stays without a
descriptor only that long. With `page_table`, from each re-arm to the freeze the checker watches the
SRAM pins for the first word of each page. Near the end of a page that the earlier capture filled it
holds the host client, reads the next page's entry as soon as the pins show that page entered, and
then the entry of the full page before it. An entry read after its page was entered must be invalid
or lie below the words written, and after the freeze every address seen must be a descriptor of the
walk. At least one entry must be seen invalid in an entered page.

The lock-loss and clock-loss markers of the walk are matched with the `G lock` and `G clock loss`
records of their direction within 3 us. Every clock loss, and every lock loss away from an outage,
that lies 20 us inside the walked stretch must have its marker. A marker of a clock loss or of a
lock loss stamped at an unused pair must lie within the direction's band of located stamps (35 ns
earlier for a clock loss).

At each `indicator_ns` time the checker reads `INDICATOR` of the four directions while it holds the
host client. Each direction bench counts the slice's indicator samples, and a snapshot marks where
its interval starts in that count. Without an outage the slice's samples are the model's `I` samples
one for one, so the model's samples from the snapshot's count to the count at some moment between
the request and its answer must give the register's last value, minimum, maximum and sample flag
(minimum and maximum only when the flag is set). Directions with an outage are not compared.

From the line start the host client follows the log as the PC does. It opens a session, takes the
stream packets in index order, reads a gap with `LOG_READ` and every 10 us releases what it has read
(`LOG_RELEASE_INDEX_NEW` and `LOG_RELEASE` in one `WRITE`). A new generation starts it again from
index 0. `+no_log_release` reads without releasing, as a PC that lets the ring fill.

With the release 2 slices, counters 27 and 28 are counted from `match_fire` and `threshold_fire`, and
when the case has enabled fires and no command trigger, global counter 4 must equal the model's count
of enabled fires that the capture did not take. With every mask at zero after power-on, every message
that closes ok is a match, so every case with messages checks the fires.

After the line the testbench reads the counters through the registers. It reads `SNAPSHOT`,
writes the next number and, once every direction has taken the snapshot, reads counters 0 to 26 of
each direction and compares them exactly with the counts of the slice outputs at that snapshot
(counter 25 from the log's `record_dropped`, counter 26 from the capture's `frame_written`). The
eight global counters must lie between the counts seen when the `SNAPSHOT` write was sent and when
its answer came. Log words and overflow records are counted from the ring writes, trigger edges are
zero because `trigger_in` stays low, and the rest are taken from the unit outputs. After a `CLEAR`
of `counter_clear` each expected count is less its count at the cleared snapshot, and each global
counter less the value read at that snapshot.

### Host sequences

`host_sequences.sv` plays the sequences a case names at the RGMII pins. Each sequence takes the host
client for itself, turns the log stream off and plays its own PC programs, each with its own session
number and sequence numbers from 0. At the end it hands the port back with the stream on, and the
client opens again. Every answer is checked in every field: opcode, session and sequence, the epoch
and open number that the testbench predicts (the open number advances at every accepted open and
every host reset), status, replay flag, address, count, the log generation that the ring holds, and
the data. A host reset is a `RESET_REQUEST` over the port, as in the reset cases, and the sequence
goes on once `host_rst` has risen and fallen. "Held" below means a copy of a request that the
network delivers late, and a "lost" answer is one that the PC ignores.

| Sequence | Played at the pins | Passes when |
| --- | --- | --- |
| `power_on_requests` | a `READ` and a `WRITE` while power-on holds the port, both again once it is out of reset, an `OPEN` naming 3, an `OPEN` naming 0 | nothing answered during power-on, both repeats `SESSION` with epoch 0 and open number 0, the first `OPEN` `REFUSED`, the second accepted with an epoch between the timebase at the request and at the answer, `EPOCH`, `HOST_RESETS` 0, `FRAMES_RECEIVED` counting only frames after power-on, the write then done once |
| `host_reset_resend` | `ARM` n with its answer lost, `TRIGGER`, a host reset, a new session and `ARM` n again | the repeat `OK` and executed, `CAPTURE_STATE` still n in POST or FROZEN by command, `TRIGGER_TIME` unchanged, `HOST_RESETS` one more |
| `pc_restart` | program A writes at 1 to 3 in the host, core and osc regions, program B opens at 0 and writes at 1 to 3 | B's answers executed without the replay flag, the registers hold B's values, `REQUESTS_REPLAYED` unchanged |
| `stale_open` | `OPEN`, a second copy of it at once, two writes of `MDIO_COMMAND`, a host reset, the held `OPEN` and the held first write | the copy `OK` with the replay flag, after the reset the `OPEN` `REFUSED` and the write `SESSION`, the register keeps the second value, `REQUESTS_REJECTED` 2 and `REQUESTS_EXECUTED` 3 since the reset |
| `stale_open_restart` | A opens and writes, B opens and writes, then A's held `OPEN` and write | A's `OPEN` `REFUSED`, its write `SESSION`, `SESSION` still naming B, the register B's value |
| `resend_write` | writes q and q + 1 back to back and q again behind them | the repeat of q is the stored answer byte for byte with the replay flag, the register holds the second value, `REQUESTS_REPLAYED` one more |
| `answers_reordered` | eight `READ`s in flight, the answer to the first lost | the PC holds request q + 8 back, the repeat of q gets its stored answer with the replay flag, after q + 8 the repeat is `STALE`, a request two ahead gets no answer, `REQUESTS_REPLAYED` one and `REQUESTS_REJECTED` two more |
| `session_error` | a host `RESET_REQUEST` with two reads in flight behind it, all three sent again | each repeat `SESSION` with the new open number, no second reset, the reads answered in a new session, `RESET_COUNT[6]` one more |
| `network` | one at a time, request frames with a bad FCS, of 63 and 1,519 bytes, to another MAC, to broadcast, to another IP and to another UDP port, each followed by a read of the frame counters, then requests in frames of 64 and 1,518 bytes, ARP for the monitor and for another address, echo, echo with IP options and echo to another address | no bad frame answered or executed, each counted in `FRAMES_RECEIVED` and `FRAMES_DROPPED`, the legal ones answered, the ARP and echo replies byte for byte (addresses, TTL 64, identification 0, DF, both checksums, identifier, sequence and data), nothing for the others, and the counters up by exactly the frames sent, dropped and executed |
| `readout_meet` | `CAPTURE_READ`s through a capture of link 0 with `LOG_READ`s of the newest log words, eight in flight for 100 us, while the log streams at its full rate | every `CAPTURE_READ` equals the words in the SRAM chips with good status, every `LOG_READ` and every stream packet equals the words written into the ring, and the executor never takes a request while a stream packet is due |
| `readout_share` | the same for 1 ms, capture reads only, with a log release every 400 us | as `readout_meet`, and the capture data from the first answer to the last reaches 462 Mb/s, the figure printed in the closing lines with the log rate of the same stretch |
| `readout_share_log`, `readout_share_peak` | `RING_STATE` to `TRIGGER_ADDRESS`, then capture reads for 1 ms with a log release every 50 us, and the stream turned off with up to 200 us for its answer | the capture frozen, the window inside the line, stream words equal to the ring, the whole capture read at least once, codeword, bad-frame and full-stamp words in the window (and lock-loss words for `readout_share_log`), readout of at least 462 Mb/s, and for `readout_share_log` the log at 464.2 Mb/s over the same window, reported as its own check `readout_share_log log rate` |
| `register_map_line`, `register_map` | see below | every value read is the reset value or the state given below |
| `counter_clear` | in mid-line, `SNAPSHOT` n, every counter read, `CLEAR` of n + 1 (not taken), of n and of n again, the counters read again, and after 10 us `SNAPSHOT` n + 1 and every counter read, each read 2.8 us after the command's answer | `CLEAR` n + 1 `REFUSED`, both `CLEAR` n `OK` and `CLEAR` reading n, the counters at n and after the clear equal to the slice counts at snapshot n, at n + 1 equal to the counts since snapshot n, the global counters between the counts at the write and at its answer (less those at n after the clear) |
| `first_cycle`, `first_cycle_rx`, `first_cycle_settings` | see below | see below |
| `log_held` | from `host_ns` on, the port kept from the PC's client, so nothing is released, until records are dropped, then `ARM` and `TRIGGER` of two captures with P = 64, `TRIGGER_TIME` read once each is frozen, and 60 us more | records dropped before the first trigger and still in the last 2 us, no trigger record written meanwhile, both captures frozen. After the line, as its own check `log_held records after the hold`: no record of the first capture, a record of the second whose word 1 times 20 is its `TRIGGER_TIME` and whose stamp extends to it, written more than 2^16 decisions (3,276 core cycles) after the accept, and an overflow record written that long after its word 5 |
| `rgmii_delay_search` | from power-on, with RXC 3.7 ns late at the PHY model's pins, an ARP request for another address every 2 us until the receive delay search holds still, then an open, 19 reads and a write | the search starts from 60 taps, settles at 96 with the run 72 to 120 (`RGMII_DELAY`, `RGMII_DELAY_RUN`), and every request after it is answered |

With the release 2 slices, `register_map` also writes every staged settings word of direction 1 with
a pattern and the unused bits set, reads it back without them, commits, reads the pattern from the
active words, which refuse writes with `ADDRESS`, takes a repeated commit as done and one two ahead
as `REFUSED`, and then puts the old settings back with another commit. The holes it reads move to
0x234, 0x23C, 0x274 and 0x2FC of a direction and 0x044 of the core region, and counters 27 and 28
are compared like the others.

`register_map_line` runs while the four clean lines are locked. It reads `STATUS` (LOCKED, clock
within tolerance, the slice's `cw_phase`), `LOCK` (3), `LATENCY`, `TRIGGER_MASK`, `INDICATOR` (the
case's constant indicator as last value, minimum and maximum, with the sample flag), `TAP_TARGET`,
the four receive regions (`RX_STATE` 3, taps 0), `CLOCK_STATUS` (0x1F), `CLOCK_COUNT` (within 2 of
150 and 80) and `TIMEBASE` (between the timebase at the request and at the answer). It then arms and
triggers a capture with P = 64, after an `ARM` ahead, a `TRIGGER` of another number and a P past
the limit, all three refused. `register_map` reads and writes the rest after the line. Every host
register (the log indices with S equal to R after the open, `REQUESTS_EXECUTED` counting the read
before it), an MDIO read of PHY register 2 and an MDIO write that the PHY model must receive, the
OAM registers against the model's last message and message count, all 32 counters of every
direction against the slice outputs at a `SNAPSHOT`, the global counters between the counts at the
write and at its answer, `LATENCY`, `TRIGGER_MASK`, `CAPTURE_LINK` and `TRIGGER_SOURCES` written and
read back, a `TAP_TARGET` write followed by `TAP_APPLIED`. The frozen ring must give `RING_STATE`
5, W one past the freeze address, a trigger record at `TRIGGER_ADDRESS` at least P words earlier, a
descriptor at `FREEZE_ADDRESS`, zero ECC registers, `READ_TIMING` 4 and a page table in which only
the freeze page is valid, naming the freeze address. In the clock and reset region `RESET_COUNT` is
0 and two reset requests must not act, `FE_RESET` shows at the pins, `FE_ALARM` gives levels and
rising flags of driven alarms and clears them on a write of 1, `PHY_STATUS` follows
`phy_interrupt_n`, and an SPI transfer to a slave model on `fe_spi_cs_n[2]` must carry
`SPI_TRANSMIT` out and return the slave's bits in `SPI_RECEIVE`. Unmapped offsets of every region,
an unaligned address and one outside every region answer `ADDRESS`, as do writes to read-only
registers, and a `READ` across two regions answers `BAD_REQUEST`. `CLEAR` is written only with the
number already cleared and with a refused one, because `register_map` compares the counters as
counted from power-on.

`first_cycle` places a request in each of host cycles 0 to 5 after the end of a core, sram, osc
and host reset, one reset per cycle. The clocks of the testbench have fixed periods, so when the
`RESET_REQUEST` frame starts on a 160 ns grid (a common period of the osc, core, sram and host
clocks) the time from that frame to the end of the reset is a constant, and so is the time from a
request frame to its bridge start. A first reset of each domain measures both and the next ones
place the probe. The cycle is counted from the first host clock edge after the domain's reset falls
to the edge at which the bridge takes the probe, or for the host domain the RXC edge of the probe's
SFD. The probes are `POST_TRIGGER_WORDS` for core, `READ_TIMING` for sram, `RESET_REQUEST` for osc
(it must give the request that just acted) and `IDENTITY` for host. A bridge probe may get
`DOMAIN_RESET` in cycles 0 to 3 and must be served with the right value from cycle 4, a read after
each probe must be served, and a host probe must get `SESSION` with the new open number from cycle
4 on. A request frame whose SFD comes in host cycles 0 to 3 after a host reset meets the receive
FIFO still in its reset handshake and is dropped without an answer, which the check allows. Every
probe must land in the cycle it was placed in, and `RESET_COUNT` must count every reset.
`first_cycle_rx` does the same once for rx0, whose reset ends after its clock has been steady for
`STABLE_TIME`. The case resets rx1 two monitor windows (81.92 us) earlier in the same clock phase,
and the time from the monitor's stable count reaching `STABLE_TIME` - 250 to the end of rx1's reset
places the probe (`TAP_APPLIED[0]`) after rx0's. It must land in cycle 0 and get `DOMAIN_RESET` or
`OK` with 0, and reads go on until the region is served.

`first_cycle_settings` stages `MATCH_STAGED[3]` of direction 0, stages `THRESHOLD_STAGED` of
direction 2, commits and stages direction 2 again with 0, so the staged and active words of direction
2 differ. It then places a read of the staged word and, in a second sweep, of `THRESHOLD_ACTIVE` of
direction 2 in each of host cycles 0 to 5 after the end of a core reset, as `first_cycle` does for
core, and reads the staged word and `TRIGGER_COMMIT` again after the resets. Every answer that is
not `DOMAIN_RESET` in cycles 0 to 3 must give the value written, since both copies are kept through
a core reset.

The `access_after_reset` check covers what these leave out: a reset request followed by eight reads
in the same burst, every answer `DOMAIN_RESET` or `OK`, and the restart record of the new log
generation. Its reads are about 0.7 us apart, so none lands in a known cycle, and it compares no
data but `IDENTITY`.

Every case that does not play `rgmii_delay_search` also gets the check `receive delay held still`:
on a clean line no search may have run by the end and the taps must still be at 60. The PHY model's
skew (`rx_skew_ns`, or `+rgmii_rx_skew_ps`) delays RXD and RX_CTL, or RXC when negative, and
`rgmii_delay_search` sets it from the case.

`+host_expect_fault=NAME` spoils one expected value of the sequence NAME, or of every sequence with
`all`, to see its check fail.

These checkers are built in by `run_tb.py` only when `monitor_top` holds the unit they probe
(`u_event_log`, `u_capture` with `u_sram_controller`, and `u_host_protocol` with a `send_frame` task in
the PHY model). Until then each check that a case asks for reports FAIL with "not built".

While the event log is missing, `+log_selftest` feeds the log checker from `log_selftest`, a stand-in
writer that turns the slice results, spoiled counts, lock losses and clock events into codeword
entries, lock-loss and clock records and full stamps. `+log_selftest_fault=N` adds one to the symbol
count of its N-th entry. It writes no bad-frame or restart records, so cases that expect them fail
under it.

### Capture rate and SRAM efficiency

`capture_paced_full` and `capture_gapless_full` capture both directions of link 0 at line rate for
about 0.6 ms and read the ring over the port while it is still being written. The paced case sends
64- and 65-byte frames one idle block apart, which leaves at least the 12-byte inter-frame gap and
stores 4.86 Gb/s for the link (the specification's paced figure is 4.7 Gb/s). The gapless case packs
five such frames into every codeword and stores 5.56 Gb/s. Each case arms at 15 us and triggers at
25 us with a post-trigger amount that freezes the ring about 0.6 ms later, so the walk compares every
frame and descriptor of the window with the model. These cases measure only link 0 because the
other link is covered by counters and the log.

`sram_efficiency.sv` runs in these two cases alone (it looks for their names). While the ring is in
POST it reads it through the host client with `CAPTURE_READ` of 168 words, from address 0 up to the
newest word written and round again. Every word must come back with status good and the data that
the chips hold. At the end it encodes the data of every word written in the window and compares the
check bits that the chips hold, and it prints the first damaged words with their write time and the
reads among the eight bus cycles before the write, next to the times of the readout requests.

The specification gives the SRAM efficiency as the share of sram cycles that carry a data word on a
loaded bus. That is the 70% of 9.6 Gb/s (6.72 Gb/s) in its budget and the 93.1% that the unit
testbench measured with readout as fast as it could take words. Readout over the port carries at most
1 Gb/s, so it cannot load the bus, and the plain share of all cycles would only repeat the offered
load (about 51% paced and 58% gapless). We therefore count, from the arm to the freeze, the cycles in
which the controller has work queued, that is a ring write waiting (`write_wanted` in
`sram_controller_fabric`) or a readout request open while a read group runs or the readout FIFO has
room for one to start (`request_open` with `read_mode` or `read_room`). The words that the chips see
written or read at their pins are divided by those cycles. On a fully loaded bus this is the
specification's figure, and on a partly loaded one an idle cycle with nothing queued does not count
against it. The cycle in which a read group is decided, the two idle
cycles of the read-to-write turnaround, the held slot after an arm, trigger or new request, and the
first cycles of each request all fall into queued cycles.

The floor of 70% applies to both cases. In each, ring writes are queued in most cycles of the window
and the readout's reads are interleaved with them through the whole of POST, so every turnaround that
the budget has to absorb is present, which is what the figure measures. The plain share of all cycles
is printed but not checked, because neither case offers 70% of the bus. `+sram_efficiency_floor=N`
sets another floor and `+readout_expect_fault` expects bit 0 of every stored word flipped, to see
these checks fail. `+no_post_readout` leaves the readout out, which fails both of them because they
then have nothing to measure.

| Check | Passes when |
| --- | --- |
| stored words whole | every word written in the window still holds the check bits of its data in the chips at the end |
| readout in post | at least one word was read in POST, and every word read has status good and the chips' data |
| sram efficiency | the window was seen, reads reached the bus, and words moved per queued cycle are at least the floor |

Both cases pass on commit b305776, with read groups and two idle cycles before a write. No word in
the chips has check bits that differ from its data, the walk loses no frame and every readout word
matches the chips. Readout over the port reaches only 0.32 Gb/s here, so the 1 Gb/s of the budget
is measured in the unit testbench alone.

| Figure | `capture_paced_full` | `capture_gapless_full` |
| --- | --- | --- |
| capture window, arm to freeze | 649.8 us | 666.5 us |
| ring writes | 4.61 Gb/s | 5.28 Gb/s |
| readout reads over the port | 0.32 Gb/s | 0.32 Gb/s |
| cycles with work queued | 50,677 of 97,467 | 58,962 of 99,969 |
| words moved per queued cycle | 98.84% | 98.88% |
| bus busy, all cycles | 51.39% | 58.32% |
| words damaged in the chips | 0 of 46,820 | 0 of 54,941 |
| frames lost in the walk | 0 | 0 |
| readout words that differ | 0 of 3,360 | 0 of 3,360 |
| wall time | 92 s | 92 s |

### PC client and lane skews

A case can run the PC client itself against the simulation. Its `[testbench]` table names the
command line in `client` (for example `["deskew", "1", "--dwell", "8"]`), the time from the line
start in `client_ns` and the exit status the client must give in `client_exit`. At that time
`client_bridge.sv` takes the host client, turns the log stream off, opens a UDP socket on a free
loopback port (through `tb_support.cpp`) and writes the port into `bridge_port` in the case folder.
`tools/run_tb.py` waits for that file, starts `python3 -m pcsclient --monitor 127.0.0.1:PORT
--timeout 20 --tries 8` with the case's words from `client/`, and writes its output into
`client.txt` and `client.err`. The bridge polls the socket every 200 ns, sends each datagram into
the PHY model in a UDP frame from the lab PC, and sends the payload of every answer back. When the
client exits, `run_tb.py` sends `end N` with its exit status, and the bridge opens a session of
its own again, turns the stream on and hands the host client back. The client times its waits on
the monitor's timebase, so only its resend time-out is in wall-clock seconds, and a resend is
harmless under the port's rules.

`lane_skew_ps = [s0, ..., s7]` in a direction's table delays lane i of that direction by si ps
behind the forwarded clock (a negative value puts it ahead). The driver then schedules every lane
change and clock edge from the UI edge in a process of its own, with the clock delayed by the
largest lead so that no delay is negative. The model's line files do not know the skews, so the
bench of a skewed direction compares nothing with the model after its setup, and the calibration
checks below stand in for it. The other directions are checked as usual.

`jitter_ps = [data, clock]` moves every data change of every lane and every forwarded clock edge
of the direction by its own draw, uniform over the peak-to-peak figure in ps. The cases use the
front end's 250 ps and 100 ps of the LVDS budget (ASSUMED), which close the simulated eye from
2,133 to 1,783 ps, since the IDDRX2F model samples at the clock edge without a setup or hold
window. The draws come from a generator in the bench seeded by the direction, so a case gives the
same edges under any simulator seed. Background errors come from the model's `symbol_error_rate`
as usual, and `case.txt` passes that rate to the final dwell below.

| Check | Passes when |
| --- | --- |
| client | the client ended before the line leaves room for the final dwell, with the exit status of `client_exit` |
| deskew dN one alignment | every lane of direction N, at the taps that `TAP_APPLIED` gives over the port once `RX_STATE` shows them settled after the client, samples the same UI (the UI shift of a lane is round(d / UI) for d = skew + 25 ps x tap) |
| deskew dN lanes centred | every lane that `client.txt` reports sits at its register's tap, within 2 taps (50 ps) of the middle of that UI, and is reported `below N` or `above N` at tap 0 or 127, with N within 2 taps of the true distance, exactly when the middle lies outside 0 to 127 |
| deskew dN final dwell | over 64 codewords from 8 codewords after the client ended, the slice of direction N stays LOCKED, reports every codeword, fails none, has no lock event, corrects no more symbols than the client's rule allows for the direction's `symbol_error_rate` (`doc/specification.rst`, Lane deskew calibration), and passes good frames and no bad one |

The tolerance of 2 taps covers the half tap of the centre's rounding and a tap of an eye width
taken from other lanes. The detail of the first check also gives how many lanes the skews alone
put in another UI at 0 taps.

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
| spoiled counts | the block decoder gives one count per codeword, in order, and away from outages each equals the `G codeword` count of a failed codeword and 0 otherwise |
| oversize notices | every notice of a frame passing 1,522 bytes matches a `G oversize` record in order, with its spoiled bit and a start-block stamp inside the direction's band |
| oam fires | every `match_fire` and `threshold_fire` of the slice is the next `T` record of its kind, stamped (`fire_stamp`) within the direction's band of located stamps from the start of that codeword, and a `T` record is passed over only when it is optional, in an outage or at the end of the line |

Across the design the testbench checks that the receive domains run at the line start, that each
reset reaches its own domain and no other within the case's window, that the timebase never falls,
that all located stamps of the four directions lie within 100 ns, that each event of `events.txt` is
stamped within 100 ns on all four directions, that the SRAM bus shows no unknown control, sleep or
contention, and that no RTL assertion fired (counted through `Verilated::errorCount`). On the host
port it checks these:

| Check | Passes when |
| --- | --- |
| rgmii frames | the monitor sent at least one frame, and every frame from it has a good FCS and framing, goes to the lab PC and parses |
| counter registers | the snapshot read after the line matches, as described above |
| log read and released | the log was followed, released at least once, and no gap was unreadable |
| no log record dropped | (with `no_log_drops`) the log's `records_dropped` never rose, and counter 25 and global counter 1 read zero |
| capture arms | every arm reached ARMED with its number and no trigger, and a post-trigger amount past the limit was refused |
| trigger actions | (with trigger keys) every settings write and commit got the answer the model gives within 50 us, every arm and acting commit gave one settings load in all four slices, and the settings read back are the model's |
| capture markers | every loss marker of a walk matches the model, and the model's losses inside the walk have one |
| reads after a re-arm | the earlier capture's number, the words past the new end and address 2^21 give nothing of the earlier capture |
| readout bound | (with `post_read_ns`) the reads in POST return exactly the words the remaining writes cannot reach |
| page table while writing | (with `page_table`) no entry seen during a capture names a word past its end or a word that is no descriptor |
| indicator | (with `indicator_ns`) every `INDICATOR` read matches the model's samples since the last snapshot |
| one line per host sequence | (with `host_sequences`) every answer and value that the sequence checks is right, see Host sequences, and the sequence finished before the end of the case |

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

## Wrap shortcut

A ring wraps only after 2^21 words, 25.4 ms of gapless traffic on a link, so the checker's handling
of a wrapped ring is first tried on a short capture. With `+wrap_shortcut_words=N` the testbench
writes N words before the end of the ring into the SRAM controller's write address in the cycle
after the first arm takes effect. The capture then crosses address 0 and the controller counts
the ring as wrapped. After the freeze the testbench fills every word that the capture never wrote
with full-stamp records that repeat the capture's first stamp, so the walk covers all 2^21 words,
and the 8 words past the freeze hold filler, which must read back as stored. In a wrapped ring the
page entries are compared for the 16 pages below the freeze page, which hold real records here
too. This is a test of the checker only. The RTL never wraps on its own in it, and the filler is
no older pass of the capture. `capture_wrap_long` runs without it.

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
| full stamp spacing | a copy of `event_log` whose full-stamp timer steps only while bit 0 of the timebase is set, on `basic` | 10 gaps of 3,967 and 3,968 core cycles without an overflow record |
| clock loss spread | `G clock loss` of direction 3 in `clock_loss_stamp` moved 300 decisions, under `+log_selftest` | spread 3160.4 ns |
| capture, ecc, lock counters, access after each reset, clock loss spread | the current `monitor_top` | not built |
| `power_on_requests` | `+host_expect_fault=all` on `host_protocol`: epoch 0 expected after the open | epoch 00004d56, expected 00000000 |
| `host_reset_resend` | the same: the resent `ARM` expected `REFUSED` | answer OK, expected REFUSED |
| `pc_restart` | the same: B's first write expected with the replay flag | flags 00 |
| `stale_open` | the same: the held `OPEN` expected `OK` after the host reset | answer REFUSED, expected OK |
| `stale_open_restart` | the same: A's held `OPEN` expected `OK` | answer REFUSED, expected OK |
| `resend_write` | the same: the repeat expected without the replay flag | flags 01 |
| `answers_reordered` | the same: the repeat past the window expected `OK` | answer STALE, expected OK |
| `session_error` | the same: the resent reads expected `OK` | answer SESSION, expected OK |
| `register_map_line` | `+host_expect_fault=all` on `register_map`: `INDICATOR` expected 0 | reads 014d4d4d on all four directions |
| `register_map` | the same: `IDENTITY` expected one higher | reads 50434d01, expected 50434d02 |
| `first_cycle` | `+host_expect_fault=all` on `host_first_cycle`: `DOMAIN_RESET` expected in cycle 4 | answer OK, expected DOMAIN_RESET |
| `first_cycle_rx` | the same: `STALE` expected for the probe | answer OK, expected STALE |
| `counter_clear` | `+host_expect_fault=counter_clear` on `counter_clear`: the counts from power-on expected after the clear | direction 0 `COUNTER[0]` reads 157, the slice gave 182 |
| `counter_clear`, counter registers | a copy of `slice_counters` whose clear round takes off one more than the snapshot | counter 0 reads 156 where the slice gave 157, and 2^64 - 1 for counters that had not moved |
| `network` | `+host_expect_fault=all` on `host_network`: the frame with a bad FCS sent with a good one | bad FCS answered OK, the counters one short of dropped |
| `readout_meet` | the same: each word of the SRAM expected with bit 0 flipped | every `CAPTURE_READ` differs |
| `readout_share` | `readout_share_full` with a log release every 50 us, on the design with two fixed transmit buffers | 451.6 Mb/s, below 462 |
| `readout_share_log`, `readout_share_log log rate` | `+host_expect_fault=readout_share_log` on `readout_share_log_full` | capture frozen, end to end, record types and readout rate fail the sequence and the log rate fails on its own, so the case fails the run rather than counting as its listed miss |
| `readout_share_log` | the case cut to 1,150 codewords | window from 599.3 to 1680.1 us, the line ends at 1566.3 us |
| stream first between requests | a copy of `host_protocol` that takes a waiting request ahead of a due stream packet | 14 requests taken ahead |
| spoiled counts | count of `G codeword 30` in `d0.expect` of `capture_post_limit` raised from 1 to 2 | tx 30: 1 frame spoiled, the model gives 2 |
| oversize notices | spoiled bit of `G oversize 90 17` in `d1.expect` of `capture_post_limit` cleared | notice has spoiled 1, the model gives 0 |
| capture markers | `G lock` of direction 1 and `G clock loss` of direction 0 in `capture_rearm_read` moved 20,000 decisions | clock loss and lock loss without a marker, a marker matching no loss |
| capture (final record) | `final_record full_stamp` added to the `case.txt` of `capture_rearm_read` | capture 1 ends with a record of kind 0 |
| readout bound | the SRAM controller's oldest readable word taken as the trigger address + P + 1 rather than + P + 193, on `capture_read_post` | words below the bound read with data |
| indicator | a snapshot that no longer clears the OAM unit's sample flag, so minimum and maximum do not restart, on `capture_read_post` | 3 of the 8 reads differ (the three directions whose indicator changes) |
| capture arms | an arm that leaves the SRAM controller's trigger flag set, on `capture_rearm_read` | after ARM 2 the ring state is 00000004 and the trigger address 80000000 |
| reads after a re-arm | the SRAM controller's readout range check without the capture number, on `capture_rearm_read` | word 0 of the earlier capture reads 000000000000baaa, status good |
| capture (all triggers) | the arm fault above delays the second trigger past the end of `capture_rearm_read` | 1 of 2 captures frozen |
| page table while writing | no invalidation of an entry when its page's first word is written, on `capture_page_table_full` | page 2 entry 000083d1 points past the 2,309 words of capture 2, three pages so |
| sram efficiency | `+sram_efficiency_floor=99` on `capture_paced_full` | 98.84% of the queued cycles, below the floor of 99.0% |
| readout in post | `+readout_expect_fault` on `capture_paced_full` | 3,360 of 3,360 words differ |
| stored words whole | the SRAM chip model with intra-assignment delays, on `capture_paced_full` and `capture_gapless_full` | 33 and 64 words whose check bits do not match their data |
| capture arms (post-trigger limit) | `+spoil_post_limit` on `capture_post_limit`: the limit itself written where one more must be refused | `POST_TRIGGER_WORDS of 2096959 answered 0` |
| capture (unwritten words) | `+spoil_unwritten` on `capture_back_to_back`: the words past the freeze expected as the SRAM holds them | 8 unwritten words read, 8 errors |
| capture (wrapped before the trigger) | `+wrap_shortcut_words=60000` on `capture_two_links_full`, so the ring wraps only after the trigger | 2112449 words written, 36000 of them after the trigger, so the ring had not wrapped at the trigger |
| capture walk of a wrapped ring | a copy of the checker that takes the distance back modulo the ring, with `+wrap_shortcut_words=20480` on `capture_two_links_full`, whose walk reaches the oldest word at a record boundary | the walk starts over at the freeze address, more than 4.8 GB after 4.5 minutes, time-out after 420 s |
| `make tb-long` client check | one byte of the model frame behind a frame of the readout changed in a copy of the shortcut run's `capture_two_links_full` folder | frame matches no model frame |
| oldest records referenced | `+oldest_reference_us=1` on `capture_wrap_long` (the checker of bf8fc80 on the RTL of da20082, 26.8 ms of line) | the oldest frame lies 25.3 us before the first full stamp, bound 1.0 us; the same run without the plusarg passes against 58.6 us |
| stream first between requests | `+spoil_stream_first` on `host_network`: a stream packet taken as due in every cycle | 5 requests taken ahead |
| rgmii frames | `+spoil_frame_count` on `basic`: frames from the monitor left uncounted in the PHY model | 0 frames |
| deskew d1 lanes centred | `deskew_lanes` with the client's centre replaced by the reference tap (a scratch edit of `client/pcsclient/deskew.py`) | lane 6 reported `from_upper` at tap 40 with its centre at 20.00 (lane 2 sits at its centre, 40, by chance) |
| deskew d1 final dwell (corrections) | a copy of `deskew_lanes`, not committed, whose line errors come from `decision_error_rate = 1e-4` instead of `symbol_error_rate`, so the check allows the corrections of a line without errors | 10 symbols corrected of 5.0 allowed, no failure or lock event |
| deskew d1 one alignment, lanes centred, final dwell | `deskew_lanes` with the client writing lane 0 to tap 127 after its report (the same kind of edit) | taps 127 40 40 40 40 40 20 40, 7 lanes off the UI shift 1, 2 lanes wrong, 10 failures and lock events in 7 codewords with 2 bad frames in the final dwell |
| oam fires | `T match 51` of `d0.expect` of `trigger_match_rules` moved 40 decisions later | fire of tx 51 stamped -25.8 ns from its codeword start, codeword stamps -11.4 to -0.1 ns |
| oam fires | `T threshold 153` of `d2.expect` of `trigger_threshold` moved to tx 154 | threshold fire matches no expected fire, threshold fire of tx 154 never came |
| trigger actions | the refused write of `trigger_fires_outside_armed` expected `OK` in `case.txt` | write of 0ff56 to 12200 answered 6 |
| trigger actions | active word 1 of direction 1 of `trigger_pattern_change` expected 0ff04 | reads 0ff05, the model gives 0ff04 |
| capture (trigger cause) | the expected trigger of `trigger_fires_outside_armed` given direction 1 | `CAPTURE_STATE`, the trigger record and the log trigger record each differ |
| capture (log trigger record) | the expected fire of `trigger_match_other_link` moved 40 decisions later | log trigger record stamped -31.7 ns from the start of its codeword |
| log trigger records, capture (log trigger record word 1) | a copy of `event_log` whose trigger word 1 is the timebase a cycle after the accept, on `capture_back_to_back` and `trigger_match_other_link` | word 1 x 20 = 545800 is no trigger time the capture gave, and `TRIGGER_TIME` gives 545780 (765280 and 765260 on the other case), the stamps still right |
| log trigger records, capture (log trigger record stamp) | a copy of `event_log` that adds 20 decisions to the trigger stamp, on `capture_back_to_back` | stamp 05408 extends to 545800 against word 1, the trigger time is 545780 |
| log trigger records, capture (OAM stamp) | a copy of `event_log` that adds 40,000 decisions to the trigger stamp, on `trigger_match_other_link` | the stamp extends to 32,521 decisions after the trigger time, and lies 21,322.9 ns from the start of its codeword |
| log overflow records (word 5) | a copy of `event_log` that loads word 5 at every drop counted, on `log_held_full` | word 5 of each of the three overflow records lies after the first drop was counted (143705 against 131106 to 131110), and `log_held records after the hold` finds no overflow record past the extension window |
| log overflow records (stamp) | a copy of `event_log` that loads the stamp of word 0 at every drop counted, on `log_held_full` | the stamp of each overflow record extends to another stamp than the first dropped record's |
| log overflow records (counts) | the checker expecting a total one higher and one more codeword entry dropped by direction 0, on `log_held_full` | 6 errors, two per overflow record |
| d0 log records (dropped records) | the checker passing the dropped records of direction 0 with their stamps 8,000 decisions late, on `log_held_full` | 193 errors, stamps that are no recent core cycle, entries never logged and entries that match nothing |
| `log_held records after the hold` | `+host_expect_fault=log_held` on `log_held_full`: word 1 x 20 expected 20 higher | fails, the trigger record written 9,779 core cycles after the accept |
| trigger, overflow and log records | the `event_log` of e64e74e (one-word trigger and five-word overflow records) on `log_held_full` and `capture_back_to_back` | 16 and 3 checks fail, among them both record checks, the log records of every direction and `capture` |
| counter registers (ignored triggers) | `expect_ignored` of `trigger_fires_outside_armed` lowered to 4 | global counter 4 is 5, the model ignores 4 fires |

The unknown-output check of this testbench runs only in a four-state simulator, and Icarus 13 cannot
compile this checker (queues of structures, output arguments of functions). The four-state run is
`tb/icarus/tb_reset_x.sv` instead (`make four-state`).

`+host_verbose` prints every request with its status and round trip.
`+readout_trace` prints every answer and stream packet of the readout sequences with its time, and
`+readout_release_us=N` sets their log release interval.

Across the design, `clock loss spread` requires the clock-loss stamps of the four directions within
100 ns, and `capture`, `ecc` and `lock counters` (counters 4, 5, 8 and 9 at a snapshot, within the
model's counts up to three codewords before and one after it) are reported by the capture checker.

## Not checked

The SRAM model only watches an idle bus. Spoiled counts and oversize notices are compared only
for codewords matched in the model's sequence away from an outage, and a bad-frame entry of a frame
that the end of the line leaves open is counted, not failed. The indicator is not compared on a
direction with an outage, and the interval is placed by the slice's own sample pulses, so a sample
that the slice drops or adds would show only as a shifted interval. Loss markers stamped
within 20 us of either end of a walk may be missing. Only `capture_wrap_long` wraps the ring, and
it reads nothing in POST, so the readout bound is checked only on rings that have not wrapped. The
freeze at the largest post-trigger amount is never reached (about 28.6 ms of traffic), and no
damaged descriptor is walked around in a wrapped ring. Outside `readout_meet` and `readout_share` the words of the log stream are
not compared with the ring writes, only decoded by `make client-traffic`. Frames and messages next to an
outage are skipped when they carry the sequence status. A false marker found by the hunt after an
outage where the model did not hunt would be reported as an unmatched codeword.

The host sequences leave these out. `CLEAR` is executed only in `counter_clear`, and
`PHY_RESET` is seen only in its register and on a pin that power-on still holds low, since the PHY
reset of 10.5 ms outlasts every case. An answer whose generation field is 0 is accepted while the
log ring is in reset, because the port gives 0 then (`doc/interface.rst`, where requests meet). The readout sequences read the capture in POST when it has not frozen, and then accept the
invalid status with data 0 for words at or above the W read before the reads. A power cycle after
the first one is not played, because power-on at the pins is the start of the simulation.
