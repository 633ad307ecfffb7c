# OAM message buffer in block RAM

The image stood at 85% of the logic cells and missed the core clock on paths through `core_registers`. The largest
part of that block that the design did not need was the copy of the OAM message bodies. Each slice held its message
in 66 bytes of flip-flop slots, and `core_registers` took the 480-bit body into `body_held` at every `message_valid`
and picked a word from it for `OAM_BODY`. That cost 1,920 flip-flops and about 1,300 LUT4 in `core_registers` and
about 480 flip-flops in each slice.

The buffer is now a 32-word block RAM in `oam_reassembly`, in two pages. A fragment is written as three halfwords in
the three cycles after it is taken, the pages swap when a message closes, and each page keeps the number of body
bytes it received, so the bytes beyond it read as zero without a clear. `core_registers` drives one 4-bit
`body_index` to all four slices, and each returns `body_word` of its shown page two cycles later. The word reaches
the edge register of `core_registers` a cycle after that, so an `OAM_BODY` read is answered after six core cycles
instead of five. yosys maps the RAM through `$__PDPW16KD_` onto one DP16KD (36-bit write with byte enables, 36-bit
read), and adds no collision logic, because the read and the write pages always differ.

## Command

Each run was made from the repository root as

    SEED=1 nice -n 5 flow/ooc.sh core_registers 125 build/ooc-oam/after_core_s1 rtl/common/synchronizer.sv \
      rtl/regs/global_counters.sv rtl/regs/tap_stepper.sv rtl/regs/core_registers.sv
    SEED=1 nice -n 5 flow/ooc.sh oam_reassembly 125 build/ooc-oam/after_oam_s1 rtl/pkg/pcs_pkg.sv \
      rtl/slice/oam_reassembly.sv

and the same with the files of the commit before the change for the figures before it. yosys 0.69 and
nextpnr-ecp5 0.11.1 were used, and only the second Fmax line of the script, after routing, counts.

## Results

Cells are from `synth_ecp5 -nowidelut`, and TRELLIS_COMB from the packing of the same run.

| Unit | Build | LUT4 | CCU2C | FF | DP16KD | TRELLIS_COMB |
| --- | --- | --- | --- | --- | --- | --- |
| `core_registers` | before | 3,855 | 197 | 5,600 | 0 | 4,363 |
| `core_registers` | after | 2,560 | 194 | 3,668 | 0 | 3,058 |
| `oam_reassembly` | before | 263 | 28 | 700 | 0 | 349 |
| `oam_reassembly` | after | 243 | 32 | 283 | 1 | 345 |

For the whole image that is about 1,380 LUT4, 3,600 flip-flops and 1,320 TRELLIS_COMB fewer, for four more block
RAMs.

| Unit | Seed | Fmax before (MHz) | Fmax after (MHz) | Slack at 125 MHz after (ns) |
| --- | --- | --- | --- | --- |
| `core_registers` | 1 | 190.55 | 190.19 | 2.74 |
| `core_registers` | 2 | 188.32 | 188.18 | 2.69 |
| `oam_reassembly` | 1 | 183.76 | 188.08 | 2.68 |

`core_registers` keeps its margin. Its worst path is still the global counters on seed 1, and on seed 2 it runs
from the held address to the region decode. In `oam_reassembly` the worst path runs from the expected sequence
number through the accept and abort decision to the enable of the page flag, seven LUTs and 5.3 ns, which is the
cone that `message_valid` already had:

    Info:   clk-to-q  0.40  0.40 Source next_sequence_TRELLIS_FF_Q.Q
    Info:      setup  0.00  5.32 Source write_page_TRELLIS_FF_Q.CE
    Info: 1.65 ns logic, 3.66 ns routing

## Not checked

The image was not synthesized, placed or routed as a whole, so the effect on the full-size congestion and on the
core clock there is not measured. `slice_top` was not run out of context.
