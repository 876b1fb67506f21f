run,commit,stage,clk_dsp_wns_ps,clk_dsp_tns_ps,hold_wns_ps,overflow,drc,core_area_um2,cells,record
synth-1,03da7d6,synthesis,-71.0,,,,,,80546,first-synthesis.rst
place-1,03da7d6,placement,-190,,,,,78487,89081,placement-repair.rst
place-2,03da7d6,placement,1.2,0,,,,78487,89081,placement-repair.rst
grid-1,03da7d6,placement,,,,,,78487,,power-grid.rst
route-1,03da7d6,detailed route,-30.6,-936,,0,16,78739,,first-route.rst
route-2,d4298f4,detailed route,2.9,0,8.6,0,16,78739,101265,first-route.rst
route-3,d4298f4+gap,detailed route,-43.7,-2052.8,4.4,0,4,78739,,macro-gap.rst
place-3,6a5f214,placement,-15.2,-89.5,-22.6,,,78739,89081,first-route.rst
signoff-1,6a5f214,sign-off,2.9,0,8.6,0,0,78739,101265,whole-signoff-1.rst
signoff-2,f10840a,sign-off,2.9,0,8.6,0,0,78739,101265,whole-signoff-1.rst
route-4,1679bd5+eco10,detailed route,10.0,0,9.0,0,0,78739,104271,closure-layout.rst
route-5,0d11d02,detailed route,15.9,0,2.9,0,0,78739,94690,closure-layout.rst
route-5b,6d51fdf,detailed route,15.9,0,5.1,0,0,78739,94691,closure-layout.rst
signoff-3,46f7c39,sign-off (record),19.7,0,4.4,0,0,78739,94679,release-signoff.rst
signoff-4,a447fb4,sign-off (release),19.7,0,4.4,0,0,78739,94679,release-signoff.rst
signoff-5,07720db,sign-off (release),19.7,0,4.4,0,0,78739,94679,release-1-0-1.rst
eco-1,7c7f61c,ECO layout (edits and touched nets routed),17.8,0,5.2,0,0,78739,94679,eco-1-1.rst
signoff-6,669622d+,sign-off ECO (failed: gatesim power ir; ECO files not yet committed),19.0,0,4.7,0,0,78739,94679,eco-1-1.rst
signoff-7,e0f5a99,sign-off ECO (record),19.0,0,4.7,0,0,78739,94679,eco-1-1.rst
signoff-8,50c4394,sign-off (release 1.1 run; frozen design),19.7,0,4.4,0,0,78739,94679,release-1-1.rst
signoff-9,50c4394,sign-off (release 1.1 run; ECO),19.0,0,4.7,0,0,78739,94679,release-1-1.rst
power-1,d3c44ee,layout for power (release 1.1 RTL; 62.91 mW),20.6,0,5.4,0,0,78739,92915,power-recovery.rst
power-2,b0a3c4e+,layout for power (synthesis priced by power; 59.65 mW),10.9,0,4.7,0,0,78739,93425,power-recovery.rst
power-3,b0a3c4e+,layout for power (density and scan windows; 63.97 mW),24.5,0,4.7,0,0,78739,93153,power-recovery.rst
power-4,b0a3c4e+,layout for power (power-2 and power-3; 58.59 mW),23.2,0,4.5,0,0,78739,93142,power-recovery.rst
power-5,b0a3c4e+,layout for power (power-2 and flops up to SDFHx2; 59.85 mW),27.9,0,5.5,0,0,78739,94013,power-recovery.rst
power-6,b0a3c4e+,layout for power (weight 3 and power-4 and power-5 levers; 56.22 mW),13.3,0,7.6,0,0,78739,93995,power-recovery.rst
power-7,7fd2fec,layout for power (power-6 and spares and threshold recovery; 53.75 mW),10.0,0,4.7,0,0,78739,94744,power-recovery.rst
signoff-10,a0994cd,sign-off (release 2.0 layout; record),4.4,0,6.2,0,0,78739,95867,power-recovery.rst
signoff-11,30b8fe9,sign-off (release 2.0 run),4.4,0,6.2,0,0,78739,95867,power-recovery.rst
grade-1,2f3f84d+625,clock tree (release 2.0 at 625 ps),-98.0,-3827.5,8.3,,,78739,95503,speed-grade.rst
grade-1,2f3f84d+625,detailed route (release 2.0 at 625 ps; stopped),-76.8,-2177.4,,0,,78739,,speed-grade.rst
grade-2,2f3f84d+,global route (port skid; gate copies; macro offset 25; ends within reach),-16.2,-273.9,8.0,0,,78739,98464,speed-grade.rst
grade-3,2f3f84d+,global route (ready as last choice; budgets after wires),-45.7,-77.9,1.7,0,,78739,97015,speed-grade.rst
grade-4,2931486-,global route (registered issue terms),-5.6,-6.0,8.0,0,,78739,,speed-grade.rst
grade-4,2931486-,final (route; ECO; threshold recovery),9.9,0,6.4,0,0,78739,96343,speed-grade.rst
grade-5,4f4fe2f,global route (slice gates on the selected row; scan order along the tree; hold repair of missed ends),2.0,0,8.0,0,,78739,,speed-grade.rst
grade-5,4f4fe2f,final (release 3.0 layout),10.0,0,4.7,0,0,78739,96286,speed-grade.rst
signoff-12,4f4fe2f,sign-off at 709 ps (release 3.0 layout; record),61.8,0,4.3,0,0,78739,96286,speed-grade.rst
signoff-13,4f4fe2f,sign-off at 625 ps (record; failed: power ir goals; workload at 709 ps),0.1,0,4.3,0,0,78739,96286,speed-grade.rst
signoff-14,4f4fe2f+,sign-off at 625 ps: power ir goals again with the workload at 625 ps (record of power),,,,,,,,speed-grade.rst
signoff-15,e6b0e5c,sign-off at 709 ps (release 3.0 run),61.8,0,4.3,0,0,78739,96286,speed-grade.rst
signoff-16,e6b0e5c,sign-off at 625 ps (release 3.0 run),0.1,0,4.3,0,0,78739,96286,speed-grade.rst
fp-1,33598f4+,placement (outline 339.120 x 211.950 um; channels 28 um; ideal clocks at 625 ps),16.2,0,,,,69515,,area-recovery.rst
fp-1,33598f4+,after the tree (clock gates copied),-4.4,-4.4,7.5,,,69515,,area-recovery.rst
fp-1,33598f4+,global route,0.5,0,1.5,0,,69515,,area-recovery.rst
fp-1,33598f4+,final (sign-off's extraction from the route stage on),10.0,0,5.6,0,0,69515,95790,area-recovery.rst
fp-2,f1bf52c,after the tree (no clock gate copied; fp-1's placement),-10.6,-157.9,4.1,,,69515,,area-recovery.rst
fp-2,f1bf52c,global route,-11.0,-246.4,5.4,0,,69515,,area-recovery.rst
fp-2,f1bf52c,final (release 4.0 layout),5.5,0,4.2,0,0,69515,95384,area-recovery.rst
signoff-17,f1bf52c+,sign-off at 709 ps (release 4.0 layout of run fp-2; record),60.1,0,4.2,0,0,69515,95384,area-recovery.rst
signoff-18,f1bf52c+,sign-off at 625 ps (release 4.0 layout of run fp-2; record),5.5,0,4.2,0,0,69515,95384,area-recovery.rst
signoff-19,0c2a009,sign-off at 709 ps (release 4.0 run),60.1,0,4.2,0,0,69515,95384,area-recovery.rst
signoff-20,0c2a009,sign-off at 625 ps (release 4.0 run),5.5,0,4.2,0,0,69515,95384,area-recovery.rst
tie-1,1ccf453,placement (decision leaves -6 to +5; every path group in the summaries; ideal clocks at 625 ps),10.6,0,,,,69515,,decision-ties.rst
tie-1,1ccf453,after the tree,-3.9,-4.7,8.0,,,69515,,decision-ties.rst
tie-1,1ccf453,global route,2.0,0,8.0,0,,69515,,decision-ties.rst
tie-1,1ccf453,final (release 4.1 layout),10.0,0,4.3,0,0,69515,99123,decision-ties.rst
signoff-21,09c22e1,sign-off at 709 ps (release 4.1 layout of run tie-1; record),78.3,0,4.3,0,0,69515,99123,decision-ties.rst
signoff-22,09c22e1,sign-off at 625 ps (release 4.1 layout of run tie-1; record),10.0,0,4.3,0,0,69515,99123,decision-ties.rst
signoff-23,8bcf9d4,sign-off at 709 ps (release 4.1; --release against the record),78.3,0,4.3,0,0,69515,99123,decision-ties.rst
signoff-24,7df22d4,sign-off at 625 ps (release 4.1; --release against the record),10.0,0,4.3,0,0,69515,99123,decision-ties.rst
ci-race-fix,f7336e4,.ci/run on a clean checkout (release 4.1 layout rebuilt; 1385 s),10.0,0,4.3,0,0,69515,99123,decision-ties.rst
signoff-25,3304944,sign-off at 709 ps (release 4.1; clean make signoff --release; layout rebuilt byte for byte),78.3,0,4.3,0,0,69515,99123,decision-ties.rst
signoff-26,3304944,sign-off at 625 ps (release 4.1; clean make signoff --release; layout rebuilt byte for byte),10.0,0,4.3,0,0,69515,99123,decision-ties.rst
ci-docs,cf0407a,.ci/run on a clean checkout (release 4.1 layout rebuilt; 1359 s),10.0,0,4.3,0,0,69515,99123,decision-ties.rst
ci-tag,7df22d4,.ci/run on a clean checkout of the v4.1 commit (old stamp rules; synthesis rerun by the race; 1291 s),10.0,0,4.3,0,0,69515,99123,decision-ties.rst
