source flow/settings.tcl
source $::env(LAYOUT_OPTIONS)
source flow/stage_reports.tcl
set flow_dir $::env(FLOW_DIR)

source flow/corners.tcl
read_db $flow_dir/place_detail.odb
source flow/timing.tcl
source flow/clock_offset.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -instances [get_cells $raw_read_mux_cells] -left $raw_read_mux_padding -right $raw_read_mux_padding
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source flow/trees.tcl
set tree_keepouts [tree_keepouts $block [expr {int(round($macro_halo * $dbu))}]]

# SCAN ENABLE TREE
# Placement left scan_en behind chains of buffers. They go, and a tree of fanout 8 is built anew
set scan_net [[$block findBTerm scan_en] getNet]
lassign [strip_buffers $scan_net] scan_loads removed
foreach iterm $scan_loads {
    if {[[$iterm getMTerm] getName] ne "SCE"} {
        error "scan_en reaches [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
}
set levels [fanout_tree $block $scan_net $scan_loads scan_en_tree $tree_fanout {*}$fanout_tree_cells]
puts "CLOCK scan_en: $removed placement buffers removed, a tree of $levels levels built for [llength $scan_loads] loads"

# RESET TREES
# Each net that reaches asynchronous reset pins through buffers gets the same kind of tree. Tie nets were split at
# placement and are left alone
set reset_roots {}
foreach inst [$block getInsts] {
    set pin [$inst findITerm RESET_B]
    if {$pin eq "NULL" || [set net [$pin getNet]] eq "NULL"} {
        continue
    }
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![regexp {^sg13g2_(buf|inv)_[0-9]+$} [[[$driver getInst] getMaster] getName]]} {
            break
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    if {$driver eq "NULL" || ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
        dict set reset_roots [$net getName] $net
    }
}
set reset_index 0
dict for {name net} $reset_roots {
    lassign [strip_buffers $net] loads removed
    set direct {}
    foreach bterm [$net getBTerms] {
        if {[dict exists $port_synchronizers [$bterm getName]]} {
            foreach pattern [dict get $port_synchronizers [$bterm getName]] {
                lappend direct {*}[lmap iterm $loads { expr {[string match $pattern [string map {\\ {}} [[$iterm getInst] getName]]] ? $iterm : [continue]} }]
            }
        }
    }
    # A tree that reaches spare flops keeps a free slot on every buffer, so that a change can give a tied spare the reset
    set fanout $tree_fanout
    foreach iterm $loads {
        if {[string match spare_* [[$iterm getInst] getName]]} {
            set fanout [expr {$tree_fanout - 1}]
            break
        }
    }
    set levels [fanout_tree $block $net $loads reset_tree_[incr reset_index] $fanout {*}$fanout_tree_cells $direct]
    puts "CLOCK reset $name: $removed buffers removed, a tree of $levels levels built for [llength $loads] loads, [llength $direct] on its top buffer"
}

# The trees are held as built. Left open, later slew repair strung its buffers into them, and the recovery path ran
# through 19 of them at R5
set held_trees {}
foreach inst [$block getInsts] {
    if {[regexp {^(scan_en_tree|reset_tree)_} [$inst getName]]} {
        lappend held_trees $inst
        $inst setDoNotTouch 1
        [[$inst findITerm X] getNet] setDoNotTouch 1
    }
}
puts "CLOCK [llength $held_trees] scan_en and reset tree buffers held"
detailed_placement

# CLOCK LOADS
# The banks get a tree of their own after the register tree, so that they can be clocked ahead of it. Each clock
# gate heads a domain of its own registers
set clock_net [[$block findBTerm clk] getNet]
lassign [strip_buffers $clock_net] clock_loads removed
set sram_clock_pins {}
set free_sinks {}
set gate_sinks {}
foreach iterm $clock_loads {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
        $iterm disconnect
        lappend sram_clock_pins $iterm
    } elseif {[string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
        lassign [strip_buffers [[$inst findITerm GCLK] getNet]] sinks gate_removed
        incr removed $gate_removed
        dict set gate_sinks $iterm $sinks
    } else {
        lappend free_sinks $iterm
    }
}
puts "CLOCK clk: $removed placement buffers removed, [llength $free_sinks] free sinks, [dict size $gate_sinks] clock gates"

# A clock gate's copy takes the scan_en net with room nearest to it, since the tree's leaves are full
proc scan_enable_room {block x y} {
    set best {}
    foreach inst [$block getInsts] {
        if {![string match scan_en_tree_* [$inst getName]]} {
            continue
        }
        set net [[$inst findITerm X] getNet]
        if {[llength [$net getITerms]] > $::tree_fanout} {
            continue
        }
        lassign [$inst getLocation] bx by
        set distance [expr {abs($bx - $x) + abs($by - $y)}]
        if {$best eq {} || $distance < [lindex $best 0]} {
            set best [list $distance $net]
        }
    }
    if {$best eq {}} {
        error "no scan_en net has room for a clock gate copy"
    }
    return [lindex $best 1]
}

# ZONES
# Horizontal bands between and beside the macro rows. Leaves and the level above them keep to one band, so that no
# leaf serves both sides of a macro
set tree_rows {}
foreach box $tree_keepouts {
    lappend tree_rows [list [lindex $box 1] [lindex $box 3]]
}
set tree_rows [lsort -unique -integer -index 0 $tree_rows]
proc zone {y} {
    set zone 0
    foreach row $::tree_rows {
        lassign $row low high
        if {$y >= $high} {
            incr zone 2
        } elseif {$y > $low} {
            return [expr {$zone + 1}]
        } else {
            break
        }
    }
    return $zone
}

# Registers near the raw read mux go on leaves of the revision B fanout, leaving two free slots there
set mux_box [revision_b_box [expr {$revision_b_reach + $revision_b_margin}]]
proc sink_item {iterm} {
    lassign [[$iterm getInst] getLocation] x y
    set key [zone $y]
    if {[$::mux_box intersects [odb::Point $x $y]]} {
        append key b
    }
    return [list $x $y $iterm $key [list $iterm]]
}

# GROUPING
# An item is {x y input key sinks}. Keyed levels group within a key only
proc clock_groups {items level} {
    if {$level > $::clock_keyed_levels} {
        return [balanced_groups $items $::clock_leaf_fanout]
    }
    set by_key {}
    foreach item $items {
        dict lappend by_key [lindex $item 3] $item
    }
    set groups {}
    dict for {key members} $by_key {
        set size [expr {$level == 1 && [string match *b $key] ? $::revision_b_fanout : $::clock_leaf_fanout}]
        lappend groups {*}[balanced_groups $members $size]
    }
    return $groups
}

proc clock_level {items level {build 1}} {
    set next {}
    foreach group [clock_groups $items $level] {
        lassign [free_spot {*}[centroid $group]] x y
        set sinks [concat {*}[lmap item $group { lindex $item 4 }]]
        if {$build} {
            set master [expr {$level == 1 ? $::clock_leaf_cell : $::clock_branch_cell}]
            set input [lindex [group_buffer $::block $master clk_tree_${level}_[incr ::clock_buffers] $group] 2]
        } else {
            set input ""
        }
        lappend next [list $x $y $input [zone $y] $sinks]
    }
    return $next
}

# DEPTH
# Every gated domain is built to the depth of the largest, with single buffers on top where a small one closes
# early. The free registers get the same depth and one level more in place of the clock gate
proc levels_to_one {items} {
    set level 0
    while {[llength $items] > 1} {
        set items [clock_level $items [incr level] 0]
    }
    return $level
}
# GATE COPIES
# A gate whose registers need more levels than the tree gives a domain is copied, each copy on the same clock,
# enable and test enable and clocking a part of the registers by place. The resampler and map fitter domains at four
# levels made the whole tree a level deeper
set copies 0
dict for {gate sinks} $gate_sinks {
    set parts 1
    while {1} {
        set groups [balanced_groups [lmap sink $sinks { pin_item $sink }] [expr {([llength $sinks] + $parts - 1) / $parts}]]
        set deepest [tcl::mathfunc::max {*}[lmap group $groups { levels_to_one [lmap item $group { sink_item [lindex $item 2] }] }]]
        if {$deepest <= $clock_domain_levels} {
            break
        }
        incr parts
    }
    if {$parts == 1} {
        continue
    }
    set inst [$gate getInst]
    dict set gate_sinks $gate [lmap item [lindex $groups 0] { lindex $item 2 }]
    foreach group [lrange $groups 1 end] {
        set copy [odb::dbInst_create $block [$inst getMaster] [$inst getName]_copy_[incr copies]]
        lassign [centroid $group] x y
        foreach pin {CLK GATE SCE} {
            set net [[$inst findITerm $pin] getNet]
            if {$pin eq "SCE" && [llength [$net getITerms]] > $tree_fanout} {
                set net [scan_enable_room $block $x $y]
            }
            set held [$net isDoNotTouch]
            $net setDoNotTouch 0
            [$copy findITerm $pin] connect $net
            $net setDoNotTouch $held
        }
        set copy_net [odb::dbNet_create $block [[[$inst findITerm GCLK] getNet] getName]_copy_$copies]
        [$copy findITerm GCLK] connect $copy_net
        foreach item $group {
            set pin [lindex $item 2]
            $pin disconnect
            $pin connect $copy_net
        }
        lassign [centroid $group] x y
        $copy setLocation $x $y
        $copy setPlacementStatus PLACED
        dict set gate_sinks [$copy findITerm CLK] [lmap item $group { lindex $item 2 }]
    }
}
puts "CLOCK clk: $copies clock gate copies, [dict size $gate_sinks] gated domains"

set depth 1
dict for {gate sinks} $gate_sinks {
    set depth [expr {max($depth, [levels_to_one [lmap sink $sinks { sink_item $sink }]])}]
}

# CLOCK TREE
set clock_buffers 0
set domain_roots {}
dict for {gate sinks} $gate_sinks {
    set items [lmap sink $sinks { sink_item $sink }]
    for {set level 1} {$level <= $depth} {incr level} {
        set items [clock_level $items $level]
    }
    if {[llength $items] != 1} {
        error "the domain of [[$gate getInst] getName] has [llength $items] nodes at level $depth"
    }
    lassign [lindex $items 0] x y input
    $input connect [[[$gate getInst] findITerm GCLK] getNet]

    # The gate stands beside its domain's top buffer. Where placement left it, its weak output drove the wire to
    # that buffer, and gated branches came 0.3 ns later than free ones at R17
    lassign [[$input getInst] getLocation] x y
    [$gate getInst] setLocation $x $y
    lappend domain_roots [list {*}[lrange [pin_item $gate] 0 1] $gate 0 [lindex $items 0 4]]
}
set items [lmap sink $free_sinks { sink_item $sink }]
for {set level 1} {$level <= $depth + 1} {incr level} {
    set items [clock_level $items $level]
}
lappend domain_roots {*}$items

set level [expr {$depth + 1}]
set items $domain_roots
while {[llength $items] > $clock_leaf_fanout} {
    set items [clock_level $items [incr level]]
}

# The top buffers stand at the clock port and take its net, so that the port's wire is short and no single buffer
# stands above them. Each drives few branches: one top across the die drove 0.59 pF, and the cells below it took
# 0.5 ns for its slow edge (R25)
set port_box [[$block findBTerm clk] getBBox]
set tops 0
incr level
foreach group [balanced_groups $items $clock_top_fanout] {
    set input [lindex [group_buffer $block $clock_branch_cell clk_tree_${level}_[incr clock_buffers] $group] 2]
    $input connect $clock_net
    [$input getInst] setLocation [expr {[[$block getCoreArea] xMin] + 10 * $dbu}] [$port_box yMin]
    incr tops
}
foreach net [$block getNets] {
    if {[string match clk_tree_* [$net getName]]} {
        $net setSigType CLOCK
    }
}
detailed_placement
puts "CLOCK clk: $clock_buffers buffers in $level levels, gated domains at depth $depth, [llength $domain_roots] domain roots, $tops top buffers"

# HCLK TREE
clock_tree_synthesis -clk_nets hclk -sink_clustering_size $clock_leaf_fanout {*}$layout_options(clock_tree)

# SCAN ORDER
# In each chain the registers of one clock leaf follow each other, in the order of the stitch, and the chain's ends
# stay. A shift path between two leaves needs hold cells where the tree clocks the next leaf later, and R17 held 528
# of them on scan inputs
# Repair may have put buffers or inverter pairs between a register and the next one's scan input
proc scan_successor {net} {
    set pending [list $net 0]
    while {[llength $pending]} {
        set pending [lassign $pending current inverted]
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            if {[[$iterm getMTerm] getName] eq "SCD" && !$inverted} {
                return $iterm
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^sg13g2_buf_} $master]} {
                lappend pending [[$inst findITerm X] getNet] $inverted
            } elseif {[regexp {^sg13g2_inv_} $master]} {
                lappend pending [[$inst findITerm Y] getNet] [expr {!$inverted}]
            }
        }
    }
    return ""
}

proc clock_leaf {inst} {
    return [[[$inst findITerm CLK] getNet] getName]
}

proc leaf_changes {chain} {
    set changes 0
    foreach previous [lrange $chain 0 end-1] inst [lrange $chain 1 end] {
        incr changes [expr {[clock_leaf $previous] ne [clock_leaf $inst]}]
    }
    return $changes
}

set channel [open $flow_dir/scan_chains.txt]
set chain_lines [split [string trim [read $channel]] \n]
close $channel
set changes_before 0
set changes_after 0
set emptied {}
foreach line $chain_lines {
    lassign $line index port length first last
    set chain {}
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    while {[set scan_input [scan_successor $net]] ne ""} {
        lappend chain [$scan_input getInst]
        set net [[[$scan_input getInst] findITerm Q] getNet]
    }
    if {[llength $chain] != $length || [string map {\\ {}} [[lindex $chain end] getName]] ne $last} {
        error "scan chain $index reads [llength $chain] registers to [[lindex $chain end] getName], not $length to $last"
    }
    set groups {}
    foreach inst $chain {
        dict lappend groups [clock_leaf $inst] $inst
    }
    set head_leaf [clock_leaf [lindex $chain 0]]
    set tail_leaf [clock_leaf [lindex $chain end]]
    set order [lsearch -all -inline -not -exact [dict get $groups $head_leaf] [lindex $chain end]]
    dict for {leaf members} $groups {
        if {$leaf ni [list $head_leaf $tail_leaf]} {
            lappend order {*}$members
        }
    }
    if {$tail_leaf ne $head_leaf} {
        lappend order {*}[dict get $groups $tail_leaf]
    } else {
        lappend order [lindex $chain end]
    }
    incr changes_before [leaf_changes $chain]
    incr changes_after [leaf_changes $order]
    foreach previous [lrange $order 0 end-1] inst [lrange $order 1 end] {
        set scan_input [$inst findITerm SCD]
        set old [$scan_input getNet]
        set new [[$previous findITerm Q] getNet]
        if {$old ne $new} {
            $scan_input disconnect
            $scan_input connect $new
            lappend emptied [$old getName]
        }
    }
}

# Repair buffers and inverters that led only to a scan input go with their nets
while {[llength $emptied]} {
    set emptied [lassign $emptied name]
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [set iterms [$net getITerms]]] != 1 || [llength [$net getBTerms]]} {
        continue
    }
    set driver [lindex $iterms 0]
    if {![$driver isOutputSignal] || ![regexp {^sg13g2_(buf|inv)_} [[[$driver getInst] getMaster] getName]]} {
        continue
    }
    set upstream [[[$driver getInst] findITerm A] getNet]
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $net
    lappend emptied [$upstream getName]
}
puts "SCAN clock leaf changes along the chains: $changes_before before, $changes_after after"

# BALANCE
set ::clock_tree_built 1
source flow/timing.tcl
set resized [size_clock_tree $clock_net $clock_leaf_sizes $clock_branch_sizes $clock_upper_sizes \
    $clock_sizing_tolerance $clock_sizing_rounds placement]
detailed_placement
set added [balance_clock_tree $clock_net $clock_balance_cells $clock_balance_tolerance $clock_balance_rounds placement \
    $clock_padding_tolerance $clock_padding_height]
detailed_placement
estimate_parasitics -placement
lassign [register_clock_spread clk slow] early late count
puts [format "CLOCK clk: %d cells resized, %d balance cells, registers from %.3f to %.3f ns at the slow corner" $resized \
    $added $early $late]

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

# The leaves are chosen a margin further out than revision B needs, since later repairs move registers a little.
# They are taken by their buffers as well, since revision B picks a leaf by where its buffer stands: at R43 a leaf
# buffer stood at the mux, midway between seven registers 400 um off on either side, and kept one free slot, not two
set slot_reach [expr {$revision_b_reach + $revision_b_margin}]
set revision_b_leaves [dict merge [revision_b_leaves $slot_reach] [revision_b_leaves $slot_reach buffers]]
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
# The largest delay that stays above the aim's lower edge is taken first; only when every one falls below is the
# nearest taken, and only if it brings the offset closer
while {$offset - $sram_clock_offset > $sram_clock_aim} {
    set best ""
    set best_offset $offset
    set best_short ""
    set best_short_offset $offset
    foreach cell $sram_delay_cells {
        set buffer [add_sram_delay $cell $delay_index]
        set trial_offset [mean_offset]
        remove_buffers [get_full_name $buffer]
        if {$trial_offset >= $sram_clock_offset - $sram_clock_aim && $trial_offset < $best_short_offset} {
            set best_short $cell
            set best_short_offset $trial_offset
        }
        if {abs($trial_offset - $sram_clock_offset) < abs($best_offset - $sram_clock_offset)} {
            set best $cell
            set best_offset $trial_offset
        }
    }
    if {$best_short ne ""} {
        set best $best_short
    }
    if {$best eq ""} {
        break
    }
    lappend sram_delays [get_full_name [add_sram_delay $best $delay_index]]
    set offset [mean_offset]
    puts [format "CLOCK delay cell %s ahead of the SRAM tree, mean offset %.3f ns" $best $offset]
    incr delay_index
}

# REGISTER TREE DELAY
# The SRAM tree's four levels take 0.93 to 1.03 ns. Where the register tree comes out faster than that allows, delay
# cells go ahead of the register tree's top buffers. They are named apart from the balance cells, which the global
# route stage takes out and balances anew: the grade's six went there, and its offset fell from 1.35 to 0.88 ns
proc add_register_delay {cell} {
    set tops [lmap iterm [$::clock_net getITerms] {
        expr {[$iterm isInputSignal] && ![string match sram_clock_* [[$iterm getInst] getName]] ?
            [get_pins [[$iterm getInst] getName]/A] : [continue]}
    }]
    set buffer [insert_buffer -buffer_cell $cell -load_pins $tops \
        -buffer_name clk_offset_[incr ::offset_cells] -net_name clk_offset_net_$::offset_cells]
    detailed_placement
    estimate_parasitics -placement
    return $buffer
}
# It aims just inside the tolerance, since each such cell delays every register and the routes add about 0.1 ns.
# The smallest delay that reaches the aim is taken, else the largest. Nearest to the aim alone had stopped 2 ps
# under the tolerance (R45), since one more cell overshot the aim by more than that
set register_aim [expr {$sram_clock_offset - $sram_clock_tolerance + $sram_clock_aim}]
while {$offset < $register_aim} {
    set best ""
    set best_offset $offset
    foreach cell $register_delay_cells {
        set buffer [add_register_delay $cell]
        set trial_offset [mean_offset]
        remove_buffers [get_full_name $buffer]
        set reaches [expr {$trial_offset >= $register_aim}]
        set best_reaches [expr {$best_offset >= $register_aim}]
        if {$reaches && (!$best_reaches || $trial_offset < $best_offset) || !$best_reaches && $trial_offset > $best_offset} {
            set best $cell
            set best_offset $trial_offset
        }
    }
    if {$best eq ""} {
        break
    }
    add_register_delay $best
    set offset [mean_offset]
    puts [format "CLOCK delay cell %s ahead of the register tree, mean offset %.3f ns" $best $offset]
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
