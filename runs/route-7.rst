route-7: the result queue, routed
=================================

The first layouts of the RTL with the per-port result queue. Route-7a is
the build of commit 2371990 (queue, timed start, read-return register) and
route-7 the build of 19a4cd2, which also holds the queue's port copy still
while no frame is held. Both ran ``make final`` with 8 threads in the
working tree, from synthesis. Route-7 was then taken through the ECO stage
of commit 4d11a9d, which repairs functional setup and slew at SS.

Synthesis gave 124,614 cells, 49,046 more than the frozen RTL, and 19,836
um2 of standard cells after the scan flop swap, so the frozen outline starts
at 68.6% (52.0% at the freeze). Placement met core_clk at SS with +32.2 ps
(route-7a) and +25.0 ps (route-7). Global routing left 65 and 40 gcell
edges one track short, almost all on M6 beside the pin faces of the staging
lanes, which the AXI4-Lite wires from the west edge also cross. The detailed
router left 3 violations each time and the ECO stage's DRC rounds cleared
them.

Timing and electrical sign-off (``--only timing,electrical``) of route-7a
failed on two items: setup at SS 3.3 ps short on one endpoint
(``u_clock_reset.enable_lookup`` into ``u_desc_intake.desc_head[29]``), and
343 ps of slew against 320 ps on ``test_mode`` at the SE pin of the lookup
region's clock gate. ``test_mode`` is held constant by the functional
constraints, so no repair had seen its slew. Route-7 passed both before the
new ECO step. With the step, which changed 321 cells, it passed again:

.. list-table:: Worst slack of route-7 after the ECO, sign-off extraction
   :header-rows: 1

   * - Mode and check
     - Slack
     - Path
   * - func setup, SS
     - +14.4 ps
     - ``phy_frame_words[1]`` into ``u_pull_control.start_fits[4]``, the
       320 ps input budget
   * - func hold, FF
     - +1.6 ps
     - ``u_flow_lookup.bank_address[3][3]`` into lookup bank 3, the macro's
       address hold
   * - shift hold, FF
     - +1.6 ps
     - the same path
   * - shift setup, SS
     - +212.3 ps
     -

Idle power on route-7 (``make power-idle``, TT, extracted) is 5.599 mW
against 60.965 mW at full load, 9.18%, against 5.912 and 32.029 mW (18.46%)
on route-6. Full load nearly doubled because the block now sends about 154
Gb/s of payload instead of 99 and the result queue runs at full load, while
the gated register by the north pins keeps the idle read-return bus from
switching the staging inputs.

Of the 160,622 placed cells other than fill, 124,126 are the synthesized
logic, 17,590 hold buffers, 10,303 repair buffers, 7,037 tap cells, 926
clock tree cells and 627 port buffers. The hold buffers are mostly on scan
paths between registers of different clock trees, needed for shift-mode hold
at FF; a chain order that keeps neighbours on one region's tree would need
fewer, and was not tried.

What would be tried next: a soft placement blockage in the channel between
staging lanes 2 and 3, to take the global router's M6 overflow away, and a
look at the lookup banks' address hold at FF, which has little room.
