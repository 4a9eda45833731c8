run,stage_reached,wns_ps,tns_ps,hold_ps,overflow,drc,synth_cell_area_um2,time,note
01_flow_bring_up,detailed placement,123.1,0.0,1.6,,,8147.0,2026-12-20 05:12,every unit a stand-in; flow and checks brought up
02_first_real_rtl,detailed placement,-396.4,-6628.9,3.7,0.0993 (global placement),,6469.5,2026-12-20 05:20,STAGE_DEPTH 4; five link units still stand-ins; hll_tx_crc misses by 396 ps
03_full_rtl,detailed placement,9.1,0.0,-1.9,0.099 (global placement),,5084.7,2026-12-20 06:17,STAGE_DEPTH 4; complete RTL; proved equal; early sign-off passes all it judges after one shift bound was fixed
04_stage_depth_2,detailed placement,-45.0,,-8.5,,,4783.5,2026-12-20 06:24,40677 placed instances
04_stage_depth_3,detailed placement,-14.2,,7.6,,,4942.9,2026-12-20 06:25,41847 placed instances
04_stage_depth_4,detailed placement,25.1,0.0,1.3,0 after global routing,,5088.2,2026-12-20 06:26,42822 placed instances
04_stage_depth_5,detailed placement,-10.2,,1.0,,,5227.8,2026-12-20 06:26,43872 placed instances
04_stage_depth_6,detailed placement,21.1,0.0,-6.2,,,5392.8,2026-12-20 06:27,45323 placed instances; nearest to 50000
05_clock_trees_first,clock trees,-2490.6,-13563.3,15.0,,,,2026-12-20 06:56,shift bound of the scan clock took the resets into the switch; bound of their own added to constraints/shift.sdc
05_clock_trees_votes,clock trees,-58.5,-205.5,14.8,,,,2026-12-20 07:02,memory clock pins on the leaf of most of their registers; up to 116 um away; 6851 hold buffers
05_clock_trees_nearest,clock trees,-89.8,-290.0,15.0,,,,2026-12-20 07:10,memory clock pins on the nearest leaf; 5172 hold buffers; slack from the RTL of the hour (mesh_rx_hdr_ready to u_mesh_rx)
06_routing_off_track,detailed routing,-72.1,-214.0,15.0,0 after global routing,stopped,,2026-12-20 07:12,DRT-0073: 1232 memory pins on no M4 track
06_routing_columns,detailed routing,-67.7,-209.6,10.2,0 after global routing,744,,2026-12-20 07:19,memory pins on an M5 track at columns 1 and 2; slack from the sign-off slack check
06_routing_keepout,detailed routing,-77.7,-265.3,15.0,0 after global routing,691,5685.5,2026-12-20 07:29,3 um blockage west of the macros; no gain; dropped
06_routing_clean,GDS,13.6,0.0,5.5,0 after global routing,0,5694.6,2026-12-20 07:51,macro x rule and port buffers; 0 router violations; slack from the sign-off slack check on the routed DEF
07_first_signoff,full sign-off,13.4,0.0,5.5,0 after global routing,0,5694.6,2026-12-20 08:32,24 of 29 checks pass; clocks (2 clock pins at 72 ps at TT) and electrical (test_mode buffer) fail on the layout; structure crossings record on the configuration
08_second_layout,slack electrical clocks,31.2,0.0,7.9,0 after global routing,0,5667.0,2026-12-20 09:38,three detailed routing calls (37 18 0); one memory clock pin a leaf; clock-pin slew 58.9 ps at TT; slack electrical clocks pass
09_final_signoff,full sign-off,31.2,0.0,7.9,0 after global routing,0,5667.0,2026-12-20 10:20,27 checks pass; crossings failed on a configuration entry since corrected (--only crossings passes); own checks pass
10_hold_repair,clock trees,19.7,0.0,15.0,,,5667.0,2026-12-20 11:10,RTL of 670e85a; memory clocks from own buffers two levels above the leaf and scan_in hold waived in functional modes: hold buffers 3763 to 1763 at the tree stage
11_clock_gates,clock trees,28.1,0.0,15.0,,,5338.5,2026-12-20 12:15,RTL of c5f6443 with 48 clock gates; gated trees built first; memory clocks timed 25 ps early; SLVT gates: 3082 hold buffers on the experiments' placed database
12_release,full sign-off (release),27.9,0.0,11.9,0 after global routing,0,5338.5,2026-12-20 14:41,make signoff from a clean checkout of c2ddf5f; SIGNOFF PASS with --release (31 passed; frozen antenna levels not applicable); own checks and their fault cases pass
13_released_at_800ps,timing of the released layout,-18.4,-184.1,11.9,,,5338.5,2026-12-20 17:05,release 1.0 layout timed by the sign-off command at the G12 period: 31 failing endpoints in five classes; SLVT on their paths moves the worst to +6.9 ps
13_speed_grade_g12,full sign-off (record),34.9,0.0,6.9,0 after global routing,0,5338.5,2026-12-20 18:40,G12 layout of commit 3046cd1 with --record: coverage and mutants stopped by the credits run and rebuilt short of the G12 switch results; bench and gatesim open on the credits run; every timing and layout check passes
14_release_1_1,full sign-off of both levels,27.9,0.0,11.9,0 after global routing,0,5338.5,2026-12-20 21:21,make signoff from a clean checkout of 1745265: hobby_ll SIGNOFF PASS with --release (31 passed); hobby_ll_g12 SIGNOFF OPEN (27 passed; bench coverage mutants gatesim open on the credits run; G12 figures +34.9 setup and +6.9 hold); own checks and fault cases pass on both
15_release_1_2,full sign-off of both levels (release),27.9,0.0,11.9,0 after global routing,0,5338.5,2026-12-21 01:51,make signoff from a clean checkout of 57f2a72: hobby_ll and hobby_ll_g12 both SIGNOFF PASS with --release (31 passed each); credits run renewed with three release offsets; 200 gate-level switches a corner; own checks and fault cases pass on both
16_eco1,ECO stage and full sign-off of revision 2 (record and release),27.1,0.0,11.6,0 after incremental global route,0,5340.8,2026-12-21 06:08,ECO 1 on the routed layout of release 1.2: 104 cone cells and 80 tap buffers added (186 with repair) and 67 removed; 0 moved or resized; 693 nets rerouted; SIGNOFF PASS with --record (31 passed) and then with --release (32 passed); own checks and fault cases pass; release 1.3 not yet run
17_release_1_3,full sign-off of all three levels (release),27.1,0.0,11.6,0 after incremental global route,0,5340.8,2026-12-21 14:46,make signoff from a clean checkout of 4ab8008 in 188 min: hobby_ll and hobby_ll_g12 SIGNOFF PASS with --release (31 passed each) and hobby_ll_eco1 SIGNOFF PASS with --release (32 passed); ECO from the rebuilt base database with 186 added 67 removed 0 moved or resized 693 nets rerouted; 42 hand-off files equal; own checks fault cases and final proofs pass at all three; figures are the ECO level's
18_g12_eco1,ECO stage and full sign-off of G12 revision 2 (record),34.0,0.0,7.5,0 after incremental global route,0,5340.8,2026-12-21 18:52,ECO 1 on G12's routed layout of release 1.3: 105 cone cells and 80 tap buffers added (185) and 67 removed; 0 moved or resized; 694 nets rerouted; bench at 800 ps passes on revision 2 (160 Verilator and 48 four-state runs) and its register-reset cases fail on revision 1; SIGNOFF PASS with --record (31 passed) and then with --release on 4 cores (32 passed); own checks and fault cases pass; release 1.4 not yet run
19_release_1_4,full sign-off of all four levels (release),34.0,0.0,7.5,0 after incremental global route,0,5340.8,2026-12-22 01:18,make signoff from a clean checkout of bb3b490 in 225 min: hobby_ll and hobby_ll_g12 SIGNOFF PASS with --release (31 passed each) and hobby_ll_eco1 and hobby_ll_g12_eco1 SIGNOFF PASS with --release (32 passed each); ECOs from the rebuilt routed databases with 186/185 added 67/67 removed 0 moved or resized 693/694 nets rerouted; 55 hand-off files equal in 64 comparisons; own checks fault cases and final proofs pass at all four; memory peak 38.4 GB; figures are the G12 ECO level's
20_release_1_5,full sign-off of both revision 3 levels (release),19.9,0.0,7.0,0 after incremental global route,0,5352.0,2026-12-23 00:51,revision 3 laid out afresh from the patched RTL in three layouts per level (reset path to cfg_ack bound; core frozen at 3631 x 364); make signoff of 97590ac in 86 min: hobby_ll_eco1 and hobby_ll_g12_eco1 SIGNOFF PASS with --release (31 passed each); hand-off files equal; own checks fault cases and final proofs pass; check-arrivals at G12 fails (mesh +19.7 ps; link +11.5 ps against 10 ps) and stands in tb/pending; figures are the base grade level's
21_release_1_6,full sign-off of both revision 3 levels (release),19.9,0.0,7.0,0 after incremental global route,0,5352.0,2026-12-23 06:09,RETRY_TIMEOUT bound 2L + A + D + 2 stated in the specification with RTL unchanged; ack_round_trip case and two-block bench (no replay at 2L + 13 and a replay at 2L + 12); reset in test mode catches mutant 17; G12 laid out without root delay buffers (arrivals -4.9 to +6.9 ps); make signoff of 1b79428 from an empty build folder in 101 min: hobby_ll_eco1 and hobby_ll_g12_eco1 SIGNOFF PASS with --release (31 passed each); hand-off files equal; own checks fault cases final proofs and check-arrivals pass; figures are the base grade level's
22_retry_request_bound,bench runs only (no layout),,,,,,,2026-12-23 07:20,RETRY_TIMEOUT bound 2L + R + 3 of section Receiver rules stated in the specification with RTL unchanged; make pair-request-bound: one RETRY_REQ at 2L + 11 and repeated requests at 2L + 10 in every run with R of 8; make pair-ack-bound at each level's period (888 and 800 ps) passes; layout and sign-off figures are run 21's
