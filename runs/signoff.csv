name,figure,value
ttsw_slice,bench_line_rate_pct,100
ttsw_slice,cell_area_um2,22206.2
ttsw_slice,core_area_um2,64592.4
ttsw_slice,die_area_um2,66837.5
ttsw_slice,excepted_endpoints,28594
ttsw_slice,exceptions,30
ttsw_slice,hold_slack_ns,0.008315
ttsw_slice,max_delays_ns,18.2667
ttsw_slice,period_ns,1.06667
ttsw_slice,power_mw,153.889
ttsw_slice,setup_slack_ns,0.103416
ttsw_slice,synth_cells,121825
ttsw_slice,timed_endpoints,128835
ttsw_slice,wire_length_um,1.23399e+06
