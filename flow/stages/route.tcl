source flow/$::env(LEVEL)/setup.tcl
read_db $build/5_1_grt.odb
set ::clock_tree_built 1
read_sdc_checked $sdc
set_kit_rc
set_routing_layers -signal $signal_layers -clock $clock_layers

# bounded at 12 iterations: on the channel the router removed about an eighth of the remaining
# markers an iteration, nearly all in the west pin field, so the rest is reported instead
detailed_route -output_drc $build/reports/5_route_drc.rpt -output_maze $build/reports/5_route_maze.log \
    -drc_report_iter_step 5 -droute_end_iter 12 -verbose 1

# the kit's technology LEF has no antenna rules, so this is a formality
check_antennas -report_file $build/reports/5_route_antennas.log

# every row filled, each flavour with its own filler; no decap this late, since its metal
# can break spacing to the wires. the routed database is kept first.
write_db $build/5_route_unfilled.odb
set fillers {}
foreach vt $vt_list {
    lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
check_placement -verbose
global_connect
check_supplies
write_db $build/5_route.odb
