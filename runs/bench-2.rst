bench-2: short last rows, 65-byte frames in step, and a long-frame underrun
=============================================================================

Review rows V3, V8 and V11 each asked for a test of the packed staging at or
beyond the bounds of the interface specification. Three phases were appended
to existing runs, each after the run's last phase and on a random stream of
its own (``own_stream``), so the bench still has 12 runs and every earlier
phase repeats exactly. The workload run, its draw, the pull model with its
burst bound, the read latency model and the idle count are not touched. The
bench gained two switches that are off in every earlier phase: the returns
of one port can be held back (``return_hold_port``) and released later in
request order, and the pull edges and downstream frame starts can be logged.
The model records the byte of its word and the pull at which each frame
starts.

Added phases
------------

.. list-table::
   :header-rows: 1
   :widths: 10 18 40 32

   * - Run
     - Phase
     - Drives
     - Checks
   * - short
     - ``short_tails``
     - 32 trials, one port at a time: a 64-byte frame, then a frame whose
       last row holds 1 to 4 bytes (97 to 100 bytes in half the trials,
       129 to 164 and 193 to 196 in the rest), then a 64-byte frame. Rows 3
       and later return at the latency bound, the others within 15 ns. The
       word that holds the second frame's header at byte 8 is pulled 88 to
       119 cycles after the frame's last read request, with the burst
       allowance full, so the pulls come at H to H + 4, H + 16, H + 32 and
       on. The third frame starts in the word that ends the second, so its
       last bytes come from the carry.
     - every byte against the model, both frames sent, no zero-filled
       byte, the pull pattern at the burst bound, at least one frame
       started at byte 8 of the header word, ``UNDERRUN`` reads 0 (its bit
       for the run's deliberate underrun on port 8 is cleared first)
   * - split
     - ``aligned_short_frames``
     - every port backlogged with 65-byte frames (rows of 4, 4 and 1
       lanes) in downstream frames of 76 words, which 16 such frames fill
       exactly. All ports start in the same round and are pulled in turn,
       every return at the latency bound, and port 6 pauses 64 to 100
       cycles 36 times and takes its stored pulls back to back. After 24
       pauses port 6 takes 1518-byte frames instead.
     - no zero-filled byte, every frame sent, at least one round in which
       15 ports start their downstream frames within 16 cycles, at least
       one burst of five pulls on port 6, ``UNDERRUN`` reads 0. Printed:
       requests per fab cycle, most requests in 16 fab cycles, longest run
       of back-to-back requests.
   * - underrun
     - ``long_underrun``
     - port 7 takes a frame of 16,000 to 16,383 bytes in one downstream
       frame, the other ports random traffic. After 16 words the returns
       of port 7 are held and the port is pulled on every cycle until it
       has read more than 640 lanes past its staged data, then nothing for
       100 cycles. The held returns follow in request order, and the rest
       of the frame is pulled once in 3 cycles. Then 8 frames of 64 to
       1518 bytes, within the bounds.
     - the long frame is sent with each byte exact or zero, framing intact,
       more than 600 lanes read ahead, zero-filled bytes seen, ``UNDERRUN``
       reads 0x0080 and clears; the later frames exact, none zero-filled

Open downstream frames left by a run's earlier phases are pulled out on
every cycle first, and each bucket of the burst model is then set full after
80 cycles without pulls. Port 8 sits out of ``short_tails`` because the
short run leaves its 3000-word downstream frame open.

Results on the packed RTL
-------------------------

Every run of seeds 1 to 8 passes in the simulator on staging-pack (0a5ced1)
with the bench of this branch. No phase sent a zero-filled byte within the
bounds.

.. list-table:: New phases, seeds 1 to 8
   :header-rows: 1

   * - Seed
     - byte-8 starts, 4 rows
     - byte-8 starts, 5 to 7 rows
     - rounds in step
     - requests a fab cycle
     - longest back-to-back run
     - idle frames (65-byte phase)
     - lanes read ahead
     - zero-filled bytes (long frame)
   * - 1
     - 5 of 16
     - 16 of 16
     - 7 of 8
     - 0.965
     - 192
     - 3411
     - 641
     - 5128
   * - 2
     - 5 of 16
     - 16 of 16
     - 8 of 8
     - 0.963
     - 190
     - 3445
     - 641
     - 5128
   * - 3
     - 5 of 16
     - 16 of 16
     - 7 of 8
     - 0.963
     - 195
     - 3468
     - 641
     - 5160
   * - 4
     - 4 of 16
     - 16 of 16
     - 7 of 8
     - 0.957
     - 188
     - 3680
     - 641
     - 5136
   * - 5
     - 4 of 16
     - 16 of 16
     - 8 of 8
     - 0.964
     - 188
     - 3444
     - 641
     - 5128
   * - 6
     - 4 of 16
     - 16 of 16
     - 8 of 8
     - 0.962
     - 192
     - 3419
     - 641
     - 5128
   * - 7
     - 5 of 16
     - 15 of 16
     - 7 of 8
     - 0.963
     - 187
     - 3335
     - 641
     - 5128
   * - 8
     - 5 of 16
     - 16 of 16
     - 7 of 7
     - 0.963
     - 192
     - 3408
     - 641
     - 5152

**V3.** The header cannot be placed at byte 8 deterministically, because the
frame starts there only if the start rule passes at that pull, and otherwise
an idle frame fills the word. The sweep of the header pull covers both sides
of the rule. A four-row frame started at byte 8 from about 107 cycles after
its last read request, 4 or 5 of the 16 four-row trials on each seed, and
the longer frames, whose third row still needs the late view, almost
always. Every such start read its carried bytes correctly.

**V8.** The 65-byte frames alone cannot underrun. A fragment starts only
with its first three rows staged, and a 65-byte frame has three rows, so
every byte is staged before its header. What the traffic does is keep the
request queue full: requests leave the pins on 96% of the fab cycles, in
runs of up to 195 cycles. The pins show neither when a request was raised
nor how deep the request FIFO is, so its depth was not measured. The second
part of the phase puts 1518-byte frames, whose refills queue behind the
others' rows, on the port pulled at the burst bound. It sent no zero-filled
byte at the latency bound. Most idle frames of the phase come in that part,
while the prefetches of the other ports wait behind its refills. A version
of the phase without the second part sent 168 idle frames on seed 1.

**V11.** The long frame was read 641 lanes past its data on every seed. The
8 held returns are one ring of rows. Once the reads pass the written lanes,
the read floor stays at the written count, and no row is granted more than
32 lanes beyond it.

Runs before and after
---------------------

Every line that a run printed before its ``FIGURE cycles`` line is
unchanged on seeds 1 to 8, and the nine other runs print the same log line
for line. ``make workload-seeds`` gives the same figures as before:

.. list-table:: Workload run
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
     - 155.57
     - 155.89
     - 155.73
     - 155.66
     - 155.84
     - 156.03
     - 156.02
     - 155.58
   * - idle_gbps
     - 0.09
     - 0.06
     - 0.11
     - 0.12
     - 0.10
     - 0.06
     - 0.11
     - 0.15

.. list-table:: Run length on seed 1 in the simulator, core cycles
   :header-rows: 1

   * - Run
     - Before
     - After
     - Longest of seeds 1 to 8
   * - short
     - 12857
     - 29285
     - 29417
   * - split
     - 28599
     - 42753
     - 43081
   * - underrun
     - 16935
     - 41201
     - 42533

All runs stay under the 60000-cycle watchdog. The probes
(``tb/dsf_probes.sv``) print ``PROBES PASS`` on the short, split and
underrun runs of seed 1; the other runs were not repeated with the probes.

The sign-off command's bench and coverage (``signoff run
signoff/balloch_dsf.toml --only design,bench,coverage``, folder
``build/so-bench2-1``, on the bench of a6ab891, whose successors change
only a comment and add this record and the cases) passed:

.. list-table:: Sign-off bench
   :header-rows: 1

   * - Figure
     - Value
   * - bench_out_gbps, bench_payload_gbps, bench_idle_gbps
     - 159.25, 155.64, 0.04
   * - bench_cycles, bench_max_cycles
     - 25163, 42753
   * - Verilator run time of the 12 runs (rtl_simulation_s)
     - 5.23 s
   * - lines, branches covered
     - 1543 of 1543, 486 of 486

Checks seen to fail
-------------------

Each new check was run once on seed 1 on a copy of the RTL or the bench
outside the repository, with one of the patches in ``tests/cases/bench/``
applied (``bench_cases.txt`` names the run and the message).

.. list-table::
   :header-rows: 1
   :widths: 28 10 62

   * - Patch
     - Run
     - First message of the new check
   * - ``tail_no_exception_late``
     - short
     - port 5 frame 86 of 98 bytes with a short last row, or the frame
       after it, not sent (after the byte check: byte 96 is f9, expected
       c4)
   * - ``tail_lead_68``
     - short
     - no frame with a short last row started at byte 8 of a word
   * - ``tail_other_port``
     - short
     - port 0 was not pulled at the burst bound after the header word of
       frame 71
   * - ``aligned_late_returns``
     - split
     - 8 zero-filled bytes with 65-byte frames on every port, within the
       bounds (returns 25 ns past the bound; the byte check on port 6 came
       first)
   * - ``aligned_staggered``
     - split
     - no round in which the ports started their downstream frames within
       16 cycles
   * - ``aligned_round_robin``
     - split
     - port 6 was not pulled five times back to back among the 65-byte
       frames
   * - ``ring_lead_9_bit``
     - underrun
     - port 7 frame 293 of 16118 bytes not sent after its returns stopped
       (after the byte check: byte 2528 is da, expected 0a, a stale
       staging byte)
   * - ``long_ahead_200``
     - underrun
     - port 7 read only 201 lanes ahead of its data
   * - ``underrun_status_port_7``
     - underrun
     - read of 000c gave 00000000, expected 00000080

``ring_lead_9_bit`` is the requested fault: ``lane_staged`` taken from the
9-bit ring position alone. The check on zero-filled bytes in the frames
after the long underrun was not seen to fail on its own.

The requested fault for V3, ``(last_row && next_short_tail[port] ? in_time
: in_time_late)`` replaced by ``in_time_late`` in ``rtl/fetch.sv``, does not
fail the phase. On seeds 1 to 8 it started 12 to 14 of the 16 four-row
frames at byte 8 (from about 91 cycles after the last request instead of
107), and none lost a byte. In a scratch bench on seed 1 that printed the
pin times, the earliest such start had its fourth row driven at the pins 26
cycles after the header pull, and the carry is loaded by the pull 32 cycles
after it. The fetch estimate of the arrival carries more margin than the
16 cycles that the exception gives, so the fault shows only beyond the
bound. ``tail_no_exception_late`` adds returns of rows 3 and later 5 ns
(4 fab cycles) past the bound to the same fault. The unmodified RTL passes
the phase on seeds 1 to 8 with those rows 10 ns (8 fab cycles) past the
bound.

Two other RTL copies passed the 65-byte phase on seed 1, so the phase does
not tell them apart from the design: refills given no priority over
prefetches, and the prefetch limit raised from 3 to 7 queued requests. The
1518-byte frames of port 6 kept every byte with all returns up to 15 ns past
the bound, and lost bytes at 25 ns.

Open
----

- Beyond the latency bound a carried dword is sent with stale bytes, not
  zero. With rows 3 and later returned 15 ns (12 fab cycles) past the bound
  and the RTL unchanged, seed 2 of the short run sent byte 96 of a 99-byte
  frame as 94 where the frame holds 76. ``UNDERRUN`` had the port's bit
  set, but the specification asks for zero bytes in place of the missing
  ones. The carried bytes do not seem to pass through the zero fill. No
  phase tests this, because it lies beyond the bounds.
- With all returns 7.5 ns past the bound in the 65-byte phase (seed 1),
  port 4 sent an idle frame ahead of the rest of a split frame, in a
  downstream frame that started 36 cycles after the split header. The
  resume check is the one that ``late_resumes`` leaves armed. The model
  stops parsing the port after that, so the credit messages that follow
  say nothing more. At 15 ns past the bound the phase passed. This was not
  examined further.
- The patches ``lost_lane``, ``flush_write_pointer``, ``flush_zero`` and
  ``flush_issue_count`` were written against the release 1.1 RTL and no
  longer apply to staging-pack. This was so before this branch.
- The gate-level and mutant checks of the sign-off command were not run.
