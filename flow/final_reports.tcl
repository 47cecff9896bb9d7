source flow/settings.tcl
source $::env(LAYOUT_OPTIONS)
source flow/stage_reports.tcl
set flow_dir $::env(FLOW_DIR)
set reports $flow_dir/reports

source flow/corners.tcl
read_db $flow_dir/final/saltation.odb
set ::clock_tree_built 1
source flow/timing.tcl
set_propagated_clock [all_clocks]
source flow/clock_offset.tcl

# REVISION B LEAF SLOTS
# The revision B flop joins a leaf whose buffer stands near the raw read mux. Registers that repairs moved near it
# after the tree was built can sit on other leaves, which are not counted. Revision B's own layout, the folder that
# holds its patch, may fill those leaves up to the Liberty limit
set slot_limit [expr {[file exists $flow_dir/patch.tcl] ? $clock_leaf_fanout : $revision_b_fanout}]
set leaves [revision_b_leaves $revision_b_reach buffers]
set crowded {}
dict for {name net} $leaves {
    set loads [expr {[llength [$net getITerms]] - 1}]
    if {$loads > $slot_limit} {
        lappend crowded "$name ($loads loads)"
    }
}
set slots_line "[dict size $leaves] revision B leaves, [llength $crowded] of them over $slot_limit loads"
puts "CLOCK $slots_line"

# The stage fails before it extracts or writes a report, so that make runs it again
if {[llength $crowded]} {
    error "revision B leaves over $slot_limit loads: [join $crowded {, }]"
}

read_extracted_parasitics final
set block [ord::get_db_block]

# ROUTING AND ANTENNAS
# Revision C's route leaves its own report
set drc_stage route_detail
foreach stage {antenna revc_final} {
    if {[file exists $reports/$stage.drc.rpt]} {
        set drc_stage $stage
    }
}
set drc [count_drc $reports/$drc_stage.drc.rpt]
set antennas [check_antennas -report_file $reports/final.antenna.rpt]
check_placement

# CLOCKS
set channel [open $reports/final.clocks.txt w]
foreach scene {slow fast} {
    lassign [sram_clock_offsets $scene] registers offsets
    set values [dict values $offsets]
    puts $channel [format "%s: SRAM clock pins %.3f to %.3f ns ahead of the clk register mean %.3f ns" $scene \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $registers]
    foreach clock {clk hclk} {
        lassign [register_clock_spread $clock $scene] early late count
        puts $channel [format "%s: %s arrives at its %d registers from %.3f to %.3f ns, a spread of %.3f ns" $scene $clock \
            $count $early $late [expr {$late - $early}]]
    }
}
foreach {pin value} [lindex [sram_clock_offsets slow] 1] {
    puts $channel [format "slow: %-22s %.3f ns ahead" $pin $value]
}
close $channel
report_clock_skew -scenes slow > $reports/final.skew.rpt
report_clock_skew -hold -scenes fast >> $reports/final.skew.rpt

set clock_line [format "SRAM offset %.3f ns slow, %.3f ns fast" \
    [tcl::mathop::/ [tcl::mathop::+ {*}[dict values [lindex [sram_clock_offsets slow] 1]]] 9.0] \
    [tcl::mathop::/ [tcl::mathop::+ {*}[dict values [lindex [sram_clock_offsets fast] 1]]] 9.0]]
# TAP PATHS
# The margin that revision C's join gates will take, at the slow corner in functional mode
report_checks -path_delay max -to [get_pins $tap_register_pins] -scenes slow -digits 3 > $reports/final.tap_paths.rpt
set channel [open $reports/final.tap_paths.rpt]
set tap_slack [regexp -inline -- {-?[0-9]+\.[0-9]+(?=\s+slack)} [read $channel]]
close $channel
if {$tap_slack eq ""} {
    error "final.tap_paths.rpt holds no slack"
}
set tap_line [format "tap paths setup %.3f ns slow (margin %.2f ns)" $tap_slack $tap_setup_margin]
write_stage_reports final "extracted" "$drc router violations, $antennas antenna violations, $clock_line, $slots_line, $tap_line"

# RESET TIMING
# Recovery at the slow corner and removal at the fast one, in functional mode
set_case_analysis 0 [get_ports {test_mode scan_en}]
report_checks -path_delay max -path_group asynchronous -scenes slow -digits 3 -fields {fanout} > $reports/final.resets.rpt
report_checks -path_delay min -path_group asynchronous -scenes fast -digits 3 -fields {fanout} >> $reports/final.resets.rpt
set channel [open $reports/final.resets.rpt]
set slacks [regexp -all -inline -- {-?[0-9]+\.[0-9]+(?=\s+slack)} [read $channel]]
close $channel
if {[llength $slacks] != 2} {
    error "final.resets.rpt holds [llength $slacks] slacks, not a recovery and a removal"
}
set channel [open $reports/final.resets.txt w]
puts $channel [format "recovery %.3f ns (slow), removal %.3f ns (fast)" {*}$slacks]
close $channel
