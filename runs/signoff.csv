name,figure,value
tagcache,bench_hit_throughput,1
tagcache,bench_mixed_throughput,0.8
tagcache,cell_area_um2,14163.8
tagcache,core_area_um2,70285.6
tagcache,die_area_um2,71994.6
tagcache,excepted_endpoints,252
tagcache,exceptions,10
tagcache,hold_slack_ns,0.010886
tagcache,max_delays_ns,11.0416
tagcache,period_ns,1.0416
tagcache,power_mw,122.609
tagcache,setup_slack_ns,0.108828
tagcache,synth_cells,58146
tagcache,timed_endpoints,102054
tagcache,wire_length_um,912609
tagcache_1g,bench_hit_throughput,1
tagcache_1g,bench_mixed_throughput,0.8
tagcache_1g,cell_area_um2,14163.8
tagcache_1g,core_area_um2,70285.6
tagcache_1g,die_area_um2,71994.6
tagcache_1g,excepted_endpoints,252
tagcache_1g,exceptions,10
tagcache_1g,hold_slack_ns,0.010886
tagcache_1g,max_delays_ns,11
tagcache_1g,period_ns,1
tagcache_1g,power_mw,125.377
tagcache_1g,setup_slack_ns,0.067228
tagcache_1g,synth_cells,58146
tagcache_1g,timed_endpoints,102054
tagcache_1g,wire_length_um,912609
