source flow/settings.tcl
source $::env(LAYOUT_OPTIONS)
source flow/stage_reports.tcl
set flow_dir $::env(FLOW_DIR)
set reports $flow_dir/reports
file mkdir $reports

source flow/corners.tcl
read_db $flow_dir/route_global.odb
set ::clock_tree_built 1
source flow/timing.tcl
set_propagated_clock [all_clocks]
source flow/clock_offset.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_placement_padding -instances [get_cells $raw_read_mux_cells] -left $raw_read_mux_padding -right $raw_read_mux_padding
estimate_parasitics -global_routing

# FIGURES
proc limit_violators {} {
    with_output_to_variable text {report_check_types -max_slew -max_capacitance -max_fanout -violators -scenes slow}
    set violators {slew {} capacitance {} fanout {}}
    set check ""
    foreach line [split $text \n] {
        if {[regexp {^max (slew|capacitance|fanout)$} $line -> check]} {
            continue
        }
        if {[regexp {\(VIOLATED\)} $line]} {
            if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin] || $check eq ""} {
                error "unread limit report line: $line"
            }
            dict lappend violators $check $pin
        }
    }
    return $violators
}

# Ends under the hold margin at the fast corner, and the delay that hold repair must add to them
proc hold_shortfall {margin} {
    with_output_to_variable text {report_checks -path_delay min -scenes fast -format end -slack_max $margin \
        -group_path_count 1000000 -digits 3}
    set ends 0
    set shortfall 0.0
    foreach slack [regexp -all -inline -- {-?[0-9]+\.[0-9]+(?= \((?:MET|VIOLATED)\))} $text] {
        incr ends
        set shortfall [expr {$shortfall + $margin - $slack}]
    }
    return [list $ends $shortfall]
}

proc figures {} {
    set block [ord::get_db_block]
    set cells 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] && ![$master isFiller]} {
            incr cells
        }
    }
    set violators [limit_violators]
    lassign [hold_shortfall $::hold_margin] hold_ends hold_shortfall
    return [dict create cells $cells setup [report_worst_slack_at max slow] hold [report_worst_slack_at min fast] \
        hold_ends $hold_ends hold_shortfall $hold_shortfall violators $violators \
        slew [llength [dict get $violators slew]] capacitance [llength [dict get $violators capacitance]] \
        fanout [llength [dict get $violators fanout]]]
}

set before [figures]

# CLASSIFICATION
# The same rules as the table of buffer causes, on the global routes' estimates
set stdcell_liberty $stdcell_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set sram_liberties [lmap master $macro_masters { string cat $sram_dir/lib/${master}_slow_1p08V_125C.lib }]
source scripts/buffer_rules.tcl
check_causes

# Output capacitance limit of each cell, and the lowest of the SRAM outputs for a macro driver
set liberty_text [read_text $stdcell_liberty]
if {![regexp {default_max_capacitance\s*:\s*([0-9.]+)} $liberty_text -> default_cap_limit]} {
    error "no default_max_capacitance in $stdcell_liberty"
}
set cell_cap_limits {}
set starts [regexp -all -inline -indices {cell \(\w+\)} $liberty_text]
foreach start $starts next [lrange $starts 1 end] {
    set cell_text [string range $liberty_text [lindex $start 0] [expr {$next eq "" ? "end" : [lindex $next 0] - 1}]]
    regexp {cell \((\w+)\)} $cell_text -> cell
    set limit $default_cap_limit
    regexp {max_capacitance\s*:\s*([0-9.]+)} $cell_text -> limit
    dict set cell_cap_limits $cell $limit
}
set sram_cap_limit ""
foreach path $sram_liberties {
    foreach {line value} [regexp -all -inline {max_capacitance\s*:\s*([0-9.]+)} [read_text $path]] {
        set sram_cap_limit [expr {$sram_cap_limit eq "" ? $value : min($sram_cap_limit, $value)}]
    }
}
if {$sram_cap_limit eq ""} {
    error "no max_capacitance in the SRAM Liberty files"
}

# LOADS AFTER REMOVAL
# The driver takes over the group's nets. Its capacitance is the sum of the nets, its slew grows with its load, and
# the wire slew of a joined path grows with the square of its length, so the square roots of the two wire slews add
proc sta_pin {iterm} {
    return [sta::db_to_sta_pin $iterm]
}

proc pin_slew {iterm} {
    return [get_property [sta_pin $iterm] slew_max]
}

proc net_capacitance {net} {
    return [get_property [get_nets -of_objects [sta_pin [net_driver $net]]] capacitance]
}

proc wire_slew {from to} {
    expr {sqrt(max(0.0, $to * $to - $from * $from))}
}

proc net_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend sinks $iterm
        }
    }
    return $sinks
}

# Slew aims at the loads: the limit less the global route's margin, and at SRAM inputs half the limit, because repair
# sharpens the edges into the macros that far. On R34 it buffered again 22 of the 23 SRAM nets that a removal had
# left at 0.30 ns or over
set sram_slew_aim [expr {$sram_slew_limit / 2}]
set cell_slew_aim [expr {$cell_slew_limit * $route_share}]

proc sink_aim {iterm} {
    expr {[[[$iterm getInst] getMaster] isBlock] ? $::sram_slew_aim : $::cell_slew_aim}
}

# Pins outside every timed path read as far from any limit
proc timing {pin property} {
    set value [get_property $pin $property]
    return [expr {[string is double -strict $value] ? $value : 1e9}]
}

proc edge_delay {from to} {
    set delay 0.0
    foreach edge {rise fall} {
        set start [timing $from arrival_min_$edge]
        set end [timing $to arrival_min_$edge]
        if {$start < 1e9 && $end < 1e9} {
            set delay [expr {max($delay, $end - $start)}]
        }
    }
    return $delay
}

# Each net that takes over loads keeps its figures here as they grow: capacitance, fanout, worst wire slew, the
# tightest slew limit of its sinks and the fast delay taken out ahead of it
set home {}
set state {}
proc home_net {net} {
    while {[dict exists $::home $net]} {
        set net [dict get $::home $net]
    }
    return $net
}

proc net_state {net} {
    if {![dict exists $::state $net]} {
        set driver [net_driver $net]
        set drive [pin_slew $driver]
        set wire 0.0
        set limit $::cell_slew_aim
        foreach sink [net_sinks $net] {
            set wire [expr {max($wire, [wire_slew $drive [pin_slew $sink]])}]
            set limit [expr {min($limit, [sink_aim $sink])}]
        }
        dict set ::state $net [dict create capacitance [net_capacitance $net] fanout [llength [net_sinks $net]] \
            wire $wire limit $limit drive $drive start_capacitance [net_capacitance $net] lost 0.0]
    }
    return [dict get $::state $net]
}

# CANDIDATES
# A group is removed as one: its cells go and the loads of its ends move to the input net of its anchor. A surplus
# buffer is a group of its own. A surplus inverter goes with the surplus inverters that alone load it, or alone behind
# an inverter that stays, whose input carries the polarity that its loads need. Any other surplus inverter gives its
# loads the complement of its driver's output, which no cell removal can give them
set surplus_inverter_set {}
foreach inst $surplus_inverters {
    dict set surplus_inverter_set $inst 1
}

proc output_pin {inst} {
    return [$inst findITerm [through $inst]]
}

proc sole_inverter_loads {inst} {
    set net [[output_pin $inst] getNet]
    if {[llength [$net getBTerms]]} {
        return {}
    }
    set loads {}
    foreach iterm [net_sinks $net] {
        set load [$iterm getInst]
        if {![dict exists $::surplus_inverter_set $load] || [[$iterm getMTerm] getName] ne "A"} {
            return {}
        }
        lappend loads $load
    }
    return $loads
}

set groups {}
set grouped {}
foreach inst $surplus_inverters {
    set children [sole_inverter_loads $inst]
    if {[llength $children] && ![dict exists $grouped $inst]} {
        lappend groups [dict create kind "inverter pair" cells [concat [list $inst] $children] anchor $inst ends $children]
        foreach member [concat [list $inst] $children] {
            dict set grouped $member 1
        }
    }
}
set polarity {}
foreach inst $surplus_inverters {
    if {[dict exists $grouped $inst]} {
        continue
    }
    set driver [net_driver [[$inst findITerm A] getNet]]
    if {[string match *dbITerm* $driver] && [string match sg13g2_inv_* [[[$driver getInst] getMaster] getName]]
            && ![dict exists $surplus_inverter_set [$driver getInst]]} {
        lappend groups [dict create kind "inverter bypass" cells [list $inst] anchor [$driver getInst] ends [list $inst]]
    } else {
        lappend polarity $inst
    }
}
foreach inst $surplus {
    lappend groups [dict create kind buffer cells [list $inst] anchor $inst ends [list $inst]]
}

# Groups are judged in order from their tree's driver, so that a group behind one that goes sees the loads that it
# took over
proc group_level {group} {
    set level 0
    set net [[[dict get $group anchor] findITerm A] getNet]
    while {[string match *dbITerm* [set driver [net_driver $net]]] && [dict exists $::roles [$driver getInst]]} {
        incr level
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return $level
}

set groups [lsort -integer -index 0 [lmap group $groups { list [group_level $group] $group }]]
set groups [lmap entry $groups { lindex $entry 1 }]

# JUDGEMENT
# A group stays where it drives an SRAM input, where its driver would break the fanout limit, the capacitance limit
# less the global route's margin or a slew aim, where setup slack would fall under the threshold of the buffer causes,
# or where hold slack at the fast corner would fall under the hold repair's margin. The SRAM inputs keep their
# buffers because their hold takes most of the hold cells: removing the buffers ahead of them added about 50 hold
# cells on R34. The growth of the driver's slew stands in for the delay that the added load and wire cost
set kept {}
foreach cause {held spare port polarity "SRAM input" fanout capacitance slew setup hold} {
    dict set kept $cause 0
}
dict set kept polarity [llength $polarity]
set accepted {}
set touched {}
set listing [lmap inst $polarity { format "%-12s %-16s %s" polarity inverter [plain [$inst getName]] }]
foreach group $groups {
    set cells [dict get $group cells]
    set anchor [dict get $group anchor]
    set ends [dict get $group ends]
    set input [[$anchor findITerm A] getNet]
    set net [home_net $input]
    set driver [net_driver $net]
    set outputs [lmap inst $ends { [output_pin $inst] getNet }]

    # A spare's output may take over no load, since the sizing below would then resize the spare
    set cause ""
    foreach inst [concat $cells [list $anchor]] {
        if {[$inst isDoNotTouch] || [[[$inst findITerm A] getNet] isDoNotTouch]} {
            set cause held
        }
    }
    if {$cause eq "" && ([is_spare $anchor] || [string match *dbITerm* $driver] && [is_spare [$driver getInst]])} {
        set cause spare
    }
    if {$cause eq "" && ([string match *dbBTerm* $driver] || [llength [concat {*}[lmap output $outputs { $output getBTerms }]]])} {
        set cause port
    }
    foreach output $outputs {
        foreach sink [net_sinks $output] {
            if {$cause eq "" && [[[$sink getInst] getMaster] isBlock]} {
                set cause "SRAM input"
            }
        }
    }
    set note ""
    if {$cause eq ""} {
        set figures [net_state $net]
        set lost [dict get [net_state $input] lost]
        set capacitance [dict get $figures capacitance]
        set fanout [dict get $figures fanout]
        if {$anchor in $cells} {
            incr fanout -1
        }
        set wire [dict get $figures wire]
        set limit [dict get $figures limit]
        set start [sta_pin [$anchor findITerm A]]
        set upstream [expr {sqrt([wire_slew [dict get $figures drive] [pin_slew [$anchor findITerm A]]])}]
        set group_wire 0.0
        set group_delay 0.0
        set setup_room 1e9
        set hold_room 1e9
        foreach inst $ends output $outputs {
            set output_slew [pin_slew [output_pin $inst]]
            set capacitance [expr {$capacitance + [net_capacitance $output]}]
            incr fanout [llength [net_sinks $output]]
            foreach sink [net_sinks $output] {
                set joined [expr {pow($upstream + sqrt([wire_slew $output_slew [pin_slew $sink]]), 2)}]
                set group_wire [expr {max($group_wire, $joined)}]
                set limit [expr {min($limit, [sink_aim $sink])}]
            }
            set pin [sta_pin [output_pin $inst]]
            set delay [edge_delay $start $pin]
            set group_delay [expr {max($group_delay, $delay)}]
            set hold_room [expr {min($hold_room, [timing $pin slack_min] - $lost - $delay)}]
            set setup_room [expr {min($setup_room, [timing $pin slack_max])}]
        }
        set wire [expr {max($wire, $group_wire)}]
        if {[[[$driver getInst] getMaster] isBlock]} {
            set cap_limit $sram_cap_limit
            set drive_limit $sram_slew_limit
        } else {
            set cap_limit [dict get $cell_cap_limits [[[$driver getInst] getMaster] getName]]
            set drive_limit $cell_slew_limit
        }
        set drive [expr {[dict get $figures drive] * $capacitance / [dict get $figures start_capacitance]}]
        set slower [expr {$drive - [dict get $figures drive]}]
        set driver_slack [timing [sta_pin $driver] slack_max]
        set far_slew [expr {sqrt($drive * $drive + $wire * $wire)}]
        if {$fanout > $fanout_limit} {
            set cause fanout
        } elseif {$capacitance > $cap_limit * $route_share} {
            set cause capacitance
        } elseif {$drive > $drive_limit * $route_share || $far_slew > $limit} {
            set cause slew
        } elseif {min($driver_slack, $setup_room - $group_wire) - $slower < $setup_threshold} {
            set cause setup
        } elseif {$hold_room < $hold_margin} {
            set cause hold
        }
        set note [format "fanout %d, %.3f of %.3f pF, slew %.3f of %.3f ns, setup %.3f ns, hold %.3f ns" $fanout \
            $capacitance [expr {$cap_limit * $route_share}] $far_slew [expr {min($drive_limit * $route_share, $limit)}] \
            [expr {min($driver_slack, $setup_room - $group_wire) - $slower}] $hold_room]
    }
    lappend listing [format "%-12s %-16s %-40s %s" [expr {$cause eq "" ? "removed" : $cause}] [dict get $group kind] \
        [join [lmap inst $cells { plain [$inst getName] }] ,] [string map {1000000000.000 none} $note]]
    if {$cause ne ""} {
        dict incr kept $cause
        continue
    }

    dict set state $net capacitance $capacitance
    dict set state $net fanout $fanout
    dict set state $net wire $wire
    dict set state $net limit $limit
    dict set state $net drive $drive
    foreach output $outputs {
        dict set home $output $net
        net_state $output
        dict set state $output lost [expr {$lost + $group_delay}]
    }
    # By name, since the driver can be a cell of another group that goes
    if {[string match *dbITerm* $driver]} {
        set key [list [[$driver getInst] getName] [[$driver getMTerm] getName]]
        if {$key ni $touched} {
            lappend touched $key
        }
    }
    lappend accepted $group
}

# REMOVAL
# Inverters go first, by hand, from the tree's driver down, each end's loads moved to the anchor's input as it
# stands then. The buffers go after, by name, since remove_buffers may keep either net of a buffer. An empty list
# would have remove_buffers take every buffer, the clock tree too, so each name must be found once
set block [ord::get_db_block]
set buffer_names {}
set removed_cells 0
# An inverter group's anchor can be a cell of a later-removed group, so it is looked up again by name afterwards
set inverter_anchors [lmap group $accepted {
    expr {[dict get $group kind] eq "buffer" ? [continue] : [[dict get $group anchor] getName]}
}]
global_route -start_incremental
foreach group $accepted {
    if {[dict get $group kind] eq "buffer"} {
        lappend buffer_names [[dict get $group anchor] getName]
        continue
    }
    set target [[[dict get $group anchor] findITerm A] getNet]
    foreach inst [dict get $group ends] {
        foreach sink [net_sinks [[output_pin $inst] getNet]] {
            $sink disconnect
            $sink connect $target
        }
    }
    set outputs [lmap inst [dict get $group cells] { [output_pin $inst] getNet }]
    foreach inst [dict get $group cells] {
        odb::dbInst_destroy $inst
        incr removed_cells
    }
    foreach output $outputs {
        if {[llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
            odb::dbNet_destroy $output
        }
    }
}
# An inverter that stays but whose loads were all surplus inverters drives nothing now, and goes as well
set idle_inverters 0
foreach name $inverter_anchors {
    set anchor [$block findInst $name]
    if {$anchor eq "NULL" || [is_spare $anchor]} {
        continue
    }
    set output [[output_pin $anchor] getNet]
    if {$output ne "NULL" && [llength [net_sinks $output]] == 0 && [llength [$output getBTerms]] == 0} {
        odb::dbInst_destroy $anchor
        odb::dbNet_destroy $output
        incr removed_cells
        incr idle_inverters
    }
}
if {[llength $buffer_names]} {
    foreach name $buffer_names {
        if {[llength [get_cells -quiet $name]] != 1} {
            error "surplus buffer $name is not found once"
        }
    }
    remove_buffers {*}$buffer_names
    foreach name $buffer_names {
        if {[$block findInst $name] ne "NULL"} {
            error "surplus buffer $name was not removed"
        }
    }
    incr removed_cells [llength $buffer_names]
}
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# SIZING
# The judgement is an estimate. A driver that the removal still took over a limit, less the margin of the global
# route, is sized up a step at a time, which adds no cell
proc over_margin {drivers} {
    set over {}
    foreach driver $drivers {
        set net [$driver getNet]
        set master [[$driver getInst] getMaster]
        if {[$master isBlock]} {
            set cap_limit $::sram_cap_limit
            set drive_limit $::sram_slew_limit
        } else {
            set cap_limit [dict get $::cell_cap_limits [$master getName]]
            set drive_limit $::cell_slew_limit
        }
        set worse [expr {[pin_slew $driver] > $drive_limit * $::route_share || [net_capacitance $net] > $cap_limit * $::route_share}]
        foreach sink [net_sinks $net] {
            if {[pin_slew $sink] > [sink_aim $sink]} {
                set worse 1
            }
        }
        if {$worse} {
            lappend over $driver
        }
    }
    return $over
}

# The next drive strength of the same cell that may be used
proc larger_cell {inst} {
    if {![regexp {^(.*)_(\d+)$} [[$inst getMaster] getName] -> base size]} {
        return ""
    }
    set larger ""
    set larger_size 0
    foreach cell [get_lib_cells -quiet ${base}_*] {
        set name [get_name $cell]
        if {![regexp "^${base}_(\\d+)\$" $name -> other] || $other <= $size || ($larger ne "" && $other >= $larger_size)} {
            continue
        }
        if {[llength [lmap pattern $::dont_use_cells { expr {[string match $pattern $name] ? 1 : [continue]} }]] == 0} {
            set larger $name
            set larger_size $other
        }
    }
    return $larger
}

# The routes of other nets change too, and a driver that they take over a limit is sized as well
proc new_violators {} {
    set violators [limit_violators]
    set pins {}
    foreach check {slew capacitance fanout} {
        foreach pin [dict get $violators $check] {
            if {$pin ni [dict get $::before violators $check]} {
                lappend pins "$check $pin"
            }
        }
    }
    return $pins
}

proc sizing_drivers {} {
    set drivers {}
    foreach key $::touched {
        lassign $key name pin
        set inst [[ord::get_db_block] findInst $name]
        if {$inst ne "NULL"} {
            lappend drivers [$inst findITerm $pin]
        }
    }
    foreach violator [new_violators] {
        set pin [get_pins -quiet [lindex $violator 1]]
        if {[llength $pin] != 1} {
            continue
        }
        set driver [net_driver [[sta::sta_to_db_pin $pin] getNet]]
        if {[string match *dbITerm* $driver] && $driver ni $drivers} {
            lappend drivers $driver
        }
    }
    return $drivers
}

set over_after_removal [llength [over_margin [sizing_drivers]]]
set sizing_rounds 3
set resized 0
for {set round 0} {$round < $sizing_rounds && [llength [set over [over_margin [sizing_drivers]]]]} {incr round} {
    global_route -start_incremental
    foreach driver $over {
        set inst [$driver getInst]
        if {![[$inst getMaster] isBlock] && ![is_spare $inst] && [set cell [larger_cell $inst]] ne ""} {
            replace_cell [sta::db_to_sta_inst $inst] $cell
            incr resized
        }
    }
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
}
set over [over_margin [sizing_drivers]]

# REPAIR
# At the limits, and only on the nets where sizing left a driver over a limit or the removal added a violation. Run
# without need, it buffered again most nets that a removal took to seven or eight loads over more than about 100 um,
# which no limit asks for (231 buffers on R34, 200 on R43)
# Every other net is held meanwhile: a free repair buffered about 600 nets that no limit asked for (R49)
set cells_before_repair [dict get [figures] cells]
set repair_nets {}
foreach driver $over {
    dict set repair_nets [[$driver getNet] getName] 1
}
foreach violator [new_violators] {
    set pin [get_pins -quiet [lindex $violator 1]]
    if {[llength $pin] == 1} {
        dict set repair_nets [[[sta::sta_to_db_pin $pin] getNet] getName] 1
    }
}
if {[dict size $repair_nets]} {
    set held_nets {}
    foreach net [$block getNets] {
        if {![dict exists $repair_nets [$net getName]] && ![$net isDoNotTouch]} {
            $net setDoNotTouch 1
            lappend held_nets $net
        }
    }
    global_route -start_incremental
    repair_design
    foreach net $held_nets {
        $net setDoNotTouch 0
    }
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
}

# SETUP AFTER THE REMOVAL
# Where a removal took a path under the global route's repair margin, setup repair mends that path alone: the grade's
# map fitter adder fell from +0.321 to +0.038 ns (grade run 13), under the margin of 0.05 ns
if {[report_worst_slack_at max slow] < $route_setup_margin} {
    global_route -start_incremental
    repair_timing -setup -setup_margin $route_setup_margin
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
}

# CHECKS
# The stage may add no limit violation, may not take setup under the global route's repair margin, and may not leave
# hold repair more delay to add than before
set after [figures]
set channel [open $reports/surplus_buffers.groups.txt w]
puts $channel [join [lsort $listing] \n]
close $channel

set lines [list [format "%-32s %10s %10s" "" before after]]
foreach {label key format} {"placed cells" cells %d "setup slow (ns)" setup %.3f "hold fast (ns)" hold %.3f
        "hold ends under the margin" hold_ends %d "hold shortfall (ns)" hold_shortfall %.3f "slew violations" slew %d
        "capacitance violations" capacitance %d "fanout violations" fanout %d} {
    lappend lines [format "%-32s %10s %10s" $label [format $format [dict get $before $key]] [format $format [dict get $after $key]]]
}
lappend lines ""
lappend lines [format "removed %d cells: %d buffers and %d inverters in %d groups, %d inverters left without loads" \
    $removed_cells [llength $buffer_names] [expr {$removed_cells - [llength $buffer_names] - $idle_inverters}] \
    [expr {[llength $accepted] - [llength $buffer_names]}] $idle_inverters]
lappend lines "kept by cause: [join [lmap {cause count} $kept { string cat "$cause $count" }] {, }]"
lappend lines [format "drivers over a limit or aim after the removal %d, sized up %d times, left over %d" \
    $over_after_removal $resized [llength $over]]
lappend lines [format "repair at the limits added %d cells" [expr {[dict get $after cells] - $cells_before_repair}]]
set channel [open $reports/surplus_buffers.txt w]
puts $channel [join $lines \n]
close $channel
foreach line $lines {
    if {$line ne ""} {
        puts "SURPLUS $line"
    }
}

set added [new_violators]
if {[llength $added]} {
    error "the removal adds limit violations: [join $added {, }]"
}
if {[dict get $after setup] < min([dict get $before setup], $route_setup_margin)} {
    report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew capacitance fanout} -digits 3 \
        > $reports/surplus_buffers.setup_fall.rpt
    error "setup falls from [dict get $before setup] to [dict get $after setup] ns"
}
if {[dict get $after hold_shortfall] > [dict get $before hold_shortfall] + $surplus_hold_growth} {
    error [format "hold repair would add %.3f ns against %.3f ns before" [dict get $after hold_shortfall] \
        [dict get $before hold_shortfall]]
}

write_stage_reports surplus_buffers "global routes" "$removed_cells surplus buffers and inverters removed"
write_def $flow_dir/surplus_buffers.def
write_db $flow_dir/surplus_buffers.odb
