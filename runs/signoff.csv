name,figure,value
npe,bench_busy_cycles,3000
npe,bench_busy_end_ns,5754
npe,bench_busy_nodes,1500
npe,bench_busy_start_ns,2226
npe,bench_cycles,8403
npe,bench_idle_end_ns,9883
npe,bench_idle_start_ns,7781
npe,bench_nodes_per_1000_cycles,500
npe,cell_area_um2,11520.8
npe,core_area_um2,44898.2
npe,die_area_um2,46796
npe,excepted_endpoints,7406
npe,exceptions,15
npe,hold_slack_ns,0.011309
npe,max_delays_ns,1
npe,period_ns,1.176
npe,power_mw,126.617
npe,setup_slack_ns,0.116554
npe,synth_cells,55918
npe,timed_endpoints,81950
npe,wire_length_um,682140
npe_950,bench_busy_cycles,3000
npe_950,bench_busy_end_ns,5151
npe_950,bench_busy_nodes,1500
npe_950,bench_busy_start_ns,1995
npe_950,bench_cycles,8615
npe_950,bench_idle_end_ns,9064
npe_950,bench_idle_start_ns,6963
npe_950,bench_nodes_per_1000_cycles,500
npe_950,cell_area_um2,11653.3
npe_950,core_area_um2,44898.2
npe_950,die_area_um2,46796
npe_950,excepted_endpoints,7817
npe_950,exceptions,15
npe_950,hold_slack_ns,0.008871
npe_950,max_delays_ns,1
npe_950,period_ns,1.052
npe_950,power_mw,141.658
npe_950,setup_slack_ns,0.0754
npe_950,synth_cells,54265
npe_950,timed_endpoints,83366
npe_950,wire_length_um,674593
npe_tall,bench_busy_cycles,3000
npe_tall,bench_busy_end_ns,5754
npe_tall,bench_busy_nodes,1500
npe_tall,bench_busy_start_ns,2226
npe_tall,bench_cycles,8403
npe_tall,bench_idle_end_ns,9883
npe_tall,bench_idle_start_ns,7781
npe_tall,bench_nodes_per_1000_cycles,500
npe_tall,cell_area_um2,11699
npe_tall,core_area_um2,44898.2
npe_tall,die_area_um2,46796
npe_tall,excepted_endpoints,7406
npe_tall,exceptions,15
npe_tall,hold_slack_ns,0.012747
npe_tall,max_delays_ns,1
npe_tall,period_ns,1.176
npe_tall,power_mw,126.92
npe_tall,setup_slack_ns,0.061066
npe_tall,synth_cells,55918
npe_tall,timed_endpoints,81950
npe_tall,wire_length_um,669003
