name,figure,value
kf_lane,bench_cycles,5836
kf_lane,bench_cycles_per_six_stub_track,3
kf_lane,bench_tracks_per_slot,91.65
kf_lane,cell_area_um2,13233
kf_lane,core_area_um2,24685.7
kf_lane,die_area_um2,25369.2
kf_lane,excepted_endpoints,0
kf_lane,exceptions,9
kf_lane,hold_slack_ns,0.007147
kf_lane,period_ns,1.176
kf_lane,power_mw,55.3619
kf_lane,setup_slack_ns,0.014218
kf_lane,synth_cells,86607
kf_lane,timed_endpoints,83220
kf_lane,wire_length_um,403416
opaleye_kf,bench_cycles,5836
opaleye_kf,bench_cycles_per_six_stub_track,3
opaleye_kf,bench_tracks_per_slot,91.65
opaleye_kf,cell_area_um2,6587.05
opaleye_kf,core_area_um2,122066
opaleye_kf,die_area_um2,123580
opaleye_kf,excepted_endpoints,226
opaleye_kf,exceptions,13
opaleye_kf,hold_slack_ns,0.008046
opaleye_kf,max_delays_ns,1.176
opaleye_kf,period_ns,1.176
opaleye_kf,power_mw,275.841
opaleye_kf,setup_slack_ns,0.012601
opaleye_kf,synth_cells,37767
opaleye_kf,timed_endpoints,53321
opaleye_kf,wire_length_um,564510
