buffers-1: hold and repair buffers of route-9, by mode, corner, clock tree and load
=====================================================================================

Route-9 is the layout of release 1.0 (``make final THREADS=8`` of commit
c3e4993). ``make buffers`` read its routed database and extracted SPEF in four
sessions, functional and shift mode at SS and FF, each with the mode's own
constraints (``scripts/buffer_breakdown.tcl``), and
``scripts/buffer_breakdown.py`` joined the rows into the tables below, with
the placed, clock-tree, global-route and ECO DEFs of the same build to tell
which stage added each repair buffer. Nothing in the flow had been changed
when this ran.

Method
------

* A hold buffer is a cell that hold repair named ``hold*`` (17,706) or that
  the ECO named ``eco_hold*`` (83). Each is followed through further hold
  buffers, inverters and buffers to the pins that it finally drives.
* For each such pin the worst hold path at the mode and corner is found,
  with the delay that the hold buffers on it add. The pin would miss hold at
  that mode and corner without them where its slack less that delay is below
  0 ps; between 0 and 10 ps it would miss only the repair's 10 ps margin
  (``HOLD_SLACK_MARGIN``). A buffer is counted once, at its worst pin.
* A register's tree is the first clock gate above its clock pin, through
  buffers and inverters, or else its domain's ungated branch: the six
  regional gates of ``core_clk``, the ungated ``core_clk`` branch, the eight
  descriptor FIFO entry gates, the staging count and return gates and the
  ungated branch of ``fab_clk``, and the ``csr_clk`` tree.
* The delay taken out is that of the buffers on the worst path only, so the
  figures are estimates; 409 buffers end on logic that the script does not
  follow to an endpoint and stand as untraced.

Hold buffers by load
--------------------

.. code-block:: text

   hold buffers: 17789, 11159 on scan links only
     drives                    buffers  share
     scan link                 11159    62.7%
     functional D              5642     31.7%
     logic                     409      2.3%
     macro                     366      2.1%
     port                      131      0.7%
     other mixed loads         82       0.5%

Hold buffers by the modes that need them
-----------------------------------------

Needed means that without the buffers the pin is below the 10 ps margin in
that mode at SS or FF.

.. code-block:: text

     drives                    needed in       buffers
     scan link                 func and shift  10449
     functional D              func and shift  4061
     functional D              shift           1464
     scan link                 neither         705
     logic                     neither         409   (untraced)
     macro                     func and shift  213
     macro                     neither         153
     functional D              neither         117
     port                      neither         78
     port                      shift           53

By corner: 3,100 scan-link buffers are needed at both SS and FF, 3,243 at FF
only, and 3,461 only for the margin at FF (the pin would pass at 0 ps). Of
the functional D buffers, 3,327 are needed at every mode and corner and 955
only in shift mode at FF.

Hold buffers by tree pair
-------------------------

The launching and capturing tree of each buffer's worst path, at its worst
mode and corner (the 12 largest pairs):

.. code-block:: text

     drives        worst at  launch tree              capture tree
     scan link     func FF   core segment gate        core desc gate        3163
     scan link     func FF   core desc gate           core segment gate     2478
     functional D  shift SS  core lookup gate         csr ungated           1025
     scan link     func FF   core segment gate        core segment gate      929
     functional D  shift FF  fab staging count gate   core segment gate      693
     scan link     func FF   core stage_read gate     core segment gate      692
     scan link     func FF   core segment gate        core stage_read gate   481
     scan link     func FF   core ungated             core segment gate      352
     scan link     func FF   core segment gate        core lookup gate       307
     functional D  shift SS  core ungated             csr ungated            296
     scan link     func FF   core segment gate        core ungated           275
     functional D  shift FF  core lookup gate         csr ungated            239

     within one tree and across trees   scan link   functional D
     same tree                          1152        15
     across trees                       10007       5627

Causes of the large shares
--------------------------

1. Scan links across trees, 10,007 buffers (56% of all). ``flow/scan_stitch.tcl``
   orders each ``core_clk`` chain by position across the six regional trees
   and the ungated branch, so most links join two trees. The scan flop's
   Liberty constrains SI against the clock whatever SE holds, so the
   links are timed in functional mode too, at ``core_clk``. Route-9's
   regional trees, balanced at SS, have centres from 310.0 to 330.4 ps, and
   each spans up to 10 ps; a link from an early leaf to a late one needs the
   skew, the 8 ps uncertainty and the 10 ps margin in buffers, less the
   flop's clock-to-output delay. Most are needed at FF in both modes; 3,461 stand only for
   the margin. The fix is the plan's stitching tree by tree.
2. Scan links within one tree, 1,152 buffers, where two neighbours in a
   chain hang on different leaf buffers; the same stitching keeps this
   share small, since it orders each tree by position.
3. ``core_clk`` into ``csr_clk`` on functional D pins, about 1,750 buffers
   (lookup, counters and ungated registers into the register file's read
   data). The ``csr_clk`` leaves stand at 390.4 ps against 318.9 ps for the
   ``core_clk`` leaves (route-9 trunk report), so every path from a
   ``core_clk`` register into a ``csr_clk`` register captures about 70 ps
   late at SS and needs that much delay, in both modes. The cause is the
   ``csr_clk`` tree, built behind the divider and left at its own insertion.
4. ``fab_clk`` into ``core_clk`` and back on functional D pins in shift
   mode only, 1,464 buffers (693 from the staging count gate into the
   segment region's synchronizer first stages). In functional mode these are
   crossings between asynchronous clocks and are not timed; in shift mode
   every tree runs on ``scan_clk`` and the D pins keep their hold checks.
   They follow from the difference between the ``fab_clk`` and ``core_clk``
   insertion in shift mode.
5. Hold buffers that no mode and corner needs on the final extraction: 705
   on scan links, 153 on macro pins, 117 on D pins and 78 on ports. They were
   added on estimated parasitics after the clock tree and global route, and
   the routed wires give more delay than the estimate.

Repair buffers
--------------

11,131 cells named ``rebuffer*`` and 148 named ``load_slew*``. The stage that
added each is the first of the build's stage DEFs that holds it:

.. code-block:: text

     stage                              buffers
     timing-driven global placement     8354
     repair after placement             1260
     ECO on the routed design            963
     repair after the clock tree         698
     global route                          4

     stage   what the buffer's net shows now        buffers
     global  short net, slack 50 ps or more          4798
     global  input port net                          1394
     global  fanout over 16                          1365
     eco     short net, slack 50 ps or more           802
     global  net over 60 um (slew, capacitance)       571
     place   input port net                           528
     place   short net, slack 50 ps or more           483
     cts     short net, slack 50 ps or more           424
     global  setup, core_clk paths under 50 ps        226
     (rest under 160 each)

Cause: 8,354 of the 11,279 (74%) come from global placement itself. Timing
driven global placement runs design repair on the half-spread placement,
keeps what it adds once the overflow is low enough, and reported 851 um2
(+4.29%) of added area in route-9's log. On the final placement 4,798 of
them drive a short net with 50 ps or more of setup slack, and only 226 sit
on a setup path under 50 ps: the nets that were long in the spread
placement are short once cells have settled. The input ports' nets (1,922 in
all, the 256-bit read return and the descriptor bus spread to 16 ports'
staging and entries) are the next share. The repair after placement, which
sees the settled placement, would add only what the final nets need.

What follows
------------

* Stitch the chains tree by tree, with lockup latches at the planned
  crossings (cause 1 and 2).
* Balance the ``csr_clk`` leaves to the ``core_clk`` insertion target
  (cause 3), which the limits allow (420 ps for ``csr_clk`` leaves, 350 ps
  for ``core_clk``) and the plan asks (about 330 ps).
* Keep no buffer from timing-driven global placement: its repair then only
  guides placement, and the repair after placement buffers the settled nets
  (repair buffers).
* Cause 4 follows the shift-mode insertion of the ``fab_clk`` trees; cause 5
  follows the estimate. Both are read again on the next layout.
