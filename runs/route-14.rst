route-14: no global route overflow, two clock balancing faults
==============================================================

Route-14 is ``make final THREADS=4`` of commit 80786aa: route-12's flow
with the changes of trial 10 in ``runs/grt-3.rst`` (soft blockages over the
staging channels, each return lane's pins above its regfile, M6 straps every
8.64 um, placement aimed at 0.8 of routing capacity, register pins north of
the regfile row and scan, test and reset pins south of it). Its placement
matched trial 10 to the cell.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-12
     - route-14
   * - global route, edges over capacity
     - 42
     - 0, in the first pass and after each repair
   * - detailed route violations before the ECO
     - 5 nets
     - none
   * - hold buffers, all / on scan links
     - 8,272 / 1,662
     - 7,267 / 1,516
   * - ``core_clk`` setup slack after placement
     - +23.4 ps
     - +24.7 ps
   * - worst setup slack after the clock tree (estimate)
     - -54.2 ps
     - -27.5 ps
   * - SLVT share
     - 12.11%
     - 12.25%

The floorplan and scan check, four-state check, hand-off views, SLVT share,
idle power, scan shift through all 8 chains, hold buffer counts and global
route check passed on it. Two checks failed:

.. code-block:: text

   MISS leaf insertion fab_clk                  353.0 ps <= 350
   fab_ungated    u_clock_reset.u_fab_root.u_mux   108   0.0   321.6   351.1   353.0

   FAIL  slack        42 of 45 items passed, 1236 s
           fail output_hold/shift/SS: -0.013388 ns (at least 0), scan_clk to csr_clk_out
           fail output_hold/shift/TT: -0.008209 ns (at least 0), scan_clk to csr_clk_out
           fail output_hold/shift/FF: -0.007803 ns (at least 0), scan_clk to csr_clk_out

Both come from the clock balancing, which rounds each branch to the nearest
delay step. The fab registers without a gate took a fifth 34 ps step, which
put their centre 9 ps past the fab target at the estimate (330.0 to 340.9
ps) and 353 ps after the pin once extracted. The ``csr_clk`` root in shift
mode stopped 10 ps short of its target (572.2 against 582.3 ps), and
``csr_clk_out``, which carries that root as data in shift mode, then came
13.4 ps before the core leaf that its output hold is timed against at SS.
On route-12 the same rounding happened to fall on the safe side of both.

Commit 8431bfe bounds the first branch by the gated trees' latest register
and lets the ``csr_clk`` scan root end late rather than short. The whole
sign-off of route-14 (``--record``) was stopped after 21 minutes, once the
slack check had failed; the checks that had ended by then passed (lock,
design, placement, size, structure, grid, crossings, bench, equiv, lvs,
electrical, parasitics, corners).
