name,figure,value
saltation,bench_frame_cycles,114050
saltation,cell_area_um2,680438
saltation,core_area_um2,3.3934e+06
saltation,die_area_um2,3.47408e+06
saltation,excepted_endpoints,1696
saltation,exceptions,12
saltation,hold_slack_ns,0.063468
saltation,max_delays_ns,17.995
saltation,period_ns,8.695
saltation,power_mw,24.035
saltation,setup_slack_ns,0.897237
saltation,synth_cells,33125
saltation,timed_endpoints,24594
saltation,wire_length_um,2.68282e+06
saltation_150,bench_frame_cycles,114058
saltation_150,cell_area_um2,677608
saltation_150,core_area_um2,3.3934e+06
saltation_150,die_area_um2,3.47408e+06
saltation_150,excepted_endpoints,1696
saltation_150,exceptions,12
saltation_150,hold_slack_ns,0.109129
saltation_150,max_delays_ns,15.967
saltation_150,period_ns,6.667
saltation_150,power_mw,29.0524
saltation_150,setup_slack_ns,0.246065
saltation_150,synth_cells,33232
saltation_150,timed_endpoints,24594
saltation_150,wire_length_um,2.69455e+06
saltation_revb,bench_frame_cycles,114050
saltation_revb,cell_area_um2,683434
saltation_revb,core_area_um2,3.3934e+06
saltation_revb,die_area_um2,3.47408e+06
saltation_revb,excepted_endpoints,1706
saltation_revb,exceptions,12
saltation_revb,hold_slack_ns,0.068844
saltation_revb,max_delays_ns,17.995
saltation_revb,period_ns,8.695
saltation_revb,power_mw,24.0728
saltation_revb,setup_slack_ns,0.244359
saltation_revb,synth_cells,33219
saltation_revb,timed_endpoints,24608
saltation_revb,wire_length_um,2.72303e+06
