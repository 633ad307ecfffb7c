# Pin timing of full-size run thirteen

`tools/pin_timing.py` ran on copies of seeds 1 and 2 of this run, with the assumed figures of
`constraints/interface_budget.toml`. The routed design still holds the RGMII DELAYG of 40 taps, but
the model gives DELAYG no delay, so the tool takes the tap count from the RTL and the figures below
hold for either value. `pins.txt` has the tables of both seeds with the committed settings.

## Result

The routed on-chip figures are the same on both seeds and on every pin of a clock, because every
clock-network and I/O pip carries 50 ps in nextpnr's database. The edge clock trails each LVDS lane
by 0.30 ns, the PLL reaches every SRAM and host I/O register in 0.45 ns, RXC reaches its IDDRX1F in
0.55 ns, and a pad reaches its input register in 0.15 ns.

With the 40-tap DELAYG the RGMII receive setup came out negative on both seeds, and the tool exited
with an error:

```
  receive setup, DELAYG 40           -0.300     rgmii_rx_ctl
  receive hold, DELAYG 40            0.900      rgmii_rx_ctl
pin_timing: negative margin -0.300 ns, RGMII receive setup rgmii_rx_ctl
```

The 40 taps matched an assumed 2.0 ns RXC path, and the routed one is 0.55 ns. The DELAYG is now
16 taps, the tool's centre, which leaves 0.30 ns on each side. Every other margin was positive, and
no other setting changed: the SRAM read keeps latency 4 and 0 taps, the best that any latency and
tap value reach, and the DELAYF reload value stays 0 although the tool's centre is 22 taps, because
the tap stepper counts from 0 at power-on.

| Check (ns) | Before, seed 1 | Before, seed 2 | After, seed 1 | After, seed 2 |
|---|---|---|---|---|
| LVDS DELAYF reach, every direction | 0.050 | 0.050 | 0.050 | 0.050 |
| LVDS dynamic, each side | 0.529 | 0.529 | 0.529 | 0.529 |
| SRAM write and address setup, hold | 1.733, 2.633 | 1.733, 2.633 | 1.733, 2.633 | 1.733, 2.633 |
| SRAM read setup, hold | 0.450, 3.217 | 0.450, 3.217 | 0.450, 3.217 | 0.450, 3.217 |
| RGMII receive setup, hold | -0.300, 0.900 | -0.300, 0.900 | 0.300, 0.300 | 0.300, 0.300 |
| RGMII transmit | 0.200 | 0.200 | 0.200 | 0.200 |
| MDIO setup, hold at the PHY | 245.6, 245.6 | 245.6, 245.6 | 245.6, 245.6 | 245.6, 245.6 |
| MDIO read setup, hold | 193.5, 17.6 | 193.7, 17.5 | 193.5, 17.6 | 193.7, 17.5 |
| SPI MOSI and select setup, hold | 74.5, 72.3 | 73.1, 73.5 | 74.5, 72.3 | 73.1, 73.5 |
| SPI MISO setup, hold | 115.8, 11.9 | 118.4, 9.7 | 115.8, 11.9 | 118.4, 9.7 |

## Not checked

The margins rest on a model that has no delay for the I/O buffers, ECLKSYNCB, the edge clock buffer,
DELAYF and DELAYG, and only fixed placeholder figures for the I/O registers, so the buffers, the tap
step and the register figures are assumed, and the routed clock insertion is a pip count. No board
measurement exists. The full-size flow was not rerun with the new DELAYG, and `make seeds` with the
new pin timing step was not run. Seeds 3 and 4 of this run did not finish and have no figures.
