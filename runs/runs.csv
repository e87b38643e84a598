run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
placement_1,3_3 global placement,-1.787,-184.584,,,,,candidate depth 4 RTL; func at slow with 5% derates and ideal clocks; no timing repair
placement_1,3_5 detailed placement,-1.835,,,76,,,263 failing endpoints; global route trial on this placement
placement_1,3_5 with setup repair,-0.030,-0.048,,,,,repair_timing -setup on the legal placement
placement_2,1 synthesis,,,,,,1979133,46008 cells including 12838 buffers and inverters; area includes the eight SRAMs
placement_2,3_3 global placement,-0.763,-6.385,-0.668,,,2133007,CI run; hold is the SRAM A_DIN hold at slow before the tree
placement_2,3_5 detailed placement with setup repair,-0.010,-0.011,-0.668,0,,2147034,global route trial overflow 0; clk_link +1.616
route_1,4_1 clock tree before repair,-0.42,,-0.78,,,2323599,flow SDC with propagated clocks and placement parasitics; SRAM clock pins off the tree
route_1,4_1 clock tree with SRAM branch and repair,-0.017,-0.017,0.021,,,2354177,hold +0.054 slow and +0.021 fast; SRAM clock lead 0.91 to 1.11 ns slow and 0.34 to 0.62 ns fast; 1859 hold buffers
route_1,5_1 global route try 1,,,,95,,,Metal3 0.5 and Metal5 0.15; stopped with 95 to 106 gcells over capacity at the pin channel mouths
route_1,5_1 global route try 3,-5.550,-982.14,-1.33,0,,,Metal3 0.3 and Metal5 0.05 before global route; no repair; nets between pin channels go round the column
route_1,5_1 global route try 4,-0.672,,,0,,,full repair held at -0.672 for over 1000 passes; stopped
route_1,5_1 global route try 5,-1.410,-226.00,-0.52,0,,2400669,repair on the worst 5% of endpoints reached -0.671 before legalization and 293 antenna diodes
route_1,5_2 detailed route,,,,0,0,,router reached 0 violations in 26 min on 8 threads; 56 antenna violations then; their diodes found no site among the pre-route fill (DPL-0036) and the step wrote no database
route_1,5_3 detailed route and fill (second),,,,0,0,2400669,pre-route fill removed and antenna repair skipped on the command line; router 0 violations in 24 min; 54 antenna nets left; no GDS
route_2,4_1 clock tree with SRAM branch and repair,0.002,-19.3,0.050,,,,fetcher loads its engines in a cycle of their own; 1378 hold buffers; placement parasitics
route_2,5_1 global route before repair,-2.849,-102.0,-2.760,0,,,704 macro antenna diodes; hold TNS -1318 ns over 3595 endpoints; event queue gated branches routed round the macros
route_2,5_1 global route repair,-0.255,-21.3,-2.19,0,,,setup on the worst 5% only; hold repair stopped after 670 passes
route_3,4_1 clock tree with SRAM branch and repair,-0.001,-19.2,0.050,,,,frozen RTL 5f8f32b; 1287 hold buffers; placement parasitics
route_3,5_1 global route after repair and antenna repair,-4.424,-127.84,-0.067,0,,,Metal2 0.65 and Metal4 0.15; nets beside the column routed through the far strip
route_4,5_1 global route after repair and antenna repair,0.014,0,-0.025,0,,,from the 4_cts.odb of route_3; Metal2 0.45 Metal3 0.3 Metal4 0.05 Metal5 0.05
route_5,4_1 clock tree with SRAM branch and repair,0.041,-19.2,0.050,,,,scan_out gated by scan_mode; 1325 hold buffers; placement parasitics
route_5,5_1 global route after repair and antenna repair,-0.076,-0.25,0.012,0,,,route_4 layer adjustments
route_5,6 final (flow report),-0.342,-1.17,-0.119,0,0,,56 min detailed route with five antenna rounds; 11 fill cells cleared from the buffer corners
route_5,signoff of the routed layout,-0.876,-13.54,-0.125,0,0,,53 slew and 22 capacitance pins over; 15 ports meet logic; drc lvs power ir gatesim pass
route_5,eco signoff,-0.331,-2.45,-0.046,0,,,ECO on signoff SPEF; 16 port buffers; 20 slew and 7 capacitance pins over; 2 antenna nets; port net name fault on link_evt_data[59]
route_5,eco2 signoff (eco.tcl of 5571f6d),-0.919,-29.85,0.034,0,0,,through fanout buffers of the first round's repair_design; 4 capacitance pins over; drc lvs power ir gatesim pass
route_5,eco round 1 (eco.tcl of 39d064b; signoff --only),-0.161,-0.19,0.043,,,,estimated new nets; 2 endpoints; 1 capacitance pin at 300.1 fF
route_5,eco2 round 2 (eco.tcl of e349f1c; make signoff in a clean clone),-0.069,-0.07,0.051,0,0,,1 endpoint; 1 capacitance pin at 300.1 fF; record failed against the older figures
route_5,eco3 round 2 (eco.tcl of 241a403 on the 39d064b round 1; signoff --only),0.037,0,0.048,,,,electrical pass
route_5,eco2 (make signoff of 241a403 and a3d92b7 in a clean clone),0.019,0,0.050,0,0,1.1597e+06,SIGNOFF PASS: 30 passed; 56.474 mW; drop 0.104% VDD and 0.152% VSS
route_5,eco2 (signoff of 07847ee's inputs on the route_5 eco2 files; --record),0.019,0,0.050,,,,SIGNOFF PASS: 29 passed; record renewed (max_delays_ns 80.7 with the new crossing bounds)
release_1,eco2 (make signoff of 95a4fa8 in a clean clone; then signoff run --release),0.019,0,0.050,0,0,1.1597e+06,SIGNOFF PASS: 30 passed with and without --release; same routed database as route_5; 56.474 mW; drop 0.10% VDD and 0.15% VSS
release_1_1,eco2 (make signoff of ef84b00 in a clean clone),0.226,0,-0.003,0,0,1.1549e+06,SIGNOFF FAIL: 25 passed; failed slack (hold at fast) clocks electrical record; reference bench 11 of 12 (test=history at 12.5 ns); proof 1 of 5; 56.90 mW; drop 0.12% VDD and 0.13% VSS; not released
eco_1_1,eco2 (both ECO rounds of 6b02dc4 on release_1_1's routed base; full signoff run with --record),0.063,0,0.050,,,1.1554e+06,SIGNOFF PASS: 29 passed; record renewed; 56.91 mW; mutants 27 of 30 and 18 of 20; not a clean checkout
candidate_1_1,eco2 (make signoff of 3b77155 in a clean clone; then signoff run --release and --record),0.063,0,0.050,0,0,1.1554e+06,SIGNOFF PASS: 30 passed with and without --release; --record wrote runs/signoff.csv unchanged; make signoff exit status 2 on the proof only; reference 12 of 12; 56.91 mW; drop 0.12% VDD and 0.13% VSS; not released
release_1_1b,eco2 (make signoff of 6d14740 in a clean clone; then signoff run --release and --record),0.063,0,0.050,0,0,1.1554e+06,SIGNOFF PASS: 30 passed; make signoff exit status 0 with every own check passing; proof 4 of 4 whole and 116 of 116 parts; reference 12 of 12 and 20791 words equal; same final database as candidate_1_1; 56.91 mW; released as 1.1
parasitics_correlation,6_report of release_1_1b base again with flow/set_rc.tcl and flow/final_corners.tcl (no new layout),-0.818,-6.40,-0.033,,,,flow final report equal to the signoff command's parasitics (-0.117 ns before); global-route estimate on 5_1_grt -0.256 ns (-0.037 before); setup at slow and hold at fast in the flow SDC
trial_1_2,eco2 (make signoff of the working tree at 2edc089 without the review fixes C3 to C5 and without the proof),0.294,0,0.050,0,0,1.0773e+06,"first layout with the release 1.2 tree; SIGNOFF FAIL on electrical (clock fanout 16, review row C3) and record; -0.434 ns before the ECO; clock power 15.78 mW, power 40.61 mW; clk_evt 1.930 ns and clk_link 0.935 ns mean at slow; clock slew 141.0 ps; own checks pass"
candidate_1_2,eco2 (make signoff of c96db1a in a clean clone),0.402,0,0.050,0,0,1.1167e+06,"SIGNOFF FAIL on the record only (29 passed); every own check passed; proof 4 of 4 whole and 116 of 116 parts; crossing check 123 of 123; reference 12 of 12 and 20791 words equal; +0.271 ns before the ECO; clock power 18.64 mW, power 43.76 mW; clk_evt 2.238 ns and clk_link 0.935 ns mean at slow; clock slew 106.4 ps; --record renewed runs/signoff.csv"
release_1_2,eco2 (make signoff of 13f60ec in a clean clone; then signoff run --release),0.402,0,0.050,0,0,1.1167e+06,"released as 1.2; SIGNOFF PASS: 30 passed, --release SIGNOFF PASS exit 0; make signoff exit status 2: proof parts stopped at 10800 s with 2 of 116 tasks undecided, both proven by themselves afterwards (7 of 7 as expected); every other own check passed; figures equal to candidate_1_2 (record check 18 of 18)"
