Post-route ECO rounds
=====================

The first post-route ECO (flow/stages/eco.tcl) repairs the routed database and routes it again from scratch, because an incremental global route stopped on GRT-0183 in the session that had just extracted the layout. That full reroute moved the channel's worst setup from -1.7 to -15.2 ps. Three later rounds now follow it (flow/stages/eco_round.tcl), each in a session of its own that reads the last round's database and extracted SPEF, starts an incremental global route before any change, and routes again only the nets that the round touched. A fresh session does not hit GRT-0183.

======= ====================================================================================================
round   changes
======= ====================================================================================================
clock   a level's own clock changes (flow/LEVEL/eco.tcl), then clock leaves over 45 ps whose buffer stands more than 8 um from the centre of its registers get the buffer moved there
func    repair_design, repair_timing -setup and the hold repair, timed by the clock round's extraction
shift   hold repair in the shift mode with the delay cells, with no repair_design
======= ====================================================================================================

The clock changes come in a round of their own, because a moved clock buffer keeps the parasitics of its old position until it is routed. In a first trial that moved the leaves and repaired in one session, hold read +8.0 ps before the route and -21.1 ps after it, on the trace-log registers whose leaf had moved.

Each round routes with detailed_route on the touched nets and on the nets that the previous round's route left with a marker. The router can stop on DRT-1231 (a pin with no access point, on a net that the round did not touch); the round then destroys that net's wires as well and routes again. In a trial round on the previous top this happened once, at u_trace_merge.g_slice[0].main_record[1]_reg/SI, and the round started the route again with that net's wires destroyed; the trial was stopped before that route ended, and none of the recorded rounds met the error. The shift round calls repair_timing -hold directly: through the flow's repair_hold, whose repair_design runs between two hold passes, it stopped on RSZ-0074 at a net of the previous round.

Channel
-------

The channel's clock round also delays the read-clock gates of the two trace-log SRAMs by one BUFx12f (flow/scb_channel/eco.tcl). Their enable comes from trace_ready, an input with 600 ps outside the channel, against a clock that leads the flops by the SRAM target, and their read data had 540 ps to spare. The clock round moved eight leaf buffers::

    5_3_eco: clock leaf clknet_3_7__leaf_u_match.l3_clk at 120.7 ps, buffer moved 40.5 um to its 11 registers
    5_3_eco: clock leaf clknet_3_5__leaf_u_match.l2_clk at 54.2 ps, buffer moved 67.1 um to its 6 registers
    5_3_eco: clock leaf clknet_4_6__leaf_u_trace_log.g_queue\[2\].queue_clk at 71.7 ps, buffer moved 29.2 um to its 7 registers

and five more leaves of the trace log's queue. Base revision, eight threads:

============================== ========= ========== ========= ==========================================
stage                          WNS (ps)  hold (ps)  cells     note
============================== ========= ========== ========= ==========================================
first ECO, rerouted            -15.2     -1.8       26,192    as in run record "Channel closure"
clock round                    -1.1      -10.7      26,194    20 nets routed again
func round                     5.9       7.7        26,262    159 nets routed again
shift round                    5.9       7.7        26,262    no hold miss in the shift mode
============================== ========= ========== ========= ==========================================

Final revision, four threads. Its clock round moved one leaf (clknet_3_7__leaf_u_match.l2_clk, 65.8 um) and routed again the net of the short that the first ECO had left (net4170), with no marker after it:

============================== ========= ========== ========= ==========================================
stage                          WNS (ps)  hold (ps)  cells     note
============================== ========= ========== ========= ==========================================
first ECO, rerouted            -28.4     5.6        25,949    2 router markers, the short of net4170
clock round                    -13.4     3.3        25,951    7 nets routed again, no marker
func round                     -8.8      8.0        25,980    73 nets routed again
shift round                    -8.8      8.0        25,980    no hold miss in the shift mode
============================== ========= ========== ========= ==========================================

The flow's own figures for the final channel read 10 to 30 ps worse on setup than sign-off's throughout, as in the first ECO; the difference was not traced.

Sign-off of both channels after the rounds (signoff run --record):

=============================== ============================== ==============================
figure                          base                           final
=============================== ============================== ==============================
verdict                         SIGNOFF OPEN (clocks)          SIGNOFF PASS
setup, slow corner              +4.5 ps (was -17.0)            +6.1 ps (was +3.8)
hold, fast corner               +7.7 ps (was -1.8)             +2.3 ps (was +2.3)
clock-pin slew, typical         67.8 ps on 8 pins (was 117.6   met (was met)
                                on 39)
data slew                       met (was 339 ps on 1 pin)      met (was 339.3 ps on 2 pins)
routing and LVS                 clean                          clean (was one short)
IR drop VDD, VSS                0.55%, 0.57%                   0.34%, 0.31%
power, typical                  48.96 mW                       48.83 mW
=============================== ============================== ==============================

The base's eight remaining pins are the registers of clknet_3_6__leaf_u_match.l3_clk, a gated L3 leaf beside the macro row whose buffer stands 11 um west of the centre of its registers. The clock round skipped it because the net also carries clkload134, an inverter that the tree builder hangs on a leaf as a dummy load, and the round takes only leaves whose loads are all registers. A later round that counts dummy loads with the registers would take it; it was not run, because a change to the round reruns the channel's rounds and every stage of both tops after them.

A first sign-off of the rounds' databases read hold -10.7 ps at the fast corner on the trace log's queue registers: the final stage still read the clock round's database. It was corrected to read the shift round's, and those figures are not in the table.

Top
---

Both tops were laid out again from the floorplan over the channels' new views, with two changes to the top's own flow. The place stage puts a buffer at every data port (buffer_ports), because obs_valid's outside driver had taken the whole wire across the west channel (27.6 fF, 93.6 ps) while the first ECO's port check counted a repeater 200 um away as the port's buffer. The clock round (flow/scb_top/eco.tcl) moves a port register that is more than 45 ps after the mean of the port registers up its own gated tree, to the latest net that is early enough and within 60 um. On the previous top it would have moved u_trace_merge.g_column[0].record[121]_reg from 613.0 ps onto a net at the mean of 548.1 ps; in these runs no port register was that late, so the clock round changed nothing. Eight threads at every stage, both tops side by side.

============================== ================== ================== ==============================
stage                          base WNS / hold    final WNS / hold   note
============================== ================== ================== ==============================
placement                      +2.2 / +15.4       +8.2 / +16.0       ideal clocks
clock tree                     -29.4 / +10.0      -22.0 / +10.0
global route                   -54.3 / +1.5       -48.0 / -21.5      no overflow
detailed route (extracted)     -29.1 / -27.9      -48.1 / -19.4
first ECO, rerouted            -86.7 / -18.3      -38.5 / -4.6       port, repair and hold buffers
clock round                    -86.7 / -18.3      -38.5 / -4.6       no change
func round                     -76.8 / +4.9       -62.8 / +8.1       397 and 227 nets routed again
shift round                    -76.8 / +4.9       -62.8 / +8.1       24 and 34 nets routed again
============================== ================== ================== ==============================

The worst setup paths of both tops are the observed inputs into the port registers and clock-gate enables of the east-column slices, which the placer puts beside their channel's west pins, 200 um from the die's west edge. Hold repair at the fast corner puts buffers on those wires, and one of them drives the rest of the wire::

    obs_header[218] (in)                        1.4  1140.8
    hold16845/Y (BUFx2_ASAP7_75t_R)            32.0  1172.8
    place8193/Y (BUFx3_ASAP7_75t_L)     27.8 fF 32.4  1256.5
    hold16847/Y (BUFx2_ASAP7_75t_R)     27.7 fF 221.3 1477.9
    u_obs_ports.g_port[3].header[26]_reg/D      53.2  1531.0
    -86.7 slack (VIOLATED)

The func round's setup repair resized these cells but could not rebuffer the nets (RSZ-0075, makeBufferedNet failed), and ended at -50.0 ps before its route on obs_valid[5] into u_obs_ports.g_port[5].u_gate.u_icg/ENA, whose gate is clocked about 90 ps ahead of its registers. On the final top the round's route then lost 24 ps of setup while it closed hold. The plan places these registers at the west edge (Plan, "Timing budget": top port register to channel pin 600 ps), and that placement, or the slices' gates cloned at the pins, was not tried.

Sign-off of both tops (signoff run --record): DRC, LVS, routing, equivalence, crossings, IR drop, power and the bench, coverage and mutants pass at both, and hold passes in every mode and corner, the base's shift hold of -13.1 ps and output hold of -1.2 ps included.

=============================== ============================== ==============================
figure                          base                           final
=============================== ============================== ==============================
verdict                         SIGNOFF OPEN                   SIGNOFF OPEN
setup, slow corner              -85.1 ps, 15 endpoints         -55.5 ps, 8 endpoints
hold                            +3.2 ps                        +6.0 ps
port-register skew              met at slow; 50.8 ps typical,  met
                                54.5 ps fast (early status
                                registers)
data slew                       327.2 ps on 1 pin              326.8 ps on 1 pin
IR drop VDD, VSS                0.64%, 0.80%                   0.75%, 1.00%
power, typical                  397.6 mW                       396.2 mW
levels                          open (base channel OPEN)       pass
gatesim                         8 runs from seed2 (DR-19)      the same
=============================== ============================== ==============================

Flat timing on one merged SPEF (scripts/flat_spef.py), functional mode at the slow corner:

=============================== ============================== ==============================
figure                          base                           final
=============================== ============================== ==============================
setup, hold                     -70.6 ps, -6.8 ps              -36.3 ps, -9.0 ps
insertion, skew                 458.5 to 664.4 ps, 205.8 ps    477.6 to 626.7 ps, 149.1 ps
port registers                  508.3 to 575.0 ps              522.7 to 560.4 ps
partially annotated drivers     0                              0
=============================== ============================== ==============================

The worst flat hold is the channels' trace_data into the top's trace slices, now with the top's wire on it. Not done: the observed ports of the east column at the west edge, a rule for early port registers in the clock round, and the base channel's last clock leaf.
