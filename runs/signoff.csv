name,figure,value
strip_engine,bench_lanes,2
strip_engine,bench_load_cycles,6144
strip_engine,bench_peak_end_ns,463973
strip_engine,bench_peak_start_ns,325893
strip_engine,bench_vote_cycles,16442
strip_engine,cell_area_um2,674937
strip_engine,core_area_um2,1.87153e+06
strip_engine,die_area_um2,1.89632e+06
strip_engine,excepted_endpoints,0
strip_engine,exceptions,4
strip_engine,hold_slack_ns,0.031935
strip_engine,period_ns,8.68
strip_engine,power_mw,63.1307
strip_engine,setup_slack_ns,0.339421
strip_engine,synth_cells,30049
strip_engine,timed_endpoints,22729
strip_engine,wire_length_um,3.0974e+06
tsf_top,bench_lanes,2
tsf_top,bench_load_cycles,6144
tsf_top,bench_peak_end_ns,463973
tsf_top,bench_peak_start_ns,325893
tsf_top,bench_vote_cycles,16442
tsf_top,cell_area_um2,247428
tsf_top,core_area_um2,9.88612e+06
tsf_top,die_area_um2,9.94145e+06
tsf_top,excepted_endpoints,120
tsf_top,exceptions,36
tsf_top,hold_slack_ns,0.080224
tsf_top,max_delays_ns,158.385
tsf_top,period_ns,8.68
tsf_top,power_mw,261.17
tsf_top,setup_slack_ns,0.709543
tsf_top,synth_cells,5146
tsf_top,timed_endpoints,9843
tsf_top,vote_lane_cycles,32884
tsf_top,wire_length_um,1.47545e+06
