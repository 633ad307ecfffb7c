# Release 1.0 sizes of the OAM unit and the trigger group

These are the figures that the release-2 triggers are measured against. Each module was synthesized
on its own from the RTL of release 1.0 (080e2cc) with yosys 0.69:

    yosys -p "read_slang --top M <files of flow/files.f>; synth_ecp5 -nowidelut -top M; stat"

The OAM unit of one direction is `oam_reassembly` (message buffer, CRC, indicator) and
`slice_counters` (the direction counter store). The trigger group is `timebase`, `event_log` and
`capture_unit` (trigger, capture formatter and capture FIFO). `core_registers` is measured too,
because the trigger settings registers are decoded there, and its growth is charged whole to the OAM
unit.

| Module | LUT4 | CCU2C | TRELLIS_DPR16X4 | DP16KD | TRELLIS_FF |
|---|---|---|---|---|---|
| oam_reassembly | 243 | 32 | 0 | 1 | 283 |
| slice_counters | 350 | 88 | 0 | 3 | 629 |
| core_registers | 2,560 | 194 | 0 | 0 | 3,668 |
| timebase | 13 | 32 | 0 | 0 | 65 |
| event_log | 2,290 | 133 | 0 | 34 | 4,030 |
| capture_unit | 1,537 | 168 | 8 | 8 | 1,947 |

The size figure counts the LUT4 positions that nextpnr packs: one per LUT4, two per CCU2C and six per
TRELLIS_DPR16X4. A pack-only run of a 16 x 8 distributed RAM gave 13 TRELLIS_COMB and 2 TRELLIS_RAMW
for two DPR16X4 cells, that is four RAM LUTs and the two LUTs of the write-port slice each, plus one
constant driver.

| Unit | LUT4 positions | DP16KD | Limit at 110% |
|---|---|---|---|
| OAM unit (one direction) | 593 + 2 x 120 = 833 | 4 | 916 and 4 |
| Trigger group | 3,840 + 2 x 333 + 6 x 8 = 4,554 | 42 | 5,009 and 46 |

The OAM unit of one direction therefore has 83 LUT4 positions and no block RAM for both new
triggers, their settings, counters and register decode. The figures are kept in
`flow/size_baseline.toml` and never rebased.
