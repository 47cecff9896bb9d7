read_db $::env(PORT_DB)
set block [ord::get_db_block]
set port $::env(PORT_MOVED)
set dbu [$block getDbUnitsPerMicron]

# The first register behind an input port and its buffer
set bterm [$block findBTerm $port]
if {$bterm eq "NULL" || [$bterm getIoType] ne "INPUT"} {
    error "no input port $port"
}
set net [$bterm getNet]
set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
if {[llength $loads] == 1 && [regexp {^sg13g2_(buf|inv|dlygate)} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    foreach iterm [[[lindex $loads 0] getInst] getITerms] {
        if {[$iterm isOutputSignal]} {
            set net [$iterm getNet]
        }
    }
}
set register ""
foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^sg13g2_s?df} [[[$iterm getInst] getMaster] getName]]} {
        set register [$iterm getInst]
        break
    }
}
if {$register eq ""} {
    error "no register behind $port"
}

# Moved 400 um towards the middle of the die, its wires left as they were. The floorplan fixes port registers, so
# the copy's register is freed first
set die [$block getDieArea]
lassign [$register getLocation] x y
set step [expr {400 * $dbu}]
set y [expr {$y > ([$die yMin] + [$die yMax]) / 2 ? $y - $step : $y + $step}]
$register setPlacementStatus PLACED
$register setLocation $x $y
puts "MOVED [$register getName] of $port to [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] um"
write_db $::env(MOVED_DB)
