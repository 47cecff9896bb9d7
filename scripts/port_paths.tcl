source flow/settings.tcl
set layout $::env(PORT_LAYOUT)
set table $::env(PORT_TABLE)
file delete $table [file rootname $table].ports.txt [file rootname $table].detours.txt
set limit_file flow/settings.tcl
if {[info exists ::env(PORT_SETTINGS)] && $::env(PORT_SETTINGS) ne ""} {
    set limit_file $::env(PORT_SETTINGS)
}
set database $layout/final/saltation.odb
set parasitics $layout/parasitics/final.slow.spef
foreach path [list $database $parasitics $limit_file] {
    if {![file readable $path]} {
        error "cannot read $path"
    }
}

# LIMITS
# The limits file is read in an interpreter of its own, so that a file given for a test changes no other setting
set reader [interp create]
$reader eval [list source $limit_file]
foreach name {port_wire_limit port_wire_limits} {
    if {![$reader eval [list info exists $name]]} {
        interp delete $reader
        error "$limit_file sets no $name"
    }
}
set default_limit [$reader eval {set port_wire_limit}]
set pattern_limits [$reader eval {set port_wire_limits}]
interp delete $reader
if {![string is double -strict $default_limit] || $default_limit <= 0} {
    error "port_wire_limit in $limit_file is not a length in um: $default_limit"
}
if {[catch {dict size $pattern_limits}]} {
    error "port_wire_limits in $limit_file is not a list of pattern and limit pairs"
}
dict for {pattern limit} $pattern_limits {
    if {![string is double -strict $limit] || $limit <= 0} {
        error "port_wire_limits in $limit_file gives $pattern no length in um: $limit"
    }
}

# PORT CLASSES
# First pattern that matches. Clocks, scan and test_mode are not checked
set port_classes {
    clk skip hclk skip scan_* skip test_mode skip
    sig_* stream aln_* stream map_* stream
    ahb_* ahb
    rst_n reset hresetn reset
}
# The AHB-Lite slave decodes or multiplexes most of its inputs and drives some outputs through logic, and the output
# links take ready into their skid stages' load enables, so these ports may reach gates first
set gate_ports {ahb_* aln_ready map_ready}
# A transfer is told by htrans[1] alone, so synthesis leaves htrans[0] without a load
set unused_inputs {ahb_htrans[0]}
if {![info exists port_synchronizers]} {
    error "flow/settings.tcl sets no port_synchronizers"
}

# CELLS THAT THE FLOW INSERTED
# Known by the names that the flow's steps give, as the cell classes name them. A buffer or inverter that synthesis
# made is logic
set channel [open scripts/cell_rules.tcl]
set rules_text [read $channel]
close $channel
set families_at [string first "\nset families \{\n" $rules_text]
set families_end [string first "\n\}\n" $rules_text $families_at]
if {$families_at < 0 || $families_end < 0} {
    error "scripts/cell_rules.tcl sets no families"
}
set families [string range $rules_text [expr {$families_at + 16}] $families_end]
if {[catch {llength $families} count] || $count == 0 || $count % 2} {
    error "the families in scripts/cell_rules.tcl are not a list of pattern and name pairs"
}

# DESIGN AND CONSTRAINTS
read_liberty $stdcell_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach master $macro_masters {
    read_liberty $sram_dir/lib/${master}_slow_1p08V_125C.lib
}
read_db $database
set ::clock_tree_built 1
read_sdc [dict get $mode_sdc func]
set_propagated_clock [all_clocks]
read_spef $parasitics

source scripts/annotation.tcl
check_annotation $parasitics

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc plain {name} {
    return [string map {\\ {}} $name]
}

proc term_name {term} {
    if {[string match *dbBTerm* $term]} {
        return [plain [$term getName]]
    }
    return "[plain [[$term getInst] getName]]/[[$term getMTerm] getName]"
}

proc term_point {term} {
    set box [$term getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc supply {net} {
    expr {[$net getSigType] in {POWER GROUND}}
}

# dbWire's length adds up the wire segments and leaves the vias out
proc routed_length {net} {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$wire isGlobalWire]} {
        error "net [plain [$net getName]] has no routed wire"
    }
    return [expr {[$wire getLength] / double($::dbu)}]
}

proc loads {net} {
    lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return $bterm
        }
    }
    error "net [plain [$net getName]] has no driver"
}

proc cell_driver {net port} {
    set term [driver $net]
    if {[string match *dbBTerm* $term]} {
        error "net [plain [$net getName]] on the path of $port is driven by the port [term_name $term]"
    }
    return $term
}

proc span {net} {
    set points {}
    foreach iterm [$net getITerms] {
        lappend points [term_point $iterm]
    }
    foreach bterm [$net getBTerms] {
        lappend points [term_point $bterm]
    }
    if {[llength $points] < 2} {
        return {}
    }
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] \
        [tcl::mathfunc::max {*}$ys]]
}

proc half_perimeter {box} {
    lassign $box x_low y_low x_high y_high
    expr {($x_high - $x_low + $y_high - $y_low) / double($::dbu)}
}

proc timing_pin {iterm} {
    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq ""} {
        error "no timing pin for [term_name $iterm]"
    }
    return $pin
}

proc on_clock {net} {
    if {[$net getSigType] eq "CLOCK"} {
        return 1
    }
    foreach iterm [$net getITerms] {
        return [expr {[llength [get_property [timing_pin $iterm] clocks]] > 0}]
    }
    return 0
}

# Setup repair's remapped gates are logic, the inverters among them too, as the buffer causes count them
proc inserted {inst} {
    set leaf [lindex [split [plain [$inst getName]] /] end]
    if {[regexp {^remap\d+$} $leaf]} {
        return 0
    }
    foreach {pattern family} $::families {
        if {[regexp $pattern $leaf]} {
            return 1
        }
    }
    return 0
}

proc buffer_like {inst} {
    regexp {^sg13g2_(buf_|inv_|dlygate)} [[$inst getMaster] getName]
}

proc output_term {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "[plain [$inst getName]] has no output pin"
}

# A register is a sequential standard cell other than a clock gate. A buffer is one that the flow inserted
set master_kinds {}
proc kind {inst} {
    if {[buffer_like $inst] && [inserted $inst]} {
        return buffer
    }
    set master [$inst getMaster]
    set name [$master getName]
    if {![dict exists $::master_kinds $name]} {
        if {[$master isBlock]} {
            set kind SRAM
        } else {
            set cell [get_lib_cells -quiet */$name]
            if {$cell eq ""} {
                error "no Liberty cell for $name"
            }
            set kind [expr {[get_property $cell is_sequential] && ![string match *gcp* $name] ? "register" : "gate"}]
        }
        dict set ::master_kinds $name $kind
    }
    return [dict get $::master_kinds $name]
}

proc port_limit {port} {
    dict for {pattern limit} $::pattern_limits {
        if {$pattern eq $port || [string match $pattern $port]} {
            dict set ::used_patterns $pattern 1
            return [list $limit $pattern]
        }
    }
    return [list $::default_limit default]
}

# ROUTED PATHS
# A net's wire is decoded into a graph: a segment joins its two end points on its layer, and a via joins one point on
# two layers at no length. An end point or a crossing that lies inside another segment of the same layer splits it.
# A pin joins every point and segment of its net that lies within pin_reach of its shapes on their layer, at the
# distance from each segment end to the part inside
set pin_reach 0.10                   ;# um between a pin shape and its net's wire that still counts as joined
set reach [expr {round($pin_reach * $dbu)}]
set opcodes {}
foreach name {PATH JUNCTION SHORT VWIRE POINT POINT_EXT VIA TECH_VIA RECT ITERM BTERM RULE END_DECODE} {
    dict set opcodes [set ::odb::dbWireDecoder_$name] $name
}

proc add_edge {from to length} {
    upvar edges edges
    dict lappend edges $from [list $to $length]
    dict lappend edges $to [list $from $length]
}

proc wire_graph {net} {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$wire isGlobalWire]} {
        error "net [plain [$net getName]] has no routed wire"
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set segments {}
    set vias {}
    set junctions {}
    set layer ""
    set at ""
    while {[set opcode [dict get $::opcodes [$decoder next]]] ne "END_DECODE"} {
        switch $opcode {
            PATH {
                set layer [[$decoder getLayer] getName]
                set at ""
            }
            JUNCTION - SHORT {
                set layer [[$decoder getLayer] getName]
                set at [list $layer {*}[lrange [dict get $junctions [$decoder getJunctionValue]] 1 2]]
            }
            POINT - POINT_EXT {
                set point [list $layer {*}[lrange [expr {$opcode eq "POINT" ? [$decoder getPoint] : \
                    [$decoder getPoint_ext]}] 0 1]]
                if {$at ne "" && $at ne $point} {
                    lassign $at -> x0 y0
                    lassign $point -> x1 y1
                    if {$x0 != $x1 && $y0 != $y1} {
                        error "net [plain [$net getName]] has a diagonal segment on $layer"
                    }
                    lappend segments [list $layer [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] \
                        [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]]
                }
                set at $point
                dict set junctions [$decoder getJunctionId] $at
            }
            VIA - TECH_VIA {
                set via [expr {$opcode eq "VIA" ? [$decoder getVia] : [$decoder getTechVia]}]
                set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
                if {$at eq "" || $layer ni $layers} {
                    error "net [plain [$net getName]] has a via [$via getName] off its path"
                }
                set layer [lindex $layers [expr {$layer eq [lindex $layers 0]}]]
                set landing [list $layer {*}[lrange $at 1 2]]
                lappend vias [list $at $landing]
                set at $landing
                dict set junctions [$decoder getJunctionId] $at
            }
            VWIRE {
                error "net [plain [$net getName]] has a virtual wire"
            }
        }
    }

    # Points on each layer, crossings included
    set points {}
    foreach via $vias {
        foreach point $via {
            dict set points $point 1
        }
    }
    foreach segment $segments {
        lassign $segment layer x0 y0 x1 y1
        dict set points [list $layer $x0 $y0] 1
        dict set points [list $layer $x1 $y1] 1
    }
    foreach first $segments {
        lassign $first layer x0 y0 x1 y1
        if {$y0 != $y1} {
            continue
        }
        foreach second $segments {
            lassign $second other u0 v0 u1 v1
            if {$other eq $layer && $u0 == $u1 && $u0 > $x0 && $u0 < $x1 && $y0 > $v0 && $y0 < $v1} {
                dict set points [list $layer $u0 $y0] 1
            }
        }
    }
    set rows {}
    set columns {}
    foreach point [dict keys $points] {
        lassign $point layer x y
        dict lappend rows "$layer $y" $x
        dict lappend columns "$layer $x" $y
    }

    # Segments split at the points inside them
    set edges {}
    set pieces {}
    foreach segment $segments {
        lassign $segment layer x0 y0 x1 y1
        if {$y0 == $y1} {
            set stops [lmap x [dict get $rows "$layer $y0"] { expr {$x >= $x0 && $x <= $x1 ? $x : [continue]} }]
            set stops [lsort -integer -unique $stops]
            foreach a [lrange $stops 0 end-1] b [lrange $stops 1 end] {
                add_edge [list $layer $a $y0] [list $layer $b $y0] [expr {$b - $a}]
                lappend pieces [list $layer $a $y0 $b $y0]
            }
        } else {
            set stops [lmap y [dict get $columns "$layer $x0"] { expr {$y >= $y0 && $y <= $y1 ? $y : [continue]} }]
            set stops [lsort -integer -unique $stops]
            foreach a [lrange $stops 0 end-1] b [lrange $stops 1 end] {
                add_edge [list $layer $x0 $a] [list $layer $x0 $b] [expr {$b - $a}]
                lappend pieces [list $layer $x0 $a $x0 $b]
            }
        }
    }
    foreach via $vias {
        add_edge {*}$via 0
    }
    return [dict create edges $edges pieces $pieces points [dict keys $points]]
}

proc pin_shapes {term} {
    set shapes {}
    if {[string match *dbBTerm* $term]} {
        foreach pin [$term getBPins] {
            foreach box [$pin getBoxes] {
                lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    } else {
        foreach shape [$term getGeometries] {
            lassign $shape layer rect
            lappend shapes [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
    }
    return $shapes
}

# Edges from a pin to the graph, empty when no shape of the pin reaches the wire
proc pin_edges {graph term} {
    set joins {}
    foreach shape [pin_shapes $term] {
        lassign $shape layer left bottom right top
        set left [expr {$left - $::reach}]
        set bottom [expr {$bottom - $::reach}]
        set right [expr {$right + $::reach}]
        set top [expr {$top + $::reach}]
        foreach point [dict get $graph points] {
            lassign $point on x y
            if {$on eq $layer && $x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
                lappend joins [list $point 0]
            }
        }
        foreach piece [dict get $graph pieces] {
            lassign $piece on x0 y0 x1 y1
            if {$on ne $layer || $x0 > $right || $x1 < $left || $y0 > $top || $y1 < $bottom} {
                continue
            }
            set near [expr {max($x0, $left) - $x0 + max($y0, $bottom) - $y0}]
            set far [expr {$x1 - min($x1, $right) + $y1 - min($y1, $top)}]
            lappend joins [list [list $on $x0 $y0] $near] [list [list $on $x1 $y1] $far]
        }
    }
    return $joins
}

# Routed length in um from the source pin to each target pin along the net's wire. A target that is off the wire
# gets "off", one that the wire does not reach "open", and every target gets "source off" when the source is off it
set graphs {}
set reached {}
proc path_lengths {net source targets} {
    if {![dict exists $::graphs $net]} {
        dict set ::graphs $net [wire_graph $net]
    }
    set graph [dict get $::graphs $net]
    if {![dict exists $::reached $source]} {
        dict set ::reached $source [distances $graph [pin_edges $graph $source]]
    }
    set distance [dict get $::reached $source]
    set lengths {}
    foreach target $targets {
        set joins [pin_edges $graph $target]
        set best ""
        foreach join $joins {
            lassign $join node length
            if {[dict exists $distance $node]} {
                set total [expr {[dict get $distance $node] + $length}]
                if {$best eq "" || $total < $best} {
                    set best $total
                }
            }
        }
        if {![dict size $distance]} {
            dict set lengths $target "source off"
        } elseif {![llength $joins]} {
            dict set lengths $target off
        } elseif {$best eq ""} {
            dict set lengths $target open
        } else {
            dict set lengths $target [expr {$best / double($::dbu)}]
        }
    }
    return $lengths
}

# Shortest distances by a queue, a few passes over a routed tree
proc distances {graph start} {
    set edges [dict get $graph edges]
    set distance {}
    set queue {}
    foreach join $start {
        lassign $join node length
        if {![dict exists $distance $node] || $length < [dict get $distance $node]} {
            dict set distance $node $length
            lappend queue $node
        }
    }
    while {[llength $queue]} {
        set queue [lassign $queue node]
        if {![dict exists $edges $node]} {
            continue
        }
        set base [dict get $distance $node]
        foreach edge [dict get $edges $node] {
            lassign $edge next length
            set total [expr {$base + $length}]
            if {![dict exists $distance $next] || $total < [dict get $distance $next]} {
                dict set distance $next $total
                lappend queue $next
            }
        }
    }
    return $distance
}

# A pin that the wire misses is a failure of its port
proc measure {net source target} {
    set length [dict get [path_lengths $net $source [list $target]] $target]
    if {[string is double -strict $length]} {
        return $length
    }
    upvar broken broken
    if {$length eq "source off"} {
        dict set broken [term_name $source] off
    } else {
        dict set broken [term_name $target] $length
    }
    return ""
}

# PORT PATHS
# An input is followed from its pin through the buffers that the flow inserted, an output back from its pin through
# them. The cells reached through at most one buffer are the first stage, and the path wire to each of them is the
# routed length along each net from its driver to the next pin. A reset pin is measured to its synchronizers only,
# the reset tree's branches and the scan bypass being other loads
set rows {}
set failures {}
set checked 0
set port_nets {}
set used_patterns {}
foreach bterm [$block getBTerms] {
    set port [plain [$bterm getName]]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        error "port $port has no net"
    }
    if {[supply $net]} {
        continue
    }
    set class ""
    foreach {pattern name} $port_classes {
        if {[string match $pattern $port]} {
            set class $name
            break
        }
    }
    if {$class eq ""} {
        error "port $port has no class"
    }
    if {$class eq "skip"} {
        continue
    }
    incr checked
    set direction [$bterm getIoType]
    set bus [regsub {\[\d+\]$} $port ""]
    lassign [port_limit $port] limit limit_pattern

    if {$direction eq "INPUT" && $port in $unused_inputs && [llength [loads $net]] == 0} {
        lappend rows [list $port $bus $class input none unused 0.0 0.0 0.0 $limit $limit_pattern pass]
        continue
    }

    # A net waiting to be followed carries the pin that drives it on the path and the port buffer ahead of it
    set buffers {}
    set stage {}
    set hops {}
    set reasons {}
    if {$direction eq "INPUT"} {
        set feeds {}
        set pending [list [list $net $bterm 0 ""]]
        while {[llength $pending]} {
            set pending [lassign $pending entry]
            lassign $entry hop_net source depth through
            lappend hops $hop_net
            set targets [loads $hop_net]
            if {![llength $targets]} {
                error "net [plain [$hop_net getName]] on the path of $port has no load"
            }
            foreach target $targets {
                set inst [$target getInst]
                if {[kind $inst] eq "buffer" && $depth == 0} {
                    lappend buffers $inst
                    set next [[output_term $inst] getNet]
                    if {$next eq "NULL"} {
                        error "[plain [$inst getName]] on the path of $port drives no net"
                    }
                    lappend pending [list $next [output_term $inst] 1 $inst]
                    dict set feeds $target [list $hop_net $source]
                    continue
                }
                lappend stage [list $target $hop_net $source $through]
            }
        }
    } elseif {$direction eq "OUTPUT"} {
        set term [cell_driver $net $port]
        set chain [list [list $net $term $bterm]]
        while {[kind [$term getInst]] eq "buffer" && [llength $buffers] < 2} {
            set cell [$term getInst]
            lappend buffers $cell
            if {[llength $buffers] == 2} {
                break
            }
            set input [[$cell findITerm A] getNet]
            if {$input eq "NULL"} {
                error "[plain [$cell getName]] on the path of $port has no input net"
            }
            set term [cell_driver $input $port]
            lappend chain [list $input $term [$cell findITerm A]]
        }
        set stage [list [list $term]]
        lappend hops {*}[lmap link $chain { lindex $link 0 }]
    } else {
        error "port $port is neither input nor output"
    }

    # Which first stage pins are measured
    set measured {}
    set counts {}
    set others 0
    set synchronizers {}
    set branches {}
    if {[dict exists $port_synchronizers $port]} {
        set synchronizers [dict get $port_synchronizers $port]
    }
    foreach entry $stage {
        set inst [[lindex $entry 0] getInst]
        set inst_kind [kind $inst]
        set name [plain [$inst getName]]
        if {[llength $synchronizers]} {
            set matches 0
            foreach pattern $synchronizers {
                incr matches [string match $pattern $name]
            }
            if {!($matches && $inst_kind eq "register")} {
                incr others
                if {$inst_kind eq "buffer"} {
                    lappend branches $inst
                }
                continue
            }
        }
        lappend measured $entry
        dict incr counts $inst_kind
    }

    # Path wire to each measured pin
    set whole 0.0
    foreach hop_net $hops {
        set whole [expr {$whole + [routed_length $hop_net]}]
        dict set port_nets $hop_net $port
    }
    set wire 0.0
    set broken {}
    if {$direction eq "INPUT"} {
        set before {}
        foreach buffer $buffers {
            set input [$buffer findITerm A]
            dict set before $buffer [measure {*}[dict get $feeds $input] $input]
        }
        foreach entry $measured {
            lassign $entry target hop_net source buffer
            set length [measure $hop_net $source $target]
            if {$buffer ne "" && $length ne ""} {
                set previous [dict get $before $buffer]
                set length [expr {$previous eq "" ? "" : $previous + $length}]
            }
            if {$length ne ""} {
                set wire [expr {max($wire, $length)}]
            }
        }
    } else {
        foreach link $chain {
            set length [measure {*}$link]
            if {$length ne ""} {
                set wire [expr {$wire + $length}]
            }
        }
    }
    dict for {pin state} $broken {
        lappend reasons [expr {$state eq "off" ? "pin $pin is off its net's wire" : "no routed path to pin $pin"}]
    }
    if {[dict size $broken] || ![llength $measured]} {
        set wire ""
    }

    lassign [term_point $bterm] x y
    set distance 0.0
    foreach entry $measured {
        lassign [term_point [lindex $entry 0]] stage_x stage_y
        set distance [expr {max($distance, (abs($stage_x - $x) + abs($stage_y - $y)) / double($dbu))}]
    }
    set parts {}
    foreach kind {register SRAM gate buffer} {
        if {[dict exists $counts $kind]} {
            set count [dict get $counts $kind]
            lappend parts [expr {$count == 1 ? "1 $kind" : "$count ${kind}s"}]
        }
    }
    set first_stage [join $parts ", "]

    # VERDICT
    set gates_accepted 0
    foreach pattern $gate_ports {
        incr gates_accepted [string match $pattern $port]
    }
    if {[llength $buffers] > 1 && $direction eq "OUTPUT"} {
        lappend reasons "two buffers ([join [lmap cell $buffers { plain [$cell getName] }] {, }])"
    } elseif {[dict exists $counts buffer]} {
        set second {}
        foreach entry $measured {
            lassign $entry target hop_net source buffer
            if {[kind [$target getInst]] eq "buffer"} {
                lappend second "[plain [$buffer getName]], [plain [[$target getInst] getName]]"
            }
        }
        lappend reasons "two buffers ([join $second {; }])"
    } elseif {[llength $synchronizers]} {
        foreach pattern $synchronizers {
            set found 0
            foreach entry $measured {
                incr found [string match $pattern [plain [[[lindex $entry 0] getInst] getName]]]
            }
            if {!$found} {
                lappend reasons "no $pattern register in the first stage"
            }
        }
        foreach branch $branches {
            foreach load [loads [[output_term $branch] getNet]] {
                set name [plain [[$load getInst] getName]]
                foreach pattern $synchronizers {
                    if {[string match $pattern $name] && [kind [$load getInst]] eq "register"} {
                        lappend reasons "two buffers ([plain [$branch getName]] ahead of $name)"
                    }
                }
            }
        }
        set first_stage [expr {[llength $measured] == 1 ? "1 synchronizer" : "[llength $measured] synchronizers"}]
        if {$others} {
            append first_stage " ($others other loads)"
        }
    } elseif {![dict exists $counts register]} {
        if {$gates_accepted && [dict exists $counts gate]} {
            set first_stage "gates"
        } else {
            lappend reasons "no register in the first stage ($first_stage)"
        }
    }
    if {$wire ne "" && $wire > $limit} {
        lappend reasons [format "wire %.0f um over %.0f um" $wire $limit]
    }
    if {$distance > $limit} {
        lappend reasons [format "distance %.0f um over %.0f um" $distance $limit]
    }
    foreach reason $reasons {
        lappend failures "$port: $reason"
    }

    set buffer_names [expr {[llength $buffers] ? [join [lmap cell $buffers { [$cell getMaster] getName }] +] : "none"}]
    lappend rows [list $port $bus $class [string tolower $direction] $buffer_names $first_stage $wire $whole $distance \
        $limit $limit_pattern [expr {[llength $reasons] ? "FAIL" : "pass"}]]
}
if {$checked == 0} {
    error "no port to check in $database"
}
foreach pattern [dict keys $pattern_limits] {
    if {![dict exists $used_patterns $pattern]} {
        error "port_wire_limits pattern $pattern in $limit_file matches no checked port"
    }
}
set failing [llength [lsearch -all -index end $rows FAIL]]
set channel [open flow/north_pins.txt]
set north_pins [split [string trim [read $channel]] "\n"]
close $channel
set measured_ports [lmap row $rows { lindex $row 0 }]
foreach pin $north_pins {
    if {$pin ni $measured_ports} {
        error "north pin $pin was not measured"
    }
}

# BUSES
# Means and maxima over the ports whose path wire was measured
set buses {}
foreach row $rows {
    lassign $row port bus class direction buffer_names first_stage wire whole distance limit limit_pattern verdict
    if {![dict exists $buses $bus]} {
        dict set buses $bus [dict create ports 0 measured 0 total 0.0 longest 0.0 longest_port "" nets 0.0 \
            farthest 0.0 failed 0]
    }
    set entry [dict get $buses $bus]
    dict incr entry ports
    if {$wire ne ""} {
        dict incr entry measured
        dict set entry total [expr {[dict get $entry total] + $wire}]
        if {$wire >= [dict get $entry longest]} {
            dict set entry longest $wire
            dict set entry longest_port $port
        }
    }
    dict set entry nets [expr {max([dict get $entry nets], $whole)}]
    dict set entry farthest [expr {max([dict get $entry farthest], $distance)}]
    if {$verdict eq "FAIL"} {
        dict incr entry failed
    }
    dict set buses $bus $entry
}

# DETOURS
# A net whose routed wire is over twice its half-perimeter, the half-perimeter taken as at least 20 um. The first
# cause that applies: a port pin and a pin beyond a macro row, pins on both sides of a macro row, else congestion.
# The net beyond a port buffer counts as holding the port pin, since the buffer stands at the pin
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
if {[llength $macro_boxes] == 0} {
    error "no macros in $database"
}

proc across_macro {x_low y_low x_high y_high} {
    foreach box $::macro_boxes {
        lassign $box left bottom right top
        if {$y_low <= $bottom && $y_high >= $top && $x_low < $right && $x_high > $left} {
            return 1
        }
    }
    return 0
}

set causes {"pin above a macro row" "corridor crossing" congestion}
foreach cause $causes {
    dict set cause_nets $cause 0
    dict set cause_clocks $cause 0
    dict set cause_excess $cause 0.0
}
set detours {}
set detour_of {}
set signal_wire 0.0
set signal_nets 0
foreach net [$block getNets] {
    if {[supply $net] || [$net isSpecial]} {
        continue
    }
    set box [span $net]
    if {$box eq ""} {
        continue
    }
    set length [routed_length $net]
    incr signal_nets
    set signal_wire [expr {$signal_wire + $length}]
    set hpwl [half_perimeter $box]
    set allowed [expr {2.0 * max($hpwl, 20.0)}]
    if {$length <= $allowed} {
        continue
    }
    if {[across_macro {*}$box]} {
        set on_port [expr {[llength [$net getBTerms]] || [dict exists $port_nets $net]}]
        set cause [expr {$on_port ? "pin above a macro row" : "corridor crossing"}]
    } else {
        set cause congestion
    }
    set clock [on_clock $net]
    set excess [expr {$length - $hpwl}]
    dict incr cause_nets $cause
    dict incr cause_clocks $cause $clock
    dict set cause_excess $cause [expr {[dict get $cause_excess $cause] + $excess}]
    dict set detour_of [plain [$net getName]] $cause
    set note [expr {$clock ? "clock" : ""}]
    if {[dict exists $port_nets $net]} {
        set note [dict get $port_nets $net]
    }
    lappend detours [list [plain [$net getName]] $length $hpwl $excess $cause $note]
}

# WORST SLEW
# Over the input pins of signals at the slow corner. Pins that a clock reaches are left out
set worst_slew -1.0
set worst_pin ""
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [supply [$iterm getNet]]} {
            continue
        }
        set pin [timing_pin $iterm]
        if {[get_property $pin is_clock] || [llength [get_property $pin clocks]]} {
            continue
        }
        set slew [get_property $pin slew_max]
        if {![string is double -strict $slew]} {
            continue
        }
        if {$slew > $worst_slew} {
            set worst_slew $slew
            set worst_pin $iterm
        }
    }
}
if {$worst_pin eq ""} {
    error "no signal input pin has a slew"
}
set slew_net [$worst_pin getNet]
set slew_driver [driver $slew_net]
set slew_net_name [plain [$slew_net getName]]
set slew_cause [expr {[dict exists $detour_of $slew_net_name] ? [dict get $detour_of $slew_net_name] : "no detour"}]

# TABLES
set lines [list "Port paths, detours and worst slew of $database, generated by scripts/port_paths.tcl" ""]
lappend lines [format "limits from %s: port_wire_limit %.0f um, port_wire_limits {%s}" $limit_file $default_limit \
    $pattern_limits]
lappend lines [format "%d ports checked, %d fail" $checked $failing]
lappend lines "path wire: routed along each net from its driver to the next pin, longest over the first stage"
lappend lines "whole nets: all the routed wire of the nets on the path" ""
lappend lines [format "%-16s %5s %10s %12s  %-18s %11s %13s %7s" bus ports "mean (um)" "longest (um)" "longest port" \
    "nets (um)" "farthest (um)" failing]
foreach bus [lsort -dictionary [dict keys $buses]] {
    dict with buses $bus {
        set mean [expr {$measured ? [format %.0f [expr {$total / $measured}]] : "-"}]
        set longest_text [expr {$measured ? [format %.0f $longest] : "-"}]
        if {$measured < $ports} {
            append mean " ([expr {$ports - $measured}] unmeasured)"
        }
        lappend lines [format "%-16s %5d %10s %12s  %-18s %11.0f %13.0f %7d" $bus $ports $mean $longest_text \
            $longest_port $nets $farthest $failed]
    }
}

lappend lines "" [format "%-22s %6s %7s %12s" "detour cause" nets "clock" "excess (mm)"]
set all_nets 0
set all_excess 0.0
foreach cause $causes {
    set excess [dict get $cause_excess $cause]
    lappend lines [format "%-22s %6d %7d %12.1f" $cause [dict get $cause_nets $cause] [dict get $cause_clocks $cause] \
        [expr {$excess / 1000.0}]]
    incr all_nets [dict get $cause_nets $cause]
    set all_excess [expr {$all_excess + $excess}]
}
lappend lines [format "%-22s %6d %7s %12.1f" all $all_nets "" [expr {$all_excess / 1000.0}]]
lappend lines [format "signal wire %.1f mm over %d nets, excess counted beyond the half-perimeter" \
    [expr {$signal_wire / 1000.0}] $signal_nets]

set detours [lsort -real -decreasing -index 3 $detours]
set detour_lines [list [format "%-44s %10s %10s %11s  %-22s %s" net "wire (um)" "hpwl (um)" "excess (um)" cause \
    "port or clock"]]
foreach detour $detours {
    lassign $detour name length hpwl excess cause note
    lappend detour_lines [string trimright [format "%-44s %10.0f %10.0f %11.0f  %-22s %s" $name $length $hpwl $excess \
        $cause $note]]
}
lappend lines "" "worst detours" {*}[lrange $detour_lines 0 10]

set load_master [[[$worst_pin getInst] getMaster] getName]
set driver_master [expr {[string match *dbBTerm* $slew_driver] ? "port" : [[[$slew_driver getInst] getMaster] getName]}]
lappend lines "" [format "worst signal slew at the slow corner %.3f ns at %s (%s), net %s, driven by %s (%s), %s" \
    $worst_slew [term_name $worst_pin] $load_master $slew_net_name [term_name $slew_driver] $driver_master $slew_cause]
lappend lines [format "its net: %.0f um of wire, half-perimeter %.0f um, loads %d" [routed_length $slew_net] \
    [half_perimeter [span $slew_net]] [llength [loads $slew_net]]]

set port_lines [list [format "%-18s %-7s %-4s %-38s %-30s %9s %9s %13s %-14s  %s" port class dir buffers \
    "first stage" "path (um)" "nets (um)" "distance (um)" "limit (um)" verdict]]
foreach row [lsort -dictionary -index 0 $rows] {
    lassign $row port bus class direction buffer_names first_stage wire whole distance limit limit_pattern verdict
    set path_text [expr {$wire eq "" ? "-" : [format %.0f $wire]}]
    lappend port_lines [format "%-18s %-7s %-4s %-38s %-30s %9s %9.0f %13.0f %-14s  %s" $port $class \
        [expr {$direction eq "input" ? "in" : "out"}] $buffer_names $first_stage $path_text $whole $distance \
        [format "%.0f %s" $limit $limit_pattern] $verdict]
}

if {[llength $failures]} {
    lappend lines "" {*}[lmap failure $failures { string cat "FAIL " $failure }]
}
set channel [open $table w]
puts $channel [join $lines "\n"]
close $channel
set channel [open [file rootname $table].ports.txt w]
puts $channel [join $port_lines "\n"]
close $channel
set channel [open [file rootname $table].detours.txt w]
puts $channel [join $detour_lines "\n"]
close $channel
puts [join $lines "\n"]

if {[llength $failures]} {
    error "$failing of $checked ports fail their path limits"
}
puts "PORT PATHS PASS"
