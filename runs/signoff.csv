name,figure,value
peqt-base,bench_symbol_cycles,220
peqt-base,cell_area_um2,599149
peqt-base,core_area_um2,3.09859e+06
peqt-base,die_area_um2,3.17698e+06
peqt-base,excepted_endpoints,556
peqt-base,exceptions,15
peqt-base,hold_slack_ns,0.027796
peqt-base,max_delays_ns,8.474
peqt-base,period_ns,8.474
peqt-base,power_mw,25.2805
peqt-base,setup_slack_ns,0.306648
peqt-base,synth_cells,30610
peqt-base,timed_endpoints,24214
peqt-base,wire_length_um,2.57302e+06
peqt-eco,bench_symbol_cycles,220
peqt-eco,cell_area_um2,599701
peqt-eco,core_area_um2,3.09859e+06
peqt-eco,die_area_um2,3.17698e+06
peqt-eco,eco_cells_added_or_moved,46
peqt-eco,excepted_endpoints,556
peqt-eco,exceptions,15
peqt-eco,hold_slack_ns,0.027791
peqt-eco,max_delays_ns,8.474
peqt-eco,period_ns,8.474
peqt-eco,power_mw,25.2917
peqt-eco,setup_slack_ns,0.306648
peqt-eco,synth_cells,30604
peqt-eco,timed_endpoints,24224
peqt-eco,wire_length_um,2.5759e+06
peqt2-base,bench_symbol_cycles,125
peqt2-base,cell_area_um2,801664
peqt2-base,core_area_um2,3.80338e+06
peqt2-base,die_area_um2,3.89018e+06
peqt2-base,excepted_endpoints,556
peqt2-base,exceptions,15
peqt2-base,hold_slack_ns,0.033259
peqt2-base,max_delays_ns,8.474
peqt2-base,period_ns,8.474
peqt2-base,power_mw,41.8836
peqt2-base,setup_slack_ns,0.070335
peqt2-base,synth_cells,41116
peqt2-base,timed_endpoints,31052
peqt2-base,wire_length_um,3.93082e+06
peqt2-eco,bench_symbol_cycles,125
peqt2-eco,cell_area_um2,802215
peqt2-eco,core_area_um2,3.80338e+06
peqt2-eco,die_area_um2,3.89018e+06
peqt2-eco,eco_cells_added_or_moved,46
peqt2-eco,excepted_endpoints,556
peqt2-eco,exceptions,15
peqt2-eco,hold_slack_ns,0.033224
peqt2-eco,max_delays_ns,8.474
peqt2-eco,period_ns,8.474
peqt2-eco,power_mw,41.8961
peqt2-eco,setup_slack_ns,0.070522
peqt2-eco,synth_cells,41168
peqt2-eco,timed_endpoints,31062
peqt2-eco,wire_length_um,3.93332e+06
