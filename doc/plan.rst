Balloch-DSF design plan
=======================

Balloch-DSF is the downstream VLAN-to-XGEM mapper and framer of a 16-port
XGS-PON OLT. One instance serves all 16 ports. It takes frame descriptors
from the traffic manager, looks up each flow, rewrites the frame's C-tag,
fetches the frame from the packet buffer and sends it to the PHY adaptation
layer as XGEM frames, one 128-bit word per ``core_clk`` cycle (159.25 Gb/s at
1244.16 MHz). What is seen at the ports and registers is defined in the
interface specification.

The block is built flat in ASAP7, with the top module and the only sign-off
level both named ``balloch_dsf``. About 50,000 cells and 13 macros place and
route in one run, and a flat clock tree lets the regionally gated
``core_clk`` trunk be balanced across all regions in one build.

Units and data flow
-------------------

A descriptor arrives on ``fab_clk`` and crosses to ``core_clk`` through the
descriptor FIFO. It is written into one of its port's two slots, which it
keeps until the read request for the frame's last row has been granted. Lookup and translation
run on held descriptors in arrival order, one per cycle, and write the
Port-ID, key index, new TCI and FCS correction term back into the slot.
Fetch then requests the frame's rows from the packet buffer into the port's
staging rows. When the first row is granted, the fields that the send needs
move into the port's result queue, and segmentation takes the frame over
from there. On each pull segmentation decides
whether the word carries an idle frame, a header or data. The pull pipeline
reads staging, rotates the bytes into place, merges the header, the new TCI
and the FCS correction, and loads the output register. When the last row
has been granted, the slot is released and its credit is returned to the
traffic manager, while the frame is still being sent from the result queue.

.. list-table:: Units
   :header-rows: 1
   :widths: 18 22 22 38

   * - Unit
     - RTL module
     - Clock and region
     - State
   * - descriptor intake
     - ``desc_intake``, ``async_fifo``
     - fab write side, core read side ungated
     - FIFO of 8 descriptors (512 flops, write-enable gated)
   * - descriptor holding
     - ``desc_hold``
     - core, ``desc``
     - 32 slots of about 110 bits
   * - flow lookup
     - ``flow_lookup``, ``lookup_hash``
     - core, ``lookup``
     - 4 x fakeram_256x128
   * - tag translation and FCS term
     - ``tag_translate``, ``fcs_term``
     - core, ``translate``
     - fakeram7_2048x39
   * - segmentation and fetch requests
     - ``frame_path``, ``xgem_hec``
     - core, ``segment``
     - 4 x fakeram_256x64, about 1,000 flops
   * - result queue
     - ``fetch``, ``segmenter``
     - core, ``segment``
     - 4 entries a port, 64 x 96 flops, the arrival time of each
       staging row (16 x 8 x 9 flops) and the lane count of each request
       (16 x 16 x 2 flops)
   * - fetch issue
     - ``frame_path``
     - fab
     - request FIFO of 8 entries
   * - staging
     - ``frame_path``, ``regfile_staging``
     - fab write side, core read side in ``stage_read``
     - 4 x fakeregfile_128x64
   * - output aligner
     - ``frame_path``
     - core, ``stage_read``
     - about 600 flops
   * - pull control, idle generator, output register
     - ``frame_path``
     - core, ungated
     - about 400 flops
   * - counters
     - ``counters``
     - core, ``counters``
     - ``COUNTERS_PER_PORT`` x 16 x 32 flops (1,024 at the default of 2)
   * - registers
     - ``csr_regs``
     - csr
     - about 800 flops
   * - clocks and resets
     - ``clock_reset``
     - all
     - divider, root muxes, six clock gates with enable registers, reset
       synchronizers, peer flags, quiet counter

The tag rewrite changes bytes that the Ethernet FCS covers. The change in
the FCS depends only on the TCI change and the frame length, so it is
computed once per frame beside the translation and applied to the four FCS
bytes in the aligner. Register access to the lookup banks and the
translation table shares their read and write path and takes a cycle in
which no descriptor uses the table.

Slot release and result queue
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A slot is released when the read request for its frame's last row has been
granted and the frame holds a queue entry, not when the frame has been sent.
Everything that the send still needs lives in the port's result queue: the
length, queue, Port-ID, key index, new TCI, rewrite flag, FCS correction and
the ring lane of the frame's first byte, 96 bits in all. The address stays
in the slot, because only fetch uses it. The first row is requested only once
the slot's lookup, translation and FCS correction are done. The slot keeps
the ring lane of that first row, and the frame takes the next entry of its
port as soon as one is free, the older slot first, so the queue keeps the
order of the ring. A request never waits for an entry, and a slot
that waits for one is released once it has it.

An entry is freed when the frame's last word has left the address stage and
its rows have all been requested. When a frame becomes the port's waiting
frame, segmentation copies the fields that the aligner reads into a register
of its own for the port, and again into a register for the frame in progress
when its first fragment starts. The select stage therefore reads the two
frames of the pulled port like any other port state, through a 16-way
multiplexer, and the queue is read only by a 4-way multiplexer when a frame
is loaded.

The queue depth follows from staging. A frame has at least 64 bytes, so it
takes at least 8 of the port's 32 lanes. The oldest frame may hold only its
last lane, so up to five frames can hold lanes at once, and the fifth then
waits for an entry until the oldest frame ends, which takes at most its two
last pulls. Only the entry waits. Its rows are requested on time, so the
wait costs nothing at the pins. Four entries a port, 64 in all, hold 6,144
flops with their write enables.

With the queue, a port has up to six frames in the block: two in slots and
four in the queue. For an endless backlog of 64-byte frames on one port
pulled every 16 cycles, each frame is 72 bytes of stream, 4.5 words or 72
cycles. Four staged frames cover 288 cycles, and a row requested when a row
frees is back within the 125.3 ns (156 cycles) of the loop below. A slot is
filled again after the credit, the traffic manager's answer, the descriptor
crossing and lookup, about 70 cycles with a traffic manager that answers
within 40 ns, while the other slot's frame still waits for rows, so the fetch
side never runs dry. Under the old release point the same port reached about
63% of its line rate.

A fab reset drops every frame whose first row was requested, started or not,
because the slot of a frame whose last row was requested no longer holds
its address. Slots that still hold such a frame are freed. A frame whose
first row has not been requested stays in its slot and is fetched again.

The queue, its write multiplexers, the copies for the select stage, the
arrival times of the staging rows, the start checks and the return register
add 49,046 cells and 7,945 um2 of standard cells with scan: synthesis gives
124,614 cells and 19,836 um2 after the scan flop swap. With the outline fixed
at RTL freeze, starting utilization rises from 52.0% to 68.6%.

Memories
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 8 22 16 38 16

   * - Count
     - Kit macro
     - Size (um)
     - Use
     - Region
   * - 4
     - fakeram_256x128
     - 16.72 x 84.0
     - d-left lookup banks, two 64-bit entries a word, 2,048 flows
     - ``lookup``
   * - 1
     - fakeram7_2048x39
     - 20.33 x 166.6
     - translation, 128 ONUs for each of 16 ports
     - ``translate``
   * - 4
     - fakeram_256x64
     - 16.72 x 42.0
     - fragment state, 64 queues for each of 16 ports
     - ``segment``
   * - 4
     - fakeregfile_128x64
     - 8.36 x 33.6
     - staging lanes, 1R1W, 8 rows of 32 bytes per port
     - write on ``fab_clk``, read in ``stage_read``

Every macro stands behind a wrapper module, and its clock pin is on its
region's gated clock. Register file *i* holds lane *i* of each staging
row, and its address is {port, row}. Ring lane *x* of a port is lane *x* mod
4 of row *x* / 4 mod 8. The macros
have typical-only timing, so sign-off derates them by 10%. Their
clock-to-output of 0.218 ns (0.240 ns derated) is followed by a register
before any logic. Every figure that rests on these models is an estimate.
The kit's fakeregfile model has the wrong ports and its fakeram models OR
each write into the stored word, so the block simulates with its own models,
written from the kit's LEF and Liberty pin lists.

Pull pipeline
-------------

A pull is taken from the pins on edge *n* and passes seven registers, one per
stage. Stage *k* is loaded on edge *n* + *k*, and the PHY adaptation samples
the word on edge *n* + 7.

.. list-table::
   :header-rows: 1
   :widths: 8 20 72

   * - Stage
     - Register
     - Work in front of it
   * - 0
     - capture
     - ``phy_pull_*`` and ``phy_frame_*`` sampled at the pins
   * - 1
     - select
     - port state read and updated, slot kind chosen (idle, header, data)
   * - 2
     - address
     - staging row and byte offset for each lane, header fields and HEC
   * - 3
     - staging read
     - regfile read on the ``stage_read`` clock
   * - 4
     - read data
     - regfile output registered
   * - 5
     - rotate
     - 32-byte lane window rotated by dword and byte to the 16 bytes of the word
   * - 6
     - output
     - header merge, TCI rewrite, FCS correction, idle fill, output register

The same port may be pulled on consecutive cycles, so every per-port value
that a pull changes is held in flops and updated at the select stage within
one cycle. These values are the words left in the downstream frame, the bytes
left in the fragment, the staging read offset, the fragment end, the 4-byte
carry and the second half of a straddling header. A frame start takes effect
at the select stage of the first pull of its port sampled on the same edge or
later, and the words-left count is then loaded from ``phy_frame_words``. The
words-left count moves on every pull, idle or not, so it stays on the ungated
branch. A slot-kind shift register for stages 1 to 5 is ungated as well, so
the idle fill and the output register never depend on a gated region being
open.

A 16-byte word can end one frame and start the next. With a padded end at
word offset 4 the word holds the old frame's last 4 bytes, the new 8-byte
header and the first 4 bytes of the new frame. The two frames then share a
staging lane and need different shift amounts, so each port keeps a 4-byte
carry. The pull before the shared word loads the old frame's last bytes into
the carry, and the shared word needs one staging read and one rotation.

Headers start on 4-byte boundaries, so a header at word offset 12 straddles
two words of one downstream frame. The header and its HEC are formed at the
address stage of the first word, and its last 4 bytes are kept for the
port's next pull, which may come on the next cycle. Idle frames need no HEC
logic, because only four idle headers exist (PLI 0, 4, 8 and 12), and the
idle generator holds them as constants.

The segmenter never leaves exactly 4 bytes before a downstream frame end,
since the smallest XGEM frame is 8 bytes, and never leaves a rest of 1 to 4
or 9 bytes, which a one-word downstream frame could not take. It finds the
fragment count of the interface specification from the waiting frame's
dword need *N* (header and padded rest) against the dwords *D* left from
the header, and from the two low bits of its rest *R*:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Case
     - Count
     - End of the downstream frame
   * - *N* <= *D* and *D* - *N* is not 1
     - *R*, LF 1
     - unchanged
   * - *D* - *N* = 1, *R* not 1 more than a multiple of 4
     - *R* - 5
     - 8-byte idle frame
   * - *D* - *N* = 1, *R* 1 more than a multiple of 4
     - *S* - 20
     - 12-byte idle frame
   * - *N* - *D* = 1, *R* not 1 more than a multiple of 4
     - *R* - 5
     - fragment
   * - *N* - *D* = 1, *R* 1 more than a multiple of 4
     - *S* - 17
     - 8-byte idle frame
   * - *N* - *D* = 3, *R* 1 more than a multiple of 4
     - *S* - 9
     - fragment
   * - any other *N* > *D*
     - *S* - 8
     - fragment

A split fragment's PLI is its dword count less a cut of 0 to 3 bytes, the
cut bytes of its last dword are zero, and the rest is resumed from the byte
after the cut. Read positions are kept in bytes, the rotate stage shifts by
0 to 3 bytes after the dword select, and a lane is freed only once every
frame byte in it has been read, so a lane shared by a cut and its rest is
freed with the rest.

Staging and the refill loop
---------------------------

Each port owns 8 staging rows of 32 bytes, 256 bytes in all. A row has four
8-byte lanes, one in each register file, so a port's staging is a ring of 32
lanes. A read request returns one 32-byte row of the packet buffer, which
holds 32 bytes of one frame, and the return fills 4 consecutive lanes of the
ring, or fewer for the frame's last row. Frames are packed: a frame starts on
the lane after the last lane of the frame before, so a frame boundary leaves
at most 7 bytes of the ring unused. Where a frame starts at lane *L* of a
staging row, each of its returns is written rotated by *L* lanes across two
staging rows, lanes *L* to 3 of one row and lanes 0 to *L* - 1 of the next.
Each register file has its own write address and write enable, so a return
is still one write cycle, and the lanes of a last row beyond the frame end
are not written.

A port pulled on every cycle drains a row every two cycles, much faster than
a refill returns, so the staging size rests on two bounds of the interface
specification. The PHY adaptation pulls a port at most *k* + 4 times in any
16\ *k* consecutive cycles, and the traffic manager returns a row within
100 ns of the request leaving the pins. A fragment starts only when its
remaining bytes are staged, or the port's ring is full of its frame, or, for
a frame that has not started, each of its first eight rows is staged or will
arrive before it can be needed (below). The ring is full when no further row
fits and every requested row has been written. From then on, every row the
fragment still needs is a refill, raised when the lanes it fills are freed.

A port whose ring has no room for another full row is streaming, and a row
that it raises when lanes free is a refill, whichever frame it belongs to.
The eighth and later rows of any frame are refills as well. A port that
leaves room unrequested, because no frame is ready to fetch, stops
streaming, and until its ring is full again its requests for the first 7
rows of a frame are prefetches.

Lane accounting
~~~~~~~~~~~~~~~

A row's lane count is 4, except for a frame's last row, which has
ceil((*length* mod 32) / 8) lanes (4 where the length is a multiple of 32).
The lane count of each request travels with it through the request FIFO,
and the fab side records it, as it issues the request, in a table of 16
entries a port, indexed by the port's request number modulo 16. The table is
read on both sides of the crossing.

.. list-table:: Staging counters, each per port
   :header-rows: 1
   :widths: 22 16 16 46

   * - Counter
     - Clock
     - Unit
     - Moves
   * - issued lanes
     - core
     - lanes
     - by the lane count at each grant
   * - request number
     - core
     - requests
     - by one at each grant
   * - issued requests
     - fab
     - requests
     - by one at each issue, the table's write index
   * - fab lane pointer
     - fab
     - lanes
     - by the table entry of each return, at the return
   * - write count
     - fab, Gray to core
     - returns
     - by one at each return
   * - written lanes
     - core
     - lanes
     - by the table entry of each return seen through the write count
   * - read lanes
     - core
     - lanes
     - by the lanes freed at the select stage

The write count keeps moving by one a return, so it crosses to the core in
Gray code through the same synchronizer as before, and the core turns it
into written lanes. The core reads a table entry only for a return that the
synchronized write count shows, so the entry was written before the request
left the pins, and an entry is written again only for the request 16 later,
which is not granted until the core has counted the earlier return. Fetch
holds a port to at most 15 requests outstanding for this. The requests
outstanding all lie in the port's 32 lanes, so a port has at most 11 of them,
in frames of 65 bytes (rows of 4, 4 and 1 lanes), and the limit never binds.

A request is granted when its lanes are free, that is when the issued lanes
less the read floor plus its own lane count is at most 32. The read floor is
the lower of the read and written lanes, so lanes that an underrun has read
past stay in use until their return lands. Lanes are freed at the select
stage by the pull that takes their last byte, and the partly used last lane
of a frame by the pull that ends the frame. Frames start on a lane, so a word
frees at most 3 lanes of one frame and at most 4 when it ends one frame and
starts the next. The staged check of the pull pipeline compares the ring
lane of each byte read with the written lanes.

Needed time
~~~~~~~~~~~

A row's request is raised when the last of its lanes is freed. That lane lies
32 lanes before the row's last lane, and the row's first byte is 3 lanes
below its last lane, so the row begins 225 bytes after the last byte of the
lane whose free raised it, exactly as with whole rows. A word carries at most
16 of them, so at least 14 more pulls of the port come before the word that
needs the new row, 15 pulls in all counting the one that freed it. The burst
bound allows at most 14 pulls in any 160 cycles (*k* = 10), so the new row is
needed no sooner than 160 cycles, 128.6 ns, after its lanes were freed.
Lanes are counted as freed at the select stage of the pull and checked at
the select stage of the pull that needs them, so the stage offsets cancel.
Freeing at select is safe because no return can arrive in the two cycles
before the staging read of that pull.

For a fragment that starts when the ring is full of its frame, the first row
not yet staged begins at least 29 lanes after the lane of the fragment's
first byte, 225 bytes for a fragment that starts 7 bytes into a lane, so it
is needed no sooner than the 160-cycle bound above allows, and its request is
raised only at a free. A frame that was split resumes in the next downstream
frame without a start check, because every row it still needs was raised at
a free of its own ring, and the bound holds for a resume at any byte of the
frame.

Start rule
~~~~~~~~~~

The third start condition lets a frame start while some of its rows are on
their way, which a backlogged port needs at every frame boundary. The rows of
the next frame *B* land in the lanes that the end of the frame before, *A*,
frees. *B*'s row *j* fills the 4 lanes that lie 32 lanes earlier in the ring,
so its request can be raised once *A* has at most 8 (28 - 4\ *j*) - *u*
bytes left, where *u* (0 to 7) is the unused part of *A*'s last lane: 25 to
32 bytes for row 6, 57 to 64 for row 5, 89 to 96 for row 4 and 121 to 128 for
row 3. With each frame on fresh rows the same request waited until *A* had
at most 32 (6 - *j*) + *m* bytes left, *m* (1 to 32) being the bytes in
*A*'s last row, so row 6 was often raised only a pull before the header.

Under the burst bound the header pull may be followed by four pulls in the
next cycles, so the first 3 rows must be staged. Row *j* (3 to 7) is read no
sooner than the (2\ *j* + 1)-th pull from the header, which the burst bound
places at least 32\ *j* - 64 cycles after it, or 32\ *j* - 48 cycles when
the header stands at byte 8 or 12 of its word and carries no payload. The
exception is a last row that holds only the frame's last 1 to 4 bytes. With
the header at byte 8 those bytes fall at the start of a word that ends the
frame, so the pull before loads them into the 4-byte carry, and that row
keeps the 32\ *j* - 64 deadline. For
each request fetch records the latest arrival at the select stage when it is
granted: 110.7 ns (138 cycles) with an empty request queue, the loop below
without the queueing and the raise, plus 1.25 ns for each request ahead,
counted as 2 cycles, and 2 cycles of margin, kept in units of two cycles
and rounded up. The arrival is kept by the
staging row of the request's first lane. Where two requests start in one
staging row, a frame's short last row and the next frame's first row, the
later one overwrites the earlier, and because returns of one port come in
request order its arrival also bounds the earlier one. An entry is read only
for a row that has been granted and pushed, because an older request's entry
for the same staging row would look in time. The frame is ready when each of
rows 3 to 6 that is not staged has been granted and arrives no later than
its first read, with 2 cycles allowed for the check running ahead of the
header. Row 7 fills the 4 lanes before *B*'s first lane, which hold *A*'s
last lane. It passes when it has been granted or when the ring has no room
for a full row while rows 0 to 6 are granted, since only *A*'s last lanes
can then hold it back. It is raised as a refill, ahead of every prefetch,
when the pull that ends *A* frees those lanes, and arrives within the
156-cycle loop, against 32 x 7 - 64 = 160 cycles.

With the grant of row *j* at least 8 (28 - 4\ *j*) - 7 bytes of the port
before the header, the rule needs 203 - 32\ *j* cycles plus 2 for each
queued request: 11, 43, 75 and 107 cycles for rows 6 to 3 with an empty
queue. The workload's ports are pulled about once in 16 cycles, a byte a
cycle, so rows 6 to 3 are raised about 25, 57, 89 and 121 cycles ahead and
each condition holds with about 14 cycles to spare. A boundary now waits only
where the port's pulls just before the header came faster than that or the
request queue held more than 7 requests. With fresh rows, row 6 was raised
*m* cycles ahead, so about a third of the boundaries of frames of 7 or more
rows waited one or two pulls, each an idle frame, which is the 1.4 to 4.2
Gb/s of idle frames of release 1.1 (``runs/queue-1.rst``).

The workload run should therefore send idle frames well under the 1.6 Gb/s
goal, and its payload should rise by about the idle frames removed, from
154.21 Gb/s towards the 155.78 Gb/s that headers, padding and the fill at
downstream frame ends leave. The traffic manager model of the workload run
answers a read within the 100 ns bound at random, so the figures hold at
the mean latency, not at the bound. The rule still counts time from the
header alone, so a burst of pulls just before a header can cost one or two
idle frames at that boundary. Measured on the workload run, seeds 1 to 8,
the idle frames are 0.06 to 0.15 Gb/s and the payload 155.57 to 156.03 Gb/s
(``runs/queue-2.rst``).

Cost
~~~~

The table holds 16 x 16 x 2 flops behind one write-enable clock gate for each
port, storage gates on the ``fab_clk`` tree like those of the descriptor
FIFO. A first version wrote the table on the core side, behind gates under
the ``segment`` gate, and the clock tree did not balance those nested gates
(route-17). The fab side adds 16 x 4 flops of issued requests and 16 x 5
of lane pointers, the core side 16 x 12 of written lanes and 16 x 9 of
issued lanes. Because a port never has more than 15 requests outstanding,
the write count that crosses to the core, the request numbers and the
requests seen need only 4 bits, where release 1.1 crossed a 10-bit row
count. The ring bases are 9 bits, and the read and written lane counts 12
bits, for an underrun of a whole frame. The read floor is combinational,
and the arrival times are 8 bits in units of two cycles. The change then
adds 228 flops in all, and the rotation a 4-way multiplexer on the 256
return bits between the return register and the register files. Synthesis
gives 557.8 um2 more cells than release 1.1 (30,543.9 to 31,101.7 um2 with
the macros, before the scan swap), and the floorplan check gives 69.8%
starting utilization of the frozen outline, against the 70% limit that
the check then held. The
first packed RTL took 1,097 um2 and 71.0%. The hold buffers are added after
the floorplan and cannot recover that figure.

Flush, reset and underrun
~~~~~~~~~~~~~~~~~~~~~~~~~

A fab reset or a stop of the core domain clears the write count and the fab
lane pointers on the fab side, and the request numbers, issued lanes,
written lanes and read lanes on the core side, as the row counts were
cleared before, so each ring restarts at lane 0 on both sides. Frames whose
first row was requested are dropped as before. The rest of a dropped frame's
open fragment is sent as zero bytes and frees no lanes, so the read lanes
stay at 0 until the port's next frame. A core reset alone clears the
core side while the fab side is flushed through the crossing, and the flush
ends before the core domain requests again. Beyond the burst bound or the
latency bound a word can find its bytes missing. It is then sent with zero
bytes inside the promised PLI and sets the port's underrun status, and the
read floor keeps the lanes read past in use until their returns land, so
framing and the ring are kept.

Refill queueing
~~~~~~~~~~~~~~~

Refills of open fragments have priority over prefetches (rows of frames that
have not started), and a prefetch is granted only while no refill waits and
at most 3 requests are queued. Among the refills, those of the ports with the
fewest rows requested ahead of their reads go first, round robin among them,
and the other refills follow in round robin. The rows ahead of a port are its
issued lanes less its read floor, counted in whole rows, and they order the
refills by deadline, because under the burst bound the port with the fewest
rows ahead is the one whose next row is needed soonest. The order is taken in
the candidate stage: a level set records, a cycle earlier, the fewest rows
ahead of any port with a waiting refill, and a refill is marked urgent when
its port has no more than that. The arbiter only chooses between the urgent
and the other refills.

The refill that needs the whole loop below is raised at the free by the first
pull of a burst of its port, and its row is needed 160 cycles later. The
burst's next pulls follow on the next cycles. A full row is raised with at
most 28 lanes ahead, and three more pulls leave 22 lanes (5 rows), so the
refill is urgent at most 4 cycles after its raise, counting the register of
the level set and that of the mark. It is then granted at the first room in
the request FIFO. A grant needs at most 7 requests queued, so the requests
ahead of the refill are at most the 8 that the FIFO holds, plus one for each
place freed before the refill is urgent. The fab side frees at most 3 places
in those 3.2 ns, so at most 11 requests are issued between the raise and the
refill, which is what the loop allows.

This bound needs one assumption: while the refill waits, no other port with a
waiting refill has 5 rows ahead or fewer. It holds for the ports that are
pulled at most once in 16 cycles, since each pull takes 2 lanes and their
refills are granted within two pulls, so they keep at least 6 rows ahead. It
holds with 65-byte frames on the other 15 ports in step, which raise 3 rows in
4.75 pulls, 0.63 requests a core cycle against the 0.645 that the fab side
issues, and keep the request FIFO near its depth. Each further port that
bursts at the same time and is as urgent adds one request, 1.25 ns. The loop
table counts the pointer crossing of the refill after the requests ahead,
although the crossing runs while they are issued, so the table holds 3.75 ns
that covers up to 3 such ports. A refill of a port with more rows ahead can
wait much longer, but its row is needed later by at least the two pulls of
each extra row. The margin rests on this order and on the grant limit, so no
register may be added to the loop and the request side must not hold urgent
refills back.

Release 1.1 granted a prefetch only while at most one request was queued.
With packed staging more ports stream, and their refills kept the queue
above one request for long stretches, so a port that had stopped streaming
could wait more than 1,000 cycles for the prefetches of a long frame (the
start of the workload run, seed 7). Three queued requests let those
prefetches through and keep the wait of a refill within the loop.

A refill is either raised at the free of its lanes, by a port that is
streaming, or it is the eighth or later row of a frame. The second kind comes
later than the free only for a frame whose port had stopped streaming, and
then only after that frame's first 7 rows, which pass the two-prefetch limit
one at a time. When several ports that had stopped streaming receive long
frames together, their prefetches rotate over the ports and each sixth-row
prefetch can be followed at once by its frame's eighth-row refill. A model of
the request queue with 8 streaming ports and 8 such ports gave a refill at
most 8.7 requests ahead, within the 11 that the loop allows, with the
prefetch limit of release 1.1. That model was not run again with the limit
of 3 queued requests.

Loop time
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Step
     - Cycles
     - ns
   * - refill raised and written into the request FIFO
     - 2 core
     - 1.61
   * - requests ahead of it
     - 11 fab
     - 13.75
   * - request FIFO pointer synchronizer
     - 3 fab
     - 3.75
   * - FIFO read and issue register to the pins
     - 1 fab
     - 1.25
   * - traffic manager read latency, at its bound
     -
     - 100.00
   * - return register by the north pins
     - 1 fab
     - 1.25
   * - staging write and write pointer update
     - 1 fab
     - 1.25
   * - write pointer synchronizer to the select stage
     - 3 core
     - 2.41
   * - total
     -
     - 125.27

The synchronizers take two or three cycles of their clock, and the table
takes three. Packing adds no register to the loop: the fab side reads the
lane count and rotates the return in the cycle of the staging write, and the
core adds the lane count of a newly written request to the written lanes in
the cycle that the synchronizer shows it. The loop needs 125.3 ns against
128.6 ns available, a margin of 3.3 ns at the 11 requests ahead that an
urgent refill can find (Refill queueing). The pointer crossing of the refill
runs while the requests ahead are issued, so the table is pessimistic by up
to 3.75 ns when requests are queued. Beyond the burst bound or the latency bound a data word can
find its bytes missing, and it is then sent with zero bytes inside the
promised PLI and sets the port's underrun status, so framing is kept.

At the frame boundaries of a backlogged port the new frame's first 7 rows
were requested while the frame before was being sent, as its lanes freed,
so the new frame is normally ready when the one before ends. Idle frames are
then only the fill at the end of a downstream frame.

Workload throughput
~~~~~~~~~~~~~~~~~~~

With every port backlogged the block sends one word a cycle, 159.25 Gb/s,
and only headers, padding and the fill at downstream frame ends are not
payload. The workload's lengths are uniform over 64 to 127 bytes (40% of
frames), 128 to 511 (30%) and 512 to 1518 (30%), a mean of 438.55 bytes, and
each frame adds an 8-byte header and 1.50 bytes of padding on average, so
97.880% of the stream is frame bytes. Each downstream frame, uniform over
200 to 1500 words (mean 850, 13,600 bytes), splits one frame and adds one
8-byte header, a further 0.059%. The payload is then 155.78 Gb/s. The fill
at a downstream frame end is 8 bytes where the last fragment would leave 4
or 8 bytes, well under 0.1 Gb/s.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 14 36 18 18

   * - Clock
     - Period (ps)
     - Source
     - Leaf insertion
     - Setup uncertainty
   * - ``core_clk``
     - 803.755
     - south pin, PON reference PLL
     - 350 ps
     - 25 ps
   * - ``csr_clk``
     - 1607.51
     - ``core_clk`` divided by two on the block, forwarded on ``csr_clk_out``
     - 420 ps from the ``core_clk`` pin
     - 40 ps
   * - ``fab_clk``
     - 1250
     - north pin, traffic manager, asynchronous to both
     - 350 ps
     - 35 ps
   * - ``scan_clk``
     - 5000
     - west pin, scan shift only
     - none
     - 100 ps

Hold uncertainty is 8 ps for every clock. Skew within each domain is at most
80 ps, across regions included.

Root cluster
~~~~~~~~~~~~

The ``core_clk`` pin is on the south edge below the block's centre. Within
20 um of the pin stand the scan root mux, a trunk buffer, the six clock gates
(ICGx2_ASAP7_75t_R behind ``clock_gate``), their enable registers, the root
of the ungated branch and the ``csr_clk`` divider. Each tree root, that is
``core_clk`` after its pin, ``fab_clk`` after its pin and ``csr_clk`` after
the divider, has a ``clock_mux`` (AO22 with an inverted select) that selects
``scan_clk`` when ``test_mode`` is high. ``test_mode`` changes only with the
clocks stopped.

The gate clock pins see the clock at about 80 ps. An AO22 mux, a trunk
buffer and a splitter put them at about 102 ps when the cluster is spread
out, and an LVT gate then adds 19 to 37 ps, past the 120 ps limit at the gate
outputs. The cluster is therefore kept within 20 um of the pin, and its ten
or so cells may be SLVT, since an all-LVT chain reaches about 125 ps.

Each gate output drives its region's own trunk and leaf tree, which has
230 ps from the gate output to its farthest leaf. The region trees are built
separately, so each is balanced to one common insertion target, about
300 ps, with delay cells added on the short branches, following "Design of
On-chip Bus of Heterogeneous 3DIC Micro-processors", section 5.2.2. The
ungated branch is balanced to the same target, and macro clock pins are
balanced with the registers of their region. This keeps the skew between
regions within 80 ps.

.. list-table:: Insertion budget, ``core_clk`` and ``csr_clk``
   :header-rows: 1
   :widths: 46 18 36

   * - Point
     - Limit
     - Plan
   * - gate clock pins
     -
     - about 80 ps
   * - gate outputs
     - 120 ps
     - at most about 117 ps (80 ps plus an LVT gate)
   * - region and ungated leaves
     - 350 ps
     - about 300 ps, every region to one target
   * - divider clock pin
     -
     - about 100 ps, outside leaf balancing
   * - ``csr_clk`` leaves
     - 420 ps
     - about 330 ps

Clock gates
~~~~~~~~~~~

Each gate's enable comes straight from one enable register placed beside the
gate, with no logic after it. The register is an ordinary leaf of the
ungated branch at about 300 ps, and the gate's clock pin sees the clock at
about 80 ps, so the enable path has 804 + 80 - 300 - 25 = 559 ps. The 5%
derate takes about 15 ps on the launch clock and 4 ps on the capture clock,
and the gate's enable setup is 60 to 80 ps at SS, which leaves about 460 ps
for the register's clock-to-output and the wire. The wake logic in front of
the enable register is an ordinary full-cycle path.

A wake term that first rises after edge *n* is loaded into the enable
register on edge *n* + 1, and the gate passes edge *n* + 2. A region thus
clocks from the second edge after its wake condition. Every wake term
includes the region's own pipeline-valid bits, so a region closes only after
its last operation has left it.

.. list-table:: Regions
   :header-rows: 1
   :widths: 16 84

   * - Region
     - Wakes when
   * - ``desc``
     - the descriptor FIFO is not empty, a lookup result or a slot release
       is due, or a credit is owed
   * - ``lookup``
     - a held descriptor awaits lookup, or a register table access is pending
   * - ``translate``
     - a lookup result is due, or a register table access is pending
   * - ``segment``
     - any port has a held descriptor, an open fragment or a saved fragment
       to resume
   * - ``stage_read``
     - a held descriptor has its first rows staged, a fragment is open, a
       split frame waits to resume, or a header or data word is in stages 1
       to 5. A rest may be resumed with none of its bytes staged after a
       late return, and its header must still be sent
   * - ``counters``
     - a counter event is two cycles from its counter, or a register counter
       access is pending

All six enables are also forced on while the core domain is stopping or in
reset and while a crossing flush is active, so that synchronous resets and
flushes act in every region. The force enters in front of the enable
register like a wake term. In shift mode ``test_mode`` drives the gates' SE
pins, so every region is clocked.

The ungated branch contains pull capture, the per-port words-left counts,
the slot-kind shift register, the idle generator, the output register, the
enable registers, the core read side of the descriptor FIFO, the first two
stages of the counter event pipeline, and the core-side reset and peer flag
synchronizers. At idle (no descriptors, every port sending idle frames) only
this branch, the ``fab_clk`` registers without a storage gate and the
``csr_clk`` tree run. With 4
counters per port the gated regions hold about 7,200 flops (slots 3,520,
counters 2,048, segmentation 1,000, aligner 600) against 400 to 1,000 on the
ungated branch, 88 to 95% gated. At 2 counters per port the share falls to
86%, so the ungated branch must stay below about 1,000 flops. These were
the plan's estimates. The routed design at 2 counters per port has 94.1% of
its ``core_clk`` flops behind a regional gate (trunk report of run route-2),
because segmentation and staging hold far more gated state than estimated.

Fab-side storage gates
~~~~~~~~~~~~~~~~~~~~~~

The ``fab_clk`` tree carries write-enable clock gates of its own, behind the
same ``clock_gate`` wrapper. Each of the eight descriptor FIFO entries has a
gate that opens only for a write into that entry, and the staging write
counters and their Gray copies (320 flops) have one that opens for a
written read return or a flush. The read return is taken into a register of
260 flops by the north pins, whose gate opens only while
``tm_read_data_valid`` is high. The traffic manager may drive any data on
the return bus between returns, and with the register by the pins that data
reaches only the pin buffers and the register inputs, not the 256 wires to
the staging lanes in the centre. ``test_mode`` forces them on. Their enables
come from logic in the cycle of the write, so the enable path starts at the
traffic manager's inputs and is an ordinary full-cycle path.

Each gate has its own tree, which puts its registers later than the 102 fab
registers without a gate. After the trees are built every gate gets a
buffer ahead of its clock pin, hung from the fab tree level that brings its
registers nearest to the others. Hung at the root, the read-return gate's
tree still ends about 170 ps after the registers without a gate, so the fab
branches are then brought to one insertion target, the latest gated tree's
centre: each shorter gated tree gets delay buffers behind its gate, and the
registers without a gate get them between the fab root and their own tree,
as the ``core_clk`` regions do. Without that step the fab domain spread by
122.3 ps and its port registers by 81 ps about their mean (run signoff-6);
with it the fab leaves span 260.3 to 318.9 ps (skew 58.6 ps, run route-9).
At idle the fab registers take 0.10 mW at TT instead of 0.95 mW (run
route-3).

``csr_clk``
~~~~~~~~~~~

The divider is a ``core_clk`` register clocked straight from the trunk at the
cluster, at about 100 ps, and left out of leaf balancing. A divider balanced
as an ordinary leaf at 300 ps would put the ``csr_clk`` leaves at 470 to
520 ps, past their 420 ps limit. From the trunk they reach about 330 ps.
``csr_clk`` is taken from a buffer after the divider and forwarded on
``csr_clk_out``, whose edge at the pin is tuned to the mean arrival at the
``csr_clk`` registers, so the register fabric launches and captures on the
same edge as the block. Paths between ``csr_clk`` and ``core_clk`` are
synchronous and timed.

The divider is reset only while all three resets are asserted together, so
``csr_clk`` keeps running through a reset of any one domain.

Scan
~~~~

The shift mode defines only ``scan_clk``. ``test_mode`` makes every tree root
select ``scan_clk`` and forces every clock gate on, and ``scan_en`` holds every
scan flop on its SI input. The eight chains are stitched by the flow after
the first global placement, and the RTL ties ``scan_out`` low.

Leaf trees. A chain link joins two flops of one leaf tree wherever it can.
A leaf tree is the set of registers below one clock gate or one ungated
branch: the six regional gates of ``core_clk`` and its ungated branch, the
eight descriptor FIFO entry gates, the staging count and return gates and
the ungated branch of ``fab_clk``, and the ``csr_clk`` tree, 19 in all. The
scan flop's Liberty view constrains SI against the clock whatever SE holds,
so a link is timed in functional mode as well as in shift mode, and a link
between two trees carries the skew between them at every corner.
Route-9's chains, ordered by position across the trees, took 10,007 hold
buffers on such links (``runs/buffers-1.rst``).

.. list-table:: Leaf trees in chain order, scan flops of release 1.0's netlist (``COUNTERS_PER_PORT`` = 2, result queue included)
   :header-rows: 1
   :widths: 8 40 14 38

   * - Order
     - Tree
     - Scan flops
     - Chains
   * - 1
     - ``core_clk`` segmentation gate
     - 15,239
     - 0 to 3, first 1,758 of 4
   * - 2
     - ``core_clk`` descriptor holding gate
     - 3,701
     - rest of 4, first 2,089 of 5
   * - 3
     - ``core_clk`` staging read gate
     - 2,385
     - rest of 5, first 1,103 of 6
   * - 4 to 6
     - ``core_clk`` counters, lookup and translation gates
     - 1,123, 945, 838
     - 6; translation's last 639 on 7
   * - 7
     - ``core_clk`` ungated branch
     - 799
     - 7
   * - 8, 9
     - ``fab_clk`` staging count and return gates
     - 320, 260
     - 7
   * - 10 to 17
     - ``fab_clk`` descriptor FIFO entry gates 0 to 7
     - 64 each
     - 7
   * - 18
     - ``fab_clk`` ungated branch
     - 101
     - 7
   * - 19
     - ``csr_clk`` tree
     - 740
     - 7

The order is derived, not listed, so that the flow and the check find it by
query: the ``core_clk`` trees first, then ``fab_clk``, then ``csr_clk``;
within a domain the gated trees by falling size (equal sizes by name), then
the ungated branch. Each tree is ordered by position: its flops are cut into
horizontal bands 10 um high, and the chain runs through each band in turn,
alternating direction. The trees are then laid end to end in that order and
cut into eight chains of equal length.

Lengths. The chains hold 27,191 scan flops, so each holds 3,398 or 3,399
(mean 3,398.9, the longest 0.003% over it, within the 1% bound); release 1.1
held 26,963 in chains of 3,370 or 3,371. Route-9's
chains, one domain a chain, were six of 4,171 or 4,172, one of 1,193 and one
of 740. The counts follow the netlist: the flow cuts whatever it finds into
eight equal parts, and the check holds the 1% bound.
A load or unload of all chains takes 3,399 ``scan_clk`` cycles, 17.0 us at
200 MHz, against 4,172 cycles (20.9 us) on route-9. A synchronizer's first stage must feed its second stage and no other
flop or latch that a crossing check would count, so it never ends a chain
and never launches into a lockup latch: where a cut or a tree's end would
leave one last, the flop changes place with the latest other flop of its
tree. Inside a chain a first stage may drive the next SI, which functional
mode does not select. The ``csr_clk`` divider is a plain flop, outside the
chains, since shift mode bypasses it at the ``csr_clk`` root mux.

Crossings. A chain crosses from one tree to the next only where a tree ends
inside a chain, which for this netlist gives 18 crossings (a cut that fell
exactly on a tree's end would save one): segmentation to descriptor holding
(chain 4), descriptor holding to staging read (5), staging read to counters,
counters to lookup and lookup to translation (6), and on chain 7 translation
to the ``core_clk`` ungated branch, that branch to the staging count gate,
count to return gate, return gate to entry 0, entry 0 to 1 and so on to
entry 7, entry 7 to the ``fab_clk`` ungated branch, and that branch to the
``csr_clk`` tree. Chain boundaries fall inside the segmentation tree (0 to
3) and inside the descriptor holding, staging read and translation trees
(4, 5, 6), where no crossing is needed.

Each crossing has a lockup latch, ``DLLx1`` (transparent while its clock is
low), clocked from the launching tree: the last flop's QN drives the latch,
and the latch drives the next tree's first SI. The launching flop changes
after a rising edge; the latch passes the change only after the falling
edge and holds it through the next rising edge. The capturing flop, on the
other tree, sees the new bit half a period after the launch, so the link
holds as long as the skew between the trees stays under half a period less
the capturing flop's hold time and the 8 ps uncertainty: 2,500 ps in shift
mode, 402 ps for ``core_clk`` and 625 ps for ``fab_clk`` in functional mode,
against at most about 30 ps between ``core_clk`` trees and 58.6 ps between
``fab_clk`` trees (route-9). Setup has the same half period, less the
latch's delay, the wire, the SI setup time and the setup uncertainty, which
leaves about 330 ps for ``core_clk``. The latch and the launching flop sit
on one tree, and the latch closes on the edge at which the flop changes, so
their link is an ordinary link within that tree. When a gated tree is
stopped, its clock rests low and its latch stays open, but the flop before
it is stopped by the same gate, so the latch output does not move.

Ordering the trees by falling insertion instead, so that each crossing
launches later than it captures, needs that order to hold at both corners.
The trees are balanced to one target (route-9: centres 310.0 to 330.4 ps
at SS, each spanning up to 10 ps), so neighbouring trees overlap and the
order is not kept; the latches are used at every crossing.

In functional mode two crossings join clock domains: ``core_clk`` to
``fab_clk`` (ungated branch to the staging count gate) and ``fab_clk`` to
``csr_clk``. Both pairs are asynchronous. The constraints bound every path
between ``fab_clk`` and the other two clocks to 800 ps without clock
latency (Clock domain crossings) and drop its hold check, as for the synchronized crossings, so
these two links are bounded and carry no hold check. They are scan paths
only: functional mode holds ``scan_en`` low, so no flop selects them, and the
crossing and equivalence checks hold ``scan_en`` and ``test_mode`` at 0. The
order keeps ``csr_clk`` after ``core_clk`` and never the other way: a latch
on ``csr_clk`` opens on a ``csr_clk`` falling edge, which coincides with a
``core_clk`` rising edge, so from ``csr_clk`` into ``core_clk`` it would give
no half period in functional mode.

Shift-mode clocks. ``scan_clk`` enters at the west pin and reaches each of
the three root muxes by its own repeated branch. The flow pads each branch
with delay buffers until the ``core_clk`` and ``fab_clk`` leaves meet and the
``csr_clk`` leaves keep their functional offset to ``core_clk`` (about 70 ps
later at SS in route-9), because the ``csr_clk`` mux sits after the divider and
would otherwise come about 100 ps early. The 80 ps skew limit is one of the
functional clocks; in shift mode the links between trees are covered by the
latches, and the links within a tree keep their functional skew.

Chain ends. ``scan_in[7:0]`` and ``scan_out[7:0]`` are west pins. Each
``scan_in`` and the last QN of each chain pass an AND with ``scan_en`` into
the first SI and into ``scan_out``, so that functional mode sees constants
there. In shift mode every scan port has an input or output delay of 0 to
2,000 ps from the mean ``scan_clk`` arrival at the registers, which leaves
more than 2,500 ps of setup in each direction and times hold against the
same edge. No lockup latch is needed before ``scan_out``: the port is
sampled a whole 5,000 ps period after the launch. The chains start and end
in different trees, up to about 70 ps apart at SS (``csr_clk`` on chain 7),
well within the sign-off bound for port registers of 5% of the
``scan_clk`` period (250 ps).

The floorplan and scan check traces every chain and holds these rules: 8
chains from ``scan_in`` to ``scan_out``, every scan flop on one chain,
lengths within 1% of the mean, no link between two trees but through one
lockup latch clocked from the launching tree, no latch inside a tree or off
the chains, the trees in the order above along the chains, and no chain end
or latch after a synchronizer's first stage. It reports the tree and latch
counts. The
scan shift simulation shifts through every chain of the routed netlist,
latches included.

Resets
------

Each domain has its own reset pin and synchronizer. Every other register
uses a synchronous reset, because ASAP7 scan flops have no asynchronous
reset, except the register port's ``csr_open`` flag described below, which
stays outside the scan chains like the synchronizers. A domain first stops and then clears, so that its peers have stopped
using the crossings before any pointer moves.

.. list-table:: Reset sequence of one domain
   :header-rows: 1
   :widths: 30 70

   * - Time
     - Action
   * - pin asserted
     - ``<domain>_stop`` rises asynchronously, and the domain's ports refuse
       transfers at once. In the core domain the gate enables are forced on.
   * - 2 to 3 peer cycles later
     - the peers see the reset through two-stage synchronizers
       (``core_down`` in the fab domain, ``fab_down`` in the core domain).
       Descriptor ready, request issue, credit returns and use of the other
       side's pointers stop, and both sides of every crossing flush.
   * - 8 own cycles after the stop
     - ``<domain>_reset`` rises and the domain's state is cleared.
   * - pin released
     - stop and reset fall together on the second own edge. The peers see
       the release 2 to 3 of their cycles later.
   * - 128 ``fab_clk`` cycles after a core or fab reset ends
     - ``fab_quiet`` ends. Until then ``tm_desc_active`` stays low, no read
       request is issued and every read return is discarded.

The clear waits long enough for the peers to stop. When a core reset is
asserted, the fab side stops within 3 synchronizer cycles plus one, 5.0 ns,
and the core clears after 8 x 0.804 = 6.4 ns. When a fab reset is asserted,
the core side stops within 4 core cycles, 3.2 ns, and the fab side clears
after 8 x 1.25 = 10.0 ns. During the 8 cycles the regions have opened, so the
clear acts in every region. The interface specification requires each reset
to be held for at least 26 ns, which gives the clear at least 24 core cycles.

The quiet period keeps late read returns out of staging. The last request
leaves the pins at most 5 ns after the reset is asserted, and its return is
due within 100 ns. The quiet period alone, 128 x 1.25 = 160 ns, exceeds the
read latency, and it starts only after a reset of at least 26 ns, so it ends
at least 186 ns after the assertion, 81 ns after the last possible return.
While ``fab_quiet`` or the fab reset holds ``fab_down`` high, the core side
completes an open fragment to its PLI with zero bytes and releases its slot,
and forgets staging contents and fetch progress. Frames not yet started are
fetched again from their first row.

The traffic manager clears its credits when ``tm_desc_active`` falls. After
it rises the block returns one credit for each free slot, and later releases
return credits as usual, so a slot still full after a fab reset is never
credited twice.

A ``csr_rst_n`` returns the registers to their reset values and leaves
traffic running. During a core reset the register side keeps running on
``csr_clk`` and answers a table or counter access with SLVERR.

The register port's handshake outputs (``csr_awready``, ``csr_wready``,
``csr_arready``, ``csr_bvalid`` and ``csr_rvalid``) are each gated by
``csr_open``, a ``csr_clk`` flop that the output of the csr reset
synchronizer clears asynchronously. The synchronizer asserts as soon as the
pin falls, so the outputs fall at once and stay low while ``csr_clk`` stands
still, and an edge after a full reset never shows a value from before it.
The flop is set on the first ``csr_clk`` edge after the synchronizer
releases, which is the last edge of ``csr_stop``, because ``csr_stop`` is
held two core cycles longer. The port is therefore closed on exactly the
edges at which ``csr_stop`` clears it, and an access presented for the next
edge is taken. The raw pin reaches only the synchronizer, as for every other
register.

.. list-table:: Timing of ``csr_open``
   :header-rows: 1
   :widths: 30 70

   * - Path
     - Timing
   * - csr reset synchronizer to the clear pin
     - ``core_clk`` to ``csr_clk`` recovery and removal, timed like every
       path between them
   * - flop to the five pins
     - ``csr_clk`` to ``csr_clk_out`` with the 885 ps output budget, one
       AND gate after the flop, as any registered output
   * - clear to the five pins
     - not timed, because the timer does not follow a clear to its output

On a fall of ``csr_rst_n`` the five outputs go low within the pin's 800 ps
bound plus the synchronizer's and the flop's clear-to-output delays and the
gate. The fabric samples them with its own 885 ps budget, so an edge that
comes sooner than that sum after the fall may still complete a handshake
while the registers already sample ``csr_stop``. Such a transfer is lost
like any transaction in flight at the reset.

Clock domain crossings
----------------------

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - Crossing
     - Direction
     - Scheme
   * - descriptors
     - fab to core
     - ``async_fifo``, 8 entries, Gray pointers, two-stage synchronizers,
       flushed on both sides by a core or fab reset
   * - read requests
     - core to fab
     - ``async_fifo``, 8 entries, as above
   * - staging write pointers
     - fab to core
     - per-port Gray pointer, two-stage synchronizer
   * - staging data
     - fab to core
     - 1R1W regfile, a row is read only after its write pointer has been
       synchronized
   * - credit returns
     - core to fab
     - ``async_fifo`` of 4 port numbers, fed one a cycle from the per-slot
       credit-owed bits of descriptor holding, flushed like the others
   * - reset status
     - core and fab, both ways
     - ``core_down`` and ``fab_down`` through two-stage synchronizers, on
       assertion and on release
   * - registers and core
     - csr and core
     - synchronous, timed
   * - reset pins
     - into each domain
     - ``reset_sync``, asynchronous assertion, release on the second edge

No asynchronous signal drives logic that keeps running. A peer flag reaches
each running domain only through its synchronizer, on assertion as on
release.

A Gray pointer is read correctly only if each of its changes reaches the
synchronizers before the next one. The core-side pointers (request and
credit FIFO write pointers, descriptor FIFO read pointer) can step on
consecutive ``core_clk`` edges, 803.755 ps apart, so the spread of arrival
between the bits of one pointer, clock skew included, must stay under that
period. The constraints bound the paths from these pointers into their
``fab_clk`` synchronizers to 550 ps of wire and logic, clock latency left
out, and the clock targets hold the skew of the ``core_clk`` and
``fab_clk`` trees to 80 ps each. The 5% derate on insertion delays of up to
350 ps adds at most 35 ps, so the spread stays within 745 ps, 58.8 ps under
the period. Every other path between ``fab_clk`` and the ``core_clk``
family keeps 800 ps. The ``fab_clk`` pointers step at most once in 1.25 ns,
so 800 ps with the same skew and derate stays 255 ps under their period,
and a FIFO word or a staging lane entry is read only after the pointer that
covers it has passed its synchronizer, at least two ``fab_clk`` or
``core_clk`` cycles after it was written.

Port budgets
------------

Every input is driven by BUFx4_ASAP7_75t_R and every output carries 5 fF, in
both modes. The budgets are counted from the mean clock arrival at the
interface's port registers. The port registers of one interface sit on one
local branch next to their pins, so their spread stays within the port skew
that sign-off allows. The last column gives what is left inside the block
after the external budget and the setup uncertainty, before the register's
own setup or clock-to-output.

.. list-table::
   :header-rows: 1
   :widths: 26 26 14 10 10 14

   * - Interface
     - Ports
     - Clock
     - In (ps)
     - Out (ps)
     - Left (ps)
   * - south, PHY adaptation
     - ``phy_*``
     - ``core_clk``
     - 320
     - 320
     - 459
   * - north, descriptors, credits, read requests
     - ``tm_desc_*``, ``tm_read_req_*``
     - ``fab_clk``
     - 625
     - 625
     - 590
   * - north, read data
     - ``tm_read_data*``
     - ``fab_clk``
     - 560
     -
     - 655
   * - west, AXI4-Lite
     - ``csr_*``
     - ``csr_clk`` at ``csr_clk_out``
     - 885
     - 885
     - 683
   * - every port, shift mode
     - all
     - ``scan_clk``
     - 2000
     - 2000
     - 2900

The 885 ps of the AXI4-Lite port reflect the remote register fabric. The
2.0 ns in shift mode are 40% of the shift period, for the tester through the
pads.

Floorplan
---------

Outline
~~~~~~~

The outline is a 1.25:1 rectangle, long on the north and south edges, sized
for 52% starting utilization. Utilization is the standard-cell area after
scan insertion plus the macro area, over the core area. The 13 macros take
12,940 um2 (lookup 5,618, translation 3,387, fragment state 2,809, staging
1,124).

The first synthesis of the full RTL, with ``COUNTERS_PER_PORT`` at 2, gave
76,509 cells and 11,971 um2 of standard cells after the scan flop swap. The
core area is then (11,971 + 12,937) / 0.52 = 47,900 um2, and the core is
245.052 um wide and 196.020 um high (51.9% starting utilization), inside a
die of about 249.4 x 200.3 um. These figures replace the plan's estimate of
7,000 um2 of cells and a 219 x 175 um core. The outline is fixed at RTL
freeze.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit 204d791. Its synthesis gives 75,568 cells and
11,891 um2 of standard cells after the scan flop swap, which with the
12,937 um2 of macros fills 52.0% of a 244.404 x 195.480 um core (1.25:1).
The die is 248.724 x 199.800 um, with 2.16 um from the core to each edge.
The floorplan script holds this outline from now on. Cells added after the
freeze raise the starting utilization instead (68.6% with the result queue,
70.4% with fragments cut at any byte), and the floorplan check holds the
frozen outline and a starting utilization of at most 71%. Route-33 routed
at 70.4% with no violation and no gcell edge over capacity, and no layout
above 71% was tried. Any later RTL change
must name, in its commit, the report, review finding or failing test that
calls for it.

The translation macro must stand upright, because all 92 of its signal pins
are on one long face, and it is 166.6 um tall. With a 2 um halo north and
south the core must be at least 170.6 um high. Its origin must also sit on
the 2.16 um step where the rows and the M4 tracks meet, which raises the
floor to 170.92 um. At 1.25:1 and 52% that needs at least about 6,000 um2 of
standard cells, and the measured 11,971 um2 leaves 25 um of height to spare.

Macro placement
~~~~~~~~~~~~~~~

Every kit macro has its pins on its west face. Macros of one kind stand in
facing pairs, the west one mirrored so its pins face east, with a 10 um pin
channel between them for their access logic. Neighbouring pairs stand back
to back. Macros keep a 2 um halo towards standard cells and the core edge.
The east-side groups are placed from the east edge and keep their distance
to it when the width changes. Coordinates are for the estimated outline,
from the core's south-west corner.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Area
     - Contents
   * - east edge, x 196.6 to 216.9
     - translation macro, upright, pins facing west, its access logic in the
       10 um channel to its west
   * - north-east, x 99.7 to 186.6, y 89 to 173
     - lookup banks as two facing pairs (L0 mirrored with L1, L2 mirrored
       with L3), compare logic in the channels
   * - south-east, x 99.7 to 186.6, y 2 to 44
     - fragment state as two facing pairs, segmentation logic between them
       and the lookup banks
   * - centre south, x 40 to 94, y 40 to 76
     - staging regfiles as two facing pairs, rotator and merge beneath them
   * - south edge, x 90 to 130
     - ``core_clk`` pin, root cluster, pull capture, output register, idle
       generator
   * - north edge, x 20 to 95
     - ``fab_clk`` pin, descriptor FIFO write side, return input register,
       request issue
   * - centre north, x 40 to 95, y 95 to 160
     - descriptor holding, lookup scheduling
   * - west band, x 0 to 38
     - register slave, registers, counters, reset and scan logic

The north-east lookup group reaches the north edge east of x = 100, so the
north pins and the fab logic stay west of x = 95.

No pin enters the west edge at the height of the staging regfile row, because
a port net there crosses the regfiles on M6 on its way east (run record
grt-3). The register pins stand above the row and the scan, test and reset
pins below it.

The staging channels carry only what serves the regfiles' pins. A soft
placement blockage over each channel keeps global placement out of it,
because segmentation logic placed there joins cells west of the row, and
every such net crosses a regfile on M6, the only east-west layer over it
(run records grt-2 and grt-3). Tie cells, write data hold buffers and later
repair buffers may still stand in the channels. The rotator sits between
the staging macros and the output register, close to the south pins. The
translation macro stays on the east edge, because its result is stored with
the held descriptor and never feeds the rotator.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - Edge
     - Pins
     - Ports
   * - south
     - 158, x 90 to 130
     - ``core_clk``, ``phy_*``
   * - north
     - 364, x 20 to 95
     - ``fab_clk``, ``tm_*``
   * - west, from 4 um above the staging regfiles to the north corner
     - 115
     - ``csr_*`` but ``csr_rst_n``, with ``csr_clk_out``
   * - west, from the south corner to 4 um below the staging regfiles
     - 22
     - ``scan_clk``, ``scan_en``, ``scan_in``, ``scan_out``, ``test_mode``,
       ``core_rst_n``, ``fab_rst_n``, ``csr_rst_n``

Return corridor
~~~~~~~~~~~~~~~

The 261 signals of the read return (256 data bits, port and valid) run on
``fab_clk`` from the north pins down a corridor west of the lookup banks to
the staging macros, where they split into four 64-bit lanes, two into each
staging pin channel. Each lane's 64 data pins stand on the north edge
within the width of its own regfile (lane *i* is ``tm_read_data[255 - 64i
-: 64]``), so the input registers stand above the pair and the lane comes
down into its channel's mouth. The corridor has no register midway, because every fab
cycle it adds lengthens the refill loop, whose margin is 3.3 ns. It runs on
the vertical layers M5 (48 nm pitch) and M7 (64 nm pitch), and with half of
their tracks it is about 15 um wide. The path from the return input register
to the regfile write pins, about 120 um, has a full ``fab_clk`` cycle.

Routing and power
~~~~~~~~~~~~~~~~~

Signals route on M1 to M7. The power grid uses the kit's rails and straps,
with the block's supply pins on its top supply layer. The M5 straps repeat
every 4.32 um and the M6 straps every 8.64 um, because M6 is the only
east-west layer over the staging regfiles and straps at 4.32 um took a
sixth of its tracks there. Static IR drop must
stay within 2.5% of the supply on each rail. The macros are taken as
accessed every cycle, each fakeram_256x128 at 4 mW and every other macro at
2.5 mW, 38.5 mW in all. These macro powers are estimates. The standard-cell
power comes from the workload run's activity.

Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 36 40 24

   * - Target
     - Limit
     - Measured by
   * - setup
     - SS, 0.63 V, 100 C, 5% OCV, both modes
     - sign-off
   * - hold
     - SS and FF, both modes
     - sign-off
   * - setup uncertainty
     - 25 ps core, 35 ps fab, 40 ps csr, 100 ps scan
     - sign-off
   * - hold uncertainty
     - 8 ps
     - sign-off
   * - port budgets
     - as in the port budget table
     - sign-off
   * - gate output insertion
     - 120 ps from the ``core_clk`` pin
     - trunk report
   * - leaf insertion
     - 350 ps core and fab, 420 ps csr
     - trunk report
   * - skew
     - 80 ps within each domain, across regions
     - trunk report
   * - idle power
     - standard cells at TT, at most 15% of full load
     - idle and workload runs
   * - gated flops
     - at least 85% of ``core_clk`` flops behind a regional gate
     - netlist count
   * - SLVT
     - at most 32% of cells
     - netlist count
   * - static IR drop
     - 2.5% per rail, with the macro powers above
     - sign-off
   * - throughput
     - ``bench_out_gbps`` at least 159.25
     - workload run
   * - outline
     - 1.25:1, 52% starting utilization, M1 to M7
     - floorplan check

Idle means no descriptors, with every port sending idle frames. The idle
limit comes from the line card's standby budget. Flops and the clock tree
use LVT, SLVT is used only where repair needs it, and RVT takes paths with
slack.
