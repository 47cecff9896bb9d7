source flow/settings.tcl
set flow_dir $::env(FLOW_DIR)
set stage $::env(CHECK_STAGE)

source flow/libraries.tcl
read_db $flow_dir/$stage.odb
source flow/timing.tcl
estimate_parasitics -placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

# UNCONSTRAINED ENDPOINTS
# An endpoint that check_setup lists but a set_max_delay bounds (a reset into a synchronizer) is constrained
with_output_to_variable setup_report {check_setup -verbose -unconstrained_endpoints}
set listed 0
foreach line [split $setup_report "\n"] {
    if {[regexp {unconstrained endpoints} $line]} {
        set listed 1
        continue
    }
    if {$listed && [regexp {^\s+(\S+)$} $line -> pin]} {
        set endpoint [get_pins -quiet $pin]
        if {$endpoint eq ""} {
            set endpoint [get_ports -quiet $pin]
        }
        with_output_to_variable path {report_checks -to $endpoint -format end}
        if {![regexp {MET|VIOLATED} $path]} {
            lappend failures "unconstrained endpoint $pin"
        }
    } elseif {$listed} {
        set listed 0
    }
}

# MACROS
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        lappend failures "macro [$inst getName] is [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro [$inst getName] lies outside the core"
    }
    if {[$box xMin] % 5 || [$box yMin] % 5} {
        lappend failures "macro [$inst getName] is off the manufacturing grid"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend failures "macros [$inst getName] and [$other getName] overlap"
        }
    }
    lappend macros $inst
}

# SUPPLIES
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
        }
    }
}
# Before legalization the cells stand off their rails, so only the grid's own shapes are checked then
set grid_scope [expr {[string match place_detail* $stage] ? {} : {-floorplanning}}]
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net {*}$grid_scope} message]} {
        lappend failures "grid of $net: $message"
    }
}

foreach failure $failures {
    puts "CHECK FAIL $failure"
}
if {[llength $failures]} {
    exit 1
}
puts "CHECK PASS $stage: endpoints constrained, macros legal, supplies connected"
