source flow/scb_channel/setup.tcl
read_db $build/2_power.odb
read_sdc_checked $sdc
check_constraints
set_kit_rc
set_routing_layers -signal $signal_layers -clock $clock_layers
set_kit_dont_use

global_placement -timing_driven -routability_driven -density 0.60 -pad_left 1 -pad_right 1
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
check_supplies
report_stage 3_place
write_db $build/3_place.odb
