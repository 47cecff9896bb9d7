source flow/settings.tcl
source $::env(LAYOUT_OPTIONS)
source flow/stage_reports.tcl
set flow_dir $::env(FLOW_DIR)
set reports $flow_dir/reports
file mkdir $reports

source flow/corners.tcl
read_db $flow_dir/surplus_buffers.odb
set ::clock_tree_built 1
source flow/timing.tcl
source flow/clock_offset.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

# DETAILED ROUTE
set drc_report $reports/route_detail.drc.rpt
detailed_route -output_drc $drc_report -bottom_routing_layer $bottom_routing_layer -top_routing_layer $top_routing_layer -verbose 1
read_extracted_parasitics route_detail

# CLOCK TRIM
# The upper branches of the tree are balanced once more on the extracted wires: a long upper net came out 0.13 ns
# faster than its global-route estimate and took a third of the domains early with it (R28). Delay cells go only
# where a branch is early by more than the smallest of them, and the changed nets are routed again
source flow/trees.tcl
set block [ord::get_db_block]
set held [release_held $block]
global_route -start_incremental
set trimmed [balance_clock_tree [[$block findBTerm clk] getNet] $clock_balance_cells $clock_balance_tolerance 1 extracted \
    $clock_padding_tolerance $clock_trim_height $clock_trim_height]

# ROUTED SRAM CLOCK OFFSET
# The trim pads the registers only as far as the routes ask, so the offset on the extracted wires came out 0.876 and
# 0.796 ns in two runs of one plan (R51, R54), and every 0.05 ns under about 0.85 ns cost some 50 hold cells at the
# SRAM data inputs. Under its routed aim, the register tree's delay cells are resized, or one more is added, as the
# smallest change that reaches the aim while the register mean stays within the insertion limit. A whole buf_16 more
# took R55 to 1.814 ns
proc routed_offset {} {
    lassign [sram_clock_offsets slow] registers offsets
    set offsets [dict values $offsets]
    return [list [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}] $registers]
}
proc offset_cell {cell} {
    set clock_net [[ord::get_db_block] findBTerm clk]
    set tops [lmap iterm [[$clock_net getNet] getITerms] {
        expr {[$iterm isInputSignal] && ![string match sram_clock_* [[$iterm getInst] getName]] ?
            [sta::db_to_sta_pin $iterm] : [continue]}
    }]
    set index 1
    while {[[ord::get_db_block] findInst clk_offset_$index] ne "NULL"} {
        incr index
    }
    return [insert_buffer -buffer_cell $cell -load_pins $tops -buffer_name clk_offset_$index -net_name clk_offset_net_$index]
}
lassign [routed_offset] offset_before mean_before
if {$offset_before < $sram_clock_routed_aim} {
    # Candidates: each delay cell at each size, and one cell more
    set trials {}
    foreach inst [$block getInsts] {
        if {![string match clk_offset_* [$inst getName]]} {
            continue
        }
        set size [[$inst getMaster] getName]
        foreach cell $register_delay_cells {
            if {$cell eq $size} {
                continue
            }
            replace_cell [sta::db_to_sta_inst $inst] $cell
            lappend trials [list [$inst getName] $cell {*}[routed_offset]]
            replace_cell [sta::db_to_sta_inst $inst] $size
        }
    }
    foreach cell $register_delay_cells {
        set buffer [offset_cell $cell]
        lappend trials [list "" $cell {*}[routed_offset]]
        remove_buffers [get_full_name $buffer]
    }
    set best ""
    foreach trial $trials {
        lassign $trial name cell offset mean
        if {$mean > $clock_insertion_max} {
            continue
        }
        if {$best eq ""} {
            set best $trial
            continue
        }
        set best_offset [lindex $best 2]
        set reaches [expr {$offset >= $sram_clock_routed_aim}]
        if {$reaches && ($best_offset < $sram_clock_routed_aim || $offset < $best_offset)
                || $best_offset < $sram_clock_routed_aim && !$reaches && $offset > $best_offset} {
            set best $trial
        }
    }
    set change "none within the insertion limit"
    if {$best ne "" && [lindex $best 2] > $offset_before} {
        lassign $best name cell offset mean
        if {$name eq ""} {
            offset_cell $cell
            set change [format "%s added" $cell]
        } else {
            replace_cell [sta::db_to_sta_inst [$block findInst $name]] $cell
            set change [format "%s resized to %s" $name $cell]
        }
        incr trimmed
        set change [format "%s, %.3f ns, register mean %.3f ns" $change $offset $mean]
    }
    puts [format "CLOCK routed SRAM offset %.3f ns, register mean %.3f ns, aim %.2f ns: %s" $offset_before $mean_before \
        $sram_clock_routed_aim $change]
}

# ROUTED INSERTION TRIM
# On the technology's via resistances the register mean read 0.04 ns later than on the estimate's, over the 1.8 ns
# target (R62). While the mean is over the limit, the delay cell above one of the register tree's top buffers takes
# the next faster size, each time the one that leaves the latest register earliest, so that the spread shrinks too.
# Only the branches that change come earlier, so the SRAM data inputs lose hold margin on those branches alone
if {[info exists clock_trim_ladder]} {
    lassign [routed_offset] offset mean
    set tops {}
    foreach inst [$block getInsts] {
        if {[string match clk_offset_* [$inst getName]]} {
            lappend tops {*}[lmap iterm [[[$inst findITerm X] getNet] getITerms] {
                expr {[$iterm isInputSignal] && [string match clk_balance_* [[$iterm getInst] getName]] ? [[$iterm getInst] getName] : [continue]}
            }]
        }
    }
    set resized {}
    while {$mean > $clock_insertion_max} {
        set best ""
        foreach name $tops {
            set size [[[$block findInst $name] getMaster] getName]
            set step [lsearch -exact $clock_trim_ladder $size]
            if {$step < 0 || $step + 1 >= [llength $clock_trim_ladder]} {
                continue
            }
            set faster [lindex $clock_trim_ladder [expr {$step + 1}]]
            replace_cell [get_cells $name] $faster
            lassign [routed_offset] trial_offset trial_mean
            set trial_late [lindex [register_clock_spread clk slow] 1]
            replace_cell [get_cells $name] $size
            if {$trial_offset >= $sram_clock_trim_floor && ($best eq "" || $trial_late < [lindex $best 4])} {
                set best [list $name $faster $trial_offset $trial_mean $trial_late]
            }
        }
        if {$best eq ""} {
            break
        }
        lassign $best name faster offset mean late
        replace_cell [get_cells $name] $faster
        lappend resized "$name $faster"
        incr trimmed
    }
    puts [format "CLOCK routed insertion trim: %d top delay cells faster (%s), register mean %.3f ns, SRAM lead %.3f ns" \
        [llength $resized] [join $resized ", "] $mean $offset]
    if {$mean > $clock_insertion_max} {
        puts [format "CLOCK register mean %.3f ns stays over %.2f ns" $mean $clock_insertion_max]
    }
}

hold_again $block $held
detailed_placement
global_route -end_incremental
if {$trimmed > 0} {
    detailed_route -output_drc $reports/route_detail.trim.drc.rpt -bottom_routing_layer $bottom_routing_layer \
        -top_routing_layer $top_routing_layer -verbose 1
    read_extracted_parasitics route_detail
}
lassign [register_clock_spread clk slow] early late count
puts [format "CLOCK clk: %d delay cells added on the extracted wires, registers from %.3f to %.3f ns at the slow corner" \
    $trimmed $early $late]

# REPAIR ON EXTRACTED WIRES
# The detailed routes round the macros came out longer than their global estimate. Slew, setup and hold are repaired
# on the extracted wires, and the changed nets routed again, in rounds. The limits are repaired only where one is
# broken: run on every round, repair buffered again the nets that the surplus stage had left at seven or eight loads. Hold is repaired here alone, after the trim,
# since each move of the tree after a hold repair left more cells to add (R29)
proc limit_violations {} {
    with_output_to_variable text {report_check_types -max_slew -max_capacitance -violators -scenes slow}
    return [regexp -all {\(VIOLATED\)} $text]
}
set round 0
while {$round < $route_repair_rounds && ([report_worst_slack_at max slow] < 0 || [report_worst_slack_at min fast] < 0
        || [limit_violations] > 0)} {
    incr round
    global_route -start_incremental
    if {[limit_violations] > 0} {
        repair_design
    }
    tap_margin 1
    repair_timing -setup -setup_margin 0
    tap_margin 0
    repair_hold
    detailed_placement
    global_route -end_incremental
    set drc_report $reports/route_detail.round$round.drc.rpt
    detailed_route -output_drc $drc_report -bottom_routing_layer $bottom_routing_layer \
        -top_routing_layer $top_routing_layer -verbose 1
    read_extracted_parasitics route_detail
    puts [format "ROUTE repair round %d: setup %.3f ns, hold %.3f ns, %d slew and load violations" $round \
        [report_worst_slack_at max slow] [report_worst_slack_at min fast] [limit_violations]]
}
source flow/limit_eco.tcl
if {$eco_round > 0} {
    set drc_report $reports/route_detail.eco$eco_round.drc.rpt
}
set drc [count_drc $drc_report]
set antennas [check_antennas -report_file $reports/route_detail.antenna.rpt]

# SPARE KEEP-OUT
source flow/spare_keepout.tcl
spare_keepout_remove $block

# The database and DEF are written before the last extraction, which drops the router's patches
write_db $flow_dir/route_detail.odb
write_def $flow_dir/route_detail.def

read_extracted_parasitics route_detail
write_stage_reports route_detail "extracted" "$drc router violations, $antennas antenna violations, $round repair rounds, $eco_buffers ECO buffers"
