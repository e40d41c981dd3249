signoff-5: whole sign-off of route-6, end to end
================================================

``make signoff SIGNOFF_ARGS=--record`` built route-6 in a fresh clone (see
route-6) and ran the whole sign-off on its GDS, alone on the machine, in both
modes at SS, TT and FF. It took 57 minutes with a peak of 12 GB, most of it
in the timing audit, and ended in a pass.

.. code-block:: text

   PASS  slack        45 of 45 items passed, 623 s
   PASS  electrical   13 of 13 items passed, 605 s
   PASS  rtl
   PASS  clocks       16 of 16 items passed, 3157 s
   SIGNOFF PASS balloch_dsf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Worst slack from the sign-off reports
   :header-rows: 1

   * - Mode and corner
     - Setup
     - Hold
   * - func SS
     - +11.7 ps
     - +24.7 ps
   * - func TT
     - +139.3 ps
     - +16.3 ps
   * - func FF
     - +198.0 ps
     - +9.2 ps
   * - shift SS
     - +139.2 ps
     - +15.8 ps
   * - shift TT
     - +234.9 ps
     - +12.9 ps
   * - shift FF
     - +283.0 ps
     - +7.9 ps

IR drop read 0.48% on VDD and 0.66% on VSS. The run wrote its 16 figures to
``runs/signoff.csv``, so record had nothing to compare. Frozen, antenna,
rebuilt, levels and faults had nothing to judge.

Of the project's own checks that ``make signoff`` runs next, the floorplan
and scan check, the trunk report on the routed design, both four-state runs,
the SLVT share (13.60%) and scan shift through all 8 chains passed. Idle
power missed (18.46% of full load), so ``make signoff`` exits with an error.
