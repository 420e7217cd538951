name,figure,value
frag_reasm,bench_cut_through_cycles,6
frag_reasm,bench_cycles,13097
frag_reasm,bench_splice_rate_pct,100
frag_reasm,bench_steady_end_ns,125475
frag_reasm,bench_steady_start_ns,5475
frag_reasm,bench_throughput_pct,100
frag_reasm,cell_area_um2,1.95989e+06
frag_reasm,core_area_um2,8.38862e+06
frag_reasm,cut_through_spread,0
frag_reasm,die_area_um2,8.51512e+06
frag_reasm,excepted_endpoints,0
frag_reasm,exceptions,1
frag_reasm,hold_slack_ns,0.077931
frag_reasm,period_ns,10
frag_reasm,power_mw,272.487
frag_reasm,setup_slack_ns,0.146417
frag_reasm,synth_cells,90959
frag_reasm,timed_endpoints,193066
frag_reasm,wire_length_um,1.13733e+07
