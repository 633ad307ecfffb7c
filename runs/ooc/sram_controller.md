# SRAM controller, out-of-context timing

`sram_controller` is the fabric module `sram_controller_fabric` and the I/O cells in `sram_io`. The fabric module is the one timed here, because nextpnr refuses the I/O primitives out of context (see `rx_frontend.md`). It holds the capture input, the ring state and slot decision, the write and read pipelines with SECDED, the page table, the SRAM region registers, the request FIFO (host to sram) and the readout FIFO (sram to host).

## Method

`flow/ooc.sh` uses one `--freq` for every clock, so the run is made at 200 MHz, the target for the sram clock (150 MHz in use). The host side of the two FIFOs (`host_clk`, 125 MHz in use) is read against its own target of 167 MHz.

```
SEED=n sh flow/ooc.sh sram_controller_fabric 200 build/sram/ooc/k$n \
  rtl/common/synchronizer.sv rtl/common/reset_synchronizer.sv rtl/common/gray_encoder.sv \
  rtl/common/gray_decoder.sv rtl/common/async_fifo.sv rtl/sram/secded_pkg.sv \
  rtl/sram/sram_page_table.sv rtl/sram/sram_readout_fifo.sv rtl/sram/sram_controller_fabric.sv
```

Seeds 1 to 4 were run side by side with yosys 0.69 and nextpnr-ecp5 0.11.1. Only the second Fmax line of the script, after routing, counts.

## Results

Post-route Fmax in MHz, before and after the I/O drive change below.

| Clock | Needed | Run | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
| --- | --- | --- | --- | --- | --- | --- |
| `clk` (sram) | 200 | before | 199.72 | 194.97 | 197.24 | 198.33 |
| `clk` (sram) | 200 | after | 198.53 | 198.57 | 202.14 | 198.33 |
| `host_clk` | 167 | before | 192.12 | 189.75 | 188.89 | 191.39 |
| `host_clk` | 167 | after | 192.23 | 185.08 | 186.36 | 195.24 |

The host side passes on every seed. The sram clock passes on seed 3 only and misses by 0.7% to 0.8% on the others, with at least 30% to spare at its 150 MHz in use. Every seed is now limited by the same path, the page table's block RAM into the plain register behind it:

```
Info:   clk-to-q  4.26  4.26 Source page_table.memory_low.0.0.DOB5
Info:    routing  0.77  5.04 Net page_table.stored[5] (69,46) -> (69,47)
Info: 4.26 ns logic, 0.77 ns routing
```

An inferred DP16KD has no output register, so its data leaves 4.26 ns after the clock. The register sits in the next tile on seed 1 and the route still takes 0.77 ns, so no placement meets 5 ns reliably. A second plain register behind the first (an extra cycle on the register bus) was tried and gave routes of 0.75 to 0.92 ns, no better, so it was taken out again. A scratch DP16KD instantiated with `REGMODE_B("OUTREG")` shows a clock to output of 0.72 ns, but yosys 0.69 does not infer the output register (its DP16KD rules have no such option) and the project infers its block RAMs.

The crossings, which nextpnr does not time, had these routed delays on seed 1:

```
Info: Max delay posedge clk      -> posedge host_clk: 1.16 ns
Info: Max delay posedge host_clk -> posedge clk     : 1.19 ns
```

Utilization is the same on every seed.

| Resource | Before | After |
| --- | --- | --- |
| LUT4 (yosys) | 970 | 972 |
| CCU2C | 244 | 230 |
| TRELLIS_DPR16X4 | 28 | 28 |
| TRELLIS_FF | 1,534 | 1,541 |
| TRELLIS_COMB (nextpnr) | 1,736 | 1,710 |
| DP16KD | 4 | 4 |

Against the requirement's 1,500 LUTs and 8 block RAMs for the SRAM controller with ECC, that is 972 LUT4, or 1,432 once a carry cell is counted as two LUTs, and 4 DP16KD. The block RAMs are the readout FIFO (512 x 66, two DP16KD) and the page table (2,048 x 9 and 2,048 x 2, one each). The distributed RAM is the request FIFO (16 x 45, 12 cells) and the two capture input entries (16 cells). The whole `sram_controller` with `sram_io`, synthesized with the I/O cell models as in `flow/synth.sh`, adds 72 DELAYG, two ODDRX1F, the flops in the I/O cells and eleven reset copies.

## I/O cell drive

Two full-size runs reached only 137.3 and 132.4 MHz on the sram clock. On both, the worst path was the DQ output enable, one flop and one LUT4 (the inversion into the active-low tristate) driving the tristate registers of all 72 DQ cells, which sit in banks 6 and 3 on opposite sides of the die:

```
7.28 ns: fabric.bus_write_drive -> route 3.97 ns -> bus_write_drive_LUT4 -> route 2.63 ns -> io.gen_dq[35].pad$IOL.TSDATA0
```

The fabric now ends the write pipeline in `encoded_idle`, which already holds the inverted value and takes the reset, and copies it into one flop per byte lane (nine DQ cells each, four lanes to a chip). The copies feed the tristate registers with nothing between, so each can be placed next to its own lane. Each copy is an `always_ff` of its own with `(* keep *)`, because yosys merged copies that shared a block or had keep only on the signal, and it turned a reset on a kept copy into a LUT, so the copies have no reset of their own. The bus timing is unchanged, and the unit testbench checks that the eight lanes always agree. The I/O cell resets went from one copy per bank (73 and 73 loads) to one per byte lane, one per chip for `sram_oe_n` and `sram_zz`, and one for address and control.

A walk of the synthesized `sram_controller` netlist from each I/O register back to its source gives:

| I/O registers | Count | Before | After |
| --- | --- | --- | --- |
| DQ tristate | 72 | flop, LUT4 with 72 loads | `encoded_idle` flop, lane copy flop with 9 loads, no LUT |
| DQ write data | 72 | flop with 1 load, no LUT | unchanged |
| Address | 21 | flop with 1 load, no LUT | unchanged |
| `sram_ce_n`, `sram_we_n`, `sram_oe_n` | 3 | flop with 1 load, no LUT | unchanged |

`sram_adv_ld` and `sram_zz` are constant zero, so yosys removes their registers and ties the pins.

## What failed and the fixes

The first run reached 128 MHz. Its worst path ran from the capture word's tags through the write slot and the readable-range check to the read slot and the enable of the SRAM address register, six LUTs with about 1 ns of routing each. We took the range check a cycle ahead of the slot, for the address in hand and the next one, and correct it in the slot only for the word written in between (the newest, so readable). Any other change of the range holds the slot for one cycle. The address register lost its enable, since the address is free while `sram_ce_n` is high.

The next limits were the clamp and sum of P + 193 at an arm (now clamped by a bit test at the arm and summed a cycle later, with the arm holding the write slot for that cycle), the readout and page table block RAMs, whose slow output fed logic (each now feeds a plain register), the fanout of the capture input's take into a 72-bit skid register (now two entries written only from the capture side, with the head's valid and tags copied into flops), and the comparators of the range check together with their combination (only the comparators are in the cycle ahead now). A page table read that meets an update of the same entry is answered from the written value two cycles later, away from the block RAM output, and the words in flight to the readout FIFO are counted a cycle after the slot.

With the lane copies in place, seed 2 was limited once by the freeze compare, R against 194 as a 22-bit carry chain into `freeze_due` (5.07 ns). That compare now tests the upper 14 bits for zero and the low byte alone, which is the same function.

| Step | Worst sram path after it | Fmax, seed 1 (MHz) |
| --- | --- | --- |
| First version | tags to the slot decision to the address enable | 128.35 |
| Range check a cycle ahead, address without enable | clamp and sum of P + 193 at the arm | 167.87 |
| P + 193 a cycle after the arm | page table block RAM into the register multiplexer | 165.43 |
| Plain registers behind both block RAMs | clamp of P in the sum | 167.90 |
| P clamped at the arm by a bit test | take of the capture input to its 72-bit register | 173.76 |
| Two capture entries written from the capture side | range comparators with their combination | 181.65 |
| Comparators alone in the cycle ahead, page table as 2,048 x 9 and 2,048 x 2 | read slot to the read address enables | 180.44 |
| Tags in flops, readout space counted a cycle later | page table block RAM through its collision bypass | 183.32 |
| Collision answered two cycles later | capture head to the write slot | 185.32 |
| Head valid and tags copied into flops | page table block RAM to a flop | 199.72 |
| Tristate copies per byte lane, freeze compare on the low byte | page table block RAM to a flop | 198.53 |

## Not checked

The I/O cells of `sram_io` and the paths from them into the fabric are timed only in the full-size place and route, where the SRAM registers must be packed into the I/O cells. No full-size place and route has been made with the lane copies yet. A whole-design synthesis with `flow/synth.sh` gives the same structure as the table above inside `u_sram_controller`. The page table limit stays open until its DP16KD can use the output register.

## Page table with the block RAM output register

The page table now instantiates its two DP16KD (2,048 x 9 each, write on port A, read on port B) with `REGMODE_B("OUTREG")`, because yosys 0.69 infers no output register. The output register takes the place of the fabric register that followed the block RAM, so an entry still appears two cycles after its page and the register bus timing is unchanged. A blackbox declaration of DP16KD under `SYNTHESIS` in the same file lets `read_slang` elaborate the instance without the cell library, and simulation takes the model in `sim/ecp5`. The unit testbench must therefore be built with `sim/ecp5/DP16KD.sv` among its sources.

Before the change the sram clock was no longer limited by the page table on these two seeds, but by the slot decision (`head_tags` into `state`, 5.18 ns) and the readout space count (`write_last` into `read_count`, 5.10 ns), on the RTL as it stands after the reset of the read address.

| Run | `clk` (sram), seeds 1, 2 (MHz) | `host_clk`, seeds 1, 2 (MHz) | LUT4 | TRELLIS_FF | DP16KD |
| --- | --- | --- | --- | --- | --- |
| Before | 193.01, 196.19 (fail) | 189.75, 194.97 | 983 | 1,541 | 4 |
| After | 215.38, 210.26 | 189.68, 187.69 | 978 | 1,530 | 4 |

The run was made at 200 MHz for both clocks, so the host side is read against its own 167 MHz. The worst sram paths after the change are `in_flight` into `space` (4.64 ns, seed 1) and `write_last` into the `read_count` enable (4.76 ns, seed 2). The host side is limited by the readout FIFO's block RAM into its fabric register (5.27 and 5.33 ns), which could take the same output register if it is ever needed.

`make unit-sram` with the DP16KD model among the sources passes 92 checks with none failing, and `make unit-sram-plant` catches all four of its planted inputs. A copy of the page table that reads the wrong address map failed two page table checks, as it must. A copy with `REGMODE_B("NOREG")` passed every check, because the register bus holds the page for three cycles and an entry a cycle early reads the same. That copy is equivalent in this use.

In the fourth full-size run the sram clock missed on seed 2 through another block RAM, the capture FIFO's, whose output feeds the capture entries here without a register (6.92 ns, 2.66 ns routing). That path is not changed here.

## Reset copies inside the controller and a registered register take

In the fifth full-size run (`runs/2026-12-22-full-5`) the sram clock missed on both routed seeds, and the worst path on each was the reset fan-out:

```
seed 1  7.69 ns (6.39 ns routing)  sram_rst (72,33) -> u_sram_controller.fabric.reg_mapped (97,79)
seed 4  7.17 ns (5.87 ns routing)  sram_rst (69,35) -> u_sram_controller.fabric.reg_mapped (93,79)
```

The one sram_rst flop drove every reset in the domain, and its longest route (3.26 ns on seed 1) went to the sram bridge's request gate, from which the register decode fed `reg_mapped`, the `written_latched` enables and the `reg_value` resets. Of the 20 worst sram endpoints on each seed, 19 started at sram_rst. On seed 4 one of them was the capture FIFO's holding register, reached through `capture_ready` (6.89 ns), and the one that did not was the ECC status compare into the reset of `last_error` (6.73 ns).

`monitor_top` now registers a copy of sram_rst for the capture FIFO's read side and one for the sram bridge. The controller still takes sram_rst, because its capture and register ports must be closed from the first cycle of the reset, and the fabric registers four copies of its own, one each for the ring and write side, the read side with both FIFOs, the register bus with the ECC counters, and the page table. sram_rst itself is left with the two gates below, these four copies, the two in `monitor_top` and the eleven copies in `sram_io`. In the netlist of `flow/synth.sh` it went from 356 loads to 19.

- `capture_ready` is gated with sram_rst and the ring copy. The page table sweep keeps it low for 2,048 cycles after the release anyway.
- A register request is first taken into a flop, `reg_taken <= reg_request && !rst`, and decoded from there, so a register access is answered four sram cycles after the request instead of three. The take has no reset of its own, so a request in the first cycle after the release is kept while the register copy clears the state it is about to read. A first version reset the take with the register copy, and `make unit-sram` failed `RING_WRITTEN_LOW is zero in the first cycle after the sram reset`, as it should.
- The bridge's far side now leaves reset a cycle after sram_rst, so in the first reset cycle it can still pulse a request. The take refuses it, and the bridge answers `DOMAIN_RESET` from its own reset a cycle later.
- The corrected and uncorrectable compares are made beside the decoder, a stage ahead, so the ECC counters load from two flops.

Post-route Fmax in MHz at 200 MHz for both clocks, the host side read against 167 MHz, seeds side by side:

| Run | `clk` (sram), seeds 1-4 | `host_clk`, seeds 1-4 | LUT4 | TRELLIS_FF |
| --- | --- | --- | --- | --- |
| Before | 215.38, 210.26, 187.86, 208.64 | 189.68, 187.69, 195.85, 193.54 | 978 | 1,530 |
| After | 192.27, 191.17, 209.34, 211.15 | 186.15, 192.27, 183.49, 192.01 | 981 | 1,537 |

The worst sram path is the same on both versions and every seed that misses 200 MHz: the read slot, from `write_last` or `written_ahead` through the readable-range decision and `advance` into the enables of `read_address` (5.20 to 5.32 ns, five LUTs, about 3.9 ns routing). The differences between the rows are placement. Out of context the unit is too small to show the reset route across the die, so the full-size run has to show the effect.

`make unit-sram` passes 92 checks with none failing. At the top level `reset_sram`, `host_first_cycle`, `register_map`, `capture_read_post`, `ecc_single` and `basic` pass. In `host_first_cycle` the `READ_TIMING` probe now gets `DOMAIN_RESET` in host cycles 0 to 2 after an sram reset and is served from cycle 3, one cycle later than before, because the bridge learns of the release from its own copy. That is inside the 4 host cycles that `doc/interface.rst` allows. Not checked here: the full-size run and hold.

## Read groups, and the slot decision from flops

Full-size run thirteen reached 151.79 MHz on the sram clock on seed 2, short of the 154.5 MHz (3%)
it needs, through the slot decision:

```
6.59 ns  u_sram_controller.fabric.head_tags -> head_valid -> write_issue -> freeze_due (2 LUTs)
         -> request_fifo.holding -> state next-state (2 LUTs) -> state, routes of 0.6 to 0.9 ns
```

Out of context the same RTL (91bdca5) meets 200 MHz on all four seeds, so the out-of-context Fmax
does not show this path. We also counted the LUT levels in front of each register in the
whole-design netlist of `flow/synth.sh`, walking the yosys JSON from the flops through the LUT4
cells with a carry chain as one level (a scratch script, not committed). It gives the seven levels
into `state` of the path above.

The changes, in the order they were made:

- Reads go in groups decided a cycle ahead (`read_mode`), with two idle cycles before the next write
  (see the turnaround in the specification). `write_open` is a flop that holds the ring state, the
  arm, the freeze and the last two `read_mode` cycles, so `write_issue` is one LUT of flops, and
  `advance` no longer waits for the range check. Commit 6a1f2ef.
- The group room compare made the sum of the readout FIFO fill and the words in flight the worst
  path (`in_flight -> read_room`, 4.71 ns, seed 1, and `write_used -> space`, 4.62 ns, seed 2). The
  sum is registered first (`occupancy`) and the limits allow for one more unseen slot. Commit 6a1f2ef.
- In the whole-design netlist of 6a1f2ef the state was still six LUTs deep, because synthesis built
  the next state through the enable of `oldest`, which it shared with the trigger and freeze. The
  ring state is now three flags (`armed`, `post`, `frozen`, with `state` derived from them), and
  `head_arm`, `write_issue`, `trigger` and `freeze` are kept nets. A version with the kept nets
  and the two-bit state still had six levels. Commit b305776.
- `settle` took `remaining == 1` in series with the issue (seven levels). It now takes a flop,
  `remaining_one`, set beside `remaining`. Commit b305776.

LUT levels in front of each register in the whole-design netlist:

| Register | 91bdca5 | 6a1f2ef | b305776 |
| --- | --- | --- | --- |
| `state` (now `armed`, `post`, `frozen`) | 7 | 6 | 3, 4, 4 |
| `head_valid`, `head_tags` | 5 | 4 | 4 |
| `bus_ce_n` | 5 | 4 | 4 |
| `read_address` | 5 | 4 | 4 |
| `read_count` | 6 | 4 | 4 |
| `ring_frozen` | 5 | 4 | 4 |
| `settle` | 7 | 7 | 5 |
| `freeze_due` | 5 | 5 | 6 |

`freeze_due` gained a level: its remaining compare now shares LUTs with `remaining_one` and
`post_full` behind the carry chain of `remaining`. It does not depend on the issue decision.

Post-route Fmax in MHz out of context at 200 MHz, seeds 1 to 4 side by side, the host side read
against 167 MHz:

| Run | `clk` (sram), seeds 1-4 | `host_clk`, seeds 1-4 |
| --- | --- | --- |
| 91bdca5 | 211.77, 204.88, 206.78, 208.64 | 194.14, 187.34, 186.19, 187.16 |
| 6a1f2ef | 205.13, 207.60, 209.78, 211.51 | 195.24, 174.73, 192.01, 181.62 |
| b305776 | 215.70, 209.47, 221.48, 207.94 | 188.61, 173.67, 184.16, 188.93 |

Every seed passes on both clocks. The worst sram paths on b305776:

```
seed 1  4.64 ns  read_mode -> write_issue, trigger, freeze -> oldest enable (3.52 ns routing)
seed 2  4.77 ns  read_mode -> advance -> read_count enable (3.66 ns routing)
seed 3  4.51 ns  request_fifo write pointer synchronizer -> read_data enable
seed 4  4.81 ns  corrected_count -> its saturation test -> corrected_count enable
```

On 6a1f2ef they were the SECDED syndrome into `decode_wide_column` (4.88 ns), `oldest` into the
`ordered` compare (4.82 and 4.77 ns) and the readout FIFO's synchronized read pointer into
`write_used` (4.73 ns). All of them are one to three LUTs with most of the delay in routing, and
they pass, so they were left as they are. In the netlist `write_issue` drives 73 cells and
`read_mode` 27, which a full-size placement may stretch.

The crossings routed in 1.48 ns (sram to host) and 1.27 ns (host to sram) at most, on seed 4.

| Resource | 91bdca5 | b305776 |
| --- | --- | --- |
| LUT4 (yosys) | 1,047 | 1,003 |
| CCU2C | 230 | 237 |
| TRELLIS_DPR16X4 | 28 | 28 |
| TRELLIS_FF | 1,697 | 1,714 |
| TRELLIS_COMB (nextpnr, seed 1) | 1,785 | 1,759 |
| DP16KD | 4 | 4 |

That is 1,477 LUT-equivalents with a carry cell as two, against the requirement's 1,500. 91bdca5
was at 1,507, above it.

Not checked here: full-size place and route and hold, which have to show whether the state path
is gone at full size. The LUT counts above come from synthesis alone, and the full-size router
decides the route lengths between them.
