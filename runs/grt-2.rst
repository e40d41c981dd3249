grt-2: global route overflow beside the staging regfiles, three floorplan attempts
=================================================================================

Route-9 left 24 gcell edges over capacity after global routing, 19 of them
on M6, all beside the four staging regfiles (x 46.6 to 101 um, y 47.5 to
81.1 um). Detailed routing was clean on route-9, but the job asks for a
global route with no overflow. Three floorplan changes were tried, each
judged at global route; ``make overflow`` counts the edges in the congestion
report.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Edges over capacity
     - Where
   * - route-9
     - none (10 um channels, west pins along the whole edge)
     - 24 (19 on M6)
     - regfiles' pin faces
   * - route-10
     - staging channels 14 um
     - 30 (28 on M6)
     - regfiles' pin faces and outer edges
   * - route-11
     - west pins from 4 um above the regfiles
     - 52 (31 on M6, 13 on M4, 8 on M2)
     - x 40 to 60 um, y 60 to 100 um, north-west of the regfiles
   * - route-12
     - none of these (head of 5bfb54d, chains tree by tree)
     - 42 (38 on M6)
     - regfiles' pin faces, x 40 to 60 um and 80 um, y 40 to 80 um
   * - floorplan trial
     - M6 routing obstruction over each regfile, after the power grid
     - 132 (68 on M4, 30 on M2, 30 on M6)
     - x 40 to 60 um, y 80 to 100 um, north of the regfiles

The trial ran in a build folder of its own with 4 threads, from synthesis
to global route, with the flow of 5bfb54d plus the obstruction. It was not
committed.

Cause
-----

The regfiles block M2 and M4 over their whole area, so the only east-west
layer across the 55 um wide row of four regfiles is M6, whose capacity there
is 6 tracks a gcell edge. The nets at the overflowing edges of route-9 and
route-12 are of several kinds: the staging return data (``return_data``),
driven from registers by the north pins west of the first regfile and
entering its east-facing pins across its body, the register file's read
data (``csr_rdata``) and other register port nets between the west edge
and the register file east of the centre, segmentation state, and ports.
No single bus dominates. Widening the channels did not change this traffic.
Moving the west pins or closing M6 over the regfiles moved the traffic to
the rows just north of the regfiles, where it crowded M2, M4 and M6 instead.

Open
----

Global routing still ends with edges over capacity. A fix must give the
east-west traffic room at the height of the regfiles, for example by
stacking the two regfile pairs vertically so that the row they block is
half as wide, or by placing the return data's pins above the pin channels
so that those nets drop into the channels; both change the floorplan of the
plan and were not tried in this job.
