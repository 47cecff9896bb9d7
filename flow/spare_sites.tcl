# SPARE CELL SITES
# Spares stand on free sites nearest their target, beside fixed cells, blockages and each other, and are fixed and
# held at once. Cells that are only placed are left for legalization to move
proc spare_sites_init {block} {
    set ::spare_block $block
    set ::spare_segments {}
    set ::spare_used {}
    set ::spare_open_used {}
    set ::spare_zones closed
    set ::spare_records {}
    set ::spare_pending_ties {}
    set ::spare_tie_nets {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        lappend ::spare_segments [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] [$box yMax]]
    }
    set ::spare_segments [lsort -integer -index 0 $::spare_segments]
    set ::spare_site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    # A fixed register keeps its room for sizing up on the right
    set room [expr {int(round($::port_register_spare * [$block getDbUnitsPerMicron]))}]
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] in {FIRM FIXED LOCKED COVER}} {
            set box [$inst getBBox]
            if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
                set box [odb::Rect [$box xMin] [$box yMin] [expr {[$box xMax] + $room}] [$box yMax]]
            }
            spare_occupy $box
        }
    }
    foreach blockage [$block getBlockages] {
        spare_occupy [$blockage getBBox]
    }

    # The port registers' rows under the north pins and the AHB strip at the west pins stay free of spares, which had
    # taken the port paths over their limits (R60: 71 of 267 ports). Only a target that opens the zones reaches them
    foreach zone [spare_port_zones $block] {
        spare_occupy $zone zone
    }
}

proc spare_port_zones {block} {
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set die [$block getDieArea]
    set row_height [[lindex [$block getRows] 0] getBBox]
    set row_height [expr {[$row_height yMax] - [$row_height yMin]}]
    set north {}
    set west {}
    foreach bterm [$block getBTerms] {
        set box [$bterm getBBox]
        if {[$box yMax] >= [$die yMax]} {
            lappend north [$box xMin] [$box xMax]
        } elseif {[$box xMin] <= [$die xMin]} {
            lappend west [$box yMin] [$box yMax]
        }
    }
    set margin [expr {int(round($::spare_port_margin * $dbu))}]
    set zones {}
    if {[llength $north]} {
        set rows [expr {[info exists ::north_register_rows] ? $::north_register_rows : $::port_register_rows}]
        lappend zones [odb::Rect [expr {[tcl::mathfunc::min {*}$north] - $margin}] \
            [expr {[$core yMax] - ($::port_buffer_rows + $rows + 2) * $row_height}] \
            [expr {[tcl::mathfunc::max {*}$north] + $margin}] [$core yMax]]
    }
    if {[llength $west]} {
        lappend zones [odb::Rect [$core xMin] [expr {[tcl::mathfunc::min {*}$west] - $margin}] \
            [expr {[$core xMin] + int(round(($::port_register_reach + $::port_buffer_strip) * $dbu)) + $margin}] \
            [expr {[tcl::mathfunc::max {*}$west] + $margin}]]
    }
    return $zones
}

proc spare_occupy {box {kind cell}} {
    set x0 [$box xMin]
    set x1 [$box xMax]
    foreach segment $::spare_segments {
        lassign $segment y sx0 sx1 orient y1
        if {$y1 <= [$box yMin] || $y >= [$box yMax] || $sx1 <= $x0 || $sx0 >= $x1} {
            continue
        }
        dict lappend ::spare_used "$y $sx0" [list $x0 $x1]
        if {$kind ne "zone"} {
            dict lappend ::spare_open_used "$y $sx0" [list $x0 $x1]
        }
    }
}

# Runs of rows with the same span, as boxes
proc spare_regions {block} {
    set spans {}
    foreach segment $::spare_segments {
        lassign $segment y x0 x1 orient y1
        dict lappend spans $y [list $x0 $x1 $y1]
    }
    set regions {}
    set open {}
    foreach y [lsort -integer [dict keys $spans]] {
        set next {}
        foreach span [lsort -integer -index 0 [dict get $spans $y]] {
            lassign $span x0 x1 y1
            if {[dict exists $open "$x0 $x1"]} {
                dict set next "$x0 $x1" [list [lindex [dict get $open "$x0 $x1"] 0] $y1]
            } else {
                dict set next "$x0 $x1" [list $y $y1]
            }
        }
        dict for {span bounds} $open {
            if {![dict exists $next $span]} {
                lappend regions [list [lindex $span 0] [lindex $bounds 0] [lindex $span 1] [lindex $bounds 1]]
            }
        }
        set open $next
    }
    dict for {span bounds} $open {
        lappend regions [list [lindex $span 0] [lindex $bounds 0] [lindex $span 1] [lindex $bounds 1]]
    }
    return [lsort -integer -index 1 [lsort -integer -index 0 $regions]]
}

# A target with zones open lets its spares stand in the port registers' zones, for a change that a port's first gate
# must take beside the pin
proc spare_target {x y {zones closed}} {
    set ::spare_x $x
    set ::spare_y $y
    set ::spare_zones $zones
}

# The free position nearest the target for a cell of this width, as {cost x y orient}
proc spare_free_site {width} {
    set best {}
    set site $::spare_site_width
    set used [expr {$::spare_zones eq "open" ? $::spare_open_used : $::spare_used}]
    foreach segment $::spare_segments {
        lassign $segment y x0 x1 orient y1
        set dy [expr {abs(($y + $y1) / 2 - $::spare_y)}]
        if {$best ne {} && $dy >= [lindex $best 0]} {
            continue
        }
        set edges [list [list $x0 $x0]]
        if {[dict exists $used "$y $x0"]} {
            set edges [concat $edges [lsort -integer -index 0 [dict get $used "$y $x0"]]]
        }
        lappend edges [list $x1 $x1]
        set gap_start $x0
        foreach edge $edges {
            lassign $edge used0 used1
            set gap_end [expr {min($used0, $x1)}]
            if {$gap_end - $gap_start >= $width} {
                set x [expr {$::spare_x - $width / 2}]
                set x [expr {$x0 + (($x - $x0) / $site) * $site}]
                set low [expr {$x0 + (($gap_start - $x0 + $site - 1) / $site) * $site}]
                set high [expr {$x0 + (($gap_end - $width - $x0) / $site) * $site}]
                if {$high >= $low} {
                    set x [expr {min(max($x, $low), $high)}]
                    set cost [expr {$dy + abs($x + $width / 2 - $::spare_x)}]
                    if {$best eq {} || $cost < [lindex $best 0]} {
                        set best [list $cost $x $y $orient $x0]
                    }
                }
            }
            set gap_start [expr {max($gap_start, $used1)}]
        }
    }
    if {$best eq {}} {
        error "no free site of [expr {$width / 1000.0}] um for a spare near $::spare_x $::spare_y"
    }
    return $best
}

proc spare_cell {name master} {
    set inst [odb::dbInst_create $::spare_block [[ord::get_db] findMaster $master] $name]
    if {$inst eq "NULL"} {
        error "cannot create spare $name ($master)"
    }
    return $inst
}

proc spare_place {inst group} {
    set width [[$inst getMaster] getWidth]
    lassign [spare_free_site $width] cost x y orient segment
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    # Flops stay open to the scan stitch and the clock tree, which connect their pins later
    if {![[$inst getMaster] isSequential]} {
        $inst setDoNotTouch 1
    }
    dict lappend ::spare_used "$y $segment" [list $x [expr {$x + $width}]]
    dict lappend ::spare_open_used "$y $segment" [list $x [expr {$x + $width}]]
    set dbu [$::spare_block getDbUnitsPerMicron]
    lappend ::spare_records [list [$inst getName] [[$inst getMaster] getName] [format %.3f [expr {double($x) / $dbu}]] \
        [format %.3f [expr {double($y) / $dbu}]] $orient $group]
}

# TIES
# Each spare tie keeps a free load slot, so that a change can join a constant of either value where it needs one
proc spare_tie_net {group master} {
    set key [list $group $master]
    if {[dict exists $::spare_tie_nets $key]} {
        set net [dict get $::spare_tie_nets $key]
        if {[llength [$net getITerms]] - 1 < $::spare_tie_loads} {
            return $net
        }
    }
    set index 0
    while {[$::spare_block findInst spare_tie_${group}_$index] ne "NULL"} {
        incr index
    }
    set tie [spare_cell spare_tie_${group}_$index $master]
    set net [odb::dbNet_create $::spare_block spare_tie_${group}_${index}_net]
    [$tie findITerm [expr {$master eq "sg13g2_tielo" ? "L_LO" : "L_HI"}]] connect $net
    dict set ::spare_tie_nets $key $net
    dict lappend ::spare_pending_ties $group $tie
    return $net
}

proc spare_tie_low {group} {
    return [spare_tie_net $group sg13g2_tielo]
}

proc spare_tie_high {group} {
    return [spare_tie_net $group sg13g2_tiehi]
}

proc spare_tie_inputs {inst group} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm connect [spare_tie_low $group]
        }
    }
}

proc spare_place_ties {group} {
    if {[dict exists $::spare_pending_ties $group]} {
        foreach tie [dict get $::spare_pending_ties $group] {
            spare_place $tie $group
        }
        dict unset ::spare_pending_ties $group
    }
}

proc spare_count {} {
    return [llength $::spare_records]
}

# The tie nets are held once every spare is on them, since a held net takes no new pin
proc spare_record_write {path mode} {
    dict for {key net} $::spare_tie_nets {
        $net setDoNotTouch 1
    }
    file mkdir [file dirname $path]
    set channel [open $path $mode]
    if {$mode eq "w"} {
        puts $channel [join {name master x_um y_um orient group} \t]
    }
    foreach record $::spare_records {
        puts $channel [join $record \t]
    }
    close $channel
}
