# Link model

`pcsmodel` is the bit-exact Python model of the backbone link format. It reads every number from
`spec/linkformat.toml` and holds the transmitter (frames, OAM messages and indicator to codewords and
lane bytes), a channel with noise and line faults, and the reference receiver that the RTL must match
codeword for codeword (codeword lock, demap, descrambler, RS decoder, 80b/81b decoder, frame checker and
OAM reassembly). It needs Python 3.11 and numpy.

## Running

| Task | Command (from the repository root) |
| --- | --- |
| Unit tests | `python3 -m pytest -q model/tests` |
| Test case | `PYTHONPATH=model python3 -m pcsmodel.case tests/cases/model_smoke.toml build/model/smoke` |
| Error-rate table | `PYTHONPATH=model python3 -m pcsmodel.error_rates` (writes `doc/error_rates.rst`, about two minutes) |

A case writes `case.txt`, `d<N>.line` and `d<N>.expect` into the output folder. Comment lines in
`d<N>.expect` give where the line starts, the outages the reference receiver saw, and after each
`L lost` record the lock-loss stamp position in line decisions. A 2 ms case on four directions
(`tests/cases/model_2ms.toml`) takes about 8 s.

## Case files

Top-level keys:

| Key | Default | Meaning |
| --- | --- | --- |
| `seed` | 1 | random seed, each direction draws from its own stream |
| `codewords` | required | codewords per direction whose start is on the line |
| `directions` | 4 | number of directions |
| `resets` | `[]` | list of `[domain, time_ns, duration_ns]`, domain one of core, sram, host, osc, rx0..rx3 |
| `rx_settle_ns` | 0 | time after a clock stop during which the reference receiver sees nothing |
| `end_ns` | line end + 10 us | simulation end written to `case.txt` |

Per-direction keys go in `[defaults]` and can be overridden in `[direction.N]`:

| Key | Default | Meaning |
| --- | --- | --- |
| `ppm`, `drift_ps`, `drift_period_us` | 0, 0, 10 | passed to the testbench in `case.txt` |
| `symbol_error_rate` | 0 | each symbol slot gets a random other pattern of six levels |
| `decision_error_rate` | 0 | each decision moves to a neighbouring level |
| `invalid_rate` | 0 | each decision becomes the invalid code 2'b10 |
| `bursts` | `[]` | `[codeword, first_symbol, length_symbols]`, symbols replaced as for noise |
| `dead` | `[]` | `[codeword, first_symbol, length_symbols]` at level 0 |
| `lane_slips` | `[]` | `[ui, lane, step]`, step +1 drops the lane's bit at that UI and -1 repeats it |
| `clock_stops` | `[]` | `[ui, duration_ns]`, clock and data stop after that UI |
| `start_offset` | random | decision of codeword -1 at which the line starts (1..2159) |
| `oam_messages` | 0 | random messages spread evenly over the codewords, around the placed ones |
| `messages` | `[]` | placed messages: `codeword` of the first fragment, `type`, `body` (bytes) or `body_length` (byte i is 0x11 (i + 1)), `spacing` (codewords between fragments, 1) and `bad_crc` |
| `indicator` | `[0, 1]` | indicator of codeword tx is start + step * tx, modulo 256 |
| `indicator_levels` | `[]` | `[codeword, value]`: from that codeword on the indicator is the value |
| `frames` | table below | `false` sends idle blocks only |

The `[testbench]` table of a case is described in `tb/top/README.md`. Its trigger keys also drive
the trigger model (`pcsmodel/trigger.py`), which gives the fires of each direction and the trigger
that each capture takes.

The `frames` table has `min_length` and `max_length` (bytes including the FCS, at least 9),
`gap_blocks` (idle blocks after every frame) and `fill` (`"random"` or a byte value for every byte
ahead of the FCS). Lengths are drawn uniformly. Unknown keys and values out of range are refused.

## Receiver conventions

These rules go beyond the link format and the lock algorithm, and the RTL follows them too.

- A reported codeword has the tx of the transmitted codeword holding its first decision, so a
  codeword taken at a false marker position can have tx -1.
- At each codeword start the lock first applies the RS result of the codeword four back, then checks
  the marker. The failure limit is tested first, then a miss in VERIFY, then the step to LOCKED.
- A return to HUNT from LOCKED by the lock rules is an `L lost` record, one from VERIFY an
  `L hunt` record, and a cut in the stream (clock stop or reset) an `L outage` record. The stamp of
  each is the first unused pair after the last seen marker (the pairs of that marker itself
  excluded), else the first missed marker, else the start of the dropped codeword.
- A failed codeword is stamped at the earlier of its first unused pair and its first wrong marker
  decision, else at its start with the coarse flag.
- A frame ends at a terminate block (no status), an error block (aborted), or any other control
  block, a new start or a break in the codeword stream (sequence). The CRC, runt and giant bits are
  set for every frame however it ended. A frame is spoiled when any of its blocks, including the
  block that ended it, came from a failed codeword. Blocks outside a frame, other than a start, are
  ignored.
- OAM fragments of failed codewords and blocks with valid clear are skipped. A message ends with
  status sequence when a fragment arrives out of sequence, a new first fragment arrives, or the
  stream breaks. It is ok when its length is at most 60, it has exactly the fragments that its length
  needs, and its CRC matches, and crc otherwise. The `M` record carries the tx of the first fragment,
  the bytes received up to its length, and `-` for an empty body.
- The trigger unit reassembles as above and also keeps which of fragments 0 and 1 it took. A match
  fire carries the start of the codeword of the last fragment taken, and a threshold fire the start
  of the codeword of its N-th sample. We take the stamp of a codeword to be that of its first
  decision.
- Settings load at the arms and commits of the case. Because neither the time a host action lands
  nor the decoder latency is modelled, each load is tried at every codeword boundary from 10 us
  before its case time to 49 us after it. A fire that only some of these give is written as
  optional, and a case whose capture or ignored count depends on one is refused as not decided.
- A clock stop or a reset of the core or of the direction's receive domain cuts the stream. The
  codeword in progress is dropped, open frames and messages end with sequence, and the hunt starts
  again where the stream resumes. Resets of the sram, host and osc domains are not modelled.
  UI 0 of every line is placed at time 0, and reset times are turned into UIs with the direction's
  ppm offset and clock stops (drift is ignored).
