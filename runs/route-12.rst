route-12: the layout of release 1.1
===================================

Route-12 is ``make final THREADS=8`` of commit b0c164a's flow (the chains
tree by tree with lockup latches and the first-stage rule, no buffers kept
from global placement, 10 um staging channels and west pins along the whole
edge as in route-9, the clock balancing that holds its own delay buffers and
steps at most 25 ps, and the ECO that finds macro pins by their master and
keeps every filler master). Its clock tree stage onwards ran twice: the
first ECO stopped with no LVT filler in its list, and after that fix the
stages from the clock tree on were built again, because the flow settings'
file had changed and changed back in between. The second build is the one
recorded here.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-9 (release 1.0)
     - route-12
   * - hold buffers
     - 17,789
     - 8,272 (8,171 from repair, 101 from the ECO)
   * - repair buffers
     - 11,279
     - 8,360
   * - standard cell area, fill and taps aside
     - 22,420.8 um2
     - 21,546.5 um2
   * - cells other than fill and taps
     - 154,787
     - 142,993
   * - lockup latches
     - none
     - 18
   * - longest scan chain
     - 4,172 flops
     - 3,371 flops
   * - ``core_clk`` setup slack after placement
     - +25.0 ps
     - +23.4 ps
   * - worst setup slack after the clock tree (estimate)
     - -35.0 ps
     - -54.2 ps
   * - global route, edges over capacity
     - 24
     - 42
   * - detailed route violations before the ECO
     - 2 nets
     - 5 nets, cleared in the ECO's first round

Hold repair after the clock tree found 2,001 functional and 1,279
shift-mode endpoints (route-9: 6,987 and 1,301) and added 2,459 and 3,424
buffers, and global routing's repair 1,734 more (route-9: 3,080). The
ungated ``core_clk`` branch took three delay buffers and centred at 335.6 ps
against a target of 329.3 ps. The ECO found 91 register inputs under the
shift-mode hold margin at FF.

Buffer breakdown
----------------

``make buffers`` on the routed, extracted database:

.. code-block:: text

   hold buffers: 8272, 1662 on scan links only
     drives                buffers  share
     functional D          5281     63.8%
     scan link             1662     20.1%
     macro                 674      8.1%
     logic                 372      4.5%
     port                  259      3.1%
   PASS hold buffers 8272 <= 8500
   PASS scan link hold buffers 1662 <= 2500

     drives                needed in       buffers
     functional D          func and shift  3869
     scan link             func and shift  1195
     functional D          shift           1021
     scan link             neither         453
     macro                 func and shift  407
     functional D          neither         391

The scan-link buffers now sit on links within one tree (885 in the
segmentation tree, the largest, 196 in descriptor holding); no link between
trees needs one. The largest functional share is still ``core_clk`` into
``csr_clk`` (905 from the lookup gate, 197 from the ungated branch, 140 from
the counters gate), cause 3 of ``runs/buffers-1.rst``: the ``csr_clk`` leaves
stand at 377.3 ps mean against 314.4 ps for ``core_clk`` (trunk report). The
shift-only share (1,021) follows from the ``fab_clk`` and ``core_clk`` trees
in shift mode, cause 4. Of the 8,360 repair buffers, 7,044 were added by
the repair after placement, 1,230 after the clock tree and 86 at global
route, none by global placement itself.

Own checks
----------

Run one after another as ``make signoff`` runs them, beside the sign-off run
signoff-8: floorplan and scan check PASS (8 chains, longest 3,371, 18
latches, 19 trees), trunk report PASS (every target met: gate outputs 68.8
to 70.9 ps, leaves 334.4, 320.2 and 383.8 ps, skew 54.6, 35.8 and 11.8 ps,
``csr_clk_out`` 7.5 ps, 96.8% gated), four-state PASS, hand-off views PASS,
SLVT share 12.11% PASS, idle power 8.81% of full load PASS, scan shift
through all 8 chains of the routed netlist, latches included, PASS, hold
buffer counts PASS, global route overflow FAIL (42 edges, ``runs/grt-2.rst``).

The sign-off of this layout is run signoff-8 (``runs/signoff-8.rst``).
