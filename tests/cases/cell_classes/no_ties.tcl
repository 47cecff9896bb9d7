read_db $::env(CELL_DB)
set block [ord::get_db_block]

# Functional ties removed, their loads left undriven
set removed 0
foreach inst [$block getInsts] {
    if {[string match sg13g2_tie* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
        # The flow holds its ties and their nets
        $inst setDoNotTouch 0
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                [$iterm getNet] setDoNotTouch 0
            }
        }
        odb::dbInst_destroy $inst
        incr removed
    }
}
puts "NO TIES $removed ties removed"
write_db $::env(NO_TIES_DB)
