# Release set of the top-level testbench on commit a5f8505

We ran `tools/run_tb.py --set full --jobs 5 --timeout 14400` (the cases of `make tb-full`, five at a time)
on commit a5f8505, with the binary that `make tb` had built from the same tree. Tools were Verilator
5.046 and Python 3.11. The machine was shared with two place-and-route seeds and a CI run.

32 of 35 cases passed. After the run, two of the three failures were traced to their cases and the
cases changed; both then passed alone on the same binary:

| Case | Result on a5f8505 | Cause | Change | Result after |
|---|---|---|---|---|
| `capture_idle_link_full` | 48 passed, 1 failed: `capture` 1 of 2 captures frozen | the line ended while the second capture was being read; the readout past the freeze added one request per capture | 900 codewords instead of 780 | 50 passed, 0 failed |
| `capture_page_table_full` | 52 passed, 1 failed: `page table while writing` found no entered page without a descriptor | with frames of 64 to 1,500 bytes at line rate a page gets its first descriptor within about 2.4 us, less than a request round trip, so no read could land in that window (no entry was wrong: 26 read, 0 errors) | link 1 sends frames of 1,000 to 1,500 bytes | 53 passed, 0 failed: 24 entries read, 3 of an entered page without a descriptor |
| `readout_share_log_full` | 52 passed, 1 failed: log rate 433.8 Mb/s against 464.2 | no traffic reaches 464.2 Mb/s (design review TR-13) | none: a listed miss | |

## Figures

| Case | Figure |
|---|---|
| `capture_paced_full` | 4,932 frames compared, 0 lost; 46,821 words written, 0 with check bits that do not match; SRAM 97.57% of 51,260 queued cycles moved a word (writes 4.61 Gb/s, reads 0.31 Gb/s) |
| `capture_gapless_full` | 5,783 frames compared, 0 lost; 54,941 words written, 0 damaged; SRAM 96.53% of 60,398 queued cycles (writes 5.28 Gb/s, reads 0.32 Gb/s) |
| `readout_share_full` | readout 509.1 Mb/s while the log wrote 409.8 Mb/s |
| `readout_share_peak_full` | readout 475.6 Mb/s while the log wrote 450.2 Mb/s (codeword 222.0, bad frame 222.2, full stamp 6.0) |
| `readout_share_log_full` | readout 494.8 Mb/s while the log wrote 433.8 Mb/s (codeword 207.4, bad frame 207.3, lock loss 13.0, full stamp 6.1) |

## Closing lines

| Case | Closing line | Wall time |
|---|---|---|
| capture_freeze_full | 52 passed, 0 failed | 42 s |
| capture_idle_link_full | 48 passed, 1 failed | 93 s |
| capture_gapless_full | 54 passed, 0 failed | 95 s |
| capture_paced_full | 54 passed, 0 failed | 96 s |
| capture_reset_mid_ring_full | 54 passed, 0 failed | 55 s |
| background_error_full | 50 passed, 0 failed | 177 s |
| basic_full | 49 passed, 0 failed | 180 s |
| capture_table_last_full | 52 passed, 0 failed | 44 s |
| capture_page_table_full | 52 passed, 1 failed | 94 s |
| ecc_double_full | 52 passed, 0 failed | 62 s |
| clock_stop_full | 51 passed, 0 failed | 378 s |
| dead_line_full | 55 passed, 0 failed | 382 s |
| errors_full | 52 passed, 0 failed | 383 s |
| crc_only_full_rate_full | 54 passed, 0 failed | 422 s |
| log_reset_mid_ring_full | 56 passed, 0 failed | 60 s |
| fail30_full | 53 passed, 0 failed | 399 s |
| false_marker_full | 44 passed, 0 failed | 339 s |
| readout_share_full | 51 passed, 0 failed | 327 s |
| readout_share_log_full | 52 passed, 1 failed | 318 s |
| readout_share_peak_full | 51 passed, 0 failed | 328 s |
| reset_mid_core_full | 58 passed, 0 failed | 78 s |
| multi_flush_full | 59 passed, 0 failed | 453 s |
| reset_mid_host_full | 54 passed, 0 failed | 68 s |
| reset_core_full | 55 passed, 0 failed | 202 s |
| reset_mid_osc_full | 54 passed, 0 failed | 66 s |
| reset_mid_rx0_full | 55 passed, 0 failed | 62 s |
| reset_mid_rx1_full | 55 passed, 0 failed | 63 s |
| reset_host_full | 51 passed, 0 failed | 181 s |
| reset_mid_rx2_full | 55 passed, 0 failed | 68 s |
| reset_mid_rx3_full | 55 passed, 0 failed | 69 s |
| reset_mid_sram_full | 54 passed, 0 failed | 72 s |
| reset_osc_full | 51 passed, 0 failed | 168 s |
| reset_rx_full | 52 passed, 0 failed | 174 s |
| reset_sram_full | 51 passed, 0 failed | 170 s |
| stamp_spread_full | 52 passed, 0 failed | 167 s |
