source flow/scb_top/setup.tcl
source flow/common/clock.tcl
read_db $build/3_place.odb
read_sdc_checked $sdc
set_kit_rc
set_routing_layers -signal $signal_layers -clock $clock_layers
set_kit_dont_use

# the tree builder would put the channels on a macro tree of their own, so their clock
# pins stay off it and are fed by the trunk below
set block [ord::get_db_block]
set channels {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "scb_channel"} {
        lappend channels [$inst getName]
    }
}
set channels [lsort -dictionary $channels]
foreach name $channels {
    [[$block findInst $name] findITerm clk] disconnect
}

# the top's registers get the tree builder's own tree, which balances the gated branches,
# with its buffers kept off the channels
set clock_buffer BUFx12f_ASAP7_75t_L
clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer \
    -sink_clustering_enable -repair_clock_nets -apply_ndr none -obstruction_aware
detailed_placement -max_displacement $displacement

# trunk: from the south pin up the spacing between the columns, with a tap in the south strip
# for the top's tree and one 5 um above each row of channel clock pins. a branch to each channel
# has a repeater halfway.
set die [$block getDieArea]
set centre [expr {[ord::dbu_to_microns [$die xMax]] / 2}]
set port_net [[$block findBTerm clk] getNet]
set register_loads [$port_net getITerms]
foreach iterm $register_loads {
    $iterm disconnect
}

# the trunk drives 80 um spans with two branches on each, so it takes the largest buffer
set clock_buffer BUFx24_ASAP7_75t_L
set south [add_buffer clock_trunk_south $centre 4.0 $port_net]
set rows {}
foreach name $channels {
    set box [[[$block findInst $name] findITerm clk] getBBox]
    dict lappend rows [expr {[ord::dbu_to_microns [$box yMax]] + 5.0}] $name
}
set trunk $south
set index 0
foreach y [lsort -real [dict keys $rows]] {
    set trunk [add_buffer clock_trunk_$index $centre $y $trunk]
    foreach name [dict get $rows $y] {
        set iterm [[$block findInst $name] findITerm clk]
        set x [ord::dbu_to_microns [[$iterm getBBox] xMin]]
        set branch [add_buffer clock_branch_$name [expr {$x < $centre ? $centre - 10.0 : $centre + 10.0}] $y $trunk]
        $iterm connect [add_buffer clock_repeater_$name [expr {($centre + $x) / 2}] $y $branch]
    }
    incr index
}
set clock_buffer BUFx12f_ASAP7_75t_L
foreach iterm $register_loads {
    $iterm connect $south
}

set ::clock_tree_built 1
read_sdc_checked $sdc
estimate_parasitics -placement
report_clock_tree clk

# the top's flops and the channels' flops meet at one mean latency T: each channel pin is
# delayed to T less the channel's own mean, and the top's tree to T, by buffers in front
set file [open build/scb_channel/clock_tree.txt]
set channel_tree [read $file]
close $file
set channel_mean [lindex [dict get $channel_tree slow flops] 2]

proc measure {} {
    upvar channels channels
    set arrivals {}
    foreach name $channels {
        dict set arrivals $name [slow_arrival $name/clk]
    }
    dict set arrivals registers [lindex [dict get [report_clock_tree clk] slow flops] 2]
    return $arrivals
}

set unit 17.0
set arrivals [measure]
set target [dict get $arrivals registers]
foreach name $channels {
    set target [expr {max($target, [dict get $arrivals $name] + $channel_mean)}]
}
for {set pass 0} {$pass < 2} {incr pass} {
    set counts {}
    dict for {name arrival} $arrivals {
        if {$name eq "registers"} {
            set count [expr {int(round(($target - $arrival) / $unit))}]
            add_delay clock_pad_${pass}_registers $register_loads $count
        } else {
            set count [expr {int(round(($target - $channel_mean - $arrival) / $unit))}]
            add_delay clock_pad_${pass}_$name [list [[$block findInst clock_branch_$name] findITerm A]] $count
        }
        dict set counts $name $count
    }
    estimate_parasitics -placement
    set previous $arrivals
    set arrivals [measure]
    set steps {}
    dict for {name count} $counts {
        if {$count > 0} {
            lappend steps [expr {([dict get $arrivals $name] - [dict get $previous $name]) / $count}]
        }
    }
    if {[llength $steps]} {
        set unit [expr {[tcl::mathop::+ {*}$steps] / [llength $steps]}]
    }
}
utl::report [format "clock target %.1f ps, unit %.1f ps" $target $unit]
dict for {name arrival} $arrivals {
    utl::report [format "clock %s: %.1f ps" $name $arrival]
}

# the tree across both levels, with each channel's own figures added to its pin
set summary [report_clock_tree clk]
foreach corner {slow fast} {
    set low [lindex [dict get $summary $corner flops] 1]
    set high [lindex [dict get $summary $corner flops] 3]
    foreach name $channels {
        set vertex [lindex [[get_pins $name/clk] vertices] 0]
        set pin [sta::time_sta_ui [dict get [::clock_arrival::at_vertex $vertex rise] clk $corner]]
        foreach kind {flops macros} {
            set low [expr {min($low, $pin + [lindex [dict get $channel_tree $corner $kind] 1])}]
            set high [expr {max($high, $pin + [lindex [dict get $channel_tree $corner $kind] 3])}]
        }
    }
    utl::report [format "clock clk %s, both levels: min %.1f max %.1f ps, skew %.1f ps" $corner $low $high [expr {$high - $low}]]
}
detailed_placement -max_displacement $displacement
estimate_parasitics -placement

# setup and hold in the functional mode. with the tree's skew, hold repair can reach its
# buffer limit (RSZ-0060); the stage then goes on and the remaining hold shows in its report.
repair_timing -setup -setup_margin 10
if {[catch {repair_timing -hold -hold_margin 10 -max_buffer_percent 30} message]} {
    utl::warn FLW 11 "hold repair stopped: $message"
}
detailed_placement -max_displacement $displacement
optimize_mirroring
check_placement -verbose

global_connect
check_supplies
report_stage 4_1_cts
write_db $build/4_1_cts.odb
