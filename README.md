# llandeilo-pcs

The production image of the backbone PCS monitor, in SystemVerilog, for an LFE5U-85F, speed grade 8,
CABGA756. The monitor clips onto two zonal backbone links and watches both directions of each. Every
direction arrives as PAM3 decisions on eight LVDS pairs at 468.75 Mb/s with a forwarded clock, and
the image decodes each one at the full 2.5 Gb/s: codeword lock, 3B2T demap, descrambler,
Reed-Solomon RS(360,324) over GF(2^9), 80b/81b, Ethernet CRC and OAM. One timebase stamps every
event into one event log. A trigger captures the traffic of one link into two SRAMs with (72,64)
SECDED, and a gigabit RGMII port gives the lab PC register access, the log stream and capture
readout through a UDP command protocol. Each direction can also trigger the capture on the content
of an OAM message and on an indicator threshold. `client/` holds the PC-side client.

The link format lives in one machine-readable file, `spec/linkformat.toml`. The bit-exact Python
model (`model/`) reads it directly, and `tools/gen_pkg.py` writes the SystemVerilog package
`rtl/pkg/pcs_pkg.sv` from it, so the model and the RTL cannot drift apart.

| Document | Contents |
| --- | --- |
| `doc/specification.rst` | link format to the bit, lock rules, units, clocks, resets, crossings, stamps, log, capture, host protocol, pins, interface budgets, resources |
| `doc/interface.rst` | every port and register, and the outcome where requests meet |
| `doc/pins_and_banks.rst` | the pin and bank plan: ball, bank, I/O standard and settings of every port, VCCIO of every bank (tables generated) |
| `doc/clocks_and_resets.rst` | the clock and reset plan: source, frequency, settings and global of every clock, source, synchronizer and reach of every reset |
| `doc/floorplan.rst` | the floorplan: nextpnr regions, intended and placed position of every unit |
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
database), Python 3.11 with numpy, pytest and docutils, and ccache. On a clean clone of 732dfd4
with an empty HOME it passed in 14 minutes (850 s) on an otherwise idle machine, and on f13d11d in
23 minutes (1,367 s) while four full-size place and route runs shared the machine (load average up
to 27), on 421ebdf in 28 minutes (1,676 s) beside a netlist smoke test, and on 0c24a6e in 26 minutes
(1,556 s) beside four full-size place and route runs and a netlist smoke test. The 20 minutes aimed
at are met only on an idle machine.
Whole-design synthesis runs beside the top-level testbench, whose binary builds in about 3 minutes, and the planted faults that do not need the netlist start once
that binary is built. Verilator
builds compile through ccache, with the cache in `build/ccache`, so the copy of a planted fault
recompiles only the generated C++ that its change alters.

| Target | What it runs |
| --- | --- |
| `check-generated` | the committed package is current with `spec/linkformat.toml` |
| `pins-check` | the committed `constraints/pins.lpf` is current with `tools/pinplan.py` |
| `pins-doc-check` | the committed `doc/pins_and_banks.rst` is current with `tools/pin_table.py` |
| `clock-check` | every FREQUENCY of `constraints/timing.lpf` matches the clock table of `doc/clocks_and_resets.rst` |
| `model-test` | pytest on the model, the project's tools and the PC client |
| `doc-check` | every document parses without a warning |
| `lint` | `verilator --lint-only -Wall` on the whole top level |
| `unit` | unit testbenches of the RS decoder, the aligner and the block decoder against model vectors |
| `unit-blocks` | unit testbenches of the event log, capture unit, SRAM controller and page table, register blocks, host network, host protocol, OAM unit and the shared dual-clock FIFO (with its 19 broken copies) |
| `tb` | the top-level testbench on the 35 CI cases in `tests/cases/` |
| `client-traffic` | the PC client decodes the port traffic that a CI case recorded and rebuilds its captured frames |
| `device-check` | whole-design synthesis, every unit present, constraint check, packing for the device |
| `size` | out-of-context synthesis of the modules of the OAM unit and the trigger group, each unit held to 110% of its release 1.0 size in LUT4 positions and block RAMs (`flow/size_baseline.toml`), table in `build/size/report.txt` |
| `faults` | the planted faults of `tests/faults/faults.toml`, each built and then checked in a copy of the tree under `build/faults`, each caught (`faults-netlist` runs the rows of `constraint-check` after synthesis, `faults-logic` the others) |
| `model` | the Murphi models with rumur (outside CI, about two minutes) |
| `seeds` | full-size place and route on seeds 1 to 4 side by side, with the hold check, the setup path report (`tools/timing_paths.py`), the crossing check, the pin timing (`tools/pin_timing.py`) and a floorplan picture per routed seed, then ecppack on each seed that meets every clock; fails when any seed fails (outside CI) |
| `coverage` | line coverage of the RTL from the top-level testbench, 90% required (outside CI) |
| `four-state` | a 400 us power-on run of the top level in Icarus, no unknown control pin (outside CI) |
| `netlist-smoke` | the `basic` case on the synthesized netlist (outside CI) |
| `tb-long` | the 24 ms capture with a ring wrap, after a short run of the checker's wrap shortcut, each followed by the PC client's rebuild of the frames read over the port (outside CI, about an hour) |
| `release` | a check that every tool, Python module and database it needs is present, then `seeds` under the release rule (seed 1 and one other pass every check), `unit-full`, `tb-full`, `tb-long`, `model`, `coverage`, `four-state` and `netlist-smoke`, with `readout_share_log_full` taken as the listed miss of `tests/listed_misses.toml` (outside CI, about 60 to 70 minutes with `make -j8 release`) |

`build/` holds every output. Each stage redoes its work only when the content of its inputs
changes, so a `build/` kept from an earlier checkout is reused safely.

### Planted faults

`tools/plant_faults.py draw` picks a line and an operator for each new row of
`tests/faults/faults.toml`, and `make faults` plants every row in its own copy of the tree. The copy
is first built with the build stage of the row's check (the make target `CHECK-build`) and only then
checked. A copy that fails its build stage is reported as not built, never as caught, and fails
`make faults` with the row named. Such a row leaves the table through `plant_faults.py retire ID`,
which builds the copy again and refuses to remove a row that builds, and a new row is drawn.
`plant_faults.py run --build-only` runs the build stages alone. `tests/tools/test_plant_faults.py`
shows a copy that does not build being refused. The copies start once the tree's own top-level
testbench is built, so that they take its compiled objects from the compiler cache, and their
top-level set runs five cases at a time and ends at the first failed case (`run_tb.py --fail-fast`),
since one failure catches the fault.

| Check | Build stage | Check stage |
| --- | --- | --- |
| `fault-rtl` | Verilator elaboration (errors only), every unit testbench binary, the reset-flop netlist of `clock_reset`, the top-level testbench binary | `lint`, `unit`, `unit-blocks`, `tb` ending at its first failed case |
| `fault-tb` | Verilator elaboration, `lint`, the top-level testbench binary | `tb` ending at its first failed case |
| `constraint-check` | synthesis, LPF statements parsed | `pins-check`, `device-check` |
| `clock-check` | LPF statements parsed | `tools/check_clocks.py` |
| `model-test` | Python byte-compiled, every model module imported | pytest |

## Status

Release 1.0 is commit 080e2cc (`runs/2026-12-23-release`). Release 2.0, with the triggers on OAM
message content and indicator thresholds and the release-2 fixes listed below, is commit
cead3b4 (`runs/2026-12-24-release-cead3b4`). `make -j8 release` on a clean clone of cead3b4 with an
empty `build/` exited 0 in 58 minutes: every seed met every clock with hold, crossings and pin
margins and packed, the committed seed 1 with 6.7% on core, 21.0% on host and 11.5% on sram.

Main has new RTL and flow since release 2.0. An sram reset no longer leaves writes on the pins
without their data cycle, an osc reset no longer loses DELAYF moves, also with osc resets back to
back, and a record written when space returns to a full log ring has a fresh full stamp before it.
The log's trigger record has a second word and its overflow record a sixth, each with the timebase
of its event, and the PC extends their stamps against those words, so they come out right however
long the ring stays full. A direction record is dropped and counted instead of waiting whenever the
record next in line does not fit, so no record reaches the ring long after its stamp. The paths that
missed at full size since release 2.0 were cut: the SECDED check bits and the read syndrome over
two cycles each, the IPv4 length check, the protocol's request check, the event log's owed-restart
flag as a flop, the SRAM pin reset copies fed through one head stage, the response store's job
fields loaded a cycle after the take, and the log's fail flag stages kept apart from the block
decoder's; `flow/pnr.sh` runs the stranded-cell hook before routing. Full-size run 30 on eb0b686,
the RTL and flow of main, met every clock on seeds 1, 3 and 4 with hold, every crossing endpoint,
the pin margins and packing, the committed seed 1 with 8.9% on core, 12.1% on host and 15.7% on
sram; seed 2 missed host at 121.55 MHz on the MDC output register (`runs/2026-12-25-full-30`, known
issue 1). Main is not a release, since `make release` was not run on it. Its stages were run one by
one on the RTL and testbench of 17e5877. `tb-full` passed 38 of its 39 cases, among them
`log_held_full`, the new case that holds the ring full across two triggers, and
`readout_share_log_full` failed exactly its listed miss. `tb-long` passed 2 of 2 (`capture_wrap_long`
compared 220,578 frames with 0 lost) with the client's traffic checks. `four-state` passed 21 of 21,
and `unit-full` and `model` passed. `coverage` (96.6% on dce9148) and `netlist-smoke` were not run to the end on this RTL. `make
-j4 test` passed on a clean clone of 6ad0c63 with an empty HOME in 32 minutes, beside `tb-full`,
`tb-long` and a netlist smoke test: 35 of 35 top-level cases, 12 of 12 planted faults caught and
`make size` at its listed miss. A first run on 17e5877 at a load average near 50 failed
`deskew_lanes` on its time-out (known issue 56). Only documents changed after 6ad0c63.

The release-2 triggers:

| Item | State | Figure and source |
| --- | --- | --- |
| OAM match and indicator threshold per direction, `TRIGGER_MASK` bits 5 and 6 | passes in simulation | `trigger_*` cases against the model, `tb_oam_trigger`, `tb_capture_unit` |
| Staged settings loaded in one step at every arm and commit (DR-13) | passes in simulation | `trigger_pattern_change`, `trigger_settings_load`, `tb_oam_trigger` |
| Taken bit per compared fragment (DR-14) | passes in simulation | `trigger_match_rules`, `tb_oam_trigger` |
| Fire counters 27 and 28, trigger record event kind, type 0x8 log record | passes in simulation | every trigger case, `register_map` |
| A match on the link that is not captured freezes the captured link | passes in simulation, also in the 24 ms wrapped capture (58 of 58 checks) | `trigger_match_other_link`, `capture_wrap_long` (`runs/2026-12-24-release-cead3b4`) |
| Core reset in mid-message and mid-excursion, first cycles after each reset | passes in simulation | `trigger_core_reset`, `host_first_cycle` |
| DR-15 log rate on the new RTL | passes | `log_full_rate` (CI), `crc_only_full_rate_full` (the release runs of da20082, 683f7ff and cead3b4) |
| Planted faults in the new logic | both caught, by unit testbenches | `rtl-oam-trigger` (337 s), `rtl-trigger-source` (490 s), `tests/faults/faults.toml` |
| OAM unit within 110% of release 1.0 | missed, listed: 1,037 LUT4 positions against 916 (833 before) | `make size`, `runs/2026-12-23-oam-trigger-size`, known issue 12 |
| Trigger group within 110% of release 1.0 | met: 4,750 against 5,009, 42 block RAMs against 46 | `make size` in CI of 732dfd4 |
| Closed again on the same pins | met: `constraints/` is unchanged from 080e2cc, and all four seeds meet every clock and pack, seed 1 with 6.7% on core, 21.0% on host and 11.5% on sram | `runs/2026-12-24-release-cead3b4`, `runs/2026-12-24-full-23`, known issue 1 |

The release-2 fixes:

| Item | State | Figure and source |
| --- | --- | --- |
| A fault copy that does not build counts as not built | met | `tests/tools/test_plant_faults.py` |
| Crossing endpoints classified by synchronizer, an unknown one fails | met for every endpoint of every pair; the names of the shared FIFO, the event log's clear, the held-address endpoints of the SRAM and core register blocks and the osc bridge's request synchronizer were added from routed designs | `tests/tools/test_crossing_check.py`, known issue 38 |
| `LOG_READ` carries the generation of its words | met; a ring reset after the copy decision answers `OK` with the generation copied from | `unit-host-protocol` |
| `GLOBAL_COUNTER` 0 exact | met in the unit testbench | known issue 39 |
| A time reference for the oldest records of a wrapped ring | met: a full stamp every 2^12 core cycles; in the 24 ms case the oldest frame lay 25.3 us before the first full stamp (bound 58.6 us), and the check fails at a 1 us bound | `capture_wrap_long`, known issue 13 |
| Lane deskew under the front end's jitter | met in simulation | `deskew_jitter_full`, known issue 37 |
| One shared dual-clock FIFO with a unit testbench | met | `unit-fifo`, known issue 11 |
| Frame FIFO slot delay stated | met | known issue 40 |
| `taken_last` without its synchronous reset | met; no host miss on that path since | `runs/2026-12-23-full-21` |
| The release checks its tools first | met; seen stopping on a machine without rumur | `make release-tools`, `runs/2026-12-24-release-cead3b4` |
| Every write on the SRAM pins driven in its data cycle, also across an sram reset | met in simulation on main; the old RTL left 48 data cycles undriven in 24 resets | `tb_sram_controller` |
| Every DELAYF move reaches its cell through osc resets, on the lanes and the RGMII receive | met in simulation on main, also with osc resets back to back; the RTL before the osc reset mend lost moves in 9 of 22 checks, and the 4-bit count of waiting moves wrapped in both back-to-back runs (DELAYF at 78 taps for 110 and at 32 for 0) | `tb_rx_delay_control` |
| A record written when space returns to a full log ring has a fresh full stamp before it | met in unit simulation; the event log before the mend stamped the waiting restart record 2^17 decisions early | `tb_event_log` phase 4, known issue 55 |
| Trigger and overflow stamps right however long the log ring stays full, and no record of a direction written long after its stamp | met in simulation; on the event log before the mend, after holds of 5,000 core cycles, the trigger stamps came out 2^17 decisions late, the first-drop stamp 2^17 early, and a clock record reached the ring 5,597 cycles after it was built | `tb_event_log` phases 4 and 7 to 10, `log_held_full`, `client/tests` |
| A listed miss excuses one named check only | met: `readout_share_log log rate` alone; `deskew_jitter_full` passes, its long full-stamp gap lying across an overflow record | `tests/listed_misses.toml`, `tests/tools/test_listed_misses.py`, known issues 20 and 37 |
| Pin paths classified by endpoint | met on seeds 1 to 4 of full-24, seeds 1 and 3 of full-25, all four seeds of full-26, full-27 and full-28, and all four of full-29 and full-30 | `tests/tools/test_crossing_check.py`, `tests/tools/test_crossing_flow.py`, `runs/2026-12-24-pin-crossings`, `runs/2026-12-25-full-30` |

| Requirement | State | Figure and source |
| --- | --- | --- |
| Four directions decoded at full width through the real top level | met in simulation | `make tb` |
| RTL matches the model codeword for codeword | met on every case run | `make tb`, `make unit` |
| Every log record, captured frame, descriptor, spoiled count, oversize notice and indicator statistic matches the model | met on every case run | `make tb`; `make tb-full` on 17e5877 38 passed with `readout_share_log_full` the listed miss (known issue 20); `make tb-long` 2 of 2 on 17e5877 |
| RS decoder keeps up with back-to-back codewords | met | solver and Chien search 90 cycles each, `runs/ooc/rs_decoder.md` |
| Out-of-context timing a third above the clock | met for the units changed up to release 1.0 and for every unit that release 2 changed, on four seeds each, once the shared FIFO's write side kept its pointer plus one and its full flag as flops (known issue 11) | `runs/ooc/`, `runs/ooc/release2_units.md` |
| Every clock met at full size on the committed seed and one other | met on main on seeds 1, 3 and 4 of full-30, seed 1 with 8.9% on core, 12.1% on host and 15.7% on sram; seed 2 missed host at 121.55 MHz (known issue 1). Met on all four seeds of the release RTL | `runs/2026-12-25-full-30`, `runs/2026-12-24-release-cead3b4` |
| All four seeds finish and are reported | met on full-26 to full-30, and on every run from full-21 to full-24 but the release run of da20082; seed 4 of full-25 was ended unrouted after 67 minutes of routing | `runs/2026-12-25-full-29`, `runs/2026-12-25-full-30` |
| Hold timing, every clock | met on every routed seed since full-14, worst 0.349 ns | `hold.txt` of each seed, `runs/2026-12-25-full-30` |
| Every port has its pin and I/O standard | met | `tools/check_lpf.py` in `make device-check`, `doc/pins_and_banks.rst` |
| Every clock crossing listed, synchronized and bounded in the routed delays | met on all four seeds of full-size run 30 (eb0b686, main), 1,126 endpoints each, every endpoint held to the rule of its synchronizer, the pin paths included, and on every seed of full-24 and full-26 to full-29. The release RTL was checked on the 20 longest endpoints of each clock pair, the rest held to the pair's strictest rule | `tools/crossing_check.py`, `runs/2026-12-25-full-30`, `runs/2026-12-24-crossing-endpoints`, `runs/2026-12-24-release-cead3b4`, known issue 38 |
| Timing budget per external interface, from the routed design | met on all four seeds of full-30 (main), of full-28 and full-29 and of the release RTL with the margins of release 1.0 (SRAM read setup 1.048 ns, RGMII receive window 0.198 ns each side after the search, RGMII transmit 0.166 ns), with an ASSUMED clock insertion range | `tools/pin_timing.py`, `runs/2026-12-25-full-30`, `runs/2026-12-24-release-cead3b4`, known issue 5 |
| SRAM read-to-write turnaround without overlap, efficiency above 70% | met | `unit-sram`, `tb_sram_turnaround`, `capture_paced_full`, `capture_gapless_full` |
| Lane deskew calibration through the port | met in simulation | `deskew_lanes`, `deskew_full`, known issue 37 |
| RGMII receive window found on the board | met in simulation | `rgmii_delay_search`, `unit-host-network`, known issue 36 |
| Relock within 2 ms after a clock loss, other directions undisturbed | met in simulation | `clock_stop`, `reset_rx` |
| Each domain reset alone in mid-traffic, an access right after it ends | met in simulation | `reset_*`, `reset_mid_*_full`, `host_first_cycle` |
| One event on four directions stamped within 100 ns | met in simulation | `stamp_spread`, `dead_line`, `background_error`, `clock_loss_stamp` |
| No record dropped at the full log rate on four directions with readout running | met in simulation | `log_full_rate`, `crc_only_full_rate_full`, `unit-log` |
| Capture of both directions of a link at line rate into SRAM | met in simulation with readout during capture | `capture_paced_full`, `capture_gapless_full`, `capture_wrap_long` |
| ECC: single errors corrected, double errors detected, on both SRAMs | met | `ecc_single`, `ecc_double_full`, `unit-sram` |
| Host protocol rules from the Murphi model, each counterexample a test | met at the top level through the PHY model | `host_protocol`, `unit-host-protocol`, `make model` |
| Every register read and written at the top level | met | `register_map`, `counter_clear` |
| Capture readout at its share of the port (462 Mb/s) with the log running | met, with the log's 464.2 Mb/s a bound that no traffic reaches (known issue 20) | `readout_share_full` |
| PC client decodes the recorded port traffic | met | `make client-traffic`, `make tb-long` |
| Bitstream packs | met on seeds 1, 3 and 4 of full-30 (main), the seeds that met every clock, and on all four seeds of the release RTL | `flow/pack.sh`, `runs/2026-12-25-full-30`, `runs/2026-12-24-release-cead3b4` |
| Planted faults caught | met: 12 of 12 rows caught in CI of 732dfd4, among them the two rows in the trigger logic and the clock-constraint row; `rtl-slice-glue` is marked equivalent | `make faults` |
| 90% line coverage from the top-level testbench | met, 96.6% on dce9148 (the RTL of main before the `keep` of the fail flag flops and the log's stamp mend) and on the release RTL; not run on the RTL of main | `make coverage`, `runs/2026-12-24-release-cead3b4` |
| Four-state run with no unknown control output after reset | met, 21 of 21 on the RTL of main (eb0b686) and on the release RTL | `runs/2026-12-24-release-cead3b4`, `make four-state` |
| Smoke test on the synthesized netlist | met for the `basic` case on the netlist of 7992cea (the RTL of main before the log's stamp mend) and on the release netlist; not finished on the RTL of main | `make netlist-smoke`, `runs/2026-12-24-release-cead3b4` |
| `make release` from a clean checkout in one command | met on cead3b4, exit 0 in 58 minutes | `runs/2026-12-24-release-cead3b4` |

## Known issues

Every missed target, failing or skipped check, part not built and weakness found so far.

Timing and implementation

1. Release 2 closed at full size on its sixth run. Full-20, full-21, the release runs of da20082
   and 683f7ff, and full-22 each missed on some seeds, first on the event log's room flag, then on the
   dual-clock FIFO's write side (the full compare and the pointer adder behind the accept, which
   took rgmii_rxc to 115.51 to 123.23 MHz on three seeds of full-22) and on cells placed far from
   their users. With the FIFO's pointer plus one and full flag kept as flops, full-23 met every clock
   on all four seeds (`runs/2026-12-24-full-23`), the committed seed 1 with 6.7% on core, 21.0% on
   host and 11.5% on sram. The release run of cead3b4 reproduced those four routed seeds byte for byte and passed its
   release rule (`runs/2026-12-24-release-cead3b4`). Seed 4 keeps only 0.5% on core (94.20 MHz), and
   the placements still vary widely between seeds of one netlist. The RS solver's discrepancy was
   not pipelined, since no committed seed was limited by it. `constraints/` is unchanged from 080e2cc.
   Main took four more runs. Full-24 (6e057d1, the SRAM reset and delay-step mends) missed sram on
   all four seeds on the SECDED parity tree and host on three on the IPv4 length check and the
   protocol's `CHECK` decision (`runs/2026-12-24-full-24`). Full-25 (8a16ef9) met every clock on seed
   3 only, with core missed on the event log's ready flag and an OAM closing path and host on
   stranded flops (`runs/2026-12-24-full-25`). Full-26 (209927c, the owed-restart flag and the hook)
   met core and host on all four seeds but missed sram on three by 0.04 to 0.18 ns, on the DQ lane
   reset chain and the read syndrome (`runs/2026-12-25-full-26`). Full-27 (211bb6f) met every clock
   on seeds 1, 2 and 4 with hold, crossings, pin margins and packing, the committed seed 1 with 9.9%
   on core, 17.5% on host and 9.7% on sram (`runs/2026-12-25-full-27`). Seed 3 missed host at 122.35
   MHz on the enable of the response store's 48-bit `response_mac` register. Full-28 (dce9148, the
   delay-step and log mends, the response store's fields loaded a cycle after the take) met every
   clock on seeds 1 and 3 only, seed 1 with 2.4% on core and 3.0% on sram. Seed 4 missed core at
   88.95 MHz because synthesis had merged the log's two stages of the fail flag into the block
   decoder's own two flops, so the slice's OAM logic ran from a flop beside the log; seed 2 missed
   core on the RS solver and the core reset into a slice counter, and sram by 9 ps
   (`runs/2026-12-25-full-28`). With those flops kept apart, full-29 (7992cea) met every clock on
   seeds 1, 2 and 3 with hold, crossings, pin margins and packing, the committed seed 1 with 10.5% on
   core, 25.5% on host and 9.8% on sram (`runs/2026-12-25-full-29`). Seed 4 missed host at 114.53 MHz
   on the MDC output register, which sits in its I/O cell at the pin with 7.69 ns of routing from
   `mdc_low`, and is not fixed. Seed 2 keeps only 0.188 ns on sram, on an SRAM read copy flop.
   Full-30 (eb0b686, the log's trigger and overflow records with the timebase of their event) met
   every clock on seeds 1, 3 and 4 with hold, crossings, pin margins and packing, the committed seed
   1 with 8.9% on core, 12.1% on host and 15.7% on sram (`runs/2026-12-25-full-30`). Seed 2 missed
   host at 121.55 MHz on the same MDC output register, whose edge LUT the placer put in the middle
   of the die, 7.65 ns of routing in all. The MDC path has now missed on two of the last eight
   seeds and is not fixed.
2. The first two full-size runs (`runs/2026-12-21-full-1`, `-full-2`) reported every clock met, but
   nextpnr 0.11.1 had left the core, host and osc globals unrouted without an error, so their
   clock figures assumed no clock delay. `flow/dcc_early.py` fixes the global order and
   `tools/hold_check.py` now fails a seed with an unrouted clock.
3. The page table instantiates DP16KD with its output register, because yosys infers none, and
   declares the DP16KD black box for synthesis in its own file; the capture FIFO relies on that
   declaration, and a second one would collide with it. No port of the design can see the page
   table's output register, so `tb_sram_page_table` checks it at the page table's own ports (a
   `NOREG` build fails 20,633 of 24,000 reads).
4. The image is over the requirement's LUT estimate: 61,274 LUT4 and 4,086 carry cells against 48,300
   LUTs, with 50,386 flip-flops (`runs/2026-12-25-full-30`, synthesis). The log and capture group,
   `core_registers` and the host port are above their shares (`doc/specification.rst`, Resources);
   the register stages added for closure account for about 1,900 flip-flops. The design is neither padded nor
   cut to the estimate.
5. The pin timing of `tools/pin_timing.py` takes the pad buffers and I/O register figures from the
   Trellis timing database (speed grade 8) and the routing from the routed design, but nextpnr's
   model gives every clock-network and pad-path pip a flat 50 ps and the clock buffers, DELAYF and
   DELAYG no delay. The clock insertion is therefore an ASSUMED range (primary network 0.6 to 2.8 ns,
   edge clock 0.5 to 2.25 ns, judged from pip counts) and the 25 ps tap step is ASSUMED, and every
   margin is computed at both ends of the range. No fixed RGMII receive delay covers the range,
   which is why the receive delay searches for its window on the board. The DELAYF reload value
   stays 0 against the 49 taps the tool proposes, because the tap stepper counts applied taps from 0
   at power-on and `TAP_APPLIED` reports that count, and the simulation models have no clock
   insertion; the lane deskew procedure sets each lane on the board.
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
11. The capture FIFO, the SRAM readout FIFO and the receive frame FIFO share `dual_clock_fifo`,
    each with the reset handshake of `fifo_reset_handshake` (which `async_fifo`, in distributed RAM,
    uses too). The shared read skid grew the SRAM controller by 66 LUT4, and the receive frame FIFO
    in commit mode took the host network's rgmii_rxc out of context from 201 and 194 MHz to 164 and
    158 MHz (a third above 125 MHz is 167), on the full check and discard into the write pointer
    (`runs/ooc/host_network.md`). On 2e5d408 it was at 168.89, 161.08, 156.42 and 146.58 MHz on
    seeds 1 to 4, on the full compare and the accept into the write pointer's adder. With the write
    pointer plus one and the full flag kept as flops, the flag compared in Gray code against the
    synchronizer output, it reached 179.63 to 197.20 MHz and the SRAM controller's sram clock 202.31
    to 219.97 MHz (`runs/ooc/release2_units.md`). The receive MAC needs 6 cycles between frames. The
    FIFO's unit testbench breaks the module only at its ports and never sees the later latency edge.

Function

12. The OAM unit misses its size limit: 1,037 LUT4 positions against 916 (833 in release 1.0),
    4 block RAMs as before, after the structure derived in the specification and three other
    attempts (`runs/2026-12-23-oam-trigger-size`). The causes are the settings sharing the message
    buffer's only read and write ports with the register path and the fragments, the retry of a
    staged write, the fire-stamp select, the threshold in carry logic (34 positions) and 88 positions
    of `core_registers` for the commit number, the hold and the replay. `make size` takes it as a
    listed miss at exactly that figure (`flow/size_baseline.toml`); it was 1,036 on a5a561b, before
    the power-on clear was rewritten for Icarus (known issue 23).
13. After a ring wrap the oldest records lie at most 2^12 core cycles (43.7 us) before the first
    full-stamp record, while the SRAM controller takes words; a capture FIFO stall stretches it. The
    capture checker holds the spacing and, in a wrapped ring, bounds the oldest frame to 58.6 us
    before the first full stamp (2^12 cycles, the longest frame and 10 us). In `capture_wrap_long` it
    lay 25.3 us before it (checker of bf8fc80 on the RTL of da20082), and the check failed with the
    bound set to 1 us. Only the one wrap of that case reaches the check.
14. A `TRIGGER` written while an arm waits for its record boundary is refused, so an `ARM` and a
    `TRIGGER` in one `WRITE` stop at the trigger (TR-6). A trigger while an arm waits is ignored
    and counted.
15. A `COUNTER` read in the first 2.8 us after `SNAPSHOT` or `CLEAR` can return the previous
    snapshot's values, and `SNAPSHOT` and `CLEAR` are refused with seven operations queued.
16. No clock return is taken in the first 7 core cycles after a core reset. After a core or host
    reset the restart record waits 16 core cycles, so that the ring reset of the same event has
    emptied the ring first. A request frame whose SFD arrives in the first 5 host cycles after a host
    reset is dropped, and responses built while the log ring is in reset carry generation 0; both
    outcomes are written in `doc/interface.rst` as the RTL gives them.
17. The bad-frame grouping in the log relies on the block decoder's output timing with one cycle of
    margin on each side. All slice outputs that a log direction takes now pass two register stages
    together, so their relative timing is unchanged, and the log unit testbench cannot catch a
    one-cycle skew of the frame records against the other inputs, which falls inside that margin.
18. An event whose first 48 ns part also holds a background correction, or follows one, is placed
    up to one part early and can miss the 100 ns limit. Lock loss with no unused pair and failed
    codewords with no located position carry a coarse stamp by design.

Verification

19. The expected values come from the model, and the unit testbenches of the shared units were
    written together with their units, so a misreading shared by a unit and its own testbench, or
    by the model and the RTL, would pass. The top-level checks were written from the specification
    separately from the RTL.
20. The log's full rate of 464.2 Mb/s is a bound that no traffic reaches (design review TR-13): each
    lock loss drops a codeword and a lock cycle lasts at least 17 codewords, so traffic reaches
    437.2 Mb/s with lock losses and 450.3 Mb/s without. `readout_share_log_full` asks for
    464.2 Mb/s in a check of its own, `readout_share_log log rate`, which fails with 433.8 Mb/s and
    is the case's listed miss (`tests/listed_misses.toml`). Every other check of the sequence
    passes, and the readout reached 494.8 Mb/s (run on e72e8e3). The earlier stall of readout at each
    log release came from two fixed transmit buffers and one stream slot (TR-12) and is fixed by the
    transmit ring.
21. The planted fault on `slice_top` that only the top-level testbench could catch was missed and is
    marked equivalent with its reason (argued, not proved). Its replacement `tb-log-capture` is
    caught by the top-level testbench. The build stages are listed by hand in the Makefile, so a
    compile that a check runs and its build stage lacks would still count as a catch. Every
    testbench builds with `-Wno-fatal`, so that a warning fails `lint` only, and a Verilator warning
    in a unit testbench's own code now fails nothing, because `lint` reads the design alone. The
    planted reset-flop check of `tb/unit/regs` counts any failure of its tool.
22. The 24 ms capture (`capture_wrap_long`) is triggered by an OAM content match on direction 2, of
    the link that is not captured. It ran one ring wrap at one seed, 26.7 ms of line, in 2,899 s,
    2,978 s and 2,444 s in the release runs of da20082, 683f7ff and cead3b4 (57 of 57, then 58 of 58 with the
    oldest-record check). Its pcap check rebuilds only the words read over the port.
23. The netlist smoke test runs the `basic` case only. Icarus had rejected the message buffer's
    power-on clear and a conditional enum assignment in the receive frame FIFO; both are now written
    so that it compiles them, with the same function; yosys now maps `oam_reassembly` to one more
    LUT4 (known issue 12).
24. Around a flush that falls inside a codeword whose start made a lock decision, the RTL gives
    extra verify or LOCKED pulses that the model does not; the RTL also counts a missed marker at a
    codeword start that a flush later cuts short. Codewords still match.
25. The top-level testbench is not clean under `verilator --lint-only -Wall`. Verilator copies a
    task into every place that calls it, so `host_sequences` and `capture_checker` route their
    requests through one process each and call `play` and `run_capture` from one place, and
    generated files above 8 MB are compiled at `-O0`; the two largest are 16 and 20 MB and the
    binary builds in about 3 minutes. Tasks that read module variables cannot be kept out of line
    (Verilator refuses them), so a new call site of a large task grows the build again. The `tb`
    target and `tests/tools/check_client_traffic.py` always use `build/tb`.
26. The Murphi models run at their smallest sizes (two requests in flight, a ring of 8 words) and
    leave out sequence wrap, register ordering, the direction FIFOs, ECC errors and sram resets.
27. The capture checks leave gaps. `capture_post_limit` never reaches the freeze at the largest
    post-trigger amount (2^21 words, 28.6 ms), and `capture_read_post` compares the words it read in
    POST at the end of the case, not after a freeze. Spoiled counts and oversize notices are compared
    only for codewords matched in the model's sequence, away from outages. The indicator statistics
    skip directions with an outage, loss markers within 20 us of either end of a walk may be missing,
    the idle-link full-stamp spacing is checked against 2^16 cycles and not 64,512, and the
    page-table check relies on catching a page in the 2 us before its first descriptor. A bad-frame
    entry stamped within 10 us of the end of the line is counted, not failed. Words that a capture
    never wrote are read past the freeze only in cases that do not wrap the ring (known issue 46 for
    the wrapped ring). The stream-before-requests rule decides nothing in `host_network` and is
    only exercised by `readout_share_log_full` (`doc/test_plan.rst`, Checks shown failing).
28. `counter_clear` executes `CLEAR` in mid-line and compares the counters after it, but its expected
    counts come from the slice outputs, so the lock counters (4, 5, 8, 9) are not compared with the
    model's own counts after a clear, and no test fills the seven-deep operation queue. The host cases
    see `PHY_RESET` only in its register and play only the first power-on. The rx0 first-cycle probe
    relies on directions 0 and 1 at 0 ppm and no drift.

Specification against the requirements

29. A transmitter that packs frames with no gap gives 5.56 Gb/s of capture per link, above the
    requirement's 5.25 Gb/s, though inside the 6.72 Gb/s the SRAMs give. With a standard MAC gap it
    is 4.7 Gb/s.
30. The requirement's 1 Gb/s of readout fits the SRAM budget but not the gigabit port, whose UDP
    payload is at most 957 Mb/s; readout gets 462 to 860 Mb/s of it at a 100 us round trip.

Found last

31. The SRAM read-to-write turnaround now has two idle cycles, with reads in groups of up to 16
    (4.20 ns of margin at our pads, 6.20 ns at the chips). It rests on an ASSUMED 3.0 ns clock to high
    impedance of the chips and takes their clock to low impedance as zero. Over the port the capture
    cases read out only 0.32 Gb/s, so the efficiency at 1 Gb/s of readout (97.1%) is shown by
    `unit-sram` alone. While the capture FIFO drains a backlog, a read group waits for the whole drain.
32. `unit-host-network` stalls the last byte of a request while the next request frame arrives (96
    rounds) and checks both requests whole and in order. The `request_popped` guard in `ip_receive`
    decides nothing at the ports, because the receive FIFO keeps `frame_open` low for at least 5
    cycles between frames; a copy without it passes every test.
33. `tb_oam_reassembly` drives the OAM unit with breaks from 3 cycles before to 4 cycles after a
    fragment and lengths 61 to 255 with 11, 12 and 17 fragments. The specification does not say
    which of a break and an OAM block in the same cycle comes first; the unit takes the fragment
    first, and the testbench's 3-cycle closing bound is its own choice. Over-length messages are
    reached only by this unit testbench, because the model builds no body over 60 bytes.
34. Yosys turned the SECDED status table of 680cea3, a constant indexed by a register, into a ROM with
    its register behind the lookup (`runs/2026-12-22-full-11`). Other constant tables in the RTL were
    not checked for the same effect.
35. The LPF sets no `DRIVE` on the LVCMOS25 outputs, and nextpnr 0.11.1 writes drive settings only
    for LVCMOS33, so the routed configuration has the drive bits of every LVCMOS25 output clear, a
    pattern that matches none of the 4, 8, 12 and 16 mA settings of the Trellis database. Single-ended
    pins without `PULLMODE` get the default pull-down. Neither can be checked without vendor data.
36. The RGMII receive delay search needs frames to move. A search started at power-on at a low RXC
    insertion (below about 1.1 ns) needs about 11 broken frames after its window, which the client
    now gives by resending every 20 ms for 2 s at any stall (LR-1); ending the search in the device at
    the first bad probe after a good run is not built. One frame cut by a reset or a link drop inside
    the window can split a good run and cost the hold margin (LR-2). The 1 ms restart rule is tested
    only in `unit-host-network`, and no test has a search find no window. A search moves one tap
    every 2 us.
37. The lane deskew procedure judges a probe against a stated line symbol error rate (1e-3 by
    default), not a measured one, so a line noisier than stated gives `noisy` or never locks, and
    one far quieter has its edges found at a higher sampling error rate (about 1 in 700 samples),
    which narrows W but leaves the centre. The simulated eye carries the front end's jitter drawn
    uniformly over its peak-to-peak figures, with an IDDRX2F model that has no setup or hold
    window, and the jitter is the same on both edges of every eye, so an asymmetric eye is not
    tested. `above` and `no_edge` are run only in the client's lane model with taps smaller than
    25 ps, since the simulation's DELAYF has 25 ps taps, and `below` at the top level only on the
    ideal eye of `deskew_full`. The procedure does not wait out a receive reset or repeat a probe
    that saw a clock loss (LR-4, only the starting taps are written back on an early stop), a single
    burst of line errors during a probe can still move an edge, and it needs the port to itself. The
    testbench turns the log stream off while the client runs, so in `deskew_jitter_full` the
    corrections of the two noisy lines fill the log ring and their records are dropped until the
    stream is back. The two full stamps around that moment lay 115,801 core cycles apart with one
    overflow record of 948 dropped records between them, as the specification allows, and the case
    passed all 41 checks (run on e72e8e3, client 9.71 ms of device time).
38. `tools/crossing_check.py` knows each synchronizer by the instance names of its flops, so a
    synchronizer renamed in the RTL fails the check until its pattern is updated, and a check on a
    new synchronizer needs a new pattern. The names come from yosys and nextpnr, which name a flop
    after a net it drives, so a change elsewhere can rename an endpoint: full-21 named the event log's
    ring clear after the net `ring_clearing`, and the release run of da20082 met the SRAM register
    block's `reg_mapped`, held data of its bridge, for the first time, and seed 1 of full-23 the page
    table's `collided` flag, which takes the same held address. The setup path report lists every
    endpoint of every pair, so a name without a pattern fails wherever it falls in the list. On the
    four seeds of full-size run 24 (commit 6e057d1) that listing found two more, the core register
    block's `counter_select`, which takes the core bridge's held address, and the request
    synchronizer of the osc bridge (`runs/2026-12-24-crossing-endpoints`).
39. A `LOG_READ` answer and each stream packet carry the generation that their words were copied
    from. The top-level count of `GLOBAL_COUNTER` 0 uses the ring's internal clear signal, the same
    one the RTL gates on, so only the unit testbench checks it against the ring's write index.
40. A frame FIFO slot freed by the reader counts from the second cycle after the read, as the
    specification now states, because counting it at once cost 28 LUT positions of the trigger
    group. The frame FIFO block RAMs have no output register.
41. Some outcomes are written in `doc/interface.rst` as the RTL gives them, though a user may not want
    them: a `SNAPSHOT` sent while the previous one is still queued merges with it, a
    `RESET_REQUEST` whose count moved because of a reset from another cause is answered `OK` without
    a reset, and `LOG_RELEASE_INDEX_NEW` survives a ring reset.
42. The host protocol is placed at the bottom centre, next to the SRAM controller and the log ring,
    and the host network at the top by the RGMII pins, so every signal between them crosses the die;
    registers at the boundary carry them, but the skid buffer between the parser and the protocol
    still has logic on both sides (up to 5 LUT levels).
43. The Reed-Solomon solver's discrepancy is 10 LUT levels. It missed the core clock by 0.09 ns on
    seed 3 of `runs/2026-12-23-full-16`, a placement with 8.56 ns of routing on it, and it is the
    worst core path of seeds 2 and 3 of `runs/2026-12-23-full-19` (slack 1.143 and 0.573 ns). It
    missed by 0.233 ns on seed 2 of `runs/2026-12-25-full-28`, and it is the worst core path of seed 2
    of `runs/2026-12-25-full-30` (slack 0.509 ns).
44. `deskew_lanes` is the longest CI case (about 2 minutes unloaded, 5 on a loaded machine), and the
    testbench starts the PC client beside the simulation through a UDP bridge on loopback, with
    `--wake 0` because a round trip through the simulation takes seconds.
45. The wrap shortcut of the capture checker (`+wrap_shortcut_words`) writes the SRAM controller's
    low write address from the testbench and fills the words that were never written with filler
    records, so it proves the checker's walk of a wrapped ring and nothing of the RTL. The write is
    compiled into every top-level binary and runs only with the plusarg.
46. In a wrapped ring the page-table check covers the 16 pages below the freeze page only, the client
    check covers only the words read over the port, and the readout bound in POST after a wrap and
    the restart after a damaged descriptor in a wrapped ring are not run. The rule that the words
    past the freeze read back as stored in a wrapped ring has not been seen failing on its own.
47. A ring reset loses the words granted in the four core cycles before its first edge and those
    that the sequencer grants after it, and `GLOBAL_COUNTER` 0 counts only words that land in the
    ring (`doc/specification.rst`, Event log). A trigger record still waiting for space is replaced by
    a later trigger's record, and a core reset drops it.
48. `make model`, and so `make release`, needs rumur, which neither `.ci/run` nor the release target
    installs (`apt-get install rumur`). `make release` checks its tools, Python modules and the
    Trellis database before any stage starts and stops with the list of what is missing, but it
    checks presence only, not versions. On a machine without rumur it stopped with `release:
    missing, so nothing was run: rumur` before any stage.
49. Every trigger, command and external input included, is ignored and counted in the core cycle in
    which an arm takes effect and the three after it, so that no fire decided under the settings
    before the load is taken.
50. The OAM compare and the settings load borrow the message buffer's read port only in cycles when
    `body_index` has not changed, so the register block must hold it for a cycle in every eight; a
    compare that finds no such cycle counts as a mismatch. With every mask byte zero every message
    that closes ok matches, so counter 27 counts every ok message from power-on. The plan said that
    settings writes in ARMED are refused "as `TRIGGER_MASK` writes are today", but `TRIGGER_MASK`
    writes are taken in ARMED; they still are, and only the new settings are refused.
51. Trigger test gaps: loads are modelled at every codeword boundary within 10 us before and 49 us
    after the case time, so an outcome that depends on the exact load cycle is refused as not
    decided; fire stamps are checked to the direction's 25 ns spread; no case writes settings in the
    2 us between an `ARM` and its effect, so that row of `doc/interface.rst` names no case. The two
    planted faults in the trigger logic were caught by unit testbenches (`rtl-oam-trigger` by the
    OAM unit's, `rtl-trigger-source` by the core register block's), not by a top-level case.
52. `make release` was not run on main. Its stages were run one by one on 17e5877 (see Status). A
    coverage run and a netlist smoke test of this RTL did not finish, so coverage stands at 96.6% on
    dce9148 and the netlist smoke test passed last on the netlist of 7992cea. The `time`
    wrapper of the `make release` of 683f7ff ended early while make went on, so its duration is
    taken from its log's times and its exit status from make's last line.
53. At 86% of the logic cells the static placer leaves single flops and LUTs far from every cell they
    connect to, many of them the `spare_valid` flop of a `skid_buffer`, whose enable and reset no
    other flop shares. Such cells missed host on seed 2 of full-22 and on seed 1 of full-25. The
    pre-route hook `flow/stranded_cells.py`, in the flow since full-26, moves them
    (`doc/floorplan.rst`), 445 to 623 cells per seed on full-30, but 245 to 297 per seed find no
    free place nearer to their neighbours, since a free flop place is valid only beside flops of the
    same clock and reset. Its rule for cells whose neighbours are spread over the die has no case in
    `tests/tools/test_stranded_flow.py`; it is seen only in the full-size runs. A neighbour that is
    itself far is left out of the spread, so a copy stage whose input-side neighbour is far is still
    moved to the fabric side (SRAM read copy flops on full-27). The skid buffer was not rewritten to
    share a control set.
54. The synchronizer and edge flops of `rx_delay_control` have neither reset nor initial value, and
    configuration clears them. With random start values in Verilator a request that was never sent
    can appear in the first osc cycles, so `tb_rx_delay_control` starts every flop at zero, and the
    request count is written as branches so that it starts at zero in Icarus.
55. While the log ring is full and no direction has a record to drop, a due full-stamp record waits
    for space and is written first when space returns, so two full stamps can lie more than 2^11
    core cycles apart with no overflow record between them, as the specification allows.
    `tb_event_log` runs such stretches. The top-level `d0 full stamp spacing` check still fails
    every gap above 2^11 cycles without an overflow record. No top-level case fills the ring without
    drops, so it has not been seen to fail that way.
56. Some checks depend on the wall clock. The client's deskew tests failed in three `make test` runs
    on a loaded machine, because the fake lane monitor drew every codeword of its wall-clock
    timebase and fell behind; its timebase now runs at a tenth of the core clock, and the tests
    passed 3 of 3 times beside 24 busy processes. A coverage run whose simulation was held for five
    minutes failed `deskew_lanes` on the client's 160 s limit. `make -j4 test` on a clean clone of
    17e5877 failed `deskew_lanes` on the testbench's 1,800 s time-out, at a load average near 50
    with `tb-full`, `tb-long`, a coverage build, a netlist smoke test and further top-level cases
    beside it. The run on a clean clone of 6ad0c63, with those runs niced, passed, and
    `deskew_lanes` took 1,491 s of its 1,800.
57. `flow/pnr.sh` reruns a seed that has no stamp, and a seed that missed a clock gets none. A
    `make seeds` after a run in which a seed missed therefore places and routes that seed again from
    the start and deletes its routed reports first; on full-27 that removed seed 3's reports, and its
    figures in the run record come from the run's log and the checks made before.
58. No check looks for flops that synthesis merges across units. Yosys merged the log's two stages of
    the fail flag into the block decoder's own two flops, which undid the log's input stages for that
    bit and cost core on seed 4 of full-28. That was found from the routed path report, and a search
    of the netlist for log stage flops that also carry a slice name found those 8 and, after the
    fix, none. Other units were not searched.
59. The specification bounds the wait of a record of a direction, from entering its queue to the
    ring, by 2 us. `tb_event_log` holds every record to 200 core cycles (2.1 us) from the slice
    output that completes it, the log's input stages included, and saw at most 80; no top-level case
    measures it. The ring walkers of `direction_bench`, `capture_checker` and `host_sequences` start
    afresh only at a core reset, not at a host reset that cuts a record in two, unlike the walker of
    `tb_top` that checks the trigger and overflow records.
