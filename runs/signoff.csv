name,figure,value
frag_reasm,bench_cut_through_cycles,6
frag_reasm,bench_cycles,13097
frag_reasm,bench_single_fragment_pct,100
frag_reasm,bench_splice_rate_pct,100
frag_reasm,bench_steady_end_ns,125475
frag_reasm,bench_steady_start_ns,5475
frag_reasm,bench_throughput_pct,100
frag_reasm,cell_area_um2,1.97885e+06
frag_reasm,core_area_um2,8.38862e+06
frag_reasm,cut_through_spread,0
frag_reasm,die_area_um2,8.51512e+06
frag_reasm,excepted_endpoints,0
frag_reasm,exceptions,1
frag_reasm,hold_slack_ns,0.094711
frag_reasm,period_ns,10
frag_reasm,power_mw,276.745
frag_reasm,setup_slack_ns,0.236693
frag_reasm,synth_cells,91283
frag_reasm,timed_endpoints,196647
frag_reasm,wire_length_um,1.13256e+07
frag_reasm_eco,bench_cut_through_cycles,6
frag_reasm_eco,bench_cycles,13097
frag_reasm_eco,bench_single_fragment_pct,100
frag_reasm_eco,bench_splice_rate_pct,100
frag_reasm_eco,bench_steady_end_ns,125475
frag_reasm_eco,bench_steady_start_ns,5475
frag_reasm_eco,bench_throughput_pct,100
frag_reasm_eco,cell_area_um2,1.98723e+06
frag_reasm_eco,core_area_um2,8.38862e+06
frag_reasm_eco,cut_through_spread,0
frag_reasm_eco,die_area_um2,8.51512e+06
frag_reasm_eco,excepted_endpoints,0
frag_reasm_eco,exceptions,1
frag_reasm_eco,hold_slack_ns,0.092662
frag_reasm_eco,period_ns,10
frag_reasm_eco,power_mw,280.344
frag_reasm_eco,setup_slack_ns,0.236693
frag_reasm_eco,synth_cells,91283
frag_reasm_eco,timed_endpoints,196647
frag_reasm_eco,wire_length_um,1.14883e+07
