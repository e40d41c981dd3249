Balloch-DSF release 1.2
=======================

Release 1.2 is the layout of run route-27 and the repository at commit
27ba297, or any later commit that changes documents only. Its design and
flow are those of c1d3c07; the commits up to 27ba297 change the testbench,
``make timing`` and the record only.
Route-27 is ``make signoff`` from a fresh clone with an empty build folder
at the default of 4 threads. The sign-off command refuses ``--record``
beside ``--release`` ("CI and releases compare figures with the record;
write it in a run of your own"), so the record was renewed first by
signoff-14 (``--record`` with the checks that give its figures) on the same
layout, and the release run signoff-15 (``--release``) followed, with
nothing else running. The project's own checks ran on the same layout
within ``make signoff``.

What changed against release 1.1
--------------------------------

Frames are packed in staging at 8-byte lane granularity, so a frame
boundary wastes at most 7 bytes of a row instead of up to 31. Returns are
written rotated across two staging rows, the lane count of each request
rides in the request FIFO into a lane table on the fab side, and the core
counts written lanes behind the Gray write count. Prefetches are admitted
while up to 3 requests are queued (``doc/plan.rst``, Staging and the refill
loop; ``runs/queue-2.rst``).

The flow adds the hold-buffer work of ``runs/hold-1.rst`` and the fixes of
``runs/route-22.rst``: synthesis at high effort, the fab root mux behind a
trunk buffer, the csr root 25 ps past the core mean in shift mode, a
placement setup margin for the tree's skew between regions, and an ECO hold
step that times one corner a session and takes output ports.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (signoff-13)
     - Release 1.2
   * - ``bench_idle_gbps`` (sign-off bench, at most 1.6)
     - 1.82 Gb/s
     - 0.07 Gb/s
   * - ``bench_payload_gbps``
     - 154.21 Gb/s
     - 155.83 Gb/s
   * - workload idle frames, seeds 1 to 8
     - 1.37 to 4.16 Gb/s
     - 0.03 to 0.15 Gb/s (``make workload-seeds`` on the same RTL)
   * - setup, func, SS / TT / FF
     - +22.6 / +149.1 / +204.2 ps
     - +14.9 / +145.9 / +198.0 ps
   * - hold, func, SS / TT / FF
     - +23.8 / +16.5 / +8.8 ps
     - +23.7 / +16.2 / +6.7 ps
   * - setup, shift, SS / TT / FF
     - +304.0 / +351.7 / +373.3 ps
     - +2,173.9 / +2,240.8 / +2,276.9 ps
   * - hold, shift, SS / TT / FF
     - +7.2 / +6.7 / +4.4 ps
     - +9.2 / +9.9 / +6.7 ps
   * - ``cell_area_um2`` (goal at most 21,700)
     - 21,534.5 um2
     - 21,697 um2
   * - ``power_mw`` (goal at most 103.8)
     - 103.76 mW
     - 104.06, miss mW
   * - static IR drop, worse rail
     - 0.65%
     - 0.75% (VSS)
   * - hold buffers, all / on scan links (at most 6,000 / 2,500)
     - 7,190 / 1,507
     - 5,019 / 1,698
   * - hold buffers, ``core_clk`` into ``csr_clk`` (at most 200)
     - 83
     - 441, miss
   * - hold buffers on macro pins
     - 1,088
     - 394
   * - leaf insertion, core / fab / csr (at most 350 / 350 / 420 ps)
     - 335.8 / 337.5 / 349.9 ps
     - 346.1 / 266.5 / 380.9 ps
   * - skew, core / fab / csr (at most 80 ps)
     - 43.6 / 28.7 / 8.2 ps
     - 73.7 / 57.7 / 22.3 ps
   * - SLVT share of cells (at most 32%)
     - 12.81%
     - 10.97%
   * - idle power, share of full load (at most 15%)
     - 8.93%
     - 9.24%
   * - global route, gcell edges over capacity
     - 0
     - 1, miss
   * - synthesized cells
     - 124,143
     - 126,653

Verdict
-------

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 46 s
   PASS  placement    4 of 4 items passed, 48 s
   PASS  grid         7 of 7 items passed, 72 s
   PASS  structure    7 of 7 items passed, 72 s
   PASS  design       14 of 14 items passed, 94 s
   PASS  crossings    7 of 7 items passed, 211 s
   PASS  lvs          7 of 7 items passed, 533 s
   PASS  equiv        6 of 6 items passed, 679 s
   PASS  macros       19 of 19 items passed, 1082 s
   PASS  coverage     6 of 6 items passed, 1231 s
   PASS  bench        17 of 17 items passed, 1232 s
   PASS  electrical   13 of 13 items passed, 1516 s
   PASS  parasitics   3 of 3 items passed, 1522 s
   PASS  slack        45 of 45 items passed, 1527 s
   PASS  corners      11 of 11 items passed, 1527 s
   PASS  routing      5 of 5 items passed, 1586 s
   PASS  gatesim      24 of 24 items passed, 1647 s
   PASS  drc          3 of 3 items passed, 1652 s
   PASS  power        4 of 4 items passed, 1665 s
   FAIL  mutants      1 of 2 items passed, 1738 s
   PASS  rtl          7 of 7 items passed, 1810 s
   PASS  ir           2 of 2 items passed, 1980 s
   PASS  exceptions   3 of 3 items passed, 3229 s
   PASS  constrained  19 of 19 items passed, 3229 s
   PASS  clocks       16 of 16 items passed, 3230 s
   PASS  sdc          22 of 22 items passed, 3230 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   FAIL  goals        5 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL balloch_dsf (not signed off): 27 passed; failed: mutants, goals; not applicable: frozen, antenna, rebuilt, levels, faults

The release is **not signed off**. Every check passes but two: the mutant
bar, whose item stands in ``signoff/pending`` as a ``tool:`` row, and the
goal ``power_mw``. The record check passes against the record that
signoff-14 renewed on the same layout (``runs/signoff-14.rst``).

Open items
----------

* ``power_mw``: 104.06 mW at TT on the workload against the goal of at
  most 103.8 (signoff-15 goals). Not broken down against release 1.1 and
  not recovered.
* Mutants: 25 of 30 caught, with the survivors of ``runs/mutants-3.rst``.
  The sign-off command says it did not try them for differences that no
  output uses because the design is too large, so the item stays in
  ``signoff/pending`` as a ``tool:`` row, and the probes of
  ``tb/dsf_probes.sv`` stand in for survivors 21, 22 and 29.
* Review row V8: with one port streaming long frames at the burst bound
  among 65-byte frames in step on the others, every read at the latency
  bound, the design sends zero-filled bytes on 5 of seeds 1 to 8 (lookup
  run with ``+queue_bound``, ``runs/bench-3.rst``). It passes with every
  read 2.5 ns early. The refills wait behind other ports' refills; the RTL
  was not changed. The phase stays out of the sign-off runs, which
  therefore do not show this miss.
* ``core_clk`` into ``csr_clk`` hold buffers: 441 against the target of
  200, all but 6 needed in shift mode, where the csr leaves stand 25 ps
  after the core mean so that ``csr_clk_out`` meets its shift-mode hold
  (``runs/route-22.rst``).
* Global routing leaves one M2 gcell edge one track over capacity at (41.6,
  86.6) um, after three trials (``runs/route-22.rst``); the detailed router
  ends with no violation.
* Two ports on one fragment record bank that split a few cycles apart can
  send an idle frame ahead of one resume (``runs/bench-1.rst``).
* The layout was built in a fresh clone outside the working checkout and
  moved beside it before signoff-15, so that the lock check had the locked
  copy to compare; no input of the layout changed.
