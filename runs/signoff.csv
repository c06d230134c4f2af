name,figure,value
rate_transcoder,bench_port_cycles_per_sb,2
rate_transcoder,cell_area_um2,8045.94
rate_transcoder,core_area_um2,39866.1
rate_transcoder,die_area_um2,41220.6
rate_transcoder,excepted_endpoints,6699
rate_transcoder,exceptions,33
rate_transcoder,hold_slack_ns,0.009473
rate_transcoder,max_delays_ns,0.941
rate_transcoder,period_ns,0.941
rate_transcoder,power_mw,123.943
rate_transcoder,setup_slack_ns,0.021577
rate_transcoder,synth_cells,43748
rate_transcoder,timed_endpoints,54806
rate_transcoder,wire_length_um,448648
