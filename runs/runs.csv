run,commit,stage,core_clk_wns_ps,core_clk_tns_ps,hold_ps,overflow,drc,cells,cell_area_um2,core_um,note
place-1,84704a0,placement,+62.0,0,not judged,not routed,not routed,88369,13305,249.102 x 199.260,COUNTERS_PER_PORT 4; csr_clk_out -253.9 ps on three ready outputs
place-2,75d51ae,placement,+19.4,0,not judged,not routed,not routed,81966,12448,245.052 x 196.020,COUNTERS_PER_PORT 2; ready outputs registered on csr_clk; every clock met
cts-1,a68d52d,clock tree,-155.1,-22969,+5.3,not routed,not routed,,,245.052 x 196.020,layout scripts in the work tree; divider on the ungated branch; csr leaves 782 ps
cts-2,ae6f5fc,clock tree,+0.0,0,+10.0,not routed,not routed,,,245.052 x 196.020,layout scripts in the work tree; macros on far leaves; core_clk leaves 370 ps and skew 101 ps
grt-1,ad93729,global route,+9.9,0,+10.0,13 edges over adjusted capacity,not routed,,,245.052 x 196.020,layout scripts in the work tree; placement density 0.62
route-1,ad93729,detailed route,+9.7,0,+10.0,12 edges over adjusted capacity,0,,,245.052 x 196.020,layout scripts in the work tree; density 0.56; 698 violations at unmirrored regfile pin faces before their 0.216 um shift
signoff-1,ad93729,sign-off (stopped),met,0,-6.8,12 edges over adjusted capacity,0,,,245.052 x 196.020,layout of route-1; shift hold -182 ps at SS on 836 ends; stopped after 36 min during the timing audit and IR drop
cts-3,67e2636,clock tree,+14.5,0,+3.1,not routed,not routed,89129,13100,245.052 x 196.020,layout scripts in the work tree; scan_clk branches and shift-mode hold repair; shift hold -91.3 ps on 54 ends
route-2,67e2636,routed and ECO,+12.8,0,+9.1,13 edges over adjusted capacity,0,90428,13208,245.052 x 196.020,layout scripts in the work tree; extracted; 6 router violations cleared by two ECO rounds; shift hold -99.2 ps on 26 ends
signoff-2,67e2636,sign-off (audit unfinished),+17.8,0,+4.8,13 edges over adjusted capacity,0,90428,13208,245.052 x 196.020,layout of route-2 with the work tree; func setup and hold met at SS TT FF; shift hold -107.1 ps on 25 ends at SS; timing audit still running after 50 min
sc-1,ab2fe75,sign-off structure and crossings,,,,,,,,245.052 x 196.020,route-2 netlist; structure and crossings pass with the new [[allow]] and [[crossing]] entries
route-3,70bbd54,routed and ECO,+16.5,0,+9.0,27 congested gcell edges (max 3 H / 1 V),0,,,244.404 x 195.480,RTL of 4594fd2 with fab storage gates; sign-off slack and electrical only: shift output hold -11.7 ps and removal -9.2 ps at FF; 8 scan_out ports without buffer; idle power 17.07%
route-5,b8cbb96,routed and ECO,+24.4,0,+8.6,13 congested gcell edges (max 3 H / 1 V),0,94123,13473.4,244.404 x 195.480,RTL of 4594fd2; outline fixed; shift output hold and removal repaired; scan_out buffered; ECO cleared net730 at a regfile pin; idle power 17.12%
signoff-3,b8cbb96,whole sign-off,+24.4,0,-0.6,13 congested gcell edges (max 3 H / 1 V),0,94123,13473.4,244.404 x 195.480,layout of route-5; FAIL: rtl (memory with a clock a word), hold/shift/FF -0.6 ps on 3 ends, stale pending rows; clocks sdc constrained exceptions pass
signoff-4,c387b69,whole sign-off (stopped),-0.8,-0.8,,1 congested gcell edge,0,94264,,244.404 x 195.480,end to end in a fresh clone (route-6); stopped after slack: func setup SS -0.8 ps on start_fits[3] behind two ECO hold buffers; drc ir audit record not run
route-6,e1bb48c,routed and ECO,+11.7,0,+9.2,1 congested gcell edge,0,94220,13464.7,244.404 x 195.480,RTL of 204d791 (frozen); built end to end in a fresh clone; held port buffers; ECO buffered 134 inputs for shift hold at FF; idle power 18.46%
signoff-5,e1bb48c,whole sign-off,+11.7,0,+7.9,1 congested gcell edge,0,94220,13464.7,244.404 x 195.480,layout of route-6; SIGNOFF PASS (28 passed); own checks pass but idle power
power-1,ad7aa63,clock tree (trial),+14.3,0,+10.0,not routed,not routed,,13197.5,244.404 x 195.480,route-6 idle power split by clock branch and unit (read return 1.304 mW); ungated registers boxed west of the core_clk pin: ungated tree 2044 to 358 um but fab_clk leaves 376.0 ps and skew 133.0 ps; without the crossing registers fab_clk skew 96.4 ps; box not committed; layout scripts in the work tree
route-7a,2371990,routed and ECO,+32.2,0,not judged,65 gcell edges one track short,0,,20508.9,244.404 x 195.480,result queue and timed start; timing and electrical sign-off fail: setup -3.3 ps on one endpoint and test_mode slew 343 ps at a gate's SE pin
route-7,19a4cd2,routed and ECO,+14.4,0,+1.6,40 gcell edges one track short,0,160622,20702.4,244.404 x 195.480,queue port copy held at idle; ECO of 4d11a9d repairs setup and slew (321 cells); timing and electrical sign-off pass; idle power 9.18%
route-8,bcd7def,routed and ECO,+14.4,0,+1.6,40 gcell edges one track short,0,160943,22420.8,244.404 x 195.480,make final of bcd7def in an empty build folder; equals route-7; trunk report misses fab_clk skew 122.3 ps
signoff-6,bcd7def,whole sign-off,+14.4,0,+1.6,40 gcell edges one track short,0,160943,22420.8,244.404 x 195.480,layout of route-8; SIGNOFF FAIL on clocks port_skew fab_clk at SS (81.0 ps against 62.5) and open goal bench_idle_gbps 1.82; own checks pass but the trunk report
route-9,c3e4993,routed and ECO,+11.8,0,+2.6,24 gcell edges one track short,0,161824,22420.8,244.404 x 195.480,fab_clk branches balanced to one target; fab port registers 285.0 to 318.7 ps at SS; trunk report every target met; idle power 9.00%
signoff-7,c3e4993,whole sign-off,+11.8,0,+2.6,24 gcell edges one track short,0,161824,22420.8,244.404 x 195.480,layout of route-9; SIGNOFF OPEN (27 passed; open: goals bench_idle_gbps 1.82); own checks all pass; release 1.0
route-10,a1201a2,detailed route (ECO failed),-41.2 at clock tree,-90.9 at clock tree,not judged,30 gcell edges one track short,6 on one regfile pin net,142264,not measured,244.404 x 195.480,chains tree by tree with 18 lockup latches; no buffers kept from global placement; 14 um staging channels; 8031 hold buffers (1712 on scan links) and 7802 repair buffers before the ECO
route-11,6e40fbf,global route (stopped),-177.3 at clock tree,-22990.2 at clock tree,not judged,52 gcell edges over capacity,not routed,not counted,not measured,244.404 x 195.480,west pins north of the regfiles; csr_clk leaves about 80 ps later than route-10; core_clk to csr_clk paths over-buffered for hold; 10321 hold buffers at global route
route-12,b0c164a,routed and ECO,+22.6,0,+8.3,42 gcell edges over capacity,0,150030,21546.5,244.404 x 195.480,chains tree by tree with 18 lockup latches; 8272 hold buffers (1662 on scan links); 8360 repair buffers; trunk report every target met; idle power 8.81%
signoff-8,b0c164a,whole sign-off,+22.6,0,+8.3,42 gcell edges over capacity,0,150030,21546.5,244.404 x 195.480,layout of route-12; SIGNOFF OPEN (27 passed; open: goals bench_idle_gbps 1.82); cell_area_um2 and power_mw goals pass; own checks pass but overflow
signoff-9,b0c164a,release sign-off,+22.6,0,+8.3,42 gcell edges over capacity,0,150030,21546.5,244.404 x 195.480,layout of route-12 with --release; SIGNOFF FAIL (28 passed; failed: goals bench_idle_gbps 1.82, pending)
route-13,05935e9,routed (sign-off stopped),not judged,not judged,not judged,6 gcell edges over capacity,0,not counted,not measured,244.404 x 195.480,grt-3 trial 7's flow; soft blockages over the staging channels; lane pins above their regfiles; M6 straps every 8.64 um; sign-off stopped after 20 minutes once trial 10 had passed
route-14,80786aa,routed and ECO,not judged,not judged,not judged,0,0,not counted,not measured,244.404 x 195.480,grt-3 trial 10's floorplan and pins; 7267 hold buffers (1516 on scan links); trunk report MISS fab_clk leaf 353.0 ps against 350
signoff-10,80786aa,whole sign-off (stopped),not judged,not judged,-13.4 shift output hold at SS,0,0,not counted,not measured,244.404 x 195.480,layout of route-14 with --record; stopped after 21 minutes on slack FAIL scan_clk to csr_clk_out output hold in shift mode at SS/TT/FF
route-15,4326be8,routed and ECO,not judged,not judged,not judged,0,0,142258,not measured,244.404 x 195.480,clock balancing of 8431bfe; 7185 hold buffers (1507 on scan links); 8207 repair buffers; own checks all pass; built from route-14's placement in a work tree
signoff-11,4326be8,release sign-off (stopped),not judged,not judged,-0.45 shift hold at FF,0,0,142258,not measured,244.404 x 195.480,layout of route-15 with --release; stopped after 21 minutes on slack FAIL hold/shift/FF at the translation table's wd_in[23]
route-16,2205af2,routed and ECO,+22.6,0,+4.4 (shift FF),0,0,142263,21534.5,244.404 x 195.480,flow of d42ff3e from an empty build folder; ECO hold in 3 passes (106 buffers); 7190 hold buffers (1507 on scan links); 8207 repair buffers; own checks all pass
signoff-12,2205af2,release sign-off (killed),not judged,not judged,not judged,0,0,142263,not measured,244.404 x 195.480,layout of route-16 with --release; killed by the kernel for want of memory after 12 minutes with a CI rehearsal and the own checks beside it; 8 checks had passed
signoff-13,2205af2,release sign-off,+22.6,0,+4.4 (shift FF),0,0,142263,21534.5,244.404 x 195.480,layout of route-16 with --release; SIGNOFF FAIL (28 passed; failed: goals bench_idle_gbps 1.82, pending); record check passes; power 103.76 mW; IR 0.65%; release 1.1
route-17,8a84ed5,routed and ECO,not judged,not judged,not judged,1 gcell edge over capacity,0,not counted,not measured,244.404 x 195.480,packed staging RTL with the lane table behind gates under the segment gate; 69.8% starting utilization; trunk misses (core leaves 392.0 ps, skew 180.7 ps, fab leaves 432.7 ps); 8410 hold buffers
route-18,cb958e9,routed and ECO,not judged,not judged,not judged,5 gcell edges over capacity,0,not counted,not measured,244.404 x 195.480,lane table on the fab side; 70.4% starting utilization (floorplan check miss); fab leaves 373.3 ps; 8653 hold buffers
route-19,62899e7,routed and ECO,not judged,not judged,not judged,2 gcell edges over capacity,0,not counted,not measured,244.404 x 195.480,read floor combinational and 8-bit arrival times; 69.8%; fab leaves 375.4 ps (issue counters' gate); 6712 hold buffers (1603 on scan links)
route-20,405aad8,routed and ECO,-19.7,-463.3,-66.8 (shift SS),4 gcell edges over capacity,0,not counted,22133.0,244.404 x 195.480,issue counters on the fab root; fab leaves 363.9 ps (read-return gate); 5574 hold buffers (1542 on scan links); figures from make timing
route-21,5f5bfbc,routed and ECO,-19.7,-351.4,-20.1 (shift SS),3 gcell edges over capacity,0,not counted,22075.4,244.404 x 195.480,packed RTL with the flow of hold-1; ECO of ad8ec82 after 676 stripped nets; fab leaves 367.0 ps; 5260 hold buffers (1551 on scan links); figures from make timing
route-22,eb87fff,global route,-45.9 (repair's last row),not judged,not judged,5 gcell edges over capacity,not routed,not counted,not measured,244.404 x 195.480,fab root SLVT behind a trunk buffer (fab target 347.7 -> 257.1 ps); csr root 25 ps past the core mean in shift mode; placement repair aimed at 25 ps (reached 7.5)
route-23,eb87fff,global route,-42.5 (repair's last row),not judged,not judged,6 gcell edges over capacity,not routed,not counted,not measured,244.404 x 195.480,route-22 with set_opt_config -area_per_period 10 and M6 reservation 15% at global route; both dropped
route-24,1725b3a,routed and ECO,+10.6,0,-9.3 (shift FF),1 gcell edge over capacity,0,not counted,21694.4,244.404 x 195.480,synthesis at high effort (30875.8 um2); placement +39.9 ps; every trunk target met (fab 266.5 ps); ECO left the layout without fillers
route-26,working tree after d44a62f,routed and ECO,+10.3,0,-2.7 (shift SS by make timing; sign-off slack passes),1 gcell edge over capacity,0,not counted,21696.5,244.404 x 195.480,ECO hold step one corner a session with output ports; fillers kept; 5019 hold buffers (1698 scan links; 441 core_clk into csr_clk; 394 macro pins); sign-off slack 45 of 45
route-27,c1d3c07,routed and ECO (release 1.2 build),+14.9,0,+6.7 (func and shift FF),1 gcell edge over capacity,0,143012,21697,244.404 x 195.480,make signoff in a fresh clone at 4 threads; repeats route-26; own checks pass but overflow; 5019 hold buffers (1698 scan links)
signoff-14,27ba297,record (--record; bench, size, placement, routing, power, slack, constrained, exceptions),+14.9,0,+6.7,1 gcell edge over capacity,0,143012,21697,244.404 x 195.480,layout of route-27; renews runs/signoff.csv; bench stopped on a testbench null handle (fixed in 699d38d)
signoff-15,27ba297,release sign-off,+14.9,0,+6.7,1 gcell edge over capacity,0,143012,21697,244.404 x 195.480,layout of route-27 with --release; SIGNOFF FAIL (27 passed; failed: mutants 25 of 30 pending tool: row; goals power_mw 104.06 over 103.8); record passes; IR 0.75%; release 1.2
route-28,4e54713,routed and ECO,-63.6,,+5.6,,0,,,244.404 x 195.480,release 1.2 RTL with every fab_clk crossing bounded to 550 ps; synthesis 30973.2 um2 against 30810.3 with 800 ps; sign-off slack fails on the staging lane table reads into fetch (-63.6 ps) and core paths up to -48.5 ps; power 104.16 mW
route-29,a05e045,routed and ECO,met (value not read),,met,,0,,,244.404 x 195.480,RTL with the fragment start and refill urgency mends; 550 ps only on the core-side Gray pointers; sign-off slack 45 of 45 and crossings pass; trunk report: core leaves to 390.7 ps (skew 106.5) at macro clock pins and csr leaves 399.6 ps
route-30,794a61f,routed and ECO (release 1.3 build),+8.4,0,+5.4 (shift FF),27 gcell edges over capacity,0,148026,22186,244.404 x 195.480,make final and make signoff in the working checkout at 4 threads; every RTL mend of release 1.3; 7630 hold buffers (1739 scan links); trunk misses core leaf 459.3 ps and skew 195.9 ps at macro clock pins and csr leaf 468.0 ps
signoff-16,794a61f,record and full sign-off (--record),+8.4,0,+5.4,27 gcell edges over capacity,0,148026,22186,244.404 x 195.480,layout of route-30; SIGNOFF FAIL (26 passed; failed: goals cell_area_um2 22186 and power_mw 104.65; open: mutants 25 of 30 pending tool: row); renews runs/signoff.csv; IR 1.02%
route-31a,working tree after 26a222f,clock tree and global route,-60.0 (after the tree's repair),-1536.2,not judged,18 gcell edges over capacity,not routed,not counted,not measured,244.404 x 195.480,route-30 placement; csr trunk of seven BUFx12f repeaters from the csr root to the csr registers' centre; csr leaves 595.3 ps (487.9 before); dropped
route-31b,working tree after 26a222f,clock tree and global route,-2.4 (after the tree's repair),-7.0,not judged,24 gcell edges over capacity,not routed,not counted,not measured,244.404 x 195.480,csr registers held in a placement region in the band east of the staging row with the csr trunk; csr leaves 525.2 ps; fab leaves 385.2 ps against 350; dropped
route-31c,working tree after 26a222f,clock tree,not judged,not judged,not judged,not routed,not routed,not counted,not measured,244.404 x 195.480,route-30 placement with 4bdaea1 and -distance_between_buffers 40 for every tree; core insertion target 427.6 ps (312.6 without); stopped after the tree
route-31d,working tree after 26a222f,clock tree and global route,-17.4 (after the tree's repair),-116.1,not judged,19 gcell edges over capacity,not routed,not counted,not measured,244.404 x 195.480,4bdaea1 with the csr placement region and no trunk; csr leaves 438.1 ps; fab leaves 385.0 ps against 350; dropped
route-31,4bdaea1,routed and ECO,+12.6,0,+5.2 (shift FF),19 gcell edges over capacity,0,147979,22210.3,244.404 x 195.480,route-30 design with macro clocks hung on their core launching registers; trunk core leaves 322.2 ps and skew 62.3 ps (met); csr leaves 459.4 ps (miss); 6145 hold buffers (1716 scan links; 1183 core into csr; 283 macro pins); SLVT 19.47%; power 104.72 mW (signoff --only power,goals); sign-off slack 48 of 48
route-32,3ef2446,routed and ECO,not read,,not read,1 gcell edge over capacity,0,142755 placed,22441.2,244.404 x 195.480,make final in the working checkout at 4 threads from an empty build folder; cuts at any byte and the waiting-rest wake; trunk core 317.2 ps and skew 48.0 ps and csr leaves 396.8 ps (met); fab skew 94.5 ps (miss); 4601 hold buffers (1731 scan links); area from the final report
route-33,857adfe,routed and ECO (release 1.3 build),-0.1,0,+7.3 (shift FF),0 gcell edges over capacity,0,150633,22466,244.404 x 195.480,route-32 rebuilt from the clock tree with the fab delay step taken from the second buffer; trunk core 317.8 ps and skew 48.7 ps and csr leaves 399.3 ps (met); fab skew 94.6 ps (miss) at two staging register file write clocks; 4654 hold buffers (1779 scan links; 728 core into csr; 126 macro pins); SLVT 17.36%; idle power 10.36%
signoff-17,375fb82,full sign-off (--record),not judged,,not judged,,,,,244.404 x 195.480,layout of route-33; killed by the kernel for lack of memory after 35 minutes with a CI rehearsal beside it; judged nothing
signoff-18,3f77af3,full sign-off (--record),not judged,,not judged,,,,,244.404 x 195.480,layout of route-33; killed by the kernel for lack of memory (sign-off process 13.1 GB) after 6 minutes; judged nothing
signoff-19,3f77af3,record and full sign-off (--record -j 8),-0.1,0,+7.3,0 gcell edges over capacity,0,150633,22466,244.404 x 195.480,layout of route-33; SIGNOFF FAIL (25 passed; failed: slack setup/func/SS -0.095 ps on one endpoint; open: mutants 24 of 30 pending tool: row and goals cell_area_um2 22466 and power_mw 104.52); renews runs/signoff.csv; IR 0.66%; coverage 100% of 1681 lines and 523 branches
route-34,f6d702f,routed and ECO (release 1.3 build),+11.6,0,+7.2 (shift SS),0 gcell edges over capacity,0,150868,22445,244.404 x 195.480,make final from the placement of route-32; macro clock floor 60 ps under the domain's latest register (staging regfiles 2 and 3 write clocks and fragment record 0 one delay buffer each) and ECO useful skew (28 SLVT buffers on 61 registers); trunk core 334.2 ps and skew 61.9 ps; fab skew 61.8 ps; csr leaves 399.0 ps; 4570 hold buffers (1767 scan links; 740 core into csr; 125 macro pins); SLVT 16.02%; idle power 10.23%; tree-stage useful skew trials ended -84.7 and -76.1 ps at the tree and were dropped (runs/route-34.rst)
signoff-20,5b77a78,record and full sign-off (--record -j 8),+11.6,0,+7.2,0 gcell edges over capacity,0,150868,22445,244.404 x 195.480,layout of route-34; SIGNOFF OPEN (26 passed; none failed; open: mutants 24 of 30 pending tool: row and goals cell_area_um2 22445 and power_mw 104.50); renews runs/signoff.csv; IR 0.66%; coverage 100% of 1681 lines and 523 branches
