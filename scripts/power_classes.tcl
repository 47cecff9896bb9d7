source flow/settings.tcl
set layout $::env(POWER_DB)
set parasitics $::env(POWER_PARASITICS)
set netlist $::env(POWER_NETLIST)
set activity_file $::env(POWER_ACTIVITY)
set title $::env(POWER_NAME)
foreach path [list $layout $parasitics $netlist $activity_file] {
    if {![file readable $path]} {
        error "cannot read $path"
    }
}

# DESIGN AT THE TYPICAL CORNER
lassign [dict get $corner_libraries typical] cell_corner sram_corner
read_liberty $stdcell_dir/lib/sg13g2_stdcell_$cell_corner.lib
foreach master $macro_masters {
    read_liberty $sram_dir/lib/${master}_$sram_corner.lib
}
read_db $layout
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef $parasitics

# ACTIVITY
# One line a pin or input port, {transitions per second, share of time high}, under the simulator's name: no
# escapes, and dots for the hierarchy dividers
set channel [open $activity_file]
set entries 0
while {[gets $channel line] >= 0} {
    if {[regexp {^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$} $line -> key density duty]} {
        set activity([subst -nocommands -novariables $key]) [list $density $duty]
        incr entries
    }
}
close $channel
if {$entries == 0} {
    error "$activity_file holds no activity"
}

# Densities are given per second and set per library time unit
set per_time_unit [sta::time_ui_sta 1.0]
proc simulator_name {object} {
    return [string map {\\ {} / .} [get_full_name $object]]
}
set pins 0
set annotated 0
foreach pin [get_pins -hierarchical *] {
    incr pins
    set name [simulator_name $pin]
    if {[info exists activity($name)]} {
        lassign $activity($name) density duty
        set_power_activity -pins $pin -density [expr {$density * $per_time_unit}] -duty $duty
        incr annotated
    }
}
set ports 0
set annotated_ports 0
# A clock port keeps the activity of its clock, which the tool will not override
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
foreach port [all_inputs] {
    incr ports
    set name [simulator_name $port]
    if {[get_full_name $port] in $clock_ports && [info exists activity($name)]} {
        incr annotated_ports
    } elseif {[info exists activity($name)]} {
        lassign $activity($name) density duty
        set_power_activity -input_ports $port -density [expr {$density * $per_time_unit}] -duty $duty
        incr annotated_ports
    }
}
set outputs 0
foreach port [all_outputs] {
    if {[info exists activity([simulator_name $port])]} {
        incr outputs
    }
}
set share [expr {double($annotated + $annotated_ports) / ($pins + $ports)}]
set unused [expr {$entries - $annotated - $annotated_ports - $outputs}]

# POWER CLASSES
# The cell classes, with the clk tree split into its buffers, the balance cells and the SRAM branch, and the
# registers split by unit. Lanes, peak finder and readers of the correlator count apart
source scripts/cell_rules.tcl

set sram_tree {}
set sram_root [$block findInst sram_clock_root]
if {$sram_root ne "NULL"} {
    set sram_tree [lindex [tree_cells [list [[$sram_root findITerm X] getNet]] buf|inv|dlygate] 0]
    lappend sram_tree sram_clock_root
}

proc register_unit {name} {
    if {[regexp {^u_correlator/g_lane\[(\d+)\]\.} $name -> lane]} {
        return "u_correlator lane $lane"
    }
    if {[regexp {^u_correlator/u_peak_finder/} $name]} {
        return "u_correlator peak finder"
    }
    if {[regexp {^u_correlator/u_(meas|ref)_reader/} $name]} {
        return "u_correlator readers"
    }
    if {[string match u_correlator/* $name]} {
        return "u_correlator control"
    }
    if {[string first / $name] < 0} {
        return top
    }
    return [lindex [split $name /] 0]
}

proc power_class {name cell master} {
    if {[$master isBlock]} {
        return SRAMs
    }
    if {[$master isFiller]} {
        return "fill, taps, decaps and diodes"
    }
    set class [lindex [cell_class $name $cell] 0]
    set leaf [lindex [split $name /] end]
    switch -- $class {
        registers {
            return "registers, [register_unit $name]"
        }
        "clock tree, clk" {
            if {[regexp {^clk_balance_\d+$} $leaf]} {
                return "clk balance and padding"
            }
            if {$name in $::sram_tree || [regexp {^sram_clock_} $leaf]} {
                return "SRAM clock tree and delay cells"
            }
            return "clk tree buffers"
        }
        "clock tree, hclk" {
            return "hclk tree"
        }
        "clock gates, clk" - "clock gates, hclk" {
            return "clock gates"
        }
        "hold repair" {
            return "hold repair buffers"
        }
        "tie cells" {
            return "tie cells"
        }
        "antenna diodes" - "tap and decap cells" {
            return "fill, taps, decaps and diodes"
        }
        unclassified {
            return unclassified
        }
    }
    return "other logic"
}

# POWER BY INSTANCE
set scene [sta::cmd_scene]
set rows {}
set totals {}
set unclassified {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell [$master getName]
    set name [plain [$inst getName]]
    set class [power_class $name $cell $master]
    if {$class eq "unclassified"} {
        lappend unclassified "$name ($cell)"
    }
    set power [sta::instance_power [sta::find_instance [$inst getName]] $scene]
    lappend rows [list $name $cell $class {*}$power]
    set sums [expr {[dict exists $totals $class] ? [dict get $totals $class] : {0 0 0 0 0}}]
    set sums [lmap sum $sums value [list 1 {*}$power] { expr {$sum + $value} }]
    dict set totals $class $sums
}
set design [sta::design_power $scene]

set channel [open $::env(POWER_INSTANCES) w]
puts $channel [join {instance cell class internal_w switching_w leakage_w total_w} \t]
foreach row [lsort -index 6 -real -decreasing $rows] {
    puts $channel [join [list {*}[lrange $row 0 2] {*}[lmap value [lrange $row 3 end] { format %.4e $value }]] \t]
}
close $channel

# TABLE
set fixed {
    "clk tree buffers" "clk balance and padding" "SRAM clock tree and delay cells" "hclk tree" "clock gates" SRAMs
    "hold repair buffers" "tie cells" "other logic" "fill, taps, decaps and diodes" unclassified
}
set order [concat [lsort -dictionary [lsearch -all -inline [dict keys $totals] registers,*]] $fixed]
proc milliwatts {watts} {
    return [format %.3f [expr {$watts * 1e3}]]
}
lassign [lmap value [lrange $design 0 3] { expr {$value} }] design_internal design_switching design_leakage design_total
set lines [list "Power of $title by class at the typical corner, generated by scripts/power_classes.tcl" ""]
lappend lines [format "%-36s %7s %9s %9s %9s %9s %6s" class cells "internal" switching leakage total share]
lappend lines [format "%-36s %7s %9s %9s %9s %9s %6s" "" "" mW mW mW mW %]
set sum {0 0 0 0 0}
foreach class $order {
    if {![dict exists $totals $class]} {
        continue
    }
    lassign [dict get $totals $class] cells internal switching leakage total
    set sum [lmap a $sum b [dict get $totals $class] { expr {$a + $b} }]
    lappend lines [format "%-36s %7d %9s %9s %9s %9s %6.2f" $class $cells [milliwatts $internal] \
        [milliwatts $switching] [milliwatts $leakage] [milliwatts $total] [expr {100.0 * $total / $design_total}]]
}
lassign $sum cells internal switching leakage total
lappend lines [format "%-36s %7d %9s %9s %9s %9s %6.2f" total $cells [milliwatts $internal] [milliwatts $switching] \
    [milliwatts $leakage] [milliwatts $total] [expr {100.0 * $total / $design_total}]]
lappend lines ""
lappend lines [format "annotated pins: %d of %d instance pins and %d of %d input ports, %.2f%%" $annotated $pins \
    $annotated_ports $ports [expr {100.0 * $share}]]
lappend lines "activity entries: $entries from $activity_file, $outputs of them for output ports (not set, since\
    their drivers give them), $unused for names that the layout does not hold"
lappend lines "parasitics: $parasitics"
lappend lines [format "design power: %s mW" [milliwatts $design_total]]
foreach line $unclassified {
    lappend lines "unclassified: $line"
}
set channel [open $::env(POWER_TABLE) w]
puts $channel [join $lines "\n"]
close $channel
puts [join $lines "\n"]

# CHECKS
if {$share < 0.95} {
    error [format "activity annotates %.2f%% of pins and input ports, under 95%%" [expr {100.0 * $share}]]
}
if {[llength $unclassified]} {
    error "[llength $unclassified] instances are unclassified"
}
if {abs($total - $design_total) > 1e-4 * $design_total} {
    error "the classes hold [milliwatts $total] mW, the design [milliwatts $design_total] mW"
}
puts "POWER CLASSES PASS"
