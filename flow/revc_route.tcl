source flow/settings.tcl
source flow/stage_reports.tcl
set revc_dir $::env(REVC_DIR)
set route_dir $revc_dir/route
set reports $revc_dir/reports
file mkdir $reports

# SCRATCH DESIGN
# Every net but the changed ones stands in the scratch DEF as special wiring, which the routers take as fixed shapes
# and never move. The database is read from the DEF, since routing a held design read from the .odb crashed
read_lef $platform_lef_dir/sg13g2_tech.lef
read_lef $platform_lef_dir/sg13g2_stdcell.lef
foreach master $macro_masters {
    read_lef $sram_dir/lef/$master.lef
}
read_def $route_dir/scratch.def
set block [ord::get_db_block]

# Special wiring carries no rule, so held nets with a non-default rule (the upper clock tree) come as regular nets with
# their wires and rule, and the router keeps new metal at the rule's spacing. They are set dont-touch, since the router
# may move a regular net's wires to make way, and the splice fails on one that moved
set changed {}
set ruled {}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    } elseif {[$net getWire] ne "NULL"} {
        $net setDoNotTouch 1
        lappend ruled $net
    } else {
        lappend changed $net
    }
}
puts "ROUTE [llength $changed] changed nets to route, [llength $ruled] held nets keep their non-default rule"

# TIMING
# The changed nets carry the patch's paths, so the routers see their slack at the slow corner
source flow/corners.tcl
source flow/timing.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

# GLOBAL ROUTE
# The held wires stand in the global router's grid as they are, so no track is set aside for wires to come
foreach {layer adjustment} $revc_route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
# The congestion report is written only where some gcell edge overflows
set congestion_report $reports/revc_route.congestion.rpt
file delete $congestion_report
global_route -allow_congestion -verbose -congestion_report_file $congestion_report

set overflow 0
if {[file exists $congestion_report]} {
    set channel [open $congestion_report]
    foreach count [regexp -all -inline {congestion:[0-9]+} [read $channel]] {
        incr overflow [string range $count 11 end]
    }
    close $channel
}

# DETAILED ROUTE
# Antenna violations are cured by metal alone: a diode would be a new cell in the base layers
set drc_report $reports/revc_route.drc.rpt
detailed_route -output_drc $drc_report -bottom_routing_layer $bottom_routing_layer -top_routing_layer $top_routing_layer \
    -bridge_antennas -verbose 1 {*}[expr {[info exists ::env(REVC_ROUTE_OPTIONS)] ? $::env(REVC_ROUTE_OPTIONS) : $revc_route_options}]
set drc [count_drc $drc_report]

# Where the changed nets' pins lie between held wires the route can end with a few violations. The mending step
# takes these, and it too leaves the special wiring as it is
if {$drc > 0} {
    finish_route
    drt::check_drc -output_file $drc_report
    set drc [count_drc $drc_report]
}

set length 0
foreach net $changed {
    if {[$net getWire] ne "NULL"} {
        incr length [[$net getWire] getLength]
    }
}
write_def $route_dir/routed.def
set line [format "revc route: %d changed nets, %.1f um of wire, global route overflow %d, %d router violations, %d s" \
    [llength $changed] [expr {$length / double([$block getDbUnitsPerMicron])}] $overflow $drc \
    [expr {[clock seconds] - $stage_start}]]
set channel [open $reports/revc_route.summary.txt w]
puts $channel $line
close $channel
puts "SUMMARY $line"
