Balloch-DSF chip integration
============================

Balloch-DSF is delivered to the OLT chip as one hard block: a flat ASAP7
layout of 248.724 x 199.800 um that holds 13 kit SRAM macros, takes three
functional clocks and a scan clock, and has one supply pair and 659 signal
pins on its south, north and west edges. This manual gives what the chip
needs to place, connect, time, power and test the block. The ports and their
protocols are defined in the Balloch-DSF interface specification and the
block's structure in the Balloch-DSF design plan. Figures marked route-34
are those of that layout, the one of release 1.3, and the views of each
build give them again.

Outline and layers
------------------

The die is 248.724 um wide and 199.800 um high, with the core 2.16 um inside
each edge. Signals are routed on M2 to M7, and the supply grid uses M1, M2,
M5 and M6. The abstract blocks M1 to M7 over the whole die, so chip wiring
may cross the block on M8 and M9 only. The east edge has no pins.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 22 16 48

   * - Clock
     - Pin
     - Period
     - Source
   * - ``core_clk``
     - south edge, M5, at the die centre
     - 803.755 ps
     - PON reference PLL, 1244.16 MHz
   * - ``fab_clk``
     - north edge, M5
     - 1250 ps
     - traffic manager, 800 MHz, asynchronous to ``core_clk``
   * - ``csr_clk``
     - forwarded on ``csr_clk_out``, west edge, M4
     - 1607.51 ps
     - ``core_clk`` divided by two inside the block
   * - ``scan_clk``
     - west edge, M4
     - 5000 ps
     - tester, 200 MHz, shift mode only

The block is closed with setup uncertainties of 25 ps on ``core_clk``, 35 ps
on ``fab_clk``, 40 ps on ``csr_clk`` and 100 ps on ``scan_clk``, and 8 ps
for hold on every clock. The jitter of the chip's clocks at the block's pins
must stay within them.

Each clock has its own tree inside the block, and ``core_clk`` has a
regionally gated trunk. On route-34 at SS the leaves see ``core_clk`` 272.3
to 334.2 ps after its pin, ``fab_clk`` 200.5 to 262.3 ps after its pin and
``csr_clk`` 394.3 to 399.0 ps after the ``core_clk`` pin (Balloch-DSF clock
trunk and idle power report). The timing models carry these insertions in
their arcs, so chip timing with the models accounts for them.

In functional mode ``test_mode`` and ``scan_en`` must be held low.
``test_mode`` is static and may change only while the clocks are stopped,
because it switches every tree root between its functional clock and
``scan_clk``.

Forwarded register clock
~~~~~~~~~~~~~~~~~~~~~~~~

The register fabric must sample and drive every ``csr_*`` port on the rising
edge of ``csr_clk_out``. The block tunes that edge at its pin to the mean
arrival at its own ``csr_clk`` registers (10.7 ps off on route-34 at SS), so
the fabric and the block launch and capture on the same edge. ``csr_clk_out``
keeps running through a reset of any one domain and stops only while all
three resets are asserted together.

The timing models have no arc to ``csr_clk_out``, which is a clock output,
and they relate the ``csr_*`` ports to ``core_clk``, because ``csr_clk`` is
made inside the block. With the models, the chip constraints must therefore
create ``csr_clk_out`` at the block's pin as a clock divided by two from
``core_clk``, with the source latency below, and allow the paths between the
fabric and the ``csr_*`` pins two ``core_clk`` cycles for setup, with hold
checked at the launching edge. Flat chip timing with the block's netlist,
SPEF and functional SDC needs neither. ``make handoff`` prints the edge for
each corner of the build.

.. list-table:: ``csr_clk_out`` edge at the pin after the ``core_clk`` pin, route-34, with the 5% derates of the SDC
   :header-rows: 1
   :widths: 20 40 40

   * - Corner
     - Early (ps)
     - Late (ps)
   * - SS
     - 327.8
     - 377.8
   * - TT
     - 250.5
     - 287.6
   * - FF
     - 206.0
     - 235.9

Resets
------

Each domain has its own active-low reset pin, which is asserted
asynchronously and released through a two-stage synchronizer on the
domain's own clock. A reset must be held low for at least 16 cycles of the
slowest clock (26 ns) with ``core_clk`` and ``fab_clk`` running, because
a domain clears its state 8 of its own cycles after the assertion and its
release is synchronized. The three resets are independent of each other, and the
project's four-state check releases them one by one and together from an
unknown start. The reset pins need no timing at the chip beyond that pulse
width.

.. list-table:: What one reset alone does at the ports
   :header-rows: 1
   :widths: 14 43 43

   * - Reset
     - Own ports
     - Other ports
   * - ``core_rst_n``
     - ``phy_data_valid`` stays low, and pulls and frame starts are ignored.
       Pulls and frame starts are taken again from the third ``core_clk``
       edge after the pin rises, and every port first waits for a frame
       start.
     - Within 3 ``fab_clk`` cycles ``tm_desc_active`` and ``tm_desc_ready``
       fall and read requests and credit returns stop. A table or counter
       access answers SLVERR. ``csr_clk_out`` keeps running.
   * - ``fab_rst_n``
     - ``tm_desc_ready``, ``tm_desc_active``, ``tm_desc_credit_valid`` and
       ``tm_read_req_valid`` are low from the edge after the pin falls. The
       port and address outputs are undefined while their valid is low.
     - A fragment already started on ``phy_data`` is completed to its PLI
       with zero bytes. Which frames are dropped and which are fetched again
       is given in the interface specification, section Resets.
   * - ``csr_rst_n``
     - The registers return to their reset values and the AXI4-Lite port is
       idle. A transaction in flight is lost. The ready and valid outputs of
       the port fall with the pin.
     - None. Traffic, tables and counters continue.

After a core or fab reset ends, ``tm_desc_active`` stays low for 128
``fab_clk`` cycles (160 ns), no read request is issued and every read return
is discarded. ``tm_desc_active`` then rises and the credits of the free slots
are returned. The lookup and translation tables have no reset, and every
entry that traffic can read must be written over the register port before
the first descriptor is sent.

Traffic manager
---------------

The traffic manager must meet the following, at the block's pins.

* It sends descriptors only under the credit rule of the interface
  specification, section Descriptors and credits, which also defines when a
  slot is freed and its credit returned.
* It discards all its credits when it sees ``tm_desc_active`` low, holds
  none while it stays low, and takes the credit returns that follow each
  rising edge as its new credits (32 after power-up).
* It accepts every read request, at most one each ``fab_clk`` cycle, with
  no back-pressure, and returns each row with its port on ``tm_read_data``
  within 100 ns of the request leaving the block's pins, in request order
  for each port.

The 100 ns bound is taken at the block's pins, so any pipeline stage of the
chip between the traffic manager and the block counts against it. The
block's refill loop has a margin of only 3.3 ns at the worst queueing (design
plan, Staging and the refill loop). A descriptor accepted or a request
issued in the 3 cycles after a reset pin falls is legal, and the block
discards the descriptor and the request's return. For a backlogged port that
is pulled at most once in every 16 cycles to send no idle frames other than
the fill at downstream frame ends, the traffic manager must also answer each
credit with a descriptor within 40 ns (interface specification, Data
fragments).

PHY adaptation
--------------

The PHY adaptation layer must meet the following.

* A pull sampled on rising ``core_clk`` edge *n* is answered on edge *n* + 7
  with ``phy_data_valid``, ``phy_data_port`` and the word. There is no other
  flow control.
* It pulls each port at most *k* + 4 times in any 16\ *k* consecutive cycles,
  for every *k* of 1 or more. Beyond this bound, or with read returns later
  than 100 ns, a word can carry zero bytes in place of frame bytes, and the
  port's bit in ``UNDERRUN`` is set. The XGEM framing is kept.
* A frame start (``phy_frame_valid`` with ``phy_frame_port`` and
  ``phy_frame_words``) applies to the first pull of its port sampled on the
  same edge or later, and must not be sampled before the edge that follows
  the last pull of the port's previous frame. A frame start while words are
  left, or a pull with no words left, sets the port's bit in
  ``FRAME_ERROR`` and leaves its stream unspecified until its next frame
  start that follows the rule.

After a core reset every port waits for a frame start before it sends.

Port timing
-----------

Every port budget counts from the mean clock arrival at the interface's port
registers, which stand on one local branch beside their pins. An input
budget is the time that the chip may take from that edge to the block's pin,
and an output budget is the time that the chip needs from the block's pin,
setup of its capturing register included. The budgets assume that every
input is driven by a BUFx4_ASAP7_75t_R and every output carries 5 fF, in
both modes. A weaker driver or a larger load at the chip uses up part of
the budget.

.. list-table::
   :header-rows: 1
   :widths: 24 26 16 10 10 14

   * - Interface
     - Ports
     - Clock
     - In (ps)
     - Out (ps)
     - Left inside (ps)
   * - south, PHY adaptation
     - ``phy_*``
     - ``core_clk``
     - 320
     - 320
     - 459
   * - north, descriptors, credits, read requests
     - ``tm_desc_*``, ``tm_read_req_*``
     - ``fab_clk``
     - 625
     - 625
     - 590
   * - north, read data
     - ``tm_read_data*``
     - ``fab_clk``
     - 560
     -
     - 655
   * - west, AXI4-Lite
     - ``csr_*``
     - ``csr_clk`` at ``csr_clk_out``
     - 885
     - 885
     - 683
   * - every port, shift mode
     - all
     - ``scan_clk``
     - 2000
     - 2000
     - 2900

Each mode has its own SDC, written by ``make handoff`` from the project's
constraints. Every budget on ``core_clk``, ``fab_clk`` and ``scan_clk`` is
given there against the block register whose clock pin stands nearest the
mean arrival, and the ``csr_*`` budgets against ``csr_clk_out`` at its pin.
The files hold plain commands and need
none of the project's scripts. They constrain the block alone, with its own
ports as the boundary. For chip timing with the timing models, the chip's own
SDC takes their place and these files state the budgets that it must meet.
For flat chip timing with the netlist and SPEF, the block's exceptions (the
bounds on the ``fab_clk`` crossings, the reset paths without hold and the
case analysis) must be carried over from them to the block's instance.
The 550 ps bound on the core-side Gray pointers leaves the rest of a
``core_clk`` period to the skew of the block's own ``core_clk`` and
``fab_clk`` trees (at most 80 ps each), so it holds only for those trees as
built.

.. list-table::
   :header-rows: 1
   :widths: 12 26 26 36

   * - Mode
     - SDC view
     - Case analysis
     - Clocks
   * - functional
     - ``balloch_dsf_func.sdc``
     - ``test_mode`` 0, ``scan_en`` 0
     - ``core_clk``, ``fab_clk``, ``csr_clk``, ``csr_clk_out``
   * - shift
     - ``balloch_dsf_shift.sdc``
     - ``test_mode`` 1, ``scan_en`` 1
     - ``scan_clk``

The Liberty timing models cover the functional mode at SS, TT and FF. Each
corner's model is written in a session with only that corner loaded, because
with several corners loaded the fast model takes the slow clock delays and
hides hold misses at the chip. They are written from the functional SDC
without its driving cells, so that no driver of the clock ports enters their
arcs. The model writer leaves out exceptions given with ``-to``, which in the
functional SDC are the bounds on the crossings between ``fab_clk`` and the
``core_clk`` family, so an arc that crosses is held tighter than inside the
block. The shift mode has no model, so the chip times it flat with the
netlist and SPEF.

Pins
----

The abstract gives the exact pin positions of each build. The floorplan
keeps the edges and layers below, with ``core_clk`` at the centre of the
south edge, the ``phy_*`` pins within 30 to 70% of the width, and the
``tm_*`` pins and ``fab_clk`` between 10 um from the west corner and 4 um
short of the lookup banks, with each return lane's 64 ``tm_read_data`` pins
within the width of its own staging regfile. On the west edge the ``csr_*``
pins stand from 4 um above the staging regfiles to the north corner, and the
scan, test and reset pins below 4 um under them. Each pin is a 0.024 x
0.084 um shape at the edge.

.. list-table:: Pins, route-34
   :header-rows: 1
   :widths: 10 8 8 26 48

   * - Edge
     - Layer
     - Pins
     - Span along the edge
     - Ports
   * - south
     - M5
     - 158
     - x 74.7 to 174.1 um
     - ``core_clk`` (x 124.4 um), ``phy_*``
   * - north
     - M5
     - 364
     - x 16.2 to 121.3 um
     - ``fab_clk`` (x 121.3 um), ``tm_*`` (``tm_read_data`` x 46.7 to 95.8
       um)
   * - west
     - M4
     - 115
     - y 85.2 to 197.5 um
     - ``csr_*`` but ``csr_rst_n``, with ``csr_clk_out`` (y 193.5 um)
   * - west
     - M4
     - 22
     - y 10.7 to 43.5 um
     - ``scan_clk``, ``scan_en``, ``scan_in``, ``scan_out``, ``test_mode``,
       ``core_rst_n``, ``fab_rst_n``, ``csr_rst_n``

The PHY adaptation layer should therefore stand south of the block, the
traffic manager north and the register fabric and test logic west.

Power
-----

The block has one supply, ``VDD`` with ``VSS``, at the kit's 0.70 V (timed
at 0.63 V at SS and 0.77 V at FF). Its supply pins are the block's M6 straps,
which run east to west across the whole die, 0.288 um wide, in pairs that
repeat every 8.64 um. The ``VSS`` straps are centred at y = 3.24 um plus
multiples of 8.64 um (23 straps) and the ``VDD`` straps 0.48 um above them
(23 straps). Each of these ends on both the west and the east edge. Three
short pieces of each net near the north edge, east of x = 123.9 um, are part
of the supply pins as well. With the
abstract blocking M1 to M7 over the die, the chip grid reaches the straps at
those two edges, with M6 straps of its own at the same heights.

The block's own static IR drop is limited to 2.5% of the supply on each rail
(design plan, Routing and power). Sign-off measured 0.66% (4.61 mV) on the
worse rail, VSS (run signoff-20 on route-34), with every M6 pin shape held
at the ideal supply and the macros at their estimated power. The drop of the chip's
grid up to the block's edges, and along the M6 straps from where the chip
feeds them, adds to these figures, and the chip must keep the sum within its
own budget. The power figure of the same sign-off is 104.5 mW at TT on the
workload run, of which the macros' share is an estimate.

Scan
----

The block has 8 scan chains, chain *n* from ``scan_in[n]`` to
``scan_out[n]``. In shift mode ``test_mode`` is high, which selects
``scan_clk`` at every tree root and forces every clock gate on, and
``scan_en`` is high. The chains are stitched after placement, so only the
routed netlist holds them, and the RTL ties ``scan_out`` low. Both ends of
every chain pass an AND gate with ``scan_en``, so that ``scan_out`` stays low
and ``scan_in`` is ignored in functional mode.

The chains are stitched tree by tree: the flops of one leaf clock tree (a
regional gate, an ungated branch, a FIFO entry gate, the staging count or
return gate, or the ``csr_clk`` tree) stay together, and where a chain passes
to the next tree a lockup latch (``scan_lockup_*``, open while the launching
tree's clock is low) holds the bit through the launching edge. The latches
add no shift cycle. Every flop drives the next scan input from its
inverting output, so a chain with an odd number of flops returns its data
inverted. The stitching lines of the placement log give the length, trees
and end flops of each chain.

.. list-table:: Chains, route-34
   :header-rows: 1
   :widths: 14 46 20 20

   * - Chain
     - Clock trees of its flops
     - Flops
     - Lockup latches
   * - 0 to 3
     - ``core_clk`` segmentation
     - 3,425, 3,425, 3,426, 3,425
     - none
   * - 4
     - ``core_clk`` segmentation, descriptor holding
     - 3,425
     - 1
   * - 5
     - ``core_clk`` descriptor holding, staging read
     - 3,426
     - 1
   * - 6
     - ``core_clk`` staging read, counters, lookup, translation
     - 3,425
     - 3
   * - 7
     - ``core_clk`` translation and ungated branch, every ``fab_clk`` tree
       (the 16 lane table gates among them), ``csr_clk``
     - 3,426
     - 29

A load or unload of the chains takes 3,426 ``scan_clk`` cycles, 17.1 us at
200 MHz.

The shift mode budgets are 2000 ps in and out on every port against
``scan_clk``, 40% of the shift period, for the tester through the pads. No
mode of the block's constraints times capture (``test_mode`` high,
``scan_en`` low).

Estimates on the SRAM models
----------------------------

The 13 SRAM macros (4 fakeram_256x128, 1 fakeram7_2048x39, 4 fakeram_256x64
and 4 fakeregfile_128x64) have only a typical timing view, which every
corner uses with a derate of 10% in place of the cells' 5%. Every figure
that rests on these models is an estimate.

* The slack of every path that starts or ends at a macro, at sign-off and in
  the timing models.
* The macros' power, taken as each fakeram_256x128 at 4 mW and every other
  macro at 2.5 mW, accessed every cycle, and with it the sign-off power and
  the IR drop.
* The layout of the macros, which the kit does not have. The GDS holds
  empty cells in their place, and the layout checks took the macros as
  their LEF pins.

Views
-----

``make handoff`` writes the views from the final routed database into
``build/balloch_dsf/handoff/`` and then checks them, and ``make signoff``
runs it. The variables ``HANDOFF_ODB``, ``HANDOFF_DEF``, ``HANDOFF_GDS`` and
``HANDOFF_DIR`` point it at another build. The check requires every view,
the same ports with the same directions and widths in the abstract, each
Liberty model, both netlists and the interface specification, every signal
pin on an edge and the abstract's size equal to the die.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - View
     - Contents
   * - ``balloch_dsf.odb``
     - routed database, for the place-and-route tool that wrote it
   * - ``balloch_dsf.def``, ``balloch_dsf.gds``
     - routed layout, the GDS merged with the kit's cell layouts
   * - ``balloch_dsf.lef``
     - abstract with size, pins, supply pins and obstructions
   * - ``balloch_dsf_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - timing models of the functional mode, one a corner
   * - ``balloch_dsf.v``
     - netlist without physical-only cells, for timing and simulation
   * - ``balloch_dsf.pg.v``
     - netlist with tap, fill and decap cells and supply connections
   * - ``balloch_dsf_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - parasitics for each corner, from the kit's one set of extraction
       rules
   * - ``balloch_dsf_func.sdc``, ``balloch_dsf_shift.sdc``
     - constraints of both modes, with the budgets written out
