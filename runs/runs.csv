run,stage,rtl,clk_core_wns_ps,clk_core_tns_ps,clk_ilk_wns_ps,clk_cfg_wns_ps,hold_wns_ps,overflow,drc,cell_area_um2,cells,record
r01,synthesis,CHANNELS=64 first elaborating RTL,,,,,,,,17886,138289,r01_first_synthesis.rst
r02,scan swap (no wires),CHANNELS=64 first elaborating RTL,-689.1,-437771,134.1,682.2,-7.9,,,19924,138266,r02_logic_depth.rst
r03,scan swap (no wires),LVT mapping; RTL of the same day,-620.6,-71086,226.4,685.6,-7.9,,,19090,129973,r02_logic_depth.rst
r04,global placement,netlist of r03,,,,,,,,,,r04_global_placement_time.rst
r05,detailed placement,netlist of r03,-2240.2,-21791637,-1969.9,-1766.3,-6.8,,,19842,133252,r05_first_placement.rst
r06,detailed placement,netlist of r03,-828.0,-3190495,-492.4,-285.1,-6.9,,,19516,133429,r06_fanout_and_reweighting.rst
r07,detailed placement,RTL with shrunk issuer and scheduler,,,,,,,,,,r07_gain_buffering.rst
r08,detailed placement,RTL with shrunk issuer and scheduler,-499.0,-856527,-498.8,-62.8,-6.8,,,11809,76810,r08_current_rtl.rst
r09,detailed placement,RTL with shrunk issuer and scheduler,-140.2,-44760,-101.3,16.3,-6.8,,,11814,76746,r09_lvt_repairs.rst
r10,detailed placement,RTL with shrunk issuer and scheduler,-132.5,-6682,-37.4,-12.6,12.6,,,11878,77586,r10_port_buffers.rst
r11,detailed placement,RTL of f8c7c80 from a clean checkout (make ci on d25642a),-84.9,-4178,-14.5,81.7,13.1,,,11890,78102,r11_clean_checkout.rst
r12,clock tree and repair,RTL of f8c7c80 on the r11 placement (scripts of 00e1767),-50.9,-4155,4.9,90.4,-2.2,,,13352,93664,r12_clock_tree.rst
r13,global route (detailed route stopped),same as r12,-23.5,-285,-19.8,82.4,0.7,0,,13443,94749,r13_first_route.rst
r14,detailed placement,RTL of 22e9a61 (flow of 672dd9f),-100.7,-10536,3.0,-5.6,12.8,,,12113,80655,r14_full_pass.rst
r14,clock tree and repair,same,-91.0,-7430,-1.7,-15.3,0.4,,,13428,94165,r14_full_pass.rst
r14,global route,same,-131.0,-5037,4.6,6.8,-0.9,0,,13550,95550,r14_full_pass.rst
r14,detailed route (10 iterations; 40 violations; not saved),same,,,,,,0,40,,,r14_full_pass.rst
r15,detailed placement,RTL of 7425fae (flow of 261ecbd),-150.0,-22431,-57.2,105.5,12.6,,,12268,82069,r15_scheduler_stages.rst
r16,detailed placement,RTL of 2db3f4c (flow of 13751bc),-126.7,-13913,-42.1,14.6,12.8,,,12211,81308,r16_full_pass.rst
r16,clock tree and repair,same,-70.3,-15512,-37.4,-1.6,-1.7,,,13605,95460,r16_full_pass.rst
r16,global route,same,-95.7,-10668,-6.4,8.3,1.8,0,,13711,96492,r16_full_pass.rst
r16,detailed route (flow's extraction),same,-127.5,-13484,,,-14.8,0,0,13711,96492,r16_full_pass.rst
r16,final (flow's extraction; ECO repairs off),same,-127.5,-13484,40.2,46.5,-14.8,0,0,13711,96492,r16_full_pass.rst
r16,sign-off (SS extracted),same,-127.5,,,,-7.6,0,0,13710,96492,r16_full_pass.rst
r17,detailed placement,RTL of 73efe9d (flow of 13751bc),-76.0,-19139,-36.3,-44.0,12.8,,,12228,82008,r16_full_pass.rst
r17c,detailed placement,RTL of 0d0a32d (flow of 352cd58: tie cells beside their loads),-96.3,-15403,-51.7,-13.5,12.5,,,12267,82440,r16_full_pass.rst
r18,detailed placement,RTL of 0d0a32d (flow of c1a4544: threshold swap after legalization; trial on r17c's stitched database),0.1,0.0,50.1,29.1,12.5,,,12230,82323,r18_threshold_swap.rst
r19,synthesis,RTL of 0d0a32d (frozen; flow of 5086989),,,,,,,,10632,78432,r19_frozen_rtl_pass.rst
r19,detailed placement,same,0.2,0.0,26.6,86.6,12.6,,,12172,81907,r19_frozen_rtl_pass.rst
r19,clock repair,same,0.6,0.0,-18.4,92.9,0.7,,,13317,90561,r19_frozen_rtl_pass.rst
r19,global route,same,0.0,0.0,2.7,87.1,2.2,0,,13406,91567,r19_frozen_rtl_pass.rst
r19,detailed route (flow's extraction),same,-61.1,-1736,,,-8.5,0,0,13406,91567,r19_frozen_rtl_pass.rst
r19,sign-off (extracted; hold at FF),same,-61.1,-1736,,,-11.2,0,0,13406,91567,r19_frozen_rtl_pass.rst
r21,synthesis by unit (hierarchy kept),RTL of 0d0a32d (flow of 7c86931),,,,,,,,,84145,r21_handoff_views.rst
r21,hand-off views,r19 final database,,,,,,,,,,r21_handoff_views.rst
r22,clock repair (from r19's placement),frozen RTL of 0d0a32d,-18.0,-31.6,-18.8,93.0,0.7,,,13312,90357,r22_clock_tree.rst
r22,global route,same,-26.2,-56.5,-4.8,83.9,5.0,0,,13367,90931,r22_clock_tree.rst
r24,clock repair (chains as stitched after placement),r19 clock tree (flow of 819fc7b),0.9,0.0,233.6,541.9,0.7,,,13318,90569,r24_scan_order.rst
r24,clock repair (chains in clock-net order),r19 clock tree (flow of 27e39fb),0.9,0.0,233.6,541.9,2.4,,,13084,87356,r24_scan_order.rst
r24,clock repair (chains in clock-net order; free groups first),r19 clock tree (flow of 27f8bdd),0.8,0.0,233.5,541.9,2.4,,,13076,87220,r24_scan_order.rst
r23,ECO threshold swaps on r19's routed database (flow's extraction),r19 routed database (flow of 70ac437),-54.4,-183,,,,,,,,r23_eco_in_place.rst
r23,placement,frozen RTL of 0d0a32d (flow of 7bec811),0.2,0.0,259.0,653.2,12.6,,,12169,81892,r23_eco_in_place.rst
r23,clock repair,same,0.9,0.0,233.6,541.9,0.7,,,13311,90505,r23_eco_in_place.rst
r23,global route (fitted capacitance),same (flow of dfba187),0.5,0.0,213.8,529.9,0.6,0,,13546,92576,r23_eco_in_place.rst
r23,hold at FF alone,same (flow of 70ac437),,,,,5.0,,,,92584,r23_eco_in_place.rst
r23,clock repair (integration trial of e2fe905),r23 placement,0.1,0.0,236.3,541.9,1.4,,,13091,87329,r23_eco_in_place.rst
r23,detailed route (flow's extraction; hold over SS and FF),frozen RTL of 0d0a32d (flow of 70ac437),6.6,0.0,,,-7.3,,0,13547,92584,r23_eco_in_place.rst
r25,placed (ideal clocks),frozen RTL of 0d0a32d (flow of da69ce9),0.2,,259.0,653.2,12.6,,,,81892,r25_closing_run.rst
r25,clock repair,same,0.1,,,,1.4,,,,87329,r25_closing_run.rst
r25,global route,same,-51.6,-115.4,,,4.1,0,,,88622,r25_closing_run.rst
r25,hold at FF alone,same,,,,,5.0,,,,,r25_closing_run.rst
r25,detailed route and ECO (sign-off extraction),same,-38.9,,,,-9.9,,0,13281.7,,r25_closing_run.rst
r25,clock repair (tree trial of b21495a),r25 placement,0.7,,,,1.4,,,,87207,r25_closing_run.rst
r25,global route (tree trial of b21495a),r25 placement,3.1,0.0,215.1,531.9,5.0,0,,,88451,r25_closing_run.rst
r25,hold at FF alone (tree trial; parasitics before SDC),r25 placement,,,,,4.45,,,,,r25_closing_run.rst
r26,placed (ideal clocks),frozen RTL of 0d0a32d (flow of b21495a),0.2,0.0,259.0,653.2,12.6,,,12172.7,81914,r26_closing_run.rst
r26,clock repair,same,1.2,0.0,236.6,546.5,1.4,,,13105.9,87519,r26_closing_run.rst
r26,global route,same,-9.9,-24.6,215.1,530.4,5.0,0,,13288.0,88749,r26_closing_run.rst
r26,hold at FF alone,same,,,,,5.01,,,,,r26_closing_run.rst
r26,detailed route (stage metrics on placement estimates),same,-12.4,-184.6,226.9,537.5,,,0,13288.1,88750,r26_closing_run.rst
r27,placed (ideal clocks),frozen RTL of 0d0a32d (flow of 62ffa8e),0.2,0.0,259.0,653.2,12.6,,,12172.7,81914,r28_closing_run.rst
r27,global route (stopped at its supply check),same,-3.6,-13.0,215.1,530.4,5.0,0,,13305.3,88856,r28_closing_run.rst
r28,placed (ideal clocks),frozen RTL of 0d0a32d (flow of 32055f9),0.2,0.0,259.0,653.2,12.6,,,12172.7,81914,r28_closing_run.rst
r28,clock repair,same,1.2,0.0,236.6,546.5,1.4,,,13105.9,87519,r28_closing_run.rst
r28,global route,same,-3.6,-13.0,215.1,530.4,5.0,0,,13305.3,88856,r28_closing_run.rst
r28,hold at FF alone,same,,,,,5.01,,,,,r28_closing_run.rst
r28,detailed route (stage metrics on placement estimates),same,-12.4,-184.6,226.9,537.5,-35.9,,0,13305.3,88857,r28_closing_run.rst
r28,final (extracted),same,-8.0,-16.3,237.7,541.1,2.4,,0,13305.3,88857,r28_closing_run.rst
r28,sign-off,same,-7.95,-16.3,,,2.35,,0,13305.3,88857,r28_closing_run.rst
r29,global route (useful skew),frozen RTL of 0d0a32d (flow of a39a0ed),4.7,0.0,215.1,530.4,-1.4,0,,13305.5,88860,r29_useful_skew.rst
r29,hold at FF alone,same,,,,,5.01,,,,,r29_useful_skew.rst
r29,final (extracted),same,2.9,0.0,237.5,540.3,-0.6,,1,13305.8,88864,r29_useful_skew.rst
r29,sign-off,same,2.92,0.0,,,-0.61,,1,13305.8,88864,r29_useful_skew.rst
r31,global route (useful skew: no candidate within 207c791's bound),frozen RTL of 0d0a32d (flow of fc10a6e),-3.6,-13.0,215.1,530.4,5.0,0,,13305.3,88856,r32_closing_run.rst
r32,placed (ideal clocks),frozen RTL of 0d0a32d (flow of 375a50f),0.2,0.0,259.0,653.2,12.6,,,12172.7,81914,r32_closing_run.rst
r32,clock repair,same,1.2,0.0,236.6,546.5,1.4,,,13105.9,87519,r32_closing_run.rst
r32,global route (useful skew),same,-0.7,-0.7,215.1,530.4,-1.4,0,,13305.5,88859,r32_closing_run.rst
r32,hold at FF alone,same,,,,,5.01,,,,,r32_closing_run.rst
r32,detailed route (stage metrics on placement estimates),same,-12.4,-184.6,226.9,537.5,-35.9,,0,13305.8,88863,r32_closing_run.rst
r32,final (extracted),same,3.7,0.0,235.6,540.3,1.4,,0,13305.8,88863,r32_closing_run.rst
r32,sign-off,same,3.67,0.0,,,1.44,,0,13305.8,88863,r32_closing_run.rst
r34,sign-off (uninterrupted pass; every stage metric equal to r32's),frozen RTL of 0d0a32d (flow of 375a50f; clone of 24ef85b),3.67,0.0,,,1.44,0,0,13305.8,88863,r32_closing_run.rst
r35,final (extracted; every stage metric equal to r32's),frozen RTL of 0d0a32d (clean clone of 05901cd),3.7,0.0,,,1.4,,0,13305.8,88863,r35_clean_pass.rst
r36,ECO 1 route (extracted; mask through write_select's next state),ECO 1 RTL patch of 86fb74e on r32's database,-140.35,-1070.1,,,1.14,,0,,,r36_eco1_route.rst
r37a,ECO 1 repair (extracted; threshold swaps on the edit's cells),ECO 1 of 11f35ac on r35's database,-100.67,-1935.8,,,1.31,,0,,,r37_eco1_signoff.rst
r37,ECO 1 sign-off (SIGNOFF PASS; 251 cells added; 2 removed; 1213 nets rerouted),ECO 1 of f9933cf on r35's database,2.83,0.0,,,1.18,0,0,13332,89112,r37_eco1_signoff.rst
r38a,placed (ideal clocks),release 1.2 RTL placed from scratch (91de967),0.5,0.0,269.7,659.1,12.6,,,12233.3,82501,r40_revision2_pass.rst
r38b,placed (ideal clocks),revision 2 trial RTL without jump_ready (88809ba),0.1,0.0,261.3,664.3,12.8,,,12235.3,82238,r40_revision2_pass.rst
r39,placed (ideal clocks; outline sized from the netlist; stopped at global route),revision 2 RTL (43f73a7),-1.5,-4.6,271.4,661.3,12.9,,,12273.7,83113,r40_revision2_pass.rst
r40,placed (ideal clocks),revision 2 RTL (43f73a7; flow of 83d540a),0.0,0.0,269.8,658.5,12.6,,,12287.4,83227,r40_revision2_pass.rst
r40,global route (useful skew),same,-35.4,-144.8,209.1,545.1,-3.1,0,,13380.7,90352,r40_revision2_pass.rst
r40,detailed route (stage metrics on placement estimates),same,-7.2,-160.8,228.5,552.4,-33.4,,0,13381.6,90364,r40_revision2_pass.rst
r40,hold ECO (stopped by the out-of-memory killer),same,,,,,-4.25,,0,,,r40_revision2_pass.rst
r42,placed (ideal clocks),revision 2 mended (b5a7405),-11.9,-28.7,255.2,662.6,12.5,,,12817.9,86289,r42_revision2_mended_pass.rst
r42 t1,placed (ideal clocks; THREADS=4; not kept),rehead selects decoded rows (634127c),-50.6,-720.8,250.8,663.0,12.7,,,12313.0,83489,r42_revision2_mended_pass.rst
r42 t2,placed (ideal clocks; THREADS=4; reference),43f73a7 with the Interlaken reset mend (787741b),-10.3,-15.9,267.2,663.4,12.5,,,12349.2,83370,r42_revision2_mended_pass.rst
r42 t3,placed (ideal clocks; THREADS=4; not kept),rehead selects between two more slot reads (not merged),-44.7,-613.3,248.4,660.9,12.5,,,12921.9,89153,r42_revision2_mended_pass.rst
r42,clock repair,same,-10.5,-20.6,219.2,570.9,-3.0,,,13768.0,91855,r42_revision2_mended_pass.rst
r42,global route (stopped in its setup repair; repair start -302.4 ps over 1946 endpoints),same,,,,,,0,,,,r42_revision2_mended_pass.rst
r42,global route (second run; useful skew),same (flow of d45085a),-53.5,-445.7,210.2,559.9,-13.0,0,,14053.5,93789,r42_revision2_mended_pass.rst
r42,hold at FF alone,same,,,,,5.00,,,,,r42_revision2_mended_pass.rst
r42,detailed route (stage metrics on placement estimates),same,-7.0,-29.2,231.1,567.7,-40.8,,0,14055.1,93810,r42_revision2_mended_pass.rst
r42,final (extracted),same,-63.8,-413.4,231.4,568.4,1.2,,0,14055.1,93810,r42_revision2_mended_pass.rst
r42,sign-off (SIGNOFF FAIL: slack; electrical; gatesim),same,-63.84,-413.4,,,1.37,0,0,14055.1,93810,r42_revision2_mended_pass.rst
r43,placed (ideal clocks),fdb3bfb (rows decoded by compare; synthesis with share),-157.0,-6918.4,255.7,657.9,12.6,,,12871.3,86845,r44_revision2_unshared_pass.rst
t4,placed (ideal clocks; THREADS=7),61a8383 (rows decoded by compare; synthesis without share),0.2,0.0,244.0,655.0,12.7,,,12791.0,86118,r44_revision2_unshared_pass.rst
t5,placed (ideal clocks; THREADS=7),61a8383 with the scheduler of 56e0f1e,0.1,0.0,259.8,657.3,12.8,,,12778.0,86158,r44_revision2_unshared_pass.rst
r44,clock tree repaired (estimate),61a8383 (make place THREADS=7; later stages THREADS=14),0.8,0.0,217.4,569.0,1.6,,,,91969,r44_revision2_unshared_pass.rst
r44,global route,same,-18.6,-19.8,198.5,559.4,-15.6,0,,14194.9,95001,r44_revision2_unshared_pass.rst
r44,hold at FF alone,same,,,,,5.02,,,,,r44_revision2_unshared_pass.rst
r44,detailed route (stage metrics on placement estimates),same,12.9,0.0,216.8,565.5,-57.8,,2,14196.1,95018,r44_revision2_unshared_pass.rst
r44,final (extracted),same,-32.5,-42.1,212.2,571.3,2.5,,2,14196.1,95018,r44_revision2_unshared_pass.rst
r44,sign-off (stopped after 29 checks: slack FAIL; electrical and gatesim pass),same,-32.5,-42.1,,,5.6,0,2,14196.1,95018,r44_revision2_unshared_pass.rst
r45,global route (r44's clock-repair database),61a8383 with the route stage of 6dfdc41,10.9,0.0,198.5,559.4,-15.6,0,,14196.2,95007,r47_revision2_pass.rst
r45,hold at FF alone,same,,,,,5.02,,,,,r47_revision2_pass.rst
t46,global route (r44's placement; clock tree of 5f260ba),61a8383 with the flow of 5f260ba (THREADS=6),10.4,0.0,197.8,560.1,4.7,0,,14196.5,94918,r47_revision2_pass.rst
r46,placed (ideal clocks),6500f79 (evaluation groups; mid-packet give-back),-44.3,-920.4,251.0,665.3,12.7,,,13006.1,88023,r47_revision2_pass.rst
r47,placed (ideal clocks; THREADS=8),98e7f4a (registered stage rows),-2.1,-2.1,258.5,658.5,12.7,,,13079.6,88726,r47_revision2_pass.rst
r47,clock tree repaired (estimate),98e7f4a (make place THREADS=8; later stages THREADS=14),0.3,0.0,227.0,552.7,4.3,,,14060.3,94511,r47_revision2_pass.rst
r47,global route (stopped after its first setup repair),same,-110.8,-592.4,,,,0,,,,r47_revision2_pass.rst
r47,global route (74330ab's stage on the kept clock-repair database),98e7f4a with the flow of 74330ab (THREADS=14),4.5,0.0,211.6,543.7,-8.3,0,,14619.7,98103,r47_revision2_pass.rst
r47,hold repair (global-route estimate),same,,,,,5.01,,,,,r47_revision2_pass.rst
r47,detailed route (extracted),same,0.3,0.0,233.0,548.6,-56.6,,0,14620.6,98115,r47_revision2_pass.rst
r47,final (extracted; signoff SS +5.5 ps and hold FF +2.3 ps),same,5.5,0.0,230.1,550.2,2.3,,0,14620.6,98115,r47_revision2_pass.rst
t48a,clock repair (r47's placement; gate clusters of 10 within 30 um),d189fb4 with that change (THREADS=4),0.1,0.0,216.0,552.7,3.3,,,14110.1,94669,r47_revision2_pass.rst
t48b,clock repair (t48a and gate copies of 8 loads within 15 um),d189fb4 with those changes (THREADS=4),0.0,0.0,220.8,536.8,0.6,,,14497.2,96373,r47_revision2_pass.rst
t48c,clock repair (t48a and a tree buffer every 40 um),d189fb4 with those changes (THREADS=4),0.0,0.0,217.6,552.7,3.6,,,14095.9,94452,r47_revision2_pass.rst
t48d,clock repair (t48a with ICGx5 gates),d189fb4 with those changes (THREADS=4),0.7,0.0,214.8,551.3,0.3,,,14190.0,94747,r47_revision2_pass.rst
t48e,clock repair (t48a with BUFx24 root and tree buffers),d189fb4 with those changes (THREADS=4),0.8,0.0,185.9,540.1,1.6,,,14203.1,94894,r47_revision2_pass.rst
t49a,clock repair (placement of a clean clone of d447c22; the flow of d447c22),d447c22 (make place THREADS=8; clock stages THREADS=4),0.3,0.0,227.0,552.7,4.3,,,14060.3,94511,r48_clock_pass.rst
t49b,clock repair (same placement; gate clusters of 10 within 30 um),d447c22 with that change (THREADS=4),0.1,0.0,216.0,552.7,3.3,,,14110.1,94669,r48_clock_pass.rst
r48,placed (ideal clocks; THREADS=8),98e7f4a (clean clone of d447c22),-2.1,-2.1,258.5,658.5,12.7,,,13079.6,88726,r48_clock_pass.rst
r48,clock tree repaired (estimate),98e7f4a with the flow of d4d2af0 (THREADS=14),0.1,0.0,216.0,552.7,3.3,,,14110.1,94669,r48_clock_pass.rst
r48,global route,same,9.6,0.0,200.3,545.0,2.6,0,,14649.4,97983,r48_clock_pass.rst
r48,hold repair (global-route estimate),same,,,,,5.02,,,,,r48_clock_pass.rst
r48,detailed route (extracted),same,9.2,0.0,221.1,548.6,-48.3,,0,14649.5,97984,r48_clock_pass.rst
r48,final (extracted; signoff SS +9.58 ps and hold FF -4.21 ps),same,9.6,0.0,220.1,548.2,-4.2,,0,14649.5,97984,r48_clock_pass.rst
