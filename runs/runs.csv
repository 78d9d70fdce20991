run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,cells,note
r01_w6,f320960+W6,synthesis,-220,-35789,,,,4437,30626,window depth trial (ideal clocks)
r01_w8,f320960,synthesis,-144,-41491,,,,4673,32383,window depth trial (ideal clocks)
r01_w12,f320960+W12,synthesis,-122,-31050,,,,5138,35525,window depth trial (ideal clocks)
r02,1a0241a,place_detail,-54,-54,22,0.098 (placement),,5891 (scan),36461,first placement on the designed floorplan; ideal clocks; utilization 52.9 %
r03,2c6ad5c,place_detail,-32,-32,24,,,,36732,MBIST compare in two cycles; placed WNS from -223 ps to -32 ps (ideal clocks)
r04,2c6ad5c,final + full sign-off,+57 (SS),0,+17 (FF),0,857 (3 classes),6768,45166 placed,first full sign-off: FAIL on structure; crossings (stale row); drc; record
r05,dc1653a,final + full sign-off,+24 (SS),0,+17 (FF),0,0,6798,45796 placed,SIGNOFF PASS; via stacks of eight rows; macros streamed as empty outlines
r06,ee556f1,final + full sign-off,+23.7 (SS),0,+16.8 (FF),0,0,6798,45796 placed,SIGNOFF PASS with the outline goal (36801 um2); figures equal to r05
t1,ee556f1+synthesis margin,final + slack check,+53.6 (SS),0,+15.9 (FF),0,,,36895 synthesized,synthesis times cells 5 % late; judged at route with the sign-off slack check alone
r07,1ff7980,final + full sign-off + release,+53.6 (SS),0,+15.9 (FF),0,0,6679,44162 placed,SIGNOFF PASS and release PASS; netlist isolation check failed on clamps with swapped inputs (check fixed)
r08,bdd0306,final + full sign-off + release + views + ci,+53.6 (SS),0,+15.9 (FF),0,0,6679,44162 placed,release 1.0: SIGNOFF PASS and release PASS; every own check passes; layout equal to r07
r09,f5aba4b,ECO final + full sign-off + release,+30.4 (SS),0,+15.9 (FF),0,0,6681,44187 placed,first release run of revision 2: FAIL on size; equiv; gatesim (no synthesis of the new RTL); every other check passed
r10,a366a55,ECO final + full sign-off + release,+30.4 (SS),0,+15.9 (FF),0,0,6681,44187 placed,SIGNOFF PASS; release FAIL on record alone (new figure not in runs/signoff.csv); figures recorded
r11,148db10,ECO final + full sign-off + release + views,+30.4 (SS),0,+15.9 (FF),0,0,6681,44187 placed,SIGNOFF PASS and release PASS; own checks pass; check-views stopped on the flow's DEF path (script fixed)
r12,e6d73d9,ECO final + full sign-off + release + views + ci,+30.4 (SS),0,+15.9 (FF),0,0,6681,44187 placed,release 1.1 (revision 2 by ECO on release 1.0): SIGNOFF PASS and release PASS; every own check passes
r13,8fac18d,grade synthesis + placement + tree + route (trial),+32.8 (SS after tree repair; +26.3 at global route),0,+14.3 (FF),0,1 (rule check),6021 scan netlist,37202 synthesized,plan run of the 0.9 GHz grade: no endpoint fails at SS after the tree; route stopped on the rule-check marker of releases 1.0 and 1.1
r14,09b1fee,grade full build + full sign-off (development),+48.3 (SS),0,+16.4 (FF),0,0,6734,45514 placed,SIGNOFF PASS (30 checks) after two fixed stops (tie net name; pins placed anew); own checks pass after their folders were fixed; figures recorded
r15,bf88612,grade full build + full sign-off + release + views + ci,+48.3 (SS),0,+16.4 (FF),0,0,6734,45514 placed,release 2.0 (0.9 GHz grade): SIGNOFF PASS and release PASS; every own check passes; release 1.1 rebuilt equal to its digests
r16,0ab02f4,grade rebuilt at 8 threads from a clean clone (make GRADE=g900 release-2.0),+33.8 (SS flow estimate),0,+17.0 (FF flow estimate),0,0,6734,45514 placed,release 2.0 rebuilt equal to the digests of run r15
r17,16c78d9,ECO plan: nets of 2.0 and trial metal-only ECO timed before the netlist patch,+43.9 (SS through the spares; flow extraction),0,+134.0 (FF through the spares),0,0,6734,45514 placed,first patch failed equivalence on 188 registers (release on the emptied compare); second patch with the emptied mask passed screen and equivalence
r18,5d422ce,metal-only ECO of revision 3 + full sign-off + release + views + ci,+48.3 (SS; +53.9 through the spares),0,+16.4 (FF),0,0,6734,45514 placed,release 2.1 (revision 3 on four spares of 2.0): SIGNOFF PASS and release PASS in the second pair after the record of the wire length; 0 cells added/removed/resized/moved; every own check passes; releases 2.0 and 1.1 rebuilt equal to their digests
r19,e1b7fdb,release steps of 2.1 repeated in clean clones after the bench file-list fix + .ci/run in its own clean clone,+48.3 (SS; +53.9 through the spares),0,+16.4 (FF),0,0,6734,45514 placed,release 2.1: SIGNOFF PASS and release PASS at the first attempt; every figure and the layout digests equal to run r18; make ci passed on a clean checkout in 17.9 minutes
r20,644918b,first full build of revision 3 with the fixes of 3.0 + both sign-offs with --record + own checks + tables + views,+15.6 (SS 0.9 GHz); +154.6 (SS 0.8 GHz),0,+17.9 (FF),0,0,6817,45886 placed,release 3.0 development sign-off: SIGNOFF PASS of both parts with the lock applied; every own check passes; 1.1 2.0 and 2.1 rebuilt equal to their digests; first build with the flow of 2.1 had 3 keep-out shapes and 82 clamp enable cells on VDD_SW
r21,e8b0179,release run of 3.0 from a clean checkout beside the project: full build + both sign-offs and release bars + own checks + views + tables + reports + rebuilds of 1.1 2.0 2.1,+15.6 (SS 0.9 GHz); +154.6 (SS 0.8 GHz),0,+17.9 (FF),0,0,6817,45886 placed,release 3.0: SIGNOFF PASS and release PASS for both parts with the lock applied; 0.8 GHz release bars killed once by the out-of-memory handler and passed when run again; every figure and the layout equal to run r20; .ci/run passed on a clean clone of f061bcc (python3-tk added) in 19 minutes
r22,c658e8f,first build of the 4-bank derivative oec_top_b4 + its sign-off with --record + own checks + tables; 8-bank parts signed off on 3.0's layout in the tree,+74.9 (SS func),0,+13.0 (FF),0,0,6123,40353 placed,derivative development: SIGNOFF OPEN with frozen the only open item (tool: the frozen check cannot read 3.0's DEF under the derivative's top; check-pin-order passes); every own check passes; route stage stopped once on an M2 end-of-line marker (follow-pin via array at the keep-out) before the via trim
r23,02aecee,release run of 4.0 from a clean checkout beside the project: derivative build + sign-off and release bars + own checks + views + tables + reports + make ci + release-3.0 + rebuilds of 1.1 2.0 2.1,+74.9 (SS func),0,+13.0 (FF),0,0,6123,40353 placed,release 4.0: SIGNOFF OPEN (30 passed; frozen open as a tool row) and release bars SIGNOFF FAIL on frozen alone; every other step passes; layout and figures equal to run r22; .ci/run passed on a clean clone of 319725e in 32 minutes
r24,3577aa2,frozen item tried again with signoff 1.6d: derivative build + release-3.0 + sign-off with --release + check-pin-order; probe with a start DEF renamed to the derivative's top,+74.9 (SS func),0,+13.0 (FF),0,0,6123,40353 placed,same stop (yosys: Module oec_top_b4 not found) so frozen stays a tool row; release bars SIGNOFF FAIL on frozen alone (30 passed); probe: pin_order 0 changes once the start names oec_top_b4; layout equal to release 4.0
r25,2dcc4d4,release run of 4.1 from a clean checkout beside the project: derivative build equal to release 4.0 + make GRADE=b4 signoff with the release bars + own checks + scan_shift power + views + tables + make ci + release-3.0; both 8-bank parts signed off again,+74.9 (SS func),0,+13.0 (FF),0,0,6123,40353 placed,release 4.1: SIGNOFF PASS with the release bars (30 passed; no frozen table; 21 faults); pin order check passes and fails on its three bad inputs; 8-bank parts SIGNOFF PASS with 3.0 figures; make ci side by side 17 minutes; layout equal to release 4.0
r26,1215d85,SRAM clock taps: both parts built to final with the new tap stage + skew checks + floorplan check + skew bad input + derivative equivalence + 8-bank sign-off slack and electrical; the same on the sources of 4610e99,+33.5 (SS flow 0.9 GHz); +53.7 (SS flow derivative),0,+16.0 (FF flow),0,0,,46621 placed,clk skew 21.1 ps and port skew 9.9 ps on the 8-bank layout (31.7 and 20.8 before) and 21.4 and 12.5 ps on the derivative (36.8 and 17.8 before); 8-bank clk skew above 18 ps; every SRAM input hold at FF higher
r27,86731da,first full build of release 5.0 (TX buffer at a pointer + repair margin 50 ps + beat register strip + SRAM taps + bounded tree) + sign-off of all three configurations with --record + own checks + class tables + tables,+115.2 (SS 0.9 GHz func and func_off); +254.2 (SS 0.8 GHz); +91.2 (SS derivative),0,+16.6 (FF); +17.9 (FF derivative),0,0,6876,46055 placed; 40373 placed (derivative),release 5.0 development: SIGNOFF PASS for oec_top_g900 oec_top and oec_top_b4 with the lock applied; every own check passes; clk skew 17.3 and 17.8 ps and port skew 9.1 and 8.7 ps at sign-off; derivative outline regrew once until its core was kept; power 67.5 mW at 0.9 GHz (66.9 in 3.0)
r28,86731da,release run of 5.0 from clean checkouts beside the project: both layouts + the three sign-offs with the release bars + own checks + power runs + views + digests of 5.0 + release-3.0 release-4.0 + tables + make ci with an empty HOME,+115.2 (SS 0.9 GHz); +254.2 (SS 0.8 GHz); +91.2 (SS derivative),0,+16.6 (FF); +17.9 (FF derivative),0,0,6876,46055 placed; 40373 placed (derivative),release 5.0: SIGNOFF PASS with the release bars for oec_top_g900 oec_top and oec_top_b4; every own check passes; layouts equal to the 5.0 digests and every figure equal to run r27 (mutants 28/30 by the main bench); releases 3.0 and 4.1 rebuilt equal; make ci 1226 s
r29,cacca07,first build of release 5.1 (region clock gate enable reset to 0 + region_clock_off assertion + clamp data input from the netlist) + sign-off of both 8-bank parts with --record + own checks + class table + tables,+69.0 (SS 0.9 GHz func); +68.7 (SS 0.9 GHz func_off); +207.7 (SS 0.8 GHz),0,+16.7 (FF),0,0,6886,45757 placed,release 5.1 development: SIGNOFF PASS for oec_top_g900 and oec_top with the lock applied; every own check passes; old RTL fails all 16 bench runs on region_clock_off; region assignment test passes and its pin-name rule fails; make ci on 05ff173 failed the four-state checks on the new assertions (mended in 7f3237a); derivative equal to the 5.0 digests
r30,cacca07,release run of 5.1 from clean checkouts beside the project: both layouts + the three sign-offs with the release bars + own checks + power runs + digests of 5.1 and 5.0 + region assignment test + views + tables + make ci with an empty HOME + release-3.0 release-4.0,+69.0 (SS 0.9 GHz func); +68.7 (SS 0.9 GHz func_off); +207.7 (SS 0.8 GHz); +91.2 (SS derivative),0,+16.7 (FF); +17.9 (FF derivative),0,0,6886,45757 placed; 40373 placed (derivative),release 5.1: SIGNOFF PASS with the release bars for oec_top_g900 oec_top and oec_top_b4; every own check passes; 8-bank layout equal to the 5.1 digests and the derivative to 5.0 and 5.1; every figure equal to run r29 (mutants 28/30 by the main bench; 19 faults); releases 3.0 and 4.1 rebuilt equal; make ci 2302 s
