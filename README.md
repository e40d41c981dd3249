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

The picture is the routed layout of run route-27, the release 1.2 build
(commit c1d3c07), drawn by `make picture-regions`: macros named, registers
coloured by clock region (the ungated core_clk branch in red), pins at the
die edge, no wires. The translation table stands on the east edge, the
lookup banks north-east, the fragment-state RAMs south-east and the staging
register files in the centre.

## Targets and results

The figures below are release 1.2's. Route-27 is `make signoff` in a fresh
clone of commit c1d3c07 with an empty build folder and the default of 4
threads; its layout was judged by the sign-off command in signoff-14 (the
record, `--record`) and signoff-15 (`--release`), and by the project's own
checks within the same `make signoff` (`doc/release-1.2.rst`). Release
1.1's figures (route-16, signoff-13) are in `doc/release-1.1.rst`.

| Target | Limit | Release 1.2 | Release 1.1 | Run |
|---|---|---|---|---|
| Delivered rate (`bench_out_gbps`) | at least 159.25 Gb/s | 159.25 Gb/s | 159.25 Gb/s | signoff-15 bench |
| Payload rate, every port backlogged (`bench_payload_gbps`) | none; about 155.78 Gb/s left by headers and padding (design plan) | 155.83 Gb/s | 154.21 Gb/s | signoff-15 bench |
| Idle XGEM frames in the workload window (`bench_idle_gbps`) | at most 1.6 Gb/s | 0.07 Gb/s (0.03 to 0.15 over seeds 1 to 8) | 1.82 Gb/s, miss | signoff-15 bench; `make workload-seeds` |
| Zero-filled bytes within the bounds | none | **miss**: one phase (`+queue_bound`, review row V8) fills bytes on 5 of seeds 1 to 8; every sign-off run has none | not tested | runs/bench-3.rst |
| Setup, func, SS / TT / FF | slack at least 0 | +14.9 / +145.9 / +198.0 ps | +22.6 / +149.1 / +204.2 ps | signoff-15 |
| Hold, func, SS / TT / FF | slack at least 0 | +23.7 / +16.2 / +6.7 ps | +23.8 / +16.5 / +8.8 ps | signoff-15 |
| Setup, shift, SS / TT / FF | slack at least 0 | +2,173.9 / +2,240.8 / +2,276.9 ps | +304.0 / +351.7 / +373.3 ps | signoff-15 |
| Hold, shift, SS / TT / FF | slack at least 0 | +9.2 / +9.9 / +6.7 ps | +7.2 / +6.7 / +4.4 ps | signoff-15 |
| Port registers' clock arrival, fab_clk at SS | within 62.5 ps of the mean | 20.0 ps (worst port group) | 21.0 ps | signoff-15 clocks |
| Gate output insertion | at most 120 ps | 69.2 to 74.8 ps | 69.1 to 71.8 ps | route-27, trunk report |
| Leaf insertion, core / fab / csr | at most 350 / 350 / 420 ps | 346.1 / 266.5 / 380.9 ps | 335.8 / 337.5 / 349.9 ps | route-27, trunk report |
| Skew, core / fab / csr | at most 80 ps | 73.7 / 57.7 / 22.3 ps | 43.6 / 28.7 / 8.2 ps | route-27, trunk report |
| `csr_clk_out` offset | at most 30 ps | 6.3 ps | 2.0 ps | route-27, trunk report |
| core_clk flops behind a regional gate | at least 85% | 96.7% | 96.8% | route-27, trunk report |
| Idle power at TT, standard cells | at most 15% of full load | 9.24% | 8.93% | route-27, extracted |
| Power at TT, workload run, macros estimated (`power_mw`) | at most 103.8 mW (goal) | 104.06 mW, **miss** | 103.76 mW | signoff-15 goals |
| Standard cell area (`cell_area_um2`) | at most 21,700 um2 (goal) | 21,697 um2 | 21,534.5 um2 | signoff-15 goals |
| Hold buffers, all / on scan links | at most 6,000 / 2,500 | 5,019 / 1,698 | 7,190 / 1,507 | route-27, `make buffers` |
| Hold buffers, `core_clk` into `csr_clk` / on macro pins | at most 200 / none | 441, **miss** / 394 | 83 / 1,088 | route-27, `scripts/hold_classes.py` |
| Global routing | no gcell edge over capacity | 1 edge one track over, **miss** | 0 edges | route-27, `make overflow` |
| SLVT share of cells | at most 32% | 10.97% | 12.81% | route-27 |
| Static IR drop, worse rail | at most 2.5% | 0.75% (5.25 mV, VSS) | 0.65% | signoff-15 |
| DRC, LVS, routing | clean | pass (the kit has no antenna rules) | pass | signoff-15 |
| Mutants caught, all / control | at least 85% / 70% | 25 of 30, **miss** (pending `tool:` row) / 16 of 20 | 26 of 30 / 16 of 20 | signoff-15 |
| Line and branch coverage | at least 90% | 100% of lines and branches | 100% | signoff-15 |
| Scan shift, routed netlist | every chain | pass, 8 chains of at most 3,399 flops, 34 lockup latches | pass | route-27 |
| CI (`.ci/run`, fresh clone, empty HOME) | within 20 minutes with nothing else running | 7 passed in 12 min 42 s at 27ba297, nothing else running | 14 min 42 s | CI rehearsal |
| Die area (`die_area_um2`) | 49,690 to 49,700 um2 | 49,695.1 um2 (248.724 x 199.800 um) | same | signoff-15 |
| Cells (estimate 50,000) | none | 126,653 synthesized, 143,012 placed other than fill, decap and taps | 124,143 / 142,263 | route-27 |

`COUNTERS_PER_PORT` is 2, the value in its range of 2 to 6 that comes
nearest the cell estimate; no value reaches it. At 4 the design had 83,089
synthesized and 88,369 placed cells (run place-1).

## Closed and open (release 1.2)

Release 1.2 is route-27 at commit 27ba297, judged by signoff-15
(`--release`) after signoff-14 renewed the record on the same layout,
because the sign-off command refuses `--release` and `--record` in one
run. The verdict is SIGNOFF FAIL: 27 checks pass, the record check among
them, 5 have nothing to judge, and two fail: the mutant bar at 25 of 30,
whose item stands in `signoff/pending` as a `tool:` row, and the goal
`power_mw` at 104.06 mW against at most 103.8. Only SIGNOFF PASS is signed
off, so release 1.2 is the best routed layout, handed over as not signed
off (`doc/release-1.2.rst`, `runs/signoff-14.rst`).

Closed in release 1.2:

- Idle XGEM frames: frames are packed in staging at 8-byte lane
  granularity and prefetches are admitted while up to 3 requests are
  queued, which took the sign-off bench from 1.82 to 0.07 Gb/s and
  every workload seed below release 1.1 (`runs/queue-2.rst`). The goal's
  row is gone from `signoff/pending`.
- Hold buffers: 7,190 to 5,019 (1,698 on scan links), 1,088 to 394 on
  macro pins (`runs/hold-1.rst`, `runs/route-22.rst`).
- The clock trunk meets every target with the packed RTL: the fab root mux
  is SLVT behind a trunk buffer, which took the fab leaves from 367.0 to
  266.5 ps (`runs/route-22.rst`).
- Setup at SS: synthesis at high effort meets the clock by its own layout
  estimate with 235 um2 less area, and the routed layout meets setup at
  every corner (`runs/route-22.rst`).
- Shift-mode hold: `csr_clk_out` and the port paths that the ECO did not
  see now meet it at every corner; the ECO times one corner a session as
  sign-off does.
- The stale-looking carried bytes beyond the latency bound are zero fill
  with the FCS correction, as the specification asks (`runs/stale-carry.rst`),
  now tested by the short run's `late_tails` phase.

Open:

- `power_mw`: 104.06 mW at TT on the workload against the goal of at
  most 103.8 (signoff-15 goals). Not broken down against release 1.1 and
  not recovered.
- Mutants: 25 of 30 caught, with the survivors of `runs/mutants-3.rst`.
  The sign-off command says it did not try them for differences that no
  output uses because the design is too large, so the item stays in
  `signoff/pending` as a `tool:` row, and the probes of
  `tb/dsf_probes.sv` stand in for survivors 21, 22 and 29.
- Review row V8: with one port streaming long frames at the burst bound
  among 65-byte frames in step on the others, every read at the latency
  bound, the design sends zero-filled bytes on 5 of seeds 1 to 8 (lookup
  run with `+queue_bound`, `runs/bench-3.rst`). It passes with every
  read 2.5 ns early. The refills wait behind other ports' refills; the RTL
  was not changed. The phase stays out of the sign-off runs, which
  therefore do not show this miss.
- `core_clk` into `csr_clk` hold buffers: 441 against the target of
  200, all but 6 needed in shift mode, where the csr leaves stand 25 ps
  after the core mean so that `csr_clk_out` meets its shift-mode hold
  (`runs/route-22.rst`).
- Global routing leaves one M2 gcell edge one track over capacity at (41.6,
  86.6) um, after three trials (`runs/route-22.rst`); the detailed router
  ends with no violation.
- Two ports on one fragment record bank that split a few cycles apart can
  send an idle frame ahead of one resume (`runs/bench-1.rst`).
- The layout was built in a fresh clone outside the working checkout and
  moved beside it before signoff-15, so that the lock check had the locked
  copy to compare; no input of the layout changed.

## Earlier releases

Each release is rebuilt from its own commit with `make signoff` and the
arguments below; a later commit gives another layout.

| Release | Commit | Build | Verdict | Note |
|---|---|---|---|---|
| 1.0 | 25b8df6 | `make signoff THREADS=8 SIGNOFF_ARGS=--record` (route-9, signoff-7) | SIGNOFF OPEN, one pending goal | `doc/release-1.0.rst` |
| 1.1 | 2205af2, or bad4265 with the same design and flow | `make signoff THREADS=4 SIGNOFF_ARGS=--release` (route-16, signoff-13) | SIGNOFF FAIL, one pending goal | `doc/release-1.1.rst` |
| 1.2 | 27ba297 | `make signoff`, then `signoff run --record` and `--release` as in `doc/release-1.2.rst` (route-27, signoff-14, signoff-15) | SIGNOFF FAIL: mutants (pending `tool:` row), goal `power_mw` | `doc/release-1.2.rst` |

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
| `doc/release-1.0.rst`, `doc/release-1.1.rst`, `doc/release-1.2.rst` | each release: commit, sign-off run, verdict and open items |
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

Release 1.2's layout is `make signoff` at commit 27ba297 in a fresh clone
(route-27). Runs repeat exactly only at a fixed thread count, so the default
is 4 threads (`THREADS` in `tools/tools.mk`); another count gives another
layout, which was not run to sign-off. The sign-off command refuses
`--release` and `--record` in one run, so a release renews the record first
with `signoff run signoff/balloch_dsf.toml --record` (signoff-14 used
`--only bench,size,placement,routing,power,slack,constrained,exceptions`,
the checks that give the record's figures), commits `runs/signoff.csv`, and
then runs `signoff run signoff/balloch_dsf.toml --release` on the same
build. Releases 1.0 and 1.1 rebuild from their own commits (Earlier
releases, above). The queue-bound phase of review row V8, which fails on
the RTL, runs as the lookup run with `+queue_bound` added
(`runs/bench-3.rst`).

`.ci/run` installs what it needs and calls `make ci`, which runs the bench
beside synthesis and placement and then the checks of the placed design
side by side. Each stage is redone
when the content of its inputs changes. `build/` may be a link to a cache
folder.
