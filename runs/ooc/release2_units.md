# Units changed for release 2, out-of-context timing

Each unit that the release-2 RTL changed was placed and routed alone on four seeds, first on
2e5d408 and then, for the two units that hold a block-RAM dual-clock FIFO, with the FIFO's write
side rebuilt (below). Each run was made from the repository root as

    SEED=n nice -n 5 sh flow/ooc.sh UNIT FREQ build/ooc-r2/UNIT-sn \
      -v $(yosys-config --datdir)/ecp5/cells_bb.v -f flow/files.f

with yosys 0.69 and nextpnr-ecp5 0.11.1 (`--placer static`), three or four runs side by side while
a full-size run used the rest of the machine. `flow/ooc.sh` holds every clock of a unit to one
frequency, so each clock's post-route line is read against its own target, a third above its clock
in use: core 125 MHz (93.75 in use), host and rgmii_rxc 167 MHz (125), sram 200 MHz (150).

Post-route Fmax in MHz on 2e5d408:

| Unit | FREQ | Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|---|---|
| `oam_reassembly` | 125 | core | 125 | 182.22 | 165.13 | 175.16 | 170.07 |
| `core_registers` | 125 | core | 125 | 173.28 | 178.92 | 181.36 | 180.96 |
| `event_log` | 125 | core | 125 | 137.51 | 137.61 | 142.59 | 141.18 |
| `event_log` | 125 | host | 167 | 196.89 | 187.06 | 189.36 | 182.52 |
| `capture_unit` | 125 | core | 125 | 147.12 | 154.87 | 155.33 | 151.15 |
| `capture_unit` | 125 | sram | 200 | 241.96 | 257.33 | 254.19 | 252.33 |
| `sram_controller_fabric` | 200 | sram | 200 | 201.33 | **198.77** | 202.35 | **194.25** |
| `sram_controller_fabric` | 200 | host | 167 | 193.95 | 189.43 | 194.06 | 186.12 |
| `host_network_fabric` | 167 | rgmii_rxc | 167 | 168.89 | **161.08** | **156.42** | **146.58** |
| `host_network_fabric` | 167 | host | 167 | 172.89 | 175.59 | 181.36 | 176.18 |

Figures in bold miss their target. Both misses run through the shared dual-clock FIFO's write side:
the read pointer that the write side keeps, the full compare, the user's accept and an 11-bit carry
chain for `write_pointer + write_accept` into the write pointer (seed 4 of `host_network_fabric`:
6.82 ns, of which 4.62 ns routing, with the MAC's overflow logic between the compare and the
accept), and in the SRAM controller the same compare into the readout FIFO's block-RAM write.

## Change

- The write pointer plus one is a flop beside the write pointer, so the accept picks between two
  flops, and the commit and the Gray encoder take it as well. No adder follows the accept.
- The full flag is a flop. `read_pointer_seen` takes the decoded synchronizer output at each edge,
  so the flag compares the write pointer of the next cycle with that synchronizer output in Gray
  code (a pointer `DEPTH` words ahead differs from it in the two top bits only), for each outcome of
  the cycle, and the accept picks one. It equals the binary compare in every cycle, so the FIFO's
  behaviour at its ports is unchanged: `unit-fifo` passed with the same 1,314,476 checks as before,
  and each of its 19 broken copies still failed its own check.

Post-route Fmax in MHz with the change:

| Unit | Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|---|
| `sram_controller_fabric` | sram | 200 | 217.72 | 219.97 | 205.38 | 202.31 |
| `sram_controller_fabric` | host | 167 | 193.76 | 193.76 | 190.37 | 189.68 |
| `host_network_fabric` | rgmii_rxc | 167 | 197.20 | 179.63 | 189.25 | 193.16 |
| `host_network_fabric` | host | 167 | 179.95 | 179.60 | 170.15 | 178.00 |

A first step with the pointer flop alone gave rgmii_rxc 205.21, 187.27, 192.38 and 186.32 MHz and
sram 205.76, 196.85, 204.92 and 212.49 MHz on seeds 1 to 4; there the full compare, which yosys
had merged into the fill level's subtractor, still fed the block-RAM write.

The worst sram paths are now the readout window compare (`read_address` into `before_last`, seed 3)
and the write issue into the `oldest` enable (seed 4), with 3.6 to 3.8 ns of routing each.

Not run here: hold, and the full-size placement, which decides the route lengths between these
cells.
