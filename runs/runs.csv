run,date,commit,stage reached,setup WNS core_clk ps,setup WNS axi_clk ps,setup TNS ps,worst hold ps,global route overflow,router DRC,core area um2,utilization pct,instances,record
001,2026-12-21,da6e37e,synthesis,-118.6 (estimate),+258 (estimate),-22684 (estimate),n/a,n/a,n/a,n/a,n/a,51932,runs/001_first_synthesis.rst
002,2026-12-21,da6e37e,global route,+90.4 (placement),+396.0 (placement),0,-20.3 (placement; ideal clocks),48 tracks over adjusted capacity on 42 edges; none over real capacity,n/a,55262,42.2 (floorplan) / 45.2 (global route),82004 placed (8711 taps; 17476 ties) / 89507 routed,runs/002_first_placement.rst
003,2026-12-21,3b0f740,bench and mutants,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,runs/003_bench_and_mutants.rst
004,2026-12-21,907f2e6,GDS and full sign-off (FAIL),+80.5 (func SS; all clocks),n/a,0,+8.4 (FF),none,0 (router); DRC 254 markers in 2 rules,55262,44.96 (routed),71803 routed standard cells,runs/004_first_full_signoff.rst
005,2026-12-21,f87a254 (layout) / 1898bfb (sign-off),GDS and full sign-off (second run: SIGNOFF PASS),+72.4 (func SS),+290.1 (func SS),0,+8.0 (FF),"none over real capacity; 10 tracks over adjusted capacity on 10 edges",0 (router); DRC 0 judged markers,55262,42.2 (floorplan) / 42.8 (placed) / 44.7 (routed),51884 synthesized / 57006 placed / 70602 routed standard cells,runs/005_full_signoff.rst
006,2026-12-21,a07f356,"bench, coverage and mutants",n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,runs/006_mutant_tests.rst
007,2026-12-21,f962f4a (constraints) / f87a254 (layout of run 005),"timing, crossings and early checks on the run 005 layout (FAIL: shift hold on scan_en)",+72.4 (func SS),+290.1 (func SS),0,-34.4 (shift SS; scan_en),n/a (layout of run 005),n/a (layout of run 005),55262,n/a,n/a,runs/007_scan_enable_timing.rst
008,2026-12-21,9175a99,"hand-off views, base revision (HANDOFF PASS; models within 0.6 ps of the block at SS, TT and FF)",n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,runs/008_handoff_views.rst
009,2026-12-21,0b6ffb5 (clean rebuild; ECO of aa5f184 and 6e033f3),"outline-change ECO to GDS and whole sign-off of imm_shrink (FAIL on slack only: scan_en hold in shift mode, pending)",+72.4 (func SS),+290.1 (func SS),0,-34.4 (shift SS) / +8.0 (func FF),"none (incremental route of 5 nets)",0 (router); DRC 0 judged markers,52460,47.1 (routed),70602 routed standard cells (1 moved),runs/009_shrink_eco.rst
010,2026-12-21,0b6ffb5 (clean rebuild) / 715fa1e (release runs),"make signoff of both revisions, whole runs with --record, --release runs (FAIL on the open scan_en hold item only), further DRC and mutant draws",+72.4 (func SS; both),+290.1 (func SS; both),0,-34.4 (shift SS; both) / +8.0 (func FF),"none over real capacity (base, as run 005)",0 (router); DRC 0 judged markers (both),55262 / 52460,44.7 / 47.1 (routed),70602 routed standard cells (both),runs/010_release.rst
011,2026-12-21,6cdaf7a / 27b4682 (ECO shift-hold stage; whole and release runs),"shift-mode hold stage in the ECO, whole and --release sign-off of imm_shrink (SIGNOFF PASS)",+72.4 (func SS),+290.1 (func SS),0,+23.3 (shift SS) / +8.0 (FF),"none (incremental route of the split net and the new one)",0 (router); DRC 0 judged markers,52460,47.1 (routed),70603 routed standard cells (1 added; 1 moved),runs/011_shift_hold_eco.rst
012,2026-12-21,92b41c8,"bench, coverage and mutants with seeds 2 and 3 and the default draw (4 of 10 further survivors caught)",n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,runs/012_mutant_draw_tests.rst
013,2026-12-22,"0f2da5f / eaf0f5f (clean make signoff, --record) / a2dcc5d (release runs)","shift-mode repair of the base's scan enable tree, shrunk revision rebuilt without the detour, clean make signoff of both revisions (SIGNOFF PASS on both) and --release runs",+72.4 (func SS; both),+290.1 (func SS; both),0,+23.3 (shift SS) / +8.0 (FF; both),"none (incremental route of the step's 11 nets; ECO 7 nets)",0 (router); DRC 0 judged markers (both),55262 / 52460,44.7 / 47.1 (routed),70610 routed standard cells (both),runs/013_base_shift_repair.rst
014,2026-12-22,"4c9f391 to e01d99e (sources of 234f562; layout built in a working tree)","miscorrection-interrupt ECO on the routed imm_shrink (revision imm_shrink_eco1), own checks, views and a whole sign-off run with --record (SIGNOFF PASS); not a release",+54.5 (func SS),+290.7 (func SS),0,+23.3 (shift SS) / +8.1 (FF),"none (incremental route of new and touched nets)",0 (router); DRC 0 judged markers,52460,47.1 (routed),"70616 routed standard cells (55 added, 49 removed)",runs/014_interrupt_eco.rst
015,2026-12-22,"c8afb31 (clean make signoff, --record; release 2.0)","clean-checkout make signoff of imm, imm_shrink and imm_shrink_eco1 (SIGNOFF PASS on all three, own checks pass) and --release runs of all three (SIGNOFF PASS)",+72.4 / +72.4 / +54.5 (func SS),+290.1 / +290.1 / +290.7 (func SS),0,+8.0 / +8.0 / +8.1 (FF),"none (rebuilt; final DEFs as in the build of run 014)",0 (router); DRC 0 judged markers (all three),55262 / 52460 / 52460,44.7 / 47.1 / 47.1 (routed),"70610 / 70610 / 70616 routed standard cells",runs/015_release_2_0.rst
016,2026-12-22,cecd2e2 to 3e41ee5 (layout: imm_shrink_eco1 as released),imm_shrink_eco1 timed at the 1.1 GHz grade (0.909 / 1.818 ns): sign-off timing group and the endpoint table by unit and margin,-36.5 (func SS; 29 endpoints),+216.3 (func SS),-305.6,+8.1 (FF),n/a (no change),n/a,52460,47.1 (routed),70616 routed standard cells,runs/016_grade_first_timing.rst
017,2026-12-22,3e41ee5 / b996b46 (ECO built in the working tree; make 1g1 at b996b46 gives the same DEF),"timing ECO of revision imm_1g1 (make 1g1, third setup attempt), whole sign-off run (all passed but record, before the figures were recorded), own checks, views, DRC draws of seeds 2 and 3","+14.5 (func SS, 0.909 ns); fastest period 894.5 ps","+216.3 (func SS, 1.818 ns)",0,+7.3 (FF),none (incremental route of the changed cells' nets),0 (router); DRC 0 judged markers,52460,47.1 (routed),"70617 routed standard cells (38 resized, 1 added, 15 moved)",runs/017_grade_eco.rst
018,2026-12-22,b996b46 (layout of run 017),imm_1g1 layout timed against the released 1.0 GHz limits (timing group; all timing checks pass),"+105.5 (func SS, 1.0 ns)","+290.2 (func SS, 2.0 ns)",0,+7.3 (FF),n/a,n/a,52460,47.1 (routed),70617 routed standard cells,runs/018_grade_at_1g0.rst
019,2026-12-22,"79ca3a7 (clean make signoff with --release; release 3.0)","clean-checkout make signoff of imm, imm_shrink, imm_shrink_eco1 and imm_1g1 at the release bars (SIGNOFF PASS on all four); own checks of imm, imm_shrink and (by hand on the same build) imm_1g1 pass",+72.4 / +72.4 / +54.5 / +14.5 at 0.909 ns (func SS),+290.1 / +290.1 / +290.7 / +216.3 (func SS),0,+8.0 / +8.0 / +8.1 / +7.3 (FF),none (rebuilt; final DEFs as in runs 015 and 017),0 (router); DRC 0 judged markers (all four),55262 / 52460 / 52460 / 52460,44.7 / 47.1 / 47.1 / 47.1 (routed),70610 / 70610 / 70616 / 70617 routed standard cells,runs/019_release_3_0.rst
020,2026-12-22,"7c23534 to 6037de0 (working tree)","pilot of two spare groups on imm_1g1: tie nets routed with every other net held; timing, equiv, rtl, structure, frozen, placement and routing checks (all pass); a spare gate's delay over 10 to 80 um",+14.5 (func SS),+216.3 (func SS),0,+7.3 (FF),none (held route of 2 tie nets),0 (router; 2 shorts in the first build),52460,47.1 (routed),"70617 routed function cells, 26 spare cells",runs/020_spare_pilot.rst
021,2026-12-22,"6404bc0 (layout built in the working tree from the same scripts)","revision imm_spare (make spare): 115 spare groups; whole sign-off run with --record (SIGNOFF PASS, 30 passed), own checks pass",+14.5 (func SS),+215.7 (func SS),0,+7.3 (FF),none (held route of the 115 tie nets),0 (router); DRC 0 judged markers,52460,47.1 (routed; spares apart),"70617 routed function cells and 1495 spare cells",runs/021_spare_eco.rst
022,2026-12-23,"5d84c55 (layout rebuilt in the working tree from the same files; first build from b31116e)","revision imm_metal_eco1 (make metal_eco1): IRQ_SET and ID 0x494D4D03 on 67 spares, 127 nets; whole sign-off run with --record (SIGNOFF PASS, 30 passed), own checks pass; DRC draws of seeds 2 and 3",+13.4 (func SS),+155.0 (func SS),0,+7.3 (FF),none (held route of the 127 changed nets),0 (router); DRC 0 judged markers,52460,47.1 (routed; spares apart),"70617 routed function cells and 1495 spare cells, 67 in use",runs/022_metal_eco.rst
023,2026-12-23,"6404bc0 / 5d84c55 (layouts of runs 021 and 022)",imm_spare and imm_metal_eco1 layouts timed against the released 1.0 GHz limits (timing group; all timing checks pass),+105.5 / +104.4 (func SS),+290.2 / +282.6 (func SS),0,+7.3 (FF),n/a,n/a,52460,47.1 (routed),70617 routed function cells and 1495 spare cells,runs/023_spare_metal_at_1g0.rst
024,2026-12-23,"9f9cafb (clean make signoff with --release; release 4.0)","clean-checkout make signoff of all six levels at the release bars (SIGNOFF PASS on all six), the 1.0 GHz timing runs and own checks; exit status 2, one own-check step stopped on a half-written source-date record and passed alone on the same build",+72.4 / +72.4 / +54.5 / +14.5 / +14.5 / +13.4 (func SS; last three at 0.909 ns),+290.1 / +290.1 / +290.7 / +216.3 / +215.7 / +155.0 (func SS),0,+8.0 / +8.0 / +8.1 / +7.3 / +7.3 / +7.3 (FF),none (rebuilt; final DEFs as in runs 019 to 022),0 (router); DRC 0 judged markers (all six),55262 / 52460 / 52460 / 52460 / 52460 / 52460,44.7 / 47.1 / 47.1 / 47.1 / 47.1 / 47.1 (routed; spares apart),70610 / 70610 / 70616 / 70617 / 70617 / 70617 routed function cells; 1495 spare cells in the last two,runs/024_release_4_0.rst
025,2026-12-24,"daed91c / 9c76897 (layout built in the working tree from the same files; a clean clone of 9c76897 rebuilt it)","revision imm_metal_eco2 (make metal_eco2): a due start in the last decision beat dropped, on 20 spares, 39 nets; whole sign-off run with --record (SIGNOFF PASS, 30 passed), 1.0 GHz timing group passes, own checks pass; two earlier builds missed setup by 494.3 and 194.2 ps",+13.35 (func SS),+155.0 (func SS),0,+7.25 (FF),none (held route of the 39 changed nets),0 (router); DRC 0 judged markers,52460,47.1 (routed; spares apart),"70617 routed function cells and 1495 spare cells, 87 in use",runs/025_last_decision_eco.rst
026,2026-12-24,"0192bb5 (clean clone; make signoff with --release, stopped after two rounds)","seven-level make signoff: same seven final DEFs, hand-off and four-state checks pass; SIGNOFF PASS at the release bars on imm, imm_shrink, imm_shrink_eco1, imm_1g1 and imm_spare (lock not applicable), round 1 own checks pass; stopped at 05:31 with its end projected at 7.5 h; then outside the target: imm_metal_eco2 whole --release run SIGNOFF PASS (31 passed), 1.0 GHz timing of imm_1g1, imm_spare and imm_metal_eco2 pass, four levels' own checks pass; make signoff rescheduled",+72.4 / +72.4 / +54.5 / +14.5 / +14.5 / +13.35 (func SS; last three at 0.909 ns),+290.1 / +290.1 / +290.7 / +216.3 / +215.7 / +155.0 (func SS; record check against runs 013 to 025),0,+8.0 / +8.0 / +8.1 / +7.3 / +7.3 / +7.25 (FF),none (rebuilt; final DEFs as in runs 019 to 025),0 (router); DRC 0 judged markers (all six),55262 / 52460 / 52460 / 52460 / 52460 / 52460,44.7 / 47.1 / 47.1 / 47.1 / 47.1 / 47.1 (routed; spares apart),70610 / 70610 / 70616 / 70617 / 70617 / 70617 routed function cells; 1495 spare cells in the last two,runs/026_seven_level_attempt.rst
027,2026-12-24,"6eb6b0f (clean make signoff with --release; release 5.0)","clean-checkout make signoff of all seven levels at the release bars (SIGNOFF PASS on all seven, lock passed), four-state checks on four RTLs, the four 1.0 GHz timing runs and every level's own checks; exit status 0 after 4 h 58 min",+72.4 / +72.4 / +54.5 / +14.5 / +14.5 / +13.4 / +13.35 (func SS; last four at 0.909 ns),+290.1 / +290.1 / +290.7 / +216.3 / +215.7 / +155.0 / +155.0 (func SS; record check against runs 013 to 025),0,+8.0 / +8.0 / +8.1 / +7.3 / +7.3 / +7.3 / +7.25 (FF),none (rebuilt; final DEFs as in runs 019 to 025),0 (router); DRC 0 judged markers (all seven),55262 / 52460 / 52460 / 52460 / 52460 / 52460 / 52460,44.7 / 47.1 / 47.1 / 47.1 / 47.1 / 47.1 / 47.1 (routed; spares apart),70610 / 70610 / 70616 / 70617 / 70617 / 70617 / 70617 routed function cells; 1495 spare cells in the last three,runs/027_release_5_0.rst
