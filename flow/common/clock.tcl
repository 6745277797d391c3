# arrival of the rising clock at a pin at the slow corner, midway between early and late, in ps
proc slow_arrival {pin} {
    sta::worst_slack_cmd max
    set vertex [lindex [[get_pins $pin] vertices] 0]
    sta::time_sta_ui [dict get [::clock_arrival::at_vertex $vertex rise] clk slow]
}

# a clock buffer at x y (um) on the input net, driving a new net of its own name
proc add_buffer {name x y input} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::clock_buffer] $name]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $buffer setPlacementStatus PLACED
    return $output
}

# count buffers in series in front of the loads, placed at the first of them
proc add_delay {name loads count} {
    if {$count < 1} return
    set net [[lindex $loads 0] getNet]
    lassign [[[lindex $loads 0] getInst] getLocation] x y
    for {set index 0} {$index < $count} {incr index} {
        set net [add_buffer ${name}_$index [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $net]
    }
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
    }
}

# the nets of the ungated tree below a net, each as {net arrival {x y}} of its driver
proc clock_tree_nets {root} {
    set tree {}
    set queue [list $root]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set driver {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal]} {
                set driver [$inst getName]
                set location [$inst getLocation]
            } elseif {[string match BUF* [[$inst getMaster] getName]]} {
                # dummy loads of the tree builder drive nothing
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend queue $output
                }
            }
        }
        if {$driver ne ""} {
            lappend tree [list $net [slow_arrival $driver/Y] $location]
        }
    }
    return $tree
}

# arrival of the rising clock at a pin at one corner, in ps
proc clock_time {pin corner {clock clk}} {
    set vertex [lindex [[get_pins $pin] vertices] 0]
    sta::time_sta_ui [dict get [::clock_arrival::at_vertex $vertex rise] $clock $corner]
}

# register clock pins below a clock input, through buffers, clock gates and the test mux
proc clock_leaves {iterm} {
    set leaves {}
    set queue [list $iterm]
    while {[llength $queue]} {
        set pin [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set master [[$pin getInst] getMaster]
        if {[$master isBlock] || ([$master isSequential] && ![string match ICG* [$master getName]])} {
            lappend leaves $pin
            continue
        }
        foreach output [[$pin getInst] getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
            foreach load [[$output getNet] getITerms] {
                if {[$load isInputSignal]} {
                    lappend queue $load
                }
            }
        }
    }
    return $leaves
}

# min, mean and max clock arrival over pins at one corner
proc arrival_figures {pins corner} {
    set times {}
    foreach pin $pins {
        lappend times [clock_time [$pin getName] $corner]
    }
    list [tcl::mathfunc::min {*}$times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
        [tcl::mathfunc::max {*}$times]
}

# clock gates to one drive strength, legalized after. an x1 gate drives the routed wire to its
# tree's root badly: on the channel it gave 212 ps of slew, and its flops came 100 ps later than
# the clock tree stage had estimated.
proc size_clock_gates {master args} {
    set target [[ord::get_db] findMaster $master]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match ICG* [[$inst getMaster] getName]] && [$inst getMaster] ne $target} {
            $inst swapMaster $target
        }
    }
    detailed_placement {*}$args
}
