Balloch-DSF release 1.0
=======================

Release 1.0 is the layout of run route-9 and the repository at the commit
that records it, 25b8df6, or any later commit that changes documents only.
Its design, constraints and flow are those of commit c3e4993: the RTL of
19a4cd2 (unchanged since), the ECO stage of 4d11a9d and the fab_clk branch
balancing of c3e4993. Route-9 ran ``make final`` with 8 threads from
synthesis in an empty build folder beside route-8 and was then moved to the
default build folder (``runs/signoff-7.rst`` says how), and ``make signoff
THREADS=8 SIGNOFF_ARGS="--record -j 12"`` then ran the whole
sign-off and the project's own checks on that layout as run signoff-7. The
commits after c3e4993 change records, documents and the floorplan picture
only.

The release is **not signed off**: the sign-off command ends in
SIGNOFF OPEN, not SIGNOFF PASS, because one locked goal misses.

Verdict
-------

.. code-block:: text

   PASS  slack        45 of 45 items passed
   PASS  clocks       16 of 16 items passed
   OPEN  goals        3 of 4 items passed
           fail bench_idle_gbps: 1.82 (at most 1.6) [open: ...]
   SIGNOFF OPEN balloch_dsf (not signed off): 27 passed; open: goals;
           not applicable: frozen, antenna, rebuilt, levels, faults, record

Every sign-off check passed on route-9 but the goal that ``signoff/pending``
lists: timing of both modes at SS, TT and FF (worst setup +11.8 ps at SS,
worst hold +2.6 ps at FF), clocks, electrical, IR drop (0.51% and 0.47%),
DRC, LVS, routing, crossings, equivalence, bench, coverage and mutants among
them. ``make signoff`` exited 0: the project's own checks passed on the same
layout (floorplan and scan, trunk report with every target met, four-state,
hand-off views, SLVT share 15.14%, idle power 9.00% of full load and scan
shift through all 8 chains). ``runs/signoff-7.rst`` gives the worst paths,
the cell breakdown and the figures, and ``runs/signoff.csv`` the recorded
figures.

Open items
----------

* ``bench_idle_gbps``: 1.82 Gb/s of idle XGEM frames in the sign-off bench's
  workload run against at most 1.6, listed in ``signoff/pending``. Four
  attempts are recorded in ``runs/queue-1.rst``; the cause is the start rule
  under the burst bound, and more staging rows a port would remove it.
* Mutant survivors 3 and 96 have no test that catches them and no
  equivalence argument; 13, 29 and 91 are caught only by the bench's probes,
  which the sign-off mutant check does not count (``runs/mutants-2.rst``).
* Global routing leaves 24 gcell edges one track short on M6 beside the
  staging lanes; the detailed router and the ECO stage end with no violation.
* Hold at FF into the lookup banks' address pins has 2.6 ps of slack, on
  typical-only macro views with a 10% derate.
* ``signoff run signoff/balloch_dsf.toml --release`` has no verdict on
  record. Asked with ``--only lock,size,bench,goals`` it answered ``SIGNOFF
  ERROR: a release runs every check: drop --only``, and a whole run takes
  about two hours here (signoff-7: 7,094 s), which did not fit in this
  session after signoff-7. Under the release bars an open item fails, so
  with ``bench_idle_gbps`` pending it would end in SIGNOFF FAIL; that is
  the command's stated rule, not a run.
* The release layout was built in the working checkout's cache folder, not
  in a fresh clone; CI, which builds the flow through the hand-off views
  from a fresh clone, passed at commit dcaa973 (7 passed), beside the sign-off run.

Hand-off
--------

``make handoff`` builds the routed database, GDS, LEF abstract, Liberty
models at SS, TT and FF (each in a session of its own, from the functional
SDC without its driving cells), netlists with and without physical-only
cells, SPEF at each corner and the SDC of both modes from the final
database, and checks them against ``doc/interface.rst`` and the frozen
outline. On route-9 it found every view, 48 ports alike in the abstract, the three Liberty models, both
netlists and the interface specification, and the abstract 248.724 x
199.800 um. ``doc/integration.rst`` gives the
chip team what it needs to place and constrain the block, and
``doc/trunk_report.rst`` the measured trunk and power of route-9. Every
figure that touches the SRAMs rests on their typical timing views, derated
by 10%, and is an estimate.
