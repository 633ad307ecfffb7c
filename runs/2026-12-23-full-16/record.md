# Full-size place and route, sixteenth run: sram and core gain, host lost to two cross-die paths

The netlist came from `flow/synth.sh` on commit 1954829, which adds to full-15 the capture FIFO's
two-entry read skid, the capture record chosen a cycle ahead, the host margin changes (frame builder
inputs from flops, one-hot frame state, protocol enables from flops) and the MDIO master's inverted
MDC copy. Synthesis gave 59,468 LUT4, 3,678 CCU2C, 47,059 flip-flops and 94 DP16KD.

## Result

Seed 4 meets every clock and packed (1,587,827 bytes); the committed seed 1 misses host_clk. The
picture kept is seed 4's, the seed that met.

| Clock | Target MHz | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| core_clk | 93.75 | 108.10 | 109.75 | 92.97 (FAIL) | 101.28 |
| host_clk | 125 | 113.01 (FAIL) | 105.23 (FAIL) | 112.98 (FAIL) | 129.85 |
| sram_clk | 150 | 174.40 | 168.78 | 177.75 | 166.92 |
| rgmii_rxc | 125 | 156.01 | 142.55 | 148.85 | 158.25 |
| rx sclk, directions 0 to 3 | 117.1875 | 162.50 to 198.49 | 187.09 to 209.60 | 175.22 to 216.92 | 165.13 to 195.16 |
| osc_clk | 25 | 92.63 | 88.14 | 84.10 | 79.97 |

The sram clock gained 8 to 33 MHz over full-15 with the capture FIFO skid, and no sram path is
left under 1.2 ns of slack. Hold is met on every clock, worst 0.349 ns, every crossing is inside the
bound of its rule and the pin timing passes on all four seeds.

## What missed

    host seed 2  -1.503  9.503 = 1.695 + 7.808  4  mdio phase -> rising -> mdc_low -> shift CE
    host seed 1  -0.849  8.849 = 0.935 + 7.914  3  host_registers mdio_start -> mdio reading, mdc_low -> shift CE
    host seed 3  -0.503  8.503 = 2.122 + 6.381  8  host_protocol header -> route (LSR)
    core seed 3  -0.090 10.756 = 2.195 + 8.561 10  RS solver ring -> product_sum -> discrepancy

The MDIO master sits by its pads at the top of the die while the host register block that starts it
sits at the bottom, so the request and the shift register's load crossed the die in one cycle; the
inverted MDC copy of 1954829 did not help, because the start came from the far side. The route of
the protocol still compared the whole address in one step. The core miss of seed 3 is the
Reed-Solomon solver's discrepancy, 10 LUT levels with 8.56 ns of routing on that placement; it has
1.07 to 1.58 ns of slack on the other seeds.

## Fixes that followed

The MDIO master takes its request into flops before using it, with busy covering the extra cycle,
and the protocol decides the route in LOOKUP from address flags registered in CLASSIFY (614e331).
The slice outputs that each log direction takes are registered once at the log (merged in 614e331).
The solver's discrepancy was left as it is.
