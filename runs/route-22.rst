route-22 to route-26: the four misses of route-21
=================================================

Route-21 (the packed staging RTL with the flow of ``runs/hold-1.rst``) left
four targets missed: fab leaves up to 367.0 ps against 350, setup at SS by
19.7 ps, one shift-mode hold endpoint at -20.1 ps, and 3 gcell edges over
capacity. Each run below restarts from the stage that its change touches,
with 4 threads, in the build folder of the one before. Route-26 was timed,
and its hold buffers were counted. Route-27, the release build from an empty
build folder in a fresh clone, repeats it to the figure and ran every own
check (``runs/signoff-14.rst``).

Causes
------

Fab leaves. The fab root mux, an RVT AO22x2, drove the fab tree's first
buffer and the feed buffers of all 26 storage gates itself: 28 loads and
34 fF, with an output slew of 261 ps, which put the root net 149 ps after
the ``fab_clk`` pin at SS. The read-return gate's registers, hung on that
net, came at 345 to 351 ps, and the balancing raises every other fab branch
to the latest gated tree. Commit eb87fff makes the mux SLVT and gives it a
BUFx12f trunk buffer, as the core root has. The fab insertion target fell
from 347.7 to 257.1 ps (route-22).

Shift-mode hold. The endpoint was the ``csr_clk_out`` port, which carries
the csr root in shift mode and is timed against the mean register's clock
arrival. The balancing put the csr leaves on the core mean, but the check
takes the port early and the register late, with 5% derates on about 300
ps of clock path that the two do not share, so it missed by 20.1 ps at SS
and 11.2 ps at FF. The csr root is now aimed 25 ps past the core mean at
the hold corner, through delay buffers ahead of its scan input that only
shift mode sees (eb87fff). Route-24 then showed two more shift-mode misses
that the ECO did not see: ``csr_awaddr[6]`` into ``write_address[6]`` (-2.6
ps at SS, a csr input now meeting later csr leaves) and nine
``tm_read_req`` outputs (-9.3 ps at FF). The ECO looked at register inputs
only, and it times both corners in one session, where the port budgets
count from another reference register than in a session of one corner as
sign-off times them. A new ECO step (``flow/eco_hold.tcl``) runs in one
session a corner, takes output port buffers as well as register inputs,
and reads the functional setup budget in a session of its own, because
constraints read one after the other add up: with the functional ones left
in place the outputs read up to 17 ps short at SS where shift mode alone
met them. Route-24 also showed that the ECO opened its rows for a hold pass
with nothing to do and then left without placing fillers, so its layout had
none (route-21 had 63,767); the pass now stops first.

Setup. The worst paths run through about 25 levels of SLVT logic: the fetch
request candidates (``desc_hold.length`` into ``refill_request``) and the
aligner's staged check (``staging.seen_count`` into ``carry_staged``).
Placement met them by 1.1 ps on ideal clocks, and the regional trees then
launch up to about 50 ps late against the capture at SS, derates included.
Route-22 aimed placement repair at 25 ps of setup slack and reached 7.5 ps;
route-23 added a higher price of speed (``set_opt_config -area_per_period
10``) and reached 7.4 ps, with -42.5 ps at global route. Synthesis reported
the clock missed by 28 ps by its own layout estimate and pointed to its high
effort, which meets it (+3 ps) with 235 um2 less area (commit 1725b3a).
With it, route-24 met setup by 39.9 ps at placement and 10.6 ps routed, and
placed 434 um2 less. The price of speed of route-23 was dropped again.

Global routing. Route-22 and route-23 left 5 and 6 edges one track over
capacity at the west and east edges of the first staging regfile, on M6,
the only horizontal layer over it, where the read data of lanes 2 and 3
cross to the aligner's ``data_window`` registers west of the lanes. Route-23
lowered the M6 reservation from 25% to 15% at global routing, and the
router filled the extra tracks and still left 6 edges over. That change was
dropped. Route-24 and later leave one M2 edge one track over at (41.6, 86.6)
um, which the router reports as having free tracks. It stays a listed miss.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - route-21
     - route-22
     - route-23
     - route-24
     - route-26
   * - change
     - hold-1 flow
     - fab trunk buffer, csr shift offset, placement setup margin
     - price of speed 10, M6 reservation 15%
     - synthesis at high effort, route-23's changes dropped
     - ECO hold one corner a session, fillers kept
   * - synthesized area
     - 31,111.0 um2
     - 31,111.0 um2
     - 31,111.0 um2
     - 30,875.8 um2
     - 30,875.8 um2
   * - setup at placement
     - +1.1 ps
     - +7.5 ps
     - +7.4 ps
     - +39.9 ps
     - +39.9 ps
   * - setup at global route (repair's last row)
     - -36.0 ps
     - -45.9 ps
     - -42.5 ps
     - +9.6 ps
     - +9.6 ps
   * - edges over capacity
     - 3
     - 5
     - 6
     - 1
     - 1
   * - fab insertion target
     - 347.7 ps
     - 257.1 ps
     - not read
     - 270.7 ps
     - 270.7 ps

Route-26, routed and extracted (``make timing``, one corner a session):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - route-21 setup / hold
     - route-24 setup / hold
     - route-26 setup / hold
   * - func SS
     - -19.7 / +22.6 ps
     - +10.6 / +23.0 ps
     - +10.3 / +23.0 ps
   * - func FF
     - +197.5 / +10.0 ps
     - +199.6 / +10.0 ps
     - +199.6 / +10.0 ps
   * - shift SS
     - +268.6 / -20.1 ps
     - +186.3 / -2.6 ps
     - +186.2 / -2.7 ps
   * - shift FF
     - +338.0 / -11.2 ps
     - +309.7 / -9.3 ps
     - +309.7 / +9.7 ps

The one shift-mode miss that ``make timing`` still shows on route-26,
``csr_awaddr[6]`` into ``write_address[6]`` at -2.7 ps, is not seen by the
sign-off command: ``signoff run --only slack,clocks`` on route-26 passed
all 45 slack items (420 s). ``flow/report_timing.tcl`` reads the
constraints before the parasitics, so the register that stands for the
mean clock arrival of a port budget is chosen on wires without parasitics,
and the ECO and the sign-off command read the parasitics first. The ECO's
hold step at SS, one corner a session, read the same input as met.

Hold buffers on route-26 (``make buffers``, ``scripts/hold_classes.py``):

.. list-table::
   :header-rows: 1

   * - Class
     - route-16 (release 1.1)
     - route-21
     - route-26
   * - all
     - 7,190
     - 5,260
     - 5,019
   * - on scan links
     - 1,507
     - 1,550
     - 1,698
   * - ``core_clk`` into ``csr_clk``
     - 83
     - 376
     - 441
   * - on macro pins
     - 1,088
     - 442
     - 394

Of route-26's 441 ``core_clk`` into ``csr_clk`` buffers, all but 6 are
needed in shift mode (258 from the lookup region at FF), where the csr
leaves now stand 25 ps after the core mean for ``csr_clk_out``'s hold. In
functional mode these paths need almost none. The two shift-mode checks pull
the csr root in opposite directions, and the port's hold is a sign-off
check while the count is a target of the flow, so the count stays over its
target of 200.

Not run on route-22 to route-26: the sign-off command beyond the slack and
clocks checks of route-26, power, IR, DRC and LVS. The release run of
``doc/release-1.2.rst`` covers them on the same flow.
