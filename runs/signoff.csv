name,figure,value
cottontail,bench_frame_cycles,256
cottontail,bench_frame_latency,17
cottontail,cell_area_um2,440313
cottontail,core_area_um2,3.33562e+06
cottontail,die_area_um2,3.3708e+06
cottontail,excepted_endpoints,438
cottontail,exceptions,12
cottontail,hold_slack_ns,-0.157043
cottontail,max_delays_ns,62.5
cottontail,period_ns,7.5
cottontail,power_mw,19.4483
cottontail,setup_slack_ns,-3.77121
cottontail,synth_cells,17142
cottontail,timed_endpoints,13074
cottontail,wire_length_um,2.26845e+06
tile,bench_frame_cycles,256
tile,bench_frame_latency,17
tile,cell_area_um2,119865
tile,core_area_um2,172620
tile,die_area_um2,179780
tile,excepted_endpoints,0
tile,exceptions,1
tile,hold_slack_ns,0.029255
tile,period_ns,7.5
tile,power_mw,1.38976
tile,setup_slack_ns,0.042284
tile,synth_cells,8252
tile,timed_endpoints,1820
tile,wire_length_um,249866
