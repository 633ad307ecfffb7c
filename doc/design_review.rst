Design review
=============

The plan was reviewed twice before design work, and each fault below was shown with a concrete case
and fixed in the plan. DR rows come from the first review and SR rows from the second. The plan of the
event log, capture, SRAM controller and host port was reviewed a third time while those units were
built, and its TR rows give the fix taken in the RTL or the reason for none. Four later changes were
reviewed after they were built, as the TR rows were: the RGMII receive delay search, the SRAM read
groups with two idle cycles before a write, the lane deskew calibration of the PC client, and the
capture FIFO read skid with the capture record chosen a cycle ahead. Their LR rows give the fix
proposed for each fault, and rows with "none needed" record a case worked through without a fault.
The plan of the release-2 triggers on OAM content and indicator thresholds was reviewed before its
RTL, and DR-12 to DR-15 at the end of the table come from that review.

The last column names what covers each fix. A case is ``tests/cases/NAME.toml``, run by the
top-level testbench in ``tb/top`` through ``tools/run_tb.py``. Unit testbenches are in ``tb/unit``
(``make unit``), model tests in ``model/tests`` (``make model-test``), the Murphi models in
``formal/murphi`` (``make model``) and the run records in ``runs/``. A case or test that exists but
does not pass yet is marked not yet passing, and one that does not exist yet is marked not built.
Every case and test named without a mark passes in ``make test``, or in ``make tb-full`` for a
``_full`` case.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-1
     - A core reset alone returns the log ring's write pointer to 0 while the host's read pointer
       stays at 1000, so the host reads 3,000 old entries as new and the core overwrites unread
       ones. An sram reset does the same to the capture FIFO, a host reset to the readout FIFO and
       a core reset to the decision FIFOs.
     - high
     - Every dual-clock FIFO and ring is reset as a whole by either side's reset, and both ports stay
       not ready until both sides are out of reset. The log gets a restart record, and the timebase
       is cleared only at power-on.
     - ``reset_core``, ``reset_sram``, ``reset_host``, ``reset_rx`` and ``reset_osc`` in mid-traffic,
       ``reset_mid_*_full``, ``log_reset_mid_ring_full``, ``capture_reset_mid_ring_full``, and
       ``host_first_cycle`` with a request in each of host cycles 0 to 5 after each reset. The unit
       testbenches start every scenario in the first cycle after a reset.
   * - DR-2
     - Request 812 "arm capture" executes, its response is lost, a host reset forgets it, and the
       resent 812 arms again over the frozen capture. A retried counter clear loses counts the same
       way.
     - high
     - Every response carries the power-on epoch and the open number, which every accepted open and
       every host reset advance, and an ``OPEN`` must name the current open number. Commands with
       side effects name what they act on: capture number, snapshot number, generation and the
       domain's reset count.
     - ``formal/murphi/host_protocol.m`` with a host reset, ``host_reset_resend`` and
       ``stale_open`` in ``host_protocol``
   * - DR-3
     - A noise burst on all four lines fails one codeword on each. Stamped at codeword start, the
       four stamps lie up to 1.152 us apart, and lock loss, clock loss and bad frames are as coarse.
     - high
     - Each event is stamped at the first line position known to be affected, a failed codeword
       with no such position carries the coarse flag, and the specification lists which stamps
       carry the 100 ns limit (46.1 ns derived).
     - ``stamp_spread`` with bursts and ``dead_line`` with dead stretches on all four directions at
       different codeword phases. Lock loss, clock loss and bad-frame stamps have
       no log record to compare yet.
   * - DR-4
     - The clock monitor counts the divided receive clock. The ECLKSYNCB stop and CLKDIVF reset
       sequence silences it for 160 to 320 ns, the window loses 2 to 5 counts, a new loss is
       declared and the direction never relocks.
     - high
     - The monitor counts the forwarded clock divided by 64 ahead of ECLKSYNCB, so the sequence
       cannot disturb it, and the divider sits outside all resets. With 200 us of steady clock
       before release, relock takes about 250 us of the 2 ms allowed.
     - ``clock_stop``: one forwarded clock stopped mid-codeword, lock within 2 ms, the other three
       directions undisturbed
   * - DR-5
     - With 30% of codewords failing and lock dropped after 4 failures in a row, lock drops about
       once in 175 codewords and each hunt skips about 3 codewords, 2% of the traffic, so codewords
       are lost and error rates come out low.
     - medium
     - Lock drops only on 12 consecutive marker misses at the locked offset, and failed codewords
       are counted. The 64-failure escape of SR-2 is the only exception. Twelve, not four, because
       whole-symbol noise misses about 8% of markers at 13% failed codewords.
     - model test ``test_heavy_noise_keeps_lock``, the ``heavy`` scenario of ``tb_slice_align``,
       ``fail30`` against the model with all codewords accounted for
   * - DR-6
     - An ECP5 I/O cell clocks its input, output and tristate registers from one clock, so DQ
       outputs on sram with input registers on a phase-shifted clock fail packing on all 72 DQ.
       Fabric capture instead puts routing skew into a 4.5 ns window across three banks.
     - high
     - Read data is captured in the DQ input register on the sram clock with a static DELAYG per DQ
       and a fixed read latency of 4 cycles, so the PLL needs three outputs.
     - full-size place and route that packs every SRAM register into its I/O cell
       (``runs/2026-12-21-full-1``), SRAM budget in the specification (not checked against the
       routed design)
   * - DR-7
     - A block RAM reads 36 bits, so the decision FIFO delivers 16 decisions a core cycle against
       20 written, and a 512-entry FIFO overflows 22 us after lock. Four time bits in an entry
       wrap every 171 ns.
     - medium
     - A 72-bit distributed-RAM FIFO of 32 entry pairs with the read pointer in pairs, each pair
       carrying 8 time bits. The residency is asserted below 64 core cycles and the age that the
       slice extends below 200.
     - ``basic_full``, 2 ms at up to 300 ppm either way with both assertions (release set), the
       ``clean`` and ``clean_slow`` scenarios of ``tb_slice_align`` at +300 and -300 ppm,
       ``runs/ooc/rx_frontend.md``
   * - DR-8
     - Writes 7 and 8 are in flight, response 7 is lost, the single cached response now holds 8,
       and the resent 7 executes twice. One request at a time gives only about 118 Mb/s with a
       100 us round trip.
     - medium
     - The port keeps the last 8 responses by sequence number and executes in order. Repeats inside
       the window get the stored response and older ones the stale error.
     - ``formal/murphi/host_protocol.m`` with two requests in flight and a lost response,
       ``resend_write`` and ``answers_reordered`` in ``host_protocol``
   * - DR-9
     - UDP carries at most 957 Mb/s, so 1 Gb/s of readout cannot fit. One 16-byte entry per
       correction needs 444 Mb/s, and one entry per bad 64-byte frame needs 1.9 Gb/s when every
       codeword fails, so entries are dropped although each must be logged.
     - high
     - One 8-byte entry per codeword with the corrected count, fail flag and frames spoiled,
       separate records only for frame-checker failures and losses, periodic full stamps, and the
       log first on the port. The budget was recomputed under SR-5.
     - ``log_full_rate``: all codewords corrected or failed on four directions while readout runs,
       no record dropped
   * - DR-10
     - A two-word header, a trailer and padding store back-to-back 65-byte frames as 96 bytes per
       85-byte slot, 5.65 Gb/s per link instead of 5.25 Gb/s, with 1% SRAM margin and a 23.8 ms
       ring.
     - medium
     - Frame words are followed by one descriptor word, with periodic full-stamp records, which
       gives 2.35 Gb/s per direction and 4.7 Gb/s per link for a paced MAC. The specification
       also records the unpaced case of 5.56 Gb/s.
     - ``capture_back_to_back`` with 64- and 65-byte frames on both directions of a link and
       readout running
   * - DR-11
     - Counting GF(2^9) multipliers for x^9 + x^4 + 1 gives about 7,900 LUTs per decoder, 31,600
       for four against 24,000, and the image near 56,000 LUTs.
     - medium
     - Neither cut nor pad. The specification keeps a derived count per unit beside the measured
       one, and the inverses are in block RAM. The parts sum to 7,740 LUTs per decoder.
     - ``runs/ooc/rs_decoder.md`` (7,699 LUT4 per decoder), full-size utilization in
       ``runs/2026-12-21-full-1`` (30,613 LUTs for the four decoders)
   * - SR-1
     - Lock loss stamped at the next marker spreads one event over 1.15 us.
     - high
     - The loss is stamped at the first unused pair after the last seen marker. (0,0) is the unused
       pair, so a dead line shows at once.
     - model tests ``test_dead_line_stamp`` and ``test_loss_stamp_skips_a_seen_marker``, the
       ``dead`` and ``seen_marker`` scenarios of ``tb_slice_align``, ``dead_line``
   * - SR-2
     - Repetitive payload that imitates the marker gives a false lock, and it is not dropped
       because failed codewords do not drop lock.
     - high
     - LOCKED needs a decoded codeword, and 64 consecutive failures resume the hunt at the next
       offset.
     - model test ``test_false_marker_escapes_on_failures``, the ``false_marker`` scenario of
       ``tb_slice_align``, ``false_marker``
   * - SR-3
     - A restarted PC program gets stale responses or refusals that belong to the window of its
       previous run.
     - high
     - Every request carries a session number chosen by the PC. An open that names the current
       open number is accepted at any sequence number, clears the stored responses and sets the
       start sequence.
     - ``formal/murphi/host_protocol.m`` with a program restart, ``pc_restart`` and
       ``stale_open_restart`` in ``host_protocol``
   * - SR-4
     - After a freeze in mid-frame, or one bad descriptor, the captured frames cannot be delimited.
     - medium
     - The capture freezes at the first descriptor once at least P words follow the trigger record
       and reports its address. A page table keeps the last descriptor offset of each 1,024-word
       page with a valid bit that writing the page's first word clears.
     - ``formal/murphi/capture_ring.m``, ``capture_freeze_full``, ``capture_table_last_full`` and
       the other ``capture_*`` cases of its counterexamples
   * - SR-5
     - One entry per frame that fails only its CRC exceeds the 222 Mb/s log budget.
     - high
     - One bad-frame entry per codeword with the first frame's stamp and a 35-bit map of start
       blocks. The log budget becomes 444 Mb/s, or 464 Mb/s with lock-loss and full-stamp
       records, and readout gets at least 462 Mb/s of the port.
     - ``crc_only_full_rate_full``; ``readout_share_full`` gives 582.6 Mb/s of readout with the log
       at 401.5 Mb/s, not yet at the full log rate
   * - SR-6
     - A background error earlier in a corrected codeword hides the time of the injected event.
     - high
     - The codeword entry carries a 24-bit map of the 48 ns parts that hold corrections and the
       offset of the stamped symbol in its part, and stamps are kept in decision units. The
       hidden event is placed within 87.7 ns. An event that merges with a background
       correction in the same or the preceding part stays outside the limit.
     - ``background_error``
   * - TR-1
     - ``LOG_RELEASE`` moves R by a whole release in one host cycle. Sent to the core as a Gray index,
       a release from 12,284 to 16,380 can be sampled as 8,195, and the core then drops records
       with more than 8,000 words free.
     - high
     - R crosses as a follower that steps one word per host cycle towards the released index, so its
       Gray code changes by one bit per step. W steps by one word per core cycle.
     - ``unit-log`` (releases while the ring is full), ``log_full_rate``
   * - TR-2
     - The register bridge toggles fall out of step when only the destination resets, so a write in
       the first cycles after a core reset is answered ``OK`` and never executed.
     - high
     - The destination side copies the request toggle while it is in reset, the host side answers
       ``DOMAIN_RESET`` while the destination is in reset and until the toggles agree again.
     - ``unit-host-protocol`` (access at the end of a reset), ``unit-regs`` (access in the first
       cycle after each reset)
   * - TR-3
     - Power-on-only state of the host and osc domains (epoch, open number, generation, reset counts,
       ``FE_RESET``, the PHY reset count) would be cleared by a domain reset, so a held ``OPEN`` is
       accepted after a host reset and an osc reset pulls the PHY into reset.
     - high
     - ``clock_reset`` gives ``host_power_on_rst`` and ``osc_power_on_rst``, released from the
       configuration count and never asserted by a request, and the osc-only reset has its own flop.
     - ``unit-regs`` (osc reset in mid-transfer leaves the pins and power-on settings),
       ``unit-host-protocol`` (host reset versus power-on), ``reset_host``, ``reset_osc``
   * - TR-4
     - ``TAP_APPLIED`` cleared by a receive reset while the DELAYF keeps its taps, so a stepper that
       trusts it moves 37 taps too far.
     - high
     - The stepper keeps the applied count in the core domain on the power-on reset, like the DELAYF
       cells, and the receive region is served from it.
     - ``unit-regs`` (stepper against a DELAYF model)
   * - TR-5
     - The arm, capture number and freeze need a defined path between core and sram. An arm sent by
       toggle would empty the ring before 600 queued words of the old capture arrive.
     - medium
     - The arm, trigger record and descriptors travel in the tag bits of the capture FIFO word, the
       SRAM controller decides the freeze in order with the words, and the frozen state returns
       through two flops. A core reset in POST leaves the ring state in the SRAM controller as it is.
     - ``unit-capture``, ``unit-sram``, ``capture_freeze_full``; a re-arm with 600 queued words is
       not a case yet
   * - TR-6
     - The arm takes effect at the next record boundary, up to 193 core cycles later, so a ``WRITE``
       of ``ARM`` then ``TRIGGER`` in one request is refused at ``TRIGGER``.
     - medium
     - None. The outcome is specified: a ``TRIGGER`` while an arm waits is refused, and the PC
       triggers in a second request.
     - ``unit-regs``
   * - TR-7
     - After the ring wraps, records older than the first surviving full stamp have no time
       reference, up to 699 us of the 24 ms.
     - medium
     - Full-stamp records at least every 2^12 core cycles, so those records lie at most 43.7 us
       before the first surviving full stamp, for 3.9 Mb/s of the capture stream.
     - ``unit-capture`` (spacing at most 2^12 cycles while the sram side takes words), the capture
       checker of the top-level cases
   * - TR-8
     - The SRAM turnaround was not derived. One idle cycle per read at 5.56 Gb/s of writes and 1 Gb/s
       of readout uses 78.75% of the cycles, above the 70% the budget names.
     - medium
     - The specification derives the cycles, and the SRAM controller's unit testbench measures
       79.0% of the bus with readout at 2.02 Gb/s and the gapless capture. The high-impedance time of
       the chips is an assumed figure.
     - ``unit-sram`` (efficiency and bus contention checks)
   * - TR-9
     - Whether a bad request uses up its sequence number, and the wrap of the 32-bit sequence, were
       not specified.
     - medium
     - A bad request that parses is stored at q and uses it up, and sequence numbers compare modulo
       2^32.
     - ``unit-host-protocol``
   * - TR-10
     - The log ring's 8,192 words hold 1.13 ms at the full log rate, and no release deadline was
       given, so a PC that releases every 5 ms loses records.
     - medium
     - The interface gives the 1.13 ms deadline, and the testbench's PC releases as it reads.
     - ``log_full_rate``
   * - TR-11
     - A ``LATENCY`` of 60,000 decisions pushes a stamp beyond the 2^16-decision extension window.
     - medium
     - The interface limits the value the PC may set.
     - none
   * - TR-12
     - A short answer between two long frames holds one of the transmit MAC's two frame buffers
       while the other is on the wire. A frame is built at line rate, so the next capture read waits
       about 11 us with the port idle, and with a log release every 50 us readout fell to 451.6 Mb/s.
       The one stream slot also left the stream at 317 Mb/s while the ring took 433.5 Mb/s.
     - high
     - The transmit MAC keeps whole frames back to back in a 4,096-byte ring and a frame starts
       whenever one of the largest size fits. Stream packets take two slots in turn, with one stream
       packet between two requests.
     - ``readout_share_log_full``, ``readout_share_peak_full``, ``host_network``,
       ``unit-host-network``
   * - TR-13
     - The log's full rate of 464.2 Mb/s adds lock-loss records to two entries for every codeword,
       but each lock loss drops a codeword and a lock cycle lasts at least 17 codewords, so no
       traffic reaches it.
     - low
     - The specification keeps 464.2 Mb/s as the bound of the port budget and derives what traffic
       reaches, 437.2 Mb/s with lock losses and 450.3 Mb/s without. The target is not changed.
     - ``readout_share_log_full`` (not yet passing: the log-rate check fails at 433.8 Mb/s),
       ``readout_share_peak_full``
   * - LR-1
     - At an RXC insertion of 0.6 ns the window is -0.203 to 0.995 ns, so the reload value of 60 taps
       breaks every frame and four unanswered ``OPEN`` frames start a search. Probes 0 to 32 are good,
       and the first intact ``OPEN`` is answered, which ends the client's 20 ms resends. The command's
       own next nine requests finish those probes, and probes 40 to 120 then need 11 broken frames.
       The client resends only every 250 ms and gives up after 8 tries, so a command of ten or more
       requests (``deskew``, a capture readout) ends with a time-out after 2 s, the search waiting at
       104 taps. Every insertion below 1.1 ns fails this way after power-on, and below 1.2 ns when a
       lost window starts a search within a session.
     - medium
     - The client now resends quickly for 2 s at the first stall of any request, not only at the
       ``OPEN``, which gives the search the frames it needs. Ending the search at the first bad probe
       after a good run would also fix it in the device, and is not built, because it needs another
       full-size run.
     - ``test_session.py`` (``test_requests_wake_a_search_that_starts_mid_session``); the device
       side none
   * - LR-2
     - A frame cut by an rgmii_rxc reset, or by a link drop, counts as broken and makes a probe inside
       the window bad. At an insertion of 1.002 ns the window is 0.199 to 1.397 ns and probes 8 to 48
       are good, so the search settles at 28 taps (0.70 ns) with 0.30 ns of hold left after drift. A
       cut frame at probe 32 leaves runs 8 to 24 and 40 to 48, and the search settles at 16 taps
       (0.40 ns) with no hold margin left after drift, against the 0.198 ns that the specification
       derives.
     - low
     - Take a bad verdict right after a good probe only at a second broken burst, so one cut frame
       cannot split a run.
     - none
   * - LR-3
     - ``tools/crossing_check.py`` finds Gray endpoints by the name ``burst_sync``, but the burst
       counts cross in ``u_delay_search.status_sync``, so they are held to the level bound of one osc
       period (40 ns) instead of one RXC period (8 ns), as ``runs/2026-12-23-full-15/crossings.txt``
       shows. With one of those paths of seed 1 set to 20 ns, the check still passes. Two bursts can
       end 16 ns apart, and a skew that large mixes their Gray codes.
     - low
     - The check now names ``status_sync``, and holds the burst counts to 8 ns. The routed paths
       take about 1.1 ns.
     - ``tools/crossing_check.py`` on full-15 seed 1: ``status_sync`` 1.12 ns of 8.00 ns, gray
   * - LR-4
     - The front end facing direction 1 resets for 1 ms during a probe of the common sweep. The next
       probe's ``RX_STATE`` read meets rx1 in reset and gets ``DOMAIN_RESET``, and ``deskew`` exits
       with status 4 and leaves all eight lanes at the probe's tap (88 taps in a run against the
       client's fake monitor, where direction 1 does not decode). An ``OPEN`` from another program
       ends it the same way through ``SESSION``. A loss inside a dwell makes a clean probe unclean
       and moves an edge by up to 16 taps.
     - medium
     - The command now writes the starting taps back whenever it stops early. Waiting out
       ``DOMAIN_RESET`` and repeating a probe that saw a clock loss are not built.
     - ``test_deskew.py`` (``test_a_stop_part_way_puts_the_starting_taps_back``), which fails
       without the write-back; the rest none
   * - LR-5
     - The dwell counts every corrected codeword as a sampling error. With one corrected codeword
       per 10^5 codewords, 121 of 200 runs of the procedure against the client's lane model (default
       settings) failed the final dwell and restored the reference taps, and the other 79 left a lane
       up to 20 taps from its centre. At one per 10^6 it was 17 runs, and a lane 12 taps off. With 30%
       of codewords corrected, every probe is unclean and the direction is reported never locked,
       although it locks.
     - medium
     - A probe is now judged against a stated line error rate (``--line-errors``, 1e-3 by
       default) rather than a rate measured at the reference, which the common sweep would need
       before it has a reference: the corrected symbols may reach m + 5 (sqrt(m) + 1) for the m
       that the line gives, and failed codewords and lock events are judged as before. A direction
       that decodes without failures but never within that bound is reported ``noisy``. The
       specification gives the rule and the rate (Lane deskew calibration, Line errors and jitter).
     - ``test_deskew.py`` under the front end's jitter at line rates of 0, 1e-5 and 1e-3, where the
       earlier verdict never locked; ``deskew_lanes`` and ``deskew_jitter_full`` with jitter and a
       line at 1e-3
   * - LR-6
     - Gapless capture of one link with 1 Gb/s of readout: writes take 57.9% of the sram cycles,
       reads 10.4%, and three idle cycles per group of 16 reads 1.95%, 70.3% in all. A write waits at
       most 18 cycles behind a group, in which gapless capture brings 10.4 words (11.3 at one word
       per core cycle) against the 1,008 usable words of the capture FIFO, so the frame FIFOs never
       wait for the SRAM. A group starts only when no write waits, and that backlog drains in
       11 / 0.421 = 26 cycles (0.17 us), which is all the delay that readout sees.
     - none
     - none needed
     - ``tb_sram_controller`` (at most 11 words of backlog), ``capture_gapless_full``
   * - LR-7
     - Capture FIFO read skid: a word reaches the port six sram cycles after its write pointer
       changes. The read pointer counts words fetched, so up to four words wait in the array latch,
       the output register and the skid beyond the 1,024 in block RAM. A word issued in core cycle t
       reaches the space flag at t + 5, so at most five words pass a set flag and the fill stays at
       most 1,013.
     - none
     - none needed
     - ``tb_capture_unit``, ``capture_gapless_full``
   * - LR-8
     - Record chosen a cycle ahead: a marker, trigger or arm issued in cycle t is chosen again in
       t + 1, and a flag cleared by the end of ARMED or POST after its choice. Each record is issued
       only while its own flag is set, and its word comes from the same choice, so either case costs
       one idle cycle and no record carries another's word. A trigger already accepted when an arm
       request arrives between choice and issue is now written ahead of the arm marker, and the arm
       then empties the ring as before.
     - none
     - none needed
     - ``tb_capture_unit``, ``capture_arm_in_post``. A trigger and an arm one cycle apart are not a
       case
   * - DR-12
     - An OAM unit near 800 LUT4s may grow by about 80. Two new 64-bit fire counters in carry logic
       take about 128, a 96-bit masked compare against flip-flop settings at least 80 and the
       threshold about 25, so the unit would grow by about 230, and a 64-bit stamp select in the
       trigger by another 128.
     - high
     - The count is derived from the measured release 1.0 figures before the RTL ("Trigger budget"
       in the specification). The settings live in spare words of the message buffer's block RAM,
       the compare runs a byte a cycle inside the CRC cycles, the fire counters take spare slots of
       the counter store and the fire carries the 17-bit record stamp.
     - ``make size`` against ``runs/2026-12-23-size-baseline``
   * - DR-13
     - Pattern A (type 0x10) is active, an 11-fragment type-0x10 message opens, the PC writes pattern
       B and arms. The open message closes ok against A in ARMED and freezes the capture on the
       wrong message. A message start between two value writes is compared with new word 0 and old
       words 1 and 2, and a threshold run of 150 samples carries into new settings with N = 151.
     - high
     - Staged settings of all four directions load into the active ones in one step at every arm
       and at ``TRIGGER_COMMIT`` outside ARMED. The load voids the open message and restarts the
       threshold run and excursion, and both copies are readable.
     - ``trigger_pattern_change``, ``trigger_settings_load`` (CI set)
   * - DR-14
     - The mask covers type 0x30 and body byte 6 (fragment 1). A one-fragment type-0x30 message with
       L = 1 closes ok, fragment 1 is never compared, the mismatch flag stays clear and the match
       fires. The same happens when fragment 1 is lost in a failed codeword under the any-status bit.
     - medium
     - A taken bit per compared fragment, and no match when the mask reaches a fragment that was not
       taken or a body byte at or past L.
     - ``tb_oam_trigger`` (unit), ``trigger_match_rules`` (CI set)
   * - DR-15
     - Back-to-back 64-byte frames with bad CRCs on clean codewords gave one log entry per frame in
       the plan, 925 Mb/s for four directions, above the port.
     - medium
     - Release 1.0 already groups CRC-only bad frames into at most one entry per codeword, so the log
       is bounded at 464.2 Mb/s. The trigger record is written once per capture and leaves the
       bound unchanged.
     - ``log_full_rate`` (CI set) and ``crc_only_full_rate_full`` (release set) on the release-2 RTL

