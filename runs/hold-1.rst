hold-1: the hold buffers on csr_clk paths and macro pins, at their causes
=========================================================================

Issue 16, section 4, on release 1.1's RTL (route-16's, unchanged). Every
build ran with 4 threads in a build folder of its own on branch
``hold-causes``; the baseline is route-16's flow (commit db4e822) rebuilt
from an empty build folder, which repeats route-16 to the cell (7,190 hold
buffers, 1,507 on scan links, the same ECO buffer ``eco_pin76276``, the
same 101 + 4 + 1 ECO hold inputs, sign-off slack +22.6 ps setup and +4.4 ps
hold). Hold buffers are counted by ``make buffers`` on the routed layout
and, before routing, by ``make hold-stage`` (``scripts/hold_classes.py``,
the same per-mode, per-corner sessions on placement estimates). A buffer
counts as ``core_clk`` into ``csr_clk`` when its worst hold path launches
in a ``core_clk`` tree and captures in the ``csr_clk`` tree.

``core_clk`` into ``csr_clk``
-----------------------------

Route-16's flow does not have route-12's 1,240 such buffers: its ``csr_clk``
leaves stand 27 ps after the ``core_clk`` mean at SS and level with it at FF
in functional mode (trunk report; ``scripts/clock_offsets.tcl``), and
``make buffers`` on the rebuilt route-16 finds 83, every one needed in
shift mode at FF only (``core_clk`` ungated branch into the csr registers'
``underrun``, ``frame_error`` and ``write_data``).

The cause is the shift-mode clock. Each tree root had its own repeated
``scan_clk`` branch from the port (core 11, csr 16, fab 6 delay buffers),
set by a probe clock that ``flow/clock_balance.tcl`` left ideal. An ideal
probe times the tree with ideal slews: on route-16's tree it read the core
leaves 150 ps and the csr leaves 12 ps earlier than the shift constraints
do, so the csr leaves, meant to keep their functional offset after the
core leaves, came 15 ps *before* them at SS (736.7 against 752.3 ps) and
11 ps before at FF. Worse, a path between a core and a csr register shared
only the port: about 700 ps of clock path at SS lay on two separate
branches, and the 5% derates (early on the launch, late on the capture)
took about 70 ps of it as hold. The same two facts put 490 hold buffers on
the csr registers' writes into the lookup and translation tables (macro
pins, below) and most of cause 4's ``fab_clk`` into ``core_clk`` shift-mode
buffers.

Fix (commit a6fc400): the csr root mux takes the net that feeds the core
root mux, the core's delay buffers stand ahead of both muxes, and the csr
root has only the delay buffers that bring its leaves to the core leaves
(not short, for ``csr_clk_out``); the probe clock is propagated and the
means are read in the fast scene, where hold is closed. Delay buffers on
the ``scan_clk`` branches fell from 11 / 16 / 6 to 5 / 6 (after the core's)
/ 0, and the shift-mode leaves at FF from about 440 ps to 350 ps.

Macro pins
----------

Of route-16's 1,088 macro-pin hold buffers, 481 sit on the staging
regfiles' write data (launched by the ``fab_clk`` read-return registers,
worst at functional FF), 490 on the lookup and translation tables' write
data (launched by csr registers, worst in shift mode at FF), 59 on regfile
read addresses and 50 on lookup addresses.

1. Write data of the regfiles: the macro clock pins were hung at SS on the
   domain's insertion target (for ``fab_clk`` the midpoint of all fab sinks),
   not on the registers that launch into them, and were not looked at
   where hold is closed. At FF the regfile write clock came 17 to 20 ps
   after the read-return registers (194.8 against 178.1 ps, lane 1 on the
   rebuilt route-16 tree), on top of the macros' 50 ps hold time
   (typical-only views, the same at every corner) and the derates on the
   non-shared clock path. Fix (commit d0ec10a): each macro clock pin takes
   the first tree level whose late arrival in the fast scene is not after
   the mean there of the registers in its clock family that launch into its
   inputs. The inputs' setup slack at SS (59 to 428 ps on route-16) pays
   for it; sign-off setup is still +15.6 ps.
2. Write data of the lookup and translation tables: the shift-mode csr
   offset and the separate ``scan_clk`` branches above (commit a6fc400).
3. What is left needed by no mode and corner comes mostly from the global
   route stage: its repair adds buffers on the regfile write data that the
   routed wires do not need. The estimate is the cause: for the read-return
   net ``_034533_`` (about 25 fF from the north-west return register to
   lane 1's write data) global-route estimation gives 2.47 kOhm, with the
   extraction rules read 2.36 kOhm, and the routed extraction 3.76 kOhm;
   the buffer stage behind it reads 57 ps at FF estimated and 85 ps
   extracted. Over all nets the routed resistance is 0.92 of the estimate
   (median), so the error is particular to these long nets into the
   regfile pins and no global scaling of the estimates would mend it; this
   was not fixed. The 10 ps margin was left as it is.

The macros' own 10% derates are not a cause: they act on the macros' cell
arcs, and no macro-pin hold buffer lies on a path launched by a macro. The
5% derates on the clock paths are, in part: they act on the clock path that
launch and capture do not share, which fixes 1 and 2 shorten.

Global route
------------

With the two fixes the global route left 5 gcell edges over capacity (4 on
M6 over the corner of the first staging regfile, capacity 6, with the fab
``scan_clk`` branch's wire among the nets there; the macro fix alone left 1
elsewhere). The ``scan_clk`` branches ran straight from the south-west port
to each root, the fab one across the die; commit eb1a48f lays their
repeaters along the mux's row and then the port's edge (same length, same
count), and the global route then has no edge over capacity.

Results
-------

Builds: *base* is route-16's flow; *macro* adds d0ec10a; *macro + shift*
adds a6fc400; *final flow* adds eb1a48f (the branch's head).

.. list-table:: Hold buffers
   :header-rows: 1

   * - Build, stage
     - total
     - scan links
     - ``core_clk`` into ``csr_clk``
     - macro pins (needed / margin / none)
   * - base, clock tree
     - 5,832
     - 1,001
     - 80
     - 904
   * - base, global route
     - 7,080
     - 1,440
     - 80
     - 1,075
   * - base, routed (= route-16)
     - 7,190
     - 1,507
     - 83
     - 1,088 (487 / 316 / 285)
   * - macro, clock tree
     - 5,497
     - 998
     - 82
     - 614
   * - macro + shift, clock tree
     - 3,827
     - 1,005
     - 26
     - 156
   * - macro + shift, routed
     - 5,122
     - 1,501
     - 54
     - 338 (75 / 89 / 174)
   * - final flow, clock tree
     - 3,960
     - 1,007
     - 26
     - 157
   * - final flow, global route
     - 5,005
     - 1,419
     - 55
     - 347
   * - final flow, routed
     - 5,343
     - 1,495
     - 55
     - 356 (95 / 81 / 180)

Routed, final flow against route-16: ``fab_clk`` into ``core_clk`` hold
buffers in shift mode 996 -> 836; ECO hold buffers 110 -> 338 (318 + 4
register inputs, mostly the staging write count synchronizers: on the
routed wires the fab leaves come about 25 ps before the core leaves in
shift mode at FF, where the tree stage had them 4 ps apart); global route
0 edges over capacity (route-16: 0); standard cell area 21,376.5 um2
(route-16: 21,534.5); workload power at TT (sign-off ``power``,
``power_mw``) 103.56 mW against 103.76 on the rebuilt route-16 (signoff-13:
103.76), leakage 1.98 against 1.99 mW; sign-off ``clocks`` passed (port
registers within 13.2 ps of their mean, clock slew 49.8 ps); trunk report on the routed design, every target met:
gate outputs 69.3 to 71.9 ps, leaves 334.3 / 335.7 / 348.8 ps (core, fab,
csr), skew 62.5 / 42.4 / 7.3 ps (route-16: 43.6 / 28.7 / 8.2; the core
minimum is now a segmentation record's clock pin, hung early), ``csr_clk_out``
1.7 ps.

.. list-table:: Worst path of each group, sign-off (``--only slack,electrical``, both passed)
   :header-rows: 1

   * - Group
     - route-16 (rebuilt)
     - final flow
   * - setup, func, SS
     - +22.6 ps, ``u_tag_translate.u_fcs_term.stage_crc[13][6]`` to
       ``stage_crc[14][15]/D``, ``core_clk`` to ``core_clk``
     - +15.6 ps, ``u_tag_translate.u_fcs_term.stage_crc[12][1]`` to
       ``stage_crc[13][17]/D``, ``core_clk`` to ``core_clk``
   * - setup, shift, SS
     - +2,057 ps, ``scan_lockup_7_1/Q`` to
       ``u_frame_path.u_staging.fab_count[3][7]/SI``, ``scan_clk``
     - +2,071 ps, the same path
   * - hold, func, FF
     - +8.8 ps, ``u_frame_path.u_output_aligner.read_enable[2]`` to staging
       lane 2 ``ren_in``, ``core_clk`` to ``core_clk``
     - +9.3 ps, ``u_frame_path.u_fetch.entry_info[3555]`` to
       ``entry_info[3469]/SI``, ``core_clk`` to ``core_clk``
   * - hold, shift, FF
     - +8.3 ps, ``u_csr_regs.table_data[8]`` to lookup bank 3 ``wd_in[8]``,
       ``scan_clk``
     - +6.4 ps, ``u_frame_path.u_staging.fab_count_gray[9]`` to
       ``u_write_count_sync.first_stage[9]/D``, ``scan_clk``
   * - output hold, shift, SS / FF (``csr_clk_out``)
     - +7.2 / +4.4 ps
     - +19.8 / +13.3 ps

The flow's own report (``flow/report_timing.tcl`` on the routed design)
reads shift-mode hold at SS down to -7.6 ps on port paths into
``u_pull_control`` and ``u_csr_regs`` and -29 ps at ``csr_clk_out``, which
sign-off times at +19.9 and +19.8 ps; on route-16 the same report reads
-97.6 ps at ``csr_clk_out`` against sign-off's +7.2. Its port and
forwarded-clock hold figures are not sign-off's.

Not done or not checked
-----------------------

- Totals meet the issue's limits (5,343 <= 6,000; 1,495 <= 2,500;
  55 <= 200), but 180 macro-pin buffers are still needed by no mode and
  corner (the global-route estimate of the read-return nets, above).
- The ECO's shift-mode hold buffers tripled (110 -> 338): the fab and core
  shift leaves are balanced on placement estimates and part 25 ps on the
  routed wires; balancing them on the routed design (cause 4) is left.
- Setup at SS fell from +22.6 to +15.6 ps; the core leaf skew rose to
  62.5 ps within its 80 ps limit.
- Run on the final flow's layout besides slack and electrical: sign-off
  ``equiv``, ``structure`` and ``crossings`` (all passed; the csr root mux
  now takes ``scan_clk`` through the core branch's buffers), ``power``
  (above), and ``make scan-shift`` on the routed netlist (8 chains of 3,370
  or 3,371, all passed), and ``clocks``. Not run: idle power, IR drop, DRC, LVS, the
  hand-off views, the four-state check and the rest of sign-off.
- The layouts were built in scratch build folders, not in a fresh clone.
