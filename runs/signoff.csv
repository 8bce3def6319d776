name,figure,value
limpet_sfb-base,bench_in_msps,39.37
limpet_sfb-base,bench_latency_cycles,8
limpet_sfb-base,bench_out_msps,39.37
limpet_sfb-base,bench_stream_end_ns,342170
limpet_sfb-base,bench_stream_start_ns,264065
limpet_sfb-base,cell_area_um2,186200
limpet_sfb-base,core_area_um2,2.66309e+06
limpet_sfb-base,die_area_um2,2.74138e+06
limpet_sfb-base,excepted_endpoints,962
limpet_sfb-base,exceptions,16
limpet_sfb-base,hold_slack_ns,0.121754
limpet_sfb-base,max_delays_ns,12.7
limpet_sfb-base,period_ns,12.7
limpet_sfb-base,power_mw,114.118
limpet_sfb-base,setup_slack_ns,0.775186
limpet_sfb-base,synth_cells,11020
limpet_sfb-base,timed_endpoints,12198
limpet_sfb-base,wire_length_um,1.3317e+06
limpet_sfb-base_eco1,bench_in_msps,39.37
limpet_sfb-base_eco1,bench_latency_cycles,8
limpet_sfb-base_eco1,bench_out_msps,39.37
limpet_sfb-base_eco1,bench_stream_end_ns,342170
limpet_sfb-base_eco1,bench_stream_start_ns,264065
limpet_sfb-base_eco1,cell_area_um2,187102
limpet_sfb-base_eco1,core_area_um2,2.66309e+06
limpet_sfb-base_eco1,die_area_um2,2.74138e+06
limpet_sfb-base_eco1,excepted_endpoints,970
limpet_sfb-base_eco1,exceptions,16
limpet_sfb-base_eco1,hold_slack_ns,0.114687
limpet_sfb-base_eco1,max_delays_ns,12.7
limpet_sfb-base_eco1,period_ns,12.7
limpet_sfb-base_eco1,power_mw,114.158
limpet_sfb-base_eco1,setup_slack_ns,0.781869
limpet_sfb-base_eco1,synth_cells,11038
limpet_sfb-base_eco1,timed_endpoints,12210
limpet_sfb-base_eco1,wire_length_um,1.34195e+06
limpet_sfb-base_eco2,bench_in_msps,39.37
limpet_sfb-base_eco2,bench_latency_cycles,8
limpet_sfb-base_eco2,bench_out_msps,39.37
limpet_sfb-base_eco2,bench_stream_end_ns,342170
limpet_sfb-base_eco2,bench_stream_start_ns,264065
limpet_sfb-base_eco2,cell_area_um2,187102
limpet_sfb-base_eco2,core_area_um2,2.66309e+06
limpet_sfb-base_eco2,die_area_um2,2.74138e+06
limpet_sfb-base_eco2,excepted_endpoints,978
limpet_sfb-base_eco2,exceptions,16
limpet_sfb-base_eco2,hold_slack_ns,0.11431
limpet_sfb-base_eco2,max_delays_ns,12.7
limpet_sfb-base_eco2,period_ns,12.7
limpet_sfb-base_eco2,power_mw,114.184
limpet_sfb-base_eco2,setup_slack_ns,0.85342
limpet_sfb-base_eco2,synth_cells,11066
limpet_sfb-base_eco2,timed_endpoints,12222
limpet_sfb-base_eco2,wire_length_um,1.34789e+06
limpet_sfb-compact,bench_in_msps,50
limpet_sfb-compact,bench_latency_cycles,10
limpet_sfb-compact,bench_out_msps,50
limpet_sfb-compact,bench_stream_end_ns,321145
limpet_sfb-compact,bench_stream_start_ns,259625
limpet_sfb-compact,cell_area_um2,184528
limpet_sfb-compact,core_area_um2,2.21912e+06
limpet_sfb-compact,die_area_um2,2.28747e+06
limpet_sfb-compact,excepted_endpoints,1460
limpet_sfb-compact,exceptions,16
limpet_sfb-compact,hold_slack_ns,0.130903
limpet_sfb-compact,max_delays_ns,10
limpet_sfb-compact,period_ns,10
limpet_sfb-compact,power_mw,56.7055
limpet_sfb-compact,setup_slack_ns,0.665312
limpet_sfb-compact,synth_cells,12346
limpet_sfb-compact,timed_endpoints,9459
limpet_sfb-compact,wire_length_um,1.19687e+06
limpet_sfb-fast,bench_in_msps,50
limpet_sfb-fast,bench_latency_cycles,10
limpet_sfb-fast,bench_out_msps,50
limpet_sfb-fast,bench_stream_end_ns,321145
limpet_sfb-fast,bench_stream_start_ns,259625
limpet_sfb-fast,cell_area_um2,238604
limpet_sfb-fast,core_area_um2,2.66309e+06
limpet_sfb-fast,die_area_um2,2.74138e+06
limpet_sfb-fast,excepted_endpoints,1494
limpet_sfb-fast,exceptions,16
limpet_sfb-fast,hold_slack_ns,0.11351
limpet_sfb-fast,max_delays_ns,10
limpet_sfb-fast,period_ns,10
limpet_sfb-fast,power_mw,125.286
limpet_sfb-fast,setup_slack_ns,0.406221
limpet_sfb-fast,synth_cells,14958
limpet_sfb-fast,timed_endpoints,13544
limpet_sfb-fast,wire_length_um,1.71071e+06
limpet_sfb-fast_lp,bench_in_msps,50
limpet_sfb-fast_lp,bench_latency_cycles,10
limpet_sfb-fast_lp,bench_out_msps,50
limpet_sfb-fast_lp,bench_stream_end_ns,321145
limpet_sfb-fast_lp,bench_stream_start_ns,259625
limpet_sfb-fast_lp,cell_area_um2,232743
limpet_sfb-fast_lp,core_area_um2,2.66309e+06
limpet_sfb-fast_lp,die_area_um2,2.74138e+06
limpet_sfb-fast_lp,excepted_endpoints,1412
limpet_sfb-fast_lp,exceptions,16
limpet_sfb-fast_lp,hold_slack_ns,0.124888
limpet_sfb-fast_lp,max_delays_ns,10
limpet_sfb-fast_lp,period_ns,10
limpet_sfb-fast_lp,power_mw,90.491
limpet_sfb-fast_lp,setup_slack_ns,0.470903
limpet_sfb-fast_lp,synth_cells,14778
limpet_sfb-fast_lp,timed_endpoints,12767
limpet_sfb-fast_lp,wire_length_um,1.5506e+06
limpet_sfb-final,bench_in_msps,39.37
limpet_sfb-final,bench_latency_cycles,10
limpet_sfb-final,bench_out_msps,39.37
limpet_sfb-final,bench_stream_end_ns,344278
limpet_sfb-final,bench_stream_start_ns,266148
limpet_sfb-final,cell_area_um2,208580
limpet_sfb-final,core_area_um2,2.66309e+06
limpet_sfb-final,die_area_um2,2.74138e+06
limpet_sfb-final,excepted_endpoints,1478
limpet_sfb-final,exceptions,16
limpet_sfb-final,hold_slack_ns,0.131668
limpet_sfb-final,max_delays_ns,12.7
limpet_sfb-final,period_ns,12.7
limpet_sfb-final,power_mw,114.344
limpet_sfb-final,setup_slack_ns,0.802008
limpet_sfb-final,synth_cells,12953
limpet_sfb-final,timed_endpoints,13520
limpet_sfb-final,wire_length_um,1.42661e+06
limpet_sfb-final_eco1,bench_in_msps,39.37
limpet_sfb-final_eco1,bench_latency_cycles,10
limpet_sfb-final_eco1,bench_out_msps,39.37
limpet_sfb-final_eco1,bench_stream_end_ns,344278
limpet_sfb-final_eco1,bench_stream_start_ns,266148
limpet_sfb-final_eco1,cell_area_um2,209503
limpet_sfb-final_eco1,core_area_um2,2.66309e+06
limpet_sfb-final_eco1,die_area_um2,2.74138e+06
limpet_sfb-final_eco1,excepted_endpoints,1486
limpet_sfb-final_eco1,exceptions,16
limpet_sfb-final_eco1,hold_slack_ns,0.130246
limpet_sfb-final_eco1,max_delays_ns,12.7
limpet_sfb-final_eco1,period_ns,12.7
limpet_sfb-final_eco1,power_mw,114.377
limpet_sfb-final_eco1,setup_slack_ns,0.807726
limpet_sfb-final_eco1,synth_cells,13029
limpet_sfb-final_eco1,timed_endpoints,13532
limpet_sfb-final_eco1,wire_length_um,1.43638e+06
limpet_sfb-final_eco2,bench_in_msps,39.37
limpet_sfb-final_eco2,bench_latency_cycles,10
limpet_sfb-final_eco2,bench_out_msps,39.37
limpet_sfb-final_eco2,bench_stream_end_ns,344278
limpet_sfb-final_eco2,bench_stream_start_ns,266148
limpet_sfb-final_eco2,cell_area_um2,209503
limpet_sfb-final_eco2,core_area_um2,2.66309e+06
limpet_sfb-final_eco2,die_area_um2,2.74138e+06
limpet_sfb-final_eco2,excepted_endpoints,1494
limpet_sfb-final_eco2,exceptions,16
limpet_sfb-final_eco2,hold_slack_ns,0.130986
limpet_sfb-final_eco2,max_delays_ns,12.7
limpet_sfb-final_eco2,period_ns,12.7
limpet_sfb-final_eco2,power_mw,114.403
limpet_sfb-final_eco2,setup_slack_ns,0.804956
limpet_sfb-final_eco2,synth_cells,13036
limpet_sfb-final_eco2,timed_endpoints,13544
limpet_sfb-final_eco2,wire_length_um,1.44225e+06
