run,commit,depth,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cells,area_um2,note
r01,cf8f246,16,synthesis,,,,,,70671,,first synthesis at DEPTH 16 (14: 66785; 12: 63291)
r02,48ae33e,12,detailed placement,3.4,0,-7.0,,,67281,20517,ideal clocks; func SS with OCV and uncertainty; shift clean; hold not yet repaired
r03,5b1b9b7,12,signoff (routed GDS),31.3,0,5.7,0,1,78633,11604,first whole sign-off: 23 pass; ir 6.05%/3.76%; clock slew 83 ps at 77 pins; 1 router marker
r04,4dee85e,12,signoff PASS (routed GDS),52.4,0,11.8,0,0,84292,12092,whole sign-off passes; ir 1.54%; clock slew 41 ps; project clock-tree targets open
r05,adbfff3,12,hand-off views (layout of R04),,,,,,84292,12092,views and their checks built from the R04 layout; all checks pass
r06,8a59d79+,12,signoff slack/clocks/electrical (routed),25.2,0,12.5,0,,78258,11542,46% outline; SLVT tree; SRAM clocks 45 ps ahead; chains in leaf order; hold margins 15/20 ps; flow uncommitted then, committed in 103738c and c4caacd
r07,8a59d79+,12,global route (stopped),,,,2,,,,hold margins 0/12 ps from measured loss; two gcells one track over above the macro row; flow uncommitted then
r08,8a59d79+,12,global route (stopped),,,,1,,,,setup margins 57/46 ps; M2-M3 keep a fifth; one gcell over at the ladder channel mouth; flow uncommitted then
r09,545b9b7,12,signoff (routed GDS),78.1,0,7.5,0,0,70801,10982,ask array ten rows up; 28 checks pass; record fails on moved figures; clk skew 41.2 ps
r10,545b9b7+,12,global route (stopped),,,,1,,,,clock trunks on M5-M7; one M4 gcell over above the book channel; committed in 33813bc without the M4 setting
r11,33813bc,12,finish (routed),64.1,0,8.0,0,0,70533,10997,M4 keeps a tenth; every project target passes (flow figures)
r12,3894cdf,12,signoff PASS from a clean checkout (routed GDS),72.9,0,8.2,0,0,70533,10997,make signoff from an empty build: 28 checks pass; scan shift, four-state and targets pass; clk skew 36.4 ps; handoff check fixed in af9f280
r13,3f75242,12,release 1.0: signoff PASS and handoff from a clean checkout,72.9,0,8.2,0,0,70533,10997,29 checks pass with the record; scan shift, four-state, targets and hand-off checks pass; layout equal to R12
r14,e2bedf0,12,signoff --only slack of the kept port-buffer variant (dev copy),76.9,0,9.6,0,,70574,10990,buffer at every port pin; route setup margin 62; models at most 0.3 ps optimistic
r15,e2bedf0,12,release 1.0.1: signoff PASS at the release bars and handoff from a clean checkout,76.9,0,9.6,0,0,70574,10990,29 checks pass; scan shift, four-state, final-netlist equivalence, targets and hand-off checks pass; seeds 2 and 3 recorded
r16,ed94a4c,12,dba_1200: 1.0.1's RTL and flow at 0.833 ns; signoff --only timing (scratch copy); grade constraints stopped at global route,9.4,0,7.5,1,,72540,11213,every class met; pub_ready class worst through the sequence adder; one gcell one track over at a ladder channel mouth
r17,d6072c7,12,dba_1200: whole signoff with --record and handoff (working copy),51.5,0,7.4,0,0,72331,11166,SIGNOFF PASS 28 checks; own scripts and hand-off checks pass; outline fixed; die 46063 um2
r18,d11db43,12,dba rebuilt: whole signoff with --record (working copy),88.7,0,6.6,0,0,70607,10988,SIGNOFF PASS 28 checks after the scan reorder fix; first layout of d6072c7 failed gatesim and equivalence
r19,f25c152,12,release 1.1: both grades signoff PASS at the release bars and handoff from a clean checkout,51.8,0,7.8,0,0,72014,11149,dba_1200; 29 checks with the record; own scripts and hand-off checks pass; layout near R17's (tree-step repair does not repeat)
r19,f25c152,12,release 1.1: dba from the same checkout,88.7,0,6.6,0,0,70607,10988,dba; 29 checks with the record; own scripts and hand-off checks pass; layout equal to R18's
r20,f25c152,12,ECO start: dba_1200 rebuilt twice and dba once from release 1.1 at 8 threads,51.8,0,7.8,0,0,72014,11149,final DEFs equal R19's in both grades; the grade rebuilds exactly
r21,b8ea2a6,12,dba_1200_eco1: ECO 1 on the grade's release database; whole signoff with --record (working copy),51.2,0,7.9,0,0,72206,11179,SIGNOFF PASS 29 checks; own scripts pass; 274 cells added, 82 removed, 6 resized, 0 moved, 943 nets rerouted
r21,b8ea2a6,12,dba_eco1: ECO 1 on dba's release database; whole signoff with --record (working copy),88.7,0,6.6,0,0,70776,11016,SIGNOFF PASS 29 checks; own scripts pass; 259 cells added, 90 removed, 0 moved, 1019 nets rerouted
r22,4ada800,12,release 1.2: all four configurations signoff PASS at the release bars and ECO handoff from a clean checkout,51.2,0,7.9,0,0,72206,11179,dba_1200_eco1; 30 checks with the record; own scripts and hand-off checks pass; layout equal to R21's
r22,4ada800,12,release 1.2: dba_eco1 from the same checkout,88.7,0,6.6,0,0,70776,11016,dba_eco1; 30 checks with the record; own scripts and hand-off checks pass; layout equal to R21's
r22,4ada800,12,release 1.2: dba_1200 and dba from the same checkout,51.8,0,7.8,0,0,72014,11149,both grades 29 checks each with the record; layouts equal to R19's; dba +88.7 ps setup +6.6 ps hold
r23,ed93bde,12,dba_1200_eco1: ECO 1 with 830 spare and tie cells; whole signoff with --record (working copy),23.4,0,7.6,0,0,73048,11278,SIGNOFF PASS 29 checks; own scripts pass; 1116 cells added (830 spares) 82 removed 0 moved; 1298 nets rerouted; clock slew 39.7 ps
r23,ed93bde,12,dba_eco1: ECO 1 with 762 spare and tie cells; whole signoff with --record (working copy),88.4,0,6.6,0,0,71552,11105,SIGNOFF PASS 29 checks; own scripts pass; 1035 cells added (762 spares) 90 removed 0 moved; 1347 nets rerouted; clock slew 46.2 ps
r24,e223cfd,12,dba_eco2 and dba_1200_eco2: ECO 2 mapped onto spares; whole signoff with --record (working copy),,,,0,0,,,SIGNOFF FAIL both: electrical (slew at SS 21 and 25 pins; 0.349 and 0.392 ns against 0.32); 28 checks passed; figures not committed
r24,9c6714e,12,dba_1200_eco2: spare buffers on new nets over eight loads; whole signoff with --record (working copy),23.4,0,6.7,0,0,73048,11278,SIGNOFF PASS 29 checks; own equivalence INCONCLUSIVE; targets script floorplan path wrong; dba_eco2 signoff killed (memory)
r25,5dd0843,12,dba_eco2 and dba_1200_eco2 on 9c6714e's layouts: dba_eco2 whole signoff with --record alone; own proof with the spare flop named; targets; handoff (working copy),88.4,0,6.6,0,0,71552,11105,"dba_eco2 SIGNOFF PASS 29 checks; 0 cells changed; 285 nets rerouted; equivalence 1436/1436 in both; targets pass in both; handoff pass, LEF equal to ECO 1's, models at most 0.5 ps optimistic"
r26,e0801a3,12,release 1.3: clean clone; make signoff SIGNOFF_ARGS=--release over six configurations and make handoff (8 threads),88.4,0,6.6,0,0,71552,11105,"all six SIGNOFF PASS, record 17/17 each; scan shift, four-state, equivalence 1436/1436 and targets pass on every final layout; six DEFs equal to the working copy's; handoff of four ECO revisions pass, ECO 2 LEFs equal to ECO 1's; 122 + 3 minutes"
r27,542e6b7,12,dba_compact floorplan: three placements (a: every unit fenced; b: every unit fenced with a compact publisher; c: arrays and pass stages fenced) and global route of c (working copy),14.7,0,1.7,0,,72768,,"placement WNS a -221.9, b -426.2, c +14.7 ps; one density 51.7%, units 38.8 to 52.3%, stages 59.8/59.7%; 762 spares as dba_eco1; overflow 0 over die, arrays and pass bus; hold FF on global routes after repair"
r28,542e6b7,12,dba_compact: route and finish; whole signoff with --record; scan shift; four-state; equivalence; targets; handoff (working copy),86.2,0,8.4,0,0,72768,11212,"SIGNOFF PASS 28 checks; equivalence 1436/1436; scan 16 chains pass; targets: clk skew SS 44.6 ps over the 40 ps target (three attempts missed); six released DEFs equal to digests; each digest comparison seen to fail once; models 0.9 ps optimistic"
r29,000b6c5,12,release 1.4: clean clone; make signoff SIGNOFF_ARGS=--release over seven configurations and make handoff (8 threads),86.2,0,8.4,0,0,72768,11212,"all seven SIGNOFF PASS, record 17/17 each (dba_1200_eco1 and dba_1200_eco2 judged again after an out-of-memory kill in the run); six DEFs equal to their digests, dba_compact equal to R28; scan, four-state, equivalence 1436/1436 on all; targets pass but dba_compact clk skew 44.6 ps; handoff of five pass; 116.5 + 7.5 minutes"
r30,a965599,12,dba_compact power by unit and kind from its release 1.4 sign-off report (power table script),86.2,0,8.4,0,0,72768,11212,"74.029 mW: macros 53.2 (fixed 29.0, clock pins 22.8), logic 9.4, registers 6.2, clock trees 3.9, leakage 1.3; macros selected in 26 to 32% of cycles, gates on ce_in would save 16.45 mW"
r31,7c1fbc7,12,dba_compact and dba_compact_lp trials (working copy): channel east of stage 1; clock leaf evening by delay buffers and by threshold swaps; macro gate taps LP1 to LP8,46.0,0,8.0,0,,73786,,"tightest global-route spot 115% at stage 1 east edge moves away with a 6 um channel; threshold swaps even placed leaves to 16 ps with no cell added; LP7 clk skew SS 23.8 ps, SRAM lead 37.7 to 55.8 ps, power 55.8 mW, setup +46.0 ps at sign-off (power and timing groups only)"
r32,dbe851e,12,dba_compact_lp: synthesis to GDS; whole signoff with --record; scan shift; four-state; equivalence; targets; power table; unit rooms; spare stock; macro gate check (working copy),50.8,0,8.0,0,0,73786,11256,"SIGNOFF PASS 28 checks; power 55.821 mW (goal 66.6); clk skew SS 23.8 ps, placed tree 19.8 ps; SRAM lead 37.7 to 55.8 ps; equivalence 1436/1436; 7693 cells SLVT to LVT; judge peak 25.2 GB; macro gate check failed on a buffered enable until d4c29b5"
r33,000b6c5,12,sign-off peak memory on release 1.4's layouts (clean clone): four judges alone at 8 cores; two pairs at 4 cores,,,,,,,,"alone at -j 8: dba_1200_eco2 26.9, dba_compact 23.8, dba_1200 22.2, dba 20.4 GB, 29 to 33 min; pairs at -j 4: dba_1200_eco2 + dba_compact 36.7 GB, dba_1200 + dba 34.6 GB, 42 to 49 min, all SIGNOFF PASS; the release run judges one at a time at 8 cores until the other four are measured at 4"
r35,53f6e78,12,dba_compact_lp: macro activity check of our own for the surviving mutant (walk grant stuck at 1 in a book macro select); bench runs and two bad copies (working copy),,,,,,,,"activity pass 12/12 runs on dba_compact_lp and dba RTL; the survivor copy caught in 12/12 runs, a synthetic-select copy in 9/12; the sign-off mutant count stays 29/30"
r34,abfff3e,12,"release 1.5: clean clone; make signoff SIGNOFF_ARGS=--release over eight configurations and make handoff (8 threads, judges one at a time)",50.8,0,8.0,0,0,73786,11256,"exit 0; all eight SIGNOFF PASS, record 17/17 each; seven DEFs equal their digests, dba_compact_lp equal to R32; scan, four-state, equivalence 1436/1436 on all; targets pass, dba_compact a listed miss (clk skew 44.6 ps); judge peaks 20.5 to 26.1 GB; handoff of six pass; 226.3 + 5.1 minutes"
r36,912eabc,12,"dba_eco3: ECO 3 built from synthesis with dba's flow; whole signoff with --record on the bench of f82fcf1; scan shift; four-state; equivalence; targets; activity; handoff (working copy)",80.7,0,7.5,0,0,72214,11160,"SIGNOFF PASS 28 checks; mutants 30/30 and 20/20; clk skew 38.2 ps SS; SRAM lead 46.5 to 60.7 ps; power 73.4 mW; LEF and pin order equal to release 1.1's; models 0.9 ps with 1 ps setup and clock-to-output margin"
r36,912eabc,12,"dba_1200_eco3: ECO 3 built from synthesis with dba_1200's flow; whole signoff with --record; project scripts; handoff (working copy)",48.5,0,8.3,0,0,73643,11323,"SIGNOFF PASS 28 checks; mutants 30/30 and 20/20; clk skew 34.6 ps SS; SRAM lead 22.7 to 48.5 ps; power 79.9 mW; LEF and pin order equal to release 1.1's; models 0.9 ps with margins"
r36,912eabc,12,"dba_compact_eco3: ECO 3 built from synthesis with dba_compact's settings (the first of four builds); whole signoff with --record; project scripts; handoff (working copy)",83.7,0,8.1,0,0,73404,11244,"SIGNOFF PASS 28 checks; mutants 30/30 and 20/20; clk skew 40.7 ps SS listed miss (builds 2 to 4 with the skew cures met it but missed the SRAM lead); power 73.9 mW; spares equal to dba_compact's; LEF and pin order equal to dba_compact's"
r36,912eabc,12,"dba_compact_lp_eco3: ECO 3 built from synthesis with dba_compact_lp's flow, SRAM taps aimed at 8 ps; whole signoff with --record; project scripts; handoff (working copy)",55.5,0,8.9,0,0,73432,11286,"SIGNOFF PASS 28 checks; power 55.7 mW (limit 66.6); mutants 29/30 (walk_grant power-only) and 20/20; clk skew 28.4 ps SS; SRAM lead 32.6 to 59.2 ps; macro gates 8/8; spares equal to dba_compact's; LEF and pin order equal to dba_compact's"
r37,f43819f,12,"dba_eco3: ECO 3 with served overdue cross-sides, built from synthesis with dba's flow; whole signoff with --record; scan shift; four-state; equivalence; targets; activity; handoff (working copy)",93.4,0,9.9,0,0,71855,11178,"SIGNOFF PASS 28 checks; mutants 30/30 and 20/20; clk skew 32.8 ps SS; SRAM lead 36.7 to 47.2 ps; power 74.2 mW; LEF and pin order equal to release 1.1's; models 0.9 ps with 1 ps setup and clock-to-output margin"
r37,f43819f,12,"dba_1200_eco3: ECO 3 with served overdue cross-sides, built from synthesis with dba_1200's flow; whole signoff with --record; project scripts; handoff (working copy)",38.7,0,9.3,0,0,73281,11307,"SIGNOFF FAIL on the goal bench_side_rebuild_cycles 64.15 (at most 64), 27 other checks pass; mutants 30/30 and 20/20; clk skew 39.8 ps SS; SRAM lead 34.4 to 51.9 ps; power 80.4 mW; LEF and pin order equal to release 1.1's; models 0.9 ps with margins"
r37,f43819f,12,"dba_compact_eco3: ECO 3 with served overdue cross-sides, built from synthesis with dba_compact's settings plus the stage 1 channel, evened leaves and SRAM taps chosen after the evening, aimed at 25 ps (the fourth build); whole signoff with --record; project scripts; handoff (working copy)",81.4,0,7.4,0,0,74188,11322,"SIGNOFF PASS 28 checks; mutants 30/30 and 20/20; clk skew 35.1 ps SS (listed miss cured); SRAM lead 28.3 to 61.2 ps; power 73.7 mW; spares equal to dba_compact's; LEF and pin order equal to dba_compact's; models 0.6 ps with 1 ps hold margin"
r37,f43819f,12,"dba_compact_lp_eco3: ECO 3 with served overdue cross-sides, built from synthesis with dba_compact_lp's flow, SRAM taps aimed at 8 ps; whole signoff with --record; project scripts; handoff (working copy)",57.3,0,8.7,0,0,73287,11283,"SIGNOFF PASS 28 checks; power 56.0 mW (limit 66.6); mutants 29/30 (walk_grant power-only) and 20/20; clk skew 26.4 ps SS; SRAM lead 21.4 to 58.4 ps; macro gates 8/8; spares equal to dba_compact's; LEF and pin order equal to dba_compact's"
r38,56f9b0a,12,"dba_eco3: ECO 3 with the publisher's look-ahead and one cross message at a time, built from synthesis with dba's flow; whole signoff with --record; scan shift; four-state; equivalence; targets; activity; handoff (working copy)",75.2,0,6.6,0,0,71246,11060,"SIGNOFF PASS 28 checks; side_rebuild_cycles 64.00; mutants 30/30 and 20/20; clk skew 35.7 ps SS; SRAM lead 37.6 to 53.0 ps; power 72.2 mW; LEF and pin order equal to release 1.1's; models 0.9 ps with 1 ps setup and clock-to-output margin"
r38,56f9b0a,12,"dba_1200_eco3: ECO 3 with the publisher's look-ahead and one cross message at a time, built from synthesis with dba_1200's flow; whole signoff with --record; project scripts; handoff (working copy)",46.9,0,8.3,0,0,73038,11296,"SIGNOFF PASS 28 checks; side_rebuild_cycles 64.00 (R37: 64.15); mutants 30/30 and 20/20; clk skew 31.3 ps SS; SRAM lead 25.3 to 48.4 ps; power 79.3 mW; LEF and pin order equal to release 1.1's; models 0.9 ps with margins"
r38,56f9b0a,12,"dba_compact_eco3: ECO 3 with the publisher's look-ahead and one cross message at a time, built from synthesis with R37's settings; whole signoff with --record; project scripts; handoff (working copy)",74.5,0,7.6,0,0,72955,11219,"SIGNOFF PASS 28 checks; side_rebuild_cycles 64.00; mutants 30/30 and 20/20; clk skew 36.3 ps SS; SRAM lead 32.4 to 57.4 ps; power 72.7 mW; spares equal to dba_compact's; LEF and pin order equal to dba_compact's; models 0.5 ps with 1 ps hold margin"
r38,56f9b0a,12,"dba_compact_lp_eco3: ECO 3 with the publisher's look-ahead and one cross message at a time, built from synthesis with dba_compact_lp's flow; whole signoff with --record; project scripts; handoff (working copy)",56.7,0,9.1,0,0,72792,11230,"SIGNOFF PASS 28 checks; side_rebuild_cycles 64.00; power 54.4 mW (limit 66.6); mutants 29/30 (walk_grant power-only) and 20/20; clk skew 22.7 ps SS; SRAM lead 24.1 to 42.9 ps; macro gates 8/8; spares equal to dba_compact's; LEF and pin order equal to dba_compact's; models 0.2 ps with 1 ps hold margin"
