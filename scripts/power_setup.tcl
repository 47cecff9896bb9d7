source flow/settings.tcl
set layout $::env(POWER_DB)
set parasitics $::env(POWER_PARASITICS)
set netlist $::env(POWER_NETLIST)
set activity_file $::env(POWER_ACTIVITY)
set title $::env(POWER_NAME)
set mode [expr {[info exists ::env(POWER_MODE)] ? $::env(POWER_MODE) : "func"}]
set corner [expr {[info exists ::env(POWER_CORNER)] ? $::env(POWER_CORNER) : "typical"}]
set sdc [dict get $mode_sdc $mode]
foreach path [list $layout $parasitics {*}$netlist $activity_file $sdc] {
    if {![file readable $path]} {
        error "cannot read $path"
    }
}
if {![dict exists $corner_libraries $corner]} {
    error "no corner $corner in flow/settings.tcl"
}

# DESIGN AT THE CORNER
lassign [dict get $corner_libraries $corner] cell_corner sram_corner
read_liberty $stdcell_dir/lib/sg13g2_stdcell_$cell_corner.lib
foreach master $macro_masters {
    read_liberty $sram_dir/lib/${master}_$sram_corner.lib
}
if {[file extension $layout] eq ".def"} {
    read_lef $platform_lef_dir/sg13g2_tech.lef
    read_lef $platform_lef_dir/sg13g2_stdcell.lef
    foreach master $macro_masters {
        read_lef $sram_dir/lef/$master.lef
    }
    read_def $layout
} else {
    read_db $layout
}
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $parasitics

# ACTIVITY
# One line a pin or input port, {transitions per second, share of time high}, under the simulator's name: no
# escapes, and dots for the hierarchy dividers
set channel [open $activity_file]
set entries 0
while {[gets $channel line] >= 0} {
    if {[regexp {^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$} $line -> key density duty]} {
        set activity([subst -nocommands -novariables $key]) [list $density $duty]
        incr entries
    }
}
close $channel
if {$entries == 0} {
    error "$activity_file holds no activity"
}

# Densities are given per second and set per library time unit
set per_time_unit [sta::time_ui_sta 1.0]
proc simulator_name {object} {
    return [string map {\\ {} / .} [get_full_name $object]]
}
set pins 0
set annotated 0
foreach pin [get_pins -hierarchical *] {
    incr pins
    set name [simulator_name $pin]
    if {[info exists activity($name)]} {
        lassign $activity($name) density duty
        set_power_activity -pins $pin -density [expr {$density * $per_time_unit}] -duty $duty
        incr annotated
    }
}
set ports 0
set annotated_ports 0
# A clock port keeps the activity of its clock, which the tool will not override
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
foreach port [all_inputs] {
    incr ports
    set name [simulator_name $port]
    if {[get_full_name $port] in $clock_ports && [info exists activity($name)]} {
        incr annotated_ports
    } elseif {[info exists activity($name)]} {
        lassign $activity($name) density duty
        set_power_activity -input_ports $port -density [expr {$density * $per_time_unit}] -duty $duty
        incr annotated_ports
    }
}
set outputs 0
foreach port [all_outputs] {
    if {[info exists activity([simulator_name $port])]} {
        incr outputs
    }
}
set share [expr {double($annotated + $annotated_ports) / ($pins + $ports)}]
set unused [expr {$entries - $annotated - $annotated_ports - $outputs}]

# SHIFT
# Every register is in a chain and takes a fresh random bit each shift cycle, so its output changes about every
# other cycle. An output that changes less than once in four cycles shows an activity that did not shift
set registers 0
set idle_registers {}
set slowest_register {}
if {$mode eq "shift"} {
    set period [lindex [lsort -real [lmap clock [all_clocks] { get_property $clock period }]] 0]
    set least [expr {1.0 / (4 * $period * $per_time_unit)}]
    foreach inst [$block getInsts] {
        if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
            continue
        }
        incr registers
        set register [simulator_name [sta::find_instance [$inst getName]]]
        set density 0
        foreach iterm [$inst getITerms] {
            set key $register.[[$iterm getMTerm] getName]
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [info exists activity($key)]} {
                set density [expr {max($density, [lindex $activity($key) 0])}]
            }
        }
        if {$density < $least} {
            lappend idle_registers $register
        }
        if {$slowest_register eq "" || $density < [lindex $slowest_register 1]} {
            set slowest_register [list $register $density]
        }
    }
    if {$registers == 0} {
        error "no scan registers in $layout"
    }
}

proc check_activity {} {
    if {$::share < 0.95} {
        error [format "activity annotates %.2f%% of pins and input ports, under 95%%" [expr {100.0 * $::share}]]
    }
    if {[llength $::idle_registers]} {
        error "[llength $::idle_registers] of $::registers registers change less than once in four shift cycles,\
            [lindex $::idle_registers 0] first"
    }
}
