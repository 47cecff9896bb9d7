lassign $argv verilog netlist report pool_gates max_fanout
set stdcell $env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell

# LIBRARIES
read_liberty $stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_lef -tech $stdcell/lef/sg13g2_tech.lef
read_lef -library $stdcell/lef/sg13g2_stdcell.lef

# Only the pool's gates. Tie cells are barred too, so constants stay 1'b0 and 1'b1 in the netlist and are taken
# from spare tie nets
set barred {}
foreach cell [get_lib_cells *] {
    if {[get_full_name $cell] ni $pool_gates && [get_name $cell] ni $pool_gates} {
        lappend barred $cell
    }
}
set_dont_use $barred
set_thread_count 4
set_design_rules -same_polarity

# DESIGN
read_rtl -top revc_patch $verilog
link_design revc_patch

# Spares stand where the pool put them, often a hundred microns from their loads, and keep their small drive, so the
# mapping buffers nets with more loads than this
set_max_fanout $max_fanout [current_design]
synthesize
write_netlist -noattr $netlist
report_cell_usage > $report
