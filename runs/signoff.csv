name,figure,value
saltation,bench_frame_cycles,114050
saltation,cell_area_um2,700516
saltation,core_area_um2,3.3934e+06
saltation,die_area_um2,3.47408e+06
saltation,excepted_endpoints,1676
saltation,exceptions,12
saltation,hold_slack_ns,0.04533
saltation,max_delays_ns,18
saltation,period_ns,8.695
saltation,power_mw,33.1414
saltation,setup_slack_ns,1.72276
saltation,synth_cells,34311
saltation,timed_endpoints,24498
saltation,wire_length_um,2.71903e+06
saltation_revb,bench_frame_cycles,114050
saltation_revb,cell_area_um2,703730
saltation_revb,core_area_um2,3.3934e+06
saltation_revb,die_area_um2,3.47408e+06
saltation_revb,excepted_endpoints,1686
saltation_revb,exceptions,12
saltation_revb,hold_slack_ns,0.103644
saltation_revb,max_delays_ns,18
saltation_revb,period_ns,8.695
saltation_revb,power_mw,33.1813
saltation_revb,setup_slack_ns,1.40708
saltation_revb,synth_cells,34351
saltation_revb,timed_endpoints,24512
saltation_revb,wire_length_um,2.75283e+06
