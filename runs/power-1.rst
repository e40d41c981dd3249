power-1: where the idle power of route-6 goes
=============================================

``make power-breakdown`` was run on the route-6 database with the extracted
parasitics of its final stage and the idle and workload activity files that
``make power-idle`` had made for it, at TT. Its rows add up to the figures of
the idle-power check (idle 5.912 mW, full load 32.029 mW, 18.46%). The same
script was run on the route-5 database that the idle-power check had copied,
with the parasitics that the ECO stage extracted from the same wires when its
hold repair was tried on route-5. That pair reproduces route-5's check result
(idle 5.425 mW, full load 31.693 mW), and its combinational group reads
1.896 mW, where the route-6 record quotes 1.885 mW.

.. list-table:: Standard cells by kind, mW at TT
   :header-rows: 1

   * - Kind
     - route-5 idle
     - route-6 idle
     - route-5 full load
     - route-6 full load
   * - Registers
     - 2.124
     - 2.119
     - 18.036
     - 17.969
   * - Clock trees
     - 1.405
     - 1.487
     - 7.507
     - 7.539
   * - Port paths (buffers behind inputs and ahead of outputs)
     - 0.873
     - 1.328
     - 1.092
     - 1.535
   * - Other combinational logic
     - 1.022
     - 0.979
     - 5.057
     - 4.987
   * - Sum
     - 5.425
     - 5.912
     - 31.693
     - 32.029

Clock, units and ports
----------------------

A clock branch is named by the gate above its registers. Tree power counts the
tree's cells and the nets that they drive, so the clock pins of the registers
are charged to the tree, while the registers' own internal power stands in the
last column.

.. list-table:: Clock trees of route-6 by branch
   :header-rows: 1

   * - Branch
     - Tree cells
     - Registers
     - Routed wire
     - Tree idle
     - Tree full load
     - Registers idle
   * - core_clk ungated
     - 46
     - 802
     - 2,875 um
     - 0.858 mW
     - 0.858 mW
     - 1.329 mW
   * - core_clk regions desc, lookup, translate, segment, stage_read, counters
     - 365
     - 12,840
     - 22,826 um
     - 0.006 mW
     - 5.981 mW
     - 0.093 mW
   * - core_clk root mux and trunk buffer
     - 2
     - 0
     - 14 um
     - 0.018 mW
     - 0.018 mW
     -
   * - fab_clk storage gates (descriptor FIFO entries, staging counters)
     - 118
     - 832
     - 3,708 um
     - 0.096 mW
     - 0.172 mW
     - 0.002 mW
   * - fab_clk, rest
     - 23
     - 102
     - 834 um
     - 0.182 mW
     - 0.182 mW
     - 0.105 mW
   * - csr_clk, with csr_clk_out
     - 39
     - 740
     - 1,928 um
     - 0.327 mW
     - 0.328 mW
     - 0.590 mW
   * - scan_clk branches and test_mode select
     - 55
     - 0
     - 1,180 um
     - 0.000 mW
     - 0.000 mW
     -

.. list-table:: Registers and combinational logic of route-6 by unit, mW
   :header-rows: 1

   * - Unit
     - Registers idle
     - Registers full
     - Logic idle
     - Logic full
   * - u_csr_regs
     - 0.688
     - 0.688
     - 0.056
     - 0.056
   * - u_frame_path.u_pull_control
     - 0.505
     - 0.493
     - 0.050
     - 0.041
   * - u_frame_path.u_output_stage
     - 0.330
     - 0.454
     - 0.020
     - 0.405
   * - u_desc_intake
     - 0.211
     - 0.203
     - 0.001
     - 0.015
   * - u_clock_reset
     - 0.094
     - 0.095
     - 0.008
     - 0.028
   * - u_frame_path.u_segmenter
     - 0.091
     - 3.579
     - 0.441
     - 1.283
   * - u_counters
     - 0.087
     - 1.753
     - 0.016
     - 0.062
   * - u_frame_path.u_fetch
     - 0.051
     - 2.105
     - 0.025
     - 0.321
   * - u_frame_path.u_output_aligner
     - 0.044
     - 4.618
     - 0.313
     - 2.347
   * - u_desc_hold
     - 0.010
     - 2.432
     - 0.011
     - 0.126
   * - u_tag_translate
     - 0.003
     - 0.475
     - 0.030
     - 0.141
   * - u_flow_lookup
     - 0.003
     - 0.196
     - 0.005
     - 0.023
   * - u_frame_path.u_staging
     - 0.002
     - 0.878
     - 0.002
     - 0.139

Logic is shared equally among the units whose registers, macros or gates it
feeds. Of the port paths only the read return matters at idle. Its 2,134 cells
take 1.304 mW at idle and 1.329 mW at full load, because the testbench drives
random data on ``tm_read_data`` in every ``fab_clk`` cycle and the interface
specification leaves the bus free between returns. The ``phy_*`` inputs and
outputs take 0.023 mW at idle, and the ``csr_*`` and ``tm_desc_*`` paths
nothing measurable.

The logic that toggles at idle in the segmenter and the output aligner is
driven by two ungated registers that change every cycle,
``u_pull_control.capture_port`` and ``u_segmenter.select_port``. Weighted by
the toggle rate of each source, they account for 0.37 and 0.27 mW of the
0.98 mW of idle logic, through the 16-way selects of per-port state.

Why the logic rose from route-5 to route-6
------------------------------------------

Of the 0.411 mW added to the combinational group at idle, 0.470 mW is the
read-return path, and the remaining logic fell by 0.059 mW. The RTL of this
path did not change between the runs.

First, the 256 data buffers of the return bus drive more of the corridor.
Global placement left them about 33 um below their pins in route-6, against
56 um in route-5, so each drives about 108 um of wire to its staging regfile
instead of 85 um. The repair after placement now holds every port buffer, so
they also stay BUFx3 where route-5's repair had sized them down to BUFx2. Nets
driven by a port count as no standard-cell power, so most of this part is wire
that moved from the traffic manager's drivers to the block's own buffers.

Second, the hold repair after the clock tree put 1,858 buffers on the return
bits instead of 727, all of them at the pin end, ahead of the held port
buffers. On the routed wires these paths hold with far more than the 10 ps
margin, so most of the added buffers are surplus. The worst hold path of
``tm_read_data[100]`` into its regfile at FF reads +89.6 ps through 8 hold
buffers in route-6, against +38.0 ps through 3 in route-5. Over all 256 data
pins of the regfiles the routed hold slack at FF spans +43.2 to +92.2 ps
(median +60.6 ps) in route-6, and +15.0 to +64.8 ps (median +36.6 ps) in
route-5.

.. list-table:: Read-return path, route-5 against route-6
   :header-rows: 1

   * - Figure
     - route-5
     - route-6
   * - Cells on the 261 return inputs
     - 1,002
     - 2,134
   * - Port buffer, mean distance from its pin
     - 56 um
     - 33 um
   * - Wire driven by the port buffers
     - 22.1 mm
     - 28.1 mm
   * - Port buffers at idle
     - 0.498 mW
     - 0.762 mW
   * - Hold buffers
     - 727
     - 1,858
   * - Hold buffers at idle
     - 0.336 mW
     - 0.541 mW
   * - Hold slack of ``tm_read_data[100]`` at FF, routed
     - +38.0 ps
     - +89.6 ps

The clock trees added 0.082 mW, mostly the csr_clk tree (0.243 to 0.302 mW),
and the registers are unchanged.

Candidate fixes
---------------

The estimates below are first-order figures from this breakdown, not
measured layouts. A saving that comes off idle and full load alike lowers the
ratio less than one that comes off idle alone. The limit needs idle at or
below about 4.8 mW.

.. list-table:: Estimated savings on route-6, mW at TT
   :header-rows: 1

   * - Candidate
     - Idle
     - Full load
     - Ratio alone
   * - (a) register the read return at the north edge, clocked only on ``tm_read_data_valid``
     - -0.56
     - -0.04
     - 16.7%
   * - (a) together with cutting the return hold buffers back to the route-5 count
     - -0.89
     - -0.37
     - 15.9%
   * - (b) ungated registers as one cluster by the south pins
     - -0.24
     - -0.24
     - 17.8%
   * - (c) write-enable gates on the csr_clk configuration and table registers
     - -0.55
     - -0.55
     - 17.0%
   * - (c) hold the pull-port selects of the gated units steady at idle
     - -0.3 to -0.5
     - 0
     - 17.2% at -0.4
   * - (a), fewer return hold buffers and csr_clk gates together
     - -1.44
     - -0.92
     - 14.4%

For (a), the port buffers with a short wire to the new register (about
0.08 and 0.06 mW), the hold buffers ahead of it (0.54 mW) and its data pins
(0.06 mW, measured at 0.21 uW a flop) still switch at idle, so the saving is
the corridor wire. It reaches about 0.89 mW only if the hold buffers on these
inputs are cut back, here taken to the 727 of route-5. At full load the
register opens on 51% of ``fab_clk`` cycles, so the corridor switches half as
often while 261 more flops are clocked, which about cancels. The saving also
needs the register to stand by the pins. Its input and output nets are both
two-pin nets along the corridor, so global placement may put it anywhere
between the pins and the regfiles, and a placement box for the registers
behind the return gate, made as in the clustering trial below, would hold it
there.

For the csr_clk gates, 576 of the 740 csr_clk registers (``default_id``,
``default_onu`` and ``table_data``) change only on a register write. The
csr_clk leaves reach 395.4 ps on route-6 against their 420 ps limit, so a gate
stage must come with shallower trees behind it.

Selecting the per-port state in the segmenter and the aligner through a copy of
the port index that moves only while its region is open would take most of the
0.64 mW that the two ungated port registers drive at idle.

The port buffers of ``phy_*``, ``csr_*`` and ``tm_desc_*`` offer nothing at idle.
Placing the return buffers further from the pins, as route-5 happened to, lowers
the figure by about 0.25 mW without saving power, since the wire then hangs on
the traffic manager's drivers.

Clustering trial
----------------

For (b) the ungated registers were found from the core_clk root net, through
buffers and ahead of any gate, leaving out the gate enable registers and the
csr_clk divider that the clock tree stage places itself. Before global
placement they were put into a group with one box of 0.5 density in the lowest
60 rows, ending 14 um west of the core_clk pin, so that the root cluster stays
free. The box was released after global placement, because the clock tree and
repair buffers join no group and legalization would have pushed them out.
Both trials ran from the route-6 floorplan to the clock tree in a copy of the
build, and the same run without the box reproduced route-6 exactly. Power
after the tree was taken with estimated wires and the route-6 activity files.

.. list-table:: Clustering the ungated registers, to the clock tree
   :header-rows: 1

   * - Figure
     - route-6 flow
     - Trial 1
     - Trial 2
   * - Registers in the box
     - none
     - 795
     - 664, without the 131 that exchange data with fab_clk or csr_clk
   * - Placed, core_clk WNS at SS
     - +17.1 ps
     - +15.2 ps
     - +37.9 ps
   * - After the tree, WNS at SS for core_clk, fab_clk, csr_clk
     - +17.7, +98.3, -176.3 ps
     - +14.3, -42.7, +112.9 ps
     - +16.3, -23.9, -34.1 ps
   * - Ungated tree cells
     - 46
     - 26
     - 41
   * - Ungated tree wire, half perimeter of the nets
     - 2,044 um
     - 358 um
     - 1,330 um
   * - Ungated tree at idle, estimated wires
     - 0.615 mW
     - 0.441 mW
     - 0.560 mW
   * - Trunk report after the tree
     - csr_clk leaves 421.3 ps
     - fab_clk leaves 376.0 ps, fab_clk skew 133.0 ps
     - fab_clk skew 96.4 ps
   * - Shift-mode hold at SS
     - +8.7 ps
     - -43.7 ps on one input
     - +16.1 ps

The csr_clk miss of the route-6 flow is the estimate that routing clears (see
route-6). Trial 1 cut the ungated tree by 28% on estimated wires, about
0.24 mW on routed ones, but the read side of the descriptor FIFO drew the
fab_clk storage entries from the north edge down to y 52 to 142 um, and their
gated trees then reached 376 ps. Trial 2 kept the crossing registers in place,
and the 138 ungated registers left spread over the die kept most of the tree,
while global placement still moved the staging write counters to the west
edge, so fab_clk skew and a regfile write address path failed. The flow change
was not committed.

Not done
--------

No candidate was built. The savings of (a) and of the csr_clk gates are
estimates, and the surplus of return hold buffers was read from one path at
FF, not removed and re-timed. The trials stopped after the clock tree, with
power on estimated wires and activity from route-6, of which 2,231 to 7,111
net names found no net in the trial databases. Logic shared among units is
split equally, without regard to which unit makes it switch.
