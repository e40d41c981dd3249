grt-3: global route overflow, channels, return pins and M6 straps
=================================================================

Route-12's global route left 42 gcell edges over capacity, 38 of them on
M6. The nets at those edges were read from its global route database and
sorted by where their pins stand:

.. list-table::
   :header-rows: 1

   * - Nets at the overflowing edges of route-12
     - Nets
   * - cells west of the row (x 20 to 45 um) to cells in the first staging
       channel
     - 72
   * - cells west of the row or in the first channel to cells in the second
       channel
     - 31
   * - other nets across the row
     - 59
   * - ``csr_*`` port nets from the west edge to port buffers east of the
       row
     - 28
   * - return data from north-west registers to the first channel
     - 15
   * - clock nets
     - 2

Global placement had put about 1,000 cells into each 10 um staging channel,
most of them segmentation state and logic whose other pins stand west of
the regfile row. Every such net crosses a regfile on M6, the only east-west
layer over it (capacity 6 a gcell edge after the 25% adjustment). The pin
placer had also put lane 0's 64 return data pins at x 10 to 13 um, far west
of their regfile, because the input registers had been placed there before
the pins. The router stops with ``all have free tracks`` once every edge
left over is short only against the adjusted capacity, so more congestion
rounds do not help (a run with 100 rounds on route-12's clock tree database
stopped after 7).

Changes tried
-------------

Each trial build ran from synthesis to global route with 4 threads in a
work tree of its own, from commit e84de18 plus the changes named. The count
is that of ``make overflow`` (entries of the congestion report).

.. list-table::
   :header-rows: 1

   * - Build
     - Changes
     - Edges over capacity
     - On M6
     - Setup slack after placement
   * - route-12
     - none
     - 42
     - 38
     - +23.4 ps
   * - trial 1
     - return lane pins above their regfiles
     - 46
     - 42
     - +30.0 ps
   * - trial 2
     - soft blockage over each staging channel
     - 37
     - 24
     - +22.6 ps
   * - trial 3
     - both
     - 23
     - 15
     - +27.7 ps
   * - trial 4
     - trial 3, placement aimed at 0.9 of routing capacity
     - 29
     - 21
     - +29.7 ps
   * - trial 5
     - trial 3, M6 straps every 8.64 um
     - 21
     - 18
     - +29.1 ps
   * - trial 6
     - trial 5, placement aimed at 0.9
     - 10
     - 8
     - +27.1 ps
   * - trial 7
     - trial 5, placement aimed at 0.8
     - 6
     - 5
     - +28.5 ps
   * - trial 8
     - trial 6, hard blockage over the middle 3.9 um of each channel
     - 14
     - 12
     - +24.0 ps
   * - trial 9
     - trial 7, the same hard blockage
     - 10
     - 10
     - +25.3 ps
   * - trial 10
     - trial 7, register pins north of the regfile row, scan, test and
       reset pins south of it
     - 0
     - 0
     - +24.7 ps

The soft blockage left about 200 cells in each channel (the regfiles' tie
cells, the write data hold buffers and some repair buffers), against about
1,000. With the lane pins, each lane's input registers stand above its own
regfile and their nets come down the return corridor into the channel's
mouth. Spacing the M6 straps at 8.64 um gives back half of the tracks that
the straps took; the IR drop was 0.83% on route-12 against the 2.5% allowed.
Aiming routability-driven placement below full demand spread the cells at
the channels' mouths. The hard blockage moved the channel's buffers to the
edges of the row and made the overflow worse. Trials 3 and 4 show that a
change of a few edges lies within the spread from one placement to the
next.

Trial 6 was also routed and passed through the ECO: 2 router violations
before it, none after.

Trial 7's report lists six edges: five on M6 over the first staging
regfile at y 54 to 60 um, which carry the same mix of nets as before (two
``csr_awaddr`` port nets among them), and one vertical edge at x 120 um.
Its flow (commit 05935e9) was built as route-13, which matched the trial
to the cell and routed with no violation; its whole sign-off was stopped
after 20 minutes, once trial 10 had passed. Trial 10 keeps the ``csr_*``
pins to the west edge above the regfile row and the scan, test and reset
pins below it, so that no port net enters the die at the row's height, and
global routing ended with no edge over capacity in its first pass and after
each repair. The router then writes no congestion report, so the grt stage
now reads the total of its first congestion table in that case (commits
5cda07f and 80786aa). That step was run once on a copy of trial 10's log
with the table's total changed from 0 to 3, and failed. Route-14 is the
build of commit 80786aa.
