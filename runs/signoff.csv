name,figure,value
vsc_bank,bench_cycles,3988
vsc_bank,bench_in_beats_pct,100
vsc_bank,bench_out_beats_pct,100
vsc_bank,bench_strided_elements_pct,100
vsc_bank,cell_area_um2,4202.86
vsc_bank,core_area_um2,9374.49
vsc_bank,die_area_um2,9797.42
vsc_bank,excepted_endpoints,0
vsc_bank,exceptions,4
vsc_bank,hold_slack_ns,0.009472
vsc_bank,period_ns,1
vsc_bank,power_mw,33.1097
vsc_bank,setup_slack_ns,0.048632
vsc_bank,synth_cells,21499
vsc_bank,timed_endpoints,27038
vsc_bank,wire_length_um,180720
vsc_top,bench_cycles,3988
vsc_top,bench_in_beats_pct,100
vsc_top,bench_out_beats_pct,100
vsc_top,bench_strided_elements_pct,100
vsc_top,cell_area_um2,4487.96
vsc_top,core_area_um2,103426
vsc_top,die_area_um2,106376
vsc_top,excepted_endpoints,624
vsc_top,exceptions,10
vsc_top,hold_slack_ns,0.010846
vsc_top,max_delays_ns,1
vsc_top,period_ns,1
vsc_top,power_mw,282.749
vsc_top,setup_slack_ns,0.029109
vsc_top,synth_cells,19719
vsc_top,timed_endpoints,32240
vsc_top,wire_length_um,442460
vsc_top_1_1,bench_cycles,3988
vsc_top_1_1,bench_in_beats_pct,100
vsc_top_1_1,bench_out_beats_pct,100
vsc_top_1_1,bench_strided_elements_pct,100
vsc_top_1_1,cell_area_um2,4492.4
vsc_top_1_1,core_area_um2,103426
vsc_top_1_1,die_area_um2,106376
vsc_top_1_1,excepted_endpoints,628
vsc_top_1_1,exceptions,10
vsc_top_1_1,hold_slack_ns,0.010845
vsc_top_1_1,max_delays_ns,1
vsc_top_1_1,period_ns,1
vsc_top_1_1,power_mw,282.752
vsc_top_1_1,setup_slack_ns,0.030032
vsc_top_1_1,synth_cells,19747
vsc_top_1_1,timed_endpoints,32252
vsc_top_1_1,wire_length_um,443143
