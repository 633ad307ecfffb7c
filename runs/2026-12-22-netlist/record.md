# Top-level testbench on the synthesized netlist of commit d8c1721

We ran `tools/netlist_smoke.py` (`make netlist-smoke`, case `basic`) on commit
d8c17219ecb5bd9d2a87b91f72496cd2ca9a0d49, in an export of the commit outside the working tree, with one
change: `sim/ecp5/DP16KD.sv` now models widths 1, 2 and 4 (below). The tool synthesizes the image with the
commands of `flow/synth.sh` and `keep` on the 205 nets that `tb_top` probes, and runs the unchanged testbench
on the netlist in Verilator. We then ran the other 16 CI cases on the same netlist binary with
`tools/run_tb.py`. Tools were yosys 0.69 and Verilator 5.046.

Every case passed. The four resets that the testbench now requests through the register path
(`reset_core`, `reset_host`, `reset_osc`, `reset_sram`) run on the netlist for the first time, because no
reset is forced any more.

    tb_top d2 codewords: pass (120 matched, 120 at their true start, 0 lost in outages, 0 cut short, 12 after the line, 0 errors)
    tb_top log read and released: pass (344 words streamed, 0 read, 0 lost, 3 releases, 0 refused, 1 generations)
    tb_top counter registers: pass (116 compared, 0 differ)
    tb_top basic: 49 passed, 0 failed
    netlist: pass (basic)

| Case | Closing line | Simulated | Wall time |
|---|---|---|---|
| basic | 49 passed, 0 failed | 473 us | 145 s |
| background_error | 50 passed, 0 failed | 469 us | 123 s |
| capture_back_to_back | 50 passed, 0 failed | 581 us | 160 s |
| clock_loss_stamp | 55 passed, 0 failed | 727 us | 211 s |
| clock_stop | 51 passed, 0 failed | 837 us | 261 s |
| dead_line | 51 passed, 0 failed | 505 us | 183 s |
| ecc_single | 51 passed, 0 failed | 721 us | 228 s |
| errors | 49 passed, 0 failed | 519 us | 156 s |
| fail30 | 49 passed, 0 failed | 700 us | 221 s |
| false_marker | 40 passed, 0 failed | 563 us | 179 s |
| log_full_rate | 51 passed, 0 failed | 621 us | 176 s |
| reset_core | 55 passed, 0 failed | 502 us | 143 s |
| reset_host | 51 passed, 0 failed | 504 us | 151 s |
| reset_osc | 51 passed, 0 failed | 484 us | 147 s |
| reset_rx | 52 passed, 0 failed | 747 us | 250 s |
| reset_sram | 51 passed, 0 failed | 484 us | 142 s |
| stamp_spread | 52 passed, 0 failed | 468 us | 181 s |

| Run | Commit | Cases on the netlist | Passed |
|---|---|---|---|
| `runs/2026-12-21-netlist`, before the log, capture and host units | c0f690e | 10 | 9, `reset_core` cannot pass with a forced reset |
| This run | d8c1721 | 17 | 17 |

## Block RAM widths

The netlist holds 90 DP16KD blocks, and 37 of them use widths that the model stopped on with `$fatal`. Yosys
maps the event log ring to 32 blocks of width 2, the upper part of the SRAM page table to one more, and the
frame FIFO and the transmit buffer of the host network to four blocks of width 4. The others are 17 blocks at
width 9, 4 at 18 and 32 at 36.

The model now places a word of width 1, 2 or 4 in the 16 data bits of its 18-bit word, skipping the two
parity bits, and ignores the address bits below the width. It does so only for both ports at one width and
with no initial contents, which is all that yosys gives here. A mixed pair of widths or a narrow block with
initial contents still stops the simulation, because we have no device data for those layouts.

We checked the model as before, on three small memories synthesized with `synth_ecp5 -nowidelut` (8,192 x 2
read before write with an asynchronous output reset on the second port, 4,096 x 4 read on a second clock,
and 16,384 x 1), comparing the netlist with the RTL on random traffic for 200 us. Yosys built them from
blocks of widths 1, 2 and 4.

| Model | Result |
|---|---|
| new model | 34,279 comparisons, no difference |
| new model with the slot address taken without bit 3 | 20,407 of 34,279 differ |
| model of commit d8c1721 | `DP16KD tb.net.m1.0.0: widths 1 and 1 are not modelled`, stopped |

With the slot address taken without bit 3, `basic` fails on the whole netlist, so the narrow blocks are used. No
answer reaches the lab PC, the log is never followed and the counters are never read:

    tb_top rgmii frames: pass (0 frames, 0 FCS, 0 framing, 0 malformed, 0 stray, 0 stream packets, 8 time-outs)
    tb_top counter registers: FAIL (0 compared, 1 differ)
    tb_top log read and released: FAIL (0 words streamed, 0 read, 0 lost, 0 releases, 0 refused, 0 generations)
    tb_top basic: 47 passed, 2 failed

Note that `rgmii frames` passes with no frame at all, because it checks only that the frames seen are good.

## Cells

The probes cost more than on the earlier image, mostly flip-flops, so the simulated netlist is further from
the one that is placed. We did not trace where the extra flip-flops come from.

| Cells | `flow/synth.sh` | With the probes kept |
|---|---|---|
| LUT4 | 59,439 | 59,600 |
| CCU2C | 3,608 | 3,855 |
| TRELLIS_FF | 48,728 | 50,272 |
| TRELLIS_DPR16X4 | 274 | 294 |
| DP16KD | 90 | 90 |
| Probed nets present | 173 of 205 | 205 of 205 |

The netlist of `flow/synth.sh` lacks `dec_valid`, `dec_ready`, `dec_restart`, `u_rx.fabric.write_active`,
`u_slice.u_counters.snapshot_taken`, `u_slice.result_first`, `u_slice.result_first_unused` and
`u_slice.result_marker_errors` of every direction.

| Step | Time |
|---|---|
| Synthesis with the probes kept | 943 s of CPU |
| `flow/synth.sh` on the same sources | 812 s of CPU |
| Verilator build of the netlist, three jobs | 1,707 s |
| The 16 further cases, two at a time | 25 min |

Synthesis ran once. Its stamp named the build folder through the `build` link while the tool names it by its
resolved path, so we wrote the stamp for the resolved path instead of synthesizing again. The script and the
sources were otherwise the same. A first Verilator build with one job was stopped after 24 minutes and
started again with three.

## Not checked

The simulated netlist carries `keep` on the probed nets (table above). The simulation has no delays and two
states, so it shows neither timing nor unknowns, and every flip-flop starts from the value of the yosys
TRELLIS_FF model. The RTL assertions do not survive synthesis, so the `rtl assertions` check passes on the
netlist without checking anything. No `_full` case was run on the netlist. The narrow DP16KD modes were
checked against the yosys mapping and our RTL, not against a vendor model or the device. The RTL changes
made in the working tree during this run were not synthesized.
