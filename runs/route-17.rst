route-17: first layout of the packed staging RTL
================================================

Route-17 is ``make final`` (4 threads) on commit 8a84ed5, the packed staging
RTL with its lane table written on the core side, in a work tree with an
empty build folder, followed by the project's own checks as ``make signoff``
runs them. It took 22 minutes from synthesis to GDS. It was built to see
whether the packed RTL fits the frozen outline and routes, before the hold
buffer work of issue 16 goes in.

It fits. Synthesis gave 27,396 registers and 31,104.9 um2 of cells with the
macros (release 1.1: 26,972 and 30,543.9), and the floorplan check passed at
69.8% starting utilization. Placement met every clock at SS with ideal clocks
(``core_clk`` +22.9 ps, ``fab_clk`` +244.1 ps, 137,854 cells).

The clock tree did not. The 16 gates of the lane table stood behind the
``segment`` region's gate, and the flow balances gates behind a region gate
only on the fab tree, so the tree builder took their clock pins as sinks of
the ``segment`` tree. That tree's registers then spread from 360.7 to
402.7 ps before balancing (release 1.1's flow on its own RTL: 324.8 to
334.6 ps), the registers behind the nested gates came at 211 ps, and the
insertion target rose to 381.7 ps. The ``translate`` tree also came 46 ps
later than on release 1.1 (355.8 to 370.8 ps), which was not traced.

.. list-table:: Own checks on route-17
   :header-rows: 1

   * - Check
     - Result
   * - floorplan and scan
     - pass: 69.8%, 8 chains of at most 3,424 flops, 34 lockup latches, 35
       trees (after the check's fix for gates behind gates, 8260f6b)
   * - trunk report
     - 3 misses: ``core_clk`` leaves up to 392.0 ps (limit 350), skew
       180.7 ps (limit 80), ``fab_clk`` leaves up to 432.7 ps (limit 350)
   * - four-state, hand-off views, scan shift
     - pass
   * - SLVT share
     - 16.62% (limit 32%)
   * - idle power
     - 9.43% of full load; full load 62.54 mW of standard cells and
       42.30 mW of macros at TT
   * - hold buffers
     - 8,410 (limit 8,500), 2,487 on scan links (limit 2,500)
   * - global route
     - 1 gcell edge over capacity

The lane table was moved to the fab side (cb958e9): its lane count rides in
the request FIFO, and the fab side writes it as the request is issued. Its
gates are then storage gates on the fab tree, which the flow already builds
and balances, and the core reads the table behind the synchronized write
count. Route-18 builds that RTL.
