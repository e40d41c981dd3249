signoff-8: whole sign-off of route-12
=====================================

``signoff run signoff/balloch_dsf.toml --record -j 12`` ran on route-12's
layout (``runs/route-12.rst``), detached from the shell, in 104 minutes
(6,237 s); the project's own checks ran beside its first half. It wrote
``runs/signoff.csv``.

.. code-block:: text

   PASS  structure    7 of 7 items passed, 129 s
   PASS  crossings    6 of 6 items passed, 510 s
   PASS  equiv        6 of 6 items passed, 1220 s
   PASS  slack        45 of 45 items passed, 1354 s
   PASS  mutants      2 of 2 items passed, 3196 s
   PASS  ir           2 of 2 items passed, 3633 s
   PASS  rtl          7 of 7 items passed, 4340 s
   PASS  clocks       16 of 16 items passed, 6236 s
   OPEN  goals        5 of 6 items passed, 0 s
   SIGNOFF OPEN balloch_dsf (not signed off): 27 passed; open: goals;
           not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check passed but the goal that ``signoff/pending`` lists,
``bench_idle_gbps`` (1.82 Gb/s against at most 1.6, as on release 1.0). The
two goals of this job pass: ``cell_area_um2`` 21,546.5 um2 (at most 21,700;
release 1.0: 22,420.8) and ``power_mw`` 103.53 mW (at most 103.8; release
1.0: 103.79). The structure check accepts the 18 lockup latches under their
``[[allow]]`` entry, and the rtl and equiv checks pass with them in the
netlist.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-7 (route-9)
     - signoff-8 (route-12)
   * - setup, func, SS / TT / FF (ps)
     - +11.8 / +142.6 / +200.3
     - +22.6 / +146.9 / +202.1
   * - hold, func, SS / TT / FF (ps)
     - +18.4 / +14.6 / +2.6
     - +24.1 / +16.3 / +8.3
   * - hold, shift, SS / TT / FF (ps)
     - +18.4 / +13.2 / +2.6
     - +19.2 / +14.3 / +8.3
   * - worst shift-mode setup, SS (ps)
     - +2365.8
     - +220.7, at ``csr_clk_out``, which carries the clock as data in shift mode
   * - ``fab_clk`` port skew at SS (ps, limit 62.5)
     - 21.2
     - 21.1
   * - IR drop, VDD / VSS
     - 0.51% / 0.47%
     - 0.83% / 0.77%
   * - workload power at TT
     - 103.79 mW
     - 103.53 mW
   * - standard cell area
     - 22,420.8 um2
     - 21,546.5 um2
   * - wire length
     - 1,030,740 um
     - 1,014,455 um
   * - mutants caught, all / control
     - 26 of 30 / 16 of 20
     - 26 of 30 / 16 of 20

The worst hold at FF is now 8.3 ps in both modes, against 2.6 ps on the
lookup banks' address pins in release 1.0. The IR drop rose to 0.83%, at
the ungated branch's first clock buffer (103.6, 69.9 um); why it rose was
not analysed, and it stays a third of the 2.5% limit. The shift-mode setup
item at ``csr_clk_out`` was not compared with signoff-7's worst item, whose
report was not kept.
