read_db $::env(PORT_DB)
set block [ord::get_db_block]
set port $::env(PORT_BRANCHED)
set dbu [$block getDbUnitsPerMicron]

# The register that drives an output port through its buffer
set bterm [$block findBTerm $port]
if {$bterm eq "NULL" || [$bterm getIoType] ne "OUTPUT"} {
    error "no output port $port"
}
set buffer [[[$bterm getNet] getFirstOutput] getInst]
if {![regexp {^sg13g2_(buf|inv|dlygate)} [[$buffer getMaster] getName]]} {
    error "$port has no port buffer"
}
set net [[$buffer findITerm A] getNet]
set driver [$net getFirstOutput]
if {$driver eq "NULL" || ![regexp {^sg13g2_s?df} [[[$driver getInst] getMaster] getName]]} {
    error "no register drives the buffer of $port"
}

# A branch of 400 um on the register's output net, from the first point of its wire towards the middle of the die.
# It stands for a far load, which adds to the net's wire but not to the path from the register to the buffer
set decoder [odb::dbWireDecoder]
$decoder begin [$net getWire]
set start ""
while {$start eq "" && [set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $::odb::dbWireDecoder_PATH} {
        set layer [$decoder getLayer]
    } elseif {$opcode == $::odb::dbWireDecoder_POINT} {
        set start [$decoder getPoint]
    }
}
if {$start eq ""} {
    error "net [$net getName] has no routed point"
}
lassign $start x y
set die [$block getDieArea]
set step [expr {400 * $dbu}]
set end [expr {$y > ([$die yMin] + [$die yMax]) / 2 ? $y - $step : $y + $step}]
set encoder [odb::dbWireEncoder]
$encoder append [$net getWire]
$encoder newPath $layer ROUTED
$encoder addPoint $x $y
$encoder addPoint $x $end
$encoder end
puts "BRANCH of 400 um on [$net getName], the output of [[$driver getInst] getName] ahead of $port, on [$layer getName]"
write_db $::env(BRANCHED_DB)
