name,figure,value
gpm_part,bench_bist_cycles,6012
gpm_part,bench_pair_cycles,1035
gpm_part,cell_area_um2,7060.42
gpm_part,core_area_um2,24461.7
gpm_part,die_area_um2,25194.2
gpm_part,excepted_endpoints,0
gpm_part,exceptions,10
gpm_part,hold_slack_ns,0.00629
gpm_part,period_ns,0.943
gpm_part,power_mw,52.3082
gpm_part,setup_slack_ns,0.009317
gpm_part,synth_cells,41454
gpm_part,timed_endpoints,66761
gpm_part,wire_length_um,409019
gpm_top,bench_bist_cycles,6012
gpm_top,bench_pair_cycles,1035
gpm_top,cell_area_um2,3684.56
gpm_top,core_area_um2,146111
gpm_top,die_area_um2,147936
gpm_top,excepted_endpoints,2154
gpm_top,exceptions,36
gpm_top,hold_slack_ns,0.001074
gpm_top,max_delays_ns,15.943
gpm_top,period_ns,0.943
gpm_top,power_mw,333.659
gpm_top,setup_slack_ns,-0.001939
gpm_top,synth_cells,21143
gpm_top,timed_endpoints,49497
gpm_top,wire_length_um,575068
