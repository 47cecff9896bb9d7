# UNIT COUNTS
proc read_modules {netlist} {
    set modules {}
    set module ""
    set channel [open $netlist]
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*module\s+\\?([^\s(]+)} $line -> name]} {
            set module $name
            dict set modules $module {}
        } elseif {$module ne "" && [regexp {^\s*\\?(\S+)\s+\\?(\S+)\s*\($} $line -> type instance]} {
            if {$type ni {module input output inout wire assign}} {
                dict lappend modules $module [list $type $instance]
            }
        }
    }
    close $channel
    return $modules
}

proc count_cells {modules type} {
    global unit_memo
    if {[info exists unit_memo($type)]} { return $unit_memo($type) }
    if {![dict exists $modules $type]} {
        set unit_memo($type) [list 1 [get_property [get_lib_cells $type] area]]
        return $unit_memo($type)
    }
    set cells 0
    set area 0.0
    foreach item [dict get $modules $type] {
        lassign [count_cells $modules [lindex $item 0]] sub_cells sub_area
        incr cells $sub_cells
        set area [expr {$area + $sub_area}]
    }
    set unit_memo($type) [list $cells $area]
    return $unit_memo($type)
}

proc write_unit_counts {netlist top out_file} {
    set modules [read_modules $netlist]
    set result [open $out_file w]
    puts $result [format "%-24s %-34s %8s %12s" instance module cells area_um2]
    set glue_cells 0
    set glue_area 0.0
    set total 0
    set total_area 0.0
    foreach item [lsort -index 1 [dict get $modules $top]] {
        lassign $item type instance
        lassign [count_cells $modules $type] cells area
        incr total $cells
        set total_area [expr {$total_area + $area}]
        if {[dict exists $modules $type]} {
            puts $result [format "%-24s %-34s %8d %12.1f" $instance $type $cells $area]
        } else {
            incr glue_cells $cells
            set glue_area [expr {$glue_area + $area}]
        }
    }
    puts $result [format "%-24s %-34s %8d %12.1f" "(top level cells)" $top $glue_cells $glue_area]
    puts $result [format "%-24s %-34s %8d %12.1f" total "" $total $total_area]
    close $result
}
