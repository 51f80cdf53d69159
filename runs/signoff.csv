name,figure,value
ewu_tile,bench_elements_per_ns,32
ewu_tile,bench_latency_cycles,22
ewu_tile,cell_area_um2,3201.29
ewu_tile,core_area_um2,5212.64
ewu_tile,die_area_um2,5509.37
ewu_tile,excepted_endpoints,0
ewu_tile,exceptions,2
ewu_tile,hold_slack_ns,0.001689
ewu_tile,period_ns,1
ewu_tile,power_mw,10.2644
ewu_tile,setup_slack_ns,8.5e-05
ewu_tile,synth_cells,21121
ewu_tile,timed_endpoints,11514
ewu_tile,wire_length_um,129344
