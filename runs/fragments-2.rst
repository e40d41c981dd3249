fragments-2: cuts at any byte
=============================

Review row W6 is mended in the RTL (3a51213 to e68b855) and in the bench
model. The segmenter finds the count of the new rule from the waiting frame's
dword shortfall and the two low bits of its rest (plan, Output path), and a
split fragment's PLI is its dword count less a cut of 0 to 3 bytes. Waiting
frame positions, the fragment record and the aligner's read positions are
in bytes. The rotate stage shifts by 0 to 3 bytes after the dword select,
cut bytes are zero, and lanes are claimed and freed by the frame bytes that
a word reads, so a lane shared by a cut and its rest is freed with the rest.
The TCI bytes are told apart by byte parity, since a rest may in principle
start at byte 15.

Three later commits followed from synthesis and layout trials. The first
form kept two 14-bit first-word thresholds a port (448 flops), now replaced
by the need's upper bits and two flags. A global route of the second form
missed setup by 16.6 ps from ``seen_count`` to ``carry_staged``, so the
carry's lanes are now chosen at the select stage. The straddled idle header
after a fragment done in its header's word is gone, since it followed only
a rest of 1 to 4 bytes, which the rule no longer leaves (the branch that
coverage found unreached).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Synthesis
     - 26a222f
     - c5082d1
   * - area
     - 30,921.5 um2
     - 31,103.6 um2
   * - worst slack
     - -189.8 ps
     - -173.0 ps

The bench side follows.

The bench model now follows the fragment rule that cuts and resumes a frame
at any byte (review row W6). ``fragment_payload`` takes, where the whole rest
does not fit, the largest count *C* of 1 to *R* - 1 for which 8 + pad4(*C*)
equals *S* or is at most *S* - 8, and *R* - *C* is 5 to 8 or 10 or more. It
returns 0 where no such count exists. The idle and fill judgements, the
strict readiness check and the frame match all call it, so they follow the
rule without changes of their own. A fragment with LF = 0 may now leave 0, 8
or 12 bytes of the downstream frame. The padding check, the per-byte resume
offsets and the idle frame sizes held no 4-byte assumption.

At start-up the model compares ``fragment_payload`` with the case table for
*S* from 8 to 200 bytes and *R* from 1 to 260 bytes, and checks a few points
by value, among them no count at (*S*, *R*) = (12, 5), (16, 9) and (20, 5).
Each receiver counts data fragments by case of the rule (``fragment_case``),
separately for first fragments and resumed rests, so that a phase can show
that it reached every case.

Some cases of the rule cannot be met by any legal frame. A first fragment
has *R* = *L* of 64 bytes or more, and a rest is resumed at the start of a
downstream frame, where *S* is a multiple of 16. The rule never leaves a rest
of 1 to 4 or 9 bytes. An enumeration over *S* to 396 and *L* to 699, with the
rests it leaves followed through frames of 1 to 24 words, found no reachable
point without a count other than *S* = 8. The no-count cases at *S* = 12, 16
and 20 are therefore checked in the self-test only. Likewise, a first
fragment of fewer than 16 bytes is cut only at *S* = 12, 16 or 20, where its
count is 4, 8 or 12, so the TCI is never rewritten in a rest that starts at
an odd byte. The nearest cases, the TCI in a rest at frame byte 4, 8 or 12
and the FCS correction in rests that start at byte offsets 1 to 3, are sent.

Phases
------

The phase ``one_word_frames`` now runs by default. Four phases follow it at
the end of the split run, each on a random stream of its own. The plusarg
``+phase=NAME`` runs one of the five alone after the table set-up.

.. list-table::
   :header-rows: 1
   :widths: 20 45 35

   * - Phase
     - Drives
     - Checks
   * - ``byte_cuts``
     - 85 frames on 8 ports, each behind a lead frame that leaves *S* bytes,
       or alone at a multiple of 16 bytes where it has more than 5 rows.
       Every new case with pad 0 to 3 as a first fragment at the four dwords
       of a word and at *S* of 128 to 288 bytes, and as a rest resumed in
       downstream frames of 1, 2, 3, 5 to 8 and 12 to 25 words. The rests of
       5 and 10 bytes follow in frames of 1 or 2 words.
     - PLI, LF, payload and padding of every fragment, no idle frame where
       the model has a count, each new case reached as a first fragment
       and as a resumed rest, counters, ``UNDERRUN`` reads 0
   * - ``byte_resume_offsets``
     - 64 frames on 8 ports, cut by a new case so that the rest starts at
       each byte 0 to 31 of a staging row, twice, behind lead frames that
       differ by one word
     - as above, and a rest resumed at every byte of a row
   * - ``one_word_lengths``
     - every port in one-word downstream frames, frames of 64 to 200 bytes
       spread over the ports, and 4 frames of 1,001 to 1,100 bytes
     - every frame sent, as above
   * - ``byte_underrun``
     - port 11, a 105-byte frame: 8 bytes in a one-word frame, 87 bytes in a
       6-word frame (rest 97, three dwords over), then 5 and 5 bytes in
       one-word frames. Row 3 returns 479 fab cycles after its request.
     - frame byte 95 exact, bytes 96 to 104 zero, the header and framing
       unchanged, ``UNDERRUN`` bit 11 set and cleared, the next frame exact

Results on the present RTL
--------------------------

On the RTL of the main branch (cuts at 4-byte multiples), built with this
bench, each phase run alone on seed 1 fails at its first changed cut::

  one_word_frames      BENCH FAIL [4250000] port 6: fragment header 0022118000000004 (PLI 8, Port-ID 1180, key 2) at byte 0 with 16 left does not fit frame 1: expected PLI 7, Port-ID 1180, key 2, 80 of 97 bytes sent
  byte_cuts            BENCH FAIL [4414000] port 1: fragment header 00f11040000018df (PLI 60, Port-ID 1040, key 1) at byte 84 with 76 left does not fit frame 2: expected PLI 59, Port-ID 1040, key 1, 0 of 64 bytes sent
  byte_resume_offsets  BENCH FAIL [4434000] port 12: fragment header 0121130100000122 (PLI 72, Port-ID 1301, key 1) at byte 72 with 88 left does not fit frame 12: expected PLI 69, Port-ID 1301, key 1, 0 of 74 bytes sent
  one_word_lengths     BENCH FAIL [4227000] port 1: fragment header 00211040000007f1 (PLI 8, Port-ID 1040, key 1) at byte 0 with 16 left does not fit frame 2: expected PLI 7, Port-ID 1040, key 1, 48 of 65 bytes sent
  byte_underrun        BENCH FAIL [4315000] port 11: fragment header 016012c100001441 (PLI 88, Port-ID 12c1, key 0) at byte 0 with 96 left does not fit frame 1: expected PLI 87, Port-ID 12c1, key 0, 8 of 105 bytes sent

The whole split run fails earlier, in the split sweep, where the whole rest
would leave 4 bytes::

  BENCH FAIL [8390000] port 1: fragment header 00f2104100001847 (PLI 60, Port-ID 1041, key 2) at byte 84 with 76 left does not fit frame 68: expected PLI 59, Port-ID 1041, key 2, 0 of 64 bytes sent

With the new model, 37 of the 96 runs on seeds 1 to 8 fail on that RTL, each
first at a fragment count that the new rule changes: split 1 to 8, mix 1 to
8, short 1, 2 and 4 to 7, underrun 1, 3, 4, 6 and 7, fab_reset 1 to 3,
core_reset 3 and 4, lookup 3 and 7, workload 3 and 4, and burst 5. The idle,
gaps and csr_reset runs pass on every seed.

Results on the RTL that cuts at any byte
----------------------------------------

Branch wip-w6 was merged at 3a51213 and again at 0ce47c7, with the same
results on both. Every run other than split passes on seeds 1 to 8 (88 of
88). The split run passes every phase up to and
including ``one_word_lengths`` on seeds 1 to 8, and fails in
``byte_underrun`` on every seed. The one-word downstream frame that carries
the last 5 bytes (frame bytes 100 to 104, all in the late row 3) comes out
as 16 zero bytes, its XGEM header included, although the interface keeps
the framing and PLI in an underrun::

  BENCH FAIL [52838000] port 11: fragment header 0000000000000000 (PLI 0, Port-ID 0000, key 0) at byte 0 with 16 left does not fit frame 2482: expected PLI 5, Port-ID 12c1, key 0, 100 of 105 bytes sent

The rest before it, at frame byte 95, is right: byte 95 is exact, bytes 96
to 99 read as zero (4 zero-filled bytes) and ``UNDERRUN`` bit 11 is set.
The fault is older than the cut at any byte. In a copy of the phase whose
110-byte frame is cut at 4-byte multiples (8 and 88 bytes, then a rest of 14
bytes at frame byte 96 in a 2-word downstream frame, wholly in row 3), both
the main RTL and 3a51213 send that word as zeros, header included::

  BENCH FAIL [4328000] port 11: fragment header 0000000000000000 (PLI 0, Port-ID 0000, key 0) at byte 0 with 32 left does not fit frame 1: expected PLI 14, Port-ID 12c1, key 0, 96 of 110 bytes sent

So a resumed rest whose first row is not staged loses its header. The cause
is the ``stage_read`` region: a rest is resumed without a staging check, and
with no lane staged and no fragment open the region stayed closed, so the
resumed word left the aligner unclocked as zeros. Commit e68b855 wakes the
region while any port's waiting frame has started, and the split run then
passes on seeds 1 to 8 (review row W9). The case patch ``rest_wake.patch``
takes the wake term out again and fails the split run with the zero header.

.. list-table::
   :header-rows: 1
   :widths: 31 23 23 23

   * - Result
     - main RTL
     - 3a51213, 0ce47c7
     - e68b855
   * - five phases alone, seed 1
     - 5 fail
     - 4 pass, ``byte_underrun`` fails
     - 5 pass
   * - split run, seeds 1 to 8
     - 8 fail (split sweep)
     - 8 fail (``byte_underrun`` only)
     - 8 pass
   * - other 11 runs, seeds 1 to 8
     - 29 of 88 fail
     - 88 of 88 pass
     - 88 of 88 pass
   * - split run, simulated time
     - 34.4 us before this change
     - 52.8 us to ``byte_underrun``
     - not read

Case patches
------------

Four patches against 0ce47c7 each put back one part of the cut at any byte.
Each fails the split run on seed 1 with its listed message, and the phases
run alone on seed 1 catch them as shown.

.. list-table::
   :header-rows: 1
   :widths: 26 34 40

   * - Patch
     - Defect
     - Phases that fail alone
   * - ``three_dwords_over.patch``
     - no cut of 1 byte where the rest is three dwords over with pad 3
     - ``byte_cuts``
   * - ``rotate_no_shift.patch``
     - rotate stage ignores the byte offset of the read position
     - all five
   * - ``over_one_cut.patch``
     - no rest of 5 where the rest is one dword over, inside a downstream
       frame
     - ``byte_cuts``, ``byte_resume_offsets``
   * - ``start_over_one.patch``
     - the same at the start of a downstream frame
     - ``one_word_frames``, ``one_word_lengths``, ``byte_cuts``

The messages listed for them are specific to the patch, because the split
run already fails in ``byte_underrun`` without a patch. No patch was made
for ``byte_underrun``, which needs the RTL mended first (a patch would then
put back the zero header), nor for the no-count terms at 16 bytes left,
which no legal frame reaches. With ``start_over_one.patch`` every phase of
the split run before ``one_word_frames`` passes, so the split run of the
sign-off would not have caught it without that phase.

The benches of these results were built at -O0 to save compile time, so
wall times are not comparable with the sign-off build.

Compile time
------------

The simulator inlines a task at every call, and with each new phase called
twice (once more for ``+phase``) the bench's main coroutine grew from 139k
to 297k lines of C++. At the sign-off command's compiler settings its
compile had not ended after 35 minutes, against about 13 minutes before, so
the sign-off run of the bench was stopped. Commit 98c6604 calls each phase
once and serves ``finish_run`` (16 calls) and ``program_tables`` (12 calls)
from a process each, which brings the coroutine to 134k lines. Every run
passes on seeds 1 to 8 with it, and ``+phase`` still runs one phase alone.
