mutants-2: better tests for the survivors of mutants-1
======================================================

Mutants-1 left seven survivors (13, 14, 29, 92, 94, 97 and 107), each argued
unobservable and none proven. Each got a test of its own, with neither the
design nor the mutants changed. Two limits of the sign-off command shape the
result. Its design check fails a bench with more than 12 runs or with any
reference into the design, and its gate-level runs see netlists without the
design's instance names. So the checks that watch the six region gates and
the memory wrappers stand in ``tb/dsf_probes.sv``, which binds into the bench
and runs in the simulator outside the sign-off bench (it prints ``PROBES
PASS`` or ``PROBES FAIL``), and the sign-off mutant check cannot count them.
Each probe check was seen to fail on a forced bad input, listed in
``tests/cases/bench/probe_cases.txt``.

.. list-table:: Survivors of mutants-1 against the new tests
   :header-rows: 1
   :widths: 8 36 56

   * - Mutant
     - Change
     - Result
   * - 92
     - ``u_fcs_term.busy`` stuck at 1
     - caught by the probes on the mutated netlist of signoff-3: every gate
       must be closed once the block is quiet (idle and workload runs)
   * - 107
     - next state of ``u_flow_lookup.table_busy`` inverted
     - caught by the same rule, and in an RTL copy also by the access counts
       at the lookup wrappers (lookup and core_reset runs)
   * - 97
     - ``!csr_stop`` out of the counter request mask
     - caught in the sign-off bench: the csr_reset run now resets the
       register side while a counter read waits with no traffic, and the
       counters gate must stay closed
   * - 29
     - staging lane 0 read enable stuck at 1
     - caught by the probes in an RTL copy: staging read data moved without
       an enabled clock edge; the flat netlist has no names to watch
   * - 13
     - ``fab_down`` left out of the ``stage_read`` wake
     - equivalent in the design of mutants-1, because the force term already
       ORs ``fab_down`` into every enable
   * - 94
     - counter event valid on ``bytes != 0`` stuck at 1
     - equivalent: the counters mask each event with the counted kinds, which
       are zero for such an event, so no gate opens either
   * - 14
     - ``u_csr_reset_delay.history[0]`` stuck at 1
     - not observable under the specification: the register side clears one
       core cycle earlier, inside a reset of at least 32 cycles; only a
       lookup miss during a csr reset could show it, and the specification
       allows either default value there

On the RTL with the result queue (the bench of 4b5eb91) the sign-off mutant
check passed: 26 of 30 mutants caught over all modules (85% needed) and 16 of
20 in control logic (70% needed). A new phase of the gaps run, 192 frames
started at the burst bound while their fourth and later rows are on their
way at the latency bound, catches the new start rule's mutant (one port's row
position taken four positions off) on seed 1; hand-made copies of the same
fault on other ports are caught on 1 to 5 of 6 seeds.

.. list-table:: Survivors of the new mutant draw
   :header-rows: 1
   :widths: 12 40 48

   * - Mutant
     - Change
     - Why no port shows it
   * - 3 (all)
     - ``entry_started`` and ``slot_done`` of the segmenter never set
     - not established; the resumed fragment comes out the same through the
       other start condition in the runs made, and no test was written yet
   * - 13 (all)
     - ``fab_down`` out of the ``stage_read`` wake
     - as mutant 13 above; the probes' ``fab_down`` check catches it
   * - 14 (all)
     - the register-side reset delay one core cycle short
     - as mutant 14 above
   * - 29 (all)
     - staging lane 0 read every cycle
     - power only; the probes' staging check catches it
   * - 91 (control)
     - ``u_fcs_term.busy`` stuck at 1
     - the gate rule of the probes catches it, as mutant 92 above
   * - 93 (control)
     - counter event valid ignores a zero byte count
     - as mutant 94 above
   * - 96 (control)
     - counter request live ignores ``csr_stop``
     - not caught in this draw, although the csr_reset case caught mutant 97
       of mutants-1; not analysed further
   * - 99 (control)
     - the queue's port copy loads with no frame held
     - power only: the copy is read only while a frame is held

Open: survivors 3 and 96 have no test that catches them and no argument
that they are equivalent. The probe checks are not counted by the sign-off
command.
