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
txagg_1250,bench_stream_bytes_per_cycle,16
txagg_1250,cell_area_um2,21842.4
txagg_1250,core_area_um2,65531.5
txagg_1250,die_area_um2,66664.9
txagg_1250,excepted_endpoints,1328
txagg_1250,exceptions,33
txagg_1250,hold_slack_ns,0.004747
txagg_1250,max_delays_ns,0.6
txagg_1250,period_ns,0.8
txagg_1250,power_mw,218.997
txagg_1250,setup_slack_ns,0.064318
txagg_1250,synth_cells,103342
txagg_1250,timed_endpoints,145542
txagg_1250,wire_length_um,1.0113e+06
txagg_lp,bench_stream_bytes_per_cycle,16
txagg_lp,cell_area_um2,25316.3
txagg_lp,core_area_um2,65531.5
txagg_lp,die_area_um2,66664.9
txagg_lp,excepted_endpoints,1334
txagg_lp,exceptions,33
txagg_lp,hold_slack_ns,0.006293
txagg_lp,max_delays_ns,0.6
txagg_lp,period_ns,0.8
txagg_lp,power_mw,145.082
txagg_lp,setup_slack_ns,0.07186
txagg_lp,synth_cells,119036
txagg_lp,timed_endpoints,160793
txagg_lp,wire_length_um,1.17123e+06
txagg_smpdu,bench_stream_bytes_per_cycle,16
txagg_smpdu,cell_area_um2,21412.3
txagg_smpdu,core_area_um2,65531.5
txagg_smpdu,die_area_um2,66664.9
txagg_smpdu,excepted_endpoints,1328
txagg_smpdu,exceptions,33
txagg_smpdu,hold_slack_ns,0.00661
txagg_smpdu,max_delays_ns,0.6
txagg_smpdu,period_ns,0.941176
txagg_smpdu,power_mw,197.476
txagg_smpdu,setup_slack_ns,0.087916
txagg_smpdu,synth_cells,102841
txagg_smpdu,timed_endpoints,145302
txagg_smpdu,wire_length_um,988773
