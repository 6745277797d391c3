source flow/$::env(LEVEL)/setup.tcl
read_db $build/4_cts.odb
set ::clock_tree_built 1
read_sdc_checked $sdc
set_kit_rc
set_routing_layers -signal $signal_layers -clock $clock_layers
set_kit_dont_use

# the repair times against the last route's parasitics, written out and read back, so that it
# does not reroute incrementally: that rerouting stops on GRT-0183 (heap underflow in the 3D
# maze router) on this design. nets the repair changes take the placement estimate until the
# next full route.
proc repair_against_route {pass} {
    estimate_parasitics -global_routing -spef_file $::build/5_1_grt_$pass.spef
    report_stage 5_1_grt_route_$pass
    estimate_parasitics -placement
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $::build/5_1_grt_${pass}_$corner.spef
    }
    repair_design -slew_margin 20 -cap_margin 10
    repair_timing -setup -setup_margin 10
    repair_hold -hold_margin 10 -max_buffer_percent 30
    detailed_placement -max_displacement $::displacement
}

# 25% of each layer held back on the first route, 15% after it: after hold repair the
# channel's west pin field overflowed at 25% with no layer above 62% used
set_global_routing_layer_adjustment $signal_layers 0.25
pin_access
global_route -congestion_iterations 50 -congestion_report_file $build/reports/5_1_congestion.rpt -verbose
repair_against_route 1

set_global_routing_layer_adjustment $signal_layers 0.15
global_route -congestion_iterations 50 -congestion_report_file $build/reports/5_1_congestion_2.rpt -verbose
repair_against_route 2

global_route -congestion_iterations 50 -congestion_report_file $build/reports/5_1_congestion_3.rpt -verbose
estimate_parasitics -global_routing
check_placement -verbose

global_connect
check_supplies
report_clock_tree clk
report_stage 5_1_grt
write_db $build/5_1_grt.odb
