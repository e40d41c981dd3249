route-31: the clock regressions of route-30
===========================================

Route-31 is the design of route-30 (commit 794a61f, unchanged since) with
the macro clock mend of commit 4bdaea1 in ``flow/clock_balance.tcl``. The
route-30 flow was first built again in an empty build folder with ``make
THREADS=4 grt``. Its placed and clock tree DEF files came out equal to
route-30's, so the figures at CTS in the first column below are route-30's
own. Every trial started from that placement, or from the floorplan where
it changed placement, and was judged at CTS and global route. The chosen
flow then ran to ``make final`` in the same build folder.

Causes
------

Core leaves and skew. The trunk report's late core leaves were macro clock
pins, not registers. Each macro gets a buffer hung from the level of its
region's tree whose arrival at the fast corner is not later than the mean
of the registers that launch into its inputs, and that mean took in the
``csr_clk`` table registers (``u_csr_regs.table_data`` and
``table_address``), which write the lookup banks and the translation macro.
With the csr leaves about 150 ps after the core leaves, the mean of a lookup
bank's 138 launching registers was 285.6 ps at FF, against about 185 ps for
its 10 core registers, and each bank was hung at a leaf. Bank 3 was worse:
its nearest leaf was the net of bank 2's macro buffer, hung a moment before,
so its clock passed two feed and macro buffer pairs and 30 um of wire back
and forth. The clock path at SS on route-30's tree (estimated parasitics):

.. code-block:: text

   clkbuf_leaf_28__028306_   BUFx12f  (215.9 193.3)  out 307.3
   clock_feed63570           BUFx6f   (219.1 192.5)  out 332.4
   clock_macro63569          BUFx6f   (190.3 194.1)  out 375.9   bank 2's buffer
   clock_feed63572           BUFx6f   (188.6 194.7)  out 410.3
   clock_macro63571          BUFx6f   (219.4 196.0)  out 445.7
   u_flow_lookup.g_bank[3].u_bank.u_macro/clk                    468.1

The translation macro was hung at its leaf in the same way (392.7 ps). The
late bank clocks also made the 907 bank hold buffers of shift mode: there
the csr leaves stand only 25 ps after the core leaves, so a bank clocked
for the functional csr arrival came well after its csr launching registers.

Csr leaves. Route-30 placed the 740 ``csr_clk`` registers along the north
edge and in the north-east corner (mean at 211.4, 186.8 um), beside the
write pins of the lookup banks and the translation macro, and the csr root
stands in the root cluster on the south edge. The tree covers about 270 um
in five levels, and its first buffer drives 126 um of wire into a single
buffer (116 ps). Below the root mux it takes 295 ps, where a core region's
tree takes about 235 ps below its gate:

.. code-block:: text

   u_clock_reset.u_csr_root.u_mux   AO22x2   (119.4   6.5)  out 193.3
   clkbuf_0_net887                  BUFx8    (119.4  13.0)  out 231.5
   clkbuf_1_0_0_net887              BUFx8    (161.9  96.1)  out 347.4
   clkbuf_2_0_0_net887              BUFx12f  (190.6 175.2)  out 399.8
   clkbuf_3_2__f_net887             BUFx12f  (216.9 189.5)  out 439.3
   clkbuf_leaf_9_net887             BUFx12f  (200.8 197.4)  out 477.1
   u_csr_regs.table_data[104]$_DFFE_PP_/CLK                     487.9

The ``csr_open`` register and the csr reset synchronizer were placed among
them. Whether the flag drew the csr registers north, away from route-27's
place on the east side, was not traced. The 1,090 hold buffers on
``core_clk`` into ``csr_clk`` paths follow from the csr leaves' lateness,
most of them at FF from the lookup region's registers.

Global route. Of route-30's 27 edges over capacity, 19 lay in the channel
between bank 3 and the translation macro and above the banks, on the csr
table nets and the hold buffers of the bank pins, and 8 at the lower mouths
of the staging regfile channels, on lane read data into the aligner.

Fix
---

Commit 4bdaea1 hangs a lookup bank or the translation macro on the mean of
its ``core_clk`` launching registers only. The csr registers that write
them stand later in both modes, so they hold any macro that the core
registers hold. A macro's nearest leaf is now taken among the tree's own
leaves, never a net that another macro's or gate's buffer drives. Every
macro now hangs 0 to 30 ps ahead of the mean of its launching registers at
FF.

Trials
------

Each trial below was dropped. None of them is in the flow.

- A csr trunk (route-31a): seven BUFx12f repeaters every 40 um from the csr root,
  up the cluster's column, along the band between the south and north
  macros and up the channel east of bank 3, and the tree built from the last
  one. The repeaters took 25 ps a stage, no faster than the tree's own long
  wires, the root mux slowed by 33 ps under the first repeater, and the tree
  that the builder made below the trunk's end took 156 ps. Csr leaves 595.3
  ps, setup -60.0 ps after the tree.
- A placement region (INCLUSIVE, ``PRE_GLOBAL_PLACE_SKIP_IO_TCL``) holding
  the csr registers in the band's east half, with the trunk (route-31b) and without
  it (route-31d). It brought their centre to (165.2, 81.4) um and their leaves to
  438.1 ps without the trunk, but placement as a whole changed with it: the
  staging read-return gate's registers came later and the fab leaves went to
  385.0 ps against the 350 ps limit.
- ``-distance_between_buffers 40`` for every tree (route-31c): the region trees
  came about 115 ps later (insertion target 427.6 against 312.6 ps). Stopped
  after the tree.

Results
-------

At CTS, from the trunk report, the hold buffer classes of ``make
hold-stage`` (its scripts run by hand on each database) and the global
route report, on route-30's placement:

.. list-table::
   :header-rows: 1

   * - Figure
     - route-30 flow
     - route-31a, csr trunk
     - route-31b, region and trunk
     - route-31d, region
     - route-31 flow
   * - core leaves, max / skew
     - 468.1 / 194.0 ps
     - 392.4 / 118.2 ps
     - 399.7 / 108.6 ps
     - 332.6 / 41.4 ps
     - 335.1 / 61.0 ps
   * - csr leaves, max
     - 487.9 ps
     - 595.3 ps
     - 525.2 ps
     - 438.1 ps
     - 484.8 ps
   * - fab leaves, max
     - 316.3 ps
     - 316.9 ps
     - 385.2 ps
     - 385.0 ps
     - 316.3 ps
   * - hold buffers (core into csr, macro pins)
     - 6,356 (975, 1,161)
     - not counted
     - not counted
     - not counted
     - 5,127 (1,128, 102)
   * - setup after the tree's repair
     - -16.3 ps
     - -60.0 ps
     - -2.4 ps
     - -17.4 ps
     - -12.8 ps
   * - edges over capacity
     - 27
     - 18
     - 24
     - 19
     - 19

Routed, against route-30:

.. list-table::
   :header-rows: 1

   * - Figure
     - route-30
     - route-31
   * - core leaves, max / skew (limits 350 / 80)
     - 459.3 / 195.9 ps
     - 322.2 / 62.3 ps
   * - csr leaves, max (limit 420)
     - 468.0 ps
     - 459.4 ps
   * - fab leaves, max / skew
     - 304.9 / 52.2 ps
     - 303.7 / 56.8 ps
   * - ``csr_clk_out`` offset (limit 30)
     - 15.8 ps
     - 11.6 ps
   * - hold buffers (limit 6,000)
     - 7,630
     - 6,145
   * - of them on scan links, core into csr, macro pins
     - 1,739, 1,090, 1,397
     - 1,716, 1,183, 283
   * - SLVT share
     - 17.73%
     - 19.47%
   * - edges over capacity at global route
     - 27
     - 19
   * - detailed route violations
     - 0
     - 0
   * - cells
     - 148,026
     - 147,979
   * - cell area (goal at most 21,700 um2)
     - 22,186 um2
     - 22,210.3 um2
   * - power at TT (goal at most 103.8 mW)
     - 104.65 mW
     - 104.72 mW

The cell area rose by 24.3 um2, although the 1,485 fewer hold buffers took
about 100 um2 off. The repairs after the tree sized and swapped cells
otherwise: 2,570 more SLVT cells (+218 um2), 9,432 fewer LVT and 6,815
more RVT cells, and flops sized up by 14.6 um2 net. The lookup banks and
the translation macro now take their clock about 100 ps earlier, which
costs setup slack on the paths into them, but which repairs grew was not
traced.

Power by ``signoff run --only power,goals`` is 104.72 mW: macros 68.20,
registers 22.78, clock trees 9.04, other logic 4.70 and leakage 2.09 mW,
each within 0.1 mW of route-30. The hold buffers are too small to move it.

The trunk report of the routed design:

.. code-block:: text

   PASS leaf insertion core_clk                 322.2 ps <= 350
   PASS skew core_clk                            62.3 ps <= 80
   MISS leaf insertion csr_clk                  459.4 ps <= 420
   trunk report: 1 misses

``make buffers`` still misses by 145:

.. code-block:: text

   MISS hold buffers 6145 <= 6000
   PASS scan link hold buffers 1716 <= 2500

The 1,183 buffers on ``core_clk`` into ``csr_clk`` paths are now the largest
class after the scan links, 648 of them from the lookup region at FF in
functional mode. The macro pin buffers left are mostly on the staging
regfiles' write pins (184 from the read-return gate's registers), which no
mode and corner needs after routing. All 19 edges over capacity now lie at
the lower mouths of the staging regfile channels (x 53 to 101 um, y 49 to
68 um), where route-30 had 8; the channel by bank 3 is clear.

``signoff run --only slack`` on the routed design passed 48 of 48 items,
with setup at +12.6 ps (func, SS; route-30 +8.4 ps) and hold at +5.2 ps
(shift, FF; route-30 +5.4 ps). ``make timing`` reads shift-mode hold at the
``csr_clk_out`` port as -45.3 ps at SS, as it read -44.8 ps on route-30,
which sign-off passes.

Not done
--------

The csr leaves stay over their limit, and with them the ``core_clk`` into
``csr_clk`` hold buffers and the hold buffer count. A region for the csr
registers shortens their tree but changes placement as a whole, which
needs its own round of placement work; it was not taken. The power trial
of gating each fragment record RAM's clock was not started, since the trunk
and hold buffer misses are not both mended, and the macro clock handling
would need the gates' clock pins, not the macros', taken off the tree and
hung. Of sign-off, only the slack, power and goals checks were run. The
goals check has no cell area figure without the other checks, so the area
above is the one that ``make timing`` prints, which reads 22,186.0 um2 on
route-30, as sign-off did.
No bench, equivalence or whole sign-off run was made, and the RTL is
unchanged. The own checks other than trunk, buffers, overflow and SLVT
share were not run.
