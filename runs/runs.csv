run,date,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cells,area_um2,note
synth_trial,2026-12-25,none,synth,-15,-84890,,,,121709,42434.9,LANES=6; wns by the layout estimate  and tns by ideal clocks; hold not timed in synthesis; area includes 18 SRAMs (24766.9)
synth_trial_high,2026-12-25,none,synth,-29,-117371,,,,118059,42238.9,LANES=6 at high effort on the same RTL as synth_trial; wns by the layout estimate and tns by ideal clocks
synth_lanes3,2026-12-25,e4c68b7,synth,0,0,,,,78617,37031.0,LANES=3 (chosen); slack met by the synthesis estimate; area includes 18 SRAMs
place_1,2026-12-25,17e98f2,place,-992,-5525646,,,,98090,,placed at SS; 92% of the tns from scan_en (354 ps input delay); cells without taps and end caps
place_1,2026-12-25,17e98f2,grt,-841,-4135456,-500,455119,,126747,42991.1,global route with congestion allowed; skew 368 ps; 16074 hold buffers; area includes 18 SRAMs
place_2,2026-12-25,17e98f2+,place,-1018,-602874,,,,100141,,scan_en 0 ps and test_mode held at 0; t_q ring; worst path scan_en tree before its repair
place_2,2026-12-25,17e98f2+,grt,-1030,-2117020,-378,359162,,130149,43226.6,worst setup product_q to t_q word 10 (adder chain); skew 571 ps; 15371 hold buffers; area includes 18 SRAMs
place_2b,2026-12-25,17e98f2+,grt,-731,-1526480,-401,440870,,122150,42843.4,make test run; fresh synthesis; scan_in 0 ps; no hold repair from scan_en; density 0.60; area includes 18 SRAMs
place_2c,2026-12-25,17e98f2+,grt,-661,-1604430,-364,349446,,118476,42336.4,as place_2b with density 0.70 (the files as they stand); 10211 hold buffers; area includes 18 SRAMs
place_3,2026-12-25,6c80315,grt,-825,-1465800,-397,429820,,127560,,clean checkout at CI settings (4 threads); placed wns -774; skew 737 ps; 14237 hold buffers
synth_2,2026-12-26,2e941e5,synth,3,,,,,80766,37365.8,prefix adders and clock gates per 64-bit segment; spare by the synthesis estimate at the full period
synth_2,2026-12-26,24ba069,synth,142,,,,,84009,37657.3,aim at 0.8 of the period; spare by the synthesis estimate
synth_2,2026-12-26,293c931,synth,141,,,,,89948,37842.6,crossbar selects and write-back stages as kept modules; spare by the synthesis estimate
rtl_freeze,2026-12-26,293c931,synth,141,,,,,89948,37842.6,RTL frozen; outline 304.67 x 203.04 um (61859.8 um2) from the LEF area 38356.3 um2
route_1,2026-12-26,293c931,route,-326,-260000,-20,105737,317494,107041,,flow of 0c45890; slack and hold at global route before its repair; the router gave up after three rounds; extraction refused the shorts
route_2,2026-12-26,a245b71,route,-418,-417096,-122,72054,178426,104120,,frozen netlist; slack and hold at the first global route before its repair; placed wns -486; final stage fails on extraction; GDS merged
signoff_1,2026-12-26,a245b71,signoff,-192,-112300,-20,,105098,89930,16105,whole sign-off on route_2 in both modes; SIGNOFF FAIL; setup at SS and hold at FF from the routed layout; drc is the sign-off's router-rule count; cells are the synthesized count and area the placed standard cells; IR 9.35% VDD
ci_clean,2026-12-26,532b6f2,test,-418,-417096,-122,72054,178426,104120,,clean clone at eight threads with an empty home folder: make test 16 passed and 0 failed in 26 min; final counted as the listed miss flow_final; figures equal to route_2
place_repair,2026-12-26,f5ae6c5,route,-375,-324060,-54,71782,191264,104758,,setup repair on the placement (placed wns -11.8 ps and tns -42 ps); old supply mesh; slack and hold at the first global route before its repair
route_3,2026-12-26,5c9a310,route,-336,-348122,-79,77223,257115,105355,,placement repair and the 1.6 um M8 and M9 mesh; placed wns -17.7 ps and tns -58 ps; slack and hold at the first global route before its repair; final stage fails on extraction; GDS merged
ci_clean,2026-12-26,dd061b7,test,-336,-348122,-79,77223,257115,105355,,clean clone at eight threads with an empty home folder: make test 16 passed and 0 failed in 25 min; final counted as the listed miss flow_final; figures equal to route_3
signoff_2,2026-12-26,dd061b7,signoff,-194,-46040,-8,,122649,89930,16466,whole sign-off on route_3 in both modes; SIGNOFF OPEN (21 passed, 7 open, none failed); setup at SS and hold at FF from the routed layout; drc is the sign-off's router-rule count; cells are the synthesized count and area the placed standard cells; IR 4.35% VDD 2.61% VSS
floorplan_1,2026-12-26,ec52e2f+,grt,-656,-188891,-110,14450,,106273,,west stacks back to back (uncommitted variant of 4077b26 with 15 um channels); slack and hold at the first global route before its repair; placed wns -30.0 ps
floorplan_2,2026-12-26,ec52e2f+,route,-475,-117203,-69,15589,10069,105783,,columns by row area and the mesh over the keep-out; detailed routing rested with unrouted nets; placed wns -49.7 ps
floorplan_3,2026-12-26,ec52e2f+,grt,-400,-308395,-17,62096,,105479,,bits above the keep-out only; dropped
floorplan_4,2026-12-26,ec52e2f+,grt,-395,-196043,-127,21946,,111103,,crossbar selects cut to the banks read (RTL reverted); dropped
floorplan_5,2026-12-26,4077b26,route,-308,-138445,-49,1681,27,106726,,10 um channels; 27 router faults at the macro seams and the keep-out's corner; sign-off setup -232 ps at SS
route_4,2026-12-26,15ab450,final,-369,-82417,-36,1540,0,107588,16326,released layout: macro seams gapped, output pins in the band, sum rings off the keep-out; slack and hold at the first global route before its repair (+11.2 and +10.1 after it); flow's extracted setup -10.7 ps and hold +3.3 ps at the final stage; final stage passes
signoff_3,2026-12-26,15ab450,signoff,15,0,1,,0,89930,16326,whole sign-off on route_4 in both modes; every layout item passes but 20 slew pins at SS and the VDD drop (4.63%); the verdict FAIL came only from five pending rows with nothing under them, removed after the run; cells are the synthesized count and area the placed standard cells
ci_clean,2026-12-26,53e46e3,test,-11,-11,3,1540,0,107588,,clean clone at eight threads with an empty home folder: make test 17 passed and 0 failed in 24 min; flow figures at the final stage equal to route_4
route_5,2026-12-26,a039baf,final,-476,-133066,-49,1765,0,107846,,M7 straps over each SRAM and M8 at 10.8 um; slew repair after the clock tree; routed ECO of threshold swaps (261 cells) and one upsized driver; slack and hold at the first global route before its repair (+13.5 and +10.0 after it); flow's extracted setup -30.2 ps before the ECO and +16.9 after it; hold +8.9 ps; final stage passes
signoff_4,2026-12-26,eebf3ae,signoff,28,0,8,,0,89930,16314,whole sign-off on route_5 in both modes: SIGNOFF PASS; drop 2.26% VDD and 1.51% VSS; worst slew 304.6 ps at SS; hold +7.7 ps at FF (shift); cells are the synthesized count and area the placed standard cells
release_1,2026-12-26,eebf3ae,signoff,28,0,8,1765,0,89930,16314,make signoff from a clean clone with an empty home folder in 51 min: SIGNOFF PASS with every figure equal to signoff_4; views and project checks pass
ci_clean_2,2026-12-26,bd3f512,test,17,0,9,1765,0,107846,,clean clone at eight threads with an empty home folder: make test 17 passed and 0 failed in 18 min; flow figures at the final stage equal to route_5
eco1_1,2026-12-27,50934c5,eco,17,0,9,1765,0,107934,,ECO 1 on route_5's final database: 181 cells added (177 from the cones and 4 from the repairs); 88 removed; wires of 297 nets deleted and routed again; flow setup and hold at the final stage; the overflow is release 1.0's global route which the ECO keeps
signoff_5,2026-12-27,50934c5,signoff,28,0,6,,0,90177,16320,whole sign-off of mle_eco1 on eco1_1 in both modes: SIGNOFF PASS; frozen check 176 cells added and 88 removed with none moved and 410 nets rerouted; hold +6.5 ps at FF (shift); cells are the patched synthesis's count and area the placed standard cells
eco1_2,2026-12-27,f864745,eco,17,0,9,1765,0,107880,,ECO 1 with the start database's equal gates reused: 120 cells added (119 from the cones and 1 from the repairs); 58 cone cells reused; 86 removed; wires of 234 nets deleted and routed again; flow setup and hold at the final stage; SS timing model 8.4 ps from the block at s_axil_wready hold (listed)
signoff_6,2026-12-27,f864745,signoff,28,0,7,,0,90177,16316,whole sign-off of mle_eco1 on eco1_2 in both modes: SIGNOFF PASS; frozen check 120 cells added and 86 removed with none moved and 344 nets rerouted; hold +6.7 ps at FF (shift); release 1.1
ci_clean_3,2026-12-27,f864745,test,17,0,9,1765,0,107880,,clean clone at eight threads with an empty home folder: make test 25 passed and 0 failed in 33 min beside a make signoff on the same machine; both releases' final DEFs byte-identical to eco1_2's and route_5's
release_2,2026-12-27,5980211,signoff,28,0,7,1765,0,90177,16316,release 1.1: make signoff of a clean clone of f864745 passed release 1.0 with every figure equal and its checks; its ECO half failed on the missing design file fixed in 5980211 and ran again alone on a clean clone of 5980211 in 56 min: SIGNOFF PASS for mle_eco1 with every figure equal; ECO checks pass but the listed SS model read-back (8.4 ps)
views_1,2026-12-27,9158c57,views,,,,,,,,timing models of both releases written with the router's timer taking gate inputs one at a time as the sign-off does: largest model difference 1.3 ps at SS and 0.6 ps at FF on both layouts (was 6.1/3.4 and 8.4/2.7); read-back tolerance 8 to 3 ps; row eco1_view_model_ss leaves signoff/pending
release_3,2026-12-27,bd51b81,signoff,28,0,7,1765,0,90177,16316,release 1.1: make signoff of a clean clone of bd51b81 with an empty home folder in 2 h 7 min: SIGNOFF PASS for mle and mle_eco1 with every recorded figure equal; every project check and bad input passed on both layouts; timing models within 1.3 ps at SS and 0.6 ps at FF; both final DEFs byte-identical to the working tree's
ci_clean_4,2026-12-27,49e7ad9,test,17,0,9,1765,0,107880,,clean clone running .ci/run with an empty home folder: make test 25 passed and 0 failed in 38 min beside a release 1.0 sign-off on the same machine; both releases' final DEFs byte-identical to the working tree's
fast_1,2026-12-27,967c41a,final,-28,-91,5,1326,0,110439,,study of the 1.5 GHz grade: release 1.0's flow unchanged on the patched netlist at 666 ps; placed -62.4 and global route -105.4 after their repairs; sign-off -21.9 ps at SS on 10 add/subtract endpoints and hold +3.8 ps at FF; clocks fail (port skew 58.2 ps) and two slew pins at 338.7 ps; SLVT 21.2%
fast_2,2026-12-27,9d0f701,final,11,0,6,1355,0,106915,,router prices 1% of the period at 10% of area; the routed repair after release 1.0's ECO; global route +2.4 after its repair; sign-off +17.2 ps at SS and hold +5.5 ps at FF; slack electrical and clocks pass; SLVT 19.5%
fast_3,2026-12-27,10c246a,final,6,0,10,1355,0,106938,,clock tree held in the routed ECO; slews aimed at 300 ps and hold at 10 ps in the routed repair; sign-off +12.2 ps at SS and hold +7.1 ps at FF; port skew 10.6 ps; SLVT 19.5%; final DEF byte-identical from a scratch build; the grade's layout
ci_clean_5,2026-12-27,bd3e5d7,test,17,0,9,1765,0,107880,,clean clone running .ci/run with an empty home folder: make test 29 passed and 0 failed in 49 min beside a make signoff on the same machine; the grade's synthesis layout flow gate and equivalence took 8.6 min; all three final DEFs byte-identical to the working tree's
release_4,2026-12-27,bd3e5d7,signoff,28,0,7,1765,0,90177,16316,release 1.2: make signoff of a clean clone with an empty home folder in 3 h 17 min: SIGNOFF PASS for mle mle_eco1 and mle_fast with every recorded figure equal; every project check and bad input passed on all three layouts; the grade's setup +12.2 ps at 666 ps and hold +7.1 ps at FF; all three final DEFs byte-identical to the working tree's
spare_1,2026-12-27,f7e2f7e,final,17,0,9,1765,0,108980,16453,release 1.3: 41 spare groups (1100 cells) on release 1.1's final database; 6 um clear of overflow with the field's east column at 142 um; 212 start nets with other wires and 1 clock net; sign-off +28.1 ps at SS and +6.7 ps at FF as release 1.1; reach 84.25% (channels hold no group); trial change routed 1018 nets with 0 violations
release_5,2026-12-27,f7e2f7e,signoff,28,0,7,1765,0,90177,16453,release 1.3 whole sign-off with --record in 36 min: SIGNOFF PASS; pins pin order outline placement and clock tree frozen against release 1.1 with 1059 cells added and 298 nets rerouted; 145.2 mW; drop 2.261%
ci_clean_6,2026-12-27,5033ff0,test,17,0,9,1765,0,108980,,clean clone running .ci/run with an empty home folder: make test 33 passed and 0 failed in 39 min; the spare stage 55 s, its flow gate, frozen check 180 s and spare report 8 s; all four final DEFs byte-identical to the working tree's
release_6,2026-12-27,5033ff0,signoff,28,0,7,1765,0,90177,16453,release 1.3: make signoff LEVELS=mle_spare of a clean clone with an empty home folder in 55 min: SIGNOFF PASS with all 18 recorded figures equal and goals met; every check and bad input of release 1.3 passed; make final eco1 fast then gave the four final DEFs byte-identical in 5 min
lanes_9,2026-12-28,none,schedule,,,,,,,,schedule generator for nine lanes on a scratch copy: 24320 24928 and 31008 cycles per step at L = 1 2 and 3 and 26636 over the full loop against a bound of 21111; SQUARE 13 periods against 12 at three lanes
eco2_1,2026-12-28,eee94f8,eco,,,,,0,,,ECO 2 metal-only stage on release 1.3: spare_g20_and2_1 between the idle term's AND3 and AND4; 4 nets with pin changes and 19 start nets with other wires (0 clock); 0 router violations; +33.2 ps setup SS and +131.0 ps hold FF through the spare by the router's timer; final DEF byte-identical on a second run
release_7,2026-12-28,eee94f8,signoff,28,0,7,1765,0,90115,16453,release 1.4 whole sign-off with --record in 57 min: SIGNOFF PASS; pins pin order outline base layers and clock tree frozen against release 1.3 with 0 cells added and 26 nets rerouted; hold +6.8 ps at FF; 145.2 mW; drop 2.261%; size check 89677 of at most 135000; size checks of mle mle_eco1 mle_spare and mle_fast pass at 89482 89756 89756 and 89441
release_8,2026-12-28,905354b,signoff,28,0,7,1765,0,90115,16453,release 1.4: make signoff LEVELS=mle_eco2 of a clean clone with an empty home folder in 104 min: SIGNOFF PASS with all 18 recorded figures equal and goals met; every check and bad input of release 1.4 passed; five final DEFs byte-identical
ci_clean_7,2026-12-28,905354b,test,,,,,0,,,clean clone running .ci/run with an empty home folder beside the clean sign-off: make test 39 passed and 0 failed in 95 min; ECO 2's steps 20 min
