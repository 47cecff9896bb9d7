source flow/settings.tcl
set flow_dir $::env(FLOW_DIR)

source flow/libraries.tcl
read_db $flow_dir/place_global.odb
source flow/timing.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -instances [get_cells $raw_read_mux_cells] -left $raw_read_mux_padding -right $raw_read_mux_padding

# BANK INPUT DRIVERS
# A bank input whose driver stands beyond the macro, on the side away from its pins, has its wire taken round the
# macro, far over the slew limit (run R1 placed a mask register of u_work so, before those were removed), and its
# clock leaf later did the same. Such a driver is moved beside the pin, outside the halo, and legalized with the rest
set block [ord::get_db_block]
set halo_dbu [expr {int(round(($macro_halo + 8.0) * [$block getDbUnitsPerMicron]))}]
set moved_drivers 0
foreach bank [$block getInsts] {
    if {![string match RM_IHPSG13_* [[$bank getMaster] getName]]} {
        continue
    }
    set box [$bank getBBox]
    set pins_up [expr {[$bank getOrient] eq "MX"}]
    foreach iterm [$bank getITerms] {
        set name [[$iterm getMTerm] getName]
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [string match A_BIST* $name] || $name eq "A_CLK"} {
            continue
        }
        # Only the pin's own driver moves. Moving the buffers and registers behind it as well filled the channels
        # (11,487 to 21,062 tracks of overflow at global route)
        set pin_box [$iterm getBBox]
        set net [$iterm getNet]
        while {$net ne "NULL"} {
            set driver {}
            foreach driver_iterm [$net getITerms] {
                if {[$driver_iterm isOutputSignal]} {
                    set driver [$driver_iterm getInst]
                }
            }
            if {$driver eq {} || [$driver isFixed] || [string match sg13g2_tie* [[$driver getMaster] getName]]} {
                break
            }
            lassign [$driver getLocation] x y
            set first [expr {$net eq [$iterm getNet]}]
            if {$first && !($pins_up ? ($y >= [$box yMin]) : ($y <= [$box yMax]))} {
                set y [expr {$pins_up ? [$box yMax] + $halo_dbu : [$box yMin] - $halo_dbu}]
                $driver setLocation [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] $y
                incr moved_drivers
            }
            set net NULL
        }
    }
}
puts "PLACEMENT $moved_drivers bank input drivers moved to their pins' side"

# PORT GATES
# A level that sets port_gate_reach moves the gates that a named input's port buffer drives toward the pin, before
# legalization, until none stands farther from the pin than the reach (um). They move along the pin's edge first,
# since toward the edge the port registers fill the rows. Left to timing-driven placement, they stood beside the logic
# that their outputs feed, and the port path ran past its wire limit
set moved_gates 0
foreach {pattern reach} [expr {[info exists port_gate_reach] ? $port_gate_reach : {}}] {
    set reach_dbu [expr {int(round($reach * [$block getDbUnitsPerMicron]))}]
    set matched 0
    foreach bterm [$block getBTerms] {
        if {![string match $pattern [$bterm getName]] || [$bterm getIoType] ne "INPUT"} {
            continue
        }
        incr matched
        set pin_box [$bterm getBBox]
        set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        set vertical [expr {[$pin_box xMin] <= [[$block getDieArea] xMin] || [$pin_box xMax] >= [[$block getDieArea] xMax]}]
        set loads {}
        foreach iterm [[$bterm getNet] getITerms] {
            set buffer [$iterm getInst]
            if {[regexp {^input\d+$} [$buffer getName]]} {
                set loads [[$buffer findITerm X] getNet]
            }
        }
        if {$loads eq {}} {
            error "no port buffer on [$bterm getName]"
        }
        foreach iterm [$loads getITerms] {
            set gate [$iterm getInst]
            if {![$iterm isInputSignal] || [$gate isFixed] || [[$gate getMaster] isSequential] || [[$gate getMaster] isBlock]} {
                continue
            }
            set box [$gate getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            set across [expr {$vertical ? $x - $pin_x : $y - $pin_y}]
            set along [expr {$vertical ? $y - $pin_y : $x - $pin_x}]
            if {abs($across) + abs($along) <= $reach_dbu} {
                continue
            }
            set across [expr {abs($across) > $reach_dbu ? ($across > 0 ? $reach_dbu : -$reach_dbu) : $across}]
            set along [expr {($along > 0 ? 1 : -1) * min(abs($along), $reach_dbu - abs($across))}]
            set new_x [expr {$pin_x + ($vertical ? $across : $along)}]
            set new_y [expr {$pin_y + ($vertical ? $along : $across)}]
            $gate setLocation [expr {$new_x - ([$box xMax] - [$box xMin]) / 2}] [expr {$new_y - ([$box yMax] - [$box yMin]) / 2}]
            incr moved_gates
        }
    }
    if {!$matched} {
        error "no input port matches $pattern"
    }
}
puts "PLACEMENT $moved_gates port gates moved toward their pins"

# SPARE ALLOTMENTS
# Fixed among the cells that revision B's patch joins, before legalization moves the rest round them
source flow/spare_sites.tcl
source flow/trees.tcl
spare_sites_init $block
proc place_allotment {name masters} {
    set counts {}
    foreach master $masters {
        set type [string range $master 7 end]
        dict incr counts $type
        set cell [spare_cell spare_${name}_${type}_[expr {[dict get $counts $type] - 1}] $master]
        spare_tie_inputs $cell $name
        spare_place $cell $name
    }
    spare_place_ties $name
}
set allotment_groups 0
foreach {site pattern size mix} $spare_allotments {
    set items {}
    foreach inst [$block getInsts] {
        if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
            lassign [$inst getLocation] x y
            lappend items [list $x $y $inst]
        }
    }
    if {![llength $items]} {
        error "no cell matches $pattern"
    }
    set groups [expr {$size ? [balanced_groups $items $size] : [list $items]}]
    set cells {}
    foreach {master count} $mix {
        for {set index 0} {$index < $count} {incr index} {
            lappend cells $master
        }
    }
    set index 0
    set slots [llength $groups]
    foreach master $cells {
        set group [expr {$index % $slots}]
        lappend group_cells($site,$group) $master
        incr index
    }
    for {set group 0} {$group < $slots} {incr group} {
        lassign [centroid [lindex $groups $group]] x y
        spare_target $x $y
        place_allotment m$allotment_groups $group_cells($site,$group)
        incr allotment_groups
    }
}

# PORT ALLOTMENTS
# A change whose new gate reads a port input stands inside the port registers' zone, at a depth from the pin that
# keeps the port wire within its limit
foreach {site port depth mix} [expr {[info exists spare_port_allotments] ? $spare_port_allotments : {}}] {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
        error "no port $port for the $site allotment"
    }
    set pin [$bterm getBBox]
    set die [$block getDieArea]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set step [expr {int(round($depth * [$block getDbUnitsPerMicron]))}]
    if {[$pin xMin] <= [$die xMin]} {
        incr x $step
    } elseif {[$pin xMax] >= [$die xMax]} {
        incr x -$step
    } elseif {[$pin yMax] >= [$die yMax]} {
        incr y -$step
    } else {
        incr y $step
    }
    set masters {}
    foreach {master count} $mix {
        lappend masters {*}[lrepeat $count $master]
    }
    spare_target $x $y open
    place_allotment m$allotment_groups $masters
    puts [format "PLACEMENT %s allotment m%d: %d spares %.1f um from %s" $site $allotment_groups [llength $masters] $depth $port]
    incr allotment_groups
}
global_connect
file copy -force $flow_dir/reports/spare_grid.tsv $flow_dir/reports/spare_pool.tsv
spare_record_write $flow_dir/reports/spare_pool.tsv a
puts "PLACEMENT [spare_count] spare cells and ties in $allotment_groups allotment groups fixed"

# DETAILED PLACEMENT
# The fixed registers keep the room on their right that repair sizes them into, since the AHB port buffers are
# fixed once legalized and a buffer there overlapped a register sized up at 6.667 ns (grade run 12)
set fixed_registers {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM" && [[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] &&
            ![string match spare_* [$inst getName]]} {
        lappend fixed_registers [string map {\\ {}} [$inst getName]]
    }
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set_placement_padding -instances [get_cells $fixed_registers] \
    -right [expr {int(round($port_register_spare * [$block getDbUnitsPerMicron] / $site_width))}]
detailed_placement

# AHB PORT BUFFERS
# Fixed once legalized, since setup repair after the clock tree moves cells off the supply rails that sag most. It took
# three ahb_hwdata buffers 8 to 20 um up the west strip, and their port paths over the 150 um limit
set fixed_buffers 0
foreach inst [$block getInsts] {
    if {![regexp {^(input|output)\d+$} [$inst getName] -> kind]} {
        continue
    }
    set port [lindex [[[$inst findITerm [expr {$kind eq "input" ? "A" : "X"}]] getNet] getBTerms] 0]
    if {[string match $west_register_ports [$port getName]]} {
        $inst setPlacementStatus FIRM
        incr fixed_buffers
    }
}
puts "PLACEMENT $fixed_buffers AHB port buffers fixed"
check_placement

write_db $flow_dir/place_detail.odb
write_def $flow_dir/place_detail.def
