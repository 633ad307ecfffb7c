# Four-state power-on run

We run the top level in Icarus 13 from power-on to check that no control pin is unknown once its clock
domain is out of reset. `tb/icarus/tb_reset_x.sv` drives `monitor_top` with the behavioural primitives of
`sim/ecp5`. The 25 MHz oscillator and the PHY's 125 MHz RXC run from time 0, and the four forwarded clocks
run at 234.375 MHz, with idle lanes (level 0) on directions 0 and 2 and random lanes on 1 and 3. The
trigger input and the front-end alarms toggle every 23 us from 37 us on. `STABLE_TIME` keeps the image's
value of 5000 oscillator cycles, so the receive and rgmii_rxc domains leave reset at about 210 us. Each
pin group is sampled 0.5 ns after both edges of its domain clock, from the first release of that
domain's reset to the end of the run.

The port sends only in answer to a request, so the testbench plays the PC (02:00:00:00:00:01,
192.168.10.1). Once the host and rgmii_rxc domains are out of reset it sends an ARP request for
192.168.10.2 and, 5 us later, an ICMP echo request with 32 data bytes to 02:00:00:50:43:4D, each with its
FCS computed in the testbench. The receive pins run at 1000 Mb/s DDR and change a quarter period ahead of
the RXC edge that takes them, as in `tb/models/rgmii_phy_model.sv`. The transmit pins are read 2 ns after
each TXC edge, and every frame must carry the preamble, the SFD and a good FCS and be one of the two
replies.

| Check | Passes when |
|---|---|
| pll lock, and the osc, core, sram, host, rgmii rx and four rx resets released | each happens at least once |
| resets and front-end spi (`phy_reset_n`, `fe_reset_n`, `fe_spi_*`, on osc) | no X or Z |
| leds and trigger_out (`led`, `trigger_out`, on core) | no X or Z |
| sram clocks, address and control (`sram_clock`, `sram_address`, `sram_ce_n`, `sram_we_n`, `sram_adv_ld`, `sram_oe_n`, `sram_zz`, on sram) | no X or Z |
| rgmii transmit and mdc (`rgmii_txc`, `rgmii_tx_ctl`, `rgmii_txd`, `phy_mdc`, on host) | no X or Z |
| sram_dq and phy_mdio (on sram) | no X, since a released pad floats |
| arp reply | one ARP reply to the PC for each request, with the monitor's MAC and IPv4 address |
| echo reply | one echo reply for each request, with the request's identifier, sequence and data and good IPv4 and ICMP checksums |
| no other frame on rgmii_tx | no frame with a bad preamble, SFD, length or FCS, and none that is neither reply |
| network counters | `frames_received` equals the requests sent and `frames_dropped` is 0 |
| trigger pin edges | the trigger logic sees (`trigger_edge`) every rising edge of `trigger_in` driven after the core reset |
| trigger_out low while not armed | `trigger_out` is never high |

A group without samples fails. The run prints `four-state: N passed, M failed` over these 21 checks and
exits with status 1 on any failure. `make four-state` builds and runs it with a wall-clock time-out of one
hour.

`trigger_out` now pulses only on an accepted trigger, which needs an armed capture and an enabled source,
and both are register writes. We left those out of the power-on run, so `trigger_out` is only seen low.
The edge check covers the pin synchronizer and the edge detector instead.

## Results

The first run used the working tree of 21 December after 20:30 UTC, with scratch copies of the RTL that
Icarus 13 could compile, and failed on `sram_address` (below). The rewrites and the address reset went
into commit 0d57908, and `make four-state` on that commit passed all 21 checks in 813 s of wall time
(about 2 s per simulated microsecond, with other jobs on the machine).

```
four-state sram clocks, address and control: pass (116903 samples, none unknown)
four-state rgmii transmit and mdc: pass (97418 samples, none unknown)
four-state arp reply: pass (1 requests, 1 replies, the first at 214.359 us)
four-state echo reply: pass (1 requests, 1 replies, the first at 220.511 us)
four-state network counters: pass (2 received, 0 dropped)
four-state trigger pin edges: pass (8 rising edges driven, 8 seen)
four-state: 21 passed, 0 failed
four-state: vvp exit 0 after 813 s
```

| Check | Earlier image (1d74333), 400 us | Working tree, 400 us | Commit 0d57908, 400 us |
|---|---|---|---|
| resets released and pll lock | 10 of 10 | 11 of 11, rgmii rx added | 11 of 11 |
| pin groups | 5 of 5 | 4 of 5, sram address unknown | 5 of 5 |
| beacon sent | pass (2860 samples) | removed, the beacon is gone | removed |
| trigger_out raised | pass | replaced by the two trigger checks, both pass | both pass |
| arp reply, echo reply, other frames, network counters | not run | 4 of 4 | 4 of 4 |
| wall time | 729 s | 811 s | 813 s |

## Cause and fix

Icarus 13 did not compile the working tree, and `make four-state` stopped with the four "sorry" lines
for `secded_pkg.sv` and `host_registers.sv`. The first run used scratch copies of the RTL with the
workarounds below, which commit 0d57908 then took into the RTL. Verilator (`-Wall`, as in `make lint`) and yosys `read_slang` both take the
copies without a warning.

| Line | Icarus 13 message | Workaround in the copy |
|---|---|---|
| `rtl/sram/secded_pkg.sv:33`, `:45` | "packed array parameters are not supported yet" (`COLUMNS`, `MASKS`) | flat `logic [511:0]` parameters, indexed `[8 * i +: 8]` and `[64 * j +: 64]` |
| `rtl/sram/secded_pkg.sv:40` | "A reference to a net or variable (`j') is not allowed in a constant expression" (`masks[j][i]`) | flat `masks[64 * j + i]` |
| `rtl/host/host_registers.sv:185`, `:189` | "`inside` expressions not supported yet" | the same sets as `==` terms joined by `\|\|` |
| `rtl/host/host_protocol.sv:437`, `:969`, `:1121`, `rtl/host/ip_receive.sv:227`, `:229`, `rtl/log/event_log.sv:491` | "This assignment requires an explicit cast" for an enum taken from a conditional | cast to the enum type, for example `state_t'(settle_to_execute ? EXECUTE : FINISH)` |
| `rtl/regs/core_registers.sv:292` to `:303` | "the type of the variable doesn't match the context type" for nine whole unpacked-array copies (`lock_state_held <= lock_state`) | a loop over the directions copying one element at a time |

`sram_address` is unknown from 10.340 us, two sram cycles after the sram reset is released at 10.326 us,
to the end of the run, while `sram_ce_n` stays high. `read_address` in `rtl/sram/sram_controller_fabric.sv`
has no reset and is only loaded by a readout request. Until then `slot_address` selects it whenever no
write is wanted, so `bus_address` and the address I/O cells carry X. The SRAM ignores the address while
`sram_ce_n` is high, and on the device the flip-flops start from zero after configuration, so the pins see
a level. The run still failed, because an unknown output after reset is exactly what it must show.
Commit 0d57908 clears `read_address` and `read_address_next` in the `rst || !output_up` branch of that
register block, and the run on that commit passes.

The earlier version of this record (commit 5fe39e1) gives the package tables that became functions for
Icarus, with their synthesis figures.

## Seen failing

Built with `STABLE_TIME=300`, so that rgmii_rxc leaves reset at 51 us, and run for 75 us (20 us for the
last row):

| Bad input | Failed checks |
|---|---|
| `+spoil_fcs` (one FCS bit flipped in both requests) | arp reply, echo reply (0 replies), network counters (2 received, 2 dropped) |
| echo reply checksum made one too low in a scratch copy of `ip_receive.sv` | echo reply, no other frame on rgmii_tx ("unexpected frame on rgmii_tx at 61.471 us, 78 bytes") |
| `+trigger_width_ns=0.2` (the pin high for 0.2 ns) | trigger pin edges (1 rising edge driven, 0 seen) |
| `fe_spi_cs_n[0]` tied to Z in a scratch copy of `monitor_top.sv` | resets and front-end spi, from its first sample at 10.220 us |

The unknown `sram_address` above is the group check failing on the tree as it was. A 2 ns trigger pulse
was caught by the synchronizer and passed, as it may.

## Not checked

- No direction locks, because the lanes carry idle or random data, so the lock, LED blink, decoder,
  event log and capture paths only ever see their reset and hunt states.
- `trigger_out` is never raised, and no register is written, so the capture unit, SRAM readout and
  the UDP command protocol are not exercised beyond their reset and idle states.
- The host port sees its two requests only after all domains are out of reset. Resets of one domain
  alone, clock stops and a PLL lock loss are not run in four-state.
- The `sim/ecp5` primitives start their flip-flops from the configuration values, as the device does, so
  an unknown that only a missing GSR would cause cannot show.
- Icarus prints a "sorry" for each constant select inside an `always_*` block. It only widens that
  block's sensitivity and does not change the results.
