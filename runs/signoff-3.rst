signoff-3: whole sign-off of route-5
====================================

The whole sign-off ran on the routed GDS of route-5 with ``--record``, in
both modes at SS, TT and FF, and took 51 minutes with a peak of 12 GB. The
timing audit behind the clocks, constraints and exceptions checks took 50
of them, and all four checks passed, so this is the first run with a
complete verdict.

.. code-block:: text

   FAIL  electrical   13 of 14 items passed
         fail pending/port_buffers: nothing fails under the pending row
   FAIL  slack        44 of 50 items passed
         fail hold/shift/FF: -0.000578 ns (at least 0), phy_frame_port[2] to u_frame_path.u_pull_control.start_port[2]$_DFF_P_/D; 3 of 31679 endpoints miss
         (five more: pending rows for shift hold at SS and TT and removal, which no longer fail)
   ERROR rtl          0 of 1 items passed
         read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2
   PASS  clocks       16 of 16 items passed
   SIGNOFF FAIL balloch_dsf (not signed off): 25 passed; failed: rtl, slack, electrical

.. list-table:: Worst slack from the sign-off reports
   :header-rows: 1

   * - Mode and corner
     - Setup
     - Hold
   * - func SS
     - +24.4 ps
     - +26.4 ps
   * - func TT
     - +149.4 ps
     - +16.7 ps
   * - func FF
     - +208.9 ps
     - +8.6 ps
   * - shift SS
     - +234.3 ps
     - +1.8 ps
   * - shift TT
     - +288.0 ps
     - +3.3 ps
   * - shift FF
     - +316.4 ps
     - -0.6 ps

Lock, design, size, placement, structure, grid, bench, coverage, macros,
equiv, crossings, mutants, parasitics, corners, LVS, gatesim, power,
routing, DRC, IR drop (0.59% on VDD, 0.56% on VSS), exceptions,
constrained, clocks, sdc and goals passed. Frozen, antenna, rebuilt, levels
and faults had nothing to judge, and record wrote its 16 figures to
``runs/signoff.csv``.

Three causes remained. The rtl check could not map the descriptor FIFO's
storage, which the write-enable gates of 4594fd2 had turned into a memory
with a clock for each word. The storage is now a register for each entry.
Shift-mode hold at FF missed by 0.6 ps on three port paths, which the ECO
stage now mends on the routed wires at FF (11 inputs buffered on this
database). The pending rows that no longer fail were removed.
