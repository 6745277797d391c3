source flow/$::env(LEVEL)/setup.tcl
read_db $build/$::env(SOURCE).odb
set ::clock_tree_built 1
read_sdc_checked $sdc
set_kit_rc

write_db $build/6_final.odb
write_def $build/6_final.def

# the netlist without taps and fill
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $build/6_final.v

# the kit has one set of extraction rules, so one SPEF serves every corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/6_final.spef
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $build/6_final.spef
}

# the top balances its trunk against these figures
set file [open $build/clock_tree.txt w]
puts $file [report_clock_tree clk]
close $file
report_stage 6_final
