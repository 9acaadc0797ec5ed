name,figure,value
wasat_voq,bench_hit_latency_cycles,4
wasat_voq,bench_in_beats_per_kcycle,845
wasat_voq,bench_out_cells_per_kcycle,1000
wasat_voq,cell_area_um2,12257.5
wasat_voq,core_area_um2,45760.7
wasat_voq,die_area_um2,48052.4
wasat_voq,excepted_endpoints,212
wasat_voq,exceptions,12
wasat_voq,hold_slack_ns,0.005332
wasat_voq,max_delays_ns,0.941
wasat_voq,period_ns,0.941
wasat_voq,power_mw,74.8157
wasat_voq,setup_slack_ns,0.035743
wasat_voq,synth_cells,70843
wasat_voq,timed_endpoints,52111
wasat_voq,wire_length_um,1.05648e+06
wasat_voq_eco1,bench_hit_latency_cycles,4
wasat_voq_eco1,bench_in_beats_per_kcycle,845
wasat_voq_eco1,bench_out_cells_per_kcycle,1000
wasat_voq_eco1,cell_area_um2,12257.5
wasat_voq_eco1,core_area_um2,45760.7
wasat_voq_eco1,die_area_um2,48052.4
wasat_voq_eco1,excepted_endpoints,212
wasat_voq_eco1,exceptions,12
wasat_voq_eco1,hold_slack_ns,0.005332
wasat_voq_eco1,max_delays_ns,0.941
wasat_voq_eco1,period_ns,0.941
wasat_voq_eco1,power_mw,74.8253
wasat_voq_eco1,setup_slack_ns,0.034911
wasat_voq_eco1,synth_cells,71304
wasat_voq_eco1,timed_endpoints,52313
wasat_voq_eco1,wire_length_um,1.08349e+06
wasat_voq_fast,bench_hit_latency_cycles,4
wasat_voq_fast,bench_in_beats_per_kcycle,845
wasat_voq_fast,bench_out_cells_per_kcycle,1000
wasat_voq_fast,cell_area_um2,12271.7
wasat_voq_fast,core_area_um2,45760.7
wasat_voq_fast,die_area_um2,48052.4
wasat_voq_fast,excepted_endpoints,212
wasat_voq_fast,exceptions,12
wasat_voq_fast,hold_slack_ns,0.004439
wasat_voq_fast,max_delays_ns,0.888
wasat_voq_fast,period_ns,0.888
wasat_voq_fast,power_mw,77.8231
wasat_voq_fast,setup_slack_ns,0.037819
wasat_voq_fast,synth_cells,71541
wasat_voq_fast,timed_endpoints,52315
wasat_voq_fast,wire_length_um,1.11531e+06
