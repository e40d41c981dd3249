route-10: chains tree by tree, no buffers kept from global placement, 14 um staging channels
============================================================================================

Route-10 is ``make final THREADS=8`` of commit a1201a2 into an empty build
folder (synthesis included), with three changes against route-9, each from
``runs/buffers-1.rst``: the scan chains stitched tree by tree with 18 lockup
latches, timing-driven global placement keeping none of its repair buffers
(``GPL_KEEP_OVERFLOW = 0``), and the staging regfiles' channels widened from
10 to 14 um. It stopped in the ECO stage and has no final database.

Chains and hold buffers
-----------------------

The stitching gave eight chains of 3,370 or 3,371 flops through the 19
trees, with 18 latches, as planned. The floorplan and scan check passed its
chain rules on the stitched floorplan database; on route-9's placed DEF the
same check fails at nearly every chain (links between trees without a
latch). Hold repair after the clock tree found 2,179 functional endpoints
(route-9: 6,987) and 1,390 shift-mode endpoints (1,301).

``scripts/buffer_breakdown.tcl`` on the routed database before the ECO,
with parasitics estimated from placement (no SPEF, since the run stopped
before extraction), gave:

.. code-block:: text

   hold buffers: 8031, 1712 on scan links only
     functional D               4885     60.8%
     scan link                  1712     21.3%
     macro                      803      10.0%
     port                       398      5.0%
   PASS hold buffers 8031 <= 8500
   PASS scan link hold buffers 1712 <= 2500

.. list-table::
   :header-rows: 1

   * - Figure
     - route-9 (final)
     - route-10 (routed, before the ECO)
   * - hold buffers
     - 17,789
     - 8,031
   * - on scan links only
     - 11,159
     - 1,712
   * - repair buffers (``rebuffer``, ``load_slew``)
     - 11,279
     - 7,802
   * - placed cells and area after placement
     - 134,443, 20,702.4 um2
     - 132,117, 20,618.2 um2
   * - ``core_clk`` setup slack after placement
     - +25.0 ps
     - +28.4 ps
   * - global route, gcell edges short
     - 24 (19 on M6)
     - 30 (28 on M6)

Staging channels and the ECO
----------------------------

The wider channels did not remove the overflow: it rose to 30 edges, all
but two on M6, at the regfiles' pin faces (x = 54.2, 69.5 and 100.3 um, y =
53 to 74 um) and at the outer edges of the first and last regfile. The
nets at those edges were the register port's (``csr_awaddr[14]``,
``csr_rresp[1]``, ``csr_rdata[9]`` and their buffers), which run from west pins
level with the regfiles to the register file east of the centre. Over the
regfiles, which block M2 and M4, they can only use M6. The cause is the
pin placement, not the channel width.

Detailed routing left 6 violations on one net, ``waddr_in[4]`` of all four
regfiles, at the M4 pin of the two upright regfiles: end-of-line and metal
spacing to their M4 supply rail. The channel change had moved those
regfiles to new x positions. The ECO's rerouting did not clear them, and
its fallback, a buffer beside each macro pin, did not run, because it found
macro pins with the timing property ``is_macro``, which reads 0 for the
regfiles. With the fallback fixed the buffers were added (``eco_pin*``), and
the rerouted buffer nets kept the same violations, so the stage failed.

What followed
-------------

Route-11 (commit 3c2832b) returns the channels to 10 um, places the west
pins from 4 um above the regfiles' top edge, finds macro pins by their
master's block flag in the ECO, and moves a synchronizer's first stage away
from a tree's end (review row U9).
