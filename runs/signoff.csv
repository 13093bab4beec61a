name,figure,value
irf_carrier,bench_cycles,51254
irf_carrier,bench_idle_end_ns,371294
irf_carrier,bench_idle_start_ns,24074
irf_carrier,bench_latency_cycles,19
irf_carrier,bench_sustained_end_ns,593052
irf_carrier,bench_sustained_start_ns,71585
irf_carrier,bench_throughput_pct,100
irf_carrier,cell_area_um2,148046
irf_carrier,core_area_um2,284313
irf_carrier,die_area_um2,2.33593e+06
irf_carrier,excepted_endpoints,380
irf_carrier,exceptions,5
irf_carrier,hold_slack_ns,0.076588
irf_carrier,max_delays_ns,5
irf_carrier,period_ns,11.574
irf_carrier,power_mw,48.1226
irf_carrier,setup_slack_ns,1.74366
irf_carrier,synth_cells,4410
irf_carrier,timed_endpoints,8015
irf_carrier,wire_length_um,610987
irf_carrier_108,bench_cycles,51254
irf_carrier_108,bench_idle_end_ns,297061
irf_carrier_108,bench_idle_start_ns,19261
irf_carrier_108,bench_latency_cycles,19
irf_carrier_108,bench_sustained_end_ns,474482
irf_carrier_108,bench_sustained_start_ns,57273
irf_carrier_108,bench_throughput_pct,100
irf_carrier_108,cell_area_um2,154806
irf_carrier_108,core_area_um2,284313
irf_carrier_108,die_area_um2,2.33593e+06
irf_carrier_108,excepted_endpoints,414
irf_carrier_108,exceptions,5
irf_carrier_108,hold_slack_ns,0.081256
irf_carrier_108,max_delays_ns,5
irf_carrier_108,period_ns,9.259
irf_carrier_108,power_mw,60.4043
irf_carrier_108,setup_slack_ns,0.448686
irf_carrier_108,synth_cells,4412
irf_carrier_108,timed_endpoints,8100
irf_carrier_108,wire_length_um,642308
irf_top,bench_cycles,51254
irf_top,bench_idle_end_ns,371294
irf_top,bench_idle_start_ns,24074
irf_top,bench_latency_cycles,19
irf_top,bench_sustained_end_ns,593052
irf_top,bench_sustained_start_ns,71585
irf_top,bench_throughput_pct,100
irf_top,cell_area_um2,636439
irf_top,core_area_um2,1.12416e+07
irf_top,die_area_um2,1.12972e+07
irf_top,excepted_endpoints,970
irf_top,exceptions,5
irf_top,hold_slack_ns,0.127591
irf_top,max_delays_ns,10
irf_top,period_ns,11.574
irf_top,power_mw,200.044
irf_top,setup_slack_ns,4.35921
irf_top,synth_cells,15254
irf_top,timed_endpoints,38232
irf_top,wire_length_um,2.0088e+06
irf_top_108,bench_cycles,51254
irf_top_108,bench_idle_end_ns,297061
irf_top_108,bench_idle_start_ns,19261
irf_top_108,bench_latency_cycles,19
irf_top_108,bench_sustained_end_ns,474482
irf_top_108,bench_sustained_start_ns,57273
irf_top_108,bench_throughput_pct,100
irf_top_108,cell_area_um2,653797
irf_top_108,core_area_um2,1.12416e+07
irf_top_108,die_area_um2,1.12972e+07
irf_top_108,excepted_endpoints,1160
irf_top_108,exceptions,5
irf_top_108,hold_slack_ns,0.124315
irf_top_108,max_delays_ns,9
irf_top_108,period_ns,9.259
irf_top_108,power_mw,252.536
irf_top_108,setup_slack_ns,1.56583
irf_top_108,synth_cells,15476
irf_top_108,timed_endpoints,38739
irf_top_108,wire_length_um,2.12303e+06
irf_top_sum_mask,bench_cycles,51254
irf_top_sum_mask,bench_idle_end_ns,371294
irf_top_sum_mask,bench_idle_start_ns,24074
irf_top_sum_mask,bench_latency_cycles,19
irf_top_sum_mask,bench_sustained_end_ns,593052
irf_top_sum_mask,bench_sustained_start_ns,71585
irf_top_sum_mask,bench_throughput_pct,100
irf_top_sum_mask,cell_area_um2,638986
irf_top_sum_mask,core_area_um2,1.12416e+07
irf_top_sum_mask,die_area_um2,1.12972e+07
irf_top_sum_mask,excepted_endpoints,1002
irf_top_sum_mask,exceptions,5
irf_top_sum_mask,hold_slack_ns,0.130147
irf_top_sum_mask,max_delays_ns,10
irf_top_sum_mask,period_ns,11.574
irf_top_sum_mask,power_mw,200.188
irf_top_sum_mask,setup_slack_ns,3.51887
irf_top_sum_mask,synth_cells,15395
irf_top_sum_mask,timed_endpoints,38344
irf_top_sum_mask,wire_length_um,2.06851e+06
irf_top_108_clear,bench_cycles,51254
irf_top_108_clear,bench_idle_end_ns,297061
irf_top_108_clear,bench_idle_start_ns,19261
irf_top_108_clear,bench_latency_cycles,19
irf_top_108_clear,bench_sustained_end_ns,474482
irf_top_108_clear,bench_sustained_start_ns,57273
irf_top_108_clear,bench_throughput_pct,100
irf_top_108_clear,cell_area_um2,653797
irf_top_108_clear,core_area_um2,1.12416e+07
irf_top_108_clear,die_area_um2,1.12972e+07
irf_top_108_clear,excepted_endpoints,1160
irf_top_108_clear,exceptions,5
irf_top_108_clear,hold_slack_ns,0.124315
irf_top_108_clear,max_delays_ns,9
irf_top_108_clear,period_ns,9.259
irf_top_108_clear,power_mw,252.538
irf_top_108_clear,setup_slack_ns,1.56673
irf_top_108_clear,synth_cells,15413
irf_top_108_clear,timed_endpoints,38747
irf_top_108_clear,wire_length_um,2.12811e+06
irf_carrier_2k,bench_cycles,25654
irf_carrier_2k,bench_idle_end_ns,359442
irf_carrier_2k,bench_idle_start_ns,12222
irf_carrier_2k,bench_latency_cycles,19
irf_carrier_2k,bench_sustained_end_ns,296757
irf_carrier_2k,bench_sustained_start_ns,36030
irf_carrier_2k,bench_throughput_pct,100
irf_carrier_2k,cell_area_um2,151722
irf_carrier_2k,core_area_um2,290362
irf_carrier_2k,die_area_um2,1.40763e+06
irf_carrier_2k,excepted_endpoints,404
irf_carrier_2k,exceptions,5
irf_carrier_2k,hold_slack_ns,0.072597
irf_carrier_2k,max_delays_ns,5
irf_carrier_2k,period_ns,11.574
irf_carrier_2k,power_mw,38.1471
irf_carrier_2k,setup_slack_ns,2.23647
irf_carrier_2k,synth_cells,4372
irf_carrier_2k,timed_endpoints,8040
irf_carrier_2k,wire_length_um,602026
irf_top_2k,bench_cycles,25654
irf_top_2k,bench_idle_end_ns,359442
irf_top_2k,bench_idle_start_ns,12222
irf_top_2k,bench_latency_cycles,19
irf_top_2k,bench_sustained_end_ns,296757
irf_top_2k,bench_sustained_start_ns,36030
irf_top_2k,bench_throughput_pct,100
irf_top_2k,cell_area_um2,653565
irf_top_2k,core_area_um2,7.66235e+06
irf_top_2k,die_area_um2,7.7234e+06
irf_top_2k,excepted_endpoints,1174
irf_top_2k,exceptions,5
irf_top_2k,hold_slack_ns,0.120625
irf_top_2k,max_delays_ns,10
irf_top_2k,period_ns,11.574
irf_top_2k,power_mw,161.061
irf_top_2k,setup_slack_ns,3.87183
irf_top_2k,synth_cells,15411
irf_top_2k,timed_endpoints,38782
irf_top_2k,wire_length_um,2.16202e+06
