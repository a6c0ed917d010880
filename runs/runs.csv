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
eq_lane_route,2026-12-23,eq_lane,detailed placement,-14.7,-34.0,-13.2,,,7599.7,54519,d10e441
eq_lane_route,2026-12-23,eq_lane,clock tree and repair,-37.4,-146.8,4.8,,,8278.8,61903,a8e63b6
eq_lane_route,2026-12-23,eq_lane,global route (routes),-451.6,,-83.0,0,,8342.0,62221,5ad4893
eq_tracker_route,2026-12-23,eq_tracker,clock tree and repair,5.3,0.0,4.3,,,10814.6,77095,d10e441
eq_tracker_route,2026-12-23,eq_tracker,global route (routes),-6.2,-8.2,4.6,0,,10831.5,77299,d10e441
eq_tracker_route,2026-12-23,eq_tracker,detailed route,,,,,0,,,a8e63b6
eq_tracker_route,2026-12-23,eq_tracker,extracted (SS and FF),-46.7,-233.8,-0.0,,0,,,fb7bfeb
birjand_eq_route,2026-12-23,birjand_eq,clock tree and repair,10.0,0.0,-25.9,,,3393.2,18936,db779ae
birjand_eq_route,2026-12-23,birjand_eq,global route (routes),-90.1,-140.4,-38.6,105937,,,,a5551ac
eq_lane_route,2026-12-23,eq_lane,detailed route,,,,,735,,,5ad4893
eq_lane_route,2026-12-23,eq_lane,extracted (SS and FF),-522.5,-197407.0,-91.5,,735,,,5ad4893
birjand_eq_route2,2026-12-23,birjand_eq,global route (routes) after setup repair,34.4,0.0,-38.8,1305,,,19308,593ab19
birjand_eq_route2,2026-12-23,birjand_eq,detailed route (two passes),,,,,1431,,,5676209
birjand_eq_route2,2026-12-23,birjand_eq,extracted (SS and FF),25.4,0.0,-28.8,,1431,,,5676209
eq_tracker_eco,2026-12-23,eq_tracker,ECO and extraction (sign-off),0.76,0.0,0.65,,0,,,9ea1ad8
eq_lane_route2,2026-12-23,eq_lane,global route (routes) after repair,-99.5,-461.0,4.0,0,,,61307,336f389
eq_lane_route2,2026-12-24,eq_lane,detailed route (stopped in iteration 4),,,,,7134,,,2619b1d
birjand_eq_route3,2026-12-24,birjand_eq,clock tree and repair (early views),-29.4,-93.5,4.6,,,3451.1,19994,02713ff
birjand_eq_route3,2026-12-24,birjand_eq,global route (routes) after repair,-42.0,-153.5,-16.7,1305,,3457.6,20079,2d64272
birjand_eq_route3,2026-12-24,birjand_eq,detailed route (first pass; second stopped),,,,,9493,,,2619b1d
tracker_rebuild,2026-12-24,eq_tracker,detailed route,,,,,0,,,2619b1d
tracker_rebuild,2026-12-24,eq_tracker,ECO (own checks) and sign-off layout items,0.15,0.0,0.01,,0,,,2619b1d
birjand_eq_route5,2026-12-24,birjand_eq,clock tree (placement estimate),-80.0,-81.0,3.7,,,,,3ffa254
birjand_eq_route5,2026-12-24,birjand_eq,global route after repair,-82.8,-86.6,-3.0,0,,3448.4,19838,3ffa254
birjand_eq_route5,2026-12-24,birjand_eq,detailed route,,,,,0,,,3ffa254
birjand_eq_route5,2026-12-24,birjand_eq,final from the routed database without the hold ECO,-87.4,-1850.1,-7.7,,0,,,1b55769
birjand_eq_outline,2026-12-24,eq_tracker,detailed placement (aspect 0.51),-46.4,-1190.0,-11.9,,,,,e09ca1c
birjand_eq_outline,2026-12-24,birjand_eq,detailed placement (456.192 x 417.420 um),9.7,,10.7,,,,15325,e09ca1c
clock_budget,2026-12-24,eq_lane,clock tree after repair (own leaf balancing),-22.6,,,,,,,963ea74
clock_budget,2026-12-24,eq_tracker,clock tree after repair (own leaf balancing),5.0,,,,,,,963ea74
routed_repair,2026-12-24,birjand_eq,routed repair before routing (route5 copy),12.9,,5.0,,,,,5116b5d
second_pass_partitions,2026-12-24,eq_lane,detailed placement,-5.4,,-13.6,,,,,9b0eff6
second_pass_partitions,2026-12-24,eq_lane,clock tree after repair,6.8,0.0,-50.9,,,,,c0fc99a
second_pass_partitions,2026-12-24,eq_lane,global route after repair,13.2,0.0,5.0,0,,16113,62440,c0fc99a
second_pass_partitions,2026-12-24,birjand_eq,detailed placement (457.056 x 424.980 um),26.6,0.0,11.4,,,,15371,bc1f65f
second_pass_partitions,2026-12-24,eq_tracker,detailed placement (222.48 x 114.48 um),-28.1,-3801.9,-11.6,,,13848,93303,4db363c
second_pass_partitions,2026-12-25,eq_tracker,clock tree after repair,-53.8,-14904.5,4.1,,,13246.2,101911,c11af44
second_pass_partitions,2026-12-25,eq_tracker,global route after repair (against the routes),-67.6,-23700.9,4.5,0,,13270.6,102209,c11af44
second_pass_partitions,2026-12-25,eq_lane,clock tree after repair,17.1,0.0,4.4,,,,,c11af44
second_pass_partitions,2026-12-25,birjand_eq,clock tree after repair (partition views from their clock stage),1.5,0.0,-36.4,,,3546.5,20062,c11af44
second_pass_partitions,2026-12-25,birjand_eq,global route (first routes; stopped in hold repair),,,,7390,,,,c11af44
tracker_pipeline,2026-12-25,eq_tracker,synthesis,,,,,,12528.0,87631,a6e0e2d
second_pass_partitions,2026-12-25,eq_lane,global route after repair (against the routes; M5 estimates; split and revert of c11af44 without its leaf move),-65.7,-9126.5,-52.1,0,,8529.5,63077,3731eaf
second_pass_partitions,2026-12-25,eq_lane,global route after repair (against the routes; M3 estimates),-6.8,-13.8,-40.4,0,,9170.4,71839,72be2fd
second_pass_partitions,2026-12-25,eq_lane,global route after repair (against the routes; a buffer beside each clock gate),-9.7,-127.3,-32.6,0,,9039.2,70000,95dedb2
second_pass_partitions,2026-12-25,eq_lane,global route after repair (against the routes; leaves with dummy loads moved),-19.1,-318.1,-26.5,0,,9042.2,70033,8122abb
second_pass_partitions,2026-12-25,eq_tracker,detailed placement (pipelined RTL),-20.0,-705.5,-12.5,,,12043.0,86445,a6e0e2d
second_pass_partitions,2026-12-25,eq_tracker,clock tree after repair (pipelined RTL),4.9,0.0,4.7,,,12989.0,95575,8122abb
second_pass_partitions,2026-12-25,eq_tracker,global route after repair (against the routes; pipelined RTL),-32.8,-2680.8,-0.0,0,,13753.3,105995,90db13b
second_pass_partitions,2026-12-25,eq_lane,global route after repair (against the routes; hold against the routes' parasitics read back; probe on 8122abb's clock stage),-5.6,-22.8,-8.3,0,,9139.3,71365,736fdc3
second_pass_partitions,2026-12-25,eq_lane,clock tree after repair (clock pin on its M5 track),23.1,0.0,4.7,,,8391.1,62145,7e0f562
second_pass_partitions,2026-12-25,eq_lane,global route after repair (against the routes; mode 3; setup all on scan_en's flow bound),-64.8,-7189.6,-17.8,0,,9336.4,73997,736fdc3
second_pass_partitions,2026-12-25,eq_tracker,detailed route (pipelined RTL; 8 threads; 2 h 25 min),,,,,0,,,90db13b
second_pass_partitions,2026-12-25,eq_tracker,final (after 39 threshold swaps; setup on scan_en's flow bound),4.9,0.0,0.0,,0,,,e77a1a5
second_pass_partitions,2026-12-25,birjand_eq,clock tree after repair (clock nets typed; M6 and M7; partitions' clock-stage views),6.8,0.0,5.0,,,3439.0,18592,e77a1a5
second_pass_partitions,2026-12-25,eq_lane,global route after repair (hold repair with the reconvergence credit; against the routes),-83.4,-13166.7,-71.1,0,,8722.7,65578,e4929ab
second_pass_partitions,2026-12-25,eq_lane,global route after repair (memory clock links on clear paths; against the routes),-56.1,-9024.8,-18.2,0,,8640.2,64444,a308022
second_pass_partitions,2026-12-25,eq_lane,detailed route (8 threads; 1 h 10 min),,,,,0,,,a308022
second_pass_partitions,2026-12-25,eq_lane,final (37 threshold swaps; sign-off figures),-1.6,,-18.4,,0,8640.2,,a308022
second_pass_partitions,2026-12-25,eq_tracker,global route after repair (flow of a308022; against the routes),-84.6,-9353.3,-2.2,0,,12998.4,95633,a308022
second_pass_partitions,2026-12-25,eq_lane,routed repair 12_fix (577 nets; stopped in pass 2 on DRT-1231 after 1670 and 303 violations),,,,,303,,,49a4185
second_pass_partitions,2026-12-25,eq_lane,routed repair 12_fix (1881 nets with neighbours; stopped in pass 2 on DRT-1231 after 5503 and 476 violations),,,,,476,,,4caa15b
second_pass_partitions,2026-12-25,eq_tracker,detailed route (7 threads; killed for memory in pass 0),,,,,,,,a308022
second_pass_partitions,2026-12-25,birjand_eq,global route probe (30 congestion rounds; overflow kept; stopped after four hours),,,,,,,,e77a1a5
second_pass_partitions,2026-12-25,eq_lane,routed repair 12_fix (every net routed again from the global routes; 8 threads; 1 h 07 min),,,,,0,,,9a01d5b
second_pass_partitions,2026-12-25,eq_lane,whole sign-off of the repaired database (SS setup / FF hold),9.5,,-73.8,,,8660.6,,9a01d5b
second_pass_partitions,2026-12-25,eq_lane,rework round 1 (421 nets; 5 passes; other nets held),,,,,14,,,2d87af5
second_pass_partitions,2026-12-25,eq_lane,rework round 2 (23 nets of the violations; 5 passes),,,,,4,,,2d87af5
second_pass_partitions,2026-12-25,eq_lane,rework round 3 (107 nets with the held nets near the violations; 20 passes; 3 at 5 passes),,,,,1,,,6fcd670
second_pass_top,2026-12-25,birjand_eq,global route probe D (tracker view with M6 and M7 open; 10 rounds),,,,9148,,,,9a01d5b
second_pass_top,2026-12-25,eq_tracker,global route on M2 to M5 (30 rounds; overflow kept; stopped),,,,,,,,9a01d5b
second_pass_top,2026-12-25,birjand_eq,placement with the channel's rows cut (216 buffers without a site; stopped),,,,,,,,9a01d5b
second_pass_partitions,2026-12-25,eq_lane,rework round 4 (109 nets with the held nets near the violation; 20 passes),,,,,1,,,6fcd670
second_pass_partitions,2026-12-26,eq_lane,rework round 1 with a macro extension of one gcell (421 nets; 20 passes; not kept),,,,,12,,,4ebaea4
second_pass_partitions,2026-12-26,eq_lane,rework rounds 2 and 3 (1062 and 62 nets; 20 passes),,,,,4,,,4ebaea4
second_pass_partitions,2026-12-26,eq_lane,rework round 4 with obstruction strips at memory sides (274 nets; stopped at pass 6; not kept),,,,,69,,,4ebaea4
second_pass_partitions,2026-12-26,eq_lane,rework with every signal net routed again and clock nets held (two rounds),5.6,,1.27,,0,8677.1,,207cea5
second_pass_top,2026-12-26,birjand_eq,placement E1 (signal estimate on M6 and M7; placer's buffers dropped; not kept),,,,,,,,4ebaea4
second_pass_top,2026-12-26,birjand_eq,global route E2 (broadcast second stage in an east and a west copy; 10 rounds; not kept),-678.7,,,17398,,,,4ebaea4
second_pass_partitions,2026-12-26,eq_tracker,detailed placement (RTL of 6725fda),-5.6,-36.3,-11.6,,,12057.1,87150,6725fda
second_pass_partitions,2026-12-26,eq_tracker,clock stage (memory links of 4ce0dfc),3.3,0.0,4.5,,,13268.5,99304,4ce0dfc
second_pass_partitions,2026-12-26,eq_tracker,global route against its routes,-6.4,-16.2,-2.2,0,,13289.9,99455,4ce0dfc
second_pass_partitions,2026-12-26,eq_lane,rework with a 15% slew margin round 2 (every signal net routed again; extracted apart),-12.9,,-8.94,,2,,,4246731
second_pass_partitions,2026-12-26,eq_lane,rework round 3 (176 nets; stopped at pass 13),,,,,10,,,4246731
second_pass_partitions,2026-12-26,birjand_eq,placement on the packing for the tracker of 6725fda (clock-stage views),15.0,0.0,10.7,,,3054.8,15510,64ab820
second_pass_top,2026-12-27,birjand_eq,first global route on the packing of 64ab820 (stopped during its repair),-266.2,-681.7,-100.0,5398,,,,a9ed508
second_pass_partitions,2026-12-27,eq_tracker,clock stage with the scan order along the tree (RTL of 6725fda),2.5,,4.9,,,,93034,aa017ec
second_pass_partitions,2026-12-27,eq_tracker,global route against its routes (scan order along the tree),0.4,,0.9,0,,,,aa017ec
second_pass_partitions,2026-12-27,eq_lane,global route after repair (moved memories; scan order along the tree),28.6,0.0,5.0,,,8232.1,58878,aa017ec
second_pass_partitions,2026-12-27,eq_lane,detailed route (47 min at 10 threads),,,,,0,,,aa017ec
second_pass_partitions,2026-12-27,eq_lane,rework round 1 (every signal net routed again),10.6,0.0,5.02,,0,,,aa017ec
second_pass_partitions,2026-12-27,eq_lane,final extracted (flow view; setup on scan_en's bound),-18.0,-72.8,-32.4,,0,,,aa017ec
builder_precision,2026-12-27,eq_tracker,clock stage (Gram-Schmidt builder; eq_reciprocal kept),5.8,0.0,5.0,,,13070.2,91261,3429c00
builder_precision,2026-12-27,eq_tracker,global route after repair (placement estimates; -424.9 ps against the final routes),-13.6,-39.2,4.9,0,,13113.2,91635,3429c00
builder_throughput,2026-12-27,eq_tracker,synthesis (builder at 111 cycles a block; area steps outside it),,,,,,12909.2,84479,2c454ec
builder_throughput,2026-12-27,eq_tracker,clock stage (builder at 111 cycles a block),-8.6,-13.5,5.0,,,13295.6,90572,2c454ec
builder_throughput,2026-12-27,eq_tracker,global route after repair (placement estimates; -33.7 ps against the final routes),5.2,0.0,5.0,0,,13332.2,90747,2c454ec
second_pass_top,2026-12-27,birjand_eq,placement on the packing for the tracker of 2c454ec (clock-stage views; ideal clocks),23.0,0.0,10.4,,,3080.0,15546,63d7743
second_pass_partitions,2026-12-27,eq_lane,clock stage again (equal to aa017ec's),20.4,0.0,-17.3,,,8113.6,58363,870e48f
second_pass_partitions,2026-12-27,eq_lane,global route after repair again (equal to aa017ec's),28.6,0.0,5.0,,,8232.1,58878,870e48f
second_pass_partitions,2026-12-27,eq_lane,rework round 1 (every net routed again with the clock nets; far clock pin moved),10.6,0.0,5.02,,0,,,ac9d62d
second_pass_partitions,2026-12-27,eq_lane,swap stage (two setup swaps on scan_en's flow bound),13.1,0.0,3.49,,,,,ac9d62d
second_pass_partitions,2026-12-27,eq_lane,final extracted (flow view),13.1,0.0,3.5,,0,,,ac9d62d
second_pass_partitions,2026-12-27,eq_lane,whole sign-off (SS setup / FF hold),19.1,,3.3,,0,8253,,ac9d62d
top_hub,2026-12-27,birjand_eq,global route probe P0 (main's placement; no tree),-68.7,,11.2,5048,,,,63d7743
top_hub,2026-12-27,birjand_eq,global route probe P1 (hub; kept placement buffers),-168.8,,11.6,10024,,,,24f87ac+runs/top_hub/hub.patch
top_hub,2026-12-27,birjand_eq,global route probe P2 (hub; long nets unbuffered),-502.6,,10.3,2285,,,,24f87ac+runs/top_hub/hub.patch
top_hub,2026-12-27,birjand_eq,global route probe P3 (P2 and east copies),-2950.6,,22.4,32467,,,,24f87ac+runs/top_hub/east_copies.patch
top_hub,2026-12-27,birjand_eq,global route probe P4 (P2; long nets of at most 3 loads),-502.1,,10.3,2241,,,,24f87ac+runs/top_hub/hub.patch
top_hub,2026-12-27,birjand_eq,global route probe P6 (hub; lanes' routing view without M5 obstruction),-216.8,,10.3,70,,,,24f87ac+runs/top_hub/hub.patch
top_hub,2026-12-27,birjand_eq,global route probe P7 (main's placement; lanes' routing view),-117.3,,11.2,162,,,,24f87ac+routing view
top_hub,2026-12-27,birjand_eq,global route probe P8 (the committed routing view; same placement),-117.3,,11.2,162,,,,988e37f
builder_throughput,2026-12-27,eq_tracker,detailed route (8 threads; 14 iterations to 0 violations),,,,,0,,,2c454ec
top_hub,2026-12-27,birjand_eq,global route after the clock stage (lanes' routing view; first routes),-119.7,-601.0,-36.2,394,,,,988e37f
top_hub,2026-12-27,birjand_eq,global route after repair (against the final global routes),-74.6,-262.5,-25.8,375,,3452.2,19702,988e37f
builder_throughput,2026-12-27,eq_tracker,first ECO on the routed database (func SS setup / func FF hold after 60 swaps),-6.71,,-0.54,,0,,,2c454ec
builder_throughput,2026-12-27,eq_tracker,routed repair stopped in setup repair (RSZ-0074),,,,,,,,2c454ec
builder_throughput,2026-12-27,eq_tracker,routed repair with sizing-only setup; routing stopped (DRT-1231),-6.4,-18.1,5.0,,,,,2c454ec
signoff_eq_lane_bench,2026-12-27,eq_lane,whole sign-off with the lane bench of 30f6d27 (SS setup / FF hold),19.1,,3.3,,0,8253,,8d63834 (ac9d62d's database)
present_rtl_rebuild,2026-12-28,eq_lane,clock stage (rebuilt from an empty build; equal to aa017ec's),20.4,0.0,-17.3,,,8113.6,58363,c502ca7
present_rtl_rebuild,2026-12-28,eq_lane,global route after repair (rebuilt; equal to aa017ec's),28.6,0.0,5.0,0,,8232.1,58878,c502ca7
present_rtl_rebuild,2026-12-28,eq_tracker,clock stage (rebuilt; equal to 2c454ec's),-8.6,-13.5,5.0,,,13295.6,90572,c502ca7
present_rtl_rebuild,2026-12-28,eq_tracker,global route after repair (rebuilt; placement estimates; equal to 2c454ec's),5.2,0.0,5.0,0,,13332.2,90747,c502ca7
present_rtl_rebuild,2026-12-28,birjand_eq,placement with the merge's select register (clock-stage views; ideal clocks),23.1,0.0,11.1,,,3091.2,15748,b55e289
present_rtl_rebuild,2026-12-28,birjand_eq,clock stage (2142 hold buffers),9.8,0.0,4.8,,,3371.8,18563,b55e289
present_rtl_rebuild,2026-12-28,birjand_eq,first global route (against its routes),-69.3,-69.3,-48.9,391,,,,b55e289
present_rtl_rebuild,2026-12-28,birjand_eq,second global route in the session of the first (against its routes),-274.2,-532.3,-25.0,1317,,3422.6,19256,b55e289
present_rtl_rebuild,2026-12-28,birjand_eq,the same database routed in a session of its own (probe; overflow of the report),-27.3,,,233,,,,b55e289
present_rtl_rebuild,2026-12-28,birjand_eq,global route after repair in a session of its own (against its routes),-169.9,-341.0,-79.1,340,,3422.6,19256,918f57f
present_rtl_rebuild,2026-12-28,birjand_eq,the same with 30 congestion rounds (probe),-411.7,,-50.4,232,,,,918f57f
present_rtl_rebuild,2026-12-28,birjand_eq,placement with the merge's valid and pop registers at its order register,27.0,0.0,11.1,,,3093.6,15753,dd010b2
present_rtl_rebuild,2026-12-28,birjand_eq,clock stage (2130 hold buffers),22.7,0.0,4.8,,,,,dd010b2
present_rtl_rebuild,2026-12-28,birjand_eq,first global route (against its routes),-66.5,-108.4,-82.7,545,,,,dd010b2
present_rtl_rebuild,2026-12-28,birjand_eq,global route after repair in a session of its own (against its routes),23.1,0.0,-25.1,583,,3440.0,19469,dd010b2
present_rtl_rebuild,2026-12-28,eq_tracker,detailed route (rebuilt; 8 threads; the same 14 iterations to 0 violations; 4 h 01 min),,,,,0,,,b55e289
present_rtl_rebuild,2026-12-28,eq_tracker,first ECO on the routed database (func SS setup / func FF hold after 60 swaps; equal to 2c454ec's),-6.71,,-0.54,,0,,,b55e289
