name,figure,value
saltation,bench_frame_cycles,114050
saltation,cell_area_um2,712470
saltation,core_area_um2,3.3934e+06
saltation,die_area_um2,3.47408e+06
saltation,excepted_endpoints,1712
saltation,exceptions,12
saltation,hold_slack_ns,0.08362
saltation,max_delays_ns,17.995
saltation,period_ns,8.695
saltation,power_mw,25.3023
saltation,setup_slack_ns,1.02113
saltation,synth_cells,33125
saltation,timed_endpoints,24786
saltation,wire_length_um,2.76244e+06
saltation_150,bench_frame_cycles,114058
saltation_150,cell_area_um2,710089
saltation_150,core_area_um2,3.3934e+06
saltation_150,die_area_um2,3.47408e+06
saltation_150,excepted_endpoints,1712
saltation_150,exceptions,12
saltation_150,hold_slack_ns,0.085965
saltation_150,max_delays_ns,15.967
saltation_150,period_ns,6.667
saltation_150,power_mw,30.5421
saltation_150,setup_slack_ns,0.162903
saltation_150,synth_cells,33232
saltation_150,timed_endpoints,24786
saltation_150,wire_length_um,2.79335e+06
saltation_compact,bench_frame_cycles,114050
saltation_compact,cell_area_um2,707837
saltation_compact,core_area_um2,3.04808e+06
saltation_compact,die_area_um2,3.12456e+06
saltation_compact,excepted_endpoints,1712
saltation_compact,exceptions,12
saltation_compact,hold_slack_ns,0.067949
saltation_compact,max_delays_ns,17.995
saltation_compact,period_ns,8.695
saltation_compact,power_mw,25.155
saltation_compact,setup_slack_ns,1.02779
saltation_compact,synth_cells,33125
saltation_compact,timed_endpoints,24758
saltation_compact,wire_length_um,2.90179e+06
saltation_ref1k,bench_frame_cycles,114050
saltation_ref1k,cell_area_um2,677985
saltation_ref1k,core_area_um2,3.25432e+06
saltation_ref1k,die_area_um2,3.3336e+06
saltation_ref1k,excepted_endpoints,1688
saltation_ref1k,exceptions,12
saltation_ref1k,hold_slack_ns,0.008888
saltation_ref1k,max_delays_ns,17.995
saltation_ref1k,period_ns,8.695
saltation_ref1k,power_mw,25.5687
saltation_ref1k,setup_slack_ns,0.403845
saltation_ref1k,synth_cells,32642
saltation_ref1k,timed_endpoints,23070
saltation_ref1k,wire_length_um,2.51143e+06
saltation_revb,bench_frame_cycles,114050
saltation_revb,cell_area_um2,715398
saltation_revb,core_area_um2,3.3934e+06
saltation_revb,die_area_um2,3.47408e+06
saltation_revb,excepted_endpoints,1722
saltation_revb,exceptions,12
saltation_revb,hold_slack_ns,0.083545
saltation_revb,max_delays_ns,17.995
saltation_revb,period_ns,8.695
saltation_revb,power_mw,25.3457
saltation_revb,setup_slack_ns,1.02097
saltation_revb,synth_cells,33219
saltation_revb,timed_endpoints,24800
saltation_revb,wire_length_um,2.80483e+06
saltation_revc,bench_frame_cycles,114050
saltation_revc,cell_area_um2,712470
saltation_revc,core_area_um2,3.3934e+06
saltation_revc,die_area_um2,3.47408e+06
saltation_revc,excepted_endpoints,1718
saltation_revc,exceptions,12
saltation_revc,hold_slack_ns,0.084842
saltation_revc,max_delays_ns,17.995
saltation_revc,period_ns,8.695
saltation_revc,power_mw,25.3509
saltation_revc,setup_slack_ns,1.01759
saltation_revc,synth_cells,33219
saltation_revc,timed_endpoints,24792
saltation_revc,wire_length_um,2.81829e+06
