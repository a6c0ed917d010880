run,date,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,cells,commit
eq_lane_scan_enable,2026-12-22,eq_lane,global placement,-1775.7,-6904011.0,-10.0,,,7509,,06d346a
eq_lane_scan_enable,2026-12-22,eq_lane,detailed placement,0.3,0.0,-12.2,,,7493.7,53239,06d346a
eq_lane_place,2026-12-22,eq_lane,synthesis,,,,,,6851.9,53439,8612940
eq_lane_place,2026-12-22,eq_lane,global placement,-87.6,-1063.3,-10.0,0.16,,7528,,8612940
eq_lane_place,2026-12-22,eq_lane,repair,0.5,0.0,17.0,,,,,8612940
eq_lane_place,2026-12-22,eq_lane,detailed placement,2.5,0.0,-12.7,,,7520.1,53553,8612940
eq_lane_ci_place,2026-12-22,eq_lane,global placement,-31402.0,-190160383.5,-10.0,0.19,,7549,,8612940
eq_lane_ci_place,2026-12-22,eq_lane,detailed placement,-3.1,-4.2,-12.6,,,7657.8,55110,8612940
eq_tracker_place,2026-12-23,eq_tracker,global placement,-8.7,-42.8,-11.9,,,10248.0,71704,1a325a9
eq_tracker_place,2026-12-23,eq_tracker,detailed placement,4.6,0.0,-12.5,,,10314.7,72357,1a325a9
synth_memory_limit,2026-12-22,eq_lane,synthesis,,,,,,,,06d346a
birjand_eq_place,2026-12-23,birjand_eq,synthesis,,,,,,1780.0,12243,c16f260
birjand_eq_place,2026-12-23,birjand_eq,global placement,-334.2,-409.4,-9.9,0.10,,2585.3,,c16f260
birjand_eq_place,2026-12-23,birjand_eq,detailed placement,18.5,0.0,11.0,,,3010.8,15318,c16f260
