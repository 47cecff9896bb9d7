name,figure,value
saltation,bench_frame_cycles,114050
saltation,cell_area_um2,711820
saltation,core_area_um2,3.3934e+06
saltation,die_area_um2,3.47408e+06
saltation,excepted_endpoints,1854
saltation,exceptions,12
saltation,hold_slack_ns,0.052927
saltation,max_delays_ns,17.995
saltation,period_ns,8.695
saltation,power_mw,25.0864
saltation,setup_slack_ns,0.690547
saltation,synth_cells,33055
saltation,timed_endpoints,24782
saltation,wire_length_um,2.77759e+06
saltation_150,bench_frame_cycles,114058
saltation_150,cell_area_um2,709723
saltation_150,core_area_um2,3.3934e+06
saltation_150,die_area_um2,3.47408e+06
saltation_150,excepted_endpoints,1854
saltation_150,exceptions,12
saltation_150,hold_slack_ns,0.046573
saltation_150,max_delays_ns,15.967
saltation_150,period_ns,6.667
saltation_150,power_mw,30.4542
saltation_150,setup_slack_ns,0.088777
saltation_150,synth_cells,33191
saltation_150,timed_endpoints,24782
saltation_150,wire_length_um,2.82296e+06
saltation_compact,bench_frame_cycles,114050
saltation_compact,cell_area_um2,708278
saltation_compact,core_area_um2,3.04808e+06
saltation_compact,die_area_um2,3.12456e+06
saltation_compact,excepted_endpoints,1854
saltation_compact,exceptions,12
saltation_compact,hold_slack_ns,0.07214
saltation_compact,max_delays_ns,17.995
saltation_compact,period_ns,8.695
saltation_compact,power_mw,25.1894
saltation_compact,setup_slack_ns,0.48867
saltation_compact,synth_cells,33055
saltation_compact,timed_endpoints,24754
saltation_compact,wire_length_um,2.97168e+06
saltation_ref1k,bench_frame_cycles,114050
saltation_ref1k,cell_area_um2,678090
saltation_ref1k,core_area_um2,3.25432e+06
saltation_ref1k,die_area_um2,3.3336e+06
saltation_ref1k,excepted_endpoints,1830
saltation_ref1k,exceptions,12
saltation_ref1k,hold_slack_ns,0.056591
saltation_ref1k,max_delays_ns,17.995
saltation_ref1k,period_ns,8.695
saltation_ref1k,power_mw,25.5835
saltation_ref1k,setup_slack_ns,0.497207
saltation_ref1k,synth_cells,32573
saltation_ref1k,timed_endpoints,23066
saltation_ref1k,wire_length_um,2.51184e+06
saltation_revb,bench_frame_cycles,114050
saltation_revb,cell_area_um2,714667
saltation_revb,core_area_um2,3.3934e+06
saltation_revb,die_area_um2,3.47408e+06
saltation_revb,excepted_endpoints,1864
saltation_revb,exceptions,12
saltation_revb,hold_slack_ns,0.069314
saltation_revb,max_delays_ns,17.995
saltation_revb,period_ns,8.695
saltation_revb,power_mw,25.1288
saltation_revb,setup_slack_ns,0.695428
saltation_revb,synth_cells,33171
saltation_revb,timed_endpoints,24796
saltation_revb,wire_length_um,2.81994e+06
saltation_revc,bench_frame_cycles,114050
saltation_revc,cell_area_um2,711820
saltation_revc,core_area_um2,3.3934e+06
saltation_revc,die_area_um2,3.47408e+06
saltation_revc,excepted_endpoints,1860
saltation_revc,exceptions,12
saltation_revc,hold_slack_ns,0.052881
saltation_revc,max_delays_ns,17.995
saltation_revc,period_ns,8.695
saltation_revc,power_mw,25.1365
saltation_revc,setup_slack_ns,0.67231
saltation_revc,synth_cells,33171
saltation_revc,timed_endpoints,24788
saltation_revc,wire_length_um,2.84018e+06
