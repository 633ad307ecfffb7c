Backbone PCS monitor specification
==================================

The monitor is one LFE5U-85F-8BG756 image that watches two automotive backbone links in both
directions. Each of the four directions arrives on eight LVDS pairs and a forwarded clock at the
left or right edge of the die. It is deserialized in a separate receive clock domain and passes
through a decision FIFO into a decoder slice that runs on the core clock. A slice finds the
codeword boundaries, demaps and descrambles, corrects with the Reed-Solomon code, splits the
80b/81b blocks, checks the Ethernet frames and reassembles the OAM messages. The four slices stamp
their events against one 64-bit timebase and feed one event log, one trigger and one capture
formatter. Captured traffic of one link goes to two synchronous SRAMs with SECDED protection on the
bottom side, and a gigabit RGMII port on the top side gives the lab PC register access, the log and
capture readout.

Every number of the link format below comes from ``spec/linkformat.toml``, which is also the source
of the RTL package ``pcs_pkg`` and of the model. The tables here must agree with it.
Port pins and registers are specified in ``doc/interface.rst``.

Rates and main sizes
--------------------

The front end slices each line into 1.875 G decisions/s and sends four decisions per UI on eight
lanes. Everything else follows from that rate.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Quantity
     - Value
     - Derivation
   * - Lane rate
     - 468.75 Mb/s
     - 1.875 G decisions/s x 2 bits / 8 lanes
   * - Bits after 3B2T
     - 2.8125 Gb/s
     - 1.875 G / 2 levels per pair x 3 bits
   * - Code symbols
     - 312.5 M/s
     - 2.8125 Gb/s / 9 bits
   * - Codewords
     - 868,056 /s
     - 312.5 M / 360 symbols, one every 1.152 us
   * - Decoded 80b/81b stream
     - 2.5 Gb/s
     - 36 blocks x 80 bits / 1.152 us
   * - Ethernet frame data
     - 2.43 Gb/s at most
     - 35 of the 36 blocks, since block 0 carries OAM
   * - Receive word
     - 16 decisions at 117.1875 MHz
     - IDDRX2F gears each lane 1:4, 468.75 MHz / 4
   * - Core cycle
     - 20 decisions at 93.75 MHz
     - 1.875 G / 93.75 M
   * - Codeword period
     - 108 core cycles, 135 receive cycles
     - 2160 decisions / 20 and / 16

The 2.5 Gb/s of the requirements is the decoded 80b/81b stream. Frame data can use at most 35/36 of
it, so the link partner paces its MAC to 2.43 Gb/s.

A slice hands the decoder at most one beat of 24 decisions a cycle. It spends 94 core cycles on a
codeword, the 90 beats and a hold of four cycles at each codeword start while the aligner counts the
marker errors, against the 108 cycles in which the line delivers one. At +300 ppm between line and
oscillator a codeword arrives every 107.97 cycles, so the slice still idles 14 cycles per codeword,
and it would keep up with a line about 15% fast (108 / 94). The decoder itself must take one beat a
cycle indefinitely, so each of its stages finishes a codeword within 90 cycles:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Decoder stage
     - Cycles per codeword
     - Basis
   * - Syndromes
     - 90
     - 4 symbols a cycle
   * - Key-equation solver
     - 90
     - inversionless Berlekamp-Massey, 36 iterations of 2 cycles, then 18 cycles for the evaluator
   * - Chien search and Forney
     - 90
     - 4 positions a cycle
   * - Corrected output
     - 81
     - data beats only

The failure flag needs the root count of the whole Chien search, so ``out_first`` of a codeword
leaves 190 cycles after its last beat whatever the input timing, and 279 cycles after its
``in_first`` when the beats come at one a cycle. The lock applies the result four codewords later.
At the full input rate ``in_first`` of codeword k+4 arrives 271 cycles after the last beat of
codeword k, so the lag of four holds with 81 cycles to spare, and gaps in the input only add to
that. The solver and the Chien search have no spare cycle at the full rate. The cycle of each stage
is in ``runs/ooc/rs_decoder.md``. The codeword buffer holds the beats of four codewords (360 of its
512 entries) from arrival to output, and a second buffer of the same layout holds the error values.

The decision FIFO is written with 16 decisions a receive cycle and read with 32 decisions (two
entries) a core cycle. An entry pair with its eight time bits is one 72-bit word, and a block RAM
reads 36 bits at most, so the FIFO is built from distributed RAM, 32 entry pairs deep (36 DPR16X4
cells and no block RAM) with a registered output. The read side can take 32 decisions a cycle and
the slice up to 24, against the 20 that the line delivers, so the FIFO only has to ride out the
holds at codeword starts. The FIFO sits by its receive bank and the slice in the middle of the
die, so two registered ready/valid stages (``skid_buffer``, two entries each) carry every pair
across, one at each end of the route. Both are emptied while the FIFO is in reset, so no pair of
the old stream follows a restart. A pair therefore waits at most while the line fills the FIFO, its
output register and the two stages behind it, 37 pairs or 631 ns (60 core cycles), and the time
bits take up to four more cycles to cross. The residency on reading is asserted below 68 core
cycles. The slice extends
the time bits against a timebase snapshot a few cycles later, and it asserts an age below 200 core
cycles, which leaves margin to the 256 cycles (2.73 us) at which eight bits would wrap.

The SRAM is two 2M x 36 chips side by side, one 72-bit word of 64 data bits and 8 check bits, so it
holds 2^21 x 64 bits = 134 Mbit (128 Mibit, the requirement's 128 Mbit). At 150 MHz that is
9.6 Gb/s of data, 6.72 Gb/s at 70% efficiency. The capture and host sections below derive the rest.

Link format
-----------

Decisions and lanes
~~~~~~~~~~~~~~~~~~~

Each decision is a PAM3 level coded as a 2-bit thermometer code.

=====  ===========
Level  Code
=====  ===========
-1     ``2'b00``
0      ``2'b01``
+1     ``2'b11``
none   ``2'b10`` (invalid)
=====  ===========

In every UI, lane 2i carries bit 0 and lane 2i+1 bit 1 of decision i (i = 0..3, decision 0 is the
earliest). The forwarded clock runs at 234.375 MHz, is sampled on both edges and is assumed to be
centre-aligned to the data. Every decision vector in the RTL holds decision k in bits [2k+1:2k] with
k = 0 earliest on the line, so the eight lane bits of a UI, lane i as bit i, form one byte of the
vector. IDDRX2F gives four bits
per lane per receive cycle (Q0 earliest), so a receive word holds 16 decisions. The word phase
(0 to 3 UI) is unknown and the codeword lock resolves it at single-decision resolution.

3B2T
~~~~

Three bits, MSB first, are sent as a pair of levels, first level first. Eight of the nine pairs are
used. We leave (0,0) unused because a dead line slices to level 0, so it shows at once.

=====  ======  ==========  ==================
Value  Bits    Levels      Codes (first, second)
=====  ======  ==========  ==================
0      000     (-1,-1)     00, 00
1      001     (-1, 0)     00, 01
2      010     (-1,+1)     00, 11
3      011     ( 0,-1)     01, 00
4      100     ( 0,+1)     01, 11
5      101     (+1,-1)     11, 00
6      110     (+1, 0)     11, 01
7      111     (+1,+1)     11, 11
=====  ======  ==========  ==================

The unused pair, or a pair with an invalid decision code, demaps to value 0 and sets the pair's
``unused`` flag. The package gives the table as the functions ``map3b2t_encode`` and ``map3b2t_decode``.

Reed-Solomon code
~~~~~~~~~~~~~~~~~

Symbols are elements of GF(2^9) with the primitive polynomial x^9 + x^4 + 1 (0x211) and alpha = 2.
The code is RS(360,324) with t = 18. Its generator is

   g(x) = (x - alpha^0)(x - alpha^1) ... (x - alpha^35),

so the first consecutive root is alpha^0 (fcr = 0). Symbol 0 is sent first and is the coefficient of
x^359. Symbols 0 to 323 are data and 324 to 359 parity, and the encoder is systematic, with the parity
equal to the remainder of d(x) x^36 divided by g(x). ``rs_generator(0)`` in the package is the coefficient of
x^36 (which is 1) and ``rs_generator(36)`` the constant term, alpha^119 = 0x146. A 9-bit symbol is
sent as three pairs, MSB first.

The decoder fails exactly when the Berlekamp-Massey degree L exceeds 18, or when the number of roots
of the error locator among positions x^0 to x^359 differs from L. A failed codeword is passed on
descrambled but uncorrected.

Codeword layout
~~~~~~~~~~~~~~~

A codeword is 3240 bits, 1080 pairs, 2160 decisions and 108 core cycles (1.152 us). We cut it into
90 beats of 24 decisions, 12 pairs, 36 bits or 4 symbols, and the data part is the first 81 beats.
After demapping, bit 35 of a beat is the one sent first, with symbol 4j in bits [35:27], 4j+1 in
[26:18], 4j+2 in [17:9] and 4j+3 in [8:0] of beat j.

The first two symbols (18 bits, 0x11A7F) are the marker. They are sent unscrambled as 12 decisions,
given in the package as ``MARKER_CODES`` = 24'hFF434C in the decision-vector convention. The marker
symbols are also RS data symbols 0 and 1 (0x08D and 0x07F) and open the OAM block.

Scrambler
~~~~~~~~~

The scrambler is additive and restarts at every codeword. Its sequence follows the PRBS23 polynomial
x^23 + x^18 + 1 with b[i] = b[i-23] xor b[i-18] and b[0..22] = 1. It is XORed onto codeword bits 18
to 3239 after encoding (bit 18 gets b[0]), so it covers the OAM fields, the 80b/81b blocks and the
parity but not the marker. Descrambling before correction maps each line error to the same bit, so
it does not multiply errors. ``scramble_mask(j)`` in the package is the 36-bit mask of beat j, with
the marker bits of beat 0 clear (``scramble_mask(0)`` = 36'h00003FFFF, ``scramble_mask(1)`` =
36'hF80001F00). The descrambler looks the mask up by beat index in a 90 x 36 table, which takes one
block RAM per direction. The package exports the masks but not a parallel form of the LFSR, and the
same table built from LUTs took 442 LUT4.

Blocks
~~~~~~

The 324 data symbols are 2916 bits, read as 36 blocks of 81 bits in the order sent. Block b is
symbols 9b to 9b+8, so symbol errors map to blocks without straddling. Block 0 is the OAM
block and blocks 1 to 35 carry Ethernet frames in 80b/81b.

.. list-table:: OAM block (bit 0 sent first, fields MSB first)
   :header-rows: 1
   :widths: 20 30 50

   * - Bits
     - Field
     - Notes
   * - 0..17
     - marker
     - unscrambled
   * - 18..25
     - link-quality indicator
     - 8 bits
   * - 26
     - valid
     - the block carries a message fragment
   * - 27
     - first
     - first fragment of a message
   * - 28
     - last
     - last fragment of a message
   * - 29..32
     - sequence
     - 4 bits, +1 per fragment, modulo 16
   * - 33..80
     - payload
     - six bytes, byte 0 first, each MSB first

An 80b/81b block has a header bit (bit 0, 0 for ten data bytes, 1 for control) followed by ten
payload bytes, byte 0 first and each byte MSB first. A control block names its type in payload
byte 0.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Type
     - Name
     - Payload bytes 1..9
   * - 0x1E
     - idle
     - zero
   * - 0x78
     - start
     - frame bytes 0 to 8
   * - 0x80+n
     - terminate
     - n = 0..9 frame bytes in bytes 1 to n, the rest zero
   * - 0xFE
     - error
     - aborts the frame in progress

A frame is a start block, data blocks and a terminate block. Frames are Ethernet frames from the
destination address to the FCS, without preamble, SFD or idle, and carry the usual CRC-32 FCS. A
good frame leaves the residue 0xC704DD7B when the CRC runs over the FCS as well. Frames are 64 to
1522 bytes, shorter is a runt and longer a giant. A 64-byte frame takes a start block (bytes 0 to 8),
five data blocks (9 to 58) and a terminate 0x85 (59 to 63), seven blocks in all.

A frame ends at its terminate block, at an error block, at any other control block (idle, start or
an unknown type) or at a break in the codeword stream. A break is every return to HUNT and every
flush of the slice, so the blocks on either side of it need not be consecutive on the line. A start
block that ends a frame also opens the next one, and blocks other than start outside a frame are
ignored. The frame checker gives each frame a status with these bits, and a frame with a non-zero
status is bad:

===  ==========  ==========================================================================
Bit  Name        Set when
===  ==========  ==========================================================================
0    crc_error   the residue differs from 0xC704DD7B
1    spoiled     any block of the frame, the one that ended it included, came from a
                 failed codeword
2    aborted     an error block ended the frame
3    runt        fewer than 64 bytes
4    giant       more than 1522 bytes
5    sequence    an idle, start or unknown control block or a break in the codeword stream
                 ended the frame
===  ==========  ==========================================================================

The crc_error, runt and giant bits are worked out over the bytes received for every frame, however
it ended. A frame cut by a break therefore usually carries crc_error and sequence together.

OAM messages
~~~~~~~~~~~~

An OAM message is a type byte, a length byte L (0 to 60), L body bytes and a CRC-16 over type,
length and body (polynomial 0x1021, initial value 0xFFFF, not reflected, no final XOR, sent high
byte first). It is cut into 6-byte fragments and the last one is zero-padded, so a message takes 1
to 11 codewords.

The receiver takes a fragment from every OAM block that has ``valid`` set and lies in a codeword
that did not fail, and skips every other OAM block. It reassembles as follows:

* A fragment with ``first`` set starts a message, and a message still open ends with status
  ``sequence``. The sequence number of a first fragment is not checked.
* In an open message, a fragment whose sequence is one more (modulo 16) than that of the fragment
  before is appended. A fragment with any other sequence ends the message with status ``sequence``
  and is dropped itself, so a lost fragment shows as a sequence error on the next one.
* A fragment without ``first`` outside a message is ignored.
* A fragment with ``last`` set closes the message. Its status is ``ok`` when L is at most 60, the
  message has ceil((L + 4) / 6) fragments and the CRC matches, and ``crc`` otherwise.
* A break in the codeword stream ends an open message with status ``sequence``.

A closed message is reported with its type, its length byte L, and the body bytes received up to L.
The indicator is tracked from the codewords that did not fail.

Worked example
~~~~~~~~~~~~~~

Take a codeword whose OAM block carries indicator 0x5A and no fragment, with all 35 data blocks idle.
The OAM block is the marker, 0x5A, then 55 zero bits, so data symbols 0 to 3 are 0x08D, 0x07F,
0x0B4 and 0x000. Every idle block is a control header and type 0x1E followed by zeros, so symbol 9b
is 0x11E for b = 1..35 and the other data symbols are zero. The encoder gives parity symbols 324 to
331 as 0x1F7, 0x021, 0x1F4, 0x169, 0x16F, 0x03B, 0x1B8 and 0x0D5, and the CRC-32 (zlib) over the
324 data symbols, each as two big-endian bytes, is 0x58528B49.

After scrambling, beat 0 is 36'h469FE97FF. Its top 18 bits are the marker, and symbols 2 and 3 are
inverted because the first 18 scrambler bits are ones. Beats 1 and 2 are 36'hF80001F00 and
36'h07B981F07. The first 24 decisions on the line are

   -1 +1 -1 0 +1 -1 -1 0 +1 +1 +1 +1 +1 -1 -1 0 0 -1 +1 +1 +1 +1 +1 +1

which is the decision vector 48'hFFF143FF434C and the lane bytes 0x4C, 0x43, 0xFF, 0x43, 0xF1, 0xFF
for the first six UIs.

A one-fragment OAM message of type 0x01 with body 0xAB 0xCD has the bytes 01 02 AB CD followed by the
CRC 0x5571, six bytes that fill a single fragment with ``first`` and ``last`` set. For reference,
the CRC-16 of the ASCII string 123456789 is 0x29B1.

Codeword lock
-------------

The lock has three states, HUNT, VERIFY and LOCKED, and works on decision positions along the line.
The model and the RTL implement the same rules, codeword for codeword.

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Constant
     - Value
     - Use
   * - ``LOCK_MARKER_TOLERANCE``
     - 2
     - a marker is seen when at most 2 of its 12 decisions differ
   * - ``LOCK_VERIFY_MARKERS``
     - 3
     - markers needed in VERIFY
   * - ``LOCK_LOSS_MISSES``
     - 12
     - consecutive misses that lose lock
   * - ``LOCK_FAIL_LIMIT``
     - 64
     - consecutive failed codewords that resume the hunt
   * - ``LOCK_RESULT_LAG``
     - 4
     - codewords between a codeword and the use of its RS result

In HUNT the slice looks for an exact match of all 12 marker decisions at every decision offset,
24 offsets per beat with the previous beat as history, starting at the hunt start position. At the
first (earliest) match at position P it goes to VERIFY with the codeword start at P, marker count 1
and failure count 0. From then on the stream is cut into codewords of 2160 decisions from P, and
each of them is demapped, descrambled, decoded and reported. No codeword is dropped while in
VERIFY or LOCKED.

At the start of each later codeword j the slice does three things in this order:

1. It applies the RS result of codeword j-4 of this start, from codeword 4 on. A failure adds one to
   the failure count, and a good result clears it and records that a codeword of this start has
   decoded. Results of codewords from an earlier start are ignored. The RTL asserts that the result
   has arrived by then.
2. It checks the marker of codeword j, which is seen or missed.
3. It decides, testing the rules in this order. With a failure count of 64 it returns to HUNT
   (cause: failure limit). Otherwise in VERIFY a miss returns to HUNT, and a seen marker adds one to
   the marker count, with LOCKED entered once the count has reached 3 and a codeword of this start
   has decoded. In LOCKED a seen marker clears the miss count and a miss adds one, and the twelfth
   consecutive miss returns to HUNT (cause: marker misses).

The hunt match counts as marker 1, so a clean line reaches a marker count of 3 at codeword 2, but
the earliest LOCKED is at the start of codeword 4, when the result of codeword 0 is applied. Failed
codewords never drop lock by themselves except through the failure limit, which exists to escape a
false lock on repetitive payload. The miss count is high because a symbol error replaces all six
decisions of a symbol, so at a symbol error rate of 4e-2 (13% of codewords failing) about 8% of
markers are missed. Four misses in a row then happened twice in 10,000 codewords in the model, and
each loss drops codewords that would still decode. With 12, the same rate gives one loss in about
10^13 codewords, and a dead line still loses lock after 13.8 us.

A return to HUNT decided at the start of codeword j, at position P, drops codeword j (it is not
reported), and the hunt restarts at position P+1 so that the next different offset is found. Only a
return from LOCKED is a lock loss, which pulses bit 2 of ``lock_event`` with its stamp, gets a log
record and counts as a lock loss. A return from VERIFY is counted by its cause (see the direction
counters in ``doc/interface.rst``) and is neither logged nor pulsed.

A ``dec_restart`` pair from the decision FIFO, ``rx_active`` going low or a core reset flushes the
slice. The codeword in progress is dropped and not reported, and the flush is a break in the
codeword stream for frames and OAM messages. The hunt starts again at the first decision of the new
stream, which is the ``dec_restart`` pair or the first pair after the receive domain or the core
came out of reset. A flush is not a lock loss.

The lock-loss stamp is taken in this order:

1. the first unused pair after the last seen marker, which leaves out pairs 0 to 5 of that marker
   itself but not the pairs of a missed marker (the hunt match counts as a seen marker). For a
   return through the failure limit at a codeword whose marker is seen, that marker does not count,
   and the search ends at the start of that codeword,
2. else the first missed marker,
3. else the start of the codeword at which the return was decided. This happens only on a return
   through the failure limit with every marker seen and no unused pair.

A dead line produces the unused pair at once, so a lock loss from a dead line is placed within one
pair of the moment the line went dead.

Noise and error rates
---------------------

Error rates under injected noise come from the model, and the RTL must match it codeword for
codeword. The model's channel impairs the decisions of a line in the ways below, each set per
direction in a test case. Random hits are drawn independently for every slot or decision.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Impairment
     - Effect
   * - symbol noise
     - each 6-decision symbol slot on the codeword grid is hit with the given probability, and a hit
       slot gets a random pattern of six levels other than its own, which may hold the unused pair
   * - decision noise
     - each decision is hit with the given probability and moves to a neighbouring level, -1 and +1
       to 0, and 0 to -1 or +1 with equal chance
   * - invalid codes
     - each decision is hit with the given probability and becomes the invalid code 2'b10
   * - burst
     - a run of consecutive symbol slots from a given symbol of a given codeword, each replaced as
       for symbol noise
   * - dead stretch
     - a run of symbol slots held at level 0
   * - lane slip
     - from a given UI one lane drops a bit (+1) or repeats one (-1), which shifts that lane against
       the others
   * - clock stop
     - the forwarded clock and the data stop after a given UI for a given time

The table of codeword and frame error rates under symbol noise, with the returns to HUNT, is
generated by the model into ``doc/error_rates.rst``. The slots lie on the symbol grid, so a hit is
one symbol error, and the failure rate there follows the chance of more than 18 errors in 360
symbols closely.

Units
-----

All units below run on the core clock ``clk`` (93.75 MHz) with a synchronous active-high ``rst``
unless the table says otherwise.

Receive front end
~~~~~~~~~~~~~~~~~

``rx_frontend`` (one per direction) holds the ECLKSYNCB and CLKDIVF of the forwarded clock and a
DELAYF and an IDDRX2F on each lane. Its fabric logic sits in ``rx_frontend_fabric``, which takes
the pad clock and ``rx_sclk`` at its ports and can be timed out of context on its own. That module
holds the divider and clock monitor of the forwarded clock, the resynchronization sequencer in the
osc domain, the delay steps, the pair assembly on ``rx_sclk`` and the decision FIFO with its
core-side read port.

.. list-table::
   :header-rows: 1
   :widths: 30 8 12 50

   * - Signal
     - Dir
     - Clock
     - Meaning
   * - ``rx_clock_in``, ``rx_data_in[7:0]``
     - in
     - pins
     - forwarded clock and lanes of the direction
   * - ``osc_clk``, ``osc_rst``
     - in
     - osc
     - monitor, sequencer and delay steps
   * - ``reset_request``
     - in
     - osc
     - one-cycle pulse that holds the receive domain in reset for 16 osc cycles
   * - ``clock_count[7:0]``, ``clock_good``
     - out
     - osc
     - divider edges in the last window, and the clock within tolerance
   * - ``receive_held``
     - out
     - osc
     - the sequencer holds the receive domain in reset
   * - ``clk``, ``rst``
     - in
     - core
     - read side of the FIFO and the delay requests
   * - ``time_low[7:0]``
     - in
     - clk
     - timebase bits [7:0], Gray-coded inside before they cross
   * - ``delay_load[7:0]``, ``delay_move[7:0]``, ``delay_direction[7:0]``
     - in
     - clk
     - one-cycle requests per lane to reload the DELAYF or to move it one tap in the given direction
   * - ``dec_valid``, ``dec_ready``
     - out, in
     - clk
     - FIFO read handshake, one entry pair per transfer
   * - ``dec_data[63:0]``
     - out
     - clk
     - 32 decisions in the decision-vector convention
   * - ``dec_time[7:0]``
     - out
     - clk
     - time bits sampled when the pair's first word was written
   * - ``dec_restart``
     - out
     - clk
     - with ``dec_valid``, the first pair after the FIFO was reset as a whole
   * - ``rx_active``
     - out
     - clk
     - the receive domain is out of reset (two-flop copy)
   * - ``fifo_running``
     - out
     - clk
     - the FIFO read side has left its reset handshake
   * - ``clock_lost``
     - out
     - clk
     - one-cycle pulse when the monitor finds a running forwarded clock missing or out of band

The parameters are ``DIRECTION``, ``STABLE_TIME`` (see Receive clock loss and relock) and
``DELAY_TAPS``, the DELAYF value that a reload restores (0).

A delay request crosses into the osc domain as a toggle, with the direction held beside it, and is
played out there as a ``LOADN`` pulse or a ``MOVE`` pulse of two osc cycles with ``DIRECTION`` set a
cycle ahead. Requests that arrive while a pulse is played out wait, as a pending load and a signed
count of the moves after it, because a load voids the moves before it and the moves after it end at
the same tap in any order. The count is the requested tap less the DELAYF's tap, so it holds up to
127 waiting moves either way. An osc reset holds back the next pulse only. It never drops a waiting
request or cuts a pulse short, so every move that the core side counts reaches the DELAYF, even
with osc resets back to back. The osc domain keeps running through a loss of the forwarded clock,
so a tap change does not wait for the receive clock. Requests to one lane must be at least 48 core cycles apart and
must not load and move in the same cycle, which the RTL asserts. No reset reaches the DELAYF cells,
so the taps keep their values through receive and core resets and a relock finds them unchanged.

Clock and reset controller
~~~~~~~~~~~~~~~~~~~~~~~~~~

``clock_reset`` holds the PLL, the resets of the osc, core, sram, host and rgmii_rxc domains, the
rgmii_rxc clock monitor and the reset counts of all nine domains. Each domain reset is asserted at
once when the PLL loses lock or the domain's request is high, and released through four flops on
the domain's own clock. The osc, core and host domains each have a second reset that is released
after configuration (osc) or after the first PLL lock (core and host) and asserted again only by
configuration. The state that survives a domain reset (see Resets) takes only that power-on reset.
The osc reset follows its own request from a flop of its own, so it stays a separate signal from
``osc_power_on_rst`` and an osc reset alone never looks like a lost PLL lock to the other domains.

A reset request arrives as a one-cycle pulse from the clock and reset region. The controller holds
core, sram, host, rgmii_rxc or osc for 16 osc cycles, and passes the pulses of the four receive
domains on to their sequencers. A reset of a domain from any cause, a request included, adds one to
its count and flips its bit of ``reset_event_toggle``, from which the log writes its restart
records.

.. list-table::
   :header-rows: 1
   :widths: 34 8 12 46

   * - Signal
     - Dir
     - Clock
     - Meaning
   * - ``osc_clk_in``
     - in
     - pin
     - 25 MHz board oscillator, the PLL input
   * - ``reset_request[8:0]``
     - in
     - osc
     - bit c pulses to reset domain c (domain codes as in the register map)
   * - ``rx_held[3:0]``
     - in
     - osc
     - ``receive_held`` of the four directions, for their counts
   * - ``rgmii_rx_clk``
     - in
     - pin
     - the PHY receive clock, for its monitor and reset
   * - ``osc_clk``, ``osc_rst``, ``osc_power_on_rst``
     - out
     - osc
     - both resets are high for the first 256 osc cycles (10 us) after configuration, and
       ``osc_rst`` also during an osc request
   * - ``core_clk``, ``core_rst``, ``core_power_on_rst``
     - out
     - core
     - 93.75 MHz and its two resets
   * - ``sram_clk``, ``sram_rst``
     - out
     - sram
     - 150 MHz, also the PLL feedback
   * - ``host_clk``, ``host_rst``, ``host_power_on_rst``
     - out
     - host
     - 125 MHz and its two resets
   * - ``rgmii_rx_rst``
     - out
     - rgmii_rxc
     - held until the PHY clock has run steadily for ``STABLE_TIME``
   * - ``rgmii_held``, ``rgmii_clock_count[7:0]``, ``rgmii_clock_good``
     - out
     - osc
     - the rgmii_rxc hold, the edges of its last window (80 nominal) and the clock within tolerance
   * - ``rx_reset_request[3:0]``
     - out
     - osc
     - bits 3 to 0 of ``reset_request``, to the receive sequencers
   * - ``reset_event_toggle[8:0]``, ``reset_count[c][15:0]``
     - out
     - osc
     - a toggle and a count per domain, advanced by every reset of that domain
   * - ``pll_locked``
     - out
     - osc
     - two-flop copy of the PLL lock

Slice
~~~~~

``slice_align`` holds the FIFO reader and gearbox, the marker search, the lock, the aligner, the
demap and the descrambler. The gearbox writes FIFO pairs into a ring of 96 decisions and reads raw
beats of 24 decisions from it. The lock turns every raw beat of a lock session into one codeword
beat, which is aligned, demapped and descrambled. The slice sends at most one beat a cycle to the
decoder and takes no back-pressure. A beat leaves 8 to 16 cycles after the pair holding its last
decision was accepted, and the lock outputs follow the beats by two cycles.

.. list-table::
   :header-rows: 1
   :widths: 34 8 58

   * - Signal
     - Dir
     - Meaning
   * - ``dec_valid``, ``dec_data[63:0]``, ``dec_time[7:0]``, ``dec_restart``
     - in
     - decision FIFO read side as above
   * - ``dec_ready``
     - out
     - low in reset, while ``rx_active`` is low, while the ring has no room for a pair and while a
       restart drains
   * - ``timebase[63:0]``
     - in
     - the timebase, to extend ``dec_time``
   * - ``rx_active``
     - in
     - receive domain running, low flushes the slice
   * - ``result_valid``, ``result_fail``
     - in
     - RS result, one per codeword, in order
   * - ``beat_valid``, ``beat_first``
     - out
     - a beat, and beat 0 of a codeword
   * - ``beat_data[35:0]``
     - out
     - descrambled beat, bit 35 first
   * - ``beat_unused[11:0]``
     - out
     - bit p for pair p of the beat (p = 0 earliest), unused pair or invalid code
   * - ``cw_time[63:0]``, ``cw_phase[4:0]``, ``cw_marker_errors[3:0]``
     - out
     - with ``beat_first``: codeword time, decision index in the pair, marker decisions in error
   * - ``cw_marker_first_error[3:0]``
     - out
     - with ``beat_first``: first marker decision in error (0 to 11, 15 when none)
   * - ``line_valid``
     - out
     - with the last beat of a codeword, marks the line summary
   * - ``line_first_unused[10:0]``
     - out
     - first unused pair of the codeword (0 to 1079, 2047 when none)
   * - ``line_unused_parts[23:0]``
     - out
     - bit p set when pairs 45p to 45p+44 hold an unused pair or invalid code
   * - ``lock_state[1:0]``
     - out
     - 0 HUNT, 1 VERIFY, 2 LOCKED
   * - ``lock_event[2:0]``
     - out
     - one-cycle pulses: bit 0 VERIFY entered, bit 1 LOCKED entered, bit 2 lock lost
   * - ``lock_lost_time[63:0]``, ``lock_lost_phase[11:0]``
     - out
     - with bit 2 of ``lock_event``: the loss stamp position as a codeword time and a decision count
       from the start of its FIFO pair, so the stamp is 20 x time + phase - latency
   * - ``lock_lost_cause``, ``lock_lost_source[1:0]``
     - out
     - with bit 2 of ``lock_event``: cause and stamp source as in the lock-loss record
   * - ``lock_dropped``, ``lock_missed``, ``lock_verify_miss``, ``lock_fail_limit``
     - out
     - one-cycle pulses for direction counters 4, 5, 8 and 9
   * - ``status_markers[1:0]``, ``status_misses[3:0]``, ``status_failures[6:0]``
     - out
     - marker count, consecutive misses and consecutive failures for the ``LOCK`` register

Bit 2 of ``lock_event`` pulses only for a return from LOCKED by the lock rules. A return from
VERIFY, a flush and a reset give no pulse. At a flush the gearbox lets the restart pair wait in the
FIFO until the old stream is drained, so that pair becomes the first of the new stream, and the
codeword in progress is dropped.

The slice top keeps an in-order queue of per-codeword facts that is read when the decoder's result
comes out, because ``rs_decoder`` does not carry them. They are the start stamp, the marker errors,
the line summary and, for the stamp of a failed codeword, the first marker decision in error.

Besides the codeword results, frames, capture words and OAM outputs described below, the slice top
gives the log, the capture formatter and the register block these signals:

.. list-table::
   :header-rows: 1
   :widths: 34 8 58

   * - Signal
     - Dir
     - Meaning
   * - ``lock_state[1:0]``, ``lock_event[2:0]``
     - out
     - as from ``slice_align``
   * - ``lock_lost_stamp[63:0]``, ``lock_lost_cause``, ``lock_lost_source[1:0]``
     - out
     - with bit 2 of ``lock_event``: the loss stamp in decisions, less the latency, and its cause
       and source
   * - ``clock_event_valid``, ``clock_event_return``, ``clock_event_stamp[63:0]``
     - out
     - a clock loss (return 0) or return (return 1) of the direction with its stamp, see Stamps
   * - ``status_markers[1:0]``, ``status_misses[3:0]``, ``status_failures[6:0]``
     - out
     - as from ``slice_align``
   * - ``status_cw_phase[4:0]``
     - out
     - ``cw_phase`` of the last codeword start sent to the decoder, 0 after a core reset
   * - ``body_index[3:0]``
     - in
     - ``OAM_BODY`` word j, shared by the four slices
   * - ``body_word[31:0]``
     - out
     - word j of the shown message body, byte 4j in [31:24], two core cycles after the index

Reed-Solomon decoder
~~~~~~~~~~~~~~~~~~~~

``rs_decoder`` builds the syndromes while the beats are written to a buffer of four codewords. The
key-equation solver, and then the Chien search with the Forney evaluator, each take 90 cycles a
codeword, and the error values go to a second buffer. The 81 data beats are then read out with the
errors applied, and the result goes out with the first of them.

.. list-table::
   :header-rows: 1
   :widths: 30 8 62

   * - Signal
     - Dir
     - Meaning
   * - ``in_valid``, ``in_first``, ``in_data[35:0]``
     - in
     - a beat a cycle at most, sustained indefinitely, no ready
   * - ``out_valid``, ``out_first``, ``out_last``
     - out
     - corrected data beats 0 to 80
   * - ``out_data[35:0]``
     - out
     - corrected data, uncorrected when the codeword failed
   * - ``res_fail``
     - out
     - with ``out_first``: decoder failure
   * - ``res_count[4:0]``
     - out
     - corrected symbols (0 to 18, 0 when failed)
   * - ``res_first[8:0]``
     - out
     - first corrected symbol (0 to 359, 511 when none)
   * - ``res_parts[23:0]``
     - out
     - bit p set when symbols 15p to 15p+14 hold a correction

``out_first`` of codeword k comes before ``in_first`` of codeword k+4, which the unit testbench
checks. A codeword cut short by a new ``in_first`` or by a reset is dropped with no result, and its
buffer slot is reused. Beats after the 90th of a codeword are ignored.

Per-codeword result
~~~~~~~~~~~~~~~~~~~

The slice top combines the decoder result with the codeword facts into one result per reported
codeword. The testbench compares the fields from fail to first_unused with the model's ``C``
records, and it checks the stamp against the line time of the stamped position.

.. list-table::
   :header-rows: 1
   :widths: 26 18 56

   * - Field
     - Range
     - Meaning
   * - fail
     - 0, 1
     - decoder failure as defined above
   * - count
     - 0..18
     - corrected symbols, 0 when failed
   * - first
     - 0..359, 511
     - first corrected symbol, 511 when none
   * - parts
     - 24 bits
     - part p (symbols 15p to 15p+14) holds a correction, or for a failed codeword an unused pair
       or invalid decision (pairs 45p to 45p+44)
   * - marker_errors
     - 0..12
     - marker decisions in error
   * - first_unused
     - 0..1079, 2047
     - first unused pair, 2047 when none
   * - coarse
     - 0, 1
     - failed codeword with no unused pair and an intact marker
   * - offset
     - 0..14
     - symbol of the stamp position inside its part, 0 when coarse or when nothing was corrected
   * - stamp
     - 64 bits
     - see Stamps below

The model numbers the transmitted codewords by tx. Codeword 0 is the first whose start is on the
line, and the line starts inside codeword -1. A reported codeword carries the tx of the transmitted
codeword that holds its first decision, so a codeword taken at a false marker position can have tx
-1. Besides the codeword results, the model gives the OAM fields of every reported codeword, every
frame and message with its status, and the lock events. It records a lock loss for every return to
HUNT, and the testbenches expect a pulse of bit 2 of ``lock_event`` only for those from LOCKED by
the lock rules.

Block decoder and OAM unit
~~~~~~~~~~~~~~~~~~~~~~~~~~

``block_decoder`` regroups nine beats into four 81-bit blocks, decodes 80b/81b, assembles frames
and checks them with a parallel CRC-32. It takes the ``rs_decoder`` output and the codeword facts.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Output
     - Content
   * - frame record
     - at the end of each frame, its start codeword and block, length in bytes, status bits and the
       stamp of its start block
   * - spoiled count
     - per codeword, the frames with a block in that failed codeword (0 when it did not fail)
   * - OAM fields
     - the OAM block of each codeword with its fail flag, to the OAM unit
   * - capture words
     - frame bytes as 64-bit words, byte 0 in bits [63:56], with start, end and length

The OAM unit reassembles messages, tracks the indicator (last, minimum, maximum, sum and sample count)
and keeps the per-direction counters, which are listed with the registers.

Shared units
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 12 34 34

   * - Unit
     - Clock
     - Takes
     - Gives
   * - Timebase, event log, trigger, capture formatter
     - core
     - per-codeword results, frame records, spoiled counts and capture words of four directions,
       lock and clock events, ``trigger_in``, settings and commands from the core register block
     - timebase, log ring write side, capture FIFO write side, ``trigger_out``, capture state
   * - Core register block
     - core
     - register bus from the host, slice status and counters, capture state, global counter events
     - settings, snapshot and clear, arm and trigger commands, DELAYF requests, Gray copy of
       timebase [31:0] for the host
   * - SRAM controller with ECC
     - sram
     - capture FIFO read side, readout requests, register bus
     - SRAM pins, readout FIFO write side, ring state, page table, ECC counts
   * - Host port, register bus
     - host, rgmii_rxc
     - RGMII receive pins, log ring read side, readout FIFO read side
     - RGMII transmit pins, MDIO, register bridges into the core, sram and osc domains, log
       release index, readout requests
   * - Osc register block
     - osc
     - register bus from the host, clock status, reset counts, ``fe_alarm``, ``phy_interrupt_n``
     - reset requests, front-end SPI, ``fe_reset_n``, ``phy_reset_n``
   * - Clock and reset controller
     - osc
     - ``osc_in``, PLL lock, reset requests, rgmii_rxc
     - PLL clocks, resets of every fabric domain, reset counts, rgmii_rxc monitor

The clock monitor, the resynchronization sequencer and the ECLKSYNCB and CLKDIVF controls of each
receive direction sit in its ``rx_frontend`` and run on the osc clock.

The capture formatter keeps a frame FIFO for each direction of the captured link. The SRAM
controller adds the check bits, writes the ring and serves readout in the remaining cycles. Both SRAMs
share address and control.

Register blocks
~~~~~~~~~~~~~~~

The host reaches three register blocks through bridges: the core block (``core_registers``), which
serves the direction, core and receive regions, the SRAM region inside the SRAM controller, and the
osc block (``osc_registers``), which serves the clock and reset region. The host region sits in the
host port itself. The receive regions have no bridge of their own. The core block serves them from
its own copies (the applied taps are its own, and the FIFO state and ``rx_active`` are core
signals), and it answers ``DOMAIN_RESET`` while that direction's ``rx_active`` is low.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Access
     - Answered after
   * - core block, plain register
     - 5 core cycles
   * - core block, ``OAM_BODY[j]``
     - 6 core cycles
   * - core block, ``COUNTER[i]``
     - 9 core cycles
   * - core block, ``GLOBAL_COUNTER[i]``
     - 11 core cycles at most
   * - SRAM region
     - 4 sram cycles
   * - osc block
     - 1 osc cycle
   * - host region
     - 3 host cycles

The bridge adds its two toggle crossings to each of these.

``SNAPSHOT`` and ``CLEAR`` are queued in the core block, up to seven operations, and played to the
four slices and the global counters one at a time whenever all of them are idle. A snapshot or clear
takes up to about 260 core cycles (2.8 us) to pass through the counters, so a counter read in that
time can still return the snapshot before (see the core region in ``doc/interface.rst``).

Each slice keeps the body of its last closed message in a block RAM of two pages. The open message
is written into one page, three halfwords for each fragment, and when the message closes with any
status, that page is shown and the next message goes into the other. Bytes past the length, and
those of fragments that never came, read as zero. The RAM is never cleared for this. Instead each
page keeps the number of body bytes it received, and the slice masks the bytes beyond it on reading.
The core block drives one word index to all four slices, and each answers with that ``OAM_BODY`` word
of its shown page two core cycles later. A word is read from one page in one access, so a message
that closes during the read gives the old word or the new one, never a mix. The slices keep the
shown page through a core reset, and only a core power-on clears it, but the core block shows a body
only once a message has closed since the last core reset.

The DELAYF taps are moved by one stepper for all 32 lanes. It visits the lanes in turn, one every
other core cycle, so each lane gets at most one move every 64 core cycles (the receive front end
needs 48), and it moves a lane one tap towards its ``TAP_TARGET`` on each visit. The applied taps
take only ``core_power_on_rst``, like the DELAYF cells that no reset reaches, and no request goes
out during a core reset.

Stamps
------

The timebase is a 64-bit count of core cycles (10.667 ns), cleared only at power-on. A Gray-coded
copy of its low 8 bits (``TIME_LOW_BITS``) crosses into each receive domain through two flops and
one more register before it is decoded, and each entry pair in the decision FIFO carries the 8 bits
sampled when its first word was written. The extra register keeps the synchronizer's route apart
from the decoder, and it makes the time bits one receive cycle older for all four directions alike.
The core extends them to 64 bits on reading with age = (now - sample) mod 256.

The line carries exactly 20 decisions per core cycle, so we keep stamps in decision units
(0.533 ns, a twentieth of a core cycle). Neither the position in the codeword nor the latency
correction is then rounded to a core cycle. For a codeword, ``cw_time`` is the extended time of the
FIFO pair that holds its first decision and ``cw_phase`` that decision's index in the pair (0 to
31). Decision d of the codeword is stamped

   stamp(d) = 20 x cw_time + cw_phase + d - latency

where latency is the direction's latency register in decisions. Symbol s starts at decision 6s,
pair p at decision 2p and block b at decision 54b. For example, with ``cw_time`` = 4096,
``cw_phase`` = 13 and the first correction in symbol 100, the stamp is 81,920 + 13 + 600 = 82,533
less the latency, which is 4,126.65 core cycles.

Clock events are stamped in the same units by the slice top. A clock loss is stamped
20 x T + 31 - latency, where T is the extended time of the last pair that the slice accepted from
the FIFO before the loss pulse, and 31 is the last decision of that pair. When no pair has been
accepted since the last core reset or clock return, T is the time of that reset or return and the
31 becomes 0. A clock return is stamped 20 x t - latency, where t is the timebase in the core cycle
in which ``rx_active`` is first seen high. The ``rx_active`` synchronizer is cleared by a core reset
and refills in the first core cycles after it, so no return is taken in the first 7 core cycles
after a core reset. A real return inside that window is missed and gets no clock record.

.. list-table::
   :header-rows: 1
   :widths: 22 44 16 18

   * - Event
     - Stamp position
     - Resolution
     - 100 ns limit
   * - corrected codeword
     - first corrected symbol
     - 3.2 ns
     - yes
   * - failed codeword
     - the earlier of the first unused pair and the first marker decision in error
     - 1.1 ns
     - yes
   * - failed codeword, coarse
     - codeword start, coarse flag set
     - 1.152 us
     - no
   * - lock loss, unused pair
     - first unused pair after the last seen marker
     - 1.1 ns
     - yes
   * - lock loss, no unused pair
     - first missed marker
     - up to 1.152 us
     - no
   * - lock loss, every marker seen
     - start of the codeword at which the return was decided
     - up to 1.152 us
     - no
   * - clock loss
     - last decision of the last pair the core read from the direction before the loss
     - 8.5 ns
     - yes
   * - clock return
     - the core cycle in which ``rx_active`` is seen high again
     - 10.7 ns
     - no (a return follows the steady-clock time)
   * - bad frame, spoiled
     - its failed codeword's stamp
     - as that codeword
     - as that codeword
   * - bad frame, frame checker only
     - its start block
     - 28.8 ns
     - no (the fault lies anywhere in the frame)

For one event injected on all four directions, the stamps of the rows marked yes differ by at most
the sum below. We keep it well under 100 ns so that the assumed front-end figure can be off by a
factor of two.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Contribution
     - Spread
   * - Timebase synchronizer, one core cycle plus one receive cycle
     - 19.2 ns
   * - Latency register resolution (one decision)
     - 0.5 ns
   * - Position resolution (one symbol)
     - 3.2 ns
   * - DELAYF settings (at most 127 taps of 25 ps, ASSUMED)
     - 3.2 ns
   * - Front-end latency difference left after calibration (ASSUMED)
     - 20.0 ns
   * - Total
     - 46.1 ns

A corrected codeword is stamped at its first correction, so a background error earlier in the
codeword hides the time of an injected event. The codeword entry therefore carries two more fields:
the parts map, which tells which 48 ns parts (15 symbols) hold corrections, and the offset (0 to 14)
of the stamped symbol inside its part. The PC then knows where every part starts, since part p
starts at S - 6 x offset + 90 x (p - p0) decisions, where S is the entry's stamp and p0 the first set
bit of the map. An event that starts a run of set parts is placed at the start of its first part,
at most 14 symbols (44.8 ns) early. That term replaces the 3.2 ns symbol term above, so the spread
of a hidden event is at most 46.1 - 3.2 + 44.8 = 87.7 ns, inside 100 ns.

For example, direction 0 has only a burst from symbol 300 (part 20) and direction 2 has a
background error in symbol 20 (part 1) as well. Direction 2's entry is stamped at symbol 20 with
offset 5 and has bits 1 and 20 set, so the PC places the burst at part 20, symbol 300, exactly as
on direction 0. An event whose first part holds a background correction too, or directly follows a
part that does, merges with it and is placed up to one part early. That case stays outside the
100 ns limit. A failed codeword whose first unused pair comes from earlier background noise is
handled the same way through its map of parts with unused pairs.

Event log
---------

Each direction writes at most one codeword entry per codeword that was corrected or failed, and at
most one bad-frame entry per codeword for the frames that only the frame checker found bad. Lock
losses, clock events, domain restarts, overflows and full stamps get records too. A
record is one or more 64-bit words, and the type is in bits [63:60] of its first word.

.. list-table::
   :header-rows: 1
   :widths: 8 20 10 62

   * - Type
     - Record
     - Words
     - Meaning
   * - 0x0
     - none
     - 
     - never written
   * - 0x1
     - codeword
     - 1
     - a corrected or failed codeword
   * - 0x2
     - bad frame
     - 1
     - frames of one codeword that only the frame checker found bad
   * - 0x3
     - lock loss
     - 1
     - the slice left LOCKED through the lock rules
   * - 0x4
     - clock
     - 1
     - a receive clock was lost, or returned and its domain left reset
   * - 0x5
     - restart
     - 1
     - domains reset since the last restart record
   * - 0x6
     - overflow
     - 6
     - records dropped while the ring was full
   * - 0x7
     - full stamp
     - 2
     - the 64-bit timebase
   * - 0x8
     - trigger
     - 2
     - the capture accepted a trigger

Types 0x9 to 0xF are reserved. The fields of each first word follow, with bits not listed written
as zero. Every record except the overflow and full-stamp records has the direction in [59:58] and the
low 17 bits of its stamp, in decision units, in [57:41].

.. list-table:: Codeword entry
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - [63:60]
     - type 0x1
   * - [59:58]
     - direction
   * - [57:41]
     - stamp bits [16:0]
   * - [40:37]
     - offset of the stamped symbol in its part (0 to 14)
   * - [36]
     - fail
   * - [35]
     - coarse
   * - [34:30]
     - corrected symbol count
   * - [29:24]
     - frames spoiled by this codeword
   * - [23:0]
     - parts map

.. list-table:: Bad-frame entry
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - [63:60]
     - type 0x2
   * - [59:58]
     - direction
   * - [57:41]
     - stamp of the start block of the first bad frame
   * - [34:0]
     - bit b-1 set when a bad frame starts in block b (b = 1..35), the first one included

The bad-frame entry groups frames by the codeword that holds their start block. A frame counts as
bad for it once its status is known to be non-zero without the spoiled bit, which is at its end or
when its length passes 1522 bytes. The entry is written when all frames that started in that
codeword has been decided, at most about five codewords later (1,523 bytes take 153 blocks). Frames
spoiled by a failed codeword are counted in that codeword's entry instead.

.. list-table:: Other records
   :header-rows: 1
   :widths: 18 82

   * - Record
     - Fields
   * - lock loss
     - [36] cause (0 marker misses, 1 failure limit), [35:34] stamp source (0 first missed marker,
       1 unused pair, 2 start of the codeword at which the return was decided)
   * - clock
     - [36] event (0 loss, 1 return), stamped as in Stamps
   * - restart
     - stamp is the time of the arbiter grant, [36:28] domain mask (bit c for domain code c, see
       ``doc/interface.rst``), [15:0] log generation after the restart
   * - overflow
     - word 0: [57:41] stamp of the first dropped record, [31:0] records dropped. Words 1 to 4, one
       per direction: [63:48] codeword entries, [47:32] bad-frame entries, [31:16] lock-loss
       records, [15:0] clock records, each saturating at 0xFFFF. Word 5: the timebase when the
       first drop was counted, in core cycles
   * - full stamp
     - word 0: [57:41] the same low bits as word 1 in decision units. Word 1: the timebase at the
       arbiter grant, in core cycles
   * - trigger
     - word 0: direction of the cause (0 for the command and the external input), [57:41] stamp of
       the OAM match or threshold fire, or the trigger time for every other cause, [40:38] cause (1
       command, 2 external input, 3 event), [37:31] event kind as in the trigger mask, [15:0]
       capture number. Word 1: the timebase of the cycle in which the capture unit accepted the
       trigger, the cycle before ``trigger_accepted``, in core cycles, so that the trigger time
       (``TRIGGER_TIME``) is 20 times it

Low stamp bits are extended against a reference timebase in core cycles. For a trigger record it is
the record's word 1, for an overflow record its word 5, and for every other record the most recent
full-stamp record before it in the ring. The PC takes the value congruent to the 17 bits modulo 2^17
that lies nearest to 20 times the reference. This is unambiguous while the two are less than 2^16
decisions (35 us) apart. The trigger and overflow records carry their own reference because their
stamps are fixed before they can wait for space, and they wait for as long as the ring stays full. A
trigger's stamp is the trigger time, or for an OAM fire the stamp of the codeword that fired, which
lies a few codewords and the latency before the accept. The first dropped record waited in its queue
only for arbitration or a ring reset, less than 2 us, so its stamp lies at most 13.8 us, the latency
and those 2 us before the first drop was counted. No record of a direction waits for space (see
below), so one that is written reaches the ring within those 2 us of entering its queue. A full-stamp
record is written at least every 2^11 core cycles (21.8 us) while the ring has space, after each
restart record and after each overflow record, and at once after every reset of the ring. A due
full-stamp record goes ahead of every record except an overflow record. While one is due the
directions wait, and a waiting restart or trigger record is written after it. A bad-frame entry
reaches the ring about six codewords (7 us) after its stamp, and a lock loss placed at the first
unused pair after the last seen marker can lie twelve codewords (13.8 us) before the return that
reports it. Without latency a record extended against a full stamp therefore lies between 13.8 us
before and 21.8 us after it.

The latency register moves every stamp of its direction earlier by up to 65,535 decisions (35 us),
so a large latency can push a stamp out of the extension window. The PC must keep ``LATENCY`` at
most 13,000 decisions (6.9 us). A stamp then lies at most 13.8 + 6.9 = 20.7 us before its full
stamp, no further than the 21.8 us on the other side.

Records of one direction come from that slice in the order they are produced, and the ring keeps
arrival order. No order by stamp is promised, even within one direction, because a bad-frame entry
can follow later codeword entries. The PC sorts by extended stamp.

Each direction has a queue of 16 words (the four share one block RAM), and restart, overflow,
full-stamp and trigger records come from a small sequencer that acts as a fifth queue. A round-robin
arbiter moves one word a core cycle into the log ring, which holds 8,192 words in 32 block RAMs.
Restart and full-stamp records take their stamp at the arbiter grant, and their first word reaches
the ring three core cycles later.

The trigger record is built from what the capture unit gives with ``trigger_accepted`` (event kind
and stamp) and holds from the next cycle (cause, direction and capture number), so it is ready for
the sequencer two core cycles after ``trigger_accepted``. The sequencer writes a due full-stamp record ahead of
it. A trigger record that waits for space is replaced by the record of a later trigger, which can
only happen when the ring stays full across a re-arm. Both of its words are replaced at one edge, so
a record never pairs one trigger's first word with another trigger's time.

Every slice output that a direction of the log uses passes two registers as it enters the log. The
slices sit in their halves of the die and the log at the bottom centre, so the long route from a
slice ends in the first register, the second sits at the log, and no decision is taken in a cycle
that crosses the die. All of these outputs pass through the same two stages, which keeps their
relative timing exactly as the slice gives it, and the bad-frame grouping relies on that timing (one
cycle of margin on each side of the block decoder's output timing). The frame decision (end of frame
or oversize notice, its start codeword, stamp, block bit and whether it is bad) is worked out
between the two stages, so it reaches the grouping from flops. Each record of a direction is
therefore built two core cycles after the slice gives its event. The stamps travel with the events,
so the stages change no field of any record, and the order rules above still hold. The timebase and
the restart toggles reach only the sequencer, which never compares them with a slice event, so they
take no stage. The stages are cleared during a core reset. An event given in the last two cycles
before the reset is then lost, like every record that has not reached the ring when the reset
empties it.

The queue block RAM takes one record a core cycle, from the lowest direction that has one. Each
direction keeps its records in one-word holds by its slice, far from the log, so the writing
direction is chosen a cycle ahead into a register, and the record, its address and the write enable
are registered again before the block RAM. A record therefore leaves its hold two cycles after it
is loaded at the earliest, and is written to the queue a cycle after that.

Apart from the wait for a due full-stamp record, the directions write only while the free space
exceeds what a waiting restart record and the full stamp behind it (3 words) or a waiting trigger
record (2 words) needs, so that those records are never starved. When the record next in line does
not fit, because the ring is full or a due full stamp or a waiting restart or trigger record lacks
space, the directions drop. A direction record therefore never waits in its queue for space. Dropped
records go whole from the head of their queue and are counted per direction and type. While the ring
is being reset a queue drops only when it is full. The sequencer's records wait instead. When space
returns, one overflow record with those counts is written first and a full-stamp record follows it.
A full-stamp record that falls due while the ring is full is replaced by that one, or, when nothing
was dropped, written first when space returns. A record that arrives just after the overflow record
has taken the last space is dropped in turn and gives a second overflow record. The counters keep
exact counts either way.

The ring holds 8,192 x 64 bits, 1.13 ms of the log at its full 464.2 Mb/s.

A reset of the ring (core or host reset) empties it and advances the generation. Power-on leaves the
generation at 0. The ring then opens with a full-stamp record, which is due at once, and the restart
record of the reset follows within its first few records. The ring reset starts at the first core clock edge at which the ring's clear is
asserted, which is the first core edge of a core reset or the first core edge after a host reset is
asserted (edge C). A word that the arbiter grants in cycle g is written into the ring at edge g + 4,
and it lands only when that edge comes before C. Every word granted in the four core cycles before
C, and every word that the sequencer grants at or after C to finish a record, has left its queue
and is in neither generation. A word granted five or more cycles before C has landed in the old
ring and is lost with it unless it was read. A record whose words straddle this boundary loses its
tail, and the mask bits of a restart record lost this way are not reported again. Global counter 0
counts exactly the words that land, so no word lost on its way into the ring is counted. The drop
counts keep running through a host reset and are reported in the new generation.

Log rate
~~~~~~~~

At most two entries per codeword per direction come from codewords and frames:

   4 directions x 868,056 codewords/s x 2 entries x 64 bits = 444.4 Mb/s.

Only a loss from LOCKED is logged, and a lock cycle then lasts at least 16 codewords (four to reach
LOCKED and twelve misses), so lock-loss records add at most 4 x 868,056 / 16 x 64 bits = 13.9 Mb/s.
Full-stamp records add 128 bits per 21.8 us, 5.9 Mb/s, and clock, restart, overflow and trigger
records well under 0.1 Mb/s. The log therefore needs at most 464.2 Mb/s.

These maxima do not occur together, so 464.2 Mb/s is a bound for the port budget that no traffic
reaches. A lock loss drops the codeword at which it is decided and the hunt then finds the next
marker, so the shortest lock cycle is 17 codewords, 16 of them reported. With every record type at
its highest rate the log takes 4 x 868,056 x 33 / 17 x 64 bits + 5.9 = 437.2 Mb/s, and without lock
losses at most 444.4 + 5.9 = 450.3 Mb/s.

The host port sends the log first. A log packet carries up to 181 words (1,448 bytes) after its
24-byte header, a 1,472-byte UDP payload in a 1,538-byte slot on the wire, so the log takes at most
464.2 x 1538 / 1448 = 493.1 Mb/s of the port. UDP gives at most 1472 / 1538 = 957 Mb/s of payload.
A capture read response carries 168 words (1,344 bytes) in a 1,476-byte slot, so readout gets at least
(1000 - 493.1) x 1344 / 1476 = 462 Mb/s with the log at its maximum and up to 911 Mb/s when the
log is quiet.

The requirement asks for 1 Gb/s of readout, which the gigabit port cannot carry at all. We keep the
external figure in the SRAM budget, which reserves 1 Gb/s of readout cycles, and record that the port
delivers between 462 and 860 Mb/s of it at the assumed round trip of 100 us, because the window of
eight requests limits it too (see Host protocol). It reaches 911 Mb/s only with a round trip under
94.4 us.

Capture
-------

The capture formatter takes the frames of one link (both directions, chosen by register at arm time).
Each direction has a frame FIFO of 512 words, room for two frames of the largest stored size, so
frames of the two directions are written whole and do not interleave. Beside its block RAM each
frame FIFO keeps the word counts of its frames in a distributed-RAM FIFO, so it holds at most 31
frames. A frame that finds either full is lost whole and counted (global counter 6).

Every word of a frame, and its descriptor, takes one slot. The room check of a word is registered,
so it sees the read pointer of the cycle before the word. A slot that the issue stage frees by a
read in cycle t therefore counts for a word in cycle t + 2 and later, and not for a word in cycle
t + 1. For example, with 511 of the 512 slots in use, a frame of one payload word needs the slot of
a read in cycle t. It is kept when its word comes in cycle t + 2 and lost when it comes in cycle
t + 1, although the slot is free by then. A frame is therefore lost up to one cycle of reads
earlier than the free slots alone would say. We keep this delay, because counting the slot in the
cycle it is freed puts the read enable in front of the room subtractors and costs 28 LUT positions
of the trigger group's budget.

One issue stage writes whole records into the capture FIFO, 1,024 x 72 bits in block RAM toward the
sram clock. The writer sees a registered space flag that keeps 16 words for the words in flight
behind it, so 1,008 of the 1,024 words are usable. Each FIFO word carries tags beside the data, and
the SRAM controller decides the arm, the trigger address and the freeze from the tags alone.

The read side uses the block RAM output register, because the array output alone has a clock-to-out
of about 4.3 ns. Behind it a two-entry skid drives the read port, so the SRAM controller sees the head
word in a register. The word stays there while ``capture_ready`` is low, and one word leaves per sram
cycle while it is high. ``capture_ready`` comes from the controller at the far side of the die and
only loads the skid. The block RAM enables and the read pointer follow the skid's registered fill,
and the output register moves a word into the skid whenever its second entry is free. A written word
reaches the read port six sram cycles after its write pointer changes, three more than without the
output register and the skid.

.. list-table:: Capture FIFO word
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - [71:67]
     - zero
   * - [66]
     - arm marker. Data [20:0] is P and [47:32] the capture number, and the word takes no ring
       address
   * - [65]
     - trigger record
   * - [64]
     - descriptor, the last word of a record
   * - [63:0]
     - ring word

Records
~~~~~~~

A capture record is written whole and contiguously, its payload words first and its descriptor word
last. Trigger, full-stamp and loss records go between frames. The PC can therefore walk back from
any descriptor.

.. list-table:: Descriptor word
   :header-rows: 1
   :widths: 18 82

   * - Bits
     - Field
   * - [63:61]
     - kind: 0 frame, 1 full stamp, 2 lock loss, 3 clock loss, 4 trigger, 5 to 7 reserved
   * - [60:59]
     - direction
   * - [58:48]
     - frame: length in bytes, saturating at 2,047. Trigger: cause (1 command, 2 external input,
       3 event)
   * - [47:40]
     - frame: status bits 0 to 5 as above, bit 6 truncated. Trigger: event kind, one bit set as
       in the trigger mask (bits 0 to 6)
   * - [39:0]
     - stamp delta, signed, in decisions: the record's stamp less 20 times the timebase of the
       most recent full-stamp record before it in the stream

.. list-table:: Record payload
   :header-rows: 1
   :widths: 20 30 50

   * - Kind
     - Words before the descriptor
     - Content
   * - frame
     - ceil(min(length, 1536) / 8)
     - frame bytes, byte 0 in bits [63:56] of the first word, zero padding. Only the first 1,536
       bytes are stored, and longer frames set the truncated bit
   * - full stamp
     - 1
     - the 64-bit timebase when the record was written, delta 0
   * - lock loss, clock loss
     - 0
     - marker for a captured direction, stamped as the log record
   * - trigger
     - 0
     - written when the trigger is accepted, stamped with the trigger time

A trigger record from the command or the external input has direction 0 and event type 0. The
frame stamp is that of its start block. A full-stamp record is the first record after an arm
and follows at least every 2^12 core cycles (43.7 us) while the ring is written. It falls due 1,024
core cycles before that limit, at 3,072 cycles, to leave time for the record in progress. The limit
holds while the SRAM controller takes words, and a longer stall of the capture FIFO (an sram reset,
for example) stretches it by the stall.

The limit also bounds what a wrapped ring loses. Once the ring has wrapped, the full-stamp record
that the oldest surviving records were written against has been overwritten, and the PC can only
extend them against the first full-stamp record after them. These records lie at most 2^12 core
cycles (43.7 us) before that one, where the interval of 2^16 cycles used before left up to 699 us of
the oldest line time without a time reference.

Bandwidth
~~~~~~~~~

A 65-byte frame is stored as nine frame words and a descriptor, 80 bytes. A MAC that keeps the usual
20 bytes of preamble and gap sends one such frame per 85 bytes of line time, so a direction needs at
most 80/85 of 2.5 Gb/s, 2.35 Gb/s, and a link 4.7 Gb/s, inside the requirement's 5.25 Gb/s. A
two-word header with a trailer would have needed 96 bytes per frame and 5.65 Gb/s per link.

The format itself does not force a gap. A transmitter that packs frames into consecutive blocks fits
five 65-byte frames of seven blocks each into the 35 data blocks of a codeword. We then store 400
bytes per 1.152 us, 2.78 Gb/s per direction and 5.56 Gb/s per link. That exceeds the requirement's
5.25 Gb/s, but with 1 Gb/s of readout it still fits the 6.72 Gb/s that the SRAMs give at 70%
(6.56 Gb/s, 98% of it). The controller carries that load with data in 97% of the cycles in which
it has work, read groups and their idle cycles included (see the SRAM timing). We keep the external
5.25 Gb/s as the budget and record this case. The ring
of 134 Mbit then holds 24.2 ms, and 28.6 ms at 4.7 Gb/s, against the requirement's 24 ms.

Full-stamp records cost 128 bits per 3,072 core cycles (32.8 us) at most, 3.9 Mb/s for the link.
That is 0.08% of 4.7 Gb/s and leaves every figure above unchanged at the precision given.

Trigger and ring
~~~~~~~~~~~~~~~~

The capture has four states. IDLE writes nothing. An arm with the next capture number takes effect
between records. It empties the ring (W = 0, and writing starts at address 0), clears the trigger
and enters ARMED, where the ring is written continuously and wraps. A trigger is taken only in
ARMED. It writes a trigger record and enters POST. The post-trigger amount P
(``POST_TRIGGER_WORDS``) is latched at the arm. The first descriptor written once at least P words
follow the trigger record freezes the ring, even when that descriptor is the P-th word itself. It is
the final descriptor, its address is the freeze address, and the capture is FROZEN. The SRAM
controller reports the freeze address and the address of the trigger record.

Freezing only at a descriptor keeps the last record whole, and the formatter writes on past P words
to the end of the record in progress. The full-stamp records bound the wait for that descriptor to
2^12 core cycles (43.7 us) on an idle link. At the freeze at most P + 192 words follow the trigger record,
because the longest record is 193 words. P is therefore at most 2^21 - 193, so the trigger record is
still in the ring at the freeze. The register refuses a larger P, and the SRAM controller clamps P
to 2^21 - 193 again at the arm.

The formatter learns of the freeze from ``ring_frozen`` and ``ring_capture_number``, and at FROZEN
it stops at once. A partial record can therefore follow the final descriptor into the capture FIFO.
The SRAM controller drops every word after the freeze, so the ring ends at the final descriptor.

Triggers come from the trigger command, the external input (rising edge) and the events selected in
each direction's trigger mask. A trigger outside ARMED is ignored and counted, and so is one in the
core cycle in which an arm takes effect or in the three core cycles after it, while the trigger
settings load (see below). When several sources fire in one cycle, the cause is recorded in the
order command, external input, event of the lowest direction. Each accepted trigger drives
``trigger_out`` high for 128 core cycles (1.37 us).

An arm waits for the next record boundary, which takes up to about 200 core cycles behind a long
frame. A trigger in that time is ignored and counted, because the arm would clear it anyway, and the
capture number changes only when the arm takes effect (the ``TRIGGER`` register outcome is in
``doc/interface.rst``). A pending arm survives an sram reset and takes effect after it. A core reset
drops it, and the capture number then stays as it was.

OAM and indicator triggers
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each direction has two more trigger sources, built into its OAM unit: a match on the head of an OAM
message and a threshold on the link-quality indicator. They enter the trigger as direction events
with ``TRIGGER_MASK`` bits 5 and 6 and follow the rules above. A fire is counted in direction
counter 27 (match) or 28 (threshold) whether or not the capture takes it, so a user can tune the
settings without capturing.

The match looks at the first 12 bytes of a message, which are fragments 0 and 1: type, length L and
body bytes 0 to 9. We call them head bytes 0 to 11. Each head byte k has a value V[k] and a mask
M[k]. A message matches when it closes with status ok, or with any status when the any-status bit
is set, and for every k with M[k] non-zero all of these hold:

* the fragment holding byte k (fragment 0 for k < 6, fragment 1 otherwise) was taken into the
  message,
* byte k is the type, the length or a body byte below L (k < L + 2),
* the masked bits of the byte equal those of V[k].

So a message with L = 1 never matches a mask on head byte 8, whatever its padding and CRC hold. A
message that closes with a sequence status under the any-status bit can match on the fragments it
took. The compare takes one byte in every eighth cycle of the bit-serial CRC-16 of fragments 0 and 1,
and only a mismatch flag, the taken bit of fragment 1 and the length check reach the close.
``match_fire`` is asserted in the cycle after ``message_valid`` of the message, with the stamp of
the codeword that carried the last fragment taken.

A sample of the threshold is the indicator of a codeword that did not fail. With sense below a
sample lies beyond the level when it is less than the level, and with sense above when it is
greater. The threshold fires when N consecutive samples lie beyond the level, with the stamp of the
N-th sample's codeword, and then not again until a sample has come back inside. A failed codeword
gives no sample and neither extends nor ends the run. A stream break (lock loss, clock loss or
receive reset) ends the run and the excursion without a fire, so the next N samples beyond the
level fire again. N = 0 stops the threshold. For example, with sense below, level 40 and N = 3, the
samples 50, 39, 38, 37, 36, 41, 39 fire once, at 37. ``threshold_fire`` is asserted two cycles after
the ``oam_valid`` of the N-th sample.

The settings (``MATCH_STAGED``, ``THRESHOLD_STAGED``) are written to a staged copy, and writes are
refused in ARMED. The staged settings of all four directions load into the active settings in one
step, when an arm takes effect and when ``TRIGGER_COMMIT`` acts, which is refused in ARMED. The
trigger in force is therefore exactly the one staged when the arm took effect. The load copies the
13 words in the unit's block RAM, one every two cycles, and ``settings_busy`` is high from the cycle
after ``settings_load`` to the 28th cycle after it. An OAM block that falls in the load adds up to 4
cycles, each change of ``body_index`` adds one, and a staged write that is still waiting goes first,
which takes at most 8 cycles. Register accesses change ``body_index`` at most once in 8 cycles, so a
load ends within 42 cycles. Any message open while the load runs cannot match, one that opens during
it included, and samples are not counted, so the threshold run and its excursion restart when the
load ends. A staged word is written in the fourth cycle after ``settings_write`` and
``settings_busy`` falls in the fifth, four cycles later when an OAM block pushes the word out and it
is sent again. Both copies are kept through a core reset and cleared only at power-on, and a load or
a staged write in progress completes through a core reset. The core reset restarts the open message,
the run and the excursion.

The compare and the load read the block RAM through the port of the register reads. They take a
cycle only when ``body_index`` has not changed since the cycle before, and the register path then
keeps its last word, which was read at the same address, so a register read never sees a word from
another address and is at most one cycle old. The compare therefore needs ``body_index`` to stay
unchanged for one cycle in every eight, which each register access gives. A compare that finds no
such cycle counts as a mismatch.

The load pulse (``settings_load``) reaches the four slices in one cycle, two core cycles after the
arm takes effect, because the capture unit and the register block each register it once on its way
across the die. A fire in those cycles or in the cycle of the load was decided under the old
settings, and it reaches the trigger at most one cycle later. The trigger therefore ignores (and
counts) every trigger in the cycle in which the arm takes effect and the three cycles after it. A
commit is delayed by one cycle in the register block, so a commit that acts in the cycle in which an
arm takes effect gives one load with it.

A settings write that meets an arm is either refused or lands in the staged copy before the load.
The register block refuses the write when the capture shows ARMED, or the arm's load pulse is on its
way, in the cycle in which it decides, and an accepted write reaches its slice at least one cycle
before any load. Every access to 0x200 to 0x2FC of a direction waits while a slice shows
``settings_busy`` or a load pulse left in the two cycles before, because busy shows only from two
cycles after the pulse. A load can still start while a settings read is under way, and the read is
then made again from its first cycle.

A match and a threshold fire of one direction can fall in one cycle when a message is closed by the
fragment of the codeword whose sample completes the run. The threshold fire then follows a cycle
later, so every fire carries its own stamp to the trigger.

An accepted trigger writes one trigger record to the event log (type 0x8), once per capture. Its
stamp is the fire's for the OAM sources and the trigger time for every other cause. Within a
direction the event kind is the lowest mask bit among the events that fired in the cycle, and the
stamp is the fire's only when that bit is 5 or 6.

Readout
~~~~~~~

The ring is addressed in 64-bit words (21 bits). W counts the words written since the ring was
emptied, and the word at address a lies D = (W - 1 - a) mod 2^21 words back from the last one
written. A ``CAPTURE_READ`` names the capture number. A word is returned only in POST or FROZEN of
that capture, and only when D < min(W, 2^21) and, in POST, D + R < 2^21, where R = P + 192 - n and
n is the number of words written after the trigger record. Any other word has the invalid status.

The first condition keeps out words never written in this capture, so a short capture does not
return words of the one before it. In POST the ring can still take the rest of the post-trigger
amount and the rest of the longest record, which is R, so the second condition keeps out every word
that will be overwritten before the freeze. For example, with P = 1,000 and n = 400, R = 792, and
the words more than 2^21 - 793 back are already invalid.

The capture number is compared again when the SRAM read is made, so a re-arm between the request and
the read gives the invalid status. The check and the read happen in the same controller slot, so a
read returns the data present at that slot or the invalid status, never stale data. An invalid
word carries data 0 and uses no SRAM cycle. The check runs a cycle ahead of the slot. No write is
made in the cycle before a read (see the SRAM timing), so the check has seen every write, and any
other change of the readable range (an arm, a trigger, the freeze, R reaching zero or a new
request) holds the read slot for one cycle while the check catches up.

Page table
~~~~~~~~~~

The ring is cut into 2,048 pages of 1,024 words. A block-RAM page table keeps, for each page, a
valid bit and the offset of the last descriptor written in the page. Writing the first word of a
page clears its valid bit, and every descriptor written in the page sets it with its own offset. The
longest record is 193 words, so every full page holds at least one descriptor. An arm does not clear
the table, so the PC uses only the entries of pages written since the arm, and in the page holding
the freeze address only the part up to it. A block RAM has no reset, so after an sram reset the
controller sweeps all 2,048 entries to zero, which takes 2,048 sram cycles (13.7 us). The table
reads as zero and the capture input is not ready until the sweep is done.

The PC parses backwards from the freeze address and stops at the oldest valid word. At a descriptor
with an uncorrectable error it restarts from the entry of the nearest older page with a valid entry.
A damaged descriptor then costs only its own record and the records below it in its page. The
capture-ring model in ``doc/protocol_models.rst`` checks these rules with readout running during
post-trigger writing.

SECDED
~~~~~~

Each 64-bit word gets 8 check bits of a Hsiao (72,64) code. The column of data bit i is the 8-bit
value h(i). The 8-bit values of weight 3, in increasing order and counted from 0, give h(0) to
h(55) (0x07, 0x0B, 0x0D, 0x0E, 0x13, ...), and the first eight values of weight 5 in increasing order
give h(56) to h(63) (0x1F, 0x2F, 0x37, 0x3B, 0x3D, 0x3E, 0x4F, 0x57). Check bit j is the XOR of the data bits whose column has bit j
set, and the check bits themselves have the weight-1 columns. All 72 columns are odd and distinct,
so single errors are corrected and double errors detected.

On a read the syndrome is the stored check XOR the check recomputed from the data. Zero is good. A
syndrome equal to h(i) flips data bit i, and a weight-1 syndrome is a check-bit error with good data.
Both count as corrected. Any other syndrome is uncorrectable, returned with that status and logged
in the ECC registers. As examples, data 0x0000000000000001 has check 0x07,
0x0123456789ABCDEF has 0x42 and all ones has 0xD8.

The 72-bit SRAM word is {check[7:0], data[63:0]}. ``sram_dq[35:0]`` (the chip on ``sram_clock[0]``)
carries bits [35:0] and ``sram_dq[71:36]`` bits [71:36]. The chips' byte-write inputs are tied active
on the board, since the controller always writes whole words.

Host protocol
-------------

The host port answers ARP and ICMP echo requests for its IPv4 address and speaks a command protocol
on UDP port 5040. The packet layouts are in ``doc/interface.rst``. The protocol exists so that a
lost packet, a restarted PC program or a host reset does not execute a command twice or hand the PC
a stale answer.

Every request carries a session number and a sequence number. The PC draws a new session number at
random at every program start and for every open after a session error. The port keeps the current
session, the next expected sequence number q, the open number, the epoch and the responses to the
last eight executed requests (N = 8).

An ``OPEN`` names an open number. It is accepted at any sequence number when it names the current
open number. It then makes its session current, clears the stored responses, sets the next expected
number to one after its own and advances the open number. An ``OPEN`` with the session and sequence
number of the current session's open does nothing and is answered again, ``OK`` with the replay
flag, and it counts in ``REQUESTS_REPLAYED``. Any other ``OPEN`` is answered ``REFUSED`` with the
current open number, and the PC sends the same open again with the number it was given. Without the
open number, a resent open still held in the network across a host reset would reopen its session,
and a resent request of that session would execute a second time.

The port handles one request at a time, and a request is looked up only after the response of the
one before has been stored. Sequence numbers compare modulo 2^32, and n is ahead of q when
(n - q) mod 2^32 is below 2^31. Requests of the current session are executed in sequence order:

* A request with the next expected number q is executed, its response is stored in slot q mod N and
  the next expected number advances.
* A repeat of one of the N numbers before q is not executed again, and its stored response is sent
  with the replay flag.
* An older number gets ``STALE``.
* A number ahead of q is dropped without a response, so the PC resends from its oldest unanswered
  request.

The PC sends number q only while q is below its oldest unanswered number plus N. Counting the
unanswered requests is not enough. When the answer to request 2 overtakes that of request 1, such a
PC sends request 3, the port executes it and drops the stored response of 1 from the window, and the
resent request 1 gets ``STALE`` although it was executed.

A request of any session but the current one, and any request but an ``OPEN`` while no session is
open (after power-on or a host reset), gets ``SESSION`` with the current open number and is not
executed. A port that dropped such a request silently would leave the PC resending forever.

A request with a version other than 1 or a header shorter than 16 bytes, and an ``OPEN`` whose
count is not 0 or whose length is not 16 bytes, is answered ``BAD_REQUEST`` and changes no state.
Any other malformed request (an unknown opcode, a count out of range, a wrong length or a region
crossed) with the next expected number q is handled like an executed one: its ``BAD_REQUEST``
response is stored in slot q mod N and uses up q, and it counts as rejected. With another number it
is treated by the rules above before its content is looked at.

Every response carries the epoch and the open number. The epoch is 0 after power-on and is set to
the low 32 bits of the timebase when the first open is accepted, which differs between power-ons
with near certainty. The open number is 0 after power-on, advances at every accepted open and every
host reset, and only power-on clears it. ``SESSION`` tells the PC that its session is gone and that
the outcome of its requests in flight is unknown, and a changed epoch tells it that captures,
counters and the log were lost too. The count of host resets stays readable in ``HOST_RESETS``.

The protocol assumes that no packet outlives the configuration of the FPGA after power-on. A packet
that did could reopen a session of the previous power-on with open number 0, and one of its resent
requests would execute again. Configuration takes far longer than a packet can wait in a switch.

Commands with side effects are writes to command registers that name what they act on, so that
resending them is harmless even across a host reset. An arm names the capture number it creates, a
trigger the capture it fires, a snapshot the snapshot it takes, a clear the snapshot it removes, a
log release the generation it releases in, a reset request the domain's current reset count, and an
MDIO or SPI start its transaction number. A repeated command whose effect has already happened is
answered ``OK`` and does nothing, and one that names anything else is refused. The rules are in the
register map.

With eight requests in flight and a PC round trip of 100 us (ASSUMED), readout can reach
8 x 1,344 bytes per 100 us = 860 Mb/s, below the 911 Mb/s that the port leaves it when the log is
quiet. Readout reaches 911 Mb/s only with a round trip under 8 x 1,344 x 8 bits / 911 Mb/s =
94.4 us, and with the log at its maximum the port's 462 Mb/s is the limit.

The log is also streamed unasked to the address and UDP port of the last accepted open, only while
a session is open, streaming is enabled and the log ring is active. A stream packet goes out when
181 words wait or 100 us after the first of them began to wait. Stream packets carry whole records,
the index of their first record and the log generation. The PC re-reads lost parts by index, and the
ring frees space only on a log release. Between requests the stream takes its turn first.

The responses are built whole in one 2,048 x 64 block RAM of 192-word slots: eight for the window,
two used in turn for stream packets, and above them a scratch slot for answers that are not stored,
which only ever holds a header. A sender plays a finished slot out while the next request is
handled, and a slot is written again only after it has left the sender. Between two requests one
stream packet goes first when it is due, and two stream packets wait in the sender together only
with a request between them. The stream therefore gets at least half of the port against responses
of any size, 470.7 Mb/s of log words.

The transmit MAC keeps whole frames back to back in a ring of 4,096 bytes (two block RAMs), and the
frame builder starts a frame whenever one of the largest size (1,514 bytes) fits behind those
waiting. A short answer between two long frames therefore never holds the next long frame back.
With two fixed frame buffers, a short answer held one buffer while the other was on the wire, and
because a frame is built at line rate the port stood idle for about 11 us after each one.

These rules, with requests in flight, loss, duplication and a host reset, are the subject of the
Murphi model described in ``doc/protocol_models.rst``.

Clocks
------

The clocks, with their sources, settings and globals, are listed in ``doc/clocks_and_resets.rst``.

The oscillator enters on the upper-left PLL's own input pin (B3), so the PLL reference takes the
dedicated path from the pad and never crosses fabric routing. The osc domain takes a second copy of
the pad through a DCCA, which nextpnr routes through fabric to the primary clock network. We keep
that DCCA explicit, because a pad net promoted to a global by nextpnr feeds the PLL from the global
too. All osc crossings are asynchronous, so the extra insertion delay of the osc copy does not
matter.

The receive clocks use no PLL. The forwarded clock enters on the PCLK pair of its bank, goes straight
into ECLKSYNCB and drives the IDDRX2F cells as an edge clock, and CLKDIVF divides it by two for the
fabric. This is the arrangement that the ADC Clock MMCM Integration Guide keeps in its "BUFIO
Compatibility Note": the capture clock of a source-synchronous DDR input stays on the raw input path
with near-zero insertion delay and cannot pass through a PLL. Each side of the die has two CLKDIVF
and both are used, so the two directions of a side (0 and 1 on the left, 2 and 3 on the right) take
different ECLK and CLKDIVF indices.

The receive words reach the core through the decision FIFO. The receive clock and the core clock
are unrelated, as the recovered parallel clock and the user clock of a transceiver are, where an
elastic buffer crosses between them ("AD9371 Official Example HDL Explained: JESD204B RX-Side Clock
Generation", section 2, "RX Serial Clock and PMA Parallel Clock", title translated from Chinese).
The core, sram and host domains come out of reset only after the PLL has locked, as the integration
guide gates its reset synchronizer on the lock output in "Step 2: Gate reset on MMCM lock".

Resets
------

The reset plan, with the source, synchronizer and reach of every reset, is in ``doc/clocks_and_resets.rst``.

Power-on (configuration) resets the osc domain, and the osc domain holds the other domains in
reset until its release condition is met. That is PLL lock for core, sram and host, and a steady
clock for each receive domain and for rgmii_rxc. Resets are asserted asynchronously and released
synchronously in the destination domain. A domain can also be reset alone through its reset request
register. The request holds it in reset for 16 osc cycles (640 ns), and then the normal release
condition applies.

Every dual-clock FIFO and ring is reset as a whole when either of its domains is reset. A handshake
holds both pointer sets and their synchronizers at zero, and both ports report not ready until both
sides have left reset. No port accepts a transfer while the logic behind it is in reset. Register
accesses to a domain in reset are answered with an error and never hang. After any domain reset the
log gets a restart record.

Some state is cleared only at power-on, so that a domain reset recovers the datapath without the PC
restoring its settings: the timebase, the counters with their snapshot and clear numbers, the
configuration registers, the capture number, the epoch, the open number, the host-reset count, the
log generation and the reset counts. In the osc, core and host domains these take
``osc_power_on_rst``, ``core_power_on_rst`` or ``host_power_on_rst`` instead of the domain reset.
The sram domain keeps no such state.

.. list-table::
   :header-rows: 1
   :widths: 14 50 36

   * - Domain
     - What a reset of this domain alone does
     - Unaffected
   * - rx<d>
     - Resynchronizes the deserializers and resets decision FIFO d as a whole, and the taps keep
       their values. Slice d flushes on ``rx_active`` and ``dec_restart``, drops the codeword in
       progress, ends an open frame and message with the sequence status and hunts again. A clock
       loss gives a clock record, and the domain leaving reset a clock return record and a restart
       record. A captured direction also gets a clock-loss marker in the capture stream.
     - the other three directions, the log, the capture
   * - core
     - Flushes all four slices to HUNT, resets the block decoders, OAM units, log queues,
       trigger and capture formatter (capture to IDLE, a pending arm dropped). Resets the four
       decision FIFOs, the log ring (its generation advances and unread records are lost) and the
       capture FIFO as wholes.
     - the receive domains keep running with their FIFO write sides held, a frozen ring stays
       readable, the timebase and counters keep their values
   * - sram
     - Stops SRAM cycles (``sram_ce_n`` high) two cycles after the reset, and drives the data
       cycles of the writes that reached the pins before then. Empties the ring (W = 0, freeze and
       trigger addresses invalid), clears the ECC counters, resets the capture and readout FIFOs as wholes. The
       capture in progress ends and the capture returns to IDLE, and a pending arm takes effect
       afterwards. The page table is swept to zero, and the capture input waits for the sweep.
       Readout requests in flight get the error response.
     - slices, log, host port
   * - host
     - Resets the MAC, ARP, protocol state, stored responses and bridges. Resets the log ring, the
       readout FIFO and the receive frame FIFO as wholes. The host-reset count and the open number
       advance, the session is lost, and the PC must open again. The log's drop counts are kept and
       reported in the new generation.
     - slices, counters, capture and ring
   * - rgmii_rxc
     - Resets the receive frame FIFO as a whole. Frames being received are lost, and frames that
       arrive during the reset are not counted. A request already being handed to the protocol
       layer is finished first, and the FIFO reopens after its last byte. A burst cut by the reset
       counts as broken for the receive delay search.
     - transmit side, the burst counts and the receive delay search, everything else
   * - osc
     - Restarts the clock monitor windows and their stable counts, so a domain reset within
       ``STABLE_TIME`` after it is released only once its clock is stable again. Also restarts the
       reset sequencer, the SPI master and the alarm and PHY interrupt synchronizers. It asserts no
       other domain's reset, and a direction already held in reset starts its steady count again.
       The front-end and PHY reset outputs keep their values.
     - all other domains, the DELAYF taps and their waiting requests, and the RGMII receive delay
       search with its taps, which follows power-on only

Receive clock loss and relock
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A direction loses its forwarded clock whenever the unit it faces resets. The clock monitor counts
the forwarded clock itself, divided by 64 ahead of ECLKSYNCB. The 6-bit divider has no reset, and
its top bit reaches osc through two flops. A window of 1,024 osc cycles (40.96 us) holds exactly 150
divider periods of 273 ns, and the clock is within tolerance when a window counts 148 to 152 rising
edges. The clock is faulty when no edge comes for 16 osc cycles (640 ns) or a window ends outside
that band. On a fault the sequencer asserts the direction's receive reset and the CLKDIVF ``RST`` at
once, ``rx_active`` falls and the slice flushes. The loss is reported once (``clock_lost``), when
the fault ends a running period, and it is logged and counted. The rgmii_rxc monitor works the same
way with 80 edges expected (125 MHz / 64), so a PHY that falls back to 10 or 100 Mb/s holds that
domain in reset.

The requirement's set time of steady clock is 200 us. The clock counts as stable once no fault has
been seen for 5,000 osc cycles (``STABLE_TIME``, 200 us) and a good window has ended since the last
fault. The sequencer then runs the resynchronization sequence on the osc clock:

.. list-table:: Resynchronization sequence
   :header-rows: 1
   :widths: 16 16 20 20 28

   * - Step
     - osc cycles
     - ECLKSYNCB ``STOP``
     - CLKDIVF ``RST``
     - Receive reset
   * - hold
     - while faulty or not yet stable
     - low
     - high
     - asserted
   * - stop
     - 4
     - high
     - high
     - asserted
   * - release
     - 4
     - high
     - low
     - asserted
   * - start
     - 8
     - low
     - low
     - asserted
   * - run
     - 
     - low
     - low
     - released on ``rx_sclk``

A fault in any step returns to hold. The sequence keeps the edge clock stopped for 320 ns while the
divider comes out of reset, so every IDDRX2F and the CLKDIVF start on the same edge. The receive
domain is released only after both clocks run, and its reset goes through a synchronizer on
``rx_sclk``. Because the monitor counts ahead of ECLKSYNCB, the sequence cannot make it declare a
new loss, which is the fault that a monitor on the divided clock would have. ``STABLE_TIME`` is a
parameter, so a testbench may shorten it.

.. list-table:: Relock budget after the clock returns
   :header-rows: 1
   :widths: 60 20 20

   * - Step
     - Time
     - Total
   * - The window in progress ends out of band and restarts the steady count
     - 41.0 us
     - 41.0 us
   * - Steady clock
     - 200.0 us
     - 241.0 us
   * - Resynchronization sequence, 16 osc cycles
     - 0.6 us
     - 241.6 us
   * - Receive reset release and FIFO restart handshake
     - 0.1 us
     - 241.7 us
   * - Hunt, marker within one codeword
     - 1.2 us
     - 242.9 us
   * - VERIFY to LOCKED at the start of codeword 4
     - 4.6 us
     - 247.5 us

Clock return to lock therefore takes about 250 us. The taps need no step here, because no reset
reaches the DELAYF cells. The requirement gives 2 ms, which leaves 1.75 ms. A false lock on
repetitive payload costs at most 68 codewords (64 failures and the result lag), 78 us, so 22 false
offsets in a row still relock in time. The other three directions, the log and the capture carry on
throughout.

Clock crossings
---------------

nextpnr times no path between clocks that it treats as unrelated, and it treats the three PLL
outputs as unrelated too. We do not rely on a phase relation between any two clocks, so each
crossing below is asynchronous. Each has a bound on its routed delays, which is checked from the
routed design.

The bound follows from the mechanism. The bits of a Gray-coded pointer, index or timebase must all
reach their synchronizer within one period of the faster of the two clocks, because the source can
change the code again one source period later and the destination may sample at any time, so their
bound is the smaller of the two periods. Data held stable by a request and acknowledge, and a toggle
with a qualifier held beside it, only have to arrive before the destination acts on the request,
which is at least one destination period after the request is seen, so their bound is one
destination period. Single bits, reset levels and toggles need no bound, and the check still holds
them to one destination period to catch a stray route. The asynchronous set of a reset synchronizer
is released through the synchronizer, so its route is held to two destination periods only.
nextpnr reports one path per pair of clocks, so ``tools/crossing_check.py`` reads the setup path
report of the same seed (``tools/timing_paths.py``), which lists every endpoint of every pair with
its routed delay, and holds each endpoint to the rule of its synchronizer. The check lists the
flops of every synchronizer by instance name, and an endpoint that belongs to none of the
synchronizers of its pair fails it, however short its route. The last stage of a reset synchronizer
is named after the reset it drives (``read_clear``, ``core_rst``) or the port that takes it
(``read_pointer_sync.rst``), and only those names and the synchronizer's own stages get the reset
rule. Each of the four seeds of full-size run 24 (commit 6e057d1) has 1,126 crossing endpoints in
36 pairs, and each one is named by exactly one synchronizer of its pair. A seed without the report,
or whose report lists fewer endpoints of a pair than it counts, fails the check.

nextpnr gives the pins no clock and puts them in a domain of their own (``<async>``). The report
traces every path from an input pin and every path to an output pin or to a receive direction's
ECLKSYNCB ``STOP`` and CLKDIVF ``RST``, and must agree with nextpnr's longest path of each pair. An
input pin may only reach the flops of its synchronizer in the table below, or the shift register of
the MDIO or SPI master that samples it. A flop may only reach the output pins that its domain drives
from the fabric (``trigger_out`` and ``led`` from core, the front-end resets, SPI outputs and
``phy_reset_n`` from osc) and the two receive clock controls from osc, within one source period and
at most 8 ns. The SRAM and RGMII pins and the MDC and MDIO outputs use I/O registers, which nextpnr
does not time to the pad, so any other pin pair fails.

.. list-table::
   :header-rows: 1
   :widths: 20 24 28 28

   * - Crossing
     - Signals
     - Mechanism
     - Routed bound
   * - rx_sclk[d] to core
     - decision FIFO write pointer
     - Gray pointer, two flops
     - bus skew below one receive period (8.53 ns)
   * - rx_sclk[d] to core
     - FIFO data with time bits
     - distributed RAM, read after the write pointer has crossed
     - RAM cells to the read-side output register below one core period (10.67 ns)
   * - core to rx_sclk[d]
     - FIFO read pointer (entry pairs)
     - Gray pointer, two flops
     - bus skew below one receive period (8.53 ns)
   * - core to rx_sclk[d]
     - timebase bits [7:0]
     - Gray code, two flops and one more register before the decoder
     - bus skew below one receive period (8.53 ns)
   * - core to osc
     - DELAYF load and move requests
     - toggles with the direction held beside them, two flops
     - skew between a toggle and its direction below one osc period (40 ns)
   * - rx_sclk[d] to core
     - receive domain running (``rx_active``), which also gives the clock return
     - single bit, two flops
     - none needed
   * - core and rx_sclk[d]
     - decision FIFO reset
     - each side's reset into a reset synchronizer on the other side
     - none needed
   * - forwarded clock d to osc
     - monitor divider top bit
     - single bit, two flops, level of 137 ns
     - none needed
   * - rgmii_rxc to osc
     - monitor divider top bit
     - single bit, two flops, level of 256 ns
     - none needed
   * - rgmii_rxc to osc
     - intact and broken burst counts of the receive delay search (4 bits each), and the line busy
       beside them
     - Gray counts without a reset, two flops, at most one burst per two RXC cycles. Line busy is a
       single bit taken only after three idle samples in a row
     - skew below 8 ns
   * - osc to all domains
     - domain resets
     - asynchronous assert, two-flop synchronous release
     - release timed inside the destination domain
   * - osc to rx_sclk[d]
     - ECLKSYNCB ``STOP``, CLKDIVF ``RST``
     - static control pins driven straight from osc flops
     - none needed, the sequence steps are at least four osc cycles
   * - osc to core
     - clock loss event of each direction
     - toggle, two flops
     - none needed
   * - osc to core
     - clock within tolerance of each direction (``STATUS`` bit 3)
     - single bit each, two flops
     - none needed
   * - osc to core
     - reset-event toggles of the nine domains, for the restart record
     - toggle each, two flops
     - none needed
   * - core to sram
     - capture FIFO, 1,024 x 72
     - dual-clock block RAM, Gray pointers
     - skew of either pointer below 6.67 ns
   * - sram to core
     - ``ring_frozen`` and ``ring_capture_number`` (17 bits)
     - two flops each, taken only when two samples in a row agree
     - none needed, the levels change once per capture
   * - sram to host
     - readout FIFO, 512 x 66
     - dual-clock block RAM, Gray pointers
     - skew of either pointer below 6.67 ns
   * - host to sram
     - readout requests
     - distributed-RAM FIFO, Gray pointers
     - skew of either pointer below 6.67 ns, RAM read path below two sram periods
   * - core to host
     - log write index W (32 bits)
     - Gray index, two flops, changes at most once per core cycle
     - skew below 8 ns
   * - core to host
     - log ring data, 8,192 x 64
     - dual-clock block RAM, read only below the W that the host sees
     - none needed
   * - core to host
     - log generation (16 bits)
     - Gray code, two flops, changes only during a ring reset
     - skew below 8 ns
   * - host to core
     - log release index R, low 14 bits
     - Gray code of a follower that steps one word a host cycle towards the released index, never
       past W, two flops
     - skew below 8 ns
   * - core to host
     - timebase [31:0], for the epoch
     - Gray code, two flops
     - skew below 8 ns
   * - host to core, sram, osc
     - register bridge
     - request and acknowledge toggles with held address and data
     - data delay below one destination period each way
   * - core, sram and host, each pair of a FIFO or ring
     - FIFO and ring resets
     - each side's reset into a reset synchronizer on the other side, and an up flag through two
       flops
     - none needed
   * - rgmii_rxc to host
     - published byte pointer of the receive frame FIFO (13 bits)
     - held with a request toggle through two flops, acknowledged by a toggle through two flops
     - data delay below one host period (8 ns)
   * - host to rgmii_rxc
     - receive frame FIFO byte read pointer (13 bits)
     - Gray pointer, two flops
     - skew below 8 ns
   * - rgmii_rxc to host
     - frames seen and frames refused (4 bits each)
     - Gray counts, two flops
     - skew below 8 ns
   * - rgmii_rxc to host
     - frame bytes, 4,096 x 8
     - dual-clock block RAM, read only below the published pointer that has crossed
     - none needed
   * - rgmii_rxc and host
     - receive frame FIFO reset
     - each side's reset into a reset synchronizer on the other side
     - none needed
   * - ``trigger_in`` pin to core
     - external trigger
     - two flops, high for at least 3 core cycles (32 ns)
     - none needed
   * - ``fe_alarm`` pins to osc
     - four alarms
     - two flops each, at least 3 osc cycles (120 ns)
     - none needed
   * - ``phy_interrupt_n`` pin to osc
     - PHY interrupt, read in ``PHY_STATUS``
     - two flops
     - none needed

A release of 8,192 words reaches the core within 8,192 host cycles (65 us), since the follower
steps one word a host cycle. The core's view of free space lags by that much at most, which only
delays writes.

The MDIO and SPI inputs are sampled by the masters that generate their clocks, so they are
synchronous by construction. MDC, MDIO and the MDIO enable leave through I/O registers, one host
cycle after the master's own edges, because the management pins lie far from the host units. The
master therefore samples read data 8 ns earlier before the next MDC rise at the pin, which the PHY's
300 ns output delay leaves far inside the MDC period.

Dual-clock FIFO
---------------

The capture FIFO, the SRAM readout FIFO and the receive frame FIFO are one module,
``dual_clock_fifo``, in block RAM. It holds the storage, the write and read pointers with their Gray
crossings, the fill count on the write side and the read pipeline. The reset handshake is not part
of it: each user keeps its own and drives the module's clears and enables from it. Words are
written in order at the write pointer and read first-word-fall-through, and the read port's ready
only loads flops, so it never reaches the block RAM enables or the read pointer.

.. list-table:: Parameters
   :header-rows: 1
   :widths: 18 12 70

   * - Parameter
     - Default
     - Meaning
   * - ``WIDTH``
     - 72
     - word width in bits
   * - ``DEPTH_LOG2``
     - 10
     - block RAM words ``DEPTH`` = 2^``DEPTH_LOG2``, at least 4 words
   * - ``MARGIN``
     - 1
     - words that ``write_space`` keeps back, 1 to ``DEPTH``
   * - ``COMMIT``
     - 0
     - 0: a word can be read once it is written. 1: words can be read only after a commit, and the
       write side can patch or discard the words it has not committed yet

.. list-table:: Ports
   :header-rows: 1
   :widths: 24 8 12 56

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``write_clk``
     - in
     - 1
     - write clock, every write-side port is synchronous to it
   * - ``write_clear``
     - in
     - 1
     - synchronous clear of the write side
   * - ``write_enable``
     - in
     - 1
     - the user's handshake has both sides out of reset. While it is low no word is accepted
   * - ``write_valid``
     - in
     - 1
     - a word is offered on ``write_data``
   * - ``write_data``
     - in
     - ``WIDTH``
     - word to append, or the word to patch in a patch cycle
   * - ``write_ready``
     - out
     - 1
     - ``write_enable`` high, the FIFO not full and no patch in this cycle. A word is accepted in a
       cycle with ``write_valid`` and ``write_ready`` both high, and is ignored otherwise
   * - ``write_used``
     - out
     - ``DEPTH_LOG2`` + 1
     - registered count of the block RAM words in use, as below
   * - ``write_space``
     - out
     - 1
     - registered, high when ``write_enable`` was high and the same update of ``write_used`` is at
       most ``DEPTH`` - ``MARGIN``
   * - ``write_commit``
     - in
     - 1
     - ``COMMIT`` = 1 only: publishes every word accepted so far, the one accepted in the same cycle
       included
   * - ``write_discard``
     - in
     - 1
     - ``COMMIT`` = 1 only: drops every word accepted since the last commit. A word offered in the
       same cycle is not accepted
   * - ``write_patch``
     - in
     - 1
     - ``COMMIT`` = 1 only: writes ``write_data`` over the uncommitted word at
       ``write_patch_offset``. ``write_ready`` is low in a patch cycle
   * - ``write_patch_offset``
     - in
     - ``DEPTH_LOG2``
     - offset of the patched word from the first uncommitted word, below the number of uncommitted
       words
   * - ``read_clk``
     - in
     - 1
     - read clock, every read-side port is synchronous to it
   * - ``read_clear``
     - in
     - 1
     - synchronous clear of the read side
   * - ``read_enable``
     - in
     - 1
     - the user's handshake has both sides out of reset. While it is low the read side takes no
       new write pointer. With ``COMMIT`` = 0 it then fetches nothing, and with ``COMMIT`` = 1 it
       still fetches the words below the pointer it had taken
   * - ``read_valid``
     - out
     - 1
     - a word is offered on ``read_data``. Low in every cycle with ``read_clear`` high
   * - ``read_ready``
     - in
     - 1
     - the reader takes the offered word. It may be held high
   * - ``read_data``
     - out
     - ``WIDTH``
     - the offered word, held while ``read_valid`` is high and ``read_ready`` low

Normal operation
~~~~~~~~~~~~~~~~

Words leave in the order they were accepted, each exactly once. The read side fetches a word out of
the block RAM when the write pointer that it sees is ahead of its read pointer, and passes it
through two registers (the array latch and an output register) into a skid of two entries, whose
head drives ``read_data``. The read pointer counts words fetched out of the block RAM, so the
pipeline holds up to four words beyond the ``DEPTH`` in the block RAM. With ``read_ready`` held low
the writer can therefore place ``DEPTH`` + 4 words before ``write_ready`` stays low, and with
``read_ready`` held high the reader takes one word every read cycle for as long as words arrive one
every read cycle.

With ``COMMIT`` = 0 the write pointer crosses in Gray code through two flops. A word accepted at a
write clock edge is offered on ``read_valid`` after the sixth read clock edge that follows that
edge, or the seventh when the synchronizer resolves late, provided the pipeline ahead of it is empty.

The read pointer crosses back in Gray code through two flops, is decoded and registered, and
``write_used`` is the number of words accepted up to and including the previous cycle less the read
pointer so seen. A fetch therefore reaches ``write_used`` within five write clock edges, and
``write_used`` never counts fewer words than the block RAM holds. ``write_space`` is registered in
the same edge as ``write_used``. A writer that keeps to it may still offer up to ``MARGIN`` - 1
words in the cycles in which it is low, and it never meets a full FIFO. The FIFO is full when the
write pointer is ``DEPTH`` words ahead of the read pointer that the write side sees.

Commit mode
~~~~~~~~~~~

With ``COMMIT`` = 1 the write pointer is not published as it moves. A commit publishes it. The
published pointer crosses as a held value with a request toggle, which the read side acknowledges
with a toggle of its own, so it may jump by any number of words. A commit that comes while a crossing
is in flight is published with the next crossing. A crossing starts at the write clock edge after
the commit, or after the acknowledge of the one in flight, and its first word is offered on
``read_valid`` after the seventh (at most eighth) read clock edge that follows that start. The
acknowledge is back on the write side within four read and four write clock edges of the start.

A discard sets the write pointer back to the published one, so the space that the discarded words
held is free again at once. A patch writes the block RAM at the first uncommitted word plus
``write_patch_offset`` and moves no pointer. A patch may come in the same cycle as a commit, and the
patched word is published with it. ``write_commit`` and ``write_discard`` must not be high in the
same cycle. ``write_used`` counts uncommitted words too.

Clears and the reset handshake
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``write_clear`` sets the write, published and committed pointers, the write side's copy of the read
pointer, ``write_used`` and ``write_space`` to zero, and ``write_ready`` is low while it is high.
``read_clear`` empties the read pipeline and sets the read pointer and the read side's copy of the
write pointer to zero. Neither clears the block RAM. The module keeps the FIFO consistent only when
it is cleared as a whole, so the user's handshake must clear both sides and hold both enables low
until both clears have ended. A word already in the read pipeline when ``read_enable`` falls is
still offered until ``read_clear``. In commit mode the read side can thus finish a frame that it has
seen while its clear waits, because the write side's clear can change the published pointer but not
the pointer that the read side has taken.

Every use clears the whole FIFO when either of its domains is reset. The capture and SRAM readout
FIFOs take the handshake from ``fifo_reset_handshake``. The reset of each side goes into a reset
synchronizer on each side (asserted at once, released after two cycles of that side's
clock), whose output is that side's clear. Each side's not-in-clear level crosses to the other side
through two flops, and each enable is its own side out of clear with the other side seen up. The
receive frame FIFO adds one rule: its read side holds its clear off until the frame that it has
started is handed on, and its up level follows the end of that clear by one cycle.

Storage
~~~~~~~

The block RAM is written on port A on the write clock and read on port B on the read clock. For
1,024 words in slices of 18 bits we instantiate DP16KD with its output register, because yosys maps
none, and other shapes infer the RAM and put the second register in the fabric. The reader never
fetches a word that is being written, because it fetches only below the write pointer that it has
seen, so the block RAMs need no collision logic. A patch only touches words that the reader has not
seen.

.. list-table:: Uses
   :header-rows: 1
   :widths: 22 18 8 10 8 8 26

   * - FIFO
     - Write to read clock
     - ``WIDTH``
     - ``DEPTH_LOG2``
     - ``MARGIN``
     - ``COMMIT``
     - Write side keeps to
   * - capture FIFO (``capture_fifo``)
     - core to sram
     - 72
     - 10
     - 16
     - 0
     - ``write_space``, with up to 15 words of records in flight, DP16KD output register
   * - SRAM readout FIFO (``sram_readout_fifo``)
     - sram to host
     - 66
     - 9
     - 1
     - 0
     - ``write_used``, counted with the SRAM reads in flight, fabric output register
   * - receive frame FIFO (``mac_frame_fifo``)
     - rgmii_rxc to host
     - 8
     - 12
     - 1
     - 1
     - ``write_used`` in the receive MAC's room check, fabric output register

The receive MAC appends two placeholder bytes and the bytes of a frame without its FCS, patches the
length into the placeholders in the two cycles after the frame ends when it is good, commits it with
the second patch, and discards a bad frame. The bytes pass a four-byte delay on their way in, so the
four bytes left in it at the end of a frame are the FCS and are never written. The delay also keeps
the next frame's first byte at least six cycles behind the end of the frame (an idle byte, a
preamble byte and the SFD come between), which leaves room for the two patches and the next two
placeholders. The read side reads the length and then the frame, and since the length is published
with the frame, it starts a frame only when all its bytes are published. A frame takes its length
plus two bytes of the 4,096.

Pins and banks
--------------

The pin and bank plan is in ``doc/pins_and_banks.rst``.

Floorplan
---------

The floorplan, its nextpnr regions and the placement of the last full-size run are in ``doc/floorplan.rst``.

Interface timing
----------------

Each budget takes its on-chip figures from the routed design and from the Trellis timing database,
speed grade 8, and its external figures from ``constraints/interface_budget.toml``. Every figure in
that file is marked ASSUMED there and here. It stands for a datasheet or board value that we do not
have, and must be replaced when one is known. ``tools/pin_timing.py`` recomputes the margins of every
interface from one routed seed (its ``hold_arcs.json``, ``monitor_top.sdf`` and ``pnr.log``), the
database as installed with the toolchain, the I/O types of ``constraints/pins.lpf`` and the delay and
latency parameters of the RTL. It proposes the DELAYF, DELAYG and latency values with the best worst
case. ``make seeds`` runs it on every seed that routes, keeps its tables in ``pins.txt`` beside the
seed, and fails on a negative margin or a missing input, the database and its entries included. The
routed figures below are those of all four seeds of ``runs/2026-12-23-full-19``, the netlist of
release 1.0. The worst margins of each interface were the same on every seed of full-18 and on every
seed of the release 2.0 run (``runs/2026-12-24-release-cead3b4``).

The figures come from three places:

* nextpnr 0.11.1 gives every pip of the clock networks and of the paths between the pads and the I/O
  logic 50 ps, whatever its length. It gives the I/O buffers, ECLKSYNCB, the edge clock buffer,
  DELAYF and DELAYG no delay, and the I/O logic fixed figures in every mode (0.5 ns clock to out,
  0.1 ns setup, no hold). We take from it only the routing between a pad and its I/O logic and the
  fabric paths of the SPI and MDIO pins.
* The Trellis timing database, speed grade 8, holds figures derived from the vendor's timing model
  for the PIO buffers of each I/O type and for each mode of the I/O logic. nextpnr does not put them
  into its SDF, so the tool reads them from the installed ``cells.json``. The tool finds the mode of
  each I/O logic cell from the ports it uses in the routed design. The database has IOLOGIC modes
  only, and the SIOLOGIC cells of the top and bottom edges take the same figures. It has one figure
  per I/O type, so the ``SLEWRATE=FAST`` outputs are timed with the default one.
* Neither source has a figure for the primary or edge clock networks (the database's
  ``interconnect.json`` covers the fabric spans only) or for DELAYF and DELAYG. Their insertion and
  the tap step are ASSUMED.

.. list-table:: On-chip figures (ns)
   :header-rows: 1
   :widths: 60 20 20

   * - Path
     - Delay
     - Source
   * - LVCMOS25 input buffer, pad to PADDI
     - 0.826-0.876
     - Trellis timing database
   * - LVCMOS25 output buffer, PADDO to pad
     - 1.736-1.766
     - Trellis timing database
   * - LVDS input buffer, pad to PADDI
     - 0.437
     - Trellis timing database
   * - Output register (OREG) clock to IOLDO
     - 1.018
     - Trellis timing database
   * - ODDRX1F clock to IOLDO
     - 0.739-0.743
     - Trellis timing database
   * - Input register (IREG) setup, hold on DI
     - 0.317, 0.258
     - Trellis timing database
   * - IDDRX1F setup, hold on DI
     - 0.305, 0.197
     - Trellis timing database
   * - IDDRX2F setup, hold on DI to ECLK
     - 0.284, 0.098
     - Trellis timing database
   * - PADDI to the input register of the I/O logic (0.05 to PADDI, 0.10 on to DI)
     - 0.15
     - routed design
   * - Output register to its pad
     - 0.10
     - routed design
   * - Input buffer of a PCLK pad, or the PLL output, through the DCC and the primary network to an
       I/O register or flop
     - 0.6 to 2.8
     - ASSUMED
   * - Input buffer of a forwarded clock pad through ECLKSYNCB, the edge clock buffer and the bank
       edge clock to an IDDRX2F
     - 0.5 to 2.25
     - ASSUMED
   * - DELAYF and DELAYG step
     - 0.025
     - ASSUMED

The routed design takes ``rgmii_rxc`` to its IDDRX1F in eleven pips (0.55 ns) and each forwarded
LVDS clock to its IDDRX2F in nine (0.45 ns). We take each pip between the fastest pip of the
database's fabric figures (55 ps) and a typical span hop (250 ps), which gives the two assumed
ranges. The tool times every interface at both ends of them, and the LVDS DELAYF reach over the
whole edge range. The insertion cancels where the launching and capturing registers share one
network (SRAM, RGMII transmit, MDIO and SPI), and both ends then give the same margin. It does not
cancel for the LVDS and RGMII receive, because their data come straight from the pads.

LVDS receive
~~~~~~~~~~~~

The UI at 468.75 Mb/s is 2.133 ns. The DELAYF of each lane is calibrated on the board, by sweeping
the taps against the codeword corrections and centring. The sweep must centre every lane of a
direction in the same UI, because a lane that settles a whole UI away from the others shifts its bits
by four decisions, which no word phase can repair (the ``lane_slips`` of a test case model that
fault).

With an edge clock insertion e, the clock reaches each IDDRX2F e + 0.437 ns after its pad and the
data 0.587 ns after theirs, with no difference between lanes, directions or seeds. The static skews
off the die widen that into the delay that a lane needs:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Item
     - ns
   * - Clock path less data path, LVDS buffers cancelling (routed design, ASSUMED insertion e)
     - e - 0.15
   * - Front-end static lane-to-clock skew around a centre-aligned clock (ASSUMED)
     - +-0.20
   * - Board static skew of a pair against its clock pair (ASSUMED)
     - +-0.05
   * - DELAYF needed to centre a lane
     - e - 0.40 to e + 0.10
   * - DELAYF reach, 127 taps (ASSUMED 25 ps taps)
     - 0 to 3.175

The reach takes the needed delay in some UI for every e in the assumed range. At the low end
(0.10 to 0.60 ns) a lane centres one UI late with 0.44 ns to spare, and at the high end (1.85 to
2.35 ns) in its own UI with 0.83 ns. The least room is inside the range, at e = 0.671 ns, where
both UIs leave 0.27 ns. A static skew larger by more than that would leave a lane wanting a delay
outside the reach in both UIs. What remains after calibration is dynamic:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Item
     - ps
   * - UI
     - 2,133
   * - Front-end data jitter, peak to peak (ASSUMED)
     - 250
   * - Front-end clock jitter not shared with the data (ASSUMED)
     - 100
   * - Front-end lane-to-clock skew drift, +-50 ps (ASSUMED)
     - 100
   * - Board skew drift, +-25 ps (ASSUMED)
     - 50
   * - IDDRX2F setup and hold (Trellis timing database)
     - 382
   * - Jitter of ECLKSYNCB and the edge clock tree, peak to peak (ASSUMED)
     - 70
   * - DELAYF step, +-12.5 ps (ASSUMED 25 ps taps)
     - 25
   * - DELAYF drift over temperature after calibration, +-50 ps (ASSUMED)
     - 100
   * - Spread of the clock and data paths (one figure in both sources)
     - 0
   * - Margin
     - 1,056 (+-528)

The centre of the needed delay at the middle of the range is 49 taps (1.23 ns), but the DELAYF
reload value ``DELAY_TAPS`` stays 0. The tap stepper counts the applied taps from 0 at power-on and
``TAP_APPLIED`` reports that count as the DELAYF tap, so a different reload value needs the
stepper's power-on count and the ``TAP_TARGET`` reset value to follow it. Until a lane is calibrated
it therefore samples without the 0.10 to 2.35 ns that it needs.

Lane deskew calibration
~~~~~~~~~~~~~~~~~~~~~~~

The PC client's ``deskew`` command sets the DELAYF of every lane of the directions it is given, so
that the forwarded clock samples each lane in the middle of its eye. It works through the registers
alone and times everything on the monitor's timebase, so the same code runs against the board and
against the top-level testbench. A lane is judged by what its direction decodes. A set of eight
taps is clean when a dwell at those taps shows no failed codeword, no lock event and no more
corrected symbols than the line's own errors can give. The line must carry codewords while the
command runs, and its own symbol error rate must stay below the one given with ``--line-errors``
(1e-3 by default), because a line error looks like a sampling error.

A DELAYF only adds delay to the data. Moving a lane up by one tap moves its sampling point 25 ps
(ASSUMED) earlier in its bit, and 127 taps span 3.2 ns, about 1.5 UI.

Probe
^^^^^

Each set of taps is tried in one probe, which uses these registers:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Register
     - Use
   * - ``TAP_TARGET[0..7]``
     - the eight taps, in one ``WRITE`` per direction
   * - ``RX_STATE``, ``TAP_APPLIED[0..7]``
     - the taps have settled and equal the targets
   * - ``STATUS``
     - lock state before and after the dwell
   * - ``TIMEBASE_LOW``, ``TIMEBASE_HIGH``
     - every wait, in core cycles
   * - ``SNAPSHOT``
     - one snapshot at each end of the dwell
   * - ``COUNTER[0]`` to ``COUNTER[10]``
     - codewords reported, and the counters that must stay still (below)

A probe runs these steps:

1. It writes the targets and reads ``RX_STATE`` until bit 0 shows the taps settled. The stepper
   moves a lane one tap every 64 core cycles, so a probe that moves a lane by n taps is an error
   when the taps have not settled 64 x (n + 4) cycles after the write.
2. It waits until the direction is LOCKED, and at least 6 codewords (648 core cycles) after the
   settle. Those codewords keep the results of codewords sampled at the old taps out of the dwell,
   since a result leaves the decoder 279 cycles after its codeword's first beat and the lock applies
   it four codewords later. A direction that is not LOCKED 16 codewords (1,728 cycles) after the
   settle gives an unclean probe without a dwell. A relock from HUNT takes about 6 codewords.
3. It takes a snapshot, waits 263 cycles (2.8 us) on the timebase and reads the counters. It then
   waits until D codewords (108 x D cycles) have passed since that snapshot, takes a second one,
   waits again and reads the counters and ``STATUS``.
4. The probe is clean when the codewords reported (counter 0) rose by at least D - 1, counters 2,
   4, 7, 8, 9 and 10 (failed, dropped at HUNT, lock losses, VERIFY misses, failure limits, clock
   losses) did not change, the symbols corrected (counter 3) rose by no more than the bound of Line
   errors and jitter below, and ``STATUS`` shows LOCKED at the end. Corrected codewords and missed
   markers are not judged on their own. The marker symbols are RS data symbols 0 and 1, so a marker
   missed in a codeword that decodes is already a corrected symbol.

The dwell is timed on the timebase and proved by the codeword count, so a slow PC, a resent
request or a simulator that runs far slower than the board only stretches the wall-clock time. The
command writes ``SNAPSHOT`` but never ``CLEAR``, so it advances the snapshot number that other
programs read, and it needs the port to itself while it runs.

Search
^^^^^^

The search for one direction is the step table below. S\ :sub:`c` is the common step, S\ :sub:`l`
the lane step, R the reference tap, and every lane not named in a step stays at R.

.. list-table::
   :header-rows: 1
   :widths: 16 34 25 25

   * - Step
     - Taps probed
     - Clean
     - Not clean
   * - Common sweep
     - all eight lanes at 0, S\ :sub:`c`, 2 S\ :sub:`c` and so on to 127. When none is clean, all
       eight at each tap skipped
     - recorded
     - recorded
   * - Reference
     - none. The clean taps with no unclean probe between them form runs, and R is the middle of
       the run whose middle lies nearest tap 63
     - \
     - no run: taps restored, direction never locked
   * - Upper edge of lane i
     - lane i at R + S\ :sub:`l`, R + 2 S\ :sub:`l` and so on, the last at 127
     - next tap, or no edge after 127
     - bisect down to one tap between the last clean tap and this one. H\ :sub:`i` is the highest
       clean tap
   * - Lower edge of lane i
     - lane i at R - S\ :sub:`l`, R - 2 S\ :sub:`l` and so on, the last at 0
     - next tap, or no edge after 0
     - bisect, L\ :sub:`i` is the lowest clean tap
   * - Centring
     - every lane at its centre, for a final dwell of D\ :sub:`f` codewords
     - done
     - reference taps restored and reported

A lane with both edges in range is set to C = floor((L + H) / 2). Its eye is W\ :sub:`i` = H - L +
1 taps, and the direction's eye W is the lower median of W\ :sub:`i` over those lanes. Without any
such lane, W is the nominal ``--eye-taps``. A lane with only its upper edge in range is set to H -
floor((W - 1) / 2), and one with only its lower edge to L + floor((W - 1) / 2). A centre outside 0
to 127 is clamped to the nearer end. The command reports one line per lane:

.. list-table::
   :header-rows: 1
   :widths: 18 64 18

   * - Status
     - Meaning
     - Exit status
   * - ``centred``
     - both edges found
     - 0
   * - ``from_upper``, ``from_lower``
     - one edge lies beyond the range, the centre comes from the other edge and W
     - 0
   * - ``below N``, ``above N``
     - the centre lies N taps beyond 0 or 127, the lane is at the end with less margin
     - 5
   * - ``no_edge``
     - clean over the whole range, which a working lane cannot be with 25 ps taps since the range
       is then longer than a UI. The lane stays at R
     - 5

A direction that never locked, one reported ``noisy`` (below), or one whose final dwell was not
clean also gives exit status 5. The
nominal eye of 53 taps is the UI less the front end's data and clock jitter and the IDDRX2F window
of the budget above, 2,133 - 250 - 100 - 450 = 1,333 ps (ASSUMED). A wrong nominal width moves a
one-edge lane by half the error. With an eye as narrow as that, nearly every lane shows both edges.

Several directions run side by side. Each probe carries the taps of every direction still running,
and the snapshots serve them all, so four directions take about as long as the slowest one.

Slipped lanes
^^^^^^^^^^^^^

When a lane crosses an edge of its eye it samples the bit of the UI before or after, which belongs to
the decision four decisions away, while the other seven lanes stay in step. About half of its bits
are then wrong on scrambled data. Every symbol carries a bit of every lane, so at least half of the
symbols are hit and every codeword fails. No word phase repairs this, because the shift is in one lane
only. The search relies on the following consequences.

* With the other lanes fixed, the clean taps of one lane form one interval. Beyond each end the lane
  is slipped by a whole UI and stays unclean, so the edges can be bisected.
* Only three of the twelve marker decisions carry a given lane, and some of those agree with the
  shifted bits, so the slice can stay LOCKED with every codeword failing until the failure limit
  (64 codewords). Lock state alone would pass such a probe, and the failed-codeword count fails it.
* When all eight lanes cross together, the word phase repairs the shift and the direction decodes
  again one UI later. The common sweep therefore finds clean runs in more than one bit alignment,
  and taking the run nearest the middle of the range leaves the lanes the most room on both sides.
  For example, eight lanes 1 ns behind the clock are centred near tap 45 in the later alignment,
  where the earlier one would put their centres 40 taps below the range.
* When the static skews of a direction spread over more than the eye, no common tap is clean and
  the direction never locks. The taps it had before are then restored.

Line errors and jitter
^^^^^^^^^^^^^^^^^^^^^^

The line's own errors and the front end's jitter both make a probe correct symbols where an ideal
one would not, and the procedure has to tell them from a lane near the edge of its eye.

With a line symbol error rate E, a dwell of N codewords expects m = 360 N E corrected symbols from
the line alone, and a clean probe may correct at most m + 5 (sqrt(m) + 1). The corrections of a
line with independent symbol errors are binomial, so the bound lies five standard deviations above
the mean and a good probe is judged unclean with a chance below about 10^-6, while the five extra
symbols let a line without errors of its own pass a stray one. Over the default dwell at the default
E of 1e-3 the bound is 3,600 + 305 = 3,905 symbols. We take 1e-3 because it is the lowest rate of
the model's table of error rates, where about a third of the codewords are corrected and none
fails. A failed codeword is never allowed, since a line at 1e-3 fails one in about 10^26.

Near an edge, a lane samples the neighbouring bit with a chance that rises with the jitter. A
lane carries 540 bits of each codeword, and a bit from the neighbouring UI is wrong about half the
time on scrambled data, so each such sample costs about half a symbol. With the default settings
the bound is crossed once a lane takes the neighbouring bit in about 1 of 700 samples on a line
without errors of its own, and in about 1 of 9,000 on a line at 1e-3. Jitter therefore moves both
edges of an eye inwards by the same amount. W shrinks, and the centre stays where it was as long as
the jitter is the same on both edges. For example, in the testbench the front end's 250 ps of data
jitter and 100 ps of clock jitter of the budget above close the 85-tap UI of the ideal sampler to
71 taps, and the client's lane model finds eyes of 71 to 75 taps at the testbench settings
(``deskew_lanes`` found 73).

The common sweep needs a tap at which every lane is inside its jittered eye, so the static skews
of a direction must spread over less than that eye. The 1,850 ps of skew in ``deskew_full`` fit the
ideal eye of 2,133 ps but not the 1,783 ps left by the jitter, so that case keeps an ideal eye. The
budget's static skew of +-0.25 ns spreads over 500 ps.

With 25 ps taps the range spans about 1.5 UI, and when a lane would end beyond one end of the range
in the alignment chosen, the neighbouring alignment usually has a clean run nearer the middle.
``below`` and ``above`` then need skews that spread over most of the jittered eye, and no lane ended
beyond the range in 200 directions of the client's lane model with skews spread up to 1 ns. They
arise readily when the taps are smaller than we assume. With 16 ps taps the range is less than a
UI, and a lane that needs 150 taps is reported ``above 23``. With 12 ps taps the jittered eye is
149 taps wide, and lanes near its middle are reported ``no_edge``.

A direction that decoded without a failure at some taps but never within the bound is reported
``noisy`` with the lowest rate of corrected symbols that it saw. The counts cannot tell a line
noisier than ``--line-errors`` from static skews that leave almost no eye, so both give this status,
and a line much noisier than stated can also end as never locked. The taps it had are restored.

Settings and duration
^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 30 18 52

   * - Setting
     - Default
     - Note
   * - ``--dwell`` D
     - 10,000 codewords
     - 11.52 ms, about 4 x 10^6 bits on each lane
   * - ``--final-dwell`` D\ :sub:`f`
     - 100,000 codewords
     - 115.2 ms at the centres
   * - ``--common-step`` S\ :sub:`c`
     - 4 taps
     - must be narrower than the common clean run
   * - ``--lane-step`` S\ :sub:`l`
     - 16 taps
     - bisection then takes 4 probes per edge
   * - ``--eye-taps``
     - 53 taps
     - used only without a two-edge lane
   * - ``--lanes``
     - 0 to 7
     - lanes searched, the others stay at R
   * - ``--line-errors`` E
     - 1e-3
     - symbol error rate that the line may carry by itself, at most 1e-2

On the board a probe holds the dwell and about 17 requests, which go out in groups in about 11
round trips. With the host protocol's PC round trip of 100 us (ASSUMED) that is 11.52 + 1.1 =
12.6 ms, against which the settle (at most 127 x 64 cycles, 87 us) and the 6-codeword guard
(6.9 us) are small. The common sweep takes 32 probes. For a lane, the coarse steps over a 53-tap
eye take about 6 probes and the two bisections 8. A direction of eight lanes with skews within
300 ps of each other took 100 to 136 probes in the client's lane model, which is 136 x 12.6 ms +
117 ms = 1.8 s at most. A direction that never locks stops after 128 probes. A probe that does not
lock ends at the lock limit without a dwell, in about 0.4 ms, so such a run takes between 0.05 s
and 1.6 s.

The procedure keeps the alignment of the run it chose. A lane whose centre lies beyond the range in
that alignment is reported as ``below`` or ``above``, although moving the whole direction one UI
might centre it, because the UI in taps is known only as far as the tap size is.

SRAM
~~~~

The SRAMs are pipelined no-bus-latency parts read two cycles after the address. The sram clock is
forwarded by ODDRX1F inverted, so its rising edge reaches the chips half a period after the address,
control and write data leave their output registers (OREG). An ECP5 I/O cell clocks its input,
output and tristate registers from one clock, so read data is captured in the DQ input register
(IREG) on the sram clock, with a static DELAYG per DQ and a fixed read latency. Both SRAM clocks and
all outputs leave through I/O registers on the same primary network, so its insertion cancels and is
left out below. Its skew between the edges is taken as part of the output skew.

.. list-table:: SRAM figures (ns)
   :header-rows: 1
   :widths: 70 30

   * - Item
     - Value
   * - Period
     - 6.667
   * - ODDRX1F clock to IOLDO for the clock, OREG for address, control and data (Trellis timing
       database)
     - 0.739-0.743, 1.018
   * - Output register to pad, routing (routed design)
     - 0.10
   * - Output buffer (Trellis timing database)
     - 1.736-1.766
   * - Output skew across banks 4, 6 and 3, with the clock skew between them (ASSUMED)
     - +-0.3
   * - Board flight, clock, address and DQ, matched (ASSUMED)
     - 1.0 +-0.1
   * - SRAM clock to output, output hold (ASSUMED)
     - 2.6, 1.0
   * - SRAM clock to high impedance (ASSUMED)
     - 3.0
   * - SRAM setup, hold (ASSUMED)
     - 1.2, 0.3
   * - Input buffer (Trellis timing database)
     - 0.826-0.876
   * - PADDI to DQ input register without DELAYG, routing (routed design)
     - 0.15
   * - Input register setup, hold (Trellis timing database)
     - 0.317, 0.258
   * - DELAYG step (ASSUMED)
     - 0.025

For writes and addresses, the SRAM clock edge arrives at 3.333 + 2.575 + 1.0 = 6.91 ns at the
earliest (6.94 ns at the latest) and the address at 1.018 + 0.10 + 1.766 + 1.0 = 3.88 ns at the
latest (3.85 ns at the earliest), both +-0.4 ns. Setup margin is 6.91 - 4.28 - 1.2 = 1.42 ns and
hold margin 3.45 + 6.67 - 6.94 - 0.3 = 2.88 ns.

For reads, the chips register the address at 6.91 to 6.94 ns and drive data 2.6 ns after the edge
two periods later. With flight, input buffer and the routed 0.15 ns, the new data is valid at the
input register from 25.30 ns to 29.48 ns, after the skews are taken off both ends. The DQ input
register captures at the sram edge at 26.67 ns (read latency 4: data of an address launched at edge n
is in the input register at edge n+4). Setup margin is 26.67 - 0.317 - 25.30 = 1.05 ns and hold
margin 29.48 - 26.67 - 0.258 = 2.56 ns, with a DELAYG of 0 taps.

The usable eye is 4.18 ns wide. Its centre lies 0.76 ns after the capture edge at latency 4 and
5.91 ns before it at latency 5, and a DELAYG can only delay the data, by at most 3.175 ns
(127 taps). No latency and tap value centres the window, so the tool tries latencies 3 to 7 with
every tap and keeps the one with the largest smaller margin. That is latency 4 with 0 taps, so
``SRAM_READ_LATENCY`` = 4 and ``SRAM_DQ_DELAY`` = 0 stay. Centring the window (+-1.80 ns) would need
the DQ capture 0.76 ns later relative to the forwarded clock, which the one clock of an I/O cell does
not allow.

The chips let go of DQ a clock-to-high-impedance time after the edge that ends a read word. Pipelined
synchronous SRAMs of the 166 and 200 MHz grades give 2.6 to 3.0 ns for it as a maximum. We take 3.0
ns, the upper end, because the chips run at 150 MHz and a slower grade may be fitted.

Reads go in groups, and the controller leaves two idle cycles between the last read of a group and
the next write. The table follows a read that leaves its output registers at edge n and the earliest
write after it, with the chips' signals at their latest and ours at their earliest.

.. list-table:: Read followed by the earliest write
   :header-rows: 1
   :widths: 25 75

   * - Time (ns)
     - Event
   * - 0 (edge n)
     - the read leaves our output registers
   * - 7.33 +-0.4
     - the chips register the read
   * - 13.33 (edge n+2)
     - ``sram_oe_n`` leaves low
   * - 20.00 (edge n+3)
     - the write leaves our output registers
   * - 23.27 to 28.33
     - the chips drive the read word
   * - 26.67 (edge n+4)
     - the DQ input registers take the word, and ``sram_oe_n`` leaves high
   * - 30.73
     - the chips have let go of DQ (27.33 + 0.4 + 3.0)
   * - 31.83
     - their drive has left our pads
   * - 33.33 (edge n+5)
     - the write data leaves its output registers and the DQ drivers turn on
   * - 36.03
     - our drive reaches our pads (33.33 + 3.0 - 0.3)
   * - 36.93
     - our drive reaches the chips
   * - 40.67 +-0.4
     - the chips take the write data

The margin is 36.03 - 31.83 = 4.20 ns at our pads and 36.93 - 30.73 = 6.20 ns at the chips.
``sram_oe_n`` rises at the chips from 30.27 ns, which can only end their drive sooner, so the bound
does not depend on it. With a single idle cycle the drivers turned on at edge n+4, and they
overlapped the chips' drive by up to 2.46 ns at our pads and 0.46 ns at the chips.

In the other direction, our drivers let go at the edge after a write's data, and a read group starts
at the earliest two slots after a write. At our pads the chips then drive no earlier than 11.20 ns
after our drive has gone, and at the chips 9.20 ns after, with their clock-to-low-impedance time
taken as zero. A read in the very next slot would still leave 4.53 ns and 2.53 ns.

A group starts one cycle after a cycle in which no write waits and the readout FIFO has room for 16
words. It runs to the end of its request, or for 16 cycles once a write waits, so a write waits at
most 18 cycles behind a group. A group that ends for a waiting write costs three cycles without
data: the cycle in which it is decided and the two idle cycles. At the 5.56 Gb/s of gapless capture
with 1 Gb/s of readout, writes take 57.9% of the cycles, reads 10.4% and the groups at most
3 x 10.4 / 16 = 1.95%, 70.3% in all, so 97.2% of the cycles in which the bus has work carry data.
With readout as fast as the host takes it, the 42.1% of the cycles left by the writes go to groups
of 16 reads in 19 cycles, so reads reach 35.5% and data 93.4% of the cycles (8.96 Gb/s).

The unit testbench measured this with capture running gapless:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Quantity
     - Readout as fast as taken
     - Readout at 1 Gb/s
   * - Capture writes
     - 5.56 Gb/s
     - 5.56 Gb/s
   * - Readout
     - 3.38 Gb/s
     - 1.00 Gb/s
   * - Reads per group
     - 15.3
     - 15.2
   * - Cycles that carry data
     - 93.1%
     - 68.3%
   * - Cycles with work that carry data
     - 93.1%
     - 97.1%
   * - Capture backlog, at most
     - 11 words
     - 11 words

At the top level, ``capture_paced_full`` and ``capture_gapless_full`` (4.61 and 5.28 Gb/s of ring
writes, 0.32 Gb/s of readout over the port) moved a word in 98.84% and 98.88% of the cycles with work.
The efficiency exceeds the 70% that the requirements assume, and the 6.72 Gb/s budget holds.

RGMII
~~~~~

The port runs at 1000 Mb/s only, and the PHY's internal delays on both RXC and TXC are set by board
straps, since the registers are reached through this port.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Receive item (ns)
     - Value
   * - Data valid before and after each RXC edge at the PHY, with its RX delay (ASSUMED)
     - 1.0, 1.0
   * - Board skew RXC to RXD (ASSUMED)
     - +-0.1
   * - Input buffer, RXC and RXD alike (Trellis timing database)
     - 0.826-0.876
   * - RXC through the DCC and the primary network to each IDDRX1F (ASSUMED)
     - 0.6 to 2.8
   * - RXD from PADDI to IDDRX1F without DELAYF (routed design)
     - 0.15
   * - IDDRX1F setup, hold (Trellis timing database)
     - 0.305, 0.197
   * - DELAYF step (ASSUMED)
     - 0.025
   * - DELAYF drift over temperature after the search, +-50 ps (ASSUMED)
     - 0.1
   * - RXC insertion drift against the RXD path over voltage and temperature after the search,
       +-150 ps (ASSUMED)
     - 0.3

With an RXC insertion e and a DELAYF delay D, setup margin is
0.9 + 0.826 + e - 0.876 - 0.15 - D - 0.305 = 0.395 + e - D and hold margin
0.9 + 0.826 + 0.15 + D - 0.876 - e - 0.197 = 0.803 + D - e. The port therefore samples correctly
for D from e - 0.803 to e + 0.395, a window 1.198 ns wide that moves one for one with e. Over the
assumed range it runs from -0.203 to 0.995 ns at the low end and from 1.997 to 3.195 ns at the high
end, so no fixed delay serves both ends. The best fixed value, 60 taps (1.50 ns), gives -0.505 ns
of setup at the low end and -0.497 ns of hold at the high end.

The delay is therefore found on the line. RXD[3:0] and RX_CTL each pass a DELAYF that reloads to
60 taps, and the five move together under ``rgmii_delay_search`` in the osc domain. The receive MAC
reports the end of every burst on RX_CTL, intact when it reached its SFD and ended with a good FCS
and no symbol error, and broken otherwise. A burst that never reached its SFD is broken too,
because a whole byte or a nibble sampled at the wrong edge loses the SFD and would otherwise pass
for silence. A search moves to tap 0 and then probes taps 0, 8, ... 120. At each probe it waits
until the last move has played out and the line has been seen idle, calls the probe good after two
intact bursts and bad at the first broken one, and after the last probe moves to the centre of the
widest run of good probes (the lowest of equal runs). Without a good probe it returns to 60 taps
and waits for broken bursts again. The search waits at a probe for as long as the line is silent,
so it never moves without frames.

A search starts on these conditions, and never while intact bursts arrive:

* after power-on, once four broken bursts have arrived and no intact one, since a PHY that comes
  up or a cable that is plugged in can spoil one or two frames;
* afterwards, once four broken bursts have arrived and 1 ms has passed since the first of them
  without an intact burst. That is far longer than a burst of interference and far shorter than
  the PC client's resend time-out of 250 ms, so a port that has lost its window searches after
  four resends;
* on a restart written to ``RGMII_DELAY``, which also forces a tap (``doc/interface.rst``).

Each tap moves through ``rx_delay_control`` as the LVDS taps do, with both of its sides on osc, one
move every 50 osc cycles (2 us). A search from the reload value moves 60 taps down, 120 up and at
most 120 back, about 0.6 ms, and takes two frames at every good probe and one at every bad one, so
its length depends on the frames that the PC sends. A probe of 8 taps (0.2 ns) costs at most
0.1 ns on one side and needs 16 probes over the range. The probes end at 120 taps (3.0 ns), inside
the 127 taps of the DELAYF.

``tools/pin_timing.py`` checks what the search relies on at every RXC insertion of the assumed
range, in 1 ps steps. The centre of the needed delay must lie inside the probes, and half of the
needed range inside the probes, less the step, the tap drift and the clock drift (0.6 ns in all),
must stay positive on each side:

.. list-table::
   :header-rows: 1
   :widths: 16 28 16 20 20

   * - RXC insertion (ns)
     - Needed delay (ns)
     - Centre (taps)
     - Centre inside the probes (ns)
     - Left each side (ns)
   * - 0.6
     - -0.203 to 0.995
     - 16
     - 0.396
     - 0.198
   * - 2.8
     - 1.997 to 3.195
     - 104
     - 0.404
     - 0.202

At the low end the probes reach the range from 0 only, so 0.995 ns of it is usable, and
(0.995 - 0.6) / 2 leaves 0.198 ns. At the high end they stop at 3.0 ns and leave 1.003 ns. Inside
the range all 1.198 ns are usable and 0.299 ns remain. These figures come from ``pins.txt`` of every
seed of ``runs/2026-12-23-full-19`` and of the release 2.0 run (RXC 0.550 ns and RXD 0.976 to 1.026 ns routed from the pads,
0.15 ns from PADDI to the IDDRX1F). The reload value of 60 taps holds only
until the first search and is not checked. After a search the margin rests on the drift figures, which
are assumed, and a larger drift is met by a new search once frames break.

On transmit, TXD and TX_CTL leave through ODDRX1F on the host clock and TXC through an ODDRX1F
driven 1 then 0, so clock and data leave edge-aligned and the PHY's TX delay centres them. The PHY
accepts data within +-0.5 ns of TXC at its pins (ASSUMED). TXC and the data take the same routed
paths and cells, and the database's spread of the ODDRX1F and output buffer allows 0.034 ns between
them. Our output buffers in bank 1 are within +-0.2 ns of each other (ASSUMED) and the board adds
+-0.1 ns (ASSUMED), which leaves 0.166 ns.

MDIO
~~~~

MDC runs at 1.95 MHz, 64 host cycles a period. MDC, MDIO and the MDIO enable leave through I/O
registers on the host clock, and MDIO comes back straight into a fabric flop of the master, which
samples it one host cycle before the I/O register raises MDC.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Item (ns)
     - Value
   * - Output register (OREG) clock to IOLDO, output buffer (Trellis timing database)
     - 1.018, 1.736-1.766
   * - Register to pad (routed design)
     - 0.10
   * - Input buffer (Trellis timing database)
     - 0.826-0.876
   * - MDIO pad to the sampling flop (routed design, seeds 1 and 2)
     - 3.77-4.40, 3.64-4.22
   * - Output skew within bank 1 (ASSUMED)
     - +-0.2
   * - Board flight of MDC and MDIO (ASSUMED)
     - 1.0
   * - PHY setup and hold to MDC rising (ASSUMED)
     - 10, 10
   * - PHY output delay after MDC rising, largest (ASSUMED)
     - 300

MDIO changes with MDC falling, 256 ns before the next rise, and both leave on one edge through the
same cells, so setup and hold at the PHY are each 256 - 0.03 - 0.4 - 10 = 245.57 ns. Read data is
taken 63 host cycles (504 ns) after MDC rises at the pin. After 3.9 ns of our output path and
flight, 300 ns in the PHY and about 6.3 ns back to the flop, 193.8 ns remain (194.0 ns on seed 2).
The data cannot change before the next MDC rise at the pin, a host cycle after the sample, which
leaves 17.2 ns of hold (17.1 ns on seed 2).

Front-end SPI
~~~~~~~~~~~~~

The SPI master runs in the osc domain in mode 0, with SCK at a quarter of 25 MHz (160 ns). SCK, MOSI
and the selects come straight from fabric flops, and MISO goes straight into one. MOSI and the
selects change two osc cycles (80 ns) before SCK rises, and MISO is sampled on the osc edge that
takes SCK low again, a whole SCK period after the fall that the front end answers.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Item (ns)
     - Value
   * - Flop to pad, SCK, MOSI and selects (routed design, seeds 1 and 2)
     - 2.34-4.13, 1.96-3.13
   * - MISO pad to the sampling flop (routed design, seeds 1 and 2)
     - 2.82-3.22, 1.94-2.23
   * - Output buffer, input buffer (Trellis timing database)
     - 1.736-1.766, 0.826-0.876
   * - Output skew within bank 0 (ASSUMED)
     - +-0.2
   * - Board flight (ASSUMED)
     - 1.0
   * - Front-end MOSI and select setup and hold to SCK rising (ASSUMED)
     - 5, 5
   * - Front-end MISO delay after SCK falling, largest (ASSUMED)
     - 30

.. list-table:: SPI margins (ns)
   :header-rows: 1
   :widths: 50 25 25

   * - Check
     - Seed 1
     - Seed 2
   * - MOSI and select setup at the front end
     - 74.9
     - 73.5
   * - MOSI and select hold at the front end
     - 72.7
     - 73.9
   * - MISO setup
     - 117.6
     - 120.1
   * - MISO hold, taking a front-end output hold of 0
     - 10.9
     - 8.7

Resources
---------

The derived figures count LUT4s as synth_ecp5 with ``-nowidelut`` maps them. For the Reed-Solomon
decoder we counted GF(2^9) multipliers for x^9 + x^4 + 1: a general multiplier is about 65 LUTs and
a constant multiplier about 12. The solver needs 3,900 LUTs, the syndromes 1,800, the Chien search
1,500, Forney 340 (with the inverses in block RAM) and the control 200, 7,740 per decoder against
the requirement's 6,000. The other rows are counted from the datapath described above, as listed
below the table. A measured figure is the LUT4 count of the flat out-of-context run of one unit,
times the count, and the run records named below give the carry and RAM cells beside it. A row
without a measured figure has no run yet.

.. list-table::
   :header-rows: 1
   :widths: 32 6 11 11 11 9 10 10

   * - Unit
     - Count
     - LUTs, req.
     - LUTs, derived
     - LUTs, measured
     - BRAM, req.
     - BRAM, derived
     - BRAM, measured
   * - LVDS receiver, gearing, deskew
     - 4
     - 2,800
     - 1,600
     - 1,408
     - 4
     - 0
     - 0
   * - Symbol demap, codeword lock, descrambler
     - 4
     - 4,800
     - 4,800
     - 4,968
     - 0
     - 4
     - 4
   * - Reed-Solomon decoder with codeword buffers
     - 4
     - 24,000
     - 30,960
     - 30,452
     - 16
     - 16
     - 16
   * - 80b/81b decoder, frame checker
     - 4
     - 6,000
     - 6,800
     - 5,508
     - 8
     - 8
     - 0
   * - OAM reassembly, indicator, counters
     - 4
     - 3,200
     - 3,200
     - 2,372
     - 12
     - 12
     - 16
   * - Timebase, event log, trigger, capture formatter
     - 1
     - 3,000
     - 3,000
     - 3,840
     - 52
     - 36
     - 42
   * - SRAM controller with ECC
     - 1
     - 1,500
     - 1,200
     - 970
     - 8
     - 4
     - 4
   * - RGMII host port, register bus
     - 1
     - 3,000
     - 3,000
     - 3,773
     - 20
     - 10
     - 12
   * - Core and osc register blocks
     - 1
     - 
     - 
     - 4,446
     - 
     - 
     - 0
   * - Clock and reset controller
     - 1
     - 
     - 200
     - 130
     - 
     - 0
     - 0
   * - Total
     - 
     - 48,300
     - 54,760
     - 
     - 120
     - 90
     - 

The receive front end measured 352 LUT4, 33 CCU2C and 36 DPR16X4 per direction (672 TRELLIS_COMB
after placement) in ``runs/ooc/rx_frontend.md``, and its FIFO uses none of the four block RAMs that
the requirement budgets for the receivers. ``slice_align`` measured 1,242 LUT4, 95 CCU2C, 2,016
flip-flops and one block RAM (the scrambler mask) per direction in the last run of
``runs/ooc/slice_align.md``, which includes the lock counter pulses and the ``LOCK`` register
counts. Counted with the carry cells as two LUTs each it is 1,432 LUTs, 19% over its derived figure.
``block_decoder`` measured 1,377 LUT4 and 57 CCU2C per direction in ``runs/ooc/block_decoder.md``,
and its two block RAMs moved into the capture formatter as the frame FIFOs. The decoder split, from
the hierarchical run in ``runs/ooc/rs_decoder.md``, is below. Its flat run optimizes across the
module boundaries and comes out at 7,613 LUT4 and 32 CCU2C.

.. list-table:: Reed-Solomon decoder, per copy
   :header-rows: 1
   :widths: 34 16 16 16 18

   * - Block
     - LUTs, derived
     - LUT4, measured
     - CCU2C
     - Block RAMs
   * - Syndromes
     - 1,800
     - 1,315
     - 0
     - 0
   * - Key-equation solver
     - 3,900
     - 4,095
     - 9
     - 0
   * - Chien search
     - 1,500
     - 1,943
     - 15
     - 0
   * - Forney and inverse tables
     - 340
     - 285
     - 0
     - 2
   * - Control and buffers
     - 200
     - 61
     - 8
     - 2
   * - Total
     - 7,740
     - 7,699
     - 32
     - 4

The total is close to the derived figure, but the split is not. The Chien search is 30% over because
it also evaluates the error evaluator at four positions a cycle, and the solver is 5% over from the
load multiplexer of the syndrome ring and the swap multiplexer of the auxiliary polynomial. The
syndromes come in 27% under, because each root's Horner step is one XOR network of constant terms.

The counts behind the other derived rows, per copy:

* Receive: FIFO write and read control with Gray pointers 100, time synchronizer 40, delay requests
  for eight lanes 120, clock monitor 40, resynchronization sequencer and restart 100, about 400, and
  the FIFO itself in 36 DPR16X4 cells.
* Slice: gearbox and aligner shifters 700, hunt comparators for 24 offsets 190, marker check 40,
  demap 50, scrambler mask lookup 10, lock control 200, about 1,200.
* Block decoder: block regrouping 250, control decode 100, CRC-32 over 80 bits with the variable
  tail 900, frame assembly and packing into 64-bit words 400, status 50, about 1,700.
* OAM unit: reassembly and CRC-16 150, indicator 100, counter pipeline over block RAM 400, event
  pre-counters 150, about 800.
* Log and capture: timebase 100, queues in distributed RAM 350, record assembly 500, arbiter, ring
  write and drop counting 400, trigger 300, capture formatter 900, stamp arithmetic 450, about 3,000.
* SRAM controller: SECDED encoder 80 and decoder 350, scheduler and addressing 300, ring state and
  validity check 250, page table 100, counters 120, about 1,200.
* Host port: RGMII I/O and MAC 500, ARP, IPv4 and UDP 800, protocol and window 600, log streamer 300,
  register bus and bridges 500, MDIO 100, counters 200, about 3,000.
* Clock and reset: rgmii_rxc monitor 40, power-on count and reset synchronizers 80, SPI and
  front-end control 70, about 200.

The shared units were measured out of context, each in its own run record under ``runs/ooc``. The
LUT4 and CCU2C counts come from ``synth_ecp5 -nowidelut``, and TRELLIS_COMB is what nextpnr packs
them into. Counting a carry cell as two LUTs gives the LUT-equivalents that we compare with the
requirement's shares.

.. list-table:: Shared units, measured
   :header-rows: 1
   :widths: 30 11 10 11 13 11 14

   * - Unit
     - LUT4
     - CCU2C
     - FF
     - TRELLIS_COMB
     - DP16KD
     - LUT-equivalents
   * - ``event_log``
     - 2,353
     - 130
     - 2,530
     - 2,711
     - 34
     - 2,613
   * - ``capture_unit``
     - 1,537
     - 168
     - 1,947
     - 2,039
     - 8
     - 1,873
   * - ``sram_controller_fabric``
     - 970
     - 244
     - 1,534
     - 1,736
     - 4
     - 1,458
   * - ``core_registers``
     - 3,837
     - 197
     - 5,600
     - 4,345
     - 0
     - 4,231
   * - ``osc_registers`` with ``spi_master``
     - 595
     - 32
     - 262
     - 689
     - 0
     - 659
   * - ``host_network_fabric`` and ``mdio_master``
     - 1,238
     - 324
     - 1,210
     - 2,000 (without MDIO)
     - 4
     - 1,886
   * - ``host_protocol``
     - 2,535
     - 379
     - 2,652
     - 
     - 8
     - 3,293
   * - ``clock_reset`` (synthesis only)
     - 130
     - 131
     - 303
     - 
     - 0
     - 392

Several units are above their share, and we record that rather than cut them:

* The log alone takes 2,711 TRELLIS_COMB of the 3,000 LUTs that the requirement gives the timebase,
  log, trigger and capture formatter together, and the capture unit adds 1,537 LUT4 and 168 CCU2C.
  The group comes to about 4,490 LUT-equivalents. Its 42 block RAMs fit the 52 of its share.
* ``core_registers`` packs into 3,058 TRELLIS_COMB out of context and has no row of its own in the
  requirement. It held a copy of the OAM message bodies until they moved into a block RAM in each
  slice, which took 1,932 flip-flops and 1,295 LUT4 out of it.
* The host port and register bus have 3,000 LUTs. ``host_network_fabric`` with the MDIO master
  comes to about 1,890 LUT-equivalents and ``host_protocol`` to about 3,290, 5,180 in all. Their 12
  block RAMs fit the 20 of the share.
* The SRAM controller fits its 1,500 LUTs with 1,458 LUT-equivalents and 4 block RAMs.

The derived total is about 55,000 LUTs, 65% of the 83,640 in the device, and 90 of the 208 block
RAMs. We neither pad nor cut the design to meet the requirement's estimate. The block RAMs per unit are the scrambler mask (1 per
direction), the decoder's data and error buffers and two copies of the inverse table (4 per
decoder), the frame FIFOs toward capture (2 per direction), the counters and OAM message buffer (3
per direction), the log ring (32) and capture FIFO (4), the readout FIFO and page table (2 each),
and the host's response window (6), receive FIFO (2) and transmit buffer (2). As built, the log
queues take 2 more, the frame FIFOs sit in the capture unit for the two captured directions only
(4), and the host's response store takes 8, so the shared units use 42 + 4 + 12 = 58 block RAMs. The
OAM message buffer takes one block RAM per slice. The design uses no multipliers and one of the four
PLLs. The whole image synthesized from commit 1dd5cea has 59,100 LUT4, 3,665 CCU2C, 46,483
flip-flops and 94 DP16KD, and packs into 70,660 logic cells, 84% of the device
(``runs/2026-12-22-full-11``).

Trigger budget
~~~~~~~~~~~~~~

The OAM and indicator triggers may grow the OAM unit and the trigger group by a tenth each, in LUT4
positions and in block RAMs. ``make size`` synthesizes each module of the two units on its own with
``synth_ecp5 -nowidelut`` and counts one position per LUT4, two per CCU2C and six per
TRELLIS_DPR16X4, which is how nextpnr packs them. On the RTL of release 1.0
(``runs/2026-12-23-size-baseline``) the OAM unit of one direction (``oam_reassembly`` and
``slice_counters``) came to 833 positions and 4 block RAMs, and the trigger group (``timebase``,
``event_log``, ``capture_unit``) to 4,554 positions and 42 block RAMs. The OAM unit therefore has 83
positions and no block RAM for everything that the triggers add to it, and the growth of
``core_registers``, which decodes the new registers, is charged to it whole. The trigger group has
455 positions and 4 block RAMs.

A 96-bit masked compare against flip-flop settings and two 64-bit fire counters in carry logic would
alone take about 210 positions, so we derived the structure from the room instead:

* The staged and active settings live in spare words of the message buffer's block RAM, which is
  widened to 36 bits so that a settings word takes the low 18 bits of a word. A staged word enters
  the write register of the fragments at bits [31:16] and a copied word at bits [47:32], both
  through the fill input, and a load copies the 13 words one every two cycles.
* The match compares one byte in every eighth CRC cycle against its settings word, which it reads
  through the read port of the register path.
* The threshold compares the sample with the level, counts the run in 9 bits and checks it against
  N.
* The fire counters take slots 27 and 28 of the direction counter store.

The parts came out larger than we derived. Each was measured by removing it from ``oam_reassembly``
after the ones above it in the table and synthesizing again, on the RTL of commit 7427e79.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Part
     - LUT4 positions
   * - threshold: level compare with sense, run counter, run check, restart, fire
     - 34
   * - fire stamp select (match or threshold)
     - 16
   * - head compare, its sequencing and the match decision
     - 31
   * - staged writes
     - 22
   * - load, sharing of the read port, settings read-back
     - 35
   * - 36-bit buffer words, turning CRC register, write register fill
     - 11
   * - ``oam_reassembly`` (307 before)
     - 454
   * - ``slice_counters`` (526 before)
     - 535
   * - OAM unit (833 before, limit 916)
     - 989

The settings path is where the estimate went wrong. A settings word cannot take the write port in
any free cycle, because a fragment block that arrives in the next cycle reloads the write register,
so a staged write needs a retry and the load a one-cycle warning of the next OAM block from the
block decoder. The read port belongs to the register path, which expects its word two cycles after
``body_index`` and keeps no request of its own, so the compare and the load may only borrow it when
the index has not moved, and the register path must hold its word across a borrowed cycle. The
fire stamp needs a 17-bit select, because a match carries the stamp of the last fragment taken and a
threshold fire that of its sample. The OAM unit is therefore about 70 positions above its limit
before the growth of ``core_registers``, and the target is not met. The attempts and their figures are in
``runs/2026-12-23-oam-trigger-size``.

In the trigger group the two new mask bits in the cause order, the 4:1 select of the 17-bit fire
stamp and the trigger record of the log take about 100 positions.
