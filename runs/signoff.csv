name,figure,value
vsc_bank,bench_cycles,3988
vsc_bank,bench_in_beats_pct,100
vsc_bank,bench_out_beats_pct,100
vsc_bank,bench_strided_elements_pct,100
vsc_bank,cell_area_um2,4215.06
vsc_bank,core_area_um2,9374.49
vsc_bank,die_area_um2,9797.42
vsc_bank,excepted_endpoints,0
vsc_bank,exceptions,4
vsc_bank,hold_slack_ns,0.009014
vsc_bank,period_ns,1
vsc_bank,power_mw,32.9993
vsc_bank,setup_slack_ns,0.019694
vsc_bank,synth_cells,21499
vsc_bank,timed_endpoints,27038
vsc_bank,wire_length_um,180583
vsc_top,bench_cycles,3988
vsc_top,bench_in_beats_pct,100
vsc_top,bench_out_beats_pct,100
vsc_top,bench_strided_elements_pct,100
vsc_top,cell_area_um2,4684.28
vsc_top,core_area_um2,103426
vsc_top,die_area_um2,106376
vsc_top,excepted_endpoints,628
vsc_top,exceptions,10
vsc_top,hold_slack_ns,0.011057
vsc_top,max_delays_ns,1
vsc_top,period_ns,1
vsc_top,power_mw,281.116
vsc_top,setup_slack_ns,0.019538
vsc_top,synth_cells,19826
vsc_top,timed_endpoints,32282
vsc_top,wire_length_um,448636
