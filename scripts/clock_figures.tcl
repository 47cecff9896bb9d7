source flow/settings.tcl
set mode $::env(CLOCK_MODE)
set corner $::env(CLOCK_CORNER)
set figures $::env(CLOCK_FIGURES)

# One corner and one mode a session, as sign-off times them. The typical corner reads the nominal extraction
set cell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
set parasitics $::env(CLOCK_PARASITICS).[dict get {slow slow typ nominal fast fast} $corner].spef
foreach path [list $::env(CLOCK_DB) $parasitics] {
    if {![file readable $path]} {
        error "cannot read $path"
    }
}

# DESIGN AND CONSTRAINTS
read_liberty $stdcell_dir/lib/sg13g2_stdcell_$cell_corner.lib
foreach master $macro_masters {
    read_liberty $sram_dir/lib/${master}_$sram_corner.lib
}
read_db $::env(CLOCK_DB)
set ::clock_tree_built 1
read_sdc [dict get $mode_sdc $mode]
set_propagated_clock [all_clocks]
source scripts/annotation.tcl
read_parasitics $parasitics
check_annotation $parasitics

# LEVELS
# Buffers, inverters, delay cells and clock gates from each clock port to every sink, by the database
set block [ord::get_db_block]
set levels {}
foreach clock {clk hclk} {
    set pending [list [[$block findBTerm $clock] getNet] 0]
    while {[llength $pending]} {
        set pending [lassign $pending net level]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
                set output [expr {[string match sg13g2_inv_* $master] ? "Y" : "X"}]
                lappend pending [[$inst findITerm $output] getNet] [expr {$level + 1}]
            } elseif {[string match sg13g2_slgcp* $master] && $pin eq "CLK"} {
                lappend pending [[$inst findITerm GCLK] getNet] [expr {$level + 1}]
            } else {
                dict set levels [string map {\\ {}} [$inst getName]]/$pin [list $clock $level]
            }
        }
    }
}

# ARRIVALS
# Midway between early and late, so that the derates cancel
proc clock_arrival {pin clock} {
    set text [capture {report_arrival -digits 4 $pin}]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "no rising $clock arrival at [get_full_name $pin]"
    }
    return [expr {($early + $late) / 2}]
}

proc sink_level {pin clock} {
    set name [string map {\\ {}} [get_full_name $pin]]
    if {![dict exists $::levels $name]} {
        error "$name is not reached from the $clock port through buffers, inverters and clock gates"
    }
    lassign [dict get $::levels $name] root level
    if {$root ne $clock} {
        error "$name is timed on $clock but hangs on the $root tree"
    }
    return $level
}

set channel [open $figures w]
puts $channel "session $mode $corner"
foreach clock {clk hclk} {
    set count 0
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        set master [get_property [get_cells -of_objects $pin] ref_name]
        if {[string match sg13g2_slgcp* $master]} {
            continue
        }
        set name [string map {\\ {}} [get_full_name $pin]]
        set arrival [clock_arrival $pin $clock]
        set level [sink_level $pin $clock]
        if {$master in $macro_masters} {
            puts $channel [format "sram %s %s %.4f %d" $clock $name $arrival $level]
        } else {
            puts $channel [format "register %s %s %.4f %d" $clock $name $arrival $level]
            incr count
        }
    }
    if {$count == 0} {
        error "no registers on $clock"
    }
}
puts $channel end
close $channel
puts "CLOCK FIGURES $mode $corner written to $figures"
