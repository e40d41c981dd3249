signoff-4: first end-to-end run, stopped
========================================

``make signoff`` ran in a fresh clone of commit e762448 and built every stage
of route-6 from synthesis. Its first sign-off was killed by the memory limit
while a CI rehearsal and a second sign-off check ran beside it, so the
sign-off was started again in the same clone (commit c387b69, which changed
only the Makefile's list of own checks). That run was stopped after 22
minutes, once its slack check had shown a functional setup miss that the ECO
stage had caused:

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   FAIL  slack        44 of 45 items passed
         fail setup/func/SS: -0.000777 ns (at least 0), phy_frame_words[3] to u_frame_path.u_pull_control.start_fits[3]$_DFF_P_/D; 1 of 31671 endpoints miss

The ECO stage had put two hold buffers ahead of ``start_fits[3]`` for shift
mode at FF, where the functional setup slack at SS was 48 ps. Shift-mode hold
passed at every corner. Lock, placement, size, design, structure, grid,
bench, coverage, macros, equiv, crossings, parasitics, electrical (the port
buffers now hold), corners, gatesim, LVS, power and routing had passed
before the stop. DRC, IR drop, the timing audit and record were not run.
The ECO stage now bounds its buffers by the functional setup slack at SS
(commit e1bb48c).
