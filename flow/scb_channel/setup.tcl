source flow/common/kit.tcl
source flow/common/pins.tcl
source flow/common/scan.tcl
source flow/common/report.tcl
source flow/common/checks.tcl

set design scb_channel
set build $::env(BUILD)
set sdc constraints/scb_channel_func.sdc
set shift_sdc constraints/scb_channel_shift.sdc
set signal_layers M2-M5
set clock_layers M4-M5
set displacement {27 27}
# M5 power straps: width, spacing within the pair, pitch and offset from the core edge
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 4.32
set strap_offset 1.5

set_thread_count $::env(THREADS)
read_kit_lefs
read_kit_liberty $::env(CORNERS)
