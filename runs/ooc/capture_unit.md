# capture_unit out of context

The capture unit takes the frames of the armed link into two frame FIFOs of 512 x 64 (two DP16KD each), and one
issue stage writes whole records into the 1,024 x 72 capture FIFO (four DP16KD), which crosses to the sram clock
with Gray pointers. The core clock must meet 125 MHz and the sram side 200 MHz.

## Command

Each seed was run from the repository root as

    SEED=1 flow/ooc.sh capture_unit 125 build/capture/ooc6/seed1 rtl/common/reset_synchronizer.sv \
      rtl/common/synchronizer.sv rtl/common/gray_encoder.sv rtl/common/gray_decoder.sv \
      rtl/capture/capture_fifo.sv rtl/capture/capture_frame_fifo.sv rtl/capture/capture_unit.sv

with yosys 0.69 and nextpnr-ecp5 0.11.1, four seeds side by side. The script gives one frequency to every clock, so
the sram clock was also constrained at 125 MHz. Seed 1 was run again at 200 MHz to see the sram side against its own
target. Only the second Fmax line of the script, after routing, counts.

## Cause and fix

The first version missed 125 MHz on every seed (113.4 to 114.5 MHz). All critical paths lay in the write side of a
frame FIFO: the incoming `capture_first` picked the word address, the room check subtracted the read pointer from
it, and the result chose the descriptor address, which two adders then carried into the end of the frame. The
room decision also drove the 64-bit write multiplexer of the block RAM and the enables of the waiting descriptor.

The fix checks room for all three possible addresses at once from registers, keeps the next address and the one
behind it in registers instead of adding after the decision, registers the block RAM write port, loads the waiting
descriptor on an enable made from registers only, and counts words with the wanted word rather than the stored one
(a wanted word that finds no room drops its frame anyway). A frame is offered to the reader from a registered flag,
and the count FIFO no longer keeps a separate occupancy counter. These changes went in over four runs of three seeds,
which reached 105.8 to 125.6 MHz on the way, each time with the next path of the same chain on top.

| Version | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Critical path |
| --- | --- | --- | --- | --- | --- |
| first | 114.18 | 114.47 | 113.43 | | `capture_first` to the end-of-frame address and descriptor count |
| final | 150.22 | 153.94 | 150.11 | 145.84 | frame FIFO read pointer through the room check to the frame state |

    Info:   clk-to-q  0.40  0.40 Source gen_direction[0].u_frames.read_pointer_TRELLIS_FF_Q.Q
    Info:      setup  0.00  6.86 Source gen_direction[0].u_frames.after_close_TRELLIS_FF_Q.M
    Info: 2.12 ns logic, 4.73 ns routing
    Info: Max frequency for clock      'clk': 145.84 MHz (PASS at 125.00 MHz)

## Results

| Seed | `clk` (MHz) | `sram_clk` (MHz) | clk to sram_clk (ns) | sram_clk to clk (ns) |
| --- | --- | --- | --- | --- |
| 1 | 150.22 | 227.22 | 1.43 | 1.53 |
| 2 | 153.94 | 217.72 | 1.25 | 1.45 |
| 3 | 150.11 | 210.04 | 1.25 | 1.43 |
| 4 | 145.84 | 220.07 | 1.16 | 1.23 |
| 1 at 200 MHz | 150.22 (fails 200, not its target) | 227.22 (passes) | 1.43 | 1.53 |

The sram side is the capture FIFO read port, and its worst path runs from a synchronized write pointer through the
empty compare to the block RAM clock enable. The paths between the clocks are the Gray pointers, the reset
synchronizers and the two up flags. Their largest routed delay is 1.53 ns, against the bounds of one destination
period (6.67 ns into sram, 10.67 ns into core).

## Utilization

After `synth_ecp5 -nowidelut`: 1,422 LUT4, 178 CCU2C, 1,711 flip-flops, 8 DP16KD and 8 TRELLIS_DPR16X4 (the frame
word counts). nextpnr packs this into 1,952 TRELLIS_COMB. The top level holds about 1,000 LUT4, mostly the link
multiplexers in front of the frame FIFOs, the record word multiplexer and the stamp arithmetic, and each frame FIFO
about 180. This is above the 1,200 LUTs derived for the trigger and the formatter.

## Not checked

The synchronizer of `ring_frozen` and `ring_capture_number` starts at input ports here, so its skew is only bounded
in the full design. Hold was not reported separately.
