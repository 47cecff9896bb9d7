# SPATIAL GROUPS
# Items are {x y ...}. They are split along the wider side into ceil(n / size) groups of nearly equal count, so that no
# branch of a tree carries a lone straggler
proc balanced_groups {items size} {
    set count [llength $items]
    set groups [expr {($count + $size - 1) / $size}]
    if {$groups <= 1} {
        return [list $items]
    }
    set xs [lmap item $items { lindex $item 0 }]
    set ys [lmap item $items { lindex $item 1 }]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lsort -integer -index $axis $items]
    set first [expr {int(round(double($count) * ($groups / 2) / $groups))}]
    return [concat [balanced_groups [lrange $sorted 0 [expr {$first - 1}]] $size] \
        [balanced_groups [lrange $sorted $first end] $size]]
}

proc centroid {items} {
    set x 0
    set y 0
    foreach item $items {
        incr x [lindex $item 0]
        incr y [lindex $item 1]
    }
    return [list [expr {$x / [llength $items]}] [expr {$y / [llength $items]}]]
}

# A buffer whose centroid falls on a macro or its halo goes to the nearest edge outside it
proc free_spot {x y} {
    foreach box $::tree_keepouts {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
                [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
            lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
        }
    }
    return [list $x $y]
}

proc tree_keepouts {block margin} {
    set boxes {}
    set core [$block getCoreArea]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend boxes [list [expr {max([$core xMin], [$box xMin] - $margin)}] [expr {max([$core yMin], [$box yMin] - $margin)}] \
                [expr {min([$core xMax], [$box xMax] + $margin)}] [expr {min([$core yMax], [$box yMax] + $margin)}]]
        }
    }
    return $boxes
}

# BUFFERS ON A NET
# The buffers and inverter pairs behind a net go, and the pins they drove are returned. An odd inverter count is an error
proc strip_buffers {net} {
    set loads {}
    set removed 0
    set pending [list $net 0]
    while {[llength $pending]} {
        set pending [lassign $pending current inverted]
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^sg13g2_(buf|inv)_[0-9]+$} $master] && ![$inst isFixed]} {
                set inverter [string match sg13g2_inv_* $master]
                lappend pending [[$inst findITerm [expr {$inverter ? "Y" : "X"}]] getNet] [expr {$inverted ^ $inverter}]
                odb::dbInst_destroy $inst
                incr removed
            } elseif {$inverted} {
                error "[$net getName] reaches [$inst getName]/[[$iterm getMTerm] getName] inverted"
            } else {
                lappend loads $iterm
            }
        }
        if {$current ne $net} {
            odb::dbNet_destroy $current
        }
    }
    return [list $loads $removed]
}

# One buffer for a group of items {x y pin}: it drives the pins and stands at their centroid
proc group_buffer {block master name items} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set net [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm X] connect $net
    foreach item $items {
        set pin [lindex $item 2]
        $pin disconnect
        $pin connect $net
    }
    lassign [free_spot {*}[centroid $items]] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return [list $x $y [$buffer findITerm A]]
}

proc pin_item {iterm} {
    if {[[[$iterm getInst] getMaster] isBlock]} {
        lassign [$iterm getAvgXY] found x y
    } else {
        lassign [[$iterm getInst] getLocation] x y
    }
    return [list $x $y $iterm]
}

# FANOUT TREE
# Loads are grouped level by level with the same fanout, so every load sees the same number of buffers. The top
# level's inputs join the root net. Direct loads, such as a reset pin's synchronizer beside the pin, hang on the top
# buffer itself
proc fanout_tree {block root loads name fanout leaf_master branch_master {direct {}}} {
    set items [lmap iterm $loads { expr {$iterm in $direct ? [continue] : [pin_item $iterm]} }]
    set level 0
    while {[llength $items] + [llength $direct] > $fanout} {
        set next {}
        set index 0
        foreach group [balanced_groups $items $fanout] {
            lappend next [group_buffer $block [expr {$level ? $branch_master : $leaf_master}] ${name}_${level}_$index $group]
            incr index
        }
        set items $next
        incr level
    }

    # The top buffer stands at the root's driver, so that the root net is short and nothing is strung into it
    set driver [$root getFirstOutput]
    if {$driver ne "NULL"} {
        lassign [[$driver getInst] getLocation] x y
    } else {
        set box [[lindex [$root getBTerms] 0] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set top [odb::dbInst_create $block [[ord::get_db] findMaster $branch_master] ${name}_top]
    set top_net [odb::dbNet_create $block ${name}_top_net]
    [$top findITerm X] connect $top_net
    foreach item $items {
        [lindex $item 2] connect $top_net
    }
    foreach iterm $direct {
        $iterm disconnect
        $iterm connect $top_net
    }
    [$top findITerm A] connect $root
    lassign [free_spot $x $y] x y
    $top setLocation $x $y
    $top setPlacementStatus PLACED
    return [expr {$level + 1}]
}

# TIE CELLS
# One tie cell for each group of up to the fanout limit, beside its loads, in place of one tie net buffered across
# the die. Each is held with its net: repair otherwise merges neighbours and splits them again by wire, which gave
# 2,363 ties for 6,602 loads at R17
proc split_tie_nets {block fanout} {
    set split 0
    set added 0
    set ties {}
    set held {}
    foreach inst [$block getInsts] {
        if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
            lappend ties $inst
        }
    }
    foreach inst $ties {
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            set net [$iterm getNet]
            if {[llength [$net getITerms]] - 1 <= $fanout || [llength [$net getBTerms]]} {
                continue
            }
            set loads [lindex [strip_buffers $net] 0]
            set port [[$iterm getMTerm] getName]
            set index 0
            foreach group [balanced_groups [lmap pin $loads { pin_item $pin }] $fanout] {
                if {$index == 0} {
                    set tie_net $net
                    lassign [centroid $group] x y
                    $inst setLocation $x $y
                } else {
                    set tie [odb::dbInst_create $block [$inst getMaster] [$inst getName]_$index]
                    set tie_net [odb::dbNet_create $block [$net getName]_$index]
                    [$tie findITerm $port] connect $tie_net
                    lassign [centroid $group] x y
                    $tie setLocation $x $y
                    $tie setPlacementStatus PLACED
                    incr added
                }
                foreach item $group {
                    set pin [lindex $item 2]
                    $pin disconnect
                    $pin connect $tie_net
                }
                lappend held $tie_net [expr {$index ? $tie : $inst}]
                incr index
            }
            incr split
        }
    }
    foreach object $held {
        $object setDoNotTouch 1
    }
    return [list $split $added]
}

# CLOCK TREE BALANCE
# The tree is read back from the database: each net that drives more than one tree element is a family, and each
# child is judged by the mean arrival of the registers below it
proc clock_element {inst} {
    return [regexp {^sg13g2_(buf_|inv_|dlygate|slgcp)} [[$inst getMaster] getName]]
}

proc clock_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc clock_sinks {iterm} {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
        return {}
    }
    if {![clock_element $inst]} {
        return [list $iterm]
    }
    set net [clock_output $inst]
    if {$net eq "NULL"} {
        return {}
    }
    set sinks {}
    foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
            lappend sinks {*}[clock_sinks $load]
        }
    }
    return $sinks
}

# Returns {height family ...}, a family being a list of {input sinks} with registers below
proc clock_families {net} {
    set height 0
    set children {}
    set families {}
    foreach load [$net getITerms] {
        if {![$load isInputSignal] || ![clock_element [$load getInst]]} {
            continue
        }
        set below [clock_families [clock_output [$load getInst]]]
        set height [expr {max($height, [lindex $below 0])}]
        lappend families {*}[lrange $below 1 end]
        set sinks [clock_sinks $load]
        if {[llength $sinks]} {
            lappend children [list $load $sinks]
        }
    }
    incr height
    if {[llength $children] > 1} {
        lappend families [list $height $children]
    }
    return [list $height {*}$families]
}

proc register_arrivals {clock scene} {
    set arrivals {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        with_output_to_variable text {report_arrival -scene $scene -digits 4 $pin}
        if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
            dict set arrivals [sta::sta_to_db_pin $pin] [expr {($early + $late) / 2}]
        }
    }
    return $arrivals
}

proc mean_arrival {arrivals sinks} {
    set total 0.0
    foreach sink $sinks {
        set total [expr {$total + [dict get $arrivals $sink]}]
    }
    return [expr {$total / [llength $sinks]}]
}

# Placement or global-route estimates are made anew for each look; extracted wires are read as they stand, and the
# nets of new delay cells go unannotated until the next extraction
proc clock_parasitics {wires} {
    if {$wires ne "extracted"} {
        estimate_parasitics -$wires
    }
}

# Levels from the clock port to each register below the net, counted as the clock figures count them
proc clock_sink_levels {net {level 0}} {
    set levels {}
    foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
            continue
        }
        set inst [$load getInst]
        if {![clock_element $inst]} {
            dict set levels $load $level
        } elseif {[set below [clock_output $inst]] ne "NULL"} {
            set levels [dict merge $levels [clock_sink_levels $below [expr {$level + 1}]]]
        }
    }
    return $levels
}

# A new delay cell ahead of a child adds a level to every register below it, so none is added where one of them
# stands at clock_levels_max already. The grade's routed trim took 59 registers to 14 levels so (G14)
proc level_room {levels sinks} {
    foreach sink $sinks {
        if {[dict exists $levels $sink] && [dict get $levels $sink] >= $::clock_levels_max} {
            return 0
        }
    }
    return 1
}

proc delay_ahead {iterm cell} {
    return [insert_buffer -buffer_cell $cell -load_pins [sta::db_to_sta_pin $iterm] \
        -buffer_name clk_balance_[incr ::balance_cells] -net_name clk_balance_net_$::balance_cells]
}

# A child gets at most one delay cell: one that stands ahead of it already takes a larger cell instead of a second
# in a row. Stacked cells had taken a branch to 11 levels (R32). Returns 1 for a new cell
proc delay_child {iterm limit delays {room 1}} {
    set existing ""
    set inst [$iterm getInst]
    set net [$iterm getNet]
    if {[string match clk_balance_* [$inst getName]]} {
        set existing $inst
    } elseif {[set driver [$net getFirstOutput]] ne "NULL" && [string match clk_balance_* [[$driver getInst] getName]]
            && [llength [$net getITerms]] == 2} {
        set existing [$driver getInst]
    }
    if {$existing eq ""} {
        if {!$room} {
            incr ::level_held
            return 0
        }
        foreach delay $delays {
            lassign $delay value cell
            if {$value <= $limit} {
                delay_ahead $iterm $cell
                return 1
            }
        }
        return 0
    }
    set current 0.0
    foreach delay $delays {
        if {[lindex $delay 1] eq [[$existing getMaster] getName]} {
            set current [lindex $delay 0]
        }
    }
    foreach delay $delays {
        lassign $delay value cell
        if {$value > $current && $value - $current <= $limit} {
            $existing swapMaster [[ord::get_db] findMaster $cell]
            return 0
        }
    }
    return 0
}

# Height by height from the leaves up, the early children of each family get a delay cell ahead of their input, so
# that siblings arrive together. The delays of the cells are measured ahead of one child first
proc balance_clock_tree {net cells tolerance rounds wires padding lowest {siblings_lowest 0}} {
    if {![info exists ::balance_cells]} {
        set ::balance_cells 0
    }
    set families {}
    foreach item [lrange [clock_families $net] 1 end] {
        lassign $item height family
        dict lappend families $height $family
    }
    set probe [lindex [dict get $families [lindex [lsort -integer [dict keys $families]] 0]] 0 0]
    clock_parasitics $wires
    set before [mean_arrival [register_arrivals clk slow] [lindex $probe 1]]
    set delays {}
    foreach cell $cells {
        set buffer [delay_ahead [lindex $probe 0] $cell]
        clock_parasitics $wires
        lappend delays [list [expr {[mean_arrival [register_arrivals clk slow] [lindex $probe 1]] - $before}] $cell]
        remove_buffers [get_full_name $buffer]
    }
    set delays [lsort -real -decreasing -index 0 $delays]
    puts "CLOCK balance cells [join [lmap item $delays { format {%s %.3f} [lindex $item 1] [lindex $item 0] }] {, }]"

    set added 0
    set ::level_held 0
    foreach height [lsort -integer [dict keys $families]] {
        if {$height < $siblings_lowest} {
            continue
        }
        for {set round 0} {$round < $rounds} {incr round} {
            clock_parasitics $wires
            set arrivals [register_arrivals clk slow]
            set levels [clock_sink_levels $net]
            set inserted 0
            set changed 0
            set worst 0.0
            foreach family [dict get $families $height] {
                set means [lmap child $family { mean_arrival $arrivals [lindex $child 1] }]
                set latest [tcl::mathfunc::max {*}$means]
                set worst [expr {max($worst, $latest - [tcl::mathfunc::min {*}$means])}]
                foreach child $family mean $means {
                    set missing [expr {$latest - $mean}]
                    if {$missing > $tolerance} {
                        incr inserted [delay_child [lindex $child 0] [expr {$missing + $tolerance / 2}] $delays \
                            [level_room $levels [lindex $child 1]]]
                        incr changed
                    }
                }
            }
            puts [format "CLOCK balance height %d round %d: siblings up to %.3f ns apart, %d delay cells added" \
                $height $round $worst $inserted]
            incr added $inserted
            if {!$changed} {
                break
            }
        }
    }

    # Then from the top down to the lowest height given, a child whose latest register is still early against the
    # latest of all is delayed by the largest cell that keeps it no later. No register gets later, and the early
    # ones close up. Below the domains' tops this took hundreds of cells for leaves a little early (R20)
    foreach height [lsort -integer -decreasing [dict keys $families]] {
        if {$height < $lowest} {
            continue
        }
        clock_parasitics $wires
        set arrivals [register_arrivals clk slow]
        set levels [clock_sink_levels $net]
        set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
        set inserted 0
        foreach family [dict get $families $height] {
            foreach child $family {
                set child_latest [tcl::mathfunc::max {*}[lmap sink [lindex $child 1] { dict get $arrivals $sink }]]
                set early [expr {$latest - $child_latest}]
                if {$early > $padding} {
                    incr inserted [delay_child [lindex $child 0] $early $delays [level_room $levels [lindex $child 1]]]
                }
            }
        }
        puts [format "CLOCK padding height %d: latest register %.3f ns, %d delay cells added" $height $latest $inserted]
        incr added $inserted
    }
    if {$::level_held} {
        puts "CLOCK $::level_held delay cells left out at the limit of $::clock_levels_max levels"
    }
    return $added
}

# CLOCK TREE SIZING
# Siblings are brought together by the size of their own buffers before any delay cell is added: an early child
# steps down a size and a late one up, height by height from the leaves, so the tree keeps its levels. Leaves stay
# within the sizes that hold the sink slew, and buffers above the leaves' parents, whose nets span the die, within
# the two largest: a top buffer stepped down to buf_4 took 0.45 ns, and the buffer below it 0.75 ns (R26)
proc clock_size_step {inst step sizes} {
    set master [[$inst getMaster] getName]
    set index [lsearch -exact $sizes $master]
    if {$index < 0} {
        return 0
    }
    set next [expr {$index + $step}]
    if {$next < 0 || $next >= [llength $sizes]} {
        return 0
    }
    $inst swapMaster [[ord::get_db] findMaster [lindex $sizes $next]]
    return 1
}

proc size_clock_tree {net leaf_sizes branch_sizes upper_sizes tolerance rounds wires} {
    set families {}
    foreach item [lrange [clock_families $net] 1 end] {
        lassign $item height family
        dict lappend families $height $family
    }
    set resized 0
    foreach height [lsort -integer [dict keys $families]] {
        set sizes [expr {$height == 2 ? $leaf_sizes : $height == 3 ? $branch_sizes : $upper_sizes}]
        for {set round 0} {$round < $rounds} {incr round} {
            clock_parasitics $wires
            set arrivals [register_arrivals clk slow]
            set moves 0
            set worst 0.0
            foreach family [dict get $families $height] {
                set means [lmap child $family { mean_arrival $arrivals [lindex $child 1] }]
                set target [expr {[tcl::mathop::+ {*}$means] / [llength $means]}]
                set worst [expr {max($worst, [tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means])}]
                foreach child $family mean $means {
                    set inst [[lindex $child 0] getInst]
                    if {$mean < $target - $tolerance} {
                        set step -1
                    } elseif {$mean > $target + $tolerance} {
                        set step 1
                    } else {
                        continue
                    }
                    incr moves [clock_size_step $inst $step $sizes]
                }
            }
            puts [format "CLOCK sizing height %d round %d: siblings up to %.3f ns apart, %d cells resized" \
                $height $round $worst $moves]
            incr resized $moves
            if {!$moves} {
                break
            }
        }
    }
    return $resized
}

# HELD TREES
# The trees are held against repair; balancing releases them and holds them again, with its new delay cells
proc release_held {block} {
    set held {}
    foreach object [concat [$block getInsts] [$block getNets]] {
        if {[$object isDoNotTouch]} {
            lappend held $object
            $object setDoNotTouch 0
        }
    }
    return $held
}

proc hold_again {block held} {
    foreach object $held {
        $object setDoNotTouch 1
    }
    foreach inst [$block getInsts] {
        if {[string match clk_balance_* [$inst getName]]} {
            $inst setDoNotTouch 1
            [clock_output $inst] setSigType CLOCK
            [clock_output $inst] setDoNotTouch 1
        }
    }
}
