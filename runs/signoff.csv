name,figure,value
kowloon_skb,bench_dump_cycles,3075
kowloon_skb,cell_area_um2,601098
kowloon_skb,core_area_um2,6.52751e+06
kowloon_skb,die_area_um2,6.64451e+06
kowloon_skb,excepted_endpoints,3792
kowloon_skb,exceptions,10
kowloon_skb,hold_slack_ns,0.05001
kowloon_skb,max_delays_ns,10
kowloon_skb,period_ns,12
kowloon_skb,power_mw,112.249
kowloon_skb,setup_slack_ns,1.69196
kowloon_skb,synth_cells,24171
kowloon_skb,timed_endpoints,62124
kowloon_skb,wire_length_um,5.0239e+06
