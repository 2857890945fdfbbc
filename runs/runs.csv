run,commit,stage reached,outline um,BEAMS,cells,cell area mm2,utilization %,clk_core setup WNS ns,setup TNS ns,hold WNS ns,overflow,DRC,notes
2026-12-24-trial-placement-a,2de5c7f,3_3 detail placement,2100 x 1400,128,61770,0.829 (synth),not recorded,+0.200,0,-0.510,not routed,not routed,first full-size placement; slow corner with ideal clocks
2026-12-24-trial-placement-b,b99f8e7,3_3 detail placement,2100 x 1400,96,59232,0.940 (placed),63.1,+0.450,0,-0.590,not routed,not routed,BEAMS set to 96
2026-12-24-trial-placement-c,7fff5dd,3_3 detail placement,2310 x 1540,96,59232,0.941 (placed),52.1,+0.420,0,-0.410,not routed,not routed,outline sized for 52%
2026-12-24-first-tree,341fef1,5_1 global route,2310 x 1540,96,59232,not recorded,not recorded,+0.065,0,+0.050,0,not routed,first clock tree; insertion 3.56 ns on clk_core and 4.26 ns on clk_quarter over the 3.0 ns limit
2026-12-24-scan-and-tree,228b3f0,5_1 global route,2310 x 1540,96,59232,not recorded,52.1 (placed),+0.001,0,+0.065 (fast -0.021),0,not routed,eight scan chains; clk_core 2.21 to 2.75 ns at placement
2026-12-25-first-full-run,228b3f0,6_final GDS and whole sign-off,2310 x 1540,96,59232,1.024 (routed),54.5,+0.025,0,-0.183 (shift fast),0,0,SIGNOFF FAIL: slack (hold) electrical clocks constrained; LVS and DRC pass
2026-12-25-baseline,565a98b,6_final GDS and whole sign-off,2310 x 1540,96,59232,1.028 (routed),54.6,-0.119,-0.129,-0.140,0,97,SIGNOFF FAIL: 60 clock trunks open after the ECO's detailed route; hold in both modes; SRAM slew and load
2026-12-25-shift-tree-balance,a63a67e,5_1 global route,2310 x 1540,96,59232,not recorded,not recorded,+0.044,0,+0.051 (shift fast after repair),0,not routed,shift-mode spread of the tree means 0.292/0.184/0.138 ns against 1.596/0.937/0.609
2026-12-25-closing-attempt-1,e6680c3,6_final and sign-off stopped during DRC,2310 x 1540,96,60064,not recorded,not recorded,+0.318 (ECO slow session),0,-0.055 (shift slow),0,not finished,65 clock trunks open after the ECO's detailed route; hold and slew misses from unextracted ECO nets
2026-12-25-closing-run,77213a9,6_final GDS and whole sign-off,2310 x 1540,96,60064,1.042 (routed),55.0,+0.219,0,+0.012,0,0,SIGNOFF FAIL on electrical only: slew on u_cal_table A_DIN[5] and [6] (0.626 and 0.599 ns against 0.595); LVS and DRC clean
2026-12-25-second-closing-a,77ee0ab,6_final GDS and whole sign-off,2310 x 1540,96,60064,1.042 (routed),55.0,+0.219,0,+0.006,0,0,SIGNOFF PASS (29 checks) from one make on an empty build folder; project checks pass but check_floorplan's utilization band (55.0% against 52 within 3)
2026-12-25-second-closing-b,426e3c5,6_final GDS; sign-off stopped during DRC,2310 x 1540,96,60064,1.026 (routed),54.5,+0.146,0,+0.025,0,not run,buf_8 clock leaves; electrical failed: u_transpose1 B_DOUT[21] 66.24 fF against 64 fF
2026-12-25-second-closing-c,3cd4f17,6_final GDS and whole sign-off (stages to 5_2 from build B),2310 x 1540,96,60064,1.026 (routed),54.5,+0.146,0,+0.025,0,0,SIGNOFF PASS (29 checks); project check_clocks fails: clk_core skew 0.638 ns against 0.6 (u_transpose1 SRAM clock found no early tap); set aside
2026-12-25-third-closing-trial,7d1d4a5,5_1 global route (build A's placement),2310 x 1540,96,60064,1.023 (global route),not recorded,+0.095,0,+0.051,0,not routed,buf_8 leaves and the SRAM tap window kept inside the skew goal; clk_core skew 0.500 ns at global route (A 0.572; C 0.672)
2026-12-25-third-closing-d,7d1d4a5,6_final GDS and whole sign-off,2310 x 1540,96,60064,1.024 (routed),54.5,+0.317,0,+0.009,0,0,SIGNOFF PASS (29 checks) from one make on an empty build folder; every project check passes; clk_core skew 0.535 ns
2026-12-25-release-1-1-eco,63e18fa,6_final GDS and whole sign-off of both releases (release 1.0 stages to 5_4 from a clean build at 1b361a1),2310 x 1540,96,59781,1.024 (routed),54.5,+0.317,0,+0.009,not reported by the incremental router,0,"release 1.1 ECO on build D: SIGNOFF PASS on baghlan_bf (29 checks) and baghlan_bf_resync (30, frozen: 12 cells added, 13 removed, 0 moved, 47 nets routed again); every project check passes on both databases; double-pulse bench and divider-phase pairs fail on 1.0 and pass on 1.1"
2026-12-26-release-1-1-clean-build,7d4e1b1,6_final GDS and whole sign-off of both releases from an empty build folder,2310 x 1540,96,59781,1.024 (routed),54.5,+0.317,0,+0.009,not reported by the incremental router,0,"one make signoff from an empty build folder, 169 min: SIGNOFF PASS on baghlan_bf (29 checks) and baghlan_bf_resync (30, frozen: 12 added, 13 removed, 0 moved, 47 nets routed again); every project check passes on both databases; final databases equal run E's and build D's"
2026-12-26-power-attempt-1,6472e29,release 1.2 ECO to 6_final (working build folder),2310 x 1540,96,59781,not recorded,not recorded,+0.212,0,+0.026,not reported by the incremental router,not run,"868 leaves resized; the ECO's own timing (SDC read before the parasitics) gave setup +0.212 ns on scan_in[7]; clk_core skew 0.548 ns on the nominal extraction; not signed off"
2026-12-26-power-attempt-2,3ee50e7,release 1.2 ECO to 6_final and signoff run without DRC (working build folder; 3ee50e7 less its antenna-repair lock),2310 x 1540,96,59781,1.013 (routed),54.2,+0.324,0,-0.005,not reported by the incremental router,not run,"789 leaves resized and the scan_in[7] hold buffer removed; SIGNOFF FAIL on slack (hold shift slow -0.0049 ns on scan_in[7]) and frozen (5 cells moved by antenna repair); power 66.33 mW"
2026-12-26-power-attempt-4,c8fe266,release 1.2 ECO to 6_final and signoff run (working build folder),2310 x 1540,96,59781,1.013 (routed),54.2,+0.323,0,+0.023,not reported by the incremental router,0,"789 leaves resized, two buffers removed, one delay cell; every check passed but record (first run without --record); power 66.33 mW; every project check passes"
2026-12-26-release-1-2-clean-build,c8fe266,6_final GDS and whole sign-off of three releases from an empty build folder,2310 x 1540,96,59781,1.013 (routed),54.2,+0.323,0,+0.023,not reported by the incremental router,0,"run G, one make signoff from an empty build folder, 210 min: SIGNOFF PASS on baghlan_bf (29 checks), baghlan_bf_resync (30) and baghlan_bf_power (30; 789 resized, 1 added, 2 removed, 0 moved, 1,226 nets routed again; power 66.33 mW against 72.04); every project check passes on all three databases"
2026-12-26-release-1-2-release-run,0d4e70f,signoff --release on run G's release 1.2 database,2310 x 1540,96,59781,1.013 (routed),54.2,+0.323,0,+0.023,not routed again,0,"SIGNOFF PASS baghlan_bf_power, 31 checks, record 18 of 18; make views-selftest passed on the same database"
2026-12-26-derivative-trial-a,0d4e70f,3_3 detail placement,2338 x 1557,124,61208,1.006 (placed),52.7,-0.124,-0.76,-0.530,not routed,not routed,"estimated outline; 13 image bank read registers far from their pins miss setup"
2026-12-26-derivative-trial-b,5a85a6e,3_3 detail placement,2338 x 1557,124,61208,1.000 (placed),52.5,+0.181,0,-0.450,not routed,not routed,"416 SRAM read registers fixed across from their pins"
2026-12-26-derivative-trial-c,3ca04b8,3_3 detail placement,2349 x 1565,124,61208,1.000 (placed),52.0,+0.310,0,-0.440,not routed,not routed,"outline derived from trial b's 1.000 mm2; early sign-off passes 4 checks"
2026-12-26-derivative-first-pass,fd77b49,6_final GDS from an empty build folder (run H) and whole sign-off with every project check on it (run H1 at 6c90f58),2349 x 1565,124,61208,1.042 (routed),53.2,+0.046,0,-0.007,0 (global route),0,"SIGNOFF FAIL: slack (hold -0.0069 ns at the fast corner in both modes, u_cal_table A_ADDR[4]) and record (no --record); power 67.60 mW against a goal of 71.5; 934 of 937 leaves buf_2; clk_core skew 0.491 ns, insertion 2.813 ns; divider-phase failed on its probe through a clock gate; every other project check passed"
2026-12-26-derivative-closing-stage,3ce8752,closing stage on sign-off's parasitics and 6_final on run H's build folder; whole sign-off and every project check (run H2),2349 x 1565,124,61208,1.042 (routed),53.2,+0.046,0,+0.011,not reported by the incremental router,0,"SIGNOFF PASS baghlan_bf124, 29 checks, figures recorded; 7 delay cells on four SRAM input pins; power 67.60 mW against 71.5; every project check passes; 84 min"
2026-12-26-derivative-tree-trial-a1,75dd5b7 with the tree stage's repair at the slow corner alone (not committed),5_1 global route on run H's tree,2349 x 1565,124,61208,not recorded,not recorded,-0.32 (global route),not recorded,+0.091 (global route),not recorded,not routed,"tree-stage hold repair at the slow corner alone put 170 delay cells on placement parasitics; no delay ahead of datapath_reset_n, its recovery +1.79 ns; u_gridder add_written -0.32 ns through a 0.79 ns delay cell from the fast-corner hold session; 445 delay cells in the block against run H's 873"
2026-12-26-derivative-tree-trial-a2,7459399's tree-stage repair (setup only at the slow corner),5_1 global route on run H's tree,2349 x 1565,124,61208,not recorded,not recorded,-0.32 (global route),not recorded,+0.096 (global route),not recorded,not routed,"no delay ahead of datapath_reset_n, its recovery +1.80 ns against run H's +0.09 ns; the same add_written path at -0.32 ns; 448 delay cells"
2026-12-26-derivative-tree-trial-b,7459399's leaf step (test_clk port buffer to buf_16),4_1_cts from run H's placement,2349 x 1565,124,61208,not recorded,not recorded,not recorded,not recorded,not recorded,not routed,not routed,"shift balance: core tree's mean 2.589 ns before balance against 2.826 ns in run H; 11 / 10 / 13 stages on the half / quarter / reg test inputs as before; spread 0.045 ns"
2026-12-26-derivative-closing-trial-c1,closing stage reading all sessions first (not committed),5_5 closing stage on run H2's 5_4_eco,2349 x 1565,124,61208,not recorded,not recorded,not recorded,not recorded,-0.036 (round 2 reading),not recorded,not recorded,"4 delay cells for 4 misses, each at its pin; the cell at u_cal_table A_ADDR[4] sharpened the pin's slew and raised the SRAM's hold time from 0.217 to 0.309 ns; stopped in round 2"
2026-12-26-derivative-closing-trial-c2,cells ahead of a single-load buffer (not committed),5_5 closing stage on run H2's 5_4_eco,2349 x 1565,124,61208,not recorded,not recorded,not recorded,not recorded,-0.039 (round 2 reading),not recorded,not recorded,"round 1 mended its 4 pins; its route shortened the untouched wire ahead of u_transpose0 A_DIN[14] (+0.026 to -0.039 ns); stopped in round 2's route"
2026-12-26-derivative-closing-trial-c3,d903a53,5_5 closing stage on run H2's 5_4_eco,2349 x 1565,124,61208,not recorded,not recorded,not recorded,not recorded,+0.011 (round 3 reading),not recorded,not recorded,"three rounds, 5 delay cells for 5 misses, one each; round 3 found nothing below +0.010 ns; 51 minutes beside other runs"
2026-12-26-release-2-0-first-signoff,7459399 to 5_4_eco and d903a53 after it,6_final from an empty build folder (run J) and whole sign-off (run J1),2349 x 1565,124,61208,not recorded,not recorded,-0.235,-0.329,+0.010,not recorded,not run,"stages to 5_4_eco in 115.5 minutes at eight threads; SIGNOFF not reached: slack (u_gridder add_written -0.235 ns at the slow corner) and electrical (slew 2.640 ns against 2.507 ns on the net of u_column_pass/_197_) failed, and the run was stopped at 19:26; every project check passed"
2026-12-26-release-2-0,7459399 to 5_4_eco and e0f0fec after it,6_final from an empty build folder (run J); whole sign-off with --record and with --release; every project check and the views (run J2),2349 x 1565,124,61208,1.035 (routed),53.0,+0.081,0,+0.010,not reported by the incremental router,0,"SIGNOFF PASS baghlan_bf124, 29 checks recorded with the extra DRC rules, and 30 with --release; closing stage: 1 delay cell taken out for setup, 1 slew net buffered, 2 delay cells for 2 hold misses in two rounds; recovery from datapath_reset_n +1.986 ns; shift insertion 2.692 ns; power 67.62 mW against 71.5; views built, read back and self-tested; divider-phase at the fast corner failed on its clock-delay comparison (0.051 ns against its 0.050 ns tolerance), every other project check passed"
2026-12-27-release-1-x-rebuild,ac9d7f0 to b56a9b2,6_final of releases 1.0 to 1.2 from an empty build folder (run L),2310 x 1540,96,59781,1.013 (routed),54.2,+0.323,0,+0.023,not reported by the incremental router,0,"make final eco-final power-final THREADS=8 in 110 minutes; the three final databases keep run G's MD5 (7b0be178, 692e92e2, 9f6471b6)"
2026-12-27-release-1-3,24b647c,release 1.3: handshake ECO on release 1.2's database and whole sign-off with --record (run L),2310 x 1540,96,59794,1.013 (routed),54.2,+0.323,0,+0.023,not reported by the incremental router,0,"13 cells added, 0 removed, 0 moved, 46 nets routed again; SIGNOFF FAIL on the power goal alone (68.05 mW against 67.0; window 12,999 ns shorter, 437 nJ less than release 1.2), now in signoff/pending, so SIGNOFF OPEN; every project check and the views passed; four earlier attempts failed on extraction, annotation, fanout and equivalence"
2026-12-27-release-2-1,5ea4ba3 to 5_5_timing and 06d3df2 after it,"release 2.1: derivative with the handshake mend from synthesis, whole sign-off with --record, project checks and views (run M)",2349 x 1565,124,not recorded,not recorded,53.3,+0.064,0,+0.019,not reported by the incremental router,0,"SIGNOFF PASS baghlan_bf124, 28 checks; clock-sink stage buffered take_toggle (187 ps) and grid_data1[20] (176 ps); clk_core skew 0.599 ns at the slow corner; power 69.79 mW; divider phase passes at the fast corner with the rewrite offset taken off"
2026-12-27-release-1-x-rebuild-n,0479628,6_final of releases 1.0 to 1.3 from an empty build folder (run N),2310 x 1540,96,not recorded,1.013 (routed),54.2,+0.323,0,+0.023,not reported by the incremental router,not run,"make final eco-final power-final handshake-final THREADS=8; the four final databases keep the MD5s of runs G and L (7b0be178, 692e92e2, 9f6471b6, f8c18990); check_macro_edges 2,076 markers and check_antenna_strict 10 markers over 220 on each"
2026-12-27-release-1-4-trial,not committed,"ECO edit and routing on release 1.0's database, nominal extraction",2310 x 1540,96,not recorded,not recorded,not recorded,+0.282,not recorded,-0.021,not reported by the incremental router,0 (router),"a diode at each of 618 driven SRAM pins and 416 SRAM loads: fanout 14 to 16 on 8 wire buffers and 9 on SRAM clock leaves, 4 SRAM pins over 0.595 ns of slew, worst SRAM output 60.9 fF; the ECO then took one diode per net and SRAM"
2026-12-27-release-1-4-single-stage,not committed,"ECO timing stage on release 1.4's routed database, one round (run N, first attempt)",2310 x 1540,96,not recorded,not recorded,not recorded,+0.329,0,"-0.064 (fast, before repair)",not reported by the incremental router,not run,"14 pin buffers in the slow functional session, then hold sessions read their nets without parasitics (-0.048 ns at u_cal_table A_DIN[5]) and the fast session stopped in get_property on a stale path end; the stage became two rounds on signoff's extraction"
2026-12-27-release-1-4,7443ef2,release 1.4: SRAM seam and antenna ECO on release 1.3's database and whole sign-off with --record (run N),2310 x 1540,96,72878 (placed),1.016 (placed),54.3,+0.329,0,+0.020,not reported by the incremental router,"264 (NW.b1, signoff's stand-in)","image banks of row 3 moved 0.68 um; 524 diodes, 14 pin buffers, 4 delay cells; SIGNOFF FAIL on drc (tool) and the power goal (68.16 mW), both in signoff/pending; check_macro_edges 0, check_antenna_strict 0 over 220 and 30 that stand"
2026-12-28-release-2-2-trial,not committed,"ECO edit, routing and SRAM pin buffers on release 2.1's database, sign-off's slow extraction of the routed edit",2349 x 1565,124,not recorded,not recorded,not recorded,-0.064,-0.148,not recorded,not reported by the incremental router,0 (router),"the router moved neighbors of the rerouted nets: paths through u_gridder/_14810_ (a21oi_1 on 375 um) went from +0.069 to -0.064 ns; stopped at the start of the hold rounds, and the electrical stage now buffers a driver over 1.0 ns of slew on a setup miss"
2026-12-28-release-2-2,87de4b0,release 2.2: SRAM seam and antenna ECO on release 2.1's database and whole sign-off with --record (run O),2349 x 1565,124,not recorded,1.049 (routed),53.4,+0.062,0,+0.014,not reported by the incremental router,"264 (NW.b1, signoff's stand-in)","image banks of row 3 moved 0.68 um; 511 diodes, 11 pin buffers, 1 setup buffer, 2 delay cells; SIGNOFF FAIL on drc alone, OPEN with its row in signoff/pending (a fault of the tool); goals met, power 69.88 mW; check_macro_edges 0, check_antenna_strict 0; clk_core skew 0.597 ns"
2026-12-28-release-2-2-rebuild,87de4b0,"make d124-sram-final THREADS=8 in a clean clone from an empty build folder",2349 x 1565,124,not recorded,not recorded,not recorded,not measured,not measured,not measured,not reported by the incremental router,not run,"release 2.1 to run M's MD5 76372d33, release 2.2 to run O's database MD5 e1afe574; GDS the same records as run O's but for the header date fields"
