# Four-state power-on run on commit d8c1721

We ran `make four-state` (Icarus 13, `tb/icarus/tb_reset_x.sv`, 400 us, `STABLE_TIME` of 5000 osc cycles)
on commit d8c17219ecb5bd9d2a87b91f72496cd2ca9a0d49, in an export of the commit outside the working tree.
The RTL, the testbench and `sim/ecp5` of this commit are those of commit 0d57908, on which
`runs/2026-12-21-four-state` passed, except that the DP16KD model now also models widths 1, 2 and 4
(`runs/2026-12-22-netlist`). The RTL instantiates DP16KD only at width 9, so that change does not reach this
run.

All 21 checks passed, with the same sample counts and reply times as on commit 0d57908, in 1,130 s of wall
time on a shared machine.

```
four-state sram clocks, address and control: pass (116903 samples, none unknown)
four-state rgmii transmit and mdc: pass (97418 samples, none unknown)
four-state arp reply: pass (1 requests, 1 replies, the first at 214.359 us)
four-state echo reply: pass (1 requests, 1 replies, the first at 220.511 us)
four-state: 21 passed, 0 failed
four-state: vvp exit 0 after 1130 s
```

| Commit | Checks passed | Wall time |
|---|---|---|
| 0d57908 (`runs/2026-12-21-four-state`) | 21 of 21 | 813 s |
| d8c1721 | 21 of 21 | 1,130 s |

What the run leaves unchecked is unchanged from `runs/2026-12-21-four-state`: no direction locks, no
register is written, and no reset of one domain alone, clock stop or PLL lock loss is run. The RTL changes
made in the working tree during this run were not simulated.
