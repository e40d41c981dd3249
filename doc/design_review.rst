Balloch-DSF design review
=========================

The plan was reviewed against the requirements by working concrete cases
through it. Rows R1 to R11 are the findings on the first plan, and rows S1 to
S6 those of a second review of the revised plan. Row S7 is a weakness found
while the staging size was derived. Rows T1 to T11 are the findings of a
third review, of the plan revised to release a slot when its last row is
requested (rows S3 and S7). Rows U1 to U10 are the findings of a fourth
review, of the scan section revised to stitch the chains tree by tree with
lockup latches, given only the requirements and the plan. Rows V1 to V15 are
the findings of a fifth review, of the staging, start rule and refill
queueing sections revised to pack frames at lane granularity, given only the
requirements and the plan. Rows W1 to W8 are defects of the release 1.2
RTL, each shown by a legal case run through it, and row W9 a defect that a
testbench phase for W6 found in the release 1.3 RTL. Each row gives the failing
case that was shown, the fix taken into the plan or the interface
specification, and the test or run that covers it. A row stays open until
that test or run exists and passes.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 30 20 6

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - A port pulled on every cycle inside a 1,518-byte frame, with 8 full
       rows, needs its ninth row 11 to 12 ns after the first is freed. The
       refill loop takes 6 to 11 ns before any packet buffer latency, so the
       word after the PLI reads stale bytes.
     - high
     - The interface bounds pulls of a port to *k* + 4 in 16\ *k* cycles and
       the read latency to 100 ns. A fragment starts only when its remaining
       bytes are staged or its port's 8 rows are filled. Beyond the bounds a
       missing word is sent as zeros inside the PLI and sets a sticky
       underrun status.
     - burst run (pulls at the burst bound, read latency at 100 ns),
       underrun run (beyond the bound)
     - closed: burst and underrun runs pass
   * - R2
     - The last word of a lone 64-byte frame clears the fragment at the
       select stage, and ``stage_read`` closes while that word still needs
       three more edges, so a stale word is sent. The lookup and translate
       wakes likewise ended before their read and compare stages.
     - high
     - Every wake term includes its region's own pipeline-valid bits.
       ``stage_read`` wakes once a held descriptor has its first rows
       staged, and the slot-kind shift register is ungated.
     - gaps run (single frames with idle gaps on one port, checked word by
       word), lookup run, idle run
     - closed: gaps, lookup and idle runs pass
   * - R3
     - A word holding the end of a 65-byte frame, its padding, the next
       header and that frame's first 4 bytes needs two rows of one staging
       lane with two different shifts.
     - high
     - Each port keeps a 4-byte carry, loaded by the pull before.
     - short run (back-to-back frames of 64 to 67 bytes on one port, every
       padded end offset)
     - closed: short run passes
   * - R4
     - A translated 1,518-byte frame split after 992 bytes lost its slot,
       and the fragment-state word has no room for the new TCI or the FCS
       term, so the resumed part carried the old FCS.
     - high
     - The slot keeps the descriptor and translation results until the last
       fragment is sent, and the credit is returned only then.
     - split run (FCS checked by the receiver model)
     - closed: split run passes
   * - R5
     - A 64-byte frame, 72 bytes as XGEM, started with 76 bytes left in the
       downstream frame leaves 4 bytes that no XGEM frame can fill.
     - medium
     - The segmenter never leaves exactly 4 bytes. It shortens the fragment
       by 4 bytes so that an 8-byte idle frame fits.
     - split run (bytes left at a frame end swept from 8 to 80)
     - closed: split run passes
   * - R6
     - A core reset during a register read of a lookup entry stopped
       ``csr_clk`` low, so the register side could neither clear nor answer,
       and a ready left high stayed high.
     - high
     - The ``csr_clk`` divider is reset only while all three resets are
       asserted. A table or counter access during a core reset answers
       SLVERR.
     - core_reset run (table read in flight, access in the first cycle after
       release)
     - closed: core_reset run passes
   * - R7
     - A port with 8 reads outstanding sees a 16 ns core reset. The fab side
       resumes within about 20 ns and writes the late returns as rows of the
       new frame, overrunning the staging credit.
     - high
     - After a core or fab reset ends, ``tm_desc_active`` stays low, no
       request is issued and every return is discarded for 128 fab cycles
       (160 ns, more than the 100 ns read latency).
     - core_reset and fab_reset runs (reads outstanding, returned late)
     - closed: core_reset and fab_reset runs pass
   * - R8
     - At a core reset ``tm_desc_ready`` stayed high for up to 3 fab cycles,
       and the request FIFO's Gray pointer jumped, so the fab side issued
       stale requests.
     - medium
     - A peer-in-reset flag stops ready, request issue, credit returns and
       use of the other side's pointers, and both sides of every crossing
       flush. The flag is synchronized since S5.
     - core_reset and fab_reset runs (no handshake or request later than
       three fab cycles after the assertion), crossing check in sign-off
     - closed: both runs pass, and the sign-off crossing check passes on the route-6 netlist (signoff-5)
   * - R9
     - A phase output launched by a ``csr_clk`` register reached the fabric
       between 300 and 1,567 ps, so a fabric on ``core_clk`` placed the
       ``csr_clk`` edge one cycle apart at FF and at SS.
     - medium
     - ``csr_clk`` is forwarded on ``csr_clk_out``, tuned to the mean
       arrival at the ``csr_clk`` registers.
     - sign-off timing of ``csr_*`` at SS and FF, trunk report on the first
       clock tree (``csr_clk_out`` offset)
     - closed: functional slack passes at SS, TT and FF (signoff-2), csr_clk_out 9.1 ps from the mean arrival (route-2)
   * - R10
     - At 7,000 um2 of cells the core is 218.9 x 175.1 um. The upright
       166.6 um translation macro needs 186.6 um with a 10 um halo, and
       10 um halos make the north-east macro group cover the north pins.
     - high
     - 2 um halos and 10 um pin channels. The core is at least 170.6 um high,
       so at least about 6,000 um2 of cells, and the north pins and fab
       logic stay west of x = 95.
     - floorplan check in CI, first placed run
     - closed: floorplan check passes in CI, run place-2
   * - R11
     - Root mux, trunk buffer and splitter put the gate clock pins at about
       102 ps, and an LVT gate adds 19 to 37 ps, past 120 ps. A divider
       balanced to 300 ps puts the ``csr_clk`` leaves at 470 to 520 ps, past
       420 ps.
     - high
     - The root cluster stands within 20 um of the pin, with SLVT allowed on
       its ten or so cells. The divider is clocked from the trunk at about
       100 ps, outside leaf balancing.
     - trunk report on the first clock tree, at SS
     - closed: trunk report on route-6, gate outputs 68 to 75 ps, csr leaves at most 395 ps
   * - S1
     - Closed regions got no clock edge during a reset, so their synchronous
       resets never acted. Slot valid bits stayed random after power-up, a
       core reset taken at idle left the counters uncleared, and crossing
       flushes missed closed regions.
     - high
     - Held. All six gate enables are forced on while the core domain is
       stopping or in reset and while a crossing flush is active, and the
       clear starts 8 cycles after the stop.
     - core_reset run, four-state simulation after reset (no control output
       unknown), planned with the scan work
     - closed: core_reset run and the four-state check pass
   * - S2
     - After a fab reset alone the traffic manager restored two credits per
       port although slots still held frames, so a port could be sent more
       descriptors than it has slots.
     - high
     - Held. The traffic manager clears its credits when ``tm_desc_active``
       falls. After it rises the block returns one credit for each free
       slot, and later releases return credits as usual.
     - fab_reset run with a credit-counting traffic manager model
     - closed: fab_reset run passes
   * - S3
     - With an endless backlog of 64-byte frames on one port, two slots held
       until each frame is sent reach about 63% of the port's line rate, the
       rest idle. ``out_gbps`` counts idle words too and still reports
       159.25.
     - high
     - A slot is freed once its last row is granted, and up to four frames a
       port are sent from the result queue. The workload run reports the idle
       rate as ``idle_gbps``.
     - burst run, backlog phases (64-byte frames, alone and with every port
       loaded)
     - closed: no idle frame other than the fill after the first frame
       (runs/queue-1)
   * - S4
     - A refill of an open frame waited behind prefetches of 15 other ports
       in the request queue, and the frame underran although both interface
       bounds were met.
     - high
     - Held. Refills of open fragments have priority over prefetches, at
       most two prefetch requests are queued, and the staging derivation in
       the plan includes the worst queueing and crossing delay.
     - burst run with all other ports starting new frames
     - closed: burst run passes with new frames on the other 15 ports
   * - S5
     - Peer-reset flags asserted asynchronously drove logic that kept
       running, so the AXI4-Lite state machine could fall to idle in the
       middle of a transaction and ``tm_desc_ready`` could change within a
       cycle.
     - high
     - Held. Each reset reaches every running domain through a two-flop
       synchronizer, on assertion and on release. The resetting domain
       clears its state 8 of its own cycles after the stop, once its peers
       have stopped using the crossings.
     - core_reset and fab_reset runs, crossing check in sign-off
     - closed: both runs pass, and the sign-off crossing check passes on the route-6 netlist (signoff-5)
   * - S6
     - A frame start sampled on the same edge as a pull of its port had no
       defined order, so that pull could belong to either frame.
     - medium
     - Held. The interface specification applies a frame start to the first
       pull of its port sampled on the same edge or later, and forbids
       sampling it before the edge that follows the previous frame's last
       pull.
     - every bench run that starts downstream frames, the split run in
       particular
     - closed: every run passes
   * - S7
     - A port with a backlog of frames longer than 7 rows sends about 9 idle
       words before each frame, because a frame starts only once its rows
       fill staging and those rows wait behind the previous frame's last
       refill and the block-wide limit of two queued prefetches. The
       workload run delivers 99.08 Gb/s of payload in its 159.25 Gb/s of
       words. Found by reasoning during the staging derivation and by the
       workload figure.
     - high
     - Rows raised at a free are refills, and a frame starts once each of
       its first 8 rows is staged or will arrive before it is needed (rows
       T1 to T3). Payload rises to 151.7 to 154.2 Gb/s over eight seeds.
       A frame after one that ends in a partly filled staging row can still
       wait one or two pulls under the burst bound.
     - workload run (payload_gbps, idle_gbps)
     - closed in release 1.2: frames packed in staging at lane granularity
       and a prefetch limit of 3 queued requests leave 0.03 to 0.15 Gb/s of
       idle frames over eight seeds and 0.07 in the sign-off bench
       (runs/queue-2, signoff-15); release 1.1 had 1.37 to 4.16 and 1.82
   * - T1
     - At a frame boundary the next frame's last rows land in the staging
       rows that the end of the frame before frees, 2 to 3 pulls before its
       header, and the frame before may end 1 byte into a row, so those rows
       are needed sooner than the 160 cycles of the refill derivation. The
       seven-rows-staged start condition of the revision still made every
       boundary wait about a loop (a model gave 130 Gb/s of payload for the
       workload at the 100 ns bound).
     - high
     - A row raised at the free of its staging row is a refill. Fetch
       records the latest arrival of each row when it is granted, and a
       frame that has not started may start when its first 3 rows are
       staged and every other row of its first 8 arrives before the burst
       bound can need it. Frames ending in a partly filled row can still
       make the next frame wait one or two pulls, which the specification
       now states.
     - workload run (idle_gbps, payload_gbps), burst run (backlog phases)
     - see S3 and S7
   * - T2
     - A frame split at a downstream frame end needed its remaining rows
       staged again before it could resume, about 8 idle words at the start
       of the next downstream frame.
     - high
     - A started frame is always ready to resume, because each of its rows
       was raised at the free of the row eight before it.
     - split run, workload run
     - closed: both runs pass on the RTL of 19a4cd2
   * - T3
     - A prefetch counts as queued until the core side sees it leave the
       request FIFO, about 9 ns, so the two-prefetch limit allows 0.18
       prefetches a core cycle against 0.20 for the workload and 0.44 for
       16 ports of 64-byte frames.
     - high
     - Rows raised by a streaming port at the free of a staging row are
       refills and pass the limit, so only ports that had stopped streaming
       use prefetches.
     - burst run (backlog phase with every port loaded)
     - closed: no idle frame other than the fill (runs/queue-1)
   * - T4
     - Added cells raise utilization of the frozen outline from 52% to about
       59% by the revision's estimate.
     - high
     - The outline stays as frozen. The per-port copies for the select stage
       replace the 64-way read multiplexers. The plan states the measured
       utilization.
     - floorplan report of the rebuilt layout
     - closed: 68.6% on route-7, inside the floorplan check's 70%
   * - T5
     - The eighth-row margin of the revision was 176 cycles and 16.2 ns; with
       the header at byte 0 or 4 the eighth row is needed by the 15th pull,
       160 cycles, a margin of 3.3 ns.
     - medium
     - Corrected. The start check now uses each row's recorded arrival.
     - plan text
     - closed
   * - T6
     - Late eighth-row refills were claimed to come one in 7 requests; with
       prefetches rotating over ports they come one in 2, and a refill waited
       behind 8.7 requests in a queue model.
     - medium
     - Corrected in the plan, which gives the 8.7 requests against the 11
       that the loop allows.
     - plan text
     - closed
   * - T7
     - "Refills before prefetches" and "rows in frame order" contradict each
       other when a frame's sixth row waits at the prefetch limit and its
       eighth row is raised.
     - medium
     - The specification puts frame order within a port first.
     - request order checks in every run
     - closed
   * - T8
     - The plan released the slot at the grant and the specification at the
       issue on the fab side; a bench written from the specification flags
       a credit that arrives before the last-row request.
     - medium
     - One definition: the slot is freed once the last row is granted, and
       the credit can lead that request at the pins by at most 12
       ``fab_clk`` cycles.
     - credit checks in every run
     - closed: every run passes; credits led their request by at most 1
       ``fab_clk`` cycle in the runs made
   * - T9
     - The ``core_rst_n`` row of the reset table did not name the result
       queue or say that frames whose slots were already freed are dropped.
     - medium
     - Added to the table.
     - core_reset run
     - closed: the run passes
   * - T10
     - The queue-full wait is not one or two cycles: five frames of 64 bytes
       can hold rows, and the fifth waits for the first frame's last two
       pulls.
     - low
     - A frame's rows are requested without an entry, and the frame takes
       an entry as soon as one frees, so only the entry waits.
     - burst run (backlog phases)
     - closed: both phases pass
   * - T11
     - Refilling a released slot takes about 70 cycles, not 40.
     - low
     - Corrected in the plan.
     - plan text
     - closed
   * - U1
     - The chain table was read as counting an older netlist without the
       result queue, which would give chains of up to 4,283 flops and a
       21.4 us shift. Route-9's ``core_clk`` chains were 4,171 or 4,172 flops,
       not all 4,172.
     - medium
     - The table names release 1.0's netlist (``COUNTERS_PER_PORT`` = 2,
       result queue included); the flow cuts whatever it finds into eight
       equal parts and the check holds the 1% bound.
     - floorplan and scan check on the placed design
     - closed: the check passed on the placed design in CI at e3f2c5d (8 chains of 3,370 or 3,371, 18 latches, 19 trees) and failed on a layout with one latch bypassed
   * - U2
     - The plan said 18 leaf trees; there are 19 (7 + 8 + 2 + 1 + 1), and 18
       is the crossing count.
     - low
     - Corrected.
     - floorplan and scan check (reports both counts)
     - closed: the check passed on the placed design in CI at e3f2c5d (8 chains of 3,370 or 3,371, 18 latches, 19 trees) and failed on a layout with one latch bypassed
   * - U3
     - Half-period argument at the largest insertion difference, at SS and
       FF in both modes: holds, but the setup sentence left out the latch
       delay, wire, SI setup and uncertainty.
     - low
     - Setup figure restated (about 330 ps for ``core_clk``).
     - sign-off slack, both modes at SS, TT and FF
     - closed: signoff-13 on route-16, slack 45 of 45 items in both modes at SS, TT and FF
   * - U4
     - A ``csr_clk`` divider in a chain would sit on no leaf tree, about
       200 ps from its neighbours.
     - medium
     - The plan states that the divider is a plain flop outside the chains.
     - floorplan and scan check (every scan flop on a chain, each chain
       tree by tree)
     - closed: the check passed on the placed design in CI at e3f2c5d (8 chains of 3,370 or 3,371, 18 latches, 19 trees) and failed on a layout with one latch bypassed
   * - U5
     - The plan gave no insertion or skew for ``scan_clk`` in shift mode; the
       ``csr_clk`` mux sits after the divider and would see ``scan_clk``
       about 100 ps early.
     - medium
     - Stated: each root mux has its own ``scan_clk`` branch, padded until
       ``core_clk`` and ``fab_clk`` leaves meet and ``csr_clk`` keeps its
       functional offset; the 80 ps skew limit is one of the functional
       clocks.
     - sign-off slack and clocks in shift mode at SS and FF
     - closed: signoff-13 on route-16, shift-mode slack and clocks pass at SS, TT and FF
   * - U6
     - Chain through the eight descriptor FIFO entry trees: each latch is
       clocked from its launching entry's gate; with that gate off the
       latch is open but its input is still.
     - low
     - No change; the stopped-gate case is stated.
     - sign-off slack, functional mode at SS and FF
     - closed: signoff-13 on route-16, functional slack passes at SS, TT and FF
   * - U7
     - Chain ends: the plan gave no scan port delays, widths or port skew
       for ``scan_clk``.
     - medium
     - Stated: 8 ``scan_in`` and 8 ``scan_out`` west pins, 0 to 2,000 ps from
       the mean ``scan_clk`` arrival, port registers within 5% of the period;
       no latch before ``scan_out``.
     - sign-off slack (shift-mode ports) and clocks (port skew)
     - closed: signoff-13 on route-16, shift-mode port slack and port skew pass
   * - U8
     - The 800 ps crossing bound was not defined in the plan, and the two
       links between domains are crossings unless ``scan_en`` is held low.
     - low
     - Stated, with the hold of ``scan_en`` and ``test_mode`` at 0 in the
       crossing and equivalence checks.
     - sign-off crossings, equiv and rtl; equivalence in CI
     - closed: signoff-13 on route-16, crossings, equiv and rtl pass with the 18 latches in the netlist
   * - U9
     - A synchronizer's first stage at the end of a tree would drive a
       lockup latch, a load that the crossing check counts.
     - low
     - The stitching moves a first stage away from a tree's end as from a
       chain's end, and the check fails a latch after a first stage.
     - floorplan and scan check
     - check's rule closed: ``make check-cases`` renames the flop ahead of one lockup latch as a first stage (tests/cases/check_floorplan/first_stage_latch.tcl) and the check fails on it (chain 6, run on route-16's placement); stitching rule open: it is in the flow (3c2832b), but no chain of route-10 to route-16 put a latch after a first stage, so it has not been seen to act
   * - U10
     - ``csr_clk`` against ``core_clk``: a ``csr_clk`` latch opens at a
       ``core_clk`` rising edge and gives no half period.
     - low
     - The plan states that only the direction from ``csr_clk`` into
       ``core_clk`` is avoided.
     - plan text
     - closed
   * - V1
     - A burst of pulls just before a header: the start rule counts the
       first read of each row from the header alone, so rows granted 1 to
       63 cycles before it fail the check although they would arrive in
       time, and the frame waits two words.
     - low
     - None. The cost is idle frames at the burst bound, not data.
     - workload run (idle frames measured, ``runs/queue-2.rst``)
     - open: accepted, 0.06 to 0.15 Gb/s of idle frames remain
   * - V2
     - A 64-byte frame after a 1,518-byte one, and the reverse, at the burst
       bound.
     - low
     - None needed: data and the underrun status hold.
     - underrun run, phase ``bound_offsets`` (``runs/bench-1.rst``)
     - closed: passes on the packed RTL (8a84ed5), seeds 1 to 4
   * - V3
     - A frame whose last row holds 1 to 4 bytes, with its header at byte
       8: the pull before the word that ends the frame loads those bytes
       into the carry, one pull earlier than the late view allows, so a
       97-byte frame whose fourth row returns at 100 ns underruns.
     - high
     - Such a last row keeps the 32\ *j* - 64 deadline (fetch start check,
       692d586). The rule was the same in release 1.1.
     - short run, phase ``short_tails`` (``runs/bench-2.rst``)
     - closed: passes on seeds 1 to 8. The fault was not reproduced within
       the bounds: an RTL copy without the exception also passes, because
       the arrival estimate holds more margin, and fails once rows return
       5 ns past the bound. The exception is kept.
   * - V4
     - The plan did not say whether row 7 of a new frame is checked or
       exempt, and an exempt row 7 needs rows 0 to 6 granted.
     - medium
     - Stated: row 7 passes when granted, or when the ring has no room for
       a full row while rows 0 to 6 are granted (as the RTL does).
     - plan text; burst and workload runs
     - closed: plan text, runs pass with no zero-filled byte
   * - V5
     - A row not yet granted reads the stale arrival of an older request in
       the same staging row and looks in time.
     - high
     - Stated in the plan: an arrival is read only for a row granted and
       pushed. The RTL of release 1.1 and of the packed change checks the
       request count before the arrival.
     - gaps run (frames started at the burst bound with rows on their way)
     - closed: plan text, gaps run passes
   * - V6
     - A fragment resumed in the next downstream frame at each lane and
       4-byte offset.
     - low
     - None needed. The plan's 232 bytes is 228 for a resume 4 bytes into a
       lane, still within the bound, and is corrected.
     - split run, phase ``resume_offsets`` (``runs/bench-1.rst``)
     - closed: passes on the packed RTL (8a84ed5), seeds 1 to 4
   * - V7
     - A resumed fragment would wait for its whole ring to be written.
     - medium
     - Stated: a split frame resumes without a start check, as the RTL has
       done since release 1.0.
     - split run
     - closed: plan text, split run passes
   * - V8
     - Every port carrying 65-byte frames in phase: a pull can raise two
       requests, so the plan's bound of *n*/2 + 8 refills in *n* cycles
       does not hold and a refill can wait about 25 ns, past the loop.
     - high
     - Refills are granted first to the ports with the fewest rows
       requested ahead of their reads, marked in the candidate stage. An
       urgent refill then has at most 11 requests ahead, with one
       assumption stated in the plan (Refill queueing).
     - split run, phase ``aligned_short_frames`` (``runs/bench-2.rst``);
       lookup run, phase ``refill_queue_bound`` (``runs/bench-3.rst``,
       ``runs/queue-3.rst``); ``tests/cases/bench/refill_round_robin.patch``
     - closed: the phase passes on seeds 1 to 16, and on seeds 1 to 8 with
       every read 11.25 ns past the latency bound. It fails on 5 of seeds
       1 to 8 with the round robin put back.
   * - V9
     - The plan did not say whether the select stage compares a register of
       the written lanes, and the fab write path now holds the table read
       and the rotation.
     - medium
     - Stated: the written lanes are combinational after the synchronizer,
       so no register joins the loop. The fab path is timed in layout.
     - plan text; layout timing
     - closed: sign-off timed route-27, the release 1.2 layout, and every
       slack item passed (signoff-15)
   * - V10
     - The lane table crosses from ``core_clk`` to ``fab_clk`` and had no
       crossing entry.
     - medium
     - A qualified crossing entry with its reason (``signoff/balloch_dsf.toml``).
     - sign-off crossings
     - closed: the crossings check passed on route-27 (signoff-15)
   * - V11
     - Counter widths beyond the bounds.
     - low
     - The ring bases and the issued lanes are 9 bits, enough for the
       lanes of the ring. The read and written lane counts are 12 bits, and
       the staged check places each lane relative to the read count, so a
       reader that runs a whole 16,383-byte frame ahead cannot wrap them.
       With 9-bit counts alone, the short run's deliberate underrun on port
       8 ran 265 lanes ahead and read stale bytes.
     - short run; underrun run, phase ``long_underrun`` (``runs/bench-2.rst``)
     - closed: the reader runs 641 lanes ahead and every later frame is
       exact; an RTL copy with a 9-bit staged check reads stale bytes
   * - V12
     - Lanes freed by one word.
     - low
     - None needed: at most 3 (plan bound 4).
     - workload, burst and mix runs
     - closed
   * - V13
     - A fab reset with a packed row half read: the zero fill of the open
       fragment could keep freeing lanes after the counters cleared.
     - high
     - Stated: a dropped frame's fill frees no lanes (as the RTL does).
     - fab_reset and core_reset runs, phase ``flush_half_read``
       (``runs/bench-1.rst``)
     - closed: passes on the packed RTL (8a84ed5), seeds 1 to 4
   * - V14
     - The plan's expected idle rate was not supported by a figure.
     - low
     - Measured and stated: 0.06 to 0.15 Gb/s on seeds 1 to 8.
     - workload run
     - closed: ``runs/queue-2.rst``
   * - V15
     - The area estimate (350 um2) was about the flops alone.
     - high
     - Measured: 1,097 um2 more in synthesis and 71.0% starting utilization
       on the first packed RTL. Narrower counts, a combinational read floor
       and 8-bit arrival times took it to 557.8 um2 and 69.8%.
     - floorplan check
     - closed: 69.8% at 62899e7, the floorplan check passes
   * - W1
     - A fab reset while a port's split frame waited for its rest left the
       segmenter's waiting-frame registers loaded. With all four queue
       entries of the port in use, the first frame after the reset took the
       split frame's entry, was taken as already loaded and went out with
       the dropped frame's remaining length, ring position and header
       fields (a 70-byte frame sent as 8 and 42 bytes of zeros).
     - high
     - A fab reset clears ``pending_loaded``, ``plan_ok`` and the waiting
       fragment records of every port, so the next frame is loaded from
       its own entry. The other per-port state of the segmenter, fetch, the
       aligner and the frame path was checked and holds nothing of a
       dropped entry past the reset (``runs/segmenter-1.rst``).
     - fab_reset run, phase ``split_frame_reset``
     - closed: passes on seeds 1 to 8, fails on the release 1.2 RTL
   * - W2
     - The register port took transfers while the csr logic was in reset.
       The readies were gated by a ``csr_clk`` copy of ``csr_stop``, one
       csr cycle late on a ``csr_rst_n`` that falls between edges, and
       stale while ``csr_clk`` stood still in a full reset. A read and a
       write held at the port were taken on the first edge after a full
       reset, or on the edge after a lone ``csr_rst_n`` fell, cleared by
       ``csr_stop`` on that edge and never answered.
     - high
     - ``csr_open``, a ``csr_clk`` flop cleared asynchronously by the csr
       reset synchronizer and set on the last edge of ``csr_stop``, gates
       the three readies, ``csr_bvalid`` and ``csr_rvalid``. Its timing is
       given in the plan, section Resets.
     - csr_reset run, phases ``csr_reset_held_access`` (``csr_rst_n`` falls
       0.05 to 1.45 ns after an edge in 8 steps) and
       ``full_reset_held_access`` (released together and ``csr_rst_n`` 2 ns
       first) (``runs/csr-1.rst``)
     - closed: both phases fail on the release 1.2 RTL and pass on seeds 1
       to 8
   * - W3
     - Port 0 streaming 1,518-byte frames at the burst bound among 65-byte
       frames on the other 15 ports, pulled round robin in step, every read
       at the 100 ns bound: a word carried zero in place of byte 704 and
       ``UNDERRUN`` was set.
     - high
     - As row V8: refills are granted first to the ports with the fewest
       rows requested ahead of their reads.
     - lookup run, phase ``refill_queue_bound`` (``runs/queue-3.rst``)
     - closed: as row V8
   * - W4
     - One port, downstream frames of 6 words pulled once in 16 cycles, a
       76-byte frame and a 128-byte frame both staged. The first ends at
       byte 4 of the last word, 12 bytes before the downstream frame end,
       and the port sent a 12-byte idle frame where the rule asks for a
       4-byte fragment with LF 0. The segmenter let a fragment start in the
       last word only at byte 0.
     - medium
     - A fragment may start in the last word after an end at byte 0 or 4.
       With 12 bytes left the rule always gives a count (the whole rest of
       1 to 4 bytes, or 4 bytes), with 8 bytes left never, and 4 bytes are
       never left.
     - split run, phase ``start_at_twelve``; the split sweep must see a
       split with 12 bytes left (``runs/fragments-1.rst``)
     - closed: fails on the release 1.2 RTL, passes on seeds 1 to 8
   * - W5
     - A fragment record write held back every resume of the other three
       ports of its bank in that cycle, so an idle frame went out ahead of
       a ready rest however long after its split (up to 176 cycles with
       ports of two banks pulled at random, 16 cycles with every port
       pulled once in 16 cycles and 1,344-byte frames).
     - medium
     - A record waits until its bank is free of pulls, and a record still
       waiting at its own port's pull is written then while the header
       takes the same fields from the select stage, so no read of a bank
       is refused. An idle frame comes ahead of a rest only in a pull up to
       5 cycles after the pull of the split header.
     - mix run, phases ``bank_resumes``, ``backlog_resumes`` and
       ``resume_delays``; split run, phases ``resume_offsets`` and
       ``late_resumes`` with the exact bound
     - closed: passes on seeds 1 to 8, fails on the release 1.2 RTL
   * - W6
     - One port whose every downstream frame is one word, pulled once in 16
       cycles, one 97-byte frame: twelve 8-byte fragments, then idle frames
       only, and the last byte and every later frame of the port wait for
       ever.
     - high
     - A split never leaves a rest of 1 to 4 or 9 bytes, which a one-word
       downstream frame cannot take. The fragment carries the largest count
       that leaves a rest of 5 to 8 or 10 or more and ends the downstream
       frame or leaves an 8- or 12-byte idle frame (interface, Data
       fragments). Fragments are cut and resumed at any byte: byte
       positions in the segmenter, the fragment record and the aligner, a
       byte shift in the rotate stage, zero cut bytes and lanes freed by
       the bytes read.
     - split run, phases ``one_word_frames``, ``byte_cuts``,
       ``byte_resume_offsets``, ``one_word_lengths`` and ``byte_underrun``
       (``runs/fragments-2.rst``)
     - closed: passes on seeds 1 to 8, fails on the release 1.3 RTL
   * - W7
     - The 800 ps bound on every path between ``fab_clk`` and the
       ``core_clk`` family left 3.8 ps of a core period for the clock skew
       across a core-side Gray pointer's bits, which steps on consecutive
       core edges, and nothing checked that skew.
     - medium
     - The paths from the request and credit FIFO write pointers and the
       descriptor FIFO read pointer into their ``fab_clk`` synchronizers
       keep 550 ps, which with 80 ps of skew in each tree and the derate
       stays 58.8 ps under the core period (plan, Clock domain crossings).
       The bound across the whole clock pair stays 800 ps, because a
       550 ps bound there failed by 63.6 ps on the staging lane table
       reads, which a pointer covers.
     - sign-off slack and exceptions; clock skew by the trunk report
     - closed: signoff-20 slack and exceptions pass on route-34, and the
       trunk report reads 61.9 ps of ``core_clk`` skew and 61.8 ps of
       ``fab_clk`` skew on the same layout (``runs/route-34.rst``)
   * - W8
     - ``make buffers`` passed at up to 8,500 hold buffers while the README
       and the release notes gave 6,000 as the limit.
     - low
     - The check takes 6,000.
     - ``make buffers`` in ``make signoff``
     - closed: the check takes 6,000 and fails route-30 at 7,630, which
       stands in ``signoff/pending``
   * - W9
     - A rest resumed with none of its bytes staged, after a late return
       outside the read latency bound: the word that carries its header
       leaves the block as 16 zero bytes, header included, although an
       underrun keeps the XGEM framing and PLI.
     - medium
     - The ``stage_read`` region also wakes while a split frame waits to
       resume. It had stayed closed, since no lane was staged and no
       fragment open, and the resumed word was never clocked through the
       aligner.
     - split run, phase ``byte_underrun``
     - closed: passes on seeds 1 to 8. A copy of the phase with cuts at
       4-byte multiples gives the zero header on the release 1.3 RTL
       (``runs/fragments-2.rst``)
