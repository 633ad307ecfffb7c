# Top-level testbench on the synthesized netlist

`tools/netlist_smoke.py` (`make netlist-smoke`) synthesizes the whole image with the commands of
`flow/synth.sh`, writes the netlist as Verilog with `write_verilog -noattr` and runs the `basic` case of the
unchanged top-level testbench on it in Verilator, through `tools/run_tb.py`. The sources were those of commit
c0f690e. Tools were yosys 0.69 and Verilator 5.046.

The testbench reads 216 nets inside `monitor_top` by hierarchical name (`dut.gen_direction[d].u_slice...`,
`dut.core_clk`, `dut.timebase` and so on). The flat netlist keeps most of them under their dotted names, but abc9
folds 20 of them into LUTs: `dec_valid`, `dec_ready`, `dec_restart`, `u_rx.fabric.write_active` and
`u_slice.u_counters.snapshot_taken` of every direction. The testbench cannot be built without them, and a check at
the pins alone would drop the codeword, frame and stamp checks. We therefore stop `synth_ecp5` after its first
stage, flatten, set `keep` on the 216 nets and let it finish. The tool then writes a `monitor_top` in
`build/netlist/` that instantiates the netlist and rebuilds the testbench's hierarchy from generate blocks, each
probe a wire assigned from the netlist net of the same name. Against `flow/synth.sh` on the same sources the
kept nets cost almost nothing:

| Cells | `flow/synth.sh` | With the probes kept |
|---|---|---|
| LUT4 | 49,309 | 49,282 |
| CCU2C | 2,080 | 2,076 |
| TRELLIS_FF | 36,925 | 36,925 |
| TRELLIS_DPR16X4 | 252 | 252 |
| DP16KD | 34 | 34 |
| Probed nets present | 196 of 216 | 216 of 216 |

## Models

The I/O and clock primitives run on the project's models in `sim/ecp5/` (CLKDIVF, DELAYF, DELAYG, ECLKSYNCB,
EHXPLLL, IDDRX1F, IDDRX2F, ODDRX1F). LUT4, CCU2C, TRELLIS_FF and TRELLIS_DPR16X4 run on the yosys models from
`common_sim.vh` and `ccu2c_sim.vh`, which the tool copies into `build/netlist/yosys_cells.v` at each run. Synthesis
turns the RTL's IFS1P3IX, OFS1P3IX and OFS1P3JX into TRELLIS_FF and its BB into TRELLIS_IO, so the project's models
of those four are not used here.

Two models were added to `sim/ecp5/` for this run:

- `DP16KD.sv`. The yosys DP16KD is an empty shell. Ours holds 1,024 words of 18 bits loaded from the INITVAL
  parameters, as the yosys block RAM mapping packs them, and models widths 9, 18 and 36 (36 as write port A and
  read port B), byte enables, chip selects, the three write modes, sync and async output reset and the output
  register. Other widths stop the simulation with `$fatal`.
- `TRELLIS_IO.sv`. The yosys model compares `T` with `z`, and Verilator stops on it with `Unsupported:
  tristate in top-level IO: 'T'`.

We checked the DP16KD model in `build/netlist/dp16kd_check/` by synthesizing five small memories (512 x 36 with
byte enables and a sync output reset, read on a second clock, a 128 x 36 ROM, 2,048 x 9 read before write,
1,024 x 18 with a write-through port, which yosys builds from a read-before-write port and a bypass, and
2,048 x 9 no-change) and comparing the netlist with the RTL on random traffic for 200 us: 34,279 comparisons, no
difference. The same bench with byte enable 3 of the 36-bit port taken from `ADA2` showed differences from 154 us
on. The write-through mode, the output register, the chip selects and an asserted async reset are modelled but
were never exercised, because yosys uses none of them here.

## Result

`basic` passes on the netlist with all 40 checks, among them every codeword, OAM block, lock state, stamp, frame
and message of the four directions, the decision FIFO restarts, and the status beacon and its 108 counters
received at the RGMII pins.

    tb_top d2 codewords: pass (120 matched, 120 at their true start, 0 lost in outages, 0 cut short, 6 after the line, 0 errors)
    tb_top stamp offsets across directions: pass (246 stamps, spread 11.7 ns)
    tb_top beacon counters: pass (108 compared, 0 differ)
    tb_top basic: 40 passed, 0 failed

Eight more CI cases were run on the same netlist and pass: `background_error`, `clock_stop`, `dead_line`,
`errors`, `fail30`, `false_marker`, `reset_rx` and `stamp_spread`. The cases `reset_core`, `reset_sram`,
`reset_host` and `reset_osc` cannot pass here, because the testbench applies those resets by forcing nets of
the RTL hierarchy. On the netlist the force reaches only the probe copy. `reset_core` was run once to confirm it
and reported `the core reset at 50000 ns never reached its domain`.

| Step | Time |
|---|---|
| Synthesis with the probes kept | 737 s |
| `write_verilog`, model extraction and wrapper | about 20 s |
| Verilator build (4.1 GB peak) | 491 s |
| `basic`, 389 us simulated | 54 s (RTL: 20 s) |
| `make netlist-smoke` in all | 21 min 35 s |
| The eight further cases, 15 in parallel | 2 min 11 s |

## Checks seen failing

| Bad input | Result |
|---|---|
| the netlist with the INIT of one LUT4 inverted (`gen_direction[2].u_slice.u_rs.correcting_LUT4_D_Z_LUT4_Z_3`, which feeds bit 5 of `rs_out_data` in direction 2) | `tb_top d2 codewords: FAIL (0 matched, ... 119 errors)`, the OAM, lock, frame and message checks of direction 2 fail too, `tb_top basic: 34 passed, 5 failed`, `netlist: FAIL (the testbench failed on the netlist)`, exit 1 |
| the JSON netlist cut after 1 MB | `netlist: FAIL (cannot read ...: Unterminated string ...)`, exit 1 |
| the netlist of `flow/synth.sh` | `netlist: FAIL (20 probed nets are not in the netlist: gen_direction[0].dec_ready ...)`, exit 1 |

## Not checked

The simulated netlist is not exactly the one that is placed and routed, because it carries `keep` on the probed
nets (table above). The simulation has no delays and two states, so it shows neither timing nor unknowns, and
every flip-flop starts from the set or reset value that the yosys TRELLIS_FF model gives it. The RTL assertions
do not survive synthesis, so the `rtl assertions` check passes on the netlist without checking anything. The
four forced domain resets are not run. The DP16KD model was checked against the yosys mapping rules and our RTL,
not against a vendor model or the device.
