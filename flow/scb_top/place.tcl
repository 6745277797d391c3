source flow/scb_top/setup.tcl
read_db $build/2_power.odb
read_sdc_checked $sdc
# the channels' chains are not stitched yet, so their views give scan_out no arcs
check_constraints {scan_out*}
set_kit_rc
set_routing_layers -signal $signal_layers -clock $clock_layers
set_kit_dont_use

global_placement -timing_driven -routability_driven -density 0.60 -pad_left 1 -pad_right 1
estimate_parasitics -placement
repair_design
repair_timing -setup
# buffers on long nets land over the channels, up to 34 um from the nearest row
detailed_placement -max_displacement {100 60}
optimize_mirroring
check_placement -verbose

global_connect
check_supplies
report_stage 3_place
write_db $build/3_place.odb
