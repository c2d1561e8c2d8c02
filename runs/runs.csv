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
