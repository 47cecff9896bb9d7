read_db $::env(BUFFER_DB)
set block [ord::get_db_block]

# A repair buffer whose input is left unconnected
foreach inst [$block getInsts] {
    if {[regexp {^rebuffer\d+$} [$inst getName]] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        [$inst findITerm A] disconnect
        puts "CUT [$inst getName]"
        break
    }
}
write_db $::env(CUT_DB)
