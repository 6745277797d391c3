# every DFFHQNx* becomes an SDFHx1 of the same flavour. both drive QN with the
# inverse of D, so the data path keeps its polarity and only the chain inverts.
# the new cell takes over the old name, so register names still match the netlist.
# until the chains are stitched, each scan input is tied to its own flop's QN,
# so that no pin floats and the placer sees no wiring that the chains will not have.
proc swap_scan_flops {enable_port} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set enable [[$block findBTerm $enable_port] getNet]

    set flops {}
    foreach inst [$block getInsts] {
        if {[regexp {^DFFHQNx[0-9]_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> vt]} {
            lappend flops $inst $vt
        }
    }

    foreach {inst vt} $flops {
        set name [$inst getName]
        set master [$db findMaster SDFHx1_ASAP7_75t_$vt]
        set scan [odb::dbInst_create $block $master ${name}_scan]
        foreach pin {D CLK QN} {
            set net [[$inst findITerm $pin] getNet]
            if {$net ne "NULL"} {
                [$scan findITerm $pin] connect $net
            }
        }
        [$scan findITerm SE] connect $enable
        set output [[$scan findITerm QN] getNet]
        if {$output ne "NULL"} {
            [$scan findITerm SI] connect $output
        }
        odb::dbInst_destroy $inst
        $scan rename $name
    }

    utl::report "swapped [expr {[llength $flops] / 2}] flops to SDFHx1"
    return [expr {[llength $flops] / 2}]
}
