name,figure,value
oxt_ntt,bench_lanes,4
oxt_ntt,bench_tile_cycles,4124
oxt_ntt,cell_area_um2,8363.31
oxt_ntt,core_area_um2,38668.5
oxt_ntt,die_area_um2,40422.8
oxt_ntt,die_aspect,1.5
oxt_ntt,excepted_endpoints,308
oxt_ntt,exceptions,9
oxt_ntt,hold_slack_ns,0.005057
oxt_ntt,max_delays_ns,1
oxt_ntt,period_ns,1
oxt_ntt,power_mw,79.0428
oxt_ntt,setup_slack_ns,0.022288
oxt_ntt,synth_cells,64084
oxt_ntt,tile_cycles_at_4_lanes,4124
oxt_ntt,timed_endpoints,21936
oxt_ntt,wire_length_um,403686
