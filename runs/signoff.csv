name,figure,value
npe,bench_busy_cycles,3000
npe,bench_busy_end_ns,5783
npe,bench_busy_nodes,1500
npe,bench_busy_start_ns,2255
npe,bench_cycles,8422
npe,bench_idle_end_ns,9905
npe,bench_idle_start_ns,7803
npe,bench_nodes_per_1000_cycles,500
npe,cell_area_um2,10908.2
npe,core_area_um2,44898.2
npe,die_area_um2,46796
npe,excepted_endpoints,6858
npe,exceptions,15
npe,hold_slack_ns,0.0124
npe,max_delays_ns,1
npe,period_ns,1.176
npe,power_mw,126.294
npe,setup_slack_ns,0.093043
npe,synth_cells,53742
npe,timed_endpoints,80002
npe,wire_length_um,656410
npe_950,bench_busy_cycles,3000
npe_950,bench_busy_end_ns,5159
npe_950,bench_busy_nodes,1500
npe_950,bench_busy_start_ns,2003
npe_950,bench_cycles,8635
npe_950,bench_idle_end_ns,9085
npe_950,bench_idle_start_ns,6984
npe_950,bench_nodes_per_1000_cycles,500
npe_950,cell_area_um2,11465
npe_950,core_area_um2,44898.2
npe_950,die_area_um2,46796
npe_950,excepted_endpoints,7406
npe_950,exceptions,15
npe_950,hold_slack_ns,0.011745
npe_950,max_delays_ns,1
npe_950,period_ns,1.052
npe_950,power_mw,141.847
npe_950,setup_slack_ns,0.064777
npe_950,synth_cells,53629
npe_950,timed_endpoints,81902
npe_950,wire_length_um,655214
npe_eco,bench_busy_cycles,3000
npe_eco,bench_busy_end_ns,5783
npe_eco,bench_busy_nodes,1500
npe_eco,bench_busy_start_ns,2255
npe_eco,bench_cycles,8422
npe_eco,bench_idle_end_ns,9905
npe_eco,bench_idle_start_ns,7803
npe_eco,bench_nodes_per_1000_cycles,500
npe_eco,cell_area_um2,11466.7
npe_eco,core_area_um2,44898.2
npe_eco,die_area_um2,46796
npe_eco,excepted_endpoints,6858
npe_eco,exceptions,15
npe_eco,hold_slack_ns,0.010547
npe_eco,max_delays_ns,1
npe_eco,period_ns,1.176
npe_eco,power_mw,126.563
npe_eco,setup_slack_ns,0.075791
npe_eco,synth_cells,53742
npe_eco,timed_endpoints,80002
npe_eco,wire_length_um,666073
npe_metal,bench_busy_cycles,3000
npe_metal,bench_busy_end_ns,5768
npe_metal,bench_busy_nodes,1500
npe_metal,bench_busy_start_ns,2240
npe_metal,bench_cycles,8413
npe_metal,bench_idle_end_ns,9894
npe_metal,bench_idle_start_ns,7793
npe_metal,bench_nodes_per_1000_cycles,500
npe_metal,cell_area_um2,11466.7
npe_metal,core_area_um2,44898.2
npe_metal,die_area_um2,46796
npe_metal,excepted_endpoints,6858
npe_metal,exceptions,15
npe_metal,hold_slack_ns,0.010547
npe_metal,max_delays_ns,1
npe_metal,period_ns,1.176
npe_metal,power_mw,126.597
npe_metal,setup_slack_ns,0.055624
npe_metal,synth_cells,53459
npe_metal,timed_endpoints,80008
npe_metal,wire_length_um,670703
npe_tall,bench_busy_cycles,3000
npe_tall,bench_busy_end_ns,5755
npe_tall,bench_busy_nodes,1500
npe_tall,bench_busy_start_ns,2227
npe_tall,bench_cycles,8414
npe_tall,bench_idle_end_ns,9896
npe_tall,bench_idle_start_ns,7794
npe_tall,bench_nodes_per_1000_cycles,500
npe_tall,cell_area_um2,11497.6
npe_tall,core_area_um2,44898.2
npe_tall,die_area_um2,46796
npe_tall,excepted_endpoints,6991
npe_tall,exceptions,15
npe_tall,hold_slack_ns,0.012712
npe_tall,max_delays_ns,1
npe_tall,period_ns,1.176
npe_tall,power_mw,126.975
npe_tall,setup_slack_ns,0.044352
npe_tall,synth_cells,55734
npe_tall,timed_endpoints,80484
npe_tall,wire_length_um,648872
