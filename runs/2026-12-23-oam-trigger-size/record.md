# OAM unit size with the release-2 triggers

The OAM unit of one direction (`oam_reassembly` and `slice_counters`) may grow from the 833 LUT4
positions of release 1.0 (`runs/2026-12-23-size-baseline`) to 916. We built the structure that the
specification derives in its trigger budget and measured each step, every module synthesized on its
own with yosys 0.69:

    yosys -p "read_slang --top M <files of flow/files.f>; synth_ecp5 -nowidelut -top M; stat"

A position is one LUT4, two per CCU2C and six per TRELLIS_DPR16X4. The message buffer maps to one
DP16KD in every row, so the unit keeps its 4 block RAMs.

| Step | Change | oam_reassembly | slice_counters | OAM unit |
|---|---|---|---|---|
| 0 | release 1.0 (080e2cc) | 307 | 526 | 833 |
| 1 | settings in buffer words, fill-input writes, byte compare in CRC cycles, threshold, slots 27 and 28 | 503 | 535 | 1,038 |
| 2 | buffer marked `no_rw_check` | 465 | 535 | 1,000 |
| 3 | length rule as a 4-bit compare against a length taken at the load | 452 | 535 | 987 |
| 4 | load reads never in two cycles running (commit 7427e79) | 454 | 535 | 989 |
| 5 | power-on values of the settings registers and buffer, and a fix for a compare step in the first cycle of a load (final) | 451 | 535 | 986 |

Step 2 removed the bypass that yosys had added on the read port. With the settings write port able
to reach the addresses that the register path reads, it emulated read-first behaviour with an address
compare and a 34-bit select:

    Write port 1: non-transparent.
    Removing always-active EN on $auto$mem.cc:1169:emulate_transparency$1134 ($dffe)

No access reads a settings word while it is written, so the collision result may be undefined. The
log of the final RTL shows both ports so, no emulation, and the pseudo-dual-port 36-bit mapping:

    Write port 0: don't care on collision.
    Write port 1: don't care on collision.
    mapping memory oam_reassembly.body_memory via $__PDPW16KD_ Step 3 replaced a
9-bit add and compare that yosys had put in carry cells (21 positions) by a compare of the length
byte with the shortest length that reaches every masked byte, which the load records.

Three other structures were tried from step 4 and not kept:

| Attempt | oam_reassembly | OAM unit | Result |
|---|---|---|---|
| threshold compare and a run counter that loads -N and fires on its carry, hand-mapped to CCU2C (synthesized only) | 452 | 987 | 2 fewer, not worth a primitive model |
| active match words also in distributed RAM, read by the compare without borrowing the port | 451 + 4 TRELLIS_DPR16X4 | 1,010 | 21 more |
| staged words written through a select at the RAM data input, with no retry | 468 | 1,003 | 14 more |

The unit stays about 70 positions above its limit, and the growth of `core_registers` comes on top.
The specification's trigger budget breaks the growth down by part. The estimate behind the structure
left out the sharing of the read port with the register path, the retry of a settings write that an
OAM block pushes out, the 17-bit select of the fire stamp and the read-back of settings words, and it
put the threshold at 25 positions where yosys gives 34.

Not run: place and route of the changed image, so no timing figure exists for the new paths, and
the full-size release runs.
