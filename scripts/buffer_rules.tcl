# LIMITS
set setup_threshold 0.5
set route_share [expr {1.0 - $route_limit_margin / 100.0}]

proc read_text {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

# The Liberty default covers every cell input. The SRAM inputs carry their own, far lower limit
set text [read_text $stdcell_liberty]
if {![regexp {default_max_transition\s*:\s*([0-9.]+)} $text -> cell_slew_limit]} {
    error "no default_max_transition in $stdcell_liberty"
}
if {![regexp {default_max_fanout\s*:\s*([0-9]+)} $text -> fanout_limit]} {
    error "no default_max_fanout in $stdcell_liberty"
}
# The repairs' own transition aim, under the constraints' limit, binds before the Liberty's. A check sets
# liberty_slew_only to judge by the Liberty's limit alone, as layouts were built before the constraints had one
if {!([info exists liberty_slew_only] && $liberty_slew_only)} {
    set cell_slew_limit [expr {min($cell_slew_limit, $repair_max_transition)}]
}
set sram_slew_limit $cell_slew_limit
foreach path $sram_liberties {
    foreach {line value} [regexp -all -inline {max_transition\s*:\s*"?([0-9.]+)"?} [read_text $path]] {
        set sram_slew_limit [expr {min($sram_slew_limit, $value)}]
    }
}

# One buf_8 output arc at the slow corner: the worse of rise and fall transition against load, at the smallest
# input slew of the table
regexp {cell \(sg13g2_buf_8\)(.*?)cell \(} $text -> buffer_text
set drive_loads {}
set drive_slews {}
set table_pattern {EDGE \(\w+\) \{\s*index_1 \("([^"]+)"\);\s*index_2 \("([^"]+)"\);\s*values \( \\\s*"([^"]+)"}
foreach edge {rise_transition fall_transition} {
    if {![regexp [string map [list EDGE $edge] $table_pattern] $buffer_text -> input_slews loads first_row]} {
        error "no $edge table for sg13g2_buf_8 in $stdcell_liberty"
    }
    set drive_loads [split [string map {" " ""} $loads] ,]
    set row [split [string map {" " ""} $first_row] ,]
    if {$drive_slews eq ""} {
        set drive_slews $row
    } else {
        set drive_slews [lmap a $drive_slews b $row { expr {max($a, $b)} }]
    }
}
regexp {pin \(A\).*?capacitance\s*:\s*([0-9.]+)} $buffer_text -> buffer_input_cap

proc drive_slew {load} {
    set loads $::drive_loads
    set slews $::drive_slews
    for {set i 1} {$i < [llength $loads] - 1 && $load > [lindex $loads $i]} {incr i} {}
    set x0 [lindex $loads [expr {$i - 1}]]
    set x1 [lindex $loads $i]
    set y0 [lindex $slews [expr {$i - 1}]]
    set y1 [lindex $slews $i]
    return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

# Signal wire per um from the platform's RC table, its capacitance raised to the slow corner as extraction raises it
set rc_text [read_text $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl]
if {![regexp {set_wire_rc -signal -resistance (\S+) -capacitance (\S+)} $rc_text -> wire_resistance wire_capacitance]} {
    error "no signal wire RC in setRC.tcl"
}
set wire_capacitance [expr {$wire_capacitance * [dict get $corner_capacitance slow]}]

# Slew at the far end of a wire from one buf_8 into one buffer input: the driver's table slew and the wire's own
# Elmore slew (ln 9 times RC), added in quadrature
proc far_slew {length} {
    set wire_load [expr {$::wire_capacitance * $length}]
    set driver [drive_slew [expr {$wire_load + $::buffer_input_cap}]]
    set wire [expr {log(9) * $::wire_resistance * $length * ($wire_load / 2 + $::buffer_input_cap)}]
    return [expr {sqrt($driver * $driver + $wire * $wire)}]
}

proc reach {limit} {
    set low 0.0
    set high 10000.0
    while {$high - $low > 1.0} {
        set middle [expr {($low + $high) / 2}]
        if {[far_slew $middle] <= $limit} {
            set low $middle
        } else {
            set high $middle
        }
    }
    return $low
}
set cell_reach [reach [expr {$cell_slew_limit * $route_share}]]
set sram_reach [reach [expr {$sram_slew_limit * $route_share}]]

# MACRO ROWS AND THE CORRIDOR
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set middle_x [expr {([$die xMin] + [$die xMax]) / 2}]
set corridor_low [$die xMin]
set corridor_high [$die xMax]
set macro_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[$box xMax] < $middle_x} {
        set corridor_low [expr {max($corridor_low, [$box xMax])}]
    } else {
        set corridor_high [expr {min($corridor_high, [$box xMin])}]
    }
}
if {[llength $macro_boxes] == 0 || $corridor_low >= $corridor_high} {
    error "no corridor between the macro columns"
}

# A tree whose pins lie above and below a macro row must pass the corridor, and one whose pins lie on both sides of
# the corridor runs along a channel or band across it
proc crosses_corridor {points} {
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    set x_low [tcl::mathfunc::min {*}$xs]
    set x_high [tcl::mathfunc::max {*}$xs]
    set y_low [tcl::mathfunc::min {*}$ys]
    set y_high [tcl::mathfunc::max {*}$ys]
    if {$x_low < $::corridor_low && $x_high > $::corridor_high} {
        return 1
    }
    foreach box $::macro_boxes {
        lassign $box left bottom right top
        if {$y_low < $bottom && $y_high > $top && $x_low < $right && $x_high > $left} {
            return 1
        }
    }
    return 0
}

# REPAIR CELLS
# Named as cell_classes.tcl names them. Hold cells are counted apart, but a tree is followed through them. Setup
# repair's remapped gates are logic, the inverters among them too, so they end a tree like any synthesized gate
proc plain {name} {
    return [string map {\\ {}} $name]
}

# Spares are no repair cells, whatever their master, and keep their names when a change uses them
proc is_spare {inst} {
    return [string match spare_* [$inst getName]]
}

proc role {inst} {
    if {[is_spare $inst]} {
        return ""
    }
    set leaf [lindex [split [plain [$inst getName]] /] end]
    set master [[$inst getMaster] getName]
    if {[regexp {^hold\d+$} $leaf]} {
        return hold
    }
    if {![regexp {^((rebuffer|split|fanout|load_slew|max_cap|wire|input|output)\d+|eco_(load|drive).*)$} $leaf]} {
        return ""
    }
    if {[regexp {^sg13g2_inv_} $master]} {
        return inverter
    }
    if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
        return buffer
    }
    return ""
}

proc through {inst} {
    expr {[string match sg13g2_inv_* [[$inst getMaster] getName]] ? "Y" : "X"}
}

proc input_net {inst} {
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
        error "[plain [$inst getName]] has no input net"
    }
    return $net
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return $bterm
        }
    }
    error "net [plain [$net getName]] has no driver"
}

proc term_point {term} {
    set box [$term getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc term_name {term} {
    if {[string match *dbBTerm* $term]} {
        return [plain [$term getName]]
    }
    return "[plain [[$term getInst] getName]]/[[$term getMTerm] getName]"
}

set roles {}
set repair_cells {}
set non_buffer_repairs 0
foreach inst [$block getInsts] {
    set kind [role $inst]
    if {$kind ne ""} {
        dict set roles $inst $kind
        if {$kind ne "hold"} {
            lappend repair_cells $inst
        }
    } elseif {[regexp {^(rebuffer|split|remap|fanout|load_slew|max_cap|wire)\d+$} [lindex [split [plain [$inst getName]] /] end]]} {
        incr non_buffer_repairs
    }
}

# Buffers and inverters outside every named family, other than the synthesized ones and the ECO patch's copies of
# them (revb_), cannot be given a cause. The spares are counted apart
set unknown {}
set spare_cells {}
foreach inst [$block getInsts] {
    set leaf [lindex [split [plain [$inst getName]] /] end]
    set master [[$inst getMaster] getName]
    if {[is_spare $inst]} {
        if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
            lappend spare_cells $inst
        }
        continue
    }
    if {![regexp {^sg13g2_(buf|inv|dlygate)_} $master] || [dict exists $roles $inst]} {
        continue
    }
    if {![regexp {^(_\d+_|revb__\d+_|revb_patch_\d+|remap\d+|clkbuf_.*|clock_split_\d+|sram_clock_.*|clk_tree_.*|clk_balance_\d+|clk_offset_\d+|reset_tree_.*|scan_en_tree_.*)$} $leaf]} {
        lappend unknown "[plain [$inst getName]] ($master)"
    }
}

# BUFFER TREES
# Upstream through repair cells to the original driver, then downstream from it to the original sinks
set tree_of {}
set trees {}
foreach inst $repair_cells {
    if {[dict exists $tree_of $inst]} {
        continue
    }
    set driver [net_driver [input_net $inst]]
    set seen {}
    while {[string match *dbITerm* $driver] && [dict exists $roles [$driver getInst]]} {
        set upstream [$driver getInst]
        if {[dict exists $seen $upstream]} {
            error "repair cells in a loop at [plain [$upstream getName]]"
        }
        dict set seen $upstream 1
        set driver [net_driver [input_net $upstream]]
    }

    set buffers {}
    set inverters {}
    set sinks {}
    set depth 0
    set pending [list [$driver getNet] 0]
    while {[llength $pending]} {
        set pending [lassign $pending net level]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set sink [$iterm getInst]
            if {![dict exists $roles $sink] || [[$iterm getMTerm] getName] ne "A"} {
                lappend sinks $iterm
                continue
            }
            set kind [dict get $roles $sink]
            set next $level
            if {$kind ne "hold"} {
                set next [expr {$level + 1}]
                set depth [expr {max($depth, $next)}]
                dict set tree_of $sink [llength $trees]
                if {$kind eq "buffer"} {
                    lappend buffers $sink
                } else {
                    lappend inverters $sink
                }
            }
            set output [[$sink findITerm [through $sink]] getNet]
            if {$output ne "NULL"} {
                lappend pending $output $next
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend sinks $bterm
            }
        }
    }
    if {![dict exists $tree_of $inst]} {
        error "[plain [$inst getName]] is not reached from its driver [term_name $driver]"
    }
    lappend trees [dict create driver $driver buffers $buffers inverters $inverters sinks $sinks depth $depth]
}

# CAUSES
# First that applies: port, fanout, long wire, setup. Buffers beyond the fanout allowance go to the next cause that
# the tree meets, else to surplus. An inverter counts as half a buffer, since repair adds them in pairs
proc worst_slack {cells} {
    set worst 1e9
    foreach inst $cells {
        set slack [get_property [get_pins "[$inst getName]/[through $inst]"] slack_max]
        if {$slack ne "" && $slack ne "INF"} {
            set worst [expr {min($worst, $slack)}]
        }
    }
    return $worst
}

proc load_count {inst} {
    set net [[$inst findITerm [through $inst]] getNet]
    expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}
}

set causes {port fanout "long wire, corridor" "long wire, elsewhere" setup surplus}
foreach cause $causes {
    dict set count $cause [dict create trees 0 buffers 0 inverters 0]
}
proc add {cause cells} {
    foreach inst $cells {
        set kind [dict get $::roles $inst]s
        dict set ::count $cause $kind [expr {[dict get $::count $cause $kind] + 1}]
    }
}

set surplus {}
set surplus_inverters {}
set listing {}
set worst_tree_slack 1e9
set over_allowance 0
set beyond_allowance 0
set tree_roots 0
set tie_trees 0
set tie_cells 0
foreach tree $trees {
    set driver [dict get $tree driver]
    set cells [concat [dict get $tree buffers] [dict get $tree inverters]]
    set sinks [dict get $tree sinks]
    set ports [lmap inst $cells { expr {[regexp {^(input|output)\d+$} [plain [$inst getName]]] ? $inst : [continue]} }]
    set rest [lmap inst $cells { expr {$inst in $ports ? [continue] : $inst} }]
    add port $ports
    if {[llength $rest] == 0} {
        dict set count port trees [expr {[dict get $count port trees] + 1}]
        lappend listing [format "%-20s %5d sinks %4d buffers %4d inverters  %s" port [llength $sinks] [llength $ports] 0 \
            [term_name $driver]]
        continue
    }

    set origin [term_point $driver]
    set points [list $origin]
    set span 0
    set reach $cell_reach
    foreach sink $sinks {
        set point [term_point $sink]
        lappend points $point
        set span [expr {max($span, (abs([lindex $point 0] - [lindex $origin 0]) + abs([lindex $point 1] - [lindex $origin 1])) / double($dbu))}]
        if {[string match *dbITerm* $sink] && [[[$sink getInst] getMaster] isBlock]} {
            set reach $sram_reach
        }
    }
    set long [expr {$span > $reach}]
    set corridor [crosses_corridor $points]
    set slack [worst_slack $rest]
    set worst_tree_slack [expr {min($worst_tree_slack, $slack)}]
    if {[string match *dbITerm* $driver] && [regexp {^(clkbuf_|clock_split_|sram_clock_|clk_tree_|clk_balance_|clk_offset_|reset_tree_|scan_en_tree_)} \
            [plain [[$driver getInst] getName]]]} {
        incr tree_roots
    }
    if {[string match *dbITerm* $driver] && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
        incr tie_trees
        incr tie_cells [llength $rest]
    }
    set later ""
    if {$long} {
        set later [expr {$corridor ? "long wire, corridor" : "long wire, elsewhere"}]
    } elseif {$slack < $setup_threshold} {
        set later setup
    }

    set units 0.0
    foreach inst $rest {
        set units [expr {$units + ([dict get $roles $inst] eq "buffer" ? 1.0 : 0.5)}]
    }
    if {[llength $sinks] > $fanout_limit} {
        set leaves [expr {int(ceil(([llength $sinks] - $fanout_limit) / double($fanout_limit - 1)))}]
        set allowance [expr {$leaves + int(ceil($leaves / double($fanout_limit)))}]
        set cause fanout
        set excess [expr {int(floor($units - $allowance))}]
        set kept $rest
        set extra {}
        if {$excess > 0} {
            # The buffers with the fewest loads go first, as their loads fit on the level above
            set candidates [lmap inst $rest { expr {[dict get $roles $inst] eq "buffer" ? [list $inst [load_count $inst]] : [continue]} }]
            set extra [lmap pair [lrange [lsort -integer -index 1 $candidates] 0 [expr {$excess - 1}]] { lindex $pair 0 }]
            set kept [lmap inst $rest { expr {$inst in $extra ? [continue] : $inst} }]
        }
        add fanout $kept
        if {[llength $extra]} {
            incr over_allowance
            incr beyond_allowance [llength $extra]
            set extra_cause [expr {$later eq "" ? "surplus" : $later}]
            add $extra_cause $extra
            if {$extra_cause eq "surplus"} {
                lappend surplus {*}$extra
            }
        }
    } elseif {$later ne ""} {
        set cause $later
        add $cause $rest
    } else {
        set cause surplus
        add surplus $rest
        foreach inst $rest {
            if {[dict get $roles $inst] eq "buffer"} {
                lappend surplus $inst
            } else {
                lappend surplus_inverters $inst
            }
        }
    }
    dict set count $cause trees [expr {[dict get $count $cause trees] + 1}]
    lappend listing [format "%-20s %5d sinks %4d buffers %4d inverters depth %2d span %6.0f um%s slack %s  %s" \
        $cause [llength $sinks] [llength [dict get $tree buffers]] [llength [dict get $tree inverters]] [dict get $tree depth] \
        $span [expr {$corridor ? " corridor" : ""}] [expr {$slack < 1e9 ? [format "%.3f ns" $slack] : "none"}] \
        [term_name $driver]]
}

# Every repair buffer and inverter must have found one cause, and every other buffer must belong to a known family
proc check_causes {} {
    set counted 0
    foreach cause $::causes {
        incr counted [expr {[dict get $::count $cause buffers] + [dict get $::count $cause inverters]}]
    }
    set total [llength $::repair_cells]
    if {$counted != $total} {
        error "the causes hold $counted cells, the layout $total repair buffers and inverters"
    }
    if {[llength $::unknown]} {
        error "[llength $::unknown] buffers and inverters have no cause"
    }
}
