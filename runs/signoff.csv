name,figure,value
das_frontend,bench_cycles,43859
das_frontend,bench_idle_from_ns,6233
das_frontend,bench_idle_to_ns,86233
das_frontend,bench_sustained_msps,102.4
das_frontend,cell_area_um2,1.93205e+06
das_frontend,core_area_um2,5.92934e+06
das_frontend,die_area_um2,6.34659e+06
das_frontend,excepted_endpoints,4796
das_frontend,exceptions,16
das_frontend,hold_slack_ns,0.098853
das_frontend,max_delays_ns,8
das_frontend,period_ns,8
das_frontend,power_mw,175.173
das_frontend,setup_slack_ns,0.734163
das_frontend,standard_cell_power_mw,129.681
das_frontend,synth_cells,90093
das_frontend,timed_endpoints,73740
das_frontend,wire_length_um,6.17691e+06
das_frontend_1_4,bench_cycles,43859
das_frontend_1_4,bench_idle_from_ns,6233
das_frontend_1_4,bench_idle_to_ns,86233
das_frontend_1_4,bench_sustained_msps,102.4
das_frontend_1_4,cell_area_um2,1.92519e+06
das_frontend_1_4,core_area_um2,5.92934e+06
das_frontend_1_4,die_area_um2,6.34659e+06
das_frontend_1_4,excepted_endpoints,4796
das_frontend_1_4,exceptions,16
das_frontend_1_4,hold_slack_ns,0.083934
das_frontend_1_4,max_delays_ns,8
das_frontend_1_4,period_ns,8
das_frontend_1_4,power_mw,173.568
das_frontend_1_4,setup_slack_ns,0.61441
das_frontend_1_4,standard_cell_power_mw,128.076
das_frontend_1_4,synth_cells,90093
das_frontend_1_4,timed_endpoints,73736
das_frontend_1_4,wire_length_um,6.08271e+06
