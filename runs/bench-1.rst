bench-1: tests for packed staging, resumed fragments, flushes and survivors 3 and 96
===================================================================================

The staging path is to pack frames at 8-byte lane granularity instead of
starting each frame on a fresh 32-byte row (issue 16). The function at the
pins stays the same apart from fewer idle frames, so the bench was given
phases that load the cases the change is most likely to break, before the
RTL changes. Each phase follows the last phase of an existing run and first
reseeds the stimulus generator with a stream of its own (``own_stream``), so
the bench still has 12 runs and the earlier phases of every run repeat
exactly. The workload run, its draw, the pull model with its burst bound, the
read latency model and the idle count are not touched.

Added phases
------------

.. list-table::
   :header-rows: 1
   :widths: 11 15 40 34

   * - Run
     - Phase
     - Drives
     - Checks
   * - underrun
     - ``bound_offsets``
     - 80 frames on 8 backlogged ports (0, 2, 5, 6, 9, 10, 13 and 15): a
       frame of 64 + *r* bytes for every *r* from 0 to 31, each followed by
       a frame of 9 to 12 rows that ends at byte *r* + 16 of its row, and
       1518 then 64 bytes or 64 then 1518. Every return at the latency
       bound. The ports are pulled at the burst bound, the other 8 carry
       random traffic, and each port in turn pauses near the end of a frame
       so that its stored pulls meet the next frame's start back to back.
     - every byte against the model, every frame sent, no zero-filled byte,
       at least one burst of five pulls, then ``UNDERRUN``, ``FRAME_ERROR``
       and the counters
   * - split
     - ``resume_offsets``
     - ports 0, 5, 10 and 15, one of each fragment record bank, each with 8
       frames split after 8 to 36 bytes, so that the rest resumes at every
       4-byte offset of a row, half of them behind a lead frame one word
       longer
     - every byte, no idle frame while a frame is ready, no idle frame
       ahead of a pending rest when its downstream frame starts 8 or more
       cycles after the split header (``RESUME_GRACE``), every offset seen
   * - split
     - ``late_resumes``
     - 16 trials, 4 ports at a time, one of each bank: a 64-byte frame, then
       a 7-row frame whose fourth and later rows come at the latency bound.
       The word with the second frame's header is pulled 72 to 117 cycles
       after its fourth row's request, so the frame starts at byte 8 of a
       word while those rows are on their way. The downstream frame ends 16
       bytes into it and the next starts 8 cycles after the header.
     - the rest comes first in the next downstream frame, every frame sent,
       at least one frame started at byte 8 of its word (10 or 11 of 16 on
       seeds 1 to 8)
   * - fab_reset, core_reset
     - ``flush_half_read``
     - the port whose downstream frame ends first takes a 1518-byte frame,
       waits for its first 8 rows and is pulled 17 to 24 words, so the
       frame is open 264 to 376 bytes in with 16 to 19 rows returned. A fab
       reset (fab_reset run) or a core reset (core_reset run) follows, then
       6 frames of that port, 64 to 95 and 257 to 400 bytes in turn.
     - the frame was open past its eighth row at the flush, the first read
       request of every port after the flush is the first row of a frame,
       the new frames are sent with every byte and no zero-filled byte,
       then ``UNDERRUN`` and, after the core reset, the counters

The model records the frame byte at which each resumed fragment starts and
the pull of the last split header, for the offset count and the grace rule.

Runs before and after
---------------------

In the simulator, seeds 1 to 8 of all 12 runs pass before and after. Every
line that a run printed before its ``FIGURE cycles`` line is unchanged on
every seed, and the workload run's figures are the same line for line:

.. list-table:: Workload run, before and after
   :header-rows: 1

   * - Seed
     - out_gbps
     - payload_gbps
     - idle_gbps
     - cycles
   * - 1
     - 159.25
     - 154.03
     - 1.79
     - 23579
   * - 2
     - 159.25
     - 151.79
     - 4.16
     - 24057
   * - 3
     - 159.25
     - 152.69
     - 3.26
     - 23723
   * - 4
     - 159.25
     - 151.66
     - 4.16
     - 23403
   * - 5
     - 159.25
     - 154.15
     - 1.76
     - 24193
   * - 6
     - 159.25
     - 154.19
     - 1.37
     - 23925
   * - 7
     - 159.25
     - 153.48
     - 2.28
     - 23987
   * - 8
     - 159.25
     - 153.63
     - 2.46
     - 23857

.. list-table:: Run length on seed 1 in the simulator, core cycles
   :header-rows: 1

   * - Run
     - Before
     - After
   * - split
     - 22505
     - 28893
   * - core_reset
     - 13881
     - 35455
   * - fab_reset
     - 12917
     - 27695
   * - underrun
     - 9269
     - 18045

The other eight runs are unchanged. The longest run of seeds 1 to 8 is
still burst (48813 cycles on one seed), under the 60000-cycle watchdog. The
probes (``tb/dsf_probes.sv``) print ``PROBES PASS`` on all 12 runs of seed 1.

In the sign-off command's bench (``signoff run signoff/balloch_dsf.toml
--only lock,design,bench,coverage,mutants``, folder ``build/tb-mut-1`` before
the change and ``build/tb-mut-2`` after, and ``--only
lock,design,bench,coverage`` in ``build/tb-bench-1``, both on the bench of
ffe1f5c, whose successor changes only comments), every run passes and the
figures do not move:

.. list-table:: Sign-off bench, before and after
   :header-rows: 1

   * - Figure
     - tb-mut-1
     - tb-mut-2
     - tb-bench-1
   * - bench_out_gbps, bench_payload_gbps, bench_idle_gbps
     - 159.25, 154.21, 1.82
     - 159.25, 154.21, 1.82
     - 159.25, 154.21, 1.82
   * - bench_cycles, bench_max_cycles
     - 23739, 35363
     - 23739, 35363
     - 23739, 35363
   * - Verilator run time of the 12 runs (rtl_simulation_s)
     - 3.25 s
     - 4.81 s
     - 4.52 s
   * - lines, branches covered
     - 1485 of 1485, 479 of 479
     - 1485 of 1485, 479 of 479
     - 1485 of 1485, 479 of 479

The two later runs shared the machine with each other and with other jobs.
The wall times that Verilator printed for the 12 runs of tb-mut-2 add up to
8.9 s, against the limit of 40 s for all runs together.

Checks seen to fail
-------------------

Each new check was run once on a bad input: a copy of the RTL or of the bench
outside the repository with one of the patches in ``tests/cases/bench/``
applied, simulated on seed 1 (``bench_cases.txt`` names the run and the
message). Where a fault had to stay out of the runs' own phases, the copy
ties it to one port, one length or a simulated time.

.. list-table::
   :header-rows: 1
   :widths: 26 12 62

   * - Patch
     - Run
     - First message of the new check
   * - ``lost_lane``
     - underrun
     - 32 zero-filled bytes within the burst and latency bounds (with the
       byte check, the frames not sent and ``UNDERRUN`` reading 0x2000)
   * - ``offsets_round_robin``
     - underrun
     - no port was pulled five times back to back in the offset phase
   * - ``resume_shift``
     - split
     - port 15 resume at frame byte 8 did not complete (after the byte check)
   * - ``resume_half_offsets``
     - split
     - no fragment resumed at byte 4 of a row of its frame
   * - ``entry_never_started``
     - split
     - port 11: idle frame at byte 0 ahead of the rest of frame 186, in a
       downstream frame pulled 10 cycles after the split header
   * - ``late_lead_68``
     - split
     - no frame started at byte 8 of a word while its later rows were on
       their way
   * - ``flush_write_pointer``
     - fab_reset
     - port 3 frame 571 after the flush not sent (after the byte check)
   * - ``flush_zero``
     - fab_reset
     - port 3 sent 16 zero-filled bytes in its first frames after the flush
   * - ``flush_no_watch``
     - fab_reset
     - no first read request seen after the flush
   * - ``flush_issue_count``
     - core_reset
     - port 3 frame 860 after the flush not sent
   * - ``flush_second_row``
     - core_reset
     - first read request of port 3 after the flush is row 34ce, not the
       first row of a frame
   * - ``flush_early``
     - core_reset
     - port 3 frame 348 was not open beyond its eighth row at the flush

Survivors 3 and 96
------------------

The mutant check drew the same 50 mutants in ``build/tb-mut-1`` and
``build/tb-mut-2`` and gave each the same verdict: 26 of 30 caught over all
modules and 16 of 20 in control logic, with survivors 3, 13, 14, 29, 91, 93,
96 and 99 in both. Neither 3 nor 96 is killed. Both are equivalent at the
pins, as argued below.

**Mutant 3** holds the condition at ``rtl/segmenter.sv:463`` at 0 in the
logic of ``slot_done`` only. ``runs/mutants-2.rst`` took it to stop
``entry_started`` as well. A copy with both bits never set fails the split
run on 7 of seeds 1 to 8, seed 1 among them (patch ``entry_never_started``),
because a split frame then waits for its rows like a frame that has not
started. The sign-off mutant itself passes the new phases, and it is
equivalent at the pins. ``slot_done`` is read in two places. In
``pending_live`` it matters only while ``pending_loaded`` is set for the same
slot, but the start that sets ``slot_done`` clears ``pending_loaded`` on the
same edge, since a split cannot be in flight for that port then (``plan_ok``
stays low until a cycle after the split pipeline empties). In ``load`` it
matters only if ``next_slot`` points at an entry that has started and is not
yet released. ``next_slot`` moves one entry on at each start, so it returns
to that entry only after three more frames of the port have started, and a
frame's entry is released within a few cycles of its last word, once all its
rows are fetched. The rows of the next frame are requested only after the
last row of this one, so no later frame even holds an entry before it is
fetched. After a fab reset ``next_slot`` may point at such an entry, but
every valid entry is then marked dropped, which blocks the load on its own.

**Mutant 96** drops ``!csr_stop`` from ``counter_request_live``. The mask
matters only while ``csr_stop`` is high with ``counter_request`` still set.
``counter_request`` is a ``csr_clk`` register cleared by ``csr_stop`` at the
next ``csr_clk`` edge, so the counters see the request for at most one more
``csr_clk`` cycle (two core cycles) after a register-side reset starts. While
all three resets are asserted ``csr_clk`` stops, but the counters are then in
core reset. The divider leaves reset two core edges after the first of the
three pins rises and the core reset two edges after ``core_rst_n``, so the
first ``csr_clk`` edge, with ``csr_stop`` still high, clears the request at
most one core edge after the counters run again. In both cases the counters
may capture a read that nobody takes. Their wake holds the region's clock
while ``read_done`` is set, so ``read_done`` falls one counters edge after
the request, long before the register side leaves its stop (at least 16
cycles of the slowest clock). The
next read waits for ``counter_done`` to be low, and its own capture reloads
``read_data`` before its ``read_done``. Only the counters region's gate opens
one or two cycles more, which the pins do not show and the probes do not
check. A scratch bench that reset the register side, or all three domains in
three release orders, at 24 offsets from a counter read's address handshake
printed the same log, line for line, for the RTL and for a copy with the
mutant. Its full-reset part ran into faults of the scratch bench's own
bookkeeping, alike on both, so only the register-side part is a clean
comparison. The scratch bench was not kept.

Open
----

- A rest may wait for another port's record write. With two ports of one
  fragment record bank (12 and 14) splitting a few cycles apart, port 12's
  rest was held back one cycle by port 14's record write, and an idle frame
  came ahead of it in a downstream frame that started 9 cycles after its
  split header (seed 1, the first form of ``late_resumes``). A copy without
  that guard put unknown bits into the resumed header, so the guard is
  needed. The specification lets idle frames come ahead of a rest only while
  it is not ready, and says a split frame may resume at once. The phases now
  keep to one port of each bank, and the RTL or the specification should
  settle this case.
- On the release 1.1 RTL every frame starts at byte 0 of a row, so the
  lead frames of ``resume_offsets`` and the frame ends of ``bound_offsets``
  do not yet move any frame across the staging lanes. They do so only once
  the packed staging is in.
- ``bound_offsets`` did not catch a start rule that takes rows as arriving
  15 cycles early (139 changed to 124 in ``rtl/fetch.sv``); the gaps run's
  starts at the burst bound do.
- The gate-level runs of the sign-off command were not run with the longer
  runs.
