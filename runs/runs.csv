run,date,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cells,area_um2,note
synth_trial,2026-12-25,none,synth,-15,-84890,,,,121709,42434.9,LANES=6; wns by the layout estimate  and tns by ideal clocks; hold not timed in synthesis; area includes 18 SRAMs (24766.9)
synth_trial_high,2026-12-25,none,synth,-29,-117371,,,,118059,42238.9,LANES=6 at high effort on the same RTL as synth_trial; wns by the layout estimate and tns by ideal clocks
synth_lanes3,2026-12-25,e4c68b7,synth,0,0,,,,78617,37031.0,LANES=3 (chosen); slack met by the synthesis estimate; area includes 18 SRAMs
