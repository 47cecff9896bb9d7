set stage_start [clock seconds]

# STAGE REPORTS
# Worst paths of each clock, setup at the slow corner and hold at the fast one, and a one-line summary for the run table
proc slack_figures {clock side scene} {
    with_output_to_variable ends {report_checks -path_delay $side -path_group $clock -scenes $scene -format end -group_path_count 1000000 -digits 3}
    set worst ""
    set total 0.0
    foreach slack [regexp -all -inline -- {-?[0-9]+\.[0-9]+(?= \((?:MET|VIOLATED)\))} $ends] {
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
        if {$slack < 0} {
            set total [expr {$total + $slack}]
        }
    }
    return [format "%s/%.2f" $worst $total]
}

proc write_stage_reports {stage wires {extra ""}} {
    set reports $::env(FLOW_DIR)/reports
    file mkdir $reports
    report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew capacitance fanout} -digits 3 > $reports/$stage.setup.rpt
    report_checks -path_delay min -scenes fast -group_path_count 5 -fields {slew capacitance fanout} -digits 3 > $reports/$stage.hold.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators -scenes slow > $reports/$stage.limits.rpt

    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set cells 0
    set cell_area 0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {![$master isFiller]} {
            incr cells
            set cell_area [expr {$cell_area + $area}]
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

    set line [format "%s (%s): setup slow clk %s hclk %s ns, hold fast clk %s hclk %s ns (WNS/TNS)" $stage $wires \
        [slack_figures clk max slow] [slack_figures hclk max slow] [slack_figures clk min fast] [slack_figures hclk min fast]]
    if {$extra ne ""} {
        append line ", $extra"
    }
    append line [format ", %d cells, %.0f um2, utilization %.1f%%, %d s" $cells $cell_area \
        [expr {100 * ($cell_area + $macro_area) / $core_area}] [expr {[clock seconds] - $::stage_start}]]
    set channel [open $reports/$stage.summary.txt w]
    puts $channel $line
    close $channel
    puts "SUMMARY $line"
}

proc report_worst_slack_at {side scene} {
    with_output_to_variable text {report_checks -path_delay $side -scenes $scene -format slack_only -digits 3}
    set slacks [regexp -all -inline -- {-?[0-9]+\.[0-9]+} $text]
    return [tcl::mathfunc::min {*}$slacks]
}

# Violations that the router left, by its report
proc count_drc {report} {
    if {![file exists $report]} {
        error "no router report $report"
    }
    set channel [open $report]
    set count [regexp -all -line {^violation type:} [read $channel]]
    close $channel
    return $count
}

# EXTRACTED PARASITICS
# One nominal extraction, read at each corner with its capacitance scaled. A session of one corner names it alone
proc read_extracted_parasitics {name {corners {slow fast}}} {
    set folder $::env(FLOW_DIR)/parasitics
    file mkdir $folder
    if {[info exists ::extraction_cut_resistance]} {
        dict for {layer ohms} $::extraction_cut_resistance {
            [[ord::get_db_tech] findLayer $layer] setResistance $ohms
        }
    }
    extract_parasitics -ext_model_file $::extraction_rules
    write_spef $folder/$name.nominal.spef
    set channel [open $folder/$name.nominal.spef]
    set nominal [read $channel]
    close $channel
    foreach corner $corners {
        if {![regsub -line {^\*C_UNIT\s+1\s+PF} $nominal "*C_UNIT [dict get $::corner_capacitance $corner] PF" scaled]} {
            error "$name.nominal.spef gives its capacitance in another unit"
        }
        set channel [open $folder/$name.$corner.spef w]
        puts -nonewline $channel $scaled
        close $channel
        if {[llength $corners] > 1} {
            read_spef -corner $corner $folder/$name.$corner.spef
        } else {
            read_spef $folder/$name.$corner.spef
        }
    }
}
