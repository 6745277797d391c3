source flow/common/clock.tcl
set eco_late_clock_pins {}
set eco_touched_nets {}

# port registers clocked far after the mean of the port registers move up their own gated tree
# to the latest net that is early enough. the column stage of the trace merge spreads over
# 200 um, and one of its registers sat 63 ps after the mean behind the tree's delay pads.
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
# pin. the skew to the mean grows from the slow to the fast corner: the west strip's observed
# registers were within 40 ps at the slow corner and 53.1 ps early at the fast one (runs/port_strip.rst)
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
