route-15: the layout before release 1.1's
=========================================

Route-15 is the flow of commit 4326be8: route-14's floorplan and pins
(``runs/grt-3.rst``, trial 10), the clock balancing of 8431bfe and the ECO
of 4326be8. It was built with 4 threads in a work tree of its own from
route-14's placement, which is the same for both commits, from the clock
tree stage on, and then moved into the working checkout's build folder,
where every stage stamp matched the committed files. Its first ECO stopped
on a regfile read data pin that the fallback did not buffer; the ECO of
4326be8 then ran on the same routed database.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-9 (release 1.0)
     - route-12
     - route-15
   * - global route, edges over capacity
     - 24
     - 42
     - 0
   * - hold buffers
     - 17,789
     - 8,272
     - 7,185
   * - hold buffers on scan links only
     - 11,159
     - 1,662
     - 1,507
   * - hold buffers on D pins / macro pins / ports
     - 5,226 / 222 / not counted
     - 5,281 / 674 / 259
     - 3,981 / 1,083 / 337
   * - repair buffers
     - 11,279
     - 8,360
     - 8,207
   * - cells other than fill, taps and macros
     - 154,787
     - 142,993
     - 142,258
   * - SLVT share
     - 15.14%
     - 12.11%
     - 12.81%
   * - ``core_clk`` setup slack after placement
     - +25.0 ps
     - +23.4 ps
     - +24.7 ps
   * - worst setup slack after the clock tree (estimate)
     - -35.0 ps
     - -54.2 ps
     - -28.4 ps
   * - detailed route violations
     - 2 nets
     - 5 nets
     - 1 net (a regfile read data pin), cleared by its buffer in the ECO
   * - idle power, share of full load
     - 9.00%
     - 8.81%
     - 8.93%

Hold repair after the clock tree found 1,850 functional and 1,562
shift-mode endpoints and added 2,410 and 3,175 buffers, then 96 more, and
global routing's repair 1,248 (route-12: 1,734). The ECO added 101 delay
buffers for shift-mode hold at FF.

The trunk report on the routed design met every target: gate outputs 69.1
to 71.8 ps, leaves 335.8 / 337.5 / 349.9 ps (core, fab, csr), skew 44.0 /
28.7 / 8.2 ps, ``csr_clk_out`` 2.0 ps from the csr registers' mean, 96.8% of
``core_clk`` flops behind a regional gate. The fab registers without a gate
took four delay buffers and end 318.1 to 332.9 ps after the pin (route-14:
five, up to 353.0). The ``csr_clk`` scan root took 16 delay buffers and
ends 17 ps after its target in shift mode (route-14: 15, 10 ps short).

The macro pins now carry 1,083 hold buffers (route-12: 674). Of these, 481
sit on the staging regfiles' write pins behind the read-return gate and 412
on the lookup banks' pins in shift mode from the ``csr_clk`` tree, and 285
are needed by no mode on the final extraction. Why the write pins need
more of them than on route-12 was not analysed.

The project's own checks all passed on this layout (``make signoff``'s
list, run beside the release sign-off): floorplan and scan (8 chains of at
most 3,371 flops, 18 lockup latches, 19 trees), trunk report, four-state,
hand-off views (14 views, 48 ports alike), SLVT share 12.81%, idle power
8.93%, scan shift through all 8 chains of the routed netlist, hold buffer
counts, and global route overflow. The sign-off itself is
``runs/signoff-11.rst``. Release 1.1 is route-16 (``runs/route-16.rst``),
this flow with the ECO of d42ff3e, built from an empty build folder.
