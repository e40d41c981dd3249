stale-carry: the carried FCS bytes of a short tail beyond the latency bound
===========================================================================

The first open item of ``runs/bench-2.rst`` is not an RTL defect. The bytes
that looked stale are zero bytes with the FCS correction applied, which is
what ``doc/interface.rst`` (section Underrun) asks for: a word whose bytes
are not staged carries zero bytes in their place, with the TCI rewrite and
the FCS correction still applied at their positions. The RTL is unchanged,
so no cell is added and the timing of ``carry_staged`` is untouched. The
bench gained a phase that checks this rule beyond the bound, and the model
now treats a rewritten zero as a filled byte.

Cause
-----

The failure was reproduced in Verilator on a copy of the bench whose rows 3
and later return 12 fab cycles past the latency bound in every phase. Seed 2
of the short run failed in ``short_tails`` on port 5, frame 131 of 99 bytes,
with bytes 96, 97 and 98 sent as 94, 1d and dd where the model expects cf,
be and 53, and ``UNDERRUN`` read 0x0020. Frame byte 96 before the rewrite
is 5b, and cf XOR 5b is 94, so the byte sent is the correction byte alone.

The path below was read from ``rtl/output_aligner.sv`` and not traced in a
waveform. The pull ahead of the
word that ends the frame reads a window whose fifth dword holds frame bytes
96 to 99, in the lane of row 3, which is not yet written.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Stage of that pull
     - What happens
   * - address
     - ``lane_staged`` of that lane is 0, so ``carry_staged[5]`` is cleared
       at the next edge
   * - rotate
     - ``window_dword`` of the lane is zeroed by ``data_staged``. In the same
       cycle ``edited_byte`` XORs frame bytes 96 to 98 with
       ``data_fcs_term``, because ``data_fcs`` marks frame bytes 95 to 98,
       and ``data_zero`` clears byte 99
   * - merge
     - ``carry[5]`` takes ``rotate_stream[rotate_words]`` at the end of the
       cycle

The next pull of the port sends ``carry[5]`` as ``PART_CARRY``, and
``read_underrun`` is set from ``carry_staged[5]``, so the port's bit in
``UNDERRUN`` is set. The carry therefore does pass through the zero fill.
The run failed only because ``short_tails`` demands exact bytes, while the
returns had been moved beyond the bound. Under zero tolerance the model
already accepts a missing TCI or FCS byte that reads as the rewrite of zero.
Bytes 97 and 98 were not checked against the frame bytes one by one.

The only way to send plain zeros there would be to drop the correction on
unstaged bytes, which the specification rules out, so no fix was made.

Bench changes
-------------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Change
     - What it does
   * - ``late_row_delay``
     - fab cycles added to the latency bound for the late rows of a split
       (``latency_split``), 0 in every earlier phase
   * - phase ``late_tails``, short run, after ``short_tails``, own stream 2
     - 16 short-tail trials as in ``short_tails`` (lengths 97 to 100, 129 to
       164 and 193 to 196, header pulled 88 to 119 cycles after the last
       read request), with rows 3 and later 12 + 2 *t* fab cycles past the
       bound in trial *t*, so 15 to 52.5 ns. Every port is zero tolerant.
       Checks: every byte exact, zero, or the rewrite of zero at a TCI or
       FCS position, every frame sent, the pull pattern at the burst bound,
       at least one byte filled, and ``UNDERRUN`` set for every port that
       sent a filled byte and for no port outside the phase. The bits are
       then cleared and the run finishes as before.
   * - model, ``check_data``
     - a byte that differs from the expected one marks the frame damaged
       and counts in ``filled_bytes``. Before, only a zero did, so a frame
       whose missing FCS byte read as the rewrite of zero failed the FCS
       check over the sent bytes. The first version of the phase failed
       there in the simulator on seed 1 (``frame 203 FCS ddce7cfb, computed
       adce7cfb``).

The workload run and its draw, the pull model, the latency model and the
idle count are not touched.

Results
-------

The bench was built with Verilator the way the sign-off bench builds it,
with the cell models and probe file that the sign-off command wrote for
bench-2, and run as it runs it (``+verilator+seed+N``, with ``+seed=N`` for
seeds 2 and 3).

.. list-table:: Short run in Verilator
   :header-rows: 1

   * - Seed
     - RTL as it is
     - Filled bytes in ``late_tails`` (of them zero)
     - ``UNDERRUN`` after the phase
     - ``late_stale_carry.patch``
   * - 1
     - PASS, 38259 cycles
     - 181 (175)
     - b8c3
     - FAIL, port 1 frame 170 of 97 bytes: byte 96 is f5, expected b3
   * - 2
     - PASS, 38099 cycles
     - 165 (160)
     - 9845
     - FAIL, port 15 frame 209 of 132 bytes: byte 128 is 93, expected 7d
   * - 3
     - PASS, 37673 cycles
     - 170 (158)
     - dc75
     - FAIL, port 4 frame 179 of 99 bytes: byte 96 is 4c, expected 02

``late_stale_carry.patch`` takes the fifth stream dword, the one that loads
the carry, from the read window without the zero fill. Each failure came
in ``late_tails``, and ``short_tails`` passed on that copy. A copy with
``underrun_status_port_7.patch`` failed the status check of the phase in
Verilator on seed 1 (``UNDERRUN reads b843 with filled bytes sent on ports
b8c3 of feff``). ``bench_cases.txt`` lists both.

All 12 runs of ``design.json`` pass in Verilator on seed 1:

.. list-table::
   :header-rows: 1

   * - Run
     - Cycles
   * - workload
     - 24219 (payload 155.83 Gb/s, idle 0.07 Gb/s)
   * - idle, burst, short, split
     - 4459, 35541, 38259, 42823
   * - gaps, lookup, core_reset, fab_reset
     - 31509, 18939, 25857, 26105
   * - csr_reset, underrun, mix
     - 13424, 41429, 17869

The workload figures are those of main's sign-off bench (0.07 and 155.83
Gb/s). In the simulator on seed 1, the eleven other runs print the same log
as a copy of main line for line, and the short run prints the same lines up
to ``FIGURE cycles``, which moves from 29285 to 38185. ``make
workload-seeds``, run two seeds at a time, gives the same figures on this
branch and on the copy of main:

.. list-table:: Workload run, this branch and main
   :header-rows: 1

   * - Seed
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
   * - payload_gbps
     - 155.48
     - 155.58
     - 155.47
     - 155.53
     - 156.07
     - 155.77
     - 155.51
     - 155.60
   * - idle_gbps
     - 0.10
     - 0.04
     - 0.13
     - 0.15
     - 0.04
     - 0.04
     - 0.12
     - 0.03

Not run
-------

The sign-off command was not run, neither whole nor its bench and coverage
steps, so coverage and the mutant check were not measured on this bench.
The probes of ``tb/dsf_probes.sv``, the gate-level runs and seeds 4 to 8 of
the short run were not run. Synthesis, layout and equivalence were not run,
because the RTL did not change.
