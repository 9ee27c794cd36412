run,stage reached,checking depth,cells (buffers and ties aside),cells (all),WNS (ns),TNS (ns),worst hold (ns),overflow,DRC markers,area,record
synth-1,synthesis,4,63545,66309,0.003,,,,,,synth_1.rst
synth-depths,synthesis,2 to 6,54855 to 71707,57735 to 74368,,,,,,,synth_1.rst
place-1,global placement with scan,4,,66042,-0.293,-1.338,,,,die 2907.84 x 1939.14 um; 51.99% starting utilization,place_1.rst
route-stale,routed and filled (netlist of an older RTL),4,,66042,1.021,0,-0.452,0,0 after ECO,55.41% after routing,
full1,whole sign-off,4,60538,62938,1.204,0,0.065,0,0,die 5.5523 mm2; cells 1.7397 mm2,signoff_full1.rst
route-1,routed and filled,4,60538,62948,1.050,0,0.072,0,0,55.56% after routing,route_1.rst
full2,whole sign-off,4,60528,62938,1.204,0,0.065,0,0,die 5.5523 mm2; utilisation 55.56% after routing,signoff_full2.rst
clean-1,make signoff from a clean checkout (SIGNOFF PASS),4,60528,62938,1.204,0,0.065,0,0,die 5.5523 mm2; utilisation 55.56% after routing,signoff_clean.rst
full3,whole sign-off (skew budget in the SDC; bypass hold; reset stretch),4,61078,63435,1.162,0,0.057,0,0,die 5.5513 mm2; utilisation 55.76% after routing,signoff_full3.rst
clean-2,make signoff from a clean checkout (SIGNOFF PASS),4,61078,63435,1.167,0,0.073,0,0,die 5.5513 mm2; utilisation 55.70% after routing,signoff_clean2.rst
handoff-d2,hand-off views read back (make handoff),2,55088,57212,1.103,0,0.078,,0 (reserved-track DRC),die 2842.56 x 1893.78 um; 55.86% after routing,handoff_d2.rst
synth-2,synthesis,2,55088,57212,0.01,,,,,,synth_2.rst
d2,whole sign-off of the depth-2 layout (extra DRC rules in),2,55088,57202,1.103,0,0.078,0,0 (main and extra rules),die 5.3832 mm2; utilisation 55.86% after routing,signoff_d2.rst
clean-3,make signoff and make handoff from a clean checkout of 3c218aa (SIGNOFF FAIL: gatesim only; bench fault),2,55088,57202,1.103,0,0.078,0,0 (main and extra rules),die 5.3832 mm2; utilisation 55.86% after routing,signoff_clean3.rst
gatesim-clean3,gate-level runs of the fixed bench (d8903c2) on the clean-3 netlists (PASS),2,55088,57202,,,,,,,signoff_clean3.rst
clean-4,make signoff and make handoff from a clean checkout of f5b3d20 (SIGNOFF PASS; own checks and hand-off pass),2,55088,57202,1.103,0,0.078,0,0 (main and extra rules),die 5.3832 mm2; utilisation 55.86% after routing,signoff_clean4.rst
bench-clean4,bench coverage gate-level runs and mutants of 7d631b4 on the clean-4 netlists and layout (PASS; partial run),2,55088,57202,,,,,,,signoff_clean4.rst
rel-1,make signoff and make handoff from a clean checkout of the release commit ae42f0b (SIGNOFF PASS with the die-area goal; own checks and hand-off pass),2,55088,57202,1.103,0,0.078,0,0 (main and extra rules),die 5.3832 mm2; utilisation 55.86% after routing,signoff_rel1.rst
eco-1,ECO stage on the rel-1 layout (routed; 12 drivers over the fanout of 8),2,,305 added to the 1.0 layout,0.283 (stage),0,0.081 (stage),,0,die 5.3832 mm2,eco_1.rst
eco-2,ECO stage; partial sign-off of logic timing and layout (pass),2,,338 added to the 1.0 layout,0.074,0,0.039,,0,die 5.3832 mm2; utilisation 55.93%,eco_1.rst
eco-3,ECO stage with setup and hold repair by buffering (not kept),2,,418 added to the 1.0 layout,0.832 (stage),0,0.089 (stage),,0,die 5.3832 mm2,eco_1.rst
eco-4,ECO stage with repair by sizing; partial sign-off (pass),2,,339 added to the 1.0 layout,0.476,0,0.078,,0,die 5.3832 mm2; utilisation 55.93%,eco_1.rst
rel-1.1,make signoff and make handoff from a clean checkout of the release commit dd132a0: the ECO layout (SIGNOFF PASS with all goals; own checks and hand-off pass),2,55198,339 added to the 1.0 layout; 57410 in the synthesized patched netlist by sign-off's count,0.476,0,0.078,0,0 (main and extra rules),die 5.3832 mm2; utilisation 55.93% after the ECO,signoff_rel11.rst
rel-1.1 (1.0),the same run: the release 1.0 layout rebuilt from synthesis (SIGNOFF PASS with the four goals; own checks pass),2,55088,57202,1.104,0,0.078,0,0 (main and extra rules),die 5.3832 mm2; utilisation 55.86% after routing,signoff_rel11.rst
grade-1,the 136.08 MHz grade from synthesis to its ECO stage; partial sign-off (pass) and own checks (pass),2,55472,57395,0.417,0,0.074,0,0 router markers,die 5.3832 mm2 (release 1.0 outline); utilisation 55.74%,grade_1.rst
rel-1.2,make signoff and make handoff from a clean checkout of e31f27d: the 136.08 MHz grade (SIGNOFF PASS in its --record run after one record failure; own checks and hand-off pass),2,55462,57385 in the grade's synthesized netlist by sign-off's count,0.417,0,0.074,0,0 (main and extra rules),die 5.3832 mm2 (release 1.0 outline); utilisation 55.74%,signoff_rel12.rst
rel-1.2 (1.1 and 1.0),the same run: the ECO layout and the release 1.0 layout rebuilt equal to rel-1.1 in their final DEFs (SIGNOFF PASS for both; own checks pass),2,,,0.476 (1.1) and 1.104 (1.0),0,0.078,0,0 (main and extra rules),die 5.3832 mm2,signoff_rel12.rst
