bench-3: refills of a long frame behind 65-byte frames in step
===============================================================

Review row V8 asked for traffic that loads the refill queue as the row
describes. The phase ``aligned_short_frames`` of bench-2 passes on the
design, but it also passes on two RTL copies that weaken the refill queueing
in ``rtl/fetch.sv``, so it does not show that the bound holds. A new phase,
``refill_queue_bound``, was appended to the lookup run after its last
phase, on a random stream of its own (``own_stream``). It runs only with the
plusarg ``+queue_bound``, because it sends zero-filled bytes on the RTL as
it stands. Without the plusarg every run prints the same log line for line
as before on seed 1. The workload run, its draw, the pull model with its
burst bound, the read latency model and the idle count are not touched.

Added phase
-----------

.. list-table::
   :header-rows: 1
   :widths: 10 18 40 32

   * - Run
     - Phase
     - Drives
     - Checks
   * - lookup
     - ``refill_queue_bound``
     - Ports other than 11 are backlogged with 65-byte frames in downstream
       frames of 76 words, all started in the same round and pulled in
       turn. Port 11 takes frames of 1,400 to 1,518 bytes in downstream
       frames of 1,200 to 1,500 words, so its headers fall at every 4-byte
       offset of a word. Port 11 is pulled whenever the burst bound allows,
       for 100 to 300 cycles, then pauses 80 to 100 cycles, 40 times. Every
       read returns at the latency bound.
     - no zero-filled byte, at least one burst of five pulls on port 11,
       every frame sent, the counters, ``UNDERRUN`` reads 0

A pause of 80 cycles or more fills the burst allowance of port 11, so the
pull after it starts a burst of five pulls followed by one pull every 16
cycles. When the free that raises a refill comes at the first pull of such a
burst, and the long frame's data lies 4 bytes off its lanes, the row is
needed 160 cycles after its free.

Results
-------

All runs below were made in Verilator 5.046 (``--binary --timing``), in a
folder outside the work tree. The design was run on the bench of d8bfff7,
which adds the phase to main, and gave the same results on the same phase
added before the short run's ``late_tails`` phase joined main. The RTL
copies and the latency sweep were run on that earlier bench only. The copies
change only the arbitration in ``rtl/fetch.sv``:

- no refill priority: ``request = refill_live | prefetch_live`` while at
  most 3 requests are queued, ``refill_live`` alone above that
- prefetch limit of 7: a prefetch is granted while no refill waits and at
  most 7 requests are queued

.. list-table:: Lookup run with ``+queue_bound``, reads at the latency bound
   :header-rows: 1

   * - Seed
     - Design
     - No refill priority
     - Prefetch limit 7
   * - 1
     - fail
     - fail
     - fail
   * - 2
     - pass
     - fail
     - fail
   * - 3
     - fail
     - pass
     - pass
   * - 4
     - pass
     - pass
     - fail
   * - 5
     - fail
     - fail
     - fail
   * - 6
     - fail
     - fail
     - pass
   * - 7
     - pass
     - pass
     - fail
   * - 8
     - fail
     - pass
     - pass

Each failure is a run of zero-filled bytes (8 on the design, 4 to 16 on the
copies) in a long frame of port 11, 256 to 1,440 bytes into the frame, so in
rows that are refills. On seed 1 the design sends bytes 704 to 711 of a
1,467-byte frame as zero. The model stops parsing port 11 after the first
wrong byte, so the credit and drain checks that follow fail as well, and the
run ends at the watchdog. The pull model kept port 11 within the burst bound
in every run, and no read returned later than the bound.

To size the miss, every read latency of the phase was shortened by whole
fab cycles, the traffic otherwise the same:

.. list-table:: Seeds that send zero-filled bytes, of 1 to 8
   :header-rows: 1

   * - Reads
     - Design
     - No refill priority
     - Prefetch limit 7
   * - at the bound
     - 5
     - 4
     - 5
   * - 1.25 ns earlier
     - 1 (seed 8)
     - not run
     - not run
   * - 2.5 ns earlier
     - 0
     - 0
     - 0
   * - 5 ns earlier
     - 0
     - not run
     - not run

The design misses the loop by 1.25 to 2.5 ns with this traffic, and both
copies fail within the same step. The miss therefore comes from refills
waiting behind the refills of the 65-byte ports, which the copies do not
change, and not from prefetches. With 15 ports in step, the round robin
can put a refill of every other port ahead of port 11 while the request
FIFO is full, as row V8 describes. Neither copy is told apart from the
design by this phase, or by ``aligned_short_frames``.

The refill wait itself was not measured. A monitor that followed the
grants inside fetch read the refill requests as 0 in Verilator and was
dropped, so the figures above rest on the zero-filled bytes and the
latency sweep alone.

Run time
--------

The 12 sign-off runs on seed 1 take 5.2 s in Verilator together, and each
prints the same log as main's bench. The lookup run with ``+queue_bound``
runs 42,133 to 43,327 core cycles on the seeds that pass, against 18,939
without it, and takes 0.7 to 1.2 s. The failing seeds stop at the
60,000-cycle watchdog. The bench already has
the 12 runs that the sign-off command allows, so the phase could join it
only through the lookup run's plusargs in ``design.json``. It is left out
because it fails on the design.

Open
----

- Row V8 stays open. The refill queueing must change before the phase can
  join the sign-off runs, for example by granting refills in the order
  they were raised rather than by round robin over the ports, and that is
  an RTL change.
- No patch was added to ``tests/cases/bench/`` for the two copies, because
  the phase fails on the design as well.
- The check on bursts of five pulls was not seen to fail.
- ``make workload-seeds``, the probes and the gate-level and mutant checks
  were not run. The other runs were compared with the earlier bench on
  seed 1 only.
