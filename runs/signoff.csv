name,figure,value
cottontail,bench_frame_cycles,256
cottontail,bench_frame_latency,17
cottontail,cell_area_um2,474328
cottontail,core_area_um2,3.33562e+06
cottontail,die_area_um2,3.3708e+06
cottontail,excepted_endpoints,754
cottontail,exceptions,16
cottontail,hold_slack_ns,0.062119
cottontail,max_delays_ns,62.5
cottontail,period_ns,7.5
cottontail,power_mw,20.8161
cottontail,setup_slack_ns,0.120878
cottontail,synth_cells,18603
cottontail,timed_endpoints,13736
cottontail,wire_length_um,2.12723e+06
tile,bench_frame_cycles,256
tile,bench_frame_latency,17
tile,cell_area_um2,121333
tile,core_area_um2,175489
tile,die_area_um2,182710
tile,excepted_endpoints,0
tile,exceptions,1
tile,hold_slack_ns,0.031601
tile,period_ns,7.5
tile,power_mw,1.41243
tile,setup_slack_ns,0.249201
tile,synth_cells,8490
tile,timed_endpoints,1820
tile,wire_length_um,268931
