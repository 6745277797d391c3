# one corner a session: with several loaded, every view gets the slow clock-to-output
set corner $::env(CORNER)
set ::env(CORNERS) $corner
source flow/$::env(LEVEL)/setup.tcl
read_db $build/$::env(SOURCE).odb

# write_timing_model counts the clock port's driver into every arc, so the
# views are written with the drivers of the SDC left out
set routed [expr {$::env(SOURCE) eq "6_final"}]
set ::clock_tree_built [expr {$::env(SOURCE) ni {2_floorplan 2_power 3_place}}]
rename set_driving_cell set_driving_cell_kept
proc set_driving_cell {args} {}
read_sdc $sdc
rename set_driving_cell {}
rename set_driving_cell_kept set_driving_cell

# the view holds one delay an arc, taken late. with the SDC's derates in it the top would derate
# the block twice and read its outputs late for hold
unset_timing_derate

set_kit_rc
if {$routed} {
    read_spef $build/6_final.spef
} else {
    estimate_parasitics -placement
}

file mkdir $build/views
write_timing_model -library_name ${design}_$corner $build/views/${design}_$corner.lib
if {$corner ne "slow"} {
    exit
}
write_abstract_lef -bloat_occupied_layers $build/views/$design.lef

# pins: name, direction, layer and centre in um
set file [open $build/views/$design.pins w]
set block [ord::get_db_block]
foreach name [lsort -dictionary [lmap bterm [$block getBTerms] {$bterm getName}]] {
    set bterm [$block findBTerm $name]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            puts $file [format "%s %s %s %.3f %.3f" $name [string tolower [$bterm getIoType]] \
                [[$box getTechLayer] getName] [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
        }
    }
}
close $file
