# Coverage, four-state run and netlist smoke test after the full-size fixes

Each check ran in the working tree on a machine shared with the full-size seeds, with `nice`. The RTL
was that of commit b9a9bbb, which holds the OAM buffer in block RAM, the request stage, the SECDED
decode stage of 6920dcc and the MDC and MDIO I/O registers. The two-stage SECDED status of 459b93f
came later and is not in these runs.

## Coverage

`make coverage` (`tools/coverage.py --set ci`, the counting rules of `runs/2026-12-21-coverage`) ran
the 25 CI cases in 556 s after the build, all passing, and met the 90% target with 96.3%.

| Directory | Lines | Covered | Percent |
|---|---|---|---|
| rtl/capture | 332 | 329 | 99.1% |
| rtl/common | 56 | 56 | 100.0% |
| rtl/host | 1,386 | 1,327 | 95.7% |
| rtl/log | 400 | 380 | 95.0% |
| rtl/regs | 552 | 542 | 98.2% |
| rtl/rs | 260 | 260 | 100.0% |
| rtl/rx | 205 | 196 | 95.6% |
| rtl/slice | 1,212 | 1,142 | 94.2% |
| rtl/sram | 297 | 293 | 98.7% |
| rtl/top | 33 | 33 | 100.0% |
| Total | 4,733 | 4,558 | 96.3% |

The uncovered ranges are mostly in `host_protocol` (15, among them the `route_of` function and two
status branches of DECIDE), `event_log` (9) and `crc32_check` (8). The figure rose from 91.6% on
commit d8c1721 because the CI set grew from 17 to 25 cases.

## Four-state run

`make four-state` (Icarus 13, 400 us) passed 21 of 21 checks in 718 s, with the same reply times as
before (ARP reply at 214.375 us, echo reply at 220.527 us). A run on commit 1dd5cea, before the
SECDED decode stage and the request stage's empty flag, also passed 21 of 21 in 486 s.

## Netlist smoke test

The first two attempts failed to build. On commit 1dd5cea the probe parser cut `write_data[47:32]` of
the OAM shadow copy short at the colon and asked for a net named `write_data[47`. With that fixed
(b9a9bbb), Verilator could not find `dut.u_sram_controller.fabric` nor `secded_pkg` for the SRAM
efficiency check, because the tool read its probes from `tb_top.sv` alone and left the RTL packages
out of the netlist build. With both fixed (the tool of 459b93f), the `basic` case passed on the
netlist of the b9a9bbb RTL: 49 checks, no failure, 113,274 cells with 300 probed nets kept, 916 s in
all.

    netlist: 113274 cells, 300 probed nets
    tb_top basic: 49 passed, 0 failed  [99 s]
    netlist: pass (basic)

Not run: `tb-full`, `unit-full` and the Murphi models on this RTL.
