read_db $::env(PORT_DB)
set block [ord::get_db_block]
set port $::env(PORT_UNROUTED)

# The net beyond an input port's buffer loses its wire
set bterm [$block findBTerm $port]
if {$bterm eq "NULL" || [$bterm getIoType] ne "INPUT"} {
    error "no input port $port"
}
set loads [lmap iterm [[$bterm getNet] getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
if {[llength $loads] != 1} {
    error "$port has no port buffer"
}
foreach iterm [[[lindex $loads 0] getInst] getITerms] {
    if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
    }
}
if {[$net getWire] eq "NULL"} {
    error "[$net getName] has no wire to remove"
}
odb::dbWire_destroy [$net getWire]
puts "UNROUTED [$net getName]"
write_db $::env(UNROUTED_DB)
