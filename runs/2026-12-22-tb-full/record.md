# Release set of the top-level testbench on commit d8c1721

We ran the `_full` cases with `tools/run_tb.py --set full --jobs 3 --timeout 14400` (the command of
`make tb-full`, three cases at a time) on commit d8c17219ecb5bd9d2a87b91f72496cd2ca9a0d49. The working tree
had no change to a tracked file when the run started, only the untracked `flow/floorplan.py`, which no
simulation reads. Because the RTL and testbench files were being edited during the run, the cases ran on an
export of that commit (`git archive HEAD`) and not on the working tree. Tools were Verilator 5.046 and
Python 3.11.

Every case passed. The restart records, which failed in all eight failing cases of the last release run,
are now found after each core, host, sram, osc and receive reset, so the settle time that commit 0d57908
gave the restart record in `event_log` holds at release length too.

| Run | Commit | Cases | Passed | Failed |
|---|---|---|---|---|
| Last release run, before the restart-record fix | before 0d57908 | 45 | 37 | 8, each on restart records |
| This run, `_full` set | d8c1721 | 28 | 28 | 0 |
| This run, CI set in the coverage build (`runs/2026-12-22-coverage`) | d8c1721 | 17 | 17 | 0 |

The run took 49 minutes, of which 795 s were the build, on a machine shared with place and route.

## Closing lines

| Case | Closing line | Line length | Wall time |
|---|---|---|---|
| background_error_full | 50 passed, 0 failed | 2.03 ms | 377 s |
| basic_full | 49 passed, 0 failed | 2.03 ms | 378 s |
| capture_freeze_full | 51 passed, 0 failed | 0.33 ms | 98 s |
| capture_reset_mid_ring_full | 53 passed, 0 failed | 0.42 ms | 97 s |
| capture_table_last_full | 51 passed, 0 failed | 0.33 ms | 89 s |
| clock_stop_full | 51 passed, 0 failed | 2.03 ms | 349 s |
| crc_only_full_rate_full | 52 passed, 0 failed | 2.10 ms | 366 s |
| dead_line_full | 51 passed, 0 failed | 2.03 ms | 317 s |
| ecc_double_full | 51 passed, 0 failed | 0.40 ms | 72 s |
| errors_full | 49 passed, 0 failed | 2.03 ms | 236 s |
| fail30_full | 49 passed, 0 failed | 2.03 ms | 226 s |
| false_marker_full | 40 passed, 0 failed | 2.03 ms | 208 s |
| log_reset_mid_ring_full | 56 passed, 0 failed | 0.47 ms | 82 s |
| multi_flush_full | 59 passed, 0 failed | 3.07 ms | 377 s |
| reset_core_full | 55 passed, 0 failed | 2.03 ms | 276 s |
| reset_host_full | 51 passed, 0 failed | 2.03 ms | 263 s |
| reset_mid_core_full | 57 passed, 0 failed | 0.70 ms | 91 s |
| reset_mid_host_full | 53 passed, 0 failed | 0.70 ms | 113 s |
| reset_mid_osc_full | 53 passed, 0 failed | 0.70 ms | 113 s |
| reset_mid_rx0_full | 54 passed, 0 failed | 0.70 ms | 110 s |
| reset_mid_rx1_full | 54 passed, 0 failed | 0.70 ms | 111 s |
| reset_mid_rx2_full | 54 passed, 0 failed | 0.70 ms | 113 s |
| reset_mid_rx3_full | 54 passed, 0 failed | 0.70 ms | 112 s |
| reset_mid_sram_full | 53 passed, 0 failed | 0.70 ms | 123 s |
| reset_osc_full | 51 passed, 0 failed | 2.03 ms | 297 s |
| reset_rx_full | 52 passed, 0 failed | 2.03 ms | 294 s |
| reset_sram_full | 51 passed, 0 failed | 2.03 ms | 305 s |
| stamp_spread_full | 52 passed, 0 failed | 2.03 ms | 293 s |

The line length is the case's end from `case.txt`, taken from the line start at 240 us. Some lines from the
logs:

    tb_top reset_mid_core_full: restart records: pass (1 records, 0 resets without one)
    tb_top reset_mid_rx0_full: d0 relock after rx0 at 100000 ns: pass (locked 240.6 us after the reset ended)
    tb_top reset_mid_sram_full: access after each reset: pass (1 of 1 resets, 0 errors)
    tb_top crc_only_full_rate_full: capture: pass (15176 records, 15172 frames compared, 0 lost, 15172 stamps, 16 pages, 0 errors, 122 requests at 16.5 us)
    tb_top crc_only_full_rate_full: no log record dropped: pass (0 dropped)
    tb_top ecc_double_full: ecc: pass (5 of 5 errors read back, -1 of 152 records found after the damage, 0 wrong)

In `ecc_double_full` no descriptor is damaged, so the capture checker makes no second walk and prints its
initial count of -1 for it.

## Not run

No case captures for 24 ms or wraps the SRAM ring at the top level, and the `_full` cases with capture or a
mid-traffic reset run 0.33 to 0.70 ms of line, not 2 ms. The cases that other work has added to
`tests/cases/` since this commit were not run. While the cases ran, the working tree took changes in
`rtl/rx`, `rtl/host`, `rtl/sram`, `rtl/top` and the top-level testbench, and these figures say nothing about
them.
