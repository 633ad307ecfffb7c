# Line coverage of the whole image on commit d8c1721

We ran `make coverage COVERAGE_FLAGS="--jobs 2"` (`tools/coverage.py --set ci`, Verilator 5.046 with
`--coverage-line`) on commit d8c17219ecb5bd9d2a87b91f72496cd2ca9a0d49, with no change to a tracked file.
The target has no option for its build folder, so we ran it in an export of the commit (`git archive HEAD`)
outside the working tree, and `build/cov` was the export's own. The counting rules are those of
`runs/2026-12-21-coverage`: a line counts when a line or branch point spans it, and is covered when one of
those points was reached. Nothing was excluded.

The 90% target is met with 91.6%. All 17 CI cases passed in the coverage build. The run took 1,667 s, of
which 1,098 s were the build, with two jobs on a shared machine.

| Directory | Lines | Covered | Percent |
|---|---|---|---|
| rtl/capture | 332 | 322 | 97.0% |
| rtl/common | 44 | 44 | 100.0% |
| rtl/host | 1,338 | 1,165 | 87.1% |
| rtl/log | 400 | 380 | 95.0% |
| rtl/regs | 555 | 468 | 84.3% |
| rtl/rs | 260 | 260 | 100.0% |
| rtl/rx | 205 | 175 | 85.4% |
| rtl/slice | 1,181 | 1,119 | 94.8% |
| rtl/sram | 289 | 283 | 97.9% |
| rtl/top | 26 | 26 | 100.0% |
| Total | 4,630 | 4,242 | 91.6% |

| Run | Commit | RTL lines | Covered |
|---|---|---|---|
| `runs/2026-12-21-coverage`, before the log, capture and host units | c0f690e | 1,803 | 93.4% |
| This run | d8c1721 | 4,630 | 91.6% |

Seven files have no points, because they hold only assignments, instances or package functions:
`gray_encoder.sv`, `rx_frontend.sv`, `host_network.sv`, `sram_controller.sv`, `pcs_pkg.sv`, `secded_pkg.sv`
and `ethernet_pkg.sv`. Functions that only constants call are never run in simulation and make 58 of the 388
uncovered lines. Without them the figure would be 92.8%.

## Least-covered files

| File | Lines | Missed | Covered | What was not reached |
|---|---|---|---|---|
| rtl/regs/spi_master.sv | 41 | 25 | 39.0% | every transfer, because no case writes `SPI_START` |
| rtl/host/mdio_master.sv | 37 | 20 | 45.9% | every MDIO transfer, because no case reads or writes a PHY register |
| rtl/rx/rx_delay_control.sv | 56 | 29 | 48.2% | the DELAYF load and move steps and the request spacing check, because no case moves a lane delay |
| rtl/slice/crc32_check.sv | 58 | 27 | 53.4% | only the functions that constants call (`crc_byte`, `crc_word`, `check_table`, `crc_taps`) |
| rtl/regs/osc_registers.sv | 108 | 47 | 56.5% | the clock counts, clock status, front-end reset and alarm, PHY reset and status and SPI registers, because the cases reach only `RESET_REQUEST` and `RESET_COUNT` in this block |
| rtl/slice/slice_counters.sv | 113 | 23 | 79.6% | the functions `order` and `pre_bits` (21 lines) and two lines of the counter clear |
| rtl/host/host_protocol.sv | 512 | 95 | 81.4% | the refusals and error answers (a bad request, a repeated or refused open, address and domain-reset answers to `LOG_READ` and `CAPTURE_READ`, a generation change while a stream packet is copied) and the function `route_of`. The unit testbench of the protocol sends such requests, but it is not counted here |
| rtl/host/ip_transmit.sv | 121 | 20 | 83.5% | the ARP and echo replies, because no top-level case sends an ARP or echo request (the four-state run does) |

Every other RTL file is above 90%. `build/cov/uncovered.txt` of the run lists each uncovered span.

## Not run

Only the CI set was measured. A second run over the 13 shorter `_full` cases was started and stopped during
its build to free the cores for the netlist build, so the `_full` cases add nothing to these figures. Toggle,
expression and FSM coverage were not measured, and neither were the package functions that the RTL calls at
run time. The bad inputs with which `runs/2026-12-21-coverage` saw `tools/coverage.py` fail were not
repeated on this commit.
