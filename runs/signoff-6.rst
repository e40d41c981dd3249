signoff-6: whole sign-off of route-8, the result-queue design
============================================================

Route-8 is ``make final THREADS=8`` of commit bcd7def (RTL of 19a4cd2, ECO
stage of 4d11a9d) into an empty build folder, with only README and release
drafts uncommitted. Synthesis to GDS took 15 minutes. Its figures equal those
of route-7 (the same RTL and flow, built in the working tree): the ECO stage
changed the same 321 cells, global routing left the same 40 gcell edges one
track short, and the detailed router and the ECO's rounds ended with no
violation. ``make signoff THREADS=8 SIGNOFF_ARGS="--record -j 10"`` then ran
the whole sign-off on it, detached from the shell, in 109 minutes (6,515 s, with a CI rehearsal beside it for its first half hour),
most of it in the timing audit of both modes at SS.

.. code-block:: text

   PASS  slack        45 of 45 items passed, 1952 s
   PASS  electrical   13 of 13 items passed, 1937 s
   PASS  mutants      2 of 2 items passed, 3504 s
   PASS  ir           2 of 2 items passed, 3920 s
   FAIL  clocks       15 of 16 items passed, 6514 s
           fail port_skew/func/SS/fab_clk: 0.081027 ns (at most 0.0625),
           u_desc_intake.credit_port_out[3]$_DFF_P_/CLK at 0.1779, mean 0.2589;
           47 of 819 port registers over
   OPEN  goals        3 of 4 items passed, 0 s
           fail bench_idle_gbps: 1.82 (at most 1.6) [open: ...]
   SIGNOFF FAIL balloch_dsf (not signed off): 26 passed; failed: clocks;
           open: goals; not applicable: frozen, antenna, rebuilt, levels,
           faults, record

Every other check passed: lock, placement, size, design, structure, grid,
equiv, crossings, lvs, bench, coverage, electrical, parasitics, slack,
corners, macros, gatesim, routing, power, drc, mutants, rtl, ir, exceptions,
constrained and sdc. The run wrote its 17 figures to ``runs/signoff.csv``.

.. list-table:: Worst slack from the sign-off reports
   :header-rows: 1
   :widths: 16 12 72

   * - Mode, check, corner
     - Slack
     - Path and cause
   * - func setup SS
     - +14.4 ps
     - ``phy_frame_words[1]`` into ``u_pull_control.start_fits[4]``: the
       input budget of 320 ps and the start comparison behind it
   * - func hold SS / TT / FF
     - +20.5 / +15.4 / +1.6 ps
     - at FF ``u_flow_lookup.bank_address[3][3]`` into lookup bank 3's
       ``addr_in[3]``: the macro's hold requirement on its typical view with
       10% derate
   * - shift hold SS / TT / FF
     - +17.7 / +14.1 / +1.6 ps
     - at FF the same lookup address path; at SS ``tm_read_data_valid`` into
       the read-return gate's enable
   * - func setup TT / FF
     - +129.2 / +190.0 ps
     - ``phy_frame_words[3]`` into ``start_fits[13]``
   * - shift setup SS
     - +2375.9 ps
     - ``scan_in[5]`` into the first flop of chain 5

IR drop read 0.48% on ``VDD`` and 0.50% on ``VSS``; power at TT on the
workload run 104.0 mW with the macros' estimates. Mutants: 26 of 30 caught
(all) and 16 of 20 (control); the survivors are 3, 13, 14 and 29 (all) and
91, 93, 96 and 99 (control), as in mutants-2.

Cause of the clock failure
--------------------------

A script of this run's own, reading the routed database with the SS
libraries and the final SPEF, listed the 819 fab_clk registers on port paths
with their clock nets. The 47 that sign-off counts over the bound are all on
the fab tree without a gate (``credit_port_out``, ``ready``, ``active``, the
reset synchronizer, the fetch unit's request registers and some descriptor
FIFO pointers), arriving at about 199 to 205 ps with the 5% derate, while the
eight descriptor FIFO gates' registers arrive at 263 to 270 ps and the
read-return gate's 256 registers, added by fe18aa3 beside the north pins, at
312 to 318 ps. The clock balancing hung each gate's feed at the fab root, its
earliest level, and still left the gated trees later; it added no delay to the
registers without a gate. The trunk report on the same layout gives the same
cause as a fab_clk skew of 122.3 ps against its 80 ps limit. Route-7's
sign-off had been run with ``--only timing,electrical`` and its trunk report
was not read before the whole run, so the miss was first seen here.

The fix is in the clock balancing (``flow/clock_balance.tcl``): the fab
branches are brought to one insertion target, the latest gated tree's centre,
with delay buffers behind each shorter gate and between the fab root and the
tree of the registers without a gate, in the same way as the core_clk
regions. It is judged on route-9.

Project checks on route-8
-------------------------

``make signoff`` then ran the project's own checks on the same layout:

* floorplan and scan check: pass;
* trunk report on the routed design: one miss, fab_clk skew 122.3 ps against
  80 ps (gate outputs 69.1 to 74.4 ps, core_clk leaves 330.9 ps with 49.7 ps
  of skew, fab_clk leaves 320.8 ps, csr_clk leaves 385.7 ps with 5.5 ps of
  skew, ``csr_clk_out`` 4.4 ps off, 96.8% of core_clk flops gated);
* four-state, both runs: pass (20 outputs);
* hand-off views: pass (14 views, 48 ports alike, LEF 248.724 x 199.800 um);
* SLVT share 14.71%: pass;
* idle power 5.602 mW against 60.985 mW at full load, 9.19%: pass;
* scan shift through all 8 chains of the routed netlist: pass.

Cells
-----

Of the 160,943 placed cells other than fill and decap, 124,068 are the
synthesized logic (the router's remapping included), 17,590 hold buffers,
10,624 repair and slew buffers, 7,037 tap and edge cells, 931 clock tree
and balancing cells, 627 port buffers, 50 scan clock buffers and 16 gates at
the chain ends. The hold
buffers mostly mend shift-mode hold between registers of different trees at
FF, and are needed while the chains cross trees; the repair buffers carry
the functional setup at SS, where the margin is 14 ps.

What would be tried next: besides the fab balancing above, a soft placement
blockage in the channel between staging lanes 2 and 3 for the M6 overflow,
and more hold margin on the lookup banks' address pins at FF.
