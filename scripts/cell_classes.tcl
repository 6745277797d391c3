# the cells of a level's database by where they came from: synthesis (a name of its netlist) or
# the flow's steps, told by the names they give. BUILD, LEVEL, STAGE and OUT, and BASE_BUILD for the final revision

source flow/$::env(LEVEL)/setup.tcl
read_db $build/$::env(STAGE).odb

set synthesized {}
# the final revision's levels are laid out from the base's netlist
set netlist [expr {[info exists ::env(BASE_BUILD)] ? "$::env(BASE_BUILD)/1_synth.v" : "$build/1_synth.v"}]
set file [open $netlist]
while {[gets $file line] >= 0} {
    if {[regexp {^\s*(\S+)\s+(\\\S+|\S+)\s*\($} $line -> master name]} {
        dict set synthesized [string map {\\ {}} $name] 1
    }
}
close $file

set classes {}
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} {
        set class macro
    } elseif {[string match TAPCELL* $master]} {
        set class "tap and end cap"
    } elseif {[string match FILLER* $master] || [string match DECAP* $master]} {
        set class filler
    } elseif {[string match TIE* $master]} {
        set class tie
    } elseif {[dict exists $synthesized [string map {\\ {}} $name]]} {
        set class synthesized
    } elseif {[regexp {^clock_(pad|shared|part_pad|tap_pad|leaf_pad|sram_pad)_} $name]} {
        set class "clock padding"
    } elseif {[string match ICG* $master]} {
        set class "clock gate copy"
    } elseif {[regexp {^(clock_|clkbuf_|clknet_|late_clock_)} $name]} {
        set class "clock tree"
    } elseif {[regexp {^early_clock_} $name]} {
        set class "port register clock buffer"
    } elseif {[regexp {^(hold|.*_hold)[0-9]} $name]} {
        set class "hold buffer"
    } elseif {[regexp {^(input|output)[0-9]+$} $name]} {
        set class "port buffer"
    } elseif {[regexp {^scan_en_tree_} $name]} {
        set class "scan enable tree"
    } elseif {[regexp {^(channel_input|inbuf)_} $name]} {
        set class "channel input buffer"
    } else {
        regsub {[0-9_]+$} $name {} prefix
        set class "repair: $prefix"
    }
    dict incr classes $class
}

set file [open $::env(OUT) w]
foreach {class count} [lsort -stride 2 -index 1 -integer -decreasing $classes] {
    puts $file [format "%-40s %7d" $class $count]
}
puts $file [format "%-40s %7d" total [tcl::mathop::+ {*}[dict values $classes]]]
close $file
