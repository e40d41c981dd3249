mutants-1: survivors on the RTL of 4594fd2
==========================================

The sign-off mutant check drew 30 mutants over all modules and 20 more in
control logic from the RTL of commit 4594fd2, and the bench caught 27 of 30
and 16 of 20, above both bars (85% and 70%). The check could not try the
survivors for equivalence, because its prover cannot model the design's
clock gates, so the reasons below come from reading the RTL and the mutated
netlist. None of them is proven.

.. list-table:: Survivors
   :header-rows: 1
   :widths: 8 42 50

   * - Mutant
     - Change
     - Why no port shows it
   * - 13
     - ``u_fab_down_sync.second_stage`` stuck at 0 in the ``stage_read``
       wake term
     - The term only opens the ``stage_read`` gate, and a crossing flush
       forces every gate open anyway, so only clock gating changes.
   * - 14
     - ``u_csr_reset_delay.history[0]`` stuck at 1
     - The csr side clears one core cycle sooner after its stop. Its
       outputs are already held in that window.
   * - 29
     - regfile model: read enable of lane 0 stuck at 1
     - The register file's output follows every address, but the aligner
       takes read data only in the cycle after it asks for it.
   * - 92
     - ``u_fcs_term.busy`` stuck at 1
     - ``busy`` only keeps the translation region awake.
   * - 94
     - ``next_event.bytes != 0`` stuck at 1 in the counter event valid
     - An event with no bytes and no other flag adds zero to every counter
       and only wakes the counters region.
   * - 97
     - ``!csr_stop`` taken out of the counter request mask
     - A counter read only loads an internal read register. While the csr
       side is stopped and the core side runs, the divider restarts on the
       third core edge after a reset pin rises, and that edge clears the
       request, so at most one capture happens and no read completes.
   * - 107
     - next state of ``u_flow_lookup.table_busy`` inverted
     - The flag toggles while idle and re-injects the pending command with
       the same address and data for up to 7 cycles. Every copy finishes
       before the register port can present the next command, and a read
       after a write of the same entry returns the same word.

For 97 the ``csr_reset`` run now also asserts all three resets while a
counter read waits for its counter and checks the reset values that the
specification gives. The mutant still survives it, as expected from the
reasoning above. The ``core_reset`` run already makes a table read and a
write with read-back right after reset, each bounded to 64 core cycles plus
the register handshakes, and passes with mutant 107.
