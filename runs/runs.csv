run,commit,stage reached,WNS_ns,TNS_ns,hold_ns,overflow,drc,area_um2,note
01_head_depth,a39503b,synthesis,0.000,0.000,,,,12067,HEAD_DEPTH 2: 58258 cells; HEAD_DEPTH 3: 58751 cells; depth 2 kept (nearer 47000)
02_scan_place,a39503b+,global placement,0.011,0.000,-0.015,,,13396,scan swap and stitch in the flow; outline counts flops at scan size; 47.1% at global placement
03_macro_clock_pins,a39503b+,clock tree,-0.002,-0.002,0.015,,,14595,register file clock pins on leaf-level nets: skew 344 ps and 11390 hold buffers; replaced by one buffer a register file
04_first_route,a39503b+,detailed route,0.014,0.000,0.015,24,1189,14495,1168 V6 cut spacing from doubled grid vias over the register files and 21 M1-M3 spacing between abutting banks
05_clean_route,a39503b+,final,0.076,0.000,0.011,24,0,14351,sign-off timing: slack clocks electrical sdc pass; constrained and exceptions fail on the scan ports of func.sdc
06_scan_ports,a39503b+,final,0.053,0.000,0.012,22,0,14366,full rebuild with scan port budgets in func.sdc and scan_out_driver_N names; sign-off slack clocks electrical sdc constrained exceptions all pass
07_first_signoff,c005938,signoff,0.053,0.000,0.012,22,0,14242,whole sign-off: 23 pass; structure and crossings listed after; gatesim and mutants pass on the committed bench; IR 5.64% VDD and 5.50% VSS open
08_clean_signoff,f344472,signoff,0.053,0.000,0.012,22,0,14242,make signoff from a clean clone: SIGNOFF OPEN, 27 pass, only ir open (pending)
09_grid_rows,working tree on 8adb05e,final,0.102,0.000,0.010,17,0,14365,wide M6 over the register file rows; V6 cuts at 80 nm; bank M5 at 1.2 um; M7 pair straps; IR 3.81% VDD and 3.81% VSS (was 5.64% and 5.50%); grid routing drc pass
10_wide_m5,working tree on f344472,final,0.025,0.000,,21,0,14430,core M5 straps 0.408 um; IR 3.57% VDD and 3.50% VSS; M7 pair takes 28.6% of the free tracks with the 72 nm spacing; slack run stopped
11_grid_quarter,working tree on f344472,signoff,0.094,0.000,0.011,21,0,14407,M7 pair companions removed (19.6% with the 72 nm spacing); IR 3.69% VDD and 3.64% VSS; power grid routing drc slack pass; est. 1.4 to 2.3% at the specification's power
12_release_signoff,c60e38e,signoff,0.045,0.000,0.012,21,0,14254,make signoff from a clean clone after the grid change and scan input buffers: SIGNOFF OPEN, 27 pass, IR 3.69% and 3.64% open (pending)
13_eco_demonstration,working tree on 3234d08,eco,0.014,0.000,0.015,,0,,scratch layout with setup -157 ps and hold -12.6 ps at sign-off; ECO added 3817 hold buffers and resized 30 cells in 41 s; sign-off timing pass after
15_liberty_power_drop,3234d08,signoff ir,,,,,,,drop judged at the register files' Liberty power (79.8 mW of 94.5 mW): 2.61% VDD and 2.56% VSS; pending rows removed
16_scan_order_hold,550dd8d,signoff timing,0.110,0.000,0.012,,,13978,chains ordered by clock leaf after the tree: hold buffers 8653 to 3282; standard-cell area 10428 to 10029 um2
14_drc_markers,working tree on 550dd8d,signoff drc,,,,,0,,stock grid 28256 stock-class markers in the windows against 69708; two via columns to M2 (P1) 62036 with the drop unchanged
17_signoff_pass,9cdf789,release,0.066,0.000,0.013,,0,13867,make signoff and make release on a clean clone: SIGNOFF PASS; IR 2.61% and 2.57%; 3614 hold buffers; views compared within 0.77 ps
18_release_1_0,88a94cb,release,0.066,0.000,0.013,,0,13867,make signoff and make release on a clean clone of the release commit: SIGNOFF PASS; figures equal to Run 17
19_worst_paths,86fe3f6,signoff timing,0.066,0.000,0.013,,,,worst func path of each class on release 1.0: setup SS +65.6 ps reg-to-reg 22-cell chain; hold FF +13.4 ps scan hop and +13.9 ps into sb_lo
20_eco_margins,86fe3f6,timing ECO,0.066,0.000,0.0145,,0,,margin ECO stage on release 1.0: 53 buffers added 1 resized 107 nets rerouted; stage FF hold 15.03 ps; sign-off hold 14.5 ps
21_release_1_1_eco,b1b4cae,functional ECO,0.066,0.000,0.0145,,0,9927,release 1.1 on release 1.0's routed layout: 249 logic cells and 8 registers added 227 removed; proved equivalent to the changed RTL; margin ECO 64 buffers
22_release_1_1_signoff,b1b4cae,signoff,0.066,0.000,0.0145,,0,9927,whole signoff of release 1.1's build: SIGNOFF PASS 30 checks; frozen 322 added 236 removed 0 moved 988 nets rerouted
22b_release_1_1_touched_checks,720fe60,signoff partial,,,,,,,lock rebuilt design bench coverage mutants gatesim on the last sources: all PASS; rebuilt 12 of 12; control mutants with 110 killed
23_release_1_1_clean,eb90cff,signoff,0.066,0.000,0.0145,,0,9927,clean make signoff of release 1.1: SIGNOFF PASS 31 checks with frozen; rebuilt and lock judged; release run PASS; release 1.0 release run on the same clone PASS 29 checks
24_bench_two_periods,72679ad,signoff,0.066,0.000,0.0145,,0,9927,release 1.1's bench corrected for the CTRL crossing: whole bench passes at clk_core 1.25 and 1.111 ns; mutant 17 killed at both; SIGNOFF PASS 31 checks on Run 23's build
25_endpoints_900,eb90cff,signoff timing,-0.073,-3.777,0.0145,,,,release 1.1 routed layout timed at clk_core 1.111 ns: 176 func SS setup endpoints fail (staging bookkeeping -73.0 credit update -58.0 arbitration loop -45.0 ingress held count -27.0 ps); hold and shift pass
26_grade_start,835df91,route,0.038,0.000,0.009,0,0,,release 1.1 sources with the locked bench and limits at clk_core 1.111 ns: lock design bench coverage mutants pass (30 of 30 and 19 of 20); first routed layout with release 1.1 flow: sign-off slack clocks electrical pass (setup +38.5 ps hold +9.0 ps) SLVT 4.6% 68184 instances
27_regfile_clock_gates,c69f785,route,0.0345,0.000,0.0126,,0,,two ICGx5 gates a register file enabled by the registered ren and wen with SE on scan_en behind one BUFx12f a pin channel; bench coverage mutants pass; routed 3248 hold buffers against 3604 ungated (router extraction); gated pins idle in the steady window
28_grade_flow,6f67de1,signoff timing,0.041,0.000,0.0152,43,0,,release 1.1 RTL at 1.111 ns (no register file gates): SLVT by cone 6.2% at placement; ID-table regions; hold padding by branch; margin ECO at SS TT FF; pins from the frozen order; sign-off slack clocks electrical pass
29_power_windows_grid,ec4e753,signoff power ir,,,,,0,,ungated layouts at 1.111 ns: steady window 140.8 mW 4.01% VDD 3.96% VSS; posted-drain 134.5 mW 3.96%; denser M6 and wider M5 over the macro rows 3.11% and 3.03%; grid change not taken once the register files were gated
30_footprint,ec4e753,signoff frozen,,,,,,,committed extract of release 1.1 pins pin order and outline from its rebuilt final DEF (md5 e1d7c4a6 as in Run 23); frozen check failed on layouts whose pins the pin placer moved (333 pins)
32_grade_signoff,83343e3,signoff,0.034,0.000,0.0151,,0,10205,first whole sign-off of release 2.0 at 1.111 ns: 29 checks pass; rebuilt and record fail on release 1.1 views and figures; then views committed and record run SIGNOFF PASS 30 checks; drop 1.38% steady window; power 53.9 mW; frozen 0 changes
31_releases_rebuilt,eb90cff 88a94cb,release,0.066,0.000,0.0145,,0,,make release-1.1 (93 min) and make release-1.0 (45 min) on work trees of their commits: SIGNOFF PASS in make signoff and in the release run of each; final DEFs equal to Run 23 by checksum; lock not applicable beside the work trees
33_release_2_0_clean,817b7aa,release,0.034,0.000,0.0151,,0,10205,clean checkout make final and make -j3 signoff: SIGNOFF PASS 31 checks with lock frozen rebuilt record judged; make ir-drain posted-drain window 1.90% VDD 1.73% VSS 50.8 mW; make release SIGNOFF PASS; final DEF equal to Run 32
35_spare_cells,4721254,signoff timing,0.0318,0.000,0.0151,,0,10381,115 spare clusters (1840 cells 230 flops 238.1 um2) laid after global placement; sign-off placement structure slack clocks electrical pass; 72688 instances; SLVT 7.9%; 4141 hold buffers; chains 1467 to 1468 and 74; own layout checks pass
34_release_2_0_rebuilt,817b7aa,release,0.034,0.000,0.0151,,0,10205,make release-2.0 (96 min) on a work tree of commit 817b7aa: SIGNOFF PASS in make signoff (30 checks lock not applicable) and in the release run; make ir-drain 1.90% VDD 1.73% VSS; final DEF equal to Runs 32 and 33 by checksum
36_spare_signoff,3f887ea,signoff,0.0318,0.000,0.0151,,0,10381,whole sign-off with --record of Run 35 layout: SIGNOFF PASS 30 checks (lock rebuilt frozen judged) 54.48 mW drop 1.42% VDD 1.46% VSS; make ir-drain 1.91% VDD 1.73% VSS 51.33 mW; utilization 50.8% as sign-off counts it
38_release_2_1_clean,e387bd3,release,0.0318,0.000,0.0151,,0,10381,clean checkout make final make -j3 signoff: SIGNOFF PASS 31 checks with lock frozen rebuilt record judged; make ir-drain 1.91% VDD 1.73% VSS; make release SIGNOFF PASS; final DEF equal to Runs 35 and 36
37_metal_eco_qualification,a1a4a75,signoff eco,0.0318,0.000,0.0151,,0,,metal-only ECO stage on the release 2.1 layout: Q2 (16 spares 48 nets 835 um on M2-M4) sign-off equiv frozen (V4-M7 0 changes rerouted 48 = stage) lvs slack drc clocks pass; routing 3 rule markers and 1 slew pin fail; M1 changed (0.0047 um2); gate-level directed test pass; Q1 three plans: first not equivalent with 23 router violations, stricter ones failed the proof or ran out of spares; not judged
39_metal_eco_second_round,6dba253 a0a2c4a,signoff eco,-0.1007,-43.883,0.0151,,,,metal-only ECO second round on the release 2.1 layout: Q2 (21 spares incl 5 buffers; 55 nets; signature plan) sign-off equiv frozen (rerouted 55 = stage) lvs electrical slack drc clocks pass; routing fails on 1 corner spacing; masks V1-M4 only; Q1 (kept-signal plan: 7 proved functions; 16 spares; 44 nets) equiv frozen (rerouted 44) electrical clocks pass; setup -100.7 ps at SS (1012 endpoints); routing drc lvs (3 shorts) fail; masks V1-M4 only; directed tests pass on both ECO netlists; WNS and TNS are Q1's at SS
40_metal_eco_third_round,9c48d60 47d3728,signoff eco,-0.0883,-32.020,0.0151,,,,"metal-only ECO third round on the release 2.1 layout: router violations against blocked boxes or the own net set aside, places on pins at markers kept off; Q2 (21 spares; 55 nets; 821 um) sign-off equiv frozen (rerouted 55 = stage) lvs electrical slack (+31.8 ps SS, +15.1 ps FF hold) routing drc clocks all pass; masks V1-M4; Q1 (16 spares; 44 nets; 488 um) equiv frozen (rerouted 44) electrical drc clocks pass; setup -88.3 ps at SS (876 endpoints), routing and lvs (2 shorts) fail, listed in tb/pending; directed tests pass on both ECO netlists; WNS and TNS are Q1's at SS"
41_corrections_layout,757e67b cf7f7cc,signoff,0.0293,0.000,0.0151,,0,10793,"release 2.1 corrected in one new layout: ing_ready from its region reset; queue room judged for each pop count (stream of two a cycle from 2 to 12 entries grants two a cycle); scan_en timed from clk_core in shift with the hclk SE pins held; rst_core_n held high in shift; feed pitch judged exactly (43.008 um columns listed); SIGNOFF PASS whole run; utilization 49.2% at global placement listed; drop 1.39% VDD 1.54% VSS; drain 1.89% VDD 1.71% VSS; SLVT 6.5%; 74929 instances"
42_clean_parallel_signoff,532a57f,signoff,0.0293,0.000,0.0151,,0,10793,"clean clone make -j3 signoff in 87 min exit 0 after the make graph fix (52d4e7f stopped at once: no rule for 6_final.odb); SIGNOFF PASS 31 passed; final DEF md5 ba46ec5b as Run 41; drop 1.39% VDD 1.54% VSS; drain 1.89% VDD 1.71% VSS; no release run"
