name,figure,value
amakihi_cfb,bench_cavity_cycles,2
amakihi_cfb,bench_loop_latency_ns,199.6
amakihi_cfb,bench_multipliers,40
amakihi_cfb,bench_slot_cycles,2
amakihi_cfb,bench_slots_dropped,0
amakihi_cfb,bench_window_end_ns,188838
amakihi_cfb,bench_window_start_ns,10994.6
amakihi_cfb,cavity_multiplies_per_sample,80
amakihi_cfb,cell_area_um2,994944
amakihi_cfb,core_area_um2,9.3075e+06
amakihi_cfb,die_area_um2,9.37015e+06
amakihi_cfb,excepted_endpoints,8358
amakihi_cfb,exceptions,23
amakihi_cfb,hold_slack_ns,0.052467
amakihi_cfb,max_delays_ns,9.6
amakihi_cfb,period_ns,9.615
amakihi_cfb,power_mw,222.608
amakihi_cfb,setup_slack_ns,0.166444
amakihi_cfb,synth_cells,69972
amakihi_cfb,timed_endpoints,87949
amakihi_cfb,wire_length_um,5.03681e+06
