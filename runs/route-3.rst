route-3: fab storage gates and the rebuilt flow
===============================================

This run rebuilt every stage from the RTL of commit 4594fd2, in which the
descriptor FIFO entries and the staging write counters have write-enable
clock gates, with the layout scripts of commit 70bbd54. The own idle-power
check had measured 18.75% of full load on the placed design of dd9e658,
0.95 mW of its 5.23 mW in fab_clk registers that took an edge every cycle.
With the gates the placed design read 14.96%.

The clock tree stage found the nine storage gates on the fab tree and built a
tree behind each. Hung from the fab root, their registers still arrived 45 to
118 ps after the 102 fab registers without a gate, because each gate adds its
own delay and a tree. The trunk report on the routed design met every target:

.. code-block:: text

   domain         leaves      min     mean      max     skew
   core_clk        13654    242.4    267.2    292.1     49.6
   fab_clk           938    209.9    251.0    269.3     59.4
   csr_clk           740    348.9    354.5    357.8      8.8

Repairs now keep every buffer. In route-2 the last setup repair had removed
the shift-mode hold buffers and the buffers of two input ports. The shift-mode
repair after the tree read +10.0 ps of worst hold slack. The router left 3
violations and the ECO stage none.

A sign-off run of the clocks, slack and electrical checks on this layout
(slack and electrical reported, after 9 minutes) left these items:

.. list-table:: Sign-off items left on route-3
   :header-rows: 1

   * - Item
     - Figure
     - Cause
   * - port_buffers
     - 8 ports
     - the scan_out buffers added at stitching were removed by global placement
   * - output_hold/shift/TT, FF
     - -0.5 ps, -11.7 ps (28 ends)
     - outputs were left out of the shift-mode hold repair
   * - removal/shift/TT, FF
     - -5.3 ps, -9.2 ps
     - the functional hold exception on the reset pins stayed in force during
       the shift-mode repair, which hid the removal checks
   * - hold/shift/FF
     - -3.1 ps (5 ends)
     - ``csr_wdata`` into ``u_csr_regs.write_data``

Functional setup and hold and shift-mode setup passed at SS, TT and FF.
Against signoff-2 the shift-mode hold miss at SS is gone (-107 ps and 25
ends before).

Idle power on the routed design, with the flow's extracted parasitics, is
17.07% of full load (idle 5.420 mW, full load 31.753 mW), a miss. Against the
placed design the clock trees add 1.0 mW at idle and 4.1 mW at full load. At
idle the ungated branch's tree takes 0.84 mW, because its 801 registers are
spread over most of the die, and the ``csr_clk`` tree takes 0.26 mW. The
testbench drives random data on ``tm_read_data`` in every ``fab_clk`` cycle
without a return, and the 256 input buffers of that bus take about 0.7 mW
of the idle figure.
