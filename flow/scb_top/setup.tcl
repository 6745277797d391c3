source flow/common/kit.tcl
source flow/common/pins.tcl
source flow/common/scan.tcl
source flow/common/report.tcl
source flow/common/checks.tcl

set design scb_top
set build $::env(BUILD)
set sdc constraints/scb_top_func.sdc
set shift_sdc constraints/scb_top_shift.sdc
set signal_layers M2-M7
set clock_layers M4-M7
# buffers on long nets land over the channels, up to 34 um from the nearest row
set displacement {100 60}
set channel_build [expr {[info exists ::env(CHANNEL_BUILD)] ? $::env(CHANNEL_BUILD) : "build/scb_channel"}]
set views $channel_build/views

set_thread_count $::env(THREADS)
read_kit_lefs
read_lef $views/scb_channel.lef
set extra {}
foreach corner $::env(CORNERS) {
    dict set extra $corner $views/scb_channel_$corner.lib
}
read_kit_liberty $::env(CORNERS) $extra
