set database $::env(COMPARE_DB)
set setup $::env(COMPARE_SETUP)
set slow_parasitics $::env(COMPARE_SLOW_SPEF)
set fast_parasitics $::env(COMPARE_FAST_SPEF)
set endpoint_list $::env(COMPARE_ENDPOINTS)
set hold_list $::env(COMPARE_HOLD_ENDPOINTS)
set out $::env(COMPARE_OUT)
set cut_settings [expr {[info exists ::env(COMPARE_CUT_SETTINGS)] ? $::env(COMPARE_CUT_SETTINGS) : ""}]
set inputs [list $database $endpoint_list $hold_list]
if {$cut_settings eq ""} {
    lappend inputs $slow_parasitics $fast_parasitics
} else {
    lappend inputs $cut_settings
}
if {$setup in {signoff signoff_flow_liberty}} {
    set signoff_script $::env(COMPARE_SIGNOFF_STA)
    lappend inputs $signoff_script
} elseif {$setup eq "flow"} {
    set constraints $::env(COMPARE_SDC)
    lappend inputs $constraints
} else {
    error "COMPARE_SETUP is flow, signoff or signoff_flow_liberty, not '$setup'"
}
if {$cut_settings ne "" && $setup ne "flow"} {
    error "only the flow's setup extracts the layout again"
}
foreach path $inputs {
    if {![file readable $path]} {
        error "cannot read $path"
    }
}

source scripts/annotation.tcl

# EXTRACTION WITH CUT RESISTANCES
# The flow's own extraction of the final layout, after every cut layer has taken the resistance that a settings file
# gives it. FLOW_DIR points into the session's folder, so that the flow's parasitics stay as they are
proc extract_with_cuts {settings folder} {
    set channel [open $settings]
    set text [read $channel]
    close $channel
    if {![regexp -line {^set extraction_cut_resistance \{([^\}]*)\}} $text -> cuts] || [llength $cuts] % 2} {
        error "$settings sets no extraction_cut_resistance"
    }
    set ::extraction_cut_resistance $cuts
    set ::env(FLOW_DIR) $folder
    source flow/stage_reports.tcl
    read_extracted_parasitics final
}

# FLOW SETUP
# As the final reports time the layout: both corners in one session, scan controls free
if {$setup eq "flow"} {
    source flow/settings.tcl
    dict set mode_sdc func $constraints
    source flow/corners.tcl
    read_db $database
    set ::clock_tree_built 1
    source flow/timing.tcl
    set_propagated_clock [all_clocks]
    if {$cut_settings eq ""} {
        read_parasitics $slow_parasitics -corner slow
        read_parasitics $fast_parasitics -corner fast
        set parasitics $slow_parasitics
        set hold_parasitics $fast_parasitics
    } else {
        extract_with_cuts $cut_settings $out.extraction
        set parasitics $out.extraction/parasitics/final.slow.spef
        set hold_parasitics $out.extraction/parasitics/final.fast.spef
    }
    set setup_scene {-scenes slow}
    set hold_scene {-scenes fast}
    set checks {setup hold}
}

# SIGN-OFF SETUP
# Its libraries, constraints and mode variables, taken from the lines that open its timing script. The SPEF is read
# before and after the constraints, as there, since the port budgets ask for arrivals while they are read. With the
# flow's Liberty in place of sign-off's, the rest of the setup is compared alone
if {$setup ne "flow"} {
    set channel [open $signoff_script]
    set text [read $channel]
    close $channel
    foreach key {libs sdc vars root} {
        if {![regexp -line "^set ::so::$key (.*)\$" $text -> value]} {
            error "$signoff_script sets no ::so::$key"
        }
        set signoff($key) [eval list $value]
    }
    set signoff(libs) [lindex $signoff(libs) 0]
    set signoff(sdc) [lindex $signoff(sdc) 0]
    set signoff(vars) [lindex $signoff(vars) 0]
    set signoff(root) [lindex $signoff(root) 0]

    # Sign-off times one corner in a session, so its slow script gives the setup paths and its fast one the hold paths
    if {![dict exists $signoff(vars) SIGNOFF_ROLE] || [dict get $signoff(vars) SIGNOFF_ROLE] ni {slow fast}} {
        error "$signoff_script names neither the slow nor the fast SIGNOFF_ROLE"
    }
    set role [dict get $signoff(vars) SIGNOFF_ROLE]
    if {$role eq "fast"} {
        set parasitics $fast_parasitics
        set checks {hold}
    } else {
        set parasitics $slow_parasitics
        set checks {setup}
    }

    if {$setup eq "signoff_flow_liberty"} {
        source flow/settings.tcl
        lassign [dict get $corner_libraries $role] cell_corner sram_corner
        set signoff(libs) [list $stdcell_dir/lib/sg13g2_stdcell_$cell_corner.lib]
        foreach master $macro_masters {
            lappend signoff(libs) $sram_dir/lib/${master}_$sram_corner.lib
        }
    }
    foreach library $signoff(libs) {
        read_liberty $library
    }
    read_db $database
    read_parasitics $parasitics
    set ::clock_tree_built 1
    dict for {name value} $signoff(vars) {
        set ::$name $value
        set ::env($name) $value
    }
    foreach file $signoff(sdc) {
        read_sdc $file
    }
    foreach clock [all_clocks] {
        if {![$clock is_virtual]} {
            set_propagated_clock $clock
        }
    }
    if {[info commands sta::set_analysis_type_cmd] eq ""} {
        set_operating_conditions -analysis_type on_chip_variation
    } else {
        sta::set_analysis_type_cmd on_chip_variation
        sta::set_recovery_removal_checks_enabled 1
        sta::set_gated_clk_checks_enabled 1
    }
    read_parasitics $parasitics
    set hold_parasitics $parasitics
    set setup_scene {}
    set hold_scene {}
}

# OUTPUTS
# A session of sign-off's slow corner and one of its fast corner write into the same folder, each its own files
set outputs {}
if {"setup" in $checks} {
    lappend outputs $out.paths.rpt $out.slacks.tsv $out.limits.tsv
}
if {"hold" in $checks} {
    lappend outputs $out.hold.rpt $out.hold_slacks.tsv
}
file delete {*}$outputs

# ANNOTATION
# Every driver of a routed net with a load must carry the extraction's parasitics. Open outputs and nets without metal
# (a port that reaches one pin by abutment) have nothing to annotate
set annotation [capture {report_parasitic_annotation -report_unannotated}]
if {![regexp {Found (\d+) unannotated drivers\.(.*)Found (\d+) partially unannotated drivers} $annotation -> listed names partial]} {
    error "no annotation count in the report"
}
set missing {}
foreach name [split [string trim $names] "\n"] {
    set name [string trim $name]
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 1} {
        set net [[sta::sta_to_db_pin $pin] getNet]
    } else {
        set net [[ord::get_db_block] findBTerm $name]
        if {$net ne "NULL"} {
            set net [$net getNet]
        }
    }
    if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2 || [$net getWire] eq "NULL"} {
        continue
    }
    lappend missing $name
}
if {[llength $missing] + $partial > 0} {
    error "[llength $missing] drivers have no parasitics and $partial only part of them from $parasitics: [lrange $missing 0 4]"
}

# PATHS
# The worst path to each listed endpoint, one report after another. A hold path must end in the macro's own hold check
proc write_paths {file title side scene list} {
    set channel [open $list]
    set endpoints [lsearch -all -inline -not [split [read $channel] "\n"] {}]
    close $channel
    if {![llength $endpoints]} {
        error "$list names no endpoint"
    }
    set channel [open $file w]
    puts $channel $title
    foreach endpoint $endpoints {
        set pins [get_pins -quiet $endpoint]
        if {[llength $pins] != 1} {
            error "no pin $endpoint in $::database"
        }
        set text [capture {
            report_checks -path_delay $side {*}$scene -to $pins -sort_by_slack -format full_clock_expanded -fields {slew cap input_pins} -digits 4
        }]
        if {![regexp {slack \((MET|VIOLATED)\)} $text]} {
            error "no timed path ends at $endpoint"
        }
        if {$side eq "min" && ![string match "*library hold time*" $text]} {
            error "no hold check at $endpoint"
        }
        puts $channel "ENDPOINT $endpoint\n$text"
    }
    close $channel
    return [llength $endpoints]
}

proc write_slacks {channel side scene} {
    foreach path_end [find_timing_paths -path_delay $side {*}$scene -group_path_count 10000000 -endpoint_path_count 1] {
        puts $channel [join [list $side [$path_end check_role] [format %.6f [expr {[$path_end slack] * 1e9}]] \
            [get_full_name [$path_end pin]] [get_full_name [get_property $path_end startpoint]]] \t]
    }
}

if {"setup" in $checks} {
    set count [write_paths $out.paths.rpt \
        "Paths under the $setup setup with [file tail $parasitics], generated by scripts/timing_compare.tcl" \
        max $setup_scene $endpoint_list]

    # ENDPOINT SLACKS
    # Setup at the slow corner and hold at the fast one, one line for each endpoint and check
    set channel [open $out.slacks.tsv w]
    puts $channel "# endpoint slacks under the $setup setup, generated by scripts/timing_compare.tcl"
    write_slacks $channel max $setup_scene
    if {"hold" in $checks} {
        write_slacks $channel min $hold_scene
    }
    close $channel

    # SLEW AND LOAD
    # Every pin's slew and every driver's load at the slow corner. A limit of almost zero lists them all as violators
    set_max_transition 0.0001 [current_design]
    set_max_capacitance 0.000001 [current_design]
    set channel [open $out.limits.tsv w]
    puts $channel "# slews and loads under the $setup setup, generated by scripts/timing_compare.tcl"
    foreach kind {max_slew max_capacitance} {
        set text [capture {report_check_types -$kind -violators {*}$setup_scene -digits 6 -no_line_splits}]
        set rows 0
        foreach line [split $text "\n"] {
            if {[regexp {^\s*(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+)\s+\(VIOLATED\)} $line -> pin limit value slack]} {
                puts $channel [join [list $kind $pin $value] \t]
                incr rows
            }
        }
        if {$rows == 0} {
            error "the $kind report lists no pin"
        }
    }
    close $channel
    puts "COMPARE $setup setup, [file tail $parasitics]: $count paths, worst setup [format %.4f [expr {[sta::worst_slack_cmd max] * 1e9}]] ns"
}

# HOLD AT THE SRAM INPUTS
# A session of sign-off's fast corner lists its hold slacks in a file of their own. The flow's setup lists them with
# the setup slacks
if {"hold" in $checks} {
    set count [write_paths $out.hold.rpt \
        "Hold paths under the $setup setup with [file tail $hold_parasitics], generated by scripts/timing_compare.tcl" \
        min $hold_scene $hold_list]
    if {"setup" ni $checks} {
        set channel [open $out.hold_slacks.tsv w]
        puts $channel "# hold slacks under the $setup setup, generated by scripts/timing_compare.tcl"
        write_slacks $channel min $hold_scene
        close $channel
    }
    puts "COMPARE $setup setup, [file tail $hold_parasitics]: $count hold paths, worst hold [format %.4f [expr {[sta::worst_slack_cmd min] * 1e9}]] ns"
}
