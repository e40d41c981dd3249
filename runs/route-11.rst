route-11: west pins north of the regfiles, clock balancing fixes; stopped after global route
==========================================================================================

Route-11 is ``make final THREADS=8`` of commit 3c2832b, then of 6e40fbf from
the clock tree on: the staging channels back at 10 um, the west pins from
4 um above the staging regfiles, the ECO's macro pins found by their
master, first stages kept from lockup latches (review row U9), the clock
balancing's delay buffers held by what ``insert_buffer`` returns, and a
25 ps cap on the step that decides on another delay buffer. It was stopped
during detailed routing, because its global route and its clock tree stage
were both worse than route-10's.

Clock tree stage
----------------

The first attempt (3c2832b) stopped in the balancing: the tree builder had
hung four first-level buffers on the ungated branch's root net, and the
balancing took the cells below that net for its new delay buffer. Fixed in
6e40fbf. With 6e40fbf the stage ended with:

.. code-block:: text

   clock balance: clock_ungated48493  2 delay buffers, centre 314.9 ps
   tns max -22990.16
   wns max -177.30

.. code-block:: text

   Startpoint: u_clock_reset.u_csr_reset_sync.second_stage_n$_DFF_PN0_ (core_clk)
   Endpoint: u_csr_regs.csr_rdata[7]$_DFFE_PP_ (csr_clk)
     core_clk network delay 309.9, csr_clk network delay 404.9
     32 hold buffers on the path, arrival 2146.6, required 1969.3
     slack -177.3 (VIOLATED)

The same path on route-10's clock tree database had 7 hold buffers, a
``csr_clk`` network delay of 325.6 ps against 305.5 ps for ``core_clk``, and
+160.4 ps of slack. On route-11 the ``csr_clk`` leaves came about 80 ps later
than on route-10, so hold repair at both corners filled every path from
``core_clk`` into ``csr_clk`` with delay, and these paths have one
``core_clk`` period for setup. The closing notes of the sign-off command
describe a related effect: with several corners in one session, a divided
clock takes the slow corner's latency up to its divider at the fast corner
too, so the flow repairs hold misses that sign-off does not see. Which of
route-11's changes moved the ``csr_clk`` tree was not found; the hold buffers
rose to 10,321 at global route (route-10: 8,031 after detailed routing).

Global route
------------

.. code-block:: text

   Total          5772186       1791366           31.03%             3 /  0 / 52

52 gcell edges over capacity (31 on M6, 13 on M4, 8 on M2), now at x 40 to
60 um, y 60 to 100 um, north and west of the regfiles, against 30 on
route-10. The register port's nets still cross the die from the west edge
to the register file east of the centre, so the pin band moved the crowding
instead of removing it. Commit 5bfb54d puts the west pins back along the
whole edge. ``make overflow`` reads 52 here and 30 on route-10's report, and
fails both.

Not done
--------

No routed database, extraction or sign-off of this run exists. The flow at
the head of the repository (pins along the whole west edge, 10 um channels,
the chains of route-10 with the U9 rule, the balancing fixes) has not been
run past placement; CI placed it at e3f2c5d only with the north pin band.
