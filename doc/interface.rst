Balloch-DSF interface specification
===================================

Balloch-DSF takes frame descriptors from the traffic manager, looks up each
flow, rewrites its C-tag, fetches the frame from the packet buffer and sends
it to the PHY adaptation layer as a stream of XGEM frames, one 16-byte word
per ``core_clk`` cycle for whichever of the 16 ports the PHY pulls. This
document defines everything that is visible at the ports and registers. It is
the reference for the testbench and the reference model.

Bytes are numbered in transmission order. On every data bus byte 0 is the
most significant byte: ``phy_data[127:120]`` is byte 0 of the word and
``tm_read_data[255:248]`` is byte 0 of the row.

Ports
-----

The top module is ``balloch_dsf`` with the parameter ``COUNTERS_PER_PORT``
(default 2, range 2 to 6). Every port is synchronous to the clock in its row.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     - 1244.16 MHz core clock, south edge
   * - ``fab_clk``
     - in
     - 1
     -
     - 800 MHz traffic manager clock, north edge, asynchronous to ``core_clk``
   * - ``scan_clk``
     - in
     - 1
     -
     - 200 MHz scan shift clock, west edge
   * - ``core_rst_n``, ``fab_rst_n``, ``csr_rst_n``
     - in
     - 1 each
     - async
     - active-low resets of the three domains
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 forces every clock gate on and selects ``scan_clk`` at every tree root
   * - ``scan_en``
     - in
     - 1
     - ``scan_clk``
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8 each
     - ``scan_clk``
     - scan chain ends, chain *n* on bit *n*
   * - ``phy_pull_valid``, ``phy_pull_port``
     - in
     - 1, 4
     - core
     - pull of one word for a port
   * - ``phy_frame_valid``, ``phy_frame_port``, ``phy_frame_words``
     - in
     - 1, 4, 14
     - core
     - start of a downstream frame of the port, in payload words
   * - ``phy_data_valid``, ``phy_data_port``, ``phy_data``
     - out
     - 1, 4, 128
     - core
     - XGEM stream word for a port
   * - ``tm_desc_valid``, ``tm_desc_data``
     - in
     - 1, 64
     - fab
     - descriptor
   * - ``tm_desc_ready``
     - out
     - 1
     - fab
     - descriptor accepted when both valid and ready are high
   * - ``tm_desc_credit_valid``, ``tm_desc_credit_port``
     - out
     - 1, 4
     - fab
     - one descriptor credit returned to the port
   * - ``tm_desc_active``
     - out
     - 1
     - fab
     - the block holds credits open; low clears all credits
   * - ``tm_read_req_valid``, ``tm_read_req_port``, ``tm_read_req_addr``
     - out
     - 1, 4, 25
     - fab
     - read of one 32-byte packet buffer row
   * - ``tm_read_data_valid``, ``tm_read_data_port``, ``tm_read_data``
     - in
     - 1, 4, 256
     - fab
     - read data, in request order for each port
   * - ``csr_awvalid``, ``csr_awready``, ``csr_awaddr``
     - in, out, in
     - 1, 1, 16
     - csr
     - AXI4-Lite write address
   * - ``csr_wvalid``, ``csr_wready``, ``csr_wdata``, ``csr_wstrb``
     - in, out, in, in
     - 1, 1, 32, 4
     - csr
     - AXI4-Lite write data
   * - ``csr_bvalid``, ``csr_bready``, ``csr_bresp``
     - out, in, out
     - 1, 1, 2
     - csr
     - AXI4-Lite write response
   * - ``csr_arvalid``, ``csr_arready``, ``csr_araddr``
     - in, out, in
     - 1, 1, 16
     - csr
     - AXI4-Lite read address
   * - ``csr_rvalid``, ``csr_rready``, ``csr_rdata``, ``csr_rresp``
     - out, in, out, out
     - 1, 1, 32, 2
     - csr
     - AXI4-Lite read data
   * - ``csr_clk_out``
     - out
     - 1
     -
     - forwarded ``csr_clk``, the clock of every ``csr_*`` port

``csr_clk`` is ``core_clk`` divided by two inside the block. The register
fabric samples and drives the ``csr_*`` ports on the rising edge of
``csr_clk_out``. In the testbench the AXI4-Lite master runs on
``csr_clk_out``.

Descriptors and credits
-----------------------

A descriptor is transferred on a rising ``fab_clk`` edge with
``tm_desc_valid`` and ``tm_desc_ready`` both high.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 63:60
     - port
     - downstream port, 0 to 15
   * - 59:54
     - queue
     - queue of the port, 0 to 63
   * - 53:42
     - vid
     - VID of the frame's C-tag
   * - 41:39
     - pcp
     - PCP of the frame's C-tag
   * - 38:25
     - length
     - frame length in bytes with its FCS, 64 to 16383
   * - 24:0
     - address
     - packet buffer row of the frame's byte 0

Every frame carries one C-tag (TPID 0x8100) at bytes 12 to 15, and its VID and
PCP equal the descriptor's. The frame's bytes stand in consecutive 32-byte
rows from ``address`` on.

The block holds two descriptor slots for each port. The traffic manager holds
one credit for each slot that it may fill and sends a descriptor only for a
port for which it holds a credit. A slot is freed once the read request for
the last row of its frame has been granted inside the block and the frame
has an entry in the port's result queue, or when a fab reset frees it, and
its credit is then returned by one cycle of ``tm_desc_credit_valid`` with
the port. The credit can reach the traffic
manager before that request leaves the pins, by at most 12 ``fab_clk``
cycles, or follow it by any number of cycles. Frames are sent from the block's
result queue (up to four frames a port), and a frame can start before its slot is
freed (Data fragments). A port holds at most two frames whose rows are not
all requested, and at most eight frames that have not been completely sent at
the pins (six in the block and two whose last words are still on their way
to ``phy_data``).

``tm_desc_active`` low means that the block holds no credit open. The traffic
manager discards all its credits when it sees ``tm_desc_active`` low, and
holds none while it stays low. Each rising edge of ``tm_desc_active`` is
followed by one credit return for each slot that is free at that moment, at
most one a cycle, so after power-up the traffic manager receives 32 credits.
After that every freed slot returns its credit. ``tm_desc_ready`` is low
whenever ``tm_desc_active`` is low, and may also be low while the descriptor
FIFO is full.

A descriptor for a port with no free slot violates the credit rule. It then
waits at the head of the FIFO, and blocks later descriptors, until a slot of
its port frees.

Packet buffer reads
-------------------

A read request asks for one 32-byte row: ``tm_read_req_addr`` is the row
address and ``tm_read_req_port`` the port that it is for. The traffic manager
accepts every request, at most one each ``fab_clk`` cycle, and returns the row
on ``tm_read_data`` with the same port within 100 ns of the request leaving
the pins. Returns of one port come in request order. Returns of different
ports may interleave in any order.

Each port owns 256 bytes of staging, in which its frames are packed at
8-byte granularity. The block issues a request only when the staging space
that the row fills is free, so read returns never need flow control.
Rows are requested in frame order, frame by frame in the order of the port's
descriptors, and a frame's first row is requested only after its lookup and
translation are done. A refill is a request for a row of a fragment that is
already open, or for the eighth or a later row of any frame. A prefetch is a
request for one of the first seven rows of a frame that has not started.
Within a port, rows always go in frame order. Across ports, refills are
requested before prefetches, and a prefetch is queued only while at most
three requests of the whole block are queued.

PHY adaptation interface
------------------------

Pulls
~~~~~

``phy_pull_valid`` with ``phy_pull_port`` asks for one 16-byte word of the
port's XGEM stream. The PHY may pull any port in any cycle, the same port in
consecutive cycles included. A pull sampled on the rising ``core_clk`` edge
*n* gives ``phy_data_valid`` high with ``phy_data_port`` equal to the pulled
port on edge *n* + 7, and the word on ``phy_data``. ``phy_data_valid`` is low
in every other cycle. There is no other flow control.

The PHY keeps each port within a burst bound: at most *k* + 4 pulls of one
port in any 16 *k* consecutive cycles, for every *k* of 1 or more. Within this
bound, and with read returns within 100 ns, a data word never lacks its bytes.

Downstream frames
~~~~~~~~~~~~~~~~~

``phy_frame_valid`` with ``phy_frame_port`` and ``phy_frame_words`` (*W*, 1 to
16383) announces that the next *W* words of the port form one downstream
frame payload. It applies to the first pull of the port that is sampled on
the same edge or later, which is the frame's first word. It must not be
sampled before the edge that follows the last pull of the port's previous
frame. It is
a protocol error when it comes while the previous frame still has words left,
or when a pull comes with no words left: the port's bit in ``FRAME_ERROR`` is
then set, and the port's stream is unspecified until its next frame start
that follows the rule.

XGEM stream
~~~~~~~~~~~

Each downstream frame of a port is filled exactly by whole XGEM frames. The
first starts at byte 0 of the frame's first word, each starts where the one
before ends, and the last ends at the last byte of the frame's last word. No
XGEM frame crosses the end of a downstream frame. An XGEM frame is an 8-byte
header followed by ``PLI`` payload bytes and 0 to 3 zero padding bytes up to
the next multiple of 4 bytes, so every header starts on a 4-byte boundary. A
header may straddle two words of one downstream frame.

XGEM header
~~~~~~~~~~~

The header is a 64-bit big-endian field, bit 63 first on the line, as in
ITU-T G.987.3, clause 9.1 (XGEM frame header), which ITU-T G.9807.1 uses
unchanged.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Data fragment
     - Idle frame
   * - 63:50
     - PLI
     - payload bytes of the fragment
     - 0, 4, 8 or 12 (bytes of zero payload)
   * - 49:48
     - key index
     - from the lookup
     - 0
   * - 47:32
     - XGEM Port-ID
     - from the lookup
     - 0xFFFF
   * - 31:14
     - options
     - 0
     - 0
   * - 13
     - LF
     - 1 on the frame's last fragment
     - 1
   * - 12:0
     - HEC
     - see below
     - see below

The HEC covers bits 63:13. Bits 12:1 are the remainder of bits 63:13,
followed by twelve zero bits, divided by the BCH(63,12) generator polynomial
x^12 + x^10 + x^8 + x^5 + x^4 + x^3 + 1, bit 63 the highest power. Bit 0 makes
the parity of all 64 bits even.

The same code, shortened to 27 data bits, protects the GPON GEM header, and
two published valid GEM headers, 0xBEDB7532FA and 0x528A739F79, check the
generator. Worked examples for the XGEM header, computed from the definition
above:

.. list-table::
   :header-rows: 1

   * - Frame
     - PLI
     - Key index
     - Port-ID
     - LF
     - Header
   * - data fragment
     - 64
     - 1
     - 0x1234
     - 1
     - 0x0101_1234_0000_2699
   * - idle, 8 bytes
     - 0
     - 0
     - 0xFFFF
     - 1
     - 0x0000_FFFF_0000_299E
   * - idle, 20 bytes
     - 12
     - 0
     - 0xFFFF
     - 1
     - 0x0030_FFFF_0000_38A8

Idle frames
~~~~~~~~~~~

An idle frame is sent wherever a port has no data fragment ready to start.
It starts where the previous XGEM frame ends and ends at the end of that
word. Where that leaves only 4 bytes in the word, the idle frame ends at the
end of the next word instead (PLI 12). An idle frame never crosses the end
of the downstream frame: the rule on 4-byte gaps below keeps this possible.

Data fragments
~~~~~~~~~~~~~~

Frames of one port are sent in descriptor order, each as one or more
fragments. A fragment may start only when the port's frame is ready: its
lookup, translation and FCS correction are done, and one of these holds:

* the frame's remaining bytes are all staged,
* the port's 8 staging rows are all filled with the frame's rows,
* the frame has not started, its first 3 rows are staged, and each other row
  of its first 8 is staged or requested early enough to be staged before
  the burst bound lets the port's pulls reach it (the design plan derives
  the timing), or the eighth row still holds the last row of the frame
  before it,
* the frame has started and was split at a downstream frame end, so its
  rest may be resumed at once.

A row counts as staged at most 6 ns after its return at the pins.

A port sends an idle frame only while its next frame is not ready in this
sense, or as the fill at the end of a downstream frame that the rules below
ask for, or shortly after a fragment completed at a fab reset (Resets, the
``fab_rst_n`` row). Because the first rows of a frame must be staged, or
sure to arrive in time under the burst bound, before its header is sent, a
frame that follows one ending in a partly filled staging row can find its
last rows requested too late and wait one or two pulls of its port. A port
sends no idle frame other than the fill when its frames are all multiples of
32 bytes long, it has a backlog, it is pulled at most once in every 16
cycles, the traffic manager sends a descriptor within 40 ns of each credit
for it, and read returns come within 100 ns.

With *S* bytes left in the downstream frame at the header and *R* bytes of
the frame left to send, the fragment carries all *R* bytes with LF = 1 when 8
+ pad4(*R*) is at most *S* and does not leave exactly 4 bytes, where pad4
rounds up to a multiple of 4. Otherwise the fragment has LF = 0 and carries
the largest count *C* of 1 to *R* - 1 for which 8 + pad4(*C*) equals *S* or
is at most *S* - 8, and *R* - *C* is 5 to 8 or 10 or more. Its payload is
the *C* bytes followed by pad4(*C*) - *C* zero bytes, and the downstream frame
ends right after it or with an idle frame of 8 or 12 bytes. A rest of 1 to 4
or 9 bytes is never left, because a one-word downstream frame could not
carry it, so each frame completes whatever the lengths of the downstream
frames that follow.

Where no count exists, no fragment starts and the downstream frame ends with
idle frames. For frames of legal length this happens only with 8 bytes left.
The rest of a split frame is resumed, at whatever byte of the frame it
starts, as the first data fragment of the port's next downstream frame, once
it is ready as above. Idle frames may come before it while it is not ready,
which happens only in a pull up to 5 ``core_clk`` cycles after the pull of
the word that carries the split fragment's header. The frame that follows a
resumed fragment is ready no sooner than three ``core_clk`` cycles after the
pull that carries the resumed fragment's header, so a resumed fragment of 32
bytes or less, pulled back to back, is followed by an idle frame.

Payload bytes are the frame's bytes from the packet buffer, in order, with two
changes:

* the TCI at bytes 14 and 15 is replaced by the translated TCI, where the
  translation entry is valid, and
* the FCS at bytes *L* - 4 to *L* - 1 is XORed with the FCS correction term,
  so that the FCS stays correct for the rewritten TCI.

Underrun
~~~~~~~~

A data word whose bytes are not yet staged when it is read (possible only
outside the burst bound or the read latency bound) carries zero bytes in
their place, with the TCI rewrite and the FCS correction still applied at
their positions, and sets the port's bit in ``UNDERRUN``. The XGEM framing, PLI
and the following fragments are unchanged.

Flow lookup
-----------

The lookup key is {port, vid, pcp}, 19 bits, port in the high bits. Four
banks, 0 to 3, each hold 256 words of two 64-bit entries, entry 0 in bits
63:0 and entry 1 in bits 127:64. Bank *b* is read at the word given by the
CRC-8 of the key, fed most significant bit first into a register starting at
zero, with the polynomial of the bank:

.. list-table::
   :header-rows: 1

   * - Bank
     - Polynomial
   * - 0
     - 0x07 (x^8 + x^2 + x + 1)
   * - 1
     - 0x1D
   * - 2
     - 0x2F
   * - 3
     - 0x9B

.. list-table:: Lookup entry
   :header-rows: 1

   * - Bits
     - Field
   * - 63
     - valid
   * - 62:44
     - key
   * - 43:28
     - XGEM Port-ID
   * - 27:18
     - ONU-ID
   * - 17:16
     - key index
   * - 15:0
     - reserved, written as 0

A valid entry whose key equals the descriptor's is a hit. Where several
entries hit, the lowest bank wins, and within a bank entry 0. A miss takes
the port's default Port-ID, ONU-ID and key index from ``PORT_DEFAULT`` and
counts a lookup miss.

Tag translation
---------------

The translation table has 2048 entries of 39 bits, addressed by {port,
ONU-ID[6:0]}.

.. list-table:: Translation entry
   :header-rows: 1

   * - Bits
     - Field
   * - 38
     - valid: rewrite the C-tag
   * - 37:26
     - new VID
   * - 25:2
     - PCP map: the new PCP for old PCP *i* is in bits 3 *i* + 4 to 3 *i* + 2
   * - 1:0
     - reserved, written as 0

With a valid entry the new TCI is {new PCP, DEI of the frame, new VID}. With
an invalid entry the frame is unchanged and the FCS term is zero.

FCS correction
~~~~~~~~~~~~~~

The Ethernet FCS is linear, so the FCS of the rewritten frame is the old FCS
XORed with the FCS-style CRC of the change alone. Let *D* be the *L* - 4
bytes that are zero everywhere but bytes 14 and 15, which hold old TCI XOR new
TCI. The correction term is the CRC-32 of *D* computed with the Ethernet
bit order and polynomial but a zero initial value and no final inversion, and
it is XORed into the four FCS bytes in the order in which the FCS is sent.
It depends only on the TCI change and on *L*, and the DEI bit never changes.

Counters
--------

Each port has ``COUNTERS_PER_PORT`` 32-bit counters that wrap and are cleared
only by a core reset.

.. list-table::
   :header-rows: 1

   * - Index
     - Counts
   * - 0
     - frames whose last fragment was sent
   * - 1
     - frame bytes sent in data fragments (payload, without padding)
   * - 2
     - descriptors whose lookup missed
   * - 3
     - non-last fragments sent
   * - 4
     - data words sent with underrun
   * - 5
     - idle frames started

Each event is counted exactly once. A read that meets an increment in the
same cycle returns the value either before or after it. Every counter but
the lookup miss counter moves within 3 ``core_clk`` cycles after the edge on
which the PHY samples the word that carries its event. A fragment end and a
frame end count at the word that ends them, and an idle frame at the word
that holds the first byte of its header.

Registers
---------

The AXI4-Lite port has 16-bit byte addresses and 32-bit registers. Writes
take ``csr_wstrb`` as all ones; partial strobes write the whole register. An
address with no register reads zero and answers OKAY, and a write there is
ignored. Address bits 1:0 are ignored. Bits outside a register's fields read
0 and are ignored on write, and a write to a RO register is ignored and
answers OKAY. Reads and writes may be outstanding together, one of each.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x0000
     - ``ID``
     - RO
     - 0x4453_4601
     - block identifier
   * - 0x0004
     - ``CONFIG``
     - RO
     - ``COUNTERS_PER_PORT``
     - [3:0] counters per port
   * - 0x0008
     - ``STATUS``
     - RO
     - 0
     - [0] core domain in reset, [1] fab domain in reset, [2] ``tm_desc_active``
   * - 0x000C
     - ``UNDERRUN``
     - W1C
     - 0
     - [15:0] sticky underrun of each port
   * - 0x0010
     - ``FRAME_ERROR``
     - W1C
     - 0
     - [15:0] sticky downstream frame protocol error of each port
   * - 0x0020
     - ``TABLE_ADDR``
     - RW
     - 0
     - [10:0] word address, [18:16] table: 0 to 3 lookup bank, 4 translation
   * - 0x0024
     - ``TABLE_CMD``
     - WO
     -
     - write 1 to read the word into ``TABLE_DATA``, 2 to write it from them
   * - 0x0030 to 0x003C
     - ``TABLE_DATA0`` to ``TABLE_DATA3``
     - RW
     - 0
     - word bits 31:0 to 127:96; a translation entry uses bits 38:0
   * - 0x0100 + 8 *p*
     - ``PORT_DEFAULT_ID`` *p*
     - RW
     - 0
     - [15:0] default Port-ID, [17:16] default key index
   * - 0x0104 + 8 *p*
     - ``PORT_DEFAULT_ONU`` *p*
     - RW
     - 0
     - [9:0] default ONU-ID
   * - 0x1000 + 32 *p* + 4 *c*
     - ``COUNTER`` *p*, *c*
     - RO
     - 0
     - counter *c* of port *p*, for *c* below ``COUNTERS_PER_PORT``

The ``UNDERRUN`` and ``FRAME_ERROR`` bits stay set until they are written
with 1 or the csr domain is reset. A core or fab reset keeps them.

A write of 1 or 2 to ``TABLE_CMD`` is answered only when the table operation
is done: the write response follows the table write, and after a read
command ``TABLE_DATA`` holds the word when the response is given. A read of
the translation table sets the ``TABLE_DATA`` bits above bit 38 to 0. The
operation uses a cycle in which the table is not read for a descriptor, and
with traffic at full rate the response comes within 64 ``core_clk`` cycles
of the later of the write's address and data handshakes. Other values do
nothing and answer OKAY, also during a core reset, and ``TABLE_CMD``
reads 0. A lookup that overlaps a write of the entry that it hits gets
either the old or the new entry, and a lookup that misses while its port's
``PORT_DEFAULT`` registers are written gets either the old or the new
default. A ``TABLE_CMD`` with ``TABLE_ADDR`` out of range (a bank word above
255, or a table number above 4) answers SLVERR and does nothing.

The tables have no reset. Every lookup bank word and translation entry that
traffic can read must be written before the first descriptor is sent.

While ``STATUS[0]`` is 1, a write of 1 or 2 to ``TABLE_CMD`` and a
``COUNTER`` read answer SLVERR. A table operation that is in flight when the
core reset is asserted answers SLVERR, or OKAY if it was done first, and a
write answered SLVERR may have been done. All other registers keep working.

Resets
------

Each reset pin is asserted asynchronously and released synchronously inside
the block. While a domain is in reset, no port of that domain accepts a
transfer. A domain's reset is seen by the other domains through two-stage
synchronizers, on assertion and on release, and the resetting domain clears
its state only after 8 cycles of its own clock, by which time its peers have
stopped using the crossings. Each reset must be held low for at least 16
cycles of the slowest clock of the block (26 ns) with ``core_clk`` and
``fab_clk`` running. The resets may be released in any order or together.

A reset of one domain reaches the ports of another domain after the
synchronizer, so those ports stop within 3 cycles of their own clock after
the reset pin falls. A descriptor accepted or a read request issued in those
cycles is legal: the descriptor is discarded by the flush that follows, and
the return of the request is discarded as described below.

The valid outputs ``tm_read_req_valid`` and ``phy_data_valid`` are
registered. Each may still be high on the first edge of its clock after its
own domain's reset pin falls, and the transfer on that edge is made. It is
low from the second edge while the reset lasts.

.. list-table::
   :header-rows: 1

   * - Reset
     - Own domain
     - Seen elsewhere
   * - ``core_rst_n``
     - Slots, lookup and translation results, the result queue, fragment
       state, pull and stream state, staging read pointers and counters are
       cleared. Every frame held is dropped, including frames whose slots
       were already freed. Pulls are ignored and ``phy_data_valid`` stops
       as above. ``phy_frame_valid`` is ignored; after the reset every port
       waits for a frame start. Pulls and frame starts are taken again from
       the third ``core_clk`` edge after the pin rises.
     - ``tm_desc_active`` and ``tm_desc_ready`` fall, requests and credit
       returns stop, the descriptor and request FIFOs and staging are
       flushed. A table or counter access answers SLVERR. ``csr_clk`` keeps
       running.
   * - ``fab_rst_n``
     - Descriptor FIFO, request FIFO, staging and credit state are cleared.
       ``tm_desc_ready``, ``tm_desc_active`` and ``tm_desc_credit_valid``
       fall with the pin, and ``tm_read_req_valid`` stops as above. The
       port and address outputs are not defined while their valid is low.
     - A fragment already started is completed to its PLI with zero bytes,
       at the TCI and FCS positions too. It counts in counters 0, 1 and 3
       as its header gives and is not an underrun. Up to 8 ``core_clk``
       cycles after the pull of the completion's last word, the port may
       send idle frames while its next frame is ready.
       Every frame whose first row has been requested is dropped, whether it
       has started or not, and a slot that still holds such a frame is freed.
       A frame whose first read request had been granted inside the block
       but had not reached the pins may be either dropped or sent. A frame
       whose first row has not been requested stays in its slot and is
       fetched from its first row after the reset.
   * - ``csr_rst_n``
     - Registers return to their reset values and the AXI4-Lite port is
       idle; a transaction in flight is lost. ``csr_awready``,
       ``csr_wready``, ``csr_arready``, ``csr_bvalid`` and ``csr_rvalid``
       fall when the pin falls. Transfers are taken again from the second
       or third ``csr_clk_out`` edge after the pin rises.
     - Traffic, tables and counters continue unchanged. A table operation
       in flight may or may not be done.

After ``core_rst_n`` or ``fab_rst_n`` ends, ``tm_desc_active`` stays low, no
request is issued and every read return is discarded for 128 ``fab_clk``
cycles (160 ns, more than the 100 ns read latency). ``tm_desc_active`` then
rises within 8 more ``fab_clk`` cycles, and the credits of the free slots are
returned as above.

``csr_clk`` is stopped only while all three resets are asserted together.
