# Short runs ahead of the 24 ms capture

`capture_wrap_long` arms at 15 us and triggers at 25.8 ms, so that the ring has wrapped at 2^21
words. The model gives 5 frames of 64 or 65 bytes per codeword on each gapless direction, 94.9 ring
words per codeword on the link (85,440 words in the 900 codewords of `capture_two_links_full`), so
2^21 words take 25.45 ms of line and the trigger leaves about 0.35 ms. The post-trigger amount of
54,000 words takes 0.66 ms more, and the line of 23,200 codewords ends 0.27 ms after that.

The long case itself was not run here. Everything below ran with Verilator 5.046 and Python 3.11 on
the tree of this branch, on a machine shared with a `tb-full` run and full-size place and route.

## Speed

`capture_two_links_full` (1.05 ms of line after the 240 us start, 1.41 ms of simulated time in all,
the capture walk included) was run alone on each binary, side by side.

| Binary | Wall time | Simulated per second | Wall time per 100 us of line | CPU |
|---|---|---|---|---|
| default (`build/tb/obj`) | 125 s | 11.3 us | 8.8 s | 1 core |
| `--threads 2` (`obj-threads-2`) | 122 s | 11.6 us | 8.6 s | 2 cores (Verilator reports 5.8 us per CPU second) |

Two threads gain 2% and take twice the CPU, so `make tb-long` keeps the default binary. The
shortcut run on the default binary took 121 s, so a walk of the whole ring costs only seconds.
At 11.3 us per second the 26.98 ms of `capture_wrap_long` would take about 40 minutes on an idle
core, and about 4.5 hours at 100 us per minute on a heavily loaded machine.

The model wrote `capture_wrap_long` (23,200 codewords on four directions, 134 MB of case files) in
47 s with a peak of 2.2 GB. The simulations above peaked at about 100 MB.

## Wrap shortcut

| Run | Result | Walk |
|---|---|---|
| `capture_two_links_full`, no shortcut | 52 passed, 0 failed, 7,934 records, 7,931 frames, 8 unwritten words read invalid | from the freeze back to word 0 |
| the same with `+wrap_shortcut_words=20480`, P = 36,000 | 52 passed, 0 failed, 1,018,861 records, 7,931 frames, 8 older words read as stored | ended at a record cut by the freeze |
| the same with P = 36,010 | 52 passed, 0 failed, 8 older words read as stored | ended exactly at the oldest word |
| `capture_gapless_full` and `capture_paced_full`, `+wrap_shortcut_words=512` | 55 passed, 0 failed each, 5,783 and 4,932 frames | ended at a record cut by the freeze |
| `capture_two_links_full`, `+wrap_shortcut_words=60000` | 51 passed, 1 failed | "2112449 words written, 36000 of them after the trigger, so the ring had not wrapped at the trigger" |

The case was then committed with P = 36,010, so that `make tb-long` walks to the oldest word at a
record boundary, the place where a distance taken modulo the ring started the walk over again.
A copy of the checker that takes that distance modulo the ring, as before, ran the same shortcut
case into its time-out of 420 s, holding more than 4.8 GB after 4.5 minutes against the 100 MB of
the other runs, because the walk went round the ring again and again. On the binary of the
committed checker both runs of `capture_two_links_full` passed again (52
passed, 0 failed, 118 s and 120 s, 12.1 and 12.4 us simulated per second), the shortcut run with
7,933 frames and the walk ending exactly at the oldest word.
The PC client check (`tests/tools/check_client_traffic.py`) passed on the `port.pcap` of the runs
with and without the shortcut, the client rebuilding 35 frames from the 344 words read, and failed
on a copy of the shortcut run's folder in which one byte of the matching model frame was changed.

## Not checked

The shortcut moves the address by a poke and fills the older words with filler records, so the
RTL's own wrap and a real older pass are left to `capture_wrap_long`. The count of older words was
not seen failing on an input of its own: a shortcut of 2^20 words, which leaves the ring unwrapped,
sends the walk through never-written words and was stopped after 5 minutes. No run reads the ring
in POST after a wrap, and no damaged descriptor is walked around in a wrapped ring.
