# Balloch-DSF

Balloch-DSF is the downstream VLAN-to-XGEM mapper and framer of a 16-port
XGS-PON OLT. It takes frame descriptors from the traffic manager, looks up
each flow in a four-bank d-left table, rewrites the frame's C-tag and its
FCS, fetches the frame from the packet buffer and sends it to the PHY
adaptation layer as XGEM frames, one 128-bit word per 1244.16 MHz core
cycle for whichever port is pulled. One flat block in ASAP7 serves all 16
ports, with 13 kit SRAMs and a regionally gated core clock trunk. A slot is
freed when its frame's last row has been requested, and up to four frames a
port are sent from a result queue.

![Floorplan of balloch_dsf by clock region](doc/images/balloch_dsf_regions.png)

The picture is the routed layout of run route-9 (commit c3e4993), drawn by
`make picture-regions`: macros named, registers coloured by clock region
(the ungated core_clk branch in red), pins at the die edge, no wires. The
translation table stands on the east edge, the lookup banks north-east, the
fragment-state RAMs south-east and the staging register files in the centre.

## Targets and results

The figures below come from run route-9, built by `make final` with 8
threads from commit c3e4993 (RTL of 19a4cd2, unchanged since), and from its
whole sign-off run signoff-7 with the project's checks that `make signoff`
runs after it, unless the run column says otherwise; they are recorded in
commit 25b8df6 (runs/signoff-7.rst). Route-9 was built in an empty build
folder of the working checkout, not in a fresh clone. The flow has changed
since (scan chains, global placement, clock balancing, ECO; see "After
release 1.0" below), and no layout of the flow at the head of the
repository has been routed yet, so these figures are release 1.0's, not the
head's.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Delivered rate (`bench_out_gbps`) | at least 159.25 Gb/s | 159.25 Gb/s | signoff-7 bench |
| Payload rate, every port backlogged (`bench_payload_gbps`) | none; about 155.78 Gb/s left by headers and padding (design plan) | 154.21 Gb/s (151.7 to 154.2 over seeds 1 to 8) | signoff-7 bench; queue-1 |
| Idle XGEM frames in the workload window (`bench_idle_gbps`) | at most 1.6 Gb/s | 1.82 Gb/s, **miss** (1.37 to 4.16 over seeds 1 to 8) | signoff-7 bench; queue-1 |
| Endless backlog of 64-byte frames, one port pulled every 16 cycles, alone and with every other port loaded | no idle frame but the frame-end fill | none | signoff-7 bench, burst run |
| Setup, func, SS / TT / FF | slack at least 0 | +11.8 / +142.6 / +200.3 ps | signoff-7 |
| Hold, func, SS / TT / FF | slack at least 0 | +18.4 / +14.6 / +2.6 ps | signoff-7 |
| Setup, shift, SS / TT / FF | slack at least 0 | +2365.8 / +2541.7 / +2615.4 ps | signoff-7 |
| Hold, shift, SS / TT / FF | slack at least 0 | +18.4 / +13.2 / +2.6 ps | signoff-7 |
| Port registers' clock arrival, fab_clk at SS | within 62.5 ps of the mean | 21.2 ps (core_clk 4.6 of 40.2, csr_clk 1.6 of 80.4) | signoff-7 |
| Gate output insertion | at most 120 ps | 69.3 to 74.5 ps | route-9, trunk report |
| Leaf insertion, core / fab / csr | at most 350 / 350 / 420 ps | 332.3 / 318.9 / 390.4 ps | route-9, trunk report |
| Skew, core / fab / csr | at most 80 ps | 50.4 / 58.6 / 5.2 ps | route-9, trunk report |
| `csr_clk_out` offset | at most 30 ps | 3.3 ps | route-9, trunk report |
| core_clk flops behind a regional gate | at least 85% | 96.8% | route-9, trunk report |
| Idle power at TT, standard cells | at most 15% of full load | 9.00% (5.468 of 60.772 mW) | route-9, extracted |
| Power at TT, workload run, macros estimated | none | 103.8 mW | signoff-7 |
| SLVT share of cells | at most 32% | 15.14% | route-9 |
| Static IR drop, VDD / VSS | at most 2.5% | 0.51% / 0.47% | signoff-7 |
| DRC, LVS, routing | clean | pass (the kit has no antenna rules; LVS traced metal to the cells' pins) | signoff-7 |
| Mutants caught, all / control | at least 85% / 70% | 26 of 30 / 16 of 20 | signoff-7 |
| Line and branch coverage | 100% of the points counted | pass (6 points left out with reasons) | signoff-7 |
| Scan shift, 8 chains, routed netlist | every chain | pass | route-9 |
| Die area (`die_area_um2`) | 49,690 to 49,700 um2 | 49,695.1 um2 (248.724 x 199.800 um) | signoff-7 |
| Cells (estimate 50,000) | none | 124,143 synthesized, 161,824 placed other than fill | route-9 |
| Starting utilization and aspect | at most 70%, 1.25:1 | 68.6%, 244.404 x 195.480 um core | route-9, floorplan check |

`COUNTERS_PER_PORT` is 2, the value in its range of 2 to 6 that comes
nearest the cell estimate; no value reaches it. At 4 the design had 83,089
synthesized and 88,369 placed cells (run place-1).

## Closed and open

**Not signed off.** The whole sign-off of route-9 (signoff-7) ends in
SIGNOFF OPEN: 27 checks pass, 6 have nothing to judge, and one item is
open, the locked goal `bench_idle_gbps`, listed in `signoff/pending` with its best
figure and cause. Only SIGNOFF PASS is signed off, so release 1.0 is the
best routed layout, handed over as not signed off (`doc/release-1.0.rst`).

Closed:

- Line rate for backlogged ports (review rows S3 and S7): a slot is freed
  when its frame's last row is requested, and a per-port result queue of four
  entries carries what the send still needs. The workload run sends 154.21
  Gb/s of payload in 159.25 Gb/s of words, against about 155.78 Gb/s that
  headers and padding leave (runs/queue-1.rst).
- Idle power: 9.00% of full load on route-9, against 15% (18.46% on
  route-6), from the gated read-return register by the north pins and the
  held queue copy (runs/power-1.rst, runs/route-7.rst).
- Timing, electrical, clocks, IR, DRC, LVS, routing, crossings, equivalence,
  bench, coverage, mutants and the rest of the sign-off checks pass on
  route-9. The fab_clk port skew that failed signoff-6 (81.0 ps against
  62.5 ps at SS) is fixed in the clock balancing (runs/signoff-6.rst).
- Every clock trunk target holds on the routed design, and every project
  check that `make signoff` runs passes: floorplan and scan, trunk report,
  four-state, hand-off views, SLVT share, idle power and scan shift.

Open:

- Idle XGEM frames: 1.82 Gb/s in the sign-off bench's workload run against
  at most 1.6 (1.37 to 4.16 over seeds 1 to 8). A frame that follows one
  ending in a partly filled staging row waits one or two pulls for its last
  rows, because the start rule must hold under the burst bound. Four
  attempts are recorded in runs/queue-1.rst; more staging rows a port would
  remove the cause, and the architecture does not have them.
- Mutants 3 (segmenter resume condition) and 96 (counter request mask) have
  no test that catches them and no argument that they are equivalent; 13,
  29 and 91 are caught only by the bench's probes (`tb/dsf_probes.sv`),
  which the sign-off mutant check does not count; 14, 93 and 99 (power
  only) are argued unobservable at the ports, not proven
  (runs/mutants-2.rst).
- Global routing leaves 24 gcell edges one track short (40 on route-8,
  almost all on M6 beside the staging lanes' pin faces); the detailed router
  and the ECO stage end with no violation.
- Hold at FF on the lookup banks' address pins has 2.6 ps of slack, on
  the macros' typical views derated by 10%: every figure that touches the
  SRAMs is an estimate.
- 17,789 hold buffers and 11,279 repair buffers on route-9; the work after
  release 1.0 below has not reached a routed layout.
- `signoff run --release` has no verdict on record: it refuses `--only`, and
  a whole run (about two hours) did not fit after signoff-7. Its rule is
  that an open item fails, so it would not pass while `bench_idle_gbps` is
  pending (doc/release-1.0.rst).

## After release 1.0

Release 1.1 (hold and area recovery) is open. Done so far:

- `make buffers` breaks a routed layout's hold and repair buffers down by
  mode, corner, clock tree and load, and judges the hold buffer counts
  (at most 8,500, at most 2,500 on scan links). On route-9: 17,789 and
  11,159, both over, with the causes in `runs/buffers-1.rst`: scan links
  between regional trees (10,007), `core_clk` into the late `csr_clk` tree
  (about 1,750), `fab_clk` and `core_clk` trees in shift mode (1,464), and
  8,354 repair buffers kept from timing-driven global placement.
- The scan chains are stitched tree by tree: 19 leaf trees in a derived
  order, eight chains of 3,370 or 3,371 flops (route-9: up to 4,172), 18
  lockup latches at the crossings, 16.9 us a load. The plan's scan section
  was reviewed first (`doc/design_review.rst`, rows U1 to U10), and the
  floorplan and scan check holds the new rule. Global placement keeps none
  of its repair buffers.
- Route-10 (`runs/route-10.rst`) with these changes had 8,031 hold buffers,
  1,712 on scan links, and 7,802 repair buffers after detailed routing,
  estimated before extraction, but failed in the ECO on one regfile pin net
  after its staging channels had been widened to 14 um. Route-11
  (`runs/route-11.rst`) moved the west pins north of the regfiles and fixed
  two faults in the clock balancing; its `csr_clk` leaves came about 80 ps
  later than route-10's, hold repair over-buffered the `core_clk` to
  `csr_clk` paths (-177.3 ps of setup after the clock tree), and global
  routing left 52 edges over capacity. Both changes that made it worse (14 um
  channels, north pin band) are undone at the head.
- CI runs the bench beside placement and the placed-design checks side by
  side: `.ci/run` passed in a fresh clone with an empty HOME at e3f2c5d (7
  passed) in 22.5 minutes beside a flow run; alone it was not timed. The
  scan shift simulation passed through all 8 chains of that clone's placed
  netlist, its 18 latches included.

Open for release 1.1: a routed layout of the head's flow, its whole
sign-off with `--release` (the goals `cell_area_um2` at most 21,700 um2 and
`power_mw` at most 103.8 mW now stand in `signoff/balloch_dsf.toml` and have
not been judged), global routing with no overflow (`make overflow`; the
register port's nets from the west edge to the register file east of the
centre are the cause found so far), the `csr_clk` insertion (the `core_clk`
to `csr_clk` hold buffers), and CI within 20 minutes alone.

## Outline and freeze

The RTL was frozen at commit 204d791 (75,568 cells, 11,891 um2 of standard
cells after the scan flop swap, 12,937 um2 of macros). The core is 244.404 x
195.480 um inside a 248.724 x 199.800 um die, and the floorplan script and
the floorplan check hold this outline. Later RTL changes each name, in their
commit, the review row, report or failing test that called for them: the
slot release and result queue (review rows S3 and S7), the gated read-return
register and the held port copy (the `power_idle` report). They raised the
synthesized design to 124,143 cells and 19,799 um2 with scan, so the frozen
outline starts at 68.6% utilization, inside the floorplan check's 70%.

## Hand-off views

`make handoff` writes, from the final routed database and into
`build/balloch_dsf/handoff/`, the routed database and DEF, the GDS, a LEF
abstract, Liberty timing models of the functional mode at SS, TT and FF
(each written in a session of its own), the Verilog netlist with and
without physical-only cells, SPEF at each corner and the SDC of both modes.
Its own check then holds the LEF, the Liberty models, the netlist and
`doc/interface.rst` to the same ports, directions and widths, and the LEF
to the frozen outline. `make signoff` runs it too. None of these views is
committed. `doc/integration.rst` tells the chip team how to place and
constrain the block, and `doc/trunk_report.rst` gives the measured clock
trunk and power.

## Documents

| Document | Contents |
|---|---|
| `doc/interface.rst` | ports, formats, XGEM stream rules, tables, counters, registers and resets, complete enough to verify from |
| `doc/plan.rst` | structure, pipeline, result queue, staging and start rule, clocking, resets, crossings, budgets and floorplan, with the main sizes derived |
| `doc/design_review.rst` | review findings, their fixes and covering tests |
| `doc/integration.rst` | clocks, resets, port budgets, pins, supplies, IR share, scan and interface duties, for chip integration |
| `doc/trunk_report.rst` | measured gate and leaf insertion per region, skew and idle and full-load power, generated from a routed run |
| `doc/release-1.0.rst` | the release: commit, sign-off run, verdict and open items |
| `runs/` | table of runs and a record of each run that decided something |
| `tools/README.rst` | tool versions and which tool runs each step |

## Building and testing

Required tools: `signoff` (the project's sign-off command), the synthesis,
place-and-route, simulation and equivalence tools named in
`tools/README.rst`, OpenROAD-flow-scripts with the ASAP7 platform in
`$FLOW_HOME`, OpenROAD, Yosys, KLayout's Python module and Verilator.

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutant checks, placement, equivalence of the placed netlist with the RTL, early sign-off, the floorplan and scan check and the bad cases of the own checks |
| `make place` | synthesis, floorplan and placement, outputs under `build/balloch_dsf/` |
| `make final` | clock tree, routing, ECO, final database and GDS |
| `make signoff` | every stage from a clean checkout, the sign-off command, the project's own checks and the hand-off views; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `make handoff` | the hand-off views and their check |
| `make bench` | the lock, design, bench, coverage and mutant checks of the sign-off command |
| `make power-idle`, `make power-breakdown` | idle against full-load power at TT, and its split by clock branch, unit and port |
| `make trunk-doc`, `make picture-regions` | the trunk report document and the floorplan picture from a routed build |
| `make check-cases` | each own check run once on a bad input, which it must reject |
| `make buffers`, `make overflow` | hold and repair buffers of the routed layout by mode, corner, tree and load, with the hold buffer limits; global route overflow |

`.ci/run` installs what it needs and calls `make ci`, which runs the bench
beside synthesis and placement and then the checks of the placed design
side by side. Each stage is redone
when the content of its inputs changes. `build/` may be a link to a cache
folder.
