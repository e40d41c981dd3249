route-6: the frozen RTL, end to end from a clean checkout
==========================================================

This is the delivered layout. ``make signoff`` ran in a fresh clone of commit
e762448 (RTL frozen at 204d791) with 8 threads and built every stage from
synthesis. The same clone was then brought to commit e1bb48c, whose ECO stage
bounds its hold buffers by functional setup slack (see signoff-4), and
``make signoff`` rebuilt the ECO and final stages before signoff-5. Against
route-5 the descriptor FIFO entries are registers of their own, every
switching port has a held buffer from the repair after placement on, and the
ECO stage mends shift-mode hold at FF on the routed wires.

Placement met core_clk with +17.1 ps at SS. Global routing left one
congested gcell edge, by one track, and the detailed router left no
violation. The ECO stage then found 134 register inputs under the 10 ps
shift-mode hold margin at FF on its own extraction, most of them scan inputs
and ``csr_*`` and ``phy_*`` port paths, and buffered each one within its
functional setup slack, after which the router again left no violation.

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
     - 245.8 ps
     - 273.8 ps
     - 302.7 ps
     - 56.9 ps
   * - fab_clk
     - 938
     - 234.8 ps
     - 262.2 ps
     - 274.4 ps
     - 39.6 ps
   * - csr_clk
     - 740
     - 386.0 ps
     - 392.1 ps
     - 395.4 ps
     - 9.4 ps

Gate outputs are at 68.2 to 74.6 ps, ``csr_clk_out`` is 2.1 ps from the csr
registers' mean arrival and 94.1% of the core_clk flops are behind a regional
gate. The report after the tree, on estimated wires, had put the csr leaves
at 421.3 ps, so ``make signoff`` now judges the trunk on the routed design
only. The design holds 94,220 standard cells (12,811 SLVT, 13.60%). The
floorplan and scan check, scan shift through all 8 chains on the routed
netlist and the four-state check passed.

Idle power is 18.46% of full load (idle 5.912 mW, full load 32.029 mW), a
miss, and 1.3 points above route-5. Combinational power at idle rose from
1.885 to 2.308 mW. The cause was not traced.
