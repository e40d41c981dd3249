signoff-13: release sign-off of route-16
========================================

``signoff run signoff/balloch_dsf.toml --release -j 12`` on route-16's
layout (commit 2205af2), 14:13 to about 15:55 UTC, with nothing else
running. The first attempt, signoff-12, was killed by the kernel for want
of memory 12 minutes in, with a CI rehearsal in a fresh clone and the own
checks running beside it; its 8 finished checks had passed.

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  design       14 of 14 items passed
   PASS  size, placement, structure, grid, crossings, lvs, equiv,
         electrical, parasitics, corners, bench, coverage, power, gatesim,
         routing, macros, drc, mutants, ir, rtl, exceptions, constrained,
         sdc (each every item)
   PASS  slack        45 of 45 items passed
   PASS  clocks       16 of 16 items passed
   FAIL  goals        5 of 6 items passed
           fail bench_idle_gbps: 1.82 (at most 1.6) [open: ...]
   PASS  record       19 of 19 items passed
   SIGNOFF FAIL balloch_dsf (not signed off): 28 passed; failed: goals;
           not applicable: frozen, antenna, rebuilt, levels, faults

The one failed item is the pending goal of release 1.0
(``signoff/pending``). The record check compared the run with
``runs/signoff.csv`` (route-12's figures) and passed; the CSV was not
renewed.

Figures from the run's report: setup slack func 22.6 / 149.1 / 204.2 ps
and shift 304.0 / 351.7 / 373.3 ps at SS / TT / FF; hold slack func 23.8 /
16.5 / 8.8 ps and shift 7.2 / 6.7 / 4.4 ps; port skew 21.0 ps; power 103.76
mW at TT on the workload (at most 103.8); standard cell area 21,534.5 um2
(at most 21,700); IR drop 0.65% (4.5 mV); 142,263 placed cells; router and
DRC violations 0; mutants 26 of 30 and 16 of 20 of control; lines and
branches 100%; bench 159.25 Gb/s delivered, 154.21 Gb/s payload, 1.82
Gb/s idle.
