Backbone PCS monitor interface
==============================

From outside, the monitor is its pins and, behind the RGMII port, a UDP command protocol that reads
and writes a register map, reads the event log and reads the capture ring. This document gives what
a testbench or a lab PC sees at each of them. The link format, the log and capture record formats,
the protocol rules and the reset behaviour are in ``doc/specification.rst``, the balls and I/O settings
in ``doc/pins_and_banks.rst``, and the clocks and resets in ``doc/clocks_and_resets.rst``.

Pins
----

Differential inputs are listed by their true pin, and the complement pin of the pair is implied by
the I/O standard. "Reset level" is what an output drives while the domain behind it is in reset.

.. list-table:: Receive, banks 7, 6, 2 and 3
   :header-rows: 1
   :widths: 22 6 12 60

   * - Port
     - Dir
     - Standard
     - Meaning
   * - ``rx_clock_p[d]``
     - in
     - LVDS
     - forwarded clock of direction d, 234.375 MHz, on a PCLK pair
   * - ``rx_data_p[8d+i]``
     - in
     - LVDS
     - lane i (0 to 7) of direction d, 468.75 Mb/s

Directions 0 and 1 are link 0 (A to B and B to A) in banks 7 and 6, and directions 2 and 3 are link
1 in banks 2 and 3. The LVDS inputs are constrained as ``IO_TYPE=LVDS`` with ``DIFFRESISTOR=100``,
which gives the on-chip 100-ohm termination.

.. list-table:: SRAM, banks 4, 6 and 3
   :header-rows: 1
   :widths: 22 6 12 40 20

   * - Port
     - Dir
     - Standard
     - Meaning
     - Reset level
   * - ``sram_clock[1:0]``
     - out
     - LVCMOS25
     - 150 MHz to chip 0 and chip 1, forwarded inverted
     - running
   * - ``sram_address[20:0]``
     - out
     - LVCMOS25
     - word address, shared
     - any
   * - ``sram_ce_n``
     - out
     - LVCMOS25
     - chip enable, low in access cycles
     - high
   * - ``sram_we_n``
     - out
     - LVCMOS25
     - low in write cycles
     - high
   * - ``sram_adv_ld``
     - out
     - LVCMOS25
     - held low, so each access loads a new address
     - low
   * - ``sram_oe_n``
     - out
     - LVCMOS25
     - low while read data is expected
     - high
   * - ``sram_zz``
     - out
     - LVCMOS25
     - sleep, held low
     - low
   * - ``sram_dq[71:0]``
     - inout
     - LVCMOS25
     - [35:0] to chip 0, [71:36] to chip 1, word {check, data}
     - released

The SRAM pins carry at most one access per sram cycle, a read or a write. Reads come in groups, and
after the last read of a group at least two cycles pass with ``sram_ce_n`` high before the next
write. ``sram_oe_n`` is low in the second and third cycles after each read, and our DQ drivers are on
only in the second cycle after each write, which carries its data.

.. list-table:: RGMII and PHY management, bank 1
   :header-rows: 1
   :widths: 22 6 12 40 20

   * - Port
     - Dir
     - Standard
     - Meaning
     - Reset level
   * - ``rgmii_txc``
     - out
     - LVCMOS25
     - 125 MHz, edge-aligned with the data
     - running
   * - ``rgmii_txd[3:0]``, ``rgmii_tx_ctl``
     - out
     - LVCMOS25
     - transmit data and control, both edges
     - low
   * - ``rgmii_rxc``
     - in
     - LVCMOS25
     - 125 MHz from the PHY, on a PCLK pin
     - 
   * - ``rgmii_rxd[3:0]``, ``rgmii_rx_ctl``
     - in
     - LVCMOS25
     - receive data and control, both edges
     - 
   * - ``phy_mdc``
     - out
     - LVCMOS25
     - MDIO clock, 125 MHz / 64 = 1.95 MHz, only during a transaction
     - low
   * - ``phy_mdio``
     - inout
     - LVCMOS25
     - MDIO data
     - released
   * - ``phy_reset_n``
     - out
     - LVCMOS25
     - PHY reset, low for 2^18 osc cycles (10.5 ms) after power-on and while ``PHY_RESET`` is set
     - kept
   * - ``phy_interrupt_n``
     - in
     - LVCMOS25
     - PHY interrupt, readable in ``PHY_STATUS``
     - 

.. list-table:: Oscillator, front-end management, trigger and LEDs, bank 0
   :header-rows: 1
   :widths: 22 6 12 40 20

   * - Port
     - Dir
     - Standard
     - Meaning
     - Reset level
   * - ``osc_in``
     - in
     - LVCMOS25
     - 25 MHz board oscillator on B3 (ULC_GPLL1T_IN), the PLL's own input pin
     - 
   * - ``fe_spi_sck``, ``fe_spi_mosi``
     - out
     - LVCMOS25
     - front-end SPI, mode 0, 6.25 MHz, MSB first
     - low
   * - ``fe_spi_miso``
     - in
     - LVCMOS25
     - front-end SPI data in
     - 
   * - ``fe_spi_cs_n[3:0]``
     - out
     - LVCMOS25
     - select of the front end of direction d, low during a transfer
     - high
   * - ``fe_reset_n[3:0]``
     - out
     - LVCMOS25
     - reset of the front end of direction d, low while ``FE_RESET`` bit d is set and for the 255
       osc cycles (10.2 us) of the osc power-on count after configuration
     - kept
   * - ``fe_alarm[3:0]``
     - in
     - LVCMOS25
     - alarm of the front end of direction d, high active, at least 120 ns
     - 
   * - ``trigger_in``
     - in
     - LVCMOS25
     - external trigger, rising edge, high for at least 32 ns
     - 
   * - ``trigger_out``
     - out
     - LVCMOS25
     - high for 128 core cycles (1.37 us) after each accepted trigger
     - low
   * - ``led[3:0]``
     - out
     - LVCMOS25
     - high while direction d is LOCKED, blinking with a period of 179 ms while it is in VERIFY
     - low

"Kept" outputs are driven from registers that only power-on clears, so a domain reset does not
disturb the front ends or the PHY. ``sram_address`` may take any value while ``sram_ce_n`` is high.
The PLL takes ``osc_in`` on its dedicated path from the pad, and the osc domain takes a second copy
through a DCCA.

Network
-------

The port runs at 1000 Mb/s full duplex only. It answers ARP requests for its IPv4 address and takes
Ethernet II frames addressed to its MAC address, IPv4 without options or fragments to its address,
and UDP to port 5040. A frame must have at least one preamble byte before the SFD and 64 to 1,518
bytes including the FCS. Frames with a bad FCS or IPv4 header checksum, or for anyone else, are
dropped and counted, and so is a UDP packet with an empty payload. The UDP checksum of received
packets is not checked, and sent packets carry a zero UDP checksum, IPv4 identification 0, TTL 64
and the don't-fragment flag. Responses go to the source MAC address, IPv4 address and UDP port of
their request, and stream packets to those of the last accepted open. The addresses are top-level
parameters, by default 02:00:00:50:43:4D and 192.168.10.2.

The port also answers ICMP echo requests to its IPv4 address, so a PC can ping it. The reply
carries the request's identifier, sequence number and data, and its checksum is updated for the new
type. Echo requests with IP options or fragments are dropped like other frames. ARP replies, echo
replies and protocol responses share the transmitter and take turns when more than one waits.

``FRAMES_RECEIVED`` counts every frame that reaches its SFD, dropped ones included.
``FRAMES_DROPPED`` counts the frames dropped for the FCS, ``RX_ER``, the length, the IPv4 header
checksum, other header fields, the addresses, the UDP port or the protocol, or because the receive
FIFO was full. Frames that arrive while the host or rgmii_rxc domain is in reset are not counted.

All multi-byte fields are big-endian.

.. list-table:: Request (UDP payload)
   :header-rows: 1
   :widths: 14 20 66

   * - Bytes
     - Field
     - Meaning
   * - 0
     - version
     - 1
   * - 1
     - opcode
     - see below
   * - 2..3
     - session
     - chosen by the PC
   * - 4..7
     - sequence
     - request number in the session
   * - 8..11
     - address
     - register byte address, log index or ring word address
   * - 12..13
     - count
     - words or records
   * - 14..15
     - number
     - open number for ``OPEN``, log generation for ``LOG_READ``, capture number for
       ``CAPTURE_READ``, zero otherwise
   * - 16..
     - data
     - ``WRITE`` only, count x 4 bytes

.. list-table:: Opcodes
   :header-rows: 1
   :widths: 10 18 12 60

   * - Code
     - Name
     - Count
     - Effect
   * - 0x01
     - ``OPEN``
     - 0
     - opens the session when number is the current open number, and makes the sender the log
       stream destination
   * - 0x02
     - ``READ``
     - 1..256
     - reads registers at address + 4i, within one region
   * - 0x03
     - ``WRITE``
     - 1..256
     - writes registers at address + 4i in increasing order, within one region
   * - 0x04
     - ``LOG_READ``
     - 1..181
     - reads log words from the absolute index in address
   * - 0x05
     - ``CAPTURE_READ``
     - 1..168
     - reads ring words of the capture given in number from address on, wrapping at 2^21, with
       their status
   * - 0x80
     - ``LOG_STREAM``
     - 
     - sent by the monitor only

.. list-table:: Response and log stream packet (UDP payload)
   :header-rows: 1
   :widths: 14 20 66

   * - Bytes
     - Field
     - Meaning
   * - 0
     - version
     - 1
   * - 1
     - opcode
     - echoed, or 0x80 for a stream packet
   * - 2..3
     - session
     - echoed, or the current session for a stream packet
   * - 4..7
     - sequence
     - echoed, or the stream packet number, which counts from 0 at each open
   * - 8..11
     - epoch
     - power-on epoch, 0 before the first open
   * - 12..13
     - open number
     - the current open number
   * - 14
     - status
     - see below
   * - 15
     - flags
     - bit 0 set on a replayed response
   * - 16..19
     - address
     - echoed, or the index of the first record of a stream packet
   * - 20..21
     - count
     - words or records that follow, or that a ``WRITE`` completed
   * - 22..23
     - generation
     - the generation that the words were copied from, for a ``LOG_READ`` answered ``OK`` and a
       stream packet, and the current log generation for every other answer
   * - 24..
     - data
     - ``READ``: count x 4 bytes. ``LOG_READ`` and ``LOG_STREAM``: count x 8 bytes.
       ``CAPTURE_READ``: count x 8 bytes, then ceil(count / 4) status bytes

A capture word's status takes two bits, word j in bits [2(j mod 4)+1 : 2(j mod 4)] of status byte
floor(j/4): 0 good, 1 corrected, 2 uncorrectable, 3 invalid (outside the readable range of the named
capture, see the readout rule in ``doc/specification.rst``). A stream packet carries whole records,
at most 181 words.

.. list-table:: Status
   :header-rows: 1
   :widths: 8 20 72

   * - Code
     - Name
     - Meaning
   * - 0
     - ``OK``
     - done, or a repeated command that had already taken effect
   * - 1
     - ``STALE``
     - sequence older than the eight stored responses, not executed
   * - 2
     - ``SESSION``
     - not the current session, or no session open since power-on or a host reset, not executed
   * - 3
     - ``BAD_REQUEST``
     - unknown version or opcode, header shorter than 16 bytes, count out of range, wrong length
       or a region crossed
   * - 4
     - ``ADDRESS``
     - unaligned address or one outside every region, no such register or read-only register
       written, log index outside the readable range, generation mismatch or a generation that
       changes during a ``LOG_READ``, ring address above 2^21 - 1
   * - 5
     - ``DOMAIN_RESET``
     - the domain behind the address is in reset, or for a ``LOG_READ`` the log ring is not active
   * - 6
     - ``REFUSED``
     - an ``OPEN`` that does not name the current open number, a command register that refused the
       number written to it, or a ``POST_TRIGGER_WORDS`` value above its limit

A ``READ``, ``LOG_READ`` or ``CAPTURE_READ`` that fails carries no data. A ``WRITE`` stops at the
first register that fails, the writes before it have taken effect, and count says how many did.
Which requests are stored, and how a ``BAD_REQUEST`` uses up its sequence number, is given with the
protocol rules in ``doc/specification.rst``.

Register map
------------

Registers are 32 bits wide at byte addresses that are multiples of four. Each region belongs to one
clock domain, and an access to a region whose domain is in reset gets ``DOMAIN_RESET``. An
unaligned address, or one outside every region, is answered ``ADDRESS`` by the host port itself. A
``READ`` or ``WRITE`` must stay inside one region, or it gets ``BAD_REQUEST``.

.. list-table:: Regions
   :header-rows: 1
   :widths: 22 24 12 16 26

   * - Region
     - Base
     - Size
     - Domain
     - Domain code
   * - Host
     - 0x0000_0000
     - 64 KiB
     - host
     - 6
   * - Direction d
     - 0x0001_0000 + 0x1000 d
     - 4 KiB
     - core
     - 4
   * - Core
     - 0x0001_8000
     - 32 KiB
     - core
     - 4
   * - SRAM
     - 0x0002_0000
     - 64 KiB
     - sram
     - 5
   * - Clock and reset
     - 0x0003_0000
     - 64 KiB
     - osc
     - 8
   * - Receive d
     - 0x0004_0000 + 0x100 d
     - 256 B
     - rx<d>, served in core
     - d

The rgmii_rxc domain has code 7 and no region. Addresses in a region that no register occupies
answer ``ADDRESS``. The whole range 0x0004_0000 to 0x0004_03FF is served by the core-domain block
from copies that it keeps in the core domain, so a receive region answers ``DOMAIN_RESET`` while the
core is in reset or while its direction's ``rx_active`` is low. Access types are RO (read only), RW,
W1C (write 1 to clear) and CMD (a command register, see below). In the "Cleared by" column P means
power-on only and D the reset of the region's domain. Bits not listed read as zero and are ignored
on write.

Host region
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 24 8 10 48

   * - Offset
     - Name
     - Type
     - Cleared by
     - Fields
   * - 0x000
     - ``IDENTITY``
     - RO
     - 
     - 0x5043_4D01
   * - 0x004
     - ``EPOCH``
     - RO
     - P
     - power-on epoch
   * - 0x008
     - ``HOST_RESETS``
     - RO
     - P
     - [15:0] host domain resets
   * - 0x00C
     - ``SESSION``
     - RO
     - D
     - [15:0] session, [16] a session is open
   * - 0x010
     - ``SEQUENCE_NEXT``
     - RO
     - D
     - next expected sequence number
   * - 0x014
     - ``LOG_WRITE_INDEX``
     - RO
     - D
     - W, absolute index after the last log word written, as the host sees it
   * - 0x018
     - ``LOG_RELEASE_INDEX``
     - RO
     - D
     - R, lowest unreleased index, 0 while the log ring is not active
   * - 0x01C
     - ``LOG_STREAM_INDEX``
     - RO
     - D
     - S, next index to stream, 0 while the log ring is not active
   * - 0x020
     - ``LOG_GENERATION``
     - RO
     - P
     - [15:0] advances at each reset of the log ring
   * - 0x024
     - ``LOG_STREAM_ENABLE``
     - RW
     - P
     - [0] streaming on, reset value 1
   * - 0x028
     - ``LOG_RELEASE_INDEX_NEW``
     - RW
     - P
     - index X for the next release
   * - 0x02C
     - ``LOG_RELEASE``
     - CMD
     - 
     - write [15:0] generation to release up to X, read gives the generation
   * - 0x030
     - ``MDIO_COMMAND``
     - RW
     - P
     - [15:0] write data, [20:16] register, [25:21] PHY address, [26] 1 write, 0 read
   * - 0x034
     - ``MDIO_START``
     - CMD
     - P
     - [15:0] transaction number, [16] busy (read only)
   * - 0x038
     - ``MDIO_DATA``
     - RO
     - D
     - [15:0] data of the last read transaction
   * - 0x040
     - ``IP_ADDRESS``
     - RO
     - 
     - the monitor's IPv4 address
   * - 0x044
     - ``MAC_HIGH``
     - RO
     - 
     - [15:0] MAC address bytes 0 and 1
   * - 0x048
     - ``MAC_LOW``
     - RO
     - 
     - MAC address bytes 2 to 5
   * - 0x04C
     - ``PC_ADDRESS``
     - RO
     - D
     - IPv4 address of the last accepted open
   * - 0x050
     - ``PC_PORT``
     - RO
     - D
     - [15:0] UDP port of the last accepted open
   * - 0x060
     - ``FRAMES_RECEIVED``
     - RO
     - D
     - Ethernet frames that reached their SFD, dropped ones included, wrapping
   * - 0x064
     - ``FRAMES_DROPPED``
     - RO
     - D
     - frames dropped (see Network), wrapping
   * - 0x068
     - ``REQUESTS_EXECUTED``
     - RO
     - D
     - requests executed
   * - 0x06C
     - ``REQUESTS_REPLAYED``
     - RO
     - D
     - stored responses sent again, and repeated opens answered again
   * - 0x070
     - ``REQUESTS_REJECTED``
     - RO
     - D
     - stale, session and bad requests, refused opens, and requests dropped as ahead

Direction region
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 20 8 10 50

   * - Offset
     - Name
     - Type
     - Cleared by
     - Fields
   * - 0x000
     - ``STATUS``
     - RO
     - D
     - [1:0] lock state (0 HUNT, 1 VERIFY, 2 LOCKED), [2] receive domain in reset, [3] clock within
       tolerance, [8:4] ``cw_phase`` of the last codeword start sent to the decoder
   * - 0x004
     - ``LOCK``
     - RO
     - D
     - [1:0] marker count, [5:2] consecutive misses, [14:8] consecutive failed codewords (see
       below)
   * - 0x008
     - ``LATENCY``
     - RW
     - P
     - [15:0] decisions (0.533 ns) taken off the stamps of this direction, reset value 0. The PC
       keeps it at most 13,000 (see the event log in ``doc/specification.rst``)
   * - 0x00C
     - ``TRIGGER_MASK``
     - RW
     - P
     - events that trigger: [0] corrected codeword, [1] failed codeword, [2] lock loss, [3] clock
       loss, [4] bad frame, [5] OAM match, [6] indicator threshold
   * - 0x010
     - ``INDICATOR``
     - RO
     - D
     - [7:0] last value, [15:8] minimum and [23:16] maximum since the last snapshot, [24] a sample
       came since the last snapshot
   * - 0x020 + 4i
     - ``TAP_TARGET[i]``
     - RW
     - P
     - [6:0] DELAYF target of lane i (0 to 7), reset value 0
   * - 0x040
     - ``OAM_MESSAGES``
     - RO
     - P
     - messages closed with any status, wrapping
   * - 0x044
     - ``OAM_HEADER``
     - RO
     - D
     - last closed message: [7:0] type, [15:8] length, [17:16] status (0 ok, 1 crc, 2 sequence)
   * - 0x048 + 4j
     - ``OAM_BODY[j]``
     - RO
     - D
     - body bytes 4j to 4j+3 of the last message (j = 0 to 14), byte 4j in [31:24], zero past the
       length
   * - 0x100 + 8i
     - ``COUNTER[i]``
     - RO
     - P
     - value of counter i at the latest snapshot, low word at 0x100 + 8i, high word at 0x104 + 8i
   * - 0x200 + 4k
     - ``MATCH_STAGED[k]``
     - RW
     - P
     - OAM match byte k (k = 0 to 11), staged: [7:0] value, [15:8] mask. Byte 0 is the type, byte 1
       the length L and byte k the body byte k - 2. Writes are refused in ARMED
   * - 0x230
     - ``THRESHOLD_STAGED``
     - RW
     - P
     - staged: [7:0] indicator level, [15:8] run length N (0 stops the threshold), [16] sense
       (0 below, 1 above), [17] OAM match on any status. Writes are refused in ARMED
   * - 0x240 + 4k
     - ``MATCH_ACTIVE[k]``
     - RO
     - P
     - OAM match byte k in force, as ``MATCH_STAGED[k]``
   * - 0x270
     - ``THRESHOLD_ACTIVE``
     - RO
     - P
     - settings in force, as ``THRESHOLD_STAGED``

A multi-word ``READ`` is not atomic. The PC reads ``OAM_MESSAGES`` before and after the message
registers and reads again if it changed. Each ``OAM_BODY`` word is taken whole from one message, so
a message that closes while the word is read gives the old word or the new one. Addresses 0x200 to
0x2FC that no register above occupies answer ``ADDRESS``.

The trigger settings are staged and loaded. A write changes only the staged copy. The staged
settings of all four directions load into the active ones in one step, when an arm takes effect and
when ``TRIGGER_COMMIT`` acts, so the settings in force are never a mix of old and new words. A load
takes 28 core cycles and at most 42, and an access to 0x200 to 0x2FC of any direction in that time
waits for it to finish. A settings read that a load meets after it has started is made again, so it
can be answered up to about 42 core cycles later than usual. The specification's section on OAM and
indicator triggers gives the function and the cycle of the load.

The ``LOCK`` counts follow the lock rules of the specification. The marker count is 1 when a
session starts, adds one for each marker seen in VERIFY and stops at 3. Consecutive misses are
counted in LOCKED only. Consecutive failures are applied with the lag of four codewords, like the
results they count. After a return to HUNT the counts that ended the session stay readable until
the next session starts, and a core reset sets all three to 0.

.. list-table:: Direction counters (64 bits each)
   :header-rows: 1
   :widths: 8 92

   * - i
     - Counts
   * - 0
     - codewords reported
   * - 1
     - codewords corrected (count at least 1, not failed)
   * - 2
     - codewords failed
   * - 3
     - symbols corrected
   * - 4
     - codewords dropped at a return to HUNT
   * - 5
     - markers missed in VERIFY or LOCKED
   * - 6
     - lock acquisitions (VERIFY to LOCKED)
   * - 7
     - lock losses (LOCKED to HUNT by the lock rules)
   * - 8
     - VERIFY to HUNT on a missed marker
   * - 9
     - returns to HUNT on the failure limit, from either state
   * - 10
     - clock losses
   * - 11
     - good frames
   * - 12
     - bytes in good frames
   * - 13
     - bad frames
   * - 14 to 19
     - frames with crc_error, spoiled, aborted, runt, giant and sequence set
   * - 20 to 22
     - OAM messages closed ok, crc and sequence
   * - 23
     - sum of indicator samples
   * - 24
     - indicator samples
   * - 25
     - log records of this direction dropped
   * - 26
     - frames written to capture
   * - 27
     - OAM matches, in ARMED or not
   * - 28
     - indicator threshold fires, in ARMED or not
   * - 29 to 31
     - reserved, read zero

Counters 4, 5, 8 and 9 count these events exactly:

* Counter 4 counts every return to HUNT that the lock rules decide (failure limit, miss in VERIFY,
  twelfth consecutive miss in LOCKED), each of which drops its codeword. Flushes and core resets are
  not counted.
* Counter 5 counts every codeword start j >= 1 of a lock session whose marker has more than 2 of its
  12 decisions wrong, the start at which a return is decided included.
* Counter 8 counts returns from VERIFY to HUNT on a missed marker while the failure count is below
  64.
* Counter 9 counts returns on the failure limit from either state. The failure limit is tested
  first, so such a return is never counted in counter 8 as well.

Hence counter 4 equals counter 8 plus counter 9 plus the losses by marker misses, and counter 7
equals the losses by marker misses plus the returns on the failure limit from LOCKED. The RTL also
checks the marker of a codeword start that a flush, a core reset or the end of the stream cuts short
afterwards, and a miss there counts in counter 5. The model does not count it, so counter 5 of the
RTL can exceed the model's by at most one per flush, core reset or end of stream.

Core region
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 22 8 10 48

   * - Offset
     - Name
     - Type
     - Cleared by
     - Fields
   * - 0x000
     - ``TIMEBASE_LOW``
     - RO
     - P
     - timebase [31:0], and the read latches [63:32] for ``TIMEBASE_HIGH``
   * - 0x004
     - ``TIMEBASE_HIGH``
     - RO
     - P
     - timebase [63:32] as latched
   * - 0x010
     - ``SNAPSHOT``
     - CMD
     - P
     - [15:0] number of the latest snapshot
   * - 0x014
     - ``CLEAR``
     - CMD
     - P
     - [15:0] number of the last snapshot cleared
   * - 0x020
     - ``CAPTURE_LINK``
     - RW
     - P
     - [0] link to capture (0 directions 0 and 1, 1 directions 2 and 3), taken at arm
   * - 0x024
     - ``POST_TRIGGER_WORDS``
     - RW
     - P
     - [20:0] P, ring words after the trigger record, taken at arm, at most 0x1F_FF3F, reset value
       0x10_0000
   * - 0x028
     - ``TRIGGER_SOURCES``
     - RW
     - P
     - [0] external input, [1] direction events per ``TRIGGER_MASK`` (the command always counts)
   * - 0x02C
     - ``ARM``
     - CMD
     - P
     - [15:0] capture number
   * - 0x030
     - ``TRIGGER``
     - CMD
     - P
     - [15:0] capture number last triggered
   * - 0x034
     - ``CAPTURE_STATE``
     - RO
     - D
     - [1:0] state (0 IDLE, 1 ARMED, 2 POST, 3 FROZEN), [4:2] cause (0 none, 1 command,
       2 external, 3 event), [6:5] event direction, [13:7] event kind, one bit set as in
       ``TRIGGER_MASK``, [31:16] capture number
   * - 0x038
     - ``TRIGGER_TIME_LOW``
     - RO
     - D
     - trigger stamp [31:0], and the read latches [63:32]
   * - 0x03C
     - ``TRIGGER_TIME_HIGH``
     - RO
     - D
     - trigger stamp [63:32] as latched
   * - 0x040
     - ``TRIGGER_COMMIT``
     - CMD
     - P
     - [15:0] number of the last commit
   * - 0x100 + 8i
     - ``GLOBAL_COUNTER[i]``
     - RO
     - P
     - as the direction counters, i = 0 to 7 below

.. list-table:: Global counters (64 bits each)
   :header-rows: 1
   :widths: 8 92

   * - i
     - Counts
   * - 0
     - log words that land in the ring. A word on its way into the ring when a core or host reset
       empties it is lost and not counted (Event log in ``doc/specification.rst`` gives which words)
   * - 1
     - log records dropped
   * - 2
     - overflow records written
   * - 3
     - triggers accepted
   * - 4
     - triggers ignored
   * - 5
     - capture words written
   * - 6
     - frames lost for capture because a frame FIFO was full
   * - 7
     - rising edges on ``trigger_in``

A two-word ``READ`` from ``TIMEBASE_LOW`` (or ``TRIGGER_TIME_LOW``) returns a consistent 64-bit value.

``SNAPSHOT`` and ``CLEAR`` are queued and take up to about 260 core cycles (2.8 us) to reach every
counter. A ``COUNTER`` or ``GLOBAL_COUNTER`` read in that time after the command was answered can
return the values of the snapshot before, so the PC waits 2.8 us before it reads. A command
refused because seven operations are queued is written again later with the same number.

SRAM region
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 22 8 10 46

   * - Offset
     - Name
     - Type
     - Cleared by
     - Fields
   * - 0x000
     - ``RING_STATE``
     - RO
     - D
     - [0] frozen, [1] wrapped (W at least 2^21), [2] trigger record written
   * - 0x004
     - ``RING_WRITTEN_LOW``
     - RO
     - D
     - W [31:0], words written since the ring was emptied, and the read latches [63:32]
   * - 0x008
     - ``RING_WRITTEN_HIGH``
     - RO
     - D
     - W [63:32] as latched
   * - 0x00C
     - ``FREEZE_ADDRESS``
     - RO
     - D
     - [20:0] address of the final descriptor, [31] valid
   * - 0x010
     - ``TRIGGER_ADDRESS``
     - RO
     - D
     - [20:0] address of the trigger record, [31] valid
   * - 0x014
     - ``ECC_CORRECTED``
     - RO
     - D
     - words read with a corrected error, saturating
   * - 0x018
     - ``ECC_UNCORRECTABLE``
     - RO
     - D
     - words read with an uncorrectable error, saturating
   * - 0x01C
     - ``ECC_LAST``
     - RO
     - D
     - last error: [20:0] address, [30] corrected, [31] uncorrectable
   * - 0x020
     - ``READ_TIMING``
     - RO
     - 
     - [2:0] ``SRAM_READ_LATENCY``, [14:8] ``SRAM_DQ_DELAY``
   * - 0x8000 + 4p
     - ``PAGE_TABLE[p]``
     - RO
     - D
     - page p (0 to 2047): [9:0] offset of the last descriptor written in the page, [15] valid,
       cleared when the first word of the page is written and set by each descriptor written there

Only an sram reset clears the ECC counters, so the PC works with differences. Every register here
is read only, so a write gets ``ADDRESS``, as does an address that no register occupies.

Clock and reset region
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 20 10 10 48

   * - Offset
     - Name
     - Type
     - Cleared by
     - Fields
   * - 0x000
     - ``CLOCK_STATUS``
     - RO
     - D
     - [4:0] clock within tolerance and [12:8] domain held in reset, bit order rx0 to rx3,
       rgmii_rxc
   * - 0x004 + 4i
     - ``CLOCK_COUNT[i]``
     - RO
     - D
     - divider edges in the last window, nominal 150 for rx0 to rx3 (i = 0 to 3), 80 for rgmii_rxc
       (i = 4)
   * - 0x020
     - ``RESET_REQUEST``
     - CMD
     - P
     - write [3:0] domain code and [31:16] that domain's reset count, read gives the last request
       that acted in the same layout
   * - 0x040 + 4c
     - ``RESET_COUNT[c]``
     - RO
     - P
     - [15:0] resets of domain c (0 to 8) since power-on, from any cause
   * - 0x080
     - ``FE_RESET``
     - RW
     - P
     - [3:0] bit d drives ``fe_reset_n[d]`` low
   * - 0x084
     - ``FE_ALARM``
     - RO, W1C
     - D
     - [3:0] alarm levels, [11:8] set on a rising alarm, cleared by writing 1
   * - 0x088
     - ``PHY_RESET``
     - RW
     - P
     - [0] drives ``phy_reset_n`` low
   * - 0x08C
     - ``PHY_STATUS``
     - RO
     - 
     - [0] ``phy_interrupt_n`` level
   * - 0x090
     - ``SPI_CONTROL``
     - RW
     - P
     - [3:0] selects to assert, [13:8] bit count (1 to 32, 0 sends 1 bit and counts above 32 send
       32), [31] busy (read only)
   * - 0x094
     - ``SPI_TRANSMIT``
     - RW
     - P
     - bits [count-1:0] are sent, the highest first
   * - 0x098
     - ``SPI_START``
     - CMD
     - P
     - [15:0] transfer number
   * - 0x09C
     - ``SPI_RECEIVE``
     - RO
     - D
     - bits received in the last transfer, right-aligned
   * - 0x0A0
     - ``RGMII_DELAY``
     - RW
     - P
     - read: [6:0] tap of the five RGMII receive DELAYF cells, [9:8] search state (0 waiting after
       power-on, 1 holding, 2 searching), [10] moving towards its target, [11] the last search found
       no good probe, [23:16] searches since power-on. Write: [8] set restarts the search, clear
       forces the tap to [6:0]
   * - 0x0A4
     - ``RGMII_DELAY_RUN``
     - RO
     - P
     - [6:0] first and [22:16] last tap of the widest run of good probes of the last search that
       ended, [31] set when it found one. Reads 0 until the first search ends

The domain codes are 0 to 3 for rx0 to rx3, 4 core, 5 sram, 6 host, 7 rgmii_rxc and 8 osc. The same
codes are the bit numbers of the domain mask in a log restart record. A ``RESET_REQUEST`` with a
code of 9 to 15 is refused. ``PHY_STATUS`` is read from a two-flop copy in the osc domain.

``RGMII_DELAY`` and ``RGMII_DELAY_RUN`` show the receive delay search of the host port
(``doc/specification.rst``, Interface timing, RGMII), which follows power-on only, so an osc reset
leaves both alone. The search holds its tap while intact frames arrive and while the line is
silent. A write acts one osc cycle after the region takes it, before its answer reaches the PC. A
forced tap ends any search,
moves the taps to the value written at one tap per 2 us and holds it, and a later search starts
only on the usual conditions or on a restart. A restart begins a new search from tap 0 at once. A
forced tap that misses the window is left again by a search once four broken frames have come
and 1 ms has passed without an intact one, so the port cannot be locked out by a write.

Receive region
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 20 8 10 50

   * - Offset
     - Name
     - Type
     - Cleared by
     - Fields
   * - 0x000
     - ``RX_STATE``
     - RO
     - D
     - [0] taps settled: a full round of the stepper passed with no move and no target write in
       this direction, [1] decision FIFO running (both of its sides out of reset)
   * - 0x004 + 4i
     - ``TAP_APPLIED[i]``
     - RO
     - P
     - [6:0] tap that DELAYF of lane i holds now

The receive region is served by the core-domain block. ``TAP_APPLIED`` is the tap stepper's own
count in the core domain, which follows power-on only, like the DELAYF cells that no reset reaches.
``RX_STATE`` bit 0 falls with every ``TAP_TARGET`` write of its direction, so a read after the
write's answer never shows the taps of an earlier target as settled. The PC's lane calibration
relies on this (see Lane deskew calibration in ``doc/specification.rst``).

Command registers
~~~~~~~~~~~~~~~~~

A command register acts on a number written to it, so a resent write is harmless. All numbers are
16 bits and compare modulo 2^16, except log indices, which are 32 bits and compare modulo 2^32.

.. list-table::
   :header-rows: 1
   :widths: 16 38 26 20

   * - Register
     - Acts when n is
     - No effect, ``OK``, when n is
     - Otherwise
   * - ``ARM``
     - the capture number + 1, or the number of an arm still waiting + 1. At the next record
       boundary the number becomes n, the ring is emptied, the trigger is cleared, link and
       post-trigger amount are latched and the state is ARMED
     - the capture number, or the number of an arm still waiting
     - ``REFUSED``
   * - ``TRIGGER``
     - the capture number in ARMED, with no trigger command waiting. The capture triggers with
       cause command
     - the capture number in ARMED with a trigger command waiting, in POST or in FROZEN
     - ``REFUSED``, also in IDLE
   * - ``SNAPSHOT``
     - the latest snapshot + 1, with fewer than seven operations queued. Every counter is copied
       to its register, the indicator minimum and maximum restart, and the latest snapshot becomes n
     - the latest snapshot
     - ``REFUSED``
   * - ``CLEAR``
     - the latest snapshot, not yet cleared, with fewer than seven operations queued. Every counter
       is reduced by its value in that snapshot
     - the last snapshot cleared
     - ``REFUSED``
   * - ``LOG_RELEASE``
     - the current generation, with (X - R) at most (W - R). R becomes X
     - the current generation, with X behind R by less than 2^31
     - ``REFUSED``
   * - ``RESET_REQUEST``
     - domain c (0 to 8) with the count equal to ``RESET_COUNT[c]``. Domain c is reset
     - the count equal to ``RESET_COUNT[c]`` - 1
     - ``REFUSED``
   * - ``TRIGGER_COMMIT``
     - the last commit + 1, outside ARMED. The staged trigger settings of all four directions load
       into the active ones, and the last commit becomes n
     - the last commit
     - ``REFUSED``, also in ARMED
   * - ``MDIO_START``, ``SPI_START``
     - the last number + 1 while not busy. The transaction starts
     - the last number
     - ``REFUSED``

A reset request for the host domain is executed, but its response is usually lost with the reset.
The PC learns of it from ``SESSION`` with an advanced open number on its next request.

An arm takes effect only at the next record boundary, up to about 200 core cycles after the write.
Until then the capture number is the old one, so a ``TRIGGER`` that names the new number is
answered ``REFUSED``, and a ``WRITE`` of ``ARM`` and then ``TRIGGER`` in one request can stop at
``TRIGGER``. The PC sends the trigger again once ``CAPTURE_STATE`` shows the new number and ARMED.

Log access
~~~~~~~~~~

The log ring holds 8,192 words addressed by a 32-bit absolute index. Words from R up to W can be
read with ``LOG_READ``, and an index outside that range answers ``ADDRESS``. Words are written only
into released space, so a readable word does not change. The stream sends words from S, and S is set
to R at each accepted open and does not fall behind R. A reset of the log ring (core or host reset) sets
R, S and W to 0 and advances the generation, so a release or read that names the old generation is
refused or answered with ``ADDRESS``. Power-on leaves the generation at 0.

While the ring is in reset (not active), R and S read as 0 and a ``LOG_READ`` answers
``DOMAIN_RESET``. A ``LOG_READ`` that meets a ring reset answers ``DOMAIN_RESET`` when the ring is
seen inactive while its words are copied, and ``ADDRESS`` when the generation has changed since the
request was checked, since the words it copied may belong to the old ring. A ring reset after the
last word has been copied does not change the outcome. The answer is then ``OK`` with the words and
the generation that the request named, which is already the old one when the answer is sent, so
the PC learns of the reset from its next request.

The ring holds 1.13 ms of the log at the bound of 464.2 Mb/s. The PC must read and release
within that time, or records are dropped and counted in an overflow record.

Where requests meet
-------------------

One executor in the host port takes requests one at a time, and each register bridge carries one
access at a time, so two register accesses never overlap and the host never reads and writes a
register in one cycle. Requests can still meet where the hardware changes a register or resource
that the host also reads or writes, where a command is still at work when the next one arrives, and
where a reset meets a transfer. The table gives the outcome of each such meeting as the RTL gives
it, or says that the order is free. The last column names the test of ``doc/test_plan.rst`` that
makes the two requests meet, and "none found" means that no test was found to do so.

.. list-table::
   :header-rows: 1
   :widths: 14 26 40 20

   * - Resource
     - Requests
     - Outcome
     - Test
   * - any register
     - two accesses at one time
     - cannot happen, since requests execute one at a time. ``core_registers`` asserts in
       simulation that no request arrives while an access is in progress
     - every case
   * - any register
     - an access to a domain in reset, or one that enters reset before acknowledging
     - ``DOMAIN_RESET``, never a hang. A bridge with no acknowledge after 256 host cycles also
       answers ``DOMAIN_RESET``. A write answered so may have taken effect before the reset
     - ``reset_*``, ``tb_host_protocol``
   * - any register
     - an access in the first cycles after a domain reset ends
     - ``DOMAIN_RESET`` for up to 4 host cycles while the bridge learns of the release, then served
       normally
     - ``host_first_cycle``
   * - two-word register
     - a read of ``TIMEBASE_HIGH``, ``TRIGGER_TIME_HIGH`` or ``RING_WRITTEN_HIGH`` that does not
       directly follow the read of its low word
     - the high word latched by the latest read of the low word, from any request.
       ``TIMEBASE_HIGH`` reads 0 before the first such read, and the other two read 0 after a
       reset of their domain
     - none found
   * - counter
     - ``CLEAR`` and a hardware increment in the same cycle
     - both take effect, the counter becomes value - snapshot + increment
     - ``tb_core_registers``
   * - counter
     - ``SNAPSHOT`` and a hardware increment in the same cycle
     - order free, the increment lands in exactly one snapshot interval
     - ``tb_core_registers``
   * - counter, indicator statistics
     - a ``COUNTER``, ``GLOBAL_COUNTER`` or ``INDICATOR`` read within 2.8 us after a ``SNAPSHOT`` or
       ``CLEAR`` was answered
     - as given in the core region: the read can return the values of the snapshot before, and the
       indicator minimum and maximum restart only when the snapshot reaches the slice
     - none found
   * - counter
     - ``SNAPSHOT`` or ``CLEAR`` while seven operations are queued
     - ``REFUSED``, nothing queued
     - none found
   * - counter
     - ``SNAPSHOT`` n + 1 while snapshot n is still queued, not yet started and with no ``CLEAR``
       behind it
     - ``OK``, and the two become one. A single copy is taken when the queue reaches it, and it
       carries number n + 1, so snapshot n never has values of its own
     - none found
   * - counter
     - ``SNAPSHOT`` or ``CLEAR`` queued when a core reset comes
     - the queue and the counters follow power-on only, so the operations are played after the
       reset as before it. Reads during the reset answer ``DOMAIN_RESET``
     - ``tb_core_registers``
   * - indicator minimum and maximum
     - a snapshot and a sample in the same cycle
     - order free, the sample belongs to one interval
     - none found
   * - ``OAM_BODY``
     - a read while a message closes
     - as given in the direction region: the old word or the new one, never a mix
     - ``tb_core_registers``
   * - log ring
     - ``LOG_READ`` and a log write
     - not the same word, since reads stop at W as the host sees it and writes go only to
       released space
     - ``log_full_rate``, ``tb_host_protocol``
   * - log ring
     - ``LOG_RELEASE`` and a log write
     - a release does not pass W, and the space it frees reaches the core one word per host cycle,
       up to 65 us for 8,192 words
     - ``log_full_rate``
   * - log ring
     - a release and the stream
     - a release that passes S moves S to R
     - ``tb_host_protocol``
   * - log ring
     - ``LOG_RELEASE`` after a ring reset, with the X written before it
     - X follows power-on only and is kept. The release is refused unless X lies within the new
       ring, so the PC writes ``LOG_RELEASE_INDEX_NEW`` again first
     - none found
   * - log ring, full
     - new records and a release
     - records are dropped and counted until space returns, then the overflow record goes first
     - ``tb_event_log``
   * - log ring, full
     - a record that arrives just after the overflow record took the last space
     - dropped, and a second overflow record follows when space returns
     - ``tb_event_log``
   * - log ring, short of room for a due full stamp or a waiting restart or trigger record
     - a new record of a direction
     - dropped and counted like a record that meets a full ring. It does not wait, so no record
       reaches the ring long after its stamp
     - ``tb_event_log``, ``log_held_full``
   * - log ring, full
     - a trigger accepted, or a first drop, long before space returns
     - the trigger record waits and the overflow record follows the drops. Each carries the
       timebase of its event (trigger record word 1, overflow record word 5), against which the PC
       extends its stamp however long the ring stayed full
     - ``tb_event_log``, ``log_held_full``
   * - log ring
     - a record granted in the 4 core cycles before a ring reset
     - lost with the ring and not counted in global counter 0, and the mask bits of a lost restart
       record are not reported again
     - ``tb_event_log``, ``reset_mid_host_full``, ``reset_mid_core_full``
   * - log ring
     - a ``LOG_READ`` and a ring reset
     - ``DOMAIN_RESET`` when the ring is seen inactive during the read, otherwise ``ADDRESS`` when
       the generation has changed. A reset after the copy gives ``OK`` with the generation copied
       from, never with the new generation or 0
     - ``log_reset_mid_ring_full``, ``tb_host_protocol``
   * - log stream
     - a stream packet whose copy meets a ring reset
     - the packet is not sent and S does not advance (the ring reset takes S to 0)
     - none found
   * - log stream
     - ``LOG_STREAM_ENABLE`` cleared while stream packets wait to be sent
     - packets already built are sent, and no new one starts. When streaming is enabled again it
       continues from S
     - none found
   * - log drop counts
     - a host reset
     - the counts are kept and reported by an overflow record in the new generation
     - ``tb_event_log``
   * - log generation
     - a response other than a ``LOG_READ`` answered ``OK`` or a stream packet, built while the log
       ring is in reset (after a core or host reset)
     - carries generation 0 until the ring is active again, and then the new generation. The PC
       must take generation 0 with the ring inactive as a ring still in reset
     - ``reset_core``, ``reset_host``
   * - ring word
     - ``CAPTURE_READ`` and post-trigger writing
     - one access per controller slot, with reads in groups that start only when no write waits.
       A write waits at most 18 sram cycles behind a group. A read returns the word present at its
       slot, or the invalid status if the word was never written in this capture, has been
       overwritten or can still be overwritten before the freeze
     - ``capture_read_post``, ``tb_sram_controller``
   * - page table entry
     - read and update
     - order free, both values are consistent with the ring
     - ``capture_page_table_full``
   * - page table
     - a read in the 2,048 sram cycles (13.7 us) after an sram reset
     - zero while the table is swept, and the capture input waits for the sweep
     - ``tb_sram_controller``
   * - readout
     - a ``CAPTURE_READ`` during or after an sram reset
     - ``DOMAIN_RESET`` during the reset, invalid status for all words afterwards
     - ``reset_sram``, ``tb_sram_controller``
   * - readout
     - a ``CAPTURE_READ`` and an ``ARM`` that takes effect before its SRAM read
     - the capture number is compared again at the read, so the words get the invalid status
     - ``capture_rearm_read``
   * - capture
     - ``ARM`` and a trigger in the same core cycle, while the arm waits for its record boundary, or
       in the three core cycles after it takes effect
     - the arm takes effect and the trigger is ignored and counted
     - ``tb_capture_unit``
   * - capture
     - ``ARM`` n + 2 while the arm to n + 1 still waits for its record boundary
     - ``OK``, and the later number replaces the waiting one. The ring is emptied once, and the
       capture number goes straight to n + 2
     - none found
   * - capture
     - a ``WRITE`` of ``ARM`` and then ``TRIGGER`` with the new number
     - the ``WRITE`` can stop at ``TRIGGER`` with ``REFUSED`` and count 1, since the number changes
       only at the record boundary
     - none found
   * - capture
     - ``TRIGGER`` with the old number in ARMED while an arm waits
     - ``OK``, and the trigger is ignored and counted
     - none found
   * - capture
     - an arm waiting at an sram reset or a core reset
     - after an sram reset the arm takes effect. A core reset drops it and the capture number stays
     - ``tb_capture_unit``, ``capture_reset_mid_ring_full``
   * - capture
     - the freeze and words already on their way to the SRAM controller
     - the formatter stops at once, and the SRAM controller drops every word after the final
       descriptor
     - ``capture_freeze_full``, ``tb_sram_controller``
   * - capture
     - command, external and event triggers in one cycle
     - one trigger, with the cause in the order command, external, lowest direction
     - ``tb_capture_unit``
   * - capture
     - ``ARM`` with the next number while POST or FROZEN
     - accepted, and the old capture is discarded with the ring
     - ``capture_arm_in_post``, ``capture_rearm_read``
   * - capture settings
     - ``CAPTURE_LINK`` or ``POST_TRIGGER_WORDS`` written while ARMED, POST or FROZEN
     - take effect at the next arm
     - none found
   * - capture settings
     - ``CAPTURE_LINK`` or ``POST_TRIGGER_WORDS`` written after an ``ARM`` that has not yet taken
       effect (``CAPTURE_STATE`` still shows the old number)
     - the waiting arm takes the new value, since both are latched at the record boundary and not
       at the write
     - none found
   * - trigger settings
     - ``TRIGGER_SOURCES`` or ``TRIGGER_MASK`` written while ARMED
     - in effect by the time the write is answered. A source that fires in the cycles around the
       write is judged by the old or the new setting, the order is free
     - none found
   * - trigger settings
     - ``MATCH_STAGED`` or ``THRESHOLD_STAGED`` written while ARMED
     - ``REFUSED``, and the staged copy is unchanged
     - ``trigger_settings_load``
   * - trigger settings
     - ``MATCH_STAGED`` or ``THRESHOLD_STAGED`` written after an ``ARM`` that has not yet taken
       effect
     - accepted, and the write is in the load when the arm takes effect
     - none (no case writes in the 2 us between an ``ARM`` and its effect)
   * - trigger settings
     - ``MATCH_STAGED`` or ``THRESHOLD_STAGED`` written as the arm takes effect
     - ``REFUSED`` when the arm's load is already on its way as the write is decided, otherwise
       accepted and in the load. A write never lands after the load
     - none found
   * - trigger settings
     - ``TRIGGER_COMMIT`` acting in the cycle in which an arm takes effect
     - one load. Both load the same staged settings
     - ``tb_oam_trigger``
   * - trigger settings
     - a load while an OAM message is open, or a message that opens while a load is in progress
     - the message cannot match. The threshold run and its excursion restart at the load
     - ``trigger_pattern_change``
   * - trigger settings
     - an access to 0x200 to 0x2FC while a load is in progress
     - waits until the load ends (at most 42 core cycles), then reads or writes as usual
     - ``tb_oam_trigger``
   * - trigger settings
     - a load that starts while a read of 0x200 to 0x2FC is under way
     - the read is made again from its first cycle once the load has ended, so it returns the
       settings after the load
     - none found
   * - trigger settings
     - a core reset with settings staged and not loaded
     - staged and active settings are kept. A load in progress completes. The open message, the
       threshold run and its excursion restart
     - ``trigger_core_reset``
   * - OAM triggers
     - a match or threshold fire in the cycle of a load
     - the fire was decided under the settings before the load and is counted. The trigger takes
       it by its own rules, so at an arm it is ignored and counted
     - ``tb_oam_trigger``
   * - OAM triggers
     - a match and a threshold fire of one direction in one cycle
     - the threshold fire is given one cycle later, so each fire carries its own stamp
     - ``tb_oam_trigger``
   * - OAM triggers
     - fires of several sources or directions in one cycle
     - one trigger, cause in the order command, external, lowest direction, and within a direction
       the lowest ``TRIGGER_MASK`` bit. Every fire is counted in its own direction's counter
     - ``tb_capture_unit``
   * - OAM triggers
     - a fire while an arm waits for its record boundary, or outside ARMED
     - counted in the fire counter, and as an enabled event it is ignored and counted
     - ``trigger_fires_outside_armed``
   * - OAM triggers
     - a stream break in the middle of a threshold excursion
     - the run and the excursion end without a fire
     - ``trigger_threshold``
   * - ``trigger_in``
     - a rising edge during a core reset
     - neither taken nor counted. The pin's synchronizer runs through the reset, so a pin that is
       already high when the reset ends is not taken for an edge either
     - none found
   * - ``LATENCY``
     - a write while codewords flow
     - applies from the next codeword whose first beat is decoded after the write
     - none found
   * - ``TAP_TARGET``
     - a write while the stepper moves
     - the stepper follows the newest target
     - ``tb_core_registers``
   * - ``TAP_TARGET``
     - a write while the direction's receive domain is in reset
     - accepted, and the taps move, because the steps cross to the DELAYF cells through the osc
       domain and no reset reaches those cells
     - none found
   * - clock events
     - a clock return in the first 7 core cycles after a core reset
     - missed, no clock record
     - none found
   * - ``RESET_REQUEST``
     - a reset of the same domain from another cause between the PC's read of ``RESET_COUNT`` and
       its write
     - with the count one ahead of the number written, the write is taken as a repeat: ``OK`` and
       no reset. With the count further ahead, ``REFUSED``
     - ``tb_osc_registers`` (the rule, not the race)
   * - ``RESET_REQUEST``
     - a request for a receive direction that is already held because its clock is missing
     - acts and counts. The domain stays held until its normal release condition is met
     - none found
   * - ``RGMII_DELAY``
     - a write during a search
     - a forced tap ends the search and the taps move from where they are to the value written. A
       restart begins the search again from tap 0. Either way the probes of the search in progress
       are dropped, and ``RGMII_DELAY_RUN`` keeps the run of the last search that ended
     - ``tb_host_network``
   * - ``RGMII_DELAY``
     - a write while the taps still move towards an earlier target
     - the newest target is followed, one tap per 2 us from the tap reached
     - ``tb_host_network``
   * - RGMII receive delay
     - a request frame that arrives during a search
     - received if the probe in place at the time is inside the window, otherwise lost as a broken
       frame. The PC resends it
     - ``rgmii_delay_search``
   * - ``FE_ALARM``
     - a write of 1 to a bit in the cycle in which its alarm rises again
     - the rise wins and the bit stays set
     - none found
   * - ``FE_RESET``
     - a write
     - the pin follows at once, and the front end's clock loss is logged on its direction
     - ``tb_osc_registers`` (the pin only)
   * - SPI and MDIO masters
     - ``SPI_START`` or ``MDIO_START`` with the next number while a transfer runs
     - ``REFUSED``, as given under command registers, and the transfer in progress carries on
     - ``tb_osc_registers`` (SPI only)
   * - SPI master
     - ``SPI_CONTROL`` or ``SPI_TRANSMIT`` written during a transfer, ``SPI_RECEIVE`` read during one
     - the transfer in progress latched its selects, count and data at its start, so the writes
       apply to the next transfer. ``SPI_RECEIVE`` gives the previous transfer's bits until the
       selects are released
     - none found
   * - MDIO master
     - ``MDIO_COMMAND`` written during a transaction, ``MDIO_DATA`` read during one
     - the command applies to the next transaction. ``MDIO_DATA`` gives the previous read's data
       until busy clears
     - none found
   * - MDIO master
     - a host reset during a transaction
     - the frame is cut short, MDC stays low and MDIO is released. ``MDIO_DATA`` reads 0 and the
       transaction number is kept, so the PC starts the transaction again with the next number
     - none found
   * - session
     - an ``OPEN`` while requests are in flight
     - requests are handled in arrival order. Those of the old session that arrive after the open
       get ``SESSION`` and are not executed
     - ``host_protocol``
   * - session
     - two opens of different sessions, both naming the current open number
     - the first to arrive is accepted and advances the open number. The other gets ``REFUSED`` with
       the new number, and when its PC sends it again with that number it is accepted in turn and
       the first session gets ``SESSION`` from then on
     - ``host_protocol`` (``pc_restart``, ``stale_open_restart``)
   * - session
     - an ``OPEN`` held in the network across a host reset
     - ``REFUSED``, because the host reset advanced the open number
     - ``host_protocol`` (``stale_open_restart``)
   * - ``RESET_REQUEST``
     - a request for the host domain
     - executed, and its response is usually lost with the reset, as given under command registers
     - ``reset_host``, ``host_first_cycle``
   * - host reset
     - a ``READ`` or ``WRITE`` being executed
     - no response. The registers written before the reset keep their values, and a write whose
       request had reached its domain completes there. A resend after the new open executes again,
       which settings take as the same value and command registers as a repeated number
     - ``host_protocol`` (``host_reset_resend``)
   * - host reset
     - a ``LOG_READ`` or ``CAPTURE_READ`` being executed
     - no response. The readout request and readout FIFOs are reset as wholes, so no word of it
       reaches a later request
     - none found
   * - request frame
     - a frame whose SFD arrives in the first 5 host cycles after a host reset ends
     - dropped without an answer, because the receive frame FIFO is still in its reset handshake
       (its clear is a register, one cycle behind the reset). From the sixth cycle on it is received
       and answered ``SESSION``
     - ``host_first_cycle``
   * - response window
     - a repeat that arrives while its original is executing
     - requests are handled one at a time, so the repeat gets the stored response
     - ``host_protocol`` (``resend_write``)
   * - transmitter
     - ARP replies, echo replies, responses and stream packets
     - they take turns, and between two requests one stream packet goes first when it is due
     - ``host_network``
   * - receive frame FIFO
     - an rgmii_rxc reset while a request is handed to the protocol layer
     - the request is finished, and the FIFO reopens after its last byte
     - ``tb_host_network``
