name,figure,value
eom_channel,bench_cycles,17561
eom_channel,bench_fit_words_per_cycle,1
eom_channel,bench_samples_per_cycle,128
eom_channel,cell_area_um2,520154
eom_channel,core_area_um2,1.46711e+06
eom_channel,die_area_um2,1.48137e+06
eom_channel,excepted_endpoints,646
eom_channel,exceptions,32
eom_channel,hold_slack_ns,0.109381
eom_channel,max_delays_ns,6.4
eom_channel,period_ns,6.4
eom_channel,power_mw,45.8063
eom_channel,setup_slack_ns,0.260419
eom_channel,synth_cells,26743
eom_channel,timed_endpoints,17422
eom_channel,wire_length_um,1.98532e+06
eom_channel_eco2,bench_cycles,17561
eom_channel_eco2,bench_fit_words_per_cycle,1
eom_channel_eco2,bench_samples_per_cycle,128
eom_channel_eco2,cell_area_um2,529685
eom_channel_eco2,core_area_um2,1.46711e+06
eom_channel_eco2,die_area_um2,1.48137e+06
eom_channel_eco2,excepted_endpoints,646
eom_channel_eco2,exceptions,32
eom_channel_eco2,hold_slack_ns,0.109493
eom_channel_eco2,max_delays_ns,6.4
eom_channel_eco2,period_ns,6.4
eom_channel_eco2,power_mw,45.8137
eom_channel_eco2,setup_slack_ns,0.260415
eom_channel_eco2,synth_cells,26743
eom_channel_eco2,timed_endpoints,17422
eom_channel_eco2,wire_length_um,1.99469e+06
eom_channel_eco3,bench_cycles,17561
eom_channel_eco3,bench_fit_words_per_cycle,1
eom_channel_eco3,bench_samples_per_cycle,128
eom_channel_eco3,cell_area_um2,529222
eom_channel_eco3,core_area_um2,1.46711e+06
eom_channel_eco3,die_area_um2,1.48137e+06
eom_channel_eco3,excepted_endpoints,650
eom_channel_eco3,exceptions,32
eom_channel_eco3,hold_slack_ns,0.122897
eom_channel_eco3,max_delays_ns,6.4
eom_channel_eco3,period_ns,6.4
eom_channel_eco3,power_mw,45.625
eom_channel_eco3,setup_slack_ns,0.095033
eom_channel_eco3,synth_cells,26844
eom_channel_eco3,timed_endpoints,17487
eom_channel_eco3,wire_length_um,1.95824e+06
eom_channel_eco4,bench_cycles,17561
eom_channel_eco4,bench_fit_words_per_cycle,1
eom_channel_eco4,bench_samples_per_cycle,128
eom_channel_eco4,cell_area_um2,543754
eom_channel_eco4,core_area_um2,1.46711e+06
eom_channel_eco4,die_area_um2,1.48137e+06
eom_channel_eco4,excepted_endpoints,650
eom_channel_eco4,exceptions,32
eom_channel_eco4,hold_slack_ns,0.102819
eom_channel_eco4,max_delays_ns,6.4
eom_channel_eco4,period_ns,6.4
eom_channel_eco4,power_mw,46.6892
eom_channel_eco4,setup_slack_ns,0.280542
eom_channel_eco4,synth_cells,27650
eom_channel_eco4,timed_endpoints,17563
eom_channel_eco4,wire_length_um,2.08848e+06
shaula_eom,bench_cycles,17561
shaula_eom,bench_fit_words_per_cycle,1
shaula_eom,bench_samples_per_cycle,128
shaula_eom,cell_area_um2,514221
shaula_eom,core_area_um2,7.31789e+06
shaula_eom,die_area_um2,7.31789e+06
shaula_eom,excepted_endpoints,1292
shaula_eom,exceptions,48
shaula_eom,hold_slack_ns,0.122855
shaula_eom,max_delays_ns,26.4
shaula_eom,period_ns,6.4
shaula_eom,power_mw,222.579
shaula_eom,setup_slack_ns,0.182528
shaula_eom,synth_cells,24167
shaula_eom,timed_endpoints,20016
shaula_eom,wire_length_um,2.52645e+06
shaula_eom_eco1,bench_core_back_cycles,7
shaula_eom_eco1,bench_cycles,17561
shaula_eom_eco1,bench_fit_words_per_cycle,1
shaula_eom_eco1,bench_samples_per_cycle,128
shaula_eom_eco1,cell_area_um2,515654
shaula_eom_eco1,core_area_um2,7.31789e+06
shaula_eom_eco1,die_area_um2,7.31789e+06
shaula_eom_eco1,excepted_endpoints,1292
shaula_eom_eco1,exceptions,48
shaula_eom_eco1,hold_slack_ns,0.121867
shaula_eom_eco1,max_delays_ns,26.4
shaula_eom_eco1,period_ns,6.4
shaula_eom_eco1,power_mw,222.587
shaula_eom_eco1,setup_slack_ns,0.171331
shaula_eom_eco1,synth_cells,24087
shaula_eom_eco1,timed_endpoints,19983
shaula_eom_eco1,wire_length_um,2.53274e+06
shaula_eom_eco2,bench_core_back_cycles,7
shaula_eom_eco2,bench_cycles,17561
shaula_eom_eco2,bench_fit_words_per_cycle,1
shaula_eom_eco2,bench_samples_per_cycle,128
shaula_eom_eco2,cell_area_um2,528096
shaula_eom_eco2,core_area_um2,7.31789e+06
shaula_eom_eco2,die_area_um2,7.31789e+06
shaula_eom_eco2,excepted_endpoints,1292
shaula_eom_eco2,exceptions,48
shaula_eom_eco2,hold_slack_ns,0.119672
shaula_eom_eco2,max_delays_ns,26.4
shaula_eom_eco2,period_ns,6.4
shaula_eom_eco2,power_mw,222.624
shaula_eom_eco2,setup_slack_ns,0.161966
shaula_eom_eco2,synth_cells,24087
shaula_eom_eco2,timed_endpoints,19983
shaula_eom_eco2,wire_length_um,2.54134e+06
shaula_eom_eco3,bench_core_back_cycles,7
shaula_eom_eco3,bench_cycles,17561
shaula_eom_eco3,bench_fit_words_per_cycle,1
shaula_eom_eco3,bench_samples_per_cycle,128
shaula_eom_eco3,cell_area_um2,528177
shaula_eom_eco3,core_area_um2,7.31789e+06
shaula_eom_eco3,die_area_um2,7.31789e+06
shaula_eom_eco3,excepted_endpoints,1292
shaula_eom_eco3,exceptions,48
shaula_eom_eco3,hold_slack_ns,0.116983
shaula_eom_eco3,max_delays_ns,26.4
shaula_eom_eco3,period_ns,6.4
shaula_eom_eco3,power_mw,221.872
shaula_eom_eco3,setup_slack_ns,0.133375
shaula_eom_eco3,synth_cells,24049
shaula_eom_eco3,timed_endpoints,19909
shaula_eom_eco3,wire_length_um,2.54361e+06
shaula_eom_eco4,bench_core_back_cycles,7
shaula_eom_eco4,bench_cycles,17561
shaula_eom_eco4,bench_fit_words_per_cycle,1
shaula_eom_eco4,bench_samples_per_cycle,128
shaula_eom_eco4,cell_area_um2,528197
shaula_eom_eco4,core_area_um2,7.31789e+06
shaula_eom_eco4,die_area_um2,7.31789e+06
shaula_eom_eco4,excepted_endpoints,1292
shaula_eom_eco4,exceptions,48
shaula_eom_eco4,hold_slack_ns,0.117018
shaula_eom_eco4,max_delays_ns,26.4
shaula_eom_eco4,period_ns,6.4
shaula_eom_eco4,power_mw,226.047
shaula_eom_eco4,setup_slack_ns,0.135398
shaula_eom_eco4,synth_cells,24049
shaula_eom_eco4,timed_endpoints,19909
shaula_eom_eco4,wire_length_um,2.54364e+06
