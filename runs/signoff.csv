name,figure,value
peqt-base,bench_symbol_cycles,220
peqt-base,cell_area_um2,610809
peqt-base,core_area_um2,3.09859e+06
peqt-base,die_area_um2,3.17698e+06
peqt-base,excepted_endpoints,556
peqt-base,exceptions,15
peqt-base,hold_slack_ns,0.049866
peqt-base,max_delays_ns,8.474
peqt-base,period_ns,8.474
peqt-base,power_mw,25.1267
peqt-base,setup_slack_ns,0.286926
peqt-base,synth_cells,30724
peqt-base,timed_endpoints,24214
peqt-base,wire_length_um,2.59052e+06
peqt-eco,bench_symbol_cycles,220
peqt-eco,cell_area_um2,611355
peqt-eco,core_area_um2,3.09859e+06
peqt-eco,die_area_um2,3.17698e+06
peqt-eco,eco_cells_added_or_moved,46
peqt-eco,excepted_endpoints,556
peqt-eco,exceptions,15
peqt-eco,hold_slack_ns,0.04998
peqt-eco,max_delays_ns,8.474
peqt-eco,period_ns,8.474
peqt-eco,power_mw,25.1367
peqt-eco,setup_slack_ns,0.286926
peqt-eco,synth_cells,30776
peqt-eco,timed_endpoints,24224
peqt-eco,wire_length_um,2.59221e+06
peqt2-base,bench_symbol_cycles,125
peqt2-base,cell_area_um2,818097
peqt2-base,core_area_um2,3.80338e+06
peqt2-base,die_area_um2,3.89018e+06
peqt2-base,excepted_endpoints,556
peqt2-base,exceptions,15
peqt2-base,hold_slack_ns,0.046592
peqt2-base,max_delays_ns,8.474
peqt2-base,period_ns,8.474
peqt2-base,power_mw,42.2672
peqt2-base,setup_slack_ns,0.071083
peqt2-base,synth_cells,41114
peqt2-base,timed_endpoints,31052
peqt2-base,wire_length_um,3.97704e+06
peqt2-eco,bench_symbol_cycles,125
peqt2-eco,cell_area_um2,818643
peqt2-eco,core_area_um2,3.80338e+06
peqt2-eco,die_area_um2,3.89018e+06
peqt2-eco,eco_cells_added_or_moved,46
peqt2-eco,excepted_endpoints,556
peqt2-eco,exceptions,15
peqt2-eco,hold_slack_ns,0.046589
peqt2-eco,max_delays_ns,8.474
peqt2-eco,period_ns,8.474
peqt2-eco,power_mw,42.2786
peqt2-eco,setup_slack_ns,0.068944
peqt2-eco,synth_cells,41117
peqt2-eco,timed_endpoints,31062
peqt2-eco,wire_length_um,3.97904e+06
