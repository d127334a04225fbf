name,figure,value
svd_engine,bench_cycles,18704
svd_engine,bench_sweep_cycles,17305
svd_engine,cell_area_um2,15503.1
svd_engine,core_area_um2,46859.5
svd_engine,die_area_um2,47873.3
svd_engine,excepted_endpoints,442
svd_engine,exceptions,12
svd_engine,hold_slack_ns,0.016868
svd_engine,max_delays_ns,0.709
svd_engine,period_ns,0.709
svd_engine,power_mw,117.261
svd_engine,setup_slack_ns,0.018611
svd_engine,synth_cells,94077
svd_engine,timed_endpoints,68956
svd_engine,wire_length_um,934885
