source flow/settings.tcl
set layout $::env(BUFFER_LAYOUT)
set table $::env(BUFFER_TABLE)
set surplus_list $::env(BUFFER_SURPLUS)
file delete $surplus_list
set database $layout/final/saltation.odb
set parasitics $layout/parasitics/final.slow.spef
foreach path [list $database $parasitics] {
    if {![file readable $path]} {
        error "cannot read $path"
    }
}

# VERDICTS OF THE SURPLUS STAGE
# The stage judged each surplus cell on the global routes and kept those that an SRAM input's hold, a limit, a slew
# aim or the polarity needs. A slew verdict keeps the stage's figures, so that it can be judged again at the Liberty's
# limit
set kept_list [expr {[info exists ::env(BUFFER_KEPT)] ? $::env(BUFFER_KEPT) : ""}]
set kept_causes {}
set kept_figures {}
set judged {}
if {$kept_list ne ""} {
    if {![file readable $kept_list]} {
        error "cannot read $kept_list"
    }
    set channel [open $kept_list]
    foreach line [split [read $channel] "\n"] {
        if {[string trim $line] eq ""} {
            continue
        }
        if {![regexp {^(.+?)\s+(buffer|inverter pair|inverter bypass|inverter)\s+(\S+)(\s.*)?$} $line -> verdict kind names details]} {
            error "unread line in $kept_list: $line"
        }
        set figures {}
        if {$verdict eq "slew"} {
            if {![regexp {slew ([0-9.]+) of ([0-9.]+) ns, setup (\S+) ns, hold (\S+) ns$} $details -> far bound setup hold]} {
                error "no slew figures in $kept_list: $line"
            }
            set figures [list $far $bound]
            foreach value [list $setup $hold] {
                if {$value eq "none"} {
                    set value 1e9
                } elseif {![string is double -strict $value]} {
                    error "no slew figures in $kept_list: $line"
                }
                lappend figures $value
            }
        }
        foreach name [split $names ,] {
            dict set judged $name 1
            if {$verdict ne "removed"} {
                dict set kept_causes $name $verdict
            }
            if {$figures ne ""} {
                dict set kept_figures $name $figures
            }
        }
    }
    close $channel
}

# DESIGN AND CONSTRAINTS
set stdcell_liberty $stdcell_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $stdcell_liberty
set sram_liberties {}
foreach master $macro_masters {
    lappend sram_liberties $sram_dir/lib/${master}_slow_1p08V_125C.lib
    read_liberty [lindex $sram_liberties end]
}
read_db $database
set ::clock_tree_built 1
read_sdc [dict get $mode_sdc func]
set_propagated_clock [all_clocks]
read_spef $parasitics

source scripts/annotation.tcl
check_annotation $parasitics

# LIBERTY'S LIMIT ALONE
# The rules run first at the Liberty's transition limit alone, as before the constraints set 1.0 ns, then at the
# repairs' aim, whose verdicts the table and the surplus list keep
set liberty_slew_only 1
source scripts/buffer_rules.tcl
set liberty_slew_limit $cell_slew_limit
set liberty_cell_aim [expr {$cell_slew_limit * $route_share}]
set liberty_reach $cell_reach
set liberty_surplus {}
foreach inst [concat $surplus $surplus_inverters] {
    dict set liberty_surplus [plain [$inst getName]] 1
}

set liberty_slew_only 0
source scripts/buffer_rules.tcl
set repair_cell_aim [expr {$cell_slew_limit * $route_share}]
set rules_surplus {}
foreach inst [concat $surplus $surplus_inverters] {
    dict set rules_surplus $inst 1
}

# KEPT AT THE SURPLUS STAGE
# A cell that the stage kept and that these rules still call surplus takes the stage's cause
if {$kept_list ne ""} {
    set kept_cause "kept by the stage"
    lappend causes $kept_cause
    dict set count $kept_cause [dict create trees 0 buffers 0 inverters 0]
    set kept_by {}
    set kept_trees {}
    foreach list_name {surplus surplus_inverters} {
        set staying {}
        foreach inst [set $list_name] {
            set name [plain [$inst getName]]
            if {![dict exists $kept_causes $name]} {
                lappend staying $inst
                continue
            }
            set kind [dict get $roles $inst]s
            dict set count surplus $kind [expr {[dict get $count surplus $kind] - 1}]
            dict set count $kept_cause $kind [expr {[dict get $count $kept_cause $kind] + 1}]
            dict incr kept_by [dict get $kept_causes $name]
            dict set kept_trees [dict get $tree_of $inst] 1
        }
        set $list_name $staying
    }
    dict set count $kept_cause trees [dict size $kept_trees]
    set surplus_trees {}
    set unjudged 0
    foreach inst [concat $surplus $surplus_inverters] {
        dict set surplus_trees [dict get $tree_of $inst] 1
        if {![dict exists $judged [plain [$inst getName]]]} {
            incr unjudged
        }
    }
    dict set count surplus trees [dict size $surplus_trees]
}

# TRANSITION LIMIT
# Cells that the repairs' aim needs and the Liberty's limit alone leaves surplus. At the Liberty's limit the stage still
# keeps what it kept for another cause than slew. A slew verdict is judged again from the stage's figures: a bound at
# the repairs' cell aim becomes the Liberty's, an SRAM bound stays, and the group goes where it then meets the bound
# and the stage's setup and hold. A group judged behind one that goes would have seen more load, which the figures
# cannot show
proc liberty_keeps {name} {
    if {![dict exists $::kept_causes $name]} {
        return 0
    }
    if {![dict exists $::kept_figures $name]} {
        return 1
    }
    lassign [dict get $::kept_figures $name] far bound setup hold
    if {abs($bound - $::repair_cell_aim) < 0.0015} {
        set bound $::liberty_cell_aim
    }
    expr {$far > $bound || $setup < $::setup_threshold || $hold < $::hold_margin}
}

set surplus_left {}
foreach inst [concat $surplus $surplus_inverters] {
    dict set surplus_left $inst 1
}
set transition {}
set transition_count [dict create buffers 0 inverters 0]
set transition_trees {}
set transition_long 0
set transition_kept 0
set liberty_kept 0
foreach inst $repair_cells {
    set name [plain [$inst getName]]
    if {![dict exists $liberty_surplus $name]} {
        continue
    }
    if {[liberty_keeps $name]} {
        incr liberty_kept
        continue
    }
    if {[dict exists $surplus_left $inst]} {
        continue
    }
    lappend transition $name
    dict incr transition_count [dict get $roles $inst]s
    dict set transition_trees [dict get $tree_of $inst] 1
    if {[dict exists $rules_surplus $inst]} {
        incr transition_kept
    } else {
        incr transition_long
    }
}

# TABLE
set total [llength $repair_cells]
set lines [list "Repair buffers of $database by cause, generated by scripts/buffer_causes.tcl" ""]
lappend lines [format "%-22s %6s %8s %10s %7s" cause trees buffers inverters share]
foreach cause $causes {
    set buffers [dict get $count $cause buffers]
    set inverters [dict get $count $cause inverters]
    lappend lines [format "%-22s %6d %8d %10d %6.1f%%" $cause [dict get $count $cause trees] $buffers $inverters \
        [expr {100.0 * ($buffers + $inverters) / max($total, 1)}]]
}
set buffers 0
set inverters 0
foreach cause $causes {
    incr buffers [dict get $count $cause buffers]
    incr inverters [dict get $count $cause inverters]
}
set counted [expr {$buffers + $inverters}]
lappend lines [format "%-22s %6d %8d %10d %6.1f%%" all [llength $trees] $buffers $inverters [expr {100.0 * $counted / max($total, 1)}]]
set spare_kinds {buffers 0 inverters 0}
foreach inst $spare_cells {
    dict incr spare_kinds [expr {[string match sg13g2_inv_* [[$inst getMaster] getName]] ? "inverters" : "buffers"}]
}
lappend lines [format "%-22s %6s %8d %10d" spare - [dict get $spare_kinds buffers] [dict get $spare_kinds inverters]]
lappend lines ""
lappend lines [format "repair buffers and inverters %d, hold cells %d (counted apart), repair cells of other kinds %d" \
    $total [llength [dict keys [dict filter $roles value hold]]] $non_buffer_repairs]
lappend lines [format "spare buffers, delay cells and inverters %d, no repair cells and never surplus" [llength $spare_cells]]
lappend lines [format "slew limits at global route: cells %.3f ns, SRAM inputs %.3f ns (%d%% kept back)" \
    [expr {$cell_slew_limit * $route_share}] [expr {$sram_slew_limit * $route_share}] $route_limit_margin]
lappend lines [format "one buf_8 reaches %.0f um into cell inputs and %.0f um into SRAM inputs" $cell_reach $sram_reach]
lappend lines [format "corridor from x %.1f to %.1f um" [expr {$corridor_low / double($dbu)}] [expr {$corridor_high / double($dbu)}]]
lappend lines [format "worst setup slack through a repair cell outside the port buffers %.3f ns" $worst_tree_slack]
lappend lines [format "trees driven by a clock, reset or scan_en tree cell %d" $tree_roots]
lappend lines [format "trees driven by a tie cell %d, with %d repair buffers and inverters" $tie_trees $tie_cells]
lappend lines [format "fanout trees over their allowance %d, with %d buffers beyond it" $over_allowance $beyond_allowance]
lappend lines [format "surplus buffers listed %d, surplus inverters not listed %d" [llength $surplus] [llength $surplus_inverters]]
if {$kept_list ne ""} {
    lappend lines "kept by the surplus stage, by its cause: [join [lmap {cause number} $kept_by { string cat "$cause $number" }] {, }]"
    lappend lines "surplus cells that the stage never judged, added by later repairs: $unjudged"
}
lappend lines ""
lappend lines [format "needed at the repairs' %.3f ns aim, surplus at the Liberty's %.3f ns alone (cells %.3f ns at global route, one buf_8 reaching %.0f um)" \
    $cell_slew_limit $liberty_slew_limit $liberty_cell_aim $liberty_reach]
lappend lines [format "%-22s %6s %8s %10s %7s" class trees buffers inverters share]
lappend lines [format "%-22s %6d %8d %10d %6.1f%%" "transition limit" [dict size $transition_trees] \
    [dict get $transition_count buffers] [dict get $transition_count inverters] [expr {100.0 * [llength $transition] / max($total, 1)}]]
lappend lines [format "transition limit by need: long wire beyond the %.0f um reach %d, kept by the stage for slew %d" \
    $cell_reach $transition_long $transition_kept]
lappend lines [format "surplus at the Liberty's limit alone: %d by the rules, %d of them kept by the stage" \
    [dict size $liberty_surplus] $liberty_kept]
foreach line $unknown {
    lappend lines "unclassified: $line"
}
set channel [open $table w]
puts $channel [join $lines "\n"]
close $channel
set channel [open [file rootname $table].trees.txt w]
puts $channel [join [lsort $listing] "\n"]
close $channel
set channel [open [file rootname $table].transition.txt w]
puts $channel [join [lsort -dictionary $transition] "\n"]
close $channel
puts [join $lines "\n"]

check_causes

# The list is written only when it holds names, because remove_buffers given no names removes every buffer
if {[llength $surplus]} {
    set channel [open $surplus_list w]
    puts $channel [join [lsort -dictionary [lmap inst $surplus { plain [$inst getName] }]] "\n"]
    close $channel
}
puts "BUFFER CAUSES PASS"
