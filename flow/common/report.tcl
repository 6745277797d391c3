# the figures of one stage, into reports/STAGE.txt and one line of the log
proc report_stage {stage} {
    set dir $::build/reports
    file mkdir $dir
    set block [ord::get_db_block]

    set cells 0
    set slvt 0
    set flops 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} continue
        if {[string match TAPCELL* [$master getName]]} continue
        incr cells
        if {[string match *_SL [$master getName]]} { incr slvt }
        if {[string match SDFH* [$master getName]] || [string match DFF* [$master getName]]} { incr flops }
    }
    set slvt_pct [expr {$cells ? 100.0 * $slvt / $cells : 0}]

    set util [rsz::utilization]
    set area [rsz::design_area]
    set summary [format "%s: cells %d flops %d slvt %.1f%% area %.1f um2 util %.1f%%" \
        $stage $cells $flops $slvt_pct [expr {$area * 1e12}] [expr {$util * 100}]]
    if {![llength [all_clocks]]} {
        utl::report $summary
        return
    }

    set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
    set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    append summary [format " wns %.1f ps tns %.1f ps hold %.1f ps" $wns $tns $hold]
    utl::report $summary

    set file [open $dir/$stage.txt w]
    puts $file $summary
    close $file
    report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $dir/$stage.txt
    report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1 >> $dir/$stage.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $dir/$stage.txt
    report_design_area >> $dir/$stage.txt
}

# clock arrival at the register clock pins, flops and macros apart, for each corner.
# returns {corner {kind {count min mean max}}}
proc report_clock_tree {clock} {
    set macros [::clock_arrival::macros]
    set found [::clock_arrival::latencies]
    if {![dict exists $found $clock]} {
        utl::report "clock $clock: ideal or not found"
        return {}
    }
    set times {}
    dict for {pin corners} [dict get $found $clock] {
        set kind [expr {[[[$pin instance] cell] name] in $macros ? "macros" : "flops"}]
        dict for {corner time} $corners {
            dict lappend times $corner $kind [sta::time_sta_ui $time]
        }
    }
    set summary {}
    dict for {corner pairs} $times {
        set all {}
        set line "clock $clock $corner:"
        foreach kind {flops macros} {
            set values {}
            foreach {name value} $pairs {
                if {$name eq $kind} { lappend values $value }
            }
            if {![llength $values]} continue
            lappend all {*}$values
            set figures [list [llength $values] [tcl::mathfunc::min {*}$values] \
                [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::max {*}$values]]
            dict set summary $corner $kind $figures
            append line [format " %s %d min %.1f mean %.1f max %.1f ps," $kind {*}$figures]
        }
        append line [format " skew %.1f ps" [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
        utl::report $line
    }
    return $summary
}
