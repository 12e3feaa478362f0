run,date,commit,stage reached,WNS ns,TNS ns,hold WNS ns,overflow,DRC count,cell area um2,cells,note
synth_lanes_first,2026-12-25,f4088e3 with uncommitted RTL,synthesis,-1.681,-149.0,,,,423791,39107,LANES=4 first RTL at ss_100C_1v60 by the synthesis estimate; runs/synth_lanes.rst
synth_lanes,2026-12-25,f4088e3 with uncommitted RTL,synthesis,-1.704,-1015.9,,,,477242,44360,LANES=4 after the lane's P2 rework; LANES=3 35045 cells and LANES=5 54494 in runs/synth_lanes.rst
layout_scan_order,2026-12-25,f577043 with uncommitted layout files,detailed placement,0.46,0.0,,,,,,scan chains along a Hilbert curve; strips gave HPWL 2.61 m and this 2.45 m; runs/layout_scan_order.rst
layout_lane_regions,2026-12-25,0c31553 with uncommitted RTL and layout files,global route,0.09,0.0,-0.11,907,,618092,53041,lane and tile writer regions with 120 um bank gap; lane strips packed to about 60%; runs/layout_regions.rst
layout_writer_region,2026-12-25,0c31553 with uncommitted RTL and layout files,global route,0.60,0.0,0.38,7,,619409,53761,tile writer region only with 120 um bank gap and channel blockages; chosen; runs/layout_regions.rst
layout_first_place,2026-12-25,0c31553 with uncommitted RTL and layout files,global route,0.16,0.0,0.39,46,,642242,56326,first flow through detailed placement at ss with ideal clock; overflow from a global route without clock nets; runs/layout_first_place.rst
layout_revb_trial,2026-12-25,0c31553 with uncommitted RTL and layout files,global route,-0.72,-2.47,0.30,15,,642167,56451,rev B pins on a copy of the rev A floorplan; 0 overflow in the east third of the north band; 39 gcells with the pins moved on placed rev A; runs/layout_revb_trial.rst
layout_route_trunk4,2026-12-25,2f822b7 with uncommitted RTL and layout files,clock tree,0.72,0.0,0.07,,,654803,57671,hand trunk with four trunk and two branch buffers a tap; tree latency 1.05 to 2.37 ns below the roots at ss; runs/layout_route.rst
layout_route,2026-12-25,2f822b7 with uncommitted RTL and layout files,GDS,0.87,0.0,0.10,0,0,654735,58438,one trunk and one branch buffer a tap; routed with 0 markers and 0 antennas; clock insertion 4.14 ns and skew 1.40 ns at ss miss 3.5 and 0.6; runs/layout_route.rst
layout_clock_inverters,2026-12-25,b15e185 with uncommitted RTL and layout files,GDS,0.751,0.0,0.062,0,0,,,inverter trunk and inverters in the tree below the taps; clock 3.540 ns and skew 0.783 ns at ss miss 3.5 and 0.6; runs/layout_clock.rst
layout_clock_regions,2026-12-25,b15e185 with uncommitted RTL and layout files,clock tree,-4.46,-11.47,,,,,,lane regions of strip and free rows beside the SRAM; P2 of lane 1 missed by 4.46 ns at placement and lane 0 gated tree 4.56 ns; dropped; runs/layout_clock.rst
layout_clock_balanced,2026-12-25,b15e185 with uncommitted RTL and layout files,GDS,0.736,0.0,0.094,0,0,654544,57832,inverter trunk and tree with delay buffers on early taps; estimate 3.431 to 3.666 ns at ss; clock check sessions stopped with STA-2204; runs/layout_clock.rst
layout_clock_gate_copies,2026-12-25,b15e185 with uncommitted RTL and layout files,routed design,0.50,0.0,0.08,0,0,658483,57872,lane gates copied per cluster of their sinks and west lanes branched after the second trunk inverter; clock check passes with 3.287 ns and 0.345 ns skew at ss; final stage on the committed finish script; runs/layout_clock3.rst
layout_finish,2026-12-25,eece251 with uncommitted layout files,GDS and hand-off views,0.633,0.0,0.076,0,67,683318,59927,port buffers on every data port; slew repaired with 20% margin after legalization and each hold pass (worst 0.680 ns at ss); GDS checked against the DEF; lvs passes; KLayout drc 67 npc.2 markers; runs/layout_finish.rst
signoff_final,2026-12-25,5e7ca68,sign-off,0.783,0.0,0.072,0,0,672284,59007,whole sign-off: every check passed; verdict FAIL only on two pending rows with nothing to cover; runs/signoff_final.rst
signoff_final3,2026-12-25,d55e10f (layout of 5e7ca68),sign-off,0.783,0.0,0.072,0,0,672284,59007,SIGNOFF PASS 30 passed; runs/signoff_final.rst
layout_sram_slew,2026-12-25,a4a884f,routed design,0.590,0.0,0.076,,0,,59545,SRAM data inputs repaired to 0.20 ns at ss (worst 0.155 ns at ss by the SRAM slew check); 584 more cells; runs/layout_cells.rst
layout_hold_margin_zero,2026-12-25,a4a884f with a hold margin of 0,routed design,0.587,0.0,0.077,,0,,,472 hold buffers; the router still pads ends that meet the margin; cells not counted; runs/layout_cells.rst
layout_hold_misses_only,2026-12-25,d79aaf0 with placement as before,routed design,0.590,0.0,0.056,,0,,59194,hold repair mends only ends under the margin: 150 hold buffers; clock insertion 3.455 ns at ss; runs/layout_cells.rst
layout_no_kept_repairs,2026-12-25,d79aaf0,clock check by sign-off,0.691,0.0,0.036,,0,,57325,placement keeps no trial repairs; sign-off clock check failed with 158.2 ps clock pin slew at tt on 66 pins; runs/layout_cells.rst
layout_leaf_slew,2026-12-25,d79aaf0 with a 0.18 ns leaf slew target,clock check by sign-off,0.660,0.0,0.023,,0,,57316,sign-off clock check passed; insertion 3.476 ns at ss; runs/layout_cells.rst
layout_ties_split,2026-12-25,f141579,clock electrical slack by sign-off,0.761,0.0,0.028,,0,,59132,kept repairs with ties split and 0.18 ns leaf target; sign-off hold +0.005 ns at ff; runs/layout_cells.rst
layout_no_kept_ties_split,2026-12-25,f141579 with placement keeping no repairs,clock electrical slack by sign-off,0.631,0.0,0.039,,0,,57286,sign-off hold +0.007 ns at ff on input port paths; runs/layout_cells.rst
layout_reva_final,2026-12-25,8712f4e,GDS and hand-off views,0.619,0.0,0.085,,0,,57304,hold margin 0.08 ns; sign-off hold +0.051 ns; clock insertion 3.443 ns and skew 0.386 ns at ss; runs/reva_closure.rst
eco_revb,2026-12-25,8712f4e,GDS and hand-off views,0.619,0.0,0.083,,0,,57488,revision B ECO: 184 repeaters added and 92 port buffers moved; clock tree 916 cells unchanged; runs/eco_revb.rst
signoff_reva_release,2026-12-25,8712f4e,sign-off,0.627,0.0,0.051,0,0,669600,57356,SIGNOFF PASS tile_engine: 30 passed (--release); runs/signoff_release.rst
signoff_revb_release,2026-12-25,8712f4e,sign-off,0.627,0.0,0.052,0,0,672362,57540,SIGNOFF PASS tile_engine-revb: 31 passed (--release); port budget item open on a fault of the command; runs/signoff_release.rst
signoff_release_101,2026-12-26,8561653,sign-off,0.627,0.0,0.051,0,0,669600,57356,make signoff --release from a fresh clone: SIGNOFF PASS tile_engine 30 passed; runs/signoff_release_101.rst
signoff_release_101_revb,2026-12-26,8561653,sign-off,0.627,0.0,0.052,0,0,672362,57540,same run: SIGNOFF PASS tile_engine-revb 31 passed; port budget item open on a fault of the command; runs/signoff_release_101.rst
layout_reva_11,2026-12-26,0df3f31,GDS and hand-off views,0.511,0.0,0.062,,0,654246,53884,area recovery: no setup repair at the tree and sizing on global routes; scan enable and reset kept; margins 10% and a last repair on sign-off extraction; insertion 3.338 ns and skew 0.425 ns at ss; runs/area_recovery.rst
signoff_reva_record_11,2026-12-26,0df3f31,sign-off,0.514,0.0,0.034,0,,654474,53975,--record on every check but lock coverage mutants gatesim equiv rtl drc lvs; power 162.67 mW; runs/area_recovery.rst
signoff_revb_record_11,2026-12-26,0df3f31,sign-off,0.514,0.0,0.038,0,,657237,54159,--record as above with frozen; eco_cells 276; power 163.14 mW; runs/area_recovery.rst
signoff_release_11,2026-12-26,61e2bbf,sign-off,0.514,0.0,0.034,0,0,654474,53975,make signoff --release from a fresh clone: SIGNOFF PASS tile_engine 30 passed; 53884 standard cells against the 53000 target; runs/signoff_release_11.rst
signoff_release_11_revb,2026-12-26,61e2bbf,sign-off,0.514,0.0,0.038,0,0,657237,54159,same run: SIGNOFF PASS tile_engine-revb 31 passed; eco_cells 276; port budget item open on a fault of the command; runs/signoff_release_11.rst
signoff_release_111,2026-12-26,d3a80c7,sign-off,0.514,0.0,0.034,0,0,654474,53975,make signoff --release from a fresh clone: SIGNOFF PASS tile_engine 30 passed; DEFs equal to release 1.1; runs/signoff_release_111.rst
signoff_release_111_revb,2026-12-26,d3a80c7,sign-off,0.514,0.0,0.038,0,0,657237,54159,same run: SIGNOFF PASS tile_engine-revb 31 passed on its own locked limits; eco_cells 276; runs/signoff_release_111.rst
power_gate_all,2026-12-26,ddadd97 with uncommitted synthesis and flow,global route,-0.809,-2.280,0.073,,,,,every enabled register gated by synthesis (582 gates on 7492 bits; 39119 synthesized cells); cluster taps latest 4.35 ns on placement estimates; global-route power 136.55 mW; not routed; runs/power_recovery.rst
power_gate_taps,2026-12-26,ddadd97 with uncommitted synthesis and flow,routed,0.567,0.0,0.079,,,,,five storage groups gated (444 gates); gate taps and copies; insertion 3.421 ns and skew 0.584 ns at ss on the routed design; global-route power 143.34 mW with the gate taps alone; runs/power_recovery.rst
power_gate_delays,2026-12-26,fee175d with uncommitted hold margin,sign-off partial,0.643,0.0,0.0009,0,,,,delay in front of early gates and a trimmed balance target: insertion 3.339 ns skew 0.389 ns; sign-off power 140.13 mW but hold 0.9 ps at ff; runs/power_recovery.rst
layout_reva_12,2026-12-26,1bd3c8a,GDS and hand-off views,0.676,0.0,0.100,0,0,620763,48707,hold margin 0.15 ns on global routes: insertion 3.346 ns skew 0.388 ns at ss; 22 sign-off checks passed on a partial run; power 140.29 mW; runs/power_recovery.rst
signoff_reva_record_12,2026-12-26,b3bcd9f,sign-off,0.676,0.0,0.100,0,,620763,48707,--record on every check but lock coverage mutants gatesim equiv rtl drc lvs; power 140.29 mW; runs/power_recovery.rst
signoff_revb_record_12,2026-12-26,b3bcd9f,sign-off,0.374,0.0,0.100,0,,623531,48892,--record as above with frozen; eco_cells 277; power 140.76 mW; runs/power_recovery.rst
signoff_release_12,2026-12-26,c90540e,sign-off,0.676,0.0,0.100,0,0,620763,48707,make signoff --release from a fresh clone: SIGNOFF PASS tile_engine 30 passed; power 140.29 mW; runs/signoff_release_12.rst
signoff_release_12_revb,2026-12-26,c90540e,sign-off,0.374,0.0,0.100,0,0,623531,48892,same run: SIGNOFF PASS tile_engine-revb 31 passed; eco_cells 277; power 140.76 mW; runs/signoff_release_12.rst
grade_85_first,2026-12-26,18628eb,sign-off,0.197,0.0,0.100,0,,623140,48948,85 MHz grade first run on release 1.2's netlist and settings at 11.765 ns; hold buffers 1192; power 146.2 mW at 11.765 ns; partial sign-off (no bench gatesim drc lvs); runs/speed_grade_85mhz.rst
grade_85_record,2026-12-26,6490ca7,sign-off,0.247,0.0,0.091,0,,618892,47980,85 MHz grade with hold 0.05 ns before routing and 0.10 ns routed; hold buffers 285; power 146.05 mW at 11.765 ns; --record on every check but lock coverage mutants gatesim equiv rtl frozen drc lvs; runs/speed_grade_85mhz.rst
signoff_release_13,2026-12-26,414ebb9,sign-off,0.676,0.0,0.100,0,0,620763,48707,make signoff --release from a fresh clone: SIGNOFF PASS tile_engine 30 passed; DEF byte-equal to release 1.2; runs/signoff_release_13.rst
signoff_release_13_revb,2026-12-26,414ebb9,sign-off,0.374,0.0,0.100,0,0,623531,48892,same run: SIGNOFF PASS tile_engine-revb 31 passed; eco_cells 277; DEF byte-equal to release 1.2; runs/signoff_release_13.rst
signoff_release_13_85mhz,2026-12-26,414ebb9,sign-off,0.247,0.0,0.091,0,0,618892,47980,same run: SIGNOFF PASS tile_engine-85mhz 30 passed at 11.765 ns; power 146.05 mW; 327.6 Mpixel/s at 85 MHz; runs/signoff_release_13.rst
spares_hold015_reva,2026-12-26,c616a8a,sign-off timing,0.642,0.0,0.093,,,,,revision A with the spare cells and release 1.3's hold margins (0.15 ns before routing); 1107 hold buffers; signoff --only timing; runs/spare_cells.rst
spares_hold015_revb,2026-12-26,c616a8a,sign-off timing,0.317,0.0,0.093,,,,,revision B on it; in_valid +1.051 ns; signoff --only timing; runs/spare_cells.rst
spares_hold010_reva,2026-12-26,c616a8a,sign-off timing,0.623,0.0,0.084,,,,,hold 0.05 ns before routing and 0.10 ns routed; 1544 hold buffers; signoff --only timing; runs/spare_cells.rst
spares_hold010_revb,2026-12-26,c616a8a,sign-off timing,0.322,0.0,0.084,,,,,revision B on it; in_valid +0.727 ns; signoff --only timing; runs/spare_cells.rst
spares_grade_hold010,2026-12-26,c616a8a,route,0.276,0.0,0.102,892,0,,,85 MHz grade with the spare cells and its 1.3 margins; 1704 hold buffers (1564 routed); flow's extraction; runs/spare_cells.rst
spares_grade_hold015,2026-12-26,c616a8a,route,0.292,0.0,0.126,,0,,,85 MHz grade with revision A's 1.3 margins; 1244 hold buffers; flow's extraction; runs/spare_cells.rst
spares_reva_record,2026-12-26,92693d4,sign-off,0.623,0.0,0.055,108,,624660,49261,revision A with 975 spare cells and hold 0.05 ns before routing and 0.06 ns routed; 679 hold buffers; power 140.05 mW; --record on every check but lock coverage mutants gatesim equiv rtl frozen drc lvs; runs/spare_cells.rst
spares_revb_record,2026-12-26,92693d4,sign-off,0.321,0.0,0.055,,,627423,49445,revision B by its ECO on it; eco_cells 276; in_valid +0.765 ns; power 140.53 mW; same checks and frozen; runs/spare_cells.rst
spares_grade_record,2026-12-26,92693d4,sign-off,0.190,0.0,0.042,892,,627861,49401,85 MHz grade with 954 spare cells and revision A's margins; 843 hold buffers; power 146.20 mW at 11.765 ns; same checks as revision A; runs/spare_cells.rst
signoff_release_14,2026-12-26,e45639f,sign-off,0.623,0.0,0.055,108,0,624660,49261,make signoff --release from a fresh clone: SIGNOFF PASS tile_engine 30 passed; 975 spare cells; DEF byte-equal to the record run; runs/signoff_release_14.rst
signoff_release_14_revb,2026-12-26,e45639f,sign-off,0.321,0.0,0.055,,0,627423,49445,same run: SIGNOFF PASS tile_engine-revb 31 passed; eco_cells 276; runs/signoff_release_14.rst
signoff_release_14_85mhz,2026-12-26,e45639f,sign-off,0.190,0.0,0.042,892,0,627861,49401,same run: SIGNOFF PASS tile_engine-85mhz 30 passed at 11.765 ns; 954 spare cells; power 146.20 mW; runs/signoff_release_14.rst
eco_flag_b_load,2026-12-26,0286a0f,eco map (global route),-1.114,,0.056,,,627423,49445,revision B with the error flag change mapped from the output register's load net: flag_error's next state at -1.114 ns on estimates (out_ready through the load gates and 900 um); runs/eco_metal_fix.rst
eco_flag_b_ready,2026-12-26,c08bed4,eco finish (extracted),0.163,0.0,0.059,,0,627423,49445,report term from out_ready's repeated net into one o21ai beside the skid buffer: flag path +1.309 ns on estimates and +1.552 ns extracted; 0 router and antenna violations; runs/eco_metal_fix.rst
eco_flag_a1_full,2026-12-26,a3ebddd,sign-off,0.623,0.0,0.055,,0,624660,49261,whole sign-off of revision A1: 29 passed; design failed on 16 bench runs (at most 12) and record had no row; DRC 0 and LVS clean; frozen all 0; eco_cells 0; runs/eco_metal_fix.rst
eco_flag_a1_record,2026-12-26,a3ebddd,sign-off,0.623,0.0,0.055,,,624660,49261,--record after the bench fold: 22 passed; 41 nets rerouted; runs/eco_metal_fix.rst
eco_flag_b1_record_slew,2026-12-26,a3ebddd,sign-off,0.286,0.0,0.055,,,627423,49445,--record: electrical failed on out_valid's flop net (0.7725 ns against 0.75 at six pins) with the spare inverter on it; runs/eco_metal_fix.rst
eco_flag_b1_record,2026-12-26,0c9aa3d,sign-off,0.283,0.0,0.055,,,627423,49445,--record with the inverter on out_valid's first port repeater net: 22 passed; 35 nets rerouted; runs/eco_metal_fix.rst
signoff_release_15_reva1,2026-12-27,1e8e9ed,sign-off,0.623,0.0,0.055,,0,624660,49261,release 1.5 run on a fresh clone (make all then each sign-off --release): SIGNOFF PASS tile_engine-reva1 31 passed; DEF byte-equal to the record run; runs/signoff_release_15.rst
signoff_release_15_revb1,2026-12-27,1e8e9ed,sign-off,0.283,0.0,0.055,,0,627423,49445,same run: SIGNOFF PASS tile_engine-revb1 31 passed; eco_cells 0; runs/signoff_release_15.rst
signoff_release_15_reva,2026-12-27,1e8e9ed,sign-off,0.623,0.0,0.055,,0,624660,49261,same run: SIGNOFF PASS tile_engine 30 passed; DEF byte-equal to release 1.4; runs/signoff_release_15.rst
signoff_release_15_revb,2026-12-27,1e8e9ed,sign-off,0.321,0.0,0.055,,0,627423,49445,same run: SIGNOFF PASS tile_engine-revb 31 passed; eco_cells 276; runs/signoff_release_15.rst
signoff_release_15_85mhz,2026-12-27,1e8e9ed,sign-off,0.190,0.0,0.042,892,0,627861,49401,same run (its sign-off started again on the same clone after the first start was ended with the session): SIGNOFF PASS tile_engine-85mhz 30 passed at 11.765 ns; DEF byte-equal to release 1.4; power 146.20 mW; runs/signoff_release_15.rst
release_151_comment_all,2026-12-27,e9afc0c,make all,,,,,,,,fresh clone with an empty build folder: make all 1030 s no make error; five DEFs byte-equal to release 1.5 (balance trim comments only); doc/releases.rst
release_151_all,2026-12-27,7928815,make all,,,,,,,,release 1.5.1 on a fresh clone with an empty build folder: make all 992 s no make error; five DEFs byte-equal to release 1.5 (A 0004dfd8 B 2ce7a0c8 grade 7ef928c6 A1 232d206c B1 5877b26d); no sign-off run; doc/releases.rst
release_151_ci,2026-12-27,7928815,make ci,,,,,,,,.ci/run with an empty HOME on a second fresh clone: 11 passed 0 failed, ci finished in 825 s; doc/releases.rst
lane_ahead_past_bound,2026-12-27,a36e685,bench,,,,,,,,case past_bound (lane 1's tile sets full then chunks of its next group ahead of lane 0's open group) stops the bench's watchdog at 3 4 and 5 lanes (342/615 172/456 words); lane_ahead at the bound passes at 3 4 5 lanes; five-lane workload 270.4 Mpixel/s and 239.7 with 12-bit codes; runs/lane_ahead.rst
clock_check_rel12_a,2026-12-27,3455ea0 check on c90540e layout,clock check,,,,,,,,release 1.2 revision A rebuilt on a clone: old check (nominal SPEF) 3.346 ns insertion 0.388 skew passed at 3.40; new check (hand-off SPEF per corner) 3.476 ns 0.411 skew failed at 3.40; runs/clock_check_corners.rst
clock_check_release,2026-12-27,3455ea0,clock check,,,,,,,,hand-off SPEF per corner on release 1.5's layouts (DEFs byte-equal): ss insertion/skew A 3.407/0.474 B 3.407/0.460 grade 3.456/0.418 A1 3.408/0.474 B1 3.408/0.459 all passed at 3.5 and 0.6; runs/clock_check_corners.rst
release_16_all,2026-12-27,6235f01,make all,,,,,,,,release 1.6 on a fresh clone with an empty build folder: make all 1666 s no make error (machine shared with a sign-off and CI); five DEFs byte-equal to release 1.5 (A 0004dfd8 B 2ce7a0c8 grade 7ef928c6 A1 232d206c B1 5877b26d); doc/releases.rst
release_16_ci,2026-12-27,6235f01,make ci,,,,,,,,.ci/run with an empty HOME on a second fresh clone: 12 passed 0 failed, ci finished in 1328 s (machine shared with a sign-off and make all); doc/releases.rst
padding_fault,2026-12-28,da5d669 with code_unpacker.sv line 122 at word_last[1],make bench-more,,,,,,,,tb/runs.txt 12 of 12 passed and tb/runs_more.txt 0 of 2 (flag_error set by a case that expects none at edges 71 and 68); probe with no drop after a code error passed 12 of 12 and 2 of 2; runs/padding_case.rst
padding_ci,2026-12-28,3bf9e32,make ci,,,,,,,,.ci/run with an empty HOME on a fresh clone: 13 passed 0 failed (bench-more 2 of 2; sign-off lock design bench mutants coverage passed; A1 the same); ci finished in 858 s on an otherwise idle machine; runs/padding_case.rst
