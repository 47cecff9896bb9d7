# The flow leaves scan_en and test_mode free, so that shift paths are timed and repaired too
set scan_free 1
read_sdc [dict get $mode_sdc func]
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_dont_use $dont_use_cells
