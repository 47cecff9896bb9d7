# PINS
# Every signal pin is placed from the table of release 1.2's layout, so that each speed grade keeps that footprint
# whatever its macros and channels do. The north order and the west groups of the settings are checked against it.
# PIN_TABLE names another table, for the tests of these checks
if {[info exists ::env(PIN_TABLE)]} {
    set pin_table_file $::env(PIN_TABLE)
}
set tech [ord::get_db_tech]
set die [$block getDieArea]

# TABLE
set channel [open $pin_table_file]
set table_lines [split [string trim [read $channel]] "\n"]
close $channel
set table {}
foreach line $table_lines {
    if {[string index $line 0] eq "#"} {
        continue
    }
    if {[lindex $line 0] eq "units" && [llength $line] == 2} {
        if {[lindex $line 1] != $dbu} {
            error "$pin_table_file is in units of 1/[lindex $line 1] um, the database in 1/$dbu um"
        }
        continue
    }
    if {[llength $line] != 11} {
        error "$pin_table_file: cannot read '$line'"
    }
    dict lappend table [lindex $line 0] [lrange $line 1 end]
}

# PORTS AGAINST THE TABLE
set ports {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        lappend ports [$bterm getName]
    }
}
set missing [lmap port $ports { expr {[dict exists $table $port] ? [continue] : $port} }]
set extra [lmap name [dict keys $table] { expr {$name in $ports ? [continue] : $name} }]
set problems {}
if {[llength $missing]} {
    lappend problems "ports missing from $pin_table_file: [lsort -dictionary $missing]"
}
if {[llength $extra]} {
    lappend problems "pins in $pin_table_file that the netlist lacks: [lsort -dictionary $extra]"
}
if {[llength $problems]} {
    error [join $problems "; "]
}

# PLACEMENT
# The database writes a pin as the center of its box with orientation N, so only N reproduces the table
set north {}
set west {}
foreach port $ports {
    set bterm [$block findBTerm $port]
    foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
    }
    foreach shape [dict get $table $port] {
        lassign $shape direction layer_name x_low y_low x_high y_high status x y orientation
        if {$direction ne [$bterm getIoType]} {
            error "$port is [$bterm getIoType] in the netlist and $direction in $pin_table_file"
        }
        if {$orientation ne "N"} {
            error "$port is placed $orientation in $pin_table_file, only N can be placed"
        }
        set layer [$tech findLayer $layer_name]
        if {$layer eq "NULL"} {
            error "$port is on $layer_name in $pin_table_file, a layer that the technology lacks"
        }
        set bpin [odb::dbBPin_create $bterm]
        set box [odb::dbBox_create $bpin $layer [expr {$x + $x_low}] [expr {$y + $y_low}] [expr {$x + $x_high}] \
            [expr {$y + $y_high}]]
        $bpin setPlacementStatus $status
        if {[$box yMax] == [$die yMax] && $layer_name eq $north_pin_layer} {
            dict set north $port [$box xMin]
        } elseif {[$box xMin] == [$die xMin] && $layer_name eq $west_pin_layer} {
            dict set west $port [$box yMin]
        } else {
            error "$port is neither on the north edge on $north_pin_layer nor on the west edge on $west_pin_layer"
        }
    }
}

# ORDER CHECKS
set channel [open $north_pin_file]
set north_pins [split [string trim [read $channel]] "\n"]
close $channel
set table_north [dict keys [lsort -integer -stride 2 -index 1 $north]]
if {$table_north ne $north_pins} {
    error "the north pins of $pin_table_file, west to east, are not those of $north_pin_file in its order"
}

set west_pins {}
foreach group $west_pin_groups {
    foreach pattern $group {
        set names [lmap port $ports { expr {[string match $pattern $port] ? $port : [continue]} }]
        lappend west_pins {*}[lsort -dictionary $names]
    }
}
set table_west [dict keys [lsort -integer -decreasing -stride 2 -index 1 $west]]
if {$table_west ne $west_pins} {
    error "the west pins of $pin_table_file, north to south, are not in the order of the settings' west groups"
}

puts [format "FLOORPLAN %d pins from %s: %d north on %s, %d west on %s" [llength $ports] $pin_table_file \
    [llength $north_pins] $north_pin_layer [llength $west_pins] $west_pin_layer]
