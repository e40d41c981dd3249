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

The picture is the routed layout of run route-34, the release 1.3 build
(RTL of commit 857adfe, flow of commit f6d702f), drawn by `make
picture-regions`: macros named, registers
coloured by clock region (the ungated core_clk branch in red), pins at the
die edge, no wires. The translation table stands on the east edge, the
lookup banks north-east, the fragment-state RAMs south-east and the staging
register files in the centre.

## Targets and results

The figures below are release 1.3's, from route-34, the RTL of commit
857adfe with the flow of commit f6d702f, built with `make final` in the
working checkout at the default of 4 threads from the placement of route-32.
The sign-off command judged it in signoff-20 (`make signoff
SIGNOFF_ARGS="--record -j 8"` at commit 5b77a78), which also ran the
project's own checks on the same layout (`doc/release-1.3.rst`,
`runs/route-34.rst`). Release 1.2's figures (route-27, signoff-15) are
beside them; release 1.1's are in `doc/release-1.1.rst`.

| Target | Limit | Release 1.3 | Release 1.2 | Run |
|---|---|---|---|---|
| Delivered rate (`bench_out_gbps`) | at least 159.25 Gb/s | 159.25 Gb/s | 159.25 Gb/s | signoff-20 bench |
| Payload rate, every port backlogged (`bench_payload_gbps`) | none; about 155.78 Gb/s left by headers and padding (design plan) | 155.64 Gb/s | 155.83 Gb/s | signoff-20 bench |
| Idle XGEM frames in the workload window (`bench_idle_gbps`) | at most 1.6 Gb/s | 0.07 Gb/s | 0.07 Gb/s | signoff-20 bench |
| Zero-filled bytes within the bounds | none | none; the refill queue phase of review row V8 is a sign-off phase | **miss** on 5 of seeds 1 to 8 | signoff-20 bench; runs/queue-3.rst |
| Every rest of a frame sent, any downstream frame length | required | pass: fragments cut at any byte, one-word downstream frames in the split run (review row W6) | **miss** | signoff-20 bench; runs/fragments-2.rst |
| Setup, func, SS / TT / FF | slack at least 0 | +11.6 / +140.2 / +196.7 ps | +14.9 / +145.9 / +198.0 ps | signoff-20 |
| Hold, func, SS / TT / FF | slack at least 0 | +21.4 / +15.1 / +9.1 ps | +23.7 / +16.2 / +6.7 ps | signoff-20 |
| Setup, shift, SS / TT / FF | slack at least 0 | +2,095.3 / +2,190.7 / +2,245.3 ps | +2,173.9 / +2,240.8 / +2,276.9 ps | signoff-20 |
| Hold, shift, SS / TT / FF | slack at least 0 | +7.2 / +9.6 / +9.1 ps | +9.2 / +9.9 / +6.7 ps | signoff-20 |
| Port registers' clock arrival, fab_clk at SS | within 62.5 ps of the mean | 13.0 ps (worst port group) | 20.0 ps | signoff-20 clocks |
| Gate output insertion | at most 120 ps | 68.7 to 71.5 ps | 69.2 to 74.8 ps | route-34, trunk report |
| Leaf insertion, core / fab / csr | at most 350 / 350 / 420 ps | 334.2 / 262.3 / 399.0 ps | 346.1 / 266.5 / 380.9 ps | route-34, trunk report |
| Skew, core / fab / csr | at most 80 ps | 61.9 / 61.8 / 4.7 ps | 73.7 / 57.7 / 22.3 ps | route-34, trunk report |
| `csr_clk_out` offset | at most 30 ps | 10.7 ps | 6.3 ps | route-34, trunk report |
| core_clk flops behind a regional gate | at least 85% | 96.6% | 96.7% | route-34, trunk report |
| Idle power at TT, standard cells | at most 15% of full load | 10.23% | 9.24% | route-34, extracted |
| Power at TT, workload run, macros estimated (`power_mw`) | at most 103.8 mW (goal) | 104.50 mW, **miss** | 104.06 mW, **miss** | signoff-20 goals |
| Standard cell area (`cell_area_um2`) | at most 21,700 um2 (goal) | 22,445 um2, **miss** | 21,697 um2 | signoff-20 goals |
| Hold buffers, all / on scan links | at most 6,000 / 2,500 | 4,570 / 1,767 | 5,019 / 1,698 | route-34, `make buffers` |
| Hold buffers, `core_clk` into `csr_clk` / on macro pins | at most 200 / none | 740, **miss** / 125, **miss** | 441, **miss** / 394 | route-34, `scripts/hold_classes.py` |
| Global routing | no gcell edge over capacity | 0 edges | 1 edge, **miss** | route-34, `make overflow` |
| SLVT share of cells | at most 32% | 16.02% | 10.97% | route-34 |
| Static IR drop, worse rail | at most 2.5% | 0.66% (4.61 mV, VSS) | 0.75% | signoff-20 |
| DRC, LVS, routing | clean | pass (the kit has no antenna rules) | pass | signoff-20 |
| Mutants caught, all / control | at least 85% / 70% | 24 of 30, **miss** (pending `tool:` row) / 15 of 20 | 25 of 30 / 16 of 20 | signoff-20 |
| Line and branch coverage | at least 90% | 100% of 1,681 lines and 523 branches | 100% | signoff-20 |
| Scan shift, routed netlist | every chain | pass, 8 chains of at most 3,426 flops, 34 lockup latches | pass | route-34 |
| CI (`.ci/run`, fresh clone, empty HOME) | within 20 minutes with nothing else running | 7 passed in 22 min 32 s at 9a7c54e, nothing else running, **miss**: the check cases' clock tree stage took 16 min 40 s (14 min 2 s alone on the same machine); 13 min 53 s at 97e3792 on an earlier machine | 12 min 42 s | CI rehearsal |
| Die area (`die_area_um2`) | 49,690 to 49,700 um2 | 49,695.1 um2 (248.724 x 199.800 um) | same | signoff-20 |
| Cells (estimate 50,000) | none | 132,209 synthesized, 150,868 placed other than fill, decap and taps | 126,653 / 143,012 | signoff-20 size and placement |

`COUNTERS_PER_PORT` is 2, the value in its range of 2 to 6 that comes
nearest the cell estimate; no value reaches it. At 4 the design had 83,089
synthesized and 88,369 placed cells (run place-1).

## Closed and open (release 1.3)

Release 1.3 is route-34, judged by signoff-20. The verdict is SIGNOFF
OPEN: 26 checks pass, none fails, the mutant bar is open on its pending
`tool:` row, and the goals `cell_area_um2` and `power_mw` are open on their
pending rows. Only SIGNOFF PASS is signed off, so release 1.3 is handed
over as not signed off. No `--release` run was made.

Closed in release 1.3 (`doc/design_review.rst`, rows W1 to W9, each with a
testbench phase that fails on the RTL before its mend):

- A fab reset that drops a split frame no longer corrupts the port's next
  frame (W1, `runs/segmenter-1.rst`).
- The register port takes no transfer while the csr logic is in reset,
  after a full or a lone csr reset (W2, `runs/csr-1.rst`).
- Zero-filled bytes within the burst and read latency bounds: refills are
  granted first to the ports with the fewest rows requested ahead (W3 and
  V8, `runs/queue-3.rst`).
- A fragment starts with 12 bytes left in a downstream frame (W4).
- A fragment record write no longer refuses another port's resume; idle
  frames come ahead of a ready resume only up to 5 core cycles after the
  split (W5).
- Fragments are cut and resumed at any byte and never leave a rest of 1 to
  4 or 9 bytes, so every frame completes in downstream frames of any
  length (W6, `runs/fragments-2.rst`).
- A rest resumed with none of its bytes staged keeps its header (W9, found
  by a W6 phase).
- The core-side Gray pointers into their `fab_clk` synchronizers are
  bounded to 550 ps (W7), and `make buffers` holds the 6,000 limit (W8).
- Setup and hold close in both modes at SS, TT and FF on the sign-off
  parasitics, and the trunk meets every insertion and skew target, the
  `fab_clk` skew included (macro clocks no earlier than 60 ps ahead of
  their domain's latest register, useful skew in the ECO stage,
  `runs/route-34.rst`); the hold buffer count and global routing meet
  their targets.

Open (each in `signoff/pending` with its cause):

- `cell_area_um2` 22,445 um2 against the goal of 21,700, and `power_mw`
  104.50 mW against the goal of 103.8. Not recovered.
- Hold buffers on `core_clk` into `csr_clk` paths (740) and on macro pins
  (125) above their targets.
- Mutants: 24 of 30 caught. Survivor 1 is new and argued equivalent; the
  probes of `tb/dsf_probes.sv` stand in for survivors 21, 22 and 29.
- The floorplan check now bounds the starting utilization at 71% (70% up
  to release 1.2), because the byte-position datapath brings the frozen
  outline to 70.4%; route-34 routed there with no violation.
- CI took 22 min 32 s at 9a7c54e against its 20-minute aim, most of it
  the clock tree stage of the check cases (14 min 2 s when run alone on
  the same machine). Not traced further.
- Bench weakness (`runs/bench-4.rst`): in RTL simulation `csr_clk` is
  divided from `core_clk` by a register inside the block, so every
  `core_clk` to `csr_clk` path delivers the value of the shared edge itself,
  one core cycle earlier than the hardware does. A fault that changes a
  core-side signal read by the csr logic for one core cycle ending on a
  shared edge is not seen by the RTL bench. The end-of-run counter check
  reads a quiet block, where a stale counter read is hidden this way; the
  mix run also reads the counters while traffic moves them, where a stale
  value reaches the csr registers.

## Earlier releases

Each release is rebuilt from its own commit with `make signoff` and the
arguments below; a later commit gives another layout.

| Release | Commit | Build | Verdict | Note |
|---|---|---|---|---|
| 1.0 | 25b8df6 | `make signoff THREADS=8 SIGNOFF_ARGS=--record` (route-9, signoff-7) | SIGNOFF OPEN, one pending goal | `doc/release-1.0.rst` |
| 1.1 | 2205af2, or bad4265 with the same design and flow | `make signoff THREADS=4 SIGNOFF_ARGS=--release` (route-16, signoff-13) | SIGNOFF FAIL, one pending goal | `doc/release-1.1.rst` |
| 1.2 | 27ba297 | `make signoff`, then `signoff run --record` and `--release` as in `doc/release-1.2.rst` (route-27, signoff-14, signoff-15) | SIGNOFF FAIL: mutants (pending `tool:` row), goal `power_mw` | `doc/release-1.2.rst` |
| 1.3 | RTL 857adfe, flow f6d702f, judged at 5b77a78 | `make signoff SIGNOFF_ARGS="--record -j 8"` (route-34, signoff-20) | SIGNOFF OPEN: goals `cell_area_um2` and `power_mw`, mutants (pending `tool:` row) | `doc/release-1.3.rst` |

## Outline and freeze

The RTL was frozen at commit 204d791 (75,568 cells, 11,891 um2 of standard
cells after the scan flop swap, 12,937 um2 of macros). The core is 244.404 x
195.480 um inside a 248.724 x 199.800 um die, and the floorplan script and
the floorplan check hold this outline. Later RTL changes each name, in their
commit, the review row, report or failing test that called for them: the
slot release and result queue (review rows S3 and S7), the gated read-return
register and the held port copy (the `power_idle` report). They raised the
synthesized design to 124,143 cells and 19,799 um2 with scan (68.6%
starting utilization), and the byte-position datapath of release 1.3 to
70.4% of the frozen outline (route-34), inside the floorplan check's 71%.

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
| `doc/release-1.0.rst` to `doc/release-1.3.rst` | each release: commit, sign-off run, verdict and open items |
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

Release 1.3's layout is `make signoff SIGNOFF_ARGS="--record -j 8"` at
commit f6d702f or later (route-34); later commits change documents, flow
comments, the record and the bench only. The sign-off command's
default of one job a core ran out of memory twice on a 47 GB machine, so
`-j 8` is given; it does not change the layout. Runs repeat exactly only at a fixed thread count, so the
default is 4 threads (`THREADS` in `tools/tools.mk`); another count gives
another layout, which was not run to sign-off. The sign-off command refuses
`--release` and `--record` in one run, so a release renews the record
first, commits `runs/signoff.csv`, and then runs `signoff run
signoff/balloch_dsf.toml --release` on the same build. Earlier releases
rebuild from their own commits (Earlier releases, above). One phase of the
split run can be run alone with `+phase=NAME` (`runs/fragments-2.rst`).

`.ci/run` installs what it needs and calls `make ci`, which runs the bench
beside synthesis and placement and then the checks of the placed design
side by side. Each stage is redone
when the content of its inputs changes. `build/` may be a link to a cache
folder.
