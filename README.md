# Balloch-DSF

Balloch-DSF is the downstream VLAN-to-XGEM mapper and framer of a 16-port
XGS-PON OLT. It takes frame descriptors from the traffic manager, looks up
each flow in a four-bank d-left table, rewrites the frame's C-tag and its
FCS, fetches the frame from the packet buffer and sends it to the PHY
adaptation layer as XGEM frames, one 128-bit word per 1244.16 MHz core
cycle for whichever port is pulled. One flat block in ASAP7 serves all 16
ports, with 13 kit SRAMs and a regionally gated core clock trunk.

![Routed layout of balloch_dsf](doc/images/balloch_dsf_routed.png)

The picture is the routed design of run route-6: the translation table on
the east edge, the lookup banks north-east, the fragment-state RAMs
south-east and the staging register files in the centre south.

## Status

The RTL is frozen at commit 204d791 (see Outline and freeze below), and the
testbench passes with 100% line and branch coverage. The design is routed
to GDS with the regionally gated core clock trunk, and every trunk target
holds on the routed design.

The whole sign-off passes on the routed GDS of route-6: run signoff-5, made by
`make signoff SIGNOFF_ARGS=--record` in a fresh clone, judged both modes at
SS, TT and FF and ended in SIGNOFF PASS (28 checks passed, 6 with nothing to
judge). Its figures are in `runs/signoff.csv`. The project's own checks on
the same layout pass but one: idle power. The earlier whole run signoff-3
on route-5 failed on the rtl check, shift-mode hold at FF and stale pending
rows, and the fixes are recorded in `runs/`.

Idle power misses its target: 18.46% of full load against 15%, on the
routed design. At idle the ungated branch's clock tree, whose 801 registers
spread over most of the die, takes about 0.84 mW, and the input buffers of
the read-return bus, which the testbench drives with random data while no
return is due, about 0.7 mW (measured on route-5). Review rows S3 and S7
(payload throughput of backlogged ports) are open. Every open item stands in
`signoff/pending`, in `runs/` and in `doc/design_review.rst`.

The figures below come from run route-6 and its sign-off run signoff-5,
made by `make signoff` in a fresh clone (flow of commit e1bb48c, RTL of
204d791), unless the run column says otherwise.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Delivered rate (`bench_out_gbps`) | at least 159.25 Gb/s | 159.25 Gb/s | bench workload run |
| Payload rate in the workload run | none | 99.08 Gb/s (review rows S3, S7) | bench workload run |
| Setup, func, SS / TT / FF | slack at least 0 | +11.7 / +139.3 / +198.0 ps | signoff-5 |
| Hold, func, SS / TT / FF | slack at least 0 | +24.7 / +16.3 / +9.2 ps | signoff-5 |
| Setup, shift, SS / TT / FF | slack at least 0 | +139.2 / +234.9 / +283.0 ps | signoff-5 |
| Hold, shift, SS / TT / FF | slack at least 0 | +15.8 / +12.9 / +7.9 ps | signoff-5 |
| Gate output insertion | at most 120 ps | 68.2 to 74.6 ps | route-6, trunk report |
| Leaf insertion, core / fab / csr | at most 350 / 350 / 420 ps | 302.7 / 274.4 / 395.4 ps | route-6, trunk report |
| Skew, core / fab / csr | at most 80 ps | 56.9 / 39.6 / 9.4 ps | route-6, trunk report |
| `csr_clk_out` offset | at most 30 ps | 2.1 ps | route-6, trunk report |
| core_clk flops behind a regional gate | at least 85% | 94.1% | route-6, trunk report |
| Idle power at TT | at most 15% of full load | 18.46% (miss) | route-6, extracted |
| SLVT share of cells | at most 32% | 13.60% | route-6 |
| Static IR drop, VDD / VSS | at most 2.5% | 0.48% / 0.66% | signoff-5 |
| DRC, LVS, routing | clean | pass (the kit has no antenna rules) | signoff-5 |
| Scan shift, 8 chains | every chain | pass | route-6 netlist |
| Cells (estimate 50,000) | none | 75,568 synthesized, 94,220 routed | route-6 |
| Starting utilization and aspect | 52%, 1.25:1 | 52.0%, 244.404 x 195.480 um core | route-6 |

`COUNTERS_PER_PORT` is 2, the value in its range of 2 to 6 that comes
nearest the cell estimate. At 4 the design had 83,089 synthesized and
88,369 placed cells (run place-1).

## Outline and freeze

The RTL is frozen at commit 204d791: 75,568 cells and 11,891 um2 of
standard cells after the scan flop swap, with 12,937 um2 of macros. The
core is 244.404 x 195.480 um (1.25:1, 52.0% starting utilization) inside a
248.724 x 199.800 um die, and the floorplan script holds this outline. A
later RTL change names, in its commit, the report, review finding or
failing test that calls for it.

## Documents

| Document | Contents |
|---|---|
| `doc/interface.rst` | ports, formats, XGEM stream rules, tables, counters, registers and resets, complete enough to verify from |
| `doc/plan.rst` | structure, pipeline, clocking, resets, crossings, budgets and floorplan, with the main sizes derived |
| `doc/design_review.rst` | review findings, their fixes and covering tests |
| `runs/` | table of runs and a record of each run that decided something |
| `tools/README.rst` | tool versions and which tool runs each step |

## Building and testing

Required tools: `signoff` (the project's sign-off command), the synthesis,
place-and-route, simulation and equivalence tools named in
`tools/README.rst`, OpenROAD-flow-scripts with the ASAP7 platform in
`$FLOW_HOME`, OpenROAD, Yosys and Verilator.

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutant checks, placement, equivalence of the placed netlist with the RTL, early sign-off, the floorplan and scan check and the bad cases of the own checks |
| `make place` | synthesis, floorplan and placement, outputs under `build/balloch_dsf/` |
| `make final` | clock tree, routing, ECO, final database and GDS |
| `make signoff` | every stage from a clean checkout, the sign-off command and the project's own checks; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `make bench` | the lock, design, bench, coverage and mutant checks of the sign-off command |

`.ci/run` installs what it needs and calls `make ci`. Each stage is redone
when the content of its inputs changes. `build/` may be a link to a cache
folder.
