name,figure,value
ewu_tile,cell_area_um2,3314.35
ewu_tile,core_area_um2,5212.64
ewu_tile,die_area_um2,5509.37
ewu_tile,excepted_endpoints,0
ewu_tile,exceptions,2
ewu_tile,hold_slack_ns,0.013752
ewu_tile,period_ns,1
ewu_tile,power_mw,11.0952
ewu_tile,setup_slack_ns,7.5e-05
ewu_tile,synth_cells,21121
ewu_tile,timed_endpoints,11514
ewu_tile,wire_length_um,131037
ewu_top,bench_elements_per_ns,32
ewu_top,bench_latency_cycles,22
ewu_top,cell_area_um2,3177.57
ewu_top,core_area_um2,119533
ewu_top,die_area_um2,121004
ewu_top,excepted_endpoints,330
ewu_top,exceptions,20
ewu_top,hold_slack_ns,0.000972
ewu_top,max_delays_ns,1
ewu_top,period_ns,1
ewu_top,power_mw,190.794
ewu_top,setup_slack_ns,0.032927
ewu_top,synth_cells,12160
ewu_top,timed_endpoints,23283
ewu_top,wire_length_um,210485
