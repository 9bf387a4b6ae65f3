name,figure,value
fha_port,bench_cycles,39542
fha_port,bench_dropped_words,0
fha_port,bench_eb_peak_words,1
fha_port,bench_verdict_latency_cycles,11
fha_port,cell_area_um2,7018.45
fha_port,core_area_um2,14795.8
fha_port,die_area_um2,15779.6
fha_port,excepted_endpoints,130
fha_port,exceptions,10
fha_port,hold_slack_ns,0.011362
fha_port,max_delays_ns,0.6
fha_port,period_ns,0.678
fha_port,power_mw,46.8713
fha_port,setup_slack_ns,0.024982
fha_port,synth_cells,36215
fha_port,timed_endpoints,37806
fha_port,wire_length_um,226867
