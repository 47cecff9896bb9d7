read_db $::env(PORT_DB)
set block [ord::get_db_block]
set port $::env(PORT_BUFFERED)

# The register behind an input port's buffer
set bterm [$block findBTerm $port]
if {$bterm eq "NULL" || [$bterm getIoType] ne "INPUT"} {
    error "no input port $port"
}
set loads [lmap iterm [[$bterm getNet] getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
if {[llength $loads] != 1 || ![regexp {^sg13g2_(buf|inv|dlygate)} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    error "$port has no port buffer"
}
foreach iterm [[[lindex $loads 0] getInst] getITerms] {
    if {[$iterm isOutputSignal]} {
        set beyond [$iterm getNet]
    }
}
set pin ""
foreach iterm [$beyond getITerms] {
    if {[$iterm isInputSignal] && [regexp {^sg13g2_s?df} [[[$iterm getInst] getMaster] getName]]} {
        set pin $iterm
        break
    }
}
if {$pin eq ""} {
    error "no register behind the buffer of $port"
}
set register [$pin getInst]

# A second buffer at the register, named as hold repair names its delay cells. Its input lands on the old net's wire
# inside the register's pin, and a short wire on Metal2 joins its output to that pin
proc middle {shape} {
    lassign $shape layer rect
    list [expr {([$rect xMin] + [$rect xMax]) / 2}] [expr {([$rect yMin] + [$rect yMax]) / 2}]
}
proc inside {x y shape} {
    lassign $shape layer rect
    expr {[$layer getName] eq "Metal1" && $x >= [$rect xMin] && $x <= [$rect xMax] && $y >= [$rect yMin] && \
        $y <= [$rect yMax]}
}
set landing ""
set decoder [odb::dbWireDecoder]
$decoder begin [$beyond getWire]
set layer ""
while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $::odb::dbWireDecoder_PATH} {
        set layer [[$decoder getLayer] getName]
    } elseif {$opcode == $::odb::dbWireDecoder_POINT && $layer eq "Metal1"} {
        lassign [$decoder getPoint] x y
        foreach shape [$pin getGeometries] {
            if {[inside $x $y $shape]} {
                set landing [list $x $y]
            }
        }
    }
}
if {$landing eq ""} {
    error "the wire of [$beyond getName] has no Metal1 point in [$register getName]"
}

for {set number 1} {[$block findInst hold$number] ne "NULL"} {incr number} {}
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] hold$number]
$buffer setLocation {*}[$register getLocation]
lassign [middle [lindex [[$buffer findITerm A] getGeometries] 0]] x y
lassign [$register getLocation] left bottom
$buffer setLocation [expr {$left + [lindex $landing 0] - $x}] [expr {$bottom + [lindex $landing 1] - $y}]
$buffer setPlacementStatus PLACED
set net [odb::dbNet_create $block second_buffer_net]
$pin disconnect
[$buffer findITerm A] connect $beyond
[$buffer findITerm X] connect $net
$pin connect $net

set tech [[ord::get_db] getTech]
set via1 ""
foreach via [$tech getVias] {
    if {[[$via getBottomLayer] getName] eq "Metal1" && [[$via getTopLayer] getName] eq "Metal2"} {
        set via1 $via
        break
    }
}
lassign [middle [lindex [[$buffer findITerm X] getGeometries] 0]] x0 y0
lassign [middle [lindex [$pin getGeometries] 0]] x1 y1
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $net]
$encoder newPath [$tech findLayer Metal1] ROUTED
$encoder addPoint $x0 $y0
$encoder addTechVia $via1
$encoder addPoint $x0 $y1
$encoder addPoint $x1 $y1
$encoder addTechVia $via1
$encoder end
write_db $::env(BUFFERED_DB)

# The extraction is edited to match. The register's node on the old net becomes the buffer input, and the new net
# gets one lumped RC
set channel [open $::env(PORT_SPEF)]
set text [read $channel]
close $channel
set spef_name [string map {$ \\$} [$register getName]]
set at [string first " $spef_name\n" $text]
if {$at < 0} {
    error "no [$register getName] in $::env(PORT_SPEF)"
}
set index [string range $text [expr {[string last "\n" $text $at] + 1}] [expr {$at - 1}]]
set master [[$register getMaster] getName]
set node $index:[[$pin getMTerm] getName]
set text [string map [list "*I $node I *D $master" "*I hold$number:A I *D sg13g2_buf_1" \
    "$node " "hold$number:A " "$node\n" "hold$number:A\n"] $text]
append text [join [list "" "*D_NET second_buffer_net 0.002" "*CONN" "*I hold$number:X O *D sg13g2_buf_1" \
    "*I $node I *D $master" "*CAP" "1 hold$number:X 0.001" "2 $node 0.001" "*RES" \
    "1 hold$number:X $node 1.0" "*END" ""] "\n"]
set channel [open $::env(BUFFERED_SPEF) w]
puts -nonewline $channel $text
close $channel
puts "SECOND BUFFER hold$number behind the buffer of $port, ahead of [$register getName]"
