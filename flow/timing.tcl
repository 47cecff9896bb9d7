# The flow leaves scan_en and test_mode free, so that shift paths are timed and repaired too
set scan_free 1
read_sdc [dict get $mode_sdc func]
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_dont_use $dont_use_cells

# The repairs aim under the constraints' 1.0 ns transition limit: sign-off's extraction read three nets that the
# flow's had under 1.0 ns at up to 1.082 ns (R45)
set_max_transition $repair_max_transition [current_design]
