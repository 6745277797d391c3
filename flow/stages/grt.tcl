source flow/$::env(LEVEL)/setup.tcl
read_db $build/4_cts.odb
set ::clock_tree_built 1
read_sdc_checked $sdc
set_kit_rc
set_routing_layers -signal $signal_layers -clock $clock_layers
set_kit_dont_use

set_global_routing_layer_adjustment $signal_layers 0.25
pin_access
global_route -congestion_iterations 50 -congestion_report_file $build/reports/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage 5_1_grt_before_repair

# repair against the routed estimate, then route again from scratch. an incremental route after
# the hold repair ran single-threaded for over 20 minutes on the channel, against 3 for a full one.
repair_design
repair_timing -setup -setup_margin 5
if {[catch {repair_timing -hold -hold_margin 10 -max_buffer_percent 30} message]} {
    utl::warn FLW 11 "hold repair stopped: $message"
}
detailed_placement -max_displacement $displacement

# 15% held back for the detailed router from here on: after hold repair the channel overflowed by
# 120 at its west pin field alone, with no layer above 62% used. the first route keeps 25%,
# because with 15% the repair's rerouting stopped on GRT-0183 (heap underflow).
set_global_routing_layer_adjustment $signal_layers 0.15
global_route -congestion_iterations 50 -congestion_report_file $build/reports/5_1_congestion_repaired.rpt -verbose
estimate_parasitics -global_routing
check_placement -verbose

global_connect
check_supplies
report_clock_tree clk
report_stage 5_1_grt
write_db $build/5_1_grt.odb
