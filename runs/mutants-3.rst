mutants-3: the mutant draw on the packed staging RTL
====================================================

The sign-off command's design, bench, coverage and mutant checks ran on the
packed RTL with the bench phases of ``runs/bench-1.rst`` (commit 1bb132c,
``signoff run --only design,bench,coverage,mutants,goals``, its own output
folder). Design, bench, coverage and mutants passed. The goals check failed
only because the subset measures no area, power or die figure.

.. list-table::
   :header-rows: 1

   * - Figure
     - release 1.1 (signoff-13)
     - packed RTL
   * - lines, branches covered
     - 100%, 100%
     - 100%, 100%
   * - mutants caught, all
     - 26 of 30
     - 26 of 30
   * - mutants caught, control
     - 16 of 20
     - 16 of 20
   * - ``bench_idle_gbps``
     - 1.82
     - 0.04
   * - ``bench_payload_gbps``
     - 154.21
     - 155.64

The first attempt at this check, on 692d586, stopped before drawing a
mutant: with no mutant on, every run but idle failed on the RTL as Yosys
reads it, from the second row of each port's first frame on. The lane table
was written with a part-select at a variable position. Yosys turns that into
a shift whose Verilog reads its data at a negative position, which the
simulator returned as zero, so every entry but the first held one lane.
Commit ba00639 writes each entry under its own index compare and reads the
table by shifting, and the check then passed.

Survivors
---------

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - Mutant
     - Change
     - Status
   * - 3 (all)
     - the condition that sets ``slot_done`` held at 0
     - argued equivalent in ``runs/bench-1.rst``: ``slot_done`` duplicates
       ``pending_loaded`` and cannot be reached again before the entry is
       released; not proven
   * - 13 (all)
     - the register-side reset delay one core cycle short
     - as mutant 14 of ``runs/mutants-2.rst``, not observable under the
       specification
   * - 21 (all)
     - bit 0 of port 13's read lane count held at 1 in the wake compare of
       the ``stage_read`` region
     - new; caught by the probes' gate rule in an RTL copy (idle, burst and
       mix runs, seed 1: the ``stage_read`` gate stays open 49 edges into a
       quiet stretch), which the sign-off mutant check does not count
   * - 29 (all)
     - staging lane 0 read every cycle
     - power only, caught by the probes' staging check (``runs/mutants-2.rst``)
   * - 91 (control)
     - ``u_fcs_term.busy`` held at 1
     - caught by the probes' gate rule (``runs/mutants-2.rst``)
   * - 93 (control)
     - counter event valid ignores a zero byte count
     - equivalent, as mutant 94 of ``runs/mutants-2.rst``
   * - 96 (control)
     - counter request live ignores ``csr_stop``
     - argued equivalent in ``runs/bench-1.rst``: a stale request is seen
       for at most one ``csr_clk`` cycle while the register side is stopped;
       not proven
   * - 99 (control)
     - the queue's port copy loads with no frame held
     - power only (``runs/mutants-2.rst``)

The same checks on 62899e7, after the lane table moved to the fab side
(cb958e9) and the bench phases of ``runs/bench-2.rst`` joined, fail the
mutant bar for the first time: 25 of 30 caught over all modules (85%
needed), 16 of 20 in control logic. The draw holds the survivors above and
one more.

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - Mutant
     - Change
     - Status
   * - 22 (all)
     - the test pin of lane table gate 7 inverted, so the gate stays open in
       functional mode
     - argued equivalent, not proven: the open gate writes the entry at the
       port's issue index on every ``fab_clk`` cycle, but that entry is the
       next to be written when the port's next request issues, and the
       request 16 earlier that it held has been returned and counted on both
       sides (fetch keeps a port to at most 15 requests outstanding). Only
       power changes. The sign-off command sets such a mutant aside only
       where [[inserted]] holds the input of the test pin, and
       ``test_mode`` is a port of the RTL. The probes do not watch the
       table gates.

No bench run can show mutant 22 or any of the other survivors at the pins,
so the mutant check stays failed at 25 of 30 on this RTL. It is listed as
open in the README.

Not run: the gate-level runs of the sign-off command (gatesim) on the packed
RTL, which need a routed netlist.
