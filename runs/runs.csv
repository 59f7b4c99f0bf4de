run,level,stage,wns_ps,tns_ps,hold_wns_ps,overflow,drc,cell_area_um2,cells,note
synth-resolvers3-a,resolver_partition,synth,,,,,,1895.0,14048,first synthesis with RESOLVERS = 3; RTL before the merge change
synth-resolvers4-a,resolver_partition,synth,,,,,,2326.5,17154,first synthesis with RESOLVERS = 4; RTL before the merge change
synth-resolvers5-a,resolver_partition,synth,,,,,,2863.4,21527,first synthesis with RESOLVERS = 5; RTL before the merge change
place-1,resolver_partition,detailed placement,-73.9,-50987.8,11.6,,,2859.7,18063,RTL before the merge change; every failing path ends at a scan enable pin; sign-off view with scan_en low: WNS 0
synth-resolvers3-b,resolver_partition,synth,,,,,,1876.8,14043,RTL b73307fe
synth-resolvers4-b,resolver_partition,synth,,,,,,2332.5,17425,RTL b73307fe
synth-resolvers5-b,resolver_partition,synth,,,,,,2815.4,21340,RTL b73307fe
place-2,resolver_partition,detailed placement,-44.5,-24877.6,12.0,,,2854.5,18261,RTL b73307fe; pins spread over free M5 tracks; scan_en paths only; sign-off view with scan_en low: WNS 0 (worst 51.0)
place-2-route-probe,resolver_partition,global route of the placed database,,,,0,,2854.5,18261,no clock tree; 21.8% of routing resources used
mgt-standin-place,mgt,place,-504.8,-77241,,,,,10018,stand-in partition abstract of 131 x 178 um; scan_en on core_clk timed into link_clk registers; cells from synthesis; mgt_standin.rst
mgt-standin2-place,mgt,place,-126.2,-6695,-3.9,,,2138.3,23862,stand-in partition abstract of 105.7 x 178.3 um; cells include taps and leave out macros; mgt_standin.rst
mgt-standin2-cts,mgt,cts,-53.3,-23315,,,,2235.0,24388,flow clock tree and repair with the earlier scan_en bound; mgt_standin.rst
mgt-standin2-grt,mgt,grt,,,,0,,,,global route alone without timing; bank row at most 46% of free east-west tracks; mgt_standin.rst
mgt-base-place,mgt,place,-118.9,-6640,-1.2,,,2178.4,24259,partition views from the placed partition; every failure from cfg_out_ready; mgt_global_route.rst
mgt-base-cts-1,mgt,cts,,,-2021,,,,,stopped in repair: bank clock pins hung on link_clk leaves; mgt_global_route.rst
mgt-base-cts-2,mgt,cts,-911,,,,,,,stopped in repair: partition view gives its clock pin 788 ps of tree; mgt_global_route.rst
mgt-base-grt-1,mgt,grt,-134.2,-8118,-2.4,0,,2178.4,24259,ideal clocks and no repair after placement; bank row at most 46% of free east-west tracks; mgt_global_route.rst
mgt-base-grt-2,mgt,grt,-219.9,-9087,-2.3,0,,2178.4,24259,same script again; live mask net into partition 0 left unbuffered; mgt_global_route.rst
mgt-base-cts-3,mgt,cts,-30.4,,-549,,,2290.3,24839,partition views after its clock tree; setup after repair and hold before it; macro tree apart from the register tree with 374 ps skew; hold repair stopped at RSZ-0060; mgt_global_route.rst
place-3,resolver_partition,detailed placement,-44.5,-24877.6,12.0,,,2854.5,18261,repeat of place-2 with the same synthesis; equal to the last digit
cts-1,resolver_partition,clock tree,-5.2,-5.2,,,,3267.8,22526,RESOLVERS = 4 on place-2; scan_en bound by a flow-only max delay; 3276 hold buffers
grt-1,resolver_partition,global route,-4.9,-4.9,4.3,0,,3292.0,22849,RESOLVERS = 4; 320 more hold buffers; utilization 48.3%
synth-5,resolver_partition,synth,,,,,,2958.1,21341,RESOLVERS = 5; RTL d4fe901f; LEF areas
place-5,resolver_partition,detailed placement,0,0,1.5,,,3410.5,22107,RESOLVERS = 5; fifth SRAM at the north of the channel; utilization 45.8%
cts-5-hung,resolver_partition,clock tree,-97.0,-2336.6,-107.2,,,4059.5,29171,RESOLVERS = 5; SRAM clock pins hung on register branches up to 131 um away; hold repair gave up (RSZ-0064); stopped
cts-5,resolver_partition,clock tree,-18.0,-18.0,10.0,,,3862.8,26481,RESOLVERS = 5; SRAM clock pins on the tree builder's macro tree; 3100 hold buffers
grt-5,resolver_partition,global route,-30.0,-56.0,7.9,0,,3876.0,26658,RESOLVERS = 5; four level mirror clock gate enables fail; utilization 47.8%
ci-flow-5,resolver_partition,global placement,,,,,,,,make ci-flow took 730 s on 8 threads including both modes' flow checks
ci-flow-5b,resolver_partition,global placement,,,,,,,,make ci-flow with the stage reports skipped took 638 s on 8 threads; global placement 289 s of it
mgt-r5-place,mgt,detailed placement,-29.2,-35.6,,,,2150.9,22522,five-resolver partition views from place-5; die 567.9 x 255.5 um (2.22:1); worst path cfg_out_ready to the config input ready register; SLVT 8.6% of cells without taps; mgt_five_resolver_placement.rst
mgt-r5-grt,mgt,global route,-47.1,-645.9,,0,,2150.9,22522,global route of mgt-r5-place with ideal clocks and no repair; bank row at most 65% of free east-west tracks (cut through bank 4); flow/mgt/route_placed.tcl; mgt_five_resolver_placement.rst
place-6,resolver_partition,detailed placement,0,0,,,,3555.6,,level mirror with load enables; outline factor 1.4 and a 48-row strip: 135.5 x 185.9 um; utilization 43%; resolver_partition_routed.rst
cts-6,resolver_partition,clock tree,0,0,,,,3779.6,,hold repair with the HB delay cells: 2040 of them; resolver_partition_routed.rst
grt-6,resolver_partition,global route,0,0,,0,,3999.6,,109 more hold buffers; utilization 45%; resolver_partition_routed.rst
route-6,resolver_partition,detailed route,-17.0,-118.3,,0,0,3914.4,26082,79 min of detailed routing; utilization 45.0%; SLVT 14.8%; extracted by the final report; resolver_partition_routed.rst
signoff-6,resolver_partition,sign-off,-16.9,,4.7,,0,3914.4,26082,SIGNOFF FAIL: gatesim ir slack clocks electrical record; IR 0.94% VDD and 1.14% VSS; port skew 73 ps; 46.2 mW; resolver_partition_routed.rst
mgt-place-2,mgt,detailed placement,-13.0,,,,,,,views of grt-6; die 580.3 x 263.0 um (2.21:1); config decoder ready path cut to two gates; mgt_routed.rst
mgt-cts-4,mgt,clock tree,-0.1,,10.0,,,,,partitions fed from the clock port; 6 delay stages ahead of the top's tree; 1138 hold buffers; views of route-6; mgt_routed.rst
mgt-grt-3,mgt,global route,-60.9,-22089,10.0,0,,,,worst at partition 0's req_ inputs; 1390 hold buffers; 45 min of repair; mgt_routed.rst
mgt-route-1,mgt,detailed route,-296.6,-2986.7,,0,0,,16838,73 min of detailed routing; final report on extracted wires: 110 setup and 5 hold misses; SLVT 9.9%; widest channel 11.97 um; mgt_routed.rst
mgt-signoff-1,mgt,sign-off,-297.7,,-5.3,,,,16838,SIGNOFF FAIL: structure crossings electrical slack macros clocks ir (structure and crossings since listed); IR 8.19% VDD and 5.56% VSS; port skew 150 ps; mgt_routed.rst
flat-1,mgt,flat timing,-846.2,-92416.8,-34.0,,,,121194,both levels' netlists and signoff's parasitics in sta; func slow; func fast -314.1 setup and -15.8 hold; shift setup +92.9; mgt_routed.rst
mgt-signoff-2,mgt,sign-off,-297.7,,-5.3,,0,,16838,SIGNOFF OPEN with --record after the crossing and unread-input entries: every miss on the pending list; levels open; mgt_routed.rst
mgt-cts-5,mgt,clock tree,-35.8,,10.0,,,,,partition clock pins balanced to 319-326 ps; 9 delay stages ahead of the top's tree; stopped on the reset pin's bound; views of route-6; balanced_partition_clocks.rst
mgt-grt-5,mgt,global route,-58.5,-129.6,-24.6,0,,,,no buffer removal; figures read again with the reset pins at their clock's source edge; 100 pins over the slew limit; balanced_partition_clocks.rst
mgt-cts-6,mgt,clock tree,0,0,10.0,,,,,reset pins at their clock's source edge; repair margins setup 20 ps and slew 10%; 932 hold buffers; balanced_partition_clocks.rst
mgt-grt-6,mgt,global route,-50.4,-114.6,8.7,0,,,,second slew repair after timing repair; 22 pins over the slew limit; 46 min of timing repair; balanced_partition_clocks.rst
mgt-ir-1,mgt,sign-off,,,,,,,,signoff --only ir on mgt-route-1 with pads on their rail's M8 straps: VDD 4.80% and VSS 4.99%; balanced_partition_clocks.rst
route-7,resolver_partition,detailed route,0,0,,0,0,3950.8,26359,make signoff from a clean clone at 27407ba; M5 columns 2.7 um apart; repair margins; 111 min of detailed routing; worst slack +6.4 ps; make_signoff.rst
signoff-7,resolver_partition,sign-off,6.4,,7.3,,0,3950.8,26359,SIGNOFF FAIL: 4 slew pins at 0.338 ns open; pending rows for setup port skew and IR drop no longer failing; IR 0.24%; port skew 23.6 ps; 46.2 mW; make_signoff.rst
route-7v,resolver_partition,detailed route,0,0,7.3,,,3950.8,26359,Vt repair on route-7: one NOR2x2 to SLVT; make_signoff.rst
signoff-8,resolver_partition,sign-off,6.4,,7.3,,0,3950.8,26359,SIGNOFF PASS; make_signoff.rst
mgt-cts-7,mgt,clock tree,0,0,,,,,,make signoff at 37c8a0a with the views of route-7; partitions at 637.6 ps and the top at 642.6 ps; 1134 hold buffers; make_signoff.rst
mgt-grt-7,mgt,global route,-39.6,-173.8,-86.6,0,,,,make signoff; hold repair stopped after 113 min and 957 buffers at -86.6 ps on a scan path between two leaves of one tree; later stages not run; make_signoff.rst
mgt-cts-8,mgt,clock tree,0,0,,,,,,each bank clock pin on a buffer of its own beside the bank; partitions at 637.6 ps and the top at 637.6 ps; 1062 hold buffers; top_clock_routes.rst
mgt-grt-8,mgt,global route,-31.5,-97.8,-70.4,0,,,,stock repairs on mgt-cts-8; hold repair found 851 endpoints (TNS -10.9 ns) and was stopped after 40 min; top_clock_routes.rst
mgt-grt-9,mgt,global route,-49.8,-206.7,-5.0,0,,,,partition balance on global routes (two stages a partition pin) before the repairs; hold repair from 606 endpoints (TNS -5.0 ns) took 53 min; 6 pins up to 0.326 ns over the slew limit; top_clock_routes.rst
mgt-route-2,mgt,detailed route,-22.1,-63.4,-7.6,0,0,,15811,85 min of detailed routing on mgt-grt-9; Vt repair swapped 45 of 56 drivers; final report on extracted wires; SLVT 10.2%; widest channel 11.90 um; every scan chain shifted; top_clock_routes.rst
mgt-signoff-3,mgt,sign-off,-22.1,-63.4,-6.9,,0,2244.6,15811,SIGNOFF FAIL: macros slack record (two pending rows since removed; cell area since recorded); open ir clocks electrical; IR 5.30% VDD and 5.16% VSS; port skew 68.4 ps; clock slew 126 ps at TT; 16 slew pins; 237.0 mW; top_clock_routes.rst
flat-2,mgt,flat timing,-297.1,-21097.6,-15.2,,,,121275,make flat-timing on mgt-route-2 and route-7v with both sign-off runs' parasitics; func slow setup; hold -15.2 ps at FF on partition 3's mask bit 68 and -2.8 ps at SS; shift setup met; flat setup into the partitions is 275 ps worse than with the partition's views; top_clock_routes.rst
mgt-cts-9,mgt,clock tree,0.0,0.0,,,,,,new floorplan (banks on the M5 column pitch) and grid; SDC slew limit at every pin; 24 leaf buffers moved into their registers' bank gap; 815 hold buffers after the tree; flow corners met; top_supply_and_slew.rst
mgt-grt-10,mgt,global route,-55.2,-330.8,1.7,0,,,,38 min; 707 slew misses (partition pins) mended with 997 buffers; partition balance one stage a pin (top 32 ps late); 8 hold buffers; top_supply_and_slew.rst
mgt-route-3,mgt,detailed route,-2.3,-2.3,,0,0,,16779,1 h 40 min of detailed routing; Vt repair swapped 12 slew drivers and 213 cells for setup (-66.0 ps to +5.6 ps on its extraction) and slowed 12 for hold; final report -2.3 ps with the enable free; SLVT 11.3%; widest channel 11.90 um; every scan chain shifted; top_supply_and_slew.rst
mgt-signoff-4,mgt,sign-off,8.8,0.0,-16.0,,0,2399.4,16779,SIGNOFF FAIL: hold -16.0 ps at SS on one port path (lookup_group[9] to pipe 0's spare[21]); 18 slew pins (worst 0.351 ns); port skew 60.2 ps (7 of 1068); clock slew 246 ps at TT (32 pins); IR 1.49% VDD and 1.22% VSS (passed); DRC none judged (287640 markers in 18 stock classes); LVS pass; 237.4 mW; record renewed; top_supply_and_slew.rst
flat-3,mgt,flat timing,-22.0,-38.2,-0.4,,,,,make flat-timing on mgt-route-3 and route-7v with both sign-off runs' parasitics; func slow setup into partition 3's level mirror through its input hold buffer; hold -0.4 ps at SS in both modes on the lookup_group[9] port path; fast corner met; top_supply_and_slew.rst
mgt-repair-1,mgt,routed repair,,,-10.6,,238,,16779,make mgt-repair on a copy of mgt-route-3 at the slow corner alone; 2 slew buffers and 3 delay cells (estimated hold +27.3 ps); 8 nets to route again; detailed routing 43 min for its first pass over the whole top with 238 violations left; stopped in the second pass; top_repair_and_views.rst
route-8,resolver_partition,detailed route,0,0,7.3,0,0,3950.8,26359,make signoff from a clean clone at a2af712 (started at 51f712a); detailed routing 1 h 32 min; Vt repair one NOR2x2 to SLVT; the same figures as route-7v; make_signoff.rst
signoff-9,resolver_partition,sign-off,6.4,,7.3,,0,3950.8,26359,SIGNOFF PASS in make signoff; make_signoff.rst
mgt-cts-10,mgt,clock tree,0.0,0.0,,,,,,make signoff at a2af712; 24 leaf buffers moved and 15 added for other bank gaps; 16 registers left alone in another gap; 836 hold buffers; make_signoff.rst
mgt-grt-11,mgt,global route,-47.9,-346.0,-1.5,0,,,,make signoff; 29 min after the session's stop and restart; 728 buffers in 501 nets for slew; make_signoff.rst
mgt-route-4,mgt,detailed route,12.2,0.0,,0,0,,16368,make signoff; detailed routing 1 h 17 min; Vt repair 14 of 21 slew drivers (7 with no faster twin) and 178 cells for setup and 339 slowed for hold; SLVT 11.0%; widest channel 11.90 um; every scan chain shifted; make_signoff.rst
mgt-signoff-5,mgt,sign-off,17.7,0.0,-5.4,,0,2340.6,16368,SIGNOFF FAIL: hold -5.4 ps at FF and -0.7 ps at TT on pipe 0's skid registers from lookup ports (SS met); 16 slew pins (worst 0.362 ns); clock slew 245 ps at TT (32 pins); port skew 40.9 ps (passed); IR 1.49% VDD and 1.23% VSS; DRC none judged (283168 markers in 18 stock classes); LVS pass; 237.4 mW; record renewed; make_signoff.rst
flat-4,mgt,flat timing,-43.9,-475.9,-3.7,,,,,make flat-timing in make signoff on mgt-route-4 and route-8; func slow setup into partition 3's level mirror through its input hold buffer; hold -3.7 ps at FF in both modes on the lookup_hash[5] port path; make_signoff.rst
mgt-cts-11,mgt,clock tree,0.0,0.0,,,,,,work tree at 6a9bf60 (views at a 200 ps input slew; input hold margin; every other bank gap buffered; 20% slew margin); 12 leaf buffers moved and 19 added; no register left alone; top_repair_and_views.rst
mgt-grt-12,mgt,global route,-134.9,-725.5,-30.0,0,,,,45 min; 1547 buffers in 1090 nets for slew; setup -25 ps after timing repair and -135 ps after the last slew repair; hold stuck on a lookup port into a skid register (RSZ-0064); detailed routing started and stopped; top_repair_and_views.rst
mgt-grt-13,mgt,global route,,,,0,,,,the hook with delay cells and a setup repair after the last slew repair on mgt-cts-11; stopped with STA-0116 after 43 min: with two corners loaded the delay cell name matched one lib cell a corner; fixed; top_repair_and_views.rst
mgt-grt-14,mgt,global route,,,,0,,,,the hook of mgt-grt-13 with the lib cell fixed; 3 delay cells took spare[16] from -30.0 to +17.5 ps; then a crash (signal 11) reading a path found before the edit; fixed; on mgt-grt-12's database the fixed procedure added 32 cells at 27 endpoints (hold +10.0 ps estimated); top_repair_and_views.rst
mgt-grt-15,mgt,global route,,,,,,,,a global route of the top before the RTL change of 38cf881; stopped when the build machine's session ended; no figures kept; registers_under_partitions.rst
flat-5,mgt,flat timing,,,,,,,,the partition budget table of scripts/flat_timing.tcl on mgt-route-4 and route-8 with sign-off's port reference; 419 budget misses (worst -392.7 ps on req_devices) and 948 input pins over 100 ps of slew; registers_under_partitions.rst
route-9,resolver_partition,detailed route,,,,0,0,,,the partition at 38cf881 (three-entry queue); 0 routing violations; Vt repair 1 driver; TT clock slew after the tree 33.1 ps; views at 100 ps input slew; not signed off; lost with the build machine; registers_under_partitions.rst
mgt-place-12,mgt,global placement,,,,,,,,the top at 38cf881; first attempt stopped in partition_registers.tcl (register behind more than two buffers); the fixed script moved 1540 registers 33 um on average on the placed database; the rerun was lost with the build machine; registers_under_partitions.rst
route-10,resolver_partition,detailed route,12.4,0,6.0,0,0,3978.7,28906,the partition at b873d34 from an empty build folder on the replaced machine; 8 threads; synth 14:13 to views 15:08; detailed routing 34 min with 0 violations; Vt repair 1 driver; TT clock slew after the tree 33.1 ps; registers_under_partitions.rst
signoff-10,resolver_partition,sign-off,,,,,0,3978.7,28906,SIGNOFF FAIL: electrical only; 20 slew pins over 0.32 ns at every corner (worst 0.3558 ns at SS on place2984/A); every other check passed; registers_under_partitions.rst
mgt-cts-13,mgt,clock tree,0.0,0.0,,,,,,the top at b873d34 from an empty folder on route-10's views; TT clock slew after the tree 247.5 ps on 4 of 3423 pins (3 clock gate CLK pins and one config register); registers_under_partitions.rst
mgt-grt-16,mgt,global route,-34.3,-34.3,-34.7,,,,,partition balance 3 rounds (716.4 vs 723.3 ps); 845 slew buffers; setup -242.1 to -34.3 ps (5 endpoints in the config decoder); hold repair stopped at -34.7 ps on u_config.header[5] and a delay cell went in; then stopped with EST-0104 after SLVT drivers were swapped outside an incremental route; fixed; registers_under_partitions.rst
mgt-grt-17,mgt,global route,,,,,,,,mgt-grt-16 again with the SLVT swap inside an incremental route (202e658); same figures to the same point and the same EST-0104 in repair_timing -setup after the slew repair; cause not found; registers_under_partitions.rst
route-11,resolver_partition,detailed route,12.5,0,,0,0,3978.8,28907,the partition at 515c702 from an empty build folder; about 50 min from synthesis to the Vt repair; 20 slew pins up to 365.3 ps on one 48-load select net after routing; the route repair of 5f461fb added 1 buffer there and routed at its third try (two tries stopped with DRT-1231 on scan enable pins); 442 to 0 violations in 5 passes in about 24 min; partition_signed_off_top_routed.rst
signoff-11,resolver_partition,sign-off,15.6,0,6.6,,0,3894.1,,SIGNOFF FAIL only on the pending row of the slew pins which matched nothing (worst slew 0.3137 ns at SS); the row was removed; partition_signed_off_top_routed.rst
signoff-12,resolver_partition,sign-off,15.6,0,6.6,,0,3894.1,,SIGNOFF PASS (29 checks); hold +6.6 ps at FF; port skew 25.5 ps; TT clock slew 30.7 ps; IR 0.30%; 46.0 mW; partition_signed_off_top_routed.rst
mgt-cts-14,mgt,clock tree,,,,,,,,the top at 5f461fb's tree scripts on views written from route-11 before its repair; TT clock slew worst 75.8 ps on u_config.header[9] (1 pin over); the three clock gates of mgt-cts-13 met; partition_signed_off_top_routed.rst
mgt-grt-18,mgt,global route,,,,,,,,stopped by hand after its partition balance (4 rounds) to build the tree again with every sink of a leaf net bounded; partition_signed_off_top_routed.rst
mgt-cts-15,mgt,clock tree,,,,,,,,every sink of every buffer-driven clock net bounded to 30 um (trunk nets too); TT clock slew worst 25.9 ps; no delay stage needed ahead of the top's tree; partition_signed_off_top_routed.rst
mgt-grt-19,mgt,global route,,,,,,,,stopped in the partition balance: no delay stage ahead of the top's tree; fixed in d748afe; partition_signed_off_top_routed.rst
mgt-grt-20,mgt,global route,-67.2,-252.1,-38.5,,,,,ran through the EST-0104 fix; the top's registers at 765 ps of insertion on the global routes (617 ps on placement); worst setup at the config decoder's row clock gate enable; hold met after its repair and -38.5 ps after the last setup repair; its detailed route was stopped by hand at 20% of the first pass; partition_signed_off_top_routed.rst
mgt-route-5,mgt,detailed route,,,,,,,,detailed routing of mgt-grt-20 stopped by hand at 20% of its first pass to build the tree again; partition_signed_off_top_routed.rst
mgt-cts-16,mgt,clock tree,,,,,,,,reach bound on leaf nets only (eea2bc5); TT clock slew worst 27.5 ps with none over; 5 delay stages ahead of the top's tree; partition_signed_off_top_routed.rst
mgt-grt-21,mgt,global route,-64.9,-96.9,10.0,0,,,,partition balance 5 rounds (765.8 vs 764.1 ps); setup -222.9 ps to -64.9 ps (12 endpoints; the worst at pipe 0's return register req_devices[18]); hold met with its margin after the added hold repair; 9 SLVT drivers sized up; 6 slew pins left (5 clock buffer inputs up to 392.9 ps behind pipe 2's result clock gate and mask_links[446]); partition_signed_off_top_routed.rst
mgt-route-6,mgt,detailed route,13.6,,1.85,0,0,,,detailed routing 42 min with 11166 violations after the first pass and 0 after the ninth; the Vt repair stopped on a bracketed instance name and was run again after the fix (74b593b); 2 drivers swapped for slew (one clock buffer); setup -29.6 ps to +13.6 ps and hold +1.85 ps in the flow's session (282 cells sped up and 122 slowed); partition_signed_off_top_routed.rst
signoff-13,resolver_partition,sign-off,15.6,0,6.6,,0,3894.1,,SIGNOFF PASS in make signoff at 74b593b on route-11 (same figures as signoff-12); partition_signed_off_top_routed.rst
mgt-signoff-6,mgt,sign-off,13.6,0,1.6,,0,3411.9,,SIGNOFF FAIL in make signoff at 74b593b on mgt-route-6: setup and hold met in both modes at every corner; open: port-register skew 87.8 ps (329 of 1071 over) and 6 clock buffer inputs over 0.32 ns (0.347 ns); failed: a stale pending hold row and the record (old RTL's figures); TT clock slew 32.0 ps; IR 1.49%; 242.4 mW; partition_signed_off_top_routed.rst
flat-6,mgt,flat timing,13.6,0,1.6,,,,,make flat-timing in make signoff on route-11 and mgt-route-6: setup and hold met in both modes at SS and FF; budget table failed with 292 pins over their budget (worst -170.5 ps on u_partition0 mask_tag[4]) and 7 inputs over 100 ps of slew (116.2 ps); partition_signed_off_top_routed.rst
mgt-record-1,mgt,sign-off,,,,,,,,signoff run --record --only on mgt-route-6 (size placement power slack routing structure design then constrained slack) to renew runs/signoff.csv's top figures for the new RTL; no sign-off; partition_signed_off_top_routed.rst
mgt-trim-1,mgt,clock trim,,,,,,,,on a copy of mgt-route-6: early leaves delayed by stages ahead of their driver in six rounds (leaves 557-723 ps to 592-723 ps; 380 buffers); stopped by hand in its detailed route; clock_trim.rst
mgt-trim-2,mgt,clock trim,,,,,,,,nearest delay buffer above each late leaf taken out as well; the rounds swung (leaves down to 487 ps) and ended at 600-692 ps with 515 buffers; stopped by hand; clock_trim.rst
mgt-trim-3,mgt,clock trim,,,,,,,,delay buffers taken out only above leaves late on average and the target raised to the latest leaf less 30 ps; pipe 2's late mask leaves held the target up and 1295 buffers went in; stopped by hand; clock_trim.rst
mgt-trim-4,mgt,clock trim,,,,,,,,structure step alone (2 clock buffers sized up; 3 far-load buffers); incremental route of 110 nets stopped with DRT-1231 on a scan enable pin in its second pass; clock_trim.rst
mgt-trim-5,mgt,clock trim,,,,,0,,,structure and balance (856 buffers added; 14 taken out; leaves 646.8-696.7 ps about 663.7 ps as judged); second try routed in 60 min to 0 violations; probe on its extraction: registers 603-818 ps about 664 ps with 448 beyond 45 ps (worse than mgt-route-6); its route repair was stopped by hand; the trim is off since; clock_trim.rst
route-12,resolver_partition,route,,,,,0,,,clean build at 863e668 from an empty folder (synthesis 01:12 to views 02:40 at 8 threads); netlists identical to route-11; clock_trim.rst
mgt-route-7,mgt,route,-100.5,,-54.9,0,0,3343.5,22255,clean build at 3e43aec (synthesis 02:36 to GDS 04:57 at 8 threads); tree 629.7 ps on placement and 751.4 ps on the global routes (partitions delayed 5 stages); detailed route 41 min; clock trim off; repair after routing added 16 cells and routed every net afresh to 0 violations; read the older partition's views and GDS from the work tree's build folder; figures from mgt-signoff-7; clean_build.rst
signoff-14,resolver_partition,sign-off,15.6,0,6.6,,0,3894.1,,SIGNOFF PASS in make signoff at 638cc13 on route-12 (same figures as signoff-13); clean_build.rst
mgt-signoff-7,mgt,sign-off,-100.5,-1497,-54.9,,0,3343.5,,SIGNOFF FAIL in make signoff at 638cc13 on mgt-route-7: setup 52 endpoints; hold 214 at FF; port skew 172.3 ps (202 of 1071 over; mean 791.4 ps); 55 slew pins (0.465 ns); LVS and DRC cell comparison on the older partition layout; record figures changed; TT clock slew 38.2 ps; IR 1.49%; 241.7 mW; clean_build.rst
mgt-lvs-1,mgt,sign-off,,,,,,,,mgt-route-7's GDS merged again with route-12's layout; signoff --only lvs PASS 7 of 7; clean_build.rst
mgt-eco-1,mgt,eco,,,,,,,,make mgt-eco on mgt-route-6 (6 threads): the pin move's incremental route stopped with DRT-1231 on g_pipe[1].u_mask.mask_links[21]'s scan enable pin; the ECO now routes every net afresh; clean_build.rst
signoff-eco-1,resolver_partition,sign-off,15.6,0,6.6,,0,3894.1,,resolver_partition_eco.toml with --record on route-12's copies: 28 passed; frozen refused (start is the final layout itself; tool row in pending); clean_build.rst
mgt-eco-2,mgt,eco,,,,,,,,make mgt-eco in make signoff on mgt-route-7: fill pins moved and every net routed again in 58 min; running at this record; clean_build.rst
mgt-route-8,mgt,route,-133.7,,-17.4,0,,,,mgt-route-7's first detailed route taken again with the fixed Vt repair (setup +6.4 ps at SS and hold -17.4 ps at FF after it) then repair of 75 cells at slow and fast and every net routed afresh; final report -133.7 ps on u_config.header[8] to bank_write_data[26] and 68 slew pins; full reroute abandoned; vt_repair_clock.rst
signoff-eco-2,resolver_partition,sign-off,15.6,0,6.6,,0,3894.1,,resolver_partition_eco.toml with --record; frozen start is the base's 6_final.def; SIGNOFF PASS 29 checks (frozen 20 of 20; 0 cells added moved or resized); vt_repair_clock.rst
mgt-route-9,mgt,route,,,,,,,,mgt-route-7's first detailed route taken again with the incremental repair (ECO_FULL_ROUTE = 0); stopped with the machine during its repair; nothing read; vt_repair_clock.rst
route-13,resolver_partition,route,,,,0,0,,,make signoff from an empty build folder at 0e02815 on a new build machine (08:46 to views 11:57); detailed route 1 h 17 min; repair 1 buffer routed at its second try (DRT-1231 on two scan enable pins) in 43 min; clean_build_incremental_repair.rst
signoff-15,resolver_partition,sign-off,15.6,0,6.6,,0,3894.1,,SIGNOFF PASS (29 checks) in make signoff at 0e02815 on route-13; the figures of signoff-14; clean_build_incremental_repair.rst
signoff-eco-3,resolver_partition,sign-off,15.6,0,6.6,,0,3894.1,,make signoff-resolver_partition-eco at 0e02815 on route-13's copies; SIGNOFF PASS (30 checks with frozen 20 of 20); clean_build_incremental_repair.rst
route-13t6,resolver_partition,detailed route,,,,,0,,,route-13's detailed route again at 6 threads beside the top: 1 h 59 min; same violation counts after every pass and the same wire length (311929 um) and via count; databases not compared; clean_build_incremental_repair.rst
mgt-route-10,mgt,route,5.5,,-26.9,0,,,,make signoff at 0e02815 from route-13's views (from 11:57); partition balance 4 rounds; global route -49.4 ps (TNS -135.6) and hold +10.0 ps; detailed route 1 h 41 min to 0 violations; after the Vt repair setup +5.45 ps at SS and hold -26.94 ps at FF; repair after routing (55 cells) stopped with the machine then by DRT-1231 and DRT-0206 and again by DRT-1231 twice at 73b43e2 (third try routing at this record); no repaired database; clean_build_incremental_repair.rst
mgt-grt-22,mgt,global route,-53.6,-63.0,-2.2,0,,,,mgt-route-10's clock tree database with the port register balance on the global routes (6 threads; 121 clock buffers added and 2 delay buffers taken out in 5 rounds); 812 port registers from 732.0 to 810.1 ps with 3 beyond 45.45 ps of their mean on the global-route estimate (mgt-route-10: 637.6 to 857.3 ps and 69); port_register_balance.rst
mgt-route-11,mgt,detailed route,,,,,,,,mgt-grt-22 routed at 6 threads from 18:47; 11001 violations after the first pass and 1982 after the second; stopped with the build machine (replaced since); no routed figure; port_register_balance.rst
route-14,resolver_partition,route,,,,0,0,,,make signoff from an empty build folder on a new build machine (21:39 to views 01:03 at 8 threads); detailed route 1 h 27 min; repair 1 buffer routed at its third try (DRT-1231 on two scan enable pins); clean_build_guided_repair.rst
signoff-16,resolver_partition,sign-off,15.6,0,6.6,,0,3894.1,,SIGNOFF PASS (29 checks) in make signoff at 86a19a4 on route-14; the figures of signoff-15; clean_build_guided_repair.rst
route-14f,resolver_partition,repair,,,7.7,,0,,,route-14's repair on a copy with every net routed again along its kept guides (6 threads; 1 h 46 min in one try); setup met and hold +7.69 ps at FF against +6.64 ps incremental; 6 pins over the slew limit (324.7 ps); the partition stays incremental; clean_build_guided_repair.rst
mgt-route-12,mgt,route,-15.2,,-12.7,0,0,,,make signoff at 86a19a4 from route-14's views (from 01:03); global route identical to mgt-grt-22 (overflow 0; 42 min); TT clock slew 29.9 ps at the tree stage; detailed route 1 h 12 min at 12 threads to 0 violations; probe on the routed extraction: 1064 port registers 645.0 to 735.2 ps about 683.5 ps with 19 beyond 45.45 ps (mgt-route-10 552 to 776 ps) and setup -15.2 ps and hold -12.7 ps at SS before the Vt repair; repair stopped with GRT-0116 and three later make signoff steps rebuilt the route side by side until stopped by hand; resumed at 02c10da from its routed database; clean_build_guided_repair.rst
route-15,resolver_partition,route,,,,0,0,,,make signoff from an empty build folder at 5e504a4 (16:14 to views 17:39); detailed route and repair at 12 threads; detailed route 31 min to 0 violations with route-13's wire length (311929 um) and via count (328050); repair 1 buffer in 28 min at its third try (DRT-1231 on two pins); clean_build_route_threads.rst
signoff-17,resolver_partition,sign-off,15.6,0,6.6,,0,3894.1,,SIGNOFF PASS (29 checks) in make signoff at d1918cc on route-15 in 7 min; the figures of signoff-16; clean_build_route_threads.rst
mgt-route-13,mgt,route,-12.4,,-2.4,0,0,,,make signoff at d1918cc from route-15's views (from 17:39); global route identical to mgt-grt-22 (-53.6 ps; overflow 0) in 29 min; detailed route 34 min at 12 threads to 0 violations; Vt repair to -13.25 ps setup and -21.32 ps hold; repair 54 cells with every net routed again along its guides in 32 min to 0 violations; GDS at 19:42; final report figures; clean_build_route_threads.rst
mgt-signoff-8,mgt,sign-off,-12.4,-12.4,-1.2,,0,3362.7,,SIGNOFF FAIL in make signoff on mgt-route-13: setup -12.4 ps at SS on one endpoint (bank 1 to pipe 0's return register); hold -1.2 ps at FF on two; port skew 59.9 ps at SS and 50.9 ps at TT (22 and 19 of 1071); slew met at every corner (0 pins over); TT clock slew 37.8 ps; IR drop 1.49%; 242.4 mW; LVS and DRC pass; clean_build_route_threads.rst
signoff-eco-4,resolver_partition,sign-off,15.6,0,6.6,,0,3894.1,,make signoff-resolver_partition-eco at d1918cc on route-15's copies; SIGNOFF PASS (30 checks); clean_build_route_threads.rst
flat-8,mgt,flat timing,-12.4,-12.4,-6.3,,,,,scripts/flat_timing.sh on route-15 and mgt-route-13 with signoff-17 and mgt-signoff-8 parasitics (run by hand in the clean build before make signoff's own step); setup -12.4 ps at SS (the top's bank 1 path); hold -6.3 ps at FF (u_config.row_data[93] into u_partition1 staging); 112 budget misses (worst -108.2 ps at u_partition2 req_devices[28]); 6 link_live slew misses (118.8 ps); partitions' register mean 681.7 to 689.8 ps against the top's 673.2 ps; clean_build_route_threads.rst
mgt-eco-3,mgt,eco,-16.0,,,,,,,make signoff at d1918cc on mgt-route-13: fill pins moved and every net routed again along its guides (61 min); before the repair masks -12.5 ps and fill levels -16.0 ps; repair resized 14 cells and routed every net again (49 min; 0 violations); stopped in its fill with DPL-0033 (139553 overlaps); fixed in dc4064e; clean_build_route_threads.rst
mgt-signoff-eco-1,mgt,sign-off,-11.8,-11.8,0.2,,0,3362.8,,signoff-mgt-eco by hand on mgt-eco-3 (repair run again at dc4064e from its Vt-repaired database at 12 threads): SIGNOFF FAIL (27 passed); mask and fill budgets met; setup -11.8 ps at SS on the base's bank 1 path; hold met (+0.19 ps at FF); port skew 61.5/51.8/46.0 ps at SS/TT/FF; 10 pins over the slew limit at SS (355.0 ps); frozen and structure pass; 0 cells added or moved and 676 resized; figures recorded by a second run with --record; clean_build_route_threads.rst
