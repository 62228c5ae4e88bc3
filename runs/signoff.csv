name,figure,value
peqt,bench_symbol_cycles,220
peqt,cell_area_um2,609943
peqt,core_area_um2,3.09859e+06
peqt,die_area_um2,3.17698e+06
peqt,excepted_endpoints,556
peqt,exceptions,15
peqt,hold_slack_ns,0.063196
peqt,max_delays_ns,8.474
peqt,period_ns,8.474
peqt,power_mw,27.5948
peqt,setup_slack_ns,0.066066
peqt,synth_cells,30574
peqt,timed_endpoints,24166
peqt,wire_length_um,2.58731e+06
