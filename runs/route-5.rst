route-5: shift-mode repair, scan output buffers and the fixed outline
=====================================================================

This run used the RTL of commit 4594fd2 and the layout scripts of commit
b8cbb96, with the outline fixed at 244.404 x 195.480 um. Against route-3 the
shift-mode hold repair after the tree covers every output but
``csr_clk_out``, takes back the functional hold exception on the reset pins
and adds delay buffers where a reset pin misses its removal margin, and the
scan outputs get their buffers after global placement. An intermediate run
of the same scripts without the exception fix added no removal buffers,
because the functional constraints' false path still hid the checks. Here the
tree stage reported:

.. code-block:: text

   clock balance: u_clock_reset.u_divider_reset_sync.first_stage_n$_DFF_PP0_/RESETN, 2 removal delay buffers, slack 24.8 ps
   clock balance: shift mode, worst slack min 10.0

Global routing left 13 congested gcell edges (at most 3 tracks over
horizontally and 1 vertically). The detailed router left 3 violations at a
pin of a staging register file, where ``net730`` ran into the macro's VSS
beside ``wdata_in[19]``. The ECO stage's second round routed it clean. The
first attempt of this run let the violations through to the final report,
which stopped at extraction (RCX-0577), so the ECO stage now fails when a
violation is left.

.. list-table:: Trunk report on the routed design, SS, extracted
   :header-rows: 1

   * - Domain
     - Leaves
     - Min
     - Mean
     - Max
     - Skew
   * - core_clk
     - 13,654
     - 237.0 ps
     - 272.5 ps
     - 292.3 ps
     - 55.3 ps
   * - fab_clk
     - 938
     - 211.6 ps
     - 251.4 ps
     - 270.1 ps
     - 58.5 ps
   * - csr_clk
     - 740
     - 352.5 ps
     - 358.0 ps
     - 360.5 ps
     - 8.0 ps

Gate outputs are at 68.2 to 82.9 ps, ``csr_clk_out`` is 7.0 ps from the csr
registers' mean arrival and 94.1% of the core_clk flops are behind a regional
gate. The design holds 94,123 standard cells (13,124 SLVT, 13.94%). Scan
shift through all 8 chains and the four-state check passed on its netlist.
Idle power reads 17.12% of full load, a miss, for the reasons given in
route-3.
