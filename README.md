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

The picture is the routed layout of run route-16 (commit 2205af2, flow of
d42ff3e), drawn by `make picture-regions`: macros named, registers coloured
by clock region (the ungated core_clk branch in red), pins at the die edge,
no wires. The translation table stands on the east edge, the lookup banks
north-east, the fragment-state RAMs south-east and the staging register
files in the centre.

## Targets and results

The figures below come from run route-16, built by `make final` with 4
threads from commit 2205af2 (flow of d42ff3e, RTL of 19a4cd2, unchanged
since release 1.0) in an empty build folder (runs/route-16.rst), from its
whole sign-off run signoff-13 (`--release`, runs/signoff-13.rst), and from
the project's checks that `make signoff` runs, run on the same layout,
unless the run column says otherwise. Route-16 was built in the working
checkout's build folder, not in a fresh clone.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Delivered rate (`bench_out_gbps`) | at least 159.25 Gb/s | 159.25 Gb/s | signoff-13 bench |
| Payload rate, every port backlogged (`bench_payload_gbps`) | none; about 155.78 Gb/s left by headers and padding (design plan) | 154.21 Gb/s | signoff-13 bench |
| Idle XGEM frames in the workload window (`bench_idle_gbps`) | at most 1.6 Gb/s | 1.82 Gb/s, **miss** (1.37 to 4.16 over seeds 1 to 8 on release 1.0) | signoff-13 bench; queue-1 |
| Setup, func, SS / TT / FF | slack at least 0 | +22.6 / +149.1 / +204.2 ps | signoff-13 |
| Hold, func, SS / TT / FF | slack at least 0 | +23.8 / +16.5 / +8.8 ps | signoff-13 |
| Setup, shift, SS / TT / FF | slack at least 0 | +304.0 / +351.7 / +373.3 ps | signoff-13 |
| Hold, shift, SS / TT / FF | slack at least 0 | +7.2 / +6.7 / +4.4 ps | signoff-13 |
| Port registers' clock arrival, fab_clk at SS | within 62.5 ps of the mean | 21.0 ps (worst port group) | signoff-13 |
| Gate output insertion | at most 120 ps | 69.1 to 71.8 ps | route-16, trunk report |
| Leaf insertion, core / fab / csr | at most 350 / 350 / 420 ps | 335.8 / 337.5 / 349.9 ps | route-16, trunk report |
| Skew, core / fab / csr | at most 80 ps | 43.6 / 28.7 / 8.2 ps | route-16, trunk report |
| `csr_clk_out` offset | at most 30 ps | 2.0 ps | route-16, trunk report |
| core_clk flops behind a regional gate | at least 85% | 96.8% | route-16, trunk report |
| Idle power at TT, standard cells | at most 15% of full load | 8.93% | route-16, extracted |
| Power at TT, workload run, macros estimated (`power_mw`) | at most 103.8 mW (release 1.0) | 103.76 mW | signoff-13 goals |
| Standard cell area (`cell_area_um2`) | at most 21,700 um2 | 21,534.5 um2 (22,420.8 on release 1.0) | signoff-13 goals |
| Hold buffers, all / on scan links | at most 8,500 / 2,500 | 7,190 / 1,507 (17,789 / 11,159 on release 1.0) | route-16, `make buffers` |
| Global routing | no gcell edge over capacity | 0 edges (24 on release 1.0) | route-16, `make overflow` |
| SLVT share of cells | at most 32% | 12.81% | route-16 |
| Static IR drop, VDD / VSS | at most 2.5% | 0.65% (4.5 mV), worse rail | signoff-13 |
| DRC, LVS, routing | clean | pass (the kit has no antenna rules) | signoff-13 |
| Mutants caught, all / control | at least 85% / 70% | 26 of 30 / 16 of 20 | signoff-13 |
| Line and branch coverage | 100% of the points counted | pass (100% of lines and branches counted) | signoff-13 |
| Scan shift, 8 chains of at most 3,371 flops, 18 lockup latches, routed netlist | every chain | pass | route-16 |
| CI (`.ci/run`, fresh clone, empty HOME) | within 20 minutes with nothing else running | 14 min 42 s, 7 passed, nothing else running (bench 755 s beside placement 230 s, then the early sign-off 652 s) | CI rehearsal at 909f764 |
| Die area (`die_area_um2`) | 49,690 to 49,700 um2 | 49,695.1 um2 (248.724 x 199.800 um) | signoff-13 |
| Cells (estimate 50,000) | none | 124,143 synthesized, 142,263 placed other than fill, decap and taps | route-16 |

`COUNTERS_PER_PORT` is 2, the value in its range of 2 to 6 that comes
nearest the cell estimate; no value reaches it. At 4 the design had 83,089
synthesized and 88,369 placed cells (run place-1).

## Work toward release 1.2

The figures above are release 1.1's. Main has since moved on: its RTL
packs frames in staging at 8-byte lane granularity and admits prefetches
while up to three requests are queued (`doc/plan.rst`, section Staging and
the refill loop; `runs/queue-2.rst`), and its flow carries the hold buffer
fixes of `runs/hold-1.rst`. Nothing of main has been signed off as a
release.

| Figure | Release 1.1 | Main | Run |
|---|---|---|---|
| `bench_idle_gbps` (sign-off bench) | 1.82 Gb/s | 0.07 Gb/s | mutants-3 (62899e7) |
| `bench_payload_gbps` | 154.21 Gb/s | 155.83 Gb/s | mutants-3 (62899e7) |
| Workload idle frames, seeds 1 to 8 | 1.37 to 4.16 Gb/s | 0.03 to 0.15 Gb/s | `make workload-seeds` (62899e7) |
| Coverage, lines and branches | 100%, 100% | 100%, 100% | mutants-3 |
| Mutants caught, all / control | 26 of 30 / 16 of 20 | 25 of 30 / 16 of 20, open as a `tool:` row | mutants-3 |
| Starting utilization (floorplan check, limit 70%) | 68.5% (flow's figure) | 69.8% | route-19, route-20 |
| Hold buffers, on scan links (limits of issue 16: 6,000, 2,500) | 7,190, 1,507 | 5,260, 1,551 | route-21 |
| Hold buffers on macro pins | 1,088 | 444 | route-21 |
| Hold buffers with the flow of hold-1, on release 1.1's RTL | 7,190 | 5,343 (55 `core_clk` into `csr_clk`, 356 on macro pins) | hold-1 |
| `fab_clk` leaves (limit 350 ps) | at most 337.5 ps | at most 367.0 ps, **miss** | route-21 |
| Setup, func, SS | +22.6 ps | -19.7 ps, **miss** | route-21, `make timing` |
| Hold, shift, SS / FF | +7.2 / +4.4 ps | -20.1 / -11.2 ps at one endpoint, **miss** | route-21, `make timing` |
| Global route, gcell edges over capacity | 0 | 3, **miss** | route-21 |
| CI (`.ci/run`, fresh clone, empty HOME) | 14 min 42 s at 909f764 | 7 passed in 11 min 16 s at 9721092, beside the own checks of route-21 | CI rehearsal |

Open on main:

- The layout of the packed RTL with the flow of hold-1 (route-21) misses
  four targets: fab leaves up to 367.0 ps, where the read-return gate's
  registers set the fab insertion target; setup at SS by 19.7 ps, at the
  fetch request candidates (`refill_request`); one shift-mode hold
  endpoint (-20.1 ps at SS), not traced; and 3 gcell edges over capacity.
  It was not run through the sign-off command (`runs/route-18.rst`).
- `core_clk` into `csr_clk` hold buffers: 376 on route-21 counted from the
  buffers report's trees, against the limit of 200 of issue 16; the flow of
  hold-1 gave 55 on release 1.1's RTL, counted by `make hold-stage`. The
  two counts were not compared on one layout.
- The mutant check ends at 25 of 30 on the packed RTL. All five survivors
  change no output that the bench sees (`runs/mutants-3.rst`). The command
  says it did not try its survivors for differences that no output uses
  because the design is too large, so the item stands in `signoff/pending`
  as a `tool:` row, and the probes of `tb/dsf_probes.sv` stand in: their
  gate rule catches survivors 21 and 22 and their staging check 29.
- Review row V8 (65-byte frames on every port in phase): the bench phase
  shows no underrun, but it also passes on RTL copies with weaker
  queueing, so it does not load the bound the row describes.
- Two ports on one fragment record bank that split a few cycles apart can
  send an idle frame ahead of one resume, which waits a cycle for the
  other's record write (`runs/bench-1.rst`); the specification allows a
  resume at once.
- Area and power of the packed RTL: synthesis gives 557.8 um2 more cells
  than release 1.1; the routed cell area and workload power were not
  measured by the sign-off command.

## Closed and open (release 1.1)

**Not signed off.** The release sign-off of route-16 (signoff-13,
`--release`) ends in SIGNOFF FAIL: 28 checks pass, the record check among
them (every figure within its tolerance of runs/signoff.csv, which holds
route-12's), 5 have nothing to judge, and the goals check fails on one
item, the locked goal `bench_idle_gbps`, listed in `signoff/pending` with
its best figure and cause since release 1.0. Only SIGNOFF PASS is signed
off, so release 1.1 is the best routed layout, handed over as not signed
off (`doc/release-1.1.rst`).

Closed in release 1.1:

- Hold buffers: the scan chains are stitched tree by tree, with lockup
  latches at the 18 crossings between leaf clock trees, so no scan link
  between trees needs a hold buffer; 7,190 hold buffers remain, 1,507 on
  scan links (runs/buffers-1.rst, runs/route-16.rst). The plan's scan
  section was reviewed before the flow changed (doc/design_review.rst, rows
  U1 to U10).
- Repair buffers: global placement keeps none of its own repairs, which
  took 8,354 of release 1.0's 11,279 repair buffers; 8,207 remain.
- Global routing ends with no gcell edge over capacity: soft blockages over
  the staging channels, each return lane's pins above its regfile, M6
  straps every 8.64 um, placement aimed at 0.8 of routing capacity, and no
  port net entering the die at the regfile row's height (runs/grt-3.rst).
- Standard cell area and workload power, both under their goals.
- Every check that passed on release 1.0 passes again, and every own check.

Open:

- Idle XGEM frames: 1.82 Gb/s against at most 1.6, the pending goal of
  release 1.0 (signoff/pending, runs/queue-1.rst).
- `core_clk` into `csr_clk`: about 1,240 hold buffers stood on these paths
  on route-12 (not counted again since) because the `csr_clk` leaves come
  after the `core_clk` leaves,
  mostly from the divider's path ahead of the tree; a faster `csr_clk` tree
  or an earlier divider would remove them (runs/route-12.rst,
  runs/buffers-1.rst cause 3). Not acted on in this release.
- Macro pins carry 1,088 hold buffers (route-12: 674), 285 of them needed
  by no mode and corner on the final extraction; why the regfile write pins
  need more than on route-12 was not analysed.
- Mutants 3 and 96 have no test; the testbench was locked for this
  release.
- Review row U9: the check's rule (no lockup latch after a synchronizer's
  first stage) is seen to fail on a bad layout in `make check-cases`; the
  stitching rule that keeps such a stage away from a latch is in the flow
  but no chain has yet needed it, so it has not been seen to act.
- The layout was built in the working checkout's build folder, from empty,
  with 4 threads; it was not built in a fresh clone.

## How release 1.1 was reached

`runs/buffers-1.rst` broke release 1.0's hold and repair buffers down by
mode, corner, clock tree and load. Route-10 (`runs/route-10.rst`) stitched
the chains tree by tree and dropped global placement's own buffers, but its
wider staging channels left a regfile pin that the ECO could not clear.
Route-11 (`runs/route-11.rst`) placed the west pins north of the regfiles,
which crowded global routing further and made the `csr_clk` leaves later,
and showed two faults in the clock balancing. Route-12 kept the chains,
the placement change and the balancing fixes with route-9's floorplan and
pins, and left 42 gcell edges over capacity (`runs/grt-2.rst`). Ten
global-route trials (`runs/grt-3.rst`) took the overflow to zero; route-13
and route-14 built them, and route-14 showed two more rounding faults in
the clock balancing (a fab leaf 3 ps over its limit, and `csr_clk_out`
13.4 ps short of its output hold in shift mode, which stopped signoff-10).
Route-15 (`runs/route-15.rst`) fixed both; its release run, signoff-11,
stopped on one shift-mode hold miss of 0.45 ps at FF that the ECO had
uncovered with its own buffers (`runs/signoff-11.rst`), and commit d42ff3e
makes the ECO route and extract again between its hold passes. Route-16 is
that flow built from an empty build folder, and signoff-13 its release run
(signoff-12, the first attempt, was killed for want of memory with a CI
rehearsal and the own checks running beside it).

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
| `doc/release-1.0.rst`, `doc/release-1.1.rst` | each release: commit, sign-off run, verdict and open items |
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
| `make workload-seeds` | the workload run on seeds 1 to 8 in the simulator, with its payload, idle and zero-filled figures |
| `make check-cases` | each own check run once on a bad input, which it must reject |
| `make buffers`, `make overflow` | hold and repair buffers of the routed layout by mode, corner, tree and load, with the hold buffer limits; global route overflow |

Release 1.1's layout is `make signoff SIGNOFF_ARGS=--release` (route-16
and signoff-13). Runs repeat exactly only at a fixed thread count, so the
default is 4 threads (`THREADS` in `tools/tools.mk`), the count that
route-16 was built with; another count gives another layout, which was not
run to sign-off. From release 1.2 on, each release is built in a fresh
clone at the default thread count and its record is renewed from the
release run (`SIGNOFF_ARGS="--release --record"`).

`.ci/run` installs what it needs and calls `make ci`, which runs the bench
beside synthesis and placement and then the checks of the placed design
side by side. Each stage is redone
when the content of its inputs changes. `build/` may be a link to a cache
folder.
