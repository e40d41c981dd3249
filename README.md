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

The picture is the routed layout of run route-12 (commit b0c164a), drawn by
`make picture-regions`: macros named, registers coloured by clock region
(the ungated core_clk branch in red), pins at the die edge, no wires. The
translation table stands on the east edge, the lookup banks north-east, the
fragment-state RAMs south-east and the staging register files in the centre.

## Targets and results

The figures below come from run route-12, built by `make final` with 8
threads from commit b0c164a (RTL of 19a4cd2, unchanged since release 1.0),
from its whole sign-off run signoff-8 (`--record`, figures in
runs/signoff.csv and runs/signoff-8.rst), and from the project's checks
that `make signoff` runs, run on the same layout (runs/route-12.rst),
unless the run column says otherwise. Route-12 was built in the working
checkout's cache folder, not in a fresh clone.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Delivered rate (`bench_out_gbps`) | at least 159.25 Gb/s | 159.25 Gb/s | signoff-8 bench |
| Payload rate, every port backlogged (`bench_payload_gbps`) | none; about 155.78 Gb/s left by headers and padding (design plan) | 154.21 Gb/s | signoff-8 bench |
| Idle XGEM frames in the workload window (`bench_idle_gbps`) | at most 1.6 Gb/s | 1.82 Gb/s, **miss** (1.37 to 4.16 over seeds 1 to 8 on release 1.0) | signoff-8 bench; queue-1 |
| Setup, func, SS / TT / FF | slack at least 0 | +22.6 / +146.9 / +202.1 ps | signoff-8 |
| Hold, func, SS / TT / FF | slack at least 0 | +24.1 / +16.3 / +8.3 ps | signoff-8 |
| Setup, shift, SS / TT / FF | slack at least 0 | +220.7 / +288.3 / +321.1 (worst item: `csr_clk_out`, which carries the clock as data in shift mode) ps | signoff-8 |
| Hold, shift, SS / TT / FF | slack at least 0 | +19.2 / +14.3 / +8.3 ps | signoff-8 |
| Port registers' clock arrival, fab_clk at SS | within 62.5 ps of the mean | 21.1 ps (core_clk 10.6 of 40.2, csr_clk 9.9 of 80.4) | signoff-8 |
| Gate output insertion | at most 120 ps | 68.8 to 70.9 ps | route-12, trunk report |
| Leaf insertion, core / fab / csr | at most 350 / 350 / 420 ps | 334.4 / 320.2 / 383.8 ps | route-12, trunk report |
| Skew, core / fab / csr | at most 80 ps | 54.6 / 35.8 / 11.8 ps | route-12, trunk report |
| `csr_clk_out` offset | at most 30 ps | 7.5 ps | route-12, trunk report |
| core_clk flops behind a regional gate | at least 85% | 96.8% | route-12, trunk report |
| Idle power at TT, standard cells | at most 15% of full load | 8.81% | route-12, extracted |
| Power at TT, workload run, macros estimated (`power_mw`) | at most 103.8 mW (release 1.0) | 103.5 mW | signoff-8 goals |
| Standard cell area (`cell_area_um2`) | at most 21,700 um2 | 21,546.5 um2 (22,420.8 on release 1.0) | signoff-8 goals |
| Hold buffers, all / on scan links | at most 8,500 / 2,500 | 8,272 / 1,662 (17,789 / 11,159 on release 1.0) | route-12, `make buffers` |
| Global routing | no gcell edge over capacity | 42 edges, **miss** (24 on release 1.0) | route-12, `make overflow` |
| SLVT share of cells | at most 32% | 12.11% | route-12 |
| Static IR drop, VDD / VSS | at most 2.5% | 0.83% / 0.77% | signoff-8 |
| DRC, LVS, routing | clean | pass (the kit has no antenna rules) | signoff-8 |
| Mutants caught, all / control | at least 85% / 70% | 26 of 30 / 16 of 20 | signoff-8 |
| Line and branch coverage | 100% of the points counted | pass (6 points left out with reasons) | signoff-8 |
| Scan shift, 8 chains of at most 3,371 flops, 18 lockup latches, routed netlist | every chain | pass | route-12 |
| CI (`.ci/run`, fresh clone, empty HOME) | within 20 minutes with nothing else running | 14 min 42 s, 7 passed, nothing else running (bench 755 s beside placement 230 s, then the early sign-off 652 s) | CI rehearsal at 909f764 |
| Die area (`die_area_um2`) | 49,690 to 49,700 um2 | 49,695.1 um2 (248.724 x 199.800 um) | signoff-8 |
| Cells (estimate 50,000) | none | 124,143 synthesized, 150,030 placed other than fill | route-12 |

`COUNTERS_PER_PORT` is 2, the value in its range of 2 to 6 that comes
nearest the cell estimate; no value reaches it. At 4 the design had 83,089
synthesized and 88,369 placed cells (run place-1).

## Closed and open

**Not signed off.** The whole sign-off of route-12 (signoff-8) ends in
SIGNOFF OPEN: 27 checks pass, 6 have nothing to judge, and one item is
open, the locked goal `bench_idle_gbps`, listed in `signoff/pending` with
its best figure and cause. Under the release bars (`--release`, run
signoff-9) the same layout ends in SIGNOFF FAIL, 28 passed and the goals
check failed on that item alone. Only SIGNOFF PASS is signed off, so release
1.1 is the best routed layout, handed over as not signed off
(`doc/release-1.1.rst`).

Closed in release 1.1:

- Hold buffers: the scan chains are stitched tree by tree, with lockup
  latches at the 18 crossings between leaf clock trees, so no scan link
  between trees needs a hold buffer; 8,272 hold buffers remain, 1,662 on
  scan links (runs/buffers-1.rst, runs/route-12.rst). The plan's scan
  section was reviewed before the flow changed (doc/design_review.rst, rows
  U1 to U10).
- Repair buffers: global placement keeps none of its own repairs, which
  took 8,354 of release 1.0's 11,279 repair buffers; 8,360 remain.
- Standard cell area and workload power, both under their goals.
- Every check that passed on release 1.0 passes again, and every own check
  but the global route overflow.

Open:

- Global routing leaves 42 gcell edges over capacity, almost all on M6 at
  the staging regfiles (route-9: 24). Three floorplan changes made it worse
  (runs/grt-2.rst); the east-west traffic across the regfile row, where only
  M6 crosses, has no room yet. The detailed router and the ECO end with no
  violation.
- Idle XGEM frames: 1.82 Gb/s against at most 1.6, the pending goal of
  release 1.0 (signoff/pending, runs/queue-1.rst).
- `core_clk` into `csr_clk`: about 1,240 hold buffers stand on these paths
  because the `csr_clk` leaves come about 63 ps after the `core_clk` leaves,
  mostly from the divider's path ahead of the tree (route-9: the divider's
  output at 174 ps against 69 to 75 ps at the gate outputs); a faster
  `csr_clk` tree or an earlier divider would remove them (runs/route-12.rst,
  runs/buffers-1.rst cause 3).
- Mutants 3 and 96 have no test; the testbench was locked for this
  release.
- Review row U9: the rule that keeps a synchronizer's first stage away from
  a lockup latch is in the flow and the check, but no chain has yet needed
  it, so it has not been seen to act. Rows U1 to U8 and U10 are closed.

## How release 1.1 was reached

`runs/buffers-1.rst` broke release 1.0's hold and repair buffers down by
mode, corner, clock tree and load. Route-10 (`runs/route-10.rst`) stitched
the chains tree by tree and dropped global placement's own buffers, but its
wider staging channels left a regfile pin that the ECO could not clear.
Route-11 (`runs/route-11.rst`) placed the west pins north of the regfiles,
which crowded global routing further and made the `csr_clk` leaves later,
and showed two faults in the clock balancing. Route-12 keeps the chains,
the placement change and the balancing fixes with route-9's floorplan and
pins. The overflow attempts are in `runs/grt-2.rst`.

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
| `make check-cases` | each own check run once on a bad input, which it must reject |
| `make buffers`, `make overflow` | hold and repair buffers of the routed layout by mode, corner, tree and load, with the hold buffer limits; global route overflow |

`.ci/run` installs what it needs and calls `make ci`, which runs the bench
beside synthesis and placement and then the checks of the placed design
side by side. Each stage is redone
when the content of its inputs changes. `build/` may be a link to a cache
folder.
