name,figure,value
saltation,bench_frame_cycles,114050
saltation,cell_area_um2,746408
saltation,core_area_um2,3.3934e+06
saltation,die_area_um2,3.47408e+06
saltation,excepted_endpoints,1676
saltation,exceptions,12
saltation,hold_slack_ns,0.052948
saltation,max_delays_ns,18
saltation,period_ns,8.695
saltation,power_mw,34.5183
saltation,setup_slack_ns,0.403333
saltation,synth_cells,35421
saltation,timed_endpoints,27042
saltation,wire_length_um,3.78379e+06
