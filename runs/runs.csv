run,date,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
00,2026-12-24,rdo_lane,place,116.0,0.0,-30.3,,,3315,21421,first placement; queue depth 16; ideal clocks; commit 06ba437
00,2026-12-24,daisy_rdo,place,46.3,0.0,17.7,,,2413,14174,first placement on the lane's placed views; commit 06ba437
01,2026-12-24,rdo_lane,place,103.2,0.0,-29.4,,,3677.9,23450,SE_QUEUE_DEPTH 24 from synthesis (23540 cells at synthesis); ideal clocks at SS
02,2026-12-24,rdo_lane,cts,-1995.0,,-95.6,,,,,scan_en buffer chain timed at 943 ps after the tree; false path from scan_en in the flow
03,2026-12-24,rdo_lane,cts,65.4,0.0,10.0,,,,,DPL-0036 on 430 cells after 2932 hold buffers; east logic strip widened from 8.64 to 17.28 um
04,2026-12-24,rdo_lane,cts,30.9,0.0,6.7,,,3936.0,27236,east strip 17.28 um; 3344 hold buffers; SS setup and FF hold with placement parasitics
05,2026-12-24,rdo_lane,groute,-5.6,,-36.4,117,,,,layer adjustment 0.25 on M2-M6: GRT-0116 at the east strip corner; then 0.15 on M4-M6: 0 overflow
06,2026-12-24,rdo_lane,groute,,,,,,,,incremental route after repair ran over 20 min without end; repair moved to a session of its own
07,2026-12-24,daisy_rdo,cts,-238.2,,-668.3,,,,,axi_clk on the divider gate hid AXI arrivals from the balancer and mixed corners; left out of both-corner sessions
07,2026-12-24,daisy_rdo,cts,7.5,0.0,-14.6,,,2768.5,17972,after the fix; 3036 hold buffers; single-corner reports (hold at FF on AXI inputs)
08,2026-12-24,rdo_lane,groute,10.2,0.0,-0.3,3794,,,,legalization after repair at global route moved 16800 um of cells; lane routed from the tree stage instead
09,2026-12-24,daisy_rdo,groute,,,,,,,,DRT-0073 no access point for u_lane0/clk in pin access; top not routed
10,2026-12-24,rdo_lane,groute,-5.0,-13.7,-36.6,0,,3936.0,27236,"routed from cts.odb without repair; single-corner reports (setup SS, hold FF)"
10,2026-12-24,rdo_lane,final,-3.6,-3.6,-28.6,0,0,3936.0,27236,detailed route 0 violations in 25 min on 7 threads; antennas 0; extracted; hold TNS -614.7 ps at FF
11,2026-12-24,rdo_lane,signoff,-3.6,-3.6,-28.6,0,0,3936.0,27236,whole signoff run: 21 passed; failed gatesim rtl structure slack clocks electrical record; ir 0.486%
12,2026-12-24,rdo_lane,signoff,30.0,0.0,0.6,0,0,3928.8,26874,frozen RTL; clk mid east edge; east clock taps; repair after global route; 17 passed; failed grid lvs routing ir (14 hold buffers in flipped rows) electrical (46 slew pins) rtl (array widening in synthesis); commit 39aef7a
13,2026-12-24,rdo_lane,cts,30.9,0.0,6.7,,,4011.6,26907,register names kept in synthesis (23526 cells); M4 pins 0.024 um; abstract pin cutouts; commit 8f15fea
13,2026-12-24,rdo_lane,groute,26.9,,-1.8,133,,,,rows above the SRAM row one to three tracks over; both corners loaded
13,2026-12-24,rdo_lane,route,,,,133,2503,,,detailed route stopped after 9 iterations (13441 to 2503 violations); not converging
14,2026-12-24,daisy_rdo,cts,9.4,0.0,5.0,,,,,on the run 13 lane's tree views; 3623 hold buffers; both corners loaded
14,2026-12-24,daisy_rdo,final,-140.4,-1659.2,-94.5,0,0,2833.1,19567,pin access clean; 0 router violations; 0 M7 points on reserved tracks; SRAM taps 118 ps early; left-column row 30 late at FF
14,2026-12-24,daisy_rdo,signoff,-132.0,,-95.0,0,,2833.1,19567,whole run not complete; failed slack clocks electrical equiv rtl; structure fixed by [[allow]]; ir drc lvs not reached
15,2026-12-24,rdo_lane,groute,19.6,0.0,-5.0,0,,,,east strip 25.92 um (commit 2cd97d8); run 13 synthesis reused; single-corner reports
15,2026-12-24,rdo_lane,final,7.3,0.0,-8.8,0,0,4043.7,27312,detailed route 0 violations in 29 min on 7 threads
15,2026-12-24,rdo_lane,signoff,7.3,0.0,-8.8,0,0,4043.7,27312,whole signoff run: 19 passed; grid lvs routing ir pass but their pending rows failed; slack (hold FF) clocks (66.4 ps TT) electrical (23 pins) rtl (4 registers) open
16,2026-12-24,daisy_rdo,signoff,-132.0,,-98.5,0,1,2833.1,19567,run 14 layout streamed with the run 15 lane GDS; 19 passed; ir now passes; 4 shorts and 1 V4 spacing marker at lane pin cutouts; macros (run 13 abstract) fails
16,2026-12-24,daisy_rdo,flat,-132.0,-1131.6,-98.5,,,,,flat timing over both routed netlists and SPEF (top run 14 with lane run 17); scan_shift met
17,2026-12-24,rdo_lane,final,14.5,0.0,7.2,0,0,,27493,route_eco.tcl on run 15: 4 resized and 181 buffers; every signal net routed again in 22 min on 8 threads
18,2026-12-24,rdo_lane,signoff,14.5,0.0,7.2,0,0,4057.9,27493,SIGNOFF OPEN: 25 passed; clocks (66.8 ps at TT on 2 pins) and rtl (4 registers behind merged ones) open; runs/signoff.csv written
20,2026-12-24,rdo_lane,rtl,,,,,,,,rtl check only: passes with all 11 merged registers under [[retimed]]; 50 compare points rest on random cycles; held_b_ctx[8] never toggled
21,2026-12-24,rdo_lane,final,10.6,0.0,-1.1,0,416,3993.3,25725,re-split budgets; delay cells for hold (1567 hold cells against 3518); leaves of 10 within 18 um; pin-cutout blockages (the 416 router markers are pin-to-blockage spacing only; blockages removed in the final database)
22,2026-12-24,daisy_rdo,route,-126.8,,-15.4,0,0,,,trial of the new top stages on the run 18 lane views: 2355 hold buffers after the tree; clock branches within -50 and +26 ps as routed; the route change's clock rebalancing left 2 buffers off the site grid
23,2026-12-24,daisy_rdo,final,-68.1,-124.4,-11.3,0,0,2669.7,16186,top on the run 21 lane views: chains start with the lanes; 525 hold buffers after the tree (3623 in run 14); extracted before the route change -107.5 and -17.9; flow reports after it; no signoff run yet
24,2026-12-24,rdo_lane,signoff,16.6,0.0,-1.1,0,0,3993.3,25725,SIGNOFF FAIL: 24 passed; routing (416 markers against the pin-cutout blockages) and sdc (old budgets in signoff/rdo_lane.toml) failed on the project's side; slack open (one scan path)
25,2026-12-24,rdo_lane,signoff,16.6,0.0,-1.1,0,0,3993.3,25725,SIGNOFF OPEN: 26 passed; blockages removed from the final database and the toml budgets updated; slack (hold -1.1 ps at FF on one scan path) open and listed; clock slew 55.1 ps; runs/signoff.csv written
26,2026-12-25,daisy_rdo,signoff,-38.5,,-0.2,0,0,2669.7,16186,checks without bench and mutants on the run 23 top: lvs (0 shorts) macros equiv rtl electrical clocks drc pass; setup from scan_in in func (now a proved false path); ir 10.1% with the lanes' power in their views
27,2026-12-25,rdo_lane,signoff,18.1,0.0,5.1,0,0,3993.4,25727,SIGNOFF PASS: hold change on the routed database put 2 delay cells (scan input of rate_value[22] and one port register) and rerouted; 27 checks pass
28,2026-12-25,daisy_rdo,final,5.9,0.0,1.4,0,0,2698.8,16455,top rebuilt from synthesis on the run 27 lane: M8 every 2.5 um M9 every 10 um M7 over the lanes; scan_in setup false path; hold change (57 output delay cells and one HB4 made HB1); hold is the scan_shift figure at FF (func +4.6)
29,2026-12-25,daisy_rdo,signoff,5.9,0.0,-1.3,0,71,2698.8,16455,SIGNOFF FAIL: 24 passed (ir levels lvs equiv rtl among them); crossings (scan_in entry added after) slack (hold -1.3 ps scan_shift FF) clocks (port skew 70.8 ps) electrical (one pin 340 ps) drc (71 V7.M7.EN.1); flat timing and lane budgets fail
30,2026-12-25,daisy_rdo,signoff,9.5,0.0,0.5,0,0,2792.0,17286,SIGNOFF FAIL 28 passed; electrical only (36 pins over at SS: 30 lane data pins up to 146 ps against 100 ps and 3 logic nets up to 441 ps); clocks pass (port skew 23.5 ps; clock slew 36.9 ps) after leaf split and port taps; drc pass; setup change swapped 15 cells to SLVT; hold is scan_shift FF (func +7.9)
30,2026-12-25,rdo_lane,signoff,6.1,0.0,-1.8,0,0,3998.4,25772,lane rebuilt from a clean clone at 6e05ae3 (not run 27's database): SIGNOFF FAIL 26 passed; slack (hold -1.8 ps FF commit_addr[4]) and clocks (61.8 ps clock-pin slew at TT on one pin)
31,2026-12-25,daisy_rdo,signoff,3.1,0.0,2.4,0,0,2808.1,17482,SIGNOFF FAIL 27 passed; routing (1 M6 spacing marker at u_lane2 left by the hold change's reroute); electrical open with 2 pins (324.6 ps; 101.3 ps at a lane pin) after the hold change's slew repair at SS (36 in run 30); clocks drc lvs slack pass
33,2026-12-25,rdo_lane,signoff,17.4,0.0,2.0,0,0,4018.3,25963,"make signoff from a clean clone at a3f201d; lane SIGNOFF FAIL 26 passed; ir 0.518% VDD against 0.5% at a split leaf buffer beside a snapshot SRAM; clock-pin slew and hold now pass; the top was stopped in its route change (7 router markers held from the 21st iteration), so no top or own checks"
34,2026-12-25,daisy_rdo,signoff,3.2,0.0,8.7,0,0,2800.4,17359,"top of run 30 rebuilt from placement with the lanes balanced on their mean insertion (3 to 4 delay buffers a lane); SIGNOFF FAIL 27 passed; routing open (1 M6 marker at the east edge of u_lane2 as in run 31); electrical failed only on its stale pending row; flat timing setup +3.2 ps, hold +3.0 ps at SS, -7.3 ps at FF on 4 lane-to-top paths; 433 hold buffers after the tree, 717 delay cells"
35,2026-12-25,rdo_lane,signoff,13.6,0.0,0.5,0,0,4013.4,25901,"make signoff from a clean clone at d7df8b8 (12 threads); lane SIGNOFF FAIL 27 passed; clocks 61.9 ps clock-pin slew at TT on 3 pins of a leaf that also drives an SRAM; ir 0.217% (0.518% in run 33) with M5 straps every 1.08 um"
35,2026-12-25,daisy_rdo,signoff,6.8,0.0,1.4,0,0,2799.8,17384,"same make signoff; top SIGNOFF FAIL 27 passed; electrical 9 pins up to 327.5 ps at SS on one repeater net from the hold change's slew repair; levels and record because lane and top were judged side by side; routing and drc pass (M6 marker gone with the shallower abstract cut); flat timing passes (+6.8 ps SS setup, +2.9 ps FF hold); 8 delay cells from the hold change"
36,2026-12-25,rdo_lane,signoff,11.0,0.0,-2.9,0,0,4011.1,25871,"development lane from run 35 placement with every SRAM clock pin on its own tap (8fdd676); signoff --only clocks,slack: clocks pass (61.9 ps in run 35), hold -2.9 ps at FF on 4 se_data paths after the hold change swapped HB4 for HB1 to give back setup"
37,2026-12-26,rdo_lane,signoff,11.4,0.0,-0.3,0,0,4011.4,25871,"make signoff from a clean clone at 495b316 (12 threads); lane SIGNOFF FAIL 26 passed; slack hold -0.3 ps at FF on fork_data[80] and se_data[7] (sign-off derates the port budgets' reference latency, the flow does not); clocks passes (28.0 ps) and failed only on its stale pending row"
37,2026-12-26,daisy_rdo,signoff,22.0,0.0,5.0,0,5,2789.9,17327,"same make signoff; top SIGNOFF FAIL 27 passed; routing 5 markers left by the hold change's routing (from its 11th iteration to its 24th); electrical passes with the second slew pass (failed only on its stale pending row); levels open (lane failed); IR 1.455% with the lanes; flat timing passes (+19.5 ps SS setup, +1.8 ps FF hold)"
38,2026-12-26,rdo_lane,signoff,11.4,0.0,2.1,0,0,4011.4,25871,"run 37's lane through the new hold touch-up stage (30 threshold-voltage swaps, no new cell or wire) and the lane's final stages at 79b42cc; signoff --record: SIGNOFF PASS 27 passed; not a clean make signoff"
39,2026-12-26,rdo_lane,signoff,11.4,0.0,2.1,0,0,4011.4,25871,"make signoff from a clean clone at 1b1fe85 (12 threads; fast-forwarded to 0b5b812 and 2c8ef04 during the lane's flow); lane SIGNOFF PASS 27 passed with --record; the hold touch-up made run 38's 30 swaps, figures equal to run 38"
39,2026-12-26,daisy_rdo,signoff,8.3,0.0,5.4,0,3,2789.1,17324,"same run; the top's flow stopped in route_repair on DRT-1231 and was continued by hand from f907208 (stage keeps the hold change's database on a router stop); top SIGNOFF FAIL 27 passed; lvs 1 short cu_record[112] to cu_record[94] at u_lane1's east edge; routing open (3 markers at u_lane1's edges); levels passes; IR 1.455%; flat timing hold -4.2 ps at SS on 2 nbr_req paths"
40,2026-12-26,rdo_lane,signoff,11.4,0.0,2.1,0,0,4011.4,25871,"make signoff from a clean clone at e77d767 (12 threads; fast-forwarded to d40401d, 2bdd576 and b862763 during the lane's flow, the lane abstract cut again with b862763's --def before the top's synthesis); lane SIGNOFF PASS 27 passed with --record; same databases as runs 38 and 39"
40,2026-12-26,daisy_rdo,signoff,8.2,0.0,8.3,0,3,2783.7,17299,"same run, uninterrupted; top SIGNOFF FAIL 27 passed; lvs failed only on its stale pending row (trace clean: the abstract's kept lane shapes removed run 39's short); routing open, 3 markers at u_lane2's edges kept by the route repair; levels passes; IR 1.455%; flat timing hold -16.5 ps at SS on 13 nbr_req paths after the lane clock driver (d40401d)"
41,2026-12-26,rdo_lane,signoff,11.4,0.0,2.1,0,0,4011.4,25871,"make signoff from a clean clone at 5bd50a7 (12 threads; fast-forwarded to 1003db8 during the lane's hold change, which the lane does not read); lane SIGNOFF PASS 27 passed with --record; same databases as runs 38 to 40"
41,2026-12-26,daisy_rdo,signoff,12.4,0.0,7.8,0,3,2785.3,17325,"same run, uninterrupted; top SIGNOFF OPEN 28 passed, routing open on 3 markers at u_lane2's north-east corner (6 after the hold change, 3 after the route repair); lvs and levels pass; the hold change's SS target behind the lanes' outputs (1003db8) took flat timing to a pass (hold +15.2 ps at SS, +7.8 ps at FF, setup +12.4 ps); 786 delay cells"
42,2026-12-26,rdo_lane,signoff,11.4,0.0,2.1,0,0,4011.4,25871,"make signoff from a clean clone at 67e267c (12 threads; fast-forwarded to 14544cb during the top's hold change, which the lane does not read); lane SIGNOFF PASS 27 passed with --record; same databases as runs 38 to 41"
42,2026-12-26,daisy_rdo,signoff,12.4,0.0,7.8,0,3,2785.3,17325,"same run, uninterrupted; top SIGNOFF OPEN 28 passed, routing open on run 41's 3 markers at u_lane2's north-east corner (6 after the hold change, 3 after the repair's first round; rounds 2 and 3 in the same session read 6 and 9 and saved nothing); every figure equals run 41's"
43,2026-12-26,daisy_rdo,route_repair,11.1,0.0,,0,0,,,"trial, not a clean run: run 42's top from its first repair round, rounds 2 and 3 each in a session of its own (fa4e77e): 3 -> 2 -> 0 markers; setup change -50.4 -> +11.1 ps; signoff --only routing: every item passes, its one failure the daisy_rdo:routing pending row with nothing under it"
44,2026-12-27,rdo_lane,signoff,11.4,0.0,2.1,0,0,4011.4,25871,"make signoff from a clean clone at 947ae13 (12 threads; fast-forwarded to ef52d8b, the routing row off, during the top's setup change); lane SIGNOFF PASS 27 passed with --record, --release PASS 28; same figures as runs 38 to 42"
44,2026-12-27,daisy_rdo,signoff,12.6,0.0,7.7,0,0,2785.3,17325,"same run, uninterrupted; top SIGNOFF PASS 29 passed: the route repair one round a session took the markers 6 -> 3 -> 2 -> 0 (fa4e77e); setup change -50.4 -> +11.1 ps with 9 SLVT swaps; flat timing passes (setup +12.6, hold +14.9 SS, +7.7 FF); own checks lane_budgets (53) and floorplan_check (59.3%) fail"
45,2026-12-27,rdo_lane,groute,-8.0,-13.5,-20.5,0,,3902.9,24788,"trial, not a clean run: run 42's lane tree with the chains stitched again by clock leaf (flow/scan_restitch.tcl): 4,360 of 4,902 shift paths inside a leaf (536 before); hold buffers after the tree 1,034 -> 281, hold endpoints at global route 284 -> 106; 58.1% at global route (run 42: 59.1%); setup at SS and hold at FF from single-corner reports at global route (run 42: -7.7 and -10.9 ps)"
46,2026-12-27,rdo_lane,groute,-10.8,-16.5,-15.3,0,,3813.2,24621,"trial, not a clean run: run 45's change and the scan enable's tree at placement (flow/fanout_tree.tcl, 272 BUFx4 at up to 24 loads in place of global placement's 391 buffers) from run 42's global placement; 57.0% at global route; hold TNS -294.3 ps at FF (run 42: -86.5)"
47,2026-12-27,rdo_lane,groute,-45.4,-604.4,-27.9,0,,3738.7,24587,"trial, not a clean run: run 46 with BUFx4 leaf buffers (519, and 111 BUFx12 above; tree 147.4 -> 79.2 um2); 56.2% at global route; register-to-register setup +39.1 ps at SS, the misses on port paths, whose SDC reference register sat 60 ps after the registers' mean; detailed route done, stopped at the route change to free the cores; not adopted"
48,2026-12-27,rdo_lane,signoff,-15.1,-96.1,-16.1,0,0,3823.2,24744,"make signoff from a clean clone at 4e17879 (14 threads): the lane of d8b0e7a (chains by clock leaf, scan-enable tree) 57.1%, 630 delay cells; SIGNOFF FAIL, 26 passed, slack failed on port paths only (rate_value setup at SS, se_data hold at FF), since the flow read the SDC before the parasitics and repaired against another reference register than sign-off's; the top's flow was stopped in its power grid"
49,2026-12-27,rdo_lane,signoff,3.8,0.0,9.6,0,0,3759.1,24802,"trial, not a clean run: run 48's placement with the SDC read after the parasitics (e42946d) and BUFx4 leaf buffers (833f638), 6 threads; 56.3% at global route, 56.4% final; 698 delay cells; tree 79.2 um2; sign-off passes every check but gatesim (the B3 assertion before the first reset; 24 of 24 once fixed in 17e698f) and record (changed figures, run without --record)"
50,2026-12-27,daisy_rdo,route_eco,8.3,,1.0,,,,,"trial, not a clean run: the top's sessions of e42946d on run 44's databases: the route change's two-corner session reads +8.3/+1.0 ps after extraction (run 44: -85.4/-43.7 ps); the hold change's SS session and the setup change repeat run 44's figures; no error"
51,2026-12-27,daisy_rdo,route_eco,13.6,,10.0,0,0,,,"trial, not a clean run: the top flow of e42946d with the registered lane_idle (B3) on trial 49's lane views, 12 threads; repair after the tree 401 hold buffers (run 44: 72); global route -32.8 ps at SS, no overflow; route change extracted -70.9/-2.8 ps (run 44: -85.4/-43.7), +13.6/+10.0 after its repair, 0 markers after 21 iterations; hold change's SS session -14.1 ps setup; stopped at the end of the session in the hold change's FF session"
52,2026-12-27,rdo_lane,signoff,3.8,0.0,9.6,0,0,3759.1,24802,"make signoff from a clean clone at 41cfe49 (14 threads): every change since release 1.0 (d8b0e7a chains by leaf and scan-enable tree, e42946d SDC after the parasitics, 833f638 BUFx4 leaves, B3, the failing GDS stream, the planned cell bars); lane SIGNOFF PASS 27 passed with --record; 56.4% (floorplan check's lane half passes), 698 delay cells, clock-pin slew 38.3 ps, 47.1 mW; the same figures as trial 49"
52,2026-12-27,daisy_rdo,route_eco,8.5,,10.0,0,,,,"same run: 14,490 cells at placement; repair after the tree 464 hold buffers; global route -0.4 ps at SS, no overflow; first detailed route 0 markers; route change extracted -11.2/-13.3 ps, +8.5/+10.0 after its repair; its detailed route (every signal net again) stopped at 104 markers after 15 iterations (12,064 after the first) at the end of the session"
53,2026-12-28,daisy_rdo,route_eco,,,,,,,,"trial, not a clean run: the route change keeping the wires of unchanged nets (not kept) on run 52's route.odb: 575,859 markers at 60% of the router's first iteration with their guides, 941,597 and 2,430 checkConnectivity breaks with them set aside; dropped. A clean make signoff with it started at 00:26 was stopped at 00:59 in the lane's detailed route, no figures"
54,2026-12-28,daisy_rdo,route_eco,8.5,,10.0,,0,,,"trial, not a clean run: run 52's route change with the stripped top routed globally from scratch (34a3f90): 0 markers after 13 iterations, 48 minutes on 8 threads (run 52: 104 after 15); the hold change's SS session then stopped on RSZ-0074 (net4341)"
55,2026-12-28,daisy_rdo,signoff,6.0,,-23.2,,1,,16986,"trial, not a clean run: run 52's first detailed route with no route change, the hold change routed on a global route from scratch (not kept); SIGNOFF FAIL, 24 passed: hold -23.2 ps at FF into u_master_table.u_lower.u_macro/wd_in[11] (2 endpoints), 17 lane input pins over slew at SS (285.8 ps), one M4 short of _09783_ with a VDD via stack (routing, lvs, drc); IR 1.378%, 220.3 mW"
56,2026-12-28,daisy_rdo,route_repair,,,,,17,,,"trial, not a clean run: trial 55's route_hold.odb, route repair round 2 with a blockage over the supply marker (not kept): 183 -> 17 markers after six iterations, stopped"
57,2026-12-28,daisy_rdo,route_repair,,,,,18,,,"trial, not a clean run: as trial 56 with the blockage from round 1 alone: 130 -> 18 markers after four iterations, stopped"
58,2026-12-28,daisy_rdo,hold_eco,31.5,,,,,,,"trial, not a clean run: trial 54's route with the hold change of 34a3f90: SS session setup +31.5 ps, hold +21.6 ps at SS, net4341 repaired on the placement estimate after RSZ-0074; FF session: 212 delay cells, 2 endpoints left; its routing on the old guides at 1,104 markers after nine iterations (about an hour), stopped"
59,2026-12-28,daisy_rdo,hold_eco,,,,,,,,"trial, not a clean run: trial 58's FF session with its routing on a global route from scratch, 4 threads: 11,517 markers after the first iteration (trial 58: 14,517), stopped"
60,2026-12-28,daisy_rdo,hold_eco,,,,,14,,,"trial, not a clean run: trial 58's SS and scan_shift sessions, the FF session's 212 delay cells routed on a global route from scratch (kept in 40ae5a5): 11,517, 3,087, 3,169, 782 ... 353 after nine, 14 after 25 iterations, all 14 at the east ends of u_lane1 and u_lane2 (x 225 to 229 um, y 95 to 104 um); route repair round 1 at 436, 125, 93 after three iterations, stopped"
61,2026-12-28,rdo_lane,route,,,,,778,,,"trial, not a clean run: run 52's routed lane routed again with every wire kept, no edit: DRT-1231 on u_front.u_se_queue.entry[17][53]$_DFFE_PP_/SE at 20% of the first iteration; with the 256 scan-enable nets stripped, 3,014 and 778 markers after two iterations"
63,2026-12-28,daisy_rdo,hold_eco,,,,,,,,"trial, not a clean run: trial 58's FF session keeping the wires of unedited nets (not kept): 1,823 checkConnectivity breaks and a segmentation fault after the router's first iteration"
64,2026-12-28,daisy_rdo,signoff,-46.9,-1037.3,-86.8,,20,,,"trial, not a clean run: run 52's global route at 14 threads, the first detailed route stopped after four iterations (264 markers, 16 minutes; kept in c062b3b); the route change extracted -11.2/-13.6 ps, +8.5/+10.0 ps after its repair (330 cells), its routing 0 markers after 22 iterations; hold change on a global route from scratch: 208 delay cells, 20 markers after 25 iterations at the mouth of the u_lane1/u_lane2 channel; top signoff without route repair stopped in drc: slack, clocks (port skew 142.7 ps) and electrical (15 pins, 521 ps) failed, clk buffered by the slew pass"
65,2026-12-28,daisy_rdo,hold_eco,,,,,,,,"trial, not a clean run: as trial 63, with the nets on the 357 cells that the slew repair edited stripped too (not kept): 332,753 markers at 40% of the first iteration, stopped"
66,2026-12-28,daisy_rdo,route_eco,,,-19.2,,,,,"trial, not a clean run: hold at FF of se1_data[40] into u_lane1 on trial 54's route: +9.3 ps in func (+9.8 ps with SS and FF loaded), -19.2 ps in scan_shift; 190 of trial 58's 212 delay cells are on the se_data pins of lanes 1 to 3"
68,2026-12-28,daisy_rdo,hold_eco,22.5,,-17.5,,511,,,"trial, not a clean run: trial 64's first route with the route change's detailed route stopped after four iterations (511 markers; kept in 2bf4bcd): hold change SS setup +22.5 ps (trial 64: +22.8), slew repair 269 and 59 cells (270, 59), scan_shift hold -17.5 ps (-17.4), 204 delay cells (208); stopped in the FF session's routing"
70,2026-12-28,daisy_rdo,hold_eco,22.8,,19.6,,,,,"trial, not a clean run: trial 64's route.odb, SS session with the slew pass leaving clock nets to the tree: clk (276.1 ps) left alone, 53 cells in pass 2"
71,2026-12-28,daisy_rdo,groute,-41.6,,1.0,48,,,,"trial, not a clean run: run 52's pdn.odb with a soft blockage holding the strip east of the lanes (level with the master table) to 40% of the placement density: 48 overflowing edges at the channel mouth, 1,707 guides across the mouth (run 52: 1,283); not kept"
72,2026-12-28,daisy_rdo,groute,3.4,,-2.6,79,,,,"trial, not a clean run: as trial 71 with a hard blockage at the mouth of the u_lane1/u_lane2 channel: 79 overflowing edges at the mouth, 1,864 guides across it; not kept"
73,2026-12-28,daisy_rdo,groute,-89.8,,-28.3,0,,,,"trial, not a clean run: run 52's pdn.odb with a soft blockage over the east 30 um of the u_lane1/u_lane2 channel: 0 overflow, 448 guides across the mouth; not kept"
74,2026-12-28,daisy_rdo,route,2.8,,-0.5,0,0,,,"trial, not a clean run: as trial 73 with the strip east of the lanes at 70% of the placement density (kept in e89d69d): 0 overflow, 410,131 wire units (run 52: 419,148), 397 guides across the mouth; first detailed route 0 markers after 7 iterations (run 52: 15), 47 minutes on 4 threads; timing figures at global route"
75,2026-12-28,rdo_lane,signoff,3.8,,9.6,,0,3759.1,24802,"clean make signoff FLOW_THREADS=10 of 60ea446, fast-forwarded to e89d69d (top floorplan only) before the top's flow: lane SIGNOFF PASS, 27 checks, its recorded figures equal to run 52's; the top's stages ran twice at once under make -j 2 (fixed in e4c4232) and the run was stopped in the route change"
74,2026-12-28,daisy_rdo,signoff,13.5,,-18.6,,0,2750.9,,"trial, not a clean run: trial 74's routed top through the flow at 8a01128 on 14 threads: route change 340 cells; hold change 102 delay cells, 9 endpoints left (8 SRAM wd_in pins needing two cells), its routing 0 markers after 9 iterations in 16 minutes; setup change 5 swaps; top signoff without --record: SIGNOFF FAIL, 27 passed (routing, drc, lvs, ir, electrical), slack (hold -18.6 ps FF on 7 wd_in pins), clocks (port skew 49.3 ps against 47.15) and record failed"
78,2026-12-28,daisy_rdo,signoff,13.2,,,,0,,,"trial, not a clean run: trial 74's route_slew.odb, hold change FF session with two-cell chains (586e952): 118 delay cells, 1 left, routing 0 markers after 7 iterations; setup change +13.2 ps; signoff --only slack,clocks,electrical,routing: slack and routing pass, clocks fail (port skew 50.3 ps against 47.15), electrical fails (clkbuf_0_clk/A 323.5 ps against 320 on the clk port net, u_lane3/fork_data[103] 101.8 ps against 100)"
79,2026-12-29,rdo_lane,signoff,3.8,,9.6,,0,3759.1,24802,"clean make signoff FLOW_THREADS=12 of 3963fc7, fast-forwarded to 74a53ba (checks, test steps and documents) during the lane's flow: lane SIGNOFF PASS, 27 checks, recorded figures equal to run 52's"
79,2026-12-29,daisy_rdo,signoff,26.9,,5.3,,2,2760.6,17027,"same run: top chains end on core-clock flip-flops (7 of 8 moved); SIGNOFF FAIL, 28 passed, routing failed (2 M6 shorts of commit_data[262] with u_lane2's obstruction at x 224.851 um, left by the hold change's routing and the route repair); clocks pass (port skew 44.7 ps at SS against 47.15), electrical, slack, drc, lvs, ir pass"
80,2026-12-29,daisy_rdo,route,,,,,2,,,"trial, not a clean run: route repair round 1 of 00b226e on run 79's route_hold.odb, 4 threads: 266 nets within 2 um stripped and routed again in 24 iterations; shapes inside lane obstructions 4 to 0; 2 markers left (net5727 M6 wire end 5 nm from u_lane2's obstruction edge)"
81,2026-12-29,daisy_rdo,route,,,,,0,,,"trial, not a clean run: route repair round 2 on trial 80's database with the block-edge blockages, 4 um reach (431 nets): 0 markers, 0 shapes inside lane obstructions, 0 antenna violations"
82,2026-12-29,rdo_lane,signoff,3.8,,9.6,,0,3759.1,24802,"clean make signoff FLOW_THREADS=12 of a91d6f1, fast-forwarded to 00b226e and c827438 before the top stages that they change: lane SIGNOFF PASS, 27 checks, recorded figures equal to runs 52 and 79"
82,2026-12-29,daisy_rdo,signoff,26.8,,5.3,,0,2760.6,17027,"same run: SIGNOFF PASS, 29 checks; route repair round 1 (268 nets, block-edge blockages) took the hold change's 2 markers and 4 shapes inside u_lane2's obstruction to 0; port skew 44.7 ps at SS; own checks pass but lane-budgets (50 misses)"
83,2026-12-30,rdo_lane,signoff,3.8,,9.6,,0,3759.1,24802,"clean make signoff FLOW_THREADS=12 of 9a8fe9d (the flow reads the held-open clock gate view as sign-off does): lane SIGNOFF PASS, 27 checks, figures equal to run 82's"
83,2026-12-30,daisy_rdo,signoff,28.6,,4.3,,0,2760.3,17023,"same run: SIGNOFF PASS, 29 checks; port skew 43.7 ps at SS; lane-budgets 51 misses, setup parts se of u_lane2 565.8 ps (an HB4xp67 of the route change's hold repair before each se pin of u_lane2), cu_record of u_lane1 515.0, nbr_rsp of u_lane3 517.7"
84a,2026-12-30,daisy_rdo,route,,,,,,,,"trial, not a clean run: route change of 97f4677 (lane input pins' hold left to the hold change) on run 83's first detailed route, 3 threads; the hold change's FF session then placed 64 delay cells, none before a lane pin (worst lane pin +7.8 ps in scan_shift at FF); stopped before its routing"
84,2026-12-30,rdo_lane,signoff,3.8,,9.6,,0,3759.1,24802,"clean make signoff FLOW_THREADS=12 of 97f4677 (the route change leaves hold at the lane input pins to the hold change): lane SIGNOFF PASS, 27 checks, figures equal to run 83's"
84,2026-12-30,daisy_rdo,signoff,3.9,,1.4,,0,2746.9,16907,"same run: SIGNOFF PASS, 29 checks; port skew 39.0 ps at SS; lane-budgets 51 misses: setup cu_record of u_lane1 515.2 ps (42.2 over), nbr_rsp of u_lane3 507.8 ps (19.8 over), se 452.0 ps in every lane; worst hold part nbr_req of u_lane1 -29.4 ps"
85,2027-01-01,rdo_lane,signoff,3.8,,9.6,,0,3759.1,24802,"clean make signoff FLOW_THREADS=12 of ef57558 (hold repairs leave the lane input pins to the hold change; lane split in the setup change; flat timing on the held-open gate view): lane SIGNOFF PASS, 27 checks, figures equal to run 84's"
85,2027-01-01,daisy_rdo,signoff,8.3,,-1.0,,0,2749.3,16913,"same run: SIGNOFF FAIL, 26 checks passed: hold -1.0 ps at FF at u_lane2/nbr_rsp_data[24], clkbuf_0_clk/A 331.2 ps against 320 at SS, port skew 50.5 ps against 47.15; flat timing hold -15.0 ps at FF into u_lane2; lane-budgets 49 misses, no setup part over its split"
