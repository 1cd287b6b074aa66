run,date,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
01,2026-12-24,rdo_lane,place,103.2,0.0,-29.4,,,3677.9,23450,SE_QUEUE_DEPTH 24 from synthesis (23540 cells at synthesis); ideal clocks at SS
02,2026-12-24,rdo_lane,cts,-1995.0,,-95.6,,,,,scan_en buffer chain timed at 943 ps after the tree; false path from scan_en in the flow
03,2026-12-24,rdo_lane,cts,65.4,0.0,10.0,,,,,DPL-0036 on 430 cells after 2932 hold buffers; east logic strip widened from 8.64 to 17.28 um
04,2026-12-24,rdo_lane,cts,30.9,0.0,6.7,,,3936.0,27236,east strip 17.28 um; 3344 hold buffers; SS setup and FF hold with placement parasitics
