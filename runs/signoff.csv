name,figure,value
wasat_voq,bench_hit_latency_cycles,4
wasat_voq,bench_in_beats_per_kcycle,845
wasat_voq,bench_out_cells_per_kcycle,1000
wasat_voq,cell_area_um2,12110.1
wasat_voq,core_area_um2,46661.1
wasat_voq,die_area_um2,48974.9
wasat_voq,excepted_endpoints,212
wasat_voq,exceptions,12
wasat_voq,hold_slack_ns,0.005302
wasat_voq,max_delays_ns,0.941
wasat_voq,period_ns,0.941
wasat_voq,power_mw,74.6888
wasat_voq,setup_slack_ns,0.047687
wasat_voq,synth_cells,76019
wasat_voq,timed_endpoints,52111
wasat_voq,wire_length_um,1.09334e+06
