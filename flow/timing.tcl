# The flow leaves scan_en and test_mode free, so that shift paths are timed and repaired too
set scan_free 1
read_sdc [dict get $mode_sdc func]
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_dont_use $dont_use_cells

# The repairs aim under the constraints' 1.0 ns transition limit: sign-off's extraction read three nets that the
# flow's had under 1.0 ns at up to 1.082 ns (R45)
set_max_transition $repair_max_transition [current_design]

# TAP MARGIN
# Revision C joins the edge clamp into the tap registers' inputs on fixed spare sites, with no sizing or buffering, so
# while repair runs the paths into them are held to the clock period less the margin that the plan derives
proc tap_margin {state} {
    if {$::tap_setup_margin <= 0} {
        return
    }
    set pins [get_pins $::tap_register_pins]
    if {$state} {
        set_max_delay [expr {[get_property [get_clocks clk] period] - $::tap_setup_margin}] -to $pins
    } else {
        unset_path_exceptions -setup -to $pins
    }
}
