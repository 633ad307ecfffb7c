# Full-size run 25: every clock met on seed 3, core missed on seeds 1 and 2

`make seeds` on 8a16ef9, the RTL of full-size run 24 with its fixes (the SECDED check bits over two
cycles, the IPv4 and UDP length sums a cycle ahead, the request checks of the protocol summed before
`CHECK`) and the delay-step request count written as branches. Synthesis gave 61,148 LUT4, 3,700
CCU2C, 49,874 flip-flops and 94 DP16KD, packed into 72,810 TRELLIS_COMB (87%) and 49,629 TRELLIS_FF
(59%).

| Seed | core_clk | host_clk | sram_clk | rgmii_rxc | Verdict |
|---|---|---|---|---|---|
| 1 | 90.85 | 111.97 | 156.84 | 171.79 | core and host missed |
| 2 | 91.41 | 142.96 | 177.94 | 157.53 | core missed |
| 3 | 98.30 | 138.27 | 158.48 | 139.94 | every clock met, hold, crossings and pin margins passed, packed |
| 4 | - | - | - | - | ended unrouted after 67 minutes of routing, with 45,840 wires still overused |

Targets: core 93.76, host 125, sram 150, rgmii_rxc 125 MHz. Seed 3 keeps 4.8% on core, 10.6% on
host, 5.6% on sram and 11.9% on rgmii_rxc. Hold was met on seeds 1 to 3 (worst 0.349 ns). The pin
timing gave the margins of release 1.0 on seeds 1 to 3 (SRAM read setup 1.048 ns, RGMII receive
window 0.198 ns each side after the search, RGMII transmit 0.166 ns). The SECDED parity tree, the
worst sram path of every seed of full-24, is gone from the top 20 of every seed.

The crossing check that lists every endpoint (`runs/2026-12-24-crossing-endpoints`) was run by hand
on seeds 1 and 3: 1,126 endpoints on each, every one named by a synchronizer of its pair and inside
the bound of its rule, the pin pairs among them:

    core_clk -> <async>  4.51 ns of 8.00   trigger output, LEDs, 5 endpoints
    <async> -> core_clk  0.95 ns of 10.67  trigger_in synchronizer of the capture unit, 1 endpoint
    <async> -> host_clk  4.68 ns of 8.00   MDIO read data, 1 endpoint
    <async> -> osc_clk   1.81 ns of 40.00  MISO, 1 endpoint
    <async> -> osc_clk   1.58 ns of 40.00  alarm and PHY interrupt synchronizers, 5 endpoints
    osc_clk -> <async>   5.42 ns of 8.00   ECLKSYNCB stop, CLKDIVF reset, 8 endpoints
    osc_clk -> <async>   2.17 ns of 8.00   front-end resets, SPI master, PHY reset, 11 endpoints

(seed 3). The run's own check, started before that version, failed seed 1 on
`u_core_registers.counter_select`, which the new version names.

Misses (slack in ns):

    core  seed 1  -0.341  levels 11  u_event_log.toggle_settled -> ready_flag  (8.07 ns routing)
    host  seed 1  -0.931  levels  3  u_request_stage.spare_valid -> u_ip_receive.spare_full  (7.71 ns routing)
    host  seed 1  -0.240  levels  4  u_host_protocol.packet_done -> state  (7.13 ns routing)
    core  seed 2  -0.274  levels  9  direction 2 u_blocks.oam_sequence -> u_oam.closed_second  (8.64 ns routing)

The two host misses of seed 1 are stranded flops: `spare_valid` of the request stage and
`spare_full` of `ip_receive` sit together at (13,74), 70 columns from every other cell of both
units, and `packet_done` at (4,26), against columns 72 to 94 for the rest of `host_protocol`. The
event log path starts at the 9-bit compare of `restart_mask` and runs through the reserve and the
room compare into `ready_flag`.

Fix for the next run, not on main: `flow/pnr.sh` runs `flow/stranded_cells.py` before routing, and
the event log keeps `restart_mask != 0` in a flop (`restart_owed`), worked out from the next values
of both masks and compared with the mask by a simulation check every cycle. `unit-log` passed on it
(412,277 checks). Its full-size run was started, and on all four seeds the hook moved 454 to 684
stranded cells, among them flops of the request stage, `ip_receive` and `packet_done`. It had not
finished routing when this record was written. The OAM path of seed 2 has no fix of its own.

Seed 3 was packed by hand with `flow/pack.sh 3` once it had routed, because `flow/seeds.sh` packs
only after every seed has ended. The placement of seed 3 is `placement-seed3.png`.
