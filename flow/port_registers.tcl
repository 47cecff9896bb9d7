# PORT REGISTERS
# Each link port's register, the AHB registers that the bus reaches and the reset synchronizers are fixed in the rows
# next to their pins. Left to the placer, they stood beside the logic that they feed, up to 2 mm from the pin
proc is_register {inst} {
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

proc pin_center {bterm} {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Registers on a port net, or driving it
proc port_registers {bterm} {
    set net [$bterm getNet]
    if {[$bterm getIoType] eq "OUTPUT"} {
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && [is_register [$driver getInst]]} {
            return [list [$driver getInst]]
        }
        return {}
    }
    set registers {}
    foreach iterm [$net getITerms] {
        if {[is_register [$iterm getInst]] && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
            lappend registers [$iterm getInst]
        }
    }
    return $registers
}

# Registers that an input reaches through logic, and the number of them
proc cone_registers {bterm} {
    set pending [list [$bterm getNet]]
    set seen {}
    set registers {}
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[dict exists $seen $inst] || [[$inst getMaster] isBlock]} {
                continue
            }
            dict set seen $inst 1
            if {[is_register $inst]} {
                lappend registers $inst
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            }
        }
    }
    return $registers
}

set core_lx_dbu [$core xMin]
set core_ly_dbu [$core yMin]
set core_ux_dbu [$core xMax]
set core_uy_dbu [$core yMax]
set row_count [expr {($core_uy_dbu - $core_ly_dbu) / $row_dbu}]
set row_used {}

# The first free spot in a row at or right of x, or "" where the row is missing or full
proc row_spot {row x width} {
    set y [expr {$::core_ly_dbu + $row * $::row_dbu}]
    if {$row < 0 || $row >= $::row_count || ![dict exists $::rows_by_y $y]} {
        return ""
    }
    set row_box [[dict get $::rows_by_y $y] getBBox]
    set x [expr {max($x, [$row_box xMin])}]
    set spans [expr {[dict exists $::row_used $row] ? [lsort -integer -index 0 [dict get $::row_used $row]] : {}}]
    set moved 1
    while {$moved} {
        set x [expr {[$row_box xMin] + $::site_dbu * int(ceil(($x - [$row_box xMin]) / double($::site_dbu)))}]
        set moved 0
        foreach span $spans {
            lassign $span left right
            if {$x + $width > $left && $x < $right} {
                set x $right
                set moved 1
            }
        }
    }
    if {$x + $width > [$row_box xMax]} {
        return ""
    }
    return [list $x $y]
}

# Each register keeps room beside it to be sized up in place, since repair resizes fixed cells too
proc fix_register {register row x {shift ""}} {
    set width [expr {[[$register getMaster] getWidth] + int(round($::port_register_spare * $::dbu))}]
    set spot [row_spot $row $x $width]
    if {$spot eq "" || ($shift ne "" && [lindex $spot 0] - $x > $shift)} {
        return 0
    }
    lassign $spot x y
    dict lappend ::row_used $row [list $x [expr {$x + $width}]]
    $register setOrient [[dict get $::rows_by_y $y] getOrient]
    $register setLocation $x $y
    $register setPlacementStatus FIRM
    return 1
}

# The clock ports' top buffers and the SRAM tree's root stand beside the clock pins. The room is blocked for global
# placement: taken by the AHB logic, it put them 40 um from the pin and slowed the SRAM tree by 0.1 ns
lassign $clock_port_room room_width room_rows
set room_right [expr {$core_lx_dbu + int(round($room_width * $dbu))}]
foreach clock {clk hclk} {
    set home [expr {int(([lindex [pin_center [$block findBTerm $clock]] 1] - $core_ly_dbu) / $row_dbu)}]
    for {set row [expr {$home - $room_rows}]} {$row <= $home + $room_rows} {incr row} {
        dict lappend row_used $row [list $core_lx_dbu $room_right]
    }
    odb::dbBlockage_create $block $core_lx_dbu [expr {$core_ly_dbu + ($home - $room_rows) * $row_dbu}] \
        $room_right [expr {$core_ly_dbu + ($home + $room_rows + 1) * $row_dbu}]
}

# North: below the pin, in the first row under the port buffers' rows where the register still fits. The buffers'
# rows are blocked for global placement, or the placer fills them and the buffers stand beyond the registers, which
# doubled the port's wire. The west pins keep a strip at the edge for theirs
set top_row [expr {$row_count - 1 - $port_buffer_rows}]
set north_rows [expr {[info exists north_register_rows] ? $north_register_rows : $port_register_rows}]
set north_x [lmap pin $north_pins { lindex [pin_center [$block findBTerm $pin]] 0 }]
odb::dbBlockage_create $block [expr {int([tcl::mathfunc::min {*}$north_x]) - $site_dbu * 20}] \
    [expr {$core_ly_dbu + ($top_row + 1) * $row_dbu}] [expr {int([tcl::mathfunc::max {*}$north_x]) + $site_dbu * 20}] $core_uy_dbu
set north_fixed 0
foreach pin $north_pins {
    set bterm [$block findBTerm $pin]
    lassign [pin_center $bterm] pin_x pin_y
    foreach register [port_registers $bterm] {
        set x [expr {$pin_x - [[$register getMaster] getWidth] / 2}]
        set row $top_row
        while {![fix_register $register $row $x [[$register getMaster] getWidth]]} {
            if {[incr row -1] <= $top_row - $north_rows} {
                error "no room for [$register getName] below $pin"
            }
        }
        incr north_fixed
    }
}

# West: an output register at its pin's height, any other register at the mean height of the inputs that reach it,
# an input counting the more the fewer registers it reaches. A data bit then keeps to its own pin, and the address
# and handshakes pull little
set anchors {}
set output_registers {}
foreach bterm [$block getBTerms] {
    if {[string match $west_register_ports [$bterm getName]] && [$bterm getIoType] eq "OUTPUT"} {
        foreach register [port_registers $bterm] {
            dict set output_registers $register [lindex [pin_center $bterm] 1]
        }
    }
}
foreach bterm [$block getBTerms] {
    if {![string match $west_register_ports [$bterm getName]] || [$bterm getIoType] ne "INPUT"} {
        continue
    }
    set registers [cone_registers $bterm]
    set weight [expr {1.0 / max(1, [llength $registers])}]
    set pin_y [lindex [pin_center $bterm] 1]
    foreach register $registers {
        if {![dict exists $output_registers $register]} {
            dict lappend anchors $register [list $pin_y $weight]
        }
    }
}
dict for {register pin_y} $output_registers {
    dict set anchors $register [list [list $pin_y 1.0]]
}
set synchronizers {}
dict for {pin patterns} $port_synchronizers {
    set pin_y [lindex [pin_center [$block findBTerm $pin]] 1]
    foreach pattern $patterns {
        foreach register [lsort [lmap inst [$block getInsts] { expr {[string match $pattern [string map {\\ {}} [$inst getName]]] ? $inst : [continue]} }]] {
            dict lappend anchors $register [list $pin_y 1.0]
            dict set synchronizers $register 1
        }
    }
}
set west_order {}
dict for {register weights} $anchors {
    set sum 0.0
    set total 0.0
    foreach pair $weights {
        lassign $pair y weight
        set sum [expr {$sum + $y * $weight}]
        set total [expr {$total + $weight}]
    }
    lappend west_order [list $register [expr {$sum / $total}]]
}
set west_start [expr {$core_lx_dbu + int(round($port_buffer_strip * $dbu))}]
set west_y [lmap bterm [$block getBTerms] {
    expr {[string match $west_register_ports [$bterm getName]] || [dict exists $port_synchronizers [$bterm getName]] ?
        [lindex [pin_center $bterm] 1] : [continue]}
}]
odb::dbBlockage_create $block $core_lx_dbu [expr {int([tcl::mathfunc::min {*}$west_y]) - $row_dbu}] $west_start \
    [expr {int([tcl::mathfunc::max {*}$west_y]) + $row_dbu}]
set west_fixed 0
foreach pair [lsort -real -decreasing -index 1 $west_order] {
    lassign $pair register y
    set home [expr {int(($y - $core_ly_dbu) / $row_dbu)}]
    set width [expr {[[$register getMaster] getWidth] + int(round($port_register_spare * $dbu))}]
    set best ""
    for {set row [expr {$home - $port_register_rows}]} {$row <= $home + $port_register_rows} {incr row} {
        set spot [row_spot $row $west_start $width]
        if {$spot eq ""} {
            continue
        }
        set cost [expr {[lindex $spot 0] - $core_lx_dbu + abs($row - $home) * $row_dbu}]
        if {$best eq "" || $cost < [lindex $best 1]} {
            set best [list $row $cost [lindex $spot 0]]
        }
    }
    if {$best eq "" || [lindex $best 2] - $west_start > $port_register_reach * $dbu} {
        error "no room for [$register getName] within $port_register_reach um of the west edge"
    }
    fix_register $register [lindex $best 0] $west_start
    incr west_fixed
}

# CROSSING REGISTERS AT THE BANKS
# A register that takes its word from a fixed AHB register and feeds only the banks' write-data registers stands at
# the mean x of their write pins, in the corridor halfway up the macro row between them and the AHB register. The box
# of each of its nets then holds rows on one side of the macro row only, so neither the placer nor the repairs can put
# a cell of it on the far side. The AHB register stays at the pins, since its output also feeds its own hold
# multiplexer beside the bus pin. Left to the placer, the reference write data stood at the west end of the reference
# channel or in the center band, and their nets went through the corridor and back, up to 2.6 mm each

# Registers and macro pins that an instance's outputs reach through logic
proc bank_pins {inst} {
    set pending [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]} }]
    set seen {}
    set registers {}
    set pins {}
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set load [$iterm getInst]
            if {[[$load getMaster] isBlock]} {
                lappend pins $iterm
                continue
            }
            if {[dict exists $seen $load]} {
                continue
            }
            dict set seen $load 1
            if {[is_register $load]} {
                lappend registers $load
                continue
            }
            foreach output [$load getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            }
        }
    }
    return [list $registers $pins]
}

# The reset synchronizers reach every register through its reset pin, so only the bus registers count as sources
set sources {}
dict for {register weights} $anchors {
    if {[dict exists $synchronizers $register]} {
        continue
    }
    foreach receiver [lindex [bank_pins $register] 0] {
        if {![dict exists $anchors $receiver] && [$receiver getPlacementStatus] ne "FIRM"} {
            dict lappend sources $receiver [expr {[[$register getBBox] yMin] + [[$register getMaster] getHeight] / 2}]
        }
    }
}
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set halo [expr {int(round($macro_halo * $dbu))}]
        lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] \
            [expr {[$box yMax] + $halo}] [$box yMin] [$box yMax]]
    }
}
set bank_targets {}
dict for {receiver source_y} $sources {
    set write_pins {}
    foreach load [lsearch -all -inline -not -exact [lindex [bank_pins $receiver] 0] $receiver] {
        lassign [bank_pins $load] further pins
        set writes [lmap pin $pins { expr {[string match $bank_write_pins [[$pin getMTerm] getName]] ? $pin : [continue]} }]
        if {[llength $further] || ![llength $pins] || [llength $writes] < [llength $pins]} {
            set write_pins {}
            break
        }
        lappend write_pins {*}$writes
    }
    if {![llength $write_pins]} {
        continue
    }
    set x 0.0
    set y 0.0
    foreach pin $write_pins {
        set box [$pin getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / [llength $write_pins]}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / [llength $write_pins]}]
    }
    set source_y [expr {([join $source_y +]) / double([llength $source_y])}]
    set nearest ""
    foreach macro $macro_boxes {
        lassign $macro macro_left macro_bottom macro_right macro_top low high
        if {$low > min($y, $source_y) && $high < max($y, $source_y) &&
                ($nearest eq "" || abs(($low + $high) / 2.0 - $y) < abs($nearest - $y))} {
            set nearest [expr {($low + $high) / 2.0}]
        }
    }
    if {$nearest ne ""} {
        set y $nearest
    }
    dict set bank_targets $receiver [list $x $y]
}

# The banks' read registers are fixed already
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        dict lappend row_used [expr {([$box yMin] - $core_ly_dbu) / $row_dbu}] [list [$box xMin] [$box xMax]]
    }
}
set bank_fixed 0
foreach pair [lsort -real -index 1 [lmap {register target} $bank_targets { list $register [lindex $target 0] }]] {
    lassign $pair register
    lassign [dict get $bank_targets $register] x y
    set width [expr {[[$register getMaster] getWidth] + int(round($port_register_spare * $dbu))}]
    set x [expr {int($x - $width / 2)}]
    set home [expr {int(($y - $core_ly_dbu) / $row_dbu)}]
    set best ""
    for {set row [expr {$home - $port_register_rows}]} {$row <= $home + $port_register_rows} {incr row} {
        set spot [row_spot $row $x $width]
        if {$spot eq ""} {
            continue
        }
        lassign $spot left bottom
        set clear 1
        foreach macro $macro_boxes {
            lassign $macro macro_left macro_bottom macro_right macro_top
            if {$left < $macro_right && $left + $width > $macro_left && $bottom < $macro_top && $bottom + $row_dbu > $macro_bottom} {
                set clear 0
            }
        }
        set cost [expr {abs($left - $x) + abs($row - $home) * $row_dbu}]
        if {$clear && ($best eq "" || $cost < [lindex $best 1])} {
            set best [list $row $cost]
        }
    }
    if {$best eq "" || [lindex $best 1] > $port_register_reach * $dbu} {
        error "no room for [$register getName] within $port_register_reach um of its place in the corridor"
    }
    fix_register $register [lindex $best 0] $x
    incr bank_fixed
}

puts "FLOORPLAN $north_fixed link registers fixed below their north pins, $west_fixed AHB registers and reset synchronizers beside the west pins, $bank_fixed crossing registers in the corridor to their banks"
