name,figure,value
xte_tile,bench_snapshot_cycles,884
xte_tile,bench_stream_cycles,176
xte_tile,cell_area_um2,3820.78
xte_tile,core_area_um2,5871.54
xte_tile,die_area_um2,6207.23
xte_tile,excepted_endpoints,0
xte_tile,exceptions,1
xte_tile,hold_slack_ns,0.010994
xte_tile,period_ns,0.8889
xte_tile,power_mw,9.33395
xte_tile,setup_slack_ns,0.030037
xte_tile,synth_cells,24133
xte_tile,timed_endpoints,22606
xte_tile,wire_length_um,144557
xte_top,bench_snapshot_cycles,884
xte_top,bench_stream_cycles,176
xte_top,cell_area_um2,2465.06
xte_top,core_area_um2,66441.6
xte_top,die_area_um2,130119
xte_top,excepted_endpoints,768
xte_top,exceptions,5
xte_top,hold_slack_ns,0.009701
xte_top,max_delays_ns,5.8889
xte_top,period_ns,0.8889
xte_top,power_mw,107.731
xte_top,setup_slack_ns,0.045742
xte_top,synth_cells,8972
xte_top,timed_endpoints,20783
xte_top,wire_length_um,330264
xte_top-resend,bench_snapshot_cycles,884
xte_top-resend,bench_stream_cycles,176
xte_top-resend,cell_area_um2,2555.64
xte_top-resend,core_area_um2,66441.6
xte_top-resend,die_area_um2,130119
xte_top-resend,excepted_endpoints,766
xte_top-resend,exceptions,6
xte_top-resend,hold_slack_ns,0.011927
xte_top-resend,max_delays_ns,5.8889
xte_top-resend,period_ns,0.8889
xte_top-resend,power_mw,108.082
xte_top-resend,setup_slack_ns,0.040285
xte_top-resend,synth_cells,8952
xte_top-resend,timed_endpoints,17028
xte_top-resend,wire_length_um,311707
xte_top-stall,bench_snapshot_cycles,884
xte_top-stall,bench_stream_cycles,176
xte_top-stall,cell_area_um2,2425.34
xte_top-stall,core_area_um2,66441.6
xte_top-stall,die_area_um2,130119
xte_top-stall,excepted_endpoints,768
xte_top-stall,exceptions,6
xte_top-stall,hold_slack_ns,0.008478
xte_top-stall,max_delays_ns,5.8889
xte_top-stall,period_ns,0.8889
xte_top-stall,power_mw,107.703
xte_top-stall,setup_slack_ns,0.026015
xte_top-stall,synth_cells,8955
xte_top-stall,timed_endpoints,17280
xte_top-stall,wire_length_um,320924
