source flow/settings.tcl
source $::env(LAYOUT_OPTIONS)
source flow/stage_reports.tcl
set flow_dir $::env(FLOW_DIR)
set reports $flow_dir/reports
file mkdir $reports

source flow/corners.tcl
read_db $::env(ECO_START)
set ::clock_tree_built 1
source flow/timing.tcl
set_propagated_clock [all_clocks]
source flow/clock_offset.tcl
set_routing_layers -signal $signal_layers
set block [ord::get_db_block]

# FREE CLOCK SLOTS
# Found before the patch, while every cell of the raw read mux is still there
set slot_leaves [revision_b_leaves $revision_b_reach buffers]

# START CELLS
# The cells of revision A keep their places: they are locked whenever the new cells are legalized
remove_fillers
set start_status {}
set start_touch {}
foreach inst [$block getInsts] {
    dict set start_status [$inst getName] [$inst getPlacementStatus]
    dict set start_touch [$inst getName] [$inst isDoNotTouch]
}
# During repairs the start cells are held as well, so that a new load is served by a new buffer and no start cell
# is resized or moved for it
proc hold_start_cells {hold} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $::start_touch [$inst getName]]} {
            $inst setDoNotTouch [expr {$hold ? 1 : [dict get $::start_touch [$inst getName]]}]
        }
    }
}
proc lock_start_cells {lock} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $::start_status [$inst getName]] && [dict get $::start_status [$inst getName]] eq "PLACED"} {
            $inst setPlacementStatus [expr {$lock ? "FIRM" : "PLACED"}]
        }
    }
}

global_route -start_incremental

# NETLIST PATCH
# The patch names the database's nets and cells as its netlist writes them, without escapes
source $flow_dir/patch.tcl
proc plain {name} {
    return [string map {\\ {}} $name]
}
set start_insts {}
foreach inst [$block getInsts] {
    dict set start_insts [plain [$inst getName]] $inst
}
set start_nets {}
foreach net [$block getNets] {
    dict set start_nets [plain [$net getName]] $net
}

set touched {}
proc patch_net {target} {
    lassign $target side name
    set block [ord::get_db_block]
    if {$side eq "old"} {
        if {![dict exists $::start_nets $name]} {
            error "patch names net $name, which the database does not hold"
        }
        return [dict get $::start_nets $name]
    }
    if {[dict exists $::start_nets [plain $name]]} {
        error "new net $name is already in the database"
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
    }
    return $net
}

# A held net is a leaf of the scan_en or a reset tree. A full leaf gives the load to the sibling leaf with room that
# stands nearest, since every leaf of a tree carries the same signal
proc load_count {net} {
    return [llength [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]]
}
proc tie_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
}

proc held_leaf {net inst} {
    if {[load_count $net] < $::tree_fanout} {
        return $net
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        error "held net [$net getName] is full and has no driver"
    }
    lassign [$inst getLocation] x y

    # A full tie net: the nearest tie of the same kind with room, or a new one beside the register
    set tie [[$driver getInst] getMaster]
    if {[string match sg13g2_tie* [$tie getName]]} {
        set best ""
        set best_distance ""
        foreach other [[ord::get_db_block] getInsts] {
            if {[$other getMaster] ne $tie || [string match spare_* [$other getName]]} {
                continue
            }
            set output [[tie_output $other] getNet]
            if {$output eq "NULL" || [load_count $output] >= $::tie_fanout} {
                continue
            }
            lassign [$other getLocation] tie_x tie_y
            set distance [expr {abs($tie_x - $x) + abs($tie_y - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $output
                set best_distance $distance
            }
        }
        if {$best ne "" && $best_distance < 100 * [[ord::get_db_block] getDbUnitsPerMicron]} {
            return $best
        }
        set new_tie [odb::dbInst_create [ord::get_db_block] $tie eco_tie_[incr ::eco_ties]]
        set tie_net [odb::dbNet_create [ord::get_db_block] eco_tie_net_$::eco_ties]
        [tie_output $new_tie] connect $tie_net
        $new_tie setLocation $x $y
        $new_tie setPlacementStatus PLACED
        $tie_net setDoNotTouch 1
        return $tie_net
    }
    set best ""
    set best_distance ""
    foreach sibling [[[[$driver getInst] findITerm A] getNet] getITerms] {
        set buffer [$sibling getInst]
        if {![$sibling isInputSignal] || ![regexp {^sg13g2_buf_} [[$buffer getMaster] getName]]} {
            continue
        }
        set leaf [[$buffer findITerm X] getNet]
        if {[load_count $leaf] >= $::tree_fanout} {
            continue
        }
        lassign [$buffer getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    # With every sibling full, the nearest net with room below the full one takes the load, so that no load ever
    # reaches the port ahead of the tree
    if {$best eq ""} {
        set pending [list $net]
        while {[llength $pending]} {
            set pending [lassign $pending below]
            foreach iterm [$below getITerms] {
                set buffer [$iterm getInst]
                if {![$iterm isInputSignal] || ![regexp {^sg13g2_buf_} [[$buffer getMaster] getName]]} {
                    continue
                }
                set leaf [[$buffer findITerm X] getNet]
                lappend pending $leaf
                if {[load_count $leaf] >= $::tree_fanout} {
                    continue
                }
                lassign [$buffer getLocation] leaf_x leaf_y
                set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
                if {$best eq "" || $distance < $best_distance} {
                    set best $leaf
                    set best_distance $distance
                }
            }
        }
    }
    if {$best eq ""} {
        error "no leaf beside [$net getName] has room for [$inst getName]"
    }
    return $best
}

proc connect_pin {inst pin target} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "[$inst getName] has no pin $pin"
    }
    set net [patch_net $target]
    if {[$net isDoNotTouch]} {
        set net [held_leaf $net $inst]
        $net setDoNotTouch 0
        $iterm connect $net
        $net setDoNotTouch 1
    } else {
        $iterm connect $net
    }
    lappend ::touched $net
}

# New gates, each at the mean place of the pins that it joins
foreach cell $eco_cells {
    lassign $cell name master x y pins
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    foreach {pin target} $pins {
        connect_pin $inst $pin $target
    }
}

# Changed register inputs and ports take their new nets
# Every changed pin lets go of its old net first, so that a register which loses its reset frees its slot on that
# tree's leaf before another pin looks for room there
foreach item $eco_reconnections {
    lassign $item name pin target
    if {$name eq "port"} {
        continue
    }
    set iterm [[dict get $start_insts $name] findITerm $pin]
    set old_net [$iterm getNet]
    lappend touched $old_net
    if {[$old_net isDoNotTouch]} {
        $old_net setDoNotTouch 0
        $iterm disconnect
        $old_net setDoNotTouch 1
    } else {
        $iterm disconnect
    }
}
foreach item $eco_reconnections {
    lassign $item name pin target
    if {$name eq "port"} {
        set bterm [$block findBTerm $pin]
        lappend touched [$bterm getNet]
        $bterm disconnect
        $bterm connect [patch_net $target]
        lappend touched [patch_net $target]
        continue
    }
    connect_pin [dict get $start_insts $name] $pin $target
}

# Dead gates go, and nets left without pins with them
foreach name $eco_removed {
    set inst [dict get $start_insts $name]
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
            lappend touched [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
}
set kept {}
foreach net [lsort -unique $touched] {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
    } else {
        lappend kept $net
    }
}
set touched $kept

# NEW REGISTERS
# Each joins the nearest leaf of its own clock among those kept with free slots, and stands among that leaf's sinks
proc clock_root {net {gates {}}} {
    if {[llength [$net getBTerms]] > 0} {
        return [list [[lindex [$net getBTerms] 0] getName] $gates]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return [list "" $gates]
    }
    set inst [$driver getInst]
    if {[string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
        lappend gates [$inst getName]
        set input [$inst findITerm CLK]
    } else {
        set input [$inst findITerm A]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
        return [list "" $gates]
    }
    return [clock_root [$input getNet] $gates]
}
proc clock_port {net} {
    return [lindex [clock_root $net] 0]
}
proc sinks {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}
proc distance {point_a point_b} {
    return [expr {abs([lindex $point_a 0] - [lindex $point_b 0]) + abs([lindex $point_a 1] - [lindex $point_b 1])}]
}

set new_registers {}
foreach flop $eco_flops {
    lassign $flop name master clock x y pins
    set leaf ""
    foreach net [dict values $slot_leaves] {
        # The new registers of revision B run on the free-running clocks, so a leaf behind a clock gate won't do
        if {[clock_root $net] ne [list $clock {}] || [llength [sinks $net]] >= $clock_leaf_fanout} {
            continue
        }
        set place [[[$net getFirstOutput] getInst] getLocation]
        if {$leaf eq "" || [distance $place [list $x $y]] < $best} {
            set leaf $net
            set best [distance $place [list $x $y]]
        }
    }
    if {$leaf eq ""} {
        error "no $clock leaf with a free slot for $name"
    }
    set x 0
    set y 0
    set count 0
    foreach iterm [sinks $leaf] {
        lassign [[$iterm getInst] getLocation] sink_x sink_y
        incr x $sink_x
        incr y $sink_y
        incr count
    }
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster [dict get $scan_swap $master]] $name]
    $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
    $inst setPlacementStatus PLACED
    foreach {pin target} $pins {
        connect_pin $inst $pin $target
    }
    # The tree's nets are held against repairs; the hold is lifted for this one connection
    $leaf setDoNotTouch 0
    [$inst findITerm CLK] connect $leaf
    $leaf setDoNotTouch 1
    lappend touched $leaf
    lappend new_registers $inst
    puts "ECO register $name on $clock leaf [$leaf getName], now [llength [sinks $leaf]] sinks"
}

# SCAN CHAINS
# Each chain is walked from its scan input through the scan data pins. A new register goes into the chain of its
# clock that passes nearest, just ahead of the register there, so only that register's scan input changes
proc next_scan_pin {net} {
    set found {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                lappend found $iterm
            } elseif {[regexp {^sg13g2_(buf|dlygate|inv)} [[[$iterm getInst] getMaster] getName]]} {
                # Port buffers, hold buffers and the repair's inverter pairs on the scan path are passed through
                foreach output [[$iterm getInst] getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            }
        }
    }
    if {[llength $found] > 1} {
        error "[$net getName] reaches [llength $found] scan inputs"
    }
    return [lindex $found 0]
}
proc chain_registers {index} {
    set block [ord::get_db_block]
    set iterm [next_scan_pin [[$block findBTerm "scan_in\[$index\]"] getNet]]
    set registers {}
    while {$iterm ne ""} {
        lappend registers [$iterm getInst]
        set iterm [next_scan_pin [[[$iterm getInst] findITerm Q] getNet]]
    }
    return $registers
}
set chain_count [expr {$clk_chains + $hclk_chains}]
foreach inst $new_registers {
    set clock [clock_port [[$inst findITerm CLK] getNet]]
    set here [$inst getLocation]
    set nearest ""
    for {set index 0} {$index < $chain_count} {incr index} {
        set registers [chain_registers $index]
        if {[clock_port [[[lindex $registers 0] findITerm CLK] getNet]] ne $clock} {
            continue
        }
        foreach register $registers {
            if {$register in $new_registers || [string match spare_* [$register getName]]} {
                continue
            }
            if {$nearest eq "" || [distance [$register getLocation] $here] < $best} {
                set nearest $register
                set best [distance [$register getLocation] $here]
                set chain $index
            }
        }
    }
    set scan_input [[$nearest findITerm SCD] getNet]
    [$inst findITerm SCD] connect $scan_input
    [$nearest findITerm SCD] disconnect
    [$nearest findITerm SCD] connect [[$inst findITerm Q] getNet]
    lappend touched $scan_input [[$inst findITerm Q] getNet]
    puts "ECO register [$inst getName] in scan chain $chain ahead of [$nearest getName]"

    # Scan enable from the nearest leaf of its tree with room under the fanout limit, in any chain, since the tree
    # fills most leaves to the limit
    set enable ""
    set candidates {}
    for {set index 0} {$index < $chain_count} {incr index} {
        lappend candidates {*}[chain_registers $index]
    }
    foreach register $candidates {
        set net [[$register findITerm SCE] getNet]
        if {$net eq "NULL" || $register eq $inst || [llength [sinks $net]] >= $tree_fanout} {
            continue
        }
        set place [[[$net getFirstOutput] getInst] getLocation]
        if {$enable eq "" || [distance $place $here] < $best} {
            set enable $net
            set best [distance $place $here]
        }
    }
    # The spare flops fill the leaves, so the nearest branch of the tree with room serves where no leaf has any
    if {$enable eq ""} {
        foreach driver [$block getInsts] {
            if {![string match scan_en_tree_* [$driver getName]]} {
                continue
            }
            set net [[$driver findITerm X] getNet]
            if {$net eq "NULL" || [llength [sinks $net]] >= $tree_fanout} {
                continue
            }
            set place [$driver getLocation]
            if {$enable eq "" || [distance $place $here] < $best} {
                set enable $net
                set best [distance $place $here]
            }
        }
    }
    if {$enable eq ""} {
        error "no scan_en net with room for [$inst getName]"
    }
    $enable setDoNotTouch 0
    [$inst findITerm SCE] connect $enable
    $enable setDoNotTouch 1
    lappend touched $enable
}

set channel [open $flow_dir/scan_chains.txt w]
for {set index 0} {$index < $chain_count} {incr index} {
    set registers [chain_registers $index]
    puts $channel [format "%d %s %d %s %s" $index [clock_port [[[lindex $registers 0] findITerm CLK] getNet]] \
        [llength $registers] [[lindex $registers 0] getName] [[lindex $registers end] getName]]
}
close $channel

global_connect
write_db $flow_dir/eco_netlist.odb

# PLACEMENT
# Only the new cells move into free sites
lock_start_cells 1
detailed_placement
lock_start_cells 0
check_placement
write_db $flow_dir/eco_place.odb

# ROUTING
# The wires of every net whose pins changed go, and the changed nets are routed again
set touched [lsort -unique $touched]
foreach net $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
set drc_report $reports/route_detail.drc.rpt
detailed_route -output_drc $drc_report -bottom_routing_layer $bottom_routing_layer -top_routing_layer $top_routing_layer \
    -verbose 1
read_extracted_parasitics route_detail

# REPAIR ON EXTRACTED WIRES
proc limit_violations {} {
    with_output_to_variable text {report_check_types -max_slew -max_capacitance -max_fanout -violators -scenes slow}
    return [regexp -all {\(VIOLATED\)} $text]
}
set round 0
while {$round < $route_repair_rounds && ([report_worst_slack_at max slow] < 0 || [report_worst_slack_at min fast] < 0
        || [limit_violations] > 0)} {
    incr round
    global_route -start_incremental
    hold_start_cells 1
    repair_design
    repair_timing -setup -setup_margin 0
    # Only real misses: revision A holds less than the flow's margin on many paths, and a margin here buffered
    # them all (1,575 hold buffers on the R17 database)
    repair_timing -hold -hold_margin 0
    hold_start_cells 0
    lock_start_cells 1
    detailed_placement
    lock_start_cells 0
    global_route -end_incremental
    set drc_report $reports/route_detail.eco_round$round.drc.rpt
    detailed_route -output_drc $drc_report -bottom_routing_layer $bottom_routing_layer \
        -top_routing_layer $top_routing_layer -verbose 1
    read_extracted_parasitics route_detail
    puts [format "ECO repair round %d: setup %.3f ns, hold %.3f ns, %d slew, load and fanout violations" $round \
        [report_worst_slack_at max slow] [report_worst_slack_at min fast] [limit_violations]]
}
if {$round > 0} {
    file copy -force $drc_report $reports/route_detail.drc.rpt
}
set drc [count_drc $drc_report]
set antennas [check_antennas -report_file $reports/route_detail.antenna.rpt]

write_db $flow_dir/route_detail.odb
write_def $flow_dir/route_detail.def

read_extracted_parasitics route_detail
write_stage_reports eco "extracted" "[llength $eco_cells] new gates, [llength $eco_flops] new registers,\
 [llength $eco_removed] gates swept, $round repair rounds, $drc router violations, $antennas antenna violations"
