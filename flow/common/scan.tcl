# every DFFHQNx* becomes an SDFHx1 of the same flavour. both drive QN with the
# inverse of D, so the data path keeps its polarity and only the chain inverts.
# the new cell takes over the old name, so register names still match the netlist.
# until the chains are stitched, each scan input is tied to its own flop's QN,
# so that no pin floats and the placer sees no wiring that the chains will not have.
proc swap_scan_flops {enable_port} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set enable [[$block findBTerm $enable_port] getNet]

    set flops {}
    foreach inst [$block getInsts] {
        if {[regexp {^DFFHQNx[0-9]_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> vt]} {
            lappend flops $inst $vt
        }
    }

    foreach {inst vt} $flops {
        set name [$inst getName]
        set master [$db findMaster SDFHx1_ASAP7_75t_$vt]
        set scan [odb::dbInst_create $block $master ${name}_scan]
        foreach pin {D CLK QN} {
            set net [[$inst findITerm $pin] getNet]
            if {$net ne "NULL"} {
                [$scan findITerm $pin] connect $net
            }
        }
        [$scan findITerm SE] connect $enable
        set output [[$scan findITerm QN] getNet]
        if {$output ne "NULL"} {
            [$scan findITerm SI] connect $output
        }
        odb::dbInst_destroy $inst
        $scan rename $name
    }

    utl::report "swapped [expr {[llength $flops] / 2}] flops to SDFHx1"
    return [expr {[llength $flops] / 2}]
}

proc flop_location {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# the flop that a synchronizer's first stage feeds, through inverters and buffers
proc next_stage {inst} {
    set nets [list [[$inst findITerm QN] getNet]]
    for {set depth 0} {$depth < 4} {incr depth} {
        set through {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                set load [$iterm getInst]
                set master [[$load getMaster] getName]
                if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "D"} {
                    return $load
                }
                if {[regexp {^(INV|BUF)} $master]} {
                    lappend through [[$load findITerm Y] getNet]
                }
            }
        }
        set nets $through
    }
    utl::error FLW 10 "[$inst getName]: no second stage found"
}

# units of one flop, or a first stage with its second stage so that they stay neighbours
proc scan_units {} {
    set block [ord::get_db_block]
    set flops {}
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            dict set flops [$inst getName] $inst
        }
    }
    set paired {}
    set units {}
    foreach name [lsort [dict keys $flops]] {
        if {![string match *first_stage_reg $name]} continue
        set second [next_stage [dict get $flops $name]]
        lassign [flop_location [dict get $flops $name]] x y
        lappend units [list $x $y 2 [list $name [$second getName]]]
        lappend paired $name [$second getName]
    }
    foreach name [lsort [dict keys $flops]] {
        if {$name in $paired} continue
        lassign [flop_location [dict get $flops $name]] x y
        lappend units [list $x $y 1 [list $name]]
    }
    return $units
}

# recursive bisection into count parts of equal weight, across the longer side each time
proc split_units {units count} {
    if {$count == 1} {
        return [list $units]
    }
    set xs [lmap unit $units {lindex $unit 0}]
    set ys [lmap unit $units {lindex $unit 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 0 : 1}]
    set units [lsort -integer -index $axis [lsort -integer -index [expr {1 - $axis}] [lsort -index 3 $units]]]

    set total 0
    foreach unit $units { incr total [lindex $unit 2] }
    set low_count [expr {$count / 2}]
    set target [expr {double($total) * $low_count / $count}]
    set weight 0
    set cut 0
    foreach unit $units {
        if {$weight + [lindex $unit 2] / 2.0 > $target} break
        incr weight [lindex $unit 2]
        incr cut
    }
    concat [split_units [lrange $units 0 [expr {$cut - 1}]] $low_count] \
        [split_units [lrange $units $cut end] [expr {$count - $low_count}]]
}

# nearest neighbour from the scan input pin; ties go to the lower name
proc order_units {units start} {
    lassign $start x y
    set order {}
    while {[llength $units]} {
        set best -1
        set best_distance 0
        set index 0
        foreach unit $units {
            set distance [expr {abs([lindex $unit 0] - $x) + abs([lindex $unit 1] - $y)}]
            if {$best < 0 || $distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        set unit [lindex $units $best]
        set units [lreplace $units $best $best]
        lassign $unit x y
        lappend order {*}[lindex $unit 3]
    }
    return $order
}

proc pin_location {bterm} {
    set box [$bterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# chains of flop names by location; chain c gets the part nearest its scan_in[c] pin
proc order_scan_chains {count} {
    set block [ord::get_db_block]
    set parts [split_units [scan_units] $count]
    set chains {}
    for {set chain 0} {$chain < $count} {incr chain} {
        set start [pin_location [$block findBTerm scan_in\[$chain\]]]
        set best -1
        set index 0
        foreach part $parts {
            set sum_x 0.0
            set sum_y 0.0
            foreach unit $part {
                set sum_x [expr {$sum_x + [lindex $unit 0]}]
                set sum_y [expr {$sum_y + [lindex $unit 1]}]
            }
            set distance [expr {abs($sum_x / [llength $part] - [lindex $start 0]) \
                + abs($sum_y / [llength $part] - [lindex $start 1])}]
            if {$best < 0 || $distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        lappend chains [order_units [lindex $parts $best] $start]
        set parts [lreplace $parts $best $best]
    }
    return $chains
}

proc read_scan_chains {file} {
    set chains {}
    set channel [open $file]
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^chain (\d+)} $line -> chain]} {
            lappend chains {}
        } elseif {[regexp {^\s+(\S+)$} $line -> name]} {
            lset chains end [concat [lindex $chains end] [list $name]]
        }
    }
    close $channel
    return $chains
}

# chain c runs from scan_in[c] through SI and QN of each flop to scan_out[c]. every
# SDFHx1 inverts, so scan_out[c] gives the scan_in[c] bit inverted when the chain length is odd.
proc stitch_scan_chains {chains file} {
    set block [ord::get_db_block]
    set report [open $file w]
    set chain 0
    foreach names $chains {
        set input [$block findBTerm scan_in\[$chain\]]
        set net [$input getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block [$input getName]]
            $input connect $net
        }
        foreach name $names {
            set inst [$block findInst $name]
            set scan_input [$inst findITerm SI]
            $scan_input disconnect
            $scan_input connect $net
            set net [[$inst findITerm QN] getNet]
        }

        # the RTL ties scan_out low through a buffer, which now takes the chain instead.
        # it is rewired rather than removed, because the placer's timing mode still refers to it.
        set output [$block findBTerm scan_out\[$chain\]]
        set buffer {}
        foreach iterm [[$output getNet] getITerms] {
            if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                set buffer [$iterm getInst]
            }
        }
        if {$buffer ne ""} {
            [$buffer findITerm A] disconnect
            [$buffer findITerm A] connect $net
        } else {
            $output disconnect
            $output connect $net
        }

        set parity [expr {[llength $names] % 2 ? "inverted" : "true"}]
        puts $report "chain $chain scan_in\[$chain\] scan_out\[$chain\] length [llength $names] output $parity"
        foreach name $names {
            puts $report "    $name"
        }
        incr chain
    }
    close $report
    utl::report "stitched $chain chains of [join [lmap names $chains {llength $names}] {, }] flops"
}
