name,figure,value
peqt-base,bench_symbol_cycles,220
peqt-base,cell_area_um2,611442
peqt-base,core_area_um2,3.09859e+06
peqt-base,die_area_um2,3.17698e+06
peqt-base,excepted_endpoints,556
peqt-base,exceptions,15
peqt-base,hold_slack_ns,0.055835
peqt-base,max_delays_ns,8.474
peqt-base,period_ns,8.474
peqt-base,power_mw,25.1041
peqt-base,setup_slack_ns,0.280703
peqt-base,synth_cells,30756
peqt-base,timed_endpoints,24214
peqt-base,wire_length_um,2.56946e+06
peqt-base-m1,bench_symbol_cycles,220
peqt-base-m1,cell_area_um2,611442
peqt-base-m1,core_area_um2,3.09859e+06
peqt-base-m1,die_area_um2,3.17698e+06
peqt-base-m1,excepted_endpoints,556
peqt-base-m1,exceptions,15
peqt-base-m1,hold_slack_ns,0.055835
peqt-base-m1,max_delays_ns,8.474
peqt-base-m1,period_ns,8.474
peqt-base-m1,power_mw,25.1042
peqt-base-m1,setup_slack_ns,0.280703
peqt-base-m1,synth_cells,30737
peqt-base-m1,timed_endpoints,24214
peqt-base-m1,wire_length_um,2.57029e+06
peqt-eco,bench_symbol_cycles,220
peqt-eco,cell_area_um2,611993
peqt-eco,core_area_um2,3.09859e+06
peqt-eco,die_area_um2,3.17698e+06
peqt-eco,eco_cells_added_or_moved,46
peqt-eco,excepted_endpoints,556
peqt-eco,exceptions,15
peqt-eco,hold_slack_ns,0.055824
peqt-eco,max_delays_ns,8.474
peqt-eco,period_ns,8.474
peqt-eco,power_mw,25.1242
peqt-eco,setup_slack_ns,0.280703
peqt-eco,synth_cells,30713
peqt-eco,timed_endpoints,24224
peqt-eco,wire_length_um,2.57194e+06
peqt-eco-m1,bench_symbol_cycles,220
peqt-eco-m1,cell_area_um2,611993
peqt-eco-m1,core_area_um2,3.09859e+06
peqt-eco-m1,die_area_um2,3.17698e+06
peqt-eco-m1,excepted_endpoints,556
peqt-eco-m1,exceptions,15
peqt-eco-m1,hold_slack_ns,0.055824
peqt-eco-m1,max_delays_ns,8.474
peqt-eco-m1,period_ns,8.474
peqt-eco-m1,power_mw,25.1243
peqt-eco-m1,setup_slack_ns,0.280703
peqt-eco-m1,synth_cells,30728
peqt-eco-m1,timed_endpoints,24224
peqt-eco-m1,wire_length_um,2.57276e+06
peqt2-base,bench_symbol_cycles,125
peqt2-base,cell_area_um2,826922
peqt2-base,core_area_um2,3.80338e+06
peqt2-base,die_area_um2,3.89018e+06
peqt2-base,excepted_endpoints,556
peqt2-base,exceptions,15
peqt2-base,hold_slack_ns,0.036056
peqt2-base,max_delays_ns,8.474
peqt2-base,period_ns,8.474
peqt2-base,power_mw,42.1573
peqt2-base,setup_slack_ns,0.196384
peqt2-base,synth_cells,41056
peqt2-base,timed_endpoints,31052
peqt2-base,wire_length_um,4.00846e+06
peqt2-eco,bench_symbol_cycles,125
peqt2-eco,cell_area_um2,827468
peqt2-eco,core_area_um2,3.80338e+06
peqt2-eco,die_area_um2,3.89018e+06
peqt2-eco,eco_cells_added_or_moved,46
peqt2-eco,excepted_endpoints,556
peqt2-eco,exceptions,15
peqt2-eco,hold_slack_ns,0.036056
peqt2-eco,max_delays_ns,8.474
peqt2-eco,period_ns,8.474
peqt2-eco,power_mw,42.1692
peqt2-eco,setup_slack_ns,0.196385
peqt2-eco,synth_cells,41123
peqt2-eco,timed_endpoints,31062
peqt2-eco,wire_length_um,4.01002e+06
