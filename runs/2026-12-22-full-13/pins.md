# Pin timing of full-size run thirteen

`tools/pin_timing.py` ran on copies of seeds 1 and 2 of this run, with the assumed figures of
`constraints/interface_budget.toml` and the Trellis timing database, speed grade 8, as installed
with the toolchain. The routed design still holds the RGMII DELAYG of 40 taps, but neither nextpnr
nor the database gives DELAYG a delay, so the tool takes the tap count from the RTL and the figures
below hold for any value. `pins.txt` has the tables of both seeds with the committed settings.

## Cause

The first pass on this run took every clock-network pip at nextpnr's flat 50 ps and the I/O buffers
and registers at assumed or placeholder figures. It moved the RGMII DELAYG from 40 to 16 taps, but
that centre moved one for one with the RXC path, 0.55 ns from a count of eleven pips. With the
2.0 ns taken before, 16 taps failed hold by about 1.15 ns.

## Fix

The I/O buffers, the I/O register clock to out and the I/O register setup and hold now come from the
database (LVCMOS25 input buffer 0.826-0.876 ns, output buffer 1.736-1.766 ns, LVDS input buffer
0.437 ns, OREG 1.018 ns, ODDRX1F 0.739-0.743 ns, IREG 0.317/0.258 ns, IDDRX1F 0.305/0.197 ns,
IDDRX2F 0.284/0.098 ns). Neither source has the clock networks, so the routed insertion is replaced
by an assumed range, 0.6 to 2.8 ns for the primary network and 0.5 to 2.25 ns for the edge clock
(each routed pip between 55 and 250 ps), and every margin is computed at both ends.

The RGMII receive cannot close at both ends with any fixed DELAYG:

```
  receive setup, DELAYG 60        -0.505   1.695     rgmii_rxd[0]
  receive hold, DELAYG 60         1.703    -0.497    rgmii_rxd[0]
  Receive setup at the low end plus hold at the high end is -1.002 ns for every DELAYG, so a fixed DELAYG keeps both positive only if the RXC insertion is known within 1.198 ns; the assumed range is 2.200 ns wide
pin_timing: negative margin -0.505 ns, RGMII receive setup rgmii_rxd[0], low end
pin_timing: negative margin -0.497 ns, RGMII receive hold rgmii_rxd[0], high end
```

`RX_DELAY_TAPS` is now 60, the best worst case. The window that remains rests on the assumed range:
with 60 taps the port samples correctly for an RXC insertion between 1.105 and 2.303 ns and fails
outside it (16 taps worked between 0.005 and 1.203 ns). The check stays failing, so `make seeds`
fails on every seed until the insertion is measured or the delay can be set on the board.

Every other margin is positive. The SRAM gained 0.60 ns of read setup, because the database's input
buffer and output register are faster than the 1.0 ns and 3.0 ns assumed before, and latency 4 with
0 taps stays the best. The LVDS reach margin is least inside the edge range, at 0.671 ns, where the
needed delay fits UI 0 and UI 1 equally well. The centre of the needed delay at mid-range is
49 taps, but the DELAYF reload value stays 0 because the tap stepper counts from 0 at power-on.

| Check (ns) | Before, seed 1 | Before, seed 2 | After, seed 1 | After, seed 2 |
|---|---|---|---|---|
| LVDS DELAYF reach, every direction | 0.050 | 0.050 | 0.271 | 0.271 |
| LVDS dynamic, each side | 0.529 | 0.529 | 0.528 | 0.528 |
| SRAM write and address setup, hold | 1.733, 2.633 | 1.733, 2.633 | 1.424, 2.878 | 1.424, 2.878 |
| SRAM read setup, hold | 0.450, 3.217 | 0.450, 3.217 | 1.048, 2.560 | 1.048, 2.560 |
| RGMII receive setup, hold | 0.300, 0.300 | 0.300, 0.300 | -0.505, -0.497 | -0.505, -0.497 |
| RGMII transmit | 0.200 | 0.200 | 0.166 | 0.166 |
| MDIO setup, hold at the PHY | 245.6, 245.6 | 245.6, 245.6 | 245.6, 245.6 | 245.6, 245.6 |
| MDIO read setup, hold | 193.5, 17.6 | 193.7, 17.5 | 193.8, 17.2 | 194.0, 17.1 |
| SPI MOSI and select setup, hold | 74.5, 72.3 | 73.1, 73.5 | 74.9, 72.7 | 73.5, 73.9 |
| SPI MISO setup, hold | 115.8, 11.9 | 118.4, 9.7 | 117.6, 10.9 | 120.1, 8.7 |

Before is the 16-tap DELAYG on the routed pip counts and the former assumed figures. After is the
60-tap DELAYG, each figure the worse of the two ends of the clock insertion range. On the new
figures, 16 taps would give 0.595 ns of setup at the low end and -1.597 ns of hold at the high end.

## Not checked

The clock insertion ranges and the DELAYF and DELAYG tap step are assumed, and no board measurement
exists. The database has IOLOGIC figures only, which the top and bottom SIOLOGIC cells take, and one
figure per I/O type whatever the slew rate and load. The full-size flow was not rerun with the new
DELAYG, and `make seeds` was not run. Seeds 3 and 4 of this run did not finish and have no figures.
The tool was seen to fail with exit 2 on a copy of `cells.json` without `IOLOGIC:MODE=IDDRX1F` and on
a missing `cells.json`.
