name,figure,value
ccu_part,bench_cycles,8730
ccu_part,bench_full_load_end_ns,5511
ccu_part,bench_full_load_start_ns,4149
ccu_part,bench_hit_load_pct,100
ccu_part,bench_idle_end_ns,13494
ccu_part,bench_idle_start_ns,10494
ccu_part,bench_store_accept_pct,100
ccu_part,bench_two_active_end_ns,3562
ccu_part,bench_two_active_start_ns,2195
ccu_part,cell_area_um2,8621.01
ccu_part,core_area_um2,27428.7
ccu_part,die_area_um2,28163.5
ccu_part,excepted_endpoints,23322
ccu_part,exceptions,16
ccu_part,hold_slack_ns,0.008583
ccu_part,max_delays_ns,6
ccu_part,period_ns,1
ccu_part,power_mw,72.3129
ccu_part,setup_slack_ns,0.043865
ccu_part,synth_cells,43679
ccu_part,timed_endpoints,49580
ccu_part,wire_length_um,379483
