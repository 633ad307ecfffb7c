# event_log out of context

The event log builds the records of the four directions and of the log itself and moves one word a core cycle into
the log ring. Each direction keeps one-word holds for its codeword, bad-frame, lock-loss and clock records. The holds
feed four 16-word queues that share one block RAM, and a small sequencer writes the restart, overflow and full-stamp
records. The arbiter decides in one cycle from registered room flags, the chosen queue pops and its head is read from
the block RAM in the next, and the word reaches the ring register in the cycle after. The ring is 8,192 x 64 bits in 32
DP16KD, written on the core clock and read on the host clock.

## Command

Each seed was run from the repository root as

    SEED=1 sh flow/ooc.sh event_log 125 build/log/ooc11/s1 rtl/common/synchronizer.sv \
      rtl/common/reset_synchronizer.sv rtl/log/log_gray_decoder.sv rtl/log/log_ring.sv \
      rtl/log/log_direction.sv rtl/log/event_log.sv

with yosys 0.69 and nextpnr-ecp5 0.11.1. The script constrains both clocks to 125 MHz, so the host clock line is read
against its own target of 167 MHz. Only the second pair of Fmax lines, after routing, counts.

## Results

Every seed meets both targets after routing.

| Seed | Core Fmax (MHz) | Slack at 125 MHz (ns) | Host Fmax (MHz) | Slack at 167 MHz (ns) |
| --- | --- | --- | --- | --- |
| 1 | 146.13 | 1.16 | 188.86 | 0.69 |
| 2 | 151.54 | 1.40 | 189.11 | 0.70 |
| 3 | 135.85 | 0.64 | 191.61 | 0.77 |
| 4 | 143.99 | 1.05 | 191.02 | 0.75 |

On seeds 1 and 3 the core path runs from a direction's hold through the choice of the writing direction to a queue
fill or the queue RAM's write data, on seed 2 from the free count into the registered room flag, and on seed 4 from a
drop decision to the register of the direction being read. All are mostly routing. On the host clock every seed is
limited by the ring's block RAM output (4.26 ns from clock to output, no output register) into `host_read_data`.

    Info:   clk-to-q  0.40  0.40 Source gen_direction[2].u_direction.hold_valid_TRELLIS_FF_Q_1.Q
    Info:      setup  0.00  7.36 Source queue_memory.0.1_DIA3_TRELLIS_FF_Q.DI
    Info: 1.65 ns logic, 5.71 ns routing
    Info: Max frequency for clock 'host_clk': 191.61 MHz (PASS at 125.00 MHz)
    Info: Max frequency for clock      'clk': 135.85 MHz (PASS at 125.00 MHz)

The paths between the two clocks are the synchronizer inputs and the Gray index buses. The largest routed delay on
any seed is 1.56 ns, well inside the bounds of the crossings (8 ns for W and 10.67 ns for R).

## Utilization

The same on every seed.

| Resource | Count |
| --- | --- |
| LUT4 (yosys) | 2,353 |
| CCU2C | 130 |
| TRELLIS_FF | 2,530 |
| TRELLIS_COMB (nextpnr) | 2,711 |
| DP16KD | 34 (32 ring, 2 queues) |

The requirement gives 3,000 LUTs and 52 block RAMs to the timebase, event log, trigger and capture formatter together.
The log alone takes 2,711 of the LUTs, so the share is not met once the capture unit is added. The block RAMs fit.

## How it got there

The first version missed 125 MHz by a wide margin. The grant was worked out in the same cycle from the free count, the
room left for waiting sequencer records and the queue fills, and the 32-bit Gray decoders of W were mapped as one chain
of LUTs.

| Step | Core Fmax, seeds 1 to 4 (MHz) | Host Fmax (MHz) | COMB |
| --- | --- | --- | --- |
| First version (seed 1 only) | 75.8 | 139.8 | |
| Registered restart and stamp flags, small compares | 97.7, 97.7 | 144.2, 148.9 | |
| Own free count in the log | 115.4, 114.9, 109.5, 116.2 | 160.8, 170.8, 162.1, 162.9 | |
| Room flags registered for both grant outcomes | 129.9, 125.6, 122.8, 132.4 | 169.8, 185.6, 167.9, 180.5 | |
| Pop a cycle after the grant, thermometer fills, decoder kept in three levels | 143.2, 144.8, 152.0, 149.6 | 197.2, 180.8, 190.0, 194.1 | 3,283 |
| Queues in one block RAM, one drop a cycle with a shared counter step | 109.4, 105.1, 110.6, 106.9 | 183.2, 196.7, 178.4, 192.3 | 2,844 |
| Block RAM read a cycle after the grant | 112.2, 123.5, 114.9, 117.7 | 197.2, 190.1, 186.3, 193.2 | 2,811 |
| Fixed writer priority, drops every other cycle, count picked a cycle ahead | 152.0, 132.5, 142.6, 140.1 | 181.9, 173.0, 183.0, 171.7 | 2,783 |
| 14-bit release follower, codeword hold keeps its own copy | 146.1, 151.5, 135.9, 144.0 | 188.9, 189.1, 191.6, 191.0 | 2,711 |

Moving the queues from distributed RAM into one block RAM saved about 500 COMB, but then the block RAM address and
its output (4.3 ns clock to output) sat on the grant path, which the last two steps took off again.

## Not checked here

Hold times are not reported by the script. The unit was not placed together with the slices and the capture unit,
so the routing of the Gray buses in the full design still has to be checked against the bounds above.
