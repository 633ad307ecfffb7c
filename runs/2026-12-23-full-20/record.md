# Full-size run twenty: first image with the OAM and indicator triggers

The netlist of the first merge of the trigger RTL (the OAM unit, the trigger, register and log
changes, without the shared dual-clock FIFO and the host protocol fix) was placed and routed on seeds
1 to 4 with `make synth seeds`. Synthesis gave 60,220 LUT4, 3,714 CCU2C, 49,544 flip-flops and
94 DP16KD (release 1.0: 59,532, 3,672, 48,507 and 94), packed into 71,910 TRELLIS_COMB (85%).

| Seed | core_clk | host_clk | sram_clk | rgmii_rxc | Verdict |
|---|---|---|---|---|---|
| 1 | 94.57 | 148.52 | 162.42 | 141.84 | clocks met, crossing check failed |
| 2 | 79.28 | 142.37 | 173.94 | 140.31 | core missed |
| 3 | 96.57 | 120.92 | 160.54 | 155.38 | host missed |
| 4 | 80.78 | 134.10 | 164.26 | 162.50 | core missed |

Targets: core 93.76, host 125, sram 150, rgmii_rxc 125 MHz.

Seeds 2 and 4 missed core on the OAM unit's stream break, which came straight from the slice's
session logic through the break hold, the abort and the close into the reset and enables of the
whole message state (8 levels, 10.5 ns of routing):

    -1.947  data 12.613 = 2.122 + 10.491  levels 8  u_slice.session_over -> u_slice.u_oam.closed_second.LSR
       through session_over > u_blocks.stream_break > u_oam.break_pending > u_oam.abort > u_oam.closing

The next paths were the trigger accept, which ORed 28 fired bits of the four directions in front of
the capture state (8 levels), and on seed 3 the host protocol's `taken_last` into its own
synchronous reset, the path that seed 4 of release 1.0 had missed on:

    -0.633  data 11.299 = 2.359 + 8.940  levels 8  u_capture.fired[1] -> u_capture.state.CE
    -0.270  data  8.270 = 1.402 + 6.868  levels 4  u_host_protocol.taken_last -> u_request_stage.spare_valid.LSR

Every seed failed the crossing check on the new hold of the core register block
(`u_core_registers.waiting`, `first`, `step`, `disturbed`), whose decode reads the request address
that the register bridge holds from the host side. These are held-data endpoints of the bridge
handshake, and the check did not know them. The frame FIFO endpoints it also names belong to the
receive FIFO of release 1.0, which the shared FIFO replaced after this run.

## Fixes that followed

- The OAM unit takes the stream break from a flop in `slice_top`. The OAM block of a codeword leaves
  the block decoder at least three cycles after the break, and a simulation assertion checks it.
- The capture unit keeps one fired flag per direction beside the fired bits, so the accept sees four
  flops.
- The host protocol's `taken_last` no longer uses a synchronous reset (runs/ooc/host_protocol.md).
- The crossing check takes the four hold flops as held data of the core register bridge.

The placement picture of seed 1 is `placement-seed1.png`. Hold, pin timing and packing were run per
seed by `make seeds`, and seed 1 packed.
