source flow/$::env(LEVEL)/setup.tcl
set source $::env(SOURCE)
set target $::env(TARGET)
read_db $build/$source.odb
set ::clock_tree_built 1
read_sdc_checked $sdc
set_kit_rc
set_routing_layers -signal $signal_layers -clock $clock_layers

# a marker that the last round's router left between a wire and an SRAM's obstruction. routed
# again, such a net comes back the same, since its driver stands between the SRAM and the power
# straps and the router drops to the obstruction's layer on the one free track beside the SRAM's
# edge. a keep-out on that strip makes the router short the net into the SRAM instead
# (runs/channel_clock_tree.rst). a buffer that drives such a net alone moves beside the SRAM pin
# it drives, and both its nets are routed again
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set moved {}
set markers [open $build/reports/${source}_drc.rpt]
foreach line [split [read $markers] \n] {
    if {![regexp {^\s*srcs:(.*)} $line -> sources]} continue
    set macro ""
    set net ""
    foreach item $sources {
        if {[regexp {^inst:(.+)} $item -> name] && [set inst [$block findInst $name]] ne "NULL"
            && [[$inst getMaster] isBlock]} {
            set macro $inst
        }
        if {[regexp {^net:(.+)} $item -> name]} {
            set net [$block findNet $name]
        }
    }
    if {$macro eq "" || $net eq "" || $net eq "NULL"} continue
    set driver ""
    set pin ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {[$iterm getInst] eq $macro} {
            set pin $iterm
        }
    }
    if {$driver eq "" || $pin eq "" || [llength [$net getITerms]] != 2
        || [llength [lsearch -all -inline [lmap iterm [$driver getITerms] {$iterm isInputSignal}] 1]] != 1} {
        error "[$net getName]: marker beside [$macro getName] on a net that is not a buffer's to one SRAM pin"
    }
    # 1.5 um outside the SRAM's side that holds the pin, level with the pin
    set outline [$macro getBBox]
    set box [$pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set gap [expr {int(1.5 * $units)}]
    set width [[$driver getMaster] getWidth]
    set height [[$driver getMaster] getHeight]
    switch [lindex [lsort -stride 2 -index 1 -integer [list \
            west [expr {$x - [$outline xMin]}] east [expr {[$outline xMax] - $x}] \
            south [expr {$y - [$outline yMin]}] north [expr {[$outline yMax] - $y}]]] 0] {
        west {set x [expr {[$outline xMin] - $gap - $width}]; set y [expr {$y - $height / 2}]}
        east {set x [expr {[$outline xMax] + $gap}]; set y [expr {$y - $height / 2}]}
        south {set x [expr {$x - $width / 2}]; set y [expr {[$outline yMin] - $gap - $height}]}
        north {set x [expr {$x - $width / 2}]; set y [expr {[$outline yMax] + $gap}]}
    }
    utl::report "$target: [$net getName] beside [$macro getName]: [$driver getName] moves from\
        [format {(%.3f, %.3f)} {*}[lmap value [$driver getLocation] {expr {$value / double($units)}}]] to\
        [format {(%.3f, %.3f)} [expr {$x / double($units)}] [expr {$y / double($units)}]] um, by [[$pin getMTerm] getName]"
    dict set moved [$driver getName] [list $driver $x $y]
}
close $markers

set fillers {}
foreach vt $vt_list {
    lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
set nets {}
if {[dict size $moved]} {
    remove_fillers
    global_route -start_incremental
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $moved [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    dict for {name entry} $moved {
        lassign $entry inst x y
        $inst setLocation $x $y
    }
    detailed_placement -max_displacement {10 5}
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    dict for {name entry} $moved {
        set inst [lindex $entry 0]
        utl::report "$target: $name placed at\
            [format {(%.3f, %.3f)} {*}[lmap value [$inst getLocation] {expr {$value / double($units)}}]] um"
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set nets [$net getName] $net
            }
        }
    }
    dict for {name net} $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental -congestion_report_file $build/reports/${target}_congestion.rpt
    detailed_route -output_drc $build/reports/${target}_drc.rpt -droute_end_iter 12 -verbose 1
    filler_placement $fillers
    check_placement -verbose
    global_connect
    check_supplies
} else {
    file copy -force $build/reports/${source}_drc.rpt $build/reports/${target}_drc.rpt
}
utl::report "$target: [dict size $moved] buffers moved, [dict size $nets] nets routed again"

write_db $build/$target.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/$target.spef
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $build/$target.spef
}
report_stage $target
