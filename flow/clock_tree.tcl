source flow/settings.tcl
source $::env(LAYOUT_OPTIONS)
source flow/stage_reports.tcl
set flow_dir $::env(FLOW_DIR)

source flow/corners.tcl
read_db $flow_dir/place_detail.odb
source flow/timing.tcl
source flow/clock_offset.tcl
set_routing_layers -signal $signal_layers
set_placement_padding -instances [get_cells $raw_read_mux_cells] -left $raw_read_mux_padding -right $raw_read_mux_padding
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SCAN ENABLE TREE
# Placement left scan_en behind chains of buffers and inverters. They go, and a tree of fanout 8 is built anew by
# halving its loads along the wider side, then the buffers of each level the same way
proc spatial_groups {items size} {
    if {[llength $items] <= $size} {
        return [list $items]
    }
    set xs [lmap item $items { lindex $item 0 }]
    set ys [lmap item $items { lindex $item 1 }]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lsort -integer -index $axis $items]
    set half [expr {$size * int(ceil(ceil(double([llength $items]) / $size) / 2))}]
    return [concat [spatial_groups [lrange $sorted 0 [expr {$half - 1}]] $size] [spatial_groups [lrange $sorted $half end] $size]]
}

set scan_net [[$block findBTerm scan_en] getNet]
set scan_loads {}
set pending [list $scan_net 0]
set removed 0
while {[llength $pending]} {
    set pending [lassign $pending net inverted]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
            lappend pending [[$inst findITerm [expr {[string match sg13g2_inv_* $master] ? "Y" : "X"}]] getNet] \
                [expr {$inverted ^ [string match sg13g2_inv_* $master]}]
            odb::dbInst_destroy $inst
            incr removed
        } elseif {$inverted || [[$iterm getMTerm] getName] ne "SCE"} {
            error "scan_en reaches [$inst getName]/[[$iterm getMTerm] getName] inverted or on another pin"
        } else {
            lappend scan_loads $iterm
        }
    }
    if {$net ne $scan_net} {
        odb::dbNet_destroy $net
    }
}

set level_items [lmap iterm $scan_loads { list {*}[[$iterm getInst] getLocation] $iterm }]
set level 0
while {[llength $level_items] > $scan_tree_fanout} {
    set next_items {}
    set index 0
    foreach group [spatial_groups $level_items $scan_tree_fanout] {
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $scan_tree_cells [expr {$level ? 1 : 0}]]] \
            scan_en_tree_${level}_$index]
        set net [odb::dbNet_create $block scan_en_net_${level}_$index]
        [$buffer findITerm X] connect $net
        set x 0
        set y 0
        foreach item $group {
            lassign $item item_x item_y iterm
            $iterm disconnect
            $iterm connect $net
            incr x $item_x
            incr y $item_y
        }
        set x [expr {$x / [llength $group]}]
        set y [expr {$y / [llength $group]}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        lappend next_items [list $x $y [$buffer findITerm A]]
        incr index
    }
    set level_items $next_items
    incr level
}
foreach item $level_items {
    [lindex $item 2] connect $scan_net
}
detailed_placement
puts "CLOCK scan_en: $removed placement buffers removed, a tree of $level levels built for [llength $scan_loads] loads"

# SRAM CLOCK PINS OFF THE TREE
# The banks get a tree of their own after the register tree, so that they can be clocked ahead of it
set clock_net [[$block findBTerm clk] getNet]
set sram_clock_pins {}
foreach iterm [$clock_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
        $iterm disconnect
        lappend sram_clock_pins $iterm
    }
}

# REGISTER TREES
clock_tree_synthesis -sink_clustering_size $clock_leaf_fanout {*}$layout_options(clock_tree)

# REVISION B LEAF SLOTS
# A leaf with more sinks than the revision B fanout is split in two, the clone on the same parent net; a parent pushed
# over the fanout limit is split the same way
proc split_clock_net {net limit} {
    set sinks {}
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } else {
            lappend sinks $iterm
        }
    }
    if {[llength $sinks] <= $limit || $driver eq ""} {
        return 0
    }
    set inst [$driver getInst]
    set input ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            set input $iterm
        }
    }
    set parent [$input getNet]
    set block [$net getBlock]
    set keyed [lmap sink $sinks { list [lindex [[$sink getInst] getLocation] 0] $sink }]
    set moved [lmap item [lrange [lsort -integer -index 0 $keyed] [expr {[llength $sinks] / 2}] end] { lindex $item 1 }]

    incr ::split_count
    set clone [odb::dbInst_create $block [$inst getMaster] "clock_split_$::split_count"]
    set clone_net [odb::dbNet_create $block "clock_split_net_$::split_count"]
    $clone_net setSigType CLOCK
    [$clone findITerm [[$input getMTerm] getName]] connect $parent
    [$clone findITerm [[$driver getMTerm] getName]] connect $clone_net
    set x 0
    set y 0
    foreach sink $moved {
        $sink disconnect
        $sink connect $clone_net
        lassign [[$sink getInst] getLocation] sink_x sink_y
        incr x $sink_x
        incr y $sink_y
    }
    $clone setLocation [expr {$x / [llength $moved]}] [expr {$y / [llength $moved]}]
    $clone setPlacementStatus PLACED
    return [expr {1 + [split_clock_net $parent $::clock_leaf_fanout]}]
}

# The leaves are chosen a margin further out than revision B needs, since later repairs move registers a little
set revision_b_leaves [revision_b_leaves [expr {$revision_b_reach + $revision_b_margin}]]
set split_count 0
set split_buffers 0
foreach leaf [dict values $revision_b_leaves] {
    incr split_buffers [split_clock_net $leaf $revision_b_fanout]
}
puts "CLOCK revision B: [dict size $revision_b_leaves] leaves, $split_buffers buffers added to keep two free slots"

# SRAM TREE
# Its root stands beside the clock port, so the banks see the shortest way the die allows
set sram_net [odb::dbNet_create $block clk_sram]
$sram_net setSigType CLOCK
foreach iterm $sram_clock_pins {
    $iterm connect $sram_net
}
set sram_root [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] sram_clock_root]
[$sram_root findITerm A] connect $clock_net
[$sram_root findITerm X] connect $sram_net
set port_box [[$block findBTerm clk] getBBox]
$sram_root setLocation [expr {[[$block getCoreArea] xMin] + 10 * $dbu}] [$port_box yMin]
$sram_root setPlacementStatus PLACED
detailed_placement
clock_tree_synthesis -clk_nets clk_sram {*}$layout_options(clock_tree)
detailed_placement

# SRAM CLOCK OFFSET
# Delay cells go ahead of the SRAM tree's root while its mean offset is over the aim. Each candidate is tried and
# taken out again, and the one that brings the offset nearest is kept
set ::clock_tree_built 1
source flow/timing.tcl
estimate_parasitics -placement
proc mean_offset {} {
    set offsets [dict values [lindex [sram_clock_offsets slow] 1]]
    return [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}]
}
proc add_sram_delay {cell index} {
    set buffer [insert_buffer -buffer_cell $cell -load_pins [get_pins sram_clock_root/A] \
        -buffer_name sram_clock_delay_$index -net_name clk_sram_delay_$index]
    detailed_placement
    estimate_parasitics -placement
    return $buffer
}
set offset [mean_offset]
set delay_index 0
set sram_delays {}
while {$offset - $sram_clock_offset > $sram_clock_aim} {
    set best ""
    set best_offset $offset
    foreach cell $sram_delay_cells {
        set buffer [add_sram_delay $cell $delay_index]
        set trial_offset [mean_offset]
        remove_buffers [get_full_name $buffer]
        if {abs($trial_offset - $sram_clock_offset) < abs($best_offset - $sram_clock_offset)} {
            set best $cell
            set best_offset $trial_offset
        }
    }
    if {$best eq ""} {
        break
    }
    lappend sram_delays [get_full_name [add_sram_delay $best $delay_index]]
    set offset [mean_offset]
    puts [format "CLOCK delay cell %s ahead of the SRAM tree, mean offset %.3f ns" $best $offset]
    incr delay_index
}

# The trees are held as built, so that no later repair evens the SRAM tree out against the registers or moves a
# branch for one path's sake
set tree_cells {}
set tree_nets {}
set pending [list [[$block findBTerm clk] getNet] [[$block findBTerm hclk] getNet]]
while {[llength $pending]} {
    set pending [lassign $pending net]
    lappend tree_nets [$net getName]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[$iterm isOutputSignal]} {
            continue
        }
        if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
            lappend tree_cells [$inst getName]
            lappend pending [[$inst findITerm [expr {[string match sg13g2_inv_* $master] ? "Y" : "X"}]] getNet]
        } elseif {[string match sg13g2_slgcp* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
            lappend pending [[$inst findITerm GCLK] getNet]
        }
    }
}
set_dont_touch [get_cells $tree_cells]
set_dont_touch [get_nets $tree_nets]
puts "CLOCK [llength $tree_cells] tree cells and [llength $tree_nets] clock nets held"

foreach scene {slow fast} {
    lassign [sram_clock_offsets $scene] registers offsets
    foreach {pin value} $offsets {
        puts [format "CLOCK %s %-22s %.3f ns ahead of the register mean %.3f ns" $scene $pin $value $registers]
    }
}
dict for {pin value} [lindex [sram_clock_offsets slow] 1] {
    if {abs($value - $sram_clock_offset) > $sram_clock_tolerance} {
        error [format "%s is %.3f ns ahead of the registers at the slow corner, outside %.2f +- %.2f ns" \
            $pin $value $sram_clock_offset $sram_clock_tolerance]
    }
}

report_cts
write_stage_reports cts "placement estimate"
write_db $flow_dir/cts.odb
write_def $flow_dir/cts.def
