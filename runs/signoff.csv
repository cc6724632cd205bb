name,figure,value
telemetry_pipe,bench_cycles,3975
telemetry_pipe,bench_throughput_gbps,576
telemetry_pipe,bench_window_end_ns,2217.8
telemetry_pipe,bench_window_start_ns,797
telemetry_pipe,cell_area_um2,6656
telemetry_pipe,core_area_um2,13127.6
telemetry_pipe,die_area_um2,13671.9
telemetry_pipe,excepted_endpoints,0
telemetry_pipe,exceptions,4
telemetry_pipe,hold_slack_ns,-0.001676
telemetry_pipe,period_ns,0.8888
telemetry_pipe,power_mw,41.8635
telemetry_pipe,setup_slack_ns,0.009115
telemetry_pipe,synth_cells,30713
telemetry_pipe,timed_endpoints,38051
telemetry_pipe,wire_length_um,307594
telemetry_quad,bench_cycles,3975
telemetry_quad,bench_throughput_gbps,576
telemetry_quad,bench_window_end_ns,2217.8
telemetry_quad,bench_window_start_ns,797
telemetry_quad,cell_area_um2,4702.66
telemetry_quad,core_area_um2,155013
telemetry_quad,die_area_um2,155098
telemetry_quad,excepted_endpoints,349
telemetry_quad,exceptions,15
telemetry_quad,hold_slack_ns,0.001576
telemetry_quad,max_delays_ns,14.8888
telemetry_quad,period_ns,0.8888
telemetry_quad,power_mw,338.139
telemetry_quad,setup_slack_ns,0.005499
telemetry_quad,synth_cells,14913
telemetry_quad,timed_endpoints,40822
telemetry_quad,wire_length_um,916822
