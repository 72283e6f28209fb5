name,figure,value
bin_slice,bench_accept_pct,100
bin_slice,bench_release_pct,99.63
bin_slice,bench_state_close_pct,97.56
bin_slice,cell_area_um2,3149.11
bin_slice,core_area_um2,8494.05
bin_slice,die_area_um2,8903.1
bin_slice,excepted_endpoints,0
bin_slice,exceptions,2
bin_slice,hold_slack_ns,0.00625
bin_slice,period_ns,1.176
bin_slice,power_mw,19.2055
bin_slice,setup_slack_ns,0.065044
bin_slice,synth_cells,14112
bin_slice,timed_endpoints,21488
bin_slice,wire_length_um,105514
bin_slice-drop,bench_accept_pct,100
bin_slice-drop,bench_release_pct,99.63
bin_slice-drop,bench_state_close_pct,52.82
bin_slice-drop,bench_state_span_pct,99.8
bin_slice-drop,cell_area_um2,3452.41
bin_slice-drop,core_area_um2,8494.05
bin_slice-drop,die_area_um2,8903.1
bin_slice-drop,excepted_endpoints,0
bin_slice-drop,exceptions,2
bin_slice-drop,hold_slack_ns,0.008009
bin_slice-drop,period_ns,1.176
bin_slice-drop,power_mw,19.0083
bin_slice-drop,setup_slack_ns,0.075167
bin_slice-drop,synth_cells,15663
bin_slice-drop,timed_endpoints,23588
bin_slice-drop,wire_length_um,121548
bin_slice_1ghz,bench_accept_pct,100
bin_slice_1ghz,bench_release_pct,99.63
bin_slice_1ghz,bench_state_close_pct,97.56
bin_slice_1ghz,cell_area_um2,3143.75
bin_slice_1ghz,core_area_um2,8494.05
bin_slice_1ghz,die_area_um2,8903.1
bin_slice_1ghz,excepted_endpoints,0
bin_slice_1ghz,exceptions,2
bin_slice_1ghz,hold_slack_ns,0.009152
bin_slice_1ghz,period_ns,1
bin_slice_1ghz,power_mw,20.6955
bin_slice_1ghz,setup_slack_ns,0.042504
bin_slice_1ghz,synth_cells,14047
bin_slice_1ghz,timed_endpoints,21488
bin_slice_1ghz,wire_length_um,106624
bin_slice_1ghz-drop,bench_accept_pct,100
bin_slice_1ghz-drop,bench_release_pct,99.63
bin_slice_1ghz-drop,bench_state_close_pct,52.82
bin_slice_1ghz-drop,bench_state_span_pct,99.8
bin_slice_1ghz-drop,cell_area_um2,3447.86
bin_slice_1ghz-drop,core_area_um2,8494.05
bin_slice_1ghz-drop,die_area_um2,8903.1
bin_slice_1ghz-drop,excepted_endpoints,0
bin_slice_1ghz-drop,exceptions,2
bin_slice_1ghz-drop,hold_slack_ns,0.008011
bin_slice_1ghz-drop,period_ns,1
bin_slice_1ghz-drop,power_mw,20.7248
bin_slice_1ghz-drop,setup_slack_ns,0.04052
bin_slice_1ghz-drop,synth_cells,15791
bin_slice_1ghz-drop,timed_endpoints,23588
bin_slice_1ghz-drop,wire_length_um,120989
kingfisher_bin,bench_accept_pct,100
kingfisher_bin,bench_release_pct,99.63
kingfisher_bin,bench_state_close_pct,97.56
kingfisher_bin,cell_area_um2,6065.64
kingfisher_bin,core_area_um2,107965
kingfisher_bin,die_area_um2,109554
kingfisher_bin,excepted_endpoints,1728
kingfisher_bin,exceptions,14
kingfisher_bin,hold_slack_ns,0.007823
kingfisher_bin,max_delays_ns,1.176
kingfisher_bin,period_ns,1.176
kingfisher_bin,power_mw,166.022
kingfisher_bin,setup_slack_ns,0.06971
kingfisher_bin,synth_cells,21253
kingfisher_bin,timed_endpoints,44294
kingfisher_bin,wire_length_um,571209
kingfisher_bin-drop,bench_accept_pct,100
kingfisher_bin-drop,bench_release_pct,99.63
kingfisher_bin-drop,bench_state_close_pct,52.82
kingfisher_bin-drop,bench_state_span_pct,99.8
kingfisher_bin-drop,cell_area_um2,6269.27
kingfisher_bin-drop,core_area_um2,107965
kingfisher_bin-drop,die_area_um2,109554
kingfisher_bin-drop,excepted_endpoints,1728
kingfisher_bin-drop,exceptions,14
kingfisher_bin-drop,hold_slack_ns,0.010778
kingfisher_bin-drop,max_delays_ns,1.176
kingfisher_bin-drop,period_ns,1.176
kingfisher_bin-drop,power_mw,164.917
kingfisher_bin-drop,setup_slack_ns,0.119635
kingfisher_bin-drop,synth_cells,21142
kingfisher_bin-drop,timed_endpoints,44422
kingfisher_bin-drop,wire_length_um,573939
kingfisher_bin-drop-eco1,bench_accept_pct,100
kingfisher_bin-drop-eco1,bench_release_pct,99.63
kingfisher_bin-drop-eco1,bench_state_close_pct,52.82
kingfisher_bin-drop-eco1,bench_state_span_pct,99.8
kingfisher_bin-drop-eco1,cell_area_um2,6156.68
kingfisher_bin-drop-eco1,core_area_um2,107965
kingfisher_bin-drop-eco1,die_area_um2,109554
kingfisher_bin-drop-eco1,excepted_endpoints,1728
kingfisher_bin-drop-eco1,exceptions,14
kingfisher_bin-drop-eco1,hold_slack_ns,0.01194
kingfisher_bin-drop-eco1,max_delays_ns,1.176
kingfisher_bin-drop-eco1,period_ns,1.176
kingfisher_bin-drop-eco1,power_mw,275.997
kingfisher_bin-drop-eco1,setup_slack_ns,0.124538
kingfisher_bin-drop-eco1,synth_cells,21359
kingfisher_bin-drop-eco1,timed_endpoints,44412
kingfisher_bin-drop-eco1,wire_length_um,561324
kingfisher_bin_1ghz,bench_accept_pct,100
kingfisher_bin_1ghz,bench_release_pct,99.63
kingfisher_bin_1ghz,bench_state_close_pct,97.56
kingfisher_bin_1ghz,cell_area_um2,6193.41
kingfisher_bin_1ghz,core_area_um2,107965
kingfisher_bin_1ghz,die_area_um2,109554
kingfisher_bin_1ghz,excepted_endpoints,1728
kingfisher_bin_1ghz,exceptions,14
kingfisher_bin_1ghz,hold_slack_ns,0.008719
kingfisher_bin_1ghz,max_delays_ns,1
kingfisher_bin_1ghz,period_ns,1
kingfisher_bin_1ghz,power_mw,180.71
kingfisher_bin_1ghz,setup_slack_ns,0.032126
kingfisher_bin_1ghz,synth_cells,23581
kingfisher_bin_1ghz,timed_endpoints,44426
kingfisher_bin_1ghz,wire_length_um,584709
kingfisher_bin_1ghz-drop,bench_accept_pct,100
kingfisher_bin_1ghz-drop,bench_release_pct,99.63
kingfisher_bin_1ghz-drop,bench_state_close_pct,52.82
kingfisher_bin_1ghz-drop,bench_state_span_pct,99.8
kingfisher_bin_1ghz-drop,cell_area_um2,6272.59
kingfisher_bin_1ghz-drop,core_area_um2,107965
kingfisher_bin_1ghz-drop,die_area_um2,109554
kingfisher_bin_1ghz-drop,excepted_endpoints,1728
kingfisher_bin_1ghz-drop,exceptions,14
kingfisher_bin_1ghz-drop,hold_slack_ns,0.007613
kingfisher_bin_1ghz-drop,max_delays_ns,1
kingfisher_bin_1ghz-drop,period_ns,1
kingfisher_bin_1ghz-drop,power_mw,181.161
kingfisher_bin_1ghz-drop,setup_slack_ns,0.040385
kingfisher_bin_1ghz-drop,synth_cells,24576
kingfisher_bin_1ghz-drop,timed_endpoints,44554
kingfisher_bin_1ghz-drop,wire_length_um,588682
kingfisher_bin_1ghz-drop-eco1,bench_accept_pct,100
kingfisher_bin_1ghz-drop-eco1,bench_release_pct,99.63
kingfisher_bin_1ghz-drop-eco1,bench_state_close_pct,52.82
kingfisher_bin_1ghz-drop-eco1,bench_state_span_pct,99.8
kingfisher_bin_1ghz-drop-eco1,cell_area_um2,6286.2
kingfisher_bin_1ghz-drop-eco1,core_area_um2,107965
kingfisher_bin_1ghz-drop-eco1,die_area_um2,109554
kingfisher_bin_1ghz-drop-eco1,excepted_endpoints,1728
kingfisher_bin_1ghz-drop-eco1,exceptions,14
kingfisher_bin_1ghz-drop-eco1,hold_slack_ns,0.008108
kingfisher_bin_1ghz-drop-eco1,max_delays_ns,1
kingfisher_bin_1ghz-drop-eco1,period_ns,1
kingfisher_bin_1ghz-drop-eco1,power_mw,310.401
kingfisher_bin_1ghz-drop-eco1,setup_slack_ns,0.017003
kingfisher_bin_1ghz-drop-eco1,synth_cells,24137
kingfisher_bin_1ghz-drop-eco1,timed_endpoints,44544
kingfisher_bin_1ghz-drop-eco1,wire_length_um,586913
