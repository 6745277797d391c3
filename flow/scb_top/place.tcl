source flow/scb_top/setup.tcl
read_db $build/2_power.odb
read_sdc_checked $sdc
check_constraints
set_kit_rc
set_routing_layers -signal $signal_layers -clock $clock_layers
set_kit_dont_use

# the top's own chains, since those of the channels are wired in the RTL. a given order, for a
# new outline of the same netlist, is stitched before placement so that the placer keeps each
# chain together. otherwise the chains follow the global placement.
if {[info exists ::env(SCAN_ORDER)]} {
    stitch_scan_chains [read_scan_chains $::env(SCAN_ORDER)] $build/scan_chains.txt
}

# observed port registers at their pins in the west strip (Plan, "Floorplan"), held there through
# global placement, since placed freely the east column's slices sit at their channel and the
# input takes the whole wire, and moved after global placement they leave its buffers behind.
# each gate goes to the middle of its registers, and so does its valid register, whose input the
# gate's enable shares.
set block [ord::get_db_block]
set targets {}
set gates {}
set rows {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match u_obs_ports.* $name]} continue
    set master [$inst getMaster]
    if {[string match ICG* [$master getName]] || [regexp {channel_obs_valid\\?\[(\d+)\\?\]} $name -> slice]} {
        regexp {g_port\\?\[(\d+)\\?\]} $name -> slice
        dict lappend gates $slice $inst
        continue
    }
    if {![$master isSequential] || [set data [$inst findITerm D]] eq "NULL" || [$data getNet] eq "NULL"} continue
    set ports [[$data getNet] getBTerms]
    if {[llength $ports] != 1 || ![regexp {g_port\\?\[(\d+)\\?\]} $name -> slice]} continue
    set y [lindex [pin_location [lindex $ports 0]] 1]
    lappend targets [list $y $inst]
    dict lappend rows $slice $y
}
dict for {slice instances} $gates {
    set ys [dict get $rows $slice]
    foreach inst $instances {
        lappend targets [list [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}] $inst]
    }
}
set expected [expr {8 * (57 + 128 + 2)}]
if {[llength $targets] != $expected} {
    utl::error FLW 15 "place: [llength $targets] observed port registers and gates found, expected $expected"
}

# legal sites: each row of the strip filled from its west end, past the end caps and taps,
# and each cell put in the nearest row with room
set strip_end [ord::microns_to_dbu 12.0]
set strip_rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] < $strip_end} {
        lappend strip_rows [list [$box yMin] [$row getOrient] [$box xMin]]
    }
}
set strip_rows [lsort -integer -index 0 $strip_rows]
set row_height [expr {[lindex $strip_rows 1 0] - [lindex $strip_rows 0 0]}]
set blocked {}
foreach inst [$block getInsts] {
    if {![$inst isFixed]} continue
    set box [$inst getBBox]
    if {[$box xMin] < $strip_end} {
        dict lappend blocked [$box yMin] [list [$box xMin] [$box xMax]]
    }
}
set cursors {}
foreach row $strip_rows {
    dict set cursors [lindex $row 0] [lindex $row 2]
}
proc free_x {y x width} {
    global blocked
    if {![dict exists $blocked $y]} { return $x }
    set moved 1
    while {$moved} {
        set moved 0
        foreach interval [dict get $blocked $y] {
            lassign $interval low high
            if {$x < $high && $x + $width > $low} {
                set x $high
                set moved 1
            }
        }
    }
    return $x
}
set held {}
foreach target [lsort -real -index 0 $targets] {
    lassign $target y inst
    set width [[$inst getMaster] getWidth]
    set nearest [expr {max(0, min([llength $strip_rows] - 1, int(round(($y - [lindex $strip_rows 0 0] - $row_height / 2.0) / $row_height))))}]
    set placed 0
    for {set step 0} {$step < 80 && !$placed} {incr step} {
        set index [expr {$nearest + ($step % 2 ? ($step + 1) / 2 : -$step / 2)}]
        if {$index < 0 || $index >= [llength $strip_rows]} continue
        lassign [lindex $strip_rows $index] row_y orient
        set x [free_x $row_y [dict get $cursors $row_y] $width]
        if {$x + $width > $strip_end} continue
        $inst setOrient $orient
        $inst setLocation $x $row_y
        $inst setPlacementStatus FIRM
        dict set cursors $row_y [expr {$x + $width}]
        lappend held $inst
        set placed 1
    }
    if {!$placed} {
        utl::error FLW 16 "place: no room in the west strip for [$inst getName]"
    }
}
utl::report "place: [llength $held] observed port registers and gates held in the west strip"

global_placement -timing_driven -routability_driven -density 0.60 -pad_left 1 -pad_right 1
foreach inst $held {
    $inst setPlacementStatus PLACED
}

# synchronizer stages side by side. the placer puts the core reset's second stage at the middle
# of its fan-out, far from the first and behind buffers, so those buffers go and the second
# stage joins the first
set removed {}
set joined 0
foreach inst [$block getInsts] {
    if {![string match *first_stage_reg [$inst getName]]} continue
    set nets [list [[$inst findITerm QN] getNet]]
    set buffers {}
    set second {}
    for {set depth 0} {$depth < 8 && $second eq "" && [llength $nets]} {incr depth} {
        set through {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                set load [$iterm getInst]
                set master [[$load getMaster] getName]
                if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "D"} {
                    set second $load
                } elseif {[regexp {^(INV|BUF)} $master]} {
                    lappend through [[$load findITerm Y] getNet]
                    if {[string match BUF* $master]} {
                        lappend buffers [$load getName]
                    }
                }
            }
        }
        set nets $through
    }
    if {$second eq ""} {
        utl::error FLW 17 "place: [$inst getName] has no second stage"
    }
    lappend removed {*}$buffers
    $second setLocation {*}[$inst getLocation]
    incr joined
}
if {[llength $removed]} {
    remove_buffers {*}$removed
}
utl::report "place: $joined synchronizers joined, [llength $removed] buffers between their stages removed"

# a tie cell at each tied pin. synthesis leaves one TIELOx1 for every tied input of the design,
# and its net would span the die to the reserved header inputs of all eight channels
# (runs/channel_inputs.rst)
foreach {cell port} {TIELOx1_ASAP7_75t_L L TIEHIx1_ASAP7_75t_L H} {
    set lib_cell [lindex [get_lib_cells */$cell] 0]
    repair_tie_fanout -separation 1.0 [get_name [get_property $lib_cell library]]/$cell/$port
}
set widest 0
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set widest [expr {max($widest, [llength [[$iterm getNet] getITerms]] - 1)}]
        }
    }
}
utl::report "place: largest tie fan-out $widest"

if {![info exists ::env(SCAN_ORDER)]} {
    stitch_scan_chains [order_scan_chains 4] $build/scan_chains.txt
}

# a buffer at every data port, placed at its pin, so that the outside driver does not take the
# whole wire across the west channel
buffer_ports -inputs -outputs -buffer_cell BUFx4f_ASAP7_75t_R
detailed_placement -max_displacement $displacement
estimate_parasitics -placement

# scan_en and test_mode are held by case analysis in the functional mode, which hides
# their fan-out from repair, so they are buffered with the case analysis lifted
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup
detailed_placement -max_displacement $displacement
# mirroring on one thread, since with more its choice between equal flips follows the thread
# count
set_thread_count 1
optimize_mirroring
set_thread_count $::env(THREADS)
check_placement -verbose

global_connect
check_supplies
report_stage 3_place
write_db $build/3_place.odb
