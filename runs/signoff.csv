name,figure,value
kowloon_skb,bench_dump_cycles,3075
kowloon_skb,bench_random_dumps_command,2
kowloon_skb,bench_random_dumps_pin,8
kowloon_skb,bench_random_gclk0_half_period_ps,16000
kowloon_skb,bench_random_gclk0_high_min_ps,16000
kowloon_skb,bench_random_gclk0_low_min_ps,16000
kowloon_skb,bench_random_gclk1_half_period_ps,16000
kowloon_skb,bench_random_gclk1_high_min_ps,16000
kowloon_skb,bench_random_gclk1_low_min_ps,16000
kowloon_skb,bench_random_gclk2_half_period_ps,12000
kowloon_skb,bench_random_gclk2_high_min_ps,12000
kowloon_skb,bench_random_gclk2_low_min_ps,12000
kowloon_skb,bench_random_restarts_dclk0,60
kowloon_skb,bench_random_restarts_dclk1,60
kowloon_skb,bench_random_restarts_dclk2,65
kowloon_skb,bench_random_snapshots_compared,10
kowloon_skb,bench_random_snapshots_matched,10
kowloon_skb,bench_random_stop_bound_dclk0_ps,172000
kowloon_skb,bench_random_stop_bound_dclk1_ps,172000
kowloon_skb,bench_random_stop_bound_dclk2_ps,132000
kowloon_skb,bench_random_stop_latency_dclk0_ps,105000
kowloon_skb,bench_random_stop_latency_dclk1_ps,101000
kowloon_skb,bench_random_stop_latency_dclk2_ps,81000
kowloon_skb,bench_random_stops_dclk0,63
kowloon_skb,bench_random_stops_dclk1,63
kowloon_skb,bench_random_stops_dclk2,60
kowloon_skb,cell_area_um2,448302
kowloon_skb,cell_power_mw,37.3535
kowloon_skb,core_area_um2,6.52751e+06
kowloon_skb,die_area_um2,6.64451e+06
kowloon_skb,excepted_endpoints,2388
kowloon_skb,exceptions,10
kowloon_skb,hold_slack_ns,0.113926
kowloon_skb,max_delays_ns,10
kowloon_skb,period_ns,12
kowloon_skb,power_mw,85.2378
kowloon_skb,setup_slack_ns,0.997225
kowloon_skb,synth_cells,19214
kowloon_skb,timed_endpoints,43418
kowloon_skb,wire_length_um,4.12118e+06
kowloon_skb-eco,bench_dump_cycles,3075
kowloon_skb-eco,bench_random_dumps_command,2
kowloon_skb-eco,bench_random_dumps_pin,8
kowloon_skb-eco,bench_random_gclk0_half_period_ps,16000
kowloon_skb-eco,bench_random_gclk0_high_min_ps,16000
kowloon_skb-eco,bench_random_gclk0_low_min_ps,16000
kowloon_skb-eco,bench_random_gclk1_half_period_ps,16000
kowloon_skb-eco,bench_random_gclk1_high_min_ps,16000
kowloon_skb-eco,bench_random_gclk1_low_min_ps,16000
kowloon_skb-eco,bench_random_gclk2_half_period_ps,12000
kowloon_skb-eco,bench_random_gclk2_high_min_ps,12000
kowloon_skb-eco,bench_random_gclk2_low_min_ps,12000
kowloon_skb-eco,bench_random_restarts_dclk0,60
kowloon_skb-eco,bench_random_restarts_dclk1,60
kowloon_skb-eco,bench_random_restarts_dclk2,65
kowloon_skb-eco,bench_random_snapshots_compared,10
kowloon_skb-eco,bench_random_snapshots_matched,10
kowloon_skb-eco,bench_random_stop_bound_dclk0_ps,172000
kowloon_skb-eco,bench_random_stop_bound_dclk1_ps,172000
kowloon_skb-eco,bench_random_stop_bound_dclk2_ps,132000
kowloon_skb-eco,bench_random_stop_latency_dclk0_ps,105000
kowloon_skb-eco,bench_random_stop_latency_dclk1_ps,101000
kowloon_skb-eco,bench_random_stop_latency_dclk2_ps,81000
kowloon_skb-eco,bench_random_stops_dclk0,63
kowloon_skb-eco,bench_random_stops_dclk1,63
kowloon_skb-eco,bench_random_stops_dclk2,60
kowloon_skb-eco,cell_area_um2,449799
kowloon_skb-eco,cell_power_mw,37.4164
kowloon_skb-eco,core_area_um2,6.52751e+06
kowloon_skb-eco,die_area_um2,6.64451e+06
kowloon_skb-eco,excepted_endpoints,2388
kowloon_skb-eco,exceptions,10
kowloon_skb-eco,hold_slack_ns,0.114252
kowloon_skb-eco,max_delays_ns,10
kowloon_skb-eco,period_ns,12
kowloon_skb-eco,power_mw,85.3007
kowloon_skb-eco,setup_slack_ns,0.997699
kowloon_skb-eco,synth_cells,19219
kowloon_skb-eco,timed_endpoints,43418
kowloon_skb-eco,wire_length_um,4.13287e+06
kowloon_skb-r16,bench_dump_cycles,3075
kowloon_skb-r16,bench_random_dumps_command,2
kowloon_skb-r16,bench_random_dumps_pin,8
kowloon_skb-r16,bench_random_gclk0_half_period_ps,16000
kowloon_skb-r16,bench_random_gclk0_high_min_ps,16000
kowloon_skb-r16,bench_random_gclk0_low_min_ps,16000
kowloon_skb-r16,bench_random_gclk1_half_period_ps,16000
kowloon_skb-r16,bench_random_gclk1_high_min_ps,16000
kowloon_skb-r16,bench_random_gclk1_low_min_ps,16000
kowloon_skb-r16,bench_random_gclk2_half_period_ps,12000
kowloon_skb-r16,bench_random_gclk2_high_min_ps,12000
kowloon_skb-r16,bench_random_gclk2_low_min_ps,12000
kowloon_skb-r16,bench_random_restarts_dclk0,60
kowloon_skb-r16,bench_random_restarts_dclk1,60
kowloon_skb-r16,bench_random_restarts_dclk2,65
kowloon_skb-r16,bench_random_snapshots_compared,10
kowloon_skb-r16,bench_random_snapshots_matched,10
kowloon_skb-r16,bench_random_stop_bound_dclk0_ps,172000
kowloon_skb-r16,bench_random_stop_bound_dclk1_ps,172000
kowloon_skb-r16,bench_random_stop_bound_dclk2_ps,132000
kowloon_skb-r16,bench_random_stop_latency_dclk0_ps,105000
kowloon_skb-r16,bench_random_stop_latency_dclk1_ps,101000
kowloon_skb-r16,bench_random_stop_latency_dclk2_ps,81000
kowloon_skb-r16,bench_random_stops_dclk0,63
kowloon_skb-r16,bench_random_stops_dclk1,63
kowloon_skb-r16,bench_random_stops_dclk2,60
kowloon_skb-r16,cell_area_um2,448799
kowloon_skb-r16,cell_power_mw,36.5251
kowloon_skb-r16,core_area_um2,6.52751e+06
kowloon_skb-r16,die_area_um2,6.64451e+06
kowloon_skb-r16,excepted_endpoints,2388
kowloon_skb-r16,exceptions,10
kowloon_skb-r16,hold_slack_ns,0.123668
kowloon_skb-r16,max_delays_ns,10
kowloon_skb-r16,period_ns,12
kowloon_skb-r16,power_mw,84.4089
kowloon_skb-r16,setup_slack_ns,1.24097
kowloon_skb-r16,synth_cells,19624
kowloon_skb-r16,timed_endpoints,43472
kowloon_skb-r16,wire_length_um,4.01013e+06
kowloon_skb_f100,bench_dump_cycles,3075
kowloon_skb_f100,bench_random_dumps_command,2
kowloon_skb_f100,bench_random_dumps_pin,8
kowloon_skb_f100,bench_random_gclk0_half_period_ps,20000
kowloon_skb_f100,bench_random_gclk0_high_min_ps,20000
kowloon_skb_f100,bench_random_gclk0_low_min_ps,20000
kowloon_skb_f100,bench_random_gclk1_half_period_ps,20000
kowloon_skb_f100,bench_random_gclk1_high_min_ps,20000
kowloon_skb_f100,bench_random_gclk1_low_min_ps,20000
kowloon_skb_f100,bench_random_gclk2_half_period_ps,17500
kowloon_skb_f100,bench_random_gclk2_high_min_ps,17500
kowloon_skb_f100,bench_random_gclk2_low_min_ps,17500
kowloon_skb_f100,bench_random_restarts_dclk0,74
kowloon_skb_f100,bench_random_restarts_dclk1,60
kowloon_skb_f100,bench_random_restarts_dclk2,60
kowloon_skb_f100,bench_random_snapshots_compared,10
kowloon_skb_f100,bench_random_snapshots_matched,10
kowloon_skb_f100,bench_random_stop_bound_dclk0_ps,210000
kowloon_skb_f100,bench_random_stop_bound_dclk1_ps,210000
kowloon_skb_f100,bench_random_stop_bound_dclk2_ps,185000
kowloon_skb_f100,bench_random_stop_latency_dclk0_ps,110250
kowloon_skb_f100,bench_random_stop_latency_dclk1_ps,115250
kowloon_skb_f100,bench_random_stop_latency_dclk2_ps,100250
kowloon_skb_f100,bench_random_stops_dclk0,60
kowloon_skb_f100,bench_random_stops_dclk1,67
kowloon_skb_f100,bench_random_stops_dclk2,70
kowloon_skb_f100,cell_area_um2,459542
kowloon_skb_f100,cell_power_mw,46.4002
kowloon_skb_f100,core_area_um2,6.52751e+06
kowloon_skb_f100,die_area_um2,6.64451e+06
kowloon_skb_f100,excepted_endpoints,2388
kowloon_skb_f100,exceptions,10
kowloon_skb_f100,hold_slack_ns,0.123489
kowloon_skb_f100,max_delays_ns,8
kowloon_skb_f100,period_ns,10
kowloon_skb_f100,power_mw,103.829
kowloon_skb_f100,setup_slack_ns,0.421847
kowloon_skb_f100,synth_cells,19226
kowloon_skb_f100,timed_endpoints,43406
kowloon_skb_f100,wire_length_um,4.16027e+06
kowloon_skb_f22,bench_dump_cycles,3075
kowloon_skb_f22,bench_random_dumps_command,2
kowloon_skb_f22,bench_random_dumps_pin,8
kowloon_skb_f22,bench_random_gclk0_half_period_ps,20000
kowloon_skb_f22,bench_random_gclk0_high_min_ps,20000
kowloon_skb_f22,bench_random_gclk0_low_min_ps,20000
kowloon_skb_f22,bench_random_gclk1_half_period_ps,20000
kowloon_skb_f22,bench_random_gclk1_high_min_ps,20000
kowloon_skb_f22,bench_random_gclk1_low_min_ps,20000
kowloon_skb_f22,bench_random_gclk2_half_period_ps,17500
kowloon_skb_f22,bench_random_gclk2_high_min_ps,17500
kowloon_skb_f22,bench_random_gclk2_low_min_ps,17500
kowloon_skb_f22,bench_random_restarts_dclk0,74
kowloon_skb_f22,bench_random_restarts_dclk1,60
kowloon_skb_f22,bench_random_restarts_dclk2,60
kowloon_skb_f22,bench_random_snapshots_compared,10
kowloon_skb_f22,bench_random_snapshots_matched,10
kowloon_skb_f22,bench_random_stop_bound_dclk0_ps,210000
kowloon_skb_f22,bench_random_stop_bound_dclk1_ps,210000
kowloon_skb_f22,bench_random_stop_bound_dclk2_ps,185000
kowloon_skb_f22,bench_random_stop_latency_dclk0_ps,110250
kowloon_skb_f22,bench_random_stop_latency_dclk1_ps,115250
kowloon_skb_f22,bench_random_stop_latency_dclk2_ps,100250
kowloon_skb_f22,bench_random_stops_dclk0,60
kowloon_skb_f22,bench_random_stops_dclk1,67
kowloon_skb_f22,bench_random_stops_dclk2,70
kowloon_skb_f22,cell_area_um2,458803
kowloon_skb_f22,cell_power_mw,45.46
kowloon_skb_f22,core_area_um2,6.52751e+06
kowloon_skb_f22,die_area_um2,6.64451e+06
kowloon_skb_f22,excepted_endpoints,2388
kowloon_skb_f22,exceptions,10
kowloon_skb_f22,hold_slack_ns,0.122508
kowloon_skb_f22,max_delays_ns,8
kowloon_skb_f22,period_ns,10
kowloon_skb_f22,power_mw,102.888
kowloon_skb_f22,setup_slack_ns,0.321707
kowloon_skb_f22,synth_cells,19808
kowloon_skb_f22,timed_endpoints,43452
kowloon_skb_f22,wire_length_um,4.15151e+06
