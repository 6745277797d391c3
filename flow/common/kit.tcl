set platform_dir $::env(PLATFORM_DIR)
set vt_list $::env(VT_LIST)

proc read_kit_lefs {} {
    set lef_dir $::platform_dir/lef
    read_lef $lef_dir/asap7_tech_1x_201209.lef
    foreach vt $::vt_list {
        read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    read_lef $lef_dir/fakeregfile_128x64.lef
}

# corners are slow, typical and fast; the SRAM has one view for all three
proc read_kit_liberty {corners {extra {}}} {
    set lib_dir $::platform_dir/lib/NLDM
    # the kit's combinational libraries hold timing groups on output pins
    suppress_message STA 1212
    define_corners {*}$corners
    foreach corner $corners {
        set tag [dict get {slow SS typical TT fast FF} $corner]
        foreach vt $::vt_list {
            foreach file [list \
                    asap7sc7p5t_AO_${vt}VT_${tag}_nldm_211120.lib.gz \
                    asap7sc7p5t_INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz \
                    asap7sc7p5t_OA_${vt}VT_${tag}_nldm_211120.lib.gz \
                    asap7sc7p5t_SIMPLE_${vt}VT_${tag}_nldm_211120.lib.gz \
                    asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib] {
                read_liberty -corner $corner $lib_dir/$file
            }
        }
        read_liberty -corner $corner $lib_dir/fakeregfile_128x64.lib
        if {[dict exists $extra $corner]} {
            read_liberty -corner $corner [dict get $extra $corner]
        }
    }
}

proc set_kit_rc {} {
    source $::platform_dir/setRC.tcl
    # the platform's clock wire is 51 ohm/um; the tree is routed on M5 at 19
    set_wire_rc -clock -layer M5
    # the platform leaves M8 and M9 without resistance; values from the extraction rules
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
}

proc set_kit_dont_use {} {
    set_dont_use $::env(DONT_USE)
}

# hold repair with the kit's delay cells, which the dont-use list bars from every other step.
# a delay cell gives three times the delay of a BUFx2 in 1.4 times its area, but drives a long
# wire badly, so slew is repaired after it and the rest of the hold with buffers.
proc repair_hold {args} {
    set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
    unset_dont_use $delay_cells
    set failed [catch {repair_timing -hold {*}$args} message]
    set_dont_use $delay_cells
    if {!$failed} {
        repair_design
        set failed [catch {repair_timing -hold {*}$args} message]
    }
    if {$failed} {
        utl::warn FLW 11 "hold repair stopped: $message"
    }
}
