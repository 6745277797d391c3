source flow/$::env(LEVEL)/setup.tcl
set source $::env(SOURCE)
set target $::env(TARGET)
read_db $build/$source.odb
set ::clock_tree_built 1
set_kit_rc
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $build/$source.spef
}
read_sdc_checked $sdc
report_stage ${target}_start

# delay cells on paths with less than 10 ps of setup step down in size, one size at a time, while
# every path through the cell keeps 10 ps of hold at both corners. the hold rounds size them for
# the ports' minimum budgets, which count from the register nearest the mean clock arrival, and
# sign-off can pick a later register than the rounds do (runs/channel_clock_tree.rst). the
# setup repair does not resize delay cells. a smaller delay cell fits its site, so nothing moves
# and only the nets of the resized cells are routed again
set setup_margin 10.0
set hold_margin 10.0
set sizes {HB4xp67 HB3xp67 HB2xp67 HB1xp67}

proc hold_slack {inst} {
    set worst 1e9
    foreach pin [get_pins -of_objects [get_cells $inst] -filter "direction == output"] {
        set worst [expr {min($worst, [get_property $pin slack_min])}]
    }
    return $worst
}

proc endpoint_slack {pin} {
    return [get_property [get_pins $pin] slack_max]
}

sta::worst_slack_cmd max
set endpoints {}
foreach path [find_timing_paths -path_delay max -slack_max $setup_margin -group_path_count 10000 -endpoint_path_count 1] {
    set cells {}
    foreach point [get_property $path points] {
        set cell [get_cells -quiet -of_objects [get_property $point pin]]
        if {$cell ne "" && [regexp {^HB[1-4]xp67_} [get_property $cell ref_name]]} {
            lappend cells [get_full_name $cell]
        }
    }
    dict set endpoints [get_full_name [get_property $path endpoint]] [lsort -unique $cells]
}
utl::report "$target: [dict size $endpoints] endpoints under $setup_margin ps of setup"

set block [ord::get_db_block]
set resized {}
dict for {endpoint cells} $endpoints {
    set before [endpoint_slack $endpoint]
    foreach name $cells {
        while {[endpoint_slack $endpoint] < $setup_margin} {
            set inst [$block findInst $name]
            set master [[$inst getMaster] getName]
            regexp {^(HB[1-4]xp67)(_.*)$} $master -> size suffix
            set index [lsearch $sizes $size]
            if {$index == [llength $sizes] - 1} break
            set smaller [lindex $sizes [expr {$index + 1}]]$suffix
            set slack [endpoint_slack $endpoint]
            replace_cell [get_cells $name] [lindex [get_lib_cells */$smaller] 0]
            if {[hold_slack $name] < $hold_margin || [endpoint_slack $endpoint] <= $slack} {
                replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
                break
            }
            dict set resized $name $inst
        }
    }
    utl::report [format "%s: %s %.1f to %.1f ps" $target $endpoint $before [endpoint_slack $endpoint]]
}

set fillers {}
foreach vt $vt_list {
    lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
# nets with a marker in the report given, for routing again
proc marker_nets {report} {
    set block [ord::get_db_block]
    set nets {}
    set handle [open $report]
    foreach line [split [read $handle] \n] {
        if {![regexp {^\s*srcs:(.*)} $line -> sources]} continue
        foreach source $sources {
            if {[regexp {^net:(.+)} $source -> name] && [set net [$block findNet $name]] ne "NULL" && ![$net isSpecial]} {
                dict set nets $name $net
            }
        }
    }
    close $handle
    return $nets
}

# this is the tops' last routed stage: the nets of the resized cells are routed again, and so are
# the nets that the earlier round's route left with a marker, until none is left or three routes
# have run. the hold round can leave spacing markers on M2 at the clock feeders' pins
# (runs/empty_folder_build.rst)
set nets {}
dict for {name inst} $resized {
    utl::report "$target: $name now [[$inst getMaster] getName]"
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set nets [$net getName] $net
        }
    }
}
set markers [marker_nets $build/reports/${source}_drc.rpt]
utl::report "$target: [dict size $markers] nets with a marker in ${source}_drc.rpt"
set nets [dict merge $nets $markers]
set routed [dict size $nets]
if {[dict size $nets]} {
    remove_fillers
    for {set attempt 1} {1} {incr attempt} {
        global_route -start_incremental
        dict for {name net} $nets {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        global_route -end_incremental -congestion_report_file $build/reports/${target}_congestion.rpt
        # DRT-1231, a pin without an access point: that net is routed again too, as in the rounds
        for {set retry 0} {1} {incr retry} {
            utl::teeStringBegin
            set failed [catch {detailed_route -output_drc $build/reports/${target}_drc.rpt -droute_end_iter 12 -verbose 1} message]
            set text [utl::teeStringEnd]
            if {!$failed} break
            if {$retry == 3 || ![regexp {Pin (\S+)/(\S+) does not have access point} $text -> inst pin]} {
                error $message
            }
            set net [[[$block findInst $inst] findITerm $pin] getNet]
            utl::report "$target: no access point at $inst/$pin, net [$net getName] routed again"
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        set nets [marker_nets $build/reports/${target}_drc.rpt]
        utl::report "$target: route $attempt leaves [dict size $nets] nets with a marker"
        if {![dict size $nets] || $attempt == 3} break
        incr routed [dict size $nets]
    }
    filler_placement $fillers
    check_placement -verbose
    global_connect
    check_supplies
} else {
    file copy -force $build/reports/${source}_drc.rpt $build/reports/${target}_drc.rpt
}
utl::report "$target: [dict size $resized] delay cells resized, $routed nets routed again"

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
