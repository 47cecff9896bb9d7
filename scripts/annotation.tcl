# PARASITIC ANNOTATION
# Every driver with a net must carry the extraction's parasitics. Outputs left open, the spare cells' among them,
# outputs whose net has no load (the gates that revision C leaves unloaded) and inputs that drive nothing have no wire
# to annotate
proc check_annotation {parasitics} {
    with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
    if {![regexp {Found (\d+) unannotated drivers\.(.*)Found (\d+) partially unannotated drivers} $annotation -> listed names partial]} {
        error "no annotation count in the report:\n$annotation"
    }
    set missing 0
    set open_outputs 0
    foreach name [split [string trim $names] "\n"] {
        set pin [get_pins -quiet [string trim $name]]
        set port [get_ports -quiet [string trim $name]]
        set net ""
        if {[llength $pin] == 1} {
            set net [[sta::sta_to_db_pin $pin] getNet]
        } elseif {[llength $port] == 1} {
            set net [[[ord::get_db_block] findBTerm [get_full_name $port]] getNet]
        }
        set loads [expr {$net eq "" || $net eq "NULL" ? 0 : [llength [$net getITerms]] + [llength [$net getBTerms]]}]
        if {$net eq "NULL" || ($net ne "" && $loads == 1)} {
            incr open_outputs
        } else {
            incr missing
        }
    }
    if {$missing + $open_outputs != $listed} {
        error "the annotation report names [expr {$missing + $open_outputs}] of its $listed unannotated drivers"
    }
    if {$missing + $partial > 0} {
        error "$missing drivers have no parasitics and $partial only part of them from $parasitics"
    }
    return $open_outputs
}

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
