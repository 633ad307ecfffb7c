# llandeilo-pcs

The production image of the backbone PCS monitor, in SystemVerilog, for an LFE5U-85F, speed grade 8,
CABGA756. The monitor clips onto two zonal backbone links and watches both directions of each. Every
direction arrives as PAM3 decisions on eight LVDS pairs at 468.75 Mb/s with a forwarded clock, and
the image decodes each one at the full 2.5 Gb/s: codeword lock, 3B2T demap, descrambler,
Reed-Solomon RS(360,324) over GF(2^9), 80b/81b, Ethernet CRC and OAM. One timebase stamps every
event into one event log. A trigger captures the traffic of one link into two SRAMs with (72,64)
SECDED, and a gigabit RGMII port gives the lab PC register access, the log stream and capture
readout through a UDP command protocol. `client/` holds the PC-side client.

The link format lives in one machine-readable file, `spec/linkformat.toml`. The bit-exact Python
model (`model/`) reads it directly, and `tools/gen_pkg.py` writes the SystemVerilog package
`rtl/pkg/pcs_pkg.sv` from it, so the model and the RTL cannot drift apart.

| Document | Contents |
| --- | --- |
| `doc/specification.rst` | link format to the bit, lock rules, units, clocks, resets, crossings, stamps, log, capture, host protocol, pins, interface budgets, resources |
| `doc/interface.rst` | every port and register, and the outcome where requests meet |
| `doc/design_review.rst` | the review table: failing case, severity, fix, covering test |
| `doc/test_plan.rst` | the top-level cases, the unit testbenches and the release runs |
| `doc/protocol_models.rst` | the Murphi models of the host protocol and the capture ring |
| `doc/error_rates.rst` | codeword and frame error rates under symbol noise, from the model (generated) |
| `client/README.md` | the PC-side client |
| `runs/` | records of the out-of-context and full-size runs that decided something |

## Building and testing

The test command is

    make -j4 test

which CI runs through `.ci/run` after installing its packages. It needs the tools of the machine
image (yosys 0.69 with read_slang, nextpnr-ecp5 0.11.1, ecppack, Verilator 5.046, the Trellis
database), Python 3.11 with numpy, pytest and docutils, and ccache. It takes about 25 minutes
while full-size runs share the machine. Nearly all of that is whole-design synthesis, and the
top-level testbench and every planted fault that does not need the netlist run beside it. Verilator
builds compile through ccache, with the cache in `build/ccache`, so the copy of a planted fault
recompiles only the generated C++ that its change alters.

| Target | What it runs |
| --- | --- |
| `check-generated` | the committed package is current with `spec/linkformat.toml` |
| `pins-check` | the committed `constraints/pins.lpf` is current with `tools/pinplan.py` |
| `model-test` | pytest on the model, the project's tools and the PC client |
| `doc-check` | every document parses without a warning |
| `lint` | `verilator --lint-only -Wall` on the whole top level |
| `unit` | unit testbenches of the RS decoder, the aligner and the block decoder against model vectors |
| `unit-blocks` | unit testbenches of the event log, capture unit, SRAM controller, register blocks, host network and host protocol |
| `tb` | the top-level testbench on the 25 CI cases in `tests/cases/` |
| `client-traffic` | the PC client decodes the port traffic that a CI case recorded and rebuilds its captured frames |
| `device-check` | whole-design synthesis, every unit present, constraint check, packing for the device |
| `faults` | the planted faults of `tests/faults/faults.toml`, each in a copy of the tree under `build/faults`, each caught (`faults-netlist` runs the rows of `constraint-check` after synthesis, `faults-logic` the others) |
| `model` | the Murphi models with rumur (outside CI, about two minutes) |
| `seeds` | full-size place and route on seeds 1 to 4 side by side, with the hold check and a floorplan picture per seed, then ecppack (outside CI) |
| `coverage` | line coverage of the RTL from the top-level testbench, 90% required (outside CI) |
| `four-state` | a 400 us power-on run of the top level in Icarus, no unknown control pin (outside CI) |
| `netlist-smoke` | the `basic` case on the synthesized netlist (outside CI) |
| `release` | `seeds`, `unit-full`, `tb-full`, `model`, `coverage`, `four-state`, `netlist-smoke` and the crossing check |

`build/` holds every output. Each stage redoes its work only when the content of its inputs
changes, so a `build/` kept from an earlier checkout is reused safely.

## Status

Figures come from the run records named with them. The test figures come from `make -j4 test` on a
clean clone of commit b3834ef with an empty HOME, which took 24 minutes: every stage passed, with 25
of 25 top-level cases and 9 of 9 planted faults caught (the equivalent row is reported and not run).
Only this README changed after that commit. The release runs (`tb-full`, coverage, the
netlist smoke test, four-state) ran on commit d8c1721; the RTL changed after them only by the timing
fixes of commit 75d4537, which the CI set covers. The full-size figures come from
`runs/2026-12-22-full-5` (netlist of commit 75d4537, the RTL of this tree).

| Requirement | State | Figure and source |
| --- | --- | --- |
| Four directions decoded at full width through the real top level | met in simulation | `make tb` |
| RTL matches the model codeword for codeword | met on every case run | `make tb`, `make unit` |
| Every log record, captured frame, descriptor, spoiled count, oversize notice and indicator statistic matches the model | met on every case run | `make tb`; `make tb-full` 28 of 28 (`runs/2026-12-22-tb-full`) |
| RS decoder keeps up with back-to-back codewords | met | solver and Chien search 90 cycles each, `runs/ooc/rs_decoder.md` |
| Out-of-context timing a third above the clock | met for every unit but `host_protocol` on one of four seeds (164.7 MHz against 167) | `runs/ooc/` |
| Every clock met at full size on the committed seed and one other | **not met** after three attempts: core met on seeds 1 and 4 (95.57 and 93.77 MHz), host and sram missed | `runs/2026-12-22-full-5`: host 101.55 and 102.59 MHz, sram 130.07 and 139.49 MHz on seeds 1 and 4; seeds 2 and 3 stopped unrouted (known issue 1) |
| Hold timing, every clock | met on every routed seed, worst 0.349 ns | `tools/hold_check.py`, `runs/hold/record.md`, `runs/2026-12-22-full-5` |
| Every port has its pin and I/O standard | met | `tools/check_lpf.py` in `make device-check` |
| Every clock crossing listed, synchronized and bounded in the routed delays | met on the routed seeds: every clock pair is listed and routes in less than one destination period | `tools/crossing_check.py`, `runs/2026-12-22-full-5/crossings-seed1.txt`, `crossings-seed4.txt` |
| Timing budget per external interface | written, assumed figures marked; not checked against the routed design | `doc/specification.rst`, Interface timing |
| Relock within 2 ms after a clock loss, other directions undisturbed | met in simulation | `clock_stop`, `reset_rx` |
| Each domain reset alone in mid-traffic, an access right after it ends | met in simulation, resets through `RESET_REQUEST` over RGMII; a request lands in each of host cycles 0 to 5 after core, sram, osc and host resets | `reset_*`, `reset_mid_*_full`, `host_first_cycle` |
| One event on four directions stamped within 100 ns | met in simulation | `stamp_spread`, `dead_line`, `background_error`, `clock_loss_stamp` |
| No record dropped at the full log rate on four directions with readout running | met in simulation | `log_full_rate`, `crc_only_full_rate_full`, `unit-log` |
| Capture of both directions of a link at line rate into SRAM | met for back-to-back 64- and 65-byte frames with readout after the freeze (`capture_back_to_back`) and in the unit testbench (SRAM at 79.0% with 2.02 Gb/s of readout). **Not met** with readout during capture: `capture_paced_full` (4.86 Gb/s) and `capture_gapless_full` (5.56 Gb/s) lose 20 and 13 frames (known issue 31); their SRAM efficiency is 97.5% and 96.5% of the cycles with work queued | `capture_*_full`, `unit-sram`, `unit-capture` |
| Capture-ring counterexamples of the Murphi model, each a test | met | `capture_*` cases |
| ECC: single errors corrected, double errors detected, on both SRAMs | met | `ecc_single`, `ecc_double_full`, `unit-sram` (all 72 bit positions) |
| Host protocol rules from the Murphi model, each counterexample a test | met at the top level through the PHY model | `host_protocol`, `unit-host-protocol` |
| Every register read and written at the top level | met | `register_map` |
| Capture readout at its share of the port (462 Mb/s) with the log running | met at 582.6 Mb/s with the log at 401.5 Mb/s and a log release every 400 us; not at the log's full rate (known issue 20) | `readout_share_full` |
| PC client decodes the recorded port traffic | met | `make client-traffic` |
| Bitstream packs | not reached: nextpnr stops on the missed clocks | `runs/2026-12-22-full-5` |
| Planted faults caught | met for 9 of 9 rows run; the tenth row is marked equivalent | `make faults` |
| 90% line coverage from the top-level testbench | met, 91.6% | `runs/2026-12-22-coverage` |
| Four-state run with no unknown control output after reset | met, 21 of 21 on a 400 us power-on run | `runs/2026-12-22-four-state` |
| Smoke test on the synthesized netlist | met: the 17 CI cases of commit d8c1721 pass on its netlist | `runs/2026-12-22-netlist` |
| Release-length Verilator runs at the stated rates | partly: the `_full` set, up to 3 ms of line, with `capture_paced_full` and `capture_gapless_full` failing; no 24 ms capture | known issues 22 and 31 |

## Known issues

Every missed target, failing or skipped check, part not built and weakness found so far.

Timing and implementation

1. Full-size timing is not met after three attempts (`runs/2026-12-21-full-3`, `-full-4`,
   `runs/2026-12-22-full-5`). The third met the core clock on seeds 1 and 4 (95.57 and 93.77 MHz
   against 93.75) with the decision FIFO pair stages and the direction halves as regions, but missed
   the host clock (101.55 and 102.59 MHz against 125) and the sram clock (130.07 and 139.49 MHz
   against 150); the best host figure so far is 123.26 MHz (full-4, seed 3). Seeds 2 and 3 of full-5
   were still in the static placer's legalisation after 2 hours 20 minutes and were stopped
   unrouted, and seed 4 needed 80 minutes there. The cause is density: with 85% of the
   logic cells used, the strict legalisation after global placement nearly doubles the wire length in
   every run, leaving cells tens of tiles from their unit, and the worst paths are 80 to 90% routing.
   The next steps are fewer logic cells (known issue 4), a copy of the sram reset per unit (the worst
   sram path on both seeds is the reset fan-out), and a register stage in the request handshake from
   the protocol through `ip_receive` to the frame FIFO (the worst host paths). A region per unit stalled the
   legaliser, and the heap placer did not finish its first iteration in 37 minutes.
2. The first two full-size runs (`runs/2026-12-21-full-1`, `-full-2`) reported every clock met, but
   nextpnr 0.11.1 had left the core, host and osc globals unrouted without an error, so their
   clock figures assumed no clock delay. `flow/dcc_early.py` fixes the global order and
   `tools/hold_check.py` now fails a seed with an unrouted clock.
3. The page table instantiates DP16KD with its output register, because yosys infers none, and
   declares the DP16KD black box for synthesis in its own file. A second unit that declares one would
   collide with it. A page table built with `NOREG` passes every test, because the register bus holds
   the page for three cycles, so no test sees the output register.
4. The image is over the requirement's LUT estimate: 60,080 LUT4 and 3,603 carry cells in 71,456
   logic cells (85% of the device) against 48,300 LUTs (`runs/2026-12-22-full-5`). The log and capture group, `core_registers` (1,924 flip-flops and
   about 1,480 LUTs hold the OAM message bodies) and the host port are above their shares
   (`doc/specification.rst`, Resources). The design is neither padded nor cut to the estimate.
5. Capture at the pins is not timed. The LVDS, SRAM and RGMII budgets rest on assumed figures,
   DELAYF is at a placeholder of 0 taps, each SRAM DELAYG at 0 taps and each RGMII DELAYG at 40.
6. Three nextpnr hooks (`flow/eclk_detach.py`, `flow/eclk_assign.py`, `flow/dcc_early.py`) depend on
   nextpnr's bel, wire and global names and on its global router's order, and must be rechecked on
   any nextpnr upgrade.
7. `IO_TYPE=LVDS25` passes nextpnr but ecppack rejects it on inputs, so the LPF uses `LVDS`
   (2.5 V on ECP5) with `DIFFRESISTOR=100`.
8. The SRAM cannot take the bottom side alone: bank 4 has 24 user I/O against 100 SRAM pins. It
   continues in banks 6 and 3, and 10 SRAM pins on each of those sit on the C/D pins of LVDS rows,
   a crosstalk risk.
9. Several flops rely on their configuration value instead of a reset (receive sequencer state,
   the PHY reset count, toggles of the pulse synchronizers and register bridges); this is checked
   in simulation only.
10. The receive STOP and reset sequence lengths (4, 4 and 8 osc cycles) are not checked against
    device data, and the primitive models in `sim/ecp5/` are idealized from the documented
    behaviour (DELAYF steps of about 25 ps, a fixed PLL lock time).
11. Three dual-clock FIFOs with block RAM (`async_fifo`, `capture_fifo`, `sram_readout_fifo`) repeat
    the same pointer and reset-handshake logic with small differences (a registered space flag, a
    fill level); one shared FIFO would serve all three.

Function

12. The release-2 triggers on OAM content and indicator thresholds are not built.
13. After the ring wraps, captured records older than the first surviving full-stamp record have no
    time reference, up to 699 us of the 24 ms (TR-7).
14. A `TRIGGER` written while an arm waits for its record boundary is refused, so an `ARM` and a
    `TRIGGER` in one `WRITE` stop at the trigger (TR-6). A trigger while an arm waits is ignored
    and counted.
15. A `COUNTER` read in the first 2.8 us after `SNAPSHOT` or `CLEAR` can return the previous
    snapshot's values, and `SNAPSHOT` and `CLEAR` are refused with seven operations queued.
16. No clock return is taken in the first 7 core cycles after a core reset. After a core or host
    reset the restart record waits 16 core cycles, so that the ring reset of the same event has
    emptied the ring first. A request frame whose SFD arrives in the first 4 host cycles after a host
    reset is dropped, and responses built while the log ring is in reset carry generation 0; both
    outcomes are written in `doc/interface.rst` as the RTL gives them.
17. The bad-frame grouping in the log relies on the block decoder's output timing with one cycle of
    margin on each side.
18. An event whose first 48 ns part also holds a background correction, or follows one, is placed
    up to one part early and can miss the 100 ns limit. Lock loss with no unused pair and failed
    codewords with no located position carry a coarse stamp by design.

Verification

19. The expected values come from the model, and the unit testbenches of the shared units were
    written together with their units, so a misreading shared by a unit and its own testbench, or
    by the model and the RTL, would pass. The top-level checks were written from the specification
    separately from the RTL.
20. Capture readout reaches its share of the port only with a log release every 400 us
    (582.6 Mb/s). With a release every 50 us it fell to 451.6 Mb/s, below 462, because each release
    stalls the port for about 22 us, for a reason not yet found. The log ran at 401.5 Mb/s, not its
    full 464.2 Mb/s, because that traffic makes no lock-loss records, so 462 Mb/s at the full log rate
    is not shown. In one earlier 150-codeword run of `host_network` the capture stayed in POST after
    3,000 post-trigger words and did not freeze; it froze in every later run and was not investigated.
21. The planted fault on `slice_top` that only the top-level testbench could catch was missed and is
    marked equivalent with its reason (argued, not proved). Its replacement `tb-log-capture` is
    caught by the top-level testbench. A fault copy that fails for any reason, a build error
    included, counts as caught; the runner prints the failing target so that this can be seen, and
    the planted reset-flop check of `tb/unit/regs` counts any failure of its tool.
22. No Verilator run captures for 24 ms or wraps the ring at 2^21 words at the top level. At about
    100 us of simulated time per minute with four directions, 24 ms takes about four hours. The
    SRAM unit testbench wraps the ring once (2,103,214 writes), and the gapless and paced capture
    rates are covered by `capture_back_to_back` and `unit-sram` only over short runs.
23. Coverage, the netlist smoke test, the four-state run and `tb-full` ran on commit d8c1721, before
    the timing fixes of 75d4537, and not on this RTL; the new CI cases are not in the coverage
    figure. The least-covered files are `spi_master` (39%), `mdio_master` (46%), `rx_delay_control`
    (48%) and `osc_registers` (57%) in that run. Keeping the probed nets adds 1,544 flip-flops to the
    smoke-test netlist, so it is further from the placed one. `make four-state` needs the Icarus
    workarounds in the RTL (flat package arrays, casts on enum conditionals, loops instead of
    unpacked array copies), and `tools/coverage.py` has no option for its build folder.
24. Around a flush that falls inside a codeword whose start made a lock decision, the RTL gives
    extra verify or LOCKED pulses that the model does not; the RTL also counts a missed marker at a
    codeword start that a flush later cuts short. Codewords still match.
25. The top-level testbench is not clean under `verilator --lint-only -Wall`. Verilator copies a
    task into every place that calls it, so `host_sequences` and `capture_checker` route their
    requests through one process each, and generated files above 8 MB are compiled at `-O0`. The
    `tb` target and `tests/tools/check_client_traffic.py` always use `build/tb`.
26. The Murphi models run at their smallest sizes (two requests in flight, a ring of 8 words) and
    leave out sequence wrap, register ordering, the direction FIFOs, ECC errors and sram resets.
27. The capture checks leave gaps. `capture_post_limit` never reaches the freeze at the largest
    post-trigger amount (2^21 words, 28.6 ms), and `capture_read_post` compares the words it read in
    POST at the end of the case, not after a freeze. Spoiled counts and oversize notices are compared
    only for codewords matched in the model's sequence, away from outages. The indicator statistics
    skip directions with an outage, loss markers within 20 us of either end of a walk may be missing,
    the idle-link full-stamp spacing is checked against 2^16 cycles and not 64,512, and the
    page-table check relies on catching a page in the 2 us before its first descriptor. A bad-frame
    entry stamped within 10 us of the end of the line is counted, not failed. The refusal of a
    post-trigger amount one past the limit, the rule that words a capture never wrote read invalid,
    the stream-before-requests rule of `host_network` and the frame count of `rgmii frames` have not
    been seen failing.
28. The host cases do not execute `CLEAR` (it would break the counter comparison at the end), see
    `PHY_RESET` only in its register, and play only the first power-on. The rx0 first-cycle probe
    relies on directions 0 and 1 at 0 ppm and no drift.

Specification against the requirements

29. A transmitter that packs frames with no gap gives 5.56 Gb/s of capture per link, above the
    requirement's 5.25 Gb/s, though inside the 6.72 Gb/s the SRAMs give. With a standard MAC gap it
    is 4.7 Gb/s.
30. The requirement's 1 Gb/s of readout fits the SRAM budget but not the gigabit port, whose UDP
    payload is at most 957 Mb/s; readout gets 462 to 860 Mb/s of it at a 100 us round trip.

Found last, not yet diagnosed

31. Reading the ring over the port while capture is still writing damages stored words. In
    `capture_paced_full` 33 of 46,811 words and in `capture_gapless_full` 64 of 54,923 have check
    bits that do not match their data, and 20 and 13 frames are lost. Every damaged word was written
    two SRAM cycles after a read (read, turnaround, write), and in those examined, bits 0 to 35 (chip
    0) hold chip 0's half of the word just read. With `+no_post_readout` the same case loses no frame
    and damages no word. Whether the cause is in the controller, `sram_io` or the SRAM model's
    sampling of a bus just released is not known; under Verilator the model's undriven-data check
    cannot fire, so the `sram bus` check passes. The CI cases do not meet this pattern, since they read
    after the freeze or only a few words in POST. The efficiency check of these two cases is
    switched on by case name, not by a case key.
