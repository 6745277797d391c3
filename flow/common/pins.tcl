# the ports of an edge, in the order given, spread evenly from one position to another
proc place_edge_pins {edge names from to} {
    if {![llength $names]} {
        error "place_edge_pins: no ports for the $edge edge"
    }
    set die [[ord::get_db_block] getDieArea]
    set die_width [ord::dbu_to_microns [$die xMax]]
    set die_height [ord::dbu_to_microns [$die yMax]]

    # west and east pins on M4, north and south on M5, both at a 48 nm track pitch
    set pitch 0.048
    set offset 0.012
    if {$edge in {west east}} {
        set layer M4
        set size {0.192 0.024}
    } else {
        set layer M5
        set size {0.024 0.192}
    }
    set inset 0.096

    set tracks [expr {int(abs($to - $from) / $pitch)}]
    set count [llength $names]
    if {$count > 1 && $count > $tracks} {
        error "place_edge_pins: $count ports on $tracks tracks of the $edge edge"
    }
    set step [expr {$count > 1 ? ($to - $from) / ($count - 1) : 0}]

    set index 0
    foreach name $names {
        set along [expr {$from + $index * $step}]
        set along [expr {$offset + round(($along - $offset) / $pitch) * $pitch}]
        switch $edge {
            west { set location [list $inset $along] }
            east { set location [list [expr {$die_width - $inset}] $along] }
            south { set location [list $along $inset] }
            north { set location [list $along [expr {$die_height - $inset}]] }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
        incr index
    }
}

# port names that match the patterns, each pattern's bits in index order
proc ports_by_pattern {patterns} {
    set names {}
    foreach pattern $patterns {
        set matched {}
        foreach port [get_ports $pattern] {
            lappend matched [get_full_name $port]
        }
        set matched [lsort -dictionary $matched]
        if {![llength $matched]} {
            error "ports_by_pattern: $pattern matches no port"
        }
        lappend names {*}$matched
    }
    return $names
}
