Final top hold round
====================

This record covers the final top's last ECO round (flow commit a7c72e6), run on the routed database of its repair round (run record "Scan enable tree"), and a set of clock tree trials on the base channel's placed database that are not part of the flow. The RTL is that of 71eef1e. The channels, the base top and the final top up to its repair round are those of the previous build.

============================== ===============================================================================
change                         where
============================== ===============================================================================
hold round of the final top    flow/final.mk: 5_8_eco from 5_7_eco with STEP=hold; 6_final from 5_8_eco
hold step                      flow/stages/eco_round.tcl: the top's setup margins, the channels' early arcs at
                               0.92, repair_timing -hold with the delay cells and an 8 ps margin, no
                               repair_design
============================== ===============================================================================

The hold miss
-------------

Flat timing of the final revision read -1.3 ps of hold in the functional mode at the slow corner (run record "Scan enable tree"), from u_channel_4/u_trace_log.trace_data[117]_reg into u_trace_merge.g_slice[4].skid_record[117]_reg. The top's own timing, with the channel's views and the extraction of the repair round, read +12.2 ps on the same path. Both sessions agree up to the clock repeater in front of the channel within 1.9 ps (261.3 ps flat, 263.2 ps with the view). From there the top reads 364.8 ps to the skid register's D pin, 358.8 ps of it the view's single arc from the channel's clk pin to trace_data[117]; flat timing reads 352.3 ps through the channel's gated tree, the flop and two cells::

    flat                                                      top with the view
    261.3 ^ clock_repeater_u_channel_4/Y                      263.2 ^ clock_repeater_u_channel_4/Y
    490.6 ^ u_channel_4/u_trace_log.trace_data[117]_reg/CLK   265.9 ^ u_channel_4/clk (scb_channel)
    554.5 ^ .../trace_data[117]_reg/QN                        624.7 v u_channel_4/trace_data[117]
    613.6 v u_trace_merge.g_slice[4].skid_record[117]_reg/D   628.1 v .../skid_record[117]_reg/D
     -1.3   slack (VIOLATED)                                   12.2   slack (MET)

The view holds one delay an arc, taken late (flow/stages/views.tcl), so the top's hold check sees the channel's outputs later than the fastest path through the channel delivers them. The run of the top's timing at other early derates on the channel instances alone gave this slack on the path, and these counts of hold endpoints:

============ ================= ============================== ==========================================
early derate trace_data[117]   endpoints below 0 (both         worst at the slow / fast corner
on channels  slack (ps)        corners)
============ ================= ============================== ==========================================
0.95         +12.2             0                              +11.5 / +8.1 ps
0.93         +4.6              0                              +4.6 / +5.2 ps
0.92         +0.8              0                              +0.8 / +3.0 ps
0.91         -2.9              5                              -2.9 / +0.8 ps
============ ================= ============================== ==========================================

At 0.92 the path reads within 2.1 ps of flat timing (+0.8 against -1.3 ps). All endpoints within 3 ps at 0.91 are skid registers of the trace merge fed from channels 4, 5 and 6.

Hold round
----------

The final top's ECO rounds end with a hold round: the functional constraints with the top's setup margins of the func round (980 ps to the channels' rst_n, 430 ps at scan_out), the channels' early cell delays at 0.92, and repair_timing -hold with the delay cells, an 8 ps margin and at most 2% new buffers. The first run used the kit-level repair_hold, whose repair_design after the delay cells stopped on RSZ-0074 (no route from _19235_/Y to both pins of net _11096_), as it had in the channel's shift round; the round now repairs hold alone. Its log::

    5_8_eco_start: cells 32468 flops 6000 slvt 1.2% area 104288.8 um2 util 80.6% wns 15.7 ps tns 0.0 ps hold 8.1 ps
    [INFO RSZ-0046] Found 26 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% |   0.831 |   0.000 | u_trace_merge.g_slice[4].skid_record[117]_reg/D
        final |       0 |       8 |            0 |    +0.0% |   8.124 |   0.000 | u_trace_merge.g_slice[5].main_record[102]_reg/SI
    [INFO RSZ-0032] Inserted 8 hold buffers.
    5_8_eco: 25 cells new, resized or moved; 727 nets routed again
    5_8_eco: cells 32493 flops 6000 slvt 1.2% area 104291.4 um2 util 80.6% wns 15.7 ps tns 0.0 ps hold 5.2 ps

The closing figure is timed with the 0.92 derate still in place, after extraction. The round took 32 minutes on eight threads.

Routing
-------

The round routed again the 727 nets of its new cells and of the repair round's router markers. As in the repair round, the detailed route stopped on DRT-1231 at u_trace_merge.g_slice[5].main_record[72]_reg/SE (net scan_en_tree_0_342_net22977), and the stage routed that net again and ran the detailed route once more. The second pass ended at 3,750 markers, unchanged over its last iterations, as the repair round's did at 2,810. Sign-off's routing check of the whole die found none of them: the M2 spacing violation at (376.584, 148.275) um between channel 5's abstract and net24854, which the repair round left, is gone, with net24854 among the nets routed again. The router's markers after a second pass in the same session are therefore not a measure of the layout; the sign-off routing check is. Why the SE pin of that one register loses its single access point in an incremental route (it stands in the 14.5 um strip east of channel 5, among the trace merge's slice 5, next to two scan enable tree buffers) was not traced further.

Sign-off
--------

signoff run --record on the final top, five cores, ended ``SIGNOFF PASS scb_top_final: 30 passed; not applicable: antenna, rebuilt, faults, record``. The routing row was taken out of signoff/pending before the run, once a run of the routing, electrical, slack and clocks checks alone had read routing met but for that row.

=============================== ================================ ================================
figure                          final top, repair round          final top, hold round
                                (run record "Scan enable tree")
=============================== ================================ ================================
verdict                         SIGNOFF FAIL: routing            SIGNOFF PASS
setup, slow corner              +17.2 ps                         +17.1 ps
hold (worst, shift mode, FF)    +6.7 ps                          +6.9 ps
port-register skew, worst       37.1 ps                          37.1 ps (FF), 29.8 ps (SS)
clock skew at the top           64.5 ps                          64.5 ps
IR drop, worst rail             0.85%                            0.85% (VSS), 0.75% (VDD)
power, typical                  396.4 mW                         396.4 mW
cells                           32,468                           32,493
routing check                   1 M2 spacing violation           met, 0 router violations
DRC (272 of 1,360 windows)      0                                0
gatesim                         24 of 24 runs                    24 of 24 runs
=============================== ================================ ================================

Own checks
----------

make flat-timing on the final revision, one merged SPEF, no partially annotated driver:

=========== ======================= ======================= ===============================================
session     repair round            hold round              worst hold path (hold round)
            setup / hold            setup / hold
=========== ======================= ======================= ===============================================
func slow   +8.7 / -1.3 ps          +8.7 / +4.9 ps          u_channel_6 trace_data[35] into
                                                            u_trace_merge.g_slice[6].skid_record[35]_reg
func fast   +175.2 / +1.2 ps        +179.2 / +4.6 ps        the same path
shift slow  +196.8 / -1.3 ps        +197.0 / +4.9 ps        the same path
shift fast  +487.0 / +1.2 ps        +486.2 / +4.6 ps        the same path
=========== ======================= ======================= ===============================================

Scan shift passes on all 68 chains of the final netlist and reset passes on the RTL and the final netlist (72 control outputs, none unknown). Targets pass 9 of 9 and make final-targets 8 of 8. Flat timing of the final revision now meets setup and hold in all four sessions and fails on the clock window alone, as the base's does: insertion 479.8 to 636.3 ps and skew 156.5 ps at the slow corner (306.3 to 445.2 ps and 138.8 ps at the fast corner), unchanged by the round. Out of the channels, the worst functional setup is +11.9 ps to scan_out[27] at the slow corner.

The functional mode counts 43,805 clock sinks and the shift mode 44,000. The 195 are the ring node's 193 registers and the two of its reset synchronizer, clocked by ring_node_clk, which scb_clock_mux takes from ring_clk with test_mode at 0 and from clk in the shift mode. Why the base layout before the tie cells counted 44,000 in the functional mode was not traced.

Clock window trials
-------------------

The channel's own window sets the flat window (Plan, "Clock tree"). On the base channel's 6_final database, with its extraction, the 4,730 flops read 276 to 418 ps after the channel's clk pin at the slow corner, with 4,520 of them between 276 and 340 ps. The late end is 111 forward registers of bank 3 (to 418.1 ps) and 38 of the match unit's l3_key, the early end three SRAM read clocks (234.8, 256.2 and 271.5 ps). The clock path of bank 3's forward registers::

     58.4  clkbuf_0_clk/Y                                      (111.5, 40.5)
    247.2  clknet_leaf_7_clk_split_13401/Y                     (113.5, 30.0)  a leaf of the main tree
    288.9  g_bank[3].u_bank.u_forward_gate.u_icg/GCLK          (113.3, 29.7)
    371.8  clkbuf_3_5_0_g_bank[3].u_bank.forward_clk/Y        (138.1, 35.9)
    417.0  clknet_3_5_0_g_bank[3].u_bank.forward_clk_split_13406/Y  (157.2, 13.0)

The tree builder feeds the clock gate from a leaf of the main tree, as it would a register, and then builds the gate's own three-level tree behind it, 128 ps more. Bank 2's forward gate is fed from a net at 166.1 ps and its registers arrive at 286.1 ps. The bank SRAMs' write clocks come through their write gates about 80 ps after their read clocks (for example 259.1 and 339.0 ps for g_bank[0].u_bank.u_ram_high at the clock tree stage), since the SRAM pins' target of 40 ps ahead of the flops is set on rclk alone (flow/scb_channel/cts.tcl).

The clock tree stage was run again on the base channel's placed database with scripted variants, two threads each, and the window read from the placement parasitics at the slow corner:

=========================== ==================== ================= ============= ===========================
variant                     flops (ps)           SRAM pins (ps)    window (ps)   sinks over mean + 30 ps
=========================== ==================== ================= ============= ===========================
as built                    259.6 to 352.9       228.5 to 340.8    124.4         120 (111 of bank 3)
gates at the centre of      259.6 to 352.9       228.5 to 340.8    124.4         120
their registers
-balance_levels             same as built        same as built     124.4         120 (the option is obsolete,
                                                                                 CTS-0132)
late gates fed from an      259.6 to 328.3       231.0 to 339.0    108.0         16
earlier tree net
and a buffer a pin for each 259.6 to 351.6       229.5 to 258.2    122.1         79, mean +9.9 ps
SRAM clock
and the pin buffers at the  259.6 to 344.8       229.0 to 285.3    115.7         23, mean +7.1 ps
tree net's driver
late gates fed earlier,     259.6 to 328.6       232.9 to 311.6    95.6          9
SRAM gates ICGx8DC
late gates fed earlier,     259.6 to 328.6       232.9 to 320.2    95.6          14
SRAM gates ICGx5p33DC
=========================== ==================== ================= ============= ===========================

Feeding a gate whose registers come more than 15 ps after the mean from an earlier net of the ungated tree, with a buffer at the gate and the delay buffers of the SRAM step to make up the rest, removes most of the late tail (bank 3's forward registers and bank 1's). Giving each SRAM clock pin its own buffer puts all 20 SRAM pins near their target, but the earlier taps load the upper tree and move the flops 7 to 10 ps later, with new late groups. The write gates are the other part of the SRAM spread: an ICGx4 driving a 25 fF write clock pin takes 78.5 ps, with 102.3 ps of slew at its output (g_bank[0].u_bank.u_ram_high, 259.3 ps at its clock input, 337.8 ps at its output). An ICGx8DC in their place brings the write clocks to 283.3 to 311.6 ps, and with the late gates fed earlier the window reads 95.6 ps, the best of the trials. No variant reaches the channel's 60 ps share at the clock tree stage, and in the flow's own build the routed window (219 to 388 ps) is 45 ps wider than at the clock tree stage.

The best variant, written as clock tree stage code (late gates fed from an earlier tree net through a buffer at the gate and padded as the SRAM buffers are; the gates of SRAM clock pins as ICGx8DC), was carried through the whole base channel flow in a separate checkout and build folder, eight threads, from the flow's placed database. Its routed figures against the flow's build, slow corner, after the channel's clk pin:

=============================== =============================== ===============================
figure                          flow (e73ec20)                  trial
=============================== =============================== ===============================
flops, midway (clock_tree.txt)  255.1 to 388.5 ps, mean 279.9   252.1 to 342.5 ps, mean 274.8
SRAM pins, midway               218.9 to 354.9 ps               222.6 to 325.0 ps
window, midway                  169.6 ps                        119.9 ps
window, late arrivals           183.3 ps (232 sinks over        131.8 ps (125 sinks over
                                mean + 30 ps)                   mean + 30 ps)
sign-off setup / hold           +6.8 / +8.0 ps                  +0.2 / +8.1 ps
sign-off clock skew             133.4 ps                        90.4 ps
port-register skew, SS          met                             53.0 ps against 50 (2 of 631,
                                                                u_ingest.exp_ready_reg at 327.8
                                                                against the mean 274.8 ps)
=============================== =============================== ===============================

The trial's figures come from signoff run --only slack,clocks,electrical on its 6_final (SIGNOFF FAIL on the port-register skew). Its late groups are now the match unit's l3_key (38), bank 0's forward registers (32) and the trace log's queue registers, whose gates the stage did not move, since their registers' mean lay within 15 ps of the flops' mean at the clock tree stage and moved later in routing. The trial is not in the flow: adopting it means both channels and both tops are laid out again, and its port-register skew and its setup margin have to be met first.
