route-32 and route-33: the release 1.3 layout with cuts at any byte
===================================================================

Route-32 is the design of commit 3ef2446: the release 1.3 RTL with fragments
cut at any byte (review row W6), the ``stage_read`` wake for a waiting rest
(W9) and the macro clock mend of route-31 (``runs/route-31.rst``). It was
built with ``make final`` in the working checkout with an empty build
folder at the default of 4 threads. Route-33 (commit 857adfe) changes only
the fab delay step in ``flow/clock_balance.tcl`` and was rebuilt from the
clock tree in the same folder. Signoff-19 (``-j 8``) judged route-33.
Signoff-17 and signoff-18, on the same layout with the command's default
of one job a core, were each killed by the kernel for lack of memory (a
sign-off process of 8.8 and 13.1 GB, the first with a CI rehearsal beside
it) and judged nothing.

Route-32
--------

The core trunk and the csr leaves pass again, and the hold buffers fall
under the limit:

.. code-block:: text

   PASS leaf insertion core_clk                 317.2 ps <= 350
   PASS skew core_clk                            48.0 ps <= 80
   PASS leaf insertion fab_clk                  267.0 ps <= 350
   MISS skew fab_clk                             94.5 ps <= 80
   PASS leaf insertion csr_clk                  396.8 ps <= 420
   PASS hold buffers 4601 <= 6000

The csr leaves came out at 396.8 ps, against 468.0 on route-30 and 459.4
on route-31. Neither the csr logic nor the flow's csr tree changed. The
regions picture of route-33 shows the csr registers in the middle of the
east side, where route-27 had them, instead of the north-east corner of
route-30, so the gain follows the placement, which was not steered.

The fab skew came from the fab registers without a gate. The balance loop
delays them in steps of one buffer towards the fab insertion target, and
takes its step from the last buffer's effect. The first buffer also brings
the wire from the root to its place, so its step was large, and the loop
stopped one buffer short:

.. code-block:: text

   clock balance: fab insertion target 258.3 ps
   clock balance: fab registers without a gate, 1 delay buffers, late arrival 203.2 to 234.2 ps

Commit 857adfe takes the step from the second buffer on.

Route-33
--------

The loop now stops at the target, but the fab skew stays:

.. code-block:: text

   clock balance: fab registers without a gate, 2 delay buffers, late arrival 229.2 to 260.1 ps
   PASS leaf insertion fab_clk                  264.3 ps <= 350
   MISS skew fab_clk                             94.6 ps <= 80

The early fab leaves are the write clock pins of two staging register
files, not registers. A session on the final database with extracted
parasitics at SS gave:

.. code-block:: text

   u_frame_path.u_staging.g_lane[0].u_lane.u_macro/wclk         217.2
   u_frame_path.u_staging.g_lane[1].u_lane.u_macro/wclk         221.0
   u_frame_path.u_staging.g_lane[2].u_lane.u_macro/wclk         173.2
   u_frame_path.u_staging.g_lane[3].u_lane.u_macro/wclk         169.7

Each macro clock buffer is hung at the first level of its tree whose
arrival at FF is not later than the mean of the registers that launch into
the macro, so that the macros' 50 ps input hold is met without buffers.
For the write clocks that level was the first of the new delay buffers, 10
to 20 ps ahead of the mean at FF (``clock balance: ...g_lane\[0\]...wclk on
clock_delay57042, 10.6 ps early of the mean of its 917 launching registers
at the hold corner (147.8 ps)``), and so 60 to 95 ps ahead of the fab
registers at SS. Hanging them later would need hold buffers on their 256
write data pins each. That trade was not run.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Route-30
     - Route-32
     - Route-33
   * - core leaves max / skew
     - 459.3 / 195.9 ps
     - 317.2 / 48.0 ps
     - 317.8 / 48.7 ps
   * - fab leaves max / skew
     - 304.9 / 52.2 ps
     - 267.0 / 94.5 ps
     - 264.3 / 94.6 ps
   * - csr leaves max
     - 468.0 ps
     - 396.8 ps
     - 399.3 ps
   * - hold buffers / scan links
     - 7,630 / 1,739
     - 4,601 / 1,731
     - 4,654 / 1,779
   * - hold buffers core into csr / macro pins
     - 1,090 / 1,397
     - not counted
     - 728 / 126
   * - global route, edges over capacity
     - 27
     - 1
     - 0
   * - standard cell area (final report)
     - 22,186.0 um2
     - 22,441.2 um2
     - 22,465.7 um2
   * - placed cells, area
     - 138,137, 21,274.8 um2
     - 142,755, 21,755.8 um2
     - same placement

The area rises by about 250 um2 over route-30 with the new RTL (synthesis
gave 182 um2 more), and the goal of 21,700 um2 stays missed.

Signoff-19
----------

The sign-off command judged route-33 with 25 checks passing. Setup at SS
misses by 0.095 ps on one of 55,930 endpoints, the staged-lane compare of
the start rule (``seen_count[11][2]`` to ``early_ready_late[11]``), which
the flow's own timing after the ECO stage read as met. No ECO on the
sign-off parasitics was run. Hold passes at +7.3 ps (shift, FF), IR drop is
0.66%, coverage 100% of 1,681 lines and 523 branches. The mutant draw on
the new RTL catches 24 of 30: survivor 1 is new, and argued equivalent in
``signoff/pending``. The goals ``cell_area_um2`` (22,466 um2) and
``power_mw`` (104.52 mW) stay missed. ``doc/release-1.3.rst`` gives the
figures beside release 1.2's.
