# Full-size place and route, eleventh run: OAM bodies in block RAM and the full-9 fixes

The netlist came from `flow/synth.sh` on commit 1dd5cea: the fixes listed in `runs/2026-12-22-full-9`
(request stage between parser and protocol, SECDED status table, frame-block decode a stage earlier,
MDC and MDIO through I/O registers) and the OAM message buffers in one block RAM per slice
(`runs/ooc/oam_buffer.md`). Synthesis gave 59,100 LUT4, 3,665 CCU2C, 46,483 flip-flops and 94 DP16KD,
against 60,170, 3,601, 50,062 and 90 in full-9. The four seeds ran side by side with `make seeds`
while coverage, the netlist smoke test and the four-state run shared the machine.

## Result

All four seeds routed, each within 25 minutes of the start, where full-9 left three of four in
placement after two hours.

| Clock | Target MHz | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| core_clk | 93.75 | **97.54** | **105.15** | 89.12 | **98.42** |
| host_clk | 125 | 110.31 | 112.79 | **128.98** | 122.73 |
| sram_clk | 150 | 129.65 | 118.76 | 119.16 | 127.94 |
| rgmii_rxc | 125 | met | met | met | met |
| rx sclk, directions 0 to 3 | 117.1875 | 160.33 to 230.95 | 174.06 to 220.80 | 177.53 to 209.29 | 189.18 to 227.17 |
| osc_clk | 25 | 93.02 | 92.04 | 102.03 | 96.83 |

Logic cells 70,660 of 83,640 (84%), flip-flops 46,238, DP16KD 94. Hold is met on every clock of every
seed, worst 0.349 ns. Every crossing is listed and routes in less than one destination period on all
four seeds (`crossings.txt` has the three crossings between core, sram and host).

The legaliser added 165,000 to 200,000 to the wire length (HPWL about 350,000 before, 545,000 to
580,000 after), where it used to add 355,000. With 3,600 fewer flip-flops the tiles fill with fewer
clock and reset conflicts, which we take to be the cause, since the logic cells fell by only 1%.

## Cause

    sram (all seeds)  read_copy -> encode tree -> status table -> `corrected`, 7.71 to 8.42 ns
    host seed 1       request stage spare_valid (35,71) -> stage_in LUT (75,21) -> spare_valid, 4.17 + 4.32 ns routes
    host seed 2       protocol_rst -> port gate -> request stage load -> spare_valid, 2.56 + 3.75 ns routes
    core seed 3       frame_assembler oversize_valid -> event_log close_pending -> group_codeword, 11.22 ns

Yosys turned the status table of 680cea3 into a ROM (`memory_bmux2rom`), and in the netlist a 2-bit
register named `corrected` sits behind the lookup, so the encode tree and the table lookup ended up
in one cycle. The word counter behind the request stage's empty flag shared
its increment term with the stage's spare entry, and the placer put that LUT by the parser.

## Fixes for the next run

- The SECDED status from the 72 column compares, which stay logic and match `syndrome_status` on all
  256 syndromes, with the flips and the status registered before the correction (6920dcc).
- The empty flag of the request stage registered from the stage's own flops, and the parser ignoring
  it for one cycle after it hands a byte on (7a30ae4).
