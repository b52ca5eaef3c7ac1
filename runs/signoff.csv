name,figure,value
npe,bench_busy_cycles,3000
npe,bench_busy_end_ns,5783
npe,bench_busy_nodes,1500
npe,bench_busy_start_ns,2255
npe,bench_cycles,8422
npe,bench_idle_end_ns,9905
npe,bench_idle_start_ns,7803
npe,bench_nodes_per_1000_cycles,500
npe,cell_area_um2,12029
npe,core_area_um2,44898.2
npe,die_area_um2,46796
npe,excepted_endpoints,4610
npe,exceptions,13
npe,hold_slack_ns,0.008422
npe,max_delays_ns,1
npe,period_ns,1.176
npe,power_mw,127.697
npe,setup_slack_ns,0.085299
npe,synth_cells,53742
npe,timed_endpoints,80002
npe,wire_length_um,701567
