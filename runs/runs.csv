run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cells,area_um2,util_pct,loops_min_ns,commit,note
r01,detail_place,-0.137,-0.458,,,,62805,927113,60.5,0.638,55fa8c8,first full netlist; RTL with uncommitted edits
r02,detail_place,-0.208,-0.787,,,,55604,842525,60.6,0.586,e55cddd,DL2 register split; RTL with uncommitted edits
r03,detail_place,-0.273,-0.443,,,,55624,845751,60.4,0.605,2c00f4a,matched filter rework; RTL with uncommitted edits
r04a,detail_place,+0.076,0.000,,,,57898,866370,60.6,0.690,b9cdd0d,correlator products split; chain without hop buffers
r04,detail_place,+0.269,0.000,,,,57898,866370,60.7,0.832,5501613,same netlist as r04a; scan hops over 60 um buffered
r05,detail_place,+0.210,0.000,,,,57708,864600,60.5,0.543,d5f4770,clean checkout of committed RTL; ci-flow and the equivalence check pass
r06,detail_place,+0.052,0.000,,,,58076,872486,60.3,0.631,849fab1,clean checkout; sample counter on the registered valid; worst paths now in the matched filter
r07,detail_place,+0.014,0.000,,,,55466,834360,60.4,0.384,329f7fd,clean checkout; matched filter at 24 taps; tap group sums are the deepest paths
r08a,global_route,,,,33366,,,,,,a1ae4e4,flow and RTL with uncommitted edits; Metal5 core straps joined to the rails along their length wall off Metal2-4; global route fails
r08b,eco,-0.729,-13.885,+0.049,2,0,,,61.9,0.464,7a36bbd,RTL with uncommitted edits; straps gone and wider margins; ECO repair_design slows the reset tree; 24-level clock tree
r08,eco,+0.542,0.000,+0.024,0,0,64536,1004400,61.4,0.771,3ef7b82,clean checkout; first GDS; shallow clock tree; ECO had nothing to repair; own timing at slow +12% RC and fast -12% RC; sign-off slack +0.723 / hold +0.053 and layout checks pass
r09,signoff,+0.723,0.000,+0.053,0,0,66288,1004356,61.8,0.771,ab847f6,clean checkout; make signoff with --record; SIGNOFF PASS (29 passed); own checks pass; sign-off slack and hold at their corners
r10,signoff,+0.723,0.000,+0.053,0,0,66288,1004356,61.8,0.771,5bdc527,"clean checkout; make signoff; SIGNOFF PASS (30 passed, record compared); own checks pass; same layout figures as r09"
r11,signoff,+0.723,0.000,+0.053,0,0,66288,1004356,61.8,0.771,e932d99,"clean checkout; make signoff with the kit's extra DRC rules; SIGNOFF PASS (30 passed, record compared); own checks and their failing-input tests pass; stricter antenna deck clean on the r10 GDS"
r12,signoff,+0.674,0.000,+0.057,0,0,64979,999128,61.6,0.733,ce61d87,"clean checkout; make signoff with --record; SIGNOFF PASS (29 passed); own checks pass; closure review: strap pairs every 145.44 um, clock rule on Metal3-5, 447 pF decap, seed gap 240 um, hold margin 0.05 ns, no diodes on tied SRAM inputs"
r13,signoff,+0.674,0.000,+0.057,0,0,64979,999128,61.6,0.733,ef48ea1,"release 1.0; clean checkout; make signoff with --release; SIGNOFF PASS (30 passed, record compared, nothing pending); own checks and hand-off read-back pass; manifest written; CI 287 s"
r14,signoff,+0.674,0.000,+0.057,0,0,65065,1000870,61.5,0.733,20690bd,"release 1.1 ECO on the 1.0 final database; 86 cells added, 0 moved or removed, 175 nets rerouted; signoff on the ECO configuration: 30 passed, record failed (no row yet); own checks and ECO equivalence pass"
r15,signoff,+0.674,0.000,+0.057,0,0,65065,1000870,61.5,0.733,2649f16,ECO configuration with --record and the extra DRC rules; SIGNOFF PASS (30 passed); wrote the bsync-eco rows of runs/signoff.csv
r16,signoff,+0.674,0.000,+0.057,0,0,65065,1000870,61.5,0.733,eb5e365,"release 1.1; clean checkout; make signoff with --release; SIGNOFF PASS on bsync (30 passed) and bsync-eco (31 passed), record compared, nothing pending; own checks on both layouts, ECO equivalence and mutant proofs pass; 1.0 hand-off equal to r13 but for GDS time stamps; manifests written"
r17,signoff,+0.585,0.000,+0.052,0,0,65532,1002400,61.5,,cc44205,folded 1.1 sources on the flow; SIGNOFF FAIL on goals (die 2.4824e6 over its goal; power 94.97 mW over 84.6) and record (excepted endpoints); outline and pins then fixed to 1.1's
r18,signoff,+0.385,0.000,+0.036,0,0,66465,1021935,62.6,0.632,8917eb2,first gated layout (RTL of the gating work before its commit; same bytes as 8917eb2); 76.51 mW; SIGNOFF FAIL on record only (29 passed)
r19,,,,,,,,,,,,"not recorded; no run record, row of this table or commit message in the history names r19, so its stage and figures are unknown"
r20,signoff,+0.443,0.000,+0.071,0,0,66687,1024867,62.7,0.663,6719c9f,"record run on the gated layout with the SRAM clock pins on buffer_16 parents; SIGNOFF PASS (29 passed) with --record, runs/signoff.csv renewed; 76.54 mW; placed cells and utilization from the record of r21 and r22 (release 1.2, its closure table), which finds every sign-off figure of r20 to r22 equal to the last digit; area as those records give it (the row first carried 1024900, a rounding of 1.02487e+06)"
r21,signoff,+0.443,0.000,+0.071,0,0,66687,1024867,62.7,0.663,1c03660,"first release 1.2 run; clean checkout; make signoff with --release; SIGNOFF PASS (30 passed, record compared, nothing pending); own checks pass incl. droop (47.2 of 81.3 mV); layout equal to r20; 76.54 mW; then by hand: manifest, stage power, em-check, stricter antenna deck (no marker), drc with extra rules (pass)"
r22,signoff,+0.443,0.000,+0.071,0,0,66687,1024867,62.7,0.663,2df4e1c,"release 1.2; clean checkout; make signoff with --release; SIGNOFF PASS (30 passed, record compared, nothing pending); own checks pass incl. droop (47.2 of 81.3 mV) and the stricter antenna deck (no marker); figures equal to r20 and r21; 76.54 mW; manifest written; CI 7 min 5 s"
r23,signoff,+0.443,0.000,+0.071,0,0,66687,1024867,62.7,,d595944,"first 1.3 ECO layout (83 spare cells in 10 islands; 182 nets rerouted); ECO configuration with --only on the logic timing layout decks and goals groups; SIGNOFF FAIL on goals only (the bench's throughput was not measured since the bench was left out); every layout, timing and deck check passed; loops not run"
r24,signoff,+0.443,0.000,+0.071,0,0,66687,1024867,62.7,0.663,1e0e2e7,"record run of the ECO configuration on the reviewed 1.3 layout (82 spare cells in 9 islands; 177 nets rerouted), with the bench patch of a4b2d76 applied; SIGNOFF PASS (30 passed) with --record; bsync-eco rows of runs/signoff.csv; 76.55 mW; not a clean checkout"
r25,,,,,,,,,,,a4b2d76,"release 1.3 attempt on a clean checkout; the 1.2 part gave SIGNOFF PASS (29 passed; the lock check not applicable, since the clone stood apart from the locked files) and its project checks passed; the machine was shut down during the ECO configuration's sign-off, so it has no verdict, and its log was lost with the machine; no figure is taken from it"
r26,signoff,+0.443,0.000,+0.071,0,0,66687,1024867,62.7,0.663,9fcbd67,make signoff in the working tree on a new machine; 9fcbd67 with eco-paths (fdbb4cd) and the bench patch of c4dad5e taken in before the ECO part; SIGNOFF PASS on bsync (30 passed) and bsync-eco (31 passed); every project check passed on both layouts; 1.3 hand-off equal to r27's but for the GDS; 112 min 33 s
r27,signoff,+0.443,0.000,+0.071,0,0,66687,1024867,62.7,0.663,c4dad5e,"release 1.3; clean checkout; make signoff with --release; SIGNOFF PASS on bsync (30 passed) and bsync-eco (31 passed), lock checked, record compared, nothing pending; 1.2 hand-off equal to its manifest; project checks pass on both layouts; 82 spare cells, 177 nets rerouted, 6 masks changed; 76.55 mW; manifest 1.3 written; 94 min 22 s"
r28,detail_route,+0.061,0.000,+0.058,0,0,,,62.8,0.351,5bc4f35,"trial of release 1.4: the folded 1.3 RTL at 6.25 ns on the 1.2 floorplan and flow, run before the fold was committed; placement -0.209 ns (CORDIC stage 4, dec_valid), tree +0.184, routed +0.061 by the flow's extraction; worst paths by class in runs/r28_trial_1_4.rst"
r29,detail_route,+0.105,0.000,+0.059,0,0,,,,0.351,5bc4f35,"r28 with 0.35 ns of setup margin in timing repair; tree +0.188 ns, no gain, since repair cannot shorten the deep stages"
r30,detail_route,+0.052,0.000,+0.061,0,0,,,,0.646,5bc4f35,"r28 synthesized at high effort with 0.3 ns more setup uncertainty; not taken"
r31,detail_route,+0.224,0.000,+0.056,0,0,,,,0.444,5bc4f35,"r28 synthesized with 0.4 ns more setup uncertainty on clk_core; taken (c753977)"
r32,cts,+0.045,0.000,+0.099,,,,,,0.414,5bc4f35,"SRAM clock pins given a negative latency for the tree builder to build as skew; the tree ignored it (same latencies as r28), and without the one-level move the tree fell to +0.045 ns; not taken"
r33,detail_route,+0.326,0.000,+0.086,0,0,,,63.0,0.501,06ad6dc,"r31 with the SRAM clock pins three nets up the tree; SRAM reads +0.53 ns; sign-off's slack, clocks, electrical, power and ir checks passed: setup +0.558 ns slow, hold +0.090 ns fast, 86.06 mW, IR 0.27%; droop 53.3 of 107.2 mV; 142 MHz power 76.92 mW (make power-grade); current density 0.741 of the limit"
r34,detail_route,+0.015,0.000,+0.053,0,0,,,,0.734,5bc4f35,"r28 synthesized with 0.7 ns more setup uncertainty; not taken"
r35,detail_route,+0.254,0.000,+0.069,0,0,,,,0.489,fc29b8d,"r33 with the tree's skew bound at 0.10 ns; insertion 1.664 ns mean and skew 0.244 ns at the slow corner, both worse than r33 (1.447 and 0.258); not taken"
r36,signoff,+0.462,0.000,+0.040,0,0,,1045720,,1.054,fc387fe,"the RTL changes of fc387fe (NCO carry select, context write data, derotator gain, correlator and detector duplicates), sign-off's timing, power and drop checks only; flow estimate +0.351 ns; worst path the DL2 read into east_q, whose macro output now fed three registers; 88.04 mW; not taken"
r37,signoff,+0.528,,+0.066,0,0,,,,1.053,fc387fe,"r36 without the third DL2 register; sign-off's slack check only (the run was stopped after it); the clk_core tree had 10 levels and 1.705 ns of mean insertion with 0.307 ns of skew, over the clock targets; not taken"
r38,detail_route,+0.140,0.000,+0.032,0,0,,,,1.186,fc387fe,"only the NCO and burst control changes kept; mean insertion 1.702 ns and skew 0.309 ns, over the clock targets; not taken"
r39,signoff,+0.568,0.000,+0.084,0,0,,1036600,,0.491,a094a09,"the 1.3 RTL with the flow of 1.4 (synthesis margin, read SRAM clocks three nets up, decap from r33); record run of sign-off's timing, power, drop, placement, routing and bench checks (--record); flow estimate +0.416 ns; 86.13 mW; IR 0.26%; droop 53.3 of 108.7 mV; insertion 1.446 ns, skew 0.252 ns"
r40,signoff,+0.568,0.000,+0.084,0,0,68154,1036607,63.2,0.491,fcf4729,"first release 1.4 attempt; clean checkout; make signoff with --release; SIGNOFF PASS (30 passed, lock checked, record compared, nothing pending); two project checks failed on faults of their own (scan shift check's link depth, the report proof's undriven clear inputs); 86.13 mW, 76.99 mW at 142 MHz; 73 min 13 s"
r41,signoff,+0.568,0.000,+0.084,0,0,68154,1036607,63.2,0.491,08f1d2c,"release 1.4; clean checkout; make signoff with --release; SIGNOFF PASS (30 passed, lock checked, record compared, nothing pending); every project check passed; sign-off figures equal r40's and r39's, hand-off equal to r40's but for the GDS; 86.13 mW at 160 MHz, 76.99 mW at 142 MHz; droop 53.3 of 108.7 mV; manifest 1.4 written; 75 min 52 s"
r42,signoff,,,,,0,,,,,713d1db,"sign-off's drc check alone without the release bar on r41's final GDS and DEF: the kit's extra rules, 862 rules, no marker, 28 min 9 s"
r43,signoff,+1.358,0.000,+0.084,0,0,,1036610,,,3b86247,"first sign-off of bsync_142 (clk_core 7.04 ns) on the working tree's rebuild of the 1.4 layout (DEF byte-equal to r41's), with --record and without the release bar: SIGNOFF PASS (29 passed), the extra DRC rules included; 76.56 mW against 84.6; 45 min on 4 threads"
r44,signoff,+0.568,0.000,+0.084,0,0,68154,1036607,63.2,0.491,9225ab1,"release 1.4.1; clean checkout; make signoff with --release; SIGNOFF PASS on bsync and on bsync_142 (30 passed each, lock checked, record compared); the layout of r41 (DEF and netlist byte-equal, GDS equal but for dates); views bounded by the flat block (-0.19 to -0.01 ns slow); every project check passed but the droop estimate's fast verdict (140.6 of 87.7 mV), listed in signoff/pending; 76.56 mW at 142 MHz by sign-off; manifest 1.4.1 written; 69 min 3 s"
r45,detail_route,,,,,103785,,,,,002d7d7,"first 1.5 trial on the working tree before 002d7d7: Via2 to Via4 of the rail stacks in two rows with cuts 0.22 um apart and the LEF's via resistance in every stage; 103,785 cut spacing markers (ADJACENTCUTS needs 0.29 um); stopped"
r46,eco,+0.058,0.000,+0.163,1,0,,,65.1,0.406,002d7d7,"cuts 0.29 um apart, routed clean; the LEF's via resistance in every stage gave a clk_core tree of 8 to 11 levels and 1.727 ns mean insertion (clock report fails over 1.5 ns); 4,697 nets rerouted by the ECO; partial sign-off (s26a) stopped before its drop analysis"
r47,eco,+0.225,0.000,+0.165,1,0,,,64.9,0.478,002d7d7,"the tree built on the platform's via estimate: 8 to 9 levels but 1.620 ns, since placement had moved on the LEF's value; not taken"
r48,signoff,+0.475,0.000,+0.170,1,0,73251,1080306,65.1,0.513,002d7d7,"placement and tree on the platform's estimate, repairs from the tree on at the LEF's; partial sign-off (s26b: timing, clocks, power, drop): 86.93 mW, insertion 1.435 ns, skew 0.226 ns, IR 0.19%; droop passes (fast 114.5 of 159.2 mV, slow 42.7 of 92.1 mV); correlation +0.008 ns; 5,337 hold cells"
r50,signoff,+0.475,0.000,+0.170,1,0,73251,1080306,65.1,,eb42cdb,"record run of r48's layout on both configurations (13 checks each, --record): 86.93 mW at 160 MHz and 77.26 mW, setup +1.265 ns at 142 MHz; runs/signoff.csv renewed"
r49,signoff,,,,,0,,,,,002d7d7,"sign-off's drc check alone without the release bar on r48's final GDS and DEF (equal to r51's): the kit's extra rules, 862 rules, no marker, 24 min 18 s"
r51,signoff,+0.475,0.000,+0.170,1,0,73251,1080306,65.1,0.513,eb42cdb,"release 1.5; clean checkout; make signoff with --release; SIGNOFF PASS on bsync and on bsync_142 (30 passed each, lock checked, record compared, nothing pending); DEF equal to r48's; every project check passed, the droop estimate at both corners (fast 114.5 of 159.2 mV, slow 42.7 of 92.1 mV); 86.93 / 77.26 mW; views bounded (-0.19 to -0.01 ns slow); correlation +0.008 ns; manifest 1.5 written; 71 min 57 s"
r52,final,,,,,,,,,,f2999b5,"1.5 flow with uncommitted edits, r48's netlist; floorplan, placement and tree builder on the LEF's via resistance (r46 again): 8 to 11 levels, 2,109 tree buffers, clk_core mean insertion 1.727 ns, skew 0.249 ns"
r53,final,,,,,,,,,,f2999b5,"as r52 with placement on the platform's via resistance and the tree builder on the LEF's: 9 to 10 levels, 2,019 buffers, 1.656 ns, skew 0.282 ns"
r54,final,,,,,,,,,,f2999b5,"as r53 with sg13g2_buf_16 at the root: 7 to 8 levels, 1,904 buffers, 1.555 ns, skew 0.218 ns"
r55,final,,,,,,,,,,f2999b5,"as r52 with sg13g2_buf_16 at the root: 8 to 9 levels, 2,001 buffers, 1.667 ns, skew 0.317 ns"
r56,final,,,,,,,,,,f2999b5,"r53 with the clock wires' values set for the tree builder alone: tree equal to r53's, so the builder takes the session's values"
r57,final,,,,,,,,,,f2999b5,"r54 with the clock wires' values set for the tree builder alone: tree equal to r54's"
r58,final,,,,,,,,,,f2999b5,"slew-aim or root-buffer trial, settings not kept: 1.599 ns"
r59,final,,,,,,,,,,f2999b5,"as r54 with the leaves' slew aim at 112 ps: 7 to 8 levels, 1,918 buffers, 1.513 ns, skew 0.308 ns"
r60,final,,,,,,,,,,f2999b5,"as r55 with the aim at 128 ps: 7 to 8 levels, 2,026 buffers, 1.503 ns, skew 0.373 ns"
r61,final,,,,,,,,,,f2999b5,"as r55 with the aim at 144 ps: 7 to 8 levels, 2,050 buffers, 1.512 ns, skew 0.298 ns"
r62,final,,,,,,,,,,f2999b5,"slew-aim or root-buffer trial, settings not kept: 1.547 ns"
r63,final,,,,,,,,,,f2999b5,"slew-aim or root-buffer trial, settings not kept: 1.711 ns"
r64,final,,,,,,,,,,f2999b5,"slew-aim or root-buffer trial, settings not kept: 1.580 ns"
r65,final,,,,,,,,,,f2999b5,"slew-aim or root-buffer trial, settings not kept: 1.581 ns"
r66,detail_route,,,,,,,,,,f2999b5,"slew-aim trial stopped in detailed routing on a pin the router could not reach; not taken"
r67,eco,,,,,,,,,,f2999b5,"1.5 flow with hold margins of 0.10 ns (tree, global routes) and 0.08 ns (ECO): 395 hold cells"
r68,eco,,,,,,,,,,f2999b5,"margins 0.13 / 0.11 ns: 2,171 hold cells"
r69,eco,,,,,,,,,,f2999b5,"margins 0.15 / 0.13 ns: 3,286 hold cells"
r70,eco,,,,,,,,,,f2999b5,"calibrated global-route estimate, margins 0.115 / 0.106 ns: 2,111 hold cells, the ECO padded 1,546 for ends that met its margin narrowly and rerouted 2,974 nets"
r71,signoff,+0.560,0.000,+0.110,,,,,,,f2999b5,"r70 without the hold repair's padding: 564 hold cells, 3 in the ECO; partial sign-off 86.32 mW; droop fails at the fast corner (114.1 of 112.3 mV in c11r05, needs 0.112 ns)"
r72,signoff,+0.506,0.000,+0.127,20,0,68492,1039640,63.1,,65bca01,"planned layout: Via3, Via4 and TopVia1 of the rail stacks in four, four and two rows, hold margins 0.128 / 0.117 ns, no padding; partial sign-off (corners, parasitics, slack, clocks, electrical, power, ir): 86.20 / 76.62 mW, 819 hold cells (7 in the ECO, 14 nets rerouted), IR 0.22%; droop passes (fast 100.2 of 126.7 mV, slow 38.6 of 97.7 mV); timing correlation fails at the fast corner (+0.014 ns)"
r73,signoff,+0.528,0.000,+0.113,2,0,,,,,65bca01,"r72 without the new stacks, for their cost: 86.12 mW, IR 0.234%; timing correlation fails as on r72 (+0.015 ns)"
r74,signoff,,,,,0,,,,,65bca01,"sign-off's drc check alone without the release bar on r72's GDS: the kit's extra rules, no marker, 20 min 30 s"
r75,signoff,+0.426,0.000,+0.129,20,0,69117,1043610,63.3,0.528,9d22c39,"the corners' extraction with nominal resistance, calibration refitted; make signoff in the working tree: bsync SIGNOFF PASS, bsync_142 failed only record (r72's figures); every project check passed, correlation +0.005 ns; 86.20 / 76.61 mW; 833 hold cells (9 in the ECO, 18 nets rerouted); setup under the 1.5 floor of +0.475 ns"
r76,signoff,+0.576,0.000,+0.129,20,0,69117,1043703,63.3,0.531,f67c5d3,"r75 with setup repaired in the ECO up to 0.485 ns (28 cells resized, 9 hold cells, 91 nets rerouted and 238 from parts of their wires); make signoff --record in a copy of the working tree: SIGNOFF PASS on both configurations, every project check passed but equiv-release (no git history in the copy; passed on r75); 86.19 / 76.61 mW, +1.366 ns at 142 MHz; runs/signoff.csv renewed"
r77,signoff,+0.576,0.000,+0.129,20,0,69117,1043703,63.3,0.531,bb47ae2,"release 1.6; clean checkout; make signoff with --release; SIGNOFF PASS on bsync and on bsync_142 (30 passed each, lock checked, record compared, nothing pending); DEF equal to r76's; every project check passed, the droop estimate at both corners (fast 100.0 of 127.8 mV, slow 38.5 of 108.0 mV), correlation +0.005 ns, synchronizers 2.1e7 years at the slow corner and 6.25 ns; 86.19 / 76.61 mW; 833 hold cells; views bounded (-0.19 to -0.01 ns slow); manifest 1.6 written; 93 min 3 s"
r78,handoff,,,,,,,,,,f67c5d3,"weak clock driver case of r76's views, copies of the hand-off scripts that drive clk_core and clk_fab by sg13g2_buf_1: at most +0.062 ns over the block at a data port with ideal clocks and +0.107 ns with propagated ones at the slow corner, +0.137 ns at the reset ports; +0.014, +0.026 and +0.036 ns at the fast corner"
r79,signoff,,,,,0,,,,,f67c5d3,"sign-off's drc check alone without the release bar on r76's final GDS and DEF (equal to r77's): the kit's extra rules, 862 rules, no marker, 72 min 36 s on 2 threads beside the release run"
r80,synth,,,,,,58087,841850,,,bb47ae2,"area audit of release 1.6 (make area-audit): standard cells 841850 um2 by unit and kind, 2976 registers keep an enable behind a clock gate; runs/r80_area_audit.rst"
r81,synth,,,,,,57202,830812,,,bb47ae2,"synthesis trial, margin 0.0 ns: 11038 um2 less, all in the deep datapath units"
r82,synth,,,,,,57569,834745,,,bb47ae2,"synthesis trial, margin 0.2 ns: 7105 um2 less"
r83,synth,,,,,,57149,834592,,,bb47ae2,"synthesis trial, high effort: 7258 um2 less"
r84,synth,,,,,,54846,814552,,,bb47ae2,"synthesis trial, FIFO words and report entries without their own enable behind the clock gate: 27298 um2 less"
r85,final,,,,,,,,,,bb47ae2,"release 1.6 rebuilt from a clean clone of bb47ae2 (make final, 4 threads): final DEF and netlist byte-equal to r77's, GDS content equal"
r86,eco,+0.484,0.000,+0.118,,,,,,0.503,342fad0,"first 1.7 layout: restarting estimator alone on the derived outline (die 1984.32 x 1243.62 um); estimator class +0.492 ns at the slow corner"
r87,signoff,+0.558,0.000,+0.129,,0,,,,0.549,bbeb1a1,"estimator and enables (FIFOs to matched filter); sign-off partial: 86.98 mW; clock report failed, mean insertion 1.622 ns; droop passed; decap targets taken from it"
r88,eco,+0.452,0.000,+0.118,,,,,,,bbeb1a1,"r87 at high synthesis effort: 752513 um2 of cells, 86.38 mW by sign-off's power"
r89-r126,eco,,,,,,,,,,643e12f,"tree trials on the final RTL: placement draws, cluster size and diameter, skew limit, root and leaf cells, slew aim, SRAM levels; mean insertion 1.459 to 1.794 ns; table in runs/r85_layout_1_7.rst"
r127,signoff,+0.467,0.000,+0.124,,0,,,,0.727,ece26ee,"buf_4 over the leaves, draw 2, outline and pins kept: insertion 1.481 ns skew 0.264 ns; sign-off partial record run: DL2 read +0.467 ns under the 0.475 floor, 86.47 mW"
r128,signoff,+0.568,0.000,+0.134,,0,60260,956808,,0.727,b4e861c,"SRAM read clocks four levels up: sign-off partial runs with --record on both configurations (160 MHz +0.568 ns 86.82 mW; 142 MHz +1.358 ns 77.17 mW), hold +0.134 ns against a need of 0.106 ns; insertion 1.482 ns skew 0.293 ns; 1142 hold cells; ECO 640 buffers, 251 resized, 2455 nets routed again"
r130,signoff,+0.568,0.000,+0.134,1,0,60260,956808,62.8,0.727,313219c,"first release run of 1.7 on a clean checkout, make signoff with --release: SIGNOFF PASS on bsync and bsync_142 (30 passed each) on r128's layout, but make spares stopped on a script error (list_spares.py unpacking the floorplan check's LEF reader); mended in 4a780e3, repeated as r134"
r131,signoff,,,,,0,,,,,313219c,"sign-off's drc check alone without the release bar on r128's GDS (DEF equal to r130's and r134's): the kit's extra rules, 862 rules, no marker, 85 min 56 s on 2 threads beside the release runs"
r132,handoff,,,,,,,,,,313219c,"weak clock driver case of r128's views (clock and data ports driven by sg13g2_buf_1, func.sdc): up to +0.068 ns (ideal) and +0.098 ns (propagated) at data ports slow, +0.131 ns at the reset ports; +0.017 / +0.029 / +0.046 ns fast"
r133,global_route,,,,,,,,,,313219c,"global-route calibration on the 1.7 layouts: r51's fit on r87 hold +0.0030/0.0154 ns, setup +0.0047/0.0978 ns (mean/95th); refit on r87 +0.0030/0.0163 and +0.0015/0.1029 on r87, +0.0016/0.0091 and -0.0037/0.1010 on r128; setup spread misses its aim, refit not applied"
r134,signoff,+0.568,0.000,+0.134,1,0,60260,956808,62.8,0.727,4a780e3,"second release run of 1.7 on a clean checkout: SIGNOFF PASS on bsync and bsync_142 (30 passed each) on r128's layout, make spares passed, but equiv-units failed on six units whose registers lost their own enable and test-equiv-units on its seeds copy; stopped in its last checks; mended in 3364082"
r135,signoff,+0.568,0.000,+0.134,1,0,60260,956808,62.8,0.727,3364082,"release 1.7; clean checkout; make signoff with --release; see runs/r135_release_1_7.rst"
r136,signoff,+0.326,0.000,+0.127,,,,,,,3b74951,"first layout of the mended RTL; sign-off's timing, crossing and structure checks alone: all passed; worst setup the core reset's path into mac_in_ready (+0.326 ns), registers +0.479 ns"
r137,final,,,,,,,,,,b6dc3bb,"make mtbf on r136's layout with the samplers listed: the first edge copy (0.688 ns to settle, 2.0e-3 years) and the counter clears (1.127 and 1.680 ns) under the block's 100,000 years; reset_edge and the clears taken last follow"
r138,final,,,,,,,,,,11efbd3,"make reset-order first run: the SRAM hold's sampler on the buffered reset net, lead -0.241 ns at the slow corner; from 848d5c0 it takes the synchronizer ahead of the tree (+1.047 / +0.410 ns)"
r139,signoff,,,,,,,,,,848d5c0,"first whole make signoff of 1.8: stopped in the hand-off (mac_in_ready arcs on both clocks; then views 0.29 ns more pessimistic than the block at clk_fab ports, clk_fab's root 608 um from its port); root moved beside the port in 59ae28c"
r140,signoff,,,,,,,,,,59ae28c,"make signoff: sign-off's rtl check could not map the FIFO words read as a memory ($mem_v2); CI mutants 25 of 30 on the same commit; words as registers in e0f6deb"
r141,final,,,,,,,,,,e0f6deb,"placement draws 1 to 5: clk_core mean insertion 1.620, 1.628, 1.537, 1.493, 1.523 ns (skew 0.223 to 0.335 ns); draw 4 alone meets 1.5 / 0.30 ns and is kept (1e78b03)"
r142,signoff,+0.225,0.000,+0.128,,0,60205,959083,63.1,0.632,1e78b03,"make signoff with --record in the working tree: SIGNOFF PASS on bsync and bsync_142 (29 passed each; 160 MHz +0.225 ns at the core reset's path into mac_in_ready, registers +0.477 ns, 87.08 mW; 142 MHz +1.015 ns, 77.40 mW); make mtbf misses on the SRAM hold's sampler (3.5e+4 years, slow 6.25 ns)"
r143,signoff,+0.515,0.000,+0.097,,,,,,,1e78b03,"trial in a clean clone: single-port SRAM clocks two levels up instead of four; the SRAM hold's sampler 2.812 ns (make mtbf passes) but fast hold +0.097 ns and mean insertion 1.499 ns; not taken"
r145,final,+0.217,0.000,+0.118,,,,,62.9,0.632,af9341b,"ECO trials on r142's routed layout (make final, each about 2 min): the clock pin buffer takes seed banks 0 and 2 from 230 to 137 ps at the slow corner; setup repair alone on the SRAM hold's sampler's paths, held to 3.0 ns, sized nine cells and left 2.437 ns after routing; with a buffer behind the gate that drives the five SRAM enables (0.87 ns of slew) and two cells sized, 3.020 ns; kept in af9341b"
r146,signoff,+0.225,,+0.127,,,,,,,af9341b,"signoff run --only slack,electrical,clocks on af9341b's layout: SIGNOFF PARTIAL, 3 passed (setup +0.225 ns, hold +0.127 ns); make checks pass (clock pin slew 137 / 91 / 64 ps at slow / typ / fast); make mtbf passes (the SRAM hold's sampler 3.019 ns, 6.2e+6 years; block 4.2e+6 years at slow 6.25 ns); make timing-correlation fails at +0.011 ns on the context SRAM's read path (tolerance 0.010 ns), as on r142"
r144,signoff,+0.225,0.000,+0.128,,0,60205,959083,63.1,0.632,2251605,"make signoff SIGNOFF_ARGS=--release on a clean clone (127 min): SIGNOFF PASS on bsync and bsync_142 (30 passed each, lock checked, record compared), the layout of r142 (stage summaries equal); project checks failed (exit 2): final_checks (clock pin slew 172 ps at typ), lockstep 38 of 40 and test-lockstep-rules (the lists of 2251605, mended in c1fc152 and ccd10a2), timing-correlation (+0.011 ns on the context SRAM's read path), mtbf (the SRAM hold's sampler 3.5e+4 years); superseded by the ECO of af9341b"
r147,signoff,+0.225,0.000,+0.127,,0,60208,959157,63.1,0.632,af9341b,"make signoff SIGNOFF_ARGS=--record in the working tree on af9341b's layout: SIGNOFF PASS on bsync and bsync_142 (29 passed each; 160 MHz +0.225 ns, hold +0.127 ns, 87.10 mW; 142 MHz +1.015 ns, 77.41 mW); runs/signoff.csv written"
r148,signoff,+0.225,0.000,+0.127,,0,60208,959157,63.1,0.632,e122f97,"release 1.8: make signoff SIGNOFF_ARGS=--release on a clean clone (117 min): SIGNOFF PASS on bsync and bsync_142 (30 passed each, lock checked, record compared, nothing pending), final DEF equal to r147's; every project check passed but timing-correlation (+0.011 ns on the context SRAM's read path, tolerance 0.010 ns) and test-timing-correlation, which starts from it; exit status 2"
r149,signoff,+0.225,0.000,+0.127,,0,60208,959157,63.1,0.632,12dc988,"make signoff on a clean clone (115 min): SIGNOFF PASS on bsync and bsync_142 (30 passed each), hand-off equal in content to r148 (18 of 18 files); every project check passed but timing-correlation (+0.011 ns on the context SRAM read path, tolerance 0.010 ns), whose test then did not run; exit status 2"
r150,signoff,+0.225,0.000,+0.127,,0,60208,959157,63.1,0.632,6201631,"make signoff on a clean clone (89 min) with the tests added after 1.8: SIGNOFF PASS on bsync and bsync_142 (30 passed each), hand-off equal in content to r148 (18 of 18 files); the unit benches with their mutants, wb_skid with test-bench-cases and tap-regs with test-tap-regs passed; every project check passed but timing-correlation (+0.011 ns, tolerance 0.010 ns), whose test then did not run; exit status 2"
