signoff-9: release run of route-12
==================================

``signoff run signoff/balloch_dsf.toml --release -j 12`` ran on route-12's
layout, the same as signoff-8's, with nothing else running, in 93 minutes
(5,548 s). Under the release bars an open item fails.

.. code-block:: text

   PASS  slack        45 of 45 items passed, 1675 s
   PASS  rtl          7 of 7 items passed, 3125 s
   PASS  clocks       16 of 16 items passed, 5547 s
   FAIL  goals        5 of 6 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL balloch_dsf (not signed off): 28 passed; failed: goals;
           not applicable: frozen, antenna, rebuilt, levels, faults

The one failing item is the goal ``bench_idle_gbps`` (1.82 Gb/s against at
most 1.6), pending since release 1.0; every other check passed, the record
check included (the figures within 2% of ``runs/signoff.csv`` from
signoff-8).
