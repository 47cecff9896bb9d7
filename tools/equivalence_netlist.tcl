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

# The layout copies a clock gate whose domain is too large for the tree. A copy has its gate's clock, enable and test
# enable, so its loads go back to the gate in this copy of the netlist, and the copy goes
set block [ord::get_db_block]
foreach object [concat [$block getInsts] [$block getNets]] {
    $object setDoNotTouch 0
}
foreach inst [$block getInsts] {
    if {![regexp {^(.*)_copy_\d+$} [$inst getName] -> original] || ![string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
        continue
    }
    set gate [$block findInst $original]
    if {$gate eq "NULL"} {
        error "clock gate copy [$inst getName] has no gate $original"
    }
    set net [[$inst findITerm GCLK] getNet]
    set target [[$gate findITerm GCLK] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] ne $inst} {
            $iterm disconnect
            $iterm connect $target
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
}

write_verilog $netlist
