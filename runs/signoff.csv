name,figure,value
das_frontend,bench_cycles,43859
das_frontend,bench_idle_from_ns,6233
das_frontend,bench_idle_to_ns,86233
das_frontend,bench_sustained_msps,102.4
das_frontend,cell_area_um2,1.93437e+06
das_frontend,core_area_um2,5.92934e+06
das_frontend,die_area_um2,6.34659e+06
das_frontend,excepted_endpoints,4796
das_frontend,exceptions,16
das_frontend,hold_slack_ns,0.061055
das_frontend,max_delays_ns,8
das_frontend,period_ns,8
das_frontend,power_mw,174.841
das_frontend,setup_slack_ns,1.12164
das_frontend,standard_cell_power_mw,129.35
das_frontend,synth_cells,89967
das_frontend,timed_endpoints,73792
das_frontend,wire_length_um,6.19521e+06
das_frontend_140,bench_cycles,43860
das_frontend_140,bench_idle_from_ns,5571
das_frontend_140,bench_idle_to_ns,76991
das_frontend_140,bench_sustained_msps,114.702
das_frontend_140,cell_area_um2,1.93437e+06
das_frontend_140,core_area_um2,5.92934e+06
das_frontend_140,die_area_um2,6.34659e+06
das_frontend_140,excepted_endpoints,4796
das_frontend_140,exceptions,16
das_frontend_140,hold_slack_ns,0.061055
das_frontend_140,max_delays_ns,15.142
das_frontend_140,period_ns,7.142
das_frontend_140,power_mw,195.789
das_frontend_140,setup_slack_ns,0.263639
das_frontend_140,standard_cell_power_mw,144.835
das_frontend_140,synth_cells,89967
das_frontend_140,timed_endpoints,73792
das_frontend_140,wire_length_um,6.19521e+06
das_frontend_portrait,bench_cycles,43859
das_frontend_portrait,bench_idle_from_ns,6233
das_frontend_portrait,bench_idle_to_ns,86233
das_frontend_portrait,bench_sustained_msps,102.4
das_frontend_portrait,cell_area_um2,1.928e+06
das_frontend_portrait,core_area_um2,5.92891e+06
das_frontend_portrait,die_area_um2,6.34159e+06
das_frontend_portrait,excepted_endpoints,4796
das_frontend_portrait,exceptions,16
das_frontend_portrait,hold_slack_ns,0.044709
das_frontend_portrait,max_delays_ns,8
das_frontend_portrait,period_ns,8
das_frontend_portrait,power_mw,174.024
das_frontend_portrait,setup_slack_ns,1.09858
das_frontend_portrait,standard_cell_power_mw,128.533
das_frontend_portrait,synth_cells,89967
das_frontend_portrait,timed_endpoints,73800
das_frontend_portrait,wire_length_um,5.30607e+06
