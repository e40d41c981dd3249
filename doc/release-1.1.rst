Balloch-DSF release 1.1
=======================

Release 1.1 is the layout of run route-16 and the repository at the commit
that records it, the commit that adds this note, or any later commit that
changes documents only. Its design and flow are those of commit 2205af2
(flow of d42ff3e): the RTL of release 1.0 (19a4cd2, unchanged), the
testbench of the locked copy, the scan chains stitched tree by tree with 18
lockup latches, no buffers kept from timing-driven global placement, the
floorplan and pins of ``runs/grt-3.rst`` trial 10, the clock balancing of
8431bfe and the ECO of d42ff3e. Route-16 ran ``make final`` with 4 threads
from an empty build folder; the sign-off command then ran on its layout as
signoff-13 (``--release``), and the project's own checks ran on the same
layout as ``make signoff`` runs them.

Against release 1.0 it holds 7,190 hold buffers instead of 17,789 (1,507
instead of 11,159 on scan links), 8,207 repair buffers instead of 11,279,
21,534.5 um2 of standard cells instead of 22,420.8, global routing with no
gcell edge over capacity instead of 24, and its longest scan chain is 3,371
flops instead of 4,172.

The release is **not signed off**: under the release bars the sign-off
command ends in SIGNOFF FAIL, not SIGNOFF PASS, because one locked goal
misses, the same item as in release 1.0. Every other check passes.

Verdict
-------

.. code-block:: text

   PASS  slack        45 of 45 items passed
   PASS  clocks       16 of 16 items passed
   FAIL  goals        5 of 6 items passed
           fail bench_idle_gbps: 1.82 (at most 1.6) [open: ...]
   PASS  record       19 of 19 items passed
   SIGNOFF FAIL balloch_dsf (not signed off): 28 passed; failed: goals;
           not applicable: frozen, antenna, rebuilt, levels, faults

The goals of this release pass: ``cell_area_um2`` 21,534.5 um2 (at most
21,700) and ``power_mw`` 103.76 mW (at most 103.8). The project's own
checks all passed on the same layout: floorplan and scan (8 chains of at
most 3,371 flops, 18 lockup latches, 19 trees), trunk report (every target
met), four-state, hand-off views, SLVT share 12.81%, idle power 8.93% of
full load, scan shift through all 8 chains of the routed netlist, the hold
buffer counts (7,190 and 1,507 on scan links) and global route overflow (0
edges) (``runs/route-16.rst``).

Open items
----------

* ``bench_idle_gbps``: 1.82 Gb/s against at most 1.6, pending since
  release 1.0 (``runs/queue-1.rst``).
* About 1,240 hold buffers stood on paths from ``core_clk`` into
  ``csr_clk`` on route-12, whose leaves come later (``runs/route-12.rst``);
  not acted on.
* 1,088 hold buffers on macro pins, 285 of them needed by no mode and
  corner on the final extraction; not analysed.
* Mutant survivors 3 and 96 have no test; the testbench was locked for this
  release.
* Review row U9: the stitching rule has not been seen to act; the check's
  rule has (``make check-cases``).
* The layout was built in the working checkout's build folder from empty,
  not in a fresh clone, and with 4 threads. When it was released,
  ``make signoff`` defaulted to 8 threads, which gives a different layout
  that was not run to sign-off; since commit bad4265 the default
  is 4 threads (``THREADS`` in ``tools/tools.mk``), so ``make signoff
  SIGNOFF_ARGS=--release`` at that commit or a later one with the same
  design and flow builds route-16's layout. The record, ``runs/signoff.csv``,
  still holds route-12's figures: signoff-13 was not run with ``--record``,
  and the record check passed against those figures. CI, which builds the flow through placement from a fresh
  clone, passed at 909f764 with an empty HOME and nothing else running: 7
  passed in 14 min 42 s; a rehearsal at 2205af2 was stopped to leave memory
  to the release run.
