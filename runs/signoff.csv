name,figure,value
vsc_bank,bench_cycles,3988
vsc_bank,bench_in_beats_pct,100
vsc_bank,bench_out_beats_pct,100
vsc_bank,bench_strided_elements_pct,100
vsc_bank,cell_area_um2,4245.07
vsc_bank,core_area_um2,9374.49
vsc_bank,die_area_um2,9797.42
vsc_bank,excepted_endpoints,0
vsc_bank,exceptions,4
vsc_bank,hold_slack_ns,0.008852
vsc_bank,period_ns,1
vsc_bank,power_mw,33.1252
vsc_bank,setup_slack_ns,0.010761
vsc_bank,synth_cells,21499
vsc_bank,timed_endpoints,27062
vsc_bank,wire_length_um,181233
vsc_top,bench_cycles,3988
vsc_top,bench_in_beats_pct,100
vsc_top,bench_out_beats_pct,100
vsc_top,bench_strided_elements_pct,100
vsc_top,cell_area_um2,5072.34
vsc_top,core_area_um2,103426
vsc_top,die_area_um2,106376
vsc_top,excepted_endpoints,624
vsc_top,exceptions,10
vsc_top,hold_slack_ns,0.010818
vsc_top,max_delays_ns,1
vsc_top,period_ns,1
vsc_top,power_mw,283.089
vsc_top,setup_slack_ns,0.011003
vsc_top,synth_cells,20127
vsc_top,timed_endpoints,32374
vsc_top,wire_length_um,454998
