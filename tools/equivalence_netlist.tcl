set layout $::env(LAYOUT)
set netlist $::env(LAYOUT_NETLIST)

read_db $layout

# The scan outputs carry the chains' last registers, where the RTL ties them low. Their ports are dropped from this
# copy, and their nets stay as wires
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}

write_verilog $netlist
