# SPARE KEEP-OUT
# Revision C routes again every held net whose Metal1 or Metal2 wire lies over a spare that it takes, and such a
# reroute took a port net far over its length (C7: ahb_hrdata[31] from 114 to 162 um). The spares in a port registers'
# zone are closed to other nets on those layers from the global route until the routed database is written. A plain
# obstruction would also close the spares' own tie inputs and their neighbours' pins, so every signal pin keeps a
# window round it
source flow/spare_sites.tcl

proc spare_keepout_cells {block} {
    set zones [spare_port_zones $block]
    set cells {}
    foreach inst [$block getInsts] {
        if {![string match spare_* [$inst getName]] || [string match spare_tie_* [$inst getName]]} {
            continue
        }
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        foreach zone $zones {
            if {$x > [$zone xMin] && $x < [$zone xMax] && $y > [$zone yMin] && $y < [$zone yMax]} {
                lappend cells $inst
                break
            }
        }
    }
    return $cells
}

# The box less the holes, as rectangles on a grid of the holes' edges, joined along each band and then across bands
proc spare_box_minus {box holes} {
    lassign $box x0 y0 x1 y1
    set xs [list $x0 $x1]
    set ys [list $y0 $y1]
    set inside {}
    foreach hole $holes {
        lassign $hole hx0 hy0 hx1 hy1
        set hx0 [expr {max($hx0, $x0)}]
        set hy0 [expr {max($hy0, $y0)}]
        set hx1 [expr {min($hx1, $x1)}]
        set hy1 [expr {min($hy1, $y1)}]
        if {$hx0 >= $hx1 || $hy0 >= $hy1} {
            continue
        }
        lappend xs $hx0 $hx1
        lappend ys $hy0 $hy1
        lappend inside [list $hx0 $hy0 $hx1 $hy1]
    }
    set xs [lsort -integer -unique $xs]
    set ys [lsort -integer -unique $ys]
    set pieces {}
    set open_runs {}
    foreach low [lrange $ys 0 end-1] high [lrange $ys 1 end] {
        set runs {}
        set start ""
        foreach left [lrange $xs 0 end-1] right [lrange $xs 1 end] {
            set open 0
            foreach hole $inside {
                lassign $hole hx0 hy0 hx1 hy1
                if {$left >= $hx0 && $right <= $hx1 && $low >= $hy0 && $high <= $hy1} {
                    set open 1
                    break
                }
            }
            if {!$open && $start eq ""} {
                set start $left
            } elseif {$open && $start ne ""} {
                lappend runs [list $start $left]
                set start ""
            }
        }
        if {$start ne ""} {
            lappend runs [list $start $x1]
        }
        set next {}
        foreach run $runs {
            if {[dict exists $open_runs $run]} {
                dict set next $run [dict get $open_runs $run]
            } else {
                dict set next $run $low
            }
        }
        dict for {run bottom} $open_runs {
            if {![dict exists $next $run]} {
                lappend pieces [list [lindex $run 0] $bottom [lindex $run 1] $low]
            }
        }
        set open_runs $next
    }
    dict for {run bottom} $open_runs {
        lappend pieces [list [lindex $run 0] $bottom [lindex $run 1] $y1]
    }
    return $pieces
}

proc spare_grown {rect amount} {
    return [list [expr {[$rect xMin] - $amount}] [expr {[$rect yMin] - $amount}] [expr {[$rect xMax] + $amount}] \
        [expr {[$rect yMax] + $amount}]]
}

proc spare_reaches {rect boxes} {
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {[$rect xMax] > $x0 && [$rect xMin] < $x1 && [$rect yMax] > $y0 && [$rect yMin] < $y1} {
            return 1
        }
    }
    return 0
}

proc spare_keepout_add {block} {
    if {![info exists ::spare_keepout_margin]} {
        return 0
    }
    set dbu [$block getDbUnitsPerMicron]
    set margin [expr {int(round($::spare_keepout_margin * $dbu))}]
    set clearance [expr {int(round($::spare_keepout_clearance * $dbu))}]
    set tech [ord::get_db_tech]
    set layers {Metal1 Metal2}
    set spacing {}
    foreach name $layers {
        dict set spacing $name [expr {2 * [[$tech findLayer $name] getSpacing]}]
    }

    set boxes {}
    foreach inst [spare_keepout_cells $block] {
        lappend boxes [spare_grown [$inst getBBox] $margin]
    }
    if {![llength $boxes]} {
        error "spare_keepout_margin is set, but no spare stands in a port registers' zone"
    }

    # Windows round the signal pins of every cell that comes within the clearance of a box, on both layers. The
    # supply pins, the cells' own obstructions and the supply wires and vias keep twice the layer's spacing from the
    # obstructions, which covers its wide-metal spacing and leaves no track beside them
    set near [lmap box $boxes {
        lassign $box x0 y0 x1 y1
        list [expr {$x0 - $clearance}] [expr {$y0 - $clearance}] [expr {$x1 + $clearance}] [expr {$y1 + $clearance}]
    }]
    set holes [dict create Metal1 {} Metal2 {}]
    foreach inst [$block getInsts] {
        if {![spare_reaches [$inst getBBox] $near]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set supply [expr {[$iterm getSigType] in {POWER GROUND}}]
            foreach shape [$iterm getGeometries] {
                lassign $shape layer rect
                set name [$layer getName]
                if {$name ni $layers} {
                    continue
                }
                if {$supply} {
                    dict lappend holes $name [spare_grown $rect [dict get $spacing $name]]
                } else {
                    foreach other $layers {
                        dict lappend holes $other [spare_grown $rect $clearance]
                    }
                }
            }
        }
        set transform [$inst getTransform]
        foreach shape [[$inst getMaster] getObstructions] {
            set layer [$shape getTechLayer]
            if {$layer eq "NULL" || [$layer getName] ni $layers} {
                continue
            }
            set rect [$shape getBox]
            $transform apply $rect
            dict lappend holes [$layer getName] [spare_grown $rect [dict get $spacing [$layer getName]]]
        }
    }
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                if {![spare_reaches $wire $near]} {
                    continue
                }
                if {[$wire isVia]} {
                    set via [expr {[$wire getTechVia] ne "NULL" ? [$wire getTechVia] : [$wire getBlockVia]}]
                    set on [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
                } else {
                    set on [list [[$wire getTechLayer] getName]]
                }
                foreach name $layers {
                    if {$name in $on} {
                        dict lappend holes $name [spare_grown $wire [dict get $spacing $name]]
                    }
                }
            }
        }
    }

    # Each box less the boxes before it, so that no two obstructions overlap
    set count 0
    foreach name $layers {
        set layer [$tech findLayer $name]
        set done {}
        foreach keep $boxes {
            foreach piece [spare_box_minus $keep [concat [dict get $holes $name] $done]] {
                set obstruction [odb::dbObstruction_create $block $layer {*}$piece]
                odb::dbBoolProperty_create $obstruction spare_keepout 1
                incr count
            }
            lappend done $keep
        }
    }
    puts "SPARE keep-out: [llength $boxes] spares in the port zones, $count obstructions on Metal1 and Metal2"
    return $count
}

# The obstructions go before the routed database is written, so that revision C can route into the spares
proc spare_keepout_remove {block} {
    set removed 0
    foreach obstruction [$block getObstructions] {
        if {[odb::dbBoolProperty_find $obstruction spare_keepout] ne "NULL"} {
            odb::dbObstruction_destroy $obstruction
            incr removed
        }
    }
    if {$removed} {
        puts "SPARE keep-out: $removed obstructions removed"
    }
    return $removed
}
