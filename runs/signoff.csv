name,figure,value
nyanza_pfb,bench_cycles_per_frame,704
nyanza_pfb,bench_latency_cycles,1067
nyanza_pfb,bench_latency_spread_cycles,0
nyanza_pfb,bench_sustained_from_ns,142807
nyanza_pfb,bench_sustained_until_ns,265580
nyanza_pfb,cell_area_um2,885333
nyanza_pfb,core_area_um2,2.5775e+06
nyanza_pfb,die_area_um2,2.7526e+06
nyanza_pfb,excepted_endpoints,1482
nyanza_pfb,exceptions,10
nyanza_pfb,hold_slack_ns,0.102795
nyanza_pfb,max_delays_ns,57.518
nyanza_pfb,period_ns,7.102
nyanza_pfb,power_mw,37.0018
nyanza_pfb,setup_slack_ns,1.05845
nyanza_pfb,synth_cells,37408
nyanza_pfb,timed_endpoints,33619
nyanza_pfb,wire_length_um,2.43353e+06
nyanza_pfb_fast,bench_cycles_per_frame,704
nyanza_pfb_fast,bench_latency_cycles,1067
nyanza_pfb_fast,bench_latency_spread_cycles,0
nyanza_pfb_fast,bench_sustained_from_ns,135219
nyanza_pfb_fast,bench_sustained_until_ns,243289
nyanza_pfb_fast,cell_area_um2,885333
nyanza_pfb_fast,core_area_um2,2.5775e+06
nyanza_pfb_fast,die_area_um2,2.7526e+06
nyanza_pfb_fast,excepted_endpoints,1482
nyanza_pfb_fast,exceptions,10
nyanza_pfb_fast,hold_slack_ns,0.102795
nyanza_pfb_fast,max_delays_ns,56.666
nyanza_pfb_fast,period_ns,6.25
nyanza_pfb_fast,power_mw,40.7252
nyanza_pfb_fast,setup_slack_ns,0.206453
nyanza_pfb_fast,synth_cells,37408
nyanza_pfb_fast,timed_endpoints,33619
nyanza_pfb_fast,wire_length_um,2.43353e+06
