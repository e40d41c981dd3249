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

Not run: the gate-level runs of the sign-off command (gatesim) on the packed
RTL, which need a routed netlist.
