name,figure,value
amakihi_cfb,bench_cavity_cycles,2
amakihi_cfb,bench_loop_latency_ns,199.6
amakihi_cfb,bench_multipliers,40
amakihi_cfb,bench_slot_cycles,2
amakihi_cfb,bench_slots_dropped,0
amakihi_cfb,bench_window_end_ns,188838
amakihi_cfb,bench_window_start_ns,10994.6
amakihi_cfb,cavity_multiplies_per_sample,80
amakihi_cfb,cell_area_um2,1.03145e+06
amakihi_cfb,core_area_um2,9.3075e+06
amakihi_cfb,die_area_um2,9.37015e+06
amakihi_cfb,excepted_endpoints,8624
amakihi_cfb,exceptions,23
amakihi_cfb,hold_slack_ns,0.022929
amakihi_cfb,max_delays_ns,9.6
amakihi_cfb,period_ns,9.615
amakihi_cfb,power_mw,223.045
amakihi_cfb,setup_slack_ns,0.478385
amakihi_cfb,synth_cells,69501
amakihi_cfb,timed_endpoints,88895
amakihi_cfb,wire_length_um,5.08126e+06
