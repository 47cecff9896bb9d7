set database $::env(COMPARE_DB)
set setup $::env(COMPARE_SETUP)
set slow_parasitics $::env(COMPARE_SLOW_SPEF)
set fast_parasitics $::env(COMPARE_FAST_SPEF)
set endpoint_list $::env(COMPARE_ENDPOINTS)
set out $::env(COMPARE_OUT)
set inputs [list $database $slow_parasitics $fast_parasitics $endpoint_list]
if {$setup in {signoff signoff_flow_liberty}} {
    set signoff_script $::env(COMPARE_SIGNOFF_STA)
    lappend inputs $signoff_script
} elseif {$setup eq "flow"} {
    set constraints $::env(COMPARE_SDC)
    lappend inputs $constraints
} else {
    error "COMPARE_SETUP is flow, signoff or signoff_flow_liberty, not '$setup'"
}
foreach path $inputs {
    if {![file readable $path]} {
        error "cannot read $path"
    }
}
file delete $out.paths.rpt $out.slacks.tsv $out.limits.tsv

# OpenROAD takes the hierarchy divider from the file's header only when told, so the flat names keep their slashes
proc read_parasitics {file args} {
    if {[info commands sta::set_path_divider] eq ""} {
        read_spef {*}$args $file
        return
    }
    set channel [open $file]
    set header [read $channel 2000]
    close $channel
    if {![regexp -line {^\*DIVIDER\s+(\S)} $header -> divider]} {
        error "$file has no *DIVIDER line"
    }
    sta::set_path_divider $divider
    read_spef {*}$args $file
    sta::set_path_divider /
}

# Report text into a variable; OpenROAD's with_output_to_variable misses what its logger prints
proc capture {script} {
    sta::redirect_string_begin
    set failed [catch {uplevel 1 $script} message]
    set text [sta::redirect_string_end]
    if {$failed} {
        error $message
    }
    return $text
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
    read_parasitics $slow_parasitics -corner slow
    read_parasitics $fast_parasitics -corner fast
    set setup_scene {-scenes slow}
    set hold_scene {-scenes fast}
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
    if {$setup eq "signoff_flow_liberty"} {
        source flow/settings.tcl
        set signoff(libs) [list $stdcell_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
        foreach master $macro_masters {
            lappend signoff(libs) $sram_dir/lib/${master}_slow_1p08V_125C.lib
        }
    }
    foreach library $signoff(libs) {
        read_liberty $library
    }
    read_db $database
    read_parasitics $slow_parasitics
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
    read_parasitics $slow_parasitics
    set setup_scene {}
    set hold_scene {}
}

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
    error "[llength $missing] drivers have no parasitics and $partial only part of them from $slow_parasitics: [lrange $missing 0 4]"
}

# PATHS
set channel [open $endpoint_list]
set endpoints [lsearch -all -inline -not [split [read $channel] "\n"] {}]
close $channel
if {![llength $endpoints]} {
    error "$endpoint_list names no endpoint"
}
set channel [open $out.paths.rpt w]
puts $channel "Paths under the $setup setup with [file tail $slow_parasitics], generated by scripts/timing_compare.tcl"
foreach endpoint $endpoints {
    set pins [get_pins -quiet $endpoint]
    if {[llength $pins] != 1} {
        error "no pin $endpoint in $database"
    }
    set text [capture {
        report_checks -path_delay max {*}$setup_scene -to $pins -sort_by_slack -format full_clock_expanded -fields {slew cap input_pins} -digits 4
    }]
    if {![regexp {slack \((MET|VIOLATED)\)} $text]} {
        error "no timed path ends at $endpoint"
    }
    puts $channel "ENDPOINT $endpoint\n$text"
}
close $channel

# ENDPOINT SLACKS
# Setup at the slow corner and hold at the fast one, one line for each endpoint and check
set channel [open $out.slacks.tsv w]
puts $channel "# endpoint slacks under the $setup setup, generated by scripts/timing_compare.tcl"
foreach {side scene} [list max $setup_scene min $hold_scene] {
    if {$setup ne "flow" && $side eq "min"} {
        continue
    }
    foreach path_end [find_timing_paths -path_delay $side {*}$scene -group_path_count 10000000 -endpoint_path_count 1] {
        puts $channel [join [list $side [$path_end check_role] [format %.6f [expr {[$path_end slack] * 1e9}]] \
            [get_full_name [$path_end pin]] [get_full_name [get_property $path_end startpoint]]] \t]
    }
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
puts "COMPARE $setup setup, [file tail $slow_parasitics]: [llength $endpoints] paths, worst setup [format %.4f [expr {[sta::worst_slack_cmd max] * 1e9}]] ns"
