name,figure,value
mesite_dbe,bench_tile_cycles,2048
mesite_dbe,bench_tile_latency,4363
mesite_dbe,cell_area_um2,13502.3
mesite_dbe,core_area_um2,55995.9
mesite_dbe,die_area_um2,57050.8
mesite_dbe,excepted_endpoints,6344
mesite_dbe,exceptions,24
mesite_dbe,hold_slack_ns,0.004176
mesite_dbe,max_delays_ns,15.943
mesite_dbe,period_ns,0.943
mesite_dbe,power_mw,156.005
mesite_dbe,setup_slack_ns,0.01016
mesite_dbe,synth_cells,95690
mesite_dbe,timed_endpoints,55040
mesite_dbe,wire_length_um,579753
