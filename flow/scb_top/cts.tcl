source flow/scb_top/setup.tcl
source flow/common/clock.tcl
read_db $build/3_place.odb
read_sdc_checked $sdc
set_kit_rc
set_routing_layers -signal $signal_layers -clock $clock_layers
set_kit_dont_use
size_clock_gates ICGx4_ASAP7_75t_R -max_displacement $displacement

# every load comes off the port net. the tree builder would put the channels on a macro tree of
# their own and balance gated branches coarsely, so it only fills in below each branch.
set block [ord::get_db_block]
set port [$block findBTerm clk]
set port_net [$port getNet]
set channels {}
set sinks {}
set flops {}
foreach iterm [$port_net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend channels [$inst getName]
    } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
        lappend flops $iterm
    } else {
        lappend sinks $iterm
    }
    $iterm disconnect
}
set channels [lsort -dictionary $channels]

# trunk. the north row's pins lie 420 um of wire away and must see the clock early enough for the
# channel's own insertion behind them, which LVT buffers miss, so the path is SLVT.
set box [$port getBBox]
set trunk_x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
set clock_buffer BUFx24_ASAP7_75t_SL
set taps [list [list 4.0 [add_buffer clock_trunk_south $trunk_x 4.0 $port_net]]]
set rows {}
foreach name $channels {
    set box [[[$block findInst $name] findITerm clk] getBBox]
    dict lappend rows [expr {[ord::dbu_to_microns [$box yMax]] + 5.0}] $name
}
set index 0
foreach y [lsort -real [dict keys $rows]] {
    lappend taps [list $y [add_buffer clock_trunk_$index $trunk_x $y [lindex $taps end 1]]]
    incr index
}

# channel branches. the repeater stands right above the pin, because the pin loads 15 fF and a
# repeater halfway would leave tens of um of wire in front of it.
foreach tap [lrange $taps 1 end] {
    lassign $tap y trunk
    foreach name [dict get $rows $y] {
        set iterm [[$block findInst $name] findITerm clk]
        set x [ord::dbu_to_microns [[$iterm getBBox] xMin]]
        set branch [add_buffer clock_branch_$name [expr {$x < $trunk_x ? $trunk_x - 10.0 : $trunk_x + 10.0}] $y $trunk]
        $iterm connect [add_buffer clock_repeater_$name $x $y $branch]
    }
}

# register branches
proc nearest_tap {y} {
    set best 0
    set index 0
    foreach tap $::taps {
        if {abs([lindex $tap 0] - $y) < abs([lindex $::taps $best 0] - $y)} {
            set best $index
        }
        incr index
    }
    return $best
}

proc location {inst} {
    lmap value [$inst getLocation] {ord::dbu_to_microns $value}
}

# instance names for new cells, from hierarchical names with escaped brackets
proc label {name} {
    string map {/ _ . _ \\ {} [ _ ] _} $name
}

set branches {}
set test_branches {}
foreach iterm $sinks {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isSequential]} {
        lappend test_branches [$inst getName]
    }
    dict set branches [$inst getName] [list $iterm [clock_leaves $iterm] [location $inst]]
}

# ungated flop groups. each group buffer hangs on the port net until its drop is built.
set clock_buffer BUFx12f_ASAP7_75t_L
set groups {}
foreach iterm $flops {
    lassign [location [$iterm getInst]] x y
    set side [expr {$x < $trunk_x ? "west" : "east"}]
    dict lappend groups [nearest_tap $y]_${side}_[expr {int(abs($x - $trunk_x) / 50.0)}] $iterm
}
dict for {key members} $groups {
    set xs {}
    set ys {}
    foreach iterm $members {
        lassign [location [$iterm getInst]] x y
        lappend xs $x
        lappend ys $y
    }
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set net [add_buffer clock_group_$key $x $y $port_net]
    foreach iterm $members {
        $iterm connect $net
    }
    dict set branches clock_group_$key [list [[$block findInst clock_group_$key] findITerm A] $members [list $x $y]]
}

# feeders: roots beside every tap, spines of repeaters 50 um apart at the tap's height, and a
# drop for the branches within 20 um of each other
set pitch 50.0
set drops {}
set spine_roots {}
dict for {name branch} $branches {
    lassign [lindex $branch 2] x y
    set tap [nearest_tap $y]
    dict lappend drops $tap,[expr {$x < $trunk_x ? "west" : "east"}] [list [expr {abs($x - $trunk_x)}] $name]
}
dict for {key members} $drops {
    lassign [split $key ,] tap side
    set y [lindex $taps $tap 0]
    set direction [expr {$side eq "west" ? -1 : 1}]
    set spine [list [add_buffer clock_root_${tap}_$side [expr {$trunk_x + 4.0 * $direction}] $y [lindex $taps $tap 1]]]
    foreach member $members {
        dict set spine_roots [lindex $member 1] clock_root_${tap}_$side
    }
    set clusters {}
    foreach member [lsort -real -index 0 $members] {
        lassign $member distance name
        if {[llength $clusters] && $distance - [lindex $clusters end 0] <= 20.0} {
            lset clusters end 1 [concat [lindex $clusters end 1] [list $name]]
            lset clusters end 2 [concat [lindex $clusters end 2] $distance]
        } else {
            lappend clusters [list $distance [list $name] [list $distance]]
        }
    }
    set index 0
    foreach cluster $clusters {
        lassign $cluster nearest names distances
        set distance [expr {[tcl::mathop::+ {*}$distances] / [llength $distances]}]
        set stop [expr {int($distance / $pitch)}]
        while {[llength $spine] <= $stop} {
            set stop_x [expr {$trunk_x + $direction * $pitch * [llength $spine]}]
            lappend spine [add_buffer clock_spine_${tap}_${side}_[llength $spine] $stop_x $y [lindex $spine end]]
        }
        set drop [add_buffer clock_drop_${tap}_${side}_$index [expr {$trunk_x + $direction * $distance}] $y [lindex $spine $stop]]
        foreach name $names {
            set input [lindex [dict get $branches $name] 0]
            $input disconnect
            $input connect $drop
        }
        incr index
    }
}

# the port net and the feeders run up to 83 um beside signal wires. at the default spacing their
# coupling makes the routed trunk far slower than the placement estimate, and one free track each
# side keeps it at the estimate (runs/channel_clock_tree.rst, "Feeder spacing")
create_ndr -name clock_feeder -spacing {M2 0.054 M3 0.054 M4 0.072 M5 0.072 M6 0.096 M7 0.096}
set feeder_rule [$block findNonDefaultRule clock_feeder]
foreach net [$block getNets] {
    if {[regexp {^(clk|clock_(trunk|root|spine|branch|repeater)_.*_net)$} [$net getName]]} {
        $net setNonDefaultRule $feeder_rule
    }
}

# wide gates. the tree builder spreads the registers of a gate that spans a channel widely, so
# its registers are split by band and 60 um of x, each part behind a buffer.
set parts {}
dict for {name branch} $branches {
    lassign $branch input leaves
    if {$name in $test_branches} continue
    set xs [lmap leaf $leaves {lindex [location [$leaf getInst]] 0}]
    set ys [lmap leaf $leaves {lindex [location [$leaf getInst]] 1}]
    if {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) <= 60.0} continue
    set clusters {}
    foreach leaf $leaves {
        lassign [location [$leaf getInst]] x y
        dict lappend clusters [nearest_tap $y]_[expr {int($x / 60.0)}] $leaf
    }
    if {[dict size $clusters] < 2} continue
    set label [label $name]
    set inst [$block findInst $name]
    set gated_net [[lindex $leaves 0] getNet]
    set fan [add_buffer clock_fan_$label {*}[location $inst] $gated_net]
    set index 0
    dict for {key members} $clusters {
        set x [expr {[tcl::mathop::+ {*}[lmap leaf $members {lindex [location [$leaf getInst]] 0}]] / [llength $members]}]
        set y [expr {[tcl::mathop::+ {*}[lmap leaf $members {lindex [location [$leaf getInst]] 1}]] / [llength $members]}]
        set net [add_buffer clock_part_${label}_$index $x $y $fan]
        foreach leaf $members {
            $leaf disconnect
            $leaf connect $net
        }
        dict lappend parts $name [list [[$block findInst clock_part_${label}_$index] findITerm A] $members]
        incr index
    }
}

# trees below the groups, the gates, the parts and the mux
set tree_nets {}
dict for {name branch} $branches {
    foreach leaf [lindex $branch 1] {
        lappend tree_nets [[$leaf getNet] getName]
    }
}
# names with escaped brackets go in as plain words, since braces would become part of the name
set tree_nets [lsort -unique $tree_nets]
clock_tree_synthesis -clk_nets [join $tree_nets] -root_buf $clock_buffer -buf_list $clock_buffer \
    -sink_clustering_enable -repair_clock_nets -apply_ndr none -obstruction_aware
detailed_placement -max_displacement $displacement

set ::clock_tree_built 1
read_sdc_checked $sdc
estimate_parasitics -placement
report_clock_tree clk

# padding. a channel pin counts with the centre of the channel's own spread, and the mux branch
# is timed with test_mode at 1, where it carries clk to the ring node.
set file [open $channel_build/clock_tree.txt]
set channel_tree [read $file]
close $file
proc channel_range {corner} {
    set kinds {flops macros}
    list [tcl::mathfunc::min {*}[lmap kind $kinds {lindex [dict get $::channel_tree $corner $kind] 1}]] \
        [tcl::mathfunc::max {*}[lmap kind $kinds {lindex [dict get $::channel_tree $corner $kind] 3}]]
}
lassign [channel_range slow] channel_low channel_high
set channel_centre [expr {($channel_low + $channel_high) / 2}]

proc set_test_mode {value} {
    unset_case_analysis [get_ports test_mode]
    set_case_analysis $value [get_ports test_mode]
    sta::worst_slack_cmd max
}

# branch figures at one corner
proc branch_figures {corner} {
    global branches test_branches channels block
    sta::worst_slack_cmd max
    set figures {}
    dict for {name branch} $branches {
        if {$name ni $test_branches} {
            dict set figures $name [arrival_figures [lindex $branch 1] $corner]
        }
    }
    foreach name $channels {
        dict set figures $name [arrival_figures [list [[$block findInst $name] findITerm clk]] $corner]
    }
    set_test_mode 1
    foreach name $test_branches {
        dict set figures $name [arrival_figures [lindex [dict get $branches $name] 1] $corner]
    }
    set_test_mode 0
    return $figures
}

proc measure {} {
    global channels channel_centre
    set arrivals {}
    dict for {name figures} [branch_figures slow] {
        lassign $figures low mean high
        if {$name in $channels} {
            dict set arrivals $name [expr {$mean + $channel_centre}]
        } else {
            dict set arrivals $name [expr {($low + $high) / 2}]
        }
    }
    return $arrivals
}

proc pad_input {name} {
    global branches block
    if {[dict exists $branches $name]} {
        return [lindex [dict get $branches $name] 0]
    }
    [$block findInst clock_branch_$name] findITerm A
}

# parts of each wide gate to its latest part
set clock_buffer BUFx4f_ASAP7_75t_L
for {set pass 0} {$pass < 2} {incr pass} {
    sta::worst_slack_cmd max
    dict for {name members} $parts {
        set middles {}
        foreach part $members {
            lassign [arrival_figures [lindex $part 1] slow] low mean high
            lappend middles [expr {($low + $high) / 2}]
        }
        set latest [tcl::mathfunc::max {*}$middles]
        set index 0
        foreach part $members middle $middles {
            set label [label $name]_$index
            set count [expr {int(round(($latest - $middle) / 15.0))}]
            add_delay clock_part_pad_${pass}_$label [list [lindex $part 0]] $count
            incr index
        }
        if {$pass == 1} {
            utl::report [format "clock parts %s: %s ps" $name [join [lmap middle $middles {format %.1f $middle}]]]
        }
    }
    estimate_parasitics -placement
}

# branches to the middle of the window that the 595 ps cap and the 100 ps skew limit leave. the
# first pass fills 85% of each gap with an assumed step, so that no branch overshoots.
set limit 595.0
set skew_limit 100.0
set target [expr {$limit - $skew_limit / 2}]
set clock_buffer BUFx4f_ASAP7_75t_L
set arrivals [measure]
utl::report [format "clock padding start: means %.1f to %.1f ps, target %.1f ps" \
    [tcl::mathfunc::min {*}[dict values $arrivals]] [tcl::mathfunc::max {*}[dict values $arrivals]] $target]
set units {}
dict for {name arrival} $arrivals {
    dict set units $name 15.0
}

# channels to the latest channel pin, since no pad can make a pin earlier
set channel_target $target
foreach name $channels {
    set channel_target [expr {max($channel_target, [dict get $arrivals $name])}]
}

# branches with registers at the die's data ports to 575 ps, below the neighbours' 595 ps
# (Plan, "Clock tree"); they are found from the paths that start or end at those ports
set port_target 575.0
set port_registers {}
foreach {direction patterns} {from {obs_* exp_valid* exp_header* exp_signature* trace_ready}
        to {exp_ready* trace_valid trace_data* status_*}} {
    foreach end [find_timing_paths -$direction [get_ports $patterns] -path_delay max \
            -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set pin [expr {$direction eq "from" ? [$end pin] : [[[$end path] start_path] pin]}]
        dict set port_registers [string map {\\ {}} [get_full_name [get_cells -of_objects $pin]]] 1
    }
}
set port_branches {}
dict for {name branch} $branches {
    foreach leaf [lindex $branch 1] {
        if {[dict exists $port_registers [string map {\\ {}} [[$leaf getInst] getName]]]} {
            lappend port_branches $name
            break
        }
    }
}
utl::report "clock: [dict size $port_registers] port registers in [llength $port_branches] branches"
set arrivals [measure]
proc branch_target {name} {
    global channels channel_target port_branches port_target target
    if {$name in $channels} {
        return $channel_target
    }
    expr {$name in $port_branches ? $port_target : $target}
}

proc pad_pass {pass} {
    global arrivals units reserve channels target
    set counts {}
    dict for {name arrival} $arrivals {
        set gap [expr {[branch_target $name] - $arrival}]
        if {$pass == 0} {
            set count [expr {int(floor(0.85 * $gap / [dict get $units $name]))}]
        } elseif {$name in $channels} {
            set count [expr {int(floor(($gap - $reserve) / [dict get $units $name]))}]
        } else {
            set count [expr {int(round(($gap - $reserve) / [dict get $units $name]))}]
        }
        set ::clock_buffer [expr {$name in $channels ? "BUFx4f_ASAP7_75t_SL" : "BUFx4f_ASAP7_75t_L"}]
        add_delay clock_pad_${pass}_[label $name] [list [pad_input $name]] $count
        dict set counts $name $count
    }
    estimate_parasitics -placement
    set previous $arrivals
    set arrivals [measure]
    dict for {name count} $counts {
        if {$count > 0} {
            dict set units $name [expr {max(5.0, ([dict get $arrivals $name] - [dict get $previous $name]) / $count)}]
        }
    }
    utl::report [format "clock padding pass %d: %d buffers, means %.1f to %.1f ps, target %.1f ps" \
        $pass [tcl::mathop::+ 0 {*}[lmap count [dict values $counts] {expr {max($count, 0)}}]] \
        [tcl::mathfunc::min {*}[dict values $arrivals]] [tcl::mathfunc::max {*}[dict values $arrivals]] $target]
}

# a later tap in place of padding chains: each spine's root takes a delay chain of its own that
# all its register branches share, as long as 85% of the smallest gap among them. the branches
# then pad only the rest.
set shared 0
set gaps {}
dict for {name root} $spine_roots {
    if {[dict exists $arrivals $name]} {
        set gap [expr {[branch_target $name] - [dict get $arrivals $name]}]
        if {![dict exists $gaps $root] || $gap < [dict get $gaps $root]} {
            dict set gaps $root $gap
        }
    }
}
set clock_buffer BUFx4f_ASAP7_75t_L
dict for {root gap} $gaps {
    set count [expr {int(floor(0.85 * $gap / 15.0))}]
    add_delay clock_shared_[label $root] [list [[$block findInst $root] findITerm A]] $count
    incr shared [expr {max($count, 0)}]
}
estimate_parasitics -placement
set arrivals [measure]
utl::report [format "clock shared delay: %d buffers at %d spine roots, means %.1f to %.1f ps" \
    $shared [dict size $gaps] [tcl::mathfunc::min {*}[dict values $arrivals]] [tcl::mathfunc::max {*}[dict values $arrivals]]]

# legalizing spreads the chains by a few ps, so the passes before it stop short. the channel
# pads are SLVT like the trunk, which keeps the rows together at the fast corner.
set reserve 6.0
for {set pass 0} {$pass < 3} {incr pass} {
    pad_pass $pass
}
set reserve 0.0
for {set pass 3} {$pass < 5} {incr pass} {
    detailed_placement -max_displacement $displacement
    estimate_parasitics -placement
    set arrivals [measure]
    pad_pass $pass
}
detailed_placement -max_displacement $displacement
estimate_parasitics -placement

# trim: the chains placed at one point before legalizing read short, so long chains overshoot
# once spread. a branch more than 6 ps past its target loses pads from its chain, at least one,
# as many as its unit delay covers.
proc remove_pad {inst} {
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] ne $inst} {
            $iterm disconnect
            $iterm connect $input
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}
for {set trim 0} {$trim < 2} {incr trim} {
    set arrivals [measure]
    set pads {}
    foreach inst [$block getInsts] {
        if {[regexp {^clock_pad_\d+_(.*)_\d+$} [$inst getName] -> key]} {
            dict lappend pads $key $inst
        }
    }
    set removed 0
    dict for {name arrival} $arrivals {
        if {$name in $channels || ![dict exists $pads [label $name]]} continue
        set over [expr {$arrival - [branch_target $name]}]
        if {$over <= 6.0} continue
        set count [expr {max(1, int(round($over / [dict get $units $name])))}]
        foreach inst [lrange [dict get $pads [label $name]] 0 [expr {$count - 1}]] {
            remove_pad $inst
            incr removed
        }
    }
    utl::report "clock trim $trim: $removed pads removed"
    if {!$removed} break
    detailed_placement -max_displacement $displacement
    estimate_parasitics -placement
}

# channel trim: a smaller repeater, one size at a time, up to 2 ps past the target. a new master
# drops the parasitics of its nets (EST-0104 in repair), so they are estimated again.
set arrivals [measure]
foreach name $channels {
    set repeater [$block findInst clock_repeater_$name]
    foreach size {BUFx16f BUFx12f BUFx10 BUFx8 BUFx6f} {
        if {[dict get $arrivals $name] > $channel_target - 2.0} break
        set previous [$repeater getMaster]
        $repeater swapMaster [[ord::get_db] findMaster ${size}_ASAP7_75t_SL]
        estimate_parasitics -placement
        sta::worst_slack_cmd max
        set arrival [expr {[clock_time $name/clk slow] + $channel_centre}]
        if {$arrival > $channel_target + 2.0} {
            $repeater swapMaster $previous
            estimate_parasitics -placement
            break
        }
        dict set arrivals $name $arrival
    }
}
utl::report [format "clock channel pins: %s ps, target %.1f ps" \
    [join [lmap name $channels {format %.1f [expr {[dict get $arrivals $name] - $channel_centre}]}]] [expr {$channel_target - $channel_centre}]]
set clock_buffer BUFx12f_ASAP7_75t_L
set counts {}
foreach inst [$block getInsts] {
    if {[regexp {^clock_(pad|shared|part_pad)_} [$inst getName] -> kind]} {
        dict incr counts $kind
    }
}
utl::report "clock padding buffers: [dict get [dict merge {pad 0 shared 0 part_pad 0} $counts] pad] in branches, [dict get [dict merge {pad 0 shared 0 part_pad 0} $counts] shared] shared, [dict get [dict merge {pad 0 shared 0 part_pad 0} $counts] part_pad] between the parts of wide gates"

# figures by branch and across both levels
proc report_branches {} {
    global channels
    set report {}
    foreach corner {slow fast} {
        dict for {name figures} [branch_figures $corner] {
            dict lappend report $name $corner {*}$figures
        }
    }
    dict for {name figures} $report {
        utl::report [format "clock branch %s: %s %.1f %.1f %.1f, %s %.1f %.1f %.1f ps" $name {*}$figures]
    }
}

proc report_both_levels {label} {
    global channels block
    set summary [report_clock_tree clk]
    foreach corner {slow fast} {
        lassign [dict get $summary $corner flops] count top_low mean top_high
        set pins [arrival_figures [lmap name $channels {[$block findInst $name] findITerm clk}] $corner]
        lassign [channel_range $corner] inside_low inside_high
        set low [expr {min($top_low, [lindex $pins 0] + $inside_low)}]
        set high [expr {max($top_high, [lindex $pins 2] + $inside_high)}]
        utl::report [format "clock clk %s %s: top flops %.1f to %.1f ps, channel pins %.1f to %.1f ps, both levels %.1f to %.1f ps, skew %.1f ps" \
            $label $corner $top_low $top_high [lindex $pins 0] [lindex $pins 2] $low $high [expr {$high - $low}]]
    }
}

report_branches
report_both_levels func
set_test_mode 1
report_both_levels test
set_test_mode 0

# setup and hold in the functional mode
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1
repair_timing -setup -setup_margin 10
repair_hold -hold_margin 10 -max_buffer_percent 30
detailed_placement -max_displacement $displacement
# mirroring on one thread, since with more its choice between equal flips follows the thread
# count
set_thread_count 1
optimize_mirroring
set_thread_count $::env(THREADS)
check_placement -verbose

global_connect
check_supplies
report_stage 4_1_cts
write_db $build/4_1_cts.odb
