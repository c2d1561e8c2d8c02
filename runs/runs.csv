run,stage reached,wns_ns,tns_ns,hold_ns,overflow_tracks,drc,area
synth_first,synthesis,-1.19 (estimate),,,,,1.218 mm2 cells (117199 cells with macros)
place_trial_1,placed timing,-10.355,-14599.458,0.467,,,1.846 mm2 cells
place_trial_2,trial global route,-7.440,-36666.043,0.084,238054,,1.594 mm2 cells
place_u3_3,trial global route,-6.760,-26791.831,0.045,184599,,1.243 mm2 cells (95015 synthesized)
place_u3_4,trial global route,-9.217,-13425.108,0.100,290423,,1.059 mm2 cells (75760 synthesized)
place_u3_5,trial global route,-6.295,-15072.067,0.029,300825,,1.049 mm2 cells (75342 synthesized)
place_groups_6,trial global route,-3.625,-2880.911,0.217,209261,,1.123 mm2 cells (74637 synthesized with units kept)
place_groups_7,timing repair (stopped at its area bound),,,,,,
place_groups_8,trial global route,-3.687,-5242.842,0.456,232470,,0.945 mm2 cells (74637 synthesized)
place_groups_9,trial global route,-3.638,-5894.571,0.458,231443,,0.936 mm2 cells (74637 synthesized)
place_groups_10,trial global route,-2.503,-3565.260,0.450,339391,,0.964 mm2 cells (74637 synthesized)
place_groups_11,electrical repair (legalization failed),,,,,,
place_groups_12,trial global route,-2.469,-3234.677,0.461,314197,,0.943 mm2 cells (74637 synthesized)
synth_u4,synthesis,-1.27 (estimate),,,,,104032 cells with macros
synth_u3,synthesis,-1.01 (estimate),,,,,95015 cells with macros
synth_u3_reworked,synthesis,-0.20 (estimate),,,,,75342 cells with macros
faces_1,trial global route,-2.230,-1995.957,-0.166,288157,,73009 cells synthesized (split key load)
backend_trial,detailed route (stopped by the router after 3 rounds),-6.06 (extracted),-26503,0.018 (fast),271610,349349 router violations,run on an earlier trial placement
place_south_base,trial global route,-2.230,-1995.957,-0.166,288157,,73009 cells synthesized (base rebuilt to write its outline figures)
place_south_1,trial global route,-2.362,-2113.187,0.502,358809,,73009 cells synthesized (south-edge revision on the base netlist)
south_1,trial global route,-2.362,-2113.2,0.502,358809,,south-edge revision of faces_1 netlist
strips_1,trial global route,-3.353,-2721.405,0.462,206822,,73009 cells synthesized; median over three seeds 197874 tracks
south_2,trial global route,-4.375,-3569.838,0.458,304834,,south-edge revision of strips_1 netlist
ports_1,trial global route,-2.330,-290.948,0.445,208621,,71647 cells synthesized
ports_1_unfenced,trial global route,-0.440,-7.764,-0.298,143103,,ports_1 netlist without region fences (scratch copy); detailed route of it stopped after 8 iterations at 88038 violations
fences_1,trial global route,-0.785,-33.309,-0.330,142478,,0.943 mm2 cells; fence-free with engine padding
fences_2,global route after tree and repair (detailed route stopped at iteration 2),-5.444 (global-route estimate),-10359.8,0.024,209251,201527 at iteration 2,placed: WNS -0.674 TNS -153.236 hold -0.315 util 0.503; after tree -1.017
fences_3,trial global route,-0.630,-95.252,-0.325,175376,,placed at 41781b6; util 0.501; densities 0.634/0.611/0.599
pass_1,GDS (whole sign-off stopped: netlist unreadable),-2.813 (extracted),-2050.539,0.133,164608 (after tree),116633,RTL a183e71; 1.056 mm2 routed cells; buffer trees named buffer and net alike
pass_2,GDS and whole sign-off (whole-2),-2.881 (extracted),-2671.773,0.128,165096 (after tree),121963,RTL a183e71 flow e0a06c2; placed WNS -0.392 util 0.499; routed util 0.565 (1.066 mm2)
south_3,trial global route,-0.683,-36.768,-0.429,256341,,south-edge revision of the a183e71 netlist without fences (CI run of b4edd3f); densities 0.700/0.687/0.812 util 0.545
stitch_1,detailed route (CI: three iterations),-0.475 (placed),-4.658 (placed),-0.295 (placed),155565,226013,landing check of ba8459f: share-aware scan stitching; routed netlist has no joined share cone (15644 registers)
south_4,trial global route,-0.742,-63.894,-0.285,246837,,south-edge revision in the landing check of ba8459f; densities 0.698/0.686/0.821 util 0.544
outline_1,trial global route,-0.736,,-0.323,125720,,stitch_1 flow in the outline of the RTL freeze (H 1996.48 um); util 0.460
single_1,trial global route,-1.560,-995.096,-0.313,83415,,rows one 62 um channel apart; all logic above the upper row but cells allowed in the channel
single_2,trial global route,-3.309,-5121.222,-0.277,117114,,single_1 with a 120 um channel
single_3,trial global route,-2.066,-944.675,-0.295,116219,,single_2 with the upper row turned to R0
single_4,trial global route,-1.492,-507.471,-0.287,64025,,channel under blockage; strips over the lower data macros open
single_5,trial global route,0.046,0.000,-0.265,33955,,everything below the upper row under blockage; densities 0.604/0.673
single_6,trial global route,0.146,0.000,0.456,21693,,single_5 with a 40 um channel; densities 0.586/0.656
single_7,trial global route,0.047,0.000,0.431,37432,,single_6 with both check macros first in their rows
single_8,trial global route,0.002,0.000,0.392,43655,,single_5 without engine padding
single_9,trial global route,0.034,0.000,0.449,30310,,single_6 with both check macros third in their rows
strip_1,trial global route,-0.075,-1.325,0.353,37436,,single_6 with the strip under the notch held to 75% by a partial blockage; densities 0.602/0.564
strip_2,trial global route,0.076,,,22213,,the same at 80%; densities 0.603/0.570
strip_3,trial global route,0.090,,,22822,,the same at 88%; densities 0.587/0.617
pass_3,GDS,-2.047 (extracted),-4333.483,0.136,37436,39,one logic region; everything below the upper row blocked; 39 router markers all at the notch pins
pass_3b,GDS,-1.743 (extracted),-1564.375,0.153,,39,pass_3 with the strip under the notch held to 88%; sign-off subset: routing 29 met3 spacing; key pins and lower-row read data unbuffered
pass_3c,GDS,-0.936 (extracted),-211.913,0.096,39488,39,channel and south strip rows open after global placement; 94 logic cells below the upper row
pass_4,GDS and whole sign-off (whole-4),-0.613 (extracted),-138.145,0.138,31955,39,29a3d86; routed util 0.487 (1.002 mm2); whole-4: setup -0.549 ns; DRC and LVS clean; routing 1376 met3 faults at macro edges
ring_1,GDS and sign-off routing check,-0.747 (extracted),-138.287,0.161,,39,pass_4 with 0.5 um met3 keep-outs along the macros' top and bottom edges; sign-off routing passes
pass_5,GDS and whole sign-off (whole-5),-0.747 (extracted),-138.287,0.161,34755,39,5da41f3; routed util 0.490 (1.008 mm2); routed densities 0.620/0.709; placed setup +0.006 hold +0.084
south_6,trial global route,0.177,0.000,0.309,53369,,south-edge revision of the pass_5 placement (scratch copy of 5da41f3); densities 0.655/0.684 util 0.491; 563 of 563 pins kept
land_7,detailed route (CI: three iterations),0.006 (placed),0.000 (placed),0.084 (placed),34118,39,landing check of 0567299 in a fresh clone: 24 of 24 steps in 27 min; routed netlist has no joined share cone (15427 registers); south trial 53369
signoff_8,GDS views and whole sign-off (make signoff),-0.667 (sign-off),-84.71 (sign-off),0.156 (sign-off),,,clean checkout of 0567299 in 37 min: SIGNOFF OPEN with 27 passing (slack and electrical open); figures equal to whole-5; routed floorplan check fails on the strip under the notch (0.709)
repair_1,GDS,-0.627 (extracted),-4.805,0.158,,39,pass_5 flow without the keep-the-gates restriction on the repairs after the tree (scratch copy); share check 0 of 15450; routed netlist proved equal to the RTL
area_1,GDS,-1.655 (extracted),-164.987,0.136,,39,pass_5 flow with the placed repair's price of area tripled and its area bound at 10% (scratch copy); worse
pass_6,GDS and whole sign-off (whole-6),-0.627 (extracted),-4.805,0.158,34755,39,dc2a5f4; identical to repair_1; routed util 0.487 (1.001 mm2); densities 0.617/0.704; whole-6: setup -0.793 ns on 18 endpoints; antenna 1 net at ratio 400.00 of 400
land_8,detailed route (CI: three iterations),0.006 (placed),0.000 (placed),0.084 (placed),34118,39,landing check of dc2a5f4 in a fresh clone: 24 of 24 steps in 30 min beside a whole sign-off run
regions_1,trial global route,0.168,,,126891,,pass_4 flow with both bus ports in inclusive regions by their pins (scratch copy); densities 0.609/0.540; not taken
effort_1,GDS,-0.721 (extracted),-136.917,0.149,,39,pass_4 flow with the router's highest repair effort (scratch copy); no gain; not taken
holdmargin_1,GDS,-0.930 (extracted),-166.507,0.133,,39,pass_4 flow with a hold margin of 0.05 ns instead of 0.1 (scratch copy); no gain; not taken
pass_7,GDS,-1.046 (extracted),-10.496,0.166,31958,39,pass_6 flow with the placer given the layer adjustments (placed +0.129/+0.431; overflow from scratch copy e1); not taken
stock_3,trial global route,,,,8309,,pass_7 placement with the stock 0.2 on met1 to met4 (scratch copy)
skew_1,GDS,-1.916 (extracted),-11.111,0.148,,39,pass_6 flow with the 72 read registers clocked 1.1 ns late (scratch copy); worst a write path over a detour; not taken
eco_1,GDS (from pass_6 routed),-1.071 (extracted),-5.662,0.157,,39,ECO procedure with unconditional antenna repair and a second round for limits (scratch copy); sign-off subset: setup -1.200 ns; antenna 1 net at 400.00
rrt_1,ECO (from pass_6 routed),-0.065 (router's extraction),,0.092,,39,router's own routed repair (scratch copy); 46 pins at or over limits; not taken
vadj_1,GDS,-0.245 (extracted),-3.527,0.137,30382,39,pass_6 flow with met2 0.2 and met4 0.0 kept back (scratch copy); 1 pin over limits; crossing nets 249928 um
h1,GDS,-0.434 (extracted),-2.680,,,39,vadj_1 with met1 0.3 (scratch copy); 4 pins over limits; not taken
rrt_2,GDS (from vadj_1 routed),-0.269 (extracted),-3.709,0.102,,39,router's own routed repair in place of the ECO round (scratch copy); no gain; not taken
bufp_1,GDS,-0.808 (extracted),-45.730,0.164,,39,pass_6 flow with a buffer at every port (scratch copy); sign-off electrical: 4 ports unbuffered
eco_2,GDS,-0.381 (extracted),-15.257,0.342,,39,vadj_1 and bufp_1 with unconditional antenna repair at 30% after routing (1095 diodes) and hold margin 0.1 (scratch copy); not taken
c2,ECO,-2.481 (after first round),-35.8,0.110,,39,every port buffer kept at its size (scratch copy); 111 pins over limits after routing; not taken
c3,GDS,-0.534 (extracted),-25.128,0.122,27831,39,vadj_1 with input port buffers kept and ECO limits round and OpenROAD antenna stage (scratch copy); placed -0.109/-1.083 hold 0.628; 0 pins over limits
pass_8,GDS and whole sign-off (whole-7),-0.534 (extracted),-25.128,0.122,27831,39,a044630; identical to c3; whole-7: setup -0.501 ns at outputs; 3 entropy inputs without a port buffer; antenna passes
c3b,GDS (from c3 ECO),-2.135 (extracted),-39.694,0.122,,39,second ECO round with port buffers and a 10% margin under slew and load limits (scratch copy); 48 nets touched; one rerouted 1 mm round; not taken
c3c,GDS (from c3 ECO),-0.534 (extracted),-25.128,0.122,,39,second ECO round with port buffers (scratch copy); 14 nets touched; identical to pass_9
c3m,GDS (from c3 ECO),-0.534 (extracted),-25.120,0.122,,39,c3c with a 3% margin under slew and load limits (scratch copy); sign-off electrical: 7 slew pins over; not taken
c3m8,GDS (from c3 ECO),-0.534 (extracted),-25.124,0.122,,39,c3c with an 8% margin under the slew limit (scratch copy); sign-off: 7 slew pins over (worst 1.598 ns); setup -0.501 ns; not taken
pass_9,GDS and whole sign-off (whole-8),-0.534 (extracted),-25.128,0.122,27831,39,c5a51b3; placed -0.109/-1.083 hold 0.628; routed util 0.484 (0.966 mm2); densities 0.613/0.696; whole-8: SIGNOFF OPEN 27 pass; setup -0.501 ns (outputs) -0.281 ns (internal); 7 slew pins at 1.505-1.534 ns
own_9,own checks on the final layout of pass_9,,,,,,c5a51b3 main build by hand (the steps of make signoff after the sign-off run): floorplan check FAIL strip 0.696 (listed); shares 0 of 15255; scan flush 16 of 16 (141 s); four-state reset pass; clock-pin slew worst 1.032 ns slow 0.590 ns fast none over; equivalence of final.v proved (10.5 s)
land_9,detailed route (CI: three iterations),-0.109 (placed),-1.083 (placed),0.628 (placed),27831,39,landing check of 2e2369a in a fresh clone with an empty HOME: 24 of 24 steps in 22 min; south revision placed 0.656/0.684 util 0.491 overflow 41813 setup -0.048
signoff_10,make signoff from a clean checkout,-0.501 (sign-off),,0.113 (sign-off),,0,2e2369a in 34 min: layout identical to pass_9; SIGNOFF OPEN 28 pass (record included); open slack and electrical; own checks: floorplan FAIL strip 0.696 (listed); shares 0 of 15255; scan flush 16 of 16 (149 s); four-state pass; clock-pin slew pass; equivalence pass
strip74,GDS,-0.305 (extracted),-4.566,0.164,27898,39,pass_9 flow with 74% of the strip under the notch open to global placement (scratch copy); placed -0.063/-0.304 hold 0.451; densities placed 0.588/0.604 routed 0.626/0.655; 0 pins over limits
strip68,GDS,-0.522 (extracted),-179.481,0.113,24488,39,pass_9 flow with 68% of the strip open (scratch copy); placed -0.035; densities placed 0.593/0.585; not taken
pass_10,GDS and whole sign-off (whole-9),-0.305 (extracted),-4.566,0.164,27898,39,552d8b1; identical to strip74; routed util 0.485 (0.968 mm2); densities 0.626/0.655; whole-9: SIGNOFF OPEN 27 pass; output setup -0.155 ns on 5 of 263; internal setup met; hold +0.161; 8 slew pins (worst 1.581 ns)
own_10,own checks on the final layout of pass_10,,,,,,552d8b1 main build by hand (the steps of make signoff after the sign-off run): floorplan check FAIL strip 0.655 (listed); shares 0 of 15274; scan flush 16 of 16 (151 s); four-state reset pass; clock-pin slew worst 0.882 ns slow 0.473 ns fast none over; equivalence of final.v proved (12 s)
land_10,detailed route (CI: three iterations),-0.063 (placed),-0.304 (placed),0.451 (placed),27898,39,landing check of 22f85d9 in a fresh clone with an empty HOME: 24 of 24 steps in 19 min; south revision placed 0.656/0.676 util 0.490 overflow 47724 setup -0.069; 563 of 563 pins kept
views_1,hand-off views and view check (base),+0.013 at outputs; -0.134 inside (OpenSTA on the views; func slow),-0.414,0.164 (OpenSTA; fast),,,c0cde29 on the layout of pass_10 (no stage rerun); check_views PASS: abstract = GDS (655 of 655 pins; notch free); models within 14 ps of the flat design at outputs and 0.11-0.46 ns pessimistic at inputs (slow); with the SDC's derates within 2 ps at inputs and 0.10-0.39 ns pessimistic at outputs; netlist = DEF (110049 instances; 87726 of 87726 nets); both SDCs stand alone; check-views-bad catches all 4 planted faults
ir_edge_1,IR drop fed at the met5 strap ends (base),,,,,,33c940d on the layout of pass_10; typical; input activity 0.1 (464 mW): 0.08% per rail fed at the pins; 5.04% (90.8 mV) fed at the 55 strap ends of each net
south_r1,GDS and views (south revision; scratch of the current flow),-2.186 (flow) -1.904 (OpenSTA),-66.171,0.104,,39,flow of 552d8b1 at c0cde29; not the revision's layout; 563 of 563 pins off the south edge kept; check_views PASS after the abstract got ORIGIN 0 -62.56 (first run: SIZE over the key manager's strip)
south_7,trial global route,-0.069,-0.339,0.630,47724,,cba6a71 with the base's macro plan moved up by the strip (same as land_10); densities 0.656/0.676 util 0.490
south_8,trial global route,-0.082,-1.597,0.362,32528,,working copy of cba6a71 with the check macros at the west end of both rows; densities 0.610/0.613; one gap mouth spanned the band since global placement reads the upper row in the settings' order; rows sorted in a scratch copy: 0.602/0.641 overflow 36488 setup -0.160; not taken
south_9,trial global route,-0.063,-0.113,0.534,32103,,working copy of cba6a71 with each upper macro 40 um above the macro below it; densities 0.602/0.643; check macro top 34 um below the lowest east NVM pin; not taken
south_10,GDS,-0.416 (extracted),-22.303,0.133,33363,39,7cb6fa4 own macro plan (0.137 mm2 back); placed -0.057/-1.129 hold 0.718 densities 0.599/0.638 util 0.494; routed densities 0.634/0.690 util 0.527; 114 outputs miss setup in the flow; sign-off subset: placement macros grid routing antenna pass; output setup -0.150 on 8 of 263; 563 of 563 pins kept
south_11,GDS,-0.404,-16.567,0.163,,3 (sign-off; 0 by the flow),75f626e with four threads; base of the same build -0.456/-13.666 hold 0.157 and 5 sign-off spacing markers at the notch corner; revision routed densities 0.636/0.689 util 0.528 (limit 0.57); die 5261835 um2; pins 563 of 563 and 92 south pins in order; equivalent to the base with scan held off; shares 15217 registers none joined in both
r1,detailed route,,,,,103607,552d8b1 flow with notch blockage pulled back and cut resistances plus an inclusive region for u_nvm_port at its AHB pins (x 10 to 436 um; scratch copy); RAM port and NVM controller moved to x 1300 and 1030; 103607 router markers at the west edge (x 0 to 100 um); stopped; not taken
r2,trial global route,-0.438 (placed),-40.864 (placed),0.717 (placed),92561,,r1 with inclusive regions for both bus ports at their pins (scratch copy); densities 0.623/0.494; tightest at the upper row's first gap (162%); not taken
r3,GDS,-0.456 (extracted),-13.666,0.157,,0,552d8b1 flow with the notch blockage on met2 and met3 pulled back by 0.28 and 0.4 um and cut resistances in extraction (scratch copy); 0 router violations against 39; taken (946b7cc and 5af653f)
r4,global route,-2.608 (global route),-1034.766,0.039,65648,,r3 with an inclusive region for u_nvm_port between the pins and the engine (x 300 to 651 um; fill 0.5; scratch copy); placed -0.058 densities 0.622/0.485; 1362 gcell edges short; tightest east of the region (159%); stopped; not taken
r5,trial global route,-0.149 (placed),-3.527 (placed),0.301 (placed),73973,,r4 with the region at fill 0.25 (x 300 to 967 um; scratch copy); densities 0.600/0.568; tightest at the region's east edge (162%); not taken
r6,global route,-1.003 (global route),-24.275,0.106,,,r3 with the router's widening of long late nets (scratch copy); every figure equal to r3's; stopped; not taken
r7,GDS,-1.169 (extracted),-114.225,0.145,,0,r3 with placement timing the bus outputs at 0.5 ns less budget and the second ECO round on sign-off's extraction (scratch copy); first ECO round 93 limit pins and 1548 nets touched; 2.95 ns slew after detours at the upper row's first gap; not taken
r8,GDS and sign-off subset,-0.396 (sign-off),,,,0,r3 with registers that launch late output paths clocked one tree level up (only names without brackets matched; scratch copy); not taken
r9,GDS and sign-off subset,-0.140 (sign-off),,0.158,,0,r3 with 98 launch registers clocked one tree level up (scratch copy); sign-off output setup -0.105 on 4 outputs; inputs into ap_slot -0.140; 5 slew pins (1.599 ns); clocks FAIL (90 clock pins over 150 ps at typical); not taken
r10,global route,-1.003 (global route),-24.275,0.106,,,r3 with the router's register copies (scratch copy); every figure equal to r3's; stopped; not taken
r11,GDS and sign-off subset,-0.220 (sign-off),,,,0,r3 with the second ECO round on sign-off's extraction (scratch copy); own -0.455; sign-off electrical clean; output setup -0.220 on 20 outputs; inputs key_channel to keystore -0.167; taken (the ECO round)
r12,GDS,-1.169 (extracted),-114.225,0.145,,0,r11 with placement timing the bus outputs at 0.5 ns less budget (scratch copy); equal to r7; global route -0.914 against -1.003; not taken alone
r13,GDS and sign-off subset,-0.994 (sign-off),,,,0,r11 with pockets in the notch blockage (scratch copy); a detour after the second ECO round (3.18 ns slew); sign-off routing 5 spacing markers at the notch corner; not taken
r14,GDS and sign-off subset,-0.048 (sign-off),,0.157,,0,r13 with the placement margin of r12 (scratch copy); own -0.149/-3.244; sign-off electrical clean; output setup -0.017 on 1 output; inputs hsel to slot_block -0.048 on 13; clocks pass; routing 5 markers at the notch corner; taken (margin)
r15,GDS and sign-off subset,-0.048 (sign-off),,0.157,,0,r14 with the pocket strips given a design-rule width (scratch copy); same routing markers; not taken
r16,GDS and sign-off subset,-0.047 (sign-off),,,,0,r15 with setup and hold repair in the second ECO round (scratch copy); output setup met; 2 slew pins (2.181 ns) after a detour; not taken
r17,GDS and sign-off subset,-0.048 (sign-off),-3.244 (own),0.163,,0,r15 with pocket strips 3 um deep (scratch copy); same as r14 in timing and electrical; routing 5 markers at the notch corner (3 um is the spacing table's edge); not taken
r18,GDS and sign-off subset,-0.045 (sign-off),,0.163,,0,r17 with setup repair in the second ECO round (scratch copy); 325 nets touched; 2 slew pins (2.181 ns); output setup -0.045 on 2; not taken
pass_11,GDS and whole sign-off (whole-10),-0.425 (sign-off),,0.156 (sign-off),28391,0,bad0ef1 main build at 8 threads; own extraction -0.548/-5.359; routed util 0.485 (0.969 mm2); densities 0.628/0.6505; whole-10: SIGNOFF OPEN 28 pass; output setup -0.425 on 6 of 263; key_channel to key store -0.177 on 22; electrical routing DRC LVS antenna clocks IR pass; IR 0.10%; 254.1 mW
own_11,own checks on the final layout of pass_11,,,,,,bad0ef1 main build by hand (the steps of make signoff after the sign-off run): floorplan FAIL strip 0.6505 (listed); shares 0 of 15217; scan flush 16 of 16 (148 s); four-state reset pass on RTL and netlist (fault caught); clock-pin slew worst 0.434 slow 0.236 fast none over; equivalence of final.v proved (15 s); view check pass
land_11,detailed route (CI: three iterations),-0.030 (placed),,0.341 (placed),28391,,landing check of 1417b9f in a fresh clone with an empty HOME: 30 of 30 steps in 26 min beside whole-10; placed densities 0.591/0.603 util 0.454; south placed 0.609/0.599 util 0.494 setup +0.064 overflow 28222
south_12,GDS,-0.461 (extracted),-8.473,0.131,28222,0,bad0ef1 main build at 8 threads (VARIANT=south); routed util 0.527 (against 0.57); densities 0.645/0.646; view check pass
own_south_12,own checks on the final layout of south_12,,,,,,bad0ef1 main build by hand: floorplan pass (0.645/0.646); shares 0 of 15217; scan flush 16 of 16 (148 s); four-state reset pass on RTL and netlist (fault caught); clock-pin slew worst 0.457 slow 0.248 fast none over; equivalence of final.v with the RTL proved; routed pins 563 of 563 kept (moved pin caught); equivalence with the base's routed netlist proved (moved gate caught)
whole-south-1,whole sign-off (south revision),-0.324 (sign-off),,0.123 (sign-off),,0,bad0ef1 on layout south_12 with --record: SIGNOFF FAIL 27 pass; slack (scan_in[1] in func -0.324 on 6; ahb_ram_hrdata[13] -0.164) and electrical (2 slew pins worst 1.914 ns; 6 u_check01 outputs over 27.56 fF) failed and are listed since; frozen logic open (15480 changes); die 5261835 um2 goal met
land_12,detailed route (CI: three iterations),-0.030 (placed),,0.341 (placed),28391,,landing check of 555f597 in a fresh clone with an empty HOME: 30 of 30 steps in 24 min beside a release sign-off run
release-base,release sign-off (base),-0.425 (sign-off),,0.156 (sign-off),,0,signoff run --release on layout pass_11 at 555f597: SIGNOFF FAIL; 29 pass (record within 2% of whole-10); slack failed
release-south,release sign-off (south revision),-0.324 (sign-off),,0.123 (sign-off),,0,signoff run --release on layout south_12 at 555f597: SIGNOFF FAIL; 28 pass (record within 2% of whole-south-1); frozen logic slack and electrical failed
r19,GDS and sign-off subset,-0.233 (sign-off),,0.105 (sign-off),,0,flow of 071c670 with the test controls lifted in the limit rounds (scratch copy; base 8 threads); own -0.424/-8.437; limit rounds 4/3/0 pins; sign-off electrical pass (chk-base4); output setup -0.233 on 8 outputs; ahb_nvm_hwdata to the NVM queue -0.043 on 4; before the test-control fix electrical failed on scan_mode (1.739 ns); routed densities 0.629/0.652; taken
r19-south-a,GDS,-0.679 (extracted),-33.734,0.114,,0,revision from the base's routed logic (first try; 20 um check channel; limit round on the router's extraction); check macro outputs still over (buffers legalized 250 to 340 um away); not judged at sign-off
r19-south-b,GDS and sign-off subset,-1.056 (extracted),-49.983,0.109,,0,r19-south-a with the base's 40 um channel over the lower check macro; check macro outputs buffered 16 um away and none over; routed band 0.669 (fresh reading S8); sign-off frozen: every item passes (chk-south-frozen); channel not taken
r21,GDS (stopped in the last limit round),-0.754 (sign-off extraction),-25.7,0.099,,0,revision from the base's routed logic with the 20 um channel and the limit rounds (flow of 828dff2); rounds 17/11/7 pins at the slow corner; only the 7 check macro outputs left; each round chained another buffer on them (mended in 33b088d); stopped
land_13,detailed route (CI: three iterations),-0.030 (placed),,0.341 (placed),28391,,landing check of ee06177 in a fresh clone with an empty HOME: 30 of 30 steps in 31 min beside a make signoff run; the revision placed from the base's capped route
signoff_11,make signoff from a clean checkout (base),-0.425 (sign-off),,0.156 (sign-off),,0,ee06177 at 8 layout threads and 6 sign-off cores (52 min): final DEF byte for byte that of pass_11; SIGNOFF OPEN 28 pass (slack open as whole-10); views checked (pass and four planted faults caught); own checks 10 pass; floorplan fails on the strip 0.650 (listed)
signoff_south_1,make signoff from a clean checkout (south revision),-0.775 (sign-off),,,,0,ee06177 after signoff_11 in the same checkout; revision placed from the base's routed logic; frozen logic passes (the row then still listed); electrical open (6 check macro outputs up to 55.1 fF; 7 slew pins up to 1.823 ns); slack open (-0.775 on 265; outputs -0.167 on 13); routed 0.667/0.653 (utilization 0.542)
whole-south-2,whole sign-off (south revision),-0.775 (sign-off),,0.106 (sign-off),,0,ee5a94c with --record on the layout of signoff_south_1 (12 cores; 28 min): SIGNOFF OPEN 27 pass; frozen passes; slack and electrical open and listed; power 260.1 mW; die 5,261,835 um2
t1,GDS (revision),-1.069 (flow's extraction),-115.4,0.129,,0,revision with a tie of its own at each constant macro input and the base's sizes (flow of 56b1202 at REVISION_SIZES=base; four threads); first build stopped at sign-off's extraction (55 tie nets named as their ties had no parasitics); routed band 0.668 and strip 0.668 at detailed route
t2,GDS (revision),-1.520 (flow's extraction),-16.9,0.141,,0,t1 with synthesis's sizes (flow of 56b1202); 7106 cells back to synthesis's drive and 5635 repair cells to the smallest; band 0.650 and strip 0.646 at detailed route; sign-off --only frozen passes (5 of 5)
t3,last limit rounds (revision),-0.614 (sign-off extraction),-65.4,0.131,,0,the detour buffers of f58681c on the 15_limits database of signoff_south_1; first build without keeping the halves from the round's repair read -2.039 ns; the two detoured nets split in round 1 and no slew pin left
t4,GDS (revision),-0.613 (sign-off),-10,0.147 (sign-off),,0,the last limit rounds of f58681c on t2's 15_limits database (four threads); sign-off --only slack,electrical,frozen: frozen passes; setup -0.613 ns on 42 endpoints (key_data to the key store); output setup passes; electrical: 7 check macro outputs over their load limit (up to 49.45 fF) and no slew pin; band 0.652 and strip 0.649; utilization 0.532
land_14,detailed route (CI: three iterations),-0.030 (placed),,0.341 (placed),28391,,landing check of 2aa3a0e in a fresh clone with an empty HOME on a new machine: 30 of 30 steps in 28 min beside a make signoff run
signoff_12,make signoff from a clean checkout (base),-0.425 (sign-off),,0.156 (sign-off),,0,2aa3a0e on a new machine at 8 layout threads and 6 sign-off cores (52 min with the views): SIGNOFF OPEN 28 pass (slack open as signoff_11); own checks 10 pass; floorplan fails on the strip 0.650 (listed)
t5,last limit rounds (revision),-0.075 (sign-off),-0.242,0.147 (sign-off),,0,the rounds of 71204e5 (setup by sizes on sign-off's extraction) on t4's 15_limits database (four threads); flow's timer -0.625/-0.249/-0.206/-0.183 by round; sign-off --only slack,electrical,frozen: frozen passes; setup -0.075 on 8 endpoints (ahb_nvm_hready and hsize to the NVM window); electrical: the check macro's 7 outputs only (up to 49.89 fF); band 0.652 and strip 0.649
t6,last limit rounds (revision; stopped),,,,,,t5 with an area recovery by smaller sizes in round 1 (0.5 ns kept in hand); it resized no cell; stopped after two rounds; not taken
release-base-2,release sign-off (base),-0.425 (sign-off),,0.156 (sign-off),,0,signoff run --release on the base of signoff_12 (2aa3a0e; the base's final DEF of 71204e5 and 1127e9c is the same): SIGNOFF FAIL; 28 pass; slack failed
land_15,detailed route (CI: three iterations),-0.030 (placed),,0.341 (placed),28391,,landing check of 71204e5 in a fresh clone with an empty HOME: 30 of 30 steps in 38 min beside the revision's layout and sign-off
signoff_south_2,make signoff from a clean checkout (south revision),-0.075 (sign-off),-0.242,0.147 (sign-off),,2,71204e5 after its base (final DEF byte for byte signoff_12's); SIGNOFF FAIL 26 pass: drc (ct.1_b; two markers at one router via beside the SET_B contact of u_ring.config_value[0]) and record failed; slack and electrical open as t5; own: equivalence with the RTL could not run (REVISION_SIZES passed as an RTL parameter); floorplan band 0.652; the rest pass
signoff_south_3,make signoff (south revision; stopped),,,,,,477317e in the checkout of signoff_south_2 (the redundant via taken out whole): sign-off's routing check failed on met1 spacing at the same place (net1356); stopped before DRC and LVS ended
land_16,detailed route (CI: three iterations),-0.030 (placed),,0.341 (placed),28391,,landing check of 1127e9c in a fresh clone with an empty HOME: 30 of 30 steps in 33 min beside whole-south-3
whole-south-3,whole sign-off (south revision),-0.075 (sign-off),-0.242,0.147 (sign-off),,0,1127e9c with --record in the checkout of signoff_south_2 (12 cores; 38 min): SIGNOFF OPEN 27 pass; frozen DRC routing LVS pass; slack and electrical open and listed; power 254.5 mW; die 5261835 um2
signoff_south_4,make signoff (south revision),-0.075 (sign-off),-0.242,0.147 (sign-off),,0,1127e9c in the checkout of signoff_south_2 after whole-south-3 (base final DEF byte for byte signoff_12's): SIGNOFF OPEN 28 pass (record passes); slack and electrical open and listed; own checks 15 pass (equivalence with the RTL and with the base; scan flush 16 chains in 150 s; clock-pin slew 0.283/0.116 ns); floorplan fails on the band 0.652 (listed)
release-south-2,release sign-off (south revision),-0.075 (sign-off),-0.242,0.147 (sign-off),,0,signoff run --release on the revision of signoff_south_4 at 1127e9c (12 cores; 33 min): SIGNOFF FAIL; 28 pass (record within 2% of whole-south-3); slack and electrical failed
release-1.0,release,,,,,,commit fbaa8b8 names release 1.0: design flow and configurations of 1127e9c; base: signoff_12 SIGNOFF OPEN and release-base-2 SIGNOFF FAIL (slack); revision: whole-south-3 and signoff_south_4 SIGNOFF OPEN and release-south-2 SIGNOFF FAIL (slack and electrical); not signed off; misses listed in signoff/pending
land_17,detailed route (CI: three iterations),-0.030 (placed),,0.341 (placed),28391,,landing check of be8797a (release 1.0 named) in a fresh clone with an empty HOME: 30 of 30 steps in 27 min
ir_widths,IR drop fed at the met5 strap ends: width trials (base),,,,,,grid built again on the final database of pass_11 with the instance power of release 1.0's sign-off run of the base (254.1 mW) at 1.60 V; worse rail: 1.6 um 2.52%; 3.04 um 1.69% (1.68% with via4 at no resistance); 4 um 1.43%; 5 um 1.25%; 6 um 1.15%
ir_base_1,GDS (base),-0.543 (flow),-19.667,0.144 (flow),,0,c09857b at four cores: met5 straps 5 um; the three straps under 100 um without pins; macro grid halo 3 um (without it 13 router violations at bank 3's pins); no antenna net; make views and its check pass (VPWR 85 and VGND 83 pin shapes equal to the GDS)
ir-base,sign-off grid power ir (base),,,,,,--only grid power ir on ir_base_1 (c09857b; four cores; 24 min): grid passes; power 253.6 mW at the typical corner with each SRAM at 8 mW; drop 0.077% on each rail fed over the pins
ir_edge_2,IR drop fed at the met5 strap ends (base),,,,,,d037769 on ir_base_1 with the activity of ir-base; slow corner 1.60 V; 228.1 mW; fed at the 53 VPWR and 51 VGND strap ends 1.18% (18.9 mV) and 1.16% (18.6 mV) against 1.5%; fed at the pins 0.49% and 0.58%; check_ir_edge PASS and ir-edge-bad fails as it should
ir_cross,IR drop fed at the met5 strap ends: sign-off's solver (base),,,,,,OpenROAD on sign-off's database of ir_base_1 with the instance power of ir-base at 1.80 V: at the pins 1.38 mV as sign-off; at the strap ends VGND 14.1 mV (the flow's solver 17.7 mV) and VPWR 32.7 mV with the east ends left out by that solver (their last via4 is 40 um in); the flow's solver without those ends 36.8 mV
ir_south_1,last limit rounds (south revision; stopped),-1.493 (flow; round 1),-501.8,0.119 (flow; round 1),45550,0,c09857b at four cores on the base of ir_base_1: placed utilization 0.511 and strip 0.645 (release 0.502 and 0.607); trial global route 45550 tracks over 115% and 1631 gcell edges short; detailed route 1475 violations and 1648 antenna nets after six rounds in 28 min; cleared by the first ECO round (0 and 0); placed pins: 563 of 563 signal pins and 167 of 167 supply pin shapes at the edges as the base's; stopped in the second last limit round
ir_south_trial,IR drop fed at the met5 strap ends: trial (south revision),,,,,,release 1.0's final database of the revision with the grid of c09857b built again; sign-off's instance power of release 1.0 (254.5 mW at the typical corner) at 1.60 V: VPWR 1.20% (19.1 mV) and VGND 1.28% (20.5 mV) fed at the strap ends; worst at u_bank3_hi
abstract_south_1,final and GDS (south revision),-0.169 (flow),-6.356,0.141 (flow),,0,f6fbff5 to 83b74e2 (stages to 15_limits built at 1585a9f and kept with make -o): cells' abstract copied with 23 hidden contacts as mcon obstructions; placement unchanged; 0 router violations; no routed contact within 0.19 um of a hidden one (u_ring.config_value[0] 2.900 um from its own); base routed to detailed route only (0 faults); sign-off --only drc (drc-south): PASS 3 of 3 in 1621 s on 3 cores; rest of sign-off not run
e3,trial global route (scratch; base),-0.107 (placed),,,32317,,flow of 5463e40 without the read stage region at four threads: strips and port buffers at their pins; placed classes NVM in +0.14 out +0.608 and RAM in -0.107 out +0.564 (ideal clocks)
e1,trial global route (scratch; base),-0.397 (placed),-24.042,0.180 (placed),86738,,5463e40 at four threads: NVM read stage (2845 cells) in a region x 10 to 369 um in front of its pins at density 0.55; wall of congestion along the region's east face
e4,trial global route (scratch; base),-0.236 (placed),,,79795,,as e1 with the region at density 0.35 (x 10 to 575 um)
e5,trial global route (scratch; base),0.008 (placed),,,34504,,as e3 with 1.2 ns of the bus read data's budget kept back in placement; NVM read data +1.047 ns and RAM +1.234 ns placed (e3 +0.608 and +0.564; release 1.0's placement +0.662 and +0.628)
base1,global route (base),-0.581 (global route),-56.694,0.067 (global route),96727,,5463e40 with the read stage region: stopped at detailed routing
base2,last limit rounds (base; stopped),-1.003 (sign-off extraction; round 1),-44.0,0.155,,0,49b6deb: clock nets held to met3 and met4; tree 13 levels and 4.23 to 4.35 ns at the tree stage; sign-off's arrivals 4.6 to 5.2 ns; stopped in the first round
base3,final (base),-0.143 (sign-off extraction; round 4),-0.6,0.157,40720,0,b2a5f78: clock nets on every signal layer; key port +0.604 ns on sign-off's extraction of round 1 (release 1.0 -0.177 ns); the NVM read data left at -0.147 ns (the engine's bypass) and -0.095 ns (ap_slot)
k0,tree stage (scratch; base),0.003 (tree stage),0,0.101,,,b2a5f78 on base3's placement: stage-12 classes NVM read data +0.467 and RAM +0.418 ns; -useful_skew 0.3 (k1) gave the same
k2,tree stage (scratch; base),0.303 (tree stage),0,0.101,,,k0 with the read data repaired 0.6 ns tighter behind the tree: NVM +0.943 and RAM +0.940 ns; at 1.0 ns (k3) the inputs fell
base4,final (base),-0.064 (sign-off extraction; round 4),-0.2,0.151,41321,0,279cff5: rounds -1.095 (a key port detour of 2.4 ns after the first limit round) then -0.210 -0.086 -0.064; own extraction -0.216 ns
base5,last limit rounds (base; stopped),-2.302 (sign-off extraction; round 2),-918.0,0.156,41321,0,97b0c2b: the base's rounds buffer as well as size; the new buffers' nets went round the gaps; taken back
base7,final (base),-0.121 (sign-off extraction; round 4),-0.8,0.152,41321,0,de46ec6: the rounds' sizes aimed 0.1 ns past zero; taken back
base8,final (base),-0.064 (sign-off extraction; round 4),-0.2,0.151,41321,0,93ab260: final DEF byte for byte that of base4 (279cff5); trial overflow 35045; placed -0.052 ns; routed band 0.636 and strip 0.603
x2,global route (scratch; base),-1.010 (global route),-70.658,0.106,78032,,b2a5f78 with the read stage region taken out after global placement and the placement run again from there: trial overflow 70008
x4,global route (scratch; base),-3.440 (global route),-8927.863,-0.486,77787,,b2a5f78 with the NVM engine and its mask generator in a region x 500 to 1300 um: trial overflow 66271
x6,global route (scratch; base),-1.009 (global route),-169.126,0.055,48970,,b2a5f78 with a smaller read stage (the read data's cone and slot registers; 2331 cells) in a region 60 um off the west edge at density 0.45: trial overflow 41340; tree stage NVM read data +0.914 ns
c0,tree stage (scratch; base),,,,,,release 1.0's placement with the flow's tree: 10 to 12 levels; 3.73 to 4.00 ns (builder) and 0.267 ns of skew
c6,tree stage (scratch; base),,,,,,c0 with clkinv_8 and clkinv_16 allowed: 12 to 15 levels of inverters; 3.25 to 3.44 ns and 0.190 ns; not taken (equivalence and frozen check not run on it)
c10,tree stage (scratch; base),,,,,,placement of 49b6deb with the clock on every signal layer: 11 to 12 levels and 3.76 to 3.97 ns against 13 levels and 4.23 to 4.35 ns held to met3 and met4
s4,final (south revision; stopped),-0.452 (sign-off extraction; round 1),-62.5,0.139,59132,0,revision of 279cff5 on base4's netlist (scratch clone): router clean after the first ECO; no u_check01 output in the limit reports; NVM window in -0.453 and out -0.203 ns in round 1
signoff_base8,make signoff with --record (base),0.012 (sign-off),0,0.157 (sign-off),,0,SIGNOFF_OPTIONS=--record make signoff at 93ab260 on layout base8 (7 cores beside the revision's layout): SIGNOFF FAIL only because the pending rows of slack still stood; 28 pass; DRC LVS antenna routing electrical IR clocks mutants pass; own checks 15 pass (the sign-off step failed); IR fed at the strap ends 1.19% and 1.16%; power 254.5 mW
signoff_base9,make signoff (base),0.012 (sign-off),0,0.157 (sign-off),,0,make signoff at 05f8c87 on layout base8 after the slack and floorplan rows went: SIGNOFF PASS 30 checks; own checks 16 of 16 pass
south8,final and views (south revision),-0.554 (flow),-97.368,0.155 (flow),59132,0,make VARIANT=south gds views at 93ab260 on base8's routed netlist: placed 0.632 and 0.603; routed band 0.680 and strip 0.657; utilization 0.553; the last rounds held -0.452 ns from round 1 to round 4 on sign-off's extraction; trial overflow 52221
signoff_south8,make signoff with --record (south revision),-0.453 (sign-off),-62.68,0.147 (sign-off),,0,SIGNOFF_OPTIONS=--record make VARIANT=south signoff at 62f95f5 on layout south8: SIGNOFF FAIL 28 pass; electrical failed only on its pending row (u_check01's outputs now within their limit); slack open; frozen DRC LVS routing pass; power 259.2 mW
ci20,detailed route (CI: five iterations),-0.052 (placed),,0.322 (placed),35045,,landing check of 62f95f5 in a fresh clone with an empty HOME: 30 of 30 steps in 30 min beside signoff_south8; routed subset linosa_mee-base-capped open on its listed slack
release-1.1,release,,,,,,the commit titled "Release 1.1": design flow and configurations of 62f95f5; base: signoff_base9 SIGNOFF PASS (layout base8 of 93ab260); revision: signoff_south8 SIGNOFF FAIL on the stale electrical row with slack open (layout south8 of 93ab260); signoff run --release not run; not signed off as a whole
ci21,detailed route (CI: five iterations),-0.052 (placed),,0.322 (placed),35045,,landing check of 2d02a2b (release 1.1 named) in a fresh clone with an empty HOME: 30 of 30 steps in 27 min
base9,last limit rounds (base; stopped),-1.260 (sign-off extraction; round 1),-14.8,0.151,,0,make VARIANT=base gds views with the RTL of d32256c (flow of f1081c4): the first round's detour split found no midpoint outside keep-outs of macro_halo on every side for a key-port net in the gap beside u_bank1_hi and stopped the stage
base10,final and views (base),+0.027 (sign-off extraction; round 2),0.0,0.153,17422,0,RTL of d32256c with the flow of 57f58ff (detour keep-outs as the macros' blockages): round 1 -1.260 with 10 limit pins then +0.027 with none; placed -0.086 ns and band 0.621 / strip 0.516; routed band 0.651 and strip 0.552; utilization 0.485; 15.5 min at 8 threads from the placed stages on
signoff_base10,make signoff with --record (base),+0.025 (sign-off),0.0,0.153 (sign-off),,0,SIGNOFF_JOBS=6 SIGNOFF_OPTIONS=--record make signoff at 1379d0e on layout base10: SIGNOFF PASS; power 252.8 mW; block rates 12.0 and 12.0 (4.000 cycles a block read and write on both windows); mutants 26 of 30 and 19 of 20 in control; own checks 15 of 16 (the floorplan check fails on the band at 0.651); edge-fed IR 1.18% and 1.15%
south9,last limit rounds (south revision; views refused),-1.993 (sign-off extraction; round 4),-18.8,0.143,75095 (scratch),2489,make VARIANT=south gds views at 57f58ff on base10's routed netlist: placed band 0.649 and strip 0.522 with 70% of the strip open; detailed route 1425 violations at the band's corner by the notch; rounds -2.560 -2.276 -1.993 -1.993; views stage RCX-0577 (1284 faults); its sign-off stopped
base11,final and views (base),+0.012 (sign-off extraction; round 2),0.0,0.144,17223,0,RTL of d32256c with the flow of a533fe5 (scan stitching labels the queue's and merge bases' shares): rounds -1.115 (5 limit pins) then +0.012; placed -0.089 ns and band 0.621 / strip 0.516; routed band 0.651 and strip 0.551; utilization 0.485; share check clean on the final netlist
signoff_base11,make signoff with --record (base),+0.016 (sign-off),0.0,0.144 (sign-off),,0,SIGNOFF_JOBS=6 SIGNOFF_OPTIONS=--record make signoff at fe70edd on layout base11: SIGNOFF PASS; power 252.0 mW; block rates 12.0 and 12.0; mutants 26 of 30 and 19 of 20 in control; own checks 15 of 16 (the floorplan check fails on the band at 0.651); share check 15217 registers and 263 output bits with no violation; edge-fed IR 1.18% and 1.14%; scan flush 16 chains in 191 s
south10,final and views (south revision),+0.010 (sign-off extraction; round 1),0.0,0.115,25134,0,make VARIANT=south gds views at 62ffb92 (80% of the strip open) on base11's routed netlist: placed band 0.638 and strip 0.565; detailed route 0 violations in 192 s; routed band 0.667 and strip 0.607; utilization 0.536; views check pass
ci22,detailed route (CI: five iterations),-0.089 (placed),,0.397 (placed),17422,,landing check of fe70edd in a fresh clone with an empty HOME: 35 of 35 steps in 34 min beside the base's whole sign-off (signoff_base11); routed subset linosa_mee-base-capped open on its listed slack (-0.231 ns on 24 endpoints); seven planted faults of the share check caught
signoff_south10,make signoff with --record (south revision),+0.014 (sign-off),0.0,0.105 (sign-off),,0,SIGNOFF_JOBS=8 SIGNOFF_OPTIONS=--record make VARIANT=south signoff at 4b2286d on layout south10 (its slack row removed first): SIGNOFF PASS; frozen logic held to base11; power 254.2 mW; own checks 20 of 21 (the floorplan check fails on the band at 0.667); pins 563 of 563 and 167 of 167 supply shapes; equivalence with base11 and the RTL; share check clean; edge-fed IR 1.17% and 1.17%; scan flush 16 chains in 207 s
ci23,detailed route (CI: five iterations),-0.089 (placed),,0.397 (placed),17223,,landing check of b4d0151 (both revisions signed off) in a fresh clone with an empty HOME: 35 of 35 steps in 33 min; routed subset linosa_mee-base-capped open on its listed slack (-0.231 ns on 24 endpoints); trial global route 17223 tracks against 17422 in ci22 with the same flow
base12,final and views (base),+0.027 (sign-off extraction; round 2),0.0,0.157,,0,RTL of d32256c with the flow of 6d4bb86 (scan chains kept to one share domain; 2135 neighbours moved at stitching): first ECO from -0.092 ns and 16 limit pins; rounds -0.055 then +0.027 with no limit pin; routed band 0.649 and strip 0.555; utilization 0.485; detailed route 0 violations; share check (domain rule) clean on the final netlist: 15217 registers and 263 output bits
signoff_base12,make signoff with --record (base),+0.028 (sign-off),0.0,0.157 (sign-off),,0,SIGNOFF_JOBS=6 SIGNOFF_OPTIONS=--record make signoff at 48ff9a6 on layout base12: SIGNOFF PASS; power 252.6 mW; block rates 12.0 and 12.0; mutants 26 of 30 and 19 of 20 in control; own checks 16 of 16 (floorplan check passes: band 0.649 and strip 0.555); share check 15217 registers and 263 output bits with no violation; edge-fed IR 1.18% and 1.14%; scan flush 16 chains in 159 s
south11,final (south revision; not signed off),-1.286 (flow),-46.686,0.153 (flow),62943,1602,make VARIANT=south final at 6d4bb86 on base12's routed netlist (placement seed 1): placed band 0.641 and strip 0.567; global route before detailed routing 144693 tracks; detailed route 210514 violations after the first pass and 1505 where the router stopped (10 iterations in 32 min) within 40 um of the notch's inner corner; ECO rounds on that route; not signed off
south_draws,routability of the revision's placement (scratch),,,,,,scratch copies of 6d4bb86 at three or four threads on base12's netlist; the router's routability check (first-pass violations): seeds 1 2 3 on the detailed placement 174298 448225 39007 (only seed 3 routable) and after repair 216998 392680 50875; all engines unpadded 145057 34930 158379; NVM engine padded 2 478648 or 0 387218; 40% blockage over the corner's column 390057; 40 um keep-out at the corner 366390 in the real first pass; routability-driven placement trial 62943 (unchanged); 50% blockage 400 um west of the notch trial 132592
south12,final and views (south revision),+0.014 (sign-off extraction; round 3),0.0,0.102 (flow),31593,0,make VARIANT=south final at 47db648 (placement seed 3) on base12's routed netlist: placed band 0.639 and strip 0.563; global route before detailed routing 38278 tracks; detailed route 43373 685 290 0 in 131 s; rounds -0.705 (4 limit pins) -0.111 +0.014; routed band 0.685 and strip 0.615; utilization 0.549; share check clean
signoff_south12,make signoff with --record (south revision),+0.032 (sign-off),0.0,0.096 (sign-off),,0,SIGNOFF_JOBS=8 SIGNOFF_OPTIONS=--record make VARIANT=south signoff at 1945571 on layout south12: base built again first with the flow of 47db648 (final DEF netlist and GDS byte for byte base12's); SIGNOFF PASS 30 pass 4 n/a; frozen logic held to base12; power 258.3 mW; own checks 20 of 21 (the floorplan check fails on the band at 0.685); pins 563 of 563 and 167 of 167 supply shapes; equivalence with base12 and the RTL; share check clean under the domain rule; edge-fed IR 1.19% and 1.19%; scan flush 16 chains in 147 s
ci24,detailed route (CI: five iterations),-0.051 (placed),,0.447 (placed),15612,,landing check of 4ce2c75 in a fresh clone with an empty HOME: 36 of 37 steps in 36 min; check_floorplan_south failed on the revision's placed strip (0.655 against 0.65 with seed 3 on CI's capped-route base netlist) and is listed since; routed subset linosa_mee-base-capped open on its listed slack (-0.122 ns on 19 endpoints); the revision's capped route ended at 98861 violations
ci25,detailed route (CI: five iterations),-0.051 (placed),,0.447 (placed),15612,,landing check of b08e1eb (both revisions signed off: signoff_base12 and signoff_south12) in a fresh clone with an empty HOME: 37 of 37 steps in 35 min; listed: the base's trial overflow, the revision's placed strip (0.655) and the capped route's slack
