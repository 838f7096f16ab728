name,figure,value
cwm,bench_cycles,66883
cwm,bench_mapper_cells_per_kcycle,1000
cwm,bench_stuffing_fraction,0.456
cwm,cell_area_um2,12330.9
cwm,core_area_um2,55451.1
cwm,die_area_um2,58013.2
cwm,excepted_endpoints,12
cwm,exceptions,9
cwm,hold_slack_ns,0.002557
cwm,max_delays_ns,7
cwm,period_ns,1
cwm,power_mw,77.2446
cwm,setup_slack_ns,0.017131
cwm,synth_cells,60401
cwm,timed_endpoints,76514
cwm,wire_length_um,765446
