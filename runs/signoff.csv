name,figure,value
oxt_ntt,bench_lanes,4
oxt_ntt,bench_tile_cycles,4124
oxt_ntt,cell_area_um2,8318.85
oxt_ntt,core_area_um2,38668.5
oxt_ntt,die_area_um2,40422.8
oxt_ntt,die_aspect,1.5
oxt_ntt,excepted_endpoints,15744
oxt_ntt,exceptions,11
oxt_ntt,hold_slack_ns,0.006498
oxt_ntt,max_delays_ns,11
oxt_ntt,period_ns,1
oxt_ntt,power_mw,79.0793
oxt_ntt,setup_slack_ns,0.015538
oxt_ntt,synth_cells,63798
oxt_ntt,tile_cycles_at_4_lanes,4124
oxt_ntt,timed_endpoints,38434
oxt_ntt,wire_length_um,399528
