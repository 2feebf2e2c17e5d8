run,date,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,notes
01_first_placement,2026-12-25,433d9e5,detailed placement,96.9,0.0,,,,7290,func SS with long-life derates and ideal clocks; flow-mode scan_en paths -3901.9 ps
02_func_mode_placement,2026-12-25,f2c52e5,detailed placement,70.6,0.0,,,,7280,func SS placement parasitics; RTL of 27887b2; scan_en tree 14 levels; scan simulation PASS
02b_placement_current_rtl,2026-12-25,f2c52e5,detailed placement,42.6,0.0,,,,7260,func SS placement parasitics; RTL with the protocol fixes of cced4de; SLVT 14.57%; slews up to 0.6 ps over 60 ps
03_clock_tree,2026-12-25,f2c52e5,clock tree and repair,9.9,0.0,14.0,,,8296,RTL of 27887b2; insertion 351.9 ps and skew 96.5 ps at SS on estimates; 1953 hold buffers
04_route,2026-12-25,f2c52e5,detailed route,16.3,0.0,8.9,0,0,8365,RTL of 27887b2; OpenRCX extraction; global route without overflow; 250355 um of wire
05_grt_current_rtl,2026-12-26,5f086c2,global route,-1.2,-2.4,14.7,0,,,current RTL with per-pin tie cells; after CTS repair +14.7 ps setup at SS and +13.8 ps hold at FF; after global-route repair -1.2 ps setup at SS on global-route parasitics; detailed route not run in this session
06_first_full_pass,2026-12-26,e5b0bae,sign-off (ECO left out),27.8,0.0,4.7,0,0,6635,RTL of cced4de; signoff: all checks pass but electrical (133 slews over 60 ps at SS) and record; own clock check 294 ps insertion 79.7 ps skew 54 ps slew (over); 74 trunk nets off M6/M7; IR VSS 2.93%
07_signoff,2026-12-26,dddd962,make signoff (ECO with full reroute),-18.2,-34.8,11.1,0,0,6657,signoff: all checks pass but slack (2 setup endpoints) and electrical (107 slews over 60 ps at SS); IR VSS 2.93%; own clock check 299 ps insertion 68 ps skew and 5 tree pins over 35 ps (75.5 ps worst); 66 trunk nets off M6/M7; runs/signoff.csv recorded
08_closure_trials,2026-12-26,d01e462,detailed route (trial on run 07's tree),22.9,0.0,10.6,0,0,,build/flow_t2: M6/M7 global-route reserve 0.10 and repairs legalized with unchanged cells locked; global route +11.1 ps setup and +15.0 ps hold; routed before the ECO 29 slew pins on 3 nets; clock check func SS 300 ps insertion 70 ps skew 28.5 ps worst pin slew; 66 trunk nets off M6/M7
09_clean_checkout,2026-12-26,0b91290,make signoff from an empty build/,17.5,0.0,10.4,0,0,6524,placement and tree byte-identical to run 07; two ECO rounds; signoff failed slack only on its stale pending row and electrical on 2 scan_en SE pins at 64 ps; own checks all pass but the layer report (108 trunk nets off M6/M7)
10_release,2026-12-26,873dc62,make signoff (build of run 09 from its second ECO round),17.5,0.0,10.5,0,0,6524,SIGNOFF PASS in both modes; test-control ECO round added 5 buffers; IR VDD 1.67% VSS 2.92%; power 59.49 mW; runs/signoff.csv recorded; views committed
11_test_items,2026-12-26,4cd7e24,signoff --only bench coverage mutants,,,,,,,12 bench runs with test=tag_wrap; lines 99.68% branches 99.57%; mutants 93.3% and 100% of control; make equiv proves mutants 8 and 24 invisible at the ports
12_trunk_route,2026-12-26,eb340a2,make signoff (stages to global route taken over from run 10),14.2,0.0,9.7,0,0,6524,trunks routed alone then held; last router pass with no net held; all signoff checks pass but rebuilt (views of 1.0 differ); layer report 82 of 328 trunk nets off M6/M7 (107 in run 10); views recommitted
12b_release,2026-12-26,c51e6a7,signoff run --release on run 12 build,14.2,0.0,9.7,0,0,6524,SIGNOFF PASS 29 passed incl. rebuilt 4/4 and record; harq_engine 1.1
13_clean_rebuild,2026-12-26,406a686,make signoff from an empty build/ (clean clone),14.2,0.0,9.7,0,0,6524,SIGNOFF PASS 28 passed incl. rebuilt 4/4; every log and view equal to run 12; layer report 82 of 328 trunk nets off M6/M7; 5_3_eco redone after an out-of-memory kill
14_fixed_trunks,2026-12-27,a3140f3,make signoff from 5_6_repair on run 13's build,14.3,0.0,10.2,0,3,6524,trunks FIXED in the last pass and 4120 nets beside them rerouted; layer report 25 of 328; routing check 3 M3 corner-spacing misses; rebuilt fails (views differ); flow reverted at ca8bf84
13b_release,2026-12-27,f527e69,signoff run --release on run 12's build (equal to run 13's),14.2,0.0,9.7,0,0,6524,SIGNOFF PASS 29 passed incl. rebuilt 4/4 and record; layer report still pending
15_shift_report,2026-12-27,67d7bef,make timing-report on run 12's final layout,14.2,0.0,9.7,,,6524,shift sessions on the long-life set-up's ICG Liberty copy with scan_en cased: check_setup clean (6312 unconstrained endpoints before); shift setup +595.9 ps at SS and hold +9.7 ps at FF as sign-off; func unchanged
15a_keepouts,2026-12-27,67d7bef,5_6_repair on run 12's ECO database (stopped),,,,,8,,trunks FIXED with 14/24 nm keep-outs on M2-M5 and 4123 nets beside them rerouted: 4 faults at two trunk stubs; pass without keep-outs stalled at 8 router violations; 0 trunks moved (25 over)
15b_keepouts,2026-12-27,c98261f,5_6_repair on run 12's ECO database (stopped),,,,,11,,keep-outs 8 nm on M2/M3 and the 4 nets in faults routed afresh: pass without keep-outs stalled at 9 to 24 router violations; flow returned to release 1.1's last pass at 0c05cd5
16_release,2026-12-27,0c05cd5,make signoff from an empty build/ (clean clone of 0014045 fast-forwarded to 0c05cd5 before 5_6_repair),14.2,0.0,9.7,0,0,6524,SIGNOFF PASS 28 passed incl. rebuilt 4/4; every stage log and view equal to run 12's but 4_3_shift's dropped report; DRC seeds 2 and 3 pass; layer report 82 of 328 (FAIL); timing report shift check_setup clean
16b_release,2026-12-27,0c05cd5,signoff run --release on run 16's build,14.2,0.0,9.7,0,0,6524,SIGNOFF PASS 29 passed incl. rebuilt 4/4 and record; layer report still pending
15c_fresh_pass,2026-12-27,c98261f,pass without keep-outs in a new session on 15b's saved database (diagnostic),,,,,0,,0 router violations after 14 in the first iteration; 0 trunks moved (25 over); sign-off routing and DRC not run; the same pass in 15b's session saw the deleted keep-outs
17a_two_sessions,2026-12-27,ae94f54,5_6_keepout and 5_6_repair on a copy of run 16's build (run 12's ECO database),,,,,0,,keep-out pass 5 faults at two trunk stubs and 4 nets left to the next stage; new session 14 then 0 router violations; no trunk moved; 25 of 328 over; sign-off routing and DRC seeds 1 to 3 pass
17b_trunk_cells,2026-12-27,ae94f54,4_1_cts to 5_2_trunks on a copy of run 16's build,15.6,0.0,13.7,,,,trunk cells moved 276/53/0 after the three tree stages; 1 cell left under an M6 strap pair; 6 of 328 trunk nets over at the trunk pass against 25; setup and hold after the post-tree repair on placement parasitics
17_clean_build,2026-12-27,ae94f54,make signoff from an empty build/ (stopped in 5_6_keepout),9.2,0.0,9.7,,,,stages to 5_5_eco as trial 17b; 5_6_keepout stopped with DRT-1231 on add_beat[355] SI (0.57 um from the nearest trunk shape) after 124 min; no sign-off
17c_pin_access,2026-12-27,c8157fd,5_6_keepout again in run 17's clone with pin_access before the keep-outs (stopped),,,,,,,same DRT-1231 on the same pin at the second optimization iteration; trunk-cell placement then made a setting off by default (f4a9662)
17a_signoff,2026-12-27,ae94f54,make signoff in trial 17a's build (423dfea with the two-session stage),12.8,0.0,9.9,0,0,6524,SIGNOFF PASS 29 passed incl. rebuilt (views copied) and record; own checks pass but the layer report (25 of 328 over; worst segment 2.13 um); clock SS 304/71/32 ps; IR VSS 2.925%; 59.49 mW
17d_no_keepouts,2026-12-27,f4a9662,diagnostic copy of 5_6_keepout without keep-outs on run 17's 5_5_eco (stopped),,,,,,,the same DRT-1231 on the same pin after 7964 then 413 violations: the keep-outs are not the cause
17e_no_fixed,2026-12-27,f4a9662,diagnostic copy of 5_6_keepout without keep-outs and with the trunks as plain routed wire on run 17's 5_5_eco (stopped),,,,,,,the same DRT-1231 on the same pin at the same iteration: neither keep-outs nor FIXED trunks cause it
18_trial,2026-12-28,609b18a,make final views from an empty build/ in a clean clone of a trial commit with main's RTL (stopped in 5_6_keepout at the session end),-10.5,-20.4,11.9,,0,,make restarted at 4_3_shift after EST-0104 (550511b); setup +26.7 after 5_2_route and +26.2 after 5_3_eco; the second ECO round's transition repair (two BUFx2) cost 41.5 ps on timer-to-read-enable paths of macros 3 and 0; trunk pass 24 of 331 over; no sign-off
19_eco_estimates,2026-12-28,a985e18,second ECO round repair only on run 18 5_3_eco in a scratch session with placement estimates under the extraction (not routed),18.0,0.0,11.9,,,,-10.6 ps seen after the slew repair (run 18 routed: -10.5); setup repair ended at +18.0; the change is in flow/eco.tcl and flow/eco_test_controls.tcl
20_clean_build,2026-12-28,a985e18,make signoff SIGNOFF_ARGS=--record from an empty build/ in a clean clone,22.8,0.0,10.5,0,0,6596,SIGNOFF FAIL 25 passed: rebuilt (views not copied); electrical 1 pin 65.6 ps at SS; goals die 13369 um2 (outline derived from area); own checks: clock SS skew 90 ps FAIL; layer report 24 of 331 FAIL; keep-out pass 6590 s
22_layout,2026-12-28,4018c64 to d908c11,make signoff SIGNOFF_ARGS=--record from an empty build/ in a clean clone (fast-forwarded before the tree stage to 8b3aa6b; later commits touch no flow input),21.6,0.0,10.6,0,0,6545,SIGNOFF FAIL 26 passed: electrical 6 pins over 60 ps at SS (worst 67.2 ps) after the last ECO round; rebuilt (views copied afterwards in d908c11); goals pass (die 13250.6 um2); own checks pass but the layer report (24 of 324); core_clk SS 288/56/29 ps; IR VDD 1.88% VSS 2.93%; 59.57 mW
22_release,2026-12-28,d908c11,signoff run --release on run 22 build with its views committed,21.6,0.0,10.6,0,0,6545,SIGNOFF FAIL 28 passed incl. rebuilt and record; failed: electrical (6 pins over 60 ps at SS)
23_trial,2026-12-29,5d8eb4e,"5_7_eco, finish and views rerun by hand on run 22 5_6_repair in a copy of its build; signoff run --only the layout checks",21.9,0.0,11.1,0,0,6545,"9 SDFHx1 sized up and 10 buffers; electrical 13 of 13 pass (run 22: 6 pins, 67.2 ps); routing fails 1 Corner Spacing on M4 between clknet_0_u_tx_path/stage_clk and a rerouted net; goals fail only for the bench figures not in the run"
23_layout,2026-12-29,e3da1ed to 5d8eb4e,make signoff SIGNOFF_ARGS=--record from an empty build/ in a clean clone (fast-forwarded to 5d8eb4e during 5_2_trunks; make held 100 min between stages),21.7,0.0,11.1,0,1,6544,SIGNOFF FAIL 26 passed: routing 1 Corner Spacing on M4 (clknet_0_u_tx_path/stage_clk and net22970); rebuilt (views copied afterwards in 973c9f9); electrical pass (worst 57.0 ps at SS); own checks pass but the layer report (24 of 324); core_clk SS 288/56/29 ps; IR VDD 1.88% VSS 2.93%; 59.57 mW
23_release,2026-12-29,973c9f9,signoff run --release on run 23 build with its views committed,21.7,0.0,11.1,0,1,6544,SIGNOFF FAIL 28 passed incl. rebuilt and record; failed: routing (1 Corner Spacing on M4)
24_layout,2026-12-29,3669193,make signoff SIGNOFF_ARGS=--record from an empty build/ in a clean clone at one commit (no fast-forward and no stop),21.7,0.0,11.1,0,0,6544,"SIGNOFF FAIL 27 passed: only rebuilt (views copied afterwards in f619178); routing 6 of 6 pass; 5_8_check found 1 fault against a trunk (Corner Spacing M4, clknet_0_u_tx_path/stage_clk and net22970) and 5_8_repair 0 left; electrical pass (worst 57.0 ps at SS); own checks pass but the layer report (24 of 324); core_clk SS 288/56/29 ps; IR VDD 1.88% VSS 2.93%; 59.57 mW; 17,265 s of stages, 5 h 11 min wall"
24_corner_fault,2026-12-29,abec4ce,make check-corner-fault on run 24 build (first corner stage with no changed nets; last stage on the 58 changed nets),,,,,1,,"corner_repair stopped on 1 fault against a trunk (Corner Spacing M4, clknet_0_u_tx_path/stage_clk and net22970), as it must"
24_release,2026-12-29,f619178,signoff run --release on run 24 build with its views committed,21.7,0.0,11.1,0,0,6544,SIGNOFF PASS 29 passed incl. rebuilt and record
