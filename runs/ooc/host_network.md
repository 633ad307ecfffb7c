# Host network, out-of-context timing

`host_network` is the RGMII I/O cells (`rgmii_io`) around `host_network_fabric`, which holds the receive MAC and frame FIFO, the header parser, the frame builder and the transmit MAC. The fabric module is the one timed here, because nextpnr refuses the DELAYG and DDR cells out of context (they must connect straight to a top-level port, see `runs/ooc/rx_frontend.md`). Both clocks are held to 167 MHz, a third above their 125 MHz.

```
FILES="rtl/pkg/pcs_pkg.sv rtl/top/ethernet_pkg.sv rtl/common/synchronizer.sv rtl/common/reset_synchronizer.sv
  rtl/common/gray_decoder.sv rtl/host/mac_receive.sv rtl/host/mac_frame_fifo.sv rtl/host/ip_receive.sv
  rtl/host/ip_transmit.sv rtl/host/mac_transmit.sv rtl/host/host_network_fabric.sv"
SEED=n sh flow/ooc.sh host_network_fabric 167 build/ooc/host_network/seedn $FILES
SEED=1 sh flow/ooc.sh mdio_master 167 build/ooc/mdio_master rtl/host/mdio_master.sv
```

The four seeds ran side by side. The committed seed is the script default (1).

## Results

Post-route Fmax in MHz, both clocks constrained at 167 MHz.

| Clock | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
| --- | --- | --- | --- | --- |
| `host_clk` | 178.32 | 173.79 | 176.09 | 170.18 |
| `rx_clk` (rgmii_rxc) | 202.31 | 191.42 | 201.98 | 210.35 |

Every clock passes on every seed. The worst host paths are the frame builder's header multiplexer into its RAM write register (seeds 2 to 4) and, on seed 1, the update of the ICMP checksum for the echo reply, a one's-complement add in one cycle. The MDIO master alone reaches 211.77 MHz.

| Resource | `host_network_fabric` | `mdio_master` |
| --- | --- | --- |
| LUT4 (yosys) | 1,182 | 56 |
| CCU2C | 313 | 11 |
| TRELLIS_DPR16X4 | 3 | 0 |
| TRELLIS_FF | 1,146 | 64 |
| TRELLIS_COMB (nextpnr) | 2,000 | |
| DP16KD | 4 | 0 |

The four block RAMs are the receive frame FIFO (4,096 bytes, two) and the two transmit frame buffers (two). `host_network` with its I/O cells adds 5 DELAYG, 5 IDDRX1F and 6 ODDRX1F and a few LUTs. Counted with the carry cells as two LUTs each, the network side and the MDIO master come to about 1,890 LUTs against the 1,600 derived for them in the specification (MAC 500, ARP, IPv4 and UDP 800, MDIO 100, counters 200). That leaves about 1,110 of the requirement's 3,000 for the protocol, log streamer and bridges, which were derived at 1,400.

The routed delays between the two clocks, which nextpnr does not time, are at most 1.50 ns on every seed (seed 1: 1.13 ns host to rx, 1.26 ns rx to host), inside the 8 ns bound of the crossing list.

## What failed and the fix

The first run reached only 108 to 118 MHz on the host clock. Two paths were at fault. The transmit CRC and the parser took their byte straight from the DP16KD output, whose clock-to-out alone is about 4 ns, and the parser selected header fields by range compares on a binary byte index, each one a carry chain ahead of the flop enables.

```
Info: Max frequency for clock 'host_clk': 113.73 MHz (FAIL at 167.00 MHz)
Info:    routing  0.82  5.09 Net u_mac_transmit.memory.0.1_DOB2[1] (55,46) -> (54,42)
```

Both RAM outputs now go through a fabric register first, and the parser steps a one-hot position through the 42 header bytes. The second run reached 137 to 145 MHz, limited by the frame builder's header multiplexer, which again compared an 11-bit position against ranges, and by the ready signals toward the protocol layer and the parser, which were decoded from two state fields. The header is now a 42-entry byte array read with the position's low six bits, and both ready signals come from their own flops. The receive side's space check was also moved a cycle earlier, leaving one byte of the FIFO spare.

The third run passed on every seed, but with 1 to 3 MHz to spare on the host clock and, after a later change to the length check, 166.11 MHz on the receive clock of seed 4, where the FCS compare drove the RAM write enable of the length header. The header is now written from flops in the two cycles after the frame, which needs a preamble byte ahead of the SFD, and the header fields of the parser and the transmit sequencer's end-of-data compare were taken off the ready path.

| Run | host_clk, seeds 1-4 | rx_clk, seeds 1-4 | LUT4 | CCU2C |
| --- | --- | --- | --- | --- |
| First | 113.73, 117.87, 112.26, 113.88 | 170.01, 176.06, 172.15, 162.36 | 1,320 | 470 |
| Registered RAM outputs, one-hot parser | 141.70, 138.22, 137.04, 145.45 | 191.42, 189.29, 179.47, 198.45 | | |
| Header array, ready from flops | 170.10, 176.30, 175.47, 172.77 | 198.37, 186.08, 187.02, 186.57 | 1,231 | 310 |
| Length check a byte ahead | 170.01, 170.65, 177.56, 183.49 | 180.15, 187.51, 196.08, 166.11 (fail) | 1,223 | 313 |
| Length header from flops, end compare registered | 178.32, 173.79, 176.09, 170.18 | 202.31, 191.42, 201.98, 210.35 | 1,182 | 313 |

Not checked here: the I/O cell timing of `rgmii_io`, which only the full-design run with the pin constraints can time, and hold, which the out-of-context run does not report.

## Timed together with host_protocol

The first full-size run of the whole image (84% of the logic cells) reached only 96.8 and 103.9 MHz on the host clock. Both worst paths crossed from host_protocol into the network side without a register. The protocol's request ready ran through the parser's hold flag, the builder's copy ready and the frame FIFO's prefetch into `fetch_remaining`, about nine LUT levels. On the other seed the same chain began at host_rst, one flop whose route alone took 2.93 ns.

```
seed 1, 10.33 ns: u_host_protocol.packet_done -> request_ready -> u_ip_receive.request_held logic
  -> u_ip_transmit.body_icmp logic -> u_frame_fifo.advance -> fetch -> u_frame_fifo.fetch_remaining.DI
```

The two units had each passed alone but were never placed together, so we now also time them joined. The wrapper instantiates `host_network_fabric` and `host_protocol` as `monitor_top` connects them and drives host_rst and host_power_on_rst from `reset_synchronizer` flops, so the reset routes are timed. It is kept out of the repository. Both clocks are held to 167 MHz, with the four seeds side by side.

The network side changed as follows:

- The parser hands payload and echo bytes out through an output register and a spare behind it. request_ready and copy_ready now only load flops, and the FIFO's byte_ready comes from registered state flags and the spare.
- The FIFO decides a fetch from a flag for the bytes still to fetch instead of an 11-bit compare.
- The builder's local grant is a flop, and a job's fields are loaded one cycle after the choice. The header byte is selected in two registered steps (eight bytes, then six groups), and the end of the body comes from response_last or a precomputed count.
- host_rst drives only the gates of request_valid and response_ready, which keep the ports quiet from the first reset cycle, and four local copies (parser, builder and transmitter, FIFO read side, counters). Each copy is one cycle late. The processes carry `(* keep *)`, because yosys merges identical flops otherwise.
- The parser registers its ARP type compare, which is first needed eight bytes after the type.

The builder now spends three more cycles on each frame (LOAD and two PREPARE). It still fills a frame well ahead of the MAC, which adds 66 bytes of overhead on the line, and the testbench's back-to-back responses at line rate still pass.

| Run | host_clk, seeds 1-4 (MHz) | Worst path |
| --- | --- | --- |
| Joined, before | 160.98, 159.39, 148.41, 150.26 (all fail) | protocol store write multiplexer |
| Parser output register and spare, FIFO fetch flag, reset copies | 161.37, 154.75, 151.91, 155.81 (all fail) | combinational grant into the parser state, host_rst into the builder's body flags |
| Registered grant, fields loaded in LOAD, body end precomputed | 128.34, 149.61, 152.04, 146.39 (all fail) | host_rst through the builder's response ready into the store's sender |
| Store output register and spare, parser flags from the state directly | 174.92, 169.66, 160.88 (fail), 169.00 | builder header multiplexer, 42 bytes in one step |
| Two-step header select, ARP type registered, protocol header words formed ahead | 175.35, 167.20, 177.90, 167.59 | host register read multiplexer, store job ready |
| Reset copies kept apart, bridge copies | 167.50, 173.67, 168.61, 176.40 | access status into the answer count, store slot base |
| One-hot host register read, last-word flag | 168.66, 170.36, 168.75, 171.29 | host_rst through the readout ready gate into the executor |
| Access status flag, store slot base registered, job ready without reset | 180.15, 175.47, 168.27, 175.72 | block RAM clock-to-out into the fabric registers |
| Readout take without the reset gate (final) | 174.16, 179.79, 174.92, 171.59 | ICMP checksum add in the parser (seeds 1, 2), slot-in-use into the executor (seed 3, five LUTs), IPv4 length check (seed 4) |
| Slot-in-use as two compares (dropped) | 176.77, 173.97, 172.27, 163.99 (fail) | store state into its read address |
| `host_network_fabric` alone, final | 179.69, 184.81, 179.31, 174.52 | |

In the final joined run every host path that crosses between the two units starts at a flop and passes the reset gate and two or three more LUT levels. Every worst path now lies inside one unit. The receive clock reached 175.90 to 197.47 MHz joined and 191.24 to 206.65 MHz alone, and the routed delays between the two clocks are at most 1.96 ns. The joined netlist grew from 3,771 to 3,793 LUT4 and from 3,802 to 4,019 flip-flops, with 696 CCU2C. The fabric alone has 1,235 LUT4, 316 CCU2C and 1,238 flip-flops.

```
Info: Max frequency for clock 'host_clk': 171.59 MHz (PASS at 167.00 MHz)
Info: 1.85 ns logic, 3.97 ns routing
```

The last change in the table made seed 4 worse through placement alone and was taken back, so the final RTL is the run before it. Not checked here: the full-size run with the new RTL, which has to confirm that the host clock now closes on the device, and hold.

## Reset copies per unit and a header byte register

The fourth full-size run missed the host clock on every seed (78 to 123 MHz), with two paths that are mostly route:

```
seed 1  9.14 ns (7.74 ns routing)  host_rst -> u_host_protocol.u_store.spare_full.LSR
seed 4  9.91 ns (8.61 ns routing)  u_frame_fifo.byte_data -> u_ip_receive.ip_fixed_ok.CE
```

On seed 1 the one host_rst flop fed the port gates of both host units, the MDIO master, the log ring and the SRAM readout FIFOs, and its route to the response store's gate alone took 2.50 ns. `monitor_top` now registers a copy of host_rst for each of these units (`network_rst`, `protocol_rst`, `mdio_rst`, `log_host_rst`, `sram_host_rst`), and host_rst itself drives only those five flops. Inside the unit the copy drives the port gates and the block copies as before. Each port gate now closes on the unit copy and opens only when the block copy behind it has also been released, so the gates of `request_valid` and `response_ready` read `host_rst || receive_rst` and `host_rst || transmit_rst`. Every host port therefore stays closed from the first reset cycle of either side to the last one. The host logic leaves reset one cycle later than before, and the ports open two cycles later.

On seed 4 the frame FIFO's byte register fed the compares and enables of about thirty header flops in the parser. The parser now registers each header byte with its one-hot position (`header_byte`, `header_at`, `header_step`) and checks it a cycle later, so each FIFO data bit has 7 or 8 loads instead of 28 to 32. A state HEADER_END waits for the last byte's update before CHECK, which adds one cycle to every frame.

| Run | host_clk, seeds 1, 2 (MHz) | rx_clk, seeds 1, 2 (MHz) | LUT4 | TRELLIS_FF |
| --- | --- | --- | --- | --- |
| `host_network_fabric`, before | 179.69, 184.81 | 191.24, 198.06 | 1,235 | 1,238 |
| `host_network_fabric`, after | 183.22, 179.92 | 206.83, 192.86 | 1,210 | 1,290 |

Both clocks were held to 167 MHz. The worst host path is still the ICMP checksum update in the parser on both seeds (5.46 and 5.56 ns), which the change did not touch. Out of context the unit is too small for the die-crossing routes of the full design, so the figures show only that nothing got worse. The full-size run has to show the effect.

We also timed the two units joined, in the wrapper described above with host_rst from a synchronizer flop and, after the change, the two unit copies registered from it as `monitor_top` does. In the joined netlist host_rst went from 21 loads to 2, and the copies have 6 (network) and 16 (protocol). Every copy is a flop of its own in the netlist.

| Joined run | host_clk, seeds 1, 2 (MHz) | Worst path | LUT4 | TRELLIS_FF |
| --- | --- | --- | --- | --- |
| Before | 174.67, 171.94 | executor state in host_protocol (seed 1), executor state into the answer status enable (seed 2) | 3,816 | 4,019 |
| After | 180.12, 174.00 | ICMP checksum update in the parser, both seeds | 3,813 | 4,073 |

`make unit-host-network` passes 116 checks with none failing, and `make unit-host-network-spoil` fails one check, as it must. A copy of the parser that goes from HEADER straight to CHECK, so that the last header byte is checked too late, fails 20 checks in the same testbench (the ARP request for another address is answered, and the echo reply carries wrong addresses).

The top-level cases `basic` (49 checks) and `reset_host` (51 checks) pass with none failing on this RTL, with the page table change but before the two-cycle timebase decode in `host_protocol`. Not checked here: the top-level cases on the timebase decode, the full-size run, which has to show whether the host clock now closes on the device, and hold.

## Output stage on the frame FIFO and a registered byte ready

In the fifth full-size run (`runs/2026-12-22-full-5`) the host clock missed on both routed seeds through the handshake between the protocol, the parser and the frame FIFO:

```
seed 1  9.85 ns (8.19 ns routing)  u_ip_receive.spare_full (112,73) -> u_frame_fifo.fetch_remaining (68,7)
seed 4  9.75 ns (8.35 ns routing)  u_host_protocol.executor_rst (85,69) -> u_ip_receive.spare_full (120,86)
```

On seed 1 one route from `spare_full` to the `byte_ready` LUT took 5.12 ns, and the FIFO then ran `byte_ready` through `consume`, `advance` and `fetch` into `fetch_remaining`, the read pointer and the block RAM clock enable. Ten of the 20 worst host endpoints of seed 1 and 19 of seed 4 are this chain. The others are `executor_rst` through the protocol's `request_ready` gate into the parser's output stage (one on each seed, see `runs/ooc/host_protocol.md`) and, on seed 1, the response store's `spare_full` into its read address (nine endpoints, 8.65 to 8.69 ns, 5.21 ns on one route).

The parser now drives `byte_ready` from a flop, set from the next values of its take-all and streaming flags and of `spare_full`, with the same value in every cycle as before. The FIFO hands its bytes to the parser through a two-entry output stage, an output register and a spare, so `byte_ready` only loads the stage, and the fetch and consume decisions look at the stage's spare flag instead of the parser. Every route between the two units now starts and ends at a flop with at most one LUT on the far side. `frame_open` stays high until the stage has handed on the last byte of the frame, and the next frame waits in IDLE until the stage is empty, so the parser always sees each frame close. A byte reaches the parser one cycle later than before, which adds one host cycle to every frame.

Post-route Fmax in MHz of `host_network_fabric` alone, both clocks held to 167 MHz:

| Run | host_clk, seeds 1-4 | rx_clk, seeds 1-4 | LUT4 | TRELLIS_FF |
| --- | --- | --- | --- | --- |
| Before | 183.22, 179.92, 176.62, 181.26 | 206.83, 192.86, 209.29, 191.90 | 1,210 | 1,290 |
| After | 180.80, 178.92, 178.51, 180.83 | 199.76, 214.27, 203.38, 197.98 | 1,231 | 1,308 |

We also timed the network fabric and `host_protocol` joined as `monitor_top` connects them, with host_rst from a synchronizer flop and the two unit copies (`network_rst`, `protocol_rst`) registered from it, the four seeds side by side at 167 MHz:

| Joined run | host_clk, seeds 1-4 (MHz) | LUT4 | TRELLIS_FF |
| --- | --- | --- | --- |
| Before | 178.28, 181.49, 168.89, 173.16 | 3,829 | 4,105 |
| After | 177.02, 178.67, 169.41, 168.86 | 3,805 | 4,125 |

The worst joined paths after the change lie inside one unit: the protocol's stream backlog into the reset of `stream_age` (seed 1), the transmit buffer's block RAM into its byte register (seed 2), the ICMP checksum update in the parser (seed 3) and the sequence flag `is_next` into the executor state (seed 4). Out of context the units sit close together, so the figures show only that nothing got worse. The full-size run has to show the effect on the routes across the die.

`make unit-host-network` passes 116 checks with none failing, and the top-level cases `host_network`, `host_protocol`, `register_map`, `host_first_cycle`, `reset_host` and `basic` pass. A request frame whose SFD comes in the first 4 host cycles after a host reset is still dropped and one from the fifth cycle on is answered `SESSION`, as before. Not checked here: the full-size run, the I/O cells of `rgmii_io` and hold.

## Receive DELAYG

The DELAYG of RXD and RX_CTL in `rgmii_io` went from 40 to 16 taps after the pin timing of full-size
run thirteen (`runs/2026-12-22-full-13/pins.md`). Only that parameter value changed, and
`host_network_fabric`, the part timed here, is untouched, so the figures above still stand. nextpnr
refuses the DELAYG out of context, so no out-of-context run covers the change.

## Receive delay search

The five receive DELAYG cells became DELAYF cells, moved by `rgmii_delay_search` (osc domain), and
the receive MAC now reports the end of every burst with its FCS and symbol status. In
`host_network_fabric` that adds two status flops and the `receiving` level on the PHY clock, and
the host-clock logic is unchanged. nextpnr refuses DELAYF out of context as it does DELAYG, so the
fabric and the search are timed apart, with the same file list as above plus
`rtl/common/skid_buffer.sv` for the fabric, and for the search:

```
SEED=n sh flow/ooc.sh rgmii_delay_search 167 build/ooc/rgmii_delay_search/seedn \
  rtl/common/synchronizer.sv rtl/common/gray_decoder.sv rtl/rx/rx_delay_control.sv rtl/host/rgmii_delay_search.sv
```

Both clocks of each unit were held to 167 MHz, the four seeds side by side. The osc clock of the
search needs only 33 MHz (25 MHz and a third), so `flow/ooc.sh` reports a FAIL for it at 167 MHz
and exits with an error although it passes its own target by a factor of three and a half.

| Unit and clock (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
| --- | --- | --- | --- | --- |
| `host_network_fabric` before (7ae074a), `host_clk` | 175.13 | 187.55 | 179.76 | 183.86 |
| `host_network_fabric` before (7ae074a), `rx_clk` | 196.81 | 205.00 | 204.12 | 183.96 |
| `host_network_fabric`, `host_clk` | 178.79 | 185.12 | 181.19 | 182.62 |
| `host_network_fabric`, `rx_clk` (rgmii_rxc) | 194.10 | 198.29 | 200.48 | 199.24 |
| `rgmii_delay_search`, `rx_clk` (rgmii_rxc) | 702.25 | 648.93 | 663.57 | 648.51 |
| `rgmii_delay_search`, `clk` (osc, needs 33) | 121.97 | 121.79 | 119.33 | 115.31 |

The worst osc paths of the search are the width compare of the widest run and the probe tap adder,
each a carry chain. The routed delays between the clocks are at most 2.10 ns (host to rx) and
1.37 ns (rx to host) in the fabric, and at most 1.26 ns from rgmii_rxc to osc in the search,
inside the 8 ns bound of the Gray burst counts.

| Netlist (yosys) | LUT4 | CCU2C | TRELLIS_FF | DP16KD |
| --- | --- | --- | --- | --- |
| `host_network_fabric`, before (7ae074a) | 1,270 | 343 | 1,371 | 4 |
| `host_network_fabric`, after | 1,277 | 343 | 1,373 | 4 |
| `rgmii_delay_search` with its `rx_delay_control` | 210 | 41 | 168 | 0 |

The fabric moves within the spread of the seeds, as two flops and a level on the PHY clock should.
The figures come from commit 42340f8 for the fabric and 7b2d4d0 for the search. Not checked here:
the DELAYF and IDDRX1F cells, which only the full-size run places, and hold.

## Response bytes registered in the frame builder

In full-size run fourteen the frame builder sat at the top centre and the protocol's response store
at the bottom centre, and two groups of host paths missed through `ip_transmit`. The protocol's reset
gate on `response_valid` fed the builder's take, state and write enables (seed 2, -0.180 ns, 5 LUT
levels, 6.885 ns routing), and on seed 4 the builder's own state reached its state enables through
a LUT that also takes `response_last` from the store, so the placer pulled that LUT towards the
bottom of the die:

    seed 4  -0.458  8.458 = 1.655 + 6.803  7 levels  u_ip_transmit.state[1] -> u_ip_transmit.state[2].CE
      through state > header_end > ring_room > take_local > u_host_protocol.u_store.response_last > state

The builder now registers the body bytes of both sources once, in `body_valid`, `body_byte` and
`body_last`, before any enable sees them, and writes from those flops a cycle later. The ready flags
`body_udp` and `body_icmp` are still flops with the same value in every cycle as before. Each is set
from a pulse formed with `header_end` and cleared from the raw valid and last of its source, which
is one LUT. The job is chosen from `start_ready`, the room decision registered once more, and from
`response_pending`, a copy of `response_valid` registered a cycle late. The store holds its valid
until the first byte is taken, and no byte is taken before the choice, so the late copy is never
stale. yosys did not take the builder's state for an FSM by its own rule, so it is marked for one-hot
coding. The protocol's `response_valid` now comes straight from the store's output flop (see
`runs/ooc/host_protocol.md`), so every signal of the response stream crosses from a flop into at
most one LUT here.

In the netlist of `ip_transmit` alone the builder's state and write enables now take at most two LUT
levels, where the state into the write data and address enables took four. A frame is complete one
cycle later than before, and a job starts in the fifth idle cycle instead of the fourth.

The fabric was run with every file of `rtl/common` (it now instantiates `skid_buffer`) and the
network files listed at the top, both clocks held to 167 MHz, post-route Fmax in MHz:

| RTL | host_clk, seeds 1-4 | rx_clk, seeds 1-4 | LUT4 | TRELLIS_FF |
| --- | --- | --- | --- | --- |
| Before (78bf8a2) | 185.49, 182.58, 182.38, 180.21 | 209.07, 204.88, 214.64, 194.21 | 1,269 | 1,372 |
| Registered body bytes (db10d83) | 180.96, 178.76, 186.39, not run | 198.18, 202.02, 192.79, not run | | |
| One-hot state (518ccac) | 171.35, 183.12, 181.69, 177.30 | 199.72, 203.58, 219.83, 204.54 | 1,283 | 1,391 |

The worst host path of the final RTL is the ICMP checksum update in the parser on every seed (5.46
to 5.84 ns), which the change does not touch. Before, seed 3 was limited by the builder itself
(`body_icmp` into the write address enable, 5.48 ns). Seed 1 lost 14 MHz on that checksum path by
placement alone and keeps 2.6% over 167 MHz. Out of context the units sit close together, so the
routes across the die do not show here.

`make unit-host-network` passes 119 checks with none failing, and `make unit-host-network-spoil`
fails one check, as it must. `make tb` passes its 26 cases. Not checked here: the full-size run,
the I/O cells of `rgmii_io` and hold.

## Receive frame FIFO on the shared dual-clock FIFO

The receive frame FIFO now uses `dual_clock_fifo` in commit mode (b520e8e). Post-route Fmax of
`host_network_fabric` at 167 MHz from `flow/ooc.sh` with the files above plus
`rtl/common/gray_encoder.sv`, `rtl/common/skid_buffer.sv` and, after the change,
`rtl/common/dual_clock_fifo.sv`, seeds 1 and 2, two runs side by side at a time:

| RTL | rx_clk, seeds 1, 2 (MHz) | host_clk, seeds 1, 2 (MHz) | Worst paths |
| --- | --- | --- | --- |
| Before (775a31f) | 201.37, 193.84 | 180.73, 184.67 | |
| After (b520e8e) | 164.10 (fail), 158.40 (fail) | 146.86 (fail), 167.31 | rx: the full compare and the discard into `write_pointer` of the FIFO (6.10 and 6.31 ns, 4.0 ns routing); host: `ip_length` into `ip_length_ok` in `ip_receive` |

    seed 1 rx_clk  u_frame_fifo.u_fifo.write_pointer -> u_frame_fifo.u_fifo.write_pointer.DI   2.06 ns logic, 4.04 ns routing
    seed 2 rx_clk  u_frame_fifo.u_fifo.read_pointer_seen -> u_frame_fifo.u_fifo.write_pointer.DI 2.26 ns logic, 4.05 ns routing

The write side of the shared FIFO misses a third above the receive clock: the MAC's store waits on
`write_ready` (full compare of the registered read pointer) and the write pointer's next value
selects between the increment and the committed pointer of a discard. The old FIFO had a registered
room flag with one byte spare. This is not fixed. A registered ready with a spare slot in commit
mode is the likely fix. The host path lies in `ip_receive`, which did not change, so it is placement.
Synthesis sizes (`synth_ecp5 -nowidelut`, flat): 1,260 LUT4, 290 CCU2C and 1,435 flip-flops after,
against 1,281, 343 and 1,393 before. Seeds 3 and 4, the joined run with `host_protocol` and hold were
not run.
