name,figure,value
nyanza_pfb,bench_cycles_per_frame,704
nyanza_pfb,bench_latency_cycles,1067
nyanza_pfb,bench_latency_spread_cycles,0
nyanza_pfb,bench_sustained_from_ns,142807
nyanza_pfb,bench_sustained_until_ns,265580
nyanza_pfb,cell_area_um2,883001
nyanza_pfb,core_area_um2,2.5775e+06
nyanza_pfb,die_area_um2,2.7526e+06
nyanza_pfb,excepted_endpoints,16964
nyanza_pfb,exceptions,9
nyanza_pfb,hold_slack_ns,0.104619
nyanza_pfb,max_delays_ns,57.518
nyanza_pfb,period_ns,7.102
nyanza_pfb,power_mw,37.0192
nyanza_pfb,setup_slack_ns,0.919281
nyanza_pfb,synth_cells,37408
nyanza_pfb,timed_endpoints,41360
nyanza_pfb,wire_length_um,2.45787e+06
nyanza_pfb_compact,bench_cycles_per_frame,704
nyanza_pfb_compact,bench_latency_cycles,1067
nyanza_pfb_compact,bench_latency_spread_cycles,0
nyanza_pfb_compact,bench_sustained_from_ns,142807
nyanza_pfb_compact,bench_sustained_until_ns,265580
nyanza_pfb_compact,cell_area_um2,880918
nyanza_pfb_compact,core_area_um2,1.79453e+06
nyanza_pfb_compact,die_area_um2,2.16884e+06
nyanza_pfb_compact,excepted_endpoints,16964
nyanza_pfb_compact,exceptions,9
nyanza_pfb_compact,hold_slack_ns,0.04701
nyanza_pfb_compact,max_delays_ns,57.518
nyanza_pfb_compact,period_ns,7.102
nyanza_pfb_compact,power_mw,36.6039
nyanza_pfb_compact,setup_slack_ns,0.637237
nyanza_pfb_compact,synth_cells,37408
nyanza_pfb_compact,timed_endpoints,41360
nyanza_pfb_compact,wire_length_um,2.26605e+06
nyanza_pfb_compact_eco,bench_cycles_per_frame,704
nyanza_pfb_compact_eco,bench_latency_cycles,1067
nyanza_pfb_compact_eco,bench_latency_spread_cycles,0
nyanza_pfb_compact_eco,bench_sustained_from_ns,142807
nyanza_pfb_compact_eco,bench_sustained_until_ns,265580
nyanza_pfb_compact_eco,cell_area_um2,880918
nyanza_pfb_compact_eco,core_area_um2,1.79453e+06
nyanza_pfb_compact_eco,die_area_um2,2.16884e+06
nyanza_pfb_compact_eco,excepted_endpoints,16972
nyanza_pfb_compact_eco,exceptions,9
nyanza_pfb_compact_eco,hold_slack_ns,0.047041
nyanza_pfb_compact_eco,max_delays_ns,57.518
nyanza_pfb_compact_eco,period_ns,7.102
nyanza_pfb_compact_eco,power_mw,36.6237
nyanza_pfb_compact_eco,setup_slack_ns,0.636831
nyanza_pfb_compact_eco,synth_cells,37375
nyanza_pfb_compact_eco,timed_endpoints,41374
nyanza_pfb_compact_eco,wire_length_um,2.27015e+06
nyanza_pfb_eco,bench_cycles_per_frame,704
nyanza_pfb_eco,bench_latency_cycles,1067
nyanza_pfb_eco,bench_latency_spread_cycles,0
nyanza_pfb_eco,bench_sustained_from_ns,142807
nyanza_pfb_eco,bench_sustained_until_ns,265580
nyanza_pfb_eco,cell_area_um2,883001
nyanza_pfb_eco,core_area_um2,2.5775e+06
nyanza_pfb_eco,die_area_um2,2.7526e+06
nyanza_pfb_eco,excepted_endpoints,16972
nyanza_pfb_eco,exceptions,9
nyanza_pfb_eco,hold_slack_ns,0.104617
nyanza_pfb_eco,max_delays_ns,57.518
nyanza_pfb_eco,period_ns,7.102
nyanza_pfb_eco,power_mw,37.036
nyanza_pfb_eco,setup_slack_ns,0.919281
nyanza_pfb_eco,synth_cells,37375
nyanza_pfb_eco,timed_endpoints,41374
nyanza_pfb_eco,wire_length_um,2.46134e+06
nyanza_pfb_eco_fast,bench_cycles_per_frame,704
nyanza_pfb_eco_fast,bench_latency_cycles,1067
nyanza_pfb_eco_fast,bench_latency_spread_cycles,0
nyanza_pfb_eco_fast,bench_sustained_from_ns,135219
nyanza_pfb_eco_fast,bench_sustained_until_ns,243289
nyanza_pfb_eco_fast,cell_area_um2,883001
nyanza_pfb_eco_fast,core_area_um2,2.5775e+06
nyanza_pfb_eco_fast,die_area_um2,2.7526e+06
nyanza_pfb_eco_fast,excepted_endpoints,16972
nyanza_pfb_eco_fast,exceptions,9
nyanza_pfb_eco_fast,hold_slack_ns,0.104617
nyanza_pfb_eco_fast,max_delays_ns,56.666
nyanza_pfb_eco_fast,period_ns,6.25
nyanza_pfb_eco_fast,power_mw,40.7555
nyanza_pfb_eco_fast,setup_slack_ns,0.06728
nyanza_pfb_eco_fast,synth_cells,37375
nyanza_pfb_eco_fast,timed_endpoints,41374
nyanza_pfb_eco_fast,wire_length_um,2.46134e+06
nyanza_pfb_fast,bench_cycles_per_frame,704
nyanza_pfb_fast,bench_latency_cycles,1067
nyanza_pfb_fast,bench_latency_spread_cycles,0
nyanza_pfb_fast,bench_sustained_from_ns,135219
nyanza_pfb_fast,bench_sustained_until_ns,243289
nyanza_pfb_fast,cell_area_um2,883001
nyanza_pfb_fast,core_area_um2,2.5775e+06
nyanza_pfb_fast,die_area_um2,2.7526e+06
nyanza_pfb_fast,excepted_endpoints,16964
nyanza_pfb_fast,exceptions,9
nyanza_pfb_fast,hold_slack_ns,0.104619
nyanza_pfb_fast,max_delays_ns,56.666
nyanza_pfb_fast,period_ns,6.25
nyanza_pfb_fast,power_mw,40.7364
nyanza_pfb_fast,setup_slack_ns,0.06728
nyanza_pfb_fast,synth_cells,37408
nyanza_pfb_fast,timed_endpoints,41360
nyanza_pfb_fast,wire_length_um,2.45787e+06
