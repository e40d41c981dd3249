queue-2: frames packed in staging, and the prefetch limit
=========================================================

Release 1.1 sent 1.82 Gb/s of idle frames in the sign-off command's bench
run, against the locked goal of at most 1.6 (``runs/queue-1.rst``). Its
frames started on fresh staging rows, so the next frame's sixth and seventh
rows were requested only when the frame before had at most 1 to 32 bytes
left, and the start rule then held the frame back for a pull or two. The
plan's sections on staging, the start rule and refill queueing were revised
first (review rows V1 to V15), and the RTL followed: frames are packed at
8-byte lane granularity, each return is written rotated across two staging
rows, and fetch, staging and the aligner count in lanes.

The first packed RTL (8b7b82a, with release 1.1's prefetch limit) removed
most boundary waits but left seeds 2 and 7 at 2.33 and 3.88 Gb/s. A probe
bound into the simulator for seed 7 showed where: 239 of the idle frames
came before core edge 12,000, at the start of the window, from four ports
whose long frames waited up to 1,500 cycles for their first 7 rows. Those
rows are prefetches, and release 1.1 granted a prefetch only while at most
one request was queued. With packing, more ports stream, and their refills
held the request queue at 2 to 5 for long stretches. The limit is now 3
queued requests, which keeps a refill's wait within the loop (12.1 ns
against 13.75 ns, plan section Refill queueing).

Each change was also run alone, to see its share. Figures are from the
simulator on the workload run (``make workload-seeds`` gives the last column
from 692d586), with no zero-filled byte in any of them.

.. list-table:: Workload run, idle frames in Gb/s
   :header-rows: 1

   * - Seed
     - release 1.1
     - prefetch limit alone
     - packing alone (8b7b82a)
     - packing and limit (692d586)
   * - 1
     - 1.79
     - 1.25
     - 0.94
     - 0.09
   * - 2
     - 4.16
     - 1.26
     - 2.33
     - 0.06
   * - 3
     - 3.26
     - 1.24
     - 0.29
     - 0.11
   * - 4
     - 4.16
     - 1.53
     - 0.52
     - 0.12
   * - 5
     - 1.76
     - 1.34
     - 1.10
     - 0.10
   * - 6
     - 1.37
     - 1.40
     - 0.04
     - 0.06
   * - 7
     - 2.28
     - 1.27
     - 3.88
     - 0.11
   * - 8
     - 2.46
     - 1.55
     - 0.19
     - 0.15

With both changes the payload is 155.57 to 156.03 Gb/s over the eight
seeds (release 1.1: 151.66 to 154.19). The prefetch limit alone is no fix.
Its seed 6 is above release 1.1's, and a limit of 4 or 5 queued requests
moved single seeds between 1.05 and 1.73 Gb/s. In a probe of seed 6 most of
its waits were a third row still on its way at the header, which only an
earlier free of its staging lanes can help.

The sign-off command's own bench run (``signoff run --only bench,goals``,
each on its own output folder) gave these figures. The goals check failed
in each, as expected, because the subset measures no area, power or die
figure.

.. list-table:: Sign-off bench run
   :header-rows: 1

   * - RTL
     - ``bench_idle_gbps``
     - ``bench_payload_gbps``
     - ``bench_out_gbps``
   * - release 1.1 (signoff-13)
     - 1.82
     - 154.21
     - 159.25
   * - prefetch limit alone
     - 1.64
     - 154.33
     - 159.25
   * - packing and limit (8b7b82a)
     - 0.04
     - 155.64
     - 159.25
   * - packing and limit (62899e7)
     - 0.07
     - 155.83
     - 159.25

The packed RTL costs area. Synthesis of 692d586 gives 27,515 registers and
31,299.9 um2 of cells with the macros, against 26,972 and 30,543.9 um2 for
release 1.1, 756 um2 more. The lane table alone holds 512 flops, and the
4-bit counts save about as many flops as the lane pointers and lane counters
add. The rest of the cost is the table's multiplexers, the 4-way rotation of
the 256 return bits and the lane arithmetic of fetch. The first packed RTL, before
the write count, request numbers and requests seen were cut to 4 bits,
took 1,097 um2, and its floorplan stage gave 71.0% starting utilization,
above the 70% that the floorplan check holds. This figure is open (review
row V15).

Later commits moved the lane table to the fab side (cb958e9) and cut the
area to 69.8% starting utilization (62899e7, ``runs/route-18.rst``), which
keeps the arrival times in units of two cycles. On 62899e7 the workload run
gives 0.03 to 0.15 Gb/s of idle frames and 155.47 to 156.07 Gb/s of payload
over seeds 1 to 8, again with no zero-filled byte, and the sign-off bench
run 0.07 and 155.83 Gb/s (``runs/mutants-3.rst``).

Not yet done at 692d586: the layout of the packed RTL, and with it its timing, power
and routing; the review rows' own tests (V3 in particular, a short last row
read by the carry) and a test of 65-byte frames on every port in phase
(review row V8).
