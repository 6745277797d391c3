source flow/common/kit.tcl

# one corner a session: with several loaded, every view gets the slow clock-to-output
set build $::env(BUILD)
set corner $::env(CORNER)
set_thread_count $::env(THREADS)
read_kit_lefs
read_kit_liberty $corner
read_db $build/$::env(SOURCE).odb

# write_timing_model counts the clock port's driver into every arc, so the
# views are written with the drivers of the block's SDC left out
rename set_driving_cell set_driving_cell_kept
proc set_driving_cell {args} {}
read_sdc constraints/scb_channel_func.sdc
rename set_driving_cell {}
rename set_driving_cell_kept set_driving_cell

set_kit_rc
estimate_parasitics -placement

file mkdir $build/views
write_timing_model -library_name scb_channel_$corner $build/views/scb_channel_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $build/views/scb_channel.lef
}
