name,figure,value
saltation,bench_frame_cycles,114050
saltation,cell_area_um2,673908
saltation,core_area_um2,3.3934e+06
saltation,die_area_um2,3.47408e+06
saltation,excepted_endpoints,1696
saltation,exceptions,12
saltation,hold_slack_ns,0.106502
saltation,max_delays_ns,18
saltation,period_ns,8.695
saltation,power_mw,23.9902
saltation,setup_slack_ns,1.69357
saltation,synth_cells,33094
saltation,timed_endpoints,24594
saltation,wire_length_um,2.70863e+06
saltation_revb,bench_frame_cycles,114050
saltation_revb,cell_area_um2,676706
saltation_revb,core_area_um2,3.3934e+06
saltation_revb,die_area_um2,3.47408e+06
saltation_revb,excepted_endpoints,1706
saltation_revb,exceptions,12
saltation_revb,hold_slack_ns,0.106502
saltation_revb,max_delays_ns,18
saltation_revb,period_ns,8.695
saltation_revb,power_mw,24.0295
saltation_revb,setup_slack_ns,0.603555
saltation_revb,synth_cells,33212
saltation_revb,timed_endpoints,24608
saltation_revb,wire_length_um,2.74965e+06
