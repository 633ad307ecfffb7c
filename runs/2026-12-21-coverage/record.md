# Line coverage of the RTL from the top-level testbench

`tools/coverage.py` (`make coverage`) builds `tb_top` with Verilator 5.046 and `--coverage-line`, with the
other flags and sources of `tools/run_tb.py`, into `build/cov/obj`. It runs the cases in `build/cov/cases`,
merges their files with `verilator_coverage` and counts the lines of `rtl/`. The sources were those of commit
c0f690e, in which the package tables are case functions.

Verilator gives each procedural block and each branch a point with the source lines it spans. We count a line
when some point spans it, and as covered when one of those points was reached at least once, so the line of an
`if` is covered whenever its block ran. Continuous assignments and instances get no points and do not count.
Four files have none at all: `gray_encoder.sv` and `rx_frontend.sv` (only assignments and instances), and the
two packages, because Verilator puts no points in package functions. That leaves the generated tables of
`pcs_pkg` (case functions of up to 512 entries) out of the figure without an exclusion of our own. The
testbench (`tb/`) and the primitive models (`sim/ecp5/`) are not counted. Nothing else was excluded.

## Result

The 90% target is met. The 13 CI cases alone give the same figure as all 26 cases, because the `_full` cases
run the same stimulus for longer.

| Directory | Lines | Covered | Percent |
|---|---|---|---|
| rtl/common | 44 | 44 | 100.0% |
| rtl/rs | 260 | 260 | 100.0% |
| rtl/rx | 158 | 129 | 81.6% |
| rtl/slice | 1,071 | 1,007 | 94.0% |
| rtl/top | 270 | 244 | 90.4% |
| Total | 1,803 | 1,684 | 93.4% |

Counted by points instead of lines, 1,226 of the 1,322 RTL points were reached (92.7%). Every case passed in the
coverage build.

| Run | Cases | Wall time |
|---|---|---|
| `make coverage` (CI set, with a 52 s build) | 13, 34 to 78 s each, 15 in parallel | 2 min 15 s |
| `tools/coverage.py --set all` (binary up to date) | 26, the `_full` ones 254 to 279 s each | 5 min 45 s |

## Uncovered lines

`build/cov/uncovered.txt` lists every uncovered span. They fall into these groups.

| Area | Lines | Why it was not reached | Stimulus that would reach it |
|---|---|---|---|
| Functions that only constants call: `crc32_check` (crc_byte, crc_word, check_table, crc_taps), `slice_counters` (pre_bits, order), `status_beacon` (ip_header, ip_checksum), `oam_reassembly` (needed_table) | 61 | evaluated at elaboration, never in simulation | none. Without them the figure is 96.7% |
| `rx_delay_control.sv`, the DELAYF load and move steps and the request spacing checker | 29 | `monitor_top` ties `delay_load` and `delay_move` to zero until the host port can request them | host register writes that move a lane delay, or a unit testbench of `rx_frontend` |
| `frame_monitor.sv` 30 to 36, the RGMII receive frame counter | 7 | `rgmii_phy_model` never sends a frame to the monitor | the PHY model sending frames with good and bad FCS on RXD |
| `input_qualifier.sv` 27 to 32 | 6 | `trigger_in` and `fe_alarm` are held constant | pulses on those pins, shorter and longer than `MIN_CYCLES` (4) |
| `slice_result.sv` 112 to 116, a codeword start parked behind a lock-loss record | 5 | a lock loss never falls in the cycle of a codeword's first beat | a dead line or a run of misses timed so that the fourth miss meets a codeword start |
| `lock_control.sv` 242, 243, 259, 300 | 4 | no result arrived in the cycle of the check that pops it, and no restart went through `start_rehunt` | a lock loss whose restart hunt finds a marker at once, and a result timed to the check cycle |
| `slice_counters.sv` 121, 128, counter clear | 2 | the clear request comes from the host port, not built | a clear from the host |
| `slice_observer.sv` 99, 100, oversize record | 2 | no case sends a frame over 1,522 bytes | a giant frame (1,600 bytes) on any direction |
| `slice_top.sv` 213 | 1 | every VERIFY entry came within `TAG_WINDOW` cycles after a first beat entered the decoder | a VERIFY entry later in the codeword. We have not worked out a line that gives one |
| `default:` of full case statements in `status_beacon.sv` and `status_snapshot.sv` | 2 | unreachable | none |

## Checks seen failing

`tools/coverage.py` fails when a case fails, when a coverage file is missing, unreadable or has a line it cannot
parse, and when the total is below the target. Each was run once on a bad input.

| Bad input | Result |
|---|---|
| `--report build/cov/merged.dat build/cov/bad/absent.dat` | `FAIL (build/cov/bad/absent.dat: cannot read (No such file or directory))`, exit 1 |
| the merged file with line 101 cut short | `FAIL (build/cov/bad/truncated.dat:101: unparsed line: ...)`, exit 1 |
| a text file with no coverage header | `FAIL (... not a Verilator coverage file)`, exit 1 |
| the merged file with every `rtl/slice` count set to zero | table printed with `rtl/slice 1071 0 0.0%`, `FAIL (37.5% of RTL lines, target 90%)`, exit 1 |
| `tools/coverage.py basic --timeout 5` | `FAIL (1 cases failed: basic; coverage file missing: .../basic/coverage.dat)`, exit 1 |

## Not checked

Only line coverage was measured, not toggle, expression or FSM coverage. A case that stops on `$fatal` writes no
coverage file, so coverage comes from passing cases only and the tool then fails. The functions that only
constants call count against the figure. The package functions that the RTL calls at run time (the 3B2T demap,
the scrambler mask, the GF(2^9) tables) are not measured at all.
