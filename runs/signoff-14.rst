signoff-14 and signoff-15: release 1.2
======================================

Route-27 is ``make signoff`` in a fresh clone of commit c1d3c07 with an
empty build folder and the default of 4 threads. Its layout repeats
route-26 to the figure (trunk report, hold buffers, timing). The sign-off
command refused ``--release`` together with ``--record`` ("CI and releases
compare figures with the record; write it in a run of your own"), so the
sign-off step inside ``make signoff`` stopped at once, and the project's own
checks then ran on the layout as ``make signoff`` runs them.

Signoff-14 renewed the record on the same layout (``--record`` with the
checks that give its figures). Its bench check stopped on the underrun run
with a null handle in the testbench: the offset phase tested a frame handle
and one of its fields in one ``&&`` condition, and the simulator evaluated
both sides. The test was split (699d38d, testbench only), the underrun run
then passed on seed 1 in a copy of the sign-off bench build, and the bench
figures, which come from the workload run, were recorded all the same. The
renewed ``runs/signoff.csv`` was committed (27ba297), the clone was brought
to that commit with no change to any input of the layout, and signoff-15
ran ``--release`` on the same build with nothing else running (54 min).

Verdict of signoff-15
---------------------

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

The two failures:

- ``mutants``: 25 of 30 caught (85% needed), the survivors of
  ``runs/mutants-3.rst``. The command still says that its survivors were
  not tried for differences that no output uses because the design is too
  large, so the item stays in ``signoff/pending`` as a ``tool:`` row. The
  control bar passes at 16 of 20.
- ``goals``: ``power_mw`` 104.06 mW against at most 103.8. The goal of
  ``cell_area_um2`` passes at 21,697 um2. The power of the packed RTL was
  not broken down against release 1.1, and no attempt was made to recover
  it.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Check
     - SS
     - TT
     - FF
   * - setup, func
     - +14.9 ps
     - +145.9 ps
     - +198.0 ps
   * - hold, func
     - +23.7 ps
     - +16.2 ps
     - +6.7 ps
   * - setup, shift
     - +2,173.9 ps
     - +2,240.8 ps
     - +2,276.9 ps
   * - hold, shift
     - +9.2 ps
     - +9.9 ps
     - +6.7 ps
   * - port registers' spread, ``fab_clk`` (at most 62.5 ps)
     - 20.0 ps
     - 11.5 ps
     - 10.8 ps

Worst paths: setup at SS in functional mode runs from
``u_desc_hold.length[4][0]`` to ``u_fetch.prefetch_request[2]`` (both
``core_clk``); hold at FF in both modes ends at the lookup bank 2 address
``addr_in[6]`` from ``u_flow_lookup.bank_address[2][6]``; shift-mode hold at
SS is ``csr_awaddr[6]`` into ``u_csr_regs.write_address[6]``, and
shift-mode setup at SS a lockup latch into ``u_staging.return_port[1]``.

Static IR drop 0.61% on VDD and 0.75% (5.25 mV) on VSS; coverage 100% of
1,546 lines and 489 branches; gate-level simulation 24 of 24; DRC, LVS,
routing, equivalence, RTL match, structure and crossings pass.

Own checks on route-27: floorplan and scan check pass, every trunk target
met, four-state (one by one and together) pass, hand-off views pass (14
views, 48 ports), SLVT share 10.97%, idle power 9.24% of full load, scan
shift through all 8 chains of the routed netlist, hold buffers 5,019 (1,698
on scan links). Global routing leaves one gcell edge one track over
capacity (``runs/route-22.rst``), the one own check that fails.

CI at the release commit 27ba297, in a fresh clone with an empty HOME and
nothing else running: 7 passed, 0 failed, 762 s.
