run,date,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,core_area_um2,util_pct,cells,commit,note
001_top_floorplan,2026-12-22,xcf_top,place,51.7,0,2.0,,,122758.6,57.4,35954,58d5356,stand-in partition views and pre-release top netlist; ideal clocks
001_top_floorplan,2026-12-22,xcf_top,global_route,54.4,0,,40,,122758.6,57.4,35954,58d5356,stand-in partition views; 40 gcell edges over adjusted capacity
002_top_crossbar_fence,2026-12-22,xcf_top,place,27.0,0,10.0,,,122758.6,57.4,35933,58d5356,crossbar fence on; stand-in partition views
002_top_crossbar_fence,2026-12-22,xcf_top,global_route,34.3,0,,6,,122758.6,57.4,35933,58d5356,crossbar fence on; stand-in partition views
003_partition_floorplan,2026-12-22,xcf_partition,floorplan,,,,,,9130.9,52.9,21087,89be5cc,start utilization from the floorplan check; netlist from the partition RTL before its first commit
003_partition_floorplan,2026-12-22,xcf_partition,place,-766.1,-768.9,-1.5,,,9130.9,54.6,23266,89be5cc,as 89be5cc but core M5 straps every 2.16 um and pins every third track; static IR 0.65% VDD and 0.75% VSS
003_partition_floorplan,2026-12-22,xcf_partition,place,-800.3,-800.3,-3.6,,,9130.9,54.8,23416,89be5cc,slow corner with ideal clocks; only scan_out[3] fails (ring_clk flop on a clk budget); all other endpoints +13.7 ps or more; static IR 0.46% VDD and 0.42% VSS
003_top_place_partition_views,2026-12-22,xcf_top,place,21.8,0,5.1,,,138186.9,59.5,43066,b418f22,partition views from its placement; ideal clocks
003_top_place_partition_views,2026-12-22,xcf_top,global_route,14.0,0,,59,,138186.9,59.5,43066,b418f22,59 tracks over adjusted capacity on 57 gcell edges; IR estimate VDD 1.24%
003_top_place_partition_views,2026-12-22,xcf_top,place,33.1,0,17.9,,,138186.9,59.5,43770,2aa48b0,trial only: tracker counting retires upward in a copy of the RTL
004_partition_route,2026-12-22,xcf_partition,global_route,-328.8,-27164.3,-48.4,2797,,9130.9,57.7,25970,89be5cc,data pair on the xbar_in lane line; scoreboard split across the macros; scan_out[3] on a clk budget
004_partition_route,2026-12-22,xcf_partition,place,0,0,-6.5,,,9130.9,54.4,22974,a6b8ecd,data pair east; slow corner ideal clocks; setup slack +7.1 ps; static IR 0.29% VDD and 0.42% VSS
004_partition_route,2026-12-22,xcf_partition,cts,0,0,10.0,,,9130.9,56.3,24747,a6b8ecd,setup slack +15.4 ps; hold at the fast corner
004_partition_route,2026-12-22,xcf_partition,global_route,0,0,5.5,286,,9130.9,57.0,25296,a6b8ecd,setup slack +9.1 ps; 1.5% of the die above what detailed routing can fill
004_partition_route,2026-12-22,xcf_partition,route,0,0,7.1,,0,9130.9,57.0,25296,a6b8ecd,extracted; setup slack +13.2 ps at SS and hold +7.1 ps at FF; zero router markers
004_top_scan_and_edge_rows,2026-12-22,xcf_top,place,-656.0,-1221.2,18.7,,,137639.6,60.3,46661,0b8d32f,scan chains stitched; chain 8 ports on clk in this SDC; +46.6 ps with them on ring_clk
004_top_scan_and_edge_rows,2026-12-22,xcf_top,global_route,-639.8,-1191.0,,39,,137639.6,60.3,46661,0b8d32f,IR estimate VDD 0.51% VSS 0.69%
005_top_flat_timing,2026-12-22,xcf_top,route,7.6,0,10.5,,0,137639.6,61.0,57281,1088010,before; flow setup +7.6 ps; flat func SS setup -39.4 ps (8 endpoints) and shift FF hold -7.6 ps (98 endpoints)
005_top_flat_timing,2026-12-22,xcf_top,global_route,7.1,0,10.8,57,,137639.6,60.9,54054,b573551,setup slack +7.1 ps; slice-input hold repaired here only
005_top_flat_timing,2026-12-22,xcf_top,route,9.1,0,6.4,,0,137639.6,60.9,54054,b573551,extracted; setup +9.1 ps; flat passes: func SS +12.0 setup; func FF +7.6 hold; shift FF +5.8 hold
006_partition_signoff,2026-12-22,xcf_partition,signoff,11.4,0,10.2,,0,9130.9,57.5,25863,4435f13,whole sign-off run: SIGNOFF FAIL on the record check with mutants open (15 of 30 and 14 of 20)
007_top_rebuild,2026-12-22,xcf_partition,signoff,11.4,0,10.2,,0,9130.9,57.5,25863,b7075d4,rebuilt from an empty build folder and identical to run 006; OPEN on mutants (25 of 30)
007_top_rebuild,2026-12-22,xcf_top,route,21.2,0,6.8,,0,137639.6,60.9,55253,b7075d4,first rebuild on the frozen RTL; ring_rst_n lost its port buffer; flat shift FF hold -3.6 ps at scan_out[8]
007_top_rebuild,2026-12-22,xcf_top,route,13.4,0,7.1,,0,137639.6,61.0,57358,de81cd4,port buffers kept after the tree; flat func SS setup +6.0 ps; FF hold +9.4 ps; shift FF hold +4.1 ps
007_top_rebuild,2026-12-22,xcf_top,signoff,18.4,0,4.8,,0,137639.6,61.0,57358,0bbed50,whole run: every check passes but mutants (22 of 30) and IR (2.81% VDD and 2.92% VSS with the partitions' power)
007_top_rebuild,2026-12-23,xcf_top,route,31.5,0,4.3,,0,137639.6,61.1,58600,3cf9d61,wider M8 and M9 and denser M7 over the partitions; IR estimate 1.85% and 1.80% at 0.63 V; flat func SS setup -23.8 ps at slice2_in_ready and slice6_in_ready
008_partition_signoff_pass,2026-12-23,xcf_partition,signoff,11.4,0,10.2,,0,9130.9,57.5,25863,8346143,SIGNOFF PASS; mutants 27 of 30 and 19 of 20 in control logic
009_top_hold_classes,2026-12-23,xcf_top,route,31.7,0,4.3,,0,137639.6,61.1,58600,42a0f85,before: 10327 hold buffers; flat func SS setup -18.2 ps at slice6_in_ready and slice2_in_ready
009_top_hold_classes,2026-12-23,xcf_top,route,7.8,0,0.8,,0,137639.6,60.6,50976,30acba2,hold padded only at ends that miss the margin: 4697 hold buffers; flat passes with func SS setup +12.0 ps and hold +2.5 ps
009_top_hold_classes,2026-12-23,xcf_top,signoff,16.7,0,-0.5,,,137639.6,60.6,50976,30acba2,slack check only: shift FF hold -0.5 ps at slice5_in_valid (1 of 18567 endpoints)
009_top_hold_classes,2026-12-23,xcf_top,route,7.9,0,4.5,,0,137639.6,60.6,51496,530e67c,slice inputs padded 10 ps past their budget at global route: 5217 hold buffers; flat passes with func SS setup +12.0 ps and hold +2.6 ps
009_top_hold_classes,2026-12-23,xcf_top,signoff,17.7,0,2.2,,,137639.6,60.6,51496,530e67c,slack check only: PASS in both modes at every corner; worst hold a scan hop at SS
010_top_ir_bump_plan,2026-12-23,xcf_top,signoff,,,,,0,137639.6,,,413337e,drc only: pass with two 4 um M9 straps a bump column (286 of 1428 windows)
010_top_ir_bump_plan,2026-12-23,xcf_top,signoff,,,,,,137639.6,,,8418a53,power and ir only: 511.1 mW; IR 1.30% VDD and 1.34% VSS (limit 1.5%); both levels add to 1.76%
011_signoff_clean_checkout,2026-12-23,xcf_top,route,31.0,0,4.8,,0,137639.6,60.8,54621,7c04694,bump columns from the partitions' centres and hold padded only where missed: 6104 hold buffers; flat passes with func SS setup +11.5 ps and FF hold +4.8 ps
011_signoff_clean_checkout,2026-12-23,xcf_partition,signoff,11.4,0,10.2,,0,9130.9,57.5,25863,7c04694,make signoff from a clean checkout: SIGNOFF PASS; mutants 27 of 30 and 19 of 20
011_signoff_clean_checkout,2026-12-23,xcf_top,signoff,31.0,0,3.4,,0,137639.6,60.8,54622,7c04694,make signoff from a clean checkout: SIGNOFF PASS; IR 1.30% and 1.34%; mutants 26 of 30 and 20 of 20; flat timing and every project check pass
013_ring_output_budget,2026-12-23,xcf_partition,route,16.2,0,6.2,,,9130.9,57.7,25898,9488fc9,ring outputs at 3000 ps: synthesized to 21078 cells against 21087; flow met; not signed off
013_ring_output_budget,2026-12-23,xcf_top,route,14.9,0,2.2,,0,137639.6,60.7,52771,9488fc9,on the partition of this run: flat func SS setup +0.4 ps; flat shift hold -43.4 ps at SS and -41.9 ps at FF (73 ring node endpoints); budget returned to 2000 ps
012_release_runs,2026-12-23,xcf_partition,signoff,11.4,0,10.2,,0,9130.9,57.5,25863,4029900,signoff run --release on a clean rebuild whose 15 views equal run 011's: SIGNOFF PASS (29 passed)
012_release_runs,2026-12-23,xcf_top,signoff,31.0,0,3.4,,0,137639.6,60.8,54622,4029900,signoff run --release on the same rebuild: SIGNOFF PASS (30 passed); IR 1.30% and 1.34%; mutants 26 of 30 and 20 of 20
014_handoff_clean_checkout,2026-12-23,xcf_top,route,31.0,0,4.8,,0,137639.6,60.8,54621,99b1efe,layouts and views from a clean checkout equal run 011's; SDC views written by the timer; flat timing and every project check pass (IR sum from run 012's reports); no sign-off run
015_handoff_sdc_corners,2026-12-23,xcf_top,route,,,,,,,,,ed093ba,run 011's layouts; SDC views per corner; the slow view's reference pin lies up to 1.5 ps (partition) and 5.1 ps (top shift) from the FF mean; no sign-off run
016_timer_correlation,2026-12-23,xcf_top,route,23.0,0,4.8,,0,137639.6,60.8,54621,2512a87,run 012's layout timed again by the final report on OpenROAD's extraction: SS hold +5.1 against sign-off's +5.5 (was -0.6); slack check PASS at +31.0 and +3.4
016_timer_correlation,2026-12-23,xcf_top,route,15.2,0,3.4,,0,137639.6,60.7,52176,2a756a5,rebuilt from the shift hold stage with the SDC read again on estimated wires: 2445 fewer cells; slack check PASS at +16.1 and +3.5
017_port_budgets_and_ring_offset,2026-12-23,xcf_partition,route,4.9,0,8.9,,0,9130.9,58.7,26773,333cb79,rebuild b11j with minimum budgets and the ring clock range in shift; flat +4.9 setup and +5.7 hold; budget report met at both corners
017_port_budgets_and_ring_offset,2026-12-23,xcf_top,route,25.2,0,4.6,,0,137639.6,60.4,47937,333cb79,rebuild b11j; 1057 hold buffers (6104 in run 012); ring clock offsets -11.6 to 137.9 ps against -25 to 140
018_release_1_1,2026-12-23,xcf_top,signoff,25.2,0,4.3,,0,137639.6,60.4,47938,504d19c,"make signoff with SIGNOFF_RECORD=1 from a clean checkout: SIGNOFF PASS at both levels (partition +20.2 / +4.8), flat and project checks pass; no release-bar run"
019_release_1_1_release_bars,2026-12-24,xcf_top,signoff,25.2,0,4.3,,0,137639.6,60.4,47938,476e20d,SIGNOFF_RELEASE=1 make signoff from a clean checkout: SIGNOFF PASS at both levels under the release bars (partition +20.2 / +4.8) with the record compared; flat and project checks pass
020_views_on_extracted_wires,2026-12-24,xcf_partition,route,4.9,0,8.9,,0,9130.9,58.7,26773,4d335bf,views read their SPEF back; routed repair on extracted wires tried (-30.4) and on an explicit placement estimate (+0.9); layout unchanged (GDS d2047b9b)
020_views_on_extracted_wires,2026-12-24,xcf_top,route,22.3,0,5.1,,0,137639.6,60.3,47466,4d335bf,rebuilt against views on extracted wires; 662 hold buffers (1057); flat +4.9 / +7.7; sign-off --only timing +24.7 / +5.2
021_signoff_views_on_wires,2026-12-24,xcf_top,signoff,24.7,0,5.2,,0,137639.6,60.3,47467,2b23ee3,SIGNOFF_RECORD=1 make signoff from a clean checkout: SIGNOFF PASS at both levels (partition +20.2 / +4.8) and figures recorded; flat +4.9 / +7.7 and project checks pass; no release-bar run
022_release_1_1_1,2026-12-24,xcf_top,signoff,24.7,0,5.2,,0,137639.6,60.3,47467,e131bb4,SIGNOFF_RELEASE=1 make signoff from a clean checkout inside the tree: SIGNOFF PASS at both levels with the lock check passing and 18 of 18 record items compared; same GDS as run 021; flat +4.9 / +7.7 and project checks pass; top DRC 646 of 1428 windows over five draws
024_hold_buffers_by_cause,2026-12-24,xcf_partition,route,19.6,0,12.5,,0,9130.9,57.6,25573,9136ae6,scan order by leaf net and minimum budgets on views with wires: 1799 hold buffers (2716); no sign-off run
024_hold_buffers_by_cause,2026-12-24,xcf_top,route,22.2,0,7.1,,0,137639.6,60.3,44066,9136ae6,rebuilt on the partition of this row and the register polarity RTL: 449 hold buffers (662); budget report and flat +19.6 / +7.6 pass; no sign-off run
023_dont_use_trials,2026-12-24,xcf_partition,route,17.2,0,10.2,,0,9130.9,56.3,25497,e131bb4,trial logic_xp_bound: delay cells as hold buffers and fractional logic freed in layout; 1545 hold buffers (2716); sign-off --only slack electrical routing +27.1 / +9.7
023_dont_use_trials,2026-12-24,xcf_top,route,22.0,0,3.0,,0,137639.6,60.4,47408,e131bb4,rebuilt on the views of logic_xp_bound with the top settings unchanged; 699 hold buffers (662); no sign-off
024_hold_buffers_by_cause,2026-12-24,xcf_partition,route,12.8,0,11.5,,0,9130.9,56.2,24993,d1fd3dc,with the delay-cell hold repair of run 023: 1176 hold buffers; no sign-off run
024_hold_buffers_by_cause,2026-12-24,xcf_top,route,24.8,0,5.7,,0,137639.6,60.2,43226,d1fd3dc,423 hold buffers; 8 x 1176 + 423 = 9831 in all; budget report and flat +13.7 / +6.7 pass; no sign-off run
025_register_polarity,2026-12-24,xcf_top,synthesis,,,,,,,,24901,9136ae6,register polarity in the RTL: 898 inverters behind QN-only flops (6665); synthesis estimate +1 ps; equivalence and locked bench pass
026_register_file_clock_gates,2026-12-24,xcf_partition,route,11.0,0,11.4,,0,9130.9,55.8,24398,c44ccc2,register file clocks gated by their enables: sign-off --only power 36.5 mW (60.6); 1018 hold buffers
026_register_file_clock_gates,2026-12-24,xcf_top,route,7.4,0,4.7,,0,137639.6,60.2,44182,c44ccc2,rebuilt on the partition of this row: 404 hold buffers; budget report and flat +11.0 / +4.7 pass; make checks pass
027_trials_top_buffers_ring_range,2026-12-24,xcf_top,route,26.7,0,8.1,,0,137639.6,60.3,44560,c44ccc2,trial: global placement keeps no repair buffers; 7859 design repair buffers replace 7404 timing repair buffers; no sign-off
027_trials_top_buffers_ring_range,2026-12-24,xcf_partition,route,16.3,0,11.3,,0,9130.9,,,c44ccc2,trial: ring clock range 0 to 140 ps; 144 ring node hold buffers (191); the rebuilt top missed the range at SS in the budget report
028_release_1_2_record,2026-12-24,xcf_partition,signoff,20.4,0,6.2,,0,9130.9,55.8,24398,c44ccc2,SIGNOFF_RECORD=1 make signoff from a clean checkout inside the tree: SIGNOFF PASS with the lock check passing and figures recorded; power 36.5 mW (60.6)
028_release_1_2_record,2026-12-24,xcf_top,signoff,11.2,0,4.7,,0,137639.6,60.2,44182,c44ccc2,"SIGNOFF PASS with the lock check passing and figures recorded; power 315.5 mW (508.6); 8 x 1018 + 404 = 8548 hold buffers; flat +11.0 / +4.7, budget report and project checks pass"
029_release_1_2,2026-12-24,xcf_partition,signoff,20.4,0,6.2,,0,9130.9,55.8,24398,76c892f,SIGNOFF_RELEASE=1 make signoff from a clean checkout inside the tree: SIGNOFF PASS with the lock check passing and 18 of 18 record items compared; same GDS as run 028; DRC 72 of 108 windows over five draws
029_release_1_2,2026-12-24,xcf_top,signoff,11.2,0,4.7,,0,137639.6,60.2,44182,76c892f,SIGNOFF PASS under the release bars with the lock check passing and 18 of 18 record items compared; same GDS as run 028; flat +11.0 / +4.7 and project checks pass; DRC 671 of 1428 windows over five draws
030_spare_cells_and_views,2026-12-24,xcf_partition,signoff --only,5.9,0,8.8,,0,9130.9,56.3,25093,214d594,"spare stage: 24 groups, 600 cells, 1.44% of cell area, farthest row site 14.1 um; first build failed structure on 24 open spare flop clocks; 12 sign-off checks pass"
030_spare_cells_and_views,2026-12-24,xcf_top,route,24.2,0,6.8,,0,137639.6,60.3,45505,214d594,"spare stage: 74 groups, 1850 cells, 2.44%, farthest 21.6 um; top views within 1.1 ps of the top's timing outside the resets; rebuilt check passes at both levels"
031_eco_stage_tries,2026-12-24,xcf_partition,eco,3.6,0,13.1,,0,9130.9,56.3,25093,214d594,"refused change stopped before any edit; throwaway inverter pair: 4 nets rerouted, 0 router violations, frozen check 7 of 7 with 0 cells added, removed, resized or moved"
032_release_1_3_record,2026-12-24,xcf_partition,signoff,5.9,0,8.8,,0,9130.9,56.3,25093,214d594,"SIGNOFF PASS with the lock and rebuilt checks passing and figures recorded; power 36.5 mW; 1131 hold buffers"
032_release_1_3_record,2026-12-24,xcf_top,signoff,27.1,0,6.4,,0,137639.6,60.3,45505,214d594,"SIGNOFF PASS with the lock and rebuilt checks passing and figures recorded; power 315.2 mW; 8 x 1131 + 394 = 9442 hold buffers; flat +17.7 / +7.6; clock arrival report failed on the spare flops (fixed in f6b35db)"
033_release_1_3,2026-12-25,xcf_partition,signoff,5.9,0,8.8,,0,9130.9,56.3,25093,01941df,"SIGNOFF_RELEASE=1 make signoff from a clean checkout inside the tree: SIGNOFF PASS with the lock and rebuilt checks passing and 18 of 18 record items compared; same GDS as run 032; DRC 71 of 108 windows over five draws"
033_release_1_3,2026-12-25,xcf_top,signoff,27.1,0,6.4,,0,137639.6,60.3,45505,01941df,"SIGNOFF PASS under the release bars with the lock and rebuilt checks passing and 18 of 18 record items compared; same GDS as run 032; flat +17.7 / +7.6 and project checks pass; DRC 795 of 1428 windows over seven draws, spine 77%"
034_release_1_3_1_metal_attempts,2026-12-25,xcf_partition,eco,-2458.9,,13.1,,0,9130.9,56.3,25093,0821cca,"metal-only attempt 1 (addend gated at the chain head, 115 spares): 341 nets rerouted, 0 router violations, setup -2458.9 ps; attempt 2 (all ones forced into the D pins) out of spares after 2 of 6 counters, -5049.0 ps; attempt 3 (chain cut) refused by the script's evaluation"
034_release_1_3_1_metal_attempts,2026-12-25,xcf_top,eco,-1165.1,,6.4,,0,137639.6,60.3,45505,0821cca,"metal-only attempt 1, 28 spares: -1165.1 ps; attempt 2, 90 spares up to 607.9 um away: -7631.9 ps; incremental placement of 94 new cells: +23.5 ps, 0 router violations"
035_release_1_3_1_record,2026-12-25,xcf_partition,signoff,11.1,0,8.5,,0,9130.9,56.7,25410,bcee3e5,"SIGNOFF PASS with the lock, rebuilt and frozen (5 of 5) checks passing and figures recorded; 298 new cells, 386 added, 69 removed, 254 resized, 208 moved against release 1.3; power 36.5 mW; 1160 hold buffers"
035_release_1_3_1_record,2026-12-25,xcf_top,signoff,27.1,0,6.8,,0,137639.6,60.3,45599,bcee3e5,"SIGNOFF FAIL on grid and ir: the 94 new cells' supply pins on no net (fixed in bd46846, figures unchanged); frozen 5 of 5, 94 cells added, 0 removed, resized or moved; power 315.4 mW; flat +16.8 / +7.6"
036_release_1_3_1,2026-12-25,xcf_partition,signoff,11.1,0,8.5,,0,9130.9,56.7,25410,93163eb,"SIGNOFF_RELEASE=1 make signoff from a clean checkout inside the tree: SIGNOFF PASS under the release bars with lock, rebuilt, frozen 5 of 5 and record 18 of 18; same GDS as run 035"
037_release_1_3_2_record,2026-12-25,xcf_partition,eco,-106.3,,13.1,,0,9130.9,56.7,,8ac2457,"main build: both partition change files as one change on release 1.3's routed partition, before the repair; worst path the new D of u_scoreboard.any_waiting, +257.4 ps before the change"
037_release_1_3_2_record,2026-12-25,xcf_partition,signoff,13.3,0,8.3,,0,9130.9,56.8,25410,a665d47,"signoff run --record on a clean checkout: SIGNOFF PASS with lock, rebuilt and frozen (5 of 5); 301 new cells, 346 added, 29 removed, 306 resized, 183 moved against release 1.3; power 36.5 mW; synthesized cells 20121"
038_release_1_3_2,2026-12-25,xcf_partition,signoff,13.3,0,8.3,,0,9130.9,56.8,25410,1c6692d,"SIGNOFF_RELEASE=1 make signoff from a clean checkout: SIGNOFF PASS under the release bars with lock, rebuilt, frozen 5 of 5 and record 18 of 18; same GDS as run 037"
038_release_1_3_2,2026-12-25,xcf_top,signoff,27.1,0,6.8,,0,137639.6,60.3,45599,1c6692d,"SIGNOFF_RELEASE=1 make signoff from a clean checkout: SIGNOFF PASS under the release bars with lock, rebuilt, frozen 6 of 6 and record 18 of 18; timed against the partition's new views; power 315.5 mW; flat +17.5 / +7.6 ps; every project check passed"
