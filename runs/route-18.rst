route-18 to route-21: the lane table on the fab side
====================================================

Both runs are ``make final`` (4 threads) in a work tree with an empty build
folder, followed by the project's own checks as ``make signoff`` runs them.
Route-18 built cb958e9, whose lane table is written on the fab side behind
16 storage gates on the fab tree, with the issue counters behind a gate of
their own. Route-19 built 62899e7, the same RTL with a combinational read
floor and 8-bit arrival times, which saves 278.7 um2 of synthesized area.
Neither was run through the sign-off command.

The core tree recovered once no gate stood behind a region gate. Before
balancing the ``segment`` tree's registers came at 303.8 to 314.4 ps on
route-18 (route-17: 360.7 to 402.7 ps), the insertion target fell to 309.3
ps, and the ``core_clk`` leaves ended at 270.6 to 316.1 ps with 45.5 ps of
skew. The fab tree did not: the registers of the issue counters' gate, spread
along the 16 table gates, came at 355.1 to 360.7 ps after their gate was
hung, set the fab insertion target (362.3 ps on route-19) and left fab leaves
up to 375.4 ps against the limit of 350. Commit 405aad8 moves the 64 issue
counters onto the fab root, where the balancing delays the registers without
a gate to the target of the gated trees.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-16 (release 1.1)
     - route-18 (cb958e9)
     - route-19 (62899e7)
   * - starting utilization, floorplan check
     - 68.5% (flow's figure)
     - 70.4%, miss
     - 69.8%
   * - ``core_clk`` leaves, skew
     - 292.2 to 335.8 ps, 43.6 ps
     - 270.6 to 316.1 ps, 45.5 ps
     - 264.9 to 323.8 ps, 58.9 ps
   * - ``fab_clk`` leaves
     - at most 337.5 ps
     - at most 373.3 ps, miss
     - 337.8 to 375.4 ps, miss
   * - ``csr_clk`` leaves
     - at most 349.9 ps
     - at most 399.5 ps
     - at most 364.9 ps
   * - hold buffers, on scan links
     - 7,190, 1,507
     - 8,653 (miss), 1,698
     - 6,712, 1,603
   * - hold buffers on macro pins, ``core_clk`` into ``csr_clk``
     - 1,088, not counted
     - not counted
     - 694, 616
   * - global route, edges over capacity
     - 0
     - 5
     - 2
   * - SLVT share
     - 12.81%
     - 18.22%
     - 11.41%
   * - idle power, share of full load
     - 8.93%
     - 9.42%
     - 8.70%
   * - full-load power of standard cells at TT
     - not recorded here
     - 61.69 mW
     - 60.21 mW

On both runs the floorplan and scan check found 8 chains (3,433 and 3,399
flops at most), 35 lockup latches and 36 trees, and the four-state check,
the hand-off views and scan shift through every routed chain passed.

Route-19 meets every trunk target but the fab leaves, and holds fewer hold
buffers than release 1.1 with the flow of release 1.1, but its global route
leaves 2 gcell edges over capacity and it was not timed by the sign-off
command. The worst paths of each group were not extracted.

Route-20 built 405aad8, with the issue counters on the fab root, on the
same flow. The issue counters no longer set the fab target, but the
read-return gate's registers then came at 344.9 to 350.5 ps and set it
(347.7 ps), so fab leaves still reached 363.9 ps (326.5 ps at least, 37.5 ps
of skew). The project's timing reports (``make timing``) gave the first
setup miss of the packed RTL.

.. list-table:: Route-20
   :header-rows: 1

   * - Figure
     - route-20 (405aad8)
   * - starting utilization
     - 69.8%, floorplan check passes
   * - ``core_clk`` / ``fab_clk`` / ``csr_clk`` leaves
     - 270.1 to 320.2 / 326.5 to 363.9 (miss) / 359.1 to 369.6 ps
   * - hold buffers, on scan links
     - 5,574, 1,542
   * - global route, edges over capacity
     - 4
   * - setup, func, SS / FF, final extraction
     - -19.7 ps (61 endpoints) / +183.3 ps
   * - hold, func, SS / FF
     - +25.8 / +10.0 ps
   * - hold, shift, SS / FF
     - -66.8 / -26.0 ps, one endpoint each
   * - cell area (timing report)
     - 22,133.0 um2
   * - idle power, full load of standard cells at TT
     - 9.11%, 60.89 mW
   * - SLVT share
     - 15.33%

The worst paths were not extracted. The flow of ``runs/hold-1.rst``, merged
at 5f5bfbc, is built on this RTL as route-21.

Route-21 built 5f5bfbc, the packed RTL with the flow of ``runs/hold-1.rst``.
Its ECO stopped on 676 nets that the setup repair had stripped of their
detailed wires while taking all its steps back (extraction: "676 faults of
the layout"); commit ad8ec82 routes such nets again, and the ECO and final
stages were then run again from the routed database of the same build.

.. list-table:: Route-21 (5f5bfbc, ECO of ad8ec82)
   :header-rows: 1

   * - Figure
     - route-21
   * - ``core_clk`` / ``fab_clk`` / ``csr_clk`` leaves
     - 271.6 to 333.5 (skew 61.9) / 300.6 to 367.0 (miss) / 354.4 to
       365.1 ps
   * - hold buffers, on scan links
     - 5,260, 1,551
   * - hold buffers on macro pins; launched by ``core_clk`` trees and
       captured by ``csr_clk`` trees, counted from the buffers report
     - 444; 376
   * - global route, edges over capacity
     - 3
   * - setup, func, SS / FF, final extraction
     - -19.7 ps (35 endpoints) / +197.5 ps
   * - hold, func, SS / FF
     - +22.6 / +10.0 ps
   * - hold, shift, SS / FF
     - -20.1 / -11.2 ps, one endpoint each
   * - cell area (timing report)
     - 22,075.4 um2
   * - idle power, full load of standard cells at TT
     - 9.23%, 61.01 mW
   * - SLVT share
     - 14.05%

Scan shift through the 8 routed chains, the four-state check and the
hand-off views passed. The worst setup endpoint at the ECO was
``u_frame_path.u_fetch.refill_request[9]`` (-19.0 ps), a fetch request
candidate, whose room check the lane accounting lengthened. The single
shift-mode hold endpoint was not traced. Open on this layout: fab leaves,
setup at SS, global route overflow and that hold endpoint.
