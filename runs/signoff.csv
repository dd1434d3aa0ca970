name,figure,value
rocs_chip,bench_overload_screen_cycles,1428
rocs_chip,bench_screen_cycles,1087
rocs_chip,cell_area_um2,1.14682e+06
rocs_chip,core_area_um2,3.8683e+06
rocs_chip,die_area_um2,7.13958e+06
rocs_chip,excepted_endpoints,18528
rocs_chip,exceptions,7
rocs_chip,hold_slack_ns,0.100122
rocs_chip,max_delays_ns,30
rocs_chip,period_ns,10
rocs_chip,power_mw,84.4399
rocs_chip,setup_slack_ns,0.330274
rocs_chip,synth_cells,46493
rocs_chip,timed_endpoints,94534
rocs_chip,wire_length_um,3.58427e+06
