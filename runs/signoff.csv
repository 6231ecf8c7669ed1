name,figure,value
txagg,bench_stream_bytes_per_cycle,16
txagg,cell_area_um2,21399.9
txagg,core_area_um2,65531.5
txagg,die_area_um2,66664.9
txagg,excepted_endpoints,1326
txagg,exceptions,33
txagg,hold_slack_ns,0.006653
txagg,max_delays_ns,0.6
txagg,period_ns,0.941176
txagg,power_mw,197.45
txagg,setup_slack_ns,0.087916
txagg,synth_cells,101904
txagg,timed_endpoints,145258
txagg,wire_length_um,986006
