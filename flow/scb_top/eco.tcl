source flow/common/clock.tcl
set eco_late_clock_pins {}
set eco_touched_nets {}

# port registers clocked far after the mean of the port registers move up their own gated tree
# to the latest net that is early enough. the column stage of the trace merge spreads over
# 200 um, and the tree's delay pads can leave one of its registers far after the mean.
set block [ord::get_db_block]
set registers {}
set queue {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[string match scan_in* $name] || $name in {clk ring_clk scan_en test_mode rst_n ring_rst_n}} continue
    if {[$bterm getNet] ne "NULL"} {
        lappend queue [list [$bterm getIoType] [$bterm getNet]]
    }
}
set seen {}
while {[llength $queue]} {
    lassign [lindex $queue end] direction net
    set queue [lrange $queue 0 end-1]
    if {[dict exists $seen $direction,[$net getName]]} continue
    dict set seen $direction,[$net getName] 1
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [string match ICG* [$master getName]]} continue
        if {$direction eq "INPUT" && [$iterm isInputSignal]} {
            if {[$master isSequential]} {
                if {[[$iterm getMTerm] getName] eq "D"} { dict set registers [$inst getName] 1 }
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [list INPUT [$output getNet]] }
            }
        } elseif {$direction eq "OUTPUT" && [$iterm isOutputSignal]} {
            if {[$master isSequential]} {
                dict set registers [$inst getName] 1
                continue
            }
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend queue [list OUTPUT [$input getNet]] }
            }
        }
    }
}
# padding on the routed extraction. the clock stage pads each branch to its target on the
# placement's parasitics, which the routed branches miss (runs/channel_clock_tree.rst). each
# padded branch moves its pads one threshold voltage at a
# time (SL, L, R), which keeps footprint, pins and wires, so the round counts them as routed and
# does not route them again
set file [open $channel_build/clock_tree.txt]
set channel_tree [read $file]
close $file
set channel_low [tcl::mathfunc::min {*}[lmap kind {flops macros} {lindex [dict get $channel_tree slow $kind] 1}]]
set channel_high [tcl::mathfunc::max {*}[lmap kind {flops macros} {lindex [dict get $channel_tree slow $kind] 3}]]
set channel_centre [expr {($channel_low + $channel_high) / 2}]
set pad_target 545.0
set pad_port_target 575.0
set flavours {SL L R}

set chains {}
foreach inst [$block getInsts] {
    if {[regexp {^clock_pad_\d+_(.*)_\d+$} [$inst getName] -> label]} {
        dict lappend chains $label $inst
    }
}
set chain_leaves {}
dict for {label pads} $chains {
    dict set chain_leaves $label [clock_leaves [[lindex $pads 0] findITerm A]]
}

proc at_channel {leaves} {
    [[[lindex $leaves 0] getInst] getMaster] isBlock
}

# midway arrival of a chain's registers, or a channel pin with the centre of the channel's spread;
# chains whose registers have no arrival on clk here (the ring node's mux branch) are left
proc chain_arrivals {} {
    global chain_leaves channel_centre
    sta::worst_slack_cmd max
    set arrivals {}
    dict for {label leaves} $chain_leaves {
        if {[catch {arrival_figures $leaves slow} figures]} continue
        lassign $figures low mean high
        if {[at_channel $leaves]} {
            dict set arrivals $label [expr {$mean + $channel_centre}]
        } else {
            dict set arrivals $label [expr {($low + $high) / 2}]
        }
    }
    return $arrivals
}

proc chain_target {label arrivals} {
    global chain_leaves registers pad_target pad_port_target
    set leaves [dict get $chain_leaves $label]
    if {[at_channel $leaves]} {
        # channels to the latest channel, since their pads are already the fastest
        set latest $pad_target
        dict for {other arrival} $arrivals {
            if {[at_channel [dict get $chain_leaves $other]]} {
                set latest [expr {max($latest, $arrival)}]
            }
        }
        return $latest
    }
    foreach leaf $leaves {
        if {[dict exists $registers [[$leaf getInst] getName]]} {
            return $pad_port_target
        }
    }
    return $pad_target
}

# one pad one flavour faster (direction -1) or slower (1); 0 when none can move
proc step_pad {pads direction} {
    global flavours routed
    foreach pad $pads {
        regexp {^(.*_ASAP7_75t_)(\w+)$} [[$pad getMaster] getName] -> base flavour
        set index [expr {[lsearch $flavours $flavour] + $direction}]
        if {$index < 0 || $index >= [llength $flavours]} continue
        set master [[ord::get_db] findMaster $base[lindex $flavours $index]]
        $pad swapMaster $master
        if {[dict exists $routed [$pad getName]]} {
            dict set routed [$pad getName] [list [$master getName] [$pad getLocation]]
        }
        return 1
    }
    return 0
}

set arrivals [chain_arrivals]
set units {}
dict for {label arrival} $arrivals {
    dict set units $label,-1 3.0
    dict set units $label,1 4.0
}
utl::report [format "eco: %d padded branches, %.1f to %.1f ps before the padding pass" \
    [dict size $arrivals] [tcl::mathfunc::min {*}[dict values $arrivals]] [tcl::mathfunc::max {*}[dict values $arrivals]]]

# a branch further from its target than its pads' slower flavours reach gets pads of 15 ps at
# the end of its chain, in front of the branch, and the flavours then take it either way. a BUFx4f pad costs 3.1 ps from SL to L and 5.5 ps
# from L to R at the slow corner. these are new cells, so the round places and routes them.
proc slower_range {pads} {
    set range 0.0
    foreach pad $pads {
        set flavour [lindex [split [[$pad getMaster] getName] _] end]
        set range [expr {$range + ($flavour eq "SL" ? 8.6 : ($flavour eq "L" ? 5.5 : 0.0))}]
    }
    return $range
}
set clock_buffer BUFx4f_ASAP7_75t_L
set added 0
dict for {label arrival} $arrivals {
    set pads [dict get $chains $label]
    set count [expr {int(round(([chain_target $label $arrivals] - $arrival - [slower_range $pads]) / 15.0))}]
    if {$count < 1} continue
    foreach pad $pads {
        set loads {}
        set last 1
        foreach iterm [[[$pad findITerm Y] getNet] getITerms] {
            if {![$iterm isInputSignal]} continue
            if {[lsearch -exact $pads [$iterm getInst]] >= 0} {
                set last 0
            }
            lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }
        if {$last} break
    }
    set location [lmap value [$pad getLocation] {ord::dbu_to_microns $value}]
    for {set index 0} {$index < $count} {incr index} {
        set name clock_pad_9_${label}_$index
        set buffer [insert_buffer -buffer_cell $clock_buffer -load_pins $loads -buffer_name $name -net_name ${name}_net -location $location]
        dict lappend chains $label [$block findInst [get_full_name $buffer]]
        incr added
    }
}
if {$added} {
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $build/$source.spef
    }
    set arrivals [chain_arrivals]
}
utl::report [format "eco: %d pads added, %.1f to %.1f ps" $added \
    [tcl::mathfunc::min {*}[dict values $arrivals]] [tcl::mathfunc::max {*}[dict values $arrivals]]]
for {set pass 0} {$pass < 3} {incr pass} {
    set counts {}
    set total 0
    dict for {label arrival} $arrivals {
        set gap [expr {[chain_target $label $arrivals] - $arrival}]
        if {abs($gap) <= 3.0} continue
        set direction [expr {$gap > 0 ? 1 : -1}]
        set count [expr {max(1, int(round(abs($gap) / [dict get $units $label,$direction])))}]
        set done 0
        while {$done < $count && [step_pad [dict get $chains $label] $direction]} {
            incr done
        }
        if {$done} {
            dict set counts $label [list $direction $done]
            incr total $done
        }
    }
    if {!$total} break
    # a new master drops its nets' parasitics, so the extraction is read again
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $build/$source.spef
    }
    set previous $arrivals
    set arrivals [chain_arrivals]
    dict for {label entry} $counts {
        lassign $entry direction done
        set change [expr {abs([dict get $arrivals $label] - [dict get $previous $label]) / $done}]
        dict set units $label,$direction [expr {max(1.0, $change)}]
    }
    utl::report [format "eco: padding pass %d, %d pad flavours changed in %d branches, %.1f to %.1f ps" \
        $pass $total [dict size $counts] [tcl::mathfunc::min {*}[dict values $arrivals]] [tcl::mathfunc::max {*}[dict values $arrivals]]]
}
dict for {label arrival} $arrivals {
    utl::report [format "eco: branch %s at %.1f ps, target %.1f ps" $label $arrival [chain_target $label $arrivals]]
}

sta::worst_slack_cmd max
set clock_pins {}
set fast_pins {}
foreach register [dict keys $registers] {
    set pin [get_full_name [get_pins -quiet $register/CLK]]
    # registers on ring_clk have no arrival on clk
    if {$pin ne "" && ![catch {clock_time $pin slow} arrival]} {
        dict set clock_pins $pin $arrival
        dict set fast_pins $pin [clock_time $pin fast]
    }
}
if {![dict size $clock_pins]} {
    utl::error FLW 14 "eco: no port register found"
}
set mean [expr {[tcl::mathop::+ {*}[dict values $clock_pins]] / [dict size $clock_pins]}]
set fast_mean [expr {[tcl::mathop::+ {*}[dict values $fast_pins]] / [dict size $fast_pins]}]
utl::report [format "eco: %d port registers, mean clock arrival %.1f ps slow, %.1f ps fast" \
    [dict size $clock_pins] $mean $fast_mean]

# port registers clocked far before the mean at either corner get one buffer ahead of their clock
# pin. the skew to the mean grows from the slow to the fast corner, so a register within the
# limit at the slow corner can be early at the fast one (runs/port_strip.rst)
dict for {name arrival} $clock_pins {
    set fast [dict get $fast_pins $name]
    if {$arrival >= $mean - 40.0 && $fast >= $fast_mean - 38.0} continue
    set label early_clock_[string map {. _ / _ [ _ ] _ \\ {}} $name]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_pins $name] -buffer_name $label -net_name ${label}_net
    utl::report [format "eco: %s at %.1f ps slow, %.1f ps fast, one buffer ahead of its clock pin" $name $arrival $fast]
}

dict for {name arrival} $clock_pins {
    if {$arrival <= $mean + 40.0} continue
    set iterm [sta::sta_to_db_pin [get_pins $name]]
    lassign [[$iterm getInst] getLocation] x y
    set net [$iterm getNet]
    set chosen {}
    while {1} {
        set driver {}
        foreach load [$net getITerms] {
            if {[$load isOutputSignal]} {
                set driver [$load getInst]
            }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
        set net [[$driver findITerm A] getNet]
        set upstream [clock_time [[$driver findITerm A] getName /] slow]
        lassign [$driver getLocation] driver_x driver_y
        set distance [ord::dbu_to_microns [expr {abs($driver_x - $x) + abs($driver_y - $y)}]]
        if {$upstream <= $mean + 10.0 && $distance <= 60.0} {
            set chosen $net
            break
        }
    }
    if {$chosen eq ""} {
        utl::report [format "eco: %s at %.1f ps, no earlier net of its tree within reach" $name $arrival]
        continue
    }
    lappend eco_touched_nets [$iterm getNet] $chosen
    $iterm disconnect
    $iterm connect $chosen
    utl::report [format "eco: %s at %.1f ps moved to %s" $name $arrival [$chosen getName]]
}
