name,figure,value
ttsw_slice,bench_line_rate_pct,100
ttsw_slice,bench_rx_fifo_bound,9
ttsw_slice,bench_rx_fifo_peak,1
ttsw_slice,bench_rx_fifo_peak_lane0,1
ttsw_slice,bench_rx_fifo_peak_lane1,1
ttsw_slice,bench_rx_fifo_peak_lane2,1
ttsw_slice,bench_rx_fifo_peak_lane3,1
ttsw_slice,cell_area_um2,21248.7
ttsw_slice,core_area_um2,64592.4
ttsw_slice,die_area_um2,66837.5
ttsw_slice,excepted_endpoints,29114
ttsw_slice,exceptions,30
ttsw_slice,hold_slack_ns,0.007238
ttsw_slice,logic_power_mw,31.1202
ttsw_slice,max_delays_ns,18.2667
ttsw_slice,period_ns,1.06667
ttsw_slice,power_mw,137.316
ttsw_slice,setup_slack_ns,0.04888
ttsw_slice,synth_cells,100917
ttsw_slice,timed_endpoints,132667
ttsw_slice,wire_length_um,1.22752e+06
ttsw_slice_eco,bench_line_rate_pct,100
ttsw_slice_eco,bench_rx_fifo_bound,9
ttsw_slice_eco,bench_rx_fifo_peak,2
ttsw_slice_eco,bench_rx_fifo_peak_lane0,1
ttsw_slice_eco,bench_rx_fifo_peak_lane1,2
ttsw_slice_eco,bench_rx_fifo_peak_lane2,2
ttsw_slice_eco,bench_rx_fifo_peak_lane3,1
ttsw_slice_eco,cell_area_um2,22676.9
ttsw_slice_eco,core_area_um2,64592.4
ttsw_slice_eco,die_area_um2,66837.5
ttsw_slice_eco,excepted_endpoints,28682
ttsw_slice_eco,exceptions,30
ttsw_slice_eco,hold_slack_ns,0.006841
ttsw_slice_eco,max_delays_ns,18.2667
ttsw_slice_eco,period_ns,1.06667
ttsw_slice_eco,power_mw,155.115
ttsw_slice_eco,setup_slack_ns,0.103526
ttsw_slice_eco,synth_cells,124791
ttsw_slice_eco,timed_endpoints,131651
ttsw_slice_eco,wire_length_um,1.2593e+06
