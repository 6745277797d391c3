source flow/scb_top/setup.tcl

read_verilog $build/1_synth.v
link_design $design

# two columns of four channels with 15 um between them, inside the strips
set channel_width 182.0
set channel_height 68.0
set spacing 15.0
set west 12.0
set east 12.0
set north 10.0
set south 8.0
set die_width [expr {$west + 2 * $channel_width + $spacing + $east}]
set die_height [expr {$south + 4 * $channel_height + 3 * $spacing + $north}]
set margin 1.08
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform_dir/openRoad/make_tracks.tcl

swap_scan_flops scan_en

# channel c sits in row c / 2 from the north edge, even channels west. place_macro rounds a corner
# up onto the pin tracks (M5 across, M4 up), which can widen a gap past the spacing. the corners
# are therefore put on those tracks here: the south-west one rounded up, every next one east or
# north rounded down from the last corner plus the pitch, so a gap can only shrink.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set x_pitch [lindex [[$block findTrackGrid [$tech findLayer M5]] getGridPatternX 0] 2]
set y_pitch [lindex [[$block findTrackGrid [$tech findLayer M4]] getGridPatternY 0] 2]
set x_left [expr {(([ord::microns_to_dbu $west] + $x_pitch - 1) / $x_pitch) * $x_pitch}]
set columns [list $x_left [expr {(($x_left + [ord::microns_to_dbu [expr {$channel_width + $spacing}]]) / $x_pitch) * $x_pitch}]]
set y_bottom [expr {(([ord::microns_to_dbu $south] + $y_pitch - 1) / $y_pitch) * $y_pitch}]
set rows [list $y_bottom]
for {set row 2} {$row >= 0} {incr row -1} {
    set rows [linsert $rows 0 [expr {(([lindex $rows 0] + [ord::microns_to_dbu [expr {$channel_height + $spacing}]]) / $y_pitch) * $y_pitch}]]
}

set row_top {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "scb_channel"} continue
    regexp {u_channel_(\d+)$} [$inst getName] -> number
    set row [expr {$number / 2}]
    set x [ord::dbu_to_microns [lindex $columns [expr {$number % 2}]]]
    set y [ord::dbu_to_microns [lindex $rows $row]]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
    dict set row_top $row [expr {$y + $channel_height}]
}

# west: observed streams in channel order from the north, each pair of channels beside its row
for {set row 0} {$row < 4} {incr row} {
    set names {}
    foreach number [list [expr {2 * $row}] [expr {2 * $row + 1}]] {
        lappend names obs_valid\[$number\]
        for {set bit 0} {$bit < 64} {incr bit} { lappend names obs_header\[[expr {64 * $number + $bit}]\] }
        for {set bit 0} {$bit < 128} {incr bit} { lappend names obs_beat\[[expr {128 * $number + $bit}]\] }
    }
    set top [dict get $row_top $row]
    place_edge_pins west $names [expr {$top - 1.0}] [expr {$top - $channel_height + 1.0}]
}

# north: expected streams above their column, the ring between the columns
for {set column 0} {$column < 2} {incr column} {
    set names {}
    for {set number $column} {$number < 8} {incr number 2} {
        lappend names exp_valid\[$number\] exp_ready\[$number\]
        for {set bit 0} {$bit < 72} {incr bit} { lappend names exp_header\[[expr {72 * $number + $bit}]\] }
        for {set bit 0} {$bit < 32} {incr bit} { lappend names exp_signature\[[expr {32 * $number + $bit}]\] }
    }
    set left [expr {$west + $column * ($channel_width + $spacing)}]
    place_edge_pins north $names [expr {$left + 1.0}] [expr {$left + $channel_width - 1.0}]
}
set gap [expr {$west + $channel_width}]
place_edge_pins north [ports_by_pattern {ring_clk ring_rst_n ring_in_* ring_out_*}] [expr {$gap + 2.0}] [expr {$gap + $spacing - 2.0}]

# east: trace export and status along the east strip, clear of the north and south strips
place_edge_pins east [ports_by_pattern {trace_valid trace_ready trace_data* status_*}] \
    [expr {$die_height - $north - 2.0}] [expr {$south + 2.0}]

# south: clock in the spacing between the columns, then reset and scan. 3.5 um east of the
# west column keeps it inside the spacing of the final revision too, where the channels are
# 176.8 um wide and 10.98 um apart.
set clock_x [expr {$west + $channel_width + 3.5}]
place_edge_pins south {clk} $clock_x $clock_x
place_edge_pins south [ports_by_pattern {rst_n scan_en test_mode scan_in*}] [expr {$west + 1.0}] [expr {$clock_x - 2.0}]
place_edge_pins south [ports_by_pattern {scan_out*}] [expr {$clock_x + 2.0}] [expr {$die_width - $east - 1.0}]

tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x 1.0 -halo_width_y 1.0

report_stage 2_floorplan
write_db $build/2_floorplan.odb
