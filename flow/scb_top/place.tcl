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

global_placement -timing_driven -routability_driven -density 0.60 -pad_left 1 -pad_right 1

if {![info exists ::env(SCAN_ORDER)]} {
    stitch_scan_chains [order_scan_chains 4] $build/scan_chains.txt
}

# a buffer at every data port, placed at its pin. without it the outside driver took the whole
# wire across the west channel, 94 ps on obs_valid, and the ECO's port check saw a buffer far away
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
optimize_mirroring
check_placement -verbose

global_connect
check_supplies
report_stage 3_place
write_db $build/3_place.odb
