run,date,level,stage,cells,area_um2,utilization_pct,wns_ns,tns_ns,hold_ns,overflow,drc,notes
top_01_spine40,2026-12-19,vsc_top,place,30659,3955,78.2,-0.032,-0.032,0.022,0,,stand-in bank abstract and trial netlist; spine 40.5 um as first planned; estimate
top_02_spine33,2026-12-19,vsc_top,place,30355,3937,80.8,0.043,0.000,0.022,0,,spine derived from its wires (32.94 um); global routes WNS 0.016; estimate
top_03_bank_place,2026-12-19,vsc_top,place,25976,3545,81.1,-0.103,-0.107,0.023,,,views of the placed bank; l2_valid register pulled 330 um west by the line counter; global routes WNS -0.152; congestion not kept; estimate
top_04_port_regions,2026-12-19,vsc_top,place,26252,3588,79.2,-0.455,-9.470,0.022,0,,port registers kept in their columns; line counter 490 um from its pulse; global routes WNS -0.422; estimate
top_05_counter_inputs,2026-12-19,vsc_top,place,26608,3614,79.2,-0.023,-0.038,0.016,0,,trial RTL with registered counter inputs outside rtl/; global routes WNS -0.034; estimate
top_06_rtl_update,2026-12-19,vsc_top,place,26386,3596,79.2,-0.227,-4.091,0.023,0,,synthesized top of 19424 cells; counters and X1 logic depth miss; global routes WNS -0.209; estimate
bank_01_first_outline,2026-12-19,vsc_bank,place,24327,4002.8,57.4,0.060,0.000,0.021,0,,outline from synthesized cells x1.15; timing-driven placement rebuilt logic and left a register inverted; scan chain 0 broken after 2585 flops
bank_02_kept_logic,2026-12-19,vsc_bank,place,24260,4000.8,57.3,0.086,0.000,0.020,0,,logic kept by the layout hook; chains whole; utilization over 54 +/- 2 with growth 1.15
bank_03_placed_outline,2026-12-19,vsc_bank,place,24244,3986.6,53.6,0.034,0.000,0.020,0,,outline from placed cells x1.25 (measured 1.24); RTL update; SRAM pairs at quarter points leave dead corners; tightest routing area 121%
bank_04_sram_corners,2026-12-19,vsc_bank,place,24274,3986.8,53.5,0.054,0.000,0.020,0,,SRAM pairs against the west and east edges; tightest routing area 116%; all floorplan and scan checks pass
top_07_bank_grid,2026-12-19,vsc_top,place,26451,3601,79.1,-0.491,-16.229,0.023,0,,bank columns on the 1.728 um grid; same netlist as top_06; counters and X1 logic depth miss; global routes WNS -0.465; estimate
top_08_bank_98um,2026-12-19,vsc_top,place,26931,3634,79.4,-0.283,-5.002,0.023,0,,bank re-placed at 98.50 x 98.55 um; same causes as top_07; global routes WNS -0.242; estimate
top_09_scan_fences,2026-12-19,vsc_top,cts,29125,,,0.039,0.000,0.010,228,,scan twins kept in the column fences; 1697 nets cross the west column edge on 1819 tracks; global route fails; estimate
top_10_first_route,2026-12-19,vsc_top,route,28616,,,0.046,0.000,0.010,0,0,fences released after scan; trunk wire 67.2% on M6/M7 until held by name (98.6%); placed-bank views; estimate
top_11_routed_bank,2026-12-20,vsc_top,final,29714,4358,80.1,0.069,0.000,0.009,0,0,routed bank views; bank clock pins two buffers later so bank and spine registers meet at their mean; trunk 98.4%; GDS merged
bank_05_rvt_tree,2026-12-19,vsc_bank,route,,4180,56,0.038,0.000,0.008,0,0,root gates locked at the clock pin; SRAM clock pins on buffers of their own; RVT tree puts the latest register 300 ps after the pin at SS; trunk 52.9% on M5/M6
bank_06_trunk_by_name,2026-12-19,vsc_bank,route,,4179,56,0.038,0.000,0.008,0,0,trunk nets held to M5/M6 by name; trunk 98.95%
bank_07_lvt_tree,2026-12-19,vsc_bank,final,25698,4170,55.5,0.052,0.000,0.010,0,0,LVT clock buffers; latest register 262 ps; sign-off slack and clocks pass; scan_en slew fails on 39 pins (207 ps)
bank_08_scan_enable,2026-12-19,vsc_bank,final,25750,4178,55.6,0.055,0.000,0.009,0,0,scan_en freed for repair; full sign-off: every layout and timing check passes; bench does not build; equiv fails on test_mode behind the inferred gates
bank_09_rebuilt,2026-12-20,vsc_bank,final,26011,4207,55.3,0.079,0.000,0.009,0,0,rebuilt from synthesis on the changed RTL; every layout and timing check passes; trunk 98.9%; bench does not build; equiv fails until test_mode is held at 0
top_12_signoff,2026-12-20,vsc_top,signoff,31003,4502,80.2,0.016,0.000,0.010,0,0,SLVT moved to LVT and test mode tree rebuilt; 26 checks pass; gatesim (bank assertion) ir (2.04/2.08% of 2.0) levels and record fail
bank_10_signoff,2026-12-20,vsc_bank,final,26161,4202.9,55.3,0.049,0.000,0.009,0,0,"rebuilt after the zero-threshold change; whole sign-off: 23 checks pass; bench idle_bank, coverage and mutants failed on the bench of that hour; gatesim failed on the bank's assertions from random starts; IR 0.56%"
top_13_clock,2026-12-20,vsc_top,final,30864,4511,80.2,0.030,0.000,0.009,0,0,bank views timed with their extracted wires (latency 200.3 ps at SS for 150.1); no delay stage on the bank clocks; flat skew 33.6 ps and insertion 497.6 ps; flat setup +46.4 ps and hold +9.5 ps; sign-off slack +34.4/+10.6 ps
top_13_grid,2026-12-20,vsc_top,final,30348,4475,80.2,0.023,0.000,0.010,0,0,M7 VDD/VSS pairs over every bank middle at a ninth of the column pitch and M8 at the bank pin pitch; sign-off drop 1.07% VDD and 1.10% VSS (was 2.04% and 2.08%); ir drc lvs grid routing slack electrical pass in partial runs; sign-off setup +15.9 ps hold +10.9 ps
top_14_review_cases,2026-12-20,vsc_top,final,30901,4507,80.2,0.038,0.000,0.008,0,,"lane_active, lone residue beats and flush control in the spine; test mode tree held at BUFx6f after 109 enables over the slew limit; sign-off slack +37.8/+8.0 ps in partial runs"
bank_11_signoff,2026-12-20,vsc_bank,final,26161,4202.9,55.3,0.049,0.000,0.009,0,0,whole sign-off on the bench with the review tests: SIGNOFF PASS (27 checks); gatesim 24 of 24
top_15_signoff,2026-12-20,vsc_top,final,30314,4474,80.2,0.023,0.000,0.011,0,0,"review RTL with the bank-middle grid and the corrected bank latency; whole sign-off: SIGNOFF OPEN, 28 pass, mutants 25 of 30 open; IR 1.10%"
top_16_spine_terms,2026-12-20,vsc_top,final,30619,4488,80.2,0.029,0.000,0.011,0,,redundant residue carry and credit busy terms removed with assertions; route hold margin 12 ps (sign-off hold was +9.3 ps at 8 ps); mutants 26 of 30; sign-off slack and electrical in partial runs
bank_12_closure,2026-12-20,vsc_bank,final,26161,4202.9,55.3,0.049,0.000,0.009,0,0,one make signoff from a clean checkout of 4174ded with --record: SIGNOFF PASS (28 checks); DEF identical to bank_11_signoff; mutants 28 of 30
top_17_closure,2026-12-20,vsc_top,final,30619,4488,80.2,0.029,0.000,0.011,0,0,one make signoff from a clean checkout of 4174ded with --record: SIGNOFF PASS (29 checks); IR 1.09%; mutants 27 of 30; own checks in the same run
top_18_eco_1_1,2026-12-20,vsc_top,final,30658,4492,80.2,0.030,0.000,0.011,0,0,"release 1.1 ECO on the routed 1.0 top: 39 cells added (24 logic; 15 repair buffers), none moved or removed; 193 nets rerouted; frozen and equiv pass"
top_19_signoff_1_1,2026-12-20,vsc_top_1_1,final,30658,4492,80.2,0.030,0.000,0.011,0,0,whole sign-off of the 1.1 configuration with --record: SIGNOFF PASS (30 checks); mutants 28 of 30 and 17 of 20 on the patched sources
release_1_1,2026-12-20,vsc_top_1_1,final,30658,4492,80.2,0.030,0.000,0.011,0,0,signoff run --release on the 1.1 configuration at commit 790c6c7 (later commits to f6db383 change documents only): SIGNOFF PASS (31 checks; record included)
bank_13_signoff,2026-12-21,vsc_bank,final,26161,4202.9,55.3,0.049,0.000,0.009,0,0,whole sign-off with --record at commit 0110f27 with the gating checks as an extra bench: SIGNOFF PASS (28 checks); figures as bank_12_closure; mutants 29 of 30 (28 by the own bench)
top_20_signoff,2026-12-21,vsc_top,final,30619,4488,80.2,0.029,0.000,0.011,0,0,whole sign-off of the 1.0 top with --record at commit 0110f27 with the gating checks as an extra bench: SIGNOFF PASS (29 checks); figures as top_17_closure; mutants 29 of 30 (27 by the own bench)
bank_14_clean,2026-12-21,vsc_bank,final,26161,4202.9,55.3,0.049,0.000,0.009,0,0,run clean_1_1: one make signoff from a clean checkout of 091cfba with --record: SIGNOFF PASS (28 checks); DEF identical to bank_13_signoff; mutants 29 of 30 (28 by the own bench)
top_21_clean,2026-12-21,vsc_top,final,30619,4488,80.2,0.029,0.000,0.011,0,0,run clean_1_1: the 1.0 top in the same make signoff: SIGNOFF PASS (29 checks); DEF identical to top_20_signoff; mutants 29 of 30 (27 by the own bench)
top_22_clean_1_1,2026-12-21,vsc_top_1_1,final,30658,4492,80.2,0.030,0.000,0.011,0,0,run clean_1_1: the 1.1 top in the same make signoff: SIGNOFF PASS (30 checks; frozen included); 39 cells added; 193 nets rerouted; own checks 10 of 10 on its layout with the 1.1 bench's activity
release_1_1_clean,2026-12-21,vsc_top_1_1,final,30658,4492,80.2,0.030,0.000,0.011,0,0,run clean_1_1: signoff run --release on the 1.1 configuration in the same build: SIGNOFF PASS (31 checks; record 19 items)
power_breakdown_1_1,2026-12-21,vsc_top_1_1,final,,,,,,,,,power by unit and class on the 1.1 layouts with the 1.1 bench's activity: SS idle 6.861 mW of 40.708 mW full load (16.9%); TT 14.7%; FF 14.5%; 1.55 mW of SS idle in the gather chain and L2 output register; leakage 1.12 mW
bank_14_rvt_tree,2026-12-21,vsc_bank,final,26343,4225.1,55.5,0.012,0.000,0.004,0,0,"clock tree all RVT buffers and the first routed leakage stage (clock gates swapped too): latest register 307.1 ps after the pin at SS; hold fell to 3.8 ps at finish because swapped clock gates moved the port budgets; the stage then re-read the constraints (hold 7.8 ps, 19 minutes)"
bank_15_leakage,2026-12-21,vsc_bank,final,26229,4215.1,55.4,0.012,0.000,0.007,0,0,"RVT tree with 14 LVT trunk buffers (latest register 265.8 ps at SS); leakage stage moved 1,273 of 1,405 LVT cells, clock cells kept; sign-off (no --record) 28 checks pass, setup +19.7 ps, hold +9.0 ps; record fails as expected without --record"
top_23_load_enable_trial,2026-12-21,vsc_top,final,33390,4826,80.5,0.028,0.000,0.010,0,0,"gather stages and L2 port with load enables in RTL: synthesis kept multiplexers (late or untimed enables), so nothing was gated; bank all-RVT tree; banks behind by one stage, insertion 571.8 ps at finish; dropped"
top_23_levers,2026-12-21,vsc_top,final,31755,4684,80.4,0.015,0.000,0.010,0,0,"explicit beat gates on the gather stages and L2 port, bank_15_leakage; top leakage stage at a 15 ps floor moved 697 of 943 LVT cells; power (flow parasitics) SS 4.245/39.632 mW (10.7%), TT 9.0%, FF 9.0%; sign-off slack reads setup +2.6 ps on u_gather0.out_valid to u_counters.busy_q"
top_24_floor30,2026-12-21,vsc_top,final,31755,4684,80.4,0.029,0.000,0.010,0,0,"top leakage floor 30 ps: 626 of 943 LVT cells moved; sign-off slack and electrical pass, setup +19.5 ps, hold +11.1 ps"
bank_16_clean,2026-12-21,vsc_bank,final,26229,4215.1,55.4,0.020,0.000,0.009,0,0,"run clean_1_2: one make signoff from a clean checkout of bbcc8b1 with --record: SIGNOFF PASS (28 checks); DEF identical to bank_15_leakage; mutants 29 of 30 (28 by the own bench)"
top_25_clean,2026-12-21,vsc_top,final,31755,4684,80.4,0.020,0.000,0.011,0,0,"run clean_1_2: SIGNOFF PASS (29 checks); DEF identical to top_24_floor30; own checks 10 of 10; idle 10.8% SS, 9.1% TT, 9.1% FF; insertion 539.8 ps, skew 54.7 ps"
release_1_2,2026-12-21,vsc_top,final,31755,4684,80.4,0.020,0.000,0.011,0,0,"make release on the bank_15_leakage and top_24_floor30 layouts (same DEFs as run clean_1_2): SIGNOFF PASS vsc_bank (29 checks) and vsc_top (30 checks, record 19 items)"
bank_17_correlation,2026-12-21,vsc_bank,leakage,26229,4215.1,55.4,0.011,0.000,0.009,,,"run timing_correlation_1_3: leakage stage timed with the open extractor's parasitics (read before the constraints) and a 10.5 ps floor, from the 1.2 routed bank in a scratch build folder; 1,288 of 1,405 LVT cells moved, stage setup 10.5 ps; sign-off timing alone: setup +10.8 ps, hold +9.0 ps; on the 1.2 layout the stage's session read 12.3 ps before the change and 19.7 ps after, sign-off 19.7 ps"
top_26_correlation,2026-12-21,vsc_top,leakage,31755,4684,80.4,0.011,0.000,0.011,,,"run timing_correlation_1_3: leakage stage as bank_17_correlation, from the 1.2 routed top with the 1.2 bank views; 724 of 943 LVT cells moved, stage setup 10.7 ps; sign-off timing alone: setup +10.8 ps, hold +11.1 ps; on the 1.2 layout the stage's session read 28.7 ps before the change and 19.7 ps after, sign-off 19.5 ps"
bank_18_spares,2026-12-21,vsc_bank,final,26551,4245.1,55.8,0.019,0.000,0.009,0,0,"first layout with four spare clusters (112 cells, placed utilization 53.5%), release 1.2 leakage stage (own extraction, floor 12 ps); whole sign-off: SIGNOFF PASS (29 checks), setup +19.4 ps, hold +8.9 ps; chains 3,016 flops each"
top_27_spares,2026-12-21,vsc_top,final,33162,4808,80.5,0.029,0.000,0.010,0,0,"first top with twelve clusters, the spine buffer row and the revision ties (371 cells), release 1.2 leakage stage (floor 30 ps); flow figures only, not signed off; 1,514 hold buffers at global route against 1,024 in 1.2; chains 2,051, 2,046, 2,052 and 192"
top_28_lvt_trunk,2026-12-21,vsc_top,final,36295,5013,80.7,0.011,0.000,0.011,0,0,"scratch layout before run clean_1_3: bank views from the open extraction (minimum period 0.9886 ns); all-RVT tree first put the latest bank register at 610.5 ps (own clock check), so the 156 trunk buffers went to LVT: insertion 504.9 ps, skew 54.6 ps; route repair inserted 4,997 buffers; sign-off slack, electrical, clocks and sdc pass, setup +10.9 ps, hold +11.3 ps; flat setup +5.1 ps"
bank_19_clean,2026-12-21,vsc_bank,final,26551,4245.1,55.8,0.011,0.000,0.009,0,0,"run clean_1_3: one make signoff from a clean checkout of f3adf53 with --record: SIGNOFF PASS (28 checks); leakage floor 10.5 ps with the open extraction; four spare clusters, chains 3,016 flops each; mutants 30 of 30 (28 by the own bench)"
top_29_clean,2026-12-21,vsc_top,final,36295,5013,80.7,0.011,0.000,0.011,0,0,"run clean_1_3: SIGNOFF PASS (29 checks); DEF identical to top_28_lvt_trunk; own checks 9 of 10 (hand-off Liberty gap 8.6 ps at SS on scan_in[3], 8 ps allowed, pending); idle 10.7% SS, 9.0% TT, 9.0% FF; insertion 504.9 ps, skew 54.6 ps; flat setup +5.1 ps, hold +8.9 ps"
release_1_3,2026-12-21,vsc_top,final,36295,5013,80.7,0.011,0.000,0.011,0,0,"run clean_1_3: make release as the last step of make signoff in the same clean build: SIGNOFF PASS vsc_bank (29 checks) and vsc_top (30 checks, record 19 items); make signoff 143 minutes, 7 of 8 steps (own checks 9 of 10)"
top_30_graded_view,2026-12-22,vsc_top,final,31304,4684,80.4,0.011,0.000,0.012,0,0,"scratch layout on the RTL of release 1.3 with the bank's SS view written from the graded cells; bank DEF identical to bank_19_clean; sign-off without --record passed every check but the record (cell area); flat setup +8.3 ps on l2_active, hold +8.9 ps; hand-off Liberty gaps 6.3/5.9/5.2 ps at SS/TT/FF; insertion 454.7 ps, skew 62.7 ps"
top_31_repairs,2026-12-22,vsc_top,final,36904,5072,80.8,0.011,0.000,0.011,0,0,"scratch layout with the FLUSH_DONE and X1 mends and the graded bank view; synthesis 20,135 cells; route repair 1.0 ps short of its margin at global route added 4,809 buffers; sign-off failed bench, gatesim, coverage and mutants on the locked test_age_threshold (tb/vsc_tb.sv line 1140), and levels and record on a bank sign-off taken from another build"
top_32_clean_a,2026-12-22,vsc_top,final,36904,5072,80.8,0.011,0.000,0.011,0,0,"run clean_1_4a: make signoff from a clean checkout of 7537a13; SIGNOFF OPEN (24 passed) on the locked test_age_threshold and the checks that stop on it; own checks 7 of 10: flat setup -4.8 ps on l2_active under the hand-off budgets after the leakage stage moved its six cells to RVT, hand-off Liberty gap 8.8 ps at SS on scan_in[3], gating check 37 of 38; stopped in its release step"
bank_20_clean,2026-12-22,vsc_bank,final,26551,4245.1,55.8,0.011,0.000,0.009,0,0,"run clean_1_4: make signoff from a clean checkout of 763fce2 with --record; final DEF identical to bank_19_clean; SIGNOFF OPEN (24 passed; open bench, coverage, mutants, gatesim on the locked test_age_threshold, which the bank's bench runs through the top)"
top_32_clean,2026-12-22,vsc_top,final,36904,5072,80.8,0.011,0.000,0.011,0,0,"run clean_1_4: SIGNOFF OPEN (24 passed; open bench, coverage, mutants, gatesim, levels); port-path cells kept at their masters in the leakage stage (2,627 cells to RVT); own checks 8 of 10 (hand-off Liberty gap 8.4 ps at SS on scan_in[2], gating check 37 of 38 on test_age_threshold); flat setup +11.5 ps, hold +8.9 ps; idle 11.1% SS, 9.3% TT, 9.4% FF; insertion 459.9 ps, skew 63.2 ps; chains 2,053, 2,047, 2,053 and 193"
bank_21_clean,2026-12-22,vsc_bank,final,26551,4245.1,55.8,0.011,0.000,0.009,0,0,"run clean_1_4b: make signoff from a clean checkout of ca18da3 (the locked bench's corrected aging check) with --record; final DEF identical to bank_20_clean; SIGNOFF PASS (28 passed); release bars SIGNOFF PASS (29 passed); coverage 99.0%/99.1%, mutants 30/30 and 20/20 (release draw 28/30 and 20/20)"
top_33_clean,2026-12-22,vsc_top,final,36904,5072,80.8,0.011,0.000,0.011,0,0,"run clean_1_4b: final DEF identical to top_32_clean; SIGNOFF PASS (29 passed); release bars SIGNOFF PASS (30 passed); coverage 99.7%/99.7%, mutants 29/30 and 17/20 (release draw 27/30 and 17/20); own checks 9 of 10 (hand-off Liberty gap 8.4 ps at SS on scan_in[2]); gating check 38 of 38"
