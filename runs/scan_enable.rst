Scan enable tree
================

This record covers three changes to the top's ECO rounds and the layouts of both tops built with them (flow commit d5d7716), from the clock round's databases of the previous build (run record "Tie cells at the reserved inputs and the channels' reset margin"). The RTL is that of 71eef1e. The channels and everything up to the clock round are those of that build, since the changes leave them as they were.

============================== ===============================================================================
change                         where
============================== ===============================================================================
scan_en as a buffer tree       flow/stages/eco_round.tcl: remove_enable_buffers before the incremental route,
                               build_enable_tree in the top's func round
repair with case analysis off  flow/stages/eco_round.tcl: repair_design_lifted in the func and slew rounds of
                               the top
scan output margin             flow/stages/eco_round.tcl: output delay of 430 ps on scan_out* in the top's
                               func rounds, where the constraints give 400
============================== ===============================================================================

Scan enable
-----------

Flat timing of the previous base layout read -557.1 ps in the shift mode at the slow corner, from scan_en into u_channel_1/u_check.l0_beat[110]_reg/SE. The path ran through 65 BUFx16f in series at the top (4.3 ns, from 4.59 ns at the pin to 8.86 ns at the channel's pin), then 35 more inside the channel (2.2 ns)::

    4592.1 v scan_en (in)
    4672.0 v hold21161/Y (BUFx2_ASAP7_75t_R)
    4739.7 v wire15580/Y (BUFx16f_ASAP7_75t_R)
    ...
    8733.4 v load_slew15404/Y (BUFx16f_ASAP7_75t_R)
    8861.8 v u_channel_1/hold5662/Y (HB4xp67_ASAP7_75t_R)
    ...
   10969.5 v u_channel_1/u_check.l0_beat[110]_reg/SE (SDFHx1_ASAP7_75t_L)
    -557.1   slack (VIOLATED)

Repair had buffered the net for slew alone, with repeaters along one Steiner tree over the die. The top's own timing did not see the path: the channel's timing views are written in the functional mode, where scan_en is held at 0, so they hold no check at the channel's scan_en pin, and the top's own scan flops met the 10 ns shift period at 9.2 ns.

The top's func round now removes every buffer behind the scan_en pin (256 in the base, 245 in the final top) and builds a tree: the 6,055 loads are split at the median of the wider side into groups of at most 16, each driven by a BUFx4f at its centre, then those buffers in groups of 8 by BUFx12f, up to one root (4 levels, 585 buffers). Removed after global_route -start_incremental, the buffers stopped the round on GRT-0703 (no segment connects to the pin position). Built before it, 255 of the tree's 586 nets had no route guides after the incremental route. Removing the buffers before the incremental route starts, with the pin net's wires and guides cleared, and building the tree after it gave guides on all 586 nets.

A trial on the base top's clock-round database, with the placement estimate, read scan_en at the eight channels' pins at 5.27 to 5.68 ns, against 4.93 to 8.44 ns before. On the routed database after the func round, 5.50 ns at channel 5 through four tree buffers.

Test mode and repair
--------------------

The last sign-off of the base top left 4 pins over the 320 ps slew limit, the channel-input BUFx4 of test_mode in channels 1, 3, 5 and 7, at up to 1.131 ns, behind one BUFx24. On that 6_final database with its extraction, repair_design under the functional constraints left the pin at 1,131 ps, and with the case analysis on scan_en and test_mode lifted it inserted 2 buffers and the pin read 14 ps. The case analysis hides a constant net from repair, as the place stage already allows for. The top's func and slew rounds now lift it around repair_design.

Scan output margin
------------------

Flat timing of the previous layout read -9.4 ps in the functional mode at the slow corner, from u_channel_0/u_match.compare_index[7]_reg, the last flop of one of channel 0's scan chains, to scan_out[8]. The top's own timing read +11.6 ps on the same path. As with the reset inputs, the top's func rounds now keep 30 ps in hand, with an output delay of 430 ps on scan_out* where the constraints give 400.

Rounds
------

Both tops, eight threads, run side by side:

=============== ========================== ========================== ===========================================
round           base WNS / hold (ps)       final WNS / hold (ps)      note
=============== ========================== ========================== ===========================================
clock           +2.2 / +1.1                +17.3 / -5.4               the previous build's databases
func            -6.9 / +6.2                +16.3 / +2.8               tree built; 1,351 and 1,293 channel inputs
                                                                      buffered; 3,234 and 3,210 nets routed again
shift           +313.8 / +6.2              +175.8 / +6.9              shift mode; 462 and 522 nets routed again
slew            -7.5 / +8.1                -9.9 / +8.2                26 and 29 more channel inputs buffered
repair          +5.8 / +8.0                +16.6 / +8.1               33,339 and 32,468 cells
=============== ========================== ========================== ===========================================

The func and repair rounds report with the reset and scan output margins in place. Each round took 22 to 49 minutes, and the func, slew and repair rounds' routes stopped once each on DRT-1231 and were run again on that net, as the stage provides.

The final top's repair round ended its detailed route with 2,810 router markers (7,421 after the first pass, unchanged from the fifth iteration on), where the base top's ended with none. The cause was not traced. The sign-off's own routing check found one of them (below).

Sign-off
--------

signoff run --record on both tops, five cores each, side by side:

=============================== ================================ ================================
figure                          base top                         final top
=============================== ================================ ================================
verdict                         SIGNOFF PASS                     SIGNOFF FAIL: routing
setup, slow corner              +6.3 ps (was +6.5)               +17.2 ps (was -7.2)
hold                            +8.2 ps                          +6.7 ps
port-register skew, worst       40.7 ps against 50               37.1 ps (was 52.2 at FF)
clock skew at the top           66.9 ps                          64.5 ps
data slew                       met (4 pins over before)         met
IR drop, worst rail             0.86%                            0.85%
power, typical                  397.9 mW                         396.4 mW
cells                           33,339                           32,468
gatesim                         24 of 24 runs                    24 of 24 runs
DRC (272 of 1,360 windows)      0                                0
routing check                   met                              1 M2 spacing violation
=============================== ================================ ================================

The base top's run ended ``SIGNOFF PASS scb_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record``. The final top's ended ``SIGNOFF FAIL scb_top_final (not signed off): 29 passed; failed: routing``, with::

    fail rules/Metal_Spacing/M2: 1 in .../routing/violations.txt: inst:u_channel_5 and net24854 at 376.584 148.275 um

The final top's first run of this build was stopped 12 minutes in and run again, because the pending rows of the previous layout (slack, clocks, gate-level runs), which a quick run of the electrical, slack and clocks checks showed met, were still listed. The M2 violation now has a pending row, and it was not repaired in this build.

Own checks
----------

make own-checks on both revisions, flat timing with one merged SPEF and no partially annotated driver:

=========== ======================= ======================= ===============================================
session     base setup / hold       final setup / hold      note
=========== ======================= ======================= ===============================================
func slow   +10.6 / +0.3 ps         +8.7 / -1.3 ps          final hold: u_channel_4 trace_data[117] into
                                                            u_trace_merge.g_slice[4].skid_record[117]_reg
func fast   +197.1 / +3.3 ps        +175.2 / +1.2 ps
shift slow  +328.6 / +0.3 ps        +196.8 / -1.3 ps        scan_en into the channels +2,602.3 ps (base,
                                                            was -557.1) and +2,578.2 ps (final, was
                                                            -627.0); final hold the same path
shift fast  +568.4 / +3.3 ps        +487.0 / +1.2 ps
=========== ======================= ======================= ===============================================

Out of the channels, the base's worst functional setup is now +24.5 ps to scan_out[27] at the slow corner, where scan_out[8] read -9.4 ps before. The clock reads insertion 450.4 to 662.9 ps and skew 212.5 ps at the slow corner in the base, 479.8 to 636.3 ps and 156.5 ps in the final revision, against 595 and 100 ps, so flat timing fails in every functional session on the clock window. In the functional mode it now counts 43,805 clock sinks where the previous base layout counted 44,000 (44,000 in the shift mode). Why 195 fewer registers take clk in the functional mode was not traced.

Scan shift passes on all 68 chains and reset passes on the RTL and the final netlist in both revisions. Targets pass 9 of 9 in both revisions (each run again once its sign-off report was written), and make final-targets 8 of 8.

Not run
-------

No repair of the final top's M2 violation or of its flat hold miss was attempted in this build.
