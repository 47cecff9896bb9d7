source flow/settings.tcl
set flow_dir $::env(FLOW_DIR)
set stage $::env(REPORT_STAGE)
set reports $flow_dir/reports
file mkdir $reports

source flow/libraries.tcl
read_db $flow_dir/$stage.odb
source flow/timing.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# TIMING AT THE SLOW CORNER
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 3 > $reports/$stage.setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $reports/$stage.hold.rpt
report_checks -unconstrained -format end -group_path_count 20 > $reports/$stage.unconstrained.rpt
check_setup -verbose > $reports/$stage.check_setup.rpt

set summary [open $reports/$stage.summary.txt w]
puts $summary "stage $stage, slow corner, estimated wires, ideal clocks"
foreach clock {clk hclk} {
    with_output_to_variable ends {report_checks -path_delay max -path_group $clock -format end -group_path_count 1000000}
    set slacks [regexp -all -inline -- {-?[0-9]+\.[0-9]+ \((?:MET|VIOLATED)\)} $ends]
    set worst ""
    set total 0.0
    foreach item $slacks {
        set slack [lindex $item 0]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
        if {$slack < 0} {
            set total [expr {$total + $slack}]
        }
    }
    puts $summary [format "%-5s setup WNS %s ns, TNS %.3f ns over %d endpoints" $clock $worst $total [llength $slacks]]
    with_output_to_variable worst_path {report_checks -path_delay max -path_group $clock -format full}
    regexp {Startpoint: (\S+)} $worst_path -> start
    regexp {Endpoint: (\S+)} $worst_path -> end
    puts $summary "      worst path $start -> $end"
}
foreach side {max min} {
    with_output_to_variable text {report_worst_slack -$side -digits 3}
    puts $summary [string trim $text]
}
with_output_to_variable text {report_tns -digits 3}
puts $summary [string trim $text]
close $summary
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_design_area

# CONGESTION
global_route -allow_congestion -verbose -congestion_report_file $reports/$stage.congestion.rpt
