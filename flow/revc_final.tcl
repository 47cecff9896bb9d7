source flow/settings.tcl
source flow/stage_reports.tcl
set revc_dir $::env(REVC_DIR)
set reports $revc_dir/reports
file mkdir $reports $revc_dir/final

# FINAL DATABASE
read_lef $platform_lef_dir/sg13g2_tech.lef
read_lef $platform_lef_dir/sg13g2_stdcell.lef
foreach master $macro_masters {
    read_lef $sram_dir/lef/$master.lef
}
read_def $revc_dir/route/spliced.def
write_db $revc_dir/final/saltation.odb
write_def $revc_dir/final/saltation.def

# CHECKS
# Revision C may add no cell, so an antenna violation is reported here and left for a change of the route or a spare
# diode, never mended with a new one
# A loop is redundant metal on one net, neither an open nor a short, and is counted apart
with_output_to_variable wiring_text {set faults [check_wiring]}
puts $wiring_text
set loops [regexp -all -line {^Loop } $wiring_text]
set opens [expr {$faults - $loops}]
set drc_report $reports/revc_final.drc.rpt
drt::check_drc -output_file $drc_report
set drc [count_drc $drc_report]
set antennas [check_antennas -report_file $reports/revc_final.antenna.rpt]

set line [format "revc final: %d router violations, %d antenna violations, %d wiring faults, %d loops, %d s" $drc \
    $antennas $opens $loops [expr {[clock seconds] - $stage_start}]]
set channel [open $reports/revc_final.summary.txt w]
puts $channel $line
close $channel
puts "SUMMARY $line"
if {$drc > 0 || $antennas > 0 || $opens > 0} {
    error "revision C's layout has $drc router violations, $antennas antenna violations and $opens wiring faults"
}
