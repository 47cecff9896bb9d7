source flow/settings_compact.tcl
set min_corridor 400.0
