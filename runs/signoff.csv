name,figure,value
sob,bench_ideal_out_bits_per_cycle,255.5
sob,bench_in_bits_per_cycle,256
sob,bench_out_bits_per_cycle,255.4
sob,bench_storage_fill_cycles,738
sob,bench_token_forward_qtr_cycles,2
sob,cell_area_um2,21976.7
sob,core_area_um2,58508.7
sob,die_area_um2,60760
sob,excepted_endpoints,28
sob,exceptions,14
sob,hold_slack_ns,0.009515
sob,max_delays_ns,6.601
sob,period_ns,0.943
sob,power_mw,77.605
sob,setup_slack_ns,0.018414
sob,synth_cells,127333
sob,timed_endpoints,116284
sob,wire_length_um,1.35938e+06
sob16,bench_ideal_out_bits_per_cycle,255.5
sob16,bench_in_bits_per_cycle,256
sob16,bench_out_bits_per_cycle,255.4
sob16,bench_storage_fill_cycles,921
sob16,bench_token_forward_qtr_cycles,2
sob16,cell_area_um2,23211.4
sob16,core_area_um2,68864.2
sob16,die_area_um2,71232
sob16,excepted_endpoints,28
sob16,exceptions,14
sob16,hold_slack_ns,0.005222
sob16,max_delays_ns,6.601
sob16,period_ns,0.943
sob16,power_mw,85.1143
sob16,setup_slack_ns,0.008271
sob16,synth_cells,131212
sob16,timed_endpoints,121548
sob16,wire_length_um,1.51041e+06
sob_eco,bench_ideal_out_bits_per_cycle,255.5
sob_eco,bench_in_bits_per_cycle,256
sob_eco,bench_out_bits_per_cycle,255.4
sob_eco,bench_storage_fill_cycles,735
sob_eco,bench_token_forward_qtr_cycles,2
sob_eco,cell_area_um2,21657.8
sob_eco,core_area_um2,58508.7
sob_eco,die_area_um2,60760
sob_eco,excepted_endpoints,28
sob_eco,exceptions,14
sob_eco,hold_slack_ns,0.006585
sob_eco,max_delays_ns,6.601
sob_eco,period_ns,0.943
sob_eco,power_mw,75.373
sob_eco,setup_slack_ns,0.012185
sob_eco,synth_cells,124604
sob_eco,timed_endpoints,115672
sob_eco,wire_length_um,1.19639e+06
