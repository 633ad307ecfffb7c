# host_protocol out of context

The unit takes one request at a time from the network. A two-byte buffer feeds the header into the
executor, which classifies the request in three registered steps (differences, sequence lookup,
decision), waits until the slot it will write has left the sender, and then executes. Responses are
built whole in a 2,048 x 64 block RAM of ten 192-word slots (eight for the window, one for the log
stream packet and one scratch slot for answers that are not stored), and a sender plays a slot out
while the executor works on the next request. Host registers take three cycles, and the three
register bridges answer through a registered multiplexer.

## Command

Each seed was run from the repository root as

    SEED=1 sh flow/ooc.sh host_protocol 167 build/hostproto/ooc_v_s1 rtl/common/synchronizer.sv \
      rtl/common/gray_decoder.sv rtl/host/register_bridge.sv rtl/host/host_registers.sv \
      rtl/host/response_store.sv rtl/host/host_protocol.sv

with yosys 0.69 and nextpnr-ecp5 0.11.1, the four seeds side by side. Only the second Fmax line of
each log, after routing, counts.

## Results

Every seed meets 167 MHz after routing.

| Seed | host_clk Fmax (MHz) | Slack at 167 MHz (ns) |
| --- | --- | --- |
| 1 | 169.23 | 0.08 |
| 2 | 179.79 | 0.43 |
| 3 | 176.09 | 0.31 |
| 4 | 175.53 | 0.29 |

The worst path on seed 1 runs from the registered host register offset through the read
multiplexer of the lower half of the region. It is mostly routing:

    Info:   clk-to-q  0.40  0.40 Source u_registers.decode_offset_TRELLIS_FF_Q_1.Q
    Info:      setup  0.00  5.91 Source u_registers.pending_low_TRELLIS_FF_Q_27.DI
    Info: 1.48 ns logic, 4.43 ns routing
    Info: Max frequency for clock 'host_clk': 169.23 MHz (PASS at 167.00 MHz)

The other clocks in the run carry only the far halves of the bridges (the core clock reached 350
to 420 MHz in every run). nextpnr reports the delays between clocks without timing them:

    Info: Max delay posedge core_clk -> posedge host_clk: 1.78 ns
    Info: Max delay posedge osc_clk  -> posedge host_clk: 1.71 ns
    Info: Max delay posedge sram_clk -> posedge host_clk: 1.73 ns

## Utilization

The flat run has 2,535 LUT4, 379 CCU2C, 2,652 flip-flops, 8 DP16KD and no multiplier. Counting each
carry cell as two LUTs that is about 3,290 LUTs, above the 3,000 that the requirements table gives
the RGMII host port and the register bus together, before the MAC, ARP and IP layers are counted.
The 8 block RAMs leave 12 of the 20 for the rest of the port. The block figures come from
`synth_ecp5 -nowidelut -noflatten` on the same files read with `read_slang --keep-hierarchy`.

| Block | Module | LUT4 | CCU2C | FF | DP16KD |
| --- | --- | --- | --- | --- | --- |
| Executor, header, session and window state | `host_protocol` | 1,542 | 233 | 1,142 | 0 |
| Host region, log indices, MDIO, counters | `host_registers` | 592 | 116 | 528 | 0 |
| Response RAM and sender | `response_store` | 146 | 18 | 465 | 8 |
| Bridge to core, sram and osc (each) | `register_bridge` | 60 | 4 | 144 | 0 |
| Timebase synchronizer and Gray decoder | `synchronizer`, `gray_decoder` | 71 | 0 | 64 | 0 |
| Total | | 2,531 | 379 | 2,631 | 8 |

The per-block figures are from the build before the request buffer, which added 4 LUT4 and 21
flip-flops to the flat count. The largest single items are the 64-bit store write multiplexer (five
sources), the 128-bit header, the 32-bit session, sequence and index arithmetic and the 25-register
read multiplexer. We did not try to bring the unit under its share.

## Changes that decided the design

The first complete build missed by a third, and every step after it took a specific path off the
critical list. The product `slot x 192` in the slot base had been inferred as a MULT18X18D, which the
requirements table does not allow, so the base is now a table of ten constants, and the bases are
multiples of 64 so that a header word address is an OR.

| Build | LUT4 | CCU2C | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Worst path |
| --- | --- | --- | --- | --- | --- | --- | --- |
| First complete | 2,609 | 543 | 111.82 | not run | not run | not run | store word select into the RAM write address |
| Narrow spans, staged store writes | 2,516 | 385 | 121.76 | not run | not run | not run | slot product in a MULT18X18D |
| Slot base table, running store pointers | 2,595 | 370 | 132.43 | not run | not run | not run | slot-in-use check into the execute enables |
| Slot wait stage, three-cycle host registers, registered starts | 2,572 | 370 | 140.21 | not run | not run | not run | stream decision into the request source enables |
| Registered stream decision, precomputed checks and lengths, registered answers | 2,511 | 375 | 157.11 | 152.25 | 138.08 | not run | next-state decode of the executor |
| Executor recoded one-hot | 2,500 | 375 | 168.80 | 147.45 | 143.25 | not run | request ready into the header enables |
| Flags for the sequence and opcode checks, RAM hold register | 2,516 | 379 | 164.37 | 176.90 | 169.23 | 178.76 | request ready into the next state |
| Two-byte request buffer (final) | 2,535 | 379 | 169.23 | 179.79 | 176.09 | 175.53 | host register read multiplexer |

The executor only became an FSM that yosys recodes one-hot once the slot wait stage chose its next
state from a flag instead of a stored state value. The request buffer makes the ready output a flop.
It takes no byte of the next packet before the executor is back in IDLE, so the source address,
port and length at the port always belong to the bytes held.

## Simulation and what was not checked

The unit testbench `tb/unit/host_protocol` (`make unit-host-protocol`) passed 658 checks with none
failing on the final RTL, and its copy with the expected IDENTITY value spoiled failed, as it must.
Faults planted in copies of the RTL were caught: a window of four instead of eight, an open
accepted without the open number, a WRITE that goes on past a failing register, a release that
ignores the generation, a session error dropped without an answer, capture statuses in the wrong
order within their byte, and a 5-word record read as 4 words in the stream (the last only after the
stream case was given a record across the end of a full packet). A bridge that never looks at the
destination reset went unnoticed, because the far half answers DOMAIN_RESET itself while its domain
is in reset. The check on the host side matters only when the far clock stops during the reset,
which the testbench does not do.

Hold was not checked, because the log of this flow has no hold analysis. The bridges' far halves
were placed with the unit, so their routed crossing delays say little about the full design. The
readout share at the log's maximum rate (462 Mb/s) was not measured, since the testbench has no
network model of the wire time.

## Timed together with the network

The first full-size run of the whole image reached 96.8 and 103.9 MHz on the host clock, with the worst paths crossing from this unit into the network side (see `runs/ooc/host_network.md`). We now time the unit joined with `host_network_fabric` in a wrapper that connects them as `monitor_top` does, with host_rst from a synchronizer flop, at 167 MHz on four seeds. Before the changes the joined run failed on every seed (160.98, 159.39, 148.41 and 150.26 MHz), and its worst path on seed 1 was the store write multiplexer.

On this side, every port of the two streams now comes from flops through at most one LUT, the one that carries the reset gate:

- request_ready is the buffer's room gated with host_rst, and the executor takes a byte on request_valid and the room alone. The source fields are loaded a cycle after each take, which the network allows, since it starts on the next header only after the last byte has gone.
- The response store sends through an output register and a spare, so response_ready only loads flops. Valid and last come from flops, the replay flag is folded into the buffer as the second word is loaded, and a new job starts only once both registers are empty, which keeps the fields at the port until the last byte.
- host_rst drives only the port gates and local copies for the executor, the host registers, the store and each bridge. A bridge issues only while neither its reset nor host_rst is asserted.

Inside the unit, the FINISH header words are formed a cycle ahead, the copy counters are loaded in every CHECK, the host register read is an AND-OR on a one-hot select, and the access status, the last-word compare and the store's slot base are registered flags or values. The executor counts readout words without the reset gate.

| Run | host_clk, seeds 1-4 (MHz) | Worst path |
| --- | --- | --- |
| Joined, before | 160.98, 159.39, 148.41, 150.26 (all fail) | store write multiplexer |
| Joined, final | 174.16, 179.79, 174.92, 171.59 | network checksum and length checks, slot-in-use into the executor here (seed 3, five LUTs) |
| `host_protocol` alone, final | 168.58, 180.83, 187.37, 179.50 | access done into the answer status enable (seed 1) |

Alone the unit has 2,581 LUT4, 384 CCU2C and 2,777 flip-flops, against 2,535, 379 and 2,652 before. The unit testbench passes 658 checks with none failing, and its spoiled copy fails as before. Not checked here: the full-size run with the new RTL, and hold.

## Reset copy from the top and wider port gates

In the fourth full-size run the worst host path of seed 1 began at host_rst, ran through the `response_valid` gate, the network's `response_ready` and the sender's accept, and ended on the reset of `spare_full`. The route from the single host_rst flop to the gate took 2.50 ns of the 9.14 ns. The unit now takes `protocol_rst`, its own copy registered in `monitor_top`, as host_rst (see `runs/ooc/host_network.md`).

The port gates hold off from the first cycle of host_rst to the last cycle of the block copy behind the port. `request_ready`, `readout_request_valid`, `readout_ready` and the log ring's read enable use `executor_gate` (host_rst and `executor_rst`), and `response_valid` uses `store_gate` (host_rst and `store_rst`). The bridges already issued only while neither host_rst nor their own copy was asserted.

| Run | host_clk, seeds 1, 2 (MHz) | Worst path | LUT4 | TRELLIS_FF |
| --- | --- | --- | --- | --- |
| `host_protocol`, before | 186.60, 182.45 | sequence compare into `is_recent` (seed 1), timebase synchronizer into `timebase_low` (seed 2) | 2,595 | 2,777 |
| `host_protocol`, after | 182.58, 191.53 | request item into the executor state (seed 1), `header_full` into the executor state (seed 2) | 2,588 | 2,777 |

Both clocks were held to 167 MHz. The change is one LUT input on each gate, and the differences are placement.

Seed 3 of the same full-size run was limited by the epoch source, the 32-bit Gray decode of the timebase in one cycle (8.11 ns, 11 LUT levels, 5.56 ns routing). The two halves are now decoded separately and registered, and the lower half takes the parity of the upper half in a second cycle. The epoch is therefore one host cycle older, which no rule depends on.

| Run | host_clk, seeds 1, 2 (MHz) | Worst path | LUT4 | TRELLIS_FF |
| --- | --- | --- | --- | --- |
| Gates and timebase decode in two cycles | 179.60, 164.72 (fail); seeds 3, 4: 174.67, 186.81 | request buffer into the executor state (seed 1), header into `session_match` and the window length RAM (seed 2) | 2,588 | 2,809 |

Neither worst path passes through the timebase or a port gate. The seed 2 path (6.07 ns, 4.60 ns routing) is older logic that this placement spread out, so the miss at 167 MHz is placement, and seeds 3 and 4 of the same RTL pass with 5% and 12% to spare. `make unit-host-protocol` passes 658 checks with none failing on both versions, and the copy with the expected IDENTITY spoiled fails, as it must.

## Gate copy and the store's drained flag

In the fifth full-size run (`runs/2026-12-22-full-5`) the worst host path of seed 4 began at `executor_rst`, the executor's reset copy, and ran through the `request_ready` gate into the parser's output stage in the network (9.75 ns, 8.35 ns routing, see `runs/ooc/host_network.md`). `executor_rst` resets several hundred flops, so the placer puts it among them, far from the port. The four port gates of the executor and the one of the store now take `port_rst`, a copy of host_rst of their own with `(* keep *)`, which has the same timing as the block copies, so every port still closes from the first cycle of host_rst to the last cycle of the block copy behind it. `request_ready`, `readout_request_valid`, `readout_ready`, the log read enable and `response_valid` each hang on that flop, host_rst and local flops only. In the netlist of `flow/synth.sh` `port_rst` has 5 loads and `executor_rst` 327.

Nine of the 20 worst host endpoints of seed 1 were the response store's read address, reached from `spare_full` of its output stage (8.65 to 8.69 ns, 5.21 ns on one route). The output stage sits by the network and the read address by the block RAM. The store now starts the next job from `drained`, a flop that says the stage was empty and the sender idle in the cycle before. Nothing enters the stage while the sender is idle, so the late flag is never wrong, and a job that waits for the last byte of the one before starts one cycle later than before.

We also tried making `request_ready` a flop, set from the next buffer state. It is the same signal cycle for cycle, but its input cone shares the executor's state decode, and the joined run (see `runs/ooc/host_network.md`) fell to 153.02 and 153.19 MHz on seeds 1 and 2, limited by the executor state into the stream index. It was taken out again.

Post-route Fmax in MHz of `host_protocol` alone at 167 MHz, the four seeds side by side:

| Run | host_clk, seeds 1-4 | Worst path | LUT4 | TRELLIS_FF |
| --- | --- | --- | --- | --- |
| Before | 179.60, 164.72 (fail), 174.67, 186.81 | request buffer into the executor state (seed 1), header into `session_match` (seed 2) | 2,588 | 2,809 |
| Registered `request_ready` (dropped) | 160.72 (fail), 170.04, 157.98 (fail), 164.93 (fail) | executor state decode into the answer and stream enables | | |
| Gate copy and drained flag (final) | 190.40, 178.22, 189.11, 186.32 | header into `open_repeat` (seed 1), store state into its read address (seed 2, 4.68 ns routing), header into `settle_to_execute` (seeds 3, 4) | 2,573 | 2,811 |

`make unit-host-protocol` passes 658 checks with none failing, and the copy with the expected IDENTITY spoiled fails, as it must. Not checked here: the full-size run and hold.

## Copy decided from registered flags

In the full-size run of the committed seed the worst host path (7.49 ns against 8.00) began at `host_generation` in the log ring, at the bottom of the die, and ran through the generation compare of the finished copy (5 LUT levels) and the enable of `answer_status` (4 more) into the enable of `answer_count`. The copy now gathers two flags while it runs, `ring_dropped` for a ring seen inactive and `generation_moved` for a generation that differs from the one taken when the request was checked, and is decided from them in `copy_decide`, a cycle after `copy_complete`. The compare ends in a flop, and the answer enables see only local flops.

The decision is one host cycle later than before, so the flags cover the cycle in which the live signals used to be read, and every `LOG_READ` keeps its outcome. The generation changes only while the ring is inactive, so a change inside the copy always gives `DOMAIN_RESET` first. A stream packet whose copy sees the ring go inactive in that last cycle is now dropped like one that saw it earlier, where before it was sent. A response to `LOG_READ` or a stream packet starts one host cycle later, and no document gives that time in cycles.

Two testbench cases reset the ring during a 40-word `LOG_READ`, at its first read and in the first cycle with `copy_complete` set, and expect `DOMAIN_RESET` without data. Both pass on this RTL and on the RTL before it. The second fails on a copy decided from the flags at `copy_complete`, without the extra cycle (status OK), and both fail when `ring_dropped` is never set (ADDRESS and OK), each tried in a copy of the tree.

The worst paths of three seeds of that build ended in checks of the header in EXECUTE and LOOKUP: the count limit (seed 1, through three carry chains), the window bit of the request's slot in `is_recent` (seed 2) and the open sequence compare in `open_repeat` (seed 3). The three count limits, the window bit and the open sequence compare are now flags set in CLASSIFY, and EXECUTE and LOOKUP pick among them.

Post-route Fmax in MHz of `host_protocol` alone at 167 MHz, the four seeds side by side:

| RTL | host_clk, seeds 1-4 | Worst path | LUT4 | TRELLIS_FF |
| --- | --- | --- | --- | --- |
| Before (main at 91bdca5) | 185.39, 188.39, 175.50, 180.47 | `release_span` into `release_fits` (seed 1), access done into the `answer_count` enable (seed 2), store state into its read address (seed 3), header into `open_repeat` (seed 4) | 2,592 | 2,814 |
| Copy decided from flags (5f34dbf) | 182.78, 169.32, 187.02, 187.97 | header into `count_ok` (seed 1), `sequence_ahead` into `is_recent` (seed 2), header into `open_repeat` (seed 3) | | |
| Header checks registered in CLASSIFY (a26a339) | 191.46, 177.87, 169.61, 178.22 | executor state into the store pointer (seed 3, 5.90 ns, 4.13 ns routing), access status into `access_start` (seed 4) | 2,599 | 2,821 |

    Info:   clk-to-q  0.40  0.40 Source state_TRELLIS_FF_Q_14.Q
    Info:      setup  0.29  5.90 Source store_pointer_TRELLIS_FF_Q_9.LSR
    Info: 1.76 ns logic, 4.13 ns routing
    Info: Max frequency for clock 'host_clk': 169.61 MHz (PASS at 167.00 MHz)

Every seed passes, but the lowest seed has 1.6% to spare at 167 MHz rather than the 10% of the best. The paths left are the executor's own state decode, spread by placement, and no seed shows the same one twice. `make unit-host-protocol` passes 666 checks with none failing, and the copy with the expected IDENTITY spoiled fails, as it must. Not checked here: the full-size run, the joined run with `host_network_fabric`, and hold.

## Handshakes across the die and enables from flops

Full-size run fourteen missed the host clock on three seeds (116.50, 123.72 and 118.23 MHz, seed 1
at 126.04). In that placement the network sits at the top centre by the RGMII pins and this unit
at the bottom centre by the SRAM controller and the log ring, so every route between the two takes
6 to 7 ns. Apart from the frame FIFO's `spare_valid`, which was fixed in the FIFO, the host paths
under the 0.24 ns we want fall into three groups:

    seed 2  -0.180  8.180 = 1.295 + 6.885  5 levels  u_host_protocol.port_rst -> u_ip_transmit.write_data[6].CE
    seed 4  -0.458  8.458 = 1.655 + 6.803  7 levels  u_ip_transmit.state[1] -> u_ip_transmit.state[2].CE
    seed 4  -0.197  8.197 = 1.402 + 6.795  4 levels  u_host_protocol.open_length_ok -> settle_to_execute.LSR
    seed 4  -0.099  8.099 = 0.755 + 7.344  2 levels  u_host_protocol.packet_done -> packet_done.CE
    seed 4   0.295  7.705 = 1.042 + 6.663  2 levels  u_fabric.transmit_rst -> u_store.spare_full.LSR
    seed 3   0.553  7.447 = 1.115 + 6.332  4 levels  u_store.state[2] -> u_store.read_address[0].DI

The first two are the response stream. Our reset gate on `response_valid` (port_rst and host_rst)
fed the frame builder's take, state and write enables on the far side, so a reset ran through logic
at both ends of the route (seed 1 shows the same path from `protocol_rst`). The network closes
`response_ready` and `request_valid` from its own copy of host_rst, which `monitor_top` registers in
the same cycle as ours, so our gates on `response_valid` and `request_ready` only repeat a window
that is already closed. Both now leave without them. `response_valid` is the store's output flop,
which its reset clears from the second reset cycle on, and `request_ready` is the buffer's room, with
`taken_last` set in reset so that the ready stays low while `executor_rst` is asserted and for one
idle cycle after. On the network side the builder takes the response bytes into flops before any
enable sees them (see `runs/ooc/host_network.md`).

The other three groups are our own enables reached through logic from flops that the placer spread
out. `packet_done` is now set from `last_taken`, the registered take of a last byte, one cycle later,
and the byte take no longer looks at it, because no byte of the next packet is buffered before IDLE.
`settle_to_execute` is loaded in DECIDE from `execute_next`, which LOOKUP forms from the registered
checks. The store's read address follows the waiting job's base in every idle cycle, so the start of
a job no longer selects it through `take_waiting`. The first out-of-context build of these changes
failed seed 1 at 162.65 MHz on the opcode compare into the sync reset of `expected_length` (5 LUT
levels, seed 3 had the same path), so the expected length now comes from the registered `is_write`
in LOOKUP. The region mask of the address check and the route are registered in CLASSIFY, which took
the header compare out of the 7-level paths into `region_ok` and `route` of seed 4.

A response now leaves up to two host cycles later than before, from the builder's registered bytes
and its later start, and a request cut short is answered a cycle later. Neither is specified in
cycles.

Post-route Fmax in MHz of `host_protocol` alone at 167 MHz, from `flow/ooc.sh` with the files above:

| RTL | host_clk, seeds 1-4 | Worst path | LUT4 | TRELLIS_FF |
| --- | --- | --- | --- | --- |
| Before (78bf8a2) | 191.46, 177.87, 169.61, 178.22 | executor state into the store pointer (seed 3) | 2,599 | 2,821 |
| Gates off, enables from flops, first build | 162.65 (fail), 184.64, 187.55, 180.05 | opcode compare into `expected_length` (seeds 1 and 3) | 2,589 | 2,826 |
| Expected length in LOOKUP (147b533) | 180.31, 185.15, 183.15, 187.79 | `item` into the executor state (seed 1, 6 levels, 4.07 ns routing) | 2,571 | 2,826 |

Out of context the two units sit side by side, so the routes of the full design do not show. We
therefore counted LUT levels between the flops of the two units in the yosys netlist of the joined
wrapper (the network fabric and this unit connected as `monitor_top` connects them, with
`network_rst` and `protocol_rst` registered from a synchronizer flop), a LUT4 or carry cell counting
one level and a carry input none:

| Joined netlist | Protocol to network, most levels | Network to protocol, most levels |
| --- | --- | --- |
| Before | 5, `protocol_rst` through the `response_valid` gate into the builder's `state`, `body_udp` and `position` enables | 3, `network_rst` through the fabric's gates into the request buffer and the store's output stage |
| After | 5, `taken_last` through `request_ready` into the request stage's `spare_data` enable (1 level here, the rest in `skid_buffer`) | 3, the same |

Every path from the store into the builder now has one LUT level at most, on the network side. Three
handshake paths still have logic on both sides, because the gates on `request_valid` and
`response_ready` are combinational in `host_network_fabric` and `request_ready` is one LUT here:
`request_ready` into the request stage, `request_valid` into the request buffer, and `response_ready`
into the store's output stage (the seed 4 path from `transmit_rst`, 0.295 ns). They were left as
they are, so the next full-size run has to show whether they hold 0.24 ns.

The joined wrapper was also placed and routed at 167 MHz on seeds 1 and 3:

| Joined run | host_clk, seeds 1, 3 (MHz) | rx_clk, seeds 1, 3 (MHz) | Worst host path | LUT4 | TRELLIS_FF |
| --- | --- | --- | --- | --- | --- |
| Before (78bf8a2) | 179.99, 171.50 | 185.08, 196.39 | `item` into the `answer_count` enable (seed 1), store state into its read address (seed 3) | 3,857 | 4,197 |
| After (518ccac) | 178.60, 162.55 (fail) | 184.88, 205.13 | `answer_kind` into the `answer_status` enable (seed 1), `buffered` into the executor state (seed 3) | 3,844 | 4,221 |

The seed 3 miss lies inside this unit. The request buffer's count reaches the executor's next state
through the byte take in 5 LUT levels with 4.5 ns of routing, because the placer pulls the buffer
towards the network that loads it. That path has 5 levels in the joined netlist before the change
too, so the miss is placement, but the full-size run may show it. Seeds 2 and 4 of the joined run
were not run.

`make unit-host-protocol` passes 666 checks with none failing, and the copy with the expected
IDENTITY spoiled fails, as it must. `make tb` passes its 26 cases, among them `host_protocol`,
`host_first_cycle` and `reset_host`. Not checked here: the full-size run and hold.

## `taken_last` without a synchronous reset

Seed 4 of `runs/2026-12-23-full-19` missed the host clock at 123.62 MHz on `taken_last` into its own
synchronous reset (3 LUT levels, 6.9 ns of routing), a path that had also missed on seed 1 of full-17.
yosys had mapped the flop with `executor_rst` and the clear in IDLE onto LSR and CE, so the loop from
`taken_last` through the buffer's room and the byte take reached the reset pin through four LUTs in
the out-of-context netlist. `taken_last` is now a plain next-state function: the offered last byte
(`request_valid`, `request_last` and the buffer count) is kept in a LUT of its own, and one LUT
combines it with `taken_last`, IDLE and `executor_rst` into D. The loop is one LUT deep, and the
function is unchanged, since a byte is never taken while `taken_last` is set.

The first version wrote the next state as `taken_last ? state != IDLE : last_offered`. yosys then no
longer recoded the executor one-hot ("Users of register don't seem to benefit from recoding"), and
the executor's decode limited seeds 1 to 4 at 145.29, 162.47, 161.34 and 159.06 MHz. Written as plain
ifs, the executor is recoded one-hot again.

Post-route Fmax of `host_protocol` alone from `flow/ooc.sh host_protocol 125 ...` with the files
above, the seeds two at a time side by side. Levels are LUTs from `taken_last` to its own D, LSR or
CE in the synthesized netlist.

| RTL | host_clk, seeds 1-4 (MHz) | `taken_last` loop | LUT4 | TRELLIS_FF |
| --- | --- | --- | --- | --- |
| Before (775a31f) | 185.56, 182.45, 180.15, 181.16 | 4 levels into LSR | 2,587 | 2,832 |
| After (483acc5) | 189.50, 165.98, 178.28, 177.97 | 1 level into D | 2,587 | 2,832 |

No seed after the change has `taken_last` on its worst path:

    seed 1  u_store.memory.0.1.DOB1 -> u_store.read_hold.M                 4.26 ns logic, 1.01 ns routing
    seed 2  u_sram_bridge.request_toggle -> u_sram_bridge.request_toggle.CE 0.94 ns logic, 5.09 ns routing
    seed 3  buffered -> state (executor)                                    1.29 ns logic, 4.31 ns routing
    seed 4  state -> state (executor)                                       1.29 ns logic, 4.32 ns routing

Seed 2 falls 0.7 MHz short of a third above 125 MHz (166.7 MHz) on a register bridge toggle with
5.09 ns of routing, a placement that this change does not touch. `make unit-host-protocol` passes with
none failing. Not checked here: the full-size run, so whether seed 4 of the image now meets the host
clock is open, and hold.
