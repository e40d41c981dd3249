Balloch-DSF release 1.1
=======================

Release 1.1 is the layout of run route-12 and the repository at the commit
that records it, the commit that adds this note, or any later commit that changes documents only.
Its design and flow are those of commit b0c164a: the RTL of release 1.0
(19a4cd2, unchanged), the testbench of the locked copy, the scan chains
stitched tree by tree with 18 lockup latches, no buffers kept from
timing-driven global placement, the clock balancing that holds its own
delay buffers, and the ECO fixes of 3c2832b and b0c164a. Route-12 ran ``make
final`` with 8 threads; the sign-off command then ran on its layout as signoff-8 (``--record``) and
signoff-9 (``--release``), and the project's own checks ran on the same
layout as ``make signoff`` runs them.

Against release 1.0 it holds 8,272 hold buffers instead of 17,789 (1,662
instead of 11,159 on scan links), 8,360 repair buffers instead of 11,279,
and 21,546.5 um2 of standard cells instead of 22,420.8, and its longest
scan chain is 3,371 flops instead of 4,172 (16.9 us a load).

The release is **not signed off**: the sign-off command ends in SIGNOFF
OPEN, not SIGNOFF PASS, because one locked goal misses, the same as in
release 1.0.

Verdict
-------

.. code-block:: text

   PASS  slack        45 of 45 items passed
   PASS  clocks       16 of 16 items passed
   OPEN  goals        5 of 6 items passed
           fail bench_idle_gbps: 1.82 (at most 1.6) [open: ...]
   SIGNOFF OPEN balloch_dsf (not signed off): 27 passed; open: goals;
           not applicable: frozen, antenna, rebuilt, levels, faults, record

The goals of this release pass: ``cell_area_um2`` 21,546.5 um2 (at most
21,700) and ``power_mw`` 103.53 mW (at most 103.8). Every other check
passed (``runs/signoff-8.rst``). The project's own checks passed on the same
layout but one: floorplan and scan (8 chains of at most 3,371 flops, 18
lockup latches), trunk report (every target met), four-state, hand-off
views, SLVT share 12.11%, idle power 8.81% of full load, scan shift through
all 8 chains of the routed netlist, and the hold buffer counts (8,272 and
1,662 on scan links) pass; the global route overflow check fails with 42
edges over capacity (``runs/grt-2.rst``).

Under the release bars (``signoff run --release``, run signoff-9, 93
minutes with nothing else running) the same layout ends in SIGNOFF FAIL: 28
checks pass, the record check among them, and the goals check fails on the
pending ``bench_idle_gbps`` alone (``runs/signoff-9.rst``).

Open items
----------

* ``bench_idle_gbps``: 1.82 Gb/s against at most 1.6, pending since release
  1.0 (``runs/queue-1.rst``).
* Global routing leaves 42 gcell edges over capacity beside the staging
  regfiles; the detailed router and the ECO end with no violation.
* About 1,240 hold buffers stand on paths from ``core_clk`` into
  ``csr_clk``, whose leaves come about 63 ps later (``runs/route-12.rst``).
* Mutant survivors 3 and 96 have no test; the testbench was locked for this
  release.
* The layout was built in the working checkout's cache folder, not in a
  fresh clone. CI, which builds the flow through placement from a fresh
  clone, passed at 909f764 with an empty HOME and nothing else running: 7
  passed in 14 min 42 s.

