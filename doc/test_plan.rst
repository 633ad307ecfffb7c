Test plan
=========

We check the image at four levels. The bit-exact model is checked on its own by its unit tests. Unit
testbenches drive the Reed-Solomon decoder, the aligner and the block decoder with vectors that the
model writes, and the log, capture, SRAM controller, register blocks, host network and host protocol
with traffic of their own. The top-level testbench drives the real top level at its pins from the
model's line files, talks to it only through the RGMII port as the lab PC does, and compares
everything the four slices report, every log record and every captured frame with the model. The
protocol rules of the host port and the capture ring are also model-checked in Murphi. Every case
below runs in ``make test``, with ``_full`` in ``make tb-full`` and with ``_long`` in ``make tb-long``.

Top-level cases
---------------

Each case is a file in ``tests/cases/`` that the model turns into line files and expected results.
The CI set runs each case for 40 to 600 codewords per direction, ``deskew_lanes`` for 2,000, and
the release set runs a ``_full`` copy of each for about 2 ms per direction (``make tb-full``),
``deskew_full`` for 6.9 ms and ``deskew_jitter_full`` for 11.5 ms.

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Case
     - Stimulus
     - Covers
   * - ``basic``
     - short frames on four directions with light noise, ppm offsets and phase wander
     - decode path, codeword-for-codeword match, DR-7
   * - ``errors``
     - symbol errors up to t = 18 and beyond, in data, parity and marker
     - corrections and failures against the model
   * - ``fail30``
     - decision noise that fails about 30% of codewords
     - DR-5, every codeword accounted for, lock never lost
   * - ``false_marker``
     - fill byte 0x8f in 1,378-byte frames, which imitates the marker
     - SR-2, escape through the failure limit and relock
   * - ``dead_line``
     - all four lines dead at one time, at different codeword phases
     - SR-1 and DR-3, lock-loss and failed-codeword stamps within 100 ns
   * - ``stamp_spread``
     - bursts on all four lines at one time
     - DR-3, corrected-codeword stamps within 100 ns
   * - ``background_error``
     - a burst on all four lines with an earlier background error on some
     - SR-6, the event placed through the parts map
   * - ``clock_stop``
     - one forwarded clock stopped mid-codeword for 5 us
     - DR-4, relock within 2 ms, the other three directions undisturbed
   * - ``reset_core``, ``reset_sram``, ``reset_host``, ``reset_osc``, ``reset_rx``
     - each domain reset alone in mid-traffic, core, sram, host and osc through ``RESET_REQUEST``
       written over RGMII, a receive domain by stopping its forwarded clock
     - DR-1, no transfer while either side is in reset, correct codewords from the first one after
       the reset, a restart record, register reads answered right after the reset ends
   * - ``log_full_rate``
     - every codeword corrected and a bad frame in every codeword on four directions, the log read
       and released over RGMII
     - DR-9, SR-5, TR-10, every record compared with the model and none dropped
   * - ``capture_back_to_back``
     - back-to-back 64- and 65-byte frames on both directions of one link, armed and triggered over
       RGMII, read back with ``CAPTURE_READ``
     - DR-10, every frame compared byte for byte with its descriptor and stamp, page table
   * - ``ecc_single``, ``ecc_double_full``
     - single- and double-bit errors written into stored words of both SRAMs, data and check bits
     - SECDED statuses, ``ECC_CORRECTED``, ``ECC_UNCORRECTABLE`` and ``ECC_LAST``
   * - ``clock_loss_stamp``
     - all four forwarded clocks stopped at one time
     - DR-3 for clock loss, clock records within 100 ns
   * - ``crc_only_full_rate_full``
     - back-to-back 64-byte frames with bad CRCs on all four directions while every codeword needs
       correction
     - SR-5, at most two entries per codeword and direction, no record dropped
   * - ``capture_freeze_full``, ``capture_table_last_full``
     - a freeze on the P-th word, a damaged descriptor restarted from the page table
     - SR-4
   * - ``capture_read_post``
     - a post-trigger amount that puts the readout bound 1,000 words below the trigger record,
       reads across it during post-trigger writing, ``INDICATOR`` read before and after a snapshot
     - the readout bound with the longest record, the indicator statistics against the model
   * - ``capture_post_limit``
     - ``POST_TRIGGER_WORDS`` at 0x1F_FF3F with frames of 1,400 to 2,000 bytes and failed codewords,
       one word more written first
     - the refused amount, the trigger record as the oldest readable word, oversize notices and
       spoiled counts against the model
   * - ``capture_rearm_read``
     - a long capture holding a clock loss and a lock loss, a re-arm and a short capture
     - reads with the old number, past the new end and past the ring, loss markers against the model
   * - ``capture_page_table_full``
     - a capture of about seventeen pages on link 0, a re-arm on link 1, and the page table read
       while the next capture enters those pages
     - no entry names a word of the earlier capture, before or after the freeze, and an entered
       page without a descriptor is seen invalid
   * - ``capture_arm_in_post``
     - ``ARM`` with the next number during post-trigger writing, then a trigger and a dead stretch
     - ARMED with no trigger after the arm, one trigger record after it, a lock-loss marker
   * - ``capture_idle_link_full``
     - a capture frozen by the frame that holds the P-th word, then one on a link of idle blocks
       with P = 1
     - the final descriptor is the frame's, then the next full-stamp record's
   * - ``log_reset_mid_ring_full``, ``capture_reset_mid_ring_full``, ``reset_mid_*_full``
     - each domain reset alone while the log ring and the capture are mid-way, an access in the
       first cycles after it ends
     - DR-1 for the log ring, the capture and readout FIFOs
   * - ``log_held_full``
     - the log at its full rate on four directions while the PC stops releasing from 50 us on, two
       captures triggered while the ring stays full, the ring read and released again 60 us after
       the second
     - every trigger and overflow record checked against its event, their stamps extended against
       their own timebase words, every dropped record compared with the model as it is counted
   * - ``multi_flush_full``
     - nine clock stops on one direction
     - queues of the slice result across flushes, clock records
   * - ``host_protocol``
     - the eight host-protocol counterexamples of ``doc/protocol_models.rst`` as frames at the
       RGMII pins, with host resets through ``RESET_REQUEST``
     - the protocol rules of the specification, with every field of every answer compared
   * - ``host_network``
     - capture and log reads in flight while the log streams at its full rate, then request frames
       that must be dropped, ARP and echo
     - the transmitter taking turns with the stream first, stream and read words against the ring,
       the drop rules and frame counters of the port
   * - ``register_map``
     - every register of ``doc/interface.rst`` read once and every writable one written once, on
       locked lines with a frozen capture, and unmapped offsets of every region
     - reset values and states of the register map, read-back or effect of each write, ``ADDRESS``
       and ``BAD_REQUEST`` for bad addresses
   * - ``counter_clear``
     - ``SNAPSHOT`` and ``CLEAR`` over RGMII 50 us into a line with corrections, failed codewords,
       bad frames, giants and OAM messages on four directions, a second snapshot 30 us after the
       clear and the counter check after the line
     - the ``CLEAR`` command rules, counters unchanged in their registers by a clear, and every
       counter after it holding only what came since the cleared snapshot
   * - ``host_first_cycle``
     - a request in each of host cycles 0 to 5 after core, sram, osc and host resets, and in cycle
       0 after an rx0 reset
     - DR-1, ``DOMAIN_RESET`` for at most 4 host cycles and correct data from then on
   * - ``rgmii_delay_search``
     - RXC 3.7 ns late at the PHY model's pins, so the RGMII receive DELAYF at its reload value of
       60 taps samples every nibble half a cycle early. ARP requests for another address every 2 us
       from power-on until the search holds still, then an open, reads and a write
     - the search after power-on settles at 96 taps with the run 72 to 120 (``RGMII_DELAY`` and
       ``RGMII_DELAY_RUN`` over the port), and every request after it is answered
   * - every case but ``rgmii_delay_search``
     - a clean RGMII line
     - ``receive delay held still``: no search has run and the taps are still at 60 at the end
   * - ``readout_share_full``
     - capture readout with eight requests in flight for 1 ms while the log runs at its full rate
       on four directions
     - the readout share of the port, at least 462 Mb/s
   * - ``readout_share_log_full``
     - capture readout with eight requests in flight for 1 ms and a log release every 50 us, while
       every codeword on four directions is corrected and holds bad frames and each direction loses
       lock every 17 codewords (case written by ``tests/cases/lock_cycle_case.py``)
     - readout of at least 462 Mb/s and the log at 464.2 Mb/s over the same window, every record
       type present, the whole capture read and decoded by the PC client. The log rate is a check of
       its own and the case's listed miss, since no traffic reaches 464.2 Mb/s
   * - ``readout_share_peak_full``
     - the same readout while every codeword on four directions is corrected and holds bad frames,
       two log entries per codeword and no lock loss
     - readout of at least 462 Mb/s with every log entry written and compared with the model
   * - ``deskew_lanes``
     - static lane-to-clock skews on direction 1 that put four lanes a UI away from the others at 0
       taps, the front end's 250 ps of data jitter and 100 ps of clock jitter, a line symbol error
       rate of 1e-3, and the PC client's ``deskew`` of lanes 2 and 6 run over RGMII with a common
       step of 16 taps
     - the lane calibration through the port under jitter and line errors: lane 2 from both edges
       and lane 6 from one edge and the eye of lane 2, both within 2 taps of their centres, no
       failure or lock event and no more corrections than the line's rate allows over a final dwell
   * - ``deskew_full``
     - static skews over 1,850 ps with the ideal eye, the centre of lane 6 below the DELAYF range, all
       eight lanes calibrated with a common step of 8 taps
     - the same for every lane, four of them centred from both edges and three from one edge and the
       eye width of the others, and lane 6 reported below the range by the right amount
   * - ``deskew_jitter_full``
     - the skews, jitter and line errors of ``deskew_lanes`` on direction 1, and late data with the
       same jitter on a line at 1e-4 on direction 3, both calibrated side by side with all eight
       lanes
     - the same for every lane of both directions, direction 3 centred one UI later, and with the
       log stream off while the client runs, a full log ring with its overflow record and the long
       full-stamp gap that the overflow record allows
   * - ``capture_paced_full``, ``capture_gapless_full``
     - both directions of link 0 captured at line rate for about 0.6 ms, 64- and 65-byte frames one
       idle block apart (4.86 Gb/s) or gapless (5.56 Gb/s), the ring read over RGMII during
       post-trigger writing
     - no frame lost at either capture rate, readout words against the SRAM, SRAM efficiency of at
       least 70% in the cycles with work queued
   * - ``capture_two_links_full``
     - both directions of link 0 gapless and link 1 with ordinary traffic, a trigger at 0.5 ms and
       0.44 ms of post-trigger writing, also run with the wrap shortcut (``tb/top/README.md``)
     - the capture of one link beside a busy other link, and the checker's walk and readout of a
       wrapped ring (a test of the checker only)
   * - ``trigger_match_other_link``
     - a content match on direction 0 with link 1 captured, the same match once before the arm
     - the capture of the other link, ``CAPTURE_STATE``, the trigger record and the type 0x8 log
       record against the model, the earlier fire counted and not taken
   * - ``trigger_match_rules``
     - placed messages on four directions under two committed sets of match settings: masked and
       unmasked bits, non-matches, bad CRCs with and without the any-status bit, head bytes past L,
       a one-fragment message against a mask on fragment 1, fragment 1 lost in a failed codeword
     - every fire and its stamp against the model, the length rule and DR-14, counter 27
   * - ``trigger_threshold``
     - indicator levels on four directions: the specification's example, one excursion, N = 255,
       lock losses in an excursion and in a run, failed codewords in a run
     - every threshold fire and its stamp against the model, once per excursion, breaks, counter 28
   * - ``trigger_pattern_change``
     - pattern B staged and armed inside an 11-fragment message of pattern A, a message between two
       staged writes, a write and a commit in ARMED
     - DR-13, the open message voided, no mix of old and new words, ``REFUSED`` in ARMED
   * - ``trigger_settings_load``
     - a threshold run of 140 samples under N = 200, then N = 151 committed inside 61 failed
       codewords, a write and a commit in ARMED
     - DR-13, the run restarted at the load, ``REFUSED`` in ARMED, the staged settings unchanged
   * - ``trigger_fires_outside_armed``
     - enabled match and threshold (N = 1) fires of one direction before the arm, in ARMED and after
       the trigger
     - only the first fire in ARMED taken, the others counted in counters 27 and 28 and in global
       counter 4 as the model counts them
   * - ``trigger_core_reset``
     - a core reset while a message is open, a run counts and an excursion has fired, then requests
       to the staged and active settings in host cycles 0 to 5 after further core resets
     - the message, run and excursion restarted, the settings kept, DR-1 for the settings registers
   * - ``capture_wrap_long``
     - the same traffic for 26.7 ms, armed at 15 us and triggered by an OAM content match on
       direction 2, of the link that is not captured, about 0.35 ms after the ring has wrapped at
       2^21 words
     - every frame of the whole ring against the model, the oldest valid word after the freeze
       address, the 8 words past it read as stored, the oldest frame within 58.6 us of the first
       full stamp of the ring, and the PC client's frames from ``port.pcap``

Unit testbenches
----------------

``tb/unit`` holds the testbenches of the decode path, each with a CI length (``make unit``) and a
release length (``make unit-full``) and each shown failing on a spoiled copy of its vectors, and the
testbenches of the shared units (``make unit-blocks``), each shown failing on a planted expectation.
``tb_rx_delay_control`` also runs in ``make unit``, at one length, with stimulus of its own.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Testbench
     - Scenarios
   * - ``tb_rs_decoder``
     - 0 to 18 and 19 to 40 symbol errors, bursts, errors in marker and parity, back-to-back and
       gapped input, a reset in mid-stream
   * - ``tb_slice_align``
     - clean lines at +300 and -300 ppm, noise, heavy noise, VERIFY miss, false marker, dead line,
       riding 11 misses, a seen marker with errors, the failure limit, restarts and flushes, with the
       loss cause, stamp source and the pulses of counters 4, 5, 8 and 9
   * - ``tb_block_decoder``
     - frame lengths 9 to 1,600 bytes, CRC errors, runts, giants, error and sequence blocks, failed
       codewords, OAM fragments and messages with good and bad CRC, every body byte at each message
       and the body read port in every cycle, through the resets between scenarios
   * - ``tb_event_log``
     - every record type field by field, full rate on four directions, a full ring with overflow,
       a restart while full, trigger accepts as the capture unit gives them with every field of
       every trigger record, the ring held 5,000 cycles or more one word short of a due full stamp,
       two words short of a waiting restart record, one word short of a waiting trigger record, and
       full with a waiting trigger, a replaced trigger and drops that start 5,500 cycles after the
       last full stamp, with every record of a direction that meets the short ring dropped and
       counted and the trigger and overflow stamps extended against their words 1 and 5, core and
       host resets in mid-traffic, the host reset while a word is on its way into the ring, with
       ``word_written`` against the steps of the write index
   * - ``tb_capture_unit``
     - records of two links, trigger causes and priorities, ignored triggers, full-stamp spacing,
       frame FIFO overflow, back-to-back 64- and 65-byte frames, core and sram resets, the OAM match
       and threshold of every direction with event kind and stamp, sources meeting in one cycle,
       fires while an arm waits and outside ARMED, and ``settings_arm_load``
   * - ``tb_capture_frame_fifo``
     - one frame FIFO with 511 of 512 slots in use, a slot freed one, two and eight cycles ahead of
       a one-word frame
   * - ``tb_dual_clock_fifo``
     - ``dual_clock_fifo`` in the shapes of the capture, SRAM readout and receive frame FIFOs on
       clocks with a drifting ratio: bursts and stalls on both sides, latency into an empty FIFO,
       the capacity with the reader stopped, a writer that keeps to ``write_space``, commit, patch
       and discard, each side reset alone in mid-traffic and with the FIFO full (see below)
   * - ``tb_sram_controller``
     - the freeze rule, readout statuses in every state and across a re-arm, a full wrap of 2^21
       words, single errors on all 72 bits and double errors on both chips, page table, every SRAM
       register, sram and host resets, bus turnaround and efficiency, and 24 sram resets at
       different offsets into back-to-back writes, with every write cycle at the pins checked for
       our drivers and its word in its data cycle and none while the reset holds the pins
   * - ``tb_rx_delay_control``
     - ``rx_delay_control`` with the DELAYF model on unrelated core and osc clocks: runs of 48 to 201
       moves up, down and both ways with loads between them, requests 64 and 48 core cycles apart,
       osc resets at random, about 5 us apart, every 3 ns from 0 to 1,400 ns after a request and
       back to back across 110 taps up and down, and the RGMII shape on osc alone with one reset at
       power-on, with the DELAYF tap compared with the tap that the requests give after each run
   * - ``tb_sram_page_table``
     - the sweep after a reset, zero reads during it, a new page read in every cycle with writes
       to the same pages, a page held for three cycles
   * - ``tb_core_registers``, ``tb_osc_registers``
     - every register, every command-register rule with its modulo-2^16 wrap, snapshot and clear
       beside increments, the tap stepper, the SPI master, reset requests, an osc-only reset, a
       message closing in each cycle of an ``OAM_BODY`` read, also as the first after a core reset,
       and the two RGMII delay registers against a stand-in search
   * - ``tb_host_network``
     - UDP requests, every drop reason, ARP, ICMP echo, line-rate responses, host and rgmii_rxc
       resets, MDIO, and the last byte of a request stalled at the port while the next request
       frame arrives (see below). The receive delay search held at 60 taps through all of these and
       200 us of silence, then 1.1 ns of RXD skew, which it must leave after 1 ms of broken frames
       and settle at 16 taps with the run 0 to 32, good frames and silence after it, a forced tap, a
       restart and a forced tap during the search it began
   * - ``tb_oam_reassembly``
     - ``oam_reassembly`` with the message counters of ``slice_counters``: every length up to 60,
       CRC and fragment-count errors, sequence gaps, failed codewords, stray fragments, lengths
       past 60 with 11, 12 and 17 fragments, breaks from 3 cycles before to 4 cycles after a
       fragment, and random traffic of all of these (see below)
   * - ``tb_oam_trigger``
     - ``oam_reassembly`` with the trigger settings: staged and active words, loads, the masked
       compare of every head byte, the length rule, taken bits, the any-status bit, loads in and
       before a message, accesses during a load, writes 1 to 5 cycles before a load, the threshold
       with both senses and N = 0, 1, 3 and 255, breaks, failed codewords, a match and a threshold
       fire due in one cycle, fires in the cycle of a load, core resets during a load and in
       mid-message and mid-excursion, and random rounds (see below)
   * - ``tb_host_protocol``
     - ``host_reset_resend``, ``pc_restart``, ``stale_open``, ``stale_open_restart``,
       ``resend_write``, ``answers_reordered``, ``session_error`` and ``power_on_requests`` of
       ``doc/protocol_models.rst``, every host register, multi-word reads and writes, bad requests,
       ``DOMAIN_RESET``, log reads and releases, log reads that meet a ring reset at their first read,
       as their copy ends and right after the copy decision, streaming, capture reads

The request stage between the parser and the protocol is tested where its rule decides. In 96
rounds, ``tb_host_network`` sends two UDP requests back to back with their own source addresses and
ports, and holds ``request_ready`` low while the last byte of the first request is at the port. The
first request grows by one byte a round, so its last byte reaches the port before, during and after
the second frame enters the receive FIFO, and the stall ends 0 to 130 cycles later. Both requests
must arrive whole and in order with their own length, address, port and MAC. The fields must also
stay unchanged through every take and the cycle after it, when the protocol loads them. In the
committed run the second frame was already in the FIFO when the stall began in 42 rounds and arrived
during it in 37. With the parser let out of IDLE before the stage is empty (``request_drained``
tied high), the fields changed in 137 takes and the check failed. The guard on ``request_popped``
cannot be seen at the ports, because the receive FIFO keeps ``frame_open`` low for at least 5 cycles
between frames, so the parser is never in IDLE with a frame open in the cycle after a byte went into
the stage. Without that guard the testbench passes.

``tb_oam_reassembly`` drives the OAM unit directly, one OAM block every 108 cycles as at the line
rate, and keeps its own reassembler written from the message rules of the specification. Every
message must close in order with its type, length byte, status and the 60 body bytes that
``OAM_BODY`` shows, read through the body port in every cycle. Counters 20 to 22, read after a
snapshot, must equal the messages closed ok, crc and sequence since power-on. A message whose
length byte is past 60 closes with status crc even when all 11 fragments come and the CRC matches
(lengths 61 and 62). It is reported with its length byte and the first 60 body bytes, and counted
in counter 21. A break is placed from 3 cycles before to 4 cycles after a fragment in the middle
of a message, a first fragment, the 11th fragment of an over-length message, a last fragment and
a fragment of a failed codeword. The message it closes must hold every byte of a fragment taken
before it and close within 3 cycles of the break. The specification gives no order for a break
and an OAM block in the same cycle, so the testbench takes the block first, as the unit does.
Inside ``slice_top`` the two never meet, because block 0 of a codeword reaches the OAM unit at
least 5 cycles after the first beat that carries the break. The unit closed messages 0, 1, 2 and
3 cycles after the break, 3 for a break in the cycle of the fragment. The run log prints these
counts. Any ``$error`` of the unit fails the run.

Three copies of the unit, not committed, each failed. A break taken while the fragment is still
being written gave the unit's page-swap ``$error`` and 11 of 49 messages with bodies short of the
fragment. A message past 60 bytes judged by CRC and fragment count alone closed ok 3 times and
moved 3 messages from counter 21 to counter 20. A body limit taken from the low 6 bits of the
length showed wrong bodies for 4 of the 11 over-length messages. ``make unit-oam-spoil`` runs the
committed testbench with ``+spoil``, which expects status ok for lengths past 60, and must fail.

``tb_oam_trigger`` drives the OAM unit like ``tb_oam_reassembly`` and reaches the settings as the
register block does, with every access held while ``settings_busy`` is high or a load was given in
the two cycles before. Its reference keeps the staged and active words, reassembles each message
with the taken bit of fragments 0 and 1, and decides the match and the threshold from the rules of
the specification, so no expected value comes from the unit. Every close must be the next one the
rules give, ``match_fire`` must follow its ``message_valid`` by one cycle with the stamp of the
codeword of the last fragment taken, and ``threshold_fire`` must come two cycles after the N-th
sample with that codeword's stamp, or three when a match fire took the second cycle. The two never
fire in one cycle, no fire may be missing or extra, and ``settings_busy`` must rise in the cycle
after ``settings_load`` and fall within 42 cycles of it, or within 9 cycles of a staged write.
Register reads hold ``body_index`` for 8 cycles, as the unit expects of the register block. The
reference treats a byte that never arrived as equal, so only the taken rule keeps a message with
fragment 1 lost from matching, as in the failure that the rule was made for. A sample in a codeword
that falls inside a load is not counted, and the run starts again after the load.

A run of ``make unit-oam-trigger`` (seed 1, with the OAM unit of commit 10d69ef) closed 296 messages
and checked 211 match fires and 82 threshold fires, and a threshold fire was delayed by a match fire
4 times. It fails 6 checks on one fault of the unit. A staged write given 1, 2 or 3 cycles before
``settings_load`` is lost from both copies, although the register block may send a write one cycle
before a load, and a write 4 or 5 cycles before is kept. The OAM unit of commit 7427e79 also left
the settings uncleared by the power-on reset, and that check passes on 10d69ef. ``make
unit-oam-trigger-spoil`` runs the testbench with ``+plant=stamp``, which expects every match stamp
one bit off, and must report more failures than the clean run. Every check was also seen to fail
once on a copy of the testbench with a wrong expectation or reference rule.

``tb_dual_clock_fifo`` was written from the specification of the shared FIFO (Dual-clock FIFO)
without the module's RTL. It runs three benches side by side: 72 bits by 1,024 words with a margin
of 16, 66 by 512, and 8 by 4,096 in commit mode, where the writer sends a receive MAC's frames (two
placeholders, 3 to 600 bytes, the length patched in with the commit, one frame in five discarded).
Each bench has its own two clocks, whose periods swing 45% either side of their nominal on slow
sines of different periods, so the ratio of the two drifts between about 0.4 and 2.5. The reset
handshake is the testbench's own, built as the specification describes it. Every word is checked
against a scoreboard of the words accepted, in order and once, and a reset empties the scoreboard,
so no word from before it may come out after it.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Check
     - Rule
   * - ``order``
     - every word read is the next one published, with the patches applied
   * - ``drain``
     - every word published has been read by the end of each phase
   * - ``ready``
     - ``write_ready`` low while ``write_clear`` is high, ``write_enable`` low or a patch is offered
   * - ``full``
     - ``write_ready`` low only when the words written less those read six write edges earlier reach
       ``DEPTH``
   * - ``capacity``
     - with the reader stopped, exactly ``DEPTH`` + 4 words held once ``write_ready`` stays low
   * - ``used``
     - ``write_used`` at most ``DEPTH``, no less than the words written less those read less 4, no
       more than the words written less those read six write edges earlier, and 0 after a clear
   * - ``space``
     - ``write_space`` exactly ``write_enable`` of the edge before with ``write_used`` at most
       ``DEPTH`` - ``MARGIN``, and 0 after a clear
   * - ``contract``
     - a writer that offers while ``write_space`` is high and ``MARGIN`` - 1 words more never meets a
       full FIFO
   * - ``latency``
     - a word written into an empty FIFO is offered after read edge 6 or 7 of its write edge, a
       committed word after read edge 7 or 8 of the write edge after a commit with no crossing in
       flight
   * - ``commit``
     - no word is read before its commit
   * - ``discard``
     - ``write_ready`` is high in the cycle after a discard of a full FIFO of uncommitted words
   * - ``hold``
     - an offered word that is not taken stays offered and unchanged
   * - ``read_clear``
     - ``read_valid`` low while ``read_clear`` is high
   * - ``first_write``
     - a word offered in the first cycle of ``write_enable`` after each reset is taken
   * - ``first_read``
     - no word is offered in the first cycle of ``read_enable`` after each reset

The phases are: mixed traffic with bursts of up to 200 words and stalls of up to 400 cycles on both
sides, 60 single words into an empty FIFO, the reader stopped until ``write_ready`` stays low, a
writer that keeps to ``write_space`` against a stopped reader, a discard of a FIFO full of
uncommitted words, each side reset alone in mid-traffic three times (one cycle long, then 2 to 40
cycles), each side reset once with the FIFO full, and a last run of traffic. In the merged module
run (seed 1) 95, 114 and 96 words were timed, all at the early edge (6, or 7 in commit mode), so the
later edge that a late synchronizer would give is never seen in simulation.

``fifo_plant.sv`` passes the module through, or with ``+plant=NAME`` gives a copy broken at its
ports: a word dropped, repeated or with a bit flipped, a patch ignored, reads stopped,
``write_ready`` high in a clear or low for one cycle in 97, the FIFO full three words early, a word
refused in the first cycle of ``write_enable``, ``write_ready`` low for two cycles after a discard,
``write_used`` halved or eight cycles late, ``write_space`` a cycle late or always high, every word
committed at once, the first word after an empty spell held back three cycles, an offered word
changed while stalled, ``read_valid`` high in a clear, and a stale word in the first cycle of
``read_enable``. ``make unit-fifo`` runs each of the 19 and requires its own check to fail. They
break the ports only, so a fault inside the module that shows at no port in these phases, a
synchronizer that resolves late among them, is not covered.

The page table gives the entry of ``read_page`` two sram cycles after the edge that takes the page,
through the output register of its DP16KD. No test of the controller can see that register. The
register bus presents the page with the request and holds it until ``reg_done``, and the fabric
takes the entry three cycles after the request. With the register the entry is there one cycle
before that, and without it (``REGMODE_B`` of ``NOREG``) two cycles before, so every register read
gives the same answer. ``tb_sram_page_table`` therefore checks the timing at the page table's own
ports. After a reset every read must give zero until ``ready`` rises 2,048 cycles later. Then a new
page is read in every cycle, first on four pages with writes in 30% of the cycles and then on all
2,048, and each entry must appear exactly two cycles after its page, the written entry when a write
to that page lands at the same edge (390 times in the run). A copy of the page table built with
``NOREG``, not committed, failed 20,633 of 24,000 of these reads, and 1,208 of 4,001 with each page
held for three cycles. ``make unit-sram-plant`` runs the bench expecting the entry a cycle early,
which must fail.

``counter_clear`` executes ``CLEAR`` at the top level. Its host sequence takes ``SNAPSHOT`` n about
28 us into the line and reads every counter of the four directions and the global counters, then
refuses ``CLEAR`` of n + 1, clears n (118 us into the line), clears n again with no effect and reads
the counters again, which must still hold snapshot n. It then takes ``SNAPSHOT`` n + 1 about 91 us
after the clear, and every direction counter must equal its count since snapshot n and every global
counter must lie between the counts since then at the write and at its answer. Each read comes
2.8 us after the answer to the command before it, since a read inside that time may return the
snapshot before. The counter check after the line takes snapshot n + 2 and compares it in the same
way, with the counts of snapshot n taken off. The expected counts are those of the slice outputs,
which the direction checks compare with the model codeword for codeword, so the lock counters
(4, 5, 8 and 9) are not compared here with the model's own counts. A copy of ``slice_counters``
whose clear round takes off one more than the snapshot, not committed, failed both the sequence and
the counter check after the line (``reads 156, the slice gave 157`` for counter 0, and 2^64 - 1 for
counters that had not moved). ``+host_expect_fault=counter_clear`` expects the counts from power-on
after the clear and fails the sequence.

``tests/cases/trigger_*`` depend on the trigger model of ``model/pcsmodel/trigger.py``, whose unit
tests (``model/tests/test_trigger.py``) cover the rules one by one: masked bits, the length rule,
taken bits, the any-status bit, once per excursion, breaks, failed codewords, N = 1 and 255, and the
loads. Each rule was changed once in a scratch copy of the model, and the tests failed as follows.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Rule changed
     - Tests that failed
   * - no length rule
     - ``test_length_rule_for_bytes_past_length``
   * - no taken bits
     - ``test_any_status_and_a_lost_fragment``
   * - status ok required under the any-status bit
     - ``test_any_status_and_a_lost_fragment``, ``test_bad_crc_matches_only_under_any_status``
   * - a fire on every sample past the run
     - the five threshold tests that have more than one sample beyond the level
   * - a break that keeps the run
     - ``test_threshold_break_ends_run_and_excursion``
   * - N + 1 samples for a fire
     - the six tests with a threshold fire
   * - a load that does not void the open message
     - ``test_load_voids_the_open_message``, ``test_load_inside_a_message_voids_it``
   * - a load that keeps the run
     - ``test_load_restarts_run_and_excursion``

The taken bits decide only for a message whose fragment 1 is missing although its length asks for
it, such as one cut by a sequence error under the any-status bit. A message with L up to 2 has one
fragment, and there the length rule alone refuses a mask on fragment 1.

Checks shown failing
--------------------

Every check of the top-level testbench has been seen to fail once on a bad input, and
``tb/top/README.md`` lists most of them with the input that was spoiled. The four checks below are
spoiled by a plusarg of their own, which is off by default and acts only in the path of that check.
Each case was run with and without its plusarg. Without it the case passes, and with it exactly
this check fails.

.. list-table::
   :header-rows: 1
   :widths: 24 30 46

   * - Check
     - Plusarg and case
     - FAIL line
   * - ``capture arms``, the refusal of a post-trigger amount one past the limit
     - ``+spoil_post_limit`` on ``capture_post_limit``, which writes the limit 0x1F_FF3F where
       0x1F_FF40 must be refused
     - ``POST_TRIGGER_WORDS of 2096959 answered 0``, then ``capture arms: FAIL (1 arms, 1 refusals
       of a post-trigger amount past the limit, 1 errors)``
   * - ``capture``, words that the capture never wrote read invalid with data 0
     - ``+spoil_unwritten`` on ``capture_back_to_back``, which expects those words to read as the
       SRAM holds them
     - ``readout of 001b43 gave 0000000000000000 status 3, the SRAM holds 0000000000000000 status 0``
       for the eight words past the freeze, then ``capture: FAIL (... 8 unwritten words read, 8
       errors ...)``
   * - ``one line per host sequence``, the stream first between requests in ``readout_meet``
     - ``+spoil_stream_first`` on ``host_network``, which takes a stream packet as due in every
       cycle
     - ``stream first between requests: 5 requests taken ahead``, then ``readout_meet: FAIL (34
       answers and values checked, 1 wrong)``
   * - ``rgmii frames``, at least one frame from the monitor
     - ``+spoil_frame_count`` on ``basic``, which leaves the frames from the monitor uncounted in
       the PHY model
     - ``rgmii frames: FAIL (0 frames, 0 FCS, 0 framing, 0 malformed, 0 stray, 3 stream packets, 0
       time-outs)``

The readout after a freeze covers the 336 words up to the freeze address and the eight words past
it. A capture longer than 336 words has written every word up to the freeze, so before the ring
wraps only the words past it can show the rule for unwritten words.

The stream-first check counts requests, but the rule decides something only when a request waits
in front of the executor as a stream packet falls due. In ``host_network`` that never happens. Its
readout window has 6,365 idle decisions of the executor, 15 of them with a request waiting and none
with a packet due as well, so an executor that takes requests ahead of the stream passes that case
with the same stream words and rate. In ``readout_share_log_full`` the rule does decide: a copy of
``host_protocol`` that takes a waiting request ahead of a due packet gave ``14 requests taken
ahead`` there and failed the check. That copy was a scratch edit, not a row of the planted faults.

Not covered
-----------

No case runs a capture long enough to wrap the ring at 2^21 words; the SRAM unit testbench wraps
it once. For that reason ``capture_post_limit`` and
``capture_read_post`` check the readout bound during post-trigger writing only. The freeze at the
largest post-trigger amount would need 2^21 words, about 28.6 ms of both directions at full rate,
so the top-level testbench does not show the trigger record still in the ring at that freeze, and
``capture_read_post`` compares the words it read with the SRAM at the end of the case rather than
after a freeze.

No case writes ``MATCH_STAGED`` or ``THRESHOLD_STAGED`` between an ``ARM`` and the record boundary
at which it takes effect, because that time is at most about 2 us and a request cannot be placed in
it from the port. The specification does not say whether a message cut by a core reset can match
under the any-status bit, so the model refuses such a case and ``trigger_core_reset`` keeps the bit
clear.

At the top level ``CLEAR`` runs only in ``counter_clear``. It cannot share a case with
``register_map`` or the lock counters, which compare counts from power-on, or with another snapshot
taken while it runs. No
test queues seven counter operations, so the refusal of ``SNAPSHOT`` and ``CLEAR`` with a full
queue is not run.

Release runs
------------

A release also needs, from a clean checkout: ``make seeds`` (four seeds of the full-size place and
route, every clock met on the committed seed and one other, and the crossing check), ``make tb-full``,
``make tb-long`` (the 24 ms capture) and ``make unit-full`` at the stated rates, ``make model``, line
coverage of at least 90% from the top-level testbench (``make coverage``), and a short four-state
power-on run in Icarus with no unknown control output after reset (``make four-state``), and the
``basic`` case on the synthesized netlist (``make netlist-smoke``). ``make release`` runs all of them in one
command, applies the release rule to the seeds, and takes ``readout_share_log_full`` as the listed
miss of ``tests/listed_misses.toml``.
