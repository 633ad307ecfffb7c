# Pin paths of the crossing check on full-size seeds of 6e057d1

We ran the setup path report and the crossing check of a2eeb9e on the four routed seeds of a
`make seeds` of 6e057d1, with the command lines of `flow/pnr.sh` and `flow/seeds.sh`:

    python3 tools/timing_paths.py hold_arcs.json monitor_top.sdf report.json --json paths.json
    python3 tools/crossing_check.py report.json

Every seed routed. Seeds 1, 2 and 4 missed host_clk and sram_clk and seed 3 missed sram_clk, so
`timing_paths.py` exited 1 on every seed after writing `paths.json`. That is a matter of the RTL
and placement of 6e057d1 and has no bearing on the pin paths.

## Pin pairs

The report now starts paths at the input pads and ends them at the output pads and the receive
clock controls. On every seed it found the five pin pairs that earlier runs reported, and its
longest path of each agreed with nextpnr's own to the picosecond, endpoint included. Each endpoint
matched exactly one pattern of its pair.

| Pin pair | Pattern | Endpoints | Longest, seeds 1 to 4 (ns) | Bound (ns) |
|---|---|---|---|---|
| `<async>` to core | trigger_in synchronizer (`u_capture.pin_sync`) | 1 | 0.99, 1.38, 1.12, 1.50 | 10.67 |
| `<async>` to host | MDIO read data (`u_mdio.read_data`) | 1 | 3.35, 3.75, 3.93, 4.13 | 8.00 |
| `<async>` to osc | alarm and PHY interrupt synchronizers | 5 | 1.57, 2.04, 1.69, 1.80 | 40.00 |
| `<async>` to osc | MISO (`u_osc_registers.spi.receive_shift`) | 1 | 1.75, 1.72, 3.16, 1.64 | 40.00 |
| core to `<async>` | `trigger_out` and `led[3:0]` pads | 5 | 4.34, 4.83, 4.59, 4.51 | 8.00 |
| osc to `<async>` | ECLKSYNCB `STOP` and CLKDIVF `RST` of the four directions | 8 | 5.58, 5.45, 5.02, 5.12 | 8.00 |
| osc to `<async>` | `fe_reset_n`, `fe_spi_*` and `phy_reset_n` pads | 11 | 2.17, 2.29, 2.26, 2.33 | 8.00 |

The four CLKDIVF `ALIGNWD` inputs are tied to the packer's ground net, so they are the only pin
endpoints that no path reaches. With `u_capture.trigger_decision_TRELLIS_FF_Q.DI` added to the
`<async>` to core pair of seed 2's `paths.json` at 3.5 ns, the check failed on that endpoint.

## Clock pairs

The clock-pair figures are those of the crossing check of 6e057d1 on the same seeds. Seed 1 fails
it on one host-to-core endpoint, `u_core_registers.counter_select_TRELLIS_FF_Q_1.M`, which takes
the core register bridge's held address once the request has crossed, and which no pattern names.
The check of 6e057d1 fails seed 1 on the same endpoint. Seeds 2 to 4 pass.

A clock pair lists only its 20 longest endpoints. With `--paths 100000` on seed 2, all 1,126
crossing endpoints were listed, and five were named by no pattern: the other four `counter_select`
flops (host to core) and `u_host_protocol.u_osc_bridge.request_sync_TRELLIS_FF_Q.M`, the osc
register bridge's request synchronizer (host to osc). Both belong to a register bridge handshake,
and neither has a pattern in the crossing list yet.
