signoff-7: whole sign-off of route-9, the layout of release 1.0
===============================================================

Route-9 is ``make final THREADS=8`` from synthesis into an empty build
folder, with the flow of commit c3e4993: the RTL of 19a4cd2, the ECO stage
of 4d11a9d and the fab_clk branch balancing of c3e4993 that answers
signoff-6's failure. It was built as ``BUILD=build/b9`` beside route-8 and
then moved to the default build folder, with the paths in its content
stamps renamed and every stamp checked against its inputs, so ``make final``
found nothing to redo. ``make signoff THREADS=8 SIGNOFF_ARGS="--record -j
12"`` then ran the whole sign-off on it, detached from the shell, in 118
minutes (7,094 s; a CI rehearsal ran beside its last 40 minutes), and the
project's own checks after it.

.. code-block:: text

   PASS  slack        45 of 45 items passed, 1640 s
   PASS  electrical   13 of 13 items passed, 1612 s
   PASS  mutants      2 of 2 items passed, 3649 s
   PASS  ir           2 of 2 items passed, 4019 s
   PASS  clocks       16 of 16 items passed, 7093 s
   OPEN  goals        3 of 4 items passed, 0 s
           fail bench_idle_gbps: 1.82 (at most 1.6) [open: ...]
   SIGNOFF OPEN balloch_dsf (not signed off): 27 passed; open: goals;
           not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check passed but the goal that ``signoff/pending`` lists: lock,
placement, size, design, structure, grid, equiv, crossings, lvs, bench,
coverage, electrical, parasitics, slack, corners, macros, gatesim, power,
drc, routing, mutants, ir, rtl, exceptions, constrained, clocks and sdc. The
run wrote its 17 figures to ``runs/signoff.csv``.

Building route-9
----------------

The clock balancing brought the fab branches to the read-return gate's
centre, 311.0 ps after the tree (placement parasitics): two or three delay
buffers behind each descriptor FIFO gate and five between the fab root and
the tree of the registers without a gate, which then arrive at 311.3 to
318.8 ps instead of 133.9 to 138.2 ps. Global routing left 24 gcell edges
one track short (40 on route-8), the detailed router 6 violations, and the
ECO stage's route rounds cleared them; its setup and slew repair changed 963
cells (321 on route-8), and it buffered 73 register inputs for shift-mode
hold at FF. On the routed design the 819 fab_clk port registers arrive at
285.0 to 318.7 ps at SS (mean 296.1 ps, with the 5% derate), where route-8
had 198.5 to 317.7 ps.

.. list-table:: Worst slack from the sign-off reports
   :header-rows: 1
   :widths: 18 12 70

   * - Mode, check, corner
     - Slack
     - Path and cause
   * - func setup SS
     - +11.8 ps
     - ``u_desc_hold.length[17][3]`` into ``u_fetch.streaming[8]``: the
       fetch unit's choice of the next frame to stream
   * - func setup TT / FF
     - +142.6 / +200.3 ps
     - ``phy_frame_words[3]`` into ``u_pull_control.start_fits[7]``, the
       input budget
   * - func hold SS / TT
     - +18.4 / +14.6 ps
     - scan input of ``u_fetch.entry_info[641]`` from its chain neighbour
   * - func hold FF
     - +2.6 ps
     - ``u_flow_lookup.bank_address[3][3]`` into lookup bank 3's
       ``addr_in[3]``: the macro's hold on its typical view with a 10% derate
   * - shift setup SS / TT / FF
     - +2365.8 / +2541.7 / +2615.4 ps
     - ``scan_in[5]`` into the head of chain 5 (SS, TT)
   * - shift hold SS / TT / FF
     - +18.4 / +13.2 / +2.6 ps
     - the same chain link at SS; at TT ``u_flow_lookup.table_read_word[7]``
       into ``u_csr_regs.table_data[7]``; at FF the lookup address path

Port skew at SS: core_clk 4.6 ps (limit 40.2), fab_clk 21.2 ps (limit 62.5,
none of 819 over), csr_clk 1.6 ps (limit 80.4). IR drop 0.51% on ``VDD``
and 0.47% on ``VSS``. Power at TT on the workload run 103.8 mW, with the
macros' estimates. Mutants 26 of 30 caught (all) and 16 of 20 (control),
with the survivors of mutants-2.

Project checks on route-9
-------------------------

``make signoff`` then ran the project's own checks on the same layout, and
exited 0:

* floorplan and scan check: pass (starting utilization 68.6% of the frozen
  core, all 8 chains complete);
* trunk report on the routed design: every target met (gate outputs 69.3 to
  74.5 ps; leaves core_clk 332.3 ps with 50.4 ps of skew, fab_clk 318.9 ps
  with 58.6 ps, csr_clk 390.4 ps with 5.2 ps; ``csr_clk_out`` 3.3 ps off;
  96.8% of core_clk flops gated). It was run by ``make trunk-final`` on the
  same database before the move, and ``make signoff`` found it up to date;
* four-state, both runs: pass (20 outputs);
* hand-off views: pass (14 views, 48 ports alike in the LEF, the SS, TT and
  FF Liberty, both netlists and the interface specification, LEF 248.724 x
  199.800 um); ``csr_clk_out`` edge at the pin 326.3 to 376.9 ps (SS), 245.8
  to 282.6 ps (TT) and 199.6 to 229.0 ps (FF) after the ``core_clk`` pin;
* SLVT share 15.14%: pass;
* idle power 5.468 mW against 60.772 mW at full load, 9.00%: pass;
* scan shift through all 8 chains of the routed netlist: pass.

A CI rehearsal of commit dcaa973 in a fresh clone with an empty HOME ran
beside the sign-off and passed: 7 passed, 0 failed (bench 751 s, place 233
s, equiv 96 s, early 619 s, check 3 s, check-cases 377 s).

Cells
-----

Of the 161,824 placed cells other than fill and decap, 124,068 are the
synthesized logic (the router's remapping included), 17,789 hold buffers,
11,279 repair and slew buffers, 7,037 tap and edge cells, 956 clock tree and
balancing cells, 627 port buffers, 52 scan clock buffers and 16 gates at the
chain ends. Against route-8 there are 25 more clock cells, from the fab
balancing, 655 more repair buffers and 199 more hold buffers; the ECO
stage's setup repair changed 963 cells against 321. Why the repair grew was
not traced: the worst setup path lies between core_clk registers, and the
fab registers reach core_clk only through crossings bounded without clock
latency. The hold buffers mostly mend shift-mode hold between trees at FF
and are needed while the chains cross trees.

What would be tried next: the idle-frame goal (runs/queue-1.rst); a chain
order that keeps scan neighbours on one tree, to cut the hold buffers; a
soft placement blockage in the channel between staging lanes 2 and 3 for
the M6 overflow; more hold margin on the lookup banks' address pins at FF.
