route-34: setup at SS and the fab_clk skew of release 1.3
=========================================================

Route-34 is the release 1.3 RTL (commit 857adfe, unchanged since) with the
flow of commit f6d702f. Route-33 (``runs/route-32.rst``) missed two
requirements that release 1.2 met: setup at SS (-0.095 ps at sign-off,
signoff-19) and the ``fab_clk`` skew (94.6 ps against 80 in the trunk
report). Route-34 was built with ``make final`` in the working checkout at
the default of 4 threads. Its placement is route-32's and route-33's, since
nothing that placement reads changed; every stage from the clock tree on was
redone because ``flow/clock_balance.tcl`` and ``flow/eco_route.tcl``
changed. Signoff-20 (``make signoff SIGNOFF_ARGS="--record -j 8"``) judged
it.

At commit bd54ab6, which changes only the comments of the two flow files,
``make final`` from the same placement in a second build folder gave the
same final DEF and netlist byte for byte and the same GDS geometry
(KLayout's LayoutDiff); the two GDS files differ only in their time stamps.

Causes
------

Fab skew. Each macro clock pin is hung from the tree level whose arrival at
FF is not later than the mean of the registers that launch into the macro,
so that the macros' 50 ps input hold needs no buffers. A macro's branch is
mostly wire (a feed buffer at the tree level and a long wire to the buffer
beside the pin), whose delay changes little between the corners, while the
registers' branches are mostly cells. On route-33 the write clocks of
staging regfiles 2 and 3 were hung at the fab root: 34.5 and 38.3 ps early
of their launching registers' mean at FF, and 60 to 95 ps ahead of the fab
registers at SS. A session on route-33's databases gave:

.. code-block:: text

   pin                                              tree (estimated)   routed (extracted)
   u_frame_path.u_staging.g_lane[2].u_lane.u_macro/wclk    187.5             173.2
   u_frame_path.u_staging.g_lane[3].u_lane.u_macro/wclk    185.4             169.7
   fab registers, latest                                   273.7             264.3

Setup. The worst core paths, the staged-lane compare of the start rule
(``staging.seen_count`` into ``fetch.early_ready`` and ``early_ready_late``)
and the aligner's staged carry, run through about 25 levels of SLVT logic.
On route-33 the tree stage ended at -24.3 ps by its estimates, global
routing at -13.1 ps and the ECO stage's own extraction of the routed design
read -5.6 ps on 36 endpoints under its 10 ps margin. Its setup repair
changed nothing: the path is SLVT throughout, and the repair reported that
no step paid for its area. Trials of that repair on route-33's routed
database without its limits (no move list, no skip of the last step) and
with a higher price of speed also changed nothing or took their steps back.
The capture registers of these paths launch paths with 150 to 500 ps of
setup slack (a session on route-33's final database): for
``early_ready_late[11]``, the endpoint that sign-off failed, 224 ps.

Changes
-------

* ``flow/clock_balance.tcl``: after the hold-corner level is chosen, a macro
  clock pin whose SS arrival is more than 60 ps ahead of its domain's latest
  register gets BUFx4 delay buffers beside its own buffer until it is not.
  The 60 ps leave 20 ps of the 80 ps limit for the routed wires.
* ``flow/eco_route.tcl``: after the setup repair, a useful skew step on the
  routed wires. A core register short of the 10 ps setup margin at its data
  input gets a later clock, one SLVT buffer ahead of the clock pins of up to
  4 registers of one leaf net, if it keeps 60 ps of setup slack on the paths
  it launches, 25 ps of hold slack at its data input at either corner, and
  its clock 25 ps later stays under 335 ps. Up to two rounds, each routing
  the leaf nets and the new nets again.

Trials
------

Each trial started from the placement of route-32.

* Useful skew at the tree stage, ahead of the stage's repairs (three rounds,
  BUFx2 for up to any number of registers of a leaf net): 138 buffers on 354
  registers, core leaves up to 361.4 ps estimated, and the stage ended at
  -84.7 ps, on the port paths from ``phy_frame_words`` into
  ``pull_control.start_fits``, where the later repairs had put hold buffers.
  Dropped.
* The same step moved after the tree stage's last repair: the stage ended
  at -76.1 ps, again on the ``start_fits`` port paths (hold buffers on the
  input side). Dropped; the repairs of that stage take different turns on
  any change ahead of them.
* The ECO useful skew with LVT buffers for up to 8 registers: 21 buffers,
  26 to 46 ps each at SS; setup +6.5 ps, but the core leaves reached
  346.5 ps (skew 74.3 ps). The buffers were then made SLVT and limited to 4
  registers, with the 335 ps bound.

Route-34
--------

.. code-block:: text

   clock balance: u_frame_path.u_segmenter.g_record\[0\].u_record.u_macro/clk, 1 delay buffers, 305.8 ps at SS against the floor of 281.0
   clock balance: u_frame_path.u_staging.g_lane\[2\].u_lane.u_macro/wclk, 1 delay buffers, 217.8 ps at SS against the floor of 211.8
   clock balance: u_frame_path.u_staging.g_lane\[3\].u_lane.u_macro/wclk, 1 delay buffers, 213.5 ps at SS against the floor of 211.8
   eco: useful skew round 1, 24 delay buffers on 51 registers
   eco: useful skew round 2, 4 delay buffers on 10 registers
   eco: hold pass 1, 107 register inputs under the shift-mode hold margin at FF
   eco: hold pass 2, 0 register inputs under the shift-mode hold margin at FF

Global routing left no gcell edge over capacity. The trunk report on the
routed design (``make trunk-final``):

.. code-block:: text

   core_clk        25033    272.3    303.1    334.2     61.9
   fab_clk          1690    200.5    248.6    262.3     61.8
   csr_clk           740    394.3    396.2    399.0      4.7
   PASS leaf insertion core_clk                 334.2 ps <= 350
   PASS skew core_clk                            61.9 ps <= 80
   PASS leaf insertion fab_clk                  262.3 ps <= 350
   PASS skew fab_clk                             61.8 ps <= 80
   PASS leaf insertion csr_clk                  399.0 ps <= 420
   PASS csr_clk_out offset                       10.7 ps <= 30

Signoff-20
----------

The sign-off command judged route-34 at commit 5b77a78, where the pending
rows for setup and for the fab skew were gone:

.. code-block:: text

   PASS  slack        48 of 48 items passed, 1304 s
   OPEN  mutants      1 of 2 items passed, 2810 s
   OPEN  goals        4 of 6 items passed, 0 s
   SIGNOFF OPEN balloch_dsf (not signed off): 26 passed; open: mutants, goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its worst slacks, from its timing tables:

.. code-block:: text

   func  SS setup   +11.6 ps  u_frame_path.u_segmenter.margin[5][15]$_DFF_P_/D
   func  SS hold    +21.4 ps  u_frame_path.u_pull_control.start_fits[0]$_DFF_P_/D
   func  TT setup  +140.2 ps  func TT hold  +15.1 ps
   func  FF setup  +196.7 ps  func FF hold   +9.1 ps
   shift SS setup +2095.3 ps  shift SS hold  +7.2 ps
   shift TT setup +2190.7 ps  shift TT hold  +9.6 ps
   shift FF setup +2245.3 ps  shift FF hold  +9.1 ps

The former worst endpoint, ``early_ready_late[11]``, takes one of the ECO's
delay buffers. The flow's own extraction read +7.0 ps at SS, 4.6 ps under
sign-off. The mutant row stays as it was (24 of 30 again); the goals and
the hold buffer classes change little:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Route-33 (signoff-19)
     - Route-34 (signoff-20)
   * - setup, func, SS
     - -0.095 ps
     - +11.6 ps
   * - hold, worst (shift, SS / FF)
     - +7.3 ps
     - +7.2 ps
   * - core leaves max / skew
     - 317.8 / 48.7 ps
     - 334.2 / 61.9 ps
   * - fab leaves min to max / skew
     - 169.7 to 264.3 / 94.6 ps
     - 200.5 to 262.3 / 61.8 ps
   * - hold buffers / scan links
     - 4,654 / 1,779
     - 4,570 / 1,767
   * - hold buffers core into csr / macro pins
     - 728 / 126
     - 740 / 125
   * - ``cell_area_um2``
     - 22,465.7 um2
     - 22,445.4 um2
   * - ``power_mw``
     - 104.52 mW
     - 104.50 mW
   * - IR drop, worse rail
     - 0.66%
     - 0.66%
   * - SLVT share / idle power
     - 17.36% / 10.36%
     - 16.02% / 10.23%

The project's own checks in ``make signoff`` pass: floorplan, trunk report,
four-state, hand-off (``csr_clk_out`` edge 327.8 to 377.8 ps at SS), SLVT,
idle power, scan shift (8 chains), hold buffers and global route.
