# PARASITIC ANNOTATION
# Every driver with a net must carry the extraction's parasitics. Outputs left open, the spare cells' among them, and
# outputs whose net has no load (the gates that revision C leaves unloaded) have no wire to annotate
proc check_annotation {parasitics} {
    with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
    if {![regexp {Found (\d+) unannotated drivers\.(.*)Found (\d+) partially unannotated drivers} $annotation -> listed names partial]} {
        error "no annotation count in the report:\n$annotation"
    }
    set missing 0
    set open_outputs 0
    foreach name [split [string trim $names] "\n"] {
        set pin [get_pins -quiet [string trim $name]]
        set net [expr {[llength $pin] == 1 ? [[sta::sta_to_db_pin $pin] getNet] : ""}]
        if {$net eq "NULL" || ($net ne "" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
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
