name,figure,value
fha_port,bench_cycles,39542
fha_port,bench_dropped_words,0
fha_port,bench_eb_peak_words,4
fha_port,bench_verdict_latency_cycles,11
fha_port,cell_area_um2,7043.5
fha_port,core_area_um2,14795.8
fha_port,die_area_um2,15779.6
fha_port,excepted_endpoints,194
fha_port,exceptions,10
fha_port,hold_slack_ns,0.013117
fha_port,max_delays_ns,0.6
fha_port,period_ns,0.678
fha_port,power_mw,46.3399
fha_port,setup_slack_ns,0.021517
fha_port,synth_cells,36491
fha_port,timed_endpoints,37838
fha_port,wire_length_um,230363
fha_top,bench_cycles,39542
fha_top,bench_dropped_words,0
fha_top,bench_eb_peak_words,4
fha_top,bench_verdict_latency_cycles,11
fha_top,cell_area_um2,4741.74
fha_top,core_area_um2,198494
fha_top,die_area_um2,202970
fha_top,excepted_endpoints,532
fha_top,exceptions,16
fha_top,hold_slack_ns,0.004952
fha_top,max_delays_ns,4.5
fha_top,period_ns,0.678
fha_top,power_mw,427.387
fha_top,setup_slack_ns,0.011757
fha_top,synth_cells,19631
fha_top,timed_endpoints,28974
fha_top,wire_length_um,604371
