run,rtl,stage,cells,area_um2,wns_ps,tns_ps,hold_ps,overflow,drc,note
001,1a53bc0,synthesis,87884,63757,,,,,,first full-size synthesis; 30067 registers; estimate misses clk by 108 ps
002,69b2f80,placement,89687,67651,-192.9,-220475,44.0,0.098,,SS ideal clocks after setup repair; 154180 placed instances; 10.4% SLVT
003,7e1c9d9,synthesis,81464,62567,,,,,,LANES 5 against 89687 cells at LANES 6 on the same RTL; LANES set to 5
003,5866607,placement,81464,66033,-84.6,-18897,40.3,0.100,,LANES 5; SS ideal clocks after setup repair; 138923 placed instances; 9.9% SLVT
004,5866607,placement,81464,,-84.6,-23180,38.5,0.099,,as 003 with PLACE_DENSITY 0.75 in place of 0.66; TNS worse; 0.66 kept
005,5866607,clock tree,81464,,-214.8,-307538,21.7,,,propagated clocks after the tree and post-tree repair; clk insertion 380-398 ps; hold repaired
006,63463e9+,placement,86759,67317,-164.6,-161628,32.1,0.099,,committed floorplan (macros stacked on the grid); RTL working tree after 63463e9; 8.5% SLVT
007,63463e9+,placement,,,-181.5,-162978,21.9,,,as 006 with port registers (through buffers) moved to their pins after global placement; 1329 moved; dropped
008,63463e9+,placement,,,-451.2,-233302,18.6,,,as 007 also through one gate; shared valid registers pulled to pin means; dropped
009,0c44e55+,placement,88256,67624,-201.4,-205380,32.0,0.099,,committed floorplan and flow; RTL working tree after 0c44e55; 146212 placed; 7.3% SLVT; refill port paths 400-460 um
011,6fb4695,placement,91416,64485,-175.0,-29774,20.7,,,RTL after the port and pipeline changes (595767c); committed flow; 150719 instances; refill request buffer and token capture registers still placed away from the north pins
012,1c80409,placement,91416,64485,-58.0,-2249,23.4,,,port registers and reset copies in regions at their pins before global placement; worst path now ref_fill want_top to need flags (20 gates)
013,f950372~,placement,91605,64529,-44.9,-796,21.0,,,refill limit comparisons beside the first-row choice; provisional outline
014,f950372~,placement,91574,64536,-70.1,-5884,26.0,,,window credits ahead of the grant; refill rows present from a register; east payload reset copy
015,f950372~,placement,91119,64533,-64.4,-3184,26.0,,,outline fixed (core 286.308 x 402.3 um); picture-end flags a cycle ahead
016,f950372,placement,92170,64700,-70.3,-492,23.1,,,output group selects by the port's outcome a cycle later; window payload on the payload reset copy
017,f950372,placement,92170,,-74.5,-1620,25.7,,,scheduler ready registers in the east port region; dropped
018,f950372,placement,92170,64700,-70.3,-492,23.1,,,run 016 repeated exactly
019,1208f14,placement,91675,64657,-66.2,-870,24.9,,,window-side valid and ready outputs on their own reset copy; RTL frozen here
020,1208f14,placement,91675,,-140.1,-14405,24.2,,,scan stitch after global placement; scan_en setup timed at 709 ps made repair stop early
021,1208f14,clock tree,91675,,-129.0,-6282,,,,clk latency 401-435 ps; 15793 hold buffers at a hold margin of 15 ps
022,1208f14,global route,91675,,,,,0.145,,layer capacity by layer and thinned pin-edge strips; 17-19% of the die over capacity
023,1208f14,detailed route,91675,,-151.7,-23119,,0.143,7055,route kept with open nets; GDS written; clk latency 378-413 ps (tree builder) 442-479 ps (own report with derate)
024,1208f14,detailed route,91675,,-71.9,-3317,0.0,,32,reference array 10 um east; route connected and LVS-clean; sign-off --only slack: setup misses only at SS func; placed WNS +15.9 ps
025,1208f14,clock tree,91675,,-107.4,,,,,wider M5 and M6 straps with six-cut rail vias; window handshake pins mid-edge; global route 1498 tracks over; clk latency 492-529 ps; stopped in detailed route
025b,1208f14,clock tree,91675,,-73.6,,,,,as 025 with SLVT tree and gates and gate copies of 64 registers; clk latency 379-406 ps; 4158 hold buffers; stopped in detailed route
026,1208f14,detailed route,91675,,-5.3,-12.7,1.9,,50,M6 straps back to 0.288 um and three-cut rail vias; global route 3214 tracks over; sign-off --only: IR 2.25%; 50 router faults (M8 pair spacing and abutted memories)
027,1208f14,detailed route,91675,,17.8,0.0,6.7,,0,M8 pair 1 um apart and memories 0.2 um apart; whole sign-off: 27 groups pass and DRC fails on M7.W.2 (30); clk 369-411 ps by the clock report
028,1208f14,detailed route,91675,,18.9,0.0,5.5,,0,M7 edge straps at the reference banks back to 0.544 um; whole sign-off: SIGNOFF PASS (28 groups); clk 361-400 ps by the clock report; placed WNS -56.6 ps
029a,1208f14,clock tree,91675,,-77.7,,,,0,run 028 placement; gate copies within one 40 um leaf cluster; clock wire at extracted RC; one 375 um BUFx24 trunk span at 0.544 um; routed and extracted: clk 383.7-424.3 ps by the clock report
029b,1208f14,clock tree,91675,,-79.8,,,,0,as 029a with BUFx24 every 125 um; clk 359.5-397.7 ps by the clock report; 4429 hold buffers at the tree
029c,1208f14,clock tree,91675,,-80.4,,,,0,as 029b with four INVx13; the builder adds a root buffer behind the inverter tap; clk 363.2-414.7 ps by the clock report
029d,1208f14,clock tree,91675,,,,,,,as 029 with -max_skew 30; builder latency 377.3-404.0 ps and skew 26.7 ps; stopped in detailed route
029,1208f14,detailed route,91675,,,,,,0,trunk INVx13 pair and BUFx16f with a BUFx24 tap; 986 gate copies; clk 348.2-390.2 ps skew 42.0 ps on sign-off's SS parasitics; sign-off slack not run
pw-head,1208f14,placement,119577,,-56.6,-2061,23.9,,,flow of a5f890c on run 028's netlist; worst path from u_ref_fill.slot_loaded
pw-pins,1208f14,placement,120971,,-75.8,-1022,25.6,,,as pw-head with run 024's pin order
pw-grid,1208f14,placement,120166,,-4.1,-11,25.8,,,as pw-head with run 024's power grid
pw-gap,1208f14,placement,118080,,-24.7,-229,23.9,,,as pw-head with abutted back-to-back memories as in run 024
pw-all,1208f14,placement,118952,,15.9,0.0,25.1,,,"as pw-head with run 024's grid, pins and memory spacing: run 024's figure"
031,1208f14,detailed route,91675,,18.0,0.0,5.75,,0,run 028's flow with the ECO timed on extracted wires at each corner; flow figures at SS and FF after the ECO
033,92e9b71,detailed route,92674,,-44.3,-1809,6.7,,0,corrected refill logic with run 029's tree; setup repaired 10 ps above zero after the tree and hold 2 ps above zero in the ECO; one M6 short routed again by route_post; both margins dropped
034,92e9b71,detailed route,92674,,9.8,0.0,7.3,,0,corrected refill logic with run 029's tree; clk 361.9-408.5 ps on sign-off's SS parasitics
035,92e9b71,detailed route,92674,,9.5,0.0,6.2,,0,corrected refill logic with run 028's tree; clk 360.4-402.5 ps by the flow's extraction; the tree kept for the hand-off
036,92e9b71,detailed route,92674,,9.5,0.0,6.2,,0,run 035 from main (same layout); final revision laid out in its floorplan as final036
037,92e9b71,sign-off,92649,20657,12.1,0.0,6.2,,0,make signoff REVISIONS=base from a fresh clone of 5161673: SIGNOFF PASS (28 groups); clk 364.5-406.2 ps; 69 min 56 s
038,92e9b71,sign-off,92649/93087,20657/20943,12.1/10.0,0.0,6.2/4.3,,0,make signoff of both revisions (final first) from a fresh clone of bd0422a: base SIGNOFF PASS (28 groups) and final revision SIGNOFF PASS (29 groups); clk 364.5-406.2 ps (base) and 358.4-405.3 ps (final); 111 min 14 s; release 1.0 is commit 0ec0313 (tag release-1.0)
039,92e9b71,detailed route,92649,,,,,,0,clock distribution trials on run 038's placement (t0 run 038's tree; t1 to t6 the distribution to eight taps); clk 364.5-406.2 ps (t0) against 331.1-418.2 ps (t3; skew 87.1 ps) and 381.8-429.9 ps (t6; balanced); distribution kept off
040,92e9b71,sign-off,92649/93087,20657/20943,12.1/10.0,0.0,6.8/4.3,,0,"make signoff of both revisions (final first) from a fresh clone of 9389cb5: base SIGNOFF PASS (27 groups) and final revision SIGNOFF PASS (28 groups), lock N/A there and passed alone; clk 364.5-406.2 ps (base) and 358.4-405.3 ps (final); 102 min 45 s; signoff run --release SIGNOFF PASS on both (29 and 30 groups); release 1.1 is commit 622366e (tag release-1.1)"
041,92e9b71,detailed route,92649/93087,,,,,,0,clock distribution by stations on run 040's placements of both revisions (trials s1 to s6); s6 with matching from s5's extraction: clk 321.2-363.4 ps (base; skew 42.2 ps) and 310.1-354.1 ps (final; skew 44.0 ps) against 364.5-406.2 and 358.4-405.3 ps with run 038's tree; made the default
042,92e9b71,sign-off,92649/93087,21543/21714,11.0/17.5,0.0,8.2/5.8,,0,make signoff of both revisions (final first) from a fresh clone of 58156e2 with the stations: base SIGNOFF PASS (28 groups; clk 321.2-363.4 ps); final revision SIGNOFF FAIL on one slew pin (407 ps) from the ECO stage; ECO changed (e9e4e21) and the final revision rebuilt and judged by signoff run --release: SIGNOFF PASS (30 groups; clk 310.1-354.1 ps); base --release SIGNOFF PASS (29 groups); 119 min 23 s; release 1.2 is commit 5b58816 (tag release-1.2)
043,92e9b71,sign-off,92649/93087,21543/21714,11.0/17.5,0.0,8.2/5.8,,0,make signoff of both revisions (final first) from a fresh clone of 5b58816 (release 1.2) in one go and without the lock beside it: final revision SIGNOFF PASS (28 groups) and base SIGNOFF PASS (27 groups); every own step passes; figures as run 042 (workload power 288.97 and 292.87 mW; clk 321.2-363.4 and 310.1-354.1 ps); 136 min 51 s; baseline of the power price for release 1.3
044,320687f,detailed route,85508/,,30.5/28.5,0.0,2.0/7.0,,,power trials p1 to p6 of both revisions judged by sign-off power and slack (clocks on p4): macro gates then register gates then tree cells then setup margin then leakage recovery; p6 = committed defaults of 9158225: workload power 204.23 and 204.44 mW with 68.55 and 68.49 mW of standard cells (goals 220 and 70); clk 314.0-354.5 and 314.0-358.3 ps (skew 40.5 and 44.3 ps) on the ECO extraction
045,320687f,sign-off,85483/86636,/21189,/28.5,0.0,/7.0,,0,make signoff of both revisions (final first) from a fresh clone of 07d94e0 with the lock beside it: final revision SIGNOFF FAIL (28 groups passed; electrical: slew of rebuffer4692/Y 327.9 ps at SS after the ECO leakage recovery gave it LVT); workload power 204.44 mW and 68.49 mW of standard cells; stopped as the base sign-off began
046,320687f,sign-off,85483/86636,21048/21189,30.3/28.5,0.0,2.0/6.4,,0,make signoff of both revisions (final first) from a fresh clone of 836b074 with the lock beside it in one go: base SIGNOFF PASS (28 groups) and final revision SIGNOFF PASS (29 groups); every own step passes; workload power 204.24 and 204.44 mW with 68.55 and 68.50 mW of standard cells (goals 220 and 70); clk 315.6-355.9 and 316.2-357.8 ps; 104 min 43 s; acceptance of release 1.3; signoff run --release SIGNOFF PASS on both (29 and 30 groups); release 1.3 is commit 353f33a (tag release-1.3)
047,b5310cf,detailed route,,,11.4/-47.6,0.0,8.9/6.8,,0,reset ports gated by core_rst (after a crossings FAIL of copies fed from the first flop in the final revision's whole run at d0e6c84 and a bench FAIL of third-stage copies); refill order; scan_en timed in shift and bounded to 2.5 ns in the flow; skew over all sinks with memory matching stages: base skew 44.7 ps and setup +11.4 ps at SS; final revision 55.5 ps and -47.6 ps (flow; open); standard-cell power about 71.0 and 70.7 mW in trials at d0e6c84 (open)
048,b5310cf,sign-off,85912/86896,21118/21331,2.2/-8.2,0.0/-42.6,8.6/6.3,,0,LVT copies of lightly loaded clock gates and BUFx2 matching stages and LVT leaves; core reset region and early clock; routed repair in the ECO stage; routed timing in the OpenROAD timer; matching with setup paths: make signoff of both revisions (final first) from a fresh clone of 5ac3fa9 with the lock beside it in one go: base SIGNOFF PASS (29 groups) and final revision SIGNOFF OPEN (slack listed); standard cells 66.43 and 68.94 mW (goal 70); base clock report FAIL on skew over all sinks 61.0 ps (listed); 128 min
049,b5310cf,sign-off,85912/86896,21118/21262,2.2/5.0,0.0/0.0,8.6/8.0,,0,"final revision only: sequencer registers clocked late by BUFx2 groups, queue head gates early on their tap, the busiest an ICGx4DC; make signoff REVISIONS=""final base"" from a fresh clone of 37f3942: base SIGNOFF PASS (29 groups; run 048 layout) and --release SIGNOFF PASS (30); final -1.7 ps (OPEN); make signoff REVISIONS=final from a fresh clone of 59866da, its sign-off rerun alone at 171e05d: final SIGNOFF PASS (29 groups; 68.46 mW; clk 326.8-376.6 ps, skew 49.8 ps); base skew over all sinks 61.0 ps (listed)"
050,b5310cf,sign-off,85912/86896,21118/21262,2.2/5.0,0.0/0.0,8.6/8.0,,0,"acceptance of release 1.4: make signoff REVISIONS=""final base"" from a fresh clone of 6e00516 with the lock beside it in one go (158 min): base SIGNOFF PASS (29 groups) and final revision SIGNOFF PASS (29 groups), layouts byte-identical to runs 048 and 049; every own step passes but the base's clock report (skew over all sinks 61.0 ps, listed); signoff run --release SIGNOFF PASS on the final revision (30 groups) and SIGNOFF PASS (30 groups) on the base; views of both pass; standard cells 66.43 and 68.46 mW; CI rehearsal of 6e00516 exit 0 after 2,759 s; release 1.4 is commit 62f57e9 (tag release-1.4)"
