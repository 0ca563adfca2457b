name,figure,value
das_frontend,bench_cycles,43859
das_frontend,bench_idle_from_ns,6233
das_frontend,bench_idle_to_ns,86233
das_frontend,bench_sustained_msps,102.4
das_frontend,cell_area_um2,1.92437e+06
das_frontend,core_area_um2,5.92934e+06
das_frontend,die_area_um2,6.34659e+06
das_frontend,excepted_endpoints,4752
das_frontend,exceptions,16
das_frontend,hold_slack_ns,0.061793
das_frontend,max_delays_ns,8
das_frontend,period_ns,8
das_frontend,power_mw,183.789
das_frontend,setup_slack_ns,0.246716
das_frontend,synth_cells,89742
das_frontend,timed_endpoints,73328
das_frontend,wire_length_um,6.28297e+06
das_frontend_eco,bench_cycles,43859
das_frontend_eco,bench_idle_from_ns,6233
das_frontend_eco,bench_idle_to_ns,86233
das_frontend_eco,bench_sustained_msps,102.4
das_frontend_eco,cell_area_um2,1.92657e+06
das_frontend_eco,core_area_um2,5.92934e+06
das_frontend_eco,die_area_um2,6.34659e+06
das_frontend_eco,excepted_endpoints,4792
das_frontend_eco,exceptions,16
das_frontend_eco,hold_slack_ns,0.061651
das_frontend_eco,max_delays_ns,8
das_frontend_eco,period_ns,8
das_frontend_eco,power_mw,183.803
das_frontend_eco,setup_slack_ns,0.246426
das_frontend_eco,synth_cells,89990
das_frontend_eco,timed_endpoints,73448
das_frontend_eco,wire_length_um,6.30622e+06
