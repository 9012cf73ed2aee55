name,figure,value
trf_slice,bench_drr_share_error_percent,3.9
trf_slice,bench_latency_cycles,16
trf_slice,bench_partial_payload_mbps,102400
trf_slice,bench_payload_mbps,406487
trf_slice,bench_payload_mbps_end_ns,7003
trf_slice,bench_payload_mbps_start_ns,3878
trf_slice,bench_two_slice_payload_mbps,390431
trf_slice,bench_two_slice_payload_mbps_end_ns,7006
trf_slice,bench_two_slice_payload_mbps_start_ns,3881
trf_slice,cell_area_um2,17874.5
trf_slice,core_area_um2,43578.9
trf_slice,die_area_um2,43720.9
trf_slice,excepted_endpoints,0
trf_slice,exceptions,4
trf_slice,hold_slack_ns,0.001907
trf_slice,period_ns,1.25
trf_slice,power_mw,42.0549
trf_slice,setup_slack_ns,-0.061687
trf_slice,synth_cells,92837
trf_slice,timed_endpoints,105834
trf_slice,wire_length_um,1.40309e+06
trf_top,bench_latency_cycles,17
trf_top,bench_partial_payload_mbps,102400
trf_top,bench_payload_mbps,406487
trf_top,bench_payload_mbps_end_ns,7003
trf_top,bench_payload_mbps_start_ns,3878
trf_top,bench_two_slice_payload_mbps,389284
trf_top,bench_two_slice_payload_mbps_end_ns,7008
trf_top,bench_two_slice_payload_mbps_start_ns,3883
trf_top,cell_area_um2,13252.4
trf_top,core_area_um2,351282
trf_top,die_area_um2,352204
trf_top,excepted_endpoints,629
trf_top,exceptions,17
trf_top,hold_slack_ns,-0.01002
trf_top,max_delays_ns,1.25
trf_top,period_ns,1.25
trf_top,power_mw,296.842
trf_top,setup_slack_ns,-0.012891
trf_top,synth_cells,47610
trf_top,timed_endpoints,56623
trf_top,wire_length_um,2.32756e+06
