# Full-size run 29: every clock met on seeds 1, 2 and 3, host missed on seed 4

`make seeds` on 7992cea: the RTL of full-size run 28 with the log's two stages of the fail flag and
the block decoder's `event_fail` and `oam_failed` kept apart with `keep`. In full-28 synthesis had
merged them, so the slice's OAM logic ran from a flop beside the log. In this netlist no log stage
flop carries a slice name any more (8 before). Synthesis gave 61,181 LUT4, 4,099 CCU2C, 50,130
flip-flops and 94 DP16KD, packed into 74,041 TRELLIS_COMB (88%) and 49,885 TRELLIS_FF (59%). A clean
CI run, a coverage run and a netlist smoke test shared the machine with the placement, and `make
seeds` took 143 minutes.

| Seed | core_clk | host_clk | sram_clk | rgmii_rxc | Verdict |
|---|---|---|---|---|---|
| 1 | 103.64 | 156.89 | 164.72 | 145.67 | every clock met, hold, crossings and pin margins passed, packed |
| 2 | 100.35 | 142.37 | 154.37 | 134.97 | every clock met, hold, crossings and pin margins passed, packed |
| 3 | 103.83 | 148.81 | 172.71 | 155.88 | every clock met, hold, crossings and pin margins passed, packed |
| 4 | 98.38 | 114.53 | 159.57 | 162.81 | host missed |

Targets: core 93.76, host 125, sram 150, rgmii_rxc 125 MHz. The committed seed 1 keeps 10.5% on
core, 25.5% on host, 9.8% on sram and 16.5% on rgmii_rxc, against 2.4%, 17.4%, 3.0% and 32.2% on
full-28. Hold was met on every seed (worst 0.349 ns). The crossing check passed on every seed, 1,126
endpoints each, and the pin timing gave the margins of release 1.0 on each (SRAM read setup 1.048
ns, RGMII receive window 0.198 ns each side after the search, RGMII transmit 0.166 ns). `make seeds`
exits 2, as it does whenever a seed misses, and `tools/pnr_summary.py --release seed1` on the four
seeds reported "Release rule (seed1 and one other pass): PASS".

Worst paths (slack in ns):

    core  seed 1   1.017  levels  7  u_blocks.oam_valid -> u_oam.copy_fill LSR         (7.71 ns routing)
    core  seed 3   1.035  levels  9  u_result.read_pointer -> position_held          (7.62 ns routing)
    sram  seed 2   0.188  levels  0  gen_dq[35] input register -> read_copy         (5.98 ns routing)
    sram  seed 1   0.595  levels  0  gen_dq[35] input register -> read_copy         (5.57 ns routing)
    host  seed 4  -0.731  levels  2  u_mdio.mdc_low -> phy_mdc LSR                   (7.69 ns routing)

An OAM path is still the worst core path of seed 1, but it now starts in the slice and keeps 1.017 ns. Seed 4 missed host on the MDC output register, which sits in its I/O cell at the pin, with
7.69 ns of routing from `mdc_low`. It is not fixed. Seed 2 keeps only 0.188 ns on sram, on an SRAM
read copy flop 5.98 ns of routing from its pin.

The hook:

| Seed | far | stranded | moved | no valid place nearer |
|---|---|---|---|---|
| 1 | 2,556 | 714 | 430 | 284 |
| 2 | 2,726 | 761 | 459 | 302 |
| 3 | 2,552 | 759 | 562 | 197 |
| 4 | 2,582 | 648 | 424 | 224 |

The placement of seed 1 is `placement-seed1.png`.
