name,figure,value
tanaro_cls,bench_keys_per_kcycle,1000
tanaro_cls,bench_latency_cycles,22
tanaro_cls,cell_area_um2,7389.39
tanaro_cls,core_area_um2,67409.3
tanaro_cls,die_area_um2,69681.7
tanaro_cls,excepted_endpoints,1084
tanaro_cls,exceptions,13
tanaro_cls,hold_slack_ns,0.006981
tanaro_cls,max_delays_ns,12.111
tanaro_cls,period_ns,1.111
tanaro_cls,power_mw,127.818
tanaro_cls,setup_slack_ns,0.037385
tanaro_cls,synth_cells,34482
tanaro_cls,timed_endpoints,48516
tanaro_cls,wire_length_um,638509
