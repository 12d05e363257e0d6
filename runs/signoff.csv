name,figure,value
kf_lane,bench_cycles,5778
kf_lane,bench_cycles_per_six_stub_track,3
kf_lane,bench_tracks_per_slot,91.89
kf_lane,cell_area_um2,14086.5
kf_lane,core_area_um2,24685.7
kf_lane,die_area_um2,25369.2
kf_lane,excepted_endpoints,0
kf_lane,exceptions,9
kf_lane,hold_slack_ns,0.000393
kf_lane,period_ns,1.176
kf_lane,power_mw,58.6731
kf_lane,setup_slack_ns,-0.036864
kf_lane,synth_cells,84876
kf_lane,timed_endpoints,83082
kf_lane,wire_length_um,383172
