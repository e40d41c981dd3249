signoff-11: release run on route-15's first ECO, stopped on one hold miss
=========================================================================

``signoff run signoff/balloch_dsf.toml --release -j 12`` started on
route-15 as its ECO of 4326be8 left it, with the project's own checks
beside it (all of them passed, ``runs/route-15.rst``). It was stopped after
21 minutes, once the slack check had failed:

.. code-block:: text

   FAIL  slack        44 of 45 items passed, 1221 s
           fail hold/shift/FF: -0.000453 ns (at least 0), u_csr_regs.table_data[23]$_DFFE_PP_/QN
                to u_tag_translate.u_table.u_macro/wd_in[23]; 1 of 55010 endpoints miss, by 0.000453 ns in all

The checks that had ended by then passed: lock, placement, size, design,
structure, grid, crossings, bench, coverage, electrical, parasitics and
corners.

The register drives the write data pin 23 of the four lookup banks and of
the translation table through one inverter. The ECO's shift-mode hold step
had put a delay buffer ahead of each lookup bank's pin, which took four of
the net's five loads off it, so the net became short and fast to the
translation table's pin. The ECO looked at each input only once, on the
wires from before its own buffers, and still read 10 ps or more there.
Commit d42ff3e makes the step route its buffers, extract again and look at
every register input once more, up to three passes. Two earlier attempts
are in the history: f4c4fc6 added the macros' inputs to the step, which
``all_registers`` already gave it, and changed nothing (reverted), and
3c8f4aa looked at the inputs again within the same pass, where the
unloaded net keeps its old wires, and still did not see the miss.
