source flow/common/kit.tcl
source flow/common/pins.tcl
source flow/common/scan.tcl
source flow/common/report.tcl
source flow/common/checks.tcl

set design scb_top
set build $::env(BUILD)
set sdc constraints/scb_top_func.sdc
set signal_layers M2-M7
set clock_layers M4-M7
set views build/scb_channel/views

set_thread_count $::env(THREADS)
read_kit_lefs
read_lef $views/scb_channel.lef
read_kit_liberty slow [list slow $views/scb_channel_slow.lib]
