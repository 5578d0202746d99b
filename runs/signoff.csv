name,figure,value
gpm_part,bench_bist_cycles,6012
gpm_part,bench_pair_cycles,1035
gpm_part,cell_area_um2,7072.82
gpm_part,core_area_um2,24461.7
gpm_part,die_area_um2,25194.2
gpm_part,excepted_endpoints,0
gpm_part,exceptions,10
gpm_part,hold_slack_ns,0.007973
gpm_part,period_ns,0.943
gpm_part,power_mw,52.3083
gpm_part,setup_slack_ns,0.007853
gpm_part,synth_cells,41454
gpm_part,timed_endpoints,66761
gpm_part,wire_length_um,410924
gpm_top,bench_bist_cycles,6012
gpm_top,bench_pair_cycles,1035
gpm_top,cell_area_um2,3785.17
gpm_top,core_area_um2,146727
gpm_top,die_area_um2,148555
gpm_top,excepted_endpoints,2148
gpm_top,exceptions,37
gpm_top,hold_slack_ns,0.01213
gpm_top,max_delays_ns,15.943
gpm_top,period_ns,0.943
gpm_top,power_mw,333.553
gpm_top,setup_slack_ns,0.009447
gpm_top,synth_cells,21143
gpm_top,timed_endpoints,49490
gpm_top,wire_length_um,579659
