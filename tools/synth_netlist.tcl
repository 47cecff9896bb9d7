set netlist $::env(SYNTH_NETLIST)
set flat_netlist $::env(FLAT_NETLIST)

set stdcell_lef_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
set sram_lef_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef

# LIBRARIES
read_lef $stdcell_lef_dir/sg13g2_tech.lef
read_lef $stdcell_lef_dir/sg13g2_stdcell.lef
foreach master $::env(NETLIST_MASTERS) {
    read_lef $sram_lef_dir/$master.lef
}

# The synthesized netlist keeps the raw read mux as a module, whose instance name holds the separator that the
# equivalence check refuses. Linking flattens it
read_verilog $netlist
link_design saltation

# The reference has no scan outputs, as in the layout's copy
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}

write_verilog $flat_netlist
