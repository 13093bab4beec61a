name,figure,value
irf_carrier,bench_cycles,51254
irf_carrier,bench_idle_end_ns,371294
irf_carrier,bench_idle_start_ns,24074
irf_carrier,bench_latency_cycles,19
irf_carrier,bench_sustained_end_ns,593052
irf_carrier,bench_sustained_start_ns,71585
irf_carrier,bench_throughput_pct,100
irf_carrier,cell_area_um2,149227
irf_carrier,core_area_um2,284313
irf_carrier,die_area_um2,2.33593e+06
irf_carrier,excepted_endpoints,382
irf_carrier,exceptions,5
irf_carrier,hold_slack_ns,0.10064
irf_carrier,max_delays_ns,5
irf_carrier,period_ns,11.574
irf_carrier,power_mw,48.3797
irf_carrier,setup_slack_ns,1.79291
irf_carrier,synth_cells,4470
irf_carrier,timed_endpoints,8022
irf_carrier,wire_length_um,618937
irf_carrier_108,bench_cycles,51254
irf_carrier_108,bench_idle_end_ns,297061
irf_carrier_108,bench_idle_start_ns,19261
irf_carrier_108,bench_latency_cycles,19
irf_carrier_108,bench_sustained_end_ns,474482
irf_carrier_108,bench_sustained_start_ns,57273
irf_carrier_108,bench_throughput_pct,100
irf_carrier_108,cell_area_um2,154592
irf_carrier_108,core_area_um2,284313
irf_carrier_108,die_area_um2,2.33593e+06
irf_carrier_108,excepted_endpoints,416
irf_carrier_108,exceptions,5
irf_carrier_108,hold_slack_ns,0.089728
irf_carrier_108,max_delays_ns,5
irf_carrier_108,period_ns,9.259
irf_carrier_108,power_mw,60.4664
irf_carrier_108,setup_slack_ns,0.442239
irf_carrier_108,synth_cells,4447
irf_carrier_108,timed_endpoints,8107
irf_carrier_108,wire_length_um,635495
irf_carrier_2k,bench_cycles,25654
irf_carrier_2k,bench_idle_end_ns,359442
irf_carrier_2k,bench_idle_start_ns,12222
irf_carrier_2k,bench_latency_cycles,19
irf_carrier_2k,bench_sustained_end_ns,296757
irf_carrier_2k,bench_sustained_start_ns,36030
irf_carrier_2k,bench_throughput_pct,100
irf_carrier_2k,cell_area_um2,153545
irf_carrier_2k,core_area_um2,290362
irf_carrier_2k,die_area_um2,1.40763e+06
irf_carrier_2k,excepted_endpoints,406
irf_carrier_2k,exceptions,5
irf_carrier_2k,hold_slack_ns,0.071623
irf_carrier_2k,max_delays_ns,5
irf_carrier_2k,period_ns,11.574
irf_carrier_2k,power_mw,38.1917
irf_carrier_2k,setup_slack_ns,2.95236
irf_carrier_2k,synth_cells,4425
irf_carrier_2k,timed_endpoints,8047
irf_carrier_2k,wire_length_um,612677
irf_top,bench_cycles,51254
irf_top,bench_idle_end_ns,371294
irf_top,bench_idle_start_ns,24074
irf_top,bench_latency_cycles,19
irf_top,bench_sustained_end_ns,593052
irf_top,bench_sustained_start_ns,71585
irf_top,bench_throughput_pct,100
irf_top,cell_area_um2,632972
irf_top,core_area_um2,1.12416e+07
irf_top,die_area_um2,1.12972e+07
irf_top,excepted_endpoints,970
irf_top,exceptions,5
irf_top,hold_slack_ns,0.122111
irf_top,max_delays_ns,10
irf_top,period_ns,11.574
irf_top,power_mw,201
irf_top,setup_slack_ns,3.47858
irf_top,synth_cells,15226
irf_top,timed_endpoints,38232
irf_top,wire_length_um,1.88558e+06
irf_top_108,bench_cycles,51254
irf_top_108,bench_idle_end_ns,297061
irf_top_108,bench_idle_start_ns,19261
irf_top_108,bench_latency_cycles,19
irf_top_108,bench_sustained_end_ns,474482
irf_top_108,bench_sustained_start_ns,57273
irf_top_108,bench_throughput_pct,100
irf_top_108,cell_area_um2,659567
irf_top_108,core_area_um2,1.12416e+07
irf_top_108,die_area_um2,1.12972e+07
irf_top_108,excepted_endpoints,1158
irf_top_108,exceptions,5
irf_top_108,hold_slack_ns,0.128364
irf_top_108,max_delays_ns,9
irf_top_108,period_ns,9.259
irf_top_108,power_mw,252.57
irf_top_108,setup_slack_ns,1.61937
irf_top_108,synth_cells,15390
irf_top_108,timed_endpoints,38734
irf_top_108,wire_length_um,2.14016e+06
irf_top_108_clear,bench_cycles,51254
irf_top_108_clear,bench_idle_end_ns,297061
irf_top_108_clear,bench_idle_start_ns,19261
irf_top_108_clear,bench_latency_cycles,19
irf_top_108_clear,bench_sustained_end_ns,474482
irf_top_108_clear,bench_sustained_start_ns,57273
irf_top_108_clear,bench_throughput_pct,100
irf_top_108_clear,cell_area_um2,659567
irf_top_108_clear,core_area_um2,1.12416e+07
irf_top_108_clear,die_area_um2,1.12972e+07
irf_top_108_clear,excepted_endpoints,1158
irf_top_108_clear,exceptions,5
irf_top_108_clear,hold_slack_ns,0.128364
irf_top_108_clear,max_delays_ns,9
irf_top_108_clear,period_ns,9.259
irf_top_108_clear,power_mw,252.572
irf_top_108_clear,setup_slack_ns,1.61885
irf_top_108_clear,synth_cells,15395
irf_top_108_clear,timed_endpoints,38742
irf_top_108_clear,wire_length_um,2.14519e+06
irf_top_2k,bench_cycles,25654
irf_top_2k,bench_idle_end_ns,359442
irf_top_2k,bench_idle_start_ns,12222
irf_top_2k,bench_latency_cycles,19
irf_top_2k,bench_sustained_end_ns,296757
irf_top_2k,bench_sustained_start_ns,36030
irf_top_2k,bench_throughput_pct,100
irf_top_2k,cell_area_um2,652718
irf_top_2k,core_area_um2,7.66235e+06
irf_top_2k,die_area_um2,7.7234e+06
irf_top_2k,excepted_endpoints,1168
irf_top_2k,exceptions,5
irf_top_2k,hold_slack_ns,0.134492
irf_top_2k,max_delays_ns,10
irf_top_2k,period_ns,11.574
irf_top_2k,power_mw,161.204
irf_top_2k,setup_slack_ns,2.73856
irf_top_2k,synth_cells,15419
irf_top_2k,timed_endpoints,38767
irf_top_2k,wire_length_um,2.11489e+06
irf_top_sum_mask,bench_cycles,51254
irf_top_sum_mask,bench_idle_end_ns,371294
irf_top_sum_mask,bench_idle_start_ns,24074
irf_top_sum_mask,bench_latency_cycles,19
irf_top_sum_mask,bench_sustained_end_ns,593052
irf_top_sum_mask,bench_sustained_start_ns,71585
irf_top_sum_mask,bench_throughput_pct,100
irf_top_sum_mask,cell_area_um2,635461
irf_top_sum_mask,core_area_um2,1.12416e+07
irf_top_sum_mask,die_area_um2,1.12972e+07
irf_top_sum_mask,excepted_endpoints,1002
irf_top_sum_mask,exceptions,5
irf_top_sum_mask,hold_slack_ns,0.125565
irf_top_sum_mask,max_delays_ns,10
irf_top_sum_mask,period_ns,11.574
irf_top_sum_mask,power_mw,201.133
irf_top_sum_mask,setup_slack_ns,3.23252
irf_top_sum_mask,synth_cells,15373
irf_top_sum_mask,timed_endpoints,38344
irf_top_sum_mask,wire_length_um,1.9414e+06
