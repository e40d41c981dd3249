queue-1: slot release, result queue and the start rule
======================================================

The workload run of the frozen RTL (204d791) sent 159.25 Gb/s of words but
only 99.87 Gb/s of payload, seed 1, because a backlogged port held each slot
until its frame was sent (review row S3) and a long frame waited at each
boundary for the row freed by its predecessor (row S7). These runs were made
in the simulator on the RTL, with the bench of the same commits, while the
plan was revised and reviewed (rows T1 to T11). Figures are for the workload
run unless stated; the idle rate counts idle XGEM frames in the window,
frame-end fill included.

.. list-table:: Workload run by step
   :header-rows: 1
   :widths: 44 14 14 28

   * - RTL
     - payload Gb/s
     - idle Gb/s
     - note
   * - frozen RTL, 204d791
     - 99.87
     - 58.5
     - slot held until the frame is sent
   * - slot freed at the last row's grant, 4 entries a port
     - 104.41
     - not printed
     - frames still wait for all 7 first rows at each boundary
   * - rows raised at a free are refills, frames start on grant age
     - 148.29
     - not printed
     - early start under the burst bound, grant age thresholds
   * - arrival time of each row recorded at the grant
     - 150.6 to 153.9
     - not printed
     - seeds 1 to 4
   * - entry taken after the first row, split frames resume at once,
       header offset counted (2371990)
     - 151.8 to 154.0
     - 1.79 to 4.16
     - seeds 1 to 3; the 64-byte backlog sends no idle frame
   * - start timed on the loop's own worst cases, without the 5 cycles of
       margin (f31d6b9, taken back in c5b97b3)
     - 153.0 to 154.5
     - 1.38 to 2.74
     - seeds 1 to 4; not in the release

The last row is the committed design. Its remaining idle frames come at frame
boundaries. The next frame's last rows land in the staging rows that the end
of the frame before frees, and where that frame ends in a partly filled row
they are requested less than a loop before the new header. The start rule
must hold under the burst bound, which lets five pulls of a port follow the
header within 16 cycles, so the frame waits one or two pulls. As a check on
that cause, a copy of the start rule that ignores the burst bound (rows 1 to
7 allowed in flight without a deadline) gave 154.65 Gb/s of payload on seed
1 with no zero-filled byte, in a run whose traffic never burst. That copy is
not safe at the bound and was not kept.

With every port backlogged with 64-byte frames, whose rows are always full,
the block sent no idle frame other than the fill after the port's first frame,
alone and with every other port loaded (burst run, backlog phases). Before
frames could take their entry after the first row, the loaded phase sent 258
idle frames: a frame whose rows were free waited for an entry, its port
stopped streaming, and its rows fell back to the two-prefetch limit.

The released design is that of 19a4cd2 (the row of 2371990 above, with the
queue's port copy held at idle, which changes only power). Over seeds 1 to 8
its workload run gave 151.7 to 154.2 Gb/s of payload and 1.37 to 4.16 Gb/s of
idle frames, and the sign-off command's own bench run 154.21 and 1.82. The
locked goal of at most 1.6 Gb/s of idle frames is therefore missed, and it
stands in ``signoff/pending``. The figure moves by more than 1 Gb/s between
seeds and with one cycle of the start timing, because each boundary that
misses costs a whole pull. Three attempts are listed above (slot release with
the queue, streaming refills with the timed start, the entry taken after the
first row with immediate resume). A fourth, the exact timing of f31d6b9, met
the goal on one seed of four; its layout stalled in the ECO stage's detailed
routing at the staging register files' pins and was taken back so that a
finished layout could be signed off. Later, ``signoff run --only bench,goals``
on a copy of bcd7def with the ``rtl/fetch.sv`` of f31d6b9 gave 153.88 Gb/s of
payload and 1.97 Gb/s of idle frames on the sign-off command's own draw,
more than the 1.82 of the released design, so it was not built again. What would be tried next is that exact
timing with a routed layout, and a need time for each row from the port's
recent pulls, which cannot beat the burst bound. Staging beyond 8 rows a port
would remove the cause, and the architecture does not have it.
