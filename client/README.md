# Monitor client

`pcsclient` is the lab PC's side of the monitor's UDP command protocol. It opens a session, reads
and writes registers by name, takes counter snapshots, reads the event log and reads out a capture
into a pcapng file. It can also decode a recorded pcap of the port's traffic without a monitor. It
needs Python 3.11 and nothing outside the standard library (numpy is used by the capture and deskew
tests only).

Commands are run from this folder:

    python3 -m pcsclient [--monitor 192.168.10.2:5040] [--timeout 0.25] [--tries 8] [--wake 2] COMMAND ...

Every live command is a new program to the monitor, so it opens its own session first under a
random session number. For the first 2 s (`--wake`) of a stall, at the `OPEN` or at any request, the
unanswered requests are resent every 20 ms, because a monitor whose RGMII receive delay is searching
for its window needs a few dozen frames to find it; after that the `--timeout` and `--tries` rule
applies. Against the simulation, whose round trip takes seconds of wall-clock time, the testbench
runs the client with `--wake 0`, since quick resends would only pile up refused `OPEN`s there.

## Commands

| Command | What it does |
| --- | --- |
| `open` | opens a session and prints the session, epoch, open number and log generation |
| `read REGISTER [--count N]` | reads N registers from the one named and decodes their fields |
| `write REGISTER VALUE...` | writes registers from the one named, in increasing order |
| `counters [--clear]` | takes the next snapshot, reads the counters of every direction and the global counters, and clears that snapshot if asked |
| `status` | lock state, markers, misses and failures of every direction, and every receive clock |
| `log [--stream S] [--first I --count N] [--release] [--output FILE]` | event log records, one line each, sorted by extended stamp |
| `capture [--link L] [--post P] [--no-trigger] [--read-only] [--pcap FILE] [--summary FILE]` | arm, trigger, wait for the freeze, read the ring and write the frames |
| `decode TRAFFIC [--log FILE] [--pcap FILE] [--summary FILE] [--quiet]` | the packets of a recorded pcap, the log it carried and the capture it read |
| `deskew D... [--dwell N] [--final-dwell N] [--common-step S] [--lane-step S] [--eye-taps W] [--lanes L,...] [--line-errors E] [--output FILE]` | centres the DELAYF taps of every lane of the directions named |
| `trigger match D [FIELD=VALUE[/MASK]...] [--value HEX] [--mask HEX] [--keep] [--any-status \| --ok-only]` | stages the OAM match of direction D |
| `trigger threshold D [--level L] [--run N] [--below \| --above] [--off]` | stages the indicator threshold of direction D |
| `trigger show [D...]` | trigger sources, staged and active settings of the directions, and the last commit |
| `trigger commit` | loads the staged settings of every direction with `TRIGGER_COMMIT` |
| `trigger enable D SOURCE...`, `trigger disable D SOURCE...` | sets or clears bits of `TRIGGER_MASK` (`oam_match`, `threshold` and the five release 1.0 events) |
| `registers` | the register map with addresses, types and reset classes |

A register is named by region and name (`CORE.ARM`, `DIRECTION[2].COUNTER[13]`,
`SRAM.PAGE_TABLE[5]`, `RECEIVE[1].TAP_APPLIED[3]`), by its bare name when that is unique (`ARM`,
`EPOCH`) or by byte address (`0x18034`). The regions are `HOST`, `DIRECTION[d]`, `CORE`, `SRAM`,
`CLOCK` and `RECEIVE[d]`. A direction counter is read as one 64-bit value.

The exit status is 0 on success, 2 when the session was lost, 3 when the monitor did not answer,
4 for an error status or a bad argument and 5 when `deskew` could not centre every lane.

## Examples

Reading a register and its fields:

    $ python3 -m pcsclient read CORE.CAPTURE_STATE
    CORE.CAPTURE_STATE = 0x00030007  state=3 (FROZEN) cause=1 (command) direction=0 event=0 number=0x3

Setting a latency correction and reading it back:

    $ python3 -m pcsclient write DIRECTION[2].LATENCY 0x1234
    DIRECTION[2].LATENCY: 1 written
    $ python3 -m pcsclient read DIRECTION[2].LATENCY
    DIRECTION[2].LATENCY = 0x00001234  decisions=0x1234

Collecting the log stream for two seconds, filling the gaps with `LOG_READ` and releasing what was
read:

    $ python3 -m pcsclient log --stream 2 --release --output log.txt
    full_stamp dir -         74666.667 ns  index=0 timebase=7000
    lock_loss  dir 1         74669.333 ns  index=2 cause=failure_limit source=codeword_start
    # generation 0, indices 0 to 3, 2 records, 1 stream packets, 0 words by LOG_READ

A capture of link 1 with 50,000 words after the trigger:

    $ python3 -m pcsclient capture --link 1 --post 50000 --pcap link1.pcapng --summary link1.txt

Decoding a recording of the port's traffic, with the frames of the capture it read written out:

    $ python3 -m pcsclient decode port.pcap --quiet --log log.txt --pcap frames.pcapng

Centring the lanes of direction 1, here against the fake monitor of the tests with the lane model
of the testbench case `deskew_full` behind it. Its samplers are ideal, so the eye is a whole UI and
`--eye-taps 85` goes with it. Lane 6 lies beyond the range:

    $ python3 -m pcsclient deskew 1 --eye-taps 85
    direction 1 reference 28 eye 85 from 4 lanes probes 122
    direction 1 lane 0 tap 60 clean 18 102 centred
    direction 1 lane 1 tap 48 clean 6 90 centred
    direction 1 lane 2 tap 12 clean 0 54 from_upper
    direction 1 lane 3 tap 36 clean 0 78 from_upper
    direction 1 lane 4 tap 64 clean 22 106 centred
    direction 1 lane 5 tap 28 clean 0 70 from_upper
    direction 1 lane 6 tap 0 clean 0 32 below 10
    direction 1 lane 7 tap 46 clean 4 88 centred
    direction 1 final clean, 100723 codewords, 0 symbols corrected
    # 122 probes in 1848.40 ms of device time

Setting up a capture on an OAM message of type 0x30 on direction 2 whose body byte 6 has 0x5 in its
high nibble, plus an indicator threshold of three samples below 40, then loading and enabling both:

    $ python3 -m pcsclient trigger match 2 --value 30 body6=0x50/0xF0
    direction 2 staged match type=0x30 body[6]=0x50/0xF0 on ok, threshold off
    $ python3 -m pcsclient trigger threshold 2 --level 40 --below --run 3
    direction 2 staged match type=0x30 body[6]=0x50/0xF0 on ok, threshold below 40 for 3 samples
    $ python3 -m pcsclient trigger commit
    commit 1: staged settings of every direction loaded
    $ python3 -m pcsclient trigger enable 2 oam_match threshold
    direction 2 sources oam_match,threshold
    $ python3 -m pcsclient write CORE.TRIGGER_SOURCES 2
    CORE.TRIGGER_SOURCES: 1 written
    $ python3 -m pcsclient capture --link 1 --no-trigger --pcap link1.pcapng

## Session handling

The first `OPEN` names open number 0. When it is refused, the same open goes again with the number
the refusal carried, and when its answer is lost it is sent again unchanged, which the port answers
again. Requests are numbered from 1 after the open. A request with number q is sent only while q is
below the oldest unanswered number plus 8, so a stored response can never drop out of the window
while its request is in flight. After a time-out every unanswered request in the window is sent
again in order, since the port drops the ones behind a lost request. A response with the replay flag
is taken as the answer. `STALE` for a request in flight is a protocol error.

`SESSION` ends the command with an error (exit status 2) that gives the new open number. The
outcome of the requests then in flight is unknown. When the epoch differs from the one at the open,
the message says that the monitor was powered up again, so captures, counters and the log are gone
too. A host reset keeps the epoch.

Side effects go through command registers, so a resent command is harmless. `counters` reads
`SNAPSHOT` and writes the number after it, `capture` reads `ARM` and writes the number after it and
then writes that number to `TRIGGER`, and `log --release` writes the release index and then the
generation to `LOG_RELEASE`.

## Triggers

The OAM match compares head bytes 0 to 11 of a message (type, length L and body bytes 0 to 9) under
a mask per byte. The `trigger match` command builds all twelve bytes from two readable forms, which
can be mixed:

* `--value` gives the head bytes from the type on as hex, with optional separators (`30:04:xx:5a`).
  An `x` or `?` nibble is not compared, and bytes past the end of the string are not compared
  either. `--mask` can narrow the compare further with a hex mask over the same bytes.
* A term `FIELD=VALUE` or `FIELD=VALUE/MASK` sets one byte, with `FIELD` one of `type`, `length`
  and `body0` to `body9` (`body[6]` is accepted too). The mask defaults to 0xFF, and a mask of 0
  leaves the byte out.

Bytes that neither form names are not compared, unless `--keep` starts from the staged bytes.
`--any-status` lets a message that closes with a crc or sequence status match as well, and
`--ok-only` takes that back. The any-status bit sits in `THRESHOLD_STAGED`, so the command reads the
staged words of the direction first and writes all thirteen back in one `WRITE`, keeping the
threshold. `trigger threshold` changes only the options given, and `--off` stops the threshold
(N = 0). When the length byte is compared exactly and a body byte past L is masked, no message can
match, and the client says so.

Every write goes to the staged copy and is refused while the capture is ARMED, which the client
reports as an error (exit status 4). `trigger commit` reads `TRIGGER_COMMIT` and writes the number
after it, which loads the staged settings of all four directions. The load also happens at every
arm. A commit is refused in ARMED, and a resent commit is answered `OK` without a second load.
`trigger show` prints both copies and notes when they differ, so a user can see what the next arm
will load.

The trigger record of the event log (type 0x8) is printed as `trigger` with its cause, event kind,
capture number and trigger time. Its stamp is the fire's stamp for `oam_match` and `threshold` and
the trigger time otherwise. The capture's trigger descriptor, `CAPTURE_STATE` and `TRIGGER_MASK`
name the event kind the same way, and `counters` shows the fire counters 27 (OAM matches) and 28
(threshold fires).

## Log

Stream packets and `LOG_READ` answers are merged by absolute index for the current generation. The
client reads R, W and the generation, takes what the stream delivered, and reads every missing
index between R (or `--first`) and W. Records are parsed from R in ring order, and each 17-bit stamp
is extended to the value nearest to 20 times a reference timebase. A trigger record takes its
second word (the timebase of the accept) and an overflow record its sixth word (the timebase of the
first drop), because both can wait in a full ring long after their stamps were taken. Every other
record takes the full-stamp record before it. Records ahead of the first full-stamp record are
extended against the one after them and marked `extended_from=next`, and without any full stamp the
low bits are printed. Every line gives the type, the direction, the stamp in ns (0.533 ns decisions)
and the fields. The lines are sorted by extended stamp.

The trigger line adds `trigger_time` and the overflow line `first_drop_time`, both in ns and taken
from their timebase words. The overflow line also gives the records dropped and, for each direction
D, the codeword, bad-frame, lock-loss and clock records dropped as `dD=c/b/l/k`. A full-stamp record
whose low bits differ from its timebase is marked `mismatch=low_bits`, and so is a trigger record of
any cause but an OAM match or threshold fire whose stamp is not its trigger time.

## Capture

`capture` writes `CAPTURE_LINK` and `POST_TRIGGER_WORDS`, arms with the capture number + 1,
triggers that number, and polls `CAPTURE_STATE` until it shows FROZEN with the same number. It then
reads `RING_STATE` to `TRIGGER_ADDRESS`, the page table and the ring. The ring is read backwards
from the freeze address in blocks of eight `CAPTURE_READ` requests of 168 words. The walk stops at
the oldest word of the capture (W words back, at most 2^21) or at a word with the invalid status. At
a descriptor with an uncorrectable error, or one of a reserved kind, the walk goes on from the
page-table entry of the nearest older page whose entry is valid and lies inside the capture, and
the records between are lost.

Stamps are rebuilt forwards from each full-stamp record. A record after a damaged descriptor is
marked uncertain until the next full stamp, because the lost words may have held one.

Frames go into a pcapng file with one interface per captured direction (`direction 0` to
`direction 3`), nanosecond timestamps (`if_tsresol` 9) and `if_fcslen` 4, since captured frames
carry their FCS. The timestamp is the frame's extended stamp counted from the monitor's power-on.
Each packet's comment holds the ring address, direction, stamp, length and status bits, and a
frame longer than 1,536 bytes keeps its true length as the original length. The summary lists the
full-stamp, trigger and loss records, the damaged descriptors and the totals.

## Deskew

`deskew` follows the procedure of the specification (Interface timing, Lane deskew calibration).
Each probe writes the eight `TAP_TARGET` registers of every direction still running, waits for
`RX_STATE` to show the taps settled with `TAP_APPLIED` equal to the targets, waits for LOCKED and
six codewords, and dwells between two snapshots. Every wait polls `TIMEBASE`, and between polls
the client sleeps for the device time still to go, at most 50 ms, so that a simulated monitor
only sees more polls. The procedure of one direction is a generator that yields the taps to probe
and is sent each outcome, so the directions share their probes and the tests can drive it from a
lane model without a monitor.

A probe is clean when the direction stayed LOCKED, reported its codewords, failed none, had no lock
event and corrected no more symbols than a line with the symbol error rate of `--line-errors`
(1e-3 by default) gives over the dwell, with five standard deviations and five symbols to spare
(`deskew.judge`).

Each lane line gives the final tap, the lowest and highest clean taps found and the status
(`centred`, `from_upper`, `from_lower`, `below N`, `above N` or `no_edge`). The direction line
gives the reference tap, the eye width and how many lanes it came from, and the last line the
outcome of the final dwell. A direction that never locked gets one line and its earlier taps back,
and so does one that decoded without failures somewhere but never within the line's rate (`noisy`).

## Recorded traffic

`decode` reads pcap (microsecond or nanosecond) and pcapng files of Ethernet frames, with or
without the FCS. It prints one line per request, response and stream packet, and one line for
every other frame. Log words from stream packets and `LOG_READ` answers become log lines as above.
Ring words from `CAPTURE_READ` answers, matched to their requests for the capture number, are
walked as in a live readout. The freeze address, W and the page table come from the `READ` answers
in the traffic, and without them the freeze address is taken as the last word of the first
`CAPTURE_READ` answer, where this client starts.

The testbench records the port with `tb/models/pcap_writer.sv`. An instance writes a nanosecond
pcap to the file named by `+pcap=FILE` (the plusarg name is the parameter `PLUSARG`), and
`write_frame(data, length)` appends the first length bytes of a frame (destination address to FCS)
with the current simulation time. Nothing is written without the plusarg.

## Tests

    python3 -m pytest -q client/tests

from the repository root. The tests run the client against `tests/fake_monitor.py`, a monitor in
Python on a loopback UDP socket with the port's session, window and open rules, the log ring and
stream (a direction record that does not fit is dropped and counted in an overflow record, and every
other record waits for space), a sparse capture ring with word statuses, the registers the client
uses with the staged and active trigger settings, and OAM fires that a test calls. Network faults
are one-shot rules that drop or hold a packet. A test can hold the fake's timebase (`timebase_hold`)
to place its events exactly. `test_pcap_writer.py` builds the Verilator self-test of `pcap_writer`
in `build/client/pcap_selftest` and reads its file back.

| File | Covers |
| --- | --- |
| `test_protocol.py` | packet layouts, status bit order, length checks, pcap, pcapng and UDP framing |
| `test_session.py` | open and refusal, lost request, lost response, reordered answer, the window rule, host reset, power cycle, PC restart, stale and session errors |
| `test_commands.py` | the register table against the map, counters, status, the log, and a trigger record and an overflow record written when a full ring gets space again |
| `test_logrecords.py` | every record type, stamp extension and its limits, trigger and overflow stamps far from the full stamp before them, an OAM fire stamp before its trigger time, a trigger time that disagrees with its stamp |
| `test_capture.py` | capture of both directions, damaged descriptor, word statuses, post-trigger wait, a wrapped ring |
| `test_cli.py` | every command through the command line, and decoding traffic recorded by the fake monitor |
| `test_pcap_writer.py` | two frames written by the testbench model and read back |
| `test_triggers.py` | the readable match forms and their errors, settings words, the never-match warning, staged and active copies, commit and its number rule, refusals in ARMED, `TRIGGER_MASK` bits 5 and 6, the trigger log record, event kinds in `CAPTURE_STATE` and the descriptor, fire counters, the `trigger` commands, and a capture triggered by an OAM match fire |
| `test_deskew.py` | the procedure against `tests/lane_model.py` (lanes with static skews behind samplers, ideal or with the front end's jitter and a line error rate, whose counters are drawn codeword by codeword): the skews of the testbench case with one lane below the range, late data centred one UI later, a narrow eye, the nominal width, two directions side by side, a direction that never locks, a final dwell that fails, a lane subset, edges near the range ends; the verdict from the counters; under jitter at line error rates of 0, 1e-5 and 1e-3 every lane within 2 taps at the default and the testbench settings, the strict verdict of earlier releases never locking, skews wider than the jittered eye, a line noisier than allowed, `above` with 16 ps taps, `no_edge` with 12 ps taps, no lane beyond the range in 200 directions within twice the budget's skew; and the command through the port against the fake monitor with lane models behind its registers, ideal and under jitter |

The top-level testbench also runs `deskew` itself against the simulated monitor through a UDP
bridge (`tb/top/README.md`, PC client and lane skews), in the cases `deskew_lanes` and
`deskew_full`.

The fake monitor's capture is written at once when it is armed and triggered, so the readout rule
during post-trigger writing is exercised only at the freeze, and a wrapped ring is tested on the
walk alone.
