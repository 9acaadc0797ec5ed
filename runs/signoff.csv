name,figure,value
wasat_voq,bench_hit_latency_cycles,4
wasat_voq,bench_in_beats_per_kcycle,845
wasat_voq,bench_out_cells_per_kcycle,1000
wasat_voq,cell_area_um2,12102.4
wasat_voq,core_area_um2,45760.7
wasat_voq,die_area_um2,48052.4
wasat_voq,excepted_endpoints,212
wasat_voq,exceptions,12
wasat_voq,hold_slack_ns,0.004305
wasat_voq,max_delays_ns,0.941
wasat_voq,period_ns,0.941
wasat_voq,power_mw,74.6101
wasat_voq,setup_slack_ns,0.040208
wasat_voq,synth_cells,75658
wasat_voq,timed_endpoints,52111
wasat_voq,wire_length_um,1.10449e+06
