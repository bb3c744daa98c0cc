name,figure,value
lucerne_gme,bench_frame_accept_cycles,256
lucerne_gme,bench_full_end_ns,72790.5
lucerne_gme,bench_full_start_ns,63521.7
lucerne_gme,bench_half_end_ns,128922
lucerne_gme,bench_half_start_ns,119654
lucerne_gme,bench_idle_end_ns,7072.38
lucerne_gme,bench_idle_start_ns,175
lucerne_gme,bench_xfm_latency_cycles,65536
lucerne_gme,cell_area_um2,14732.6
lucerne_gme,core_area_um2,39583.6
lucerne_gme,die_area_um2,41424.4
lucerne_gme,excepted_endpoints,3030
lucerne_gme,exceptions,18
lucerne_gme,hold_slack_ns,0.003342
lucerne_gme,max_delays_ns,10.842
lucerne_gme,period_ns,0.842
lucerne_gme,power_mw,46.345
lucerne_gme,setup_slack_ns,0.015151
lucerne_gme,synth_cells,88486
lucerne_gme,timed_endpoints,67439
lucerne_gme,wire_length_um,597199
