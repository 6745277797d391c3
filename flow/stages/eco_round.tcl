source flow/$::env(LEVEL)/setup.tcl
set step $::env(STEP)
set source $::env(SOURCE)
set target $::env(TARGET)
read_db $build/$source.odb
set ::clock_tree_built 1
set_kit_rc
set_routing_layers -signal $signal_layers -clock $clock_layers
set_kit_dont_use

# later rounds on the routed database, each timed by the last extraction. only the nets that a
# round touches are routed again, since a full reroute moves the worst slack (runs/eco_rounds.rst).
# a moved clock buffer keeps its old parasitics until routed, so the clock changes come first and
# the repairs follow in rounds of their own.
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $build/$source.spef
}

# the port budgets count from the register nearest the mean clock arrival, which the constraints
# pick when they are read, so they are read after the extraction (runs/port_strip.rst)
read_sdc_checked [expr {$step eq "shift" ? $shift_sdc : $sdc}]
report_stage ${target}_start

set block [ord::get_db_block]
set routed {}
foreach inst [$block getInsts] {
    dict set routed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set fillers {}
foreach vt $vt_list {
    lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}

# the scan enable as a tree. repair alone strings repeaters along one steiner tree over the die,
# and the channels' views hold their scan enables by case analysis, so the top cannot see that
# delay (runs/scan_enable.rst). every buffer behind the pin goes before the incremental route
# starts, since removing them inside it stops it on GRT-0703, and the pin's net is routed again
proc remove_enable_buffers {port} {
    set block [ord::get_db_block]
    set buffers {}
    set queue [list [[$block findBTerm $port] getNet]]
    while {[llength $queue]} {
        set net [lindex $queue end]
        set queue [lrange $queue 0 end-1]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
            lappend buffers [$inst getName]
            lappend queue [[$inst findITerm Y] getNet]
        }
    }
    if {[llength $buffers]} {
        remove_buffers {*}$buffers
    }
    set net [[$block findBTerm $port] getNet]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    $net clearGuides
    utl::report "$::target: $port, [llength $buffers] buffers removed"
}

# the loads are split at the median of the wider side into groups of 16, then 8 a level, each
# driven from its centre
proc build_enable_tree {port} {
    set block [ord::get_db_block]
    set net [[$block findBTerm $port] getNet]
    set level 0
    set size 16
    while {1} {
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lassign [$iterm getAvgXY] found x y
                lappend loads [list $x $y $iterm]
            }
        }
        set groups [split_loads $loads $size]
        set cell [expr {$level == 0 ? "BUFx4f_ASAP7_75t_R" : "BUFx12f_ASAP7_75t_R"}]
        set index 0
        foreach group $groups {
            set pins {}
            set sum_x 0
            set sum_y 0
            foreach load $group {
                lassign $load x y iterm
                lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
                incr sum_x $x
                incr sum_y $y
            }
            set label ${port}_tree_${level}_$index
            insert_buffer -buffer_cell $cell -load_pins $pins -buffer_name $label -net_name ${label}_net \
                -location [list [ord::dbu_to_microns [expr {$sum_x / [llength $group]}]] [ord::dbu_to_microns [expr {$sum_y / [llength $group]}]]]
            incr index
        }
        utl::report "$::target: $port tree level $level, [llength $loads] loads in $index groups"
        incr level
        set size 8
        if {$index == 1} break
    }
}

proc split_loads {loads size} {
    if {[llength $loads] <= $size} {
        return [list $loads]
    }
    set xs [lmap load $loads {lindex $load 0}]
    set ys [lmap load $loads {lindex $load 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lsort -integer -index $axis $loads]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_loads [lrange $sorted 0 [expr {$half - 1}]] $size] [split_loads [lrange $sorted $half end] $size]]
}

remove_fillers
set_global_routing_layer_adjustment $signal_layers 0.15
set enable_tree [expr {$design eq "scb_top" && $step eq "func" && ![llength [get_cells -quiet scan_en_tree_*]]}]
if {$enable_tree} {
    remove_enable_buffers scan_en
}
global_route -start_incremental

if {$step eq "clock"} {
    # useful skew: clock gates whose enable arrives late get their clock one buffer later
    if {[file exists flow/$design/eco.tcl]} {
        source flow/$design/eco.tcl
        foreach pin $eco_late_clock_pins {
            set load [get_pins $pin]
            insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins $load \
                -buffer_name late_clock_[string map {. _ / _ [ _ ] _} $pin] -net_name late_clock_[string map {. _ / _ [ _ ] _} $pin]_net
        }
    }

    # clock leaves whose buffer stands far from its registers. the tree builder can leave a leaf
    # buffer at the branch point of its level, and the routed leaf then reads far more slew than
    # the placement estimate. a leaf over 45 ps whose buffer is more than 8 um from the centre of
    # its registers gets the buffer moved there, so the long wire feeds one buffer input instead
    # of the registers
    proc drives_net {inst} {
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                return 1
            }
        }
        return 0
    }
    set moved 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver {}
        set loads {}
        set others 0
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
                lappend loads $iterm
            } elseif {![drives_net [$iterm getInst]]} {
                # a dummy load of the tree builder stays where it is
                continue
            } else {
                incr others
            }
        }
        # leaves only: a net that also feeds buffers or gates is a branch
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]] || ![llength $loads] || $others} continue
        set worst 0.0
        set sum_x 0
        set sum_y 0
        foreach iterm $loads {
            set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
            lassign [[$iterm getInst] getLocation] x y
            incr sum_x $x
            incr sum_y $y
        }
        if {$worst <= 45.0} continue
        set x [expr {$sum_x / [llength $loads]}]
        set y [expr {$sum_y / [llength $loads]}]
        lassign [$driver getLocation] driver_x driver_y
        set distance [ord::dbu_to_microns [expr {abs($x - $driver_x) + abs($y - $driver_y)}]]
        if {$distance <= 8.0} {
            utl::report [format "$target: clock leaf %s at %.1f ps, buffer %.1f um from its registers, left" [$net getName] $worst $distance]
            continue
        }
        $driver setLocation $x $y
        utl::report [format "$target: clock leaf %s at %.1f ps, buffer moved %.1f um to its %d registers" \
            [$net getName] $worst $distance [llength $loads]]
        incr moved
    }
    utl::report "$target: $moved clock leaf buffers moved"
}

# the channel's timing views hold its setup and hold at a sharp input edge and bound no input
# slew, so the top's repair never sees a slow edge at a channel pin, which flat timing reads inside
# the channel (runs/port_strip.rst). every channel input whose edge is over 60 ps gets, at the pin,
# the BUFx4 that the channel's own constraints assume there
proc buffer_channel_inputs {limit} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne "scb_channel"} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} continue
            set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            if {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) <= $limit} continue
            lassign [$iterm getAvgXY] found x y
            set label channel_input_[string map {. _ / _ [ _ ] _} [get_full_name $pin]]
            insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins $pin -buffer_name $label -net_name ${label}_net \
                -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
            incr count
        }
    }
    utl::report "$::target: $count channel inputs over $limit ps buffered at the pin"
}

# scan_en and test_mode are held by case analysis in the functional mode, which hides their
# nets from repair, so slew is repaired with the case analysis lifted
proc repair_design_lifted {} {
    unset_case_analysis [get_ports {scan_en test_mode}]
    repair_design -slew_margin 20 -cap_margin 10
    set_case_analysis 0 [get_ports {scan_en test_mode}]
}

# the channels' reset input keeps 30 ps in hand. behind rst_n the channel's hold buffers and
# clock are held in its view without derates, which flat timing applies (runs/tie_cells.rst).
# with propagated clocks a max delay of one period times exactly as the clock does, and the
# round's own reports use it too
proc top_setup_margins {} {
    set_max_delay 970 -to [get_pins u_channel_*/rst_n]
    # the scan outputs keep 30 ps in hand for the same reason (runs/scan_enable.rst)
    set_output_delay {*}[at_mean_arrival clk] -max 430 [get_ports scan_out*]
}

# functional mode: slew, setup and hold, with the margins of the first round
if {$step eq "func"} {
    if {$design eq "scb_top"} {
        top_setup_margins
        if {$enable_tree} {
            build_enable_tree scan_en
        }
    }
    buffer_channel_inputs 60.0
    repair_design_lifted
    repair_timing -setup -setup_margin 10
    repair_hold -hold_margin 8 -max_buffer_percent 10
}

# shift mode: hold alone with the delay cells, since setup has the 10 ns shift period. no
# repair_design here: on the channel it stopped on RSZ-0074 at a net of the previous round
proc repair_hold_routed {margin percent} {
    set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
    unset_dont_use $delay_cells
    repair_timing -hold -hold_margin $margin -max_buffer_percent $percent
    set_dont_use $delay_cells
}
if {$step eq "shift"} {
    repair_hold_routed 5 5
}

# slew once more, on the extraction of every net, since the func round times its new buffers by
# the placement estimate (runs/eco_rounds.rst). scan enable pins over 90% of the 320 ps limit on
# the extraction get a repeater of their own, half way from their driver, because repair_design
# reads its own estimate of nets that it has not touched
proc split_slow_enables {limit} {
    set block [ord::get_db_block]
    unset_case_analysis [get_ports {scan_en test_mode}]
    sta::worst_slack_cmd max
    set groups {}
    foreach pin [get_pins */SE] {
        if {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) > $limit} {
            dict lappend groups [get_full_name [get_nets -of_objects $pin]] $pin
        }
    }
    set index 0
    dict for {net pins} $groups {
        set driver [[[$block findNet $net] getFirstOutput] getInst]
        lassign [$driver getLocation] driver_x driver_y
        set sum_x 0
        set sum_y 0
        foreach pin $pins {
            lassign [[$block findInst [get_full_name [get_cells -of_objects $pin]]] getLocation] x y
            incr sum_x $x
            incr sum_y $y
        }
        set x [expr {($driver_x + $sum_x / [llength $pins]) / 2}]
        set y [expr {($driver_y + $sum_y / [llength $pins]) / 2}]
        insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -load_pins $pins -buffer_name enable_repeater_$index \
            -net_name enable_repeater_${index}_net -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
        utl::report "$::target: [llength $pins] SE pins of $net behind enable_repeater_$index"
        incr index
    }
    set_case_analysis 0 [get_ports {scan_en test_mode}]
}

if {$step eq "slew"} {
    buffer_channel_inputs 60.0
    repair_design_lifted
    split_slow_enables 288.0
    # hold alone, as in the shift round: on the final channel the repair_design that follows
    # the delay cells stopped on RSZ-0074 at a net whose global route lost a pin
    repair_hold_routed 8 2
}

# hold on the channels' outputs as flat timing reads it. the view holds one clock-to-output delay
# an arc, taken late, which flat timing reads sooner. at 0.92 in place of 0.95 the channels' early
# arcs read as flat timing does (runs/hold_round.rst)
if {$step eq "hold"} {
    top_setup_margins
    set_timing_derate -early -cell_delay 0.92 [get_cells u_channel_*]
    # without repair_design, which stopped on RSZ-0074 here as in the shift round. 10 ps, the
    # margin that the boundary keeps in both revisions (Plan, "Timing budget")
    repair_hold_routed 10 2
}

# only new, resized and moved cells are legalized; the rest stay where they were routed
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $routed $name]
        && [dict get $routed $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement -max_displacement $displacement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $routed $name] || [dict get $routed $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
        lappend changed $inst
    }
}
set nets {}
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set nets [$net getName] $net
        }
    }
}
# nets whose loads a level's own clock changes moved
if {[info exists eco_touched_nets]} {
    foreach net $eco_touched_nets {
        dict set nets [$net getName] $net
    }
}

# nets that the first round's route left with a marker are routed again too
set markers [open $build/reports/${source}_drc.rpt]
foreach line [split [read $markers] \n] {
    if {![regexp {^\s*srcs:(.*)} $line -> sources]} continue
    foreach source $sources {
        if {[regexp {^net:(.+)} $source -> name] && [set net [$block findNet $name]] ne "NULL" && ![$net isSpecial]} {
            dict set nets $name $net
        }
    }
}
close $markers
utl::report "$target: [llength $changed] cells new, resized or moved; [dict size $nets] nets routed again"
dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental -congestion_report_file $build/reports/${target}_congestion.rpt

# the router can stop on DRT-1231, a pin without an access point on a net that this round did
# not touch. that net's wires are destroyed too, and the route is run again
if {[dict size $nets]} {
    for {set attempt 0} {1} {incr attempt} {
        utl::teeStringBegin
        set failed [catch {detailed_route -output_drc $build/reports/${target}_drc.rpt -droute_end_iter 12 -verbose 1} message]
        set text [utl::teeStringEnd]
        if {!$failed} break
        if {$attempt == 3 || ![regexp {Pin (\S+)/(\S+) does not have access point} $text -> inst pin]} {
            error $message
        }
        set net [[[$block findInst $inst] findITerm $pin] getNet]
        utl::report "$target: no access point at $inst/$pin, net [$net getName] routed again"
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
} else {
    file copy -force $build/reports/${source}_drc.rpt $build/reports/${target}_drc.rpt
}
filler_placement $fillers
check_placement -verbose
global_connect
check_supplies

write_db $build/$target.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/$target.spef
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $build/$target.spef
}
report_clock_tree clk
report_stage $target
