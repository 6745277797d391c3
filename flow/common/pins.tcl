# the ports of an edge, in the order given, spread evenly from one position to another
# over the tracks that lie outside the blocked intervals {low high}
proc place_edge_pins {edge names from to {blocked {}}} {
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

    set low [expr {min($from, $to) - ($from == $to ? $pitch / 2 : 0)}]
    set high [expr {max($from, $to) + ($from == $to ? $pitch / 2 : 0)}]
    set free {}
    for {set track [expr {int(ceil(($low - $offset) / $pitch))}]} {$offset + $track * $pitch <= $high + 1e-6} {incr track} {
        set along [expr {$offset + $track * $pitch}]
        set open 1
        foreach interval $blocked {
            if {$along >= [lindex $interval 0] && $along <= [lindex $interval 1]} {
                set open 0
                break
            }
        }
        if {$open} {
            lappend free $along
        }
    }
    if {$from > $to} {
        set free [lreverse $free]
    }
    set count [llength $names]
    if {$count > [llength $free]} {
        error "place_edge_pins: $count ports on [llength $free] free tracks of the $edge edge"
    }
    set step [expr {$count > 1 ? double([llength $free] - 1) / ($count - 1) : 0}]

    set index 0
    foreach name $names {
        set along [lindex $free [expr {int(round($index * $step))}]]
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

# the x intervals of a pair of power straps repeated at a pitch, widened by a clearance,
# so that no pin lands on a strap's track
proc strap_intervals {start width spacing pitch limit clearance} {
    set intervals {}
    for {set x $start} {$x < $limit} {set x [expr {$x + $pitch}]} {
        lappend intervals [list [expr {$x - $width / 2 - $clearance}] [expr {$x + 1.5 * $width + $spacing + $clearance}]]
    }
    return $intervals
}
