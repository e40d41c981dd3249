route-16: the layout of release 1.1, built from an empty build folder
======================================================================

Route-16 is ``make final THREADS=4`` at commit 2205af2, whose flow is that
of d42ff3e (route-15's flow with the ECO that routes and extracts again
between its shift-mode hold passes). It ran in the working checkout with an
empty build folder, every stage from synthesis on, with nothing else
running; no database was carried over from an earlier run.

It repeats route-15 to the cell up to the ECO: global routing ended with no
gcell edge over capacity (congestion table total 0 / 0 / 0), the detailed
router left one net, which the ECO's first three route rounds did not clear
and its pin-buffer fallback did (buffer ``eco_pin76276`` after the staging
regfile's ``rdata_out[50]``), and the first pass of shift-mode hold at FF
buffered the same 101 register inputs as on route-15. The ECO of d42ff3e
then routed those buffers, extracted again and found 4 more inputs under
the 10 ps margin (write data pin 76 or 58 of the lookup banks, down to
-5.1 ps) in its second pass and one (``wd_in[23]`` of the translation
table, 9.9 ps, the input that failed signoff-11) in its third, and
buffered each: 106 ECO hold buffers in all.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-9 (release 1.0)
     - route-12
     - route-16
   * - global route, edges over capacity
     - 24
     - 42
     - 0
   * - hold buffers (``make buffers``)
     - 17,789
     - 8,272
     - 7,190
   * - hold buffers on scan links only
     - 11,159
     - 1,662
     - 1,507
   * - hold buffers on D pins / macro pins / ports
     - 5,226 / 222 / not counted
     - 5,281 / 674 / 259
     - 3,981 / 1,088 / 337
   * - repair buffers
     - 11,279
     - 8,360
     - 8,207
   * - cells other than fill, decap, taps and macros
     - 154,787
     - 142,993
     - 142,263
   * - SLVT share
     - 15.14%
     - 12.11%
     - 12.81%
   * - idle power, share of full load
     - 9.00%
     - 8.81%
     - 8.93%

The project's own checks, as ``make signoff`` lists them, all passed on
this layout (``make`` of each with 4 threads, 12:58 to 13:16 UTC, beside
the first release sign-off attempt, signoff-12):

- floorplan and scan: 8 chains of 3,370 or 3,371 flops, 18 lockup latches,
  19 trees;
- trunk report, every target met: gate outputs 69.1 to 71.8 ps, leaves
  335.8 / 337.5 / 349.9 ps (core, fab, csr), skew 43.6 / 28.7 / 8.2 ps,
  ``csr_clk_out`` 2.0 ps from the csr registers' mean, 96.8% of
  ``core_clk`` flops behind a regional gate;
- four-state: 20 outputs known after reset, both reset orders;
- hand-off views: 14 views, 48 ports alike, LEF 248.724 x 199.800 um;
- SLVT share 12.81% (limit 32%); idle power 8.93% of full load (limit
  15%);
- scan shift through all 8 chains of the routed netlist;
- hold buffers 7,190 (limit 8,500), 1,507 on scan links (limit 2,500);
- global route: 0 gcell edges over capacity.

Of the 1,088 hold buffers on macro pins, 285 are needed by no mode and
corner on the final extraction and 316 only for the margin; why the regfile
write pins need more of them than on route-12 was not analysed. Of the 3,981
on D pins, 2,296 mend hold in both modes at SS and FF, 317 are needed by no
mode and corner.
